module ilf (clk, ring_clk, scan_en, in_data, par_valid, out_ready, ring_in_data, scan_in,
  out_data, in_ready, ring_out_valid, scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input [5:5] in_data;
  input par_valid;
  input out_ready;
  input [3:3] ring_in_data;
  input [7:0] scan_in;
  output [9:9] out_data;
  output in_ready;
  output ring_out_valid;
  output [7:0] scan_out;

  SDFHx1_ASAP7_75t_R stage_0 (.CLK(clk), .D(in_data[5]), .SI(scan_in[0]), .SE(scan_en), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R stage_1 (.CLK(clk), .D(par_valid), .SI(scan_in[1]), .SE(scan_en), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R stage_2 (.CLK(clk), .D(out_ready), .SI(scan_in[2]), .SE(scan_en), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R stage_3 (.CLK(clk), .D(scan_out[2]), .SI(scan_in[3]), .SE(scan_en), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R stage_4 (.CLK(clk), .D(scan_out[3]), .SI(scan_in[4]), .SE(scan_en), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R stage_5 (.CLK(clk), .D(scan_out[4]), .SI(scan_in[5]), .SE(scan_en), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R stage_6 (.CLK(clk), .D(scan_out[5]), .SI(scan_in[6]), .SE(scan_en), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R stage_7 (.CLK(ring_clk), .D(ring_in_data[3]), .SI(scan_in[7]), .SE(scan_en), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R data_out (.CLK(clk), .D(in_data[5]), .SI(scan_in[0]), .SE(scan_en), .QN(out_data[9]));
  SDFHx1_ASAP7_75t_R ready_out (.CLK(clk), .D(par_valid), .SI(scan_in[1]), .SE(scan_en), .QN(in_ready));
  SDFHx1_ASAP7_75t_R ring_out (.CLK(ring_clk), .D(ring_in_data[3]), .SI(scan_in[7]), .SE(scan_en), .QN(ring_out_valid));
endmodule

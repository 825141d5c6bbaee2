module scan_chain_skip (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire a0_qn;
  wire a1_qn;
  wire a2_qn;
  wire b0_qn;
  wire b1_qn;
  wire b2_qn;

  SDFHx1_ASAP7_75t_R a0 (.QN(a0_qn), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R a1 (.QN(a1_qn), .D(a0_qn), .SE(scan_en), .SI(a0_qn), .CLK(clk));
  SDFHx1_ASAP7_75t_L a2 (.QN(a2_qn), .D(a1_qn), .SE(scan_en), .SI(a1_qn), .CLK(clk));
  BUFx2_ASAP7_75t_R out_a (.Y(scan_out[0]), .A(a2_qn));

  // b2 takes its scan input from b0, so chain 1 is one stage short
  SDFHx1_ASAP7_75t_R b0 (.QN(b0_qn), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R b1 (.QN(b1_qn), .D(b0_qn), .SE(scan_en), .SI(b0_qn), .CLK(clk));
  SDFHx1_ASAP7_75t_R b2 (.QN(b2_qn), .D(b1_qn), .SE(scan_en), .SI(b0_qn), .CLK(clk));
  BUFx2_ASAP7_75t_R out_b (.Y(scan_out[1]), .A(b2_qn));
  INVx1_ASAP7_75t_R out_data (.Y(data_out), .A(b2_qn));
endmodule

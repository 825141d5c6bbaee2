module ilf (clk, in_valid, in_data, out_ready, scan_en, out_data);
  input clk;
  input in_valid;
  input [0:0] in_data;
  input out_ready;
  input scan_en;
  output [0:0] out_data;

  wire enable;
  wire gated_clk;
  wire held;

  AND2x2_ASAP7_75t_R u_and (.A(in_valid), .B(out_ready), .Y(enable));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_held (.CLK(gated_clk), .D(in_data[0]), .QN(held));
  INVx1_ASAP7_75t_R u_out (.A(held), .Y(out_data[0]));
endmodule

module gated_share_low (clk, enable, d, q);
  input clk;
  input enable;
  input [4:0] d;
  output [4:0] q;
  wire gated_0;
  wire gated_0_copy;
  wire gated_0_buffered;
  wire gated_0_inverted;
  wire gated_1;
  wire one;
  wire mixed;

  // two flops behind a working gate, one of them through a buffer and an inverter
  ICGx1_ASAP7_75t_R u_gate_0 (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_0));
  assign gated_0_copy = gated_0;
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(gated_0_copy), .Y(gated_0_buffered));
  INVx2_ASAP7_75t_R u_clock_inverter (.A(gated_0_buffered), .Y(gated_0_inverted));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(gated_0), .D(d[0]), .QN(q[0]));
  DFFLQNx1_ASAP7_75t_R u_flop_1 (.CLK(gated_0_inverted), .D(d[1]), .QN(q[1]));

  // a gate whose enable is tied high
  TIEHIx1_ASAP7_75t_R u_tie (.H(one));
  ICGx1_ASAP7_75t_R u_gate_1 (.CLK(clk), .ENA(one), .SE(1'b0), .GCLK(gated_1));
  DFFHQNx1_ASAP7_75t_R u_flop_2 (.CLK(gated_1), .D(d[2]), .QN(q[2]));

  // the clock port, and a clock through plain logic
  DFFHQNx1_ASAP7_75t_R u_flop_3 (.CLK(clk), .D(d[3]), .QN(q[3]));
  AND2x2_ASAP7_75t_R u_clock_and (.A(clk), .B(enable), .Y(mixed));
  DFFHQNx1_ASAP7_75t_R u_flop_4 (.CLK(mixed), .D(d[4]), .QN(q[4]));
endmodule

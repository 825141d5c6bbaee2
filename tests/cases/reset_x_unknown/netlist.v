module ilf(clk, rst_n, in_valid, in_ready, in_data, par_valid, par_ready, par_data,
    out_valid, out_ready, out_data, ring_clk, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid,
    ring_out_data, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input in_valid;
  output in_ready;
  input [59:0] in_data;
  input par_valid;
  output par_ready;
  input [63:0] par_data;
  output out_valid;
  input out_ready;
  output [59:0] out_data;
  input ring_clk;
  input ring_rst_n;
  input ring_in_valid;
  input [15:0] ring_in_data;
  output ring_out_valid;
  output [15:0] ring_out_data;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire zero;
  wire ready_n;
  wire reset_0;
  wire reset_1;
  wire reset_2;
  wire ready_d;

  // in_ready toggles from X because its reset was lost
  DFFHQNx1_ASAP7_75t_R \in_ready_reg (.CLK(clk), .D(in_ready), .QN(in_ready));

  // par_ready is held low in reset by a three-stage synchronizer
  DFFHQNx1_ASAP7_75t_R \sync_reg[0] (.CLK(clk), .D(rst_n), .QN(reset_0));
  INVx1_ASAP7_75t_SL u_sync_inv_0 (.A(reset_0), .Y(reset_1));
  DFFHQNx1_ASAP7_75t_L \sync_reg[1] (.CLK(clk), .D(reset_1), .QN(reset_2));
  INVx1_ASAP7_75t_R u_sync_inv_1 (.A(reset_2), .Y(ready_d));
  DFFHQNx1_ASAP7_75t_R \sync_reg[2] (.CLK(clk), .D(ready_d), .QN(ready_n));
  INVx1_ASAP7_75t_R u_ready_inv (.A(ready_n), .Y(par_ready));

  TIELOx1_ASAP7_75t_R u_tie (.L(zero));
  assign out_valid = zero;
  assign ring_out_valid = zero;
  assign out_data = {60{zero}};
  assign ring_out_data = {16{zero}};
  assign scan_out = {8{zero}};
endmodule

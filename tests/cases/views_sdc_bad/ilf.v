module ilf (clk, ring_clk, in_valid, in_ready);
  input clk;
  input ring_clk;
  input in_valid;
  output in_ready;

  BUFx2_ASAP7_75t_R u_buffer (.A(in_valid), .Y(in_ready));
endmodule

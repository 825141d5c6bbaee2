module ilf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic rst_n_early
);

  logic [2:0] stage;

  // synchronous on both edges: no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_in};
  end

  assign rst_n_out = stage[2];

  // the value rst_n_out takes at the next edge
  assign rst_n_early = stage[1];

endmodule

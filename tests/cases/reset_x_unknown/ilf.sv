module ilf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [59:0] in_data,
  input  logic        par_valid,
  output logic        par_ready,
  input  logic [63:0] par_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [59:0] out_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [2:0] core_reset;
  logic [2:0] ring_reset;
  logic [59:0] data;

  always_ff @(posedge clk) core_reset <= {core_reset[1:0], rst_n};
  always_ff @(posedge ring_clk) ring_reset <= {ring_reset[1:0], ring_rst_n};

  always_ff @(posedge clk) begin
    if (!core_reset[2]) begin
      par_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      par_ready <= 1'b1;
      out_valid <= in_valid & in_ready | out_valid & ~out_ready;
    end
  end

  // in_ready has lost its reset and toggles from X
  always_ff @(posedge clk) in_ready <= ~in_ready;

  always_ff @(posedge clk) begin
    if (in_valid & in_ready) data <= in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset[2]) ring_out_valid <= 1'b0;
    else ring_out_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) ring_out_data <= ring_in_data;

  assign out_data = data;
  assign scan_out = scan_in;

endmodule

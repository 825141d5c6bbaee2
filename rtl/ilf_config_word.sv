module ilf_config_word #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] word
);

  logic word_clk;

  ilf_clock_gate u_gate (
    .clk       (clk),
    .enable    (write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // value is already forced to 0 in reset, once for all registers
  always_ff @(posedge word_clk) begin
    word <= value;
  end

endmodule

module ilf_window_store #(
  parameter int ROWS = 3,
  parameter int BITS = 40
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [5:0]           write_column,
  input  logic [BITS-1:0]      write_data,
  input  logic [63:0]          read_select,
  output logic [ROWS*BITS-1:0] read_data
);

  logic [63:0][ROWS*BITS-1:0] entry;

  for (genvar column = 0; column < 64; column++) begin : g_entry
    logic gated_clk;
    logic [ROWS*BITS-1:0] stack;

    ilf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_column == 6'(column)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // newest row on top, the oldest drops out
    always_ff @(posedge gated_clk) begin
      stack <= {write_data, stack[ROWS*BITS-1:BITS]};
    end

    assign entry[column] = stack;
  end

  always_comb begin
    read_data = '0;
    for (int column = 0; column < 64; column++) begin
      read_data = read_data | (entry[column] & {(ROWS*BITS){read_select[column]}});
    end
  end

endmodule

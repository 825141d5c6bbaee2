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

  // Eight groups of eight columns. A group's copy of the write data moves only
  // while the group is written, and its gate stops the clock of its column
  // gates, so the bus and the tree below a group are still the rest of the time.
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic group_write;
    logic group_clk;
    logic [BITS-1:0] group_data;

    assign group_write = write && write_column[5:3] == 3'(group);
    assign group_data = write_data & {BITS{group_write}};

    ilf_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (group_write),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar member = 0; member < 8; member++) begin : g_entry
      logic gated_clk;
      logic [ROWS*BITS-1:0] stack;

      ilf_clock_gate u_gate (
        .clk       (group_clk),
        .enable    (group_write && write_column[2:0] == 3'(member)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      // newest row on top, the oldest drops out
      always_ff @(posedge gated_clk) begin
        stack <= {group_data, stack[ROWS*BITS-1:BITS]};
      end

      assign entry[group * 8 + member] = stack;
    end
  end

  always_comb begin
    read_data = '0;
    for (int column = 0; column < 64; column++) begin
      read_data = read_data | (entry[column] & {(ROWS*BITS){read_select[column]}});
    end
  end

endmodule

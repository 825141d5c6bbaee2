module ilf_window_column (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             beat_valid,
  input  logic [5:0]       beat_row,
  input  logic [5:0]       beat_column,
  input  logic [59:0]      beat_data,

  input  logic             read_open,
  input  logic [5:0]       next_row,
  input  logic             next_column_zero,

  input  logic             corner_capture,
  input  logic [119:0]     corner_data,

  output logic [3:0][79:0] left
);

  // entry layout: chroma column -1, chroma column -2, luma group column -1
  logic [63:0][79:0] entry;
  logic [19:0] chroma_held;
  logic [79:0] read_value;
  logic [79:0] newest;
  logic [2:0][79:0] slider;
  logic [119:0] corner;

  // chroma of column 62 waits for column 63
  logic held_clk;

  ilf_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (beat_valid && beat_column == 6'd62),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    chroma_held <= beat_data[59:40];
  end

  // one entry a group row, in eight groups of eight rows with a gate and a
  // copy of the entry data each, so that the data pins and the clock below a
  // group stay still except at the write of one of its rows
  logic entry_write;
  logic [79:0] entry_data;

  assign entry_write = beat_valid && beat_column == 6'd63;
  assign entry_data = {beat_data[59:40], chroma_held, beat_data[39:0]};

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic group_write;
    logic group_clk;
    logic [79:0] group_data;

    assign group_write = entry_write && beat_row[5:3] == 3'(group);
    assign group_data = entry_data & {80{group_write}};

    ilf_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (group_write),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar member = 0; member < 8; member++) begin : g_entry
      logic gated_clk;
      logic [79:0] value;

      ilf_clock_gate u_gate (
        .clk       (group_clk),
        .enable    (group_write && beat_row[2:0] == 3'(member)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= group_data;
      end

      assign entry[group * 8 + member] = value;
    end
  end

  // read a row while its first beat is offered (in_ready), before this CTU
  // overwrites it
  always_comb begin
    read_value = '0;
    for (int row = 0; row < 64; row++) begin
      read_value = read_value | (entry[row] & {80{next_row == 6'(row)}});
    end
  end

  logic read_clk;

  ilf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_open && next_column_zero),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    newest <= read_value;
  end

  // corner above the left neighbour
  logic corner_clk;

  ilf_clock_gate u_corner_gate (
    .clk       (clk),
    .enable    (corner_capture),
    .scan_en   (scan_en),
    .gated_clk (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner <= corner_data;
  end

  // left columns of rows R-3 to R-1, seeded with the corner at row 0
  logic slider_clk;

  ilf_clock_gate u_slider_gate (
    .clk       (clk),
    .enable    (beat_valid && beat_column == 6'd0),
    .scan_en   (scan_en),
    .gated_clk (slider_clk)
  );

  always_ff @(posedge slider_clk) begin
    if (beat_row == 6'd0) begin
      slider[0] <= {corner[79:60], corner[59:40], corner[39:0]};
      slider[1] <= {corner[119:100], corner[99:80], corner[39:0]};
    end else begin
      slider[0] <= slider[1];
      slider[1] <= slider[2];
    end
    slider[2] <= newest;
  end

  assign left = {newest, slider};

endmodule

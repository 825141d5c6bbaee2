module ilf_window_region (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    shift,
  input  logic                    shift_last,
  input  logic                    luma_outer_shift,
  input  logic                    chroma_outer_shift,
  input  logic                    column_zero,
  input  logic [2:0][39:0]        read_luma,
  input  logic [3:0][19:0]        read_chroma,
  input  logic [39:0]             beat_luma,
  input  logic [19:0]             beat_chroma,
  input  logic [3:0][79:0]        left,

  input  logic                    load,
  input  logic [1:0]              select,
  input  logic [7:0]              edge_flags,
  input  logic                    last,
  input  logic [5:0]              bif_on,
  input  logic [5:0][3:0]         pair_on,
  input  logic [5:0]              ccsao_on,
  output logic                    window_valid,
  output logic                    window_last,
  output ilf_pkg::window_t [5:0]  window
);

  import ilf_pkg::*;

  localparam int KEEP_NONE = 0;
  localparam int KEEP_EVERY = 1;
  localparam int KEEP_LAST = 2;

  localparam int SELECT_CENTRE = 0;
  localparam int SELECT_BELOW = 1;

  // edge flags
  localparam int TOP_ONE = 0;
  localparam int TOP_TWO = 1;
  localparam int LEFT_ONE = 2;
  localparam int LEFT_TWO = 3;
  localparam int RIGHT_ONE = 4;
  localparam int RIGHT_TWO = 5;
  localparam int BOTTOM_ONE = 6;
  localparam int BOTTOM_TWO = 7;

  localparam int NEIGHBOUR_ROW [12] = '{-2, -1, -1, -1, 0, 0, 0, 0, 1, 1, 1, 2};
  localparam int NEIGHBOUR_COLUMN [12] = '{0, -1, 0, 1, -2, -1, 1, 2, -1, 0, 1, 0};

  // Luma rows 0-2 are the stored group rows r-1..r+1 of window row r, row 3 the
  // row of the beat. Chroma rows 0-3 are stored rows r-2..r+1, row 4 the beat.
  // Position p holds column C+p-3 (luma) or C+p-4 (chroma) of beat column C.
  // Positions used only by the two lower windows of the last group row are
  // clocked in that row alone.
  function automatic int luma_keep(input int row, input int position);
    int column;
    column = position - 3;
    case (row)
      0: return (column >= 0) ? KEEP_EVERY : KEEP_NONE;
      1: return (column >= 0) ? KEEP_EVERY : ((column >= -2) ? KEEP_LAST : KEEP_NONE);
      2: return (column >= 0) ? KEEP_EVERY : KEEP_LAST;
      default: return (column <= 0) ? KEEP_LAST : KEEP_NONE;
    endcase
  endfunction

  function automatic int chroma_keep(input int row, input int position);
    int column;
    column = position - 4;
    case (row)
      0: return (column >= 1) ? KEEP_EVERY : KEEP_NONE;
      1: return (column >= 0) ? KEEP_EVERY : ((column == -1) ? KEEP_LAST : KEEP_NONE);
      2: return (column >= -1) ? KEEP_EVERY : ((column == -2) ? KEEP_LAST : KEEP_NONE);
      3: return (column >= 0) ? KEEP_EVERY : ((column >= -3) ? KEEP_LAST : KEEP_NONE);
      default: return (column <= 0) ? KEEP_LAST : KEEP_NONE;
    endcase
  endfunction

  // Held bits that only the bilateral filter's outer taps read, by the
  // convention above (luma position 3 is the left group of the next beat's
  // window, position 4 its centre). The lower windows of the last group row
  // read some of them for SAO too, so their gate runs in the last two rows.
  function automatic logic [39:0] luma_outer(input int row, input int position);
    if (row == 0 && position == 3) return 40'h00_3fff_ffff;
    if (row == 0 && position == 4) return 40'h00_000f_ffff;
    if (row == 1 && position == 3) return 40'h00_3ff0_03ff;
    if (row == 2 && position == 3) return 40'hff_fff0_03ff;
    if (row == 2 && position == 4) return 40'hff_fff0_0000;
    return '0;
  endfunction

  function automatic logic chroma_outer(input int row, input int position);
    return (row == 0 && position >= 5) || (row == 2 && position == 3);
  endfunction

  logic [3:0][4:0][39:0] luma_held;
  logic [3:0][4:0][39:0] luma_view;
  logic [4:0][6:0][19:0] chroma_held;
  logic [4:0][6:0][19:0] chroma_view;

  // view at the current beat: held columns moved one left, new column on the right
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int position = 0; position < 5; position++) begin
        if (row < 3 && position == 4) begin
          luma_view[row][position] = read_luma[row];
        end else if (row == 3 && position == 3) begin
          luma_view[row][position] = beat_luma;
        end else if (column_zero && position == 2) begin
          luma_view[row][position] = left[row][39:0];
        end else if (position < 4) begin
          luma_view[row][position] = luma_held[row][position + 1];
        end else begin
          luma_view[row][position] = '0;
        end
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int position = 0; position < 7; position++) begin
        if (row < 4 && position == 6) begin
          chroma_view[row][position] = read_chroma[row];
        end else if (row == 4 && position == 4) begin
          chroma_view[row][position] = beat_chroma;
        end else if (column_zero && row >= 1 && position == 2) begin
          chroma_view[row][position] = left[row - 1][59:40];
        end else if (column_zero && row >= 1 && position == 3) begin
          chroma_view[row][position] = left[row - 1][79:60];
        end else if (position < 6) begin
          chroma_view[row][position] = chroma_held[row][position + 1];
        end else begin
          chroma_view[row][position] = '0;
        end
      end
    end
  end

  // held columns
  logic every_clk;
  logic last_clk;

  ilf_clock_gate u_every_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (every_clk)
  );

  ilf_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (shift_last),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  logic luma_outer_clk;
  logic chroma_outer_clk;

  ilf_clock_gate u_luma_outer_gate (
    .clk       (clk),
    .enable    (luma_outer_shift),
    .scan_en   (scan_en),
    .gated_clk (luma_outer_clk)
  );

  ilf_clock_gate u_chroma_outer_gate (
    .clk       (clk),
    .enable    (chroma_outer_shift),
    .scan_en   (scan_en),
    .gated_clk (chroma_outer_clk)
  );

  for (genvar row = 0; row < 4; row++) begin : g_luma_row
    for (genvar position = 0; position < 5; position++) begin : g_position
      if (luma_keep(row, position) == KEEP_EVERY) begin : g_every
        localparam logic [39:0] OUTER = luma_outer(row, position);
        logic [39:0] value;
        for (genvar index = 0; index < 40; index++) begin : g_bit
          logic held_bit;
          if (OUTER[index]) begin : g_outer
            always_ff @(posedge luma_outer_clk) begin
              held_bit <= luma_view[row][position][index];
            end
          end else begin : g_inner
            always_ff @(posedge every_clk) begin
              held_bit <= luma_view[row][position][index];
            end
          end
          assign value[index] = held_bit;
        end
        assign luma_held[row][position] = value;
      end else if (luma_keep(row, position) == KEEP_LAST) begin : g_last
        logic [39:0] value;
        always_ff @(posedge last_clk) begin
          value <= luma_view[row][position];
        end
        assign luma_held[row][position] = value;
      end else begin : g_none
        assign luma_held[row][position] = '0;
      end
    end
  end

  for (genvar row = 0; row < 5; row++) begin : g_chroma_row
    for (genvar position = 0; position < 7; position++) begin : g_position
      if (chroma_keep(row, position) == KEEP_EVERY && chroma_outer(row, position)) begin : g_outer
        logic [19:0] value;
        always_ff @(posedge chroma_outer_clk) begin
          value <= chroma_view[row][position];
        end
        assign chroma_held[row][position] = value;
      end else if (chroma_keep(row, position) == KEEP_EVERY) begin : g_every
        logic [19:0] value;
        always_ff @(posedge every_clk) begin
          value <= chroma_view[row][position];
        end
        assign chroma_held[row][position] = value;
      end else if (chroma_keep(row, position) == KEEP_LAST) begin : g_last
        logic [19:0] value;
        always_ff @(posedge last_clk) begin
          value <= chroma_view[row][position];
        end
        assign chroma_held[row][position] = value;
      end else begin : g_none
        assign chroma_held[row][position] = '0;
      end
    end
  end

  // window of the beat from the view, the lower two from the held columns
  logic [2:0][2:0][39:0] luma_window;
  logic [4:0][4:0][19:0] chroma_window;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        if (select == 2'(SELECT_CENTRE)) begin
          luma_window[row][column] = luma_view[row][column + 2];
        end else if (select == 2'(SELECT_BELOW)) begin
          luma_window[row][column] = luma_held[row + 1][column + 1];
        end else if (row < 2) begin
          luma_window[row][column] = luma_held[row + 2][column];
        end else begin
          luma_window[row][column] = '0;
        end
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 5; column++) begin
        if (select == 2'(SELECT_CENTRE)) begin
          chroma_window[row][column] = chroma_view[row][column + 2];
        end else if (select == 2'(SELECT_BELOW)) begin
          chroma_window[row][column] = (row < 4) ? chroma_held[row + 1][column + 1] : '0;
        end else begin
          chroma_window[row][column] = (row < 3) ? chroma_held[row + 2][column] : '0;
        end
      end
    end
  end

  // availability by luma offset -2..3 and chroma offset -2..2
  logic [5:0] luma_row_ok;
  logic [5:0] luma_column_ok;
  logic [4:0] chroma_row_ok;
  logic [4:0] chroma_column_ok;

  assign luma_row_ok = {{2{~edge_flags[BOTTOM_ONE]}}, 2'b11, {2{~edge_flags[TOP_ONE]}}};
  assign luma_column_ok = {{2{~edge_flags[RIGHT_ONE]}}, 2'b11, {2{~edge_flags[LEFT_ONE]}}};
  assign chroma_row_ok = {~edge_flags[BOTTOM_TWO], ~edge_flags[BOTTOM_ONE], 1'b1,
                          ~edge_flags[TOP_ONE], ~edge_flags[TOP_TWO]};
  assign chroma_column_ok = {~edge_flags[RIGHT_TWO], ~edge_flags[RIGHT_ONE], 1'b1,
                             ~edge_flags[LEFT_ONE], ~edge_flags[LEFT_TWO]};

  // neighbour sets: the four edge pairs of SAO and CC-SAO, then the outer taps
  localparam int NEIGHBOUR_SET [12] = '{4, 2, 1, 3, 4, 0, 0, 4, 3, 1, 2, 4};

  // lane windows: lanes 0-3 luma in beat order, lane 4 Cb, lane 5 Cr
  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    window_t next_window;
    logic [1:0][2:0] colocated;
    logic [11:0] available;
    logic [11:0][9:0] neighbour;
    logic [9:0] center_ccsao;
    logic [9:0] center_sao;
    logic [4:0] set_on;
    logic gated_clk;

    assign set_on = {bif_on[lane], pair_on[lane]};

    // A neighbour of a set that no filter of this CTU reads is held at zero,
    // so its register input is still while its clock is stopped.
    always_comb begin
      int row;
      int column;
      logic [9:0] sample;
      logic ok;

      for (int k = 0; k < 12; k++) begin
        if (lane < 4) begin
          row = lane / 2 + NEIGHBOUR_ROW[k] + 2;
          column = lane % 2 + NEIGHBOUR_COLUMN[k] + 2;
          sample = luma_window[row / 2][column / 2][10 * (2 * (row % 2) + column % 2) +: 10];
          ok = luma_row_ok[row] & luma_column_ok[column];
        end else begin
          row = NEIGHBOUR_ROW[k] + 2;
          column = NEIGHBOUR_COLUMN[k] + 2;
          sample = chroma_window[row][column][10 * (lane % 2) +: 10];
          ok = chroma_row_ok[row] & chroma_column_ok[column];
        end
        ok = ok & set_on[NEIGHBOUR_SET[k]];
        next_window.neighbour[k] = sample & {10{ok}};
        next_window.available[k] = ok;
      end

      if (lane < 4) begin
        sample = luma_window[1][1][10 * (lane % 4) +: 10];
        next_window.colocated[0] = chroma_window[2][2][9:7];
        next_window.colocated[1] = chroma_window[2][2][19:17];
      end else begin
        sample = chroma_window[2][2][10 * (lane % 2) +: 10];
        next_window.colocated[0] = luma_window[1][1][9:7];
        next_window.colocated[1] = chroma_window[2][2][10 * ((lane + 1) % 2) + 7 +: 3];
      end
      next_window.colocated = next_window.colocated & {6{ccsao_on[lane]}};
      next_window.center_bif = {2{sample}};
      next_window.center_sao = sample;
      next_window.center_ccsao = sample & {10{ccsao_on[lane]}};
    end

    ilf_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      center_sao <= next_window.center_sao;
    end

    // each neighbour set loads only while a filter of the CTU reads it
    for (genvar set = 0; set < 5; set++) begin : g_set
      logic set_clk;

      ilf_clock_gate u_set_gate (
        .clk       (clk),
        .enable    (load && set_on[set]),
        .scan_en   (scan_en),
        .gated_clk (set_clk)
      );

      for (genvar k = 0; k < 12; k++) begin : g_neighbour
        if (NEIGHBOUR_SET[k] == set) begin : g_member
          logic held_available;
          logic [9:0] held_neighbour;
          always_ff @(posedge set_clk) begin
            held_available <= next_window.available[k];
            held_neighbour <= next_window.neighbour[k];
          end
          assign available[k] = held_available;
          assign neighbour[k] = held_neighbour;
        end
      end
    end

    logic ccsao_clk;

    ilf_clock_gate u_ccsao_gate (
      .clk       (clk),
      .enable    (load && ccsao_on[lane]),
      .scan_en   (scan_en),
      .gated_clk (ccsao_clk)
    );

    always_ff @(posedge ccsao_clk) begin
      colocated <= next_window.colocated;
      center_ccsao <= next_window.center_ccsao;
    end

    // The bilateral copies of the centre load only while that filter is on, so
    // they isolate its operands without a gate in the data path.
    logic bif_clk;
    logic [1:0][9:0] center_bif;

    ilf_clock_gate u_bif_gate (
      .clk       (clk),
      .enable    (load && bif_on[lane]),
      .scan_en   (scan_en),
      .gated_clk (bif_clk)
    );

    always_ff @(posedge bif_clk) begin
      center_bif <= next_window.center_bif;
    end

    assign window[lane] = {colocated, available, neighbour, center_ccsao, center_sao, center_bif};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_last <= 1'b0;
    end else begin
      window_valid <= load;
      window_last <= load & last;
    end
  end

endmodule

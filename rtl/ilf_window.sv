module ilf_window (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // acceptance cycle of the next beat
  input  logic                    read_open,
  input  logic [6:0]              next_row,
  input  logic [5:0]              next_column,
  input  logic [63:0]             luma_read_select,
  input  logic [63:0]             chroma_read_select,

  // beat in the input register
  input  logic                    beat_valid,
  input  logic [59:0]             beat_data,
  input  logic [6:0]              beat_row,
  input  logic [5:0]              beat_column,
  input  logic [6:0]              beat_rows,
  input  logic                    beat_first_row,
  input  logic                    beat_first_column,
  input  logic                    beat_picture_end,

  // line-buffer schedule of the current CTU
  input  logic                    fill_request,
  input  logic                    ctu_first_row,
  input  logic [2:0]              ctu_sram,
  input  logic [7:0]              ctu_base,
  output logic                    fill_started,
  output logic                    fill_done,

  output logic                    luma_request,
  output logic                    luma_write,
  output logic [2:0]              luma_sram,
  output logic [7:0]              luma_address,
  output logic [127:0]            luma_write_data,
  input  logic [127:0]            luma_read_data,
  output logic                    chroma_request,
  output logic                    chroma_write,
  output logic [2:0]              chroma_sram,
  output logic [7:0]              chroma_address,
  output logic [127:0]            chroma_write_data,
  input  logic [127:0]            chroma_read_data,

  input  logic [5:0]              bif_on,
  input  logic [5:0][3:0]         pair_on,
  input  logic [5:0]              ccsao_on,
  output logic                    window_valid,
  output logic                    window_last,
  output ilf_pkg::window_t [5:0]  window
);

  // row storage, read for the beat being accepted
  logic [119:0] luma_stored;
  logic [79:0] chroma_stored;
  logic [39:0] luma_above;
  logic [39:0] chroma_above;
  logic [119:0] corner;

  ilf_window_store #(
    .ROWS (3),
    .BITS (40)
  ) u_luma_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (beat_valid),
    .write_column (beat_column),
    .write_data   (beat_data[39:0]),
    .read_select  (luma_read_select),
    .read_data    (luma_stored)
  );

  ilf_window_store #(
    .ROWS (4),
    .BITS (20)
  ) u_chroma_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (beat_valid),
    .write_column (beat_column),
    .write_data   (beat_data[59:40]),
    .read_select  (chroma_read_select),
    .read_data    (chroma_stored)
  );

  // rows above the CTU, filled from the line buffer
  logic luma_item_valid;
  logic [5:0] luma_item_index;
  logic [39:0] luma_item;
  logic chroma_item_valid;
  logic [5:0] chroma_item_index;
  logic [39:0] chroma_item;

  ilf_window_above u_above (
    .clk           (clk),
    .scan_en       (scan_en),
    .luma_write    (luma_item_valid),
    .luma_index    (luma_item_index),
    .luma_data     (luma_item),
    .chroma_write  (chroma_item_valid),
    .chroma_row    (chroma_item_index[5]),
    .chroma_pair   (chroma_item_index[4:0]),
    .chroma_data   (chroma_item),
    .luma_select   (luma_read_select),
    .chroma_select (chroma_read_select),
    .luma_read     (luma_above),
    .chroma_read   (chroma_above),
    .corner        (corner)
  );

  // Stored rows above the CTU hold the previous CTU and are replaced by the
  // rows above. Columns read past 63 belong to the next window row.
  logic chroma_wrap;
  logic luma_wrap;
  logic chroma_top_row;
  logic chroma_second_row;
  logic luma_top_row;
  logic [2:0][39:0] luma_read_next;
  logic [3:0][19:0] chroma_read_next;
  logic [2:0][39:0] luma_read;
  logic [3:0][19:0] chroma_read;
  logic [79:0] luma_read_inner;
  logic [39:0] luma_read_outer;
  logic [59:0] chroma_read_inner;
  logic [19:0] chroma_read_outer;

  assign chroma_wrap = next_column >= 6'd62;
  assign luma_wrap = next_column == 6'd63;
  assign chroma_top_row = chroma_wrap ? next_row == 7'd1 : next_row == 7'd2;
  assign chroma_second_row = chroma_wrap ? next_row == 7'd2 : next_row == 7'd3;
  assign luma_top_row = luma_wrap ? next_row == 7'd1 : next_row == 7'd2;

  always_comb begin
    luma_read_next = luma_stored;
    chroma_read_next = chroma_stored;
    if (luma_top_row) begin
      luma_read_next[0] = luma_above;
    end
    if (chroma_top_row) begin
      chroma_read_next[0] = chroma_above[19:0];
      chroma_read_next[1] = chroma_above[39:20];
    end else if (chroma_second_row) begin
      chroma_read_next[0] = chroma_above[39:20];
    end
  end

  // The top half of luma row r-1, the bottom half of row r+1 and chroma row
  // r-2 feed only the bilateral filter's outer taps, and the lower windows of
  // the last group row. They load when the plane filters bilaterally or the
  // beat lies in the last two group rows of its CTU.
  logic luma_outer_on;
  logic chroma_outer_on;
  logic read_last_rows;
  logic read_clk;
  logic luma_read_outer_clk;
  logic chroma_read_outer_clk;

  assign luma_outer_on = |bif_on[3:0];
  assign chroma_outer_on = |bif_on[5:4];
  assign read_last_rows = next_row + 7'd2 >= beat_rows;

  // The reads load in every cycle in which in_ready is high, so that no
  // stream input reaches their gates. A cycle without a beat loads the rows of
  // the same next position, which the beat's own cycle loads again. Only the
  // empty shifts after column 63 can see a later load, and the samples that
  // they take lie right of the CTU and are masked.
  ilf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_open),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  ilf_clock_gate u_luma_read_outer_gate (
    .clk       (clk),
    .enable    (read_open && (luma_outer_on || read_last_rows)),
    .scan_en   (scan_en),
    .gated_clk (luma_read_outer_clk)
  );

  ilf_clock_gate u_chroma_read_outer_gate (
    .clk       (clk),
    .enable    (read_open && (chroma_outer_on || read_last_rows)),
    .scan_en   (scan_en),
    .gated_clk (chroma_read_outer_clk)
  );

  always_ff @(posedge read_clk) begin
    luma_read_inner <= {luma_read_next[2][19:0], luma_read_next[1], luma_read_next[0][39:20]};
    chroma_read_inner <= chroma_read_next[3:1];
  end

  always_ff @(posedge luma_read_outer_clk) begin
    luma_read_outer <= {luma_read_next[2][39:20], luma_read_next[0][19:0]};
  end

  always_ff @(posedge chroma_read_outer_clk) begin
    chroma_read_outer <= chroma_read_next[0];
  end

  assign luma_read[0] = {luma_read_inner[19:0], luma_read_outer[19:0]};
  assign luma_read[1] = luma_read_inner[59:20];
  assign luma_read[2] = {luma_read_outer[39:20], luma_read_inner[79:60]};
  assign chroma_read = {chroma_read_inner, chroma_read_outer};

  // left columns and the above-left corner
  logic corner_capture;
  logic [3:0][79:0] left;

  ilf_window_column u_column (
    .clk              (clk),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_row         (beat_row[5:0]),
    .beat_column      (beat_column),
    .beat_data        (beat_data),
    .read_open        (read_open),
    .next_row         (next_row[5:0]),
    .next_column_zero (next_column == 6'd0),
    .corner_capture   (corner_capture),
    .corner_data      (corner),
    .left             (left)
  );

  // Schedule of the last group row: a beat at cycle T gives the window two
  // rows up at T, one row up and a column left at T+1, its own row two
  // columns left at T+2. After column 63 two empty shifts finish the row.
  logic [6:0] last_row;
  logic beat_last_row;
  logic real_shift;
  logic [2:0] step;
  logic step_final;
  logic [6:0] held_column;
  logic held_first_column;
  logic held_picture_end;
  logic empty_shift;
  logic shift_last_rows;
  logic window_centre;
  logic window_below;
  logic window_bottom;
  logic [6:0] below_column;
  logic [6:0] bottom_column;

  assign last_row = beat_rows - 7'd1;
  assign beat_last_row = beat_valid && beat_row == last_row;
  assign real_shift = beat_valid && beat_row != 7'd0;
  assign below_column = held_column - 7'd1;
  assign bottom_column = held_column - 7'd2;
  assign empty_shift = step_final && (step == 3'd2 || step == 3'd4);
  assign shift_last_rows = beat_row + 7'd1 >= last_row;
  assign window_centre = beat_valid && beat_row >= 7'd2;
  assign window_below = (step == 3'd1 || step == 3'd3) && held_column >= 7'd1;
  assign window_bottom = (step == 3'd2 && held_column >= 7'd2) || step == 3'd4 || step == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      step_final <= 1'b0;
      held_column <= '0;
      held_first_column <= 1'b0;
      held_picture_end <= 1'b0;
    end else begin
      if (beat_last_row) begin
        step <= 3'd1;
        step_final <= beat_column == 6'd63;
      end else if (step == 3'd5 || (step == 3'd2 && !step_final)) begin
        step <= '0;
      end else if (step != 3'd0) begin
        step <= step + 3'd1;
      end
      if (real_shift) begin
        held_column <= {1'b0, beat_column};
        held_first_column <= beat_first_column;
        held_picture_end <= beat_picture_end;
      end else if (empty_shift) begin
        held_column <= held_column + 7'd1;
      end
    end
  end

  // edge flags of the loaded window
  logic [7:0] centre_flags;
  logic [7:0] below_flags;
  logic [7:0] bottom_flags;
  logic [7:0] edge_flags;
  logic [1:0] select;

  assign centre_flags = {
    2'b00,
    beat_column >= 6'd62,
    beat_column == 6'd63,
    beat_first_column && beat_column <= 6'd1,
    beat_first_column && beat_column == 6'd0,
    beat_first_row && beat_row <= 7'd3,
    beat_first_row && beat_row == 7'd2
  };

  assign below_flags = {
    2'b10,
    below_column >= 7'd62,
    below_column == 7'd63,
    held_first_column && below_column <= 7'd1,
    held_first_column && below_column == 7'd0,
    2'b00
  };

  assign bottom_flags = {
    2'b11,
    bottom_column >= 7'd62,
    bottom_column == 7'd63,
    held_first_column && bottom_column <= 7'd1,
    held_first_column && bottom_column == 7'd0,
    2'b00
  };

  always_comb begin
    if (window_below) begin
      select = 2'd1;
      edge_flags = below_flags;
    end else if (window_bottom) begin
      select = 2'd2;
      edge_flags = bottom_flags;
    end else begin
      select = 2'd0;
      edge_flags = centre_flags;
    end
  end

  ilf_window_region u_region (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .shift              (real_shift || empty_shift),
    .shift_last         ((real_shift && beat_last_row) || empty_shift),
    .luma_outer_shift   ((real_shift && (luma_outer_on || shift_last_rows)) || empty_shift),
    .chroma_outer_shift ((real_shift && (chroma_outer_on || shift_last_rows)) || empty_shift),
    .column_zero        (real_shift && beat_column == 6'd0),
    .read_luma          (luma_read),
    .read_chroma        (chroma_read),
    .beat_luma          (beat_data[39:0]),
    .beat_chroma        (beat_data[59:40]),
    .left               (left),
    .load               (window_centre || window_below || window_bottom),
    .select             (select),
    .edge_flags         (edge_flags),
    .last               (step == 3'd5 && held_picture_end),
    .bif_on             (bif_on),
    .pair_on            (pair_on),
    .ccsao_on           (ccsao_on),
    .window_valid       (window_valid),
    .window_last        (window_last),
    .window             (window)
  );

  // bottom rows to the line buffer: luma group row h-1, chroma rows h-2 and h-1
  logic luma_push;
  logic chroma_push;
  logic luma_write_request;
  logic [2:0] luma_write_sram;
  logic [7:0] luma_write_address;
  logic luma_write_busy;
  logic chroma_write_request;
  logic [2:0] chroma_write_sram;
  logic [7:0] chroma_write_address;
  logic chroma_write_busy;

  assign luma_push = beat_last_row;
  assign chroma_push = beat_valid && beat_row >= beat_rows - 7'd2;

  ilf_linebuf_writer #(
    .INPUT_BITS (40),
    .GRAIN      (8)
  ) u_luma_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (luma_push),
    .start           (luma_push && beat_column == 6'd0),
    .data            (beat_data[39:0]),
    .sram            (ctu_sram),
    .base            (ctu_base),
    .request         (luma_write_request),
    .request_sram    (luma_write_sram),
    .request_address (luma_write_address),
    .request_data    (luma_write_data),
    .busy            (luma_write_busy)
  );

  ilf_linebuf_writer #(
    .INPUT_BITS (20),
    .GRAIN      (4)
  ) u_chroma_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (chroma_push),
    .start           (chroma_push && beat_column == 6'd0 && beat_row != last_row),
    .data            (beat_data[59:40]),
    .sram            (ctu_sram),
    .base            (ctu_base),
    .request         (chroma_write_request),
    .request_sram    (chroma_write_sram),
    .request_address (chroma_write_address),
    .request_data    (chroma_write_data),
    .busy            (chroma_write_busy)
  );

  // rows above the next CTU, read once its writes have left
  logic fill_pending;
  logic fill_start;
  logic luma_read_request;
  logic [2:0] luma_read_sram;
  logic [7:0] luma_read_address;
  logic luma_fill_done;
  logic chroma_read_request;
  logic [2:0] chroma_read_sram;
  logic [7:0] chroma_read_address;
  logic chroma_fill_done;

  assign fill_start = fill_pending && !luma_write_busy && !chroma_write_busy;
  assign corner_capture = fill_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
      fill_started <= 1'b0;
      fill_done <= 1'b0;
    end else if (fill_request) begin
      fill_pending <= 1'b1;
      fill_started <= 1'b0;
      fill_done <= 1'b0;
    end else if (fill_start) begin
      fill_pending <= 1'b0;
      fill_started <= 1'b1;
      fill_done <= ctu_first_row;
    end else if (luma_fill_done && chroma_fill_done && fill_started) begin
      fill_done <= 1'b1;
    end
  end

  ilf_linebuf_reader u_luma_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (fill_start && !ctu_first_row),
    .sram            (ctu_sram),
    .base            (ctu_base),
    .request         (luma_read_request),
    .request_sram    (luma_read_sram),
    .request_address (luma_read_address),
    .read_data       (luma_read_data),
    .item_valid      (luma_item_valid),
    .item_index      (luma_item_index),
    .item_data       (luma_item),
    .done            (luma_fill_done)
  );

  ilf_linebuf_reader u_chroma_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (fill_start && !ctu_first_row),
    .sram            (ctu_sram),
    .base            (ctu_base),
    .request         (chroma_read_request),
    .request_sram    (chroma_read_sram),
    .request_address (chroma_read_address),
    .read_data       (chroma_read_data),
    .item_valid      (chroma_item_valid),
    .item_index      (chroma_item_index),
    .item_data       (chroma_item),
    .done            (chroma_fill_done)
  );

  // reads and writes of a bank never overlap in time
  assign luma_request = luma_write_request || luma_read_request;
  assign luma_write = luma_write_request;
  assign luma_sram = luma_write_request ? luma_write_sram : luma_read_sram;
  assign luma_address = luma_write_request ? luma_write_address : luma_read_address;
  assign chroma_request = chroma_write_request || chroma_read_request;
  assign chroma_write = chroma_write_request;
  assign chroma_sram = chroma_write_request ? chroma_write_sram : chroma_read_sram;
  assign chroma_address = chroma_write_request ? chroma_write_address : chroma_read_address;

endmodule

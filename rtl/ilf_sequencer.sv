module ilf_sequencer #(
  parameter int CREDITS = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_early,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,

  input  logic             param_valid,
  input  ilf_pkg::param_t  param_word,
  output logic             param_take,

  input  logic             committed,
  output logic             picture_active,
  output logic             picture_start,
  input  logic             picture_end,
  input  logic             output_taken,

  output logic             ctx_load,
  output ilf_pkg::param_t  ctx_param,

  output logic [6:0]       next_row,
  output logic [5:0]       next_column,
  output logic [63:0]      luma_read_select,
  output logic [63:0]      chroma_read_select,

  output logic             beat_valid,
  output logic [6:0]       beat_row,
  output logic [5:0]       beat_column,
  output logic [6:0]       beat_rows,
  output logic             beat_first_row,
  output logic             beat_first_column,
  output logic             beat_picture_end,

  output logic             fill_request,
  output logic             ctu_first_row,
  output logic [2:0]       ctu_sram,
  output logic [7:0]       ctu_base,
  input  logic             fill_started,
  input  logic             fill_done
);

  import ilf_pkg::*;

  // current CTU
  logic ctu_valid;
  logic ready;
  param_t current;
  logic [6:0] last_row;

  logic end_taken;

  // Outside a picture only a picture-start word is taken. Any other word
  // waits, because its beats could not be told from those of an older CTU.
  assign param_take = !ctu_valid && param_valid
                    && (param_word.pic_start ? committed && !picture_active
                                             : picture_active && !end_taken);
  assign picture_start = param_take && param_word.pic_start;
  assign fill_request = param_take;

  logic context_clk;

  ilf_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (param_take),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  // CTU column c owns words 20 (c mod 12) onwards of macro c / 12
  always_ff @(posedge context_clk) begin
    current <= param_word;
    last_row <= param_word.ctu_rows - 7'd1;
    ctu_sram <= 3'(param_word.ctu_col / 6'd12);
    ctu_base <= 8'd20 * 8'(param_word.ctu_col % 6'd12);
  end

  assign ctx_param = current;
  assign ctu_first_row = current.first_row;

  // output beats owed by a beat at (row, column)
  function automatic logic [2:0] window_count(input logic [6:0] row, input logic [5:0] column,
                                              input logic [6:0] bottom);
    if (row < 7'd2) begin
      return 3'd0;
    end else if (row != bottom || column == 6'd0) begin
      return 3'd1;
    end else if (column == 6'd1) begin
      return 3'd2;
    end else if (column == 6'd63) begin
      return 3'd6;
    end else begin
      return 3'd3;
    end
  endfunction

  // Position of the next beat. The stream input reaches no clock gate and no
  // register but in_ready and beat_valid: the registers below take a beat in
  // the cycle after it was accepted, while it sits in the input register
  // (beat_valid), and the position and budget that the old registers held
  // follow from them and beat_valid without a register (see the clocking
  // notes, Stream inputs).
  logic [6:0] row;
  logic [5:0] column;
  logic [1:0] gap;
  logic [4:0] reserved;
  logic on_last_row;
  logic final_beat;
  logic [6:0] row_advanced;
  logic [5:0] column_advanced;

  // registers that the previous beat has not yet moved on
  logic [6:0] row_q;
  logic [5:0] column_q;
  logic [1:0] gap_q;
  logic [4:0] reserved_q;
  logic ctu_valid_q;
  logic [63:0] luma_select_q;
  logic [63:0] chroma_select_q;
  logic on_last_row_q;
  logic final_beat_q;

  assign on_last_row_q = row_q == last_row;
  assign final_beat_q = on_last_row_q && column_q == 6'd63;
  assign row = !beat_valid ? row_q : final_beat_q ? 7'd0 : (column_q == 6'd63) ? row_q + 7'd1 : row_q;
  assign column = beat_valid ? column_q + 6'd1 : column_q;
  assign gap = beat_valid ? (on_last_row_q ? 2'd2 : 2'd0) : gap_q;
  assign reserved = reserved_q + (beat_valid ? 5'(window_count(row_q, column_q, last_row)) : 5'd0);
  assign ctu_valid = ctu_valid_q && !(beat_valid && final_beat_q);
  assign luma_read_select = beat_valid ? {luma_select_q[62:0], luma_select_q[63]} : luma_select_q;
  assign chroma_read_select = beat_valid ? {chroma_select_q[62:0], chroma_select_q[63]} : chroma_select_q;

  // ready already holds the synchronized reset of its own cycle
  logic beat_accept;

  assign in_ready = ready;
  assign beat_accept = in_valid && in_ready;
  assign on_last_row = row == last_row;
  assign final_beat = on_last_row && column == 6'd63;
  assign column_advanced = column + 6'd1;
  assign row_advanced = final_beat ? 7'd0 : (column == 6'd63) ? row + 7'd1 : row;

  // in_ready for the next cycle, for both outcomes of this cycle's offer
  logic [1:0] gap_idle;
  logic [4:0] reserved_idle;
  logic [4:0] reserved_accept;
  logic ready_idle;
  logic ready_accept;
  logic fill_ok_idle;
  logic fill_ok_accept;

  assign gap_idle = (gap != 2'd0) ? gap - 2'd1 : 2'd0;
  assign reserved_idle = reserved - 5'(output_taken);
  assign reserved_accept = reserved_idle + 5'(window_count(row, column, last_row));

  // the rows above must be in place before the reads of column 0 at (1, 62)
  assign fill_ok_idle = fill_started
                      && (fill_done || row == 7'd0 || (row == 7'd1 && column < 6'd62));
  assign fill_ok_accept = fill_started
                        && (fill_done || row_advanced == 7'd0
                            || (row_advanced == 7'd1 && column_advanced < 6'd62));

  assign ready_idle = !param_take && ctu_valid && gap_idle == 2'd0 && fill_ok_idle
                    && 6'(reserved_idle) + 6'(window_count(row, column, last_row)) <= 6'(CREDITS);
  assign ready_accept = !param_take && ctu_valid && !final_beat && !on_last_row && fill_ok_accept
                      && 6'(reserved_accept)
                         + 6'(window_count(row_advanced, column_advanced, last_row)) <= 6'(CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_valid_q <= 1'b0;
      row_q <= '0;
      column_q <= '0;
      gap_q <= '0;
      reserved_q <= '0;
      ready <= 1'b0;
      beat_valid <= 1'b0;
      picture_active <= 1'b0;
      end_taken <= 1'b0;
      luma_select_q <= 64'd2;
      chroma_select_q <= 64'd4;
    end else begin
      ready <= rst_n_early && ((in_valid && ready) ? ready_accept : ready_idle);
      beat_valid <= beat_accept;
      reserved_q <= reserved_idle;
      gap_q <= gap_idle;
      ctu_valid_q <= param_take || ctu_valid;
      if (beat_valid) begin
        row_q <= row;
        column_q <= column;
        luma_select_q <= luma_read_select;
        chroma_select_q <= chroma_read_select;
      end
      if (picture_start) begin
        picture_active <= 1'b1;
      end else if (picture_end) begin
        picture_active <= 1'b0;
      end
      if (param_take) begin
        end_taken <= param_word.pic_end;
      end else if (picture_end) begin
        end_taken <= 1'b0;
      end
    end
  end

  assign next_row = row;
  assign next_column = column;

  // Tag of the beat in the input register: while beat_valid, the position
  // registers still hold it; afterwards the tag registers keep it.
  logic tag_clk;
  logic [6:0] tag_row;
  logic [5:0] tag_column;
  logic [6:0] tag_rows;
  logic tag_first_row;
  logic tag_first_column;
  logic tag_picture_end;

  ilf_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_row <= row_q;
    tag_column <= column_q;
    tag_rows <= current.ctu_rows;
    tag_first_row <= current.first_row;
    tag_first_column <= current.first_col;
    tag_picture_end <= current.pic_end;
  end

  assign beat_row = beat_valid ? row_q : tag_row;
  assign beat_column = beat_valid ? column_q : tag_column;
  assign beat_rows = beat_valid ? current.ctu_rows : tag_rows;
  assign beat_first_row = beat_valid ? current.first_row : tag_first_row;
  assign beat_first_column = beat_valid ? current.first_col : tag_first_column;
  assign beat_picture_end = beat_valid ? current.pic_end : tag_picture_end;

  // lanes take the context while the beat of (1, 0) sits in the input register
  assign ctx_load = beat_valid && row_q == 7'd1 && column_q == 6'd0;

endmodule

module ilf_sequencer #(
  parameter int CREDITS = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_early,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  output logic             beat_accept,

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

  // position of the next beat
  logic [6:0] row;
  logic [5:0] column;
  logic [1:0] gap;
  logic [4:0] reserved;
  logic on_last_row;
  logic final_beat;
  logic [6:0] row_advanced;
  logic [5:0] column_advanced;

  // ready already holds the synchronized reset of its own cycle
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
      ctu_valid <= 1'b0;
      row <= '0;
      column <= '0;
      gap <= '0;
      reserved <= '0;
      ready <= 1'b0;
      picture_active <= 1'b0;
      end_taken <= 1'b0;
      luma_read_select <= 64'd2;
      chroma_read_select <= 64'd4;
    end else begin
      ready <= rst_n_early && ((in_valid && ready) ? ready_accept : ready_idle);
      reserved <= beat_accept ? reserved_accept : reserved_idle;
      if (param_take) begin
        ctu_valid <= 1'b1;
      end else if (beat_accept && final_beat) begin
        ctu_valid <= 1'b0;
      end
      if (beat_accept) begin
        row <= row_advanced;
        column <= column_advanced;
        gap <= on_last_row ? 2'd2 : 2'd0;
        luma_read_select <= {luma_read_select[62:0], luma_read_select[63]};
        chroma_read_select <= {chroma_read_select[62:0], chroma_read_select[63]};
      end else begin
        gap <= gap_idle;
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

  // tag of the beat in the input register
  logic tag_clk;

  ilf_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (beat_accept),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    beat_row <= row;
    beat_column <= column;
    beat_rows <= current.ctu_rows;
    beat_first_row <= current.first_row;
    beat_first_column <= current.first_col;
    beat_picture_end <= current.pic_end;
  end

  // lanes take the context while the beat of (1, 0) sits in the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ctx_load <= 1'b0;
    end else begin
      beat_valid <= beat_accept;
      ctx_load <= beat_accept && row == 7'd1 && column == 6'd0;
    end
  end

endmodule

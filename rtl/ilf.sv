module ilf #(
  parameter int LANES = 6
) (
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

  import ilf_pkg::*;

  // Four luma lanes and two chroma lanes are the only size that keeps the
  // latency limit at the final beat of a CTU.
  if (LANES != 6) begin : g_lanes_check
    $error("ilf is built with six lanes only");
  end

  // resets, each through its own synchronizer
  // The ports close on the early copy of the core reset, registered, so that
  // they do not wait for the reset's own buffer tree.
  logic core_rst_n;
  logic core_rst_n_early;
  logic ring_core_rst_n;
  logic ring_side_rst_n;

  ilf_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .rst_n_out   (core_rst_n),
    .rst_n_early (core_rst_n_early)
  );

  ilf_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .rst_n_out   (ring_side_rst_n),
    .rst_n_early ()
  );

  ilf_reset_sync u_ring_reset_core (
    .clk         (clk),
    .rst_n_in    (ring_rst_n),
    .rst_n_out   (ring_core_rst_n),
    .rst_n_early ()
  );

  // input register and parameter queue
  logic beat_valid;
  logic [59:0] beat_data;
  logic param_valid;
  param_t param_word;
  logic param_take;

  ilf_input u_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_n_early (core_rst_n_early),
    .scan_en     (scan_en),
    .in_data     (in_data),
    .beat_ready  (in_ready),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .par_valid   (par_valid),
    .par_ready   (par_ready),
    .par_data    (par_data),
    .param_valid (param_valid),
    .param_word  (param_word),
    .param_take  (param_take)
  );

  // CTU and picture state
  logic committed;
  logic picture_active;
  logic picture_start;
  logic picture_end;
  logic output_taken;
  logic ctx_load;
  param_t ctx_param;
  logic [6:0] next_row;
  logic [5:0] next_column;
  logic [63:0] luma_read_select;
  logic [63:0] chroma_read_select;
  logic [6:0] beat_row;
  logic [5:0] beat_column;
  logic [6:0] beat_rows;
  logic beat_first_row;
  logic beat_first_column;
  logic beat_picture_end;
  logic fill_request;
  logic ctu_first_row;
  logic [2:0] ctu_sram;
  logic [7:0] ctu_base;
  logic fill_started;
  logic fill_done;

  ilf_sequencer #(
    .CREDITS (12)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_n_early        (core_rst_n_early),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .param_valid        (param_valid),
    .param_word         (param_word),
    .param_take         (param_take),
    .committed          (committed),
    .picture_active     (picture_active),
    .picture_start      (picture_start),
    .picture_end        (picture_end),
    .output_taken       (output_taken),
    .ctx_load           (ctx_load),
    .ctx_param          (ctx_param),
    .next_row           (next_row),
    .next_column        (next_column),
    .luma_read_select   (luma_read_select),
    .chroma_read_select (chroma_read_select),
    .beat_valid         (beat_valid),
    .beat_row           (beat_row),
    .beat_column        (beat_column),
    .beat_rows          (beat_rows),
    .beat_first_row     (beat_first_row),
    .beat_first_column  (beat_first_column),
    .beat_picture_end   (beat_picture_end),
    .fill_request       (fill_request),
    .ctu_first_row      (ctu_first_row),
    .ctu_sram           (ctu_sram),
    .ctu_base           (ctu_base),
    .fill_started       (fill_started),
    .fill_done          (fill_done)
  );

  // window unit and line buffer
  logic luma_request;
  logic luma_write;
  logic [2:0] luma_sram;
  logic [7:0] luma_address;
  logic [127:0] luma_write_data;
  logic [127:0] luma_read_data;
  logic chroma_request;
  logic chroma_write;
  logic [2:0] chroma_sram;
  logic [7:0] chroma_address;
  logic [127:0] chroma_write_data;
  logic [127:0] chroma_read_data;
  logic window_valid;
  logic window_last;
  window_t [5:0] window;
  logic [LANES-1:0] bif_on;
  logic [LANES-1:0][3:0] pair_on;
  logic [LANES-1:0] ccsao_on;

  ilf_window u_window (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .read_open          (in_ready),
    .next_row           (next_row),
    .next_column        (next_column),
    .luma_read_select   (luma_read_select),
    .chroma_read_select (chroma_read_select),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_row           (beat_row),
    .beat_column        (beat_column),
    .beat_rows          (beat_rows),
    .beat_first_row     (beat_first_row),
    .beat_first_column  (beat_first_column),
    .beat_picture_end   (beat_picture_end),
    .fill_request       (fill_request),
    .ctu_first_row      (ctu_first_row),
    .ctu_sram           (ctu_sram),
    .ctu_base           (ctu_base),
    .fill_started       (fill_started),
    .fill_done          (fill_done),
    .luma_request       (luma_request),
    .luma_write         (luma_write),
    .luma_sram          (luma_sram),
    .luma_address       (luma_address),
    .luma_write_data    (luma_write_data),
    .luma_read_data     (luma_read_data),
    .chroma_request     (chroma_request),
    .chroma_write       (chroma_write),
    .chroma_sram        (chroma_sram),
    .chroma_address     (chroma_address),
    .chroma_write_data  (chroma_write_data),
    .chroma_read_data   (chroma_read_data),
    .bif_on             (bif_on),
    .pair_on            (pair_on),
    .ccsao_on           (ccsao_on),
    .window_valid       (window_valid),
    .window_last        (window_last),
    .window             (window)
  );

  ilf_linebuf u_linebuf (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .luma_request      (luma_request),
    .luma_write        (luma_write),
    .luma_sram         (luma_sram),
    .luma_address      (luma_address),
    .luma_write_data   (luma_write_data),
    .luma_read_data    (luma_read_data),
    .chroma_request    (chroma_request),
    .chroma_write      (chroma_write),
    .chroma_sram       (chroma_sram),
    .chroma_address    (chroma_address),
    .chroma_write_data (chroma_write_data),
    .chroma_read_data  (chroma_read_data)
  );

  // configuration ring
  config_t cfg;
  logic [2:0] tbl_we;
  logic [7:0] tbl_addr;
  logic [31:0] tbl_wdata;

  ilf_ring_config u_ring_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_rst_n_core (ring_core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .picture_active  (picture_active),
    .picture_start   (picture_start),
    .committed       (committed),
    .cfg             (cfg),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata)
  );

  // lanes: four luma in beat order, then Cb and Cr
  logic [LANES-1:0] lane_valid;
  offsets_t [LANES-1:0] lane_out;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ilf_lane #(
      .COMPONENT ((k < 4) ? 0 : k - 3)
    ) u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .ctx_load     (ctx_load),
      .ctx_param    (ctx_param),
      .cfg          (cfg),
      .window_valid (window_valid),
      .window       (window[k]),
      .tbl_we       (tbl_we[(k < 4) ? 0 : k - 3]),
      .tbl_addr     (tbl_addr),
      .tbl_wdata    (tbl_wdata),
      .bif_on       (bif_on[k]),
      .pair_on      (pair_on[k]),
      .ccsao_on     (ccsao_on[k]),
      .lane_valid   (lane_valid[k]),
      .lane_out     (lane_out[k])
    );
  end

  // output register and FIFO
  ilf_output #(
    .DEPTH (11)
  ) u_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_n_early  (core_rst_n_early),
    .scan_en      (scan_en),
    .window_valid (window_valid),
    .window_last  (window_last),
    .lane_valid   (lane_valid[0]),
    .lane_out     (lane_out),
    .out_ready    (out_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .output_taken (output_taken),
    .picture_end  (picture_end)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule

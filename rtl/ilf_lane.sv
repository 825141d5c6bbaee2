module ilf_lane #(
  parameter int COMPONENT = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                ctx_load,
  input  ilf_pkg::param_t     ctx_param,
  input  ilf_pkg::config_t    cfg,
  input  logic                window_valid,
  input  ilf_pkg::window_t    window,
  input  logic                tbl_we,
  input  logic [7:0]          tbl_addr,
  input  logic [31:0]         tbl_wdata,
  output logic                lane_valid,
  output ilf_pkg::offsets_t   lane_out
);

  import ilf_pkg::*;

  // stage valids
  logic valid_first;
  logic valid_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_first <= 1'b0;
      valid_second <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      valid_first <= window_valid;
      valid_second <= valid_first;
      lane_valid <= valid_second;
    end
  end

  // context of the CTU
  logic context_clk;

  ilf_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (ctx_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  sao_set_t sao_set;
  logic bif_active;
  logic sao_active;
  logic ccsao_active;
  logic [2:0] band;
  logic [3:0] strength;
  logic sao_edge;
  logic [1:0] sao_class;
  logic [4:0] band_position;
  logic [3:0][5:0] sao_offsets;
  ccsao_class_t classifier;
  logic [1:0] ccsao_set;

  assign sao_set = cfg.sao[COMPONENT][ctx_param.sao_set[COMPONENT]];

  // a zero strength or an off type is treated as a disabled filter
  always_ff @(posedge context_clk) begin
    if (!rst_n) begin
      bif_active <= 1'b0;
      sao_active <= 1'b0;
      ccsao_active <= 1'b0;
    end else begin
      bif_active <= ctx_param.bif_en[COMPONENT] & (cfg.bif_strength[COMPONENT] != 4'd0);
      sao_active <= ctx_param.sao_en[COMPONENT] & (sao_set.sao_type == 2'd1 | sao_set.sao_type == 2'd2);
      ccsao_active <= ctx_param.ccsao_en[COMPONENT];
    end
  end

  always_ff @(posedge context_clk) begin
    band <= ctx_param.qp[5:3];
    strength <= cfg.bif_strength[COMPONENT];
    sao_edge <= sao_set.sao_type[1];
    sao_class <= sao_set.edge_class;
    band_position <= sao_set.band_position;
    sao_offsets <= sao_set.offset;
    classifier <= cfg.ccsao[COMPONENT];
    ccsao_set <= ctx_param.ccsao_set[COMPONENT];
  end

  // lane and filter clocks
  logic lane_clk;
  logic bif_clk;
  logic sao_clk;
  logic ccsao_clk;

  ilf_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (window_valid | valid_first | valid_second),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  ilf_clock_gate u_bif_gate (
    .clk       (lane_clk),
    .enable    (bif_active),
    .scan_en   (scan_en),
    .gated_clk (bif_clk)
  );

  ilf_clock_gate u_sao_gate (
    .clk       (lane_clk),
    .enable    (sao_active),
    .scan_en   (scan_en),
    .gated_clk (sao_clk)
  );

  ilf_clock_gate u_ccsao_gate (
    .clk       (lane_clk),
    .enable    (ccsao_active),
    .scan_en   (scan_en),
    .gated_clk (ccsao_clk)
  );

  // filters
  logic signed [7:0] bif_offset;
  logic signed [5:0] sao_offset;
  logic signed [7:0] ccsao_offset;

  ilf_bilateral u_bilateral (
    .clk       (bif_clk),
    .enable    (bif_active),
    .band      (band),
    .strength  (strength),
    .center    (window.center),
    .neighbour (window.neighbour),
    .available (window.available),
    .offset    (bif_offset)
  );

  ilf_sao u_sao (
    .clk           (sao_clk),
    .enable        (sao_active),
    .edge_type     (sao_edge),
    .edge_class    (sao_class),
    .band_position (band_position),
    .offsets       (sao_offsets),
    .center        (window.center),
    .neighbour     (window.neighbour),
    .available     (window.available),
    .offset        (sao_offset)
  );

  ilf_ccsao #(
    .COMPONENT (COMPONENT)
  ) u_ccsao (
    .clk          (clk),
    .rst_n        (rst_n),
    .filter_clk   (ccsao_clk),
    .scan_en      (scan_en),
    .enable       (ccsao_active),
    .window_valid (window_valid),
    .classifier   (classifier),
    .set          (ccsao_set),
    .center       (window.center),
    .neighbour    (window.neighbour),
    .available    (window.available),
    .co_y         (window.co_y[9:7]),
    .co_cb        (window.co_cb[9:7]),
    .co_cr        (window.co_cr[9:7]),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .offset       (ccsao_offset)
  );

  // sample pipeline and result
  logic [9:0] sample_first;
  logic [9:0] sample_second;

  always_ff @(posedge lane_clk) begin
    sample_first <= window.center;
    sample_second <= sample_first;
    lane_out.sample <= sample_second;
    lane_out.bif <= bif_active ? bif_offset : 8'sd0;
    lane_out.sao <= sao_active ? sao_offset : 6'sd0;
    lane_out.ccsao <= ccsao_active ? ccsao_offset : 8'sd0;
  end

endmodule

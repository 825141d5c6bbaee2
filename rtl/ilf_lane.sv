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
  output logic                bif_on,
  output logic [3:0]          pair_on,
  output logic                ccsao_on,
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
  logic [3:0] sao_class;
  logic [4:0] band_position;
  logic [3:0][5:0] sao_offsets;
  logic [1:0] ccsao_set;
  logic [11:0] bif_isolate;

  assign sao_set = cfg.sao[COMPONENT][ctx_param.sao_set[COMPONENT]];

  // a zero strength or an off type is treated as a disabled filter
  logic bif_next;
  logic [3:0] pair_next;

  assign bif_next = ctx_param.bif_en[COMPONENT] & (cfg.bif_strength[COMPONENT] != 4'd0);

  // Neighbour pairs that the window loads for this CTU: every pair for the
  // bilateral filter, the SAO edge class and the CC-SAO direction otherwise.
  // CC-SAO keeps its direction's pair with edge classification off too.
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_next[pair] = bif_next
                      | (ctx_param.sao_en[COMPONENT] & sao_set.sao_type == 2'd2 & sao_set.edge_class == 2'(pair))
                      | (ctx_param.ccsao_en[COMPONENT] & cfg.ccsao[COMPONENT].direction == 2'(pair));
    end
  end

  always_ff @(posedge context_clk) begin
    if (!rst_n) begin
      bif_active <= 1'b0;
      sao_active <= 1'b0;
      ccsao_active <= 1'b0;
      pair_on <= '0;
    end else begin
      bif_active <= bif_next;
      sao_active <= ctx_param.sao_en[COMPONENT] & (sao_set.sao_type == 2'd1 | sao_set.sao_type == 2'd2);
      ccsao_active <= ctx_param.ccsao_en[COMPONENT];
      pair_on <= pair_next;
    end
  end

  always_ff @(posedge context_clk) begin
    band <= ctx_param.qp[5:3];
    strength <= cfg.bif_strength[COMPONENT];
    sao_edge <= sao_set.sao_type[1];
    sao_class <= 4'b0001 << sao_set.edge_class;
    band_position <= sao_set.band_position;
    sao_offsets <= sao_set.offset;
    ccsao_set <= ctx_param.ccsao_set[COMPONENT];
  end

  // one copy of the bilateral enable for each neighbour's operand isolation,
  // so none of them waits for a buffer tree
  always_ff @(posedge context_clk) begin
    bif_isolate <= {12{bif_next}};
  end

  assign bif_on = bif_active;
  assign ccsao_on = ccsao_active;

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
    .enable    (bif_isolate),
    .band      (band),
    .strength  (strength),
    .center    (window.center_bif),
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
    .center        (window.center_sao),
    .neighbour     (window.neighbour),
    .available     (window.available),
    .offset        (sao_offset)
  );

  ilf_ccsao #(
    .COMPONENT (COMPONENT)
  ) u_ccsao (
    .clk          (clk),
    .rst_n        (rst_n),
    .context_clk  (context_clk),
    .filter_clk   (ccsao_clk),
    .scan_en      (scan_en),
    .enable       (ccsao_active),
    .enable_next  (ctx_param.ccsao_en[COMPONENT]),
    .window_valid (window_valid),
    .classifier   (cfg.ccsao[COMPONENT]),
    .set          (ccsao_set),
    .center       (window.center_ccsao),
    .neighbour    (window.neighbour),
    .available    (window.available),
    .colocated    (window.colocated),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .offset       (ccsao_offset)
  );

  // sample pipeline and result
  // The SAO offset joins the sample in the second stage and the CC-SAO offset
  // in the third, behind the table read, so only the bilateral offset is left
  // to the merge.
  logic [9:0] sample_first;
  logic signed [11:0] base_second;
  logic signed [5:0] sao_term;
  logic signed [7:0] ccsao_term;

  assign sao_term = sao_active ? sao_offset : 6'sd0;
  assign ccsao_term = ccsao_active ? ccsao_offset : 8'sd0;

  // The table read arrives late in the third stage, so only the low byte
  // waits for it and the high bits are chosen from three early candidates.
  logic [8:0] low_sum;
  logic [3:0] high_same;
  logic [3:0] high_up;
  logic [3:0] high_down;
  logic [3:0] high_sum;

  assign low_sum = {1'b0, base_second[7:0]} + {1'b0, ccsao_term};
  assign high_same = base_second[11:8];
  assign high_up = base_second[11:8] + 4'd1;
  assign high_down = base_second[11:8] - 4'd1;

  always_comb begin
    case ({ccsao_term[7], low_sum[8]})
      2'b01: high_sum = high_up;
      2'b10: high_sum = high_down;
      default: high_sum = high_same;
    endcase
  end

  always_ff @(posedge lane_clk) begin
    sample_first <= window.center_sao;
    base_second <= $signed({2'b00, sample_first}) + 12'(sao_term);
    lane_out.base <= {high_sum, low_sum[7:0]};
    lane_out.bif <= bif_active ? bif_offset : 8'sd0;
  end

endmodule

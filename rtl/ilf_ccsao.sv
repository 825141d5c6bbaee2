module ilf_ccsao #(
  parameter int COMPONENT = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         filter_clk,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic                         window_valid,
  input  ilf_pkg::ccsao_class_t        classifier,
  input  logic [1:0]                   set,
  input  logic [9:0]                   center,
  input  logic [11:0][9:0]             neighbour,
  input  logic [11:0]                  available,
  input  logic [2:0]                   co_y,
  input  logic [2:0]                   co_cb,
  input  logic [2:0]                   co_cr,
  input  logic                         tbl_we,
  input  logic [7:0]                   tbl_addr,
  input  logic [31:0]                  tbl_wdata,
  output logic signed [7:0]            offset
);

  localparam int P_OF [4] = '{5, 2, 1, 3};
  localparam int Q_OF [4] = '{6, 9, 10, 8};

  // edge neighbours
  logic [9:0] p;
  logic [9:0] q;
  logic both_available;

  always_comb begin
    p = neighbour[P_OF[0]];
    q = neighbour[Q_OF[0]];
    both_available = available[P_OF[0]] & available[Q_OF[0]];
    for (int k = 1; k < 4; k++) begin
      if (classifier.direction == 2'(k)) begin
        p = neighbour[P_OF[k]];
        q = neighbour[Q_OF[k]];
        both_available = available[P_OF[k]] & available[Q_OF[k]];
      end
    end
  end

  // top bits of the co-located samples, the own plane from the center
  logic [2:0] y_sample;
  logic [2:0] cb_sample;
  logic [2:0] cr_sample;

  assign y_sample = (COMPONENT == 0) ? center[9:7] : co_y;
  assign cb_sample = (COMPONENT == 1) ? center[9:7] : co_cb;
  assign cr_sample = (COMPONENT == 2) ? center[9:7] : co_cr;

  // operand isolation
  logic [9:0] x_held;
  logic [9:0] p_held;
  logic [9:0] q_held;
  logic [2:0] y_held;
  logic [2:0] cb_held;
  logic [2:0] cr_held;

  assign x_held = center & {10{enable}};
  assign p_held = p & {10{enable}};
  assign q_held = q & {10{enable}};
  assign y_held = y_sample & {3{enable}};
  assign cb_held = cb_sample & {3{enable}};
  assign cr_held = cr_sample & {3{enable}};

  // edge class against the threshold
  logic signed [11:0] to_p;
  logic signed [11:0] to_q;
  logic signed [11:0] threshold;
  logic [2:0] edge_sum;
  logic [1:0] edge_class;

  assign to_p = $signed({2'b00, x_held}) - $signed({2'b00, p_held});
  assign to_q = $signed({2'b00, x_held}) - $signed({2'b00, q_held});
  assign threshold = $signed({8'd0, classifier.threshold});

  always_comb begin
    edge_sum = 3'd2;
    if (to_p > threshold)
      edge_sum = edge_sum + 3'd1;
    if (to_p < -threshold)
      edge_sum = edge_sum - 3'd1;
    if (to_q > threshold)
      edge_sum = edge_sum + 3'd1;
    if (to_q < -threshold)
      edge_sum = edge_sum - 3'd1;
  end

  assign edge_class = (edge_sum > 3'd3) ? 2'd3 : edge_sum[1:0];

  // class {band_y, band_cb, band_cr, edge}, low 8 bits
  logic [2:0] band_y;
  logic [2:0] band_cb;
  logic [2:0] band_cr;
  logic [10:0] class_full;

  assign band_y = 3'(y_held >> (2'd3 - classifier.ybits));
  assign band_cb = 3'(cb_held >> (2'd3 - classifier.cbits));
  assign band_cr = 3'(cr_held >> (2'd3 - classifier.rbits));

  always_comb begin
    class_full = 11'(band_y);
    class_full = (class_full << classifier.cbits) | 11'(band_cb);
    class_full = (class_full << classifier.rbits) | 11'(band_cr);
    if (classifier.edge_enable)
      class_full = (class_full << 2) | 11'(edge_class);
  end

  // first stage, class and read request
  logic read;
  logic read_first;
  logic [7:0] class_first;

  assign read = window_valid & enable & (both_available | ~classifier.edge_enable);

  always_ff @(posedge filter_clk) begin
    class_first <= class_full[7:0];
  end

  // second stage, table read
  logic read_second;
  logic [31:0] entry;

  ilf_sram_256x32 u_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read_first | tbl_we),
    .write      (tbl_we),
    .address    (tbl_we ? tbl_addr : class_first),
    .write_data (tbl_wdata),
    .read_data  (entry)
  );

  // the read flags drive the macro enable, so they run on the free clock with a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_first <= read;
      read_second <= read_first;
    end
  end

  // third stage, the CTU's set or zero without a read
  assign offset = read_second ? $signed(entry[8 * set +: 8]) : 8'sd0;

endmodule

module ilf_ccsao #(
  parameter int COMPONENT = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         context_clk,
  input  logic                         filter_clk,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic                         enable_next,
  input  logic                         window_valid,
  input  ilf_pkg::ccsao_class_t        classifier,
  input  logic [1:0]                   set,
  input  logic [9:0]                   center,
  input  logic [11:0][9:0]             neighbour,
  input  logic [11:0]                  available,
  input  logic [1:0][2:0]              colocated,
  input  logic                         tbl_we,
  input  logic [7:0]                   tbl_addr,
  input  logic [31:0]                  tbl_wdata,
  output logic signed [7:0]            offset
);

  import ilf_pkg::*;

  localparam int P_OF [4] = '{5, 2, 1, 3};
  localparam int Q_OF [4] = '{6, 9, 10, 8};

  // sources of a class bit: zero, then the top bits of Cr, Cb and Y
  localparam int SOURCE_CR = 1;
  localparam int SOURCE_CB = 4;
  localparam int SOURCE_Y = 7;

  // source of each class bit for a classifier
  // the edge class, when enabled, takes the two low bits and leaves them zero here
  function automatic logic [7:0][3:0] class_sources(input logic edge_on, input logic [1:0] ybits,
                                                    input logic [1:0] cbits, input logic [1:0] rbits);
    logic [7:0][3:0] sources;
    int position;
    int edge_bits;
    edge_bits = edge_on ? 2 : 0;
    for (int j = 0; j < 8; j++) begin
      position = j;
      sources[j] = 4'd0;
      if (position >= edge_bits) begin
        position = position - edge_bits;
        if (position < int'(rbits)) begin
          sources[j] = 4'(SOURCE_CR + position + 3 - int'(rbits));
        end else begin
          position = position - int'(rbits);
          if (position < int'(cbits)) begin
            sources[j] = 4'(SOURCE_CB + position + 3 - int'(cbits));
          end else begin
            position = position - int'(cbits);
            if (position < int'(ybits)) begin
              sources[j] = 4'(SOURCE_Y + position + 3 - int'(ybits));
            end
          end
        end
      end
    end
    return sources;
  endfunction

  // Every classifier setting is decoded at elaboration, so the context load is
  // a table read rather than a chain of small adders.
  function automatic logic [127:0][7:0][3:0] source_table();
    logic [127:0][7:0][3:0] table_value;
    for (int setting = 0; setting < 128; setting++) begin
      table_value[setting] = class_sources(setting[6], setting[5:4], setting[3:2], setting[1:0]);
    end
    return table_value;
  endfunction

  localparam logic [127:0][7:0][3:0] SOURCES = source_table();

  // context of the CTU
  // The bit sources of the class are decoded here, once a CTU, so that the
  // class itself is a plain select of the sample bits. A disabled filter
  // holds a zero direction and zero sources, which isolates its operands
  // without a gate in the data path.
  logic [3:0] threshold;
  logic [1:0][3:0] direction;
  logic edge_enable;
  logic [7:0][3:0] sources;
  logic center_enable;

  always_ff @(posedge context_clk) begin
    threshold <= classifier.threshold;
    direction <= {2{enable_next ? 4'b0001 << classifier.direction : 4'd0}};
    edge_enable <= classifier.edge_enable;
    sources <= enable_next ? SOURCES[{classifier.edge_enable, classifier.ybits, classifier.cbits,
                                      classifier.rbits}] : '0;
    center_enable <= enable_next;
  end

  // edge neighbours
  logic [9:0] p;
  logic [9:0] q;
  logic both_available;

  // the direction is held one-hot, once for p and once for q, so the select is a single and-or
  always_comb begin
    p = '0;
    q = '0;
    both_available = 1'b0;
    for (int k = 0; k < 4; k++) begin
      p = p | (neighbour[P_OF[k]] & {10{direction[0][k]}});
      q = q | (neighbour[Q_OF[k]] & {10{direction[1][k]}});
      both_available = both_available | (available[P_OF[k]] & available[Q_OF[k]] & direction[0][k]);
    end
  end

  // top bits of the co-located samples, the own plane from the center
  logic [2:0] y_sample;
  logic [2:0] cb_sample;
  logic [2:0] cr_sample;

  assign y_sample = (COMPONENT == 0) ? center[9:7] : colocated[0];
  assign cb_sample = (COMPONENT == 0) ? colocated[0] : (COMPONENT == 1) ? center[9:7] : colocated[1];
  assign cr_sample = (COMPONENT == 2) ? center[9:7] : colocated[1];

  // operand isolation of the centre
  logic [9:0] x_held;

  assign x_held = center & {10{center_enable}};

  // edge class against the threshold, each test a single three-input sum
  logic signed [11:0] over_p;
  logic signed [11:0] under_p;
  logic signed [11:0] over_q;
  logic signed [11:0] under_q;
  logic above_p;
  logic below_p;
  logic above_q;
  logic below_q;
  logic [1:0] edge_class;

  assign over_p = $signed({2'b00, x_held}) - $signed({2'b00, p}) - $signed({8'd0, threshold}) - 12'sd1;
  assign under_p = $signed({2'b00, x_held}) - $signed({2'b00, p}) + $signed({8'd0, threshold});
  assign over_q = $signed({2'b00, x_held}) - $signed({2'b00, q}) - $signed({8'd0, threshold}) - 12'sd1;
  assign under_q = $signed({2'b00, x_held}) - $signed({2'b00, q}) + $signed({8'd0, threshold});

  assign above_p = over_p >= 12'sd0;
  assign below_p = under_p < 12'sd0;
  assign above_q = over_q >= 12'sd0;
  assign below_q = under_q < 12'sd0;

  // min(t(x - p) + t(x - q) + 2, 3) written out: bit 1 for a sum of 0 or more,
  // bit 0 for a sum of -1 or of 1 or more
  assign edge_class[1] = !((below_p && !above_q) || (below_q && !above_p));
  assign edge_class[0] = (below_p && !below_q && !above_q) || (below_q && !below_p && !above_p)
                       || (above_p && !below_q) || (above_q && !below_p);

  // class {band_y, band_cb, band_cr, edge}, low 8 bits
  // The band bits are selected from early samples, and the late edge class is
  // merged into the two low bits last.
  logic [15:0] source;
  logic [7:0] band_bits;
  logic [7:0] class_bits;

  assign source = {6'd0, y_sample, cb_sample, cr_sample, 1'b0};

  for (genvar j = 0; j < 8; j++) begin : g_class
    assign band_bits[j] = source[sources[j]];
  end

  assign class_bits = band_bits | {6'd0, edge_class & {2{edge_enable}}};

  // first stage, class and read request
  logic read;
  logic read_first;
  logic [7:0] class_first;

  assign read = window_valid & enable & (both_available | ~edge_enable);

  always_ff @(posedge filter_clk) begin
    class_first <= class_bits;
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

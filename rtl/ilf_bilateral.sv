module ilf_bilateral (
  input  logic               clk,
  input  logic [11:0]        enable,
  input  logic [2:0]         band,
  input  logic [3:0]         strength,
  input  logic [1:0][9:0]    center,
  input  logic [11:0][9:0]   neighbour,
  input  logic [11:0]        available,
  output logic signed [7:0]  offset
);

  localparam int GAIN [16] = '{0, 8, 12, 13, 12, 10, 8, 6, 5, 4, 3, 2, 1, 1, 0, 0};
  localparam int SCALE [8] = '{4, 6, 8, 10, 12, 14, 16, 16};
  localparam int DISTANCE [3] = '{16, 11, 8};

  // weight class of each diamond position
  localparam int CLASS_OF [12] = '{2, 1, 0, 1, 2, 0, 0, 2, 1, 0, 1, 2};

  // signed terms, indexed by class, then {band, negative, difference index}
  function automatic logic [2:0][255:0][4:0] term_table();
    logic [2:0][255:0][4:0] terms;
    int weight;
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < 8; b++) begin
        for (int a = 0; a < 16; a++) begin
          weight = (GAIN[a] * SCALE[b] * DISTANCE[k] + 128) >> 8;
          terms[k][b * 32 + a] = 5'(weight);
          terms[k][b * 32 + 16 + a] = 5'(-weight);
        end
      end
    end
    return terms;
  endfunction

  localparam logic [2:0][255:0][4:0] TERM = term_table();

  // first stage, signed term of each neighbour
  // Each half of the diamond reads its own copy of the centre, which is held
  // while the filter is off, and each neighbour its own copy of the enable.
  logic [11:0][4:0] term;
  logic [11:0][4:0] term_first;

  for (genvar i = 0; i < 12; i++) begin : g_term
    logic [9:0] x;
    logic [9:0] n;
    logic below;
    logic [7:0] rise;
    logic [7:0] fall;

    // operand isolation
    assign x = center[i / 6];
    assign n = neighbour[i] & {10{enable[i]}};

    // rounding offset folded into both differences
    assign below = n < x;
    assign rise = 8'((11'(n) - 11'(x) + 11'd4) >> 3);
    assign fall = 8'((11'(x) - 11'(n) + 11'd4) >> 3);

    // Both signs are looked up at once and the comparison picks one at the
    // end, so it does not wait in front of the table.
    logic [4:0] term_rise;
    logic [4:0] term_fall;

    assign term_rise = (rise > 8'd13) ? 5'd0 : TERM[CLASS_OF[i]][{band, 1'b0, rise[3:0]}];
    assign term_fall = (fall > 8'd13) ? 5'd0 : TERM[CLASS_OF[i]][{band, 1'b1, fall[3:0]}];
    assign term[i] = ~available[i] ? 5'd0 : below ? term_fall : term_rise;
  end

  always_ff @(posedge clk) begin
    term_first <= term;
  end

  // second stage, sum of the terms
  logic signed [8:0] total;
  logic signed [8:0] sum_second;

  always_comb begin
    total = '0;
    for (int i = 0; i < 12; i++) begin
      total = total + 9'($signed(term_first[i]));
    end
  end

  always_ff @(posedge clk) begin
    sum_second <= total;
  end

  // third stage, strength and rounding
  // Half rounds away from zero: 15 is added where the sum is negative and 16
  // otherwise. A negative sum with a strength of 0 gives 15 >> 5 = 0.
  logic signed [13:0] widened;
  logic signed [13:0] product;
  logic [4:0] rounding;

  assign widened = 14'(sum_second);
  assign rounding = {~sum_second[8], {4{sum_second[8]}}};
  // shifted rows, one for each strength bit
  assign product = (widened & {14{strength[0]}}) + ((widened & {14{strength[1]}}) <<< 1)
                 + ((widened & {14{strength[2]}}) <<< 2) + ((widened & {14{strength[3]}}) <<< 3)
                 + 14'(rounding);
  assign offset = 8'(product >>> 5);

endmodule

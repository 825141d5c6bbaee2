module ilf_bilateral (
  input  logic               clk,
  input  logic               enable,
  input  logic [2:0]         band,
  input  logic [3:0]         strength,
  input  logic [9:0]         center,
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

  // operand isolation
  logic [9:0] center_held;
  logic [11:0][9:0] neighbour_held;

  assign center_held = center & {10{enable}};
  assign neighbour_held = neighbour & {120{enable}};

  // first stage, difference index and sign
  // an unavailable neighbour takes index 0, whose weight is 0
  logic [11:0][3:0] index;
  logic [11:0] negative;
  logic [11:0][3:0] index_first;
  logic [11:0] negative_first;

  for (genvar i = 0; i < 12; i++) begin : g_index
    logic below;
    logic [9:0] magnitude;
    logic [7:0] rounded;

    assign below = neighbour_held[i] < center_held;
    assign magnitude = below ? center_held - neighbour_held[i] : neighbour_held[i] - center_held;
    assign rounded = 8'((11'(magnitude) + 11'd4) >> 3);
    assign index[i] = ~available[i] ? 4'd0 : (rounded > 8'd15) ? 4'd15 : rounded[3:0];
    assign negative[i] = below;
  end

  always_ff @(posedge clk) begin
    index_first <= index;
    negative_first <= negative;
  end

  // second stage, weights reduced to sum and carry words modulo 512
  function automatic logic [1:0][8:0] carry_save(logic [8:0] a, logic [8:0] b, logic [8:0] c);
    logic [1:0][8:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  logic [11:0][8:0] terms;
  logic [7:0][8:0] level_one;
  logic [5:0][8:0] level_two;
  logic [3:0][8:0] level_three;
  logic [2:0][8:0] level_four;
  logic [1:0][8:0] level_five;
  logic [1:0][8:0] partial_second;

  for (genvar i = 0; i < 12; i++) begin : g_weight
    logic [4:0] term;

    assign term = TERM[CLASS_OF[i]][{band, negative_first[i], index_first[i]}];
    assign terms[i] = {{4{term[4]}}, term};
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level_one[2 * g +: 2] = carry_save(terms[3 * g], terms[3 * g + 1], terms[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      level_two[2 * g +: 2] = carry_save(level_one[3 * g], level_one[3 * g + 1], level_one[3 * g + 2]);
    end
    level_two[5:4] = level_one[7:6];
    for (int g = 0; g < 2; g++) begin
      level_three[2 * g +: 2] = carry_save(level_two[3 * g], level_two[3 * g + 1], level_two[3 * g + 2]);
    end
    level_four[1:0] = carry_save(level_three[0], level_three[1], level_three[2]);
    level_four[2] = level_three[3];
    level_five = carry_save(level_four[0], level_four[1], level_four[2]);
  end

  always_ff @(posedge clk) begin
    partial_second <= level_five;
  end

  // third stage, strength and rounding
  logic signed [8:0] sum;
  logic signed [13:0] product;

  assign sum = partial_second[0] + partial_second[1];
  assign product = sum * $signed({1'b0, strength}) + 14'sd16;
  assign offset = 8'(product >>> 5);

endmodule

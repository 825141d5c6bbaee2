module ilf_sao (
  input  logic                clk,
  input  logic                enable,
  input  logic                edge_type,
  input  logic [3:0]          edge_class,
  input  logic [4:0]          band_position,
  input  logic [3:0][5:0]     offsets,
  input  logic [9:0]          center,
  input  logic [11:0][9:0]    neighbour,
  input  logic [11:0]         available,
  output logic signed [5:0]   offset
);

  // diamond positions of p and q for each edge class
  localparam int P_OF [4] = '{5, 2, 1, 3};
  localparam int Q_OF [4] = '{6, 9, 10, 8};

  logic [9:0] p;
  logic [9:0] q;
  logic both_available;

  // the edge class is held one-hot, so the select is a single and-or
  always_comb begin
    p = '0;
    q = '0;
    both_available = 1'b0;
    for (int k = 0; k < 4; k++) begin
      p = p | (neighbour[P_OF[k]] & {10{edge_class[k]}});
      q = q | (neighbour[Q_OF[k]] & {10{edge_class[k]}});
      both_available = both_available | (available[P_OF[k]] & available[Q_OF[k]] & edge_class[k]);
    end
  end

  // operand isolation
  logic [9:0] x_held;
  logic [9:0] p_held;
  logic [9:0] q_held;

  assign x_held = center & {10{enable}};
  assign p_held = p & {10{enable}};
  assign q_held = q & {10{enable}};

  // edge category
  logic above_p;
  logic below_p;
  logic above_q;
  logic below_q;
  logic edge_hit;
  logic [1:0] edge_index;

  assign above_p = x_held > p_held;
  assign below_p = x_held < p_held;
  assign above_q = x_held > q_held;
  assign below_q = x_held < q_held;

  // s = -2, -1, +1, +2 select o[0] to o[3]
  always_comb begin
    edge_hit = both_available;
    edge_index = 2'd0;
    case ({above_p, below_p, above_q, below_q})
      4'b0101: edge_index = 2'd0;
      4'b0100: edge_index = 2'd1;
      4'b0001: edge_index = 2'd1;
      4'b1000: edge_index = 2'd2;
      4'b0010: edge_index = 2'd2;
      4'b1010: edge_index = 2'd3;
      default: edge_hit = 1'b0;
    endcase
  end

  // band category
  logic [4:0] band_index;

  assign band_index = x_held[9:5] - band_position;

  // category, then its offset in the second stage
  logic hit_first;
  logic [1:0] index_first;

  always_ff @(posedge clk) begin
    hit_first <= edge_type ? edge_hit : (band_index[4:2] == 3'd0);
    index_first <= edge_type ? edge_index : band_index[1:0];
  end

  assign offset = hit_first ? $signed(offsets[index_first]) : 6'sd0;

endmodule

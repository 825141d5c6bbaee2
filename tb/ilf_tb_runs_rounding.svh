// Pictures of one CTU whose diamonds put the bilateral product p = sum *
// strength on the halfway points of its rounding, one either side of them and
// at its largest size, in every lane. Each diamond comes with its mirror image,
// every difference negated, and the two offsets that leave the block must be
// of equal size and opposite sign.

localparam int SUM_LIMIT = 156;
localparam int ROUNDING_BACKGROUND = 512;
localparam int ROUNDING_SIZE = 128;
localparam int ROUNDING_POINTS[15] = '{-49, -48, -47, -17, -16, -15, -1, 0, 1, 15, 16, 17, 47, 48, 49};
localparam int STRENGTH_POINTS[4] = '{-720, -240, 240, 720};

typedef struct {
  int lane;
  int row;
  int col;
  int x;
  int sum;
} diamond_t;

int rounding_number = -1;
int rounding_sample[3][ROUNDING_SIZE][ROUNDING_SIZE];
logic [59:0] rounding_output[int];
bit rounding_reach[13][2 * SUM_LIMIT + 1];
diamond_t rounding_diamonds[$];
int rounding_hits[int];
int rounding_pairs = 0;

function automatic void note_rounding_output(int picture, int row, int col, logic [59:0] data);
  if (picture == rounding_number) rounding_output[64 * row + col] = data;
endfunction

function automatic int rounding_key(int lane, int product);
  return lane * 8192 + product + 4096;
endfunction

function automatic int largest_sum(int band);
  int total = 0;
  int most;
  for (int k = 0; k < 3; k++) begin
    most = 0;
    for (int a = 0; a < 16; a++)
      if (ilf_model::bilateral_weight(k, band, a) > most) most = ilf_model::bilateral_weight(k, band, a);
    total += 4 * most;
  end
  return total;
endfunction

// sums that neighbours i to 11 can still make, each with a term other than 0
function automatic void fill_reach(int band);
  int weight;
  for (int i = 0; i < 13; i++)
    for (int v = 0; v <= 2 * SUM_LIMIT; v++) rounding_reach[i][v] = 1'b0;
  rounding_reach[12][SUM_LIMIT] = 1'b1;
  for (int i = 11; i >= 0; i--)
    for (int v = -SUM_LIMIT; v <= SUM_LIMIT; v++)
      for (int a = 1; a < 16; a++) begin
        weight = ilf_model::bilateral_weight(i / 4, band, a);
        if (weight != 0 && ((v - weight >= -SUM_LIMIT && rounding_reach[i + 1][v - weight + SUM_LIMIT])
                            || (v + weight <= SUM_LIMIT && rounding_reach[i + 1][v + weight + SUM_LIMIT])))
          rounding_reach[i][v + SUM_LIMIT] = 1'b1;
      end
endfunction

// differences n - x in the model's diamond order whose twelve terms add up to sum
function automatic void diamond_differences(int sum, int band, logic [31:0] salt, output int difference[12]);
  int left = sum;
  int pick = 0;
  int a;
  int sign;
  int weight = 0;
  logic [31:0] noise;
  for (int i = 0; i < 12; i++) difference[i] = 0;
  if (sum < -SUM_LIMIT || sum > SUM_LIMIT || !rounding_reach[0][sum + SUM_LIMIT]) begin
    fail($sformatf("rounding: no diamond has the sum %0d in QP band %0d", sum, band));
    return;
  end
  for (int i = 0; i < 12; i++) begin
    noise = hash4(int'(salt), sum, i, 29);
    for (int k = 0; k < 30; k++) begin
      pick = (int'(noise[15:0]) + k) % 30;
      sign = pick % 2 == 0 ? 1 : -1;
      weight = sign * ilf_model::bilateral_weight(i / 4, band, 1 + pick / 2);
      if (weight != 0 && left - weight >= -SUM_LIMIT && left - weight <= SUM_LIMIT
          && rounding_reach[i + 1][left - weight + SUM_LIMIT])
        break;
    end
    a = 1 + pick / 2;
    sign = pick % 2 == 0 ? 1 : -1;
    // any magnitude from 8a - 4 to 8a + 3 gives the difference index a
    difference[i] = sign * (8 * a - 4 + int'(noise[18:16]));
    left -= weight;
  end
endfunction

function automatic void place_diamond(int lane, int row, int col, int x, int sum, int difference[12]);
  int plane = lane < 4 ? 0 : lane - 3;
  diamond_t diamond;
  rounding_sample[plane][row][col] = x;
  for (int i = 0; i < 12; i++) rounding_sample[plane][row + DIAMOND_ROW[i]][col + DIAMOND_COL[i]] = x + difference[i];
  diamond.lane = lane;
  diamond.row = row;
  diamond.col = col;
  diamond.x = x;
  diamond.sum = sum;
  rounding_diamonds.push_back(diamond);
endfunction

// Diamond e of a lane sits in its own 8x8 square, with at least two samples of
// background between squares, so that no diamond reaches into another.
function automatic void diamond_position(int lane, int e, output int row, output int col);
  int slot;
  if (lane < 4) begin
    slot = (37 * (4 * e + lane)) % 256;
    row = 8 * (slot / 16) + 2 + lane / 2;
    col = 8 * (slot % 16) + 2 + lane % 2;
  end else begin
    slot = (13 * e + 7 * (lane - 4)) % 64;
    row = 8 * (slot / 8) + 2;
    col = 8 * (slot % 8) + 2;
  end
endfunction

// The picture is one CTU with both first flags, so only the CTU is available.
function automatic int diamond_product(int plane, int row, int col, int band, int strength);
  int size = plane == 0 ? ROUNDING_SIZE : ROUNDING_SIZE / 2;
  int x = rounding_sample[plane][row][col];
  int sum = 0;
  int neighbour_row;
  int neighbour_col;
  for (int i = 0; i < 12; i++) begin
    neighbour_row = row + DIAMOND_ROW[i];
    neighbour_col = col + DIAMOND_COL[i];
    if (neighbour_row >= 0 && neighbour_row < size && neighbour_col >= 0 && neighbour_col < size)
      sum += ilf_model::bilateral_term(i / 4, band, x, rounding_sample[plane][neighbour_row][neighbour_col]);
  end
  return sum * strength;
endfunction

// offset that left the block, with SAO and CC-SAO off and no clipping
function automatic int output_offset(diamond_t diamond, output bit found);
  int plane = diamond.lane < 4 ? 0 : diamond.lane - 3;
  int group_row = plane == 0 ? diamond.row / 2 : diamond.row;
  int group_col = plane == 0 ? diamond.col / 2 : diamond.col;
  int field = plane == 0 ? 2 * (diamond.row % 2) + diamond.col % 2 : 3 + plane;
  logic [59:0] beat;
  found = rounding_output.exists(64 * group_row + group_col);
  if (!found) return 0;
  beat = rounding_output[64 * group_row + group_col];
  return int'(beat[10 * field +: 10]) - diamond.x;
endfunction

// every sum magnitude gives a diamond and its mirror in each of the six lanes
task automatic rounding_picture(int strength, int magnitudes[$]);
  picture_t picture = new_picture(1, ROUNDING_SIZE);
  ctu_choice_t choice;
  position_t position;
  diamond_t diamond;
  logic [59:0] beat;
  int difference[12];
  int mirror[12];
  int band;
  int j;
  int row;
  int col;
  int x;
  int size;
  int lane;
  int product;
  int offset;
  int mirror_offset;
  bit found;
  bit mirror_found;
  int pairs = 0;

  choice.qp = random_range(STREAM_TEST, 48, 63);
  choice.enables = 9'h007;
  for (int m = 0; m < 3; m++) begin
    choice.sao_set[m] = random_below(STREAM_TEST, 4);
    choice.ccsao_set[m] = random_below(STREAM_TEST, 4);
  end
  band = choice.qp >> 3;
  fill_reach(band);

  // background and diamonds
  for (int plane = 0; plane < 3; plane++)
    for (int r = 0; r < ROUNDING_SIZE; r++)
      for (int c = 0; c < ROUNDING_SIZE; c++) rounding_sample[plane][r][c] = ROUNDING_BACKGROUND;
  rounding_diamonds.delete();
  for (int k = 0; k < 6 * magnitudes.size(); k++) begin
    j = k / 6;
    lane = k % 6;
    diamond_differences(magnitudes[j], band, hash4(picture.seed, lane, j, 41), difference);
    for (int i = 0; i < 12; i++) mirror[i] = -difference[i];
    x = 300 + int'(hash4(picture.seed, lane, j, 43) % 400);
    diamond_position(lane, 2 * j, row, col);
    place_diamond(lane, row, col, x, magnitudes[j], difference);
    diamond_position(lane, 2 * j + 1, row, col);
    place_diamond(lane, row, col, x, -magnitudes[j], mirror);
  end

  // one CTU, bilateral alone
  expect_write(ADDR_STRENGTH, strength * 'h111, STATUS_DONE);
  commit();
  rounding_number = picture_count++;
  rounding_output.delete();
  parameter_fifo.push_back(parameter_word(picture, 0, 0, choice));
  position.picture = rounding_number;
  position.ctu_row = 0;
  position.ctu_col = 0;
  position.h = ROUNDING_SIZE / 2;
  for (int g = 0; g < 64 * position.h; g++) begin
    position.r = g / 64;
    position.c = g % 64;
    beat[9:0] = 10'(rounding_sample[0][2 * position.r][2 * position.c]);
    beat[19:10] = 10'(rounding_sample[0][2 * position.r][2 * position.c + 1]);
    beat[29:20] = 10'(rounding_sample[0][2 * position.r + 1][2 * position.c]);
    beat[39:30] = 10'(rounding_sample[0][2 * position.r + 1][2 * position.c + 1]);
    beat[49:40] = 10'(rounding_sample[1][position.r][position.c]);
    beat[59:50] = 10'(rounding_sample[2][position.r][position.c]);
    beat_fifo.push_back('{beat, position});
  end
  wait_traffic_done();
  expect_rows_checked(picture, rounding_number);
  rounding_number = -1;

  // products that occurred, from every sample of the picture
  for (int plane = 0; plane < 3; plane++) begin
    size = plane == 0 ? ROUNDING_SIZE : ROUNDING_SIZE / 2;
    for (int r = 0; r < size; r++)
      for (int c = 0; c < size; c++) begin
        lane = plane == 0 ? 2 * (r % 2) + c % 2 : 3 + plane;
        product = diamond_product(plane, r, c, band, strength);
        rounding_hits[rounding_key(lane, product)]++;
      end
  end

  // diamonds as built, and mirror pairs as they left the block
  foreach (rounding_diamonds[k]) begin
    diamond = rounding_diamonds[k];
    product = diamond_product(diamond.lane < 4 ? 0 : diamond.lane - 3, diamond.row, diamond.col, band, strength);
    if (product != diamond.sum * strength)
      fail($sformatf("rounding: lane %0d diamond at (%0d, %0d) has p = %0d, built for %0d", diamond.lane, diamond.row,
                     diamond.col, product, diamond.sum * strength));
  end
  for (int k = 0; k + 1 < rounding_diamonds.size(); k += 2) begin
    offset = output_offset(rounding_diamonds[k], found);
    mirror_offset = output_offset(rounding_diamonds[k + 1], mirror_found);
    if (!found || !mirror_found)
      fail($sformatf("rounding: lane %0d diamond of sum %0d or its mirror has no output", rounding_diamonds[k].lane,
                     rounding_diamonds[k].sum));
    else if (mirror_offset != -offset)
      fail($sformatf("rounding: lane %0d strength %0d, sum %0d gave offset %0d and its mirror %0d",
                     rounding_diamonds[k].lane, strength, rounding_diamonds[k].sum, offset, mirror_offset));
    else
      pairs++;
  end
  rounding_pairs += pairs;
  $display("rounding picture at strength %0d and QP %0d: %0d diamonds, %0d mirror pairs with opposite offsets",
           strength, choice.qp, rounding_diamonds.size(), pairs);
endtask

task automatic run_classes_rounding();
  int largest = 0;
  int unit[$];
  int full[$];
  int required[$];
  int missing = 0;

  for (int band = 0; band < 8; band++)
    if (largest_sum(band) > largest) largest = largest_sum(band);
  minimal_tables();

  // p from -49 to 49 at strength 1, and at strength 15 the largest p and
  // the halfway points 240 and 720
  foreach (ROUNDING_POINTS[t])
    if (ROUNDING_POINTS[t] >= 0) unit.push_back(ROUNDING_POINTS[t]);
  full.push_back(0);
  full.push_back(1);
  full.push_back(16);
  full.push_back(48);
  full.push_back(largest);
  rounding_picture(1, unit);
  rounding_picture(15, full);

  // every point in every lane, from the samples as sent
  foreach (ROUNDING_POINTS[t]) required.push_back(ROUNDING_POINTS[t]);
  foreach (STRENGTH_POINTS[t]) required.push_back(STRENGTH_POINTS[t]);
  required.push_back(-15 * largest);
  required.push_back(15 * largest);
  for (int lane = 0; lane < 6; lane++)
    foreach (required[t])
      if (!rounding_hits.exists(rounding_key(lane, required[t]))) begin
        missing++;
        fail($sformatf("rounding: p = %0d never occurred in lane %0d", required[t], lane));
      end
  $display("rounding: %0d products reached in each of 6 lanes, %0d missing, |p| up to %0d, %0d mirror pairs",
           required.size(), missing, 15 * largest, rounding_pairs);
endtask

module model_test;
  import ilf_model_pkg::*;

  int failures = 0;
  int checks = 0;

  task automatic check(string what, int got, int want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("FAIL %s: got %0d want %0d", what, got, want);
    end
  endtask

  function automatic logic [63:0] make_word(int qp, int enables, int sao_sets, int ccsao_sets, int col, int rows,
                                             bit first_row, bit first_col, bit start, bit last);
    logic [63:0] w = 0;
    w[5:0] = qp[5:0];
    w[14:6] = enables[8:0];
    w[20:15] = sao_sets[5:0];
    w[26:21] = ccsao_sets[5:0];
    w[32:27] = col[5:0];
    w[39:33] = rows[6:0];
    w[40] = first_row;
    w[41] = first_col;
    w[42] = start;
    w[43] = last;
    return w;
  endfunction

  // test patterns
  function automatic int luma_at(int pattern, int row, int col);
    case (pattern)
      0: return 100;
      1: return col < 128 ? 100 : 200;
      2: return row < 128 ? 100 : 200;
      3: begin
        if ((row == 3 && col == 2) || (row == 3 && col == 4)) return 110;
        if (row == 2 && col == 3) return 110;
        if (row == 2 && col == 2) return 90;
        if ((row == 2 && col == 4) || (row == 4 && col == 2)) return 90;
        return 100;
      end
      default: return 600;
    endcase
  endfunction

  function automatic logic [59:0] make_beat(int pattern, int luma_row, int luma_col, int cb, int cr);
    logic [59:0] b;
    b[9:0] = 10'(luma_at(pattern, luma_row, luma_col));
    b[19:10] = 10'(luma_at(pattern, luma_row, luma_col + 1));
    b[29:20] = 10'(luma_at(pattern, luma_row + 1, luma_col));
    b[39:30] = 10'(luma_at(pattern, luma_row + 1, luma_col + 1));
    b[49:40] = 10'(cb);
    b[59:50] = 10'(cr);
    return b;
  endfunction

  // every table written once
  function automatic void prepare(ilf_model model);
    void'(model.ring_write('h8000, 0));
    void'(model.ring_write('h8001, 0));
    void'(model.ring_write('h8200, 0));
    void'(model.ring_write('h8201, 0));
    void'(model.ring_write('h8400, 0));
    void'(model.ring_write('h8401, 0));
  endfunction

  // one picture of one pattern
  function automatic void send_picture(ilf_model model, int width, int height, int pattern, int qp, int enables,
                                       int sao_sets, int ccsao_sets, int cb, int cr);
    int columns = width / 128;
    int ctu_rows = (height + 127) / 128;
    int h;
    for (int row = 0; row < ctu_rows; row++)
      for (int col = 0; col < columns; col++) begin
        h = (row == ctu_rows - 1 && height % 128 != 0) ? (height % 128) / 2 : 64;
        model.push_param(make_word(qp, enables, sao_sets, ccsao_sets, col, h, row == 0, col == 0,
                                   row == 0 && col == 0, row == ctu_rows - 1 && col == columns - 1));
        for (int r = 0; r < h; r++)
          for (int c = 0; c < 64; c++)
            model.push_beat(make_beat(pattern, row * 128 + 2 * r, col * 128 + 2 * c, cb, cr));
      end
  endfunction

  // filtered luma sample by picture position
  function automatic int find_luma(int height, int width, int row, int col,
                                   ref logic [59:0] beats[$]);
    int columns = width / 128;
    int ctu_row = row / 128;
    int ctu_col = col / 128;
    int base;
    int h;
    int gr = (row % 128) / 2;
    int gc = (col % 128) / 2;
    int position;
    int ctu_rows = (height + 127) / 128;
    h = (ctu_row == ctu_rows - 1 && height % 128 != 0) ? (height % 128) / 2 : 64;
    base = ctu_row * columns * 4096 + ctu_col * 64 * h;
    position = order_position(h, gr, gc);
    return int'(beats[base + position][10 * ((row % 2) * 2 + (col % 2)) +: 10]);
  endfunction

  // output order written out from the rule
  function automatic int order_position(int h, int r, int c);
    int position = 0;
    for (int br = 0; br < h; br++)
      for (int bc = 0; bc < 64; bc++) begin
        if (br >= 2 && br <= h - 2) begin
          if (br - 2 == r && bc == c) return position;
          position++;
        end
        if (br == h - 1) begin
          if (h - 3 == r && bc == c) return position;
          position++;
          if (bc >= 1) begin
            if (h - 2 == r && bc - 1 == c) return position;
            position++;
          end
          if (bc >= 2) begin
            if (h - 1 == r && bc - 2 == c) return position;
            position++;
          end
          if (bc == 63) begin
            if (h - 2 == r && c == 63) return position;
            position++;
            if (h - 1 == r && c == 62) return position;
            position++;
            if (h - 1 == r && c == 63) return position;
            position++;
          end
        end
      end
    return -1;
  endfunction

  initial begin
    ilf_model model;
    int neighbour[12];
    bit present[12];
    int offset[4];
    int unsigned data;
    int status;
    logic [59:0] beats[$];

    // bilateral weights
    check("W[0][5][1]", ilf_model::bilateral_weight(0, 5, 1), 7);
    check("W[0][5][3]", ilf_model::bilateral_weight(0, 5, 3), 11);
    check("W[1][5][4]", ilf_model::bilateral_weight(1, 5, 4), 7);
    check("W[1][5][1]", ilf_model::bilateral_weight(1, 5, 1), 5);
    check("W[2][5][5]", ilf_model::bilateral_weight(2, 5, 5), 4);
    check("W[2][5][2]", ilf_model::bilateral_weight(2, 5, 2), 5);
    check("W[0][7][3]", ilf_model::bilateral_weight(0, 7, 3), 13);
    check("W[1][7][3]", ilf_model::bilateral_weight(1, 7, 3), 9);
    check("W[2][7][3]", ilf_model::bilateral_weight(2, 7, 3), 7);
    check("W[0][0][0]", ilf_model::bilateral_weight(0, 0, 0), 0);
    check("W[0][7][13]", ilf_model::bilateral_weight(0, 7, 13), 1);

    // bilateral with all neighbours, sum 17
    neighbour = '{510, 490, 520, 500, 530, 470, 504, 620, 460, 503, 512, 497};
    foreach (present[i]) present[i] = 1;
    check("bif all s9", ilf_model::bilateral_offset(500, neighbour, present, 40, 9), 5);
    check("bif all s15", ilf_model::bilateral_offset(500, neighbour, present, 40, 15), 8);
    check("bif all s0", ilf_model::bilateral_offset(500, neighbour, present, 40, 0), 0);

    // bilateral with no neighbours
    foreach (present[i]) present[i] = 0;
    check("bif none", ilf_model::bilateral_offset(500, neighbour, present, 40, 15), 0);

    // bilateral across a strong edge
    foreach (present[i]) present[i] = 1;
    foreach (neighbour[i]) neighbour[i] = 300;
    check("bif edge 200", ilf_model::bilateral_offset(100, neighbour, present, 63, 15), 0);
    foreach (neighbour[i]) neighbour[i] = 200;
    check("bif edge 100", ilf_model::bilateral_offset(100, neighbour, present, 63, 15), 6);

    // bilateral at its largest sum
    foreach (neighbour[i]) neighbour[i] = 520;
    check("bif max", ilf_model::bilateral_offset(500, neighbour, present, 63, 15), 54);
    foreach (neighbour[i]) neighbour[i] = 480;
    check("bif min", ilf_model::bilateral_offset(500, neighbour, present, 63, 15), -54);

    // rounding half away from zero
    check("round -1740", ilf_model::bilateral_round(-1740), -54);
    check("round -720", ilf_model::bilateral_round(-720), -23);
    check("round -240", ilf_model::bilateral_round(-240), -8);
    check("round -49", ilf_model::bilateral_round(-49), -2);
    check("round -48", ilf_model::bilateral_round(-48), -2);
    check("round -47", ilf_model::bilateral_round(-47), -1);
    check("round -17", ilf_model::bilateral_round(-17), -1);
    check("round -16", ilf_model::bilateral_round(-16), -1);
    check("round -15", ilf_model::bilateral_round(-15), 0);
    check("round -1", ilf_model::bilateral_round(-1), 0);
    check("round 0", ilf_model::bilateral_round(0), 0);
    check("round 1", ilf_model::bilateral_round(1), 0);
    check("round 15", ilf_model::bilateral_round(15), 0);
    check("round 16", ilf_model::bilateral_round(16), 1);
    check("round 17", ilf_model::bilateral_round(17), 1);
    check("round 47", ilf_model::bilateral_round(47), 1);
    check("round 48", ilf_model::bilateral_round(48), 2);
    check("round 49", ilf_model::bilateral_round(49), 2);
    check("round 240", ilf_model::bilateral_round(240), 8);
    check("round 720", ilf_model::bilateral_round(720), 23);
    check("round 1740", ilf_model::bilateral_round(1740), 54);

    // sum 16 and its mirror, at strengths 1 and 3
    neighbour = '{524, 492, 516, 484, 524, 476, 508, 468, 524, 508, 516, 492};
    check("bif sum 16 s1", ilf_model::bilateral_offset(500, neighbour, present, 63, 1), 1);
    check("bif sum 16 s3", ilf_model::bilateral_offset(500, neighbour, present, 63, 3), 2);
    neighbour = '{476, 508, 484, 516, 476, 524, 492, 532, 476, 492, 484, 508};
    check("bif sum -16 s1", ilf_model::bilateral_offset(500, neighbour, present, 63, 1), -1);
    check("bif sum -16 s3", ilf_model::bilateral_offset(500, neighbour, present, 63, 3), -2);

    // sao edge categories
    offset = '{-5, -2, 3, 7};
    check("edge -2", ilf_model::sao_edge_offset(100, 101, 102, offset), -5);
    check("edge -1", ilf_model::sao_edge_offset(100, 100, 101, offset), -2);
    check("edge 0", ilf_model::sao_edge_offset(100, 99, 101, offset), 0);
    check("edge 0 flat", ilf_model::sao_edge_offset(100, 100, 100, offset), 0);
    check("edge +1", ilf_model::sao_edge_offset(100, 99, 100, offset), 3);
    check("edge +2", ilf_model::sao_edge_offset(100, 98, 99, offset), 7);

    // sao band with wrap-around
    check("band 30 at 960", ilf_model::sao_band_offset(960, 30, offset), -5);
    check("band 30 at 1023", ilf_model::sao_band_offset(1023, 30, offset), -2);
    check("band 30 at 0", ilf_model::sao_band_offset(0, 30, offset), 3);
    check("band 30 at 63", ilf_model::sao_band_offset(63, 30, offset), 7);
    check("band 30 at 64", ilf_model::sao_band_offset(64, 30, offset), 0);
    check("band 30 at 959", ilf_model::sao_band_offset(959, 30, offset), 0);
    check("band 31 at 1023", ilf_model::sao_band_offset(1023, 31, offset), -5);
    check("band 31 at 0", ilf_model::sao_band_offset(0, 31, offset), -2);
    check("band 31 at 32", ilf_model::sao_band_offset(32, 31, offset), 3);
    check("band 31 at 95", ilf_model::sao_band_offset(95, 31, offset), 7);
    check("band 31 at 96", ilf_model::sao_band_offset(96, 31, offset), 0);
    check("band 0 at 127", ilf_model::sao_band_offset(127, 0, offset), 7);
    check("band 0 at 512", ilf_model::sao_band_offset(512, 0, offset), 0);
    check("band 20 at 127", ilf_model::sao_band_offset(127, 20, offset), 0);

    // cc-sao edge class at threshold 5
    check("e +1 +1", ilf_model::ccsao_edge_class(100, 94, 94, 5), 3);
    check("e +1 0", ilf_model::ccsao_edge_class(100, 94, 95, 5), 3);
    check("e 0 0", ilf_model::ccsao_edge_class(100, 95, 105, 5), 2);
    check("e -1 0", ilf_model::ccsao_edge_class(100, 106, 100, 5), 1);
    check("e -1 -1", ilf_model::ccsao_edge_class(100, 106, 106, 5), 0);
    check("e +1 -1", ilf_model::ccsao_edge_class(100, 94, 106, 5), 2);
    check("e th0", ilf_model::ccsao_edge_class(100, 99, 100, 0), 3);
    check("e th15", ilf_model::ccsao_edge_class(100, 84, 116, 15), 2);

    // cc-sao class of y 1000, cb 300 and cr 700
    check("class 0 0 0", ilf_model::ccsao_class(1000, 300, 700, 0, 0, 0, 0, 0), 0);
    check("class 0 0 0 e", ilf_model::ccsao_class(1000, 300, 700, 0, 0, 0, 1, 3), 3);
    check("class 1 0 0", ilf_model::ccsao_class(1000, 300, 700, 1, 0, 0, 0, 0), 1);
    check("class 0 1 0", ilf_model::ccsao_class(1000, 300, 700, 0, 1, 0, 0, 0), 0);
    check("class 0 0 2", ilf_model::ccsao_class(1000, 300, 700, 0, 0, 2, 0, 0), 2);
    check("class 2 2 2", ilf_model::ccsao_class(1000, 300, 700, 2, 2, 2, 0, 0), 54);
    check("class 3 2 1", ilf_model::ccsao_class(1000, 300, 700, 3, 2, 1, 0, 0), 59);
    check("class 3 2 1 e", ilf_model::ccsao_class(1000, 300, 700, 3, 2, 1, 1, 2), 238);
    check("class 3 3 3", ilf_model::ccsao_class(1000, 300, 700, 3, 3, 3, 0, 0), 213);
    check("class 3 3 3 e", ilf_model::ccsao_class(1000, 300, 700, 3, 3, 3, 1, 1), 85);
    check("class 0 3 3 e", ilf_model::ccsao_class(1000, 300, 700, 0, 3, 3, 1, 0), 84);

    // cc-sao offset fields
    check("set 0", ilf_model::ccsao_offset(32'h807FFF01, 0), 1);
    check("set 1", ilf_model::ccsao_offset(32'h807FFF01, 1), -1);
    check("set 2", ilf_model::ccsao_offset(32'h807FFF01, 2), 127);
    check("set 3", ilf_model::ccsao_offset(32'h807FFF01, 3), -128);

    // merge and clip
    check("clip high", ilf_model::merge(1000, 73, 31, 127), 1023);
    check("clip low", ilf_model::merge(10, -73, -32, -128), 0);
    check("merge", ilf_model::merge(500, 5, -3, 2), 504);
    check("merge 1023", ilf_model::merge(1023, 0, 0, 0), 1023);
    check("merge 0", ilf_model::merge(0, 0, 0, 0), 0);
    check("merge neg sum", ilf_model::merge(1020, 73, -32, -40), 1021);

    // registers
    model = new();
    check("commit before tables", model.ring_write('h0000, 1), 1);
    check("write status", model.ring_write('h0001, 1), 2);
    check("write 0x0003", model.ring_write('h0003, 1), 2);
    check("write 0x0103", model.ring_write('h0103, 1), 2);
    check("write 0x0130", model.ring_write('h0130, 1), 2);
    check("write 0x0203", model.ring_write('h0203, 1), 2);
    check("write 0x8600", model.ring_write('h8600, 1), 2);
    check("read control", model.ring_read('h0000, data), 2);
    check("read table", model.ring_read('h8001, data), 2);
    check("read 0x012F", model.ring_read('h012F, data), 2);
    check("read 0x012E", model.ring_read('h012E, data), 0);
    check("bilateral mask", model.ring_write('h0010, 'hFFFF), 0);
    void'(model.ring_read('h0010, data));
    check("bilateral read", int'(data), 'h0FFF);
    void'(model.ring_write('h0124, 'hFFFF));
    void'(model.ring_read('h0124, data));
    check("sao set read", int'(data), 'h01FF);
    void'(model.ring_write('h0125, 'hFFFF));
    void'(model.ring_read('h0125, data));
    check("sao offset read", int'(data), 'h3F3F);
    void'(model.ring_write('h0202, 'hFFFF));
    void'(model.ring_read('h0202, data));
    check("classifier read", int'(data), 'h1FFF);
    check("commit 0", model.ring_write('h0000, 0), 0);
    check("table y", model.ring_write('h8000, 5), 0);
    check("commit y only", model.ring_write('h0000, 1), 1);
    check("table cb high", model.ring_write('h83FF, 5), 0);
    check("table cr low", model.ring_write('h8400, 5), 0);
    void'(model.ring_read('h0001, data));
    check("status tables", int'(data), 'h1C);
    check("commit", model.ring_write('h0000, 1), 0);
    void'(model.ring_read('h0001, data));
    check("status committed", int'(data), 'h1D);

    // picture start and end
    model.push_param(make_word(0, 0, 0, 0, 0, 4, 1, 1, 1, 1));
    check("active", int'(model.picture_active()), 1);
    check("commit cleared", int'(model.committed()), 0);
    void'(model.ring_read('h0001, data));
    check("status active", int'(data), 'h1E);
    check("write in flight", model.ring_write('h0010, 1), 1);
    check("commit in flight", model.ring_write('h0000, 1), 1);
    check("unmapped in flight", model.ring_write('h0001, 1), 2);
    check("read in flight", model.ring_read('h0010, data), 0);
    check("read value", int'(data), 'h0FFF);
    for (int i = 0; i < 256; i++) model.push_beat(60'(i));
    check("expected count h4", model.expected.size(), 256);
    for (int i = 0; i < 255; i++) model.output_taken();
    check("active before last", int'(model.picture_active()), 1);
    model.output_taken();
    check("ended", int'(model.picture_active()), 0);
    check("no commit", int'(model.committed()), 0);

    // word waiting for the commit
    model.push_param(make_word(0, 0, 0, 0, 0, 4, 1, 1, 1, 1));
    check("waiting", int'(model.picture_active()), 0);
    check("commit again", model.ring_write('h0000, 1), 0);
    check("taken on commit", int'(model.picture_active()), 1);
    check("errors so far", model.errors(), 0);

    // core reset
    model.core_reset();
    void'(model.ring_read('h0001, data));
    check("status after reset", int'(data), 0);
    void'(model.ring_read('h0010, data));
    check("strength after reset", int'(data), 0);
    check("commit after reset", model.ring_write('h0000, 1), 1);
    check("queue after reset", model.expected.size(), 0);
    model.set_reset(1);
    check("refused in reset", model.ring_write('h0010, 1), 1);
    check("read refused in reset", model.ring_read('h0010, data), 1);
    model.set_reset(0);
    check("after reset", model.ring_write('h0010, 1), 0);

    // output order for h = 4
    model = new();
    prepare(model);
    void'(model.ring_write('h0000, 1));
    model.push_param(make_word(0, 0, 0, 0, 0, 4, 1, 1, 1, 1));
    for (int i = 0; i < 256; i++) model.push_beat(60'(i));
    check("h4 first", int'(model.expected[0]), 0);
    check("h4 first by", int'(model.completing[0]), 128);
    check("h4 63", int'(model.expected[63]), 63);
    check("h4 64", int'(model.expected[64]), 64);
    check("h4 64 by", int'(model.completing[64]), 192);
    check("h4 65", int'(model.expected[65]), 65);
    check("h4 66", int'(model.expected[66]), 128);
    check("h4 66 by", int'(model.completing[66]), 193);
    check("h4 67", int'(model.expected[67]), 66);
    check("h4 68", int'(model.expected[68]), 129);
    check("h4 69", int'(model.expected[69]), 192);
    check("h4 69 by", int'(model.completing[69]), 194);
    check("h4 250", int'(model.expected[250]), 127);
    check("h4 251", int'(model.expected[251]), 190);
    check("h4 252", int'(model.expected[252]), 253);
    check("h4 253", int'(model.expected[253]), 191);
    check("h4 254", int'(model.expected[254]), 254);
    check("h4 255", int'(model.expected[255]), 255);
    check("h4 255 by", int'(model.completing[255]), 255);
    check("h4 index api", model.completing_beat_index(69), 194);
    foreach (model.expected[i]) begin
      automatic int r = int'(model.expected[i]) / 64;
      automatic int c = int'(model.expected[i]) % 64;
      check($sformatf("h4 order %0d", i), order_position(4, r, c), i);
    end

    // output order for h = 64
    model = new();
    prepare(model);
    void'(model.ring_write('h0000, 1));
    model.push_param(make_word(0, 0, 0, 0, 0, 64, 1, 1, 1, 1));
    for (int i = 0; i < 4096; i++) model.push_beat(60'(i) << 40 | 60'(i % 1024));
    check("h64 size", model.expected.size(), 4096);
    check("h64 first", int'(model.expected[0] >> 40), 0);
    check("h64 first by", int'(model.completing[0]), 128);
    check("h64 63", int'(model.expected[63] >> 40), 63);
    check("h64 3903", int'(model.expected[3903] >> 40), 60 * 64 + 63);
    check("h64 3903 by", int'(model.completing[3903]), 62 * 64 + 63);
    check("h64 3904", int'(model.expected[3904] >> 40), 61 * 64);
    check("h64 3904 by", int'(model.completing[3904]), 63 * 64);
    check("h64 3905", int'(model.expected[3905] >> 40), 61 * 64 + 1);
    check("h64 3906", int'(model.expected[3906] >> 40), 62 * 64);
    check("h64 3906 by", int'(model.completing[3906]), 63 * 64 + 1);
    check("h64 4090", int'(model.expected[4090] >> 40), 61 * 64 + 63);
    check("h64 4091", int'(model.expected[4091] >> 40), 62 * 64 + 62);
    check("h64 4092", int'(model.expected[4092] >> 40), 63 * 64 + 61);
    check("h64 4093", int'(model.expected[4093] >> 40), 62 * 64 + 63);
    check("h64 4094", int'(model.expected[4094] >> 40), 63 * 64 + 62);
    check("h64 4095", int'(model.expected[4095] >> 40), 63 * 64 + 63);
    check("h64 4095 by", int'(model.completing[4095]), 4095);
    foreach (model.expected[i]) begin
      automatic int g = int'(model.expected[i] >> 40);
      checks++;
      if (order_position(64, g / 64, g % 64) != i) begin
        failures++;
        $display("FAIL h64 order %0d", i);
      end
    end

    // sao edge classes at luma (3, 3)
    for (int direction = 0; direction < 4; direction++) begin
      model = new();
      prepare(model);
      void'(model.ring_write('h0100 + 4 * 2, 2 | direction << 2));
      void'(model.ring_write('h0101 + 4 * 2, 'h3E3B));
      void'(model.ring_write('h0102 + 4 * 2, 'h0703));
      void'(model.ring_write('h0000, 1));
      send_picture(model, 128, 8, 3, 0, 'h008, 2, 0, 512, 512);
      beats = model.expected;
      check($sformatf("edge class %0d", direction), find_luma(8, 128, 3, 3, beats),
            direction == 0 ? 95 : direction == 1 ? 98 : direction == 2 ? 103 : 107);
      check($sformatf("edge class %0d flat", direction), find_luma(8, 128, 5, 5, beats), 100);
      check($sformatf("edge class %0d corner", direction), find_luma(8, 128, 0, 0, beats), 100);
      check($sformatf("edge class %0d errors", direction), model.errors(), 0);
    end

    // right neighbours never available, left ones are
    model = new();
    prepare(model);
    void'(model.ring_write('h0100, 2));
    void'(model.ring_write('h0101, 'h3E3B));
    void'(model.ring_write('h0102, 'h0703));
    void'(model.ring_write('h0000, 1));
    send_picture(model, 256, 8, 1, 0, 'h008, 0, 0, 512, 512);
    beats = model.expected;
    check("ctu right edge", find_luma(8, 256, 2, 127, beats), 100);
    check("ctu left neighbour", find_luma(8, 256, 2, 128, beats), 203);
    check("ctu inside", find_luma(8, 256, 2, 129, beats), 200);
    check("ctu 1 right edge", find_luma(8, 256, 2, 255, beats), 200);
    check("two ctu errors", model.errors(), 0);

    // rows above available, rows below not
    model = new();
    prepare(model);
    void'(model.ring_write('h0100, 2 | 1 << 2));
    void'(model.ring_write('h0101, 'h3E3B));
    void'(model.ring_write('h0102, 'h0703));
    void'(model.ring_write('h0000, 1));
    send_picture(model, 128, 136, 2, 0, 'h008, 0, 0, 512, 512);
    beats = model.expected;
    check("above rows", beats.size(), 64 * 64 + 4 * 64);
    check("ctu bottom", find_luma(136, 128, 127, 5, beats), 100);
    check("ctu above neighbour", find_luma(136, 128, 128, 5, beats), 203);
    check("short ctu bottom", find_luma(136, 128, 135, 5, beats), 200);
    check("above errors", model.errors(), 0);

    // table staging and cc-sao set selection
    model = new();
    prepare(model);
    void'(model.ring_write('h8200, 'h1234));
    void'(model.ring_write('h8201, 'hABCD));
    void'(model.ring_write('h0000, 1));
    send_picture(model, 128, 8, 0, 0, 'h080, 0, 3 << 2, 300, 40);
    check("cc-sao set 3", int'(model.expected[0][49:40]), 215);
    check("cc-sao cr off", int'(model.expected[0][59:50]), 40);
    model = new();
    prepare(model);
    void'(model.ring_write('h8200, 'h1234));
    void'(model.ring_write('h8201, 'hABCD));
    void'(model.ring_write('h0000, 1));
    send_picture(model, 128, 8, 0, 0, 'h080, 0, 0, 300, 40);
    check("cc-sao set 0", int'(model.expected[0][49:40]), 352);

    // cc-sao luma class 1
    model = new();
    prepare(model);
    void'(model.ring_write('h0200, 1));
    void'(model.ring_write('h8002, 'h000A));
    void'(model.ring_write('h8003, 0));
    void'(model.ring_write('h0000, 1));
    send_picture(model, 128, 8, 4, 0, 'h040, 0, 0, 300, 40);
    check("cc-sao luma", int'(model.expected[0][9:0]), 610);
    check("cc-sao luma errors", model.errors(), 0);

    // unwritten table entry
    model = new();
    prepare(model);
    void'(model.ring_write('h0200, 3));
    void'(model.ring_write('h0000, 1));
    send_picture(model, 128, 8, 4, 0, 'h040, 0, 0, 300, 40);
    checks++;
    if (model.errors() == 0 || model.undefined_reads == 0) begin
      failures++;
      $display("FAIL unwritten entry not reported");
    end

    $display("%0d checks, %0d failures", checks, failures);
    if (failures != 0) $fatal(1, "model self-test failed");
    $finish;
  end
endmodule

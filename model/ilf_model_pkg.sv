package ilf_model_pkg;

  // bilateral weight factors
  localparam int GAIN[16] = '{0, 8, 12, 13, 12, 10, 8, 6, 5, 4, 3, 2, 1, 1, 0, 0};
  localparam int SCALE[8] = '{4, 6, 8, 10, 12, 14, 16, 16};
  localparam int DISTANCE[3] = '{16, 11, 8};

  // diamond neighbours, four per class
  localparam int DIAMOND_ROW[12] = '{-1, 0, 0, 1, -1, -1, 1, 1, -2, 0, 0, 2};
  localparam int DIAMOND_COL[12] = '{0, -1, 1, 0, -1, 1, -1, 1, 0, -2, 2, 0};

  // edge neighbours p and q by class
  localparam int EDGE_ROW_P[4] = '{0, -1, -1, -1};
  localparam int EDGE_COL_P[4] = '{-1, 0, -1, 1};
  localparam int EDGE_ROW_Q[4] = '{0, 1, 1, 1};
  localparam int EDGE_COL_Q[4] = '{1, 0, 1, -1};

  localparam int KEY_STRIDE = 8192;
  localparam int MESSAGE_LIMIT = 200;

  class ilf_model;

    logic [59:0] expected[$];
    int unsigned completing[$];
    string messages[$];
    int unsigned message_count;
    int unsigned undefined_reads;

    // configuration
    protected int unsigned bilateral_strength;
    protected int unsigned sao_register[3][4][3];
    protected int unsigned classifier[3];
    protected logic [31:0] table_entry[int];
    protected logic [15:0] low_half;
    protected bit table_written[3];
    protected bit commit_flag;
    protected bit active;
    protected bit in_reset;

    // parameter words
    protected logic [63:0] param_queue[$];
    protected logic [63:0] last_taken;
    protected bit has_last_taken;

    // current CTU
    protected bit has_ctu;
    protected logic [63:0] word;
    protected int ctu_beats;
    protected int ctu_row;
    protected int ctu_col;
    protected int h;
    protected bit first_row;
    protected bit first_col;
    protected bit end_ctu_taken;
    protected bit end_ctu_complete;
    protected int max_ctu_col;
    protected int kept_luma_row;
    protected int kept_chroma_row;

    // beat counts
    protected int unsigned beats_in;
    protected int unsigned beats_out;
    protected int unsigned picture_generated;
    protected int unsigned picture_taken;
    protected int unsigned completed_by[int unsigned];

    // deblocked samples of the picture
    protected logic [9:0] luma[int];
    protected logic [9:0] chroma_cb[int];
    protected logic [9:0] chroma_cr[int];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      bilateral_strength = 0;
      foreach (sao_register[m, s, w]) sao_register[m][s][w] = 0;
      foreach (classifier[m]) classifier[m] = 0;
      table_entry.delete();
      low_half = 0;
      foreach (table_written[m]) table_written[m] = 0;
      commit_flag = 0;
      active = 0;
      param_queue.delete();
      has_last_taken = 0;
      has_ctu = 0;
      word = 0;
      ctu_beats = 0;
      ctu_row = 0;
      ctu_col = 0;
      h = 64;
      end_ctu_taken = 0;
      end_ctu_complete = 0;
      picture_generated = 0;
      picture_taken = 0;
      beats_in = 0;
      beats_out = 0;
      completed_by.delete();
      expected.delete();
      completing.delete();
      clear_samples();
    endfunction

    // held reset: every ring request is refused
    function void set_reset(bit asserted);
      if (asserted) core_reset();
      in_reset = asserted;
    endfunction

    function bit picture_active();
      return active;
    endfunction

    function bit committed();
      return commit_flag;
    endfunction

    function logic [63:0] ctu_word();
      return word;
    endfunction

    function int errors();
      return message_count;
    endfunction

    function void print_messages();
      foreach (messages[i]) $display("ilf_model: %s", messages[i]);
      if (message_count > messages.size())
        $display("ilf_model: %0d further messages dropped", message_count - messages.size());
    endfunction

    protected function void note(string text);
      message_count++;
      if (messages.size() < MESSAGE_LIMIT) messages.push_back(text);
    endfunction

    // ring access
    static function bit write_mapped(int unsigned addr);
      if (addr == 'h0000 || addr == 'h0010) return 1;
      if (addr >= 'h0100 && addr < 'h0130 && addr[1:0] != 3) return 1;
      if (addr >= 'h0200 && addr < 'h0203) return 1;
      if (addr >= 'h8000 && addr < 'h8600) return 1;
      return 0;
    endfunction

    static function bit read_mapped(int unsigned addr);
      if (addr == 'h0001 || addr == 'h0010) return 1;
      if (addr >= 'h0100 && addr < 'h0130 && addr[1:0] != 3) return 1;
      if (addr >= 'h0200 && addr < 'h0203) return 1;
      return 0;
    endfunction

    function bit tables_written();
      return table_written[0] && table_written[1] && table_written[2];
    endfunction

    function int ring_write(int unsigned addr, int unsigned data);
      addr &= 'hFFFF;
      data &= 'hFFFF;
      if (in_reset) return 1;
      if (!write_mapped(addr)) return 2;
      if (active) return 1;
      if (addr == 'h0000 && data[0] && !tables_written()) return 1;
      apply_write(addr, data);
      return 0;
    endfunction

    function int ring_read(int unsigned addr, output int unsigned data);
      addr &= 'hFFFF;
      data = 0;
      if (in_reset) return 1;
      if (!read_mapped(addr)) return 2;
      if (addr == 'h0001)
        data = {27'b0, table_written[2], table_written[1], table_written[0], active, commit_flag};
      else if (addr == 'h0010)
        data = bilateral_strength;
      else if (addr < 'h0200)
        data = sao_register[(addr >> 4) & 3][(addr >> 2) & 3][addr & 3];
      else
        data = classifier[addr & 3];
      return 0;
    endfunction

    function void apply_write(int unsigned addr, int unsigned data);
      int unsigned table_index;
      addr &= 'hFFFF;
      data &= 'hFFFF;

      if (addr == 'h0000) begin
        if (data[0]) begin
          commit_flag = 1;
          try_take();
        end
      end else if (addr == 'h0010) begin
        bilateral_strength = data & 'h0FFF;
      end else if (addr >= 'h0100 && addr < 'h0130 && addr[1:0] != 3) begin
        sao_register[(addr >> 4) & 3][(addr >> 2) & 3][addr & 3] = data & (addr[1:0] == 0 ? 'h01FF : 'h3F3F);
      end else if (addr >= 'h0200 && addr < 'h0203) begin
        classifier[addr & 3] = data & 'h1FFF;
      end else if (addr >= 'h8000 && addr < 'h8600) begin
        table_index = (addr - 'h8000) >> 1;
        table_written[table_index >> 8] = 1;
        if (addr[0] == 0) low_half = data[15:0];
        else table_entry[table_index] = {data[15:0], low_half};
      end
    endfunction

    // parameter words
    function void push_param(logic [63:0] word_in);
      if (in_reset) begin
        note("parameter word during core reset");
        return;
      end
      param_queue.push_back(word_in);
      try_take();
    endfunction

    function void param_taken(logic [63:0] word_in);
      if (param_queue.size() > 0 && param_queue[0] == word_in) begin
        if (word_in[42] && !commit_flag)
          note($sformatf("core took picture-start word %h without a commit", word_in));
        if (word_in[42] && active) begin
          note($sformatf("core took picture-start word %h before the picture ended", word_in));
          active = 0;
        end
        if (!word_in[42] && has_ctu && ctu_beats < 64 * h)
          note($sformatf("core took word %h before the CTU was complete", word_in));
        void'(param_queue.pop_front());
        take(word_in);
        try_take();
      end else if (!(has_last_taken && last_taken == word_in)) begin
        note($sformatf("core took word %h, which is not the next one", word_in));
      end
    endfunction

    protected function void try_take();
      logic [63:0] head;
      while (param_queue.size() > 0) begin
        head = param_queue[0];
        if (head[42]) begin
          if (active || !commit_flag) return;
        end else if (!active || end_ctu_taken) begin
          return;
        end else if (has_ctu && ctu_beats < 64 * h) begin
          return;
        end
        void'(param_queue.pop_front());
        take(head);
      end
    endfunction

    protected function void take(logic [63:0] word_in);
      int rows;
      word = word_in;
      last_taken = word_in;
      has_last_taken = 1;
      ctu_col = int'(word_in[32:27]);
      rows = int'(word_in[39:33]);
      first_row = word_in[40];
      first_col = word_in[41];

      if (ctu_col > 59) note($sformatf("word %h has CTU column %0d", word_in, ctu_col));
      if (rows < 4 || rows > 64 || rows % 4 != 0) begin
        note($sformatf("word %h has %0d group rows", word_in, rows));
        rows = rows < 4 ? 4 : rows > 64 ? 64 : rows & ~3;
      end
      h = rows;

      if (word_in[42]) begin
        active = 1;
        commit_flag = 0;
        end_ctu_taken = 0;
        end_ctu_complete = 0;
        picture_generated = 0;
        picture_taken = 0;
        ctu_row = 0;
        max_ctu_col = 0;
        clear_samples();
      end else if (first_row) begin
        ctu_row = 0;
      end else if (first_col) begin
        ctu_row++;
        prune();
      end
      if (ctu_col > max_ctu_col) max_ctu_col = ctu_col;

      if (word_in[43]) end_ctu_taken = 1;
      has_ctu = 1;
      ctu_beats = 0;
    endfunction

    protected function void clear_samples();
      luma.delete();
      chroma_cb.delete();
      chroma_cr.delete();
      kept_luma_row = 0;
      kept_chroma_row = 0;
    endfunction

    // keep the two rows above the CTU row
    protected function void prune();
      int key;
      for (; kept_luma_row < ctu_row * 128 - 2; kept_luma_row++)
        for (int col = 0; col < (max_ctu_col + 1) * 128; col++) begin
          key = kept_luma_row * KEY_STRIDE + col;
          if (luma.exists(key)) luma.delete(key);
        end
      for (; kept_chroma_row < ctu_row * 64 - 2; kept_chroma_row++)
        for (int col = 0; col < (max_ctu_col + 1) * 64; col++) begin
          key = kept_chroma_row * KEY_STRIDE + col;
          if (chroma_cb.exists(key)) chroma_cb.delete(key);
          if (chroma_cr.exists(key)) chroma_cr.delete(key);
        end
    endfunction

    // input and output beats
    function void push_beat(logic [59:0] beat);
      int r;
      int c;
      int luma_row;
      int luma_col;
      int chroma_key;
      int unsigned index;

      if (in_reset) begin
        note("input beat during core reset");
        return;
      end
      if (!has_ctu || ctu_beats == 64 * h) try_take();
      if (!has_ctu || ctu_beats == 64 * h) begin
        note($sformatf("input beat %h without a parameter word dropped", beat));
        return;
      end

      r = ctu_beats / 64;
      c = ctu_beats % 64;
      luma_row = ctu_row * 128 + 2 * r;
      luma_col = ctu_col * 128 + 2 * c;
      chroma_key = (ctu_row * 64 + r) * KEY_STRIDE + ctu_col * 64 + c;
      luma[luma_row * KEY_STRIDE + luma_col] = beat[9:0];
      luma[luma_row * KEY_STRIDE + luma_col + 1] = beat[19:10];
      luma[(luma_row + 1) * KEY_STRIDE + luma_col] = beat[29:20];
      luma[(luma_row + 1) * KEY_STRIDE + luma_col + 1] = beat[39:30];
      chroma_cb[chroma_key] = beat[49:40];
      chroma_cr[chroma_key] = beat[59:50];
      index = beats_in++;
      ctu_beats++;

      if (r >= 2 && r <= h - 2) emit(r - 2, c, index);
      if (r == h - 1) begin
        emit(h - 3, c, index);
        if (c >= 1) emit(h - 2, c - 1, index);
        if (c >= 2) emit(h - 1, c - 2, index);
        if (c == 63) begin
          emit(h - 2, 63, index);
          emit(h - 1, 62, index);
          emit(h - 1, 63, index);
        end
      end

      if (ctu_beats == 64 * h) begin
        if (end_ctu_taken) begin
          end_ctu_complete = 1;
          check_picture_end();
        end else begin
          try_take();
        end
      end
    endfunction

    function void output_taken();
      if (!active || picture_taken >= picture_generated) begin
        note("output beat taken with none expected");
        return;
      end
      picture_taken++;
      check_picture_end();
    endfunction

    protected function void check_picture_end();
      if (active && end_ctu_complete && picture_taken == picture_generated) begin
        active = 0;
        has_ctu = 0;
        end_ctu_taken = 0;
        end_ctu_complete = 0;
        try_take();
      end
    endfunction

    // beats counted from the core reset
    function int unsigned input_beats();
      return beats_in;
    endfunction

    function int unsigned output_beats();
      return beats_out;
    endfunction

    function int completing_beat_index(int unsigned output_index);
      if (!completed_by.exists(output_index)) return -1;
      return int'(completed_by[output_index]);
    endfunction

    protected function void emit(int r, int c, int unsigned index);
      expected.push_back(filter_group(r, c));
      completing.push_back(index);
      completed_by[beats_out] = index;
      beats_out++;
      picture_generated++;
    endfunction

    // filtering of the current CTU
    function logic [59:0] filter_group(int r, int c);
      logic [59:0] beat;
      beat[9:0] = filter_sample(0, 2 * r, 2 * c, r, c);
      beat[19:10] = filter_sample(0, 2 * r, 2 * c + 1, r, c);
      beat[29:20] = filter_sample(0, 2 * r + 1, 2 * c, r, c);
      beat[39:30] = filter_sample(0, 2 * r + 1, 2 * c + 1, r, c);
      beat[49:40] = filter_sample(1, r, c, r, c);
      beat[59:50] = filter_sample(2, r, c, r, c);
      return beat;
    endfunction

    protected function bit available(int plane, int row, int col);
      int rows = plane == 0 ? 2 * h : h;
      int cols = plane == 0 ? 128 : 64;
      if (row >= rows || col >= cols || row < -2 || col < -2) return 0;
      if (row < 0 && first_row) return 0;
      if (col < 0 && first_col) return 0;
      return 1;
    endfunction

    protected function int sample(int plane, int row, int col);
      int size = plane == 0 ? 128 : 64;
      int key = (ctu_row * size + row) * KEY_STRIDE + ctu_col * size + col;
      if (plane == 0 && luma.exists(key)) return int'(luma[key]);
      if (plane == 1 && chroma_cb.exists(key)) return int'(chroma_cb[key]);
      if (plane == 2 && chroma_cr.exists(key)) return int'(chroma_cr[key]);
      undefined_reads++;
      note($sformatf("plane %0d sample (%0d, %0d) of CTU (%0d, %0d) read before it arrived", plane, row, col,
                     ctu_row, ctu_col));
      return 0;
    endfunction

    protected function logic [9:0] filter_sample(int plane, int row, int col, int group_row, int group_col);
      int x;
      int bilateral;
      int sao;
      int ccsao;
      int neighbour[12];
      bit present[12];
      int offset[4];
      int unsigned setting;
      int p;
      int q;
      int direction;
      int class_index;
      int y;
      int cb;
      int cr;
      int set;

      x = sample(plane, row, col);

      bilateral = 0;
      if (word[6 + plane]) begin
        for (int i = 0; i < 12; i++) begin
          present[i] = available(plane, row + DIAMOND_ROW[i], col + DIAMOND_COL[i]);
          neighbour[i] = present[i] ? sample(plane, row + DIAMOND_ROW[i], col + DIAMOND_COL[i]) : 0;
        end
        bilateral = bilateral_offset(x, neighbour, present, int'(word[5:0]), int'(bilateral_strength >> (4 * plane)) & 15);
      end

      sao = 0;
      if (word[9 + plane]) begin
        set = int'(word[15 + 2 * plane +: 2]);
        setting = sao_register[plane][set][0];
        offset[0] = sign_extend6(sao_register[plane][set][1]);
        offset[1] = sign_extend6(sao_register[plane][set][1] >> 8);
        offset[2] = sign_extend6(sao_register[plane][set][2]);
        offset[3] = sign_extend6(sao_register[plane][set][2] >> 8);
        if (setting[1:0] == 1) begin
          sao = sao_band_offset(x, int'(setting[8:4]), offset);
        end else if (setting[1:0] == 2) begin
          direction = int'(setting[3:2]);
          if (available(plane, row + EDGE_ROW_P[direction], col + EDGE_COL_P[direction])
              && available(plane, row + EDGE_ROW_Q[direction], col + EDGE_COL_Q[direction])) begin
            p = sample(plane, row + EDGE_ROW_P[direction], col + EDGE_COL_P[direction]);
            q = sample(plane, row + EDGE_ROW_Q[direction], col + EDGE_COL_Q[direction]);
            sao = sao_edge_offset(x, p, q, offset);
          end
        end
      end

      ccsao = 0;
      if (word[12 + plane]) begin
        setting = classifier[plane];
        y = plane == 0 ? x : sample(0, 2 * group_row, 2 * group_col);
        cb = plane == 1 ? x : sample(1, group_row, group_col);
        cr = plane == 2 ? x : sample(2, group_row, group_col);
        direction = int'(setting[8:7]);
        class_index = -1;
        if (!setting[6]) begin
          class_index = ccsao_class(y, cb, cr, int'(setting[1:0]), int'(setting[3:2]), int'(setting[5:4]), 0, 0);
        end else if (available(plane, row + EDGE_ROW_P[direction], col + EDGE_COL_P[direction])
                     && available(plane, row + EDGE_ROW_Q[direction], col + EDGE_COL_Q[direction])) begin
          p = sample(plane, row + EDGE_ROW_P[direction], col + EDGE_COL_P[direction]);
          q = sample(plane, row + EDGE_ROW_Q[direction], col + EDGE_COL_Q[direction]);
          class_index = ccsao_class(y, cb, cr, int'(setting[1:0]), int'(setting[3:2]), int'(setting[5:4]), 1,
                                    ccsao_edge_class(x, p, q, int'(setting[12:9])));
        end
        if (class_index >= 0) begin
          set = int'(word[21 + 2 * plane +: 2]);
          if (table_entry.exists(plane * 256 + class_index)) begin
            ccsao = ccsao_offset(table_entry[plane * 256 + class_index], set);
          end else begin
            undefined_reads++;
            note($sformatf("entry %0d of offset table %0d used before it was written", class_index, plane));
          end
        end
      end

      return 10'(merge(x, bilateral, sao, ccsao));
    endfunction

    // single-sample steps
    static function int sign(int value);
      if (value > 0) return 1;
      if (value < 0) return -1;
      return 0;
    endfunction

    static function int sign_extend6(int unsigned field);
      return (field & 'h20) != 0 ? int'(field & 'h3F) - 64 : int'(field & 'h3F);
    endfunction

    static function int bilateral_weight(int class_index, int band, int difference_index);
      return (GAIN[difference_index] * SCALE[band] * DISTANCE[class_index] + 128) >> 8;
    endfunction

    static function int bilateral_term(int class_index, int band, int x, int n);
      int difference = n - x;
      int magnitude = difference < 0 ? -difference : difference;
      int difference_index = (magnitude + 4) >> 3;
      if (difference_index > 15) difference_index = 15;
      return sign(difference) * bilateral_weight(class_index, band, difference_index);
    endfunction

    // half away from zero: sgn(p) * ((|p| + 16) >> 5)
    static function int bilateral_round(int p);
      return p < 0 ? -((16 - p) >>> 5) : (p + 16) >>> 5;
    endfunction

    // neighbours in diamond order: class 0, class 1, class 2
    static function int bilateral_offset(int x, int neighbour[12], bit present[12], int qp, int strength);
      int sum = 0;
      for (int i = 0; i < 12; i++)
        if (present[i]) sum += bilateral_term(i / 4, qp >> 3, x, neighbour[i]);
      return bilateral_round(sum * strength);
    endfunction

    static function int sao_edge_offset(int x, int p, int q, int offset[4]);
      case (sign(x - p) + sign(x - q))
        -2: return offset[0];
        -1: return offset[1];
        1: return offset[2];
        2: return offset[3];
        default: return 0;
      endcase
    endfunction

    static function int sao_band_offset(int x, int band_position, int offset[4]);
      int index = ((x >> 5) - band_position) & 31;
      return index < 4 ? offset[index] : 0;
    endfunction

    static function int ccsao_edge_class(int x, int p, int q, int threshold);
      int total = 2;
      if (x - p > threshold) total++;
      if (x - p < -threshold) total--;
      if (x - q > threshold) total++;
      if (x - q < -threshold) total--;
      return total > 3 ? 3 : total;
    endfunction

    static function int ccsao_class(int y, int cb, int cr, int ybits, int cbits, int rbits, bit edge_enable,
                                    int edge_class);
      int value = y >> (10 - ybits);
      value = (value << cbits) | (cb >> (10 - cbits));
      value = (value << rbits) | (cr >> (10 - rbits));
      if (edge_enable) value = (value << 2) | edge_class;
      return value & 255;
    endfunction

    static function int ccsao_offset(logic [31:0] entry, int set);
      logic signed [7:0] field = entry[8 * set +: 8];
      return int'(field);
    endfunction

    static function int merge(int x, int bilateral, int sao, int ccsao);
      int total = x + bilateral + sao + ccsao;
      return total < 0 ? 0 : total > 1023 ? 1023 : total;
    endfunction

  endclass

endpackage

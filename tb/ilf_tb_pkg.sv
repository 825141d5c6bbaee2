package ilf_tb_pkg;

  localparam int RING_NODE = 5;

  // ring flit types and response status
  localparam logic [1:0] FLIT_WRITE = 2'b01;
  localparam logic [1:0] FLIT_READ = 2'b10;
  localparam logic [1:0] FLIT_RESPONSE = 2'b11;
  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_REFUSED = 2'b01;
  localparam logic [1:0] STATUS_UNMAPPED = 2'b10;
  localparam logic [1:0] STATUS_BUSY = 2'b11;

  // register addresses
  localparam int ADDR_CONTROL = 'h0000;
  localparam int ADDR_STATUS = 'h0001;
  localparam int ADDR_STRENGTH = 'h0010;

  function automatic int sao_address(int component, int set, int word);
    return 'h0100 + 16 * component + 4 * set + word;
  endfunction

  function automatic int classifier_address(int component);
    return 'h0200 + component;
  endfunction

  function automatic int table_address(int component, int entry, int half);
    return 'h8000 + 512 * component + 2 * entry + half;
  endfunction

  function automatic logic [31:0] hash32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] hash4(int a, int b, int c, int d);
    return hash32(hash32(hash32(hash32(32'(a)) ^ 32'(b)) ^ 32'(c)) ^ 32'(d));
  endfunction

  function automatic int clip10(int value);
    return value < 0 ? 0 : value > 1023 ? 1023 : value;
  endfunction

  // picture content styles
  typedef enum int {
    STYLE_NATURAL,
    STYLE_SMOOTH,
    STYLE_HIGH_CONTRAST
  } style_t;

  typedef struct {
    int width_ctus;
    int height;
    int seed;
    style_t style;
    bit contrast_rows;
    bit seams;
    bit reserved_bits;
  } picture_t;

  function automatic int ctu_rows_of(picture_t picture);
    return (picture.height + 127) / 128;
  endfunction

  function automatic int ctu_height(picture_t picture, int ctu_row);
    if (ctu_row == ctu_rows_of(picture) - 1 && picture.height % 128 != 0) return (picture.height % 128) / 2;
    return 64;
  endfunction

  // Samples near a CTU edge sit on 8x8 plateaus across it, with small steps
  // and a few large ones, so that each bit of the line and column buffers
  // can turn an edge sign or a difference index.
  function automatic bit in_seam(int plane, int row, int col);
    int period = plane == 0 ? 128 : 64;
    return (row + 4) % period < 8 || (col + 4) % period < 8;
  endfunction

  function automatic int seam_value(picture_t picture, int plane, int row, int col);
    logic [31:0] block = hash4(picture.seed + 31, plane, (row + 4) / 8, (col + 4) / 8);
    logic [31:0] noise = hash4(picture.seed + 61, plane * 8192 + row, col, 23);
    int base = 64 + int'(block[19:0] % 20'd896);
    int pick = int'(noise[6:0]) % 100;
    int step;
    if (pick < 45) step = 0;
    else if (pick < 75) step = 1 + int'(noise[9:8]);
    else if (pick < 90) step = 5 + int'(noise[14:10]) % 20;
    else step = 100 + int'(noise[17:10]);
    return clip10(noise[31] ? base - step : base + step);
  endfunction

  // A block of 16x16 luma or 8x8 chroma samples takes one texture, so that
  // every bilateral difference index and every edge class is reached.
  function automatic int sample_value(picture_t picture, int plane, int row, int col);
    int block_size = plane == 0 ? 16 : 8;
    logic [31:0] block = hash4(picture.seed, plane, row / block_size, col / block_size);
    logic [31:0] noise = hash4(picture.seed + 7919, plane * 8192 + row, col, 17);
    int base = 96 + ((row * 3 + col * 5 + int'(block[27:20])) % 832);
    int mode;
    int local_row;
    int ctu_h;

    // contrast rows
    if (picture.contrast_rows && plane == 0) begin
      ctu_h = ctu_height(picture, row / 128);
      local_row = row % 128;
      if (local_row >= 2 * ctu_h - 8 && local_row <= 2 * ctu_h - 5)
        return noise[0] ? 990 + int'(noise[8:4]) : int'(noise[8:4]);
    end
    if (picture.seams && in_seam(plane, row, col)) return seam_value(picture, plane, row, col);

    case (picture.style)
      STYLE_SMOOTH: mode = int'(block[3:0]) % 3;
      STYLE_HIGH_CONTRAST: mode = 3 + int'(block[3:0]) % 5;
      default: mode = int'(block[3:0]) % 8;
    endcase

    case (mode)
      0: return clip10(base + int'(noise[2:0]) - 3);
      1: return clip10(base + int'(noise[4:0]) - 15);
      2: return clip10(base + int'(noise[6:0]) - 63);
      3: return int'(noise[9:0]);
      4: return int'(noise[3:0]);
      5: return 1023 - int'(noise[3:0]);
      6: return clip10(((col >> 1) & 1) != 0 ? base + 40 + int'(noise[2:0]) : base - 40 - int'(noise[2:0]));
      default: return clip10(((row + col) & 2) != 0 ? base + 100 : base - 100);
    endcase
  endfunction

  function automatic logic [59:0] input_beat(picture_t picture, int ctu_row, int ctu_col, int r, int c);
    int luma_row = ctu_row * 128 + 2 * r;
    int luma_col = ctu_col * 128 + 2 * c;
    int chroma_row = ctu_row * 64 + r;
    int chroma_col = ctu_col * 64 + c;
    logic [59:0] beat;
    beat[9:0] = 10'(sample_value(picture, 0, luma_row, luma_col));
    beat[19:10] = 10'(sample_value(picture, 0, luma_row, luma_col + 1));
    beat[29:20] = 10'(sample_value(picture, 0, luma_row + 1, luma_col));
    beat[39:30] = 10'(sample_value(picture, 0, luma_row + 1, luma_col + 1));
    beat[49:40] = 10'(sample_value(picture, 1, chroma_row, chroma_col));
    beat[59:50] = 10'(sample_value(picture, 2, chroma_row, chroma_col));
    return beat;
  endfunction

  // per-CTU choices of the parameter word
  typedef struct {
    int qp;
    bit [8:0] enables;
    int sao_set[3];
    int ccsao_set[3];
  } ctu_choice_t;

  function automatic logic [63:0] parameter_word(picture_t picture, int ctu_row, int ctu_col, ctu_choice_t choice);
    logic [63:0] word = '0;
    logic [31:0] reserved;
    word[5:0] = 6'(choice.qp);
    word[14:6] = choice.enables;
    for (int m = 0; m < 3; m++) begin
      word[15 + 2 * m +: 2] = 2'(choice.sao_set[m]);
      word[21 + 2 * m +: 2] = 2'(choice.ccsao_set[m]);
    end
    word[32:27] = 6'(ctu_col);
    word[39:33] = 7'(ctu_height(picture, ctu_row));
    word[40] = ctu_row == 0;
    word[41] = ctu_col == 0;
    word[42] = ctu_row == 0 && ctu_col == 0;
    word[43] = ctu_row == ctu_rows_of(picture) - 1 && ctu_col == picture.width_ctus - 1;
    reserved = hash4(picture.seed, ctu_row, ctu_col, 3);
    if (picture.reserved_bits) word[63:44] = reserved[19:0];
    return word;
  endfunction

  function automatic logic [15:0] request_header(logic [1:0] kind, int node, int tag);
    return {kind, 4'(node), 2'b00, 8'(tag)};
  endfunction

  // Internal probes, filled only where the RTL's hierarchy is bound (see
  // ilf_tb_probes.sv). Each is sampled at the rising clk edge.
  localparam int GATE_BILATERAL = 0;
  localparam int GATE_SAO = 1;
  localparam int GATE_CCSAO = 2;
  localparam int GATE_SET = 3;
  localparam int GATES = 8;
  localparam int BANK_LUMA = 0;
  localparam int BANK_CHROMA = 1;

  typedef struct {
    int bank;
    int sram;
    logic select;
    logic write;
    logic [7:0] address;
  } sram_access_t;

  bit probes_bound = 0;
  logic [GATES-1:0] gate_enable[6];
  sram_access_t sram_accesses[$];

endpackage

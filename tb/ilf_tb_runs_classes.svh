// Runs where the filters, and so the neighbour sets that the window loads,
// change from one CTU to the next.

localparam int SAO_BAND = 4;
localparam int CTU_CYCLES_LIMIT = 4300;

// filters of one CTU, the same for the three components
typedef struct {
  bit bif;
  int sao_set;
  bit [2:0] ccsao;
} ctu_class_t;

// Lists are appended to, because Verilator may mishandle function calls
// inside an assignment pattern.
function automatic void add_class(ref ctu_class_t list[$], input bit bif, input int sao_set,
                                  input bit [2:0] ccsao = 3'b000);
  ctu_class_t value;
  value.bif = bif;
  value.sao_set = sao_set;
  value.ccsao = ccsao;
  list.push_back(value);
endfunction

// edge class 0 to 3, or SAO_BAND
function automatic void set_sao_kind(ref config_t settings, input int component, input int set, input int kind);
  settings.sao[component][set][0] = kind == SAO_BAND ? 1 | random_below(STREAM_TEST, 32) << 4 : 2 | kind << 2;
  settings.sao[component][set][1] = (random_offset6() & 63) | (random_offset6() & 63) << 8;
  settings.sao[component][set][2] = (random_offset6() & 63) | (random_offset6() & 63) << 8;
endfunction

// One luma and one chroma band bit, two edge bits when edge is on, so every
// table needs 16 entries at most.
function automatic int class_classifier(int component, bit edge_on, int direction);
  int value = component == 0 ? 1 | 1 << 2 : 1 << 2 | 1 << 4;
  return value | int'(edge_on) << 6 | direction << 7 | random_below(STREAM_TEST, 16) << 9;
endfunction

// The four SAO sets of component m hold the given kinds, with the edge
// classes of chroma turned by m, so that chroma lanes see other pairs.
function automatic config_t class_config(int kinds[4]);
  config_t settings = random_config(4, 4, 4);
  for (int m = 0; m < 3; m++)
    for (int s = 0; s < 4; s++) set_sao_kind(settings, m, s, kinds[s] == SAO_BAND ? SAO_BAND : (kinds[s] + m) % 4);
  return settings;
endfunction

function automatic ctu_choice_t class_choice(ctu_class_t value);
  ctu_choice_t choice;
  choice.qp = random_below(STREAM_TEST, 64);
  choice.enables = '0;
  for (int m = 0; m < 3; m++) begin
    choice.enables[m] = value.bif;
    choice.enables[3 + m] = value.sao_set >= 0;
    choice.enables[6 + m] = value.ccsao[m];
    choice.sao_set[m] = value.sao_set >= 0 ? value.sao_set : random_below(STREAM_TEST, 4);
    choice.ccsao_set[m] = random_below(STREAM_TEST, 4);
  end
  return choice;
endfunction

function automatic void send_class_ctu(picture_t picture, int number, int row, int col, ctu_class_t value);
  position_t position;
  parameter_fifo.push_back(parameter_word(picture, row, col, class_choice(value)));
  position.picture = number;
  position.ctu_row = row;
  position.ctu_col = col;
  position.h = ctu_height(picture, row);
  for (int r = 0; r < position.h; r++)
    for (int c = 0; c < 64; c++) begin
      position.r = r;
      position.c = c;
      beat_fifo.push_back('{input_beat(picture, row, col, r, c), position});
    end
endfunction

// classes in raster order of the CTUs, repeated when the list is short
function automatic int send_class_picture(picture_t picture, ctu_class_t classes[$]);
  int number = picture_count++;
  int k = 0;
  for (int row = 0; row < ctu_rows_of(picture); row++)
    for (int col = 0; col < picture.width_ctus; col++) begin
      send_class_ctu(picture, number, row, col, classes[k % classes.size()]);
      k++;
    end
  return number;
endfunction

// every group row of every CTU must have had its 64 output beats checked
task automatic expect_rows_checked(picture_t picture, int number);
  int missing = 0;
  int key;
  for (int row = 0; row < ctu_rows_of(picture); row++)
    for (int col = 0; col < picture.width_ctus; col++)
      for (int r = 0; r < ctu_height(picture, row); r++) begin
        key = checked_row_key(number, row, col, r);
        if (!rows_checked.exists(key) || rows_checked[key] != 64) missing++;
      end
  if (missing > 0) fail($sformatf("picture %0d: %0d group rows without 64 matching output beats", number, missing));
endtask

task automatic class_picture(picture_t picture, ctu_class_t classes[$]);
  int number;
  commit();
  number = send_class_picture(picture, classes);
  wait_traffic_done();
  expect_rows_checked(picture, number);
endtask

// The six classes walk the first CTU rows of two 3 x 136 pictures in order
// and their short second rows in reverse, so that every CTU has another class
// to its left, right, above and below. The classifier is a picture register,
// so luma has edge classification off (direction 2) and chroma on in the
// first pair of pictures, and the other way round in the second.
task automatic run_classes_mixed();
  config_t settings = class_config('{0, 1, SAO_BAND, 3});
  ctu_class_t order[$];
  ctu_class_t classes[$];
  bit [2:0] edge_off;
  picture_t picture;

  write_config(settings, 4);
  for (int half = 0; half < 2; half++) begin
    edge_off = half == 0 ? 3'b001 : 3'b110;
    for (int m = 0; m < 3; m++) begin
      settings.classifier[m] = class_classifier(m, !edge_off[m], edge_off[m] ? 2 : m == 1 ? 3 : 0);
      expect_write(classifier_address(m), settings.classifier[m], STATUS_DONE);
    end
    order.delete();
    add_class(order, 1, 0);
    add_class(order, 0, 1);
    add_class(order, 0, 2);
    add_class(order, 0, -1, edge_off);
    add_class(order, 0, 3, ~edge_off);
    add_class(order, 1, -1);
    for (int part = 0; part < 2; part++) begin
      classes.delete();
      for (int k = 0; k < 3; k++) classes.push_back(order[3 * part + k]);
      for (int k = 0; k < 3; k++) classes.push_back(order[5 - 3 * part - k]);
      picture = new_picture(3, 136, STYLE_HIGH_CONTRAST);
      class_picture(picture, classes);
    end
  end
endtask

// Edge class 1 everywhere, then a picture and a one-CTU picture whose first
// CTU loads the 135 and 45 degree pairs for the first time, at the corner
// where nothing above or left is available.
task automatic run_classes_picture_start();
  config_t settings = class_config('{1, 2, 1, SAO_BAND});
  ctu_class_t start[$];
  ctu_class_t vertical[$];

  for (int m = 0; m < 3; m++) begin
    set_sao_kind(settings, m, 0, 1);
    set_sao_kind(settings, m, 1, 2);
    settings.classifier[m] = class_classifier(m, 1'b1, 3);
  end
  write_config(settings, 4);
  add_class(vertical, 0, 0);
  class_picture(new_picture(2, 136, STYLE_HIGH_CONTRAST), vertical);
  add_class(start, 0, 1, 3'b111);
  add_class(start, 0, 0);
  class_picture(new_picture(2, 136, STYLE_HIGH_CONTRAST), start);
  class_picture(new_picture(1, 8, STYLE_HIGH_CONTRAST), start);
endtask

// The word of the CTU below is offered from the start of the picture and
// waits in the parameter queue while the first CTU, SAO edge class 1 alone,
// ends. Its last two group rows (luma rows 124 to 127) must keep class 1.
task automatic run_classes_early_word();
  config_t settings = class_config('{1, 0, SAO_BAND, 3});
  ctu_class_t classes[$];
  picture_t picture;
  int number;
  int words;
  int beats;

  write_config(settings, 4);
  for (int variant = 0; variant < 2; variant++) begin
    classes.delete();
    add_class(classes, 0, 0);
    if (variant == 0) add_class(classes, 0, 1);
    else add_class(classes, 1, 3, 3'b111);
    picture = new_picture(1, 136, STYLE_HIGH_CONTRAST);
    commit();
    words = words_accepted;
    beats = beats_accepted;
    number = send_class_picture(picture, classes);
    while (words_accepted < words + 2 && beats_accepted < beats + 64 * 64) @(negedge clk);
    if (words_accepted < words + 2 || beats_accepted - beats >= 64 * 62)
      fail($sformatf("word of the second CTU not taken before the last rows of the first (beat %0d)",
                     beats_accepted - beats));
    else
      $display("word of the second CTU taken at beat %0d of the first", beats_accepted - beats);
    wait_traffic_done();
    expect_rows_checked(picture, number);
    for (int r = 62; r < 64; r++)
      if (!rows_checked.exists(checked_row_key(number, 0, 0, r)) || rows_checked[checked_row_key(number, 0, 0, r)] != 64)
        fail($sformatf("picture %0d: group row %0d of the first CTU not checked whole", number, r));
  end
endtask

// Core reset at random beats, in the last group row and among the lower
// windows after the final beat of a CTU. The registers and tables are written
// again after each reset. An SAO-only and a bilateral picture follow.
task automatic run_classes_core_reset();
  config_t settings = class_config('{0, 1, 2, 3});
  ctu_class_t mixed[$];
  ctu_class_t sao_only[$];
  ctu_class_t bilateral[$];
  picture_t picture;
  int kind;
  int ctu;
  int target;
  int column;

  settings.classifier[0] = class_classifier(0, 1'b1, 3);
  write_config(settings, 4);
  add_class(mixed, 0, -1, 3'b101);
  add_class(mixed, 0, 1);
  add_class(mixed, 1, 0, 3'b111);
  add_class(mixed, 0, 3, 3'b010);
  for (int s = 0; s < 4; s++) add_class(sao_only, 0, (s + 2) % 4);
  add_class(bilateral, 1, -1);
  for (int point = 0; point < 3; point++) begin
    picture = new_picture(2, 136, STYLE_HIGH_CONTRAST);
    commit();
    void'(send_class_picture(picture, mixed));
    kind = point % 3;
    ctu = random_below(STREAM_TEST, 2);
    column = kind == 2 ? 63 : random_below(STREAM_TEST, 64);
    target = kind == 0 ? random_range(STREAM_TEST, 100, 2 * 64 * 64 + 2 * 64 * 4 - 1) : ctu * 64 * 64 + 63 * 64 + column + 1;
    wait_beats(target);
    if (kind != 0) wait_cycles(random_below(STREAM_TEST, kind == 2 ? 10 : 4));
    $display("core reset at beat %0d, %0d output beats checked", target, outputs_checked);
    core_reset();
    write_config(settings, 4);
  end
  class_picture(new_picture(2, 136, STYLE_HIGH_CONTRAST), sao_only);
  class_picture(new_picture(2, 136, STYLE_HIGH_CONTRAST), bilateral);
endtask

// out_ready stalls of 1 to 8 cycles while the input is in the last group row
// of a CTU or the first group row of the next one, where the lower windows
// and the final windows leave, at most three for each CTU, so that ctu_cycles
// stays inside its limit.
bit late_stalls = 1'b0;
int late_left = 0;
int late_count = 0;
int late_total = 0;
int late_ctu = -1;

function automatic bit late_stall_on();
  position_t head;
  int key;
  if (!late_stalls) return 1'b1;
  if (late_left > 0) begin
    late_left--;
    return 1'b0;
  end
  if (beat_fifo.size() == 0) return 1'b1;
  head = beat_fifo[0].position;
  key = checked_row_key(head.picture, head.ctu_row, head.ctu_col, 0);
  if (key != late_ctu) begin
    late_ctu = key;
    late_count = 0;
  end
  if (late_count < 3 && (head.r == head.h - 1 || (head.r == 0 && head.c < 16))
      && random_below(STREAM_OUT, 24) == 0) begin
    late_left = random_range(STREAM_OUT, 1, 8) - 1;
    late_count++;
    late_total++;
    return 1'b0;
  end
  return 1'b1;
endfunction

task automatic run_classes_stalls();
  config_t settings = class_config('{0, 1, SAO_BAND, 3});
  ctu_class_t classes[$];

  for (int m = 0; m < 3; m++) settings.classifier[m] = class_classifier(m, m != 0, m == 1 ? 3 : 2);
  write_config(settings, 4);
  add_class(classes, 1, 0);
  add_class(classes, 0, 1);
  add_class(classes, 0, 2);
  add_class(classes, 0, -1, 3'b111);
  add_class(classes, 0, 3, 3'b111);
  add_class(classes, 1, -1);
  add_class(classes, 0, -1);
  add_class(classes, 1, 3, 3'b111);
  add_class(classes, 0, 2, 3'b001);
  late_stalls = 1'b1;
  class_picture(new_picture(3, 264, STYLE_HIGH_CONTRAST), classes);
  late_stalls = 1'b0;
  $display("%0d stalls in the last rows, %0d output beats held ready with a latency of up to %0d cycles", late_total,
           held_beats, held_latency_max);
  $display("ctu_cycles %0d, latency_cycles %0d", ctu_cycles_max, held_latency_max);
  if (late_total == 0) fail("no stall in the last rows");
  if (ctu_cycles_max > CTU_CYCLES_LIMIT) fail($sformatf("ctu_cycles %0d over %0d", ctu_cycles_max, CTU_CYCLES_LIMIT));
endtask

// Sustained traffic and the power workload. The sao_only and idle runs draw the
// same settings and picture, so that their power compares with it.
task automatic run_workload(enable_policy_t policy);
  config_t settings = random_config(3, 2, 2);
  picture_t picture = new_picture(2, 256);
  write_config(settings, 2);
  commit();
  $display("FIGURE traffic_start_ns %0d", longint'($realtime));
  send_picture(picture, policy, 2);
  wait_traffic_done();
  $display("FIGURE traffic_end_ns %0d", longint'($realtime));
  if (policy == ENABLE_ALL) begin
    $display("FIGURE ctu_cycles %0d", ctu_cycles_max);
    $display("FIGURE latency_cycles %0d", latency_max);
  end
endtask

task automatic run_idle();
  config_t settings = random_config(3, 2, 2);
  picture_t picture = new_picture(2, 256);
  write_config(settings, 2);
  commit();
  $display("FIGURE traffic_start_ns %0d", longint'($realtime));
  wait_cycles(nominal_cycles(picture));
  $display("FIGURE traffic_end_ns %0d", longint'($realtime));
  if (beats_accepted != 0 || outputs_taken != 0) fail("traffic in the idle run");
endtask

task automatic run_stalls();
  config_t settings = random_config(3, 3, 4, 20);
  in_stalls = 1'b1;
  par_stalls = 1'b1;
  out_stalls = 1'b1;
  junk_data = 1'b1;
  write_config(settings, 4);
  commit();
  send_picture(new_picture(2, 136, STYLE_NATURAL, 1'b0, 1'b1), ENABLE_RANDOM);
  wait_traffic_done();
  commit();
  send_picture(new_picture(1, 72, STYLE_HIGH_CONTRAST), ENABLE_RANDOM);
  wait_traffic_done();

  // isolated output stalls with the input always offered
  in_stalls = 1'b0;
  par_stalls = 1'b0;
  out_stalls = 1'b0;
  out_pulses = 1'b1;
  commit();
  send_picture(new_picture(2, 200, STYLE_NATURAL, 1'b0, 1'b1), ENABLE_RANDOM);
  wait_traffic_done();
  $display("%0d output beats had out_ready high since their window was complete, with a latency of up to %0d cycles",
           held_beats, held_latency_max);
  $display("largest latency of such a beat within %0d cycles after a stall: %0d cycles", STALL_RECENT,
           stall_latency_max);
endtask

// table entry 0 of every component, enough for the classifiers as reset
task automatic minimal_tables();
  for (int m = 0; m < 3; m++) send_table_entry(m, 0, next_random(STREAM_TEST));
  wait_ring_idle();
endtask

// state before a reset point: a picture in flight, a table write just made,
// or idle between pictures
int reset_states[3] = '{default: 0};

function automatic void note_reset_state(int state);
  reset_states[state == 0 && beat_fifo.size() == 0 ? 2 : state]++;
endfunction

function automatic void print_reset_states(string name);
  $display("%s points: %0d with beats of a picture still to come, %0d after a table write, %0d idle or draining", name,
           reset_states[0], reset_states[1], reset_states[2]);
  reset_states = '{default: 0};
endfunction

task automatic random_start_state(output int state);
  wait_traffic_done();
  state = random_below(STREAM_TEST, 3);
  if (state == 0) begin
    minimal_tables();
    commit();
    send_picture(new_picture(1, 8), ENABLE_RANDOM);
    wait_beats(random_range(STREAM_TEST, 10, 250));
  end else if (state == 1) begin
    send_table_entry(random_below(STREAM_TEST, 3), 0, next_random(STREAM_TEST));
  end
  wait_ring_idle();
endtask

// The core reset starts at each clk cycle from 50 before the header of a
// register access to 140 after it, so that both its start and its end pass
// the cycle in which the core decides. The core must refuse the access for
// exactly the reset starts that put that cycle inside the reset.
task automatic core_reset_points();
  bit refused_at[int];
  realtime header_time;
  int state;
  int kind;
  int id;
  int offset;
  int low = 1 << 30;
  int high = -(1 << 30);
  int refused = 0;
  bit refused_now;

  for (int point = -50; point <= 140; point++) begin
    random_start_state(state);

    // header at a known ring edge, clear of the busy window of the last request
    @(negedge ring_clk);
    header_time = $realtime + 4.0 * ring_period_ns + ring_low_ns;
    #1;
    ring_gap(3);
    kind = state == 0 ? 1 + random_below(STREAM_TEST, 2) : random_below(STREAM_TEST, 3);
    id = ring_send(kind == 0, kind == 2 ? ADDR_STATUS : ADDR_STRENGTH, random_range(STREAM_TEST, 1, 4095));
    while ($realtime < header_time + real'(point) * period_ns) @(negedge clk);
    note_reset_state(state);
    core_reset();
    wait_request(id);
    if (requests[id].t_header < header_time - 0.0005 || requests[id].t_header > header_time + 0.0005)
      fail($sformatf("request %0d header at %0.3f ns, planned for %0.3f ns", id, requests[id].t_header, header_time));

    // outcome by reset start, in clk cycles after the header
    offset = int'(clk_edges_by(core_reset_fall) - clk_edges_by(header_time));
    refused_now = requests[id].status == STATUS_REFUSED;
    if (requests[id].status != STATUS_DONE && !refused_now)
      fail($sformatf("request %0d answered %0d at reset point %0d", id, requests[id].status, offset));
    else if (refused_at.exists(offset) && refused_at[offset] != refused_now)
      fail($sformatf("requests with the reset starting %0d cycles after the header answered both ways", offset));
    refused_at[offset] = refused_now;
    wait_ring_idle();
    expect_read(ADDR_STRENGTH, STATUS_DONE);
  end

  foreach (refused_at[k])
    if (refused_at[k]) begin
      if (k < low) low = k;
      if (k > high) high = k;
      refused++;
    end
  if (refused == 0) begin
    fail("no request refused at any core reset point");
    return;
  end
  for (int k = low; k <= high; k++)
    if (refused_at.exists(k) && !refused_at[k])
      fail($sformatf("request done with the reset starting %0d cycles after its header, inside the refused points", k));
  if (high - low + 1 != CORE_RESET_CYCLES)
    fail($sformatf("requests refused for reset starts over %0d cycles, the reset lasts %0d", high - low + 1,
                   CORE_RESET_CYCLES));
  if (!refused_at.exists(low - 1) || !refused_at.exists(high + 1))
    fail("reset points do not reach past the refused ones");
  $display("requests refused for core reset starts from %0d to %0d cycles after the header", low, high);
  print_reset_states("core reset");
endtask

task automatic run_core_reset();
  config_t settings = random_config(2, 2, 4);
  int taken;
  int ended;
  int id;
  int beats;
  int outputs;
  picture_t stray;

  write_config(settings, 4);
  commit();
  send_picture(new_picture(2, 256), ENABLE_ALL, 2);
  wait_beats(random_range(STREAM_TEST, 2500, 6000));

  // Reset in mid-picture. The parser and the deblocking stage are not reset
  // and go on offering the rest of the picture.
  wait_ring_idle();
  taken = core_resets_taken;
  ended = core_resets_ended;
  safe_instant();
  rst_n = 1'b0;
  core_reset_length = CORE_RESET_CYCLES;
  while (core_resets_taken == taken) @(negedge clk);
  rate_checks = 1'b0;
  beat_fifo = dropped_beats;
  parameter_fifo = dropped_words;
  id = ring_send(1'b1, ADDR_STRENGTH, 16'h0123);
  while (core_resets_ended == ended) @(negedge clk);
  wait_request(id);
  if (requests[id].status != STATUS_REFUSED) fail("write during a core reset not refused");
  if (outputs_taken == 0) fail("no output beat before the reset");
  if (parameter_fifo.size() == 0 || parameter_fifo[0][42]) fail("no word without a picture start after the reset");
  wait_cycles(300);
  expect_read(ADDR_STATUS, STATUS_DONE, 0);
  expect_read(ADDR_STRENGTH, STATUS_DONE, 0);
  read_all_registers();

  // the stale word waits, with the tables written and a commit too
  beats = beats_accepted;
  outputs = outputs_taken;
  minimal_tables();
  commit();
  wait_cycles(3000);
  expect_read(ADDR_STATUS, STATUS_DONE, 5'b11101);
  if (beats_accepted != beats || outputs_taken != outputs)
    fail($sformatf("%0d beats taken and %0d output beats after a word without a picture start",
                   beats_accepted - beats, outputs_taken - outputs));

  // reset with the upstream stages, and a picture queued during it
  taken = core_resets_taken;
  ended = core_resets_ended;
  safe_instant();
  rst_n = 1'b0;
  core_reset_length = CORE_RESET_CYCLES;
  while (core_resets_taken == taken) @(negedge clk);
  rate_checks = 1'b1;
  send_picture(new_picture(1, 16), ENABLE_ALL, 2);
  while (core_resets_ended == ended) @(negedge clk);
  wait_cycles(300);
  expect_read(ADDR_STATUS, STATUS_DONE, 0);

  // the waiting picture needs the tables and a commit
  settings = random_config(2, 2, 2);
  write_config(settings, 2);
  commit();
  wait_traffic_done();

  core_reset_points();

  // The core runs again after a reset. A word without a picture start that
  // follows the picture-end word waits, during the picture and after it.
  minimal_tables();
  commit();
  send_picture(new_picture(1, 24), ENABLE_RANDOM);
  stray = new_picture(2, 256);
  send_ctu(stray, picture_count++, 1, 0, ENABLE_ALL);
  while (beat_fifo.size() > 64 * 64 || model.picture_active() || core_events.size() > 0
         || model.expected.size() > 0)
    @(negedge clk);
  beats = beats_accepted;
  outputs = outputs_taken;
  wait_cycles(2000);
  expect_read(ADDR_STATUS, STATUS_DONE, 5'b11100);
  commit();
  wait_cycles(1000);
  expect_read(ADDR_STATUS, STATUS_DONE, 5'b11101);
  if (beats_accepted != beats || outputs_taken != outputs || beat_fifo.size() != 64 * 64)
    fail($sformatf("word without a picture start taken after a picture end: %0d beats, %0d output beats",
                   beats_accepted - beats, outputs_taken - outputs));
  core_reset();

  // only a reset frees the parameter stream
  minimal_tables();
  commit();
  send_picture(new_picture(1, 8), ENABLE_RANDOM);
  wait_traffic_done();
endtask

// Flits during the reset and at the three edges after it are ignored and not
// passed on, and the node acts on the request that follows at the fourth.
task automatic ring_reset_with_flits(int ignored_write_data, int live_write_data, output int live_id);
  int ended = ring_resets_ended;
  while (ring_tx.size() > 0) @(negedge clk);
  @(posedge ring_clk);
  #1;
  ring_rst_n = 1'b0;
  ring_reset_length = RING_RESET_CYCLES + 4;
  void'(ring_send(1'b1, classifier_address(0), ignored_write_data));
  ring_pass(request_header(FLIT_WRITE, 3, 9));
  ring_pass(16'(ADDR_STRENGTH));
  ring_pass(16'(ignored_write_data));
  void'(ring_send(1'b1, sao_address(1, 2, 0), ignored_write_data));
  void'(ring_send(1'b1, classifier_address(1), ignored_write_data));
  live_id = ring_send(1'b1, ADDR_STRENGTH, live_write_data);
  while (ring_resets_ended == ended) @(negedge clk);
endtask

task automatic run_ring_reset();
  config_t settings = random_config(2, 2, 2);
  int id;
  int live;
  int state;

  write_config(settings, 2);
  commit();
  send_picture(new_picture(2, 72), ENABLE_ALL, 2);
  wait_beats(1500);

  // ring reset in mid-picture
  wait_ring_idle();
  id = ring_send(1'b1, ADDR_STRENGTH, random_range(STREAM_TEST, 1, 4095));
  while (requests[id].header_edge < 0) @(negedge clk);
  wait_ring_cycles(random_range(STREAM_TEST, 1, 6));
  ring_reset_with_flits(random_range(STREAM_TEST, 1, 4095), random_range(STREAM_TEST, 1, 4095), live);
  wait_request(live);
  if (requests[live].status != STATUS_REFUSED) fail("write after a ring reset in mid-picture not refused");
  expect_read(ADDR_STATUS, STATUS_DONE);
  wait_traffic_done();
  expect_read(ADDR_STRENGTH, STATUS_DONE, settings.strength);

  // ring reset at each ring cycle of a register write, from a random state
  for (int point = 0; point < 24; point++) begin
    random_start_state(state);
    id = ring_send(1'b1, ADDR_STRENGTH, random_range(STREAM_TEST, 1, 4095));
    while (requests[id].header_edge < 0) @(negedge clk);
    wait_ring_cycles(point % 12);
    note_reset_state(state);
    ring_reset();
    wait_ring_idle();
    expect_read(ADDR_STRENGTH, STATUS_DONE);
  end
  wait_traffic_done();
  print_reset_states("ring reset");

  // ring reset between pictures
  ring_reset_with_flits(random_range(STREAM_TEST, 1, 4095), random_range(STREAM_TEST, 1, 4095), live);
  wait_request(live);
  if (requests[live].status != STATUS_DONE) fail("write after a ring reset between pictures not applied");
  expect_read(ADDR_STRENGTH, STATUS_DONE, requests[live].data);
  read_all_registers();

  // picture with the strength held
  commit();
  send_picture(new_picture(2, 16), ENABLE_ALL, 2);
  wait_traffic_done();
endtask

task automatic run_both_resets();
  config_t settings = random_config(2, 2, 2);
  int id;
  int state;
  int request_kind;

  write_config(settings, 2);
  commit();
  send_picture(new_picture(1, 16), ENABLE_ALL, 2);
  wait_traffic_done();

  for (int point = 0; point < 144; point++) begin
    random_start_state(state);

    // both resets at each clk cycle of one crossing
    request_kind = random_below(STREAM_TEST, 3);
    id = ring_send(request_kind != 0, request_kind == 2 ? ADDR_CONTROL : request_kind == 1 ? ADDR_STRENGTH : ADDR_STATUS,
                   request_kind == 2 ? 1 : random_range(STREAM_TEST, 1, 4095));
    wait_after_header(id, point);
    note_reset_state(state);
    both_resets();
    wait_ring_idle();
    expect_read(ADDR_STATUS, STATUS_DONE, 0);

    // picture from the reset state
    if (point % 8 == 7) begin
      minimal_tables();
      commit();
      send_picture(new_picture(1, 8), ENABLE_RANDOM);
      wait_traffic_done();
    end
  end
  print_reset_states("both resets");
endtask

// write around the start of a picture
task automatic r8_point(int release_offset, output logic [1:0] status);
  int id;
  commit();
  par_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
  send_picture(new_picture(1, 8), ENABLE_ALL, 2);
  id = ring_send(1'b1, ADDR_STRENGTH, random_range(STREAM_TEST, 1, 4095));
  while (requests[id].header_edge < 0) @(negedge clk);
  par_release_cycle = cycle + release_offset;
  wait_request(id);
  status = requests[id].status;
  wait_traffic_done();
  par_release_cycle = 0;
endtask

task automatic run_configuration();
  config_t settings = random_config(3, 2, 4);
  logic [1:0] status;
  int first_done;
  int last_refused;

  // registers after reset
  expect_read(ADDR_STATUS, STATUS_DONE, 0);
  read_all_registers();

  // unmapped addresses and kinds
  expect_read(ADDR_CONTROL, STATUS_UNMAPPED, 0);
  expect_write(ADDR_STATUS, 1, STATUS_UNMAPPED);
  expect_read(table_address(0, 5, 0), STATUS_UNMAPPED, 0);
  expect_read(table_address(2, 255, 1), STATUS_UNMAPPED, 0);
  expect_write(table_address(3, 0, 0), 1, STATUS_UNMAPPED);
  expect_write(sao_address(0, 1, 3), 7, STATUS_UNMAPPED);
  expect_read(sao_address(1, 2, 3), STATUS_UNMAPPED, 0);
  expect_write(sao_address(3, 0, 0), 7, STATUS_UNMAPPED);
  expect_write(classifier_address(3), 7, STATUS_UNMAPPED);
  expect_read('h0011, STATUS_UNMAPPED, 0);
  expect_write('h0300, 7, STATUS_UNMAPPED);
  expect_write('h4000, 7, STATUS_UNMAPPED);

  // read-back, with bits that do not exist set
  for (int m = 0; m < 3; m++)
    for (int s = 0; s < 4; s++)
      for (int w = 0; w < 3; w++) void'(ring_send(1'b1, sao_address(m, s, w), next_random(STREAM_TEST)));
  for (int m = 0; m < 3; m++) void'(ring_send(1'b1, classifier_address(m), next_random(STREAM_TEST)));
  void'(ring_send(1'b1, ADDR_STRENGTH, next_random(STREAM_TEST)));
  for (int m = 0; m < 3; m++)
    for (int s = 0; s < 4; s++)
      for (int w = 0; w < 3; w++) void'(ring_send(1'b0, sao_address(m, s, w), 0));
  for (int m = 0; m < 3; m++) void'(ring_send(1'b0, classifier_address(m), 0));
  void'(ring_send(1'b0, ADDR_STRENGTH, 0));
  wait_ring_idle();

  // busy window, counted from the last request that was not busy
  ring_gap(BUSY_SPACING);
  void'(ring_send(1'b1, ADDR_STRENGTH, 16'h0111));
  void'(ring_send(1'b1, ADDR_STRENGTH, 16'h0222, 1'b1));
  ring_gap(BUSY_SPACING);
  void'(ring_send(1'b1, ADDR_STRENGTH, 16'h0333));
  ring_gap(6);
  void'(ring_send(1'b0, ADDR_STRENGTH, 0, 1'b1));
  ring_gap(BUSY_SPACING);
  void'(ring_send(1'b1, ADDR_STRENGTH, 16'h0444));
  ring_gap(2);
  void'(ring_send(1'b1, ADDR_STRENGTH, 16'h0555, 1'b1));
  ring_gap(2);
  void'(ring_send(1'b0, ADDR_STRENGTH, 0, 1'b1));
  wait_ring_idle();
  expect_read(ADDR_STRENGTH, STATUS_DONE, 16'h0444);

  // pass-through traffic
  ring_gap(BUSY_SPACING);
  for (int node = 0; node < 16; node++) begin
    if (node == RING_NODE) continue;
    ring_pass(request_header(node % 2 == 0 ? FLIT_WRITE : FLIT_READ, node, node));
    ring_pass(16'(ADDR_STRENGTH));
    ring_pass(16'(next_random(STREAM_RING)));
  end
  ring_pass(request_header(FLIT_RESPONSE, RING_NODE, 1));
  ring_pass(16'(ADDR_STRENGTH));
  ring_pass(16'h0FFF);
  ring_gap(1);
  ring_pass(request_header(2'b00, RING_NODE, 2));
  ring_pass(16'(ADDR_STRENGTH));
  ring_pass(16'h0FFF);
  ring_gap(1);
  ring_pass(request_header(FLIT_WRITE, RING_NODE, 3));
  ring_gap(1);
  ring_pass(request_header(FLIT_WRITE, RING_NODE, 4));
  ring_pass(16'(ADDR_STRENGTH));
  ring_gap(BUSY_SPACING);
  void'(ring_send(1'b0, ADDR_STRENGTH, 0));
  ring_pass(request_header(FLIT_WRITE, 3, 5));
  ring_pass(16'(ADDR_STRENGTH));
  ring_pass(16'h0FFF);
  wait_ring_idle();
  expect_read(ADDR_STRENGTH, STATUS_DONE, 16'h0444);

  // commit rule
  commit(STATUS_REFUSED);
  send_table_entry(0, 0, 32'h0102_0304);
  wait_ring_idle();
  commit(STATUS_REFUSED);
  send_table_entry(2, 0, 32'h0506_0708);
  wait_ring_idle();
  commit(STATUS_REFUSED);
  send_table_entry(1, 0, 32'h090A_0B0C);
  wait_ring_idle();
  expect_read(ADDR_STATUS, STATUS_DONE, 5'b11100);
  expect_write(ADDR_CONTROL, 0, STATUS_DONE);
  expect_read(ADDR_STATUS, STATUS_DONE, 5'b11100);
  commit();
  expect_read(ADDR_STATUS, STATUS_DONE, 5'b11101);
  commit();

  // refusals in flight
  write_config(settings, 4);
  send_picture(new_picture(1, 64), ENABLE_RANDOM);
  wait_traffic_done();
  expect_read(ADDR_STATUS, STATUS_DONE, 5'b11100);
  commit();
  send_picture(new_picture(1, 128), ENABLE_ALL);
  wait_beats(2800);
  expect_read(ADDR_STATUS, STATUS_DONE, 5'b11110);
  expect_write(ADDR_STRENGTH, 16'h0FFF, STATUS_REFUSED);
  expect_write(sao_address(0, 0, 1), 16'h1F1F, STATUS_REFUSED);
  expect_write(classifier_address(0), 16'h1FFF, STATUS_REFUSED);
  expect_write(table_address(0, 0, 0), 16'h7F7F, STATUS_REFUSED);
  expect_write(table_address(0, 0, 1), 16'h7F7F, STATUS_REFUSED);
  expect_write(ADDR_CONTROL, 1, STATUS_REFUSED);
  expect_read(ADDR_STRENGTH, STATUS_DONE, settings.strength);

  // picture-start word queued in flight
  send_picture(new_picture(1, 16), ENABLE_ALL);
  while (model.picture_active() || core_events.size() > 0) @(negedge clk);
  wait_cycles(500);
  if (beat_fifo.size() != 64 * 8) fail("picture started without a commit");
  expect_read(ADDR_STATUS, STATUS_DONE, 5'b11100);
  commit();
  wait_traffic_done();

  // a write on each cycle around the taking of a picture-start word
  first_done = -1;
  for (int offset = 0; offset <= 160; offset += 8) begin
    r8_point(offset, status);
    if (status == STATUS_DONE && first_done < 0) first_done = offset;
  end
  if (first_done < 0) fail("no write before a picture start was applied");
  first_done = first_done < 10 ? 10 : first_done;
  last_refused = -1;
  for (int offset = first_done - 10; offset <= first_done + 2; offset++) begin
    r8_point(offset, status);
    if (status == STATUS_REFUSED) last_refused = offset;
  end
  if (last_refused < 0) fail("no write around a picture start was refused");
  $display("writes with the picture-start word released %0d cycles after their header or later were applied",
           last_refused + 1);
endtask

// The next word and beats are held back until the CTU before them has left
// whole, so that the core waits inside the picture.
task automatic pause_between_ctus(int strength);
  while (beats_accepted < beat_limit || outputs_taken < beats_accepted) @(negedge clk);
  wait_cycles(random_range(STREAM_TEST, 20, 300));
  expect_read(ADDR_STATUS, STATUS_DONE, 5'b11110);
  expect_write(ADDR_STRENGTH, strength ^ 'h0FFF, STATUS_REFUSED);
  expect_write(ADDR_CONTROL, 1, STATUS_REFUSED);
  expect_read(ADDR_STRENGTH, STATUS_DONE, strength);
  word_limit++;
  beat_limit += 64 * 64;
endtask

task automatic run_picture_edges();
  config_t settings = random_config(3, 3, 4, 0, 2);
  write_config(settings, 4);

  // high contrast where the last group row reloads, full and short CTUs
  commit();
  send_picture(new_picture(2, 136, STYLE_NATURAL, 1'b1), ENABLE_ALL);
  wait_traffic_done();
  commit();
  send_picture(new_picture(1, 184, STYLE_HIGH_CONTRAST, 1'b1), ENABLE_ALL);
  wait_traffic_done();

  // full last CTU row, with pauses in a CTU row and between CTU rows
  commit();
  word_limit = words_accepted + 1;
  beat_limit = beats_accepted + 64 * 64;
  send_picture(new_picture(2, 256, STYLE_NATURAL, 1'b1), ENABLE_ALL);
  pause_between_ctus(settings.strength);
  pause_between_ctus(settings.strength);
  word_limit = -1;
  beat_limit = -1;
  wait_traffic_done();

  // the picture ends with its last output beat
  settings = random_config(3, 3, 4, 0, 2);
  expect_read(ADDR_STATUS, STATUS_DONE, 5'b11100);
  expect_write(ADDR_STRENGTH, settings.strength, STATUS_DONE);
  write_config(settings, 4);
  commit();
  send_picture(new_picture(1, 64, STYLE_HIGH_CONTRAST), ENABLE_ALL);
  wait_traffic_done();
endtask

// The second CTU row reads every word that the first wrote, in all ten
// SRAMs. Edge offsets in all four classes look across the CTU edges.
task automatic run_column_59();
  config_t settings = random_config(2, 2, 4);
  for (int m = 0; m < 3; m++)
    for (int s = 0; s < 4; s++) settings.sao[m][s][0] = (settings.sao[m][s][0] & 'h1F0) | s << 2 | 2;
  write_config(settings, 4);
  commit();
  send_picture(new_picture(60, 136, STYLE_NATURAL, 1'b0, 1'b1), ENABLE_RANDOM);
  wait_traffic_done();
endtask

// every luma and Cb table entry, with classes wider than eight bits, loaded
// back to back
task automatic run_full_tables();
  config_t settings = random_config(11, 9, 4);
  settings.classifier[2] = random_classifier(2, 4, settings.classes[2]);
  write_config(settings, 4, 1'b0);
  write_tables_back_to_back(settings);
  commit();
  send_picture(new_picture(1, 128), ENABLE_RANDOM);
  wait_traffic_done();
endtask

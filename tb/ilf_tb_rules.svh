// The rules act only where ilf_tb_probes is bound. Their expectation comes
// from the parameter words and the registers that the model holds, never from
// the RTL's own decode.

localparam int SRAM_WORDS = 20;
localparam int WRITE_SETTLE = 8;

bit rules_on = 1'b0;
bit rules_started = 1'b0;

function automatic string gate_name(int gate);
  case (gate)
    GATE_BILATERAL: return "bilateral";
    GATE_SAO: return "SAO";
    GATE_CCSAO: return "CC-SAO";
    GATE_SET + 4: return "outer-tap set";
    default: return $sformatf("pair %0d set", gate - GATE_SET);
  endcase
endfunction

function automatic string bank_name(int bank);
  return bank == BANK_LUMA ? "luma" : "chroma";
endfunction

// gates that the CTU of the interval being delivered keeps closed
logic [GATES-1:0] gate_closed[6] = '{default: '1};
string gate_context = "after the power-on reset, before any CTU";
bit gate_rule_empty = 1'b1;
logic [GATES-1:0] gate_seen[6] = '{default: '0};
int gate_skip = 0;
int gate_intervals = 0;
int gate_empty_intervals = 0;

// contexts by component in which the rule keeps a gate closed
int bif_disabled = 0;
int bif_strength_zero = 0;
int sao_disabled = 0;
int sao_type_off = 0;
int ccsao_disabled = 0;

// from the CTU's parameter word and the registers as its picture started
function automatic void set_gate_rule(position_t position);
  logic [63:0] word = model.ctu_word();
  int unsigned strength;
  int unsigned sao_setting;
  int unsigned classifier;
  int m;
  int set;
  bit bif_on;
  bit sao_on;
  bit edge_on;
  bit ccsao_on;
  logic [GATES-1:0] open;

  void'(model.ring_read(ADDR_STRENGTH, strength));
  for (int lane = 0; lane < 6; lane++) begin
    m = lane < 4 ? 0 : lane - 3;
    set = int'(word[15 + 2 * m +: 2]);
    void'(model.ring_read(sao_address(m, set, 0), sao_setting));
    void'(model.ring_read(classifier_address(m), classifier));
    bif_on = word[6 + m] && strength[4 * m +: 4] != 0;
    sao_on = word[9 + m] && (sao_setting[1:0] == 1 || sao_setting[1:0] == 2);
    edge_on = word[9 + m] && sao_setting[1:0] == 2;
    ccsao_on = word[12 + m];
    open = '0;
    open[GATE_BILATERAL] = bif_on;
    open[GATE_SAO] = sao_on;
    open[GATE_CCSAO] = ccsao_on;
    for (int pair = 0; pair < 4; pair++)
      open[GATE_SET + pair] = bif_on || (edge_on && sao_setting[3:2] == 2'(pair))
                              || (ccsao_on && classifier[8:7] == 2'(pair));
    open[GATE_SET + 4] = bif_on;
    gate_closed[lane] = ~open;

    // one count a component
    if (lane == 0 || lane >= 4) begin
      if (!word[6 + m]) bif_disabled++;
      else if (!bif_on) bif_strength_zero++;
      if (!word[9 + m]) sao_disabled++;
      else if (!sao_on) sao_type_off++;
      if (!ccsao_on) ccsao_disabled++;
    end
  end
  gate_rule_empty = 1'b0;
  gate_context = $sformatf("for picture %0d CTU (%0d, %0d), which disables it", position.picture, position.ctu_row,
                           position.ctu_col);
endfunction

function automatic void set_empty_rule();
  gate_closed = '{default: '1};
  gate_context = "after a core reset, before the next CTU";
  gate_rule_empty = 1'b1;
endfunction

function automatic void judge_gates(logic [63:0] seen);
  logic [GATES-1:0] lane_seen;
  int m;
  gate_intervals++;
  if (gate_rule_empty) gate_empty_intervals++;
  for (int lane = 0; lane < 6; lane++) begin
    lane_seen = seen[GATES * lane +: GATES];
    m = lane < 4 ? 0 : lane - 3;
    for (int gate = 0; gate < GATES; gate++)
      if (gate_closed[lane][gate] && lane_seen[gate] !== 1'b0)
        fail($sformatf("gate rule: lane %0d (component %0d) %s gate %s %s", lane, m, gate_name(gate),
                       lane_seen[gate] === 1'b1 ? "open" : "unknown", gate_context));
  end
endfunction

// The interval of a CTU runs from two edges after its beat (1, 0) is taken,
// when the lanes hold its context, to the edge that takes the next one. A core
// reset closes the interval in the same way and opens one for empty lanes.
function automatic void close_gate_interval();
  logic [63:0] packed_seen = '0;
  for (int lane = 0; lane < 6; lane++) packed_seen[GATES * lane +: GATES] = gate_seen[lane];
  core_events.push_back('{EVENT_GATES, clk_rise_time, cycle, packed_seen, '{default: 0}, 0, 0});
  gate_seen = '{default: '0};
  gate_skip = 1;
endfunction

// line-buffer accesses still due, by bank, in the order they must come
typedef struct {
  int serial;
  bit write;
  int sram;
  int address;
} sram_expect_t;

sram_expect_t sram_expected[2][$];
int sram_serial = 0;
bit sram_word_taken = 1'b0;
int sram_ctus[$];
int sram_made[int];
int sram_due[int];
longint sram_check_cycle[$];
int sram_check_serial[$];
string sram_check_name[$];
longint sram_flush_cycle = -1;
int sram_reads = 0;
int sram_writes = 0;
int sram_ctus_checked = 0;

function automatic void expect_fill(logic [63:0] word);
  int column = int'(word[32:27]);
  int sram = column / 12;
  int base = SRAM_WORDS * (column % 12);
  int serial = sram_serial++;
  sram_word_taken = 1'b1;
  sram_due[serial] = 0;
  sram_made[serial] = 0;
  for (int bank = 0; bank < 2; bank++) begin
    if (!word[40])
      for (int i = 0; i < SRAM_WORDS; i++) sram_expected[bank].push_back('{serial, 1'b0, sram, base + i});
    for (int i = 0; i < SRAM_WORDS; i++) sram_expected[bank].push_back('{serial, 1'b1, sram, base + i});
    sram_due[serial] += word[40] ? SRAM_WORDS : 2 * SRAM_WORDS;
  end
  sram_ctus.push_back(serial);
endfunction

function automatic void match_access(sram_access_t access);
  sram_expect_t due;
  string kind = access.write === 1'b1 ? "write" : "read";
  if (access.select !== 1'b1 || $isunknown({access.write, access.address})) begin
    fail($sformatf("line-buffer rule: %s SRAM %0d with select %b, write %b, address %h", bank_name(access.bank),
                   access.sram, access.select, access.write, access.address));
    return;
  end
  if (sram_expected[access.bank].size() == 0) begin
    fail($sformatf("line-buffer rule: %s SRAM %0d %s of word %0d, where no CTU has an access due%s",
                   bank_name(access.bank), access.sram, kind, access.address,
                   sram_word_taken ? "" : " and no word was taken since the reset"));
    return;
  end
  due = sram_expected[access.bank][0];
  if (due.write != access.write || due.sram != access.sram || due.address != int'(access.address)) begin
    fail($sformatf("line-buffer rule: %s SRAM %0d %s of word %0d, where the next access due is a %s of SRAM %0d word %0d",
                   bank_name(access.bank), access.sram, kind, access.address, due.write ? "write" : "read", due.sram,
                   due.address));
    return;
  end
  void'(sram_expected[access.bank].pop_front());
  sram_made[due.serial]++;
  if (access.write) sram_writes++;
  else sram_reads++;
endfunction

function automatic int reads_left(int serial);
  int left = 0;
  for (int bank = 0; bank < 2; bank++)
    for (int i = 0; i < sram_expected[bank].size(); i++)
      if (sram_expected[bank][i].serial == serial && !sram_expected[bank][i].write) left++;
  return left;
endfunction

function automatic void check_ctu_accesses(int serial, string name);
  sram_ctus_checked++;
  if (sram_made[serial] != sram_due[serial])
    fail($sformatf("line-buffer rule: %s made %0d of its %0d SRAM accesses", name, sram_made[serial],
                   sram_due[serial]));
  sram_made.delete(serial);
  sram_due.delete(serial);
endfunction

function automatic void flush_sram_rule();
  for (int bank = 0; bank < 2; bank++) sram_expected[bank].delete();
  sram_ctus.delete();
  sram_made.delete();
  sram_due.delete();
  sram_check_cycle.delete();
  sram_check_serial.delete();
  sram_check_name.delete();
  sram_word_taken = 1'b0;
endfunction

// Called at each falling clk edge where the probes are bound, before the
// handshakes of the rising edge before it are recorded, with the samples of
// that rising edge.
function automatic void rules_step(bit fire_in, bit fire_par);
  position_t head;
  bit reset_effect;
  string name;

  if (!rules_on || first_reset) begin
    sram_accesses.delete();
    return;
  end
  rules_started = 1'b1;
  head = fire_in ? beat_fifo[0].position : '{default: 0};
  reset_effect = !core_in_reset && rst_n === 1'b0 && core_low_edges == RESET_EFFECT_EDGE;

  // gates
  if (gate_skip > 0) gate_skip--;
  else for (int lane = 0; lane < 6; lane++) gate_seen[lane] |= gate_enable[lane];
  if ((fire_in && head.r == 1 && head.c == 0) || reset_effect) close_gate_interval();

  // line buffer
  while (sram_accesses.size() > 0) match_access(sram_accesses.pop_front());
  if (sram_flush_cycle == cycle) flush_sram_rule();
  if (reset_effect) sram_flush_cycle = cycle + 1;
  while (sram_check_cycle.size() > 0 && sram_check_cycle[0] <= cycle) begin
    void'(sram_check_cycle.pop_front());
    check_ctu_accesses(sram_check_serial.pop_front(), sram_check_name.pop_front());
  end
  if (fire_par) expect_fill(par_data);
  if (fire_in && sram_ctus.size() > 0) begin
    name = $sformatf("picture %0d CTU (%0d, %0d)", head.picture, head.ctu_row, head.ctu_col);
    if (head.r == 1 && head.c == 62 && reads_left(sram_ctus[0]) > 0)
      fail($sformatf("line-buffer rule: %s took beat (1, 62) with %0d of its reads not made", name,
                     reads_left(sram_ctus[0])));
    if (head.r == head.h - 1 && head.c == 63) begin
      sram_check_cycle.push_back(cycle + WRITE_SETTLE);
      sram_check_serial.push_back(sram_ctus.pop_front());
      sram_check_name.push_back(name);
    end
  end
endfunction

function automatic void rules_begin();
  rules_on = probes_bound;
  if (!rules_on && $test$plusargs("bench_rules"))
    fail("gate and line-buffer rules requested, but no probes are bound in this build");
endfunction

function automatic void rules_finish();
  if (!rules_on) begin
    $display("gate and line-buffer rules not checked: no probes in this build");
    return;
  end
  if (!rules_started) begin
    fail("gate and line-buffer rules never started");
    return;
  end
  close_gate_interval();
  resolve_and_deliver();
  while (sram_check_cycle.size() > 0) begin
    void'(sram_check_cycle.pop_front());
    check_ctu_accesses(sram_check_serial.pop_front(), sram_check_name.pop_front());
  end
  $display("gate rule: %0d intervals checked in 6 lanes, %0d of them after a reset", gate_intervals,
           gate_empty_intervals);
  $display("gate rule contexts by component: bilateral off %0d, at strength 0 %0d, SAO off %0d, of type off %0d, CC-SAO off %0d",
           bif_disabled, bif_strength_zero, sao_disabled, sao_type_off, ccsao_disabled);
  $display("line-buffer rule: %0d reads and %0d writes matched, %0d CTUs counted", sram_reads, sram_writes,
           sram_ctus_checked);
endfunction

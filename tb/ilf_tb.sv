module ilf_tb;

  import ilf_model_pkg::*;
  import ilf_tb_pkg::*;

  localparam int RING_LATENCY = 8;
  localparam int BUSY_SPACING = 10;
  localparam int SYNC_EDGES = 3;
  localparam int RESET_EFFECT_EDGE = 3;
  localparam int CORE_RESET_CYCLES = 75;
  localparam int RING_RESET_CYCLES = 5;
  localparam int FAILURE_LIMIT = 20;
  localparam int DRAIN_LIMIT = 40000;
  localparam int LAST_ROW_SPACING = 3;
  localparam int LATENCY_LIMIT = 10;
  localparam int WINDOW_LIMIT = 12;
  localparam int STALL_RECENT = 20;
  localparam realtime EVENT_DELAY = 0.001;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [59:0] in_data = '0;
  logic par_valid = 1'b0;
  logic par_ready;
  logic [63:0] par_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [59:0] out_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ilf dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .par_valid(par_valid),
    .par_ready(par_ready),
    .par_data(par_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  int seed = 0;
  real period_ns = 0.0;
  int failures = 0;
  ilf_model model;

  function automatic void fail(string text);
    failures++;
    if (failures <= FAILURE_LIMIT) $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // random streams
  localparam int STREAM_TEST = 0;
  localparam int STREAM_IN = 1;
  localparam int STREAM_PAR = 2;
  localparam int STREAM_OUT = 3;
  localparam int STREAM_RING = 4;

  logic [63:0] random_state[5] = '{default: 0};

  function automatic logic [31:0] next_random(int stream);
    logic [63:0] value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    random_state[stream] = value;
    return value[63:32];
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(next_random(stream) % 32'(limit));
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + random_below(stream, high - low + 1);
  endfunction

  // clocks
  realtime clk_high = 0.0;
  realtime clk_low = 0.0;
  realtime ring_phase = 0.0;
  realtime ring_high_ns = 5.0;
  realtime ring_low_ns = 5.0;
  realtime ring_period_ns = 10.0;

  initial begin
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6667;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // The core_reset run sets ring_clk to exactly 15 clk periods, so that the
  // two clocks keep one phase and its reset points compare cycle for cycle.
  initial begin
    int ring_seed;
    string name;
    real clock_ns;
    longint ring_ps;
    if (!$value$plusargs("seed=%d", ring_seed)) ring_seed = 1;
    if ($value$plusargs("test=%s", name) && name == "core_reset") begin
      if (!$value$plusargs("period_ns=%f", clock_ns)) clock_ns = 0.6667;
      ring_ps = 15 * longint'(clock_ns * 1000.0 + 0.5);
      ring_high_ns = real'(ring_ps / 2) / 1000.0;
      ring_low_ns = real'(ring_ps - ring_ps / 2) / 1000.0;
      ring_period_ns = ring_high_ns + ring_low_ns;
    end
    ring_phase = real'(1 + hash4(ring_seed, 11, 0, 0) % 9000) / 1000.0;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(ring_high_ns) ring_clk = 1'b0;
      #(ring_low_ns);
    end
  end

  // edge counts
  longint cycle = 0;
  realtime clk_rise_time = 0.0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  longint ring_edge = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;

  always @(posedge clk) begin
    cycle++;
    clk_rise_time = $realtime;
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_rst_n === 1'b0) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
  end

  // core-side records
  typedef enum int {
    EVENT_PARAMETER,
    EVENT_BEAT,
    EVENT_OUTPUT,
    EVENT_RESET_ON,
    EVENT_RESET_OFF,
    EVENT_GATES
  } event_kind_t;

  typedef struct {
    int picture;
    int ctu_row;
    int ctu_col;
    int h;
    int r;
    int c;
  } position_t;

  typedef struct {
    event_kind_t kind;
    realtime time_ns;
    longint cycle;
    logic [63:0] data;
    position_t position;
    longint stalls;
    bit after_stall;
  } core_event_t;

  typedef struct {
    logic [59:0] data;
    position_t position;
  } beat_entry_t;

  beat_entry_t beat_fifo[$];
  logic [63:0] parameter_fifo[$];
  beat_entry_t dropped_beats[$];
  logic [63:0] dropped_words[$];
  core_event_t core_events[$];

  // stream control
  longint par_release_cycle = 0;
  bit in_stalls = 0;
  bit par_stalls = 0;
  bit out_stalls = 0;
  bit junk_data = 0;
  bit stream_level[4] = '{default: 0};
  int stream_run[4] = '{default: 0};
  int word_limit = -1;
  int beat_limit = -1;
  bit rate_checks = 1'b1;

  // isolated output stalls
  bit out_pulses = 0;
  int pulse_left = 0;
  int pulse_quiet = 0;
  int pulse_column = -1;
  int pulse_ctus = 0;

  bit seen_in_ready = 0;
  bit seen_par_ready = 0;
  bit seen_out_valid = 0;
  logic [59:0] seen_out_data = '0;
  longint out_shown_cycle = 0;
  longint last_accept_cycle = -1000;
  longint stall_edges = 0;
  longint shown_stalls = 0;
  longint last_stall_edge = -1000;

  // core reset state
  realtime core_reset_fall = 0.0;
  bit core_in_reset = 1'b1;
  bit first_reset = 1'b1;
  int core_reset_length = 0;
  int core_resets_taken = 0;
  int core_resets_ended = 0;
  bit model_in_reset = 0;

  // scoreboard records
  longint beat_cycle[int];
  position_t beat_position[int];
  longint beat_stalls[int];
  bit beat_after_stall[int];
  int beats_pushed = 0;
  int index_base = 0;
  int beats_accepted = 0;
  int words_accepted = 0;
  int windows_pending = 0;
  int outputs_taken = 0;
  int outputs_checked = 0;
  int last_completing = -1;
  int completing_rank = 0;
  int latency_max = 0;
  int held_latency_max = 0;
  int stall_latency_max = 0;
  int held_beats = 0;
  int ctu_cycles_max = 0;
  longint last_first_beat_cycle = -1;
  position_t last_first_position = '{default: 0};

  // matching output beats by picture, CTU and group row
  int rows_checked[int];

  function automatic int checked_row_key(int picture, int ctu_row, int ctu_col, int row);
    return ((picture * 64 + ctu_row) * 64 + ctu_col) * 64 + row;
  endfunction

  // ring records
  typedef enum int {
    EXPECT_IDLE,
    EXPECT_DROP,
    EXPECT_DONTCARE,
    EXPECT_PASS,
    EXPECT_RESPONSE
  } expect_kind_t;

  typedef struct {
    expect_kind_t kind;
    logic [15:0] data;
    int request;
    int part;
  } ring_expect_t;

  typedef struct {
    bit valid;
    logic [15:0] data;
    int request;
    int part;
  } ring_flit_t;

  typedef struct {
    bit write;
    int addr;
    int data;
    int tag;
    bit allow_busy;
    longint header_edge;
    realtime t_header;
    realtime t_response;
    bit busy_expected;
    bit ignored;
    bit lost;
    bit responded;
    bit resolved;
    logic [1:0] status;
    logic [15:0] read_data;
  } request_t;

  ring_flit_t ring_tx[$];
  ring_expect_t ring_expect[longint];
  request_t requests[int];
  int request_count = 0;
  int outstanding[$];
  int lost_writes[$];
  int open_requests = 0;
  longint last_request_edge = -1000;
  bit ring_checks = 0;
  bit ring_in_reset = 1'b1;
  int ring_reset_length = 0;
  int ring_resets_ended = 0;

  `include "ilf_tb_rules.svh"

  // output order
  function automatic void window_of(position_t input_position, int rank, output int row, output int col);
    int h = input_position.h;
    int r = input_position.r;
    int c = input_position.c;
    int windows_row[6];
    int windows_col[6];
    int count = 0;
    if (r < h - 1) begin
      row = r - 2;
      col = c;
      return;
    end
    windows_row[count] = h - 3;
    windows_col[count++] = c;
    if (c >= 1) begin
      windows_row[count] = h - 2;
      windows_col[count++] = c - 1;
    end
    if (c >= 2) begin
      windows_row[count] = h - 1;
      windows_col[count++] = c - 2;
    end
    if (c == 63) begin
      windows_row[count] = h - 2;
      windows_col[count++] = 63;
      windows_row[count] = h - 1;
      windows_col[count++] = 62;
      windows_row[count] = h - 1;
      windows_col[count++] = 63;
    end
    row = rank < count ? windows_row[rank] : -1;
    col = rank < count ? windows_col[rank] : -1;
  endfunction

  function automatic void check_output(core_event_t item);
    logic [59:0] expected;
    int index;
    int rank;
    int row;
    int col;
    int latency;
    position_t source;

    outputs_taken++;
    if (model.expected.size() == 0) begin
      fail($sformatf("output beat %h taken with none expected", item.data[59:0]));
      return;
    end
    expected = model.expected.pop_front();
    index = index_base + int'(model.completing.pop_front());
    rank = index == last_completing ? completing_rank + 1 : 0;
    last_completing = index;
    completing_rank = rank;
    source = beat_position[index];
    window_of(source, rank, row, col);
    note_rounding_output(source.picture, row, col, item.data[59:0]);
    latency = int'(item.cycle - beat_cycle[index]);
    if (latency > latency_max) latency_max = latency;

    // out_ready high from the completing beat to the show
    if (item.stalls == beat_stalls[index]) begin
      held_beats++;
      if (latency > held_latency_max) held_latency_max = latency;
      if (beat_after_stall[index] && latency > stall_latency_max) stall_latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("output beat of group (%0d, %0d) %0d cycles after its window was complete", row, col,
                       latency));
    end

    if (item.data[59:0] !== expected)
      fail($sformatf("picture %0d CTU (%0d, %0d) h %0d group (%0d, %0d): expected %h, got %h",
                     source.picture, source.ctu_row, source.ctu_col, source.h, row, col, expected,
                     item.data[59:0]));
    else begin
      outputs_checked++;
      rows_checked[checked_row_key(source.picture, source.ctu_row, source.ctu_col, row)]++;
    end
    model.output_taken();
  endfunction

  function automatic void deliver(core_event_t item);
    case (item.kind)
      EVENT_PARAMETER: model.push_param(item.data);
      EVENT_BEAT: begin
        beat_cycle[beats_pushed] = item.cycle;
        beat_position[beats_pushed] = item.position;
        beat_stalls[beats_pushed] = item.stalls;
        beat_after_stall[beats_pushed] = item.after_stall;
        beats_pushed++;
        if (rules_on && item.position.r == 1 && item.position.c == 0) set_gate_rule(item.position);
        model.push_beat(item.data[59:0]);
      end
      EVENT_OUTPUT: check_output(item);
      EVENT_GATES: judge_gates(item.data);
      EVENT_RESET_ON: begin
        set_empty_rule();
        model.set_reset(1'b1);
        model_in_reset = 1'b1;
        lost_writes.delete();
        index_base = beats_pushed;
        last_completing = -1;
      end
      default: begin
        model.set_reset(1'b0);
        model_in_reset = 1'b0;
      end
    endcase
  endfunction

  // ring decisions
  function automatic logic [1:0] predicted_write(int id);
    int addr = requests[id].addr;
    int data = requests[id].data;
    if (model_in_reset) return STATUS_REFUSED;
    if (!ilf_model::write_mapped(addr)) return STATUS_UNMAPPED;
    if (model.picture_active()) return STATUS_REFUSED;
    if (addr == ADDR_CONTROL && data[0] && !model.tables_written()) return STATUS_REFUSED;
    return STATUS_DONE;
  endfunction

  function automatic bit request_fits(int id);
    int unsigned value;
    int status;
    if (requests[id].write) return predicted_write(id) == requests[id].status;
    status = model.ring_read(requests[id].addr, value);
    if (2'(status) != requests[id].status) return 0;
    if (status == 0) return requests[id].read_data == 16'(value);
    return requests[id].read_data == 16'h0000;
  endfunction

  function automatic void apply_request(int id);
    int status;
    requests[id].resolved = 1'b1;
    if (!requests[id].write) return;
    status = model.ring_write(requests[id].addr, requests[id].data);
    if (status == 0)
      foreach (lost_writes[i])
        if (requests[lost_writes[i]].addr == requests[id].addr) lost_writes.delete(i);
  endfunction

  // A write lost in a ring reset may or may not have reached the core. A
  // later read that disagrees with the model settles it.
  function automatic bit reconcile_read(int id);
    for (int i = lost_writes.size() - 1; i >= 0; i--) begin
      int lost = lost_writes[i];
      if (requests[lost].addr == requests[id].addr
          || (requests[id].addr == ADDR_STATUS && requests[lost].addr == ADDR_CONTROL)) begin
        model.apply_write(requests[lost].addr, requests[lost].data);
        lost_writes.delete(i);
        if (request_fits(id)) begin
          requests[id].resolved = 1'b1;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void place_request(int id);
    int unsigned value;
    int status;
    forever begin
      if (request_fits(id)) begin
        apply_request(id);
        return;
      end
      if (core_events.size() > 0 && core_events[0].time_ns <= requests[id].t_response) deliver(core_events.pop_front());
      else break;
    end
    if (!requests[id].write && reconcile_read(id)) return;
    if (requests[id].write)
      fail($sformatf("write %04h <= %04h answered %0d, expected %0d", requests[id].addr, requests[id].data,
                     requests[id].status, predicted_write(id)));
    else begin
      status = model.ring_read(requests[id].addr, value);
      fail($sformatf("read %04h answered %0d with %04h, expected %0d with %04h", requests[id].addr,
                     requests[id].status, requests[id].read_data, status, value));
    end
    requests[id].resolved = 1'b1;
  endfunction

  // The core decides a ring request in some cycle between its header and its
  // response, so core events wait while a request is open. Its answer then
  // places the decision among them.
  function automatic void resolve_and_deliver();
    int id;
    forever begin
      while (core_events.size() > 0
             && (outstanding.size() == 0 || core_events[0].time_ns < requests[outstanding[0]].t_header))
        deliver(core_events.pop_front());
      if (outstanding.size() == 0) return;
      id = outstanding[0];
      if (requests[id].lost) begin
        if (requests[id].write) lost_writes.push_back(id);
        requests[id].resolved = 1'b1;
        void'(outstanding.pop_front());
        continue;
      end
      if (!requests[id].responded) return;
      place_request(id);
      void'(outstanding.pop_front());
    end
  endfunction

  // stall patterns with single-cycle pulses and long low stretches
  function automatic bit stream_on(int stream);
    int pick;
    if (stream_run[stream] == 0) begin
      pick = random_below(stream, 100);
      stream_level[stream] = !stream_level[stream];
      if (stream_level[stream])
        stream_run[stream] = pick < 30 ? 1 : pick < 80 ? random_range(stream, 2, 8) : random_range(stream, 20, 200);
      else
        stream_run[stream] = pick < 40 ? 1 : pick < 85 ? random_range(stream, 2, 6)
                           : pick < 97 ? random_range(stream, 10, 60) : random_range(stream, 100, 400);
    end
    stream_run[stream]--;
    return stream_level[stream];
  endfunction

  function automatic bit start_pulse();
    pulse_left = random_range(STREAM_OUT, 1, 20) - 1;
    pulse_quiet = random_range(STREAM_OUT, 40, 600);
    return 1'b0;
  endfunction

  // Stalls of 1 to 20 cycles come at random points and at one column of each
  // last group row, which is column 63 in every other CTU.
  function automatic bit pulse_on();
    position_t head;
    if (pulse_left > 0) begin
      pulse_left--;
      return 1'b0;
    end
    if (pulse_quiet > 0) pulse_quiet--;
    if (beat_fifo.size() > 0) begin
      head = beat_fifo[0].position;
      if (head.r < head.h - 1 && pulse_column < 0) begin
        pulse_column = pulse_ctus % 2 == 0 ? 63 : random_range(STREAM_OUT, 1, 62);
        pulse_ctus++;
      end
      if (head.r == head.h - 1 && head.c == pulse_column) begin
        pulse_column = -1;
        return start_pulse();
      end
    end
    if (pulse_quiet == 0 && random_below(STREAM_OUT, 200) == 0) return start_pulse();
    return 1'b1;
  endfunction

  function automatic int windows_completed(position_t position);
    if (position.r < 2) return 0;
    if (position.r < position.h - 1) return 1;
    return 1 + int'(position.c >= 1) + int'(position.c >= 2) + (position.c == 63 ? 3 : 0);
  endfunction

  function automatic void note_first_beat(position_t position);
    if (position.r != 0 || position.c != 0) return;
    if (last_first_beat_cycle >= 0 && last_first_position.picture == position.picture
        && last_first_position.h == 64 && position.h == 64)
      if (int'(cycle - last_first_beat_cycle) > ctu_cycles_max) ctu_cycles_max = int'(cycle - last_first_beat_cycle);
    last_first_beat_cycle = cycle;
    last_first_position = position;
  endfunction

  function automatic bit reset_output_check();
    if (rst_n === 1'b0) return core_low_edges >= (first_reset ? RESET_EFFECT_EDGE + 3 : RESET_EFFECT_EDGE);
    return core_in_reset && core_high_edges < SYNC_EDGES;
  endfunction

  // Handshakes are judged and inputs driven on the falling edge, half a cycle
  // away from every register, so the bench needs no delays of its own.
  function automatic void core_step();
    bit fire_in = in_valid && seen_in_ready;
    bit fire_par = par_valid && seen_par_ready;
    bit fire_out = seen_out_valid && out_ready;
    bit was_valid = seen_out_valid;
    bit in_on;
    bit par_on;
    bit out_on;
    beat_entry_t beat;
    longint stalls_before = stall_edges;

    if (out_ready !== 1'b1) begin
      stall_edges++;
      last_stall_edge = cycle;
    end

    if (probes_bound) rules_step(fire_in, fire_par);

    // full input rate outside the last group row
    if (rate_checks && !in_stalls && !out_stalls && !out_pulses && in_valid && beat_fifo.size() > 0) begin
      beat = beat_fifo[0];
      if (!fire_in && !core_in_reset && (beat.position.r != 0 || beat.position.c != 0)
          && beat.position.r < beat.position.h - 1)
        fail($sformatf("beat of group (%0d, %0d) refused outside the last group row", beat.position.r,
                       beat.position.c));
      if (fire_in && beat.position.r == beat.position.h - 1 && beat.position.c != 0
          && cycle - last_accept_cycle < LAST_ROW_SPACING)
        fail($sformatf("beat of group (%0d, %0d) taken %0d cycles after the one before it", beat.position.r,
                       beat.position.c, cycle - last_accept_cycle));
    end

    // windows accepted and not yet transferred
    if (fire_in) begin
      beat = beat_fifo.pop_front();
      windows_pending += windows_completed(beat.position);
      if (windows_pending > WINDOW_LIMIT)
        fail($sformatf("beat of group (%0d, %0d) taken with %0d windows not yet transferred", beat.position.r,
                       beat.position.c, windows_pending));
      core_events.push_back('{EVENT_BEAT, clk_rise_time, cycle, 64'(in_data), beat.position, stalls_before,
                              cycle - last_stall_edge <= STALL_RECENT});
      note_first_beat(beat.position);
      last_accept_cycle = cycle;
      beats_accepted++;
    end
    if (fire_par) begin
      void'(parameter_fifo.pop_front());
      core_events.push_back('{EVENT_PARAMETER, clk_rise_time, cycle, par_data, '{default: 0}, 0, 0});
      words_accepted++;
    end
    if (fire_out && !first_reset) begin
      core_events.push_back('{EVENT_OUTPUT, clk_rise_time, out_shown_cycle, 64'(seen_out_data), '{default: 0},
                              shown_stalls, 0});
      windows_pending--;
    end else if (seen_out_valid && rst_n === 1'b1 && !core_in_reset)
      if (out_valid !== 1'b1 || out_data !== seen_out_data)
        fail($sformatf("out_valid or out_data changed before the beat %h was taken", seen_out_data));

    // core reset edges
    if (!core_in_reset && rst_n === 1'b0 && core_low_edges == RESET_EFFECT_EDGE) begin
      core_in_reset = 1'b1;
      core_events.push_back('{EVENT_RESET_ON, clk_rise_time + EVENT_DELAY, cycle, '0, '{default: 0}, 0, 0});
      dropped_beats = beat_fifo;
      dropped_words = parameter_fifo;
      beat_fifo.delete();
      parameter_fifo.delete();
      windows_pending = 0;
      core_resets_taken++;
    end else if (core_in_reset && rst_n === 1'b1 && core_high_edges == SYNC_EDGES) begin
      core_in_reset = 1'b0;
      first_reset = 1'b0;
      core_events.push_back('{EVENT_RESET_OFF, clk_rise_time + EVENT_DELAY, cycle, '0, '{default: 0}, 0, 0});
      core_resets_ended++;
    end
    if (rst_n === 1'b0 && core_reset_length > 0 && core_low_edges >= core_reset_length) begin
      rst_n = 1'b1;
      core_reset_length = 0;
    end

    // outputs after the last edge
    seen_in_ready = in_ready === 1'b1;
    seen_par_ready = par_ready === 1'b1;
    seen_out_valid = out_valid === 1'b1;
    seen_out_data = out_data;
    if (seen_out_valid && (!was_valid || fire_out)) begin
      out_shown_cycle = cycle;
      shown_stalls = stall_edges;
    end
    if (reset_output_check() && (in_ready !== 1'b0 || par_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b, par_ready %b, out_valid %b during core reset", in_ready, par_ready, out_valid));
    if (!first_reset && !core_in_reset) begin
      if ($isunknown({in_ready, par_ready, out_valid}))
        fail($sformatf("unknown stream control: in_ready %b, par_ready %b, out_valid %b", in_ready, par_ready,
                       out_valid));
      if (out_valid === 1'b1 && $isunknown(out_data)) fail($sformatf("unknown out_data %h", out_data));
    end

    resolve_and_deliver();

    // next drive
    in_on = in_stalls ? stream_on(STREAM_IN) : 1'b1;
    par_on = par_stalls ? stream_on(STREAM_PAR) : 1'b1;
    out_on = out_stalls ? stream_on(STREAM_OUT) : out_pulses ? pulse_on() : late_stall_on();
    in_valid = 1'b0;
    if (in_on && beat_fifo.size() > 0 && (beat_limit < 0 || beats_accepted < beat_limit)) begin
      in_valid = 1'b1;
      in_data = beat_fifo[0].data;
    end else if (junk_data) begin
      in_data = {next_random(STREAM_IN), next_random(STREAM_IN)};
    end
    par_valid = 1'b0;
    if (par_on && parameter_fifo.size() > 0 && (!parameter_fifo[0][42] || cycle >= par_release_cycle)
        && (word_limit < 0 || words_accepted < word_limit)) begin
      par_valid = 1'b1;
      par_data = parameter_fifo[0];
    end else if (junk_data) begin
      par_data = {next_random(STREAM_PAR), next_random(STREAM_PAR)};
    end
    out_ready = out_on;
  endfunction

  always @(negedge clk) core_step();

  // ring node checks and drive
  function automatic void check_response(int id, int part);
    logic [15:0] flit = ring_out_data;
    if (requests[id].lost) return;
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("flit %0d of the response to request %0d (%04h) missing", part, id, requests[id].addr));
      return;
    end
    case (part)
      0: begin
        if (flit[15:14] != FLIT_RESPONSE || flit[13:10] != 4'(RING_NODE) || flit[7:0] != 8'(requests[id].tag))
          fail($sformatf("response header %04h to request %0d with tag %02h", flit, id, requests[id].tag));
        requests[id].status = flit[9:8];
        if (requests[id].busy_expected != (flit[9:8] == STATUS_BUSY))
          fail($sformatf("request %0d to %04h answered with status %0d, busy %sexpected", id, requests[id].addr,
                         flit[9:8], requests[id].busy_expected ? "" : "not "));
      end
      1: begin
        if (flit != 16'(requests[id].addr))
          fail($sformatf("response address %04h, expected %04h", flit, requests[id].addr));
      end
      default: begin
        requests[id].read_data = flit;
        requests[id].t_response = $realtime;
        requests[id].responded = 1'b1;
        open_requests--;
        if (requests[id].write && flit != 16'(requests[id].data))
          fail($sformatf("write response data %04h, expected %04h", flit, requests[id].data));
        if (requests[id].status == STATUS_BUSY) begin
          requests[id].resolved = 1'b1;
          if (!requests[id].write && flit != 16'h0000) fail($sformatf("busy read answered with data %04h", flit));
        end
      end
    endcase
  endfunction

  function automatic void ring_step();
    longint leaving = ring_edge + 1;
    longint arriving = ring_edge + 1;
    ring_expect_t due;
    ring_flit_t flit;
    bit ignored;
    int id;

    // ring reset empties the node
    if (ring_rst_n === 1'b0 && ring_low_edges == 1 && ring_checks) begin
      for (longint x = leaving; x <= leaving + RESET_EFFECT_EDGE - 2; x++) ring_expect[x] = '{EXPECT_DONTCARE, '0, -1, 0};
      for (longint x = leaving + RESET_EFFECT_EDGE - 1; x <= leaving + RING_LATENCY + 1; x++)
        ring_expect[x] = '{EXPECT_DROP, '0, -1, 0};
      foreach (outstanding[i]) begin
        id = outstanding[i];
        if (!requests[id].responded && requests[id].header_edge + RING_LATENCY + 2 >= leaving) begin
          requests[id].lost = 1'b1;
          open_requests--;
        end
      end
      foreach (requests[i])
        if (requests[i].busy_expected && !requests[i].responded && !requests[i].lost
            && requests[i].header_edge + RING_LATENCY + 2 >= leaving) begin
          requests[i].lost = 1'b1;
          requests[i].resolved = 1'b1;
          open_requests--;
        end
      last_request_edge = -1000;
    end
    if (!ring_in_reset && ring_rst_n === 1'b0 && ring_low_edges == RESET_EFFECT_EDGE) ring_in_reset = 1'b1;
    if (ring_in_reset && ring_rst_n === 1'b1 && ring_high_edges == SYNC_EDGES) begin
      ring_in_reset = 1'b0;
      ring_checks = 1'b1;
      ring_resets_ended++;
    end
    if (ring_rst_n === 1'b0 && ring_reset_length > 0 && ring_low_edges >= ring_reset_length) begin
      ring_rst_n = 1'b1;
      ring_reset_length = 0;
    end

    // flit leaving now
    if (ring_checks) begin
      due = ring_expect.exists(leaving) ? ring_expect[leaving] : '{EXPECT_IDLE, '0, -1, 0};
      if (ring_expect.exists(leaving)) ring_expect.delete(leaving);
      case (due.kind)
        EXPECT_DONTCARE: ;
        EXPECT_IDLE, EXPECT_DROP: begin
          if (ring_out_valid !== 1'b0)
            fail($sformatf("ring_out_valid %b with flit %04h where none is due%s", ring_out_valid, ring_out_data,
                           due.kind == EXPECT_DROP ? " (ring reset)" : ""));
        end
        EXPECT_PASS: begin
          if (ring_out_valid !== 1'b1 || ring_out_data !== due.data)
            fail($sformatf("passing flit %04h left as %b %04h", due.data, ring_out_valid, ring_out_data));
        end
        default: check_response(due.request, due.part);
      endcase
    end

    // next flit
    ignored = ring_rst_n === 1'b0 || ring_in_reset;
    ring_in_valid = 1'b0;
    due = '{EXPECT_IDLE, '0, -1, 0};
    if (ring_tx.size() > 0) begin
      flit = ring_tx[0];
      id = flit.request;
      if (!(id >= 0 && flit.part == 0 && !ignored && !requests[id].allow_busy
            && arriving - last_request_edge < BUSY_SPACING)) begin
        void'(ring_tx.pop_front());
        ring_in_valid = flit.valid;
        ring_in_data = flit.data;
        if (id >= 0) begin
          if (flit.part == 0) begin
            requests[id].header_edge = arriving;
            requests[id].t_header = $realtime + ring_low_ns;
            requests[id].ignored = ignored;
            if (ignored) begin
              requests[id].resolved = 1'b1;
              open_requests--;
            end else begin
              requests[id].busy_expected = arriving - last_request_edge < BUSY_SPACING;
              if (!requests[id].busy_expected) begin
                last_request_edge = arriving;
                outstanding.push_back(id);
              end
            end
          end
          due = requests[id].ignored ? '{EXPECT_DROP, '0, -1, 0} : '{EXPECT_RESPONSE, '0, id, flit.part};
        end else if (flit.valid) begin
          due = ignored ? '{EXPECT_DROP, '0, -1, 0} : '{EXPECT_PASS, flit.data, -1, 0};
        end
      end
    end
    if (!ring_expect.exists(arriving + RING_LATENCY)) ring_expect[arriving + RING_LATENCY] = due;
    if (!ring_in_valid && !junk_data) ring_in_data = '0;
    if (!ring_in_valid && junk_data) ring_in_data = 16'(next_random(STREAM_RING));
  endfunction

  always @(negedge ring_clk) ring_step();

  // ring requests
  function automatic int ring_send(bit write, int addr, int data, bit allow_busy = 1'b0);
    int id = request_count++;
    request_t request;
    request = '{default: 0};
    request.write = write;
    request.addr = addr & 'hFFFF;
    request.data = data & 'hFFFF;
    request.tag = id & 255;
    request.allow_busy = allow_busy;
    request.header_edge = -1;
    requests[id] = request;
    open_requests++;
    ring_tx.push_back('{1'b1, request_header(write ? FLIT_WRITE : FLIT_READ, RING_NODE, id), id, 0});
    ring_tx.push_back('{1'b1, 16'(addr), id, 1});
    ring_tx.push_back('{1'b1, write ? 16'(data) : 16'(next_random(STREAM_RING)), id, 2});
    return id;
  endfunction

  function automatic void ring_pass(logic [15:0] flit);
    ring_tx.push_back('{1'b1, flit, -1, 0});
  endfunction

  function automatic void ring_gap(int cycles);
    repeat (cycles) ring_tx.push_back('{1'b0, '0, -1, 0});
  endfunction

  task automatic wait_ring_idle();
    while (ring_tx.size() > 0 || open_requests > 0 || outstanding.size() > 0) @(negedge clk);
  endtask

  task automatic wait_request(int id);
    while (!requests[id].resolved) @(negedge clk);
  endtask

  task automatic write_register(int addr, int data, output logic [1:0] status);
    int id = ring_send(1'b1, addr, data);
    wait_request(id);
    status = requests[id].status;
  endtask

  task automatic read_register(int addr, output logic [1:0] status, output logic [15:0] value);
    int id = ring_send(1'b0, addr, 0);
    wait_request(id);
    status = requests[id].status;
    value = requests[id].read_data;
  endtask

  task automatic expect_write(int addr, int data, logic [1:0] expected);
    logic [1:0] status;
    write_register(addr, data, status);
    if (status != expected)
      fail($sformatf("write %04h <= %04h answered %0d, expected %0d", addr, data, status, expected));
  endtask

  task automatic expect_read(int addr, logic [1:0] expected_status, int expected_value = -1);
    logic [1:0] status;
    logic [15:0] value;
    read_register(addr, status, value);
    if (status != expected_status)
      fail($sformatf("read %04h answered %0d, expected %0d", addr, status, expected_status));
    else if (expected_value >= 0 && value != 16'(expected_value))
      fail($sformatf("read %04h gave %04h, expected %04h", addr, value, expected_value));
  endtask

  task automatic wait_beats(int count);
    int target = beats_accepted + count;
    while (beats_accepted < target && beat_fifo.size() > 0) @(negedge clk);
  endtask

  task automatic wait_after_header(int id, int cycles);
    while (requests[id].header_edge < 0) @(negedge clk);
    while ($realtime < requests[id].t_header + real'(cycles) * period_ns) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // configuration
  typedef struct {
    int strength;
    int sao[3][4][3];
    int classifier[3];
    int classes[3];
    logic [31:0] entry[3][256];
  } config_t;

  function automatic int random_classifier(int component, int bits, output int classes);
    int band_bits[3] = '{0, 0, 0};
    int left;
    int field;
    int value;
    bit edge_enable = bits >= 2;
    left = edge_enable ? bits - 2 : bits;
    for (int i = 0; i < 3 && left > 0; i++) begin
      field = (component + i) % 3;
      band_bits[field] = left > 3 ? 3 : left;
      left -= band_bits[field];
    end
    value = band_bits[0] | band_bits[1] << 2 | band_bits[2] << 4;
    value |= int'(edge_enable) << 6;
    value |= random_below(STREAM_TEST, 4) << 7;
    value |= (random_below(STREAM_TEST, 4) == 0 ? random_range(STREAM_TEST, 8, 15) : random_below(STREAM_TEST, 8)) << 9;
    classes = bits >= 8 ? 256 : 1 << bits;
    return value;
  endfunction

  function automatic int random_offset6();
    return random_below(STREAM_TEST, 4) == 0 ? random_range(STREAM_TEST, -32, 31) : random_range(STREAM_TEST, -8, 8);
  endfunction

  function automatic int random_offset8();
    return random_below(STREAM_TEST, 5) == 0 ? random_range(STREAM_TEST, -128, 127) : random_range(STREAM_TEST, -12, 12);
  endfunction

  // band or edge set, off for off_chance percent of the sets
  function automatic void random_sao(ref config_t settings, input int component, input int set, input int off_chance,
                                     input int edge_class = -1);
    int kind = random_below(STREAM_TEST, 100) < off_chance ? 3 * random_below(STREAM_TEST, 2)
             : 1 + random_below(STREAM_TEST, 2);
    int direction = edge_class >= 0 ? edge_class : random_below(STREAM_TEST, 4);
    if (edge_class >= 0) kind = 2;
    settings.sao[component][set][0] = kind | direction << 2 | random_below(STREAM_TEST, 32) << 4;
    settings.sao[component][set][1] = (random_offset6() & 63) | (random_offset6() & 63) << 8;
    settings.sao[component][set][2] = (random_offset6() & 63) | (random_offset6() & 63) << 8;
  endfunction

  function automatic config_t random_config(int luma_bits, int chroma_bits, int sets, int off_chance = 0,
                                            int luma_edge_class = -1);
    config_t settings;
    settings = '{default: 0};
    settings.strength = random_range(STREAM_TEST, 6, 15) | random_range(STREAM_TEST, 6, 15) << 4
                    | random_range(STREAM_TEST, 6, 15) << 8;
    for (int m = 0; m < 3; m++) begin
      settings.classifier[m] = random_classifier(m, m == 0 ? luma_bits : chroma_bits, settings.classes[m]);
      for (int s = 0; s < sets; s++) random_sao(settings, m, s, off_chance, m == 0 ? luma_edge_class : -1);
      for (int i = 0; i < settings.classes[m]; i++)
        settings.entry[m][i] = {8'(random_offset8()), 8'(random_offset8()), 8'(random_offset8()), 8'(random_offset8())};
    end
    return settings;
  endfunction

  function automatic void send_table_entry(int component, int index, logic [31:0] value);
    void'(ring_send(1'b1, table_address(component, index, 0), int'(value[15:0])));
    void'(ring_send(1'b1, table_address(component, index, 1), int'(value[31:16])));
  endfunction

  task automatic write_config(config_t settings, int sets, bit tables = 1'b1);
    void'(ring_send(1'b1, ADDR_STRENGTH, settings.strength));
    for (int m = 0; m < 3; m++) begin
      void'(ring_send(1'b1, classifier_address(m), settings.classifier[m]));
      for (int s = 0; s < sets; s++)
        for (int w = 0; w < 3; w++) void'(ring_send(1'b1, sao_address(m, s, w), settings.sao[m][s][w]));
    end
    if (tables)
      for (int m = 0; m < 3; m++)
        for (int i = 0; i < settings.classes[m]; i++) send_table_entry(m, i, settings.entry[m][i]);
    wait_ring_idle();
  endtask

  // Table writes go out as packets on consecutive ring cycles. Each one
  // answered busy is sent again, and the model places only those done.
  task automatic write_tables_back_to_back(config_t settings);
    int address[$];
    int value[$];
    int ids[$];
    int sent = 0;
    int rounds = 0;
    for (int m = 0; m < 3; m++)
      for (int i = 0; i < settings.classes[m]; i++) begin
        address.push_back(table_address(m, i, 0));
        value.push_back(int'(settings.entry[m][i][15:0]));
        address.push_back(table_address(m, i, 1));
        value.push_back(int'(settings.entry[m][i][31:16]));
      end
    while (address.size() > 0) begin
      ids.delete();
      foreach (address[k]) ids.push_back(ring_send(1'b1, address[k], value[k], 1'b1));
      sent += ids.size();
      rounds++;
      address.delete();
      value.delete();
      foreach (ids[k]) begin
        wait_request(ids[k]);
        if (!requests[ids[k]].responded) begin
          fail($sformatf("table write %04h sent back to back got no response", requests[ids[k]].addr));
        end else if (requests[ids[k]].status == STATUS_BUSY) begin
          address.push_back(requests[ids[k]].addr);
          value.push_back(requests[ids[k]].data);
        end else if (requests[ids[k]].status != STATUS_DONE) begin
          fail($sformatf("table write %04h sent back to back answered %0d", requests[ids[k]].addr,
                         requests[ids[k]].status));
        end
      end
    end
    $display("table writes sent back to back: %0d requests in %0d rounds", sent, rounds);
  endtask

  // values come from the model
  task automatic read_all_registers();
    void'(ring_send(1'b0, ADDR_STATUS, 0));
    void'(ring_send(1'b0, ADDR_STRENGTH, 0));
    for (int m = 0; m < 3; m++) begin
      void'(ring_send(1'b0, classifier_address(m), 0));
      for (int s = 0; s < 4; s++)
        for (int w = 0; w < 3; w++) void'(ring_send(1'b0, sao_address(m, s, w), 0));
    end
    wait_ring_idle();
  endtask

  task automatic commit(logic [1:0] expected = STATUS_DONE);
    expect_write(ADDR_CONTROL, 1, expected);
  endtask

  // traffic
  typedef enum int {
    ENABLE_ALL,
    ENABLE_SAO,
    ENABLE_RANDOM
  } enable_policy_t;

  int picture_count = 0;

  function automatic picture_t new_picture(int width_ctus, int height, style_t style = STYLE_NATURAL,
                                           bit contrast_rows = 1'b0, bit seams = 1'b0);
    picture_t picture;
    picture.width_ctus = width_ctus;
    picture.height = height;
    picture.seed = int'(next_random(STREAM_TEST));
    picture.style = style;
    picture.contrast_rows = contrast_rows;
    picture.seams = seams;
    picture.reserved_bits = random_below(STREAM_TEST, 2) == 1;
    return picture;
  endfunction

  function automatic void send_ctu(picture_t picture, int number, int row, int col, enable_policy_t policy,
                                   int sets = 4);
    ctu_choice_t choice;
    position_t position;
    choice.qp = random_below(STREAM_TEST, 64);
    case (policy)
      ENABLE_ALL: choice.enables = 9'h1FF;
      ENABLE_SAO: choice.enables = 9'h038;
      default: for (int i = 0; i < 9; i++) choice.enables[i] = random_below(STREAM_TEST, 4) != 0;
    endcase
    for (int m = 0; m < 3; m++) begin
      choice.sao_set[m] = random_below(STREAM_TEST, sets);
      choice.ccsao_set[m] = random_below(STREAM_TEST, 4);
    end
    parameter_fifo.push_back(parameter_word(picture, row, col, choice));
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

  function automatic void send_picture(picture_t picture, enable_policy_t policy, int sets = 4);
    int number = picture_count++;
    for (int row = 0; row < ctu_rows_of(picture); row++)
      for (int col = 0; col < picture.width_ctus; col++) send_ctu(picture, number, row, col, policy, sets);
  endfunction

  // picture cycles at full rate
  function automatic int nominal_cycles(picture_t picture);
    int total = 0;
    for (int row = 0; row < ctu_rows_of(picture); row++)
      total += picture.width_ctus * (64 * (ctu_height(picture, row) - 1) + 3 * 64 + 3);
    return total;
  endfunction

  task automatic wait_traffic_done(int limit = DRAIN_LIMIT);
    int waited = 0;
    int last_taken = -1;
    while (beat_fifo.size() > 0 || parameter_fifo.size() > 0 || core_events.size() > 0
           || model.expected.size() > 0 || model.picture_active()) begin
      @(negedge clk);
      if (outputs_taken != last_taken || beats_accepted == 0) begin
        last_taken = outputs_taken;
        waited = 0;
      end else if (++waited > limit) begin
        fail($sformatf("traffic stopped: %0d beats and %0d words not taken, %0d output beats missing",
                       beat_fifo.size(), parameter_fifo.size(), model.expected.size()));
        return;
      end
    end
  endtask

  // rising clk edges up to a time
  function automatic longint clk_edges_by(realtime at);
    return longint'($floor((at - clk_low) / (clk_low + clk_high))) + 1;
  endfunction

  // resets
  task automatic safe_instant();
    // falling clk edge at least 50 ps from a ring_clk edge
    realtime since;
    forever begin
      @(negedge clk);
      since = $realtime - ring_phase;
      since = since - ring_period_ns * real'(longint'(since / ring_period_ns - 0.5));
      if (since > 0.05 && since < ring_period_ns - 0.05) return;
    end
  endtask

  task automatic core_reset(int length = CORE_RESET_CYCLES);
    int ended = core_resets_ended;
    safe_instant();
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    core_reset_length = length;
    while (core_resets_ended == ended) @(negedge clk);
  endtask

  task automatic ring_reset(int length = RING_RESET_CYCLES);
    int ended = ring_resets_ended;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_length = length;
    while (ring_resets_ended == ended) @(negedge clk);
  endtask

  task automatic both_resets();
    int core_ended = core_resets_ended;
    int ring_ended = ring_resets_ended;
    safe_instant();
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    ring_rst_n = 1'b0;
    core_reset_length = CORE_RESET_CYCLES;
    ring_reset_length = RING_RESET_CYCLES;
    while (core_resets_ended == core_ended || ring_resets_ended == ring_ended) @(negedge clk);
  endtask

  // runs
  `include "ilf_tb_runs.svh"
  `include "ilf_tb_runs_classes.svh"
  `include "ilf_tb_runs_rounding.svh"

  longint watchdog_cycles = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int i = 0; i < 5; i++) random_state[i] = {hash4(seed, i, 1, 2), hash4(seed, i, 3, 4)} | 64'h1;
    model = new();
    model.set_reset(1'b1);
    model_in_reset = 1'b1;
    watchdog_cycles = 600000;

    // Power-on reset of both domains, at the minimum length in the both_resets
    // run. That run starts from the random register state of a gate-level run.
    core_reset_length = test_name == "both_resets" ? CORE_RESET_CYCLES : 2 * CORE_RESET_CYCLES;
    ring_reset_length = test_name == "both_resets" ? RING_RESET_CYCLES : 2 * RING_RESET_CYCLES;
    while (core_resets_ended == 0 || ring_resets_ended == 0) @(negedge clk);
    rules_begin();

    case (test_name)
      "workload": run_workload(ENABLE_ALL);
      "sao_only": run_workload(ENABLE_SAO);
      "idle": run_idle();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "configuration": run_configuration();
      "picture_edges": run_picture_edges();
      "column_59": run_column_59();
      "full_tables": run_full_tables();
      "classes_mixed": run_classes_mixed();
      "classes_picture_start": run_classes_picture_start();
      "classes_early_word": run_classes_early_word();
      "classes_core_reset": run_classes_core_reset();
      "classes_stalls": run_classes_stalls();
      "classes_rounding": run_classes_rounding();
      "classes": begin
        run_classes_picture_start();
        run_classes_early_word();
        run_classes_mixed();
        run_classes_stalls();
        run_classes_core_reset();
        run_classes_rounding();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    @(negedge clk);
    while (cycle < watchdog_cycles) @(negedge clk);
    fail($sformatf("watchdog after %0d cycles", cycle));
    $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  task automatic finish_run();
    wait_ring_idle();
    wait_cycles(8);
    resolve_and_deliver();
    if (model.expected.size() > 0) fail($sformatf("%0d output beats never came out", model.expected.size()));
    if (beat_fifo.size() > 0 || parameter_fifo.size() > 0)
      fail($sformatf("%0d beats and %0d parameter words never taken", beat_fifo.size(), parameter_fifo.size()));
    if (core_resets_taken == 0 && outputs_taken != beats_accepted)
      fail($sformatf("%0d beats in but %0d beats out", beats_accepted, outputs_taken));
    if (model.errors() > 0) begin
      model.print_messages();
      fail($sformatf("%0d reference model messages", model.errors()));
    end
    rules_finish();
    $display("%0d beats in, %0d beats out and checked, %0d ring requests, %0d cycles", beats_accepted,
             outputs_checked, request_count, cycle);
    if (failures > 0) $display("BENCH FAIL %0d failures", failures);
    else $display("BENCH PASS");
    $finish;
  endtask

endmodule

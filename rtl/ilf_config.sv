module ilf_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ring_rst_n_core,
  input  logic              scan_en,
  input  logic              request,
  input  logic              request_write,
  input  logic [15:0]       request_address,
  input  logic [15:0]       request_data,
  output logic              acknowledge,
  output logic [1:0]        response_status,
  output logic [15:0]       response_data,
  input  logic              picture_active,
  input  logic              picture_start,
  output logic              committed,
  output ilf_pkg::config_t  cfg,
  output logic [2:0]        tbl_we,
  output logic [7:0]        tbl_addr,
  output logic [31:0]       tbl_wdata
);

  localparam logic [1:0] DONE = 2'b00;
  localparam logic [1:0] REFUSED = 2'b01;
  localparam logic [1:0] UNMAPPED = 2'b10;

  logic request_seen;

  ilf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // capture, decide, acknowledge
  // the handshake runs through a core reset and refuses there, so the ring is always answered from the
  // core's own state
  logic capture;
  logic pending;

  assign capture = request_seen & ~acknowledge & ~pending;

  always_ff @(posedge clk) begin
    if (!ring_rst_n_core) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      pending <= capture;
      if (pending)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  // request held in the core
  logic capture_clk;
  logic held_write;
  logic [15:0] address;
  logic [15:0] data;

  ilf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_write <= request_write;
    address <= request_address;
    data <= request_data;
  end

  // address decode
  logic is_control;
  logic is_status;
  logic is_strength;
  logic is_sao;
  logic is_classifier;
  logic is_table;
  logic mapped;
  logic commit;
  logic [2:0] table_written;
  logic refused;
  logic [1:0] status;
  logic apply;

  assign is_control = address == 16'h0000;
  assign is_status = address == 16'h0001;
  assign is_strength = address == 16'h0010;
  assign is_sao = (address[15:6] == 10'h004) & (address[5:4] != 2'd3) & (address[1:0] != 2'd3);
  assign is_classifier = (address[15:2] == 14'h0080) & (address[1:0] != 2'd3);
  assign is_table = (address[15:11] == 5'b10000) & (address[10:9] != 2'd3);

  assign mapped = held_write ? (is_control | is_strength | is_sao | is_classifier | is_table)
                             : (is_status | is_strength | is_sao | is_classifier);
  assign commit = is_control & data[0];
  assign refused = held_write & (picture_active | picture_start | (commit & ~&table_written));
  assign status = ~rst_n ? REFUSED : ~mapped ? UNMAPPED : refused ? REFUSED : DONE;
  assign apply = pending & held_write & (status == DONE);

  // every configuration register behind one gate, open for a write and in reset
  logic config_clk;

  ilf_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (apply | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // register values, forced to 0 in reset
  logic [15:0] value;
  logic [11:0] strength;
  logic [2:0][3:0][32:0] sao_sets;
  logic [2:0][12:0] classifiers;

  assign value = data & {16{rst_n}};

  ilf_config_word #(.WIDTH(12)) u_strength (
    .clk     (config_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (apply & is_strength),
    .value   (value[11:0]),
    .word    (strength)
  );

  for (genvar m = 0; m < 3; m++) begin : g_component
    for (genvar s = 0; s < 4; s++) begin : g_set
      logic select;
      logic [8:0] setting;
      logic [11:0] low_offsets;
      logic [11:0] high_offsets;

      assign select = apply & is_sao & (address[5:4] == 2'(m)) & (address[3:2] == 2'(s));

      ilf_config_word #(.WIDTH(9)) u_setting (
        .clk     (config_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (select & (address[1:0] == 2'd0)),
        .value   (value[8:0]),
        .word    (setting)
      );

      ilf_config_word #(.WIDTH(12)) u_low_offsets (
        .clk     (config_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (select & (address[1:0] == 2'd1)),
        .value   ({value[13:8], value[5:0]}),
        .word    (low_offsets)
      );

      ilf_config_word #(.WIDTH(12)) u_high_offsets (
        .clk     (config_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (select & (address[1:0] == 2'd2)),
        .value   ({value[13:8], value[5:0]}),
        .word    (high_offsets)
      );

      assign sao_sets[m][s] = {high_offsets, low_offsets, setting};
    end

    ilf_config_word #(.WIDTH(13)) u_classifier (
      .clk     (config_clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (apply & is_classifier & (address[1:0] == 2'(m))),
      .value   (value[12:0]),
      .word    (classifiers[m])
    );
  end

  assign cfg.bif_strength = strength;
  assign cfg.sao = sao_sets;
  assign cfg.ccsao = classifiers;

  // offset tables, the low half waits for its high half
  logic [15:0] low_half;
  logic table_clk;

  ilf_config_word #(.WIDTH(16)) u_low_half (
    .clk     (config_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (apply & is_table & ~address[0]),
    .value   (value),
    .word    (low_half)
  );

  ilf_clock_gate u_table_gate (
    .clk       (config_clk),
    .enable    (apply & is_table & address[0]),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_addr <= address[8:1];
    tbl_wdata <= {data, low_half};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_we <= 3'd0;
      table_written <= 3'd0;
      committed <= 1'b0;
    end else begin
      tbl_we <= (apply & is_table & address[0]) ? 3'(1 << address[10:9]) : 3'd0;
      if (apply & is_table)
        table_written[address[10:9]] <= 1'b1;
      if (picture_start)
        committed <= 1'b0;
      else if (apply & commit)
        committed <= 1'b1;
    end
  end

  // answer, held with the acknowledge
  logic [15:0] read_value;
  logic [1:0] component;
  logic [1:0] set;
  ilf_pkg::sao_set_t sao_set;

  logic [12:0] classifier;

  assign component = address[5:4];
  assign set = address[3:2];
  assign sao_set = component[1] ? sao_sets[2][set] : component[0] ? sao_sets[1][set] : sao_sets[0][set];
  assign classifier = address[1] ? classifiers[2] : address[0] ? classifiers[1] : classifiers[0];

  always_comb begin
    read_value = 16'd0;
    if (is_status)
      read_value = {11'd0, table_written, picture_active, committed};
    else if (is_strength)
      read_value = {4'd0, strength};
    else if (is_sao & (address[1:0] == 2'd0))
      read_value = {7'd0, sao_set.band_position, sao_set.edge_class, sao_set.sao_type};
    else if (is_sao & (address[1:0] == 2'd1))
      read_value = {2'd0, sao_set.offset[1], 2'd0, sao_set.offset[0]};
    else if (is_sao)
      read_value = {2'd0, sao_set.offset[3], 2'd0, sao_set.offset[2]};
    else if (is_classifier)
      read_value = {3'd0, classifier};
  end

  logic answer_clk;

  ilf_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (pending),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    response_status <= status;
    response_data <= (~held_write & (status == DONE)) ? read_value : 16'd0;
  end

endmodule

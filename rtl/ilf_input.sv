module ilf_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_early,
  input  logic             scan_en,

  input  logic [59:0]      in_data,
  input  logic             beat_ready,
  input  logic             beat_valid,
  output logic [59:0]      beat_data,

  input  logic             par_valid,
  output logic             par_ready,
  input  logic [63:0]      par_data,
  output logic             param_valid,
  output ilf_pkg::param_t  param_word,
  input  logic             param_take
);

  // The port register takes in_data in every cycle in which in_ready is high,
  // behind a gate of its own, so that its clock sits in the tree as the gated
  // registers' do at both corners. While the beat that it holds is marked
  // valid it is the beat, and afterwards the held register keeps it.
  logic [59:0] in_data_q;
  logic [59:0] beat_held;
  logic in_port_clk;
  logic beat_clk;

  ilf_clock_gate u_in_port_gate (
    .clk       (clk),
    .enable    (beat_ready),
    .scan_en   (scan_en),
    .gated_clk (in_port_clk)
  );

  always_ff @(posedge in_port_clk) begin
    in_data_q <= in_data;
  end

  ilf_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_held <= in_data_q;
  end

  assign beat_data = beat_valid ? in_data_q : beat_held;

  // parameter queue of one word, without the reserved bits
  // The port registers take par_valid and par_data while par_ready is high,
  // behind a gate that par_ready opens, and an offer made then is known in the
  // next cycle. par_ready and param_valid are rebuilt from registers alone,
  // cycle for cycle as a registered ready would give them, so no stream input
  // reaches more than its own port register.
  logic [43:0] par_data_q;
  logic par_valid_q;
  logic par_port_clk;
  logic param_ready;
  logic param_offered;
  logic param_accepted;
  logic param_kept;
  logic ready_allowed;
  logic valid_before;
  logic take_before;

  ilf_clock_gate u_par_port_gate (
    .clk       (clk),
    .enable    (param_ready),
    .scan_en   (scan_en),
    .gated_clk (par_port_clk)
  );

  always_ff @(posedge par_port_clk) begin
    par_valid_q <= par_valid;
    par_data_q <= par_data[43:0];
  end

  assign param_accepted = param_offered && par_valid_q;
  assign param_valid = param_accepted || param_kept;
  assign param_ready = ready_allowed && (valid_before ? take_before : !param_accepted);
  assign par_ready = param_ready;

  // held word
  logic [43:0] param_held;
  logic param_clk;

  // the held copy loads only with a word taken, since par_ready stays high
  // while the block waits for a picture
  ilf_clock_gate u_param_gate (
    .clk       (clk),
    .enable    (param_accepted),
    .scan_en   (scan_en),
    .gated_clk (param_clk)
  );

  always_ff @(posedge param_clk) begin
    param_held <= par_data_q;
  end

  assign param_word = {20'd0, param_offered ? par_data_q : param_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_offered <= 1'b0;
      param_kept <= 1'b0;
      ready_allowed <= 1'b0;
      valid_before <= 1'b0;
      take_before <= 1'b0;
    end else begin
      param_offered <= param_ready;
      param_kept <= param_valid && !param_take;
      ready_allowed <= rst_n_early;
      valid_before <= param_valid;
      take_before <= param_take;
    end
  end

endmodule

module ilf_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_early,
  input  logic             scan_en,

  input  logic [59:0]      in_data,
  input  logic             beat_valid,
  output logic [59:0]      beat_data,

  input  logic             par_valid,
  output logic             par_ready,
  input  logic [63:0]      par_data,
  output logic             param_valid,
  output ilf_pkg::param_t  param_word,
  input  logic             param_take
);

  // The port register takes in_data in every cycle, on the free clock and
  // beside its pin. While the beat that it holds is marked valid it is the
  // beat; afterwards the held register keeps it, behind a gate that a
  // register opens, so no stream input reaches a clock gate enable.
  logic [59:0] in_data_q;
  logic [59:0] beat_held;
  logic beat_clk;

  always_ff @(posedge clk) begin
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
  logic param_accept;
  logic param_ready;

  assign par_ready = param_ready;
  assign param_accept = par_valid && par_ready;

  // The port register takes par_data in every cycle. An offer made while
  // par_ready was high is the word in the cycle after it, and the held
  // register keeps it behind a gate that the registered ready opens, so the
  // port paths have no multiplexer and par_valid reaches no enable.
  logic [43:0] par_data_q;
  logic param_offered;
  logic [43:0] param_held;
  logic param_clk;

  always_ff @(posedge clk) begin
    par_data_q <= par_data[43:0];
  end

  ilf_clock_gate u_param_gate (
    .clk       (clk),
    .enable    (param_offered),
    .scan_en   (scan_en),
    .gated_clk (param_clk)
  );

  always_ff @(posedge param_clk) begin
    param_held <= par_data_q;
  end

  assign param_word = {20'd0, param_offered ? par_data_q : param_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_valid <= 1'b0;
      param_ready <= 1'b0;
      param_offered <= 1'b0;
    end else begin
      param_valid <= param_valid ? !param_take : param_accept;
      param_ready <= rst_n_early && (param_valid ? param_take : !param_accept);
      param_offered <= param_ready;
    end
  end

endmodule

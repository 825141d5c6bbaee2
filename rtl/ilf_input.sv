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
  logic [43:0] param_held;

  assign par_ready = param_ready;
  assign param_accept = par_valid && par_ready;

  // The held word loads on the registered ready alone, so par_valid reaches
  // no enable: an idle offer loads the register and is never marked valid.
  // Its registers stay on the free clock beside their pins, with the port
  // registers' clock offset, since synthesis is told to give them no gate.
  always_ff @(posedge clk) begin
    if (param_ready) begin
      param_held <= par_data[43:0];
    end
  end

  assign param_word = {20'd0, param_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_valid <= 1'b0;
      param_ready <= 1'b0;
    end else begin
      param_valid <= param_valid ? !param_take : param_accept;
      param_ready <= rst_n_early && (param_valid ? param_take : !param_accept);
    end
  end

endmodule

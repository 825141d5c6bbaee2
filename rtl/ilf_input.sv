module ilf_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_early,
  input  logic             scan_en,

  input  logic [59:0]      in_data,
  input  logic             beat_accept,
  output logic [59:0]      beat_data,

  input  logic             par_valid,
  output logic             par_ready,
  input  logic [63:0]      par_data,
  output logic             param_valid,
  output ilf_pkg::param_t  param_word,
  input  logic             param_take
);

  // input register, loaded straight from the port
  logic beat_clk;

  ilf_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
  end

  // parameter queue of one word, without the reserved bits
  logic param_accept;
  logic param_ready;
  logic [43:0] param_held;

  assign par_ready = param_ready;
  assign param_accept = par_valid && par_ready;

  // The gate opens on the registered ready alone, so par_valid reaches no clock
  // gate enable: an idle offer loads the register and is never marked valid.
  logic param_clk;

  ilf_clock_gate u_param_gate (
    .clk       (clk),
    .enable    (param_ready),
    .scan_en   (scan_en),
    .gated_clk (param_clk)
  );

  always_ff @(posedge param_clk) begin
    param_held <= par_data[43:0];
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

module ilf_output #(
  parameter int DEPTH = 11
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_n_early,
  input  logic                     scan_en,

  input  logic                     window_valid,
  input  logic                     window_last,
  input  logic                     lane_valid,
  input  ilf_pkg::offsets_t [5:0]  lane_out,

  input  logic                     out_ready,
  output logic                     out_valid,
  output logic [59:0]              out_data,

  output logic                     output_taken,
  output logic                     picture_end
);

  localparam int POINTER_BITS = 4;

  // merge and clip of the six lanes
  logic [59:0] merged;

  for (genvar lane = 0; lane < 6; lane++) begin : g_merge
    ilf_merge u_merge (
      .offsets (lane_out[lane]),
      .sample  (merged[10 * lane +: 10])
    );
  end

  // picture-end mark travels beside the lanes
  logic [ilf_pkg::LANE_LATENCY-1:0] last_delay;
  logic merged_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_delay <= '0;
    end else begin
      last_delay <= {last_delay[ilf_pkg::LANE_LATENCY-2:0], window_valid & window_last};
    end
  end

  assign merged_last = last_delay[ilf_pkg::LANE_LATENCY-1];

  // The merge loads out_data directly while the FIFO is empty. out_ready goes
  // straight to the output registers' multiplexers, because a registered
  // ready would repeat or drop a beat, and reaches no clock gate: the gates
  // open on registered state alone (see the clocking notes, Stream inputs).
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] count;
  logic [DEPTH-1:0][60:0] entry;
  logic [60:0] head;
  logic [60:0] candidate;
  logic candidate_valid;
  logic load;
  logic push;
  logic pop;
  logic out_last;
  logic head_valid;

  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | (entry[k] & {61{read_pointer == POINTER_BITS'(k)}});
    end
  end

  // head_valid already holds the synchronized reset of its own cycle
  assign out_valid = head_valid;

  assign candidate = (count != '0) ? head : {merged_last, merged};
  assign candidate_valid = count != '0 || lane_valid;
  assign load = !out_valid || out_ready;
  assign pop = load && count != '0;
  assign push = lane_valid && !(load && count == '0);

  // Each lane beat is written at the write pointer, whether it passes to
  // out_data at once or not: only the pointer says whether the entry counts.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic gated_clk;
    logic [60:0] value;
    logic slot;

    assign slot = lane_valid && write_pointer == POINTER_BITS'(k);

    ilf_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {merged_last, merged};
    end

    assign entry[k] = value;
  end

  // the FIFO count for both outcomes of out_ready, which arrives late
  logic [POINTER_BITS:0] count_loaded;
  logic [POINTER_BITS:0] count_held;

  assign count_loaded = (count == '0) ? '0 : count - 1'b1 + (POINTER_BITS + 1)'(lane_valid);
  assign count_held = count + (POINTER_BITS + 1)'(lane_valid);

  logic head_clk;

  // The head gate opens while a beat is shown or offered; out_ready then
  // selects between loading and holding. Synthesis is told to give these
  // registers and the pointers no gate of their own.
  ilf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (out_valid || candidate_valid),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (load && candidate_valid) begin
      out_data <= candidate[59:0];
      out_last <= candidate[60];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      output_taken <= 1'b0;
    end else begin
      head_valid <= rst_n_early && (load ? candidate_valid : head_valid);
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= load ? count_loaded : count_held;
      output_taken <= out_valid && out_ready;
    end
  end

  assign picture_end = out_valid && out_ready && out_last;

endmodule

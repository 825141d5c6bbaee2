// The read gate rule of the window, built only beside ilf_tb_probes.sv. It
// takes in_ready and the beats as the testbench saw them and reports through
// the testbench's fail(), so a failure ends the run in BENCH FAIL.
module ilf_tb_read_gate (
  input logic clk
);

  longint cycles = 0;
  longint low_cycles = 0;
  int resets_seen = 0;
  string place = "before any beat";

  // At the rising edge the testbench still holds what it drove and saw at the
  // falling edge before, that is in_ready and the handshake of this edge.
  always @(posedge clk) begin : judge
    logic enable;
    bit ready;
    enable = u_window.u_read_gate.enable;
    ready = ilf_tb.seen_in_ready;

    if (ilf_tb.core_resets_taken != resets_seen) begin
      resets_seen = ilf_tb.core_resets_taken;
      place = "after a core reset, before the next beat";
    end

    if (!ilf_tb.first_reset) begin
      cycles++;
      if (!ready) low_cycles++;
      if (enable !== logic'(ready))
        ilf_tb.fail($sformatf("gate rule: window read gate %s with in_ready %s, %s",
                              enable === 1'b1 ? "open" : enable === 1'b0 ? "closed" : "unknown",
                              ready ? "high" : "low", place));
    end

    if (ilf_tb.in_valid === 1'b1 && ready && ilf_tb.beat_fifo.size() > 0)
      place = $sformatf("after beat (%0d, %0d) of picture %0d CTU (%0d, %0d)", ilf_tb.beat_fifo[0].position.r,
                        ilf_tb.beat_fifo[0].position.c, ilf_tb.beat_fifo[0].position.picture,
                        ilf_tb.beat_fifo[0].position.ctu_row, ilf_tb.beat_fifo[0].position.ctu_col);
  end

  // The testbench prints its verdict and calls $finish in one step, so the
  // count can only follow BENCH PASS. check_bench_rules.py takes it there.
  final
    $display("gate rule: window read gate checked in %0d cycles, %0d of them with in_ready low", cycles,
             low_cycles);

endmodule

bind ilf ilf_tb_read_gate u_tb_read_gate (.clk(clk));

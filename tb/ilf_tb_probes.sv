// Sign-off builds the testbench without this file, because its bench may not
// reach inside the design and its netlists are flat.
module ilf_tb_probes (
  input logic clk
);

  import ilf_tb_pkg::*;

  initial probes_bound = 1'b1;

  // filter and neighbour-set gates of each lane
  for (genvar lane = 0; lane < 6; lane++) begin : g_probe_lane
    always @(posedge clk) begin
      gate_enable[lane][GATE_BILATERAL] = g_lane[lane].u_lane.u_bif_gate.enable;
      gate_enable[lane][GATE_SAO] = g_lane[lane].u_lane.u_sao_gate.enable;
      gate_enable[lane][GATE_CCSAO] = g_lane[lane].u_lane.u_ccsao_gate.enable;
      gate_enable[lane][GATE_SET + 0] = u_window.u_region.g_lane[lane].g_set[0].u_set_gate.enable;
      gate_enable[lane][GATE_SET + 1] = u_window.u_region.g_lane[lane].g_set[1].u_set_gate.enable;
      gate_enable[lane][GATE_SET + 2] = u_window.u_region.g_lane[lane].g_set[2].u_set_gate.enable;
      gate_enable[lane][GATE_SET + 3] = u_window.u_region.g_lane[lane].g_set[3].u_set_gate.enable;
      gate_enable[lane][GATE_SET + 4] = u_window.u_region.g_lane[lane].g_set[4].u_set_gate.enable;
    end
  end

  // macro pins of the ten line-buffer SRAMs
  for (genvar index = 0; index < 5; index++) begin : g_probe_sram
    always @(posedge clk) begin
      if (u_linebuf.u_luma_bank.g_sram[index].u_sram.u_macro.ce_in !== 1'b0)
        sram_accesses.push_back('{BANK_LUMA, index, u_linebuf.u_luma_bank.g_sram[index].u_sram.u_macro.ce_in,
                                  u_linebuf.u_luma_bank.g_sram[index].u_sram.u_macro.we_in,
                                  u_linebuf.u_luma_bank.g_sram[index].u_sram.u_macro.addr_in});
      if (u_linebuf.u_chroma_bank.g_sram[index].u_sram.u_macro.ce_in !== 1'b0)
        sram_accesses.push_back('{BANK_CHROMA, index, u_linebuf.u_chroma_bank.g_sram[index].u_sram.u_macro.ce_in,
                                  u_linebuf.u_chroma_bank.g_sram[index].u_sram.u_macro.we_in,
                                  u_linebuf.u_chroma_bank.g_sram[index].u_sram.u_macro.addr_in});
    end
  end

endmodule

bind ilf ilf_tb_probes u_tb_probes (.clk(clk));

module ilf_merge (
  input  ilf_pkg::offsets_t offsets,
  output logic [9:0]        sample
);

  logic signed [11:0] total;

  assign total = $signed({2'b00, offsets.sample})
               + $signed({{4{offsets.bif[7]}}, offsets.bif})
               + $signed({{6{offsets.sao[5]}}, offsets.sao})
               + $signed({{4{offsets.ccsao[7]}}, offsets.ccsao});
  assign sample = total[11] ? 10'd0 : (total > 12'sd1023) ? 10'd1023 : total[9:0];

endmodule

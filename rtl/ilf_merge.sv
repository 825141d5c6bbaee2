module ilf_merge (
  input  ilf_pkg::offsets_t offsets,
  output logic [9:0]        sample
);

  logic signed [11:0] total;

  assign total = offsets.base + 12'(offsets.bif);
  assign sample = total[11] ? 10'd0 : (total > 12'sd1023) ? 10'd1023 : total[9:0];

endmodule

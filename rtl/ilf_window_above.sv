module ilf_window_above (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         luma_write,
  input  logic [5:0]   luma_index,
  input  logic [39:0]  luma_data,
  input  logic         chroma_write,
  input  logic         chroma_row,
  input  logic [4:0]   chroma_pair,
  input  logic [39:0]  chroma_data,

  input  logic [63:0]  luma_select,
  input  logic [63:0]  chroma_select,
  output logic [39:0]  luma_read,
  output logic [39:0]  chroma_read,
  output logic [119:0] corner
);

  logic [63:0][39:0] luma_entry;
  logic [1:0][31:0][39:0] chroma_entry;

  // luma group row above, one group a column, under a gate for each eight
  for (genvar group = 0; group < 8; group++) begin : g_luma_group
    logic group_write;
    logic group_clk;

    assign group_write = luma_write && luma_index[5:3] == 3'(group);

    ilf_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (group_write),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar member = 0; member < 8; member++) begin : g_luma
      logic gated_clk;
      logic [39:0] value;

      ilf_clock_gate u_gate (
        .clk       (group_clk),
        .enable    (group_write && luma_index[2:0] == 3'(member)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= luma_data;
      end

      assign luma_entry[group * 8 + member] = value;
    end
  end

  // chroma rows above, two columns an entry, under a gate for each eight
  for (genvar row = 0; row < 2; row++) begin : g_chroma_row
    for (genvar group = 0; group < 4; group++) begin : g_group
      logic group_write;
      logic group_clk;

      assign group_write = chroma_write && chroma_row == 1'(row) && chroma_pair[4:3] == 2'(group);

      ilf_clock_gate u_group_gate (
        .clk       (clk),
        .enable    (group_write),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      for (genvar member = 0; member < 8; member++) begin : g_pair
        logic gated_clk;
        logic [39:0] value;

        ilf_clock_gate u_gate (
          .clk       (group_clk),
          .enable    (group_write && chroma_pair[2:0] == 3'(member)),
          .scan_en   (scan_en),
          .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          value <= chroma_data;
        end

        assign chroma_entry[row][group * 8 + member] = value;
      end
    end
  end

  // read port, row -1 above row -2
  always_comb begin
    luma_read = '0;
    chroma_read = '0;
    for (int column = 0; column < 64; column++) begin
      luma_read = luma_read | (luma_entry[column] & {40{luma_select[column]}});
      chroma_read = chroma_read
                  | ({chroma_entry[1][column / 2][(column % 2) * 20 +: 20],
                      chroma_entry[0][column / 2][(column % 2) * 20 +: 20]}
                     & {40{chroma_select[column]}});
    end
  end

  // the next CTU takes the right end as its above-left corner
  assign corner = {chroma_entry[1][31], chroma_entry[0][31], luma_entry[63]};

endmodule

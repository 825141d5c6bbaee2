module ilf_linebuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         luma_request,
  input  logic         luma_write,
  input  logic [2:0]   luma_sram,
  input  logic [7:0]   luma_address,
  input  logic [127:0] luma_write_data,
  output logic [127:0] luma_read_data,

  input  logic         chroma_request,
  input  logic         chroma_write,
  input  logic [2:0]   chroma_sram,
  input  logic [7:0]   chroma_address,
  input  logic [127:0] chroma_write_data,
  output logic [127:0] chroma_read_data
);

  ilf_linebuf_bank u_luma_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (luma_request),
    .write      (luma_write),
    .sram       (luma_sram),
    .address    (luma_address),
    .write_data (luma_write_data),
    .read_data  (luma_read_data)
  );

  ilf_linebuf_bank u_chroma_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (chroma_request),
    .write      (chroma_write),
    .sram       (chroma_sram),
    .address    (chroma_address),
    .write_data (chroma_write_data),
    .read_data  (chroma_read_data)
  );

endmodule

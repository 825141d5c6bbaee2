module ilf_linebuf_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic         write,
  input  logic [2:0]   sram,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // one register stage each way on the long wires to the macros
  logic request_held;
  logic write_held;
  logic [4:0] select_held;
  logic [7:0] address_held;
  logic [127:0] data_held;
  logic read_pending;
  logic [4:0] read_select;
  logic [4:0][127:0] macro_data;
  logic [127:0] macro_selected;

  logic request_clk;

  ilf_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_held <= write;
    address_held <= address;
    data_held <= write_data;
    for (int k = 0; k < 5; k++) begin
      select_held[k] <= sram == 3'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      request_held <= request;
      read_pending <= request_held && !write_held;
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_sram
    ilf_sram_256x128 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (request_held && select_held[k]),
      .write      (write_held),
      .address    (address_held),
      .write_data (data_held),
      .read_data  (macro_data[k])
    );
  end

  // only the macro that was read has defined data
  logic select_clk;

  ilf_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (request_held),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    read_select <= select_held;
  end

  always_comb begin
    macro_selected = '0;
    for (int k = 0; k < 5; k++) begin
      macro_selected = macro_selected | (macro_data[k] & {128{read_select[k]}});
    end
  end

  logic read_clk;

  ilf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_selected;
  end

endmodule

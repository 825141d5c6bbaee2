module ilf_linebuf_writer #(
  parameter int INPUT_BITS = 40,
  parameter int GRAIN = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic                  start,
  input  logic [INPUT_BITS-1:0] data,
  input  logic [2:0]            sram,
  input  logic [7:0]            base,

  output logic                  request,
  output logic [2:0]            request_sram,
  output logic [7:0]            request_address,
  output logic [127:0]          request_data,
  output logic                  busy
);

  localparam int WIDTH = 128 + INPUT_BITS;

  // newest bits on top, the oldest 128 leave as a word
  logic [127:0] buffer;
  logic [WIDTH-1:0] filled;
  logic [7:0] count;
  logic [7:0] total;
  logic [4:0] word_index;
  logic [7:0] word_base;
  logic [127:0] word;
  logic complete;

  assign filled = {data, buffer};
  assign total = count + 8'(INPUT_BITS);
  assign complete = push && total >= 8'd128;

  always_comb begin
    word = filled[WIDTH-1 -: 128];
    for (int k = 0; k < INPUT_BITS / GRAIN; k++) begin
      if (total == 8'(128 + k * GRAIN)) begin
        word = filled[INPUT_BITS - k * GRAIN +: 128];
      end
    end
  end

  logic buffer_clk;

  ilf_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= filled[WIDTH-1:INPUT_BITS];
  end

  // the base is latched with the first beat of the bottom rows
  logic base_clk;

  ilf_clock_gate u_base_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    request_sram <= sram;
    word_base <= base;
  end

  logic word_clk;

  ilf_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    request_data <= word;
    request_address <= word_base + 8'(word_index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      word_index <= '0;
      request <= 1'b0;
    end else begin
      request <= complete;
      if (push) begin
        count <= complete ? total - 8'd128 : total;
      end
      if (start) begin
        word_index <= '0;
      end else if (complete) begin
        word_index <= word_index + 5'd1;
      end
    end
  end

  assign busy = request || count != 8'd0;

endmodule

module ilf_linebuf_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [2:0]   sram,
  input  logic [7:0]   base,

  output logic         request,
  output logic [2:0]   request_sram,
  output logic [7:0]   request_address,
  input  logic [127:0] read_data,

  output logic         item_valid,
  output logic [5:0]   item_index,
  output logic [39:0]  item_data,
  output logic         done
);

  localparam int WIDTH = 168;

  logic running;
  logic [4:0] issued;
  logic outstanding;
  logic [2:0] arrival;
  logic word_ready;
  logic has_word;
  logic [WIDTH-1:0] buffer;
  logic [WIDTH-1:0] buffer_next;
  logic [7:0] count;
  logic [7:0] remaining;
  logic [6:0] items;
  logic [7:0] word_base;
  logic insert;

  // one word in flight: the bank returns it three cycles after the request
  assign request = running && !outstanding && !word_ready && issued != 5'd20;
  assign request_address = word_base + 8'(issued);
  assign has_word = word_ready || arrival[2];

  // 40 bits leave from the bottom, a word enters above what remains
  assign item_valid = running && count >= 8'd40;
  assign item_data = buffer[39:0];
  assign item_index = items[5:0];
  assign remaining = item_valid ? count - 8'd40 : count;
  assign insert = has_word && remaining < 8'd40;

  always_comb begin
    buffer_next = item_valid ? {40'd0, buffer[WIDTH-1:40]} : buffer;
    if (insert) begin
      for (int k = 0; k < 5; k++) begin
        if (remaining == 8'(8 * k)) begin
          buffer_next[8 * k +: 128] = read_data;
        end
      end
    end
  end

  logic buffer_clk;

  ilf_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (item_valid || insert),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= buffer_next;
  end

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issued <= '0;
      outstanding <= 1'b0;
      arrival <= '0;
      word_ready <= 1'b0;
      count <= '0;
      items <= '0;
      done <= 1'b0;
    end else begin
      arrival <= {arrival[1:0], request};
      if (start) begin
        running <= 1'b1;
        issued <= '0;
        outstanding <= 1'b0;
        word_ready <= 1'b0;
        count <= '0;
        items <= '0;
        done <= 1'b0;
      end else begin
        if (request) begin
          issued <= issued + 5'd1;
          outstanding <= 1'b1;
        end else if (arrival[2]) begin
          outstanding <= 1'b0;
        end
        word_ready <= has_word && !insert;
        count <= remaining + (insert ? 8'd128 : 8'd0);
        if (item_valid) begin
          items <= items + 7'd1;
          if (items == 7'd63) begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

endmodule

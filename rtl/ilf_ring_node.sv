module ilf_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  response_status,
  input  logic [15:0] response_data
);

  localparam logic [3:0] NODE = 4'd5;
  localparam logic [1:0] WRITE = 2'b01;
  localparam logic [1:0] READ = 2'b10;
  localparam logic [1:0] RESPONSE = 2'b11;
  localparam logic [1:0] BUSY = 2'b11;
  localparam logic [3:0] BUSY_GAP = 4'd10;

  logic acknowledge_seen;

  ilf_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // packet framing
  logic [1:0] position;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_in_valid)
      position <= 2'd0;
    else if (position == 2'd2)
      position <= 2'd0;
    else
      position <= position + 2'd1;
  end

  // request decode at the data flit
  logic [7:0] flit_valid;
  logic [7:0][15:0] flit;
  logic [15:10] header;
  logic for_node;
  logic is_read;
  logic busy;
  logic node_answer;
  logic start;
  logic [3:0] since_request;

  assign header = flit[1][15:10];
  assign for_node = ring_in_valid & (position == 2'd2) & (header[15:14] == WRITE | header[15:14] == READ)
                    & (header[13:10] == NODE);
  assign is_read = header[15:14] == READ;
  assign busy = since_request < BUSY_GAP;
  assign node_answer = for_node & busy;
  assign start = for_node & ~busy;

  // cycles since the header of the last request not answered busy
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      since_request <= 4'hf;
    else if (for_node & ~busy)
      since_request <= 4'd1;
    else if (since_request != 4'hf)
      since_request <= since_request + 4'd1;
  end

  // crossing to the core
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;
  end

  logic request_clk;

  ilf_clock_gate u_request_gate (
    .clk       (ring_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= ~is_read;
    request_address <= flit[0];
    request_data <= ring_in_data;
  end

  // answer of the core
  logic answer_load;
  logic answer_clk;
  logic [1:0] answer_status;
  logic [15:0] answer_data;

  assign answer_load = request & acknowledge_seen;

  ilf_clock_gate u_answer_gate (
    .clk       (ring_clk),
    .enable    (answer_load),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_status <= response_status;
    answer_data <= response_data;
  end

  // eight-stage pass-through
  // busy answers are written as the flits enter, answers of the core as they leave
  logic [6:2] mark_header;
  logic [6:0] mark_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      flit_valid <= '0;
      mark_header <= '0;
      mark_data <= '0;
    end else begin
      flit_valid <= {flit_valid[6:0], ring_in_valid};
      mark_header <= {mark_header[5:2], start};
      mark_data <= {mark_data[5:0], start & is_read};
    end
  end

  // each stage loads only under a flit
  logic [7:0] stage_load;
  logic [7:0][15:0] stage_next;

  assign stage_load = {flit_valid[6:0], ring_in_valid};

  always_comb begin
    stage_next[0] = (node_answer & is_read) ? 16'd0 : ring_in_data;
    stage_next[1] = flit[0];
    stage_next[2] = node_answer ? {RESPONSE, NODE, BUSY, flit[1][7:0]} : flit[1];
    stage_next[6:3] = flit[5:2];
    if (mark_header[6])
      stage_next[7] = {RESPONSE, NODE, answer_status, flit[6][7:0]};
    else if (mark_data[6])
      stage_next[7] = answer_data;
    else
      stage_next[7] = flit[6];
  end

  for (genvar k = 0; k < 8; k++) begin : g_stage
    logic stage_clk;
    logic [15:0] data;

    ilf_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (stage_load[k]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= stage_next[k];
    end

    assign flit[k] = data;
  end

  // the synchronized reset clears the stages one edge late, so it also blanks the output at once
  assign ring_out_valid = flit_valid[7] & ring_rst_n;
  assign ring_out_data = flit[7] & {16{ring_out_valid}};

endmodule

module ilf_ring_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ring_rst_n_core,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              scan_en,
  input  logic              ring_in_valid,
  input  logic [15:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic [15:0]       ring_out_data,
  input  logic              picture_active,
  input  logic              picture_start,
  output logic              committed,
  output ilf_pkg::config_t  cfg,
  output logic [2:0]        tbl_we,
  output logic [7:0]        tbl_addr,
  output logic [31:0]       tbl_wdata
);

  // ring-domain request, held while request is high
  logic request;
  logic request_write;
  logic [15:0] request_address;
  logic [15:0] request_data;

  // core-domain answer, held while acknowledge is high
  logic acknowledge;
  logic [1:0] response_status;
  logic [15:0] response_data;

  ilf_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data)
  );

  ilf_config u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_rst_n_core (ring_rst_n_core),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data),
    .picture_active  (picture_active),
    .picture_start   (picture_start),
    .committed       (committed),
    .cfg             (cfg),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata)
  );

endmodule

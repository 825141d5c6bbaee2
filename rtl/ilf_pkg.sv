package ilf_pkg;

  localparam int SAMPLE_BITS = 10;
  localparam int NEIGHBOURS = 12;
  localparam int LANE_LATENCY = 3;

  // parameter word, bit 63 first
  typedef struct packed {
    logic [19:0]     reserved;
    logic            pic_end;
    logic            pic_start;
    logic            first_col;
    logic            first_row;
    logic [6:0]      ctu_rows;
    logic [5:0]      ctu_col;
    logic [2:0][1:0] ccsao_set;
    logic [2:0][1:0] sao_set;
    logic [2:0]      ccsao_en;
    logic [2:0]      sao_en;
    logic [2:0]      bif_en;
    logic [5:0]      qp;
  } param_t;

  typedef struct packed {
    logic [3:0][5:0] offset;
    logic [4:0]      band_position;
    logic [1:0]      edge_class;
    logic [1:0]      sao_type;
  } sao_set_t;

  typedef struct packed {
    logic [3:0] threshold;
    logic [1:0] direction;
    logic       edge_enable;
    logic [1:0] rbits;
    logic [1:0] cbits;
    logic [1:0] ybits;
  } ccsao_class_t;

  // configuration registers, indexed by component (0 luma, 1 Cb, 2 Cr)
  typedef struct packed {
    ccsao_class_t [2:0]      ccsao;
    sao_set_t [2:0][3:0]     sao;
    logic [2:0][3:0]         bif_strength;
  } config_t;

  // diamond order: (-2,0) (-1,-1) (-1,0) (-1,1) (0,-2) (0,-1) (0,1) (0,2) (1,-1) (1,0) (1,1) (2,0)
  typedef struct packed {
    logic [9:0]        co_cr;
    logic [9:0]        co_cb;
    logic [9:0]        co_y;
    logic [11:0]       available;
    logic [11:0][9:0]  neighbour;
    logic [9:0]        center;
  } window_t;

  typedef struct packed {
    logic signed [7:0] ccsao;
    logic signed [5:0] sao;
    logic signed [7:0] bif;
    logic [9:0]        sample;
  } offsets_t;

endpackage

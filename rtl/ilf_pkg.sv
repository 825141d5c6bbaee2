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
  // The centre is held once for each consumer to keep its fan-out low, and
  // only the three top bits of the two other planes are kept for CC-SAO.
  typedef struct packed {
    logic [1:0][2:0]   colocated;
    logic [11:0]       available;
    logic [11:0][9:0]  neighbour;
    logic [9:0]        center_ccsao;
    logic [9:0]        center_sao;
    logic [1:0][9:0]   center_bif;
  } window_t;

  // base is the sample with the SAO and CC-SAO offsets added
  typedef struct packed {
    logic signed [7:0]  bif;
    logic signed [11:0] base;
  } offsets_t;

endpackage

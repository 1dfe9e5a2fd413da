package fde_pkg;

  // sizing
  parameter int LANES = 4;

  // number formats
  parameter int SAMPLE_W = 8;
  parameter int DATA_W = 12;
  parameter int COEF_W = 12;
  parameter int ACC_W = 16;
  parameter int TWIDDLE_W = 16;
  parameter int SYMBOL_W = 10;
  parameter int ENERGY_W = 16;

  // register file
  parameter int RF_ENTRIES = 32;
  parameter int RF_ADDR_W = 5;
  parameter int RF_WORD_W = 2 * DATA_W;
  parameter int RF_READ_PORTS = 8;
  parameter int RF_WRITE_PORTS = 4;

  // lane operations
  typedef enum logic [1:0] {
    LANE_MUL  = 2'd0,
    LANE_MULC = 2'd1,
    LANE_SQR  = 2'd2,
    LANE_SCALE = 2'd3
  } lane_op_t;

  // butterfly modes
  typedef enum logic [1:0] {
    BFLY_R4_FWD = 2'd0,
    BFLY_R4_INV = 2'd1,
    BFLY_R2_PAIR = 2'd2
  } bfly_mode_t;

  // ring commands
  typedef enum logic [1:0] {
    RING_IDLE    = 2'd0,
    RING_SHIFT   = 2'd1,
    RING_UPDATE  = 2'd2,
    RING_CAPTURE = 2'd3
  } ring_cmd_t;

  // configuration fields
  parameter int MU_W = 16;
  parameter int R2_W = 18;
  parameter int THRESHOLD_W = 16;
  parameter int LENGTH_W = 6;
  parameter int RING_W = 64;

endpackage

package fde_pkg;

  // sizing
  parameter int LANES = 6;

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

  // lane control word
  parameter int LANE_B_W = 16;
  parameter int LANE_RESULT_W = 16;
  parameter int LANE_PRODUCT_W = 29;

  typedef enum logic [2:0] {
    LANE_SHIFT_4  = 3'd0,
    LANE_SHIFT_6  = 3'd1,
    LANE_SHIFT_8  = 3'd2,
    LANE_SHIFT_10 = 3'd3,
    LANE_SHIFT_14 = 3'd4,
    LANE_SHIFT_16 = 3'd5
  } lane_shift_t;

  typedef enum logic [1:0] {
    LANE_SAT_S16 = 2'd0,
    LANE_SAT_S12 = 2'd1,
    LANE_SAT_U16 = 2'd2
  } lane_sat_t;

  typedef struct packed {
    lane_op_t op;
    logic b_unsigned;
    lane_shift_t shift;
    lane_sat_t sat;
  } lane_ctrl_t;

  // lane control words by use
  parameter lane_ctrl_t LANE_TWIDDLE = '{LANE_MUL, 1'b0, LANE_SHIFT_14, LANE_SAT_S12};
  parameter lane_ctrl_t LANE_TWIDDLE_CONJ = '{LANE_MULC, 1'b0, LANE_SHIFT_14, LANE_SAT_S12};
  parameter lane_ctrl_t LANE_BIN = '{LANE_MUL, 1'b0, LANE_SHIFT_10, LANE_SAT_S16};
  parameter lane_ctrl_t LANE_GRADIENT = '{LANE_MULC, 1'b0, LANE_SHIFT_10, LANE_SAT_S12};
  parameter lane_ctrl_t LANE_STEP = '{LANE_SCALE, 1'b1, LANE_SHIFT_16, LANE_SAT_S16};
  parameter lane_ctrl_t LANE_ENERGY = '{LANE_SQR, 1'b0, LANE_SHIFT_6, LANE_SAT_U16};
  parameter lane_ctrl_t LANE_ERROR_D = '{LANE_SQR, 1'b0, LANE_SHIFT_4, LANE_SAT_S16};
  parameter lane_ctrl_t LANE_ERROR_E = '{LANE_SCALE, 1'b0, LANE_SHIFT_8, LANE_SAT_S12};

  // butterfly modes
  typedef enum logic {
    BFLY_R4_FWD = 1'd0,
    BFLY_R4_INV = 1'd1
  } bfly_mode_t;

  // tap energy
  parameter int LAG_W = 5;
  parameter int ENERGY_SUM_W = 18;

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

  // held fields, with restart above mu, R2 and T
  parameter int CONFIG_W = MU_W + R2_W + THRESHOLD_W + 1;
  parameter int RESTART_BIT = 56;

  // read-only revision in the top bits of a capture
  parameter int REVISION_W = 4;

endpackage

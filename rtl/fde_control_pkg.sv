package fde_control_pkg;

  import fde_pkg::*;

  // cycles from a job's fire to its reference cycle
  parameter int LEAD = 4;

  // issue to output of the butterfly, through the twiddle lanes
  parameter int BUTTERFLY_SPAN = 5;


  // spectrum SRAM regions, in words of each SRAM
  parameter logic [6:0] REGION_WINDOW = 7'd0;
  parameter logic [6:0] REGION_ADAPTING = 7'd32;
  parameter logic [6:0] REGION_ZFOLD = 7'd64;
  parameter logic [6:0] REGION_ERROR = 7'd80;
  parameter logic [6:0] REGION_ESPECTRUM = 7'd96;
  parameter logic [6:0] REGION_SCRATCH = 7'd112;

  // butterfly operand sources, chosen in the issue cycle
  typedef enum logic [2:0] {
    OPERAND_RF       = 3'd0,
    OPERAND_SPECTRUM = 3'd1,
    OPERAND_INPUT    = 3'd2,
    OPERAND_COEF     = 3'd3,
    OPERAND_ZERO     = 3'd4,
    OPERAND_TAIL     = 3'd5
  } operand_t;

  // lane operand sources
  typedef enum logic [2:0] {
    LANE_FROM_BUTTERFLY = 3'd0,
    LANE_FROM_BIN       = 3'd1,
    LANE_FROM_GRADIENT  = 3'd2,
    LANE_FROM_ERROR     = 3'd3,
    LANE_FROM_DRAIN     = 3'd4
  } lane_source_t;

  // spectrum SRAM write data
  typedef enum logic [1:0] {
    WRITE_FROM_HISTORY = 2'd0,
    WRITE_FROM_FOLD    = 2'd1,
    WRITE_FROM_ERROR   = 2'd2
  } spectrum_source_t;

  // coefficient SRAM write data
  typedef enum logic [1:0] {
    COEF_STEP   = 2'd0,
    COEF_ENERGY = 2'd1,
    COEF_ROUND  = 2'd2,
    COEF_RESET  = 2'd3
  } coef_write_t;

  // datapath control of one cycle
  typedef struct packed {
    // input buffer
    logic ib_read;
    logic [5:0] ib_address;
    logic ib_second;

    // spectrum SRAMs
    logic [1:0] sp_enable;
    logic [1:0] sp_write;
    logic [1:0][6:0] sp_address;
    spectrum_source_t [1:0] sp_source;
    logic [1:0][4:0] sp_low;
    logic [1:0][4:0] sp_high;
    logic [1:0][2:0] sp_fold;
    logic [1:0] sp_negate;
    logic [1:0] sp_hold;

    // coefficient SRAM
    logic coef_enable;
    logic coef_write;
    logic [5:0] coef_address;
    logic coef_load;
    coef_write_t coef_kind;
    logic [1:0] coef_filter;
    logic coef_active;
    logic coef_keep;
    logic round_keep_active;
    logic round_keep_word;

    // register file
    logic [RF_READ_PORTS-1:0][RF_ADDR_W-1:0] rf_read_address;
    logic [3:0] rf_write;
    logic [3:0][RF_ADDR_W-1:0] rf_write_address;
    logic [1:0] rf_write_lane;

    // tail store
    logic tail_write;
    logic tail_read;
    logic [3:0] tail_address;
    logic [1:0] tail_filter;

    // butterfly operands and twiddles
    operand_t [3:0] operand;
    logic operand_swap;
    logic [1:0] operand_filter;
    logic twiddle_read;
    logic [2:0][5:0] twiddle_index;

    // butterfly input cycle
    logic bfly_valid;
    logic bfly_twiddled;
    bfly_mode_t bfly_mode;
    logic [1:0] bfly_shift;

    // lanes
    logic [LANES-1:0] lane_valid;
    lane_source_t [LANES-1:0] lane_source;
    lane_ctrl_t [LANES-1:0] lane_ctrl;
    logic [2:0] bin_cycle;
    logic bin_pair;
    logic gradient_step;
    logic gradient_pol;

    // bin fold
    logic fold_valid;
    logic [2:0] fold_cycle;
    logic fold_first;
    logic fold_last;
    logic fold_keep;
    logic fold_bank;
    logic fold_low;
    logic fold_high;

    // output unit
    logic symbol_read;
    logic symbol_pol;
    logic [3:0] symbol_index;
    logic [1:0] symbol_write;
    logic symbol_write_pol;
    logic [1:0][3:0] symbol_write_index;
    logic symbols_begin;

    // tap-energy sweep
    logic lag_valid;
    logic lag_first;
    logic lag_last;
    logic [LAG_W-1:0] lag_index;
  } control_t;

  // sub-transform jobs of the transform engine
  typedef enum logic {
    TRANSFORM_INVERSE = 1'd0,
    TRANSFORM_ERROR   = 1'd1
  } transform_t;

  // lanes 0 to 2 twiddle butterfly inputs 1 to 3
  function automatic control_t with_twiddles(input control_t c, input logic inverse);
    control_t result;
    result = c;
    for (int lane = 0; lane < 3; lane++) begin
      result.lane_valid[lane] = 1'b1;
      result.lane_source[lane] = LANE_FROM_BUTTERFLY;
      result.lane_ctrl[lane] = inverse ? LANE_TWIDDLE_CONJ : LANE_TWIDDLE;
    end
    return result;
  endfunction

  // twiddle indices
  function automatic control_t with_twiddle_index(input control_t c, input int e1, input int e2, input int e3);
    control_t result;
    result = c;
    result.twiddle_read = 1'b1;
    result.twiddle_index[0] = 6'(e1);
    result.twiddle_index[1] = 6'(e2);
    result.twiddle_index[2] = 6'(e3);
    return result;
  endfunction

  function automatic control_t with_butterfly(input control_t c, input logic twiddled, input bfly_mode_t mode, input int shift);
    control_t result;
    result = c;
    result.bfly_valid = 1'b1;
    result.bfly_twiddled = twiddled;
    result.bfly_mode = mode;
    result.bfly_shift = 2'(shift);
    return result;
  endfunction

endpackage

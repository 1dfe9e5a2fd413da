module fde_engine
  import fde_pkg::*;
  import fde_control_pkg::*;
  import fde_program_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic [31:0] win_data,
  input  logic win_valid,
  input  logic win_start,

  output logic [39:0] sym_data,
  output logic sym_valid,

  input  logic ring_in_data,
  input  logic [1:0] ring_in_cmd,
  output logic ring_out_data,
  output logic [1:0] ring_out_cmd,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_side_rst_n;

  fde_reset_sync u_core_reset (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  fde_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .raw_rst_n  (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_side_rst_n)
  );

  // window port registers
  logic [31:0] sample_data;
  logic sample_valid;
  logic sample_start;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
    end else begin
      sample_valid <= win_valid;
      sample_start <= win_start && win_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= win_data;
  end

  // configuration ring and its crossings
  logic config_req;
  logic [CONFIG_W-1:0] config_data;
  logic config_ack;
  logic reload_req;
  logic length_req;
  logic [LENGTH_W-1:0] length_data;
  logic length_ack;
  logic length_valid;
  logic apply;
  logic config_valid;
  logic [MU_W-1:0] mu;
  logic [R2_W-1:0] r2;
  logic [THRESHOLD_W-1:0] threshold;
  logic restart;
  logic [LENGTH_W-1:0] active_length;
  logic [1:0] measured_filter;

  fde_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_side_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_cmd   (ring_in_cmd),
    .ring_out_data (ring_out_data),
    .ring_out_cmd  (ring_out_cmd),
    .config_req    (config_req),
    .config_data   (config_data),
    .config_ack    (config_ack),
    .reload_req    (reload_req),
    .length_req    (length_req),
    .length_data   (length_data),
    .length_ack    (length_ack),
    .length_valid  (length_valid)
  );

  fde_config_cdc u_config_cdc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .config_req    (config_req),
    .config_data   (config_data),
    .config_ack    (config_ack),
    .reload_req    (reload_req),
    .length_req    (length_req),
    .length_data   (length_data),
    .length_ack    (length_ack),
    .length_valid  (length_valid),
    .apply         (apply),
    .active_length (active_length),
    .config_valid  (config_valid),
    .mu            (mu),
    .r2            (r2),
    .threshold     (threshold),
    .restart       (restart)
  );

  // program
  control_t control;
  logic ready;
  logic symbols_begin;
  logic busy;
  logic window_done;
  logic window_bank;
  logic [1:0] load_k0;

  fde_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .window_done   (window_done),
    .window_bank   (window_bank),
    .config_valid  (config_valid),
    .active_length (active_length),
    .measured_filter (measured_filter),
    .ready         (ready),
    .apply         (apply),
    .symbols_begin (symbols_begin),
    .busy          (busy),
    .control       (control),
    .load_k0       (load_k0)
  );

  // the operand and fold registers hold no state between slots, so their clock stops
  // while the engine is idle
  logic datapath_clk;

  fde_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // memories
  logic [3:0][2*DATA_W-1:0] input_operand;
  logic [1:0][1:0][2*DATA_W-1:0] captured;
  logic [1:0][1:0][2*DATA_W-1:0] held;
  logic [7:0][3:0][2*DATA_W-1:0] history;
  logic [1:0][1:0][1:0][2*DATA_W-1:0] fold_low;
  logic [1:0][1:0][1:0][2*DATA_W-1:0] fold_high;
  logic [2*DATA_W-1:0] error_low;
  logic [2*DATA_W-1:0] error_high;
  logic [255:0] coef_distributed;
  logic [255:0] coef_kept;
  logic [3:0][ENERGY_W-1:0] energy;
  logic [LANES-1:0][2*LANE_RESULT_W-1:0] lane_result;

  fde_input_buffer u_input_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_start (sample_start),
    .ready        (ready),
    .control      (control),
    .window_done  (window_done),
    .window_bank  (window_bank),
    .operand      (input_operand)
  );

  fde_spectrum_store u_spectrum_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .control    (control),
    .history    (history),
    .fold_low   (fold_low),
    .fold_high  (fold_high),
    .error_low  (error_low),
    .error_high (error_high),
    .captured   (captured),
    .held       (held)
  );

  fde_coef_store u_coef_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .control     (control),
    .step_low    (lane_result[LANES-2]),
    .lane_result (lane_result[LANES-1]),
    .restart     (restart),
    .load_k0     (load_k0),
    .distributed (coef_distributed),
    .kept        (coef_kept),
    .energy      (energy)
  );

  // register file
  logic [RF_READ_PORTS-1:0][RF_ADDR_W-1:0] rf_read_address;
  logic [RF_READ_PORTS-1:0][RF_WORD_W-1:0] rf_read_data;
  logic [RF_WRITE_PORTS-1:0][RF_WORD_W-1:0] rf_write_data;
  logic [3:0][2*DATA_W-1:0] butterfly_result;

  always_comb begin
    rf_read_address = control.rf_read_address;
    for (int q = 0; q < RF_WRITE_PORTS; q++) begin
      rf_write_data[q] = butterfly_result[q];
      if (q < 2 && control.rf_write_lane[q]) begin
        rf_write_data[q] = {lane_result[q][LANE_RESULT_W+DATA_W-1:LANE_RESULT_W], lane_result[q][DATA_W-1:0]};
      end
    end
  end

  fde_regfile u_regfile (
    .clk      (clk),
    .rd_addr  (rf_read_address),
    .rd_data  (rf_read_data),
    .wr_en    (control.rf_write),
    .wr_addr  (control.rf_write_address),
    .wr_data  (rf_write_data)
  );

  // lags 32 to 63 of the last energy transform
  logic [1:0][2*DATA_W-1:0] tail;

  fde_tail_store u_tail_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .write      (control.tail_write),
    .read       (control.tail_read),
    .address    (control.tail_address),
    .filter     (control.tail_filter),
    .write_data (rf_read_data[5:4]),
    .mu_high    (mu[MU_W-1 -: 4]),
    .restart    (restart),
    .tail       (tail)
  );

  // twiddles, lanes and the butterfly
  logic [2:0][2*TWIDDLE_W-1:0] twiddle;
  logic [LANES-1:0][2*DATA_W-1:0] lane_a;
  logic [LANES-1:0][2*LANE_B_W-1:0] lane_b;
  logic [3:0][2*DATA_W-1:0] butterfly_operand;
  logic [2*DATA_W-1:0] symbol_now;
  logic [2*DATA_W-1:0] symbol_delayed;
  logic [2*SYMBOL_W-1:0] symbol;

  for (genvar i = 0; i < 3; i++) begin : g_twiddle
    fde_twiddle_rom u_twiddle_rom (
      .clk         (clk),
      .read_enable (control.twiddle_read),
      .index       (control.twiddle_index[i]),
      .twiddle     (twiddle[i])
    );
  end

  fde_operands u_operands (
    .clk               (datapath_clk),
    .control           (control),
    .rf_data           (rf_read_data),
    .captured          (captured),
    .held              (held),
    .input_operand     (input_operand),
    .coef_distributed  (coef_distributed),
    .coef_kept         (coef_kept),
    .tail              (tail),
    .twiddle           (twiddle),
    .symbol_now        (symbol_now),
    .symbol_delayed    (symbol_delayed),
    .lane_result       (lane_result),
    .butterfly_result  (butterfly_result),
    .mu                (mu),
    .r2                (r2),
    .lane_a            (lane_a),
    .lane_b            (lane_b),
    .butterfly_operand (butterfly_operand),
    .history           (history)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fde_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .operand_valid (control.lane_valid[lane]),
      .ctrl          (control.lane_ctrl[lane]),
      .a             (lane_a[lane]),
      .b             (lane_b[lane]),
      .result_valid  (),
      .result        (lane_result[lane])
    );
  end

  fde_butterfly u_butterfly (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .operand_valid (control.bfly_valid),
    .mode          (control.bfly_mode),
    .shift         (control.bfly_shift),
    .b             (butterfly_operand),
    .result_valid  (),
    .c             (butterfly_result)
  );

  fde_fold u_fold (
    .clk         (datapath_clk),
    .control     (control),
    .lane_result (lane_result),
    .fold_low    (fold_low),
    .fold_high   (fold_high)
  );

  fde_error u_error (
    .clk            (datapath_clk),
    .symbol         (symbol),
    .error_result   (lane_result[1]),
    .symbol_now     (symbol_now),
    .symbol_delayed (symbol_delayed),
    .error_low      (error_low),
    .error_high     (error_high)
  );

  // active length
  fde_tap_energy u_tap_energy (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lag_valid   (control.lag_valid),
    .lag_first   (control.lag_first),
    .lag_last    (control.lag_last),
    .lag_index   (control.lag_index),
    .energy      (energy),
    .threshold   (threshold),
    .restart     (restart),
    .length      (active_length),
    .length_done (),
    .measured_filter (measured_filter)
  );

  // symbols
  fde_output u_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .control       (control),
    .symbols_begin (symbols_begin),
    .outputs       (butterfly_result[3:2]),
    .symbol        (symbol),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid)
  );

endmodule

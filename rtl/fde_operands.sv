module fde_operands
  import fde_pkg::*;
  import fde_control_pkg::*;
  import fde_program_pkg::*;
(
  input  logic clk,

  input  control_t control,
  input  logic [RF_READ_PORTS-1:0][2*DATA_W-1:0] rf_data,
  input  logic [1:0][1:0][2*DATA_W-1:0] captured,
  input  logic [1:0][1:0][2*DATA_W-1:0] held,
  input  logic [3:0][2*DATA_W-1:0] input_operand,
  input  logic [255:0] coef_distributed,
  input  logic [255:0] coef_kept,
  input  logic [1:0][2*DATA_W-1:0] tail,
  input  logic [2:0][2*TWIDDLE_W-1:0] twiddle,
  input  logic [2*DATA_W-1:0] symbol_now,
  input  logic [2*DATA_W-1:0] symbol_delayed,
  input  logic [LANES-1:0][2*LANE_RESULT_W-1:0] lane_result,
  input  logic [3:0][2*DATA_W-1:0] butterfly_result,
  input  logic [MU_W-1:0] mu,
  input  logic [R2_W-1:0] r2,

  output logic [LANES-1:0][2*DATA_W-1:0] lane_a,
  output logic [LANES-1:0][2*LANE_B_W-1:0] lane_b,
  output logic [3:0][2*DATA_W-1:0] butterfly_operand,
  output logic [7:0][3:0][2*DATA_W-1:0] history
);

  localparam int COEF_FIELD = 2 * COEF_W;

  function automatic logic [2*LANE_B_W-1:0] widen(input logic [2*DATA_W-1:0] value);
    return {{(LANE_B_W-DATA_W){value[2*DATA_W-1]}}, value[2*DATA_W-1:DATA_W],
            {(LANE_B_W-DATA_W){value[DATA_W-1]}}, value[DATA_W-1:0]};
  endfunction

  function automatic logic [2*DATA_W-1:0] narrow(input logic [2*LANE_RESULT_W-1:0] value);
    return {value[LANE_RESULT_W+DATA_W-1:LANE_RESULT_W], value[DATA_W-1:0]};
  endfunction

  // butterfly operands
  logic [3:0][2*DATA_W-1:0] operand;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      unique case (control.operand[q])
        OPERAND_RF: operand[q] = rf_data[q];
        OPERAND_SPECTRUM: operand[q] = captured[control.operand_swap ^ (q / 2 == 1)][q % 2];
        OPERAND_INPUT: operand[q] = input_operand[q];
        OPERAND_COEF: operand[q] = q % 2 == 0
          ? coef_kept[COEF_FIELD*(2*int'(control.operand_filter)+q/2) +: COEF_FIELD]
          : coef_distributed[COEF_FIELD*(2*int'(control.operand_filter)+q/2) +: COEF_FIELD];
        OPERAND_TAIL: operand[q] = tail[q % 2];
        default: operand[q] = '0;
      endcase
    end
  end

  // butterfly output history
  logic [7:1][3:0][2*DATA_W-1:0] older;

  always_ff @(posedge clk) begin
    older <= {older[6:1], butterfly_result};
  end

  assign history = {older, butterfly_result};

  // lane operands
  // A bin product takes the y row from history depth j in cycle j of its block and the x row,
  // which left the butterfly a cycle earlier, from depth j + 1; term bit 0 selects the
  // polarization and bit 1 the bin k + 32.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] slot;
      logic [1:0] term;
      logic [1:0] filter;
      slot = bin_slot(int'(control.bin_cycle), lane);
      term = slot[1:0];
      filter = {slot[2], term[0]};
      lane_a[lane] = '0;
      lane_b[lane] = '0;
      unique case (control.lane_source[lane])
        LANE_FROM_BUTTERFLY: begin
          if (lane < 3) begin
            lane_a[lane] = operand[lane+1];
            lane_b[lane] = twiddle[lane < 3 ? lane : 0];
          end
        end
        LANE_FROM_BIN: begin
          if (slot[3]) begin
            lane_a[lane] = history[int'(control.bin_cycle) + (term[0] ? 0 : 1)][int'(control.bin_pair) + 2 * int'(term[1])];
            lane_b[lane] = widen(coef_distributed[COEF_FIELD*int'({filter, term[1]}) +: COEF_FIELD]);
          end
        end
        LANE_FROM_GRADIENT: begin
          if (lane < 2) begin
            lane_a[lane] = captured[control.operand_swap][lane % 2];
            lane_b[lane] = widen(held[control.gradient_pol ^ (lane % 2 == 1)][control.gradient_step]);
          end
        end
        LANE_FROM_ERROR: begin
          if (lane == 0) begin
            lane_a[lane] = symbol_now;
            lane_b[lane] = {{(LANE_B_W-(R2_W-LANE_B_W)){1'b0}}, r2};
          end else begin
            lane_a[lane] = symbol_delayed;
            lane_b[lane] = {{LANE_B_W{1'b0}}, lane_result[0][LANE_RESULT_W-1:0]};
          end
        end
        default: begin
          // the drain lanes 4 and 5 read ports 6 and 7
          if (lane >= LANES - 2) begin
            lane_a[lane] = rf_data[lane - LANES + RF_READ_PORTS];
            lane_b[lane] = control.lane_ctrl[lane].op == LANE_SCALE ? {{LANE_B_W{1'b0}}, mu} : '0;
          end
        end
      endcase
    end
  end

  // bypass delays
  logic [2:0][3:0][2*DATA_W-1:0] delayed;

  always_ff @(posedge clk) begin
    delayed <= {delayed[1:0], operand};
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      butterfly_operand[q] = delayed[2][q];
      if (q > 0 && control.bfly_twiddled) begin
        butterfly_operand[q] = narrow(lane_result[q-1]);
      end
    end
  end

endmodule

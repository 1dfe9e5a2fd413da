module fde_job_drain
  import fde_pkg::*;
  import fde_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fire,
  input  logic energy,
  input  logic [1:0] filter,
  input  logic [1:0] k0,

  output control_t control,
  output logic [1:0] load_k0
);

  // forward (step) or energy sub-transform k0 in one register block, drained by the
  // last lane into read-modify-writes of the coefficient SRAM, one word every 2 cycles
  localparam int DEPTH = 38;

  typedef struct packed {
    logic energy;
    logic [1:0] filter;
    logic [1:0] k0;
  } token_t;

  logic [DEPTH-1:0] valid;
  token_t [DEPTH-1:0] token;

  // the pipeline shifts only while a token is in flight, so that it holds still between jobs
  logic shifting;

  assign shifting = fire || valid != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (shifting) begin
      valid <= {valid[DEPTH-2:0], fire};
    end
  end

  // The fields have no reset, because they are read only under their valid bit, and an enable free
  // of the reset lets synthesis gate their clock.
  always_ff @(posedge clk) begin
    if (shifting) begin
      token[0] <= '{energy, filter, k0};
      for (int p = 1; p < DEPTH; p++) begin
        token[p] <= token[p-1];
      end
    end
  end

  int o;
  int m;
  int j;
  int block;
  int shift;
  int item;
  int e;
  int bin;
  logic twiddled;
  logic inverse;
  logic [6:0] source;

  always_comb begin
    control = '0;
    o = '0;
    m = '0;
    j = '0;
    block = '0;
    shift = '0;
    item = '0;
    e = '0;
    bin = '0;
    twiddled = '0;
    inverse = '0;
    source = '0;
    for (int p = 0; p < DEPTH; p++) begin
      if (valid[p]) begin
        o = p + 1 - LEAD;
        j = int'(token[p].k0);
        block = 16 * (j % 2);
        inverse = token[p].energy;
        shift = token[p].energy ? 2 : 1;
        source = token[p].energy ? REGION_ESPECTRUM : REGION_ERROR;

        // stage 2
        m = o + 2;
        if (m >= 0 && m < 4) begin
          for (int s = 0; s < 2; s++) begin
            control.sp_enable[s] = 1'b1;
            control.sp_address[s] = source + 7'(4 * j + m);
          end
        end
        m = o + 1;
        if (m >= 0 && m < 4 && j != 0) begin
          control = with_twiddle_index(control, 4 * j, 8 * j, 12 * j);
        end
        m = o;
        if (m >= 0 && m < 4) begin
          for (int q = 0; q < 4; q++) begin
            control.operand[q] = OPERAND_SPECTRUM;
          end
          control.operand_swap = token[p].k0[0];
          if (j != 0) begin
            control = with_twiddles(control, inverse);
          end
        end
        m = o - 3;
        if (m >= 0 && m < 4) begin
          control = with_butterfly(control, j != 0, inverse ? BFLY_R4_INV : BFLY_R4_FWD, shift);
        end
        m = o - 5;
        if (m >= 0 && m < 4) begin
          for (int k1 = 0; k1 < 4; k1++) begin
            control.rf_write[k1] = 1'b1;
            control.rf_write_address[k1] = RF_ADDR_W'(block + 4 * m + k1);
          end
        end

        // stage 3 in place
        m = o + 1 - 9;
        twiddled = !(j == 0 && m == 0);
        if (m >= 0 && m < 4 && twiddled) begin
          control = with_twiddle_index(control, j + 4 * m, 2 * (j + 4 * m), 3 * (j + 4 * m));
        end
        m = o - 9;
        twiddled = !(j == 0 && m == 0);
        if (m >= 0 && m < 4) begin
          for (int c = 0; c < 4; c++) begin
            control.operand[c] = OPERAND_RF;
            control.rf_read_address[c] = RF_ADDR_W'(block + 4 * c + m);
          end
          if (twiddled) begin
            control = with_twiddles(control, inverse);
          end
        end
        m = o - 12;
        twiddled = !(j == 0 && m == 0);
        if (m >= 0 && m < 4) begin
          control = with_butterfly(control, twiddled, inverse ? BFLY_R4_INV : BFLY_R4_FWD, shift);
        end
        m = o - 14;
        if (m >= 0 && m < 4) begin
          for (int q = 0; q < 4; q++) begin
            control.rf_write[q] = 1'b1;
            control.rf_write_address[q] = RF_ADDR_W'(block + 4 * q + m);
          end
        end

        // drain items: bins k and k + 32 of one word side by side on the last two lanes
        // through read ports 6 and 7, or one tap of the energy transform on the last lane
        item = o + 1 - 17;
        if (item >= 0 && item % 2 == 0 && item / 2 < 8) begin
          item = item / 2;
          e = item % 2;
          if (!token[p].energy) begin
            for (int step = 0; step < 2; step++) begin
              control.rf_read_address[RF_READ_PORTS-2+step] = RF_ADDR_W'(block + 4 * (e + 2 * step) + item / 2);
              control.lane_valid[LANES-2+step] = 1'b1;
              control.lane_source[LANES-2+step] = LANE_FROM_DRAIN;
              control.lane_ctrl[LANES-2+step] = LANE_STEP;
            end
          end else begin
            control.rf_read_address[RF_READ_PORTS-1] = RF_ADDR_W'(block + 4 * e + item / 2);
            control.lane_valid[LANES-1] = 1'b1;
            control.lane_source[LANES-1] = LANE_FROM_DRAIN;
            control.lane_ctrl[LANES-1] = LANE_ENERGY;
          end
        end

        // lags 32 + e and 48 + e into both banks of the tail store through read ports 4 and 5
        m = o - 18;
        if (token[p].energy && m >= 0 && m < 4) begin
          for (int half = 0; half < 2; half++) begin
            control.rf_read_address[4+half] = RF_ADDR_W'(block + 8 + 4 * half + m);
          end
          control.tail_write = 1'b1;
          control.tail_address = 4'(j + 4 * m);
          control.tail_filter = token[p].filter;
        end
        item = o - 17;
        if (item >= 0 && item % 2 == 0 && item / 2 < 8) begin
          item = item / 2;
          bin = j + 4 * (item / 2) + 16 * (item % 2);
          control.coef_enable = 1'b1;
          control.coef_address = token[p].energy ? 6'(32 + bin) : 6'(bin);
        end
        item = o - 19;
        if (item >= 0 && item % 2 == 0 && item / 2 < 8) begin
          control.coef_load = 1'b1;
          control.coef_kind = token[p].energy ? COEF_ENERGY : COEF_STEP;
          control.coef_filter = token[p].filter;
        end
        item = o - 20;
        if (item >= 0 && item % 2 == 0 && item / 2 < 8) begin
          item = item / 2;
          bin = j + 4 * (item / 2) + 16 * (item % 2);
          control.coef_enable = 1'b1;
          control.coef_write = 1'b1;
          control.coef_address = token[p].energy ? 6'(32 + bin) : 6'(bin);
          if (token[p].energy) begin
            control.lag_valid = 1'b1;
            control.lag_index = LAG_W'(bin);
            control.lag_first = j == 0 && item == 0;
            control.lag_last = j == 3 && item == 7;
          end
        end
      end
    end
  end

  // No control field carries k0 to the coefficient unit, so the job's k0 is taken from the
  // token whose load, set one cycle ago, is in this cycle. Loads never meet, so one token matches.
  always_comb begin
    load_k0 = '0;
    for (int p = LEAD + 19; p < DEPTH; p += 2) begin
      if (valid[p]) begin
        load_k0 = load_k0 | token[p].k0;
      end
    end
  end

endmodule

module fde_job_constraint
  import fde_pkg::*;
  import fde_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fire,
  input  logic [1:0] filter,
  input  logic [1:0] k0,
  input  logic [LENGTH_W-1:0] length,

  output control_t control
);

  // inverse sub-transform k0 of the gradient in one register block, the lag mask,
  // and stage 1 of the forward transform on the bypass path into the error region
  localparam int DEPTH = 34;

  typedef struct packed {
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
      token[0] <= '{filter, k0};
      for (int p = 1; p < DEPTH; p++) begin
        token[p] <= token[p-1];
      end
    end
  end

  int o;
  int m;
  int j;
  int block;
  int lag;
  int first_lag;
  int last_lag;
  int h;
  int d;
  logic twiddled;
  int k0n;

  always_comb begin
    control = '0;
    o = '0;
    m = '0;
    j = '0;
    block = '0;
    lag = '0;
    first_lag = '0;
    last_lag = '0;
    h = '0;
    d = '0;
    twiddled = '0;
    k0n = '0;
    first_lag = 16 - int'(length) / 2;
    last_lag = 15 + int'(length) / 2;
    for (int p = 0; p < DEPTH; p++) begin
      if (valid[p]) begin
        o = p + 1 - LEAD;
        j = int'(token[p].k0);
        block = 16 * (j % 2);

        // stage 2
        m = o + 2;
        if (m >= 0 && m < 4) begin
          for (int s = 0; s < 2; s++) begin
            control.sp_enable[s] = 1'b1;
            control.sp_address[s] = REGION_SCRATCH + 7'(4 * j + m);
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
            control = with_twiddles(control, 1'b1);
          end
        end
        m = o - 3;
        if (m >= 0 && m < 4) begin
          control = with_butterfly(control, j != 0, BFLY_R4_INV, 1);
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
            control = with_twiddles(control, 1'b1);
          end
        end
        m = o - 12;
        twiddled = !(j == 0 && m == 0);
        if (m >= 0 && m < 4) begin
          control = with_butterfly(control, twiddled, BFLY_R4_INV, 0);
        end
        m = o - 14;
        if (m >= 0 && m < 4) begin
          for (int q = 0; q < 4; q++) begin
            control.rf_write[q] = 1'b1;
            control.rf_write_address[q] = RF_ADDR_W'(block + 4 * q + m);
          end
        end

        // lag mask and forward stage 1, lags 32 to 63 from the tail store
        m = o - 16;
        if (m >= 0 && m < 4) begin
          control.tail_read = 1'b1;
          control.tail_address = 4'(j + 4 * m);
          control.tail_filter = token[p].filter;
        end
        m = o - 17;
        if (m >= 0 && m < 4) begin
          for (int a = 0; a < 4; a++) begin
            lag = j + 4 * m + 16 * a;
            control.rf_read_address[a] = RF_ADDR_W'(block + 4 * a + m);
            if (a >= 2) begin
              control.operand[a] = OPERAND_TAIL;
            end else if (lag >= first_lag && lag <= last_lag) begin
              control.operand[a] = OPERAND_RF;
            end else begin
              control.operand[a] = OPERAND_ZERO;
            end
          end
        end
        m = o - 20;
        if (m >= 0 && m < 4) begin
          control = with_butterfly(control, 1'b0, BFLY_R4_FWD, 1);
        end

        // forward stage 1 words
        if (o == 23 || o == 28 || o == 29 || o == 30) begin
          h = (o == 23 || o == 28) ? 0 : 1;
          for (int s = 0; s < 2; s++) begin
            k0n = ((o == 23 || o == 29) ? 0 : 2) + (s ^ h);
            d = o - (22 + 2 * h);
            control.sp_enable[s] = 1'b1;
            control.sp_write[s] = 1'b1;
            control.sp_address[s] = REGION_ERROR + 7'(4 * k0n + j);
            control.sp_source[s] = WRITE_FROM_HISTORY;
            control.sp_low[s] = {3'(d), 2'(k0n)};
            control.sp_high[s] = {3'(d - 1), 2'(k0n)};
          end
        end
      end
    end
  end

endmodule

module fde_job_gradient
  import fde_pkg::*;
  import fde_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fire,
  input  logic [1:0] filter,
  input  logic [2:0] group,

  output control_t control
);

  // two butterflies (b = 2h and 2h + 1 at column c) of the constraint's inverse stage 1;
  // their inputs G = E conj(X) come from lanes 0 and 1 through register entries 16 to 23
  localparam int DEPTH = 25;

  typedef struct packed {
    logic [1:0] filter;
    logic [2:0] group;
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
      token[0] <= '{filter, group};
      for (int p = 1; p < DEPTH; p++) begin
        token[p] <= token[p-1];
      end
    end
  end

  int o;
  int r;
  int n;
  int c;
  int h;
  int out_pol;
  int in_pol;
  int d;
  int k0;

  always_comb begin
    control = '0;
    o = '0;
    r = '0;
    n = '0;
    c = '0;
    h = '0;
    out_pol = '0;
    in_pol = '0;
    d = '0;
    k0 = '0;
    for (int p = 0; p < DEPTH; p++) begin
      if (valid[p]) begin
        o = p + 1 - LEAD;
        out_pol = int'(token[p].filter[1]);
        in_pol = int'(token[p].filter[0]);
        c = int'(token[p].group) / 2;
        h = int'(token[p].group) % 2;

        for (int second = 0; second < 2; second++) begin
          r = o - 3 * second;
          n = 4 * (2 * h + second) + c;

          // spectrum and error reads
          if (r == 0) begin
            for (int s = 0; s < 2; s++) begin
              control.sp_enable[s] = 1'b1;
              control.sp_address[s] = REGION_ADAPTING + 7'(16 * in_pol + 4 * (n % 4) + n / 4);
            end
          end
          if (r == 1) begin
            control.sp_enable[(n >= 8 ? 1 : 0) ^ out_pol] = 1'b1;
            control.sp_address[(n >= 8 ? 1 : 0) ^ out_pol] = REGION_ESPECTRUM + 7'(8 * out_pol + n % 8);
          end
          if (r == 2) begin
            control.sp_hold = 2'b11;
          end

          // gradient products
          if (r == 3 || r == 4) begin
            control.gradient_step = r == 4;
            control.gradient_pol = 1'(in_pol);
            control.operand_swap = 1'((n >= 8 ? 1 : 0) ^ out_pol);
            for (int lane = 0; lane < 2; lane++) begin
              control.lane_valid[lane] = 1'b1;
              control.lane_source[lane] = LANE_FROM_GRADIENT;
              control.lane_ctrl[lane] = LANE_GRADIENT;
            end
          end
          if (r == 6 || r == 7) begin
            for (int lane = 0; lane < 2; lane++) begin
              control.rf_write[lane] = 1'b1;
              control.rf_write_lane[lane] = 1'b1;
              control.rf_write_address[lane] = RF_ADDR_W'(16 + 4 * second + lane + 2 * (r - 6));
            end
          end

          // inverse stage 1
          if (r == 8) begin
            for (int a = 0; a < 4; a++) begin
              control.operand[a] = OPERAND_RF;
              control.rf_read_address[a] = RF_ADDR_W'(16 + 4 * second + a);
            end
          end
          if (r == 11) begin
            control = with_butterfly(control, 1'b0, BFLY_R4_INV, 1);
          end
        end

        // stage 1 words
        if (o == 17 || o == 20) begin
          for (int s = 0; s < 2; s++) begin
            k0 = (o == 17 ? 0 : 2) + (s ^ h);
            d = o - 13;
            control.sp_enable[s] = 1'b1;
            control.sp_write[s] = 1'b1;
            control.sp_address[s] = REGION_SCRATCH + 7'(4 * k0 + c);
            control.sp_source[s] = WRITE_FROM_HISTORY;
            control.sp_low[s] = {3'(d), 2'(k0)};
            control.sp_high[s] = {3'(d - 3), 2'(k0)};
          end
        end
      end
    end
  end

endmodule

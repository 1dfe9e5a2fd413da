module fde_job_error
  import fde_pkg::*;
  import fde_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fire,
  input  logic pol,

  output control_t control
);

  // sixteen kept symbols in pairs n, n + 4 with n = 8h + c; each pair leaves as the
  // words (e, e') and (-e, -e') of the error transform's first stage
  localparam int DEPTH = 26;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] job_pol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], fire};
    end
  end

  // the polarity follows the valid bits, and holds still between jobs as they do
  always_ff @(posedge clk) begin
    if (fire || valid != '0) begin
      job_pol <= {job_pol[DEPTH-2:0], pol};
    end
  end

  int o;
  int item;
  int pair;
  int s;

  always_comb begin
    control = '0;
    o = '0;
    item = '0;
    pair = '0;
    s = '0;
    for (int p = 0; p < DEPTH; p++) begin
      if (valid[p]) begin
        o = p + 1 - LEAD;

        // distance
        item = o;
        if (item >= 0 && item < 16) begin
          pair = item / 2;
          control.symbol_read = 1'b1;
          control.symbol_pol = job_pol[p];
          control.symbol_index = 4'(8 * (pair / 4) + pair % 4 + 4 * (item % 2));
          control.lane_valid[0] = 1'b1;
          control.lane_source[0] = LANE_FROM_ERROR;
          control.lane_ctrl[0] = LANE_ERROR_D;
        end

        // error
        item = o - 3;
        if (item >= 0 && item < 16) begin
          control.lane_valid[1] = 1'b1;
          control.lane_source[1] = LANE_FROM_ERROR;
          control.lane_ctrl[1] = LANE_ERROR_E;
        end

        // error transform stage 1 words
        item = o - 8;
        if (item >= 0 && item < 16 && item % 2 == 0) begin
          pair = item / 2;
          for (int k0 = 0; k0 < 2; k0++) begin
            s = k0 ^ (pair / 4);
            control.sp_enable[s] = 1'b1;
            control.sp_write[s] = 1'b1;
            control.sp_address[s] = REGION_ERROR + 7'(8 * int'(job_pol[p]) + 4 * k0 + pair % 4);
            control.sp_source[s] = WRITE_FROM_ERROR;
            control.sp_negate[s] = 1'(k0);
          end
        end
      end
    end
  end

endmodule

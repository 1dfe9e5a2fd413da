module fde_job_energy_pass
  import fde_pkg::*;
  import fde_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fire,
  input  logic [2:0] group,
  input  logic [1:0] filter,

  output control_t control
);

  // two butterflies of the energy transform's stage 1, straight from the active words
  // n, n + 16 of one filter; the first word waits in the coefficient hold register
  localparam int DEPTH = 16;

  typedef struct packed {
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
      token[0] <= '{group};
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
  int k0;

  always_comb begin
    control = '0;
    o = '0;
    r = '0;
    n = '0;
    c = '0;
    h = '0;
    k0 = '0;
    for (int p = 0; p < DEPTH; p++) begin
      if (valid[p]) begin
        o = p + 1 - LEAD;
        c = int'(token[p].group) / 2;
        h = int'(token[p].group) % 2;
        for (int second = 0; second < 2; second++) begin
          r = o - 2 * second;
          n = 4 * (2 * h + second) + c;
          if (r == 0 || r == 1) begin
            control.coef_enable = 1'b1;
            control.coef_address = 6'(32 + n + 16 * r);
          end
          if (r == 3) begin
            control.coef_keep = 1'b1;
          end
          if (r == 4) begin
            for (int q = 0; q < 4; q++) begin
              control.operand[q] = OPERAND_COEF;
            end
            control.operand_filter = filter;
          end
          if (r == 7) begin
            control = with_butterfly(control, 1'b0, BFLY_R4_INV, 2);
          end
        end
        if (o == 11 || o == 12) begin
          for (int s = 0; s < 2; s++) begin
            k0 = (o == 11 ? 0 : 2) + (s ^ h);
            control.sp_enable[s] = 1'b1;
            control.sp_write[s] = 1'b1;
            control.sp_address[s] = REGION_ESPECTRUM + 7'(4 * k0 + c);
            control.sp_source[s] = WRITE_FROM_HISTORY;
            control.sp_low[s] = {3'(o - 9), 2'(k0)};
            control.sp_high[s] = {3'(o - 11), 2'(k0)};
          end
        end
      end
    end
  end

endmodule

module fde_job_round
  import fde_pkg::*;
  import fde_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fire,
  input  logic [2:0] group,

  output control_t control
);

  // four active words from their accumulators, every 3 cycles: read the accumulator,
  // read the active word for its energies, write the active word 4 cycles later
  localparam int DEPTH = 18;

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
  int a;
  int word;

  always_comb begin
    control = '0;
    o = '0;
    a = '0;
    word = '0;
    for (int p = 0; p < DEPTH; p++) begin
      if (valid[p]) begin
        o = p + 1 - LEAD;
        for (int i = 0; i < 4; i++) begin
          a = o - 3 * i;
          word = 4 * int'(token[p].group) + i;
          if (a == 0) begin
            control.coef_enable = 1'b1;
            control.coef_address = 6'(word);
          end
          if (a == 1) begin
            control.coef_enable = 1'b1;
            control.coef_address = 6'(32 + word);
          end
          if (a == 2) begin
            control.round_keep_active = 1'b1;
          end
          if (a == 3) begin
            control.round_keep_word = 1'b1;
          end
          if (a == 4) begin
            control.coef_load = 1'b1;
            control.coef_kind = COEF_ROUND;
          end
          if (a == 5) begin
            control.coef_enable = 1'b1;
            control.coef_write = 1'b1;
            control.coef_address = 6'(32 + word);
          end
        end
      end
    end
  end

endmodule

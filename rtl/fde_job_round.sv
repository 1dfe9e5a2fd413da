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
    logic valid;
    logic [2:0] group;
  } token_t;

  token_t [DEPTH-1:0] token;

  // the pipeline shifts only while a token is in flight, so that it holds still between jobs
  logic shifting;

  always_comb begin
    shifting = fire;
    for (int p = 0; p < DEPTH; p++) begin
      shifting = shifting | token[p].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token <= '0;
    end else if (shifting) begin
      token[0] <= '{fire, group};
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
      if (token[p].valid) begin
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

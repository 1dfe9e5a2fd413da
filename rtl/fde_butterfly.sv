module fde_butterfly
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic operand_valid,
  input  bfly_mode_t mode,
  input  logic [1:0] shift,
  input  logic [3:0][2*DATA_W-1:0] b,

  output logic result_valid,
  output logic [3:0][2*DATA_W-1:0] c
);

  localparam int FIRST_W = DATA_W + 1;
  localparam int SECOND_W = DATA_W + 2;

  typedef struct packed {
    logic signed [FIRST_W-1:0] q;
    logic signed [FIRST_W-1:0] i;
  } first_t;

  typedef struct packed {
    logic signed [SECOND_W-1:0] q;
    logic signed [SECOND_W-1:0] i;
  } second_t;

  typedef struct packed {
    logic signed [DATA_W-1:0] q;
    logic signed [DATA_W-1:0] i;
  } input_t;

  // round half away from zero by 0, 1 or 2 bits, then saturate to 12 bits
  function automatic logic [DATA_W-1:0] scale(input logic signed [SECOND_W-1:0] value, input logic [1:0] amount);
    logic signed [SECOND_W:0] widened;
    logic signed [SECOND_W:0] away;
    logic signed [SECOND_W:0] shifted;

    widened = (SECOND_W+1)'(value);
    away = value < 0 ? '0 : (SECOND_W+1)'(1);
    unique case (amount)
      2'd0: shifted = widened;
      2'd1: shifted = (widened + away) >>> 1;
      default: shifted = (widened + away + (SECOND_W+1)'(1)) >>> 2;
    endcase

    if (shifted > (SECOND_W+1)'(2047)) begin
      return DATA_W'(2047);
    end else if (shifted < -(SECOND_W+1)'(2048)) begin
      return DATA_W'(-2048);
    end
    return DATA_W'(shifted);
  endfunction

  // first layer: pairs (b0, b2) and (b1, b3)
  input_t left_0;
  input_t right_0;
  input_t left_1;
  input_t right_1;
  first_t [3:0] first;

  assign left_0 = b[0];
  assign right_0 = b[2];
  assign left_1 = b[1];
  assign right_1 = b[3];

  always_comb begin
    first[0].i = FIRST_W'(left_0.i) + FIRST_W'(right_0.i);
    first[0].q = FIRST_W'(left_0.q) + FIRST_W'(right_0.q);
    first[1].i = FIRST_W'(left_0.i) - FIRST_W'(right_0.i);
    first[1].q = FIRST_W'(left_0.q) - FIRST_W'(right_0.q);
    first[2].i = FIRST_W'(left_1.i) + FIRST_W'(right_1.i);
    first[2].q = FIRST_W'(left_1.q) + FIRST_W'(right_1.q);
    first[3].i = FIRST_W'(left_1.i) - FIRST_W'(right_1.i);
    first[3].q = FIRST_W'(left_1.q) - FIRST_W'(right_1.q);
  end

  logic valid_1;
  logic inverse_1;
  logic [1:0] shift_1;
  first_t [3:0] first_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      inverse_1 <= mode == BFLY_R4_INV;
      shift_1 <= shift;
      first_1 <= first;
    end
  end

  // second layer, with j and -j swapped for the inverse
  second_t [3:0] second;

  always_comb begin
    second[0].i = SECOND_W'(first_1[0].i) + SECOND_W'(first_1[2].i);
    second[0].q = SECOND_W'(first_1[0].q) + SECOND_W'(first_1[2].q);
    second[2].i = SECOND_W'(first_1[0].i) - SECOND_W'(first_1[2].i);
    second[2].q = SECOND_W'(first_1[0].q) - SECOND_W'(first_1[2].q);
    if (!inverse_1) begin
      second[1].i = SECOND_W'(first_1[1].i) + SECOND_W'(first_1[3].q);
      second[1].q = SECOND_W'(first_1[1].q) - SECOND_W'(first_1[3].i);
      second[3].i = SECOND_W'(first_1[1].i) - SECOND_W'(first_1[3].q);
      second[3].q = SECOND_W'(first_1[1].q) + SECOND_W'(first_1[3].i);
    end else begin
      second[1].i = SECOND_W'(first_1[1].i) - SECOND_W'(first_1[3].q);
      second[1].q = SECOND_W'(first_1[1].q) + SECOND_W'(first_1[3].i);
      second[3].i = SECOND_W'(first_1[1].i) + SECOND_W'(first_1[3].q);
      second[3].q = SECOND_W'(first_1[1].q) - SECOND_W'(first_1[3].i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      for (int k = 0; k < 4; k++) begin
        c[k] <= {scale(second[k].q, shift_1), scale(second[k].i, shift_1)};
      end
    end
  end

endmodule

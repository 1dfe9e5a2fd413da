module fde_lane
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic operand_valid,
  input  lane_ctrl_t ctrl,
  input  logic [2*DATA_W-1:0] a,
  input  logic [2*LANE_B_W-1:0] b,

  output logic result_valid,
  output logic [2*LANE_RESULT_W-1:0] result
);

  localparam int W = LANE_PRODUCT_W;
  localparam int M_W = LANE_B_W + 1;
  localparam int PP_W = M_W + 1;
  localparam int DIGITS = DATA_W / 2;
  localparam int ROWS = 2 * DIGITS + 3;

  typedef logic [W-1:0] row_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } redundant_t;

  // booth radix-4 rows of digit(x) * m, negated when asked
  function automatic void booth_rows(
    input logic [DATA_W-1:0] x,
    input logic signed [M_W-1:0] m,
    input logic negate,
    output row_t rows [DIGITS],
    output logic last_neg
  );
    logic [DATA_W:0] bits;
    logic one;
    logic two;
    logic neg;
    logic [PP_W-1:0] pick;
    logic [PP_W-1:0] m_ext;
    logic previous_neg;

    bits = {x, 1'b0};
    m_ext = PP_W'(m);
    previous_neg = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      one = bits[2*i+1] ^ bits[2*i];
      two = (bits[2*i+2] ^ bits[2*i+1]) & ~one;
      neg = bits[2*i+2] ^ negate;
      pick = ({PP_W{one}} & m_ext) | ({PP_W{two}} & {m_ext[PP_W-2:0], 1'b0});
      pick = pick ^ {PP_W{neg}};
      rows[i] = row_t'({~pick[PP_W-1], pick[PP_W-2:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2*i-2] = previous_neg;
      end
      previous_neg = neg;
    end
    last_neg = previous_neg;
  endfunction

  // carry-save reduction, 15 rows to 2 in six levels
  function automatic redundant_t compress(input row_t rows [ROWS]);
    localparam int LEVELS = 6;
    localparam int COUNT [LEVELS+1] = '{15, 10, 7, 5, 4, 3, 2};
    row_t level_rows [LEVELS+1][ROWS];
    int groups;
    redundant_t pair;

    for (int level = 0; level <= LEVELS; level++) begin
      for (int r = 0; r < ROWS; r++) begin
        level_rows[level][r] = level == 0 ? rows[r] : '0;
      end
    end
    for (int level = 0; level < LEVELS; level++) begin
      groups = COUNT[level] / 3;
      for (int g = 0; g < groups; g++) begin
        level_rows[level+1][2*g] = level_rows[level][3*g] ^ level_rows[level][3*g+1] ^ level_rows[level][3*g+2];
        level_rows[level+1][2*g+1] = ((level_rows[level][3*g] & level_rows[level][3*g+1])
                                    | (level_rows[level][3*g] & level_rows[level][3*g+2])
                                    | (level_rows[level][3*g+1] & level_rows[level][3*g+2])) << 1;
      end
      for (int r = 0; r < COUNT[level] % 3; r++) begin
        level_rows[level+1][2*groups+r] = level_rows[level][3*groups+r];
      end
    end
    pair.sum = level_rows[LEVELS][0];
    pair.carry = level_rows[LEVELS][1];
    return pair;
  endfunction

  // operand capture
  logic valid_0;
  lane_ctrl_t ctrl_0;
  logic signed [DATA_W-1:0] a_i;
  logic signed [DATA_W-1:0] a_q;
  logic signed [LANE_B_W-1:0] b_i;
  logic signed [LANE_B_W-1:0] b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      ctrl_0 <= ctrl;
      a_i <= a[DATA_W-1:0];
      a_q <= a[2*DATA_W-1:DATA_W];
      b_i <= b[LANE_B_W-1:0];
      b_q <= b[2*LANE_B_W-1:LANE_B_W];
    end
  end

  // multiplicands: b, or a itself for the square
  logic square;
  logic conjugate;
  logic signed [M_W-1:0] m_i;
  logic signed [M_W-1:0] m_q;

  assign square = ctrl_0.op == LANE_SQR;
  assign conjugate = ctrl_0.op == LANE_MULC || square;

  always_comb begin
    unique case (ctrl_0.op)
      LANE_SQR: begin
        m_i = M_W'(a_i);
        m_q = M_W'(a_q);
      end
      LANE_SCALE: begin
        m_i = ctrl_0.b_unsigned ? {1'b0, b_i} : M_W'(b_i);
        m_q = '0;
      end
      default: begin
        m_i = M_W'(b_i);
        m_q = M_W'(b_q);
      end
    endcase
  end

  // rounding bias 2^(s-1) - 1, completed after the final add
  row_t bias;

  always_comb begin
    unique case (ctrl_0.shift)
      LANE_SHIFT_4: bias = row_t'((1 << 3) - 1);
      LANE_SHIFT_6: bias = row_t'((1 << 5) - 1);
      LANE_SHIFT_8: bias = row_t'((1 << 7) - 1);
      LANE_SHIFT_10: bias = row_t'((1 << 9) - 1);
      LANE_SHIFT_14: bias = row_t'((1 << 13) - 1);
      default: bias = row_t'((1 << 15) - 1);
    endcase
  end

  // the inverted sign bits of all twelve rows leave this constant behind
  localparam row_t SIGN_FIX = row_t'(-(2 * 1365) << (PP_W - 1));

  // square offset R = {bQ[1:0], bI}, subtracted as ~R + 1 - 2^18
  localparam int OFFSET_W = LANE_B_W + 2;
  localparam row_t OFFSET_FIX = row_t'(1 - (1 << OFFSET_W));

  logic [OFFSET_W-1:0] offset_inverse;
  row_t offset_row;
  row_t constant_i;
  row_t constant_q;

  assign offset_inverse = ~{b_q[1:0], b_i};
  assign offset_row = square ? row_t'(offset_inverse) : '0;
  assign constant_i = SIGN_FIX + bias + (square ? OFFSET_FIX : '0);
  assign constant_q = SIGN_FIX + bias;

  // partial products
  // I = aI mI -+ aQ mQ, Q = aQ mI +- aI mQ (lower sign for the conjugate)
  row_t rows_i [ROWS];
  row_t rows_q [ROWS];
  redundant_t product_i;
  redundant_t product_q;

  always_comb begin
    row_t part [DIGITS];
    logic neg_a;
    logic neg_b;

    booth_rows(a_i, m_i, 1'b0, part, neg_a);
    for (int i = 0; i < DIGITS; i++) begin
      rows_i[i] = part[i];
    end
    booth_rows(a_q, m_q, ~conjugate, part, neg_b);
    for (int i = 0; i < DIGITS; i++) begin
      rows_i[DIGITS+i] = part[i];
    end
    rows_i[2*DIGITS] = row_t'({neg_a & neg_b, neg_a ^ neg_b}) << (DATA_W - 2);
    rows_i[2*DIGITS+1] = constant_i;
    rows_i[2*DIGITS+2] = offset_row;

    booth_rows(a_q, m_i, 1'b0, part, neg_a);
    for (int i = 0; i < DIGITS; i++) begin
      rows_q[i] = part[i];
    end
    booth_rows(a_i, m_q, conjugate, part, neg_b);
    for (int i = 0; i < DIGITS; i++) begin
      rows_q[DIGITS+i] = part[i];
    end
    rows_q[2*DIGITS] = row_t'({neg_a & neg_b, neg_a ^ neg_b}) << (DATA_W - 2);
    rows_q[2*DIGITS+1] = constant_q;
    rows_q[2*DIGITS+2] = '0;
  end

  assign product_i = compress(rows_i);
  assign product_q = compress(rows_q);

  // carry-save register
  logic valid_1;
  lane_shift_t shift_1;
  lane_sat_t sat_1;
  redundant_t product_i_1;
  redundant_t product_q_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_0) begin
      shift_1 <= ctrl_0.shift;
      sat_1 <= ctrl_0.sat;
      product_i_1 <= product_i;
      product_q_1 <= product_q;
    end
  end

  // final add, round half away from zero, saturate
  // the sum is v + 2^(s-1) - 1, and one more is added unless it is negative
  function automatic logic [LANE_RESULT_W-1:0] finish(
    input redundant_t product,
    input lane_shift_t shift,
    input lane_sat_t sat
  );
    row_t biased;
    row_t biased_up;
    logic signed [W-1:0] rounded;
    logic signed [W-1:0] shifted;
    logic [LANE_RESULT_W-1:0] limited;

    biased = product.sum + product.carry;
    biased_up = product.sum + product.carry + row_t'(1);
    rounded = biased[W-1] ? biased : biased_up;

    unique case (shift)
      LANE_SHIFT_4: shifted = rounded >>> 4;
      LANE_SHIFT_6: shifted = rounded >>> 6;
      LANE_SHIFT_8: shifted = rounded >>> 8;
      LANE_SHIFT_10: shifted = rounded >>> 10;
      LANE_SHIFT_14: shifted = rounded >>> 14;
      default: shifted = rounded >>> 16;
    endcase

    unique case (sat)
      LANE_SAT_S12: begin
        if (shifted > W'(2047)) begin
          limited = LANE_RESULT_W'(2047);
        end else if (shifted < -W'(2048)) begin
          limited = LANE_RESULT_W'(-2048);
        end else begin
          limited = LANE_RESULT_W'(shifted);
        end
      end
      LANE_SAT_U16: begin
        if (shifted < 0) begin
          limited = '0;
        end else if (shifted > W'(65535)) begin
          limited = '1;
        end else begin
          limited = LANE_RESULT_W'(shifted);
        end
      end
      default: begin
        if (shifted > W'(32767)) begin
          limited = LANE_RESULT_W'(32767);
        end else if (shifted < -W'(32768)) begin
          limited = LANE_RESULT_W'(-32768);
        end else begin
          limited = LANE_RESULT_W'(shifted);
        end
      end
    endcase
    return limited;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      result <= {finish(product_q_1, shift_1, sat_1), finish(product_i_1, shift_1, sat_1)};
    end
  end

endmodule

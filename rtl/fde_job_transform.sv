module fde_job_transform
  import fde_pkg::*;
  import fde_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fire,
  input  transform_t kind,
  input  logic [1:0] k0,
  input  logic pol,
  input  logic odd,

  output control_t control
);

  // a job is stage 2 from the spectrum SRAMs into register entries 0 to 15 and
  // stage 3 out to the error spectrum region or the output unit; jobs follow each
  // other every 8 cycles, and odd jobs store stage 2 transposed so that each one
  // writes the entries the previous job's stage 3 has just read
  localparam int DEPTH = 25;

  typedef struct packed {
    transform_t kind;
    logic [1:0] k0;
    logic pol;
    logic odd;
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
      token[0] <= '{kind, k0, pol, odd};
      for (int p = 1; p < DEPTH; p++) begin
        token[p] <= token[p-1];
      end
    end
  end

  function automatic int entry(input logic odd_job, input int k1, input int c);
    return odd_job ? 4 * k1 + c : 4 * c + k1;
  endfunction

  int o;
  int m;
  int exponent;
  logic inverse;
  logic [6:0] source;
  logic twiddled;
  int sram;

  always_comb begin
    control = '0;
    o = '0;
    m = '0;
    exponent = '0;
    inverse = '0;
    source = '0;
    twiddled = '0;
    sram = 0;
    for (int p = 0; p < DEPTH; p++) begin
      if (valid[p]) begin
        o = p + 1 - LEAD;
        inverse = token[p].kind == TRANSFORM_INVERSE;
        source = (inverse ? REGION_ZFOLD : REGION_ERROR) + 7'(8 * int'(token[p].pol));

        // stage 2
        m = o + 2;
        if (m >= 0 && m < 4) begin
          for (int s = 0; s < 2; s++) begin
            control.sp_enable[s] = 1'b1;
            control.sp_address[s] = source + 7'(4 * int'(token[p].k0) + m);
          end
        end
        m = o + 1;
        if (m >= 0 && m < 4 && token[p].k0 != 2'd0) begin
          exponent = 8 * int'(token[p].k0);
          control = with_twiddle_index(control, exponent, 2 * exponent, 3 * exponent);
        end
        m = o;
        if (m >= 0 && m < 4) begin
          for (int q = 0; q < 4; q++) begin
            control.operand[q] = OPERAND_SPECTRUM;
          end
          control.operand_swap = token[p].k0[0];
          if (token[p].k0 != 2'd0) begin
            control = with_twiddles(control, inverse);
          end
        end
        m = o - 3;
        if (m >= 0 && m < 4) begin
          control = with_butterfly(control, token[p].k0 != 2'd0, inverse ? BFLY_R4_INV : BFLY_R4_FWD, 1);
        end
        m = o - 5;
        if (m >= 0 && m < 4) begin
          for (int k1 = 0; k1 < 4; k1++) begin
            control.rf_write[k1] = 1'b1;
            control.rf_write_address[k1] = RF_ADDR_W'(entry(token[p].odd, k1, m));
          end
        end

        // stage 3
        m = o + 1 - 12;
        twiddled = !(token[p].k0 == 2'd0 && m == 0);
        if (m >= 0 && m < 4 && twiddled) begin
          exponent = 2 * (int'(token[p].k0) + 2 * m);
          control = with_twiddle_index(control, exponent, 2 * exponent, 3 * exponent);
        end
        m = o - 12;
        twiddled = !(token[p].k0 == 2'd0 && m == 0);
        if (m >= 0 && m < 4) begin
          for (int c = 0; c < 4; c++) begin
            control.operand[c] = OPERAND_RF;
            control.rf_read_address[c] = RF_ADDR_W'(entry(token[p].odd, m, c));
          end
          if (twiddled) begin
            control = with_twiddles(control, inverse);
          end
        end
        m = o - 15;
        twiddled = !(token[p].k0 == 2'd0 && m == 0);
        if (m >= 0 && m < 4) begin
          control = with_butterfly(control, twiddled, inverse ? BFLY_R4_INV : BFLY_R4_FWD, 1);
        end

        // stage 3 outputs
        m = o - 17;
        if (m >= 0 && m < 4 && token[p].kind == TRANSFORM_INVERSE) begin
          control.symbol_write = 2'b11;
          control.symbol_write_pol = token[p].pol;
          control.symbol_write_index[0] = 4'(int'(token[p].k0) + 2 * m);
          control.symbol_write_index[1] = 4'(int'(token[p].k0) + 2 * m + 8);
        end
        m = o - 18;
        if (m >= 0 && m < 4 && token[p].kind != TRANSFORM_INVERSE) begin
          for (int half = 0; half < 2; half++) begin
            sram = half ^ int'(token[p].pol);
            control.sp_enable[sram] = 1'b1;
            control.sp_write[sram] = 1'b1;
            control.sp_address[sram] = REGION_ESPECTRUM + 7'(8 * int'(token[p].pol) + int'(token[p].k0) + 2 * m);
            control.sp_source[sram] = WRITE_FROM_HISTORY;
            control.sp_low[sram] = {3'd1, 2'(half)};
            control.sp_high[sram] = {3'd1, 2'(half + 2)};
          end
        end
      end
    end
  end

endmodule

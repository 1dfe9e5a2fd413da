module fde_job_forward_bin
  import fde_pkg::*;
  import fde_control_pkg::*;
  import fde_program_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fire,
  input  logic adapting,

  output control_t control
);

  // The sub-transforms of x (entries 0 to 15) and y (16 to 31) for one k0 run side by side, in
  // blocks of BLOCK cycles, one per row m: stage 2 column m of the next k0 for x and y, then
  // stage 3 row m of this k0 for x and y. Each row goes from the butterfly history into the
  // bin products of its two fold pairs, on the lanes that the program's table gives.
  localparam int PROLOGUE = 2;
  localparam int SPAN = STREAM_START + 16 * BLOCK + 40;

  logic active;
  logic [7:0] position;
  logic job_adapting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
    end else if (fire) begin
      active <= 1'b1;
      position <= '0;
    end else if (active) begin
      active <= position != 8'(SPAN - 1);
      position <= position + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      job_adapting <= adapting;
    end
  end

  function automatic int entry(input int k0, input int k1, input int c);
    return k0 % 2 == 1 ? 4 * k1 + c : 4 * c + k1;
  endfunction

  // stage 2 issued in cycle t: k0, polarization and column, or valid low
  typedef struct packed {
    logic valid;
    logic [1:0] k0;
    logic pol;
    logic [1:0] index;
  } issue_t;

  function automatic issue_t stage2_at(input int t);
    issue_t result;
    int block;
    int phase;
    result = '0;
    if (t >= PROLOGUE && t < PROLOGUE + 8) begin
      result = '{1'b1, 2'd0, 1'((t - PROLOGUE) / 4), 2'((t - PROLOGUE) % 4)};
    end else if (t >= STREAM_START) begin
      block = (t - STREAM_START) / BLOCK;
      phase = (t - STREAM_START) % BLOCK;
      if (phase < 2 && block < 12) begin
        result = '{1'b1, 2'(block / 4 + 1), 1'(phase), 2'(block % 4)};
      end
    end
    return result;
  endfunction

  function automatic issue_t stage3_at(input int t);
    issue_t result;
    int block;
    int phase;
    result = '0;
    if (t >= STREAM_START) begin
      block = (t - STREAM_START) / BLOCK;
      phase = (t - STREAM_START) % BLOCK;
      if (phase >= 2 && phase < 4 && block < 16) begin
        result = '{1'b1, 2'(block / 4), 1'(phase - 2), 2'(block % 4)};
      end
    end
    return result;
  endfunction

  // bin product cycle u: block, cycle j of the block, fold pair, and the pair's first and last cycles
  typedef struct packed {
    logic valid;
    logic [3:0] block;
    logic [2:0] cycle;
    logic pair;
    logic first;
    logic last;
  } product_t;

  function automatic product_t product_at(input int u);
    product_t result;
    int block;
    int cycle;
    result = '0;
    if (u >= STREAM_PRODUCTS) begin
      block = (u - STREAM_PRODUCTS) / BLOCK;
      cycle = (u - STREAM_PRODUCTS) % BLOCK;
      if (block < 16) begin
        result = '{1'b1, 4'(block), 3'(cycle), cycle > PAIR_FIRST_LAST, cycle == 0 || cycle == PAIR_FIRST_LAST + 1,
                   cycle == PAIR_FIRST_LAST || cycle == BLOCK - 1};
      end
    end
    return result;
  endfunction

  int o;
  int k0;
  int m;
  int exponent;
  int group;
  int base;
  int s;
  int index;
  logic [6:0] region;
  issue_t issue;
  product_t product;

  always_comb begin
    control = '0;
    o = int'(position) + 1 - LEAD;
    k0 = '0;
    m = '0;
    exponent = '0;
    group = '0;
    base = '0;
    s = '0;
    index = '0;
    region = job_adapting ? REGION_ADAPTING : REGION_WINDOW;
    issue = '0;
    product = '0;

    if (active) begin
      // stage 2: stage-1 words, twiddles, butterfly, register entries
      issue = stage2_at(o + 2);
      if (issue.valid) begin
        for (int h = 0; h < 2; h++) begin
          control.sp_enable[h] = 1'b1;
          control.sp_address[h] = region + 7'(16 * int'(issue.pol) + 4 * int'(issue.k0) + int'(issue.index));
        end
      end
      issue = stage2_at(o + 1);
      if (issue.valid && issue.k0 != 2'd0) begin
        exponent = 4 * int'(issue.k0);
        control = with_twiddle_index(control, exponent, 2 * exponent, 3 * exponent);
      end
      issue = stage2_at(o);
      if (issue.valid) begin
        for (int q = 0; q < 4; q++) begin
          control.operand[q] = OPERAND_SPECTRUM;
        end
        control.operand_swap = issue.k0[0];
        if (issue.k0 != 2'd0) begin
          control = with_twiddles(control, 1'b0);
        end
      end
      issue = stage2_at(o - 3);
      if (issue.valid) begin
        control = with_butterfly(control, issue.k0 != 2'd0, BFLY_R4_FWD, 1);
      end
      issue = stage2_at(o - 5);
      if (issue.valid) begin
        for (int k1 = 0; k1 < 4; k1++) begin
          control.rf_write[k1] = 1'b1;
          control.rf_write_address[k1] = RF_ADDR_W'(16 * int'(issue.pol) + entry(int'(issue.k0), k1, int'(issue.index)));
        end
      end

      // stage 3: rows into the history
      issue = stage3_at(o + 1);
      if (issue.valid && !(issue.k0 == 2'd0 && issue.index == 2'd0)) begin
        exponent = int'(issue.k0) + 4 * int'(issue.index);
        control = with_twiddle_index(control, exponent, 2 * exponent, 3 * exponent);
      end
      issue = stage3_at(o);
      if (issue.valid) begin
        for (int c = 0; c < 4; c++) begin
          control.operand[c] = OPERAND_RF;
          control.rf_read_address[c] = RF_ADDR_W'(16 * int'(issue.pol) + entry(int'(issue.k0), int'(issue.index), c));
        end
        if (!(issue.k0 == 2'd0 && issue.index == 2'd0)) begin
          control = with_twiddles(control, 1'b0);
        end
      end
      issue = stage3_at(o - 3);
      if (issue.valid) begin
        control = with_butterfly(control, !(issue.k0 == 2'd0 && issue.index == 2'd0), BFLY_R4_FWD, 1);
      end

      // active word of each fold pair, three cycles ahead of its products
      product = product_at(o + 3);
      if (product.valid && product.first) begin
        k0 = int'(product.block) / 4;
        m = int'(product.block) % 4;
        control.coef_enable = 1'b1;
        control.coef_address = 6'(32 + k0 + 4 * m + 16 * int'(product.pair));
      end

      // bin products from the history
      product = product_at(o);
      if (product.valid) begin
        control.bin_cycle = product.cycle;
        control.bin_pair = product.pair;
        for (int lane = 0; lane < LANES; lane++) begin
          if (bin_slot(int'(product.cycle), lane) != 4'b0000) begin
            control.lane_valid[lane] = 1'b1;
            control.lane_source[lane] = LANE_FROM_BIN;
            control.lane_ctrl[lane] = LANE_BIN;
          end
        end
      end

      // fold
      product = product_at(o - 3);
      if (product.valid) begin
        control.fold_valid = 1'b1;
        control.fold_cycle = product.cycle;
        control.fold_first = product.first;
        control.fold_last = product.last;
      end

      // radix-2 loads: pairs n, n + 16, n + 4 and n + 20 of a group in that order
      product = product_at(o - 4);
      if (product.valid && product.last) begin
        index = 2 * (int'(product.block) % 2) + int'(product.pair);
        control.fold_bank = product.block[1];
        unique case (index)
          0, 2: control.fold_keep = 1'b1;
          1: control.fold_low = 1'b1;
          default: control.fold_high = 1'b1;
        endcase
      end

      // inverse stage 1 words of group (h, c): rows 2h and 2h + 1 of k0 = c
      for (int pol = 0; pol < 2; pol++) begin
        base = o - STREAM_START - (pol == 0 ? WRITE_X : WRITE_Y);
        if (base >= 0 && base % (2 * BLOCK) == 0 && base / (2 * BLOCK) < 8) begin
          group = base / (2 * BLOCK);
          for (int half = 0; half < 2; half++) begin
            s = half ^ (group % 2);
            control.sp_enable[s] = 1'b1;
            control.sp_write[s] = 1'b1;
            control.sp_address[s] = REGION_ZFOLD + 7'(8 * pol + 4 * half + group / 2);
            control.sp_source[s] = WRITE_FROM_FOLD;
            control.sp_fold[s] = {1'(group % 2), 1'(pol), 1'(half)};
          end
        end
      end

      // spectra of the adapting window, pairs (X[k], X[k + 32]), over its stage-1 words
      for (int pol = 0; pol < 2; pol++) begin
        issue = stage3_at(o - (pol == 0 ? KEEP_X - 2 : KEEP_Y - 3));
        if (job_adapting && issue.valid && int'(issue.pol) == pol) begin
          for (int half = 0; half < 2; half++) begin
            s = half ^ pol;
            control.sp_enable[s] = 1'b1;
            control.sp_write[s] = 1'b1;
            control.sp_address[s] = REGION_ADAPTING + 7'(16 * pol + 4 * int'(issue.k0) + int'(issue.index));
            control.sp_source[s] = WRITE_FROM_HISTORY;
            control.sp_low[s] = {3'(pol == 0 ? KEEP_X - 2 - BUTTERFLY_SPAN : KEEP_Y - 3 - BUTTERFLY_SPAN), 2'(half)};
            control.sp_high[s] = {3'(pol == 0 ? KEEP_X - 2 - BUTTERFLY_SPAN : KEEP_Y - 3 - BUTTERFLY_SPAN), 2'(half + 2)};
          end
        end
      end
    end
  end

endmodule

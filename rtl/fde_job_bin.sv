module fde_job_bin
  import fde_pkg::*;
  import fde_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fire,
  input  logic adapting,

  output control_t control
);

  // cycles per coefficient word
  localparam int PER_WORD = (8 + LANES - 1) / LANES;
  localparam int SPAN = 32 * PER_WORD + 40;

  // write cycles of a group
  // The reads fall on multiples of PER_WORD, so the two writes of a group take the next free cycles.
  function automatic int write_offset(input int which);
    int offset;
    int found;
    offset = 4 * PER_WORD + 6;
    found = 0;
    while (found <= which) begin
      if (offset % PER_WORD != 0) begin
        found++;
      end
      offset++;
    end
    return offset - 1;
  endfunction

  localparam int WRITE_X = write_offset(0);
  localparam int WRITE_Y = write_offset(1);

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

  // bin order n, n + 16, n + 4, n + 20
  function automatic int bin_of(input int word);
    int group;
    int n;
    group = word / 4;
    n = 8 * (group / 4) + group % 4;
    unique case (word % 4)
      0: return n;
      1: return n + 16;
      2: return n + 4;
      default: return n + 20;
    endcase
  endfunction

  int o;
  int word;
  int k;
  int cycle;
  int group;
  int base;
  logic [6:0] region;
  int s;

  always_comb begin
    control = '0;
    o = '0;
    word = '0;
    k = '0;
    cycle = '0;
    group = '0;
    base = '0;
    region = '0;
    s = '0;
    o = int'(position) + 1 - LEAD;
    region = job_adapting ? REGION_ADAPTING : REGION_WINDOW;

    if (active) begin
      // active word
      if (o + 1 >= 0 && (o + 1) % PER_WORD == 0 && (o + 1) / PER_WORD < 32) begin
        k = bin_of((o + 1) / PER_WORD);
        control.coef_enable = 1'b1;
        control.coef_address = 6'(32 + k);
      end

      // spectrum pair words
      if (o >= 0 && o % PER_WORD == 0 && o / PER_WORD < 32) begin
        k = bin_of(o / PER_WORD);
        for (int pol = 0; pol < 2; pol++) begin
          s = (k >= 16 ? 1 : 0) ^ pol;
          control.sp_enable[s] = 1'b1;
          control.sp_address[s] = region + 7'(16 * pol + 4 * (k % 4) + (k / 4) % 4);
        end
      end

      // bin products
      if (o - 2 >= 0 && (o - 2) / PER_WORD < 32) begin
        k = bin_of((o - 2) / PER_WORD);
        cycle = (o - 2) % PER_WORD;
        control.bin_cycle = 2'(cycle);
        control.operand_swap = k >= 16;
        for (int lane = 0; lane < LANES; lane++) begin
          if (cycle * LANES + lane < 8) begin
            control.lane_valid[lane] = 1'b1;
            control.lane_source[lane] = LANE_FROM_BIN;
            control.lane_ctrl[lane] = LANE_BIN;
          end
        end
      end

      // fold
      if (o - 5 >= 0 && (o - 5) / PER_WORD < 32) begin
        cycle = (o - 5) % PER_WORD;
        control.fold_valid = 1'b1;
        control.fold_cycle = 2'(cycle);
        control.fold_first = cycle == 0;
        control.fold_last = cycle == PER_WORD - 1;
      end

      // radix-2 loads
      if (o - PER_WORD - 5 >= 0 && (o - PER_WORD - 5) % PER_WORD == 0 && (o - PER_WORD - 5) / PER_WORD < 32) begin
        word = (o - PER_WORD - 5) / PER_WORD;
        unique case (word % 4)
          0, 2: control.fold_keep = 1'b1;
          1: control.fold_low = 1'b1;
          default: control.fold_high = 1'b1;
        endcase
      end

      // inverse stage 1 words
      for (int pol = 0; pol < 2; pol++) begin
        base = o - (pol == 0 ? WRITE_X : WRITE_Y);
        if (base >= 0 && base % (4 * PER_WORD) == 0 && base / (4 * PER_WORD) < 8) begin
          group = base / (4 * PER_WORD);
          for (int k0 = 0; k0 < 2; k0++) begin
            s = k0 ^ (group / 4);
            control.sp_enable[s] = 1'b1;
            control.sp_write[s] = 1'b1;
            control.sp_address[s] = REGION_ZFOLD + 7'(8 * pol + 4 * k0 + group % 4);
            control.sp_source[s] = WRITE_FROM_FOLD;
            control.sp_fold[s] = {1'(pol), 1'(k0)};
          end
        end
      end
    end
  end

endmodule

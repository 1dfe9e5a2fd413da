module fde_job_first
  import fde_pkg::*;
  import fde_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fire,
  input  logic bank,
  input  logic [6:0] region,

  output control_t control
);

  localparam int SPAN = 44;

  logic active;
  logic [5:0] position;
  logic job_bank;
  logic [6:0] job_region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
    end else if (fire) begin
      active <= 1'b1;
      position <= '0;
    end else if (active) begin
      active <= position != 6'(SPAN - 1);
      position <= position + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      job_bank <= bank;
      job_region <= region;
    end
  end

  // next cycle's events
  int o;
  int read_first;
  int read_second;
  int issue;
  int write;
  int group;
  int c;
  int h;
  int b;
  int pol;
  int pair;
  int k0;

  always_comb begin
    control = '0;
    o = '0;
    read_first = '0;
    read_second = '0;
    issue = '0;
    write = '0;
    group = '0;
    c = '0;
    h = '0;
    b = '0;
    pol = '0;
    pair = '0;
    k0 = '0;
    o = int'(position) + 1 - LEAD;

    if (active) begin
      // input buffer reads
      read_first = o + 3;
      read_second = o + 2;
      if (read_first >= 0 && read_first < 32 && read_first % 2 == 0) begin
        c = read_first / 8;
        b = 2 * ((read_first / 4) % 2) + (read_first % 4) / 2;
        control.ib_read = 1'b1;
        control.ib_address = {job_bank, 5'(4 * b + c)};
      end else if (read_second >= 0 && read_second < 32 && read_second % 2 == 0) begin
        c = read_second / 8;
        b = 2 * ((read_second / 4) % 2) + (read_second % 4) / 2;
        control.ib_read = 1'b1;
        control.ib_address = {job_bank, 5'(16 + 4 * b + c)};
      end

      // bypass butterflies
      issue = o;
      if (issue >= 0 && issue < 32) begin
        control.ib_second = issue[0];
        for (int q = 0; q < 4; q++) begin
          control.operand[q] = OPERAND_INPUT;
        end
      end
      if (issue - 3 >= 0 && issue - 3 < 32) begin
        control.bfly_valid = 1'b1;
        control.bfly_mode = BFLY_R4_FWD;
        control.bfly_shift = 2'd0;
      end

      // stage 1 words
      write = o - 8;
      if (write >= 0 && write < 32) begin
        group = write / 4;
        c = group / 2;
        h = group % 2;
        pol = (write % 4) / 2;
        pair = write % 2;
        for (int s = 0; s < 2; s++) begin
          k0 = 2 * pair + (s ^ h);
          control.sp_enable[s] = 1'b1;
          control.sp_write[s] = 1'b1;
          control.sp_address[s] = job_region + 7'(16 * pol + 4 * k0 + c);
          control.sp_source[s] = WRITE_FROM_HISTORY;
          control.sp_low[s] = {3'(3 + pol + pair), 2'(k0)};
          control.sp_high[s] = {3'(1 + pol + pair), 2'(k0)};
        end
      end
    end
  end

endmodule

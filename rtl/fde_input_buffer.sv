module fde_input_buffer
  import fde_pkg::*;
  import fde_control_pkg::*;
  import fde_program_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [4*SAMPLE_W-1:0] sample_data,
  input  logic sample_valid,
  input  logic sample_start,
  input  logic ready,

  input  control_t control,

  output logic window_done,
  output logic window_bank,
  output logic [3:0][2*DATA_W-1:0] operand
);

  // window acceptance
  localparam int SPACING = PERIOD - 63;

  logic collecting;
  logic [5:0] sample;
  logic bank;
  logic [8:0] since_end;
  logic accept;
  logic take;

  assign accept = ready && (collecting || int'(since_end) >= SPACING);
  assign take = sample_valid && (sample_start ? accept : collecting);
  assign window_done = sample_valid && !sample_start && collecting && sample == 6'd63;
  assign window_bank = bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      sample <= '0;
      bank <= 1'b0;
      since_end <= '1;
    end else begin
      if (window_done) begin
        since_end <= 9'd1;
      end else if (since_end != '1) begin
        since_end <= since_end + 9'd1;
      end
      if (sample_valid && sample_start) begin
        collecting <= accept;
        sample <= 6'd1;
      end else if (window_done) begin
        collecting <= 1'b0;
        bank <= !bank;
      end else if (take) begin
        sample <= sample + 6'd1;
      end
    end
  end

  // sample writes
  logic write_enable;
  logic [5:0] write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [5:0] position;

  assign position = sample_start ? 6'd0 : sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_address <= {bank, position[5], position[3:0]};
      write_data <= {sample_data, sample_data};
      write_mask <= position[4] ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};
    end
  end

  // first pass reads
  logic [63:0] read_data;
  logic [63:0] captured;
  logic [63:0] older;
  logic [63:0] oldest;

  fde_sram_2clk_64x64 u_input_sram (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (control.ib_read),
    .read_address  (control.ib_address),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    captured <= read_data;
    older <= captured;
    oldest <= older;
  end

  // an x butterfly takes words n and 16 + n from the two newest captures, the y
  // butterfly in the next cycle the same two words one step older
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [31:0] sample_word;

  assign first_word = control.ib_second ? oldest : older;
  assign second_word = control.ib_second ? older : captured;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      sample_word = q < 2 ? first_word[32*(q%2) +: 32] : second_word[32*(q%2) +: 32];
      if (control.ib_second) begin
        operand[q] = {{(DATA_W-SAMPLE_W){sample_word[31]}}, sample_word[31:24],
                      {(DATA_W-SAMPLE_W){sample_word[23]}}, sample_word[23:16]};
      end else begin
        operand[q] = {{(DATA_W-SAMPLE_W){sample_word[15]}}, sample_word[15:8],
                      {(DATA_W-SAMPLE_W){sample_word[7]}}, sample_word[7:0]};
      end
    end
  end

endmodule

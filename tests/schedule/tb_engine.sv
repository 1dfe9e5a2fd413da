`timescale 1ns/1ps

module tb_engine;

  import fde_program_pkg::*;

  localparam int MAX_WINDOWS = 576;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [31:0] win_data = '0;
  logic win_valid = 1'b0;
  logic win_start = 1'b0;
  logic [39:0] sym_data;
  logic sym_valid;
  logic ring_in_data = 1'b0;
  logic [1:0] ring_in_cmd = 2'd0;
  logic ring_out_data;
  logic [1:0] ring_out_cmd;
  logic [15:0] scan_out;

  fde_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .win_data      (win_data),
    .win_valid     (win_valid),
    .win_start     (win_start),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_cmd   (ring_in_cmd),
    .ring_out_data (ring_out_data),
    .ring_out_cmd  (ring_out_cmd),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  always #0.5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  logic [31:0] samples [64*MAX_WINDOWS];
  logic [39:0] symbols [16*MAX_WINDOWS];
  logic [255:0] coef [64];
  logic [63:0] setup [3];
  logic [31:0] gaps [MAX_WINDOWS];
  string folder;
  int windows;
  int spacing;
  int cycle = 0;
  int errors = 0;
  int received = 0;
  int last_sample [MAX_WINDOWS];
  int worst_latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // symbols in order against the model
  always @(posedge clk) begin
    if (sym_valid) begin
      if (received >= 16 * windows) begin
        $display("ERROR cycle %0d: symbol beyond the last window", cycle);
        errors++;
      end else begin
        if (sym_data !== symbols[received]) begin
          if (errors < 20) begin
            $display("ERROR cycle %0d: window %0d symbol %0d is %h, model %h", cycle, received / 16, received % 16,
                     sym_data, symbols[received]);
          end
          errors++;
        end
        if (received % 16 == 15) begin
          $display("window %0d latency %0d", received / 16, cycle - last_sample[received / 16]);
          if (cycle - last_sample[received / 16] > worst_latency) begin
            worst_latency = cycle - last_sample[received / 16];
          end
        end
      end
      received++;
    end
  end

  task automatic ring_word(input logic [63:0] word);
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_in_cmd = 2'd1;
      ring_in_data = word[bit_index];
    end
    @(negedge ring_clk);
    ring_in_cmd = 2'd2;
    @(negedge ring_clk);
    ring_in_cmd = 2'd0;
    ring_in_data = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/schedule/vectors";
    end
    if (!$value$plusargs("spacing=%d", spacing)) begin
      spacing = PERIOD;
    end
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/symbols.hex"}, symbols);
    $readmemh({folder, "/coef.hex"}, coef);
    $readmemh({folder, "/setup.hex"}, setup);
    $readmemh({folder, "/gaps.hex"}, gaps);
    windows = int'(setup[1]);

    repeat (20) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_word(setup[0]);
    repeat (2000) @(posedge clk);

    for (int w = 0; w < windows; w++) begin
      for (int n = 0; n < 64; n++) begin
        @(negedge clk);
        win_valid = 1'b1;
        win_start = n == 0;
        win_data = samples[64 * w + n];
      end
      last_sample[w] = cycle;
      @(negedge clk);
      win_valid = 1'b0;
      win_start = 1'b0;
      repeat (spacing - 65 + int'(gaps[w])) @(negedge clk);
    end

    repeat (9 * PERIOD) @(posedge clk);
    if (received != 16 * windows) begin
      $display("ERROR %0d symbols received, %0d expected", received, 16 * windows);
      errors++;
    end
    for (int w = 0; w < 64; w++) begin
      if (dut.u_coef_store.u_coef_sram.u_macro.mem[w] !== coef[w]) begin
        if (errors < 40) begin
          $display("ERROR coefficient word %0d is %h, model %h", w, dut.u_coef_store.u_coef_sram.u_macro.mem[w], coef[w]);
        end
        errors++;
      end
    end
    if (int'(dut.active_length) != int'(setup[2])) begin
      $display("ERROR active length %0d, model %0d", dut.active_length, setup[2]);
      errors++;
    end
    $display("windows %0d spacing %0d worst latency %0d cycles", windows, spacing, worst_latency);
    if (errors == 0) begin
      $display("PASS engine directed run");
    end else begin
      $display("FAIL engine directed run: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule

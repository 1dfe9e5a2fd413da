`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_NS = 1.0;
  localparam real RING_NS = 10.0;
  localparam real RING_PHASE_NS = 3.37;

  localparam logic [1:0] CMD_IDLE = 2'd0;
  localparam logic [1:0] CMD_SHIFT = 2'd1;
  localparam logic [1:0] CMD_UPDATE = 2'd2;
  localparam logic [1:0] CMD_CAPTURE = 2'd3;

  // configuration written after the resets: mu, R2 and T as in the ring's register map
  localparam logic [15:0] MU = 16'd64;
  localparam logic [17:0] R2 = 18'd40000;
  localparam logic [15:0] THRESHOLD = 16'd4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [31:0] win_data = '0;
  logic win_valid = 1'b0;
  logic win_start = 1'b0;
  logic [39:0] sym_data;
  logic sym_valid;
  logic ring_in_data = 1'b0;
  logic [1:0] ring_in_cmd = CMD_IDLE;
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
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  always #(CORE_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_NS / 2.0);
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
    errors++;
  endtask

  // output monitors, sampled on the falling edge of each output's clock
  bit core_watch = 1'b0;
  bit core_in_reset = 1'b0;
  bit symbol_seen = 1'b0;
  bit ring_watch = 1'b0;
  bit ring_in_reset = 1'b0;
  int beats = 0;

  always @(negedge clk) begin
    if (core_watch) begin
      if ($isunknown(sym_valid)) begin
        fail("sym_valid is unknown");
      end
      if ($isunknown(sym_data)) begin
        fail($sformatf("sym_data is unknown (%h)", sym_data));
      end
      if (core_in_reset && sym_valid !== 1'b0) begin
        fail("sym_valid is high during the core reset");
      end
      if (sym_valid === 1'b1) begin
        symbol_seen = 1'b1;
        beats++;
      end
      if (!symbol_seen && sym_data !== '0) begin
        fail($sformatf("sym_data is %h, not zero, after the core reset", sym_data));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      if ($isunknown(ring_out_cmd) || $isunknown(ring_out_data)) begin
        fail($sformatf("ring outputs unknown (cmd %b, data %b)", ring_out_cmd, ring_out_data));
      end
      if (ring_in_reset && (ring_out_cmd !== CMD_IDLE || ring_out_data !== 1'b0)) begin
        fail($sformatf("ring outputs %b %b during the ring reset", ring_out_cmd, ring_out_data));
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_command(input logic [1:0] command, input logic data);
    @(negedge ring_clk);
    ring_in_cmd = command;
    ring_in_data = data;
  endtask

  // resets from the pins: each acts at the third rising edge of its clock
  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(3);
    core_in_reset = 1'b1;
    symbol_seen = 1'b0;
    core_watch = 1'b1;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic assert_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_in_reset = 1'b1;
    ring_watch = 1'b1;
  endtask

  task automatic release_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
  endtask

  // capture and 64 shifts, with the word's next bit on ring_out_data after each shift edge
  task automatic read_ring(output logic [63:0] word);
    ring_command(CMD_CAPTURE, 1'b0);
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      ring_command(CMD_SHIFT, 1'b0);
      @(posedge ring_clk);
      #1;
      word[bit_index] = ring_out_data;
    end
    ring_command(CMD_IDLE, 1'b0);
  endtask

  task automatic write_ring(input logic [63:0] word);
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      ring_command(CMD_SHIFT, word[bit_index]);
    end
    ring_command(CMD_UPDATE, 1'b0);
    ring_command(CMD_IDLE, 1'b0);
  endtask

  task automatic send_window(input int samples, input int seed);
    for (int sample = 0; sample < samples; sample++) begin
      @(negedge clk);
      win_valid = 1'b1;
      win_start = sample == 0;
      win_data = {8'(seed + 3 * sample), 8'(seed - 5 * sample), 8'(7 * sample - seed), 8'(seed ^ sample)};
    end
    @(negedge clk);
    win_valid = 1'b0;
    win_start = 1'b0;
    win_data = '0;
  endtask

  // the read-only revision that the capture word must give in bits 63:60
  int revision;

  initial begin
    if (!$value$plusargs("revision=%d", revision) || revision < 0 || revision > 15) begin
      $fatal(1, "no +revision=N from 0 to 15");
    end
  end

  task automatic check_capture(input string when, input logic [63:0] word);
    if (word[63:60] !== 4'(revision)) begin
      fail($sformatf("ring word %h %s: revision %0d, expected %0d", word, when, word[63:60], revision));
    end
    if (word[59:57] !== 3'b000) begin
      fail($sformatf("ring word %h %s: bits 59:57 are %b, not zero", word, when, word[59:57]));
    end
  endtask

  initial begin
    logic [63:0] word;

    // every register and memory starts unknown, and each reset is applied alone and held
    core_cycles(5);
    if (!$isunknown(sym_valid)) begin
      fail("sym_valid is known before any reset, so the run did not start from X");
    end
    assert_ring_reset();
    repeat (3) @(negedge ring_clk);
    assert_core_reset();
    core_cycles(20);
    release_ring_reset();
    repeat (3) @(negedge ring_clk);
    release_core_reset();

    // reset filter, reload request and the push of L = 32
    core_cycles(400);
    read_ring(word);
    $display("ring word after the resets: %h", word);
    check_capture("after the resets", word);
    if ($isunknown(word) || word[55:50] !== 6'd32 || word[49:0] !== '0 || word[56] !== 1'b0) begin
      fail($sformatf("ring word %h after the resets, expected L = 32 and zero fields", word));
    end

    // a configuration and one window, filtered with the reset filter
    write_ring({8'd0, 6'd0, THRESHOLD, R2, MU});
    core_cycles(300);
    send_window(64, 11);
    core_cycles(700);
    $display("symbol beats after the first window: %0d", beats);
    if (beats != 16) begin
      fail($sformatf("%0d symbol beats from the first window, expected 16", beats));
    end

    // a core reset in the middle of a window, then a ring reset alone
    fork
      send_window(64, 23);
      begin
        core_cycles(30);
        assert_core_reset();
        core_cycles(10);
        release_core_reset();
      end
    join
    core_cycles(400);
    assert_ring_reset();
    repeat (3) @(negedge ring_clk);
    release_ring_reset();
    repeat (5) @(negedge ring_clk);
    read_ring(word);
    $display("ring word after the ring reset: %h", word);
    check_capture("after the ring reset", word);
    if ($isunknown(word)) begin
      fail($sformatf("ring word %h after the ring reset has unknown bits", word));
    end

    if (errors != 0) begin
      $error("%0d errors", errors);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule

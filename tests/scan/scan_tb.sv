`timescale 1ns / 1ps

package scan_macro_clock_pkg;

  localparam int PINS = 5;
  localparam int MOST_PINS = 8;

  int found = 0;
  string names [MOST_PINS];
  int rises [MOST_PINS] = '{default: 0};
  int unknowns [MOST_PINS] = '{default: 0};

endpackage

module scan_tb;

  localparam int CHAINS = 16;
  localparam int TAIL_BITS = 256;
  localparam real SHIFT_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [39:0] sym_data;
  logic sym_valid;
  logic ring_out_data;
  logic [1:0] ring_out_cmd;

  // both clocks shift at 100 MHz from one source, which no chain can mind because none crosses a domain
  fde_engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (clk),
    .ring_rst_n    (1'b1),
    .win_data      (32'h0),
    .win_valid     (1'b0),
    .win_start     (1'b0),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .ring_in_data  (1'b0),
    .ring_in_cmd   (2'b00),
    .ring_out_data (ring_out_data),
    .ring_out_cmd  (ring_out_cmd),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SHIFT_NS / 2.0) clk = ~clk;

  int length [CHAINS];
  int inversions [CHAINS];
  bit listed [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] pattern [$];

  int rises_seen [scan_macro_clock_pkg::MOST_PINS] = '{default: 0};
  int unknowns_seen [scan_macro_clock_pkg::MOST_PINS] = '{default: 0};
  int bad_cycles [scan_macro_clock_pkg::MOST_PINS] = '{default: 0};
  int first_bad [scan_macro_clock_pkg::MOST_PINS] = '{default: -1};

  // chain table: index, flops, inversions, first flop, last flop
  task automatic read_chains();
    string path;
    int file;
    int index;
    int flops;
    int inverted;
    string first;
    string last;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d %s %s\n", index, flops, inverted, first, last) == 5) begin
      if (index < 0 || index >= CHAINS || listed[index] || flops < 1) begin
        $fatal(1, "bad chain line: %0d %0d %0d", index, flops, inverted);
      end
      length[index] = flops;
      inversions[index] = inverted;
      listed[index] = 1'b1;
    end
    $fclose(file);
  endtask

  // Every SRAM clock gate has its test enable on scan_en, so each macro clock pin must rise exactly
  // once in every shift cycle, whatever the gate's own enable holds.
  task automatic judge_macro_clocks(input int cycle);
    int pins;
    pins = scan_macro_clock_pkg::found < scan_macro_clock_pkg::MOST_PINS ? scan_macro_clock_pkg::found : scan_macro_clock_pkg::MOST_PINS;
    for (int pin = 0; pin < pins; pin++) begin
      if (scan_macro_clock_pkg::rises[pin] - rises_seen[pin] != 1 || scan_macro_clock_pkg::unknowns[pin] != unknowns_seen[pin]) begin
        if (first_bad[pin] < 0) begin
          first_bad[pin] = cycle;
        end
        bad_cycles[pin]++;
      end
      rises_seen[pin] = scan_macro_clock_pkg::rises[pin];
      unknowns_seen[pin] = scan_macro_clock_pkg::unknowns[pin];
    end
  endtask

  function automatic int report_macro_clocks(input int cycles);
    int failures;
    int pins;
    failures = 0;
    pins = scan_macro_clock_pkg::found < scan_macro_clock_pkg::MOST_PINS ? scan_macro_clock_pkg::found : scan_macro_clock_pkg::MOST_PINS;
    for (int pin = 0; pin < pins; pin++) begin
      $display("macro clock %s: %0d shift cycles, %0d without exactly one rising edge",
               scan_macro_clock_pkg::names[pin], cycles, bad_cycles[pin]);
      if (bad_cycles[pin] != 0) begin
        $display("ERROR macro clock %s missed its shift edge in %0d of %0d cycles, first in cycle %0d",
                 scan_macro_clock_pkg::names[pin], bad_cycles[pin], cycles, first_bad[pin]);
        failures++;
      end
    end
    if (scan_macro_clock_pkg::found != scan_macro_clock_pkg::PINS) begin
      $display("ERROR %0d SRAM macro clock pins found, %0d expected", scan_macro_clock_pkg::found, scan_macro_clock_pkg::PINS);
      failures++;
    end
    return failures;
  endfunction

  initial begin
    int longest;
    int seed;
    int failed;
    logic [CHAINS-1:0] expected;

    read_chains();
    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $error("chain %0d is missing from the chain table", chain);
        failed++;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // scan_out is sampled and the next bit driven while the clock is low
    for (int cycle = 0; cycle < longest + TAIL_BITS; cycle++) begin
      @(negedge clk);
      judge_macro_clocks(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!listed[chain] || cycle < length[chain] || cycle >= length[chain] + TAIL_BITS) continue;
        expected[chain] = pattern[cycle - length[chain]][chain] ^ inversions[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected[chain]) begin
          if (mismatches[chain] < 3) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[chain]);
          end
          mismatches[chain]++;
        end
      end
      scan_in = CHAINS'($urandom());
      pattern.push_back(scan_in);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) continue;
      $display("chain %0d: %0d flops, %0d inversions, %0d bits compared, %0d mismatches",
               chain, length[chain], inversions[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != TAIL_BITS) begin
        failed++;
      end
    end
    failed += report_macro_clocks(longest + TAIL_BITS);
    if (failed != 0) begin
      $error("%0d chains or macro clocks fail", failed);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule

// bound to every macro clock pin of the netlist
module scan_macro_clock (
  input logic clock
);

  import scan_macro_clock_pkg::*;

  int pin = -1;

  initial begin
    pin = found;
    found++;
    if (pin < MOST_PINS) begin
      names[pin] = $sformatf("%m");
    end
  end

  always @(clock) begin
    if (pin >= 0 && pin < MOST_PINS) begin
      if (clock === 1'b1) begin
        rises[pin]++;
      end else if (clock !== 1'b0) begin
        unknowns[pin]++;
      end
    end
  end

endmodule

bind fakeram7_128x64 scan_macro_clock clk_pin (.clock(clk));
bind fakeram7_64x256 scan_macro_clock clk_pin (.clock(clk));
bind fakeregfile_64x64 scan_macro_clock wclk_pin (.clock(wclk));
bind fakeregfile_64x64 scan_macro_clock rclk_pin (.clock(rclk));

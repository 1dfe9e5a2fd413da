module fde_tap_energy_tb;
  import fde_pkg::*;

  localparam int VECTOR_W = 120;
  localparam int DEPTH = 32768;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lag_valid = 1'b0;
  logic lag_first = 1'b0;
  logic lag_last = 1'b0;
  logic [4:0] lag_index;
  logic [3:0][15:0] energy;
  logic [15:0] threshold;
  logic [5:0] length;
  logic length_done;

  logic [VECTOR_W-1:0] vectors [DEPTH];
  int count;
  int errors;
  int sweeps;

  fde_tap_energy dut (.*);

  always #0.5 clk = ~clk;

  // vector n holds the outputs expected LATENCY cycles after it is applied
  task automatic check(input logic [VECTOR_W-1:0] vector);
    if (length_done !== vector[8] || length !== vector[5:0]) begin
      if (errors < 20) begin
        $display("FAIL cycle %0d: done %b length %0d, expected %b %0d", count, length_done, length, vector[8], vector[5:0]);
      end
      errors++;
    end
    sweeps += int'(length_done === 1'b1);
  endtask

  initial begin
    $readmemh("tests/cases/units/tap_energy.hex", vectors);
    errors = 0;
    sweeps = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (length !== 6'd32 || length_done !== 1'b0) begin
      $display("FAIL after reset: length %0d done %b", length, length_done);
      errors++;
    end

    count = 0;
    while (count < DEPTH && vectors[count][VECTOR_W-1 -: 4] === 4'h1) begin
      @(negedge clk);
      if (count >= LATENCY) begin
        check(vectors[count-LATENCY]);
      end
      rst_n = vectors[count][115:112] != 4'h1;
      lag_valid = vectors[count][111:108] == 4'h1;
      lag_first = vectors[count][104];
      lag_last = vectors[count][100];
      lag_index = vectors[count][96:92];
      energy = vectors[count][91:28];
      threshold = vectors[count][27:12];
      count++;
    end
    lag_valid = 1'b0;
    for (int n = count - LATENCY; n < count; n++) begin
      @(negedge clk);
      check(vectors[n]);
    end

    if (count < LATENCY) begin
      $display("FAIL %0d vectors read", count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fde_tap_energy: %0d sweeps, %0d cycles", sweeps, count);
      $finish;
    end else begin
      $display("FAIL fde_tap_energy: %0d errors in %0d cycles", errors, count);
      $fatal(1);
    end
  end

endmodule

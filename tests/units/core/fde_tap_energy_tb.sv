module fde_tap_energy_tb;
  import fde_pkg::*;

  localparam int VECTOR_W = 128;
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
  logic restart = 1'b0;
  logic [5:0] length;
  logic length_done;
  logic [1:0] measured_filter;

  logic [VECTOR_W-1:0] vectors [DEPTH];
  int count;
  int errors;
  int sweeps;
  int restarts;

  fde_tap_energy dut (.*);

  always #0.5 clk = ~clk;

  // vector n holds the outputs expected LATENCY cycles after it is applied
  task automatic check(input int n);
    logic [VECTOR_W-1:0] vector;
    vector = vectors[n];
    if (length_done !== vector[8] || length !== vector[5:0] || measured_filter !== vector[117:116]) begin
      if (errors < 20) begin
        $display("FAIL cycle %0d: done %b length %0d filter %0d, expected %b %0d %0d", count, length_done, length,
                 measured_filter, vector[8], vector[5:0], vector[117:116]);
      end
      errors++;
    end
    sweeps += int'(length_done === 1'b1);
    restarts += int'(length_done === 1'b1 && n + 2 < count && vectors[n+2][120] === 1'b1);
  endtask

  initial begin
    $readmemh("tests/cases/units/tap_energy.hex", vectors);
    errors = 0;
    sweeps = 0;
    restarts = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (length !== 6'd32 || length_done !== 1'b0 || measured_filter !== 2'd0) begin
      $display("FAIL after reset: length %0d done %b filter %0d", length, length_done, measured_filter);
      errors++;
    end

    count = 0;
    while (count < DEPTH && vectors[count][VECTOR_W-1 -: 4] === 4'h1) begin
      @(negedge clk);
      if (count >= LATENCY) begin
        check(count - LATENCY);
      end
      rst_n = vectors[count][115:112] != 4'h1;
      lag_valid = vectors[count][111:108] == 4'h1;
      lag_first = vectors[count][104];
      lag_last = vectors[count][100];
      lag_index = vectors[count][96:92];
      energy = vectors[count][91:28];
      threshold = vectors[count][27:12];
      restart = vectors[count][120];
      count++;
    end
    lag_valid = 1'b0;
    for (int n = count - LATENCY; n < count; n++) begin
      @(negedge clk);
      check(n);
    end

    if (count < LATENCY) begin
      $display("FAIL %0d vectors read", count);
      errors++;
    end
    if (restarts == 0) begin
      $display("FAIL no sweep with restart");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fde_tap_energy: %0d sweeps, %0d cycles, %0d with restart high when sampled", sweeps, count,
               restarts);
      $finish;
    end else begin
      $display("FAIL fde_tap_energy: %0d errors in %0d cycles", errors, count);
      $fatal(1);
    end
  end

endmodule

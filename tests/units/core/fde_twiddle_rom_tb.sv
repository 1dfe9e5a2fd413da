module fde_twiddle_rom_tb;
  import fde_pkg::*;

  localparam int VECTOR_W = 48;
  localparam int DEPTH = 4096;

  logic clk = 1'b0;
  logic read_enable = 1'b0;
  logic [5:0] index;
  logic [31:0] twiddle;

  logic [VECTOR_W-1:0] vectors [DEPTH];
  int count;
  int errors;

  fde_twiddle_rom dut (.*);

  always #0.5 clk = ~clk;

  task automatic check(input logic [VECTOR_W-1:0] vector);
    if (twiddle !== vector[31:0]) begin
      if (errors < 20) begin
        $display("FAIL index %0d enable %b: %h, expected %h", vector[37:32], vector[40], twiddle, vector[31:0]);
      end
      errors++;
    end
  endtask

  // the output after each edge is the entry of the last enabled read
  initial begin
    $readmemh("tests/cases/units/twiddle_rom.hex", vectors);
    errors = 0;
    count = 0;
    while (count < DEPTH && vectors[count][VECTOR_W-1 -: 4] === 4'h1) begin
      @(negedge clk);
      if (count > 0) begin
        check(vectors[count-1]);
      end
      read_enable = vectors[count][43:40] == 4'h1;
      index = vectors[count][37:32];
      count++;
    end
    @(negedge clk);
    if (count > 0) begin
      check(vectors[count-1]);
    end

    if (count == 0) begin
      $display("FAIL no vectors read");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fde_twiddle_rom: %0d reads", count);
      $finish;
    end else begin
      $display("FAIL fde_twiddle_rom: %0d errors in %0d reads", errors, count);
      $fatal(1);
    end
  end

endmodule

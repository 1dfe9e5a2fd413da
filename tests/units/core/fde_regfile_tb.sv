module fde_regfile_tb;
  import fde_pkg::*;

  localparam int VECTOR_W = 400;
  localparam int DEPTH = 32768;

  logic clk = 1'b0;
  logic [7:0][4:0] rd_addr;
  logic [7:0][23:0] rd_data;
  logic [3:0] wr_en = '0;
  logic [3:0][4:0] wr_addr;
  logic [3:0][23:0] wr_data;

  logic [VECTOR_W-1:0] vectors [DEPTH];
  logic [VECTOR_W-1:0] vector;
  logic [7:0] mask;
  logic [7:0][23:0] expected;
  int count;
  int reads;
  int errors;

  fde_regfile dut (.*);

  always #0.5 clk = ~clk;

  // drive after the falling edge, compare reads before the next rising edge
  initial begin
    $readmemh("tests/cases/units/regfile.hex", vectors);
    errors = 0;
    reads = 0;
    count = 0;
    while (count < DEPTH && vectors[count][VECTOR_W-1 -: 4] === 4'h1) begin
      vector = vectors[count];
      @(negedge clk);
      wr_en = vector[395:392];
      for (int p = 0; p < 4; p++) begin
        wr_addr[p] = vector[360 + 8*p +: 5];
        wr_data[p] = vector[264 + 24*p +: 24];
      end
      for (int p = 0; p < 8; p++) begin
        rd_addr[p] = vector[200 + 8*p +: 5];
      end
      mask = vector[199:192];
      expected = vector[191:0];
      #0.25;
      for (int p = 0; p < 8; p++) begin
        if (mask[p]) begin
          reads++;
          if (rd_data[p] !== expected[p]) begin
            if (errors < 20) begin
              $display("FAIL cycle %0d port %0d entry %0d: %h, expected %h", count, p, rd_addr[p], rd_data[p], expected[p]);
            end
            errors++;
          end
        end
      end
      count++;
    end

    if (count == 0 || reads == 0) begin
      $display("FAIL no vectors read");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fde_regfile: %0d reads in %0d cycles", reads, count);
      $finish;
    end else begin
      $display("FAIL fde_regfile: %0d errors in %0d reads", errors, reads);
      $fatal(1);
    end
  end

endmodule

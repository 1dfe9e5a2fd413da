module fde_tail_store_tb;
  import fde_pkg::*;

  localparam int VECTOR_W = 132;
  localparam int DEPTH = 4096;

  logic clk = 1'b0;
  logic rst_n;
  logic write;
  logic read;
  logic [3:0] address;
  logic [1:0] filter;
  logic [1:0][2*DATA_W-1:0] write_data;
  logic [3:0] mu_high;
  logic restart;
  logic [1:0][2*DATA_W-1:0] tail;

  logic [VECTOR_W-1:0] vectors [DEPTH];
  int count;
  int errors;
  int checked;

  fde_tail_store dut (.*);

  always #0.5 clk = ~clk;

  task automatic check(input logic [VECTOR_W-1:0] vector);
    if (vector[127:124] == 4'h1) begin
      checked++;
      if (tail !== vector[47:0]) begin
        if (errors < 20) begin
          $display("FAIL cycle %0d read %b address %0d filter %0d restart %b: %h, expected %h",
                   count - 1, vector[118], vector[117:114], vector[113:112], vector[121], tail, vector[47:0]);
        end
        errors++;
      end
    end
  endtask

  // inputs at the falling edge, outputs checked one edge later
  initial begin
    $readmemh("tests/cases/units/tail_store.hex", vectors);
    errors = 0;
    count = 0;
    checked = 0;
    while (count < DEPTH && vectors[count][VECTOR_W-1 -: 4] === 4'h1) begin
      @(negedge clk);
      if (count > 0) begin
        check(vectors[count-1]);
      end
      rst_n = !vectors[count][120];
      restart = vectors[count][121];
      write = vectors[count][119];
      read = vectors[count][118];
      address = vectors[count][117:114];
      filter = vectors[count][113:112];
      write_data = vectors[count][111:64];
      mu_high = vectors[count][63:60];
      count++;
    end
    @(negedge clk);
    if (count > 0) begin
      check(vectors[count-1]);
    end

    if (count == 0 || checked == 0) begin
      $display("FAIL no vectors read");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fde_tail_store: %0d cycles, %0d checked", count, checked);
      $finish;
    end else begin
      $display("FAIL fde_tail_store: %0d errors in %0d cycles", errors, count);
      $fatal(1);
    end
  end

endmodule

module fde_butterfly_tb;
  import fde_pkg::*;

  localparam int VECTOR_W = 208;
  localparam int DEPTH = 16384;
  localparam int LATENCY = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic operand_valid = 1'b0;
  bfly_mode_t mode;
  logic [1:0] shift;
  logic [3:0][23:0] b;
  logic result_valid;
  logic [3:0][23:0] c;

  logic [VECTOR_W-1:0] vectors [DEPTH];
  logic [95:0] expected [$];
  logic [95:0] want;
  logic [LATENCY-1:0] issued;
  int count;
  int checked;
  int errors;

  fde_butterfly dut (.*);

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    issued <= {issued[LATENCY-2:0], operand_valid & rst_n};
    if (rst_n && result_valid !== issued[LATENCY-1]) begin
      $display("FAIL result_valid %b, expected %b", result_valid, issued[LATENCY-1]);
      errors++;
    end
    if (issued[LATENCY-1]) begin
      want = expected.pop_front();
      if (c !== want) begin
        if (errors < 20) begin
          $display("FAIL c %h, expected %h (check %0d)", c, want, checked);
        end
        errors++;
      end
      checked++;
    end
  end

  initial begin
    $readmemh("tests/cases/units/butterfly.hex", vectors);
    issued = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    count = 0;
    while (count < DEPTH && vectors[count][VECTOR_W-1 -: 4] === 4'h1) begin
      @(negedge clk);
      operand_valid = vectors[count][203:200] == 4'h1;
      mode = bfly_mode_t'(vectors[count][196]);
      shift = vectors[count][193:192];
      b = vectors[count][191:96];
      if (operand_valid) begin
        expected.push_back(vectors[count][95:0]);
      end
      count++;
    end
    @(negedge clk);
    operand_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    if (count == 0 || expected.size() != 0) begin
      $display("FAIL %0d vectors read, %0d results missing", count, expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fde_butterfly: %0d results", checked);
      $finish;
    end else begin
      $display("FAIL fde_butterfly: %0d errors in %0d results", errors, checked);
      $fatal(1);
    end
  end

endmodule

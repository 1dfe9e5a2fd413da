module fde_lane_tb;
  import fde_pkg::*;

  localparam int VECTOR_W = 104;
  localparam int DEPTH = 8192;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic operand_valid = 1'b0;
  lane_ctrl_t ctrl;
  logic [23:0] a;
  logic [31:0] b;
  logic result_valid;
  logic [31:0] result;

  logic [VECTOR_W-1:0] vectors [DEPTH];
  logic [31:0] expected [$];
  logic [31:0] want;
  int count;
  int checked;
  int errors;

  fde_lane dut (.*);

  always #0.5 clk = ~clk;

  // check results in order, exactly LATENCY cycles after issue
  logic [LATENCY-1:0] issued;

  always @(posedge clk) begin
    issued <= {issued[LATENCY-2:0], operand_valid & rst_n};
    if (rst_n && result_valid !== issued[LATENCY-1]) begin
      $display("FAIL result_valid %b, expected %b", result_valid, issued[LATENCY-1]);
      errors++;
    end
    if (issued[LATENCY-1]) begin
      want = expected.pop_front();
      if (result !== want) begin
        if (errors < 20) begin
          $display("FAIL result %h, expected %h (check %0d)", result, want, checked);
        end
        errors++;
      end
      checked++;
    end
  end

  initial begin
    $readmemh("tests/cases/units/lane.hex", vectors);
    issued = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    count = 0;
    while (count < DEPTH && vectors[count][VECTOR_W-1 -: 4] === 4'h1) begin
      @(negedge clk);
      operand_valid = vectors[count][99:96] == 4'h1;
      ctrl = lane_ctrl_t'(vectors[count][95:88]);
      a = vectors[count][87:64];
      b = vectors[count][63:32];
      if (vectors[count][99:96] == 4'h1) begin
        expected.push_back(vectors[count][31:0]);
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
      $display("PASS fde_lane: %0d results", checked);
      $finish;
    end else begin
      $display("FAIL fde_lane: %0d errors in %0d results", errors, checked);
      $fatal(1);
    end
  end

endmodule

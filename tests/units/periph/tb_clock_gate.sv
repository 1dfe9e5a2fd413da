module tb_clock_gate;

  logic clk;
  logic enable;
  logic test_enable;
  logic gated_clk;
  int gated_edges;
  int counted_edges;
  int errors;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  fde_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  initial begin
    gated_edges = 0;
    forever begin
      @(posedge gated_clk);
      gated_edges = gated_edges + 1;
    end
  end

  task automatic expect_edges(string what, int expected);
    if (gated_edges - counted_edges != expected) begin
      errors++;
      $display("mismatch at %0t: %s gave %0d gated edges, expected %0d", $time, what,
               gated_edges - counted_edges, expected);
    end
    counted_edges = gated_edges;
  endtask

  initial begin
    errors = 0;
    counted_edges = 0;
    enable = 1'b0;
    test_enable = 1'b0;
    repeat (2) @(negedge clk);
    counted_edges = gated_edges;

    // disabled
    repeat (5) @(negedge clk);
    expect_edges("enable low", 0);

    // enabled for exactly four cycles
    enable = 1'b1;
    repeat (4) @(negedge clk);
    enable = 1'b0;
    repeat (3) @(negedge clk);
    expect_edges("enable high for four cycles", 4);

    // enable rising in the high phase gives no short pulse
    @(posedge clk);
    #0.2;
    enable = 1'b1;
    #0.01;
    if (gated_clk !== 1'b0) begin
      errors++;
      $display("mismatch at %0t: gated clock rose in the high phase", $time);
    end
    @(negedge clk);
    counted_edges = gated_edges;
    @(negedge clk);
    expect_edges("enable taken at the next edge", 1);

    // enable falling in the high phase keeps the pulse whole
    @(posedge clk);
    #0.2;
    enable = 1'b0;
    #0.01;
    if (gated_clk !== 1'b1) begin
      errors++;
      $display("mismatch at %0t: gated clock cut short", $time);
    end
    repeat (3) @(negedge clk);
    counted_edges = gated_edges;
    repeat (3) @(negedge clk);
    expect_edges("enable low again", 0);

    // test enable opens the gate
    test_enable = 1'b1;
    repeat (6) @(negedge clk);
    test_enable = 1'b0;
    repeat (2) @(negedge clk);
    expect_edges("test enable", 6);

    if (errors == 0) begin
      $display("PASS tb_clock_gate");
      $finish;
    end else begin
      $display("FAIL tb_clock_gate: %0d mismatches", errors);
      $fatal(1);
    end
  end

endmodule

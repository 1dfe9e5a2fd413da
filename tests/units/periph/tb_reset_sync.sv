module tb_reset_sync;

  logic clk;
  logic clock_running;
  logic raw_rst_n;
  logic test_mode;
  logic sync_rst_n;
  logic [2:0] async_in;
  logic [2:0] sync_out;
  int errors = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      if (clock_running) begin
        clk = ~clk;
      end
    end
  end

  fde_reset_sync u_reset_sync (
    .clk(clk),
    .raw_rst_n(raw_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(sync_rst_n)
  );

  fde_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .async_in(async_in),
    .sync_out(sync_out)
  );

  task automatic expect_level(string what, logic seen, logic expected);
    if (seen !== expected) begin
      errors++;
      $display("mismatch at %0t: %s is %b, expected %b", $time, what, seen, expected);
    end
  endtask

  initial begin
    clock_running = 1'b1;
    test_mode = 1'b0;
    raw_rst_n = 1'b1;
    async_in = 3'b000;

    // assertion between edges acts at once
    #3.3;
    raw_rst_n = 1'b0;
    #0.01;
    expect_level("reset after assert", sync_rst_n, 1'b0);

    // release takes exactly two rising edges
    #2.0;
    raw_rst_n = 1'b1;
    @(posedge clk);
    #0.01;
    expect_level("reset after first edge", sync_rst_n, 1'b0);
    @(posedge clk);
    #0.01;
    expect_level("reset after second edge", sync_rst_n, 1'b1);

    // assertion with the clock stopped
    clock_running = 1'b0;
    #4.2;
    raw_rst_n = 1'b0;
    #0.01;
    expect_level("reset without clock", sync_rst_n, 1'b0);
    #2.0;
    raw_rst_n = 1'b1;
    #2.0;
    expect_level("no release without clock", sync_rst_n, 1'b0);
    clock_running = 1'b1;
    repeat (2) @(posedge clk);
    #0.01;
    expect_level("release once the clock runs", sync_rst_n, 1'b1);

    // test mode passes the pin straight through
    test_mode = 1'b1;
    #0.01;
    expect_level("test mode, pin high", sync_rst_n, 1'b1);
    clock_running = 1'b0;
    #1.3;
    raw_rst_n = 1'b0;
    #0.01;
    expect_level("test mode, pin low", sync_rst_n, 1'b0);
    #1.0;
    raw_rst_n = 1'b1;
    #0.01;
    expect_level("test mode, pin high again", sync_rst_n, 1'b1);
    clock_running = 1'b1;
    test_mode = 1'b0;
    repeat (3) @(posedge clk);

    // two-flop synchronizer: a change shows after the second edge
    @(negedge clk);
    async_in = 3'b101;
    @(posedge clk);
    #0.01;
    expect_level("sync bit 0 after one edge", sync_out[0], 1'b0);
    expect_level("sync bit 2 after one edge", sync_out[2], 1'b0);
    @(posedge clk);
    #0.01;
    expect_level("sync bit 0 after two edges", sync_out[0], 1'b1);
    expect_level("sync bit 1 after two edges", sync_out[1], 1'b0);
    expect_level("sync bit 2 after two edges", sync_out[2], 1'b1);

    if (errors == 0) begin
      $display("PASS tb_reset_sync");
      $finish;
    end else begin
      $display("FAIL tb_reset_sync: %0d mismatches", errors);
      $fatal(1);
    end
  end

endmodule

module tb_reset_sync;

  logic clk;
  logic clock_running;
  logic raw_rst_n;
  logic test_mode;
  logic sync_rst_n;
  logic behind_q;
  logic [2:0] async_in;
  logic [2:0] sync_out;
  realtime last_edge;
  int steps[7] = '{1, 4, 7, 10, 13, 16, 19};
  int errors;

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

  // a flop behind the synchronizer, as every other flop of the domain
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      behind_q <= 1'b0;
    end else begin
      behind_q <= 1'b1;
    end
  end

  task automatic expect_level(string what, logic seen, logic expected);
    if (seen !== expected) begin
      errors++;
      $display("mismatch at %0t: %s is %b, expected %b", $realtime, what, seen, expected);
    end
  endtask

  // outside test mode the synchronized reset may change only at a rising edge
  always @(posedge clk) begin
    last_edge <= $realtime;
  end

  always @(sync_rst_n) begin
    if (!test_mode && $realtime != 0.0 && $realtime != last_edge) begin
      errors++;
      $display("mismatch at %0t: sync_rst_n changed to %b away from a rising edge", $realtime, sync_rst_n);
    end
  end

  // pin change a number of 50 ps steps after a rising edge, then two edges to reach the
  // output and a third to reach the flop behind it
  task automatic pin_change(string what, logic level, int phase_steps);
    @(posedge clk);
    repeat (phase_steps) #0.05;
    raw_rst_n = level;
    #0.01;
    expect_level({what, ", at the pin change"}, sync_rst_n, !level);
    @(posedge clk);
    #0.01;
    expect_level({what, ", after the first edge"}, sync_rst_n, !level);
    @(posedge clk);
    #0.01;
    expect_level({what, ", after the second edge"}, sync_rst_n, level);
    expect_level({what, ", flop behind after the second edge"}, behind_q, !level);
    @(posedge clk);
    #0.01;
    expect_level({what, ", flop behind after the third edge"}, behind_q, level);
  endtask

  initial begin
    string label;
    int low_edges;

    errors = 0;
    clock_running = 1'b1;
    test_mode = 1'b0;
    raw_rst_n = 1'b0;
    async_in = 3'b000;
    last_edge = 0.0;

    // power-up reset
    repeat (4) @(posedge clk);
    #0.01;
    expect_level("power-up reset", sync_rst_n, 1'b0);
    expect_level("flop behind in power-up reset", behind_q, 1'b0);
    pin_change("power-up release", 1'b1, 6);

    // assertion and release at several phases between edges
    foreach (steps[i]) begin
      label = $sformatf("assertion %0d ps after an edge", 50 * steps[i]);
      pin_change(label, 1'b0, steps[i]);
      label = $sformatf("release %0d ps after an edge", 50 * (20 - steps[i]));
      pin_change(label, 1'b1, 20 - steps[i]);
    end

    // a pin pulse that no edge sees leaves the reset alone
    @(posedge clk);
    #0.2;
    raw_rst_n = 1'b0;
    #0.5;
    raw_rst_n = 1'b1;
    repeat (3) begin
      @(posedge clk);
      #0.01;
      expect_level("pulse between edges", sync_rst_n, 1'b1);
      expect_level("flop behind a pulse between edges", behind_q, 1'b1);
    end

    // no clock, no assertion
    clock_running = 1'b0;
    #2.2;
    raw_rst_n = 1'b0;
    #3.0;
    expect_level("pin low without clock", sync_rst_n, 1'b1);
    clock_running = 1'b1;
    repeat (2) @(posedge clk);
    #0.01;
    expect_level("assertion once the clock runs", sync_rst_n, 1'b0);
    pin_change("release after a stopped clock", 1'b1, 12);

    // the minimum pulse of three periods holds the flops behind for three edges
    repeat (2) @(posedge clk);
    #0.4;
    raw_rst_n = 1'b0;
    fork
      begin
        #3.0;
        raw_rst_n = 1'b1;
      end
    join_none
    low_edges = 0;
    repeat (10) begin
      @(posedge clk);
      #0.01;
      low_edges += int'(behind_q === 1'b0);
    end
    if (low_edges != 3) begin
      errors++;
      $display("mismatch at %0t: a three-period pulse cleared the flop behind for %0d edges, expected 3", $realtime, low_edges);
    end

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
    repeat (3) @(posedge clk);
    test_mode = 1'b0;
    #0.01;
    expect_level("leaving test mode", sync_rst_n, 1'b1);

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

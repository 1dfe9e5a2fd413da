module tb_ring_cdc;

  import fde_pkg::*;

  logic clk;
  logic ring_clk;
  logic rst_pin_n;
  logic ring_rst_pin_n;
  logic rst_n;
  logic ring_rst_n;

  logic ring_in_data;
  logic [1:0] ring_in_cmd;
  logic ring_out_data;
  logic [1:0] ring_out_cmd;

  logic config_req;
  logic [CONFIG_W-1:0] config_data;
  logic config_ack;
  logic reload_req;
  logic length_req;
  logic [LENGTH_W-1:0] length_data;
  logic length_ack;
  logic length_valid;

  logic apply;
  logic [LENGTH_W-1:0] active_length;
  logic config_valid;
  logic [MU_W-1:0] mu;
  logic [R2_W-1:0] r2;
  logic [THRESHOLD_W-1:0] threshold;
  logic restart;

  int errors;
  int phase_ps;
  logic [REVISION_W-1:0] revision;
  realtime config_data_changed;
  realtime length_data_changed;
  realtime update_edge;
  realtime staging_loaded;

  // clocks: 1 ns and 10 ns, ring clock offset by an odd phase
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = 3142;
    end
    repeat (phase_ps) #0.001;
    forever #5 ring_clk = ~ring_clk;
  end

  fde_reset_sync u_core_reset_sync (
    .clk(clk),
    .raw_rst_n(rst_pin_n),
    .test_mode(1'b0),
    .sync_rst_n(rst_n)
  );

  fde_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .raw_rst_n(ring_rst_pin_n),
    .test_mode(1'b0),
    .sync_rst_n(ring_rst_n)
  );

  fde_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_cmd(ring_in_cmd),
    .ring_out_data(ring_out_data),
    .ring_out_cmd(ring_out_cmd),
    .config_req(config_req),
    .config_data(config_data),
    .config_ack(config_ack),
    .reload_req(reload_req),
    .length_req(length_req),
    .length_data(length_data),
    .length_ack(length_ack),
    .length_valid(length_valid)
  );

  fde_config_cdc u_cdc (
    .clk(clk),
    .rst_n(rst_n),
    .config_req(config_req),
    .config_data(config_data),
    .config_ack(config_ack),
    .reload_req(reload_req),
    .length_req(length_req),
    .length_data(length_data),
    .length_ack(length_ack),
    .length_valid(length_valid),
    .apply(apply),
    .active_length(active_length),
    .config_valid(config_valid),
    .mu(mu),
    .r2(r2),
    .threshold(threshold),
    .restart(restart)
  );

  // the core side of the length, as the tap-energy unit drives it
  always @(posedge clk) begin
    if (!rst_n) begin
      active_length <= 6'd32;
    end
  end

  // crossing data must hold for two receiver cycles before it is taken
  initial begin
    forever begin
      @(config_data);
      config_data_changed = $realtime;
    end
  end

  initial begin
    forever begin
      @(length_data);
      length_data_changed = $realtime;
    end
  end


  initial begin
    forever begin
      @(posedge clk);
      if (rst_n && u_cdc.take) begin
        staging_loaded = $realtime;
      end
      if (rst_n && u_cdc.take && $realtime - config_data_changed < 2.0) begin
        errors++;
        $display("hazard at %0t: configuration taken %0.3f ns after it changed", $time,
                 $realtime - config_data_changed);
      end
    end
  end

  initial begin
    forever begin
      @(posedge ring_clk);
      if (ring_rst_n && u_ring.length_take && $realtime - length_data_changed < 20.0) begin
        errors++;
        $display("hazard at %0t: length taken %0.3f ns after it changed", $time,
                 $realtime - length_data_changed);
      end
    end
  end

  // ring outputs follow the inputs by one cycle, and stay idle in reset
  logic [1:0] cmd_at_edge;
  logic reset_at_edge;

  always @(posedge ring_clk) begin
    cmd_at_edge <= ring_in_cmd;
    reset_at_edge <= !ring_rst_n;
  end

  initial begin
    forever begin
      @(negedge ring_clk);
      if (reset_at_edge === 1'b1 && (ring_out_cmd !== RING_IDLE || ring_out_data !== 1'b0)) begin
        errors++;
        $display("mismatch at %0t: ring output %0d/%b during reset", $time, ring_out_cmd, ring_out_data);
      end
      if (reset_at_edge === 1'b0 && ring_out_cmd !== cmd_at_edge) begin
        errors++;
        $display("mismatch at %0t: ring_out_cmd %0d, expected %0d", $time, ring_out_cmd, cmd_at_edge);
      end
    end
  end

  function automatic logic [RING_W-1:0] ring_word(logic [MU_W-1:0] word_mu, logic [R2_W-1:0] word_r2,
                                                  logic [THRESHOLD_W-1:0] word_t,
                                                  logic [LENGTH_W-1:0] word_length,
                                                  logic word_restart = 1'b0);
    return {revision, 3'b0, word_restart, word_length, word_t, word_r2, word_mu};
  endfunction

  // held fields as the ring word carries them, restart in bit 56
  function automatic logic [RING_W-1:0] ring_config(logic [CONFIG_W-1:0] fields);
    return {7'b0, fields[CONFIG_W-1], 6'b0, fields[CONFIG_W-2:0]};
  endfunction

  task automatic check(string what, logic [RING_W-1:0] seen, logic [RING_W-1:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("mismatch at %0t: %s is %h, expected %h", $time, what, seen, expected);
    end
  endtask

  // one command for one ring_clk edge
  task automatic ring_command(logic [1:0] cmd, logic data);
    @(negedge ring_clk);
    ring_in_cmd = cmd;
    ring_in_data = data;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) ring_command(RING_IDLE, 1'b0);
  endtask

  task automatic ring_write(logic [RING_W-1:0] word);
    for (int i = RING_W - 1; i >= 0; i--) begin
      ring_command(RING_SHIFT, word[i]);
    end
    ring_command(RING_UPDATE, 1'b0);
    @(posedge ring_clk);
    update_edge = $realtime;
  endtask

  // an update with the ring reset pin falling 0.4 ns after the command of the edge that lies
  // lead edges before the update edge, held low for four cycles
  task automatic ring_write_reset(logic [RING_W-1:0] word, int lead);
    for (int i = RING_W - 1; i >= 0; i--) begin
      ring_command(RING_SHIFT, word[i]);
      if (i == lead - 1) begin
        #0.4;
        ring_rst_pin_n = 1'b0;
      end
    end
    ring_command(RING_UPDATE, 1'b0);
    if (lead == 0) begin
      #0.4;
      ring_rst_pin_n = 1'b0;
    end
    ring_idle(4);
    ring_rst_pin_n = 1'b1;
    wait (ring_rst_n === 1'b1);
  endtask

  task automatic ring_read(output logic [RING_W-1:0] word);
    int taken;
    taken = 0;
    ring_command(RING_CAPTURE, 1'b0);
    for (int i = 0; i <= RING_W; i++) begin
      if (i < RING_W) begin
        ring_command(RING_SHIFT, 1'b0);
      end else begin
        ring_command(RING_IDLE, 1'b0);
      end
      if (ring_out_cmd == RING_SHIFT) begin
        word = {word[RING_W-2:0], ring_out_data};
        taken++;
      end
    end
    if (taken != RING_W) begin
      errors++;
      $display("mismatch at %0t: readback gave %0d bits", $time, taken);
    end
  endtask

  task automatic apply_config();
    @(negedge clk);
    apply = 1'b1;
    @(negedge clk);
    apply = 1'b0;
  endtask

  task automatic wait_staging(string what, logic [CONFIG_W-1:0] expected, int limit_ns);
    int waited;
    waited = 0;
    while (!(config_valid && u_cdc.staging == expected) && waited < limit_ns) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit_ns) begin
      errors++;
      $display("mismatch at %0t: %s: staging %h valid %b, expected %h", $time, what, u_cdc.staging,
               config_valid, expected);
    end
  endtask

  task automatic wait_ring_length(string what, logic [LENGTH_W-1:0] expected, int limit_ns);
    int waited;
    waited = 0;
    while (!(length_valid && u_ring.length_copy == expected) && waited < limit_ns) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit_ns) begin
      errors++;
      $display("mismatch at %0t: %s: ring-side L %0d, expected %0d", $time, what, u_ring.length_copy,
               expected);
    end
  endtask

  task automatic wait_length_idle();
    wait (length_req === 1'b0 && length_ack === 1'b0);
    ring_idle(3);
  endtask

  task automatic check_in_force(string what, logic [CONFIG_W-1:0] expected);
    check({what, " in force"}, RING_W'({restart, threshold, r2, mu}), RING_W'(expected));
  endtask

  task automatic core_reset_pulse(int tenths_ns);
    @(negedge clk);
    #0.23;
    rst_pin_n = 1'b0;
    repeat (tenths_ns) #0.1;
    rst_pin_n = 1'b1;
  endtask

  localparam logic [CONFIG_W-1:0] CONFIG_A = {1'b0, 16'h0456, 18'h2abcd, 16'h1234};
  localparam logic [CONFIG_W-1:0] CONFIG_B = {1'b0, 16'h7001, 18'h00e11, 16'h0042};
  localparam logic [CONFIG_W-1:0] CONFIG_C = {1'b0, 16'h0200, 18'h3ffff, 16'hffff};
  localparam logic [CONFIG_W-1:0] CONFIG_D = {1'b0, 16'h0011, 18'h10000, 16'h0100};
  localparam logic [CONFIG_W-1:0] CONFIG_E = {1'b0, 16'h0c0c, 18'h0a0a0, 16'h5555};
  localparam logic [CONFIG_W-1:0] CONFIG_R = {1'b1, 16'h0101, 18'h00202, 16'h0303};
  localparam logic [CONFIG_W-1:0] CONFIG_S = {1'b0, 16'h0101, 18'h00202, 16'h0303};

  initial begin
    logic [RING_W-1:0] word;
    logic [CONFIG_W-1:0] kept;
    logic [CONFIG_W-1:0] shifted;

    errors = 0;
    if (!$value$plusargs("revision=%d", revision)) begin
      $display("FAIL tb_ring_cdc: no expected revision given");
      $fatal(1);
    end
    config_data_changed = 0.0;
    length_data_changed = 0.0;
    apply = 1'b0;
    ring_in_cmd = RING_IDLE;
    ring_in_data = 1'b0;
    rst_pin_n = 1'b0;
    ring_rst_pin_n = 1'b0;

    // power-up: commands in reset are ignored, the core comes out first
    ring_command(RING_SHIFT, 1'b1);
    ring_command(RING_UPDATE, 1'b0);
    ring_command(RING_CAPTURE, 1'b0);
    ring_idle(1);
    #1.7;
    rst_pin_n = 1'b1;
    wait (rst_n === 1'b1);
    @(negedge clk);
    apply = 1'b1;
    @(negedge clk);
    apply = 1'b0;
    check("config_valid in the first cycle after core reset", RING_W'(config_valid), '0);
    check_in_force("first-cycle apply", '0);
    if (reload_req !== 1'b1) begin
      errors++;
      $display("mismatch at %0t: no reload request after core reset", $time);
    end

    // ring released a few cycles later; capture in its first cycle
    ring_idle(2);
    #2.9;
    ring_rst_pin_n = 1'b1;
    wait (ring_rst_n === 1'b1);
    ring_read(word);
    check("capture in the first cycle after ring reset", word, ring_word(0, 0, 0, 0));
    check("held after commands in reset", RING_W'(u_ring.held), '0);

    // the ring side answers the reload with its cleared fields, and L arrives after the settle time
    wait_staging("reload after power-up", '0, 200);
    wait_ring_length("L after power-up", 6'd32, 400);
    ring_read(word);
    check("readback after power-up", word, ring_word(0, 0, 0, 32));

    // update and its arrival in staging
    ring_write(ring_word(16'h1234, 18'h2abcd, 16'h0456, 6'h3f));
    wait_staging("update A", CONFIG_A, 100);
    $display("info: update A reached staging %0.3f ns after the update edge", staging_loaded - update_edge);
    if (staging_loaded - update_edge > 15.0) begin
      errors++;
      $display("mismatch: transfer took %0.3f ns", staging_loaded - update_edge);
    end
    check_in_force("before apply", '0);
    apply_config();
    check_in_force("update A", CONFIG_A);
    ring_read(word);
    check("readback of A", word, ring_word(16'h1234, 18'h2abcd, 16'h0456, 32));

    // a new L is pushed
    @(negedge clk);
    active_length = 6'd20;
    wait_ring_length("L of 20", 6'd20, 200);
    ring_read(word);
    check("readback with L 20", word, ring_word(16'h1234, 18'h2abcd, 16'h0456, 20));

    // update while a transfer is in flight: the last one arrives
    shifted = {1'b0, CONFIG_B[CONFIG_W-3:0], 1'b1};
    ring_write(ring_config(CONFIG_B));
    ring_command(RING_SHIFT, 1'b1);
    ring_command(RING_UPDATE, 1'b0);
    ring_idle(1);
    check("request up at the second update", RING_W'(config_req), 1);
    check("pending after the second update", RING_W'(u_ring.pending), 1);
    wait_staging("second of two close updates", shifted, 200);
    check("held after two close updates", RING_W'(u_ring.held), RING_W'(shifted));
    apply_config();
    check_in_force("second of two close updates", shifted);

    // update at the edge where a ring reset takes effect: ignored, the core keeps its fields
    kept = u_cdc.staging;
    ring_write_reset(ring_config(CONFIG_C), 2);
    ring_read(word);
    check("capture in the first cycle after ring reset", word, ring_word(0, 0, 0, 0));
    ring_idle(20);
    check("staging after an update met by a ring reset", RING_W'(u_cdc.staging), RING_W'(kept));
    check("config_valid after ring reset", RING_W'(config_valid), 1);

    // update one cycle before a ring reset takes effect: the reset clears it before its request
    ring_write_reset(ring_config(CONFIG_E), 1);
    ring_idle(20);
    check("staging after an update one cycle before a ring reset", RING_W'(u_cdc.staging), RING_W'(kept));

    // update two cycles before: its request is up when the reset takes effect, and the core takes it
    ring_write_reset(ring_config(CONFIG_A), 0);
    ring_idle(20);
    check("staging after an update two cycles before a ring reset", RING_W'(u_cdc.staging), RING_W'(CONFIG_A));
    kept = CONFIG_A;
    wait_ring_length("L after ring reset", 6'd20, 200);
    ring_read(word);
    check("readback after ring reset", word, ring_word(0, 0, 0, 20));

    // readback after ring resets of three lengths: L is zero in the first cycle, the core's from the third
    for (int length = 3; length < 6; length++) begin
      @(negedge ring_clk);
      #0.3;
      ring_rst_pin_n = 1'b0;
      repeat (length) @(negedge ring_clk);
      #1.0;
      ring_rst_pin_n = 1'b1;
      wait (ring_rst_n === 1'b1);
      for (int edge_count = 0; edge_count < 4; edge_count++) begin
        ring_command(RING_CAPTURE, 1'b0);
        @(posedge ring_clk);
        #0.1;
        if (edge_count == 0) begin
          check("L captured in the first cycle after ring reset", RING_W'(u_ring.shift_reg[55:50]), 0);
        end else if (edge_count >= 2) begin
          check("L captured from the third cycle after ring reset", RING_W'(u_ring.shift_reg[55:50]), 20);
        end
      end
      ring_idle(30);
    end

    // ring reset with the request up and the core running: taken whole or not at all
    ring_write(ring_config(CONFIG_C));
    wait (config_req === 1'b1);
    @(negedge ring_clk);
    #0.4;
    ring_rst_pin_n = 1'b0;
    ring_idle(4);
    ring_rst_pin_n = 1'b1;
    wait (ring_rst_n === 1'b1);
    ring_idle(20);
    if (u_cdc.staging === CONFIG_C) begin
      $display("info: the request was taken before the ring reset");
    end else if (u_cdc.staging === kept) begin
      $display("info: the request was withdrawn by the ring reset");
    end else begin
      errors++;
      $display("mismatch at %0t: staging %h after a withdrawn request", $time, u_cdc.staging);
    end

    // core reset after one update, then the reload
    ring_write(ring_config(CONFIG_D));
    wait_staging("update D", CONFIG_D, 100);
    apply_config();
    core_reset_pulse(30);
    wait (rst_n === 1'b0);
    @(negedge clk);
    check("config_valid in core reset", RING_W'(config_valid), 0);
    check("staging in core reset", RING_W'(u_cdc.staging), 0);
    wait (rst_n === 1'b1);
    @(negedge clk);
    apply = 1'b1;
    @(negedge clk);
    apply = 1'b0;
    check_in_force("first-cycle apply after core reset", '0);
    ring_read(word);
    check("readback during reload", word, ring_word(16'h0100, 18'h10000, 16'h0011, 20));
    wait_staging("reload after one update", CONFIG_D, 200);
    apply_config();
    check_in_force("reload after one update", CONFIG_D);
    wait_ring_length("L after core reset", 6'd32, 400);

    // core reset after two updates
    ring_write(ring_config(CONFIG_E));
    wait_staging("update E", CONFIG_E, 100);
    ring_write(ring_config(CONFIG_A));
    wait_staging("update A again", CONFIG_A, 100);
    @(negedge clk);
    active_length = 6'd14;
    wait_ring_length("L of 14", 6'd14, 200);
    core_reset_pulse(70);
    wait (rst_n === 1'b1);
    wait_staging("reload after two updates", CONFIG_A, 200);
    apply_config();
    check_in_force("reload after two updates", CONFIG_A);
    wait_ring_length("L after second core reset", 6'd32, 400);

    // update during a core reset
    @(negedge clk);
    rst_pin_n = 1'b0;
    ring_write(ring_config(CONFIG_B));
    ring_idle(10);
    check("held during core reset", RING_W'(u_ring.held), RING_W'(CONFIG_B));
    check("request waits for the core", RING_W'(config_req), 1);
    check("config_valid in core reset", RING_W'(config_valid), 0);
    ring_read(word);
    check("capture during core reset", word, ring_word(16'h0042, 18'h00e11, 16'h7001, 32));
    rst_pin_n = 1'b1;
    wait_staging("update during core reset", CONFIG_B, 200);

    // ring reset withdraws a request that a core in reset could not take
    @(negedge clk);
    rst_pin_n = 1'b0;
    ring_write(ring_config(CONFIG_E));
    ring_idle(3);
    check("request up during core reset", RING_W'(config_req), 1);
    ring_rst_pin_n = 1'b0;
    ring_idle(3);
    ring_rst_pin_n = 1'b1;
    ring_idle(5);
    rst_pin_n = 1'b1;
    wait_staging("cleared fields after the withdrawn request", '0, 200);
    ring_idle(10);
    check("staging keeps the cleared fields", RING_W'(u_cdc.staging), 0);

    // core reset in the middle of an L push, at every offset from the ring clock
    for (int width = 30; width <= 210; width += 90) begin
      for (int offset = 1; offset <= 10; offset++) begin
        wait_ring_length("L before the abandoned push", 6'd32, 400);
        wait_length_idle();
        @(posedge ring_clk);
        repeat (offset) @(negedge clk);
        active_length = 6'd12;
        @(posedge length_req);
        core_reset_pulse(width);
        wait_ring_length("L after the abandoned push", 6'd32, 400);
        ring_idle(10);
        check("ring-side L settles", RING_W'(u_ring.length_copy), 32);

        // the abandoned push carries the value that the reset restores
        @(negedge clk);
        active_length = 6'd12;
        wait_ring_length("L before the abandoned push of 32", 6'd12, 400);
        wait_length_idle();
        @(posedge ring_clk);
        repeat (offset) @(negedge clk);
        active_length = 6'd32;
        @(posedge length_req);
        core_reset_pulse(width);
        wait_ring_length("L after the abandoned push of 32", 6'd32, 400);
      end
    end

    // restart: bit 56 of an update, with the other spare bits and L ignored, held, read back,
    // requested by the transfer and put in force by the next apply, which clears the request
    wait_length_idle();
    ring_write(ring_config(CONFIG_R) | {7'h7f, 1'b0, 6'h2a, 50'b0});
    wait_staging("update with restart", CONFIG_R, 100);
    check("held restart", RING_W'(u_ring.held), RING_W'(CONFIG_R));
    check("restart request after its transfer", RING_W'(u_cdc.restart_request), 1);
    check("restart before its apply", RING_W'(restart), 0);
    ring_read(word);
    check("readback of restart", word, ring_word(16'h0303, 18'h00202, 16'h0101, 32, 1'b1));
    apply_config();
    check_in_force("restart", CONFIG_R);
    check("restart request after its apply", RING_W'(u_cdc.restart_request), 0);
    apply_config();
    check_in_force("restart still in staging", CONFIG_R);

    // an update that clears restart sets no request and takes effect at the next apply
    ring_write(ring_config(CONFIG_S));
    wait_staging("update that clears restart", CONFIG_S, 100);
    check("no request from a cleared restart", RING_W'(u_cdc.restart_request), 0);
    check_in_force("restart until the next apply", CONFIG_R);
    apply_config();
    check_in_force("cleared restart", CONFIG_S);
    ring_read(word);
    check("readback of a cleared restart", word, ring_word(16'h0303, 18'h00202, 16'h0101, 32));

    // set and cleared again before an apply: the request restarts that one adaptation
    ring_write(ring_config(CONFIG_R));
    wait_staging("set before the apply", CONFIG_R, 100);
    ring_write(ring_config(CONFIG_S));
    wait_staging("cleared before the apply", CONFIG_S, 100);
    check("request after a set and a clear", RING_W'(u_cdc.restart_request), 1);
    apply_config();
    check_in_force("set and cleared before the apply", {1'b1, CONFIG_S[CONFIG_W-2:0]});
    apply_config();
    check_in_force("apply after the restarting one", CONFIG_S);

    // a transfer with restart taken at the edge of an apply waits for the next apply
    ring_write(ring_config(CONFIG_R));
    @(negedge clk);
    while (!u_cdc.take) @(negedge clk);
    apply = 1'b1;
    @(negedge clk);
    apply = 1'b0;
    check_in_force("apply at the edge that takes restart", CONFIG_S);
    check("request after a restart taken at an apply", RING_W'(u_cdc.restart_request), 1);
    apply_config();
    check_in_force("restart taken at an apply", CONFIG_R);

    // a clearing transfer taken at the edge of an apply leaves that apply restarting
    ring_write(ring_config(CONFIG_S));
    wait_staging("clear before a set", CONFIG_S, 100);
    apply_config();
    ring_write(ring_config(CONFIG_R));
    wait_staging("set before a clear at an apply", CONFIG_R, 100);
    ring_write(ring_config(CONFIG_S));
    @(negedge clk);
    while (!u_cdc.take) @(negedge clk);
    apply = 1'b1;
    @(negedge clk);
    apply = 1'b0;
    check_in_force("clear taken at an apply", CONFIG_R);
    check("request after a clear taken at an apply", RING_W'(u_cdc.restart_request), 0);
    check("staging after a clear taken at an apply", RING_W'(u_cdc.staging), RING_W'(CONFIG_S));
    apply_config();
    check_in_force("after a clear taken at an apply", CONFIG_S);

    // a core reset clears the request and the restart in force, and the reload brings the held restart
    ring_write(ring_config(CONFIG_R));
    wait_staging("restart before a core reset", CONFIG_R, 100);
    core_reset_pulse(30);
    wait (rst_n === 1'b0);
    @(negedge clk);
    check("request in core reset", RING_W'(u_cdc.restart_request), 0);
    check("restart in force in core reset", RING_W'(restart), 0);
    wait (rst_n === 1'b1);
    wait_staging("reload with restart held", CONFIG_R, 200);
    check("request after the reload", RING_W'(u_cdc.restart_request), 1);
    apply_config();
    check_in_force("reload with restart held", CONFIG_R);
    wait_ring_length("L after the core reset with restart", 6'd32, 400);
    wait_length_idle();

    // a ring reset that withdraws the clearing update leaves restart in staging and reads zero
    ring_write_reset(ring_config(CONFIG_S), 2);
    ring_idle(20);
    check("staging after a withdrawn clear", RING_W'(u_cdc.staging), RING_W'(CONFIG_R));
    ring_read(word);
    check("readback after a withdrawn clear", word, ring_word(0, 0, 0, 32));
    apply_config();
    check_in_force("restart after a withdrawn clear", CONFIG_R);

    // the 32 that a restart forces is pushed when it differs from the last pushed length
    @(negedge clk);
    active_length = 6'd20;
    wait_ring_length("L of 20 before a restart", 6'd20, 200);
    wait_length_idle();
    @(negedge clk);
    active_length = 6'd32;
    wait_ring_length("L of 32 after a restart", 6'd32, 200);

    ring_idle(5);
    if (errors == 0) begin
      $display("PASS tb_ring_cdc phase %0d ps", phase_ps);
      $finish;
    end else begin
      $display("FAIL tb_ring_cdc phase %0d ps: %0d mismatches", phase_ps, errors);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #100us;
    $display("FAIL tb_ring_cdc: watchdog");
    $fatal(1);
  end

endmodule

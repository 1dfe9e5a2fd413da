`timescale 1ns / 1ps

module fde_tb;

  localparam int LANES = 6;
  localparam int WORDS = 1 << 16;
  localparam logic [63:0] FORMAT = 64'h46444531;
  localparam int LATENCY_LIMIT = 512;
  localparam int DRAIN_CYCLES = 2000;
  localparam int TAIL_CYCLES = 800;
  localparam int REPORT_LIMIT = 12;

  // ring timing, shared with the vector generator
  localparam real RING_NS = 10.0;
  localparam real RING_PHASE_NS = 3.37;

  // registered outputs move only this long after their clock edge
  localparam real SETTLE_FRACTION = 0.1;

  localparam logic [1:0] CMD_IDLE = 2'd0;
  localparam logic [1:0] CMD_SHIFT = 2'd1;
  localparam logic [1:0] CMD_UPDATE = 2'd2;
  localparam logic [1:0] CMD_CAPTURE = 2'd3;

  localparam int OP_SHIFT = 1;
  localparam int OP_UPDATE = 2;
  localparam int OP_CAPTURE = 3;
  localparam int OP_IDLE = 4;
  localparam int OP_RESET = 5;

  localparam int RESTART_BIT = 56;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [31:0] win_data = '0;
  logic win_valid = 1'b0;
  logic win_start = 1'b0;
  logic [39:0] sym_data;
  logic sym_valid;
  logic ring_in_data = 1'b0;
  logic [1:0] ring_in_cmd = CMD_IDLE;
  logic ring_out_data;
  logic [1:0] ring_out_cmd;
  logic [15:0] scan_out;

  fde_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .win_data      (win_data),
    .win_valid     (win_valid),
    .win_start     (win_start),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_cmd   (ring_in_cmd),
    .ring_out_data (ring_out_data),
    .ring_out_cmd  (ring_out_cmd),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // run data
  string test_name = "";
  real period_ns = 1.0;
  int window_period = 0;
  logic [63:0] vectors [WORDS];
  bit print_figures = 1'b0;
  int watchdog_cycle = 0;
  int segment_base = 0;
  int segment_count = 0;
  int stream_base = 0;
  int ring_base = 0;
  int ring_count = 0;
  int reset_base = 0;
  int reset_count = 0;
  int symbol_base = 0;
  int block_count = 0;
  bit restart_field = 1'b0;

  int cycle = 0;
  int errors = 0;
  logic [31:0] noise = 32'h2545_f491;

  // expectations and measurements
  int pending_blocks [$];
  int last_samples [$];
  int next_block = 0;
  int beat = 0;
  logic [39:0] last_symbol = '0;
  bit core_checking = 1'b0;
  int windows_checked = 0;
  int worst_latency = 0;
  int shortest_spacing = 0;
  int last_start = 0;
  bit have_start = 1'b0;
  bit stimulus_start = 1'b0;
  bit windows_done = 1'b0;
  bit ring_done = 1'b0;
  bit resets_done = 1'b0;
  int windows_end = 0;

  // Each reset pin passes through two flops of its own clock, so the logic
  // behind it clears at the third edge after the pin falls and runs again from
  // the third edge after it rises.
  logic [1:0] core_sync = 2'b11;
  logic [1:0] ring_sync = 2'b11;
  realtime clk_rise = 0.0;
  realtime ring_rise = 0.0;
  realtime pin_fall = 0.0;
  realtime pin_rise = 0.0;
  bit pin_request = 1'b0;

  // expected ring side; the held fields are restart over T, R2 and mu
  logic [63:0] ring_register = '0;
  logic [50:0] ring_held = '0;
  logic [5:0] capture_length = '0;
  logic [5:0] capture_other = '0;
  logic [1:0] expected_out_cmd = CMD_IDLE;
  logic expected_out_data = 1'b0;
  bit ring_checking = 1'b0;
  bit readback_active = 1'b0;
  bit readback_shift = 1'b0;
  int readback_bits = 0;
  logic [63:0] readback_expected = '0;
  logic [63:0] readback_other = '0;
  logic [63:0] readback_got = '0;
  int readbacks_checked = 0;

  function automatic logic [31:0] next_noise(input logic [31:0] value);
    logic [31:0] state;
    state = value ^ (value << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (print_figures) begin
      $display("FIGURE window_cycles %0d", shortest_spacing);
      $display("FIGURE latency_cycles %0d", worst_latency);
      $display("FIGURE lanes %0d", LANES);
    end
    $display("run %s: %0d windows and %0d readbacks checked in %0d cycles, %0d errors",
             test_name, windows_checked, readbacks_checked, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in run %s", errors, test_name);
    end
    $finish;
  endtask

  // both resets fall just after time zero, so that the synchronizers see an edge
  initial begin
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk_rise = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_rise = $realtime;
      ring_clk = 1'b1;
      #(RING_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_NS / 2.0);
    end
  end

  // Inputs change on falling edges. Verilator lets a flop see a testbench
  // assignment made on its own clock edge, which the simulator does not.

  // window input
  task automatic drive_word(input logic [63:0] word);
    win_data = word[31:0];
    win_valid = word[32];
    win_start = word[33];
    if (word[35]) begin
      if (have_start && (shortest_spacing == 0 || cycle - last_start < shortest_spacing))
        shortest_spacing = cycle - last_start;
      last_start = cycle;
      have_start = 1'b1;
    end
    if (word[34]) begin
      pending_blocks.push_back(next_block);
      last_samples.push_back(cycle);
      next_block++;
    end
  endtask

  task automatic play_windows();
    int start = 0;
    for (int index = 0; index < segment_count; index++) begin
      logic [63:0] head;
      logic [63:0] body;
      int offset;
      int count;
      head = vectors[segment_base + 2 * index];
      body = vectors[segment_base + 2 * index + 1];
      offset = int'(body[63:32]);
      count = int'(body[31:0]);
      if (head[63])
        start = start + window_period + int'(signed'(head[31:0]));
      else
        start = int'(head[31:0]);
      if (cycle >= start)
        fail($sformatf("window segment %0d should start in cycle %0d", index, start));
      while (cycle < start) begin
        @(negedge clk);
        if (cycle < start) begin
          win_valid = 1'b0;
          win_start = 1'b0;
        end
      end
      for (int word = 0; word < count; word++) begin
        if (word > 0)
          @(negedge clk);
        drive_word(vectors[stream_base + offset + word]);
      end
    end
    windows_end = cycle;
    @(negedge clk);
    win_valid = 1'b0;
    win_start = 1'b0;
    windows_done = 1'b1;
  endtask

  // ring commands
  task automatic ring_drive(input logic [1:0] command, input logic data);
    ring_in_cmd = command;
    ring_in_data = data;
    noise = next_noise(noise);
  endtask

  task automatic play_ring();
    for (int index = 0; index < ring_count; index++) begin
      logic [63:0] head;
      logic [63:0] data;
      int kind;
      int count;
      int at;
      head = vectors[ring_base + 2 * index];
      data = vectors[ring_base + 2 * index + 1];
      kind = int'(head[63:56]);
      count = int'(head[55:32]);
      at = int'(head[30:0]);
      if (head[31]) begin
        @(negedge ring_clk);
        ring_drive(CMD_IDLE, noise[0]);
        wait (windows_done);
        while (cycle < windows_end + at)
          @(posedge clk);
      end else if (at != 0) begin
        @(negedge ring_clk);
        ring_drive(CMD_IDLE, noise[0]);
        if (cycle > at)
          fail($sformatf("ring command %0d should start in cycle %0d", index, at));
        while (cycle < at)
          @(posedge clk);
      end

      case (kind)
        OP_SHIFT: begin
          for (int bit_index = count - 1; bit_index >= 0; bit_index--) begin
            @(negedge ring_clk);
            ring_drive(CMD_SHIFT, data[bit_index]);
          end
        end
        OP_UPDATE: begin
          @(negedge ring_clk);
          ring_drive(CMD_UPDATE, noise[0]);
        end
        OP_CAPTURE: begin
          // while a push of L may be landing, bits 13:8 give the other value allowed
          @(negedge ring_clk);
          ring_drive(CMD_CAPTURE, noise[0]);
          capture_length = data[5:0];
          capture_other = data[14] ? data[13:8] : data[5:0];
        end
        OP_IDLE: begin
          repeat (count) begin
            @(negedge ring_clk);
            ring_drive(CMD_IDLE, noise[0]);
          end
        end
        OP_RESET: begin
          // The pin falls after the edge that takes the first command, and the
          // next two commands are still taken. Noise follows until the release.
          @(negedge ring_clk);
          ring_drive(data[1:0], data[2]);
          pin_fall = ring_rise + RING_NS + real'(data[63:48]) / 1000.0;
          pin_rise = ring_rise + RING_NS * (count + 1) + real'(data[47:32]) / 1000.0;
          pin_request = 1'b1;
          @(negedge ring_clk);
          ring_drive(data[4:3], data[5]);
          @(negedge ring_clk);
          ring_drive(data[7:6], data[8]);
          repeat (count) begin
            @(negedge ring_clk);
            ring_drive(noise[2:1], noise[0]);
          end
        end
        default: fail($sformatf("ring command %0d has unknown kind %0d", index, kind));
      endcase
    end
    @(negedge ring_clk);
    ring_drive(CMD_IDLE, 1'b0);
  endtask

  // The data of release 1.1 shift noise into bit 56, which an update takes as restart
  // from release 1.2. Each bit of theirs that an update would take there is driven as
  // zero, so those runs never set restart. The commands are followed as the ring side
  // takes them, including the three around the fall of a ring reset.
  int restart_origin [64];

  task automatic take_command(input int index, input logic [1:0] command, input int bit_index);
    int origin;
    case (command)
      CMD_SHIFT: begin
        for (int position = 63; position > 0; position--)
          restart_origin[position] = restart_origin[position - 1];
        restart_origin[0] = 64 * index + bit_index;
      end
      CMD_UPDATE: begin
        origin = restart_origin[RESTART_BIT];
        if (origin >= 0)
          vectors[ring_base + 2 * (origin / 64) + 1][origin % 64] = 1'b0;
      end
      CMD_CAPTURE: begin
        for (int position = 0; position < 64; position++)
          restart_origin[position] = -1;
      end
      default: ;
    endcase
  endtask

  task automatic clear_restart_bits();
    for (int position = 0; position < 64; position++)
      restart_origin[position] = -1;
    for (int index = 0; index < ring_count; index++) begin
      logic [63:0] head;
      logic [63:0] data;
      head = vectors[ring_base + 2 * index];
      data = vectors[ring_base + 2 * index + 1];
      case (int'(head[63:56]))
        OP_SHIFT: begin
          for (int bit_index = int'(head[55:32]) - 1; bit_index >= 0; bit_index--)
            take_command(index, CMD_SHIFT, bit_index);
        end
        OP_UPDATE: take_command(index, CMD_UPDATE, 0);
        OP_CAPTURE: take_command(index, CMD_CAPTURE, 0);
        OP_RESET: begin
          for (int command = 0; command < 3; command++)
            take_command(index, data[3 * command +: 2], 3 * command + 2);
          for (int position = 0; position < 64; position++)
            restart_origin[position] = -1;
        end
        default: ;
      endcase
    end
  endtask

  // ring reset pin, moved apart from the commands
  initial begin
    forever begin
      wait (pin_request);
      #(pin_fall - $realtime);
      ring_rst_n = 1'b0;
      #(pin_rise - $realtime);
      ring_rst_n = 1'b1;
      pin_request = 1'b0;
    end
  end

  // core resets
  task automatic play_resets();
    for (int index = 0; index < reset_count; index++) begin
      logic [63:0] item;
      int assert_cycle;
      int release_cycle;
      item = vectors[reset_base + index];
      assert_cycle = int'(item[63:32]);
      release_cycle = int'(item[31:0]);
      if (index > 0 && cycle >= assert_cycle)
        fail($sformatf("core reset %0d should start in cycle %0d", index, assert_cycle));
      while (cycle < assert_cycle)
        @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b0;
      if (index > 0)
        $display("cycle %0d: core reset", cycle);
      while (cycle < release_cycle)
        @(posedge clk);
      #(0.6 * period_ns);
      rst_n = 1'b1;
    end
  endtask

  // a core reset drops every symbol not yet sent, from the edge at which it acts
  always @(posedge clk) begin
    logic in_reset;
    in_reset = !core_sync[1];
    core_sync = {core_sync[0], rst_n};
    if (in_reset) begin
      core_checking = 1'b1;
      pending_blocks.delete();
      last_samples.delete();
      beat = 0;
      last_symbol = '0;
      have_start = 1'b0;
    end
  end

  // symbol output
  always @(negedge clk) begin
    if (core_checking) begin
      if (sym_valid === 1'b1) begin
        if (pending_blocks.size() == 0) begin
          fail($sformatf("symbol %h with no accepted window", sym_data));
        end else begin
          logic [63:0] expected;
          expected = vectors[symbol_base + 16 * pending_blocks[0] + beat];
          if (sym_data !== expected[39:0])
            fail($sformatf("window %0d beat %0d: expected %h got %h", pending_blocks[0], beat, expected[39:0], sym_data));
          beat++;
          if (beat == 16) begin
            int latency;
            latency = cycle - last_samples[0];
            if (latency > worst_latency)
              worst_latency = latency;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("window %0d: last symbol %0d cycles after its last sample", pending_blocks[0], latency));
            void'(pending_blocks.pop_front());
            void'(last_samples.pop_front());
            beat = 0;
            windows_checked++;
          end
        end
        last_symbol = sym_data;
      end else if (sym_valid === 1'b0) begin
        if (sym_data !== last_symbol)
          fail($sformatf("sym_data moved to %h while sym_valid was low, holding %h", sym_data, last_symbol));
      end else begin
        fail("sym_valid is unknown");
      end
    end
  end

  // outputs move only at their own clock edge, reset included
  always @(sym_valid or sym_data) begin
    if (core_checking && $realtime - clk_rise > SETTLE_FRACTION * period_ns)
      fail($sformatf("symbol port moved %0.2f ns after a clk edge", $realtime - clk_rise));
  end

  always @(ring_out_cmd or ring_out_data) begin
    if (ring_checking && $realtime - ring_rise > SETTLE_FRACTION * RING_NS)
      fail($sformatf("ring output moved to command %0d, data %0b, %0.2f ns after a ring_clk edge",
                     ring_out_cmd, ring_out_data, $realtime - ring_rise));
  end

  // ring side reference
  always @(posedge ring_clk) begin
    logic in_reset;
    in_reset = !ring_sync[1];
    ring_sync = {ring_sync[0], ring_rst_n};
    readback_shift = 1'b0;

    if (in_reset) begin
      ring_checking = 1'b1;
      ring_register = '0;
      ring_held = '0;
      expected_out_cmd = CMD_IDLE;
      expected_out_data = 1'b0;
      readback_active = 1'b0;
    end else begin
      expected_out_cmd = ring_in_cmd;
      expected_out_data = ring_register[63];
      case (ring_in_cmd)
        CMD_SHIFT: begin
          ring_register = {ring_register[62:0], ring_in_data};
          readback_shift = readback_active;
        end
        CMD_UPDATE: begin
          ring_held = {ring_register[RESTART_BIT], ring_register[49:0]};
        end
        CMD_CAPTURE: begin
          ring_register = {7'h00, ring_held[50], capture_length, ring_held[49:0]};
          readback_expected = ring_register;
          readback_other = {7'h00, ring_held[50], capture_other, ring_held[49:0]};
          readback_active = 1'b1;
          readback_bits = 0;
        end
        default: ;
      endcase
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if (ring_out_cmd !== expected_out_cmd)
        fail($sformatf("ring_out_cmd: expected %0d got %0d", expected_out_cmd, ring_out_cmd));
      if (ring_out_data !== expected_out_data)
        fail($sformatf("ring_out_data: expected %0b got %0b", expected_out_data, ring_out_data));
      if (readback_shift) begin
        readback_got = {readback_got[62:0], ring_out_data};
        readback_bits++;
        if (readback_bits == 64) begin
          readback_active = 1'b0;
          readbacks_checked++;
          if (readback_got !== readback_expected && readback_got !== readback_other)
            fail($sformatf("readback: expected %h%s got %h", readback_expected,
                           readback_other != readback_expected ? $sformatf(" or %h", readback_other) : "", readback_got));
          else
            $display("cycle %0d: readback L %0d, mu %0d, R2 %0d, T %0d, restart %0b", cycle, readback_got[55:50],
                     readback_got[15:0], readback_got[33:16], readback_got[49:34], readback_got[RESTART_BIT]);
        end
      end
    end
  end

  // run
  initial begin
    string data_path;
    int data_file;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no run given, use +test=NAME");
      finish_run();
    end

    // the runs of release 1.2 have their own folder
    data_path = {"tests/cases/restart/", test_name, ".hex"};
    data_file = $fopen(data_path, "r");
    if (data_file == 0)
      data_path = {"tests/cases/bench/", test_name, ".hex"};
    else
      $fclose(data_file);
    $readmemh(data_path, vectors);
    if (vectors[0] !== FORMAT) begin
      fail($sformatf("no data for run %s in tests/cases/restart or tests/cases/bench", test_name));
      finish_run();
    end
    print_figures = vectors[2][0];
    watchdog_cycle = int'(vectors[3]);
    segment_base = int'(vectors[4]);
    segment_count = int'(vectors[5]);
    stream_base = int'(vectors[6]);
    ring_base = int'(vectors[8]);
    ring_count = int'(vectors[9]);
    reset_base = int'(vectors[10]);
    reset_count = int'(vectors[11]);
    symbol_base = int'(vectors[12]);
    block_count = int'(vectors[13]);
    restart_field = vectors[14][0];
    if (!restart_field)
      clear_restart_bits();
    if (!$value$plusargs("window_cycles=%d", window_period))
      window_period = int'(vectors[1]);
    if (window_period > int'(vectors[1]))
      watchdog_cycle = watchdog_cycle + (window_period - int'(vectors[1])) * segment_count;
    $display("run %s: window period %0d cycles, %0.3f ns clock, %0d windows expected, data %s",
             test_name, window_period, period_ns, block_count, data_path);

    stimulus_start = 1'b1;
    wait (windows_done && ring_done && resets_done);

    for (int wait_cycle = 0; wait_cycle < DRAIN_CYCLES && pending_blocks.size() != 0; wait_cycle++)
      @(posedge clk);
    repeat (TAIL_CYCLES)
      @(posedge clk);
    if (pending_blocks.size() != 0)
      fail($sformatf("%0d accepted windows, from window %0d on, gave no or too few symbols", pending_blocks.size(), pending_blocks[0]));
    if (next_block != block_count)
      fail($sformatf("played %0d accepted windows of %0d", next_block, block_count));
    finish_run();
  end

  // Each player runs in its own initial block, because a fork in a task or
  // initial block does not build in Verilator once its functions are split.
  initial begin
    wait (stimulus_start);
    play_windows();
  end

  initial begin
    wait (stimulus_start);
    play_ring();
    ring_done = 1'b1;
  end

  initial begin
    wait (stimulus_start);
    play_resets();
    resets_done = 1'b1;
  end

  // watchdog
  initial begin
    wait (watchdog_cycle > 0);
    while (cycle < watchdog_cycle)
      @(posedge clk);
    fail($sformatf("watchdog: the run is still going in cycle %0d", cycle));
    finish_run();
  end

endmodule

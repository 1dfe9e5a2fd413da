module eco_lockstep (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [31:0] win_data,
  input  logic win_valid,
  input  logic win_start,
  input  logic ring_in_data,
  input  logic [1:0] ring_in_cmd,
  input  logic [39:0] sym_data,
  input  logic sym_valid,
  input  logic ring_out_data,
  input  logic [1:0] ring_out_cmd
);

  logic [39:0] frozen_sym_data;
  logic frozen_sym_valid;
  logic frozen_ring_out_data;
  logic [1:0] frozen_ring_out_cmd;
  logic [15:0] frozen_scan_out;

  // frozen engine on the same inputs
  frozen_engine u_frozen (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .win_data      (win_data),
    .win_valid     (win_valid),
    .win_start     (win_start),
    .sym_data      (frozen_sym_data),
    .sym_valid     (frozen_sym_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_cmd   (ring_in_cmd),
    .ring_out_data (frozen_ring_out_data),
    .ring_out_cmd  (frozen_ring_out_cmd),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (frozen_scan_out)
  );

  int mismatches = 0;
  longint comparisons = 0;

  task automatic compare(string what, logic [511:0] patched, logic [511:0] frozen);
    comparisons++;
    if (patched !== frozen) begin
      if (mismatches < 10) begin
        $display("LOCKSTEP at %0t: %s differs, patched %0h, frozen %0h", $time, what, patched, frozen);
      end
      mismatches++;
    end
  endtask

  // ports, the control word, the coefficient SRAM port and the state that restart touches
  always @(negedge clk) begin
    compare("symbol port", 512'({sym_valid, sym_data}), 512'({frozen_sym_valid, frozen_sym_data}));
    compare("control", 512'(fde_tb.dut.control), 512'(u_frozen.control));
    compare("coefficient SRAM port",
            512'({fde_tb.dut.u_coef_store.u_coef_sram.enable, fde_tb.dut.u_coef_store.u_coef_sram.write_enable,
                  fde_tb.dut.u_coef_store.u_coef_sram.address, fde_tb.dut.u_coef_store.u_coef_sram.write_data}),
            512'({u_frozen.u_coef_store.u_coef_sram.enable, u_frozen.u_coef_store.u_coef_sram.write_enable,
                  u_frozen.u_coef_store.u_coef_sram.address, u_frozen.u_coef_store.u_coef_sram.write_data}));
    compare("active length", 512'(fde_tb.dut.active_length), 512'(u_frozen.active_length));
    compare("tail store", 512'({fde_tb.dut.u_tail_store.valid, fde_tb.dut.u_tail_store.stored_filter, fde_tb.dut.tail}),
            512'({u_frozen.u_tail_store.valid, u_frozen.u_tail_store.stored_filter, u_frozen.tail}));
    compare("configuration in force", 512'(fde_tb.dut.u_config_cdc.in_force[49:0]), 512'(u_frozen.u_config_cdc.in_force));
    compare("measured filter", 512'(fde_tb.dut.u_sequencer.energy_filter), 512'(u_frozen.u_sequencer.energy_filter));
    compare("length push", 512'({fde_tb.dut.u_config_cdc.length_req, fde_tb.dut.u_config_cdc.length_data}),
            512'({u_frozen.u_config_cdc.length_req, u_frozen.u_config_cdc.length_data}));
  end

  always @(negedge ring_clk) begin
    compare("ring port", 512'({ring_out_cmd, ring_out_data}), 512'({frozen_ring_out_cmd, frozen_ring_out_data}));
  end

  // restart monitor
  int k0_checks = 0;
  int k0_errors = 0;
  int restart_checks = 0;
  int restart_errors = 0;
  logic step_loaded = 1'b0;
  logic [1:0] step_k0 = '0;
  logic adapted = 1'b0;

  // reset accumulators of word w, or the reset active set with zero energies
  function automatic logic [255:0] reset_word(int w, bit active);
    logic [255:0] word;
    logic signed [15:0] unit_i;
    logic signed [15:0] unit_q;
    word = '0;
    unit_i = '0;
    unit_q = '0;
    case (w % 4)
      0: unit_i = 16'sd16384;
      1: unit_q = -16'sd16384;
      2: unit_i = -16'sd16384;
      default: unit_q = 16'sd16384;
    endcase
    for (int half = 0; half < 2; half++) begin
      for (int f = 0; f < 4; f += 3) begin
        if (active) begin
          word[48*f+24*half +: 24] = {12'(unit_q / 16), 12'(unit_i / 16)};
        end else begin
          word[64*f+32*half +: 32] = {unit_q, unit_i};
        end
      end
    end
    return word;
  endfunction

  always @(negedge clk) begin
    // every word of a step job lies at k0 modulo 4
    if (step_loaded && fde_tb.dut.u_coef_store.u_coef_sram.write_enable) begin
      k0_checks++;
      if (fde_tb.dut.u_coef_store.u_coef_sram.address[1:0] != step_k0 || fde_tb.dut.u_coef_store.u_coef_sram.address >= 6'd32) begin
        if (k0_errors < 10) begin
          $display("K0 at %0t: step write to word %0d with k0 %0d", $time, fde_tb.dut.u_coef_store.u_coef_sram.address, step_k0);
        end
        k0_errors++;
      end
    end
    step_loaded = fde_tb.dut.control.coef_load && fde_tb.dut.control.coef_kind == 2'd0;
    step_k0 = fde_tb.dut.load_k0;

    // at the next adapting window a restarting adaptation has left the reset state
    if (!fde_tb.dut.core_rst_n) begin
      adapted = 1'b0;
    end else if (fde_tb.dut.apply) begin
      if (adapted && fde_tb.dut.restart) begin
        restart_checks++;
        for (int w = 0; w < 64; w++) begin
          if (fde_tb.dut.u_coef_store.u_coef_sram.u_macro.mem[w] !== reset_word(w % 32, w >= 32)) begin
            if (restart_errors < 10) begin
              $display("RESTART at %0t: word %0d is %h", $time, w, fde_tb.dut.u_coef_store.u_coef_sram.u_macro.mem[w]);
            end
            restart_errors++;
          end
        end
        if (fde_tb.dut.u_tail_store.valid !== 1'b0 || fde_tb.dut.u_tap_energy.adaptations !== 6'd0
            || fde_tb.dut.active_length !== 6'd32 || fde_tb.dut.u_sequencer.energy_filter !== 2'd0) begin
          if (restart_errors < 10) begin
            $display("RESTART at %0t: tail valid %b, count %0d, L %0d, measured filter %0d", $time,
                     fde_tb.dut.u_tail_store.valid, fde_tb.dut.u_tap_energy.adaptations, fde_tb.dut.active_length,
                     fde_tb.dut.u_sequencer.energy_filter);
          end
          restart_errors++;
        end
      end
      adapted = 1'b1;
    end
  end

  final begin
    $display("LOCKSTEP %0d mismatches in %0d comparisons", mismatches, comparisons);
    $display("RESTART %0d restarting adaptations checked, %0d errors", restart_checks, restart_errors);
    $display("K0 %0d step writes checked, %0d errors", k0_checks, k0_errors);
  end

endmodule

bind fde_tb eco_lockstep u_lockstep (.*);

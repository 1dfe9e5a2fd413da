`timescale 1ns / 1ps

package fde_sram_gate_check_pkg;

  localparam int GATES = 5;
  localparam int READ_PORT = 4;

  int gates_found [GATES] = '{default: 0};
  int ports_found [GATES] = '{default: 0};

  // each macro port's enable and clock pin, and scan_en at the engine's port
  logic port_enable [GATES];
  int port_rises [GATES] = '{default: 0};
  int port_unknowns [GATES] = '{default: 0};
  logic scan_enable;
  bit judging = 1'b0;

  function automatic string gate_name(input int index);
    case (index)
      0: return "u_spec_sram_a.u_clock_gate";
      1: return "u_spec_sram_b.u_clock_gate";
      2: return "u_coef_sram.u_clock_gate";
      3: return "u_input_sram.u_write_gate";
      default: return "u_input_sram.u_read_gate";
    endcase
  endfunction

  function automatic string macro_name(input int index);
    case (index)
      0: return "u_spec_sram_a.u_macro";
      1: return "u_spec_sram_b.u_macro";
      2: return "u_coef_sram.u_macro";
      default: return "u_input_sram.u_macro";
    endcase
  endfunction

  function automatic string port_name(input int index);
    case (index)
      3: return {macro_name(index), " write port"};
      4: return {macro_name(index), " read port"};
      default: return macro_name(index);
    endcase
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// Bound to the clock gate cell like the datapath_clk checker, and active only in the instances whose
// path holds the name of an SRAM gate. The expected edges come from the macro's own enable pin and
// from scan_en at the engine's port, not from the cell's ENA and SE, so that a gate whose enable is
// tied or miswired is seen.
module fde_sram_gate_check (
  input logic clock,
  input logic gated_clock
);

  import fde_sram_gate_check_pkg::*;

  localparam int REPORT_LIMIT = 12;
  localparam int HISTORY = 16;

  localparam int OK = 0;
  localparam int EXTRA = 1;
  localparam int MISSING = 2;
  localparam int UNKNOWN = 3;
  localparam int DOUBLE = 4;
  localparam int UNKNOWN_ENABLE = 5;
  localparam int DETACHED = 6;

  bit active = 1'b0;
  int gate = 0;
  string name = "";
  real period_ns = 1.0;
  int shift = 0;

  // expected level of each coming edge, sampled at the falling edge before it
  int sampled_edge [HISTORY] = '{default: -1};
  logic sampled_level [HISTORY];

  int rises = 0;
  int unknowns = 0;
  int rises_seen = 0;
  int unknowns_seen = 0;
  int port_rises_seen = 0;
  int port_unknowns_seen = 0;
  int judged = 0;
  int given = 0;
  int errors = 0;
  int reports = 0;

  // a run of edges that fail in the same way is reported once
  int run_kind = OK;
  int run_first = 0;
  int run_last = 0;

  function automatic string kind_text(input int kind, input int count);
    string edges;
    edges = count == 1 ? "1 edge" : $sformatf("%0d edges", count);
    case (kind)
      EXTRA: return {"gave ", edges, " outside its span"};
      MISSING: return {"missed ", edges, " of its span"};
      UNKNOWN: return {"was unknown at ", edges};
      UNKNOWN_ENABLE: return {"had an unknown enable at ", edges};
      DETACHED: return {"differed from the clock at the macro at ", edges};
      default: return {"rose more than once at ", edges};
    endcase
  endfunction

  task automatic report_run();
    if (run_kind != OK) begin
      errors += run_last - run_first + 1;
      reports++;
      if (reports <= REPORT_LIMIT)
        $display("ERROR cycle %0d: %s %s, cycles %0d to %0d", run_last, name,
                 kind_text(run_kind, run_last - run_first + 1), run_first, run_last);
    end
    run_kind = OK;
  endtask

  task automatic judge(input int edge_number, input int kind);
    if (kind != run_kind || edge_number != run_last + 1)
      report_run();
    if (kind != OK && run_kind == OK) begin
      run_kind = kind;
      run_first = edge_number;
    end
    run_last = edge_number;
  endtask

  initial begin
    for (int index = 0; index < GATES; index++) begin
      if (contains($sformatf("%m"), gate_name(index))) begin
        active = 1'b1;
        gate = index;
        name = gate_name(index);
        gates_found[index]++;
      end
    end
    if (active) begin
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.0;

      // planted span error for the fault runs: the expected edges move by this many cycles
      if (!$value$plusargs("sram_gate_shift=%d", shift))
        shift = 0;
      if (shift < -1 || shift > HISTORY - 2) begin
        $display("ERROR cycle 0: %s cannot shift its span by %0d cycles", name, shift);
        shift = 0;
        errors++;
      end
      $display("sram gate: %s at %m, span shifted by %0d cycles", name, shift);
    end
  end

  always @(gated_clock) begin
    if (active) begin
      if (gated_clock === 1'b1)
        rises++;
      else if (gated_clock !== 1'b0)
        unknowns++;
    end
  end

  // The macro's enable comes from flops of the rising edge, so its level at the falling edge is the
  // one that the cell's latch holds at the next rising edge.
  always @(negedge clock) begin
    if (active) begin
      int edge_number;
      int source;
      int count;
      int port_count;
      int odd;
      logic expected;
      edge_number = int'($floor($realtime / period_ns + 0.5));
      count = rises - rises_seen;
      port_count = port_rises[gate] - port_rises_seen;
      odd = unknowns - unknowns_seen + port_unknowns[gate] - port_unknowns_seen;
      rises_seen = rises;
      unknowns_seen = unknowns;
      port_rises_seen = port_rises[gate];
      port_unknowns_seen = port_unknowns[gate];

      if (judging) begin
        sampled_edge[(edge_number + 1) % HISTORY] = edge_number + 1;
        sampled_level[(edge_number + 1) % HISTORY] = port_enable[gate] | scan_enable;
      end

      source = edge_number - shift;
      if (source > 0 && sampled_edge[source % HISTORY] == source) begin
        expected = sampled_level[source % HISTORY];
        judged++;
        given += count;
        if (odd != 0)
          judge(edge_number, UNKNOWN);
        else if (count > 1 || port_count > 1)
          judge(edge_number, DOUBLE);
        else if (expected !== 1'b0 && expected !== 1'b1)
          judge(edge_number, UNKNOWN_ENABLE);
        else if (count == 1 && !expected)
          judge(edge_number, EXTRA);
        else if (count == 0 && expected)
          judge(edge_number, MISSING);
        else if (port_count != count)
          judge(edge_number, DETACHED);
        else
          judge(edge_number, OK);
      end
    end
  end

  final begin
    if (active) begin
      report_run();
      if (errors != 0 || judged == 0) begin
        $display("sram gate: %s, %0d cycles judged, %0d edges given, %0d failed", name, judged, given, errors);
        $display("BENCH FAIL");
        $error("%s left its span in %0d cycles", name, errors);
      end
    end
  end

endmodule

// bound to the macro models, one for each port
module fde_sram_port_watch #(
  parameter bit READ = 1'b0
) (
  input logic clock,
  input logic enable
);

  import fde_sram_gate_check_pkg::*;

  int port = -1;

  initial begin
    for (int index = 0; index < GATES; index++) begin
      if (contains($sformatf("%m"), macro_name(index)) && (index == READ_PORT) == READ) begin
        port = index;
        ports_found[index]++;
        port_enable[index] = enable;
      end
    end
  end

  always @(enable) begin
    if (port >= 0)
      port_enable[port] = enable;
  end

  always @(clock) begin
    if (port >= 0) begin
      if (clock === 1'b1)
        port_rises[port]++;
      else if (clock !== 1'b0)
        port_unknowns[port]++;
    end
  end

endmodule

module fde_sram_gate_watch (
  input logic clock,
  input logic reset_n,
  input logic scan
);

  import fde_sram_gate_check_pkg::*;

  always @(scan)
    scan_enable = scan;

  // every checker has looked at its own path by the end of time zero
  initial begin
    string missing_gates;
    string missing_ports;
    int gate_total;
    int port_total;
    scan_enable = scan;
    #1;
    missing_gates = "";
    missing_ports = "";
    gate_total = 0;
    port_total = 0;
    for (int index = 0; index < GATES; index++) begin
      gate_total += gates_found[index];
      port_total += ports_found[index];
      if (gates_found[index] != 1)
        missing_gates = {missing_gates, " ", gate_name(index)};
      if (ports_found[index] != 1)
        missing_ports = {missing_ports, " ", port_name(index)};
    end
    if (missing_gates != "")
      $display("ERROR cycle 0: %0d SRAM clock gate cells found, five expected, missing or repeated:%s",
               gate_total, missing_gates);
    if (missing_ports != "")
      $display("ERROR cycle 0: %0d SRAM macro ports found, five expected, missing or repeated:%s",
               port_total, missing_ports);
    if (missing_gates != "" || missing_ports != "") begin
      $display("BENCH FAIL");
      $error("the SRAM clock gates or macros were not found by name");
      $finish;
    end
  end

  // The macros' enables come from flops that clear at the third rising edge after rst_n falls, so
  // the span holds from the edge after it.
  initial begin
    @(negedge reset_n);
    repeat (3) @(posedge clock);
    judging = 1'b1;
  end

endmodule

bind ICGx1_ASAP7_75t_L fde_sram_gate_check sram_gate_check (.clock(CLK), .gated_clock(GCLK));
bind fakeram7_128x64 fde_sram_port_watch sram_port_watch (.clock(clk), .enable(ce_in));
bind fakeram7_64x256 fde_sram_port_watch sram_port_watch (.clock(clk), .enable(ce_in));
bind fakeregfile_64x64 fde_sram_port_watch #(.READ(1'b0)) sram_write_watch (.clock(wclk), .enable(wen_in));
bind fakeregfile_64x64 fde_sram_port_watch #(.READ(1'b1)) sram_read_watch (.clock(rclk), .enable(ren_in));
bind fde_engine fde_sram_gate_watch sram_gate_watch (.clock(clk), .reset_n(rst_n), .scan(scan_en));

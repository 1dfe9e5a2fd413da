`timescale 1ns / 1ps

package fde_gate_check_pkg;
  int gates_found = 0;
endpackage

// The checker is bound to the clock gate cell, because the RTL and the netlists name the gate's
// instance differently; only the instance under u_datapath_gate acts.
module fde_gate_check (
  input logic clock,
  input logic gated_clock
);

  import fde_gate_check_pkg::*;

  localparam logic [63:0] FORMAT = 64'h4741_5445;
  localparam int WORDS = 4096;
  localparam int SPAN_BASE = 16;
  localparam int REPORT_LIMIT = 12;

  localparam int OK = 0;
  localparam int EXTRA = 1;
  localparam int MISSING = 2;
  localparam int UNKNOWN = 3;
  localparam int DOUBLE = 4;

  logic [63:0] words [WORDS];
  bit active = 1'b0;
  bit loaded = 1'b0;
  string test_name = "";
  string data_folder = "tests/cases/gate";
  string data_file = "";
  real period_ns = 1.0;
  int first_edge = 0;
  int span_count = 0;
  int span = 0;

  int rises = 0;
  int unknowns = 0;
  int rises_seen = 0;
  int unknowns_seen = 0;
  int judged = 0;
  int given = 0;
  int errors = 0;
  int reports = 0;

  // a run of edges that fail in the same way is reported once
  int run_kind = OK;
  int run_first = 0;
  int run_last = 0;

  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int span_first(input int index);
    return int'(words[SPAN_BASE + index][63:32]);
  endfunction

  function automatic int span_last(input int index);
    return int'(words[SPAN_BASE + index][31:0]);
  endfunction

  function automatic string kind_text(input int kind, input int count);
    string edges;
    edges = count == 1 ? "1 edge" : $sformatf("%0d edges", count);
    case (kind)
      EXTRA: return {"gave ", edges, " outside its span"};
      MISSING: return {"missed ", edges, " of its span"};
      UNKNOWN: return {"was unknown at ", edges};
      default: return {"rose more than once at ", edges};
    endcase
  endfunction

  task automatic report_run();
    if (run_kind != OK) begin
      errors += run_last - run_first + 1;
      reports++;
      if (reports <= REPORT_LIMIT)
        $display("ERROR cycle %0d: datapath_clk %s, cycles %0d to %0d", run_last,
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
    active = contains($sformatf("%m"), "u_datapath_gate");
    if (active) begin
      int window_cycles;
      gates_found++;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.0;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "";
      if (!$value$plusargs("gate_spans=%s", data_folder))
        data_folder = "tests/cases/gate";
      data_file = {data_folder, "/", test_name, ".hex"};
      $readmemh(data_file, words);
      if (words[0] !== FORMAT) begin
        $display("ERROR cycle 0: no gate spans for run %s in %s", test_name, data_file);
      end else if (int'(words[3]) > WORDS - SPAN_BASE) begin
        $display("ERROR cycle 0: %s holds %0d spans, more than the checker reads", data_file, int'(words[3]));
      end else if ($value$plusargs("window_cycles=%d", window_cycles) && window_cycles != int'(words[1])) begin
        $display("ERROR cycle 0: the gate spans of %s hold for a window period of %0d cycles, not %0d",
                 data_file, int'(words[1]), window_cycles);
      end else begin
        first_edge = int'(words[2]);
        span_count = int'(words[3]);
        loaded = 1'b1;
        $display("gate: datapath_clk at %m against %0d spans of %s (%0d window slots, %0d without a window, %0d core resets)",
                 span_count, data_file, int'(words[4]), int'(words[5]), int'(words[6]));
      end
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

  // The gated clock can rise only while clk is high, so each falling edge of clk closes the
  // cycle of rising edge n, which falls at (n - 0.5) periods.
  always @(negedge clock) begin
    if (loaded) begin
      int edge_number;
      int count;
      int odd;
      bit expected;
      edge_number = int'($floor($realtime / period_ns + 0.5));
      count = rises - rises_seen;
      odd = unknowns - unknowns_seen;
      rises_seen = rises;
      unknowns_seen = unknowns;
      if (edge_number >= first_edge) begin
        while (span < span_count && span_last(span) < edge_number)
          span++;
        expected = span < span_count && span_first(span) <= edge_number;
        judged++;
        given += count;
        if (odd != 0)
          judge(edge_number, UNKNOWN);
        else if (count > 1)
          judge(edge_number, DOUBLE);
        else if (count == 1 && !expected)
          judge(edge_number, EXTRA);
        else if (count == 0 && expected)
          judge(edge_number, MISSING);
        else
          judge(edge_number, OK);
      end
    end
  end

  final begin
    if (active) begin
      report_run();
      if (errors != 0 || !loaded) begin
        $display("gate: %0d cycles judged, %0d edges given, %0d failed", judged, given, errors);
        $display("BENCH FAIL");
        $error("datapath_clk left its span in %0d cycles", errors);
      end
    end
  end

endmodule

module fde_gate_watch;

  import fde_gate_check_pkg::*;

  // every checker has looked at its own path by the end of time zero
  initial begin
    #1;
    if (gates_found != 1) begin
      $display("ERROR cycle 0: %0d clock gate cells under u_datapath_gate in %m, one expected", gates_found);
      $display("BENCH FAIL");
      $error("the datapath clock gate was not found by name");
      $finish;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L fde_gate_check gate_check (.clock(CLK), .gated_clock(GCLK));
bind fde_engine fde_gate_watch gate_watch ();

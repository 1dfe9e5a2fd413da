module fde_error
  import fde_pkg::*;
(
  input  logic clk,

  input  logic [2*SYMBOL_W-1:0] symbol,
  input  logic [2*LANE_RESULT_W-1:0] error_result,

  output logic [2*DATA_W-1:0] symbol_now,
  output logic [2*DATA_W-1:0] symbol_delayed,
  output logic [2*DATA_W-1:0] error_low,
  output logic [2*DATA_W-1:0] error_high
);

  // symbol and error delays
  logic [2:0][2*DATA_W-1:0] symbols;
  logic [1:0][2*DATA_W-1:0] errors;

  assign symbol_now = {{(DATA_W-SYMBOL_W){symbol[2*SYMBOL_W-1]}}, symbol[2*SYMBOL_W-1:SYMBOL_W],
                       {(DATA_W-SYMBOL_W){symbol[SYMBOL_W-1]}}, symbol[SYMBOL_W-1:0]};

  always_ff @(posedge clk) begin
    symbols <= {symbols[1:0], symbol_now};
    errors <= {errors[0], error_result[LANE_RESULT_W+DATA_W-1:LANE_RESULT_W], error_result[DATA_W-1:0]};
  end

  assign symbol_delayed = symbols[2];
  assign error_low = errors[1];
  assign error_high = errors[0];

endmodule

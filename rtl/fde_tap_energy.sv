module fde_tap_energy
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic lag_valid,
  input  logic lag_first,
  input  logic lag_last,
  input  logic [LAG_W-1:0] lag_index,
  input  logic [3:0][ENERGY_W-1:0] energy,
  input  logic [THRESHOLD_W-1:0] threshold,
  input  logic restart,

  output logic [LENGTH_W-1:0] length,
  output logic length_done,
  output logic [1:0] measured_filter
);

  localparam int NEED_W = 5;
  localparam int ADAPTATION_W = 6;

  // half the window that reaches two lags past this one: max(18 - l, l - 13)
  function automatic logic [NEED_W-1:0] reach(input logic [LAG_W-1:0] lag);
    return lag < LAG_W'(16) ? NEED_W'(18 - int'(lag)) : NEED_W'(int'(lag) - 13);
  endfunction

  // summed energy against the threshold, and reach
  logic [ENERGY_SUM_W-1:0] sum;
  logic valid_1;
  logic first_1;
  logic last_1;
  logic hit_1;
  logic [NEED_W-1:0] reach_1;

  assign sum = ENERGY_SUM_W'(energy[0]) + ENERGY_SUM_W'(energy[1]) + ENERGY_SUM_W'(energy[2]) + ENERGY_SUM_W'(energy[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= lag_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lag_valid) begin
      first_1 <= lag_first;
      last_1 <= lag_last;
      hit_1 <= sum >= ENERGY_SUM_W'(threshold);
      reach_1 <= reach(lag_index);
    end
  end

  // widest reach over the lags at or above the threshold
  logic [NEED_W-1:0] widest;
  logic [NEED_W-1:0] widest_next;
  logic done_2;

  always_comb begin
    widest_next = first_1 ? '0 : widest;
    if (hit_1 && reach_1 > widest_next) begin
      widest_next = reach_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      widest <= widest_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_2 <= 1'b0;
    end else begin
      done_2 <= valid_1 && last_1;
    end
  end

  // L = 2 max(reach) clamped to 8..32, which gives 8 when no lag reaches the threshold
  logic [NEED_W-1:0] clamped;

  assign clamped = widest < NEED_W'(4) ? NEED_W'(4) : widest > NEED_W'(16) ? NEED_W'(16) : widest;

  // adaptations since reset or restart, counted modulo 64
  logic [ADAPTATION_W-1:0] adaptations;
  logic [ADAPTATION_W-1:0] adaptations_next;

  assign adaptations_next = adaptations + 1'b1;

  // the length in force stays 32 for the first eight adaptations of every 64, because taps
  // outside the window get no gradient and could otherwise never grow it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adaptations <= '0;
      length <= LENGTH_W'(32);
      length_done <= 1'b0;
    end else begin
      length_done <= done_2;
      if (done_2) begin
        adaptations <= adaptations_next;
        length <= adaptations_next[5:3] == 3'd0 ? LENGTH_W'(32) : {clamped, 1'b0};
        if (restart) begin
          adaptations <= '0;
          length <= LENGTH_W'(32);
        end
      end
    end
  end

  // the next adaptation measures filter a mod 4
  assign measured_filter = adaptations[1:0];

endmodule

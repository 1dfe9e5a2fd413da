module fde_fold
  import fde_pkg::*;
  import fde_control_pkg::*;
  import fde_program_pkg::*;
(
  input  logic clk,

  input  control_t control,
  input  logic [LANES-1:0][2*LANE_RESULT_W-1:0] lane_result,

  output logic [1:0][1:0][1:0][2*DATA_W-1:0] fold_low,
  output logic [1:0][1:0][1:0][2*DATA_W-1:0] fold_high
);

  // products 0 to 3 into Z_x and 4 to 7 into Z_y, each on the lane that the block's table gives
  localparam int SUM_W = LANE_RESULT_W + 3;

  typedef logic signed [SUM_W-1:0] sum_t;

  sum_t [1:0] acc_i;
  sum_t [1:0] acc_q;
  sum_t [1:0] total_i;
  sum_t [1:0] total_q;
  logic [1:0][2*DATA_W-1:0] folded;
  logic [1:0][2*DATA_W-1:0] folded_kept;

  function automatic logic [DATA_W-1:0] halve(input sum_t value);
    sum_t magnitude;
    sum_t rounded;
    magnitude = value < 0 ? -value : value;
    rounded = (magnitude + sum_t'(1)) >>> 1;
    rounded = value < 0 ? -rounded : rounded;
    if (rounded > sum_t'(2047)) begin
      return DATA_W'(2047);
    end
    if (rounded < -sum_t'(2048)) begin
      return DATA_W'(-2048);
    end
    return rounded[DATA_W-1:0];
  endfunction

  function automatic logic [DATA_W-1:0] add(input logic [DATA_W-1:0] a, input logic [DATA_W-1:0] b, input logic difference);
    logic signed [DATA_W:0] value;
    value = difference ? $signed({a[DATA_W-1], a}) - $signed({b[DATA_W-1], b})
                       : $signed({a[DATA_W-1], a}) + $signed({b[DATA_W-1], b});
    if (value > (DATA_W+1)'(2047)) begin
      return DATA_W'(2047);
    end
    if (value < -(DATA_W+1)'(2048)) begin
      return DATA_W'(-2048);
    end
    return value[DATA_W-1:0];
  endfunction

  always_comb begin
    for (int z = 0; z < 2; z++) begin
      total_i[z] = control.fold_first ? '0 : acc_i[z];
      total_q[z] = control.fold_first ? '0 : acc_q[z];
      for (int lane = 0; lane < LANES; lane++) begin
        logic [3:0] slot;
        slot = bin_slot(int'(control.fold_cycle), lane);
        if (slot[3] && int'(slot[2]) == z) begin
          total_i[z] = total_i[z] + sum_t'($signed(lane_result[lane][LANE_RESULT_W-1:0]));
          total_q[z] = total_q[z] + sum_t'($signed(lane_result[lane][2*LANE_RESULT_W-1:LANE_RESULT_W]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control.fold_valid) begin
      acc_i <= total_i;
      acc_q <= total_q;
    end
    if (control.fold_valid && control.fold_last) begin
      for (int z = 0; z < 2; z++) begin
        folded[z] <= {halve(total_q[z]), halve(total_i[z])};
      end
    end
    if (control.fold_keep) begin
      folded_kept <= folded;
    end
  end

  // inverse radix-2 stage, into one of two banks by group, so that a group's words are still
  // held while the next group loads its own
  always_ff @(posedge clk) begin
    for (int pol = 0; pol < 2; pol++) begin
      for (int k0 = 0; k0 < 2; k0++) begin
        logic [2*DATA_W-1:0] value;
        value = {add(folded_kept[pol][2*DATA_W-1:DATA_W], folded[pol][2*DATA_W-1:DATA_W], k0 == 1),
                 add(folded_kept[pol][DATA_W-1:0], folded[pol][DATA_W-1:0], k0 == 1)};
        if (control.fold_low) begin
          fold_low[control.fold_bank][pol][k0] <= value;
        end
        if (control.fold_high) begin
          fold_high[control.fold_bank][pol][k0] <= value;
        end
      end
    end
  end

endmodule

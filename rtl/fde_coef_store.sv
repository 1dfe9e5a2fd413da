module fde_coef_store
  import fde_pkg::*;
  import fde_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  control_t control,
  input  logic [2*LANE_RESULT_W-1:0] step_low,
  input  logic [2*LANE_RESULT_W-1:0] lane_result,
  input  logic restart,
  input  logic [1:0] load_k0,

  output logic [255:0] distributed,
  output logic [255:0] kept,
  output logic [3:0][ENERGY_W-1:0] energy
);

  // field widths
  localparam int ACC_FIELD = 2 * ACC_W;
  localparam int COEF_FIELD = 2 * COEF_W;
  localparam int ENERGY_BASE = 8 * COEF_FIELD;

  logic [255:0] read_data;
  logic [255:0] captured;
  logic [255:0] write_data;
  logic was_read;

  fde_sram_1p_64x256 u_coef_sram (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (control.coef_enable),
    .write_enable (control.coef_write),
    .address      (control.coef_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // capture and distribution
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_read <= 1'b0;
    end else begin
      was_read <= control.coef_enable && !control.coef_write;
    end
  end

  always_ff @(posedge clk) begin
    if (was_read) begin
      captured <= read_data;
    end
    distributed <= captured;
    if (control.coef_keep) begin
      kept <= distributed;
    end
  end

  // accumulator update
  function automatic logic [ACC_W-1:0] subtract(input logic [ACC_W-1:0] a, input logic [LANE_RESULT_W-1:0] b);
    logic signed [ACC_W:0] difference;
    difference = $signed({a[ACC_W-1], a}) - $signed({b[LANE_RESULT_W-1], b});
    if (difference > (ACC_W+1)'(32767)) begin
      return ACC_W'(32767);
    end
    if (difference < -(ACC_W+1)'(32768)) begin
      return ACC_W'(-32768);
    end
    return difference[ACC_W-1:0];
  endfunction

  // active value
  function automatic logic [COEF_W-1:0] round_part(input logic [ACC_W-1:0] a);
    logic [ACC_W-1:0] magnitude;
    logic [ACC_W-1:0] rounded;
    logic signed [ACC_W-1:0] value;
    magnitude = a[ACC_W-1] ? -a : a;
    rounded = (magnitude + ACC_W'(8)) >> 4;
    value = a[ACC_W-1] ? -$signed(rounded) : $signed(rounded);
    if (value > ACC_W'(2047)) begin
      return COEF_W'(2047);
    end
    if (value < -ACC_W'(2048)) begin
      return COEF_W'(-2048);
    end
    return value[COEF_W-1:0];
  endfunction

  logic [8*COEF_FIELD-1:0] rounded;
  logic [255:0] round_word;

  always_ff @(posedge clk) begin
    if (control.round_keep_active) begin
      for (int field = 0; field < 8; field++) begin
        rounded[COEF_FIELD*field +: COEF_FIELD] <= {round_part(captured[ACC_FIELD*field+ACC_W +: ACC_W]),
                                                    round_part(captured[ACC_FIELD*field +: ACC_W])};
      end
    end
    if (control.round_keep_word) begin
      round_word <= {captured[255:ENERGY_BASE], rounded};
    end
  end

  // reset filter
  function automatic logic [255:0] reset_word(input logic [1:0] rotation, input logic active);
    logic [255:0] word;
    logic signed [ACC_W-1:0] unit_i;
    logic signed [ACC_W-1:0] unit_q;
    unique case (rotation)
      2'd0: begin unit_i = ACC_W'(16384); unit_q = '0; end
      2'd1: begin unit_i = '0; unit_q = -ACC_W'(16384); end
      2'd2: begin unit_i = -ACC_W'(16384); unit_q = '0; end
      default: begin unit_i = '0; unit_q = ACC_W'(16384); end
    endcase
    word = '0;
    for (int half = 0; half < 2; half++) begin
      for (int f = 0; f < 4; f += 3) begin
        if (active) begin
          word[COEF_FIELD*(2*f+half) +: COEF_FIELD] = {round_part(unit_q), round_part(unit_i)};
        end else begin
          word[ACC_FIELD*(2*f+half) +: ACC_FIELD] = {unit_q, unit_i};
        end
      end
    end
    return word;
  endfunction

  // a restarting adaptation writes the reset state in place of its update: the reset
  // accumulators of the step's filter, whose rotation is k0 of the step job, and zero energies
  logic [255:0] restart_word;

  assign restart_word = reset_word(load_k0, 1'b0);

  // write data
  always_ff @(posedge clk) begin
    if (control.coef_load) begin
      unique case (control.coef_kind)
        // bin k from the lane before the last, bin k + 32 from the last
        COEF_STEP: begin
          for (int field = 0; field < 8; field++) begin
            if (field / 2 == int'(control.coef_filter)) begin
              write_data[ACC_FIELD*field +: ACC_W] <=
                subtract(captured[ACC_FIELD*field +: ACC_W], field % 2 == 0 ? step_low[LANE_RESULT_W-1:0] : lane_result[LANE_RESULT_W-1:0]);
              write_data[ACC_FIELD*field+ACC_W +: ACC_W] <=
                subtract(captured[ACC_FIELD*field+ACC_W +: ACC_W],
                         field % 2 == 0 ? step_low[2*LANE_RESULT_W-1:LANE_RESULT_W] : lane_result[2*LANE_RESULT_W-1:LANE_RESULT_W]);
              if (restart) begin
                write_data[ACC_FIELD*field +: ACC_FIELD] <= restart_word[ACC_FIELD*field +: ACC_FIELD];
              end
            end else begin
              write_data[ACC_FIELD*field +: ACC_FIELD] <= captured[ACC_FIELD*field +: ACC_FIELD];
            end
          end
        end
        COEF_ENERGY: begin
          write_data[ENERGY_BASE-1:0] <= captured[ENERGY_BASE-1:0];
          for (int f = 0; f < 4; f++) begin
            if (f == int'(control.coef_filter)) begin
              write_data[ENERGY_BASE+ENERGY_W*f +: ENERGY_W] <= lane_result[ENERGY_W-1:0];
            end else begin
              write_data[ENERGY_BASE+ENERGY_W*f +: ENERGY_W] <= captured[ENERGY_BASE+ENERGY_W*f +: ENERGY_W];
            end
          end
          if (restart) begin
            write_data[255:ENERGY_BASE] <= '0;
          end
        end
        COEF_ROUND: begin
          write_data <= round_word;
        end
        default: begin
          write_data <= reset_word(control.coef_filter, control.coef_active);
        end
      endcase
    end
  end

  // energies for the sweep
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      energy[f] = write_data[ENERGY_BASE+ENERGY_W*f +: ENERGY_W];
    end
  end

endmodule

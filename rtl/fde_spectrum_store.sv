module fde_spectrum_store
  import fde_pkg::*;
  import fde_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  control_t control,
  input  logic [7:0][3:0][2*DATA_W-1:0] history,
  input  logic [1:0][1:0][1:0][2*DATA_W-1:0] fold_low,
  input  logic [1:0][1:0][1:0][2*DATA_W-1:0] fold_high,
  input  logic [2*DATA_W-1:0] error_low,
  input  logic [2*DATA_W-1:0] error_high,

  output logic [1:0][1:0][2*DATA_W-1:0] captured,
  output logic [1:0][1:0][2*DATA_W-1:0] held
);

  // write data
  function automatic logic [2*DATA_W-1:0] negate(input logic [2*DATA_W-1:0] value);
    logic signed [DATA_W:0] real_part;
    logic signed [DATA_W:0] imag_part;
    real_part = -{value[DATA_W-1], value[DATA_W-1:0]};
    imag_part = -{value[2*DATA_W-1], value[2*DATA_W-1:DATA_W]};
    if (real_part > (DATA_W+1)'(2047)) begin
      real_part = (DATA_W+1)'(2047);
    end
    if (imag_part > (DATA_W+1)'(2047)) begin
      imag_part = (DATA_W+1)'(2047);
    end
    return {imag_part[DATA_W-1:0], real_part[DATA_W-1:0]};
  endfunction

  logic [1:0][63:0] write_data;
  logic [1:0][63:0] read_data;
  logic [1:0] was_read;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [2*DATA_W-1:0] low;
      logic [2*DATA_W-1:0] high;
      unique case (control.sp_source[s])
        WRITE_FROM_FOLD: begin
          low = fold_low[control.sp_fold[s][2]][control.sp_fold[s][1]][control.sp_fold[s][0]];
          high = fold_high[control.sp_fold[s][2]][control.sp_fold[s][1]][control.sp_fold[s][0]];
        end
        WRITE_FROM_ERROR: begin
          low = control.sp_negate[s] ? negate(error_low) : error_low;
          high = control.sp_negate[s] ? negate(error_high) : error_high;
        end
        default: begin
          low = history[control.sp_low[s][4:2]][control.sp_low[s][1:0]];
          high = history[control.sp_high[s][4:2]][control.sp_high[s][1:0]];
        end
      endcase
      write_data[s] = {16'h0, high, low};
    end
  end

  fde_sram_1p_128x64 u_spec_sram_a (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (control.sp_enable[0]),
    .write_enable (control.sp_write[0]),
    .address      (control.sp_address[0]),
    .write_data   (write_data[0]),
    .read_data    (read_data[0])
  );

  fde_sram_1p_128x64 u_spec_sram_b (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (control.sp_enable[1]),
    .write_enable (control.sp_write[1]),
    .address      (control.sp_address[1]),
    .write_data   (write_data[1]),
    .read_data    (read_data[1])
  );

  // capture registers
  // A write also drives read_data with the old word, so the capture loads only after a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_read <= '0;
    end else begin
      was_read <= control.sp_enable & ~control.sp_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (was_read[s]) begin
        captured[s] <= {read_data[s][4*DATA_W-1:2*DATA_W], read_data[s][2*DATA_W-1:0]};
      end
      if (control.sp_hold[s]) begin
        held[s] <= captured[s];
      end
    end
  end

endmodule

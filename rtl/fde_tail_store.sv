module fde_tail_store
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic write,
  input  logic read,
  input  logic [3:0] address,
  input  logic [1:0] filter,
  input  logic [1:0][2*DATA_W-1:0] write_data,
  input  logic [3:0] mu_high,
  input  logic restart,

  output logic [1:0][2*DATA_W-1:0] tail
);

  localparam int SHIFT_MAX = 8;

  // lags 32 + e in bank 0 and 48 + e in bank 1, so both halves of a stage-1 butterfly read at once
  // and both lags of one entry are written at once
  logic [1:0][15:0][2*DATA_W-1:0] entries;
  logic valid;
  logic [1:0] stored_filter;

  always_ff @(posedge clk) begin
    if (write) begin
      for (int bank = 0; bank < 2; bank++) begin
        entries[bank][address] <= write_data[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      stored_filter <= '0;
    end else if (write) begin
      // a restarting adaptation stores no tail
      valid <= !restart;
      stored_filter <= filter;
    end
  end

  // shift from the leading one of mu, 4 to 8
  logic [3:0] shift;

  always_ff @(posedge clk) begin
    if (mu_high[3]) begin
      shift <= 4'd4;
    end else if (mu_high[2]) begin
      shift <= 4'd5;
    end else if (mu_high[1]) begin
      shift <= 4'd6;
    end else if (mu_high[0]) begin
      shift <= 4'd7;
    end else begin
      shift <= 4'd8;
    end
  end

  function automatic logic [DATA_W-1:0] scale(input logic [DATA_W-1:0] value, input logic [3:0] amount);
    logic signed [DATA_W+SHIFT_MAX-1:0] wide;
    wide = {{SHIFT_MAX{value[DATA_W-1]}}, value};
    wide = wide <<< amount;
    if (wide > (DATA_W+SHIFT_MAX)'(2047)) begin
      return 12'h7ff;
    end
    if (wide < -(DATA_W+SHIFT_MAX)'(2048)) begin
      return 12'h800;
    end
    return wide[DATA_W-1:0];
  endfunction

  // scaled read, a cycle ahead of the operand cycle; zero for the other filters or while no tail is stored
  always_ff @(posedge clk) begin
    if (read) begin
      for (int bank = 0; bank < 2; bank++) begin
        tail[bank] <= '0;
        if (valid && stored_filter == filter) begin
          tail[bank] <= {scale(entries[bank][address][2*DATA_W-1:DATA_W], shift),
                         scale(entries[bank][address][DATA_W-1:0], shift)};
        end
      end
    end
  end

endmodule

module fde_output
  import fde_pkg::*;
  import fde_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  control_t control,
  input  logic symbols_begin,
  input  logic [1:0][2*DATA_W-1:0] outputs,

  output logic [2*SYMBOL_W-1:0] symbol,
  output logic [4*SYMBOL_W-1:0] sym_data,
  output logic sym_valid
);

  function automatic logic [SYMBOL_W-1:0] limit(input logic [DATA_W-1:0] value);
    if ($signed(value) > $signed(DATA_W'(511))) begin
      return SYMBOL_W'(511);
    end
    if ($signed(value) < $signed(-DATA_W'(512))) begin
      return SYMBOL_W'(-512);
    end
    return value[SYMBOL_W-1:0];
  endfunction

  // symbol buffers
  logic [1:0][15:0][2*SYMBOL_W-1:0] buffer;
  logic [1:0][15:0] present;
  logic [4:0] next;
  logic due;

  assign due = !next[4] && present[0][next[3:0]] && present[1][next[3:0]];

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (control.symbol_write[port]) begin
        buffer[control.symbol_write_pol][control.symbol_write_index[port]] <=
          {limit(outputs[port][2*DATA_W-1:DATA_W]), limit(outputs[port][DATA_W-1:0])};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
      next <= 5'd16;
    end else if (symbols_begin) begin
      present <= '0;
      next <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (control.symbol_write[port]) begin
          present[control.symbol_write_pol][control.symbol_write_index[port]] <= 1'b1;
        end
      end
      if (due) begin
        next <= next + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data <= '0;
    end else begin
      sym_valid <= due;
      if (due) begin
        sym_data <= {buffer[1][next[3:0]], buffer[0][next[3:0]]};
      end
    end
  end

  // error read port
  assign symbol = buffer[control.symbol_pol][control.symbol_index];

endmodule

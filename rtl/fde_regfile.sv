module fde_regfile
  import fde_pkg::*;
(
  input  logic clk,

  input  logic [RF_READ_PORTS-1:0][RF_ADDR_W-1:0] rd_addr,
  output logic [RF_READ_PORTS-1:0][RF_WORD_W-1:0] rd_data,

  input  logic [RF_WRITE_PORTS-1:0] wr_en,
  input  logic [RF_WRITE_PORTS-1:0][RF_ADDR_W-1:0] wr_addr,
  input  logic [RF_WRITE_PORTS-1:0][RF_WORD_W-1:0] wr_data
);

  logic [RF_ENTRIES-1:0][RF_WORD_W-1:0] entries;

  // write, highest port wins
  for (genvar e = 0; e < RF_ENTRIES; e++) begin : g_entry
    logic load;
    logic [RF_WORD_W-1:0] next;

    always_comb begin
      load = 1'b0;
      next = entries[e];
      for (int p = 0; p < RF_WRITE_PORTS; p++) begin
        if (wr_en[p] && wr_addr[p] == RF_ADDR_W'(e)) begin
          load = 1'b1;
          next = wr_data[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        entries[e] <= next;
      end
    end
  end

  // read
  for (genvar p = 0; p < RF_READ_PORTS; p++) begin : g_read
    assign rd_data[p] = entries[rd_addr[p]];
  end

endmodule

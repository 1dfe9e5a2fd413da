module fde_ring
  import fde_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic ring_in_data,
  input  logic [1:0] ring_in_cmd,
  output logic ring_out_data,
  output logic [1:0] ring_out_cmd,

  output logic config_req,
  output logic [CONFIG_W-1:0] config_data,
  input  logic config_ack,
  input  logic reload_req,

  input  logic length_req,
  input  logic [LENGTH_W-1:0] length_data,
  output logic length_ack,
  output logic length_valid
);

  localparam int PAD_W = RING_W - REVISION_W - LENGTH_W - CONFIG_W;

  logic shift;
  logic update;
  logic capture;
  logic [RING_W-1:0] shift_reg;
  logic [CONFIG_W-1:0] held;
  logic [LENGTH_W-1:0] length_copy;
  logic pending;
  logic config_ack_sync;
  logic reload_sync;
  logic length_req_sync;
  logic start;
  logic length_take;
  logic [REVISION_W-1:0] revision;

  // command decode
  assign shift = ring_in_cmd == RING_SHIFT;
  assign update = ring_in_cmd == RING_UPDATE;
  assign capture = ring_in_cmd == RING_CAPTURE;

  // metal revision
  fde_revision u_revision (
    .revision(revision)
  );

  // shift register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift_reg <= '0;
    end else if (capture) begin
      shift_reg <= {revision, {PAD_W{1'b0}}, held[CONFIG_W-1], length_copy, held[CONFIG_W-2:0]};
    end else if (shift) begin
      shift_reg <= {shift_reg[RING_W-2:0], ring_in_data};
    end
  end

  // ring outputs, one cycle behind the inputs
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= 1'b0;
      ring_out_cmd <= RING_IDLE;
    end else begin
      ring_out_data <= shift_reg[RING_W-1];
      ring_out_cmd <= ring_in_cmd;
    end
  end

  // held fields
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held <= '0;
    end else if (update) begin
      held <= {shift_reg[RESTART_BIT], shift_reg[CONFIG_W-2:0]};
    end
  end

  // configuration transfer
  fde_sync u_config_ack_sync (
    .clk(ring_clk),
    .async_in(config_ack),
    .sync_out(config_ack_sync)
  );

  fde_sync u_reload_sync (
    .clk(ring_clk),
    .async_in(reload_req),
    .sync_out(reload_sync)
  );

  assign start = ring_rst_n && !config_req && !config_ack_sync && (pending || reload_sync);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
    end else if (update) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_req <= 1'b0;
    end else if (start) begin
      config_req <= 1'b1;
    end else if (config_ack_sync) begin
      config_req <= 1'b0;
    end
  end

  // no reset: after a ring reset the core may still take a withdrawn request, so the data holds
  always_ff @(posedge ring_clk) begin
    if (start) begin
      config_data <= held;
    end
  end

  // active length from the core
  fde_sync u_length_req_sync (
    .clk(ring_clk),
    .async_in(length_req),
    .sync_out(length_req_sync)
  );

  assign length_take = length_req_sync && !length_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      length_ack <= 1'b0;
    end else begin
      length_ack <= length_req_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      length_copy <= '0;
      length_valid <= 1'b0;
    end else if (length_take) begin
      length_copy <= length_data;
      length_valid <= 1'b1;
    end
  end

endmodule

module fde_config_cdc
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic config_req,
  input  logic [CONFIG_W-1:0] config_data,
  output logic config_ack,
  output logic reload_req,

  output logic length_req,
  output logic [LENGTH_W-1:0] length_data,
  input  logic length_ack,
  input  logic length_valid,

  input  logic apply,
  input  logic [LENGTH_W-1:0] active_length,
  output logic config_valid,
  output logic [MU_W-1:0] mu,
  output logic [R2_W-1:0] r2,
  output logic [THRESHOLD_W-1:0] threshold,
  output logic restart
);

  localparam int SETTLE_W = 6;

  logic config_req_sync;
  logic length_ack_sync;
  logic length_valid_sync;
  logic take;
  logic [CONFIG_W-1:0] staging;
  logic [CONFIG_W-1:0] in_force;
  logic restart_request;
  logic [SETTLE_W-1:0] settle_count;
  logic settled;
  logic length_stale;
  logic push;

  // configuration from the ring side
  fde_sync u_config_req_sync (
    .clk(clk),
    .async_in(config_req),
    .sync_out(config_req_sync)
  );

  assign take = config_req_sync && !config_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= '0;
      config_valid <= 1'b0;
    end else if (take) begin
      staging <= config_data;
      config_valid <= 1'b1;
    end
  end

  // held high from the first cycle after a reset until a transfer has been taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_req <= 1'b0;
    end else begin
      reload_req <= !config_valid && !take;
    end
  end

  // a restart that was taken holds until the next adapting window, even if a later update clears it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_request <= 1'b0;
    end else if (take && config_data[CONFIG_W-1]) begin
      restart_request <= 1'b1;
    end else if (apply) begin
      restart_request <= 1'b0;
    end
  end

  // configuration in force
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_force <= '0;
    end else if (apply) begin
      in_force <= {staging[CONFIG_W-1] || restart_request, staging[CONFIG_W-2:0]};
    end
  end

  assign mu = in_force[MU_W-1:0];
  assign r2 = in_force[MU_W+R2_W-1:MU_W];
  assign threshold = in_force[CONFIG_W-2:MU_W+R2_W];
  assign restart = in_force[CONFIG_W-1];

  // active length to the ring side
  fde_sync u_length_ack_sync (
    .clk(clk),
    .async_in(length_ack),
    .sync_out(length_ack_sync)
  );

  fde_sync u_length_valid_sync (
    .clk(clk),
    .async_in(length_valid),
    .sync_out(length_valid_sync)
  );

  // a core reset withdraws a push that the ring side may still be sampling through its
  // synchronizer, so the first push after a reset waits 63 cycles (over three ring_clk cycles).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = &settle_count;

  assign push = settled && !length_req && !length_ack_sync
             && (length_stale || !length_valid_sync || active_length != length_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_stale <= 1'b1;
    end else if (push) begin
      length_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_req <= 1'b0;
    end else if (push) begin
      length_req <= 1'b1;
    end else if (length_ack_sync) begin
      length_req <= 1'b0;
    end
  end

  // no reset: the value must hold while the ring side may still take it
  always_ff @(posedge clk) begin
    if (push) begin
      length_data <= active_length;
    end
  end

endmodule

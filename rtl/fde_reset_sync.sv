module fde_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  // no asynchronous clear, so assertion reaches the flops behind as a timed edge like release
  always_ff @(posedge clk) begin
    stage1_q <= raw_rst_n;
    stage2_q <= stage1_q;
  end

  // scan drives the reset from the pin, so the flops behind it stay controllable
  assign sync_rst_n = test_mode ? raw_rst_n : stage2_q;

endmodule

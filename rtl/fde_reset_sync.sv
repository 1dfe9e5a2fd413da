module fde_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  // asserts without a clock edge, releases on the second edge after the pin rises
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // scan drives the reset from the pin, so the flops behind it stay controllable
  assign sync_rst_n = test_mode ? raw_rst_n : stage2_q;

endmodule

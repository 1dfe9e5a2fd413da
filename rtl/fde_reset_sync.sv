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

  // scan drives the reset from the pin, so the flops behind it stay controllable. The bypass
  // is a kit cell so that synthesis cannot merge it into the logic behind, where a redundant
  // term would let the raw pin reach every register while test_mode is low.
  logic functional;

  assign functional = !test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(raw_rst_n),
    .B1(functional),
    .B2(stage2_q),
    .Y(sync_rst_n)
  );

endmodule

module fde_revision
  import fde_pkg::*;
(
  output logic [REVISION_W-1:0] revision
);

  localparam logic [3:0] REVISION = 4'd0;

  // Each bit is a tie pair and a buffer in one row, and the buffer input is wired to the tie of
  // the bit's value. A later revision then moves that one short net in V1 and M2 alone.
  for (genvar i = 0; i < REVISION_W; i++) begin : g_bit
    logic low;
    logic high;

    TIELOx1_ASAP7_75t_L u_tie_low (
      .L(low)
    );

    TIEHIx1_ASAP7_75t_L u_tie_high (
      .H(high)
    );

    BUFx2_ASAP7_75t_L u_buffer (
      .A(REVISION[i] ? high : low),
      .Y(revision[i])
    );
  end

endmodule

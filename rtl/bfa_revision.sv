// Revision tie cells

module bfa_revision #(
  parameter logic [7:0] VERSION = 8'd1
) (
  output logic [7:0] version
);

  // Tie each bit with a cell of its own
  // The layout keeps these cells, so a new revision moves a bit's load to the other kind of tie
  // in metal alone.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    if (VERSION[i]) begin : g_high
      TIEHIx1_ASAP7_75t_L u_tie (
        .H (version[i])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_L u_tie (
        .L (version[i])
      );
    end
  end

endmodule

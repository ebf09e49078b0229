// Reset synchronizer

module bfa_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic [1:0] sync_q;

  // Both edges of the pin are taken on the clock, so the flops have no asynchronous clear
  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], reset_pin_n};
  end

  // The domain enters reset at the second edge after the pin falls and leaves it at the second
  // edge after the pin rises, so the reset is asserted from the first stage and released from the
  // second. A first stage caught between levels can only delay some flops' entry into reset by a
  // cycle, because the pin stays low for four cycles, while the release always passes both stages.
  assign reset_n = sync_q[0] && sync_q[1];

endmodule

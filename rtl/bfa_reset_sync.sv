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

  // The domain reset is the second stage alone, so a first stage caught between levels has a
  // whole cycle to settle in either direction. The domain is in reset from the third edge after
  // the pin falls and leaves it at the second edge after the pin rises.
  assign reset_n = sync_q[1];

endmodule

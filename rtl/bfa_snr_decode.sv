// SNR decoder

module bfa_snr_decode (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        base_load,
  input  logic [8:0]  reference,
  input  logic [7:0]  average,
  input  logic        offset_load,
  input  logic [3:0]  delta,
  input  logic        table_load,
  output logic [10:0] mant,
  output logic [3:0]  exponent,
  output logic [15:0] msq
);

  logic signed [9:0] base_q;
  logic signed [9:0] offset;
  logic [8:0]        offset_q;
  logic [10:0]       table_mant;
  logic [3:0]        table_exponent;
  logic [15:0]       table_msq;
  logic              table_clk;

  // Take R minus the user's average a cycle ahead of the delta
  always_ff @(posedge clk) begin
    if (base_load) begin
      base_q <= signed'({1'b0, reference}) - signed'({2'b00, average});
    end
  end

  // Offset R - (a + 4d), which only a user that is not loaded can take below zero
  assign offset = base_q - signed'({{4{delta[3]}}, delta, 2'b00});

  always_ff @(posedge clk) begin
    if (offset_load) begin
      offset_q <= offset[9] ? 9'd0 : offset[8:0];
    end
  end

  bfa_snr_rom u_rom (
    .offset   (offset_q),
    .mant     (table_mant),
    .exponent (table_exponent),
    .msq      (table_msq)
  );

  // Gate the clock rather than hold the value with a multiplexer, which the table path has no time for
  bfa_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    mant     <= table_mant;
    exponent <= table_exponent;
    msq      <= table_msq;
  end

endmodule

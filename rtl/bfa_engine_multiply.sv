// Two-stage multiplier

module bfa_engine_multiply #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int SLICE = 4,
  parameter int P_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic               clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  // added in the second stage, one cycle after a and b
  input  logic [P_WIDTH-1:0] addend,
  // a * b + addend, modulo 2^P_WIDTH, two cycles after a and b
  output logic [P_WIDTH-1:0] product
);

  localparam int SLICES = (B_WIDTH + SLICE - 1) / SLICE;
  localparam int PART = A_WIDTH + SLICE + 2;
  localparam int SUM = P_WIDTH + SLICE * SLICES + 1;

  logic signed [A_WIDTH:0]           a_ext;
  logic [SLICES*SLICE-1:0]           b_ext;
  logic signed [PART-1:0]            part_q [SLICES];
  logic signed [SUM-1:0]            sum;

  assign a_ext = A_SIGNED ? $signed({a[A_WIDTH-1], a}) : $signed({1'b0, a});
  assign b_ext = B_SIGNED ? (SLICES*SLICE)'($signed(b)) : (SLICES*SLICE)'(b);

  // Stage 1: a times each slice of b, the top slice signed
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    logic signed [SLICE:0] digit;

    if (i == SLICES - 1 && B_SIGNED) begin : g_top
      assign digit = $signed({b_ext[SLICE*i+SLICE-1], b_ext[SLICE*i +: SLICE]});
    end else begin : g_low
      assign digit = $signed({1'b0, b_ext[SLICE*i +: SLICE]});
    end

    always_ff @(posedge clk) begin
      part_q[i] <= PART'(a_ext * digit);
    end
  end

  // Stage 2: sum of the shifted slices and the addend
  always_comb begin
    sum = SUM'($signed({1'b0, addend}));
    for (int i = 0; i < SLICES; i++) begin
      sum = sum + (SUM'(part_q[i]) <<< (SLICE * i));
    end
  end

  always_ff @(posedge clk) begin
    product <= sum[P_WIDTH-1:0];
  end

endmodule

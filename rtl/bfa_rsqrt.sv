// Reciprocal square root

module bfa_rsqrt (
  input  logic        clk,
  input  logic [27:0] n,
  output logic [14:0] y,
  output logic [3:0]  t,
  output logic [15:0] x16
);

  // Normalize: the largest t up to 13 with n * 4^t below 2^28
  logic [3:0]  shift;
  logic [27:0] x_q;
  logic [3:0]  t1_q;

  always_comb begin
    shift = 4'd0;
    for (int i = 1; i < 14; i++) begin
      if ((n >> (28 - 2 * i)) == 28'd0) begin
        shift = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    x_q <= n << (2 * shift);
    t1_q <= shift;
  end

  // X16 = min(65535, RND(X, 12))
  logic [16:0] x16_round;
  logic [15:0] x16_2_q;
  logic [3:0]  t2_q;

  assign x16_round = 17'((29'(x_q) + 29'd2048) >> 12);

  always_ff @(posedge clk) begin
    x16_2_q <= x16_round[16] ? 16'hFFFF : x16_round[15:0];
    t2_q <= t1_q;
  end

  // Seed
  logic [11:0] seed;
  logic [10:0] y0_3_q;
  logic [15:0] x16_3_q;
  logic [3:0]  t3_q;

  bfa_rsqrt_rom u_rom (
    .index (x16_2_q[15:8]),
    .seed  (seed)
  );

  always_ff @(posedge clk) begin
    y0_3_q <= seed[10:0];
    x16_3_q <= x16_2_q;
    t3_q <= t2_q;
  end

  // y0sq = RND(y0^2, 6)
  logic [21:0] square;
  logic [10:0] y0_4_q;
  logic [10:0] y0_5_q;
  logic [15:0] x16_4_q;
  logic [15:0] x16_5_q;
  logic [3:0]  t4_q;
  logic [3:0]  t5_q;

  bfa_engine_multiply #(
    .A_WIDTH  (11),
    .B_WIDTH  (11),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0)
  ) u_square (
    .clk     (clk),
    .a       (y0_3_q),
    .b       (y0_3_q),
    .addend  (22'd32),
    .product (square)
  );

  always_ff @(posedge clk) begin
    y0_4_q <= y0_3_q;
    y0_5_q <= y0_4_q;
    x16_4_q <= x16_3_q;
    x16_5_q <= x16_4_q;
    t4_q <= t3_q;
    t5_q <= t4_q;
  end

  // p = RND(X16 y0sq, 14)
  logic [31:0] p_product;
  logic [10:0] y0_6_q;
  logic [10:0] y0_7_q;
  logic [15:0] x16_6_q;
  logic [15:0] x16_7_q;
  logic [3:0]  t6_q;
  logic [3:0]  t7_q;

  bfa_engine_multiply #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0)
  ) u_p (
    .clk     (clk),
    .a       (x16_5_q),
    .b       (square[21:6]),
    .addend  (32'd8192),
    .product (p_product)
  );

  always_ff @(posedge clk) begin
    y0_6_q <= y0_5_q;
    y0_7_q <= y0_6_q;
    x16_6_q <= x16_5_q;
    x16_7_q <= x16_6_q;
    t6_q <= t5_q;
    t7_q <= t6_q;
  end

  // h = 196608 - p
  logic [17:0] h_8_q;
  logic [10:0] y0_8_q;
  logic [15:0] x16_8_q;
  logic [3:0]  t8_q;

  always_ff @(posedge clk) begin
    h_8_q <= 18'd196608 - p_product[31:14];
    y0_8_q <= y0_7_q;
    x16_8_q <= x16_7_q;
    t8_q <= t7_q;
  end

  // y = RND(y0 h, 13)
  logic [28:0] y_product;
  logic [15:0] x16_9_q;
  logic [3:0]  t9_q;

  bfa_engine_multiply #(
    .A_WIDTH  (18),
    .B_WIDTH  (11),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0)
  ) u_y (
    .clk     (clk),
    .a       (h_8_q),
    .b       (y0_8_q),
    .addend  (29'd4096),
    .product (y_product)
  );

  always_ff @(posedge clk) begin
    x16_9_q <= x16_8_q;
    x16 <= x16_9_q;
    t9_q <= t8_q;
    t <= t9_q;
  end

  assign y = y_product[27:13];

endmodule

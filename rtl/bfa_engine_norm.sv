// Norm and scale stage

module bfa_engine_norm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // squaring of one user, first element in the cycle after square_start
  input  logic        square_start,
  input  logic [2:0]  square_source,
  input  logic        square_phase,
  input  logic [1:0]  square_set,
  input  logic [2:0]  square_user,
  input  logic        square_active,
  input  logic [15:0] square_msq,
  input  logic [15:0] square_floor,
  input  logic [95:0] lane_result,
  input  logic [23:0] side_bus,

  // phase of the side read, a cycle ahead of side_bus
  input  logic        read_phase,
  // side bus tag, aligned with side_bus
  input  logic        bus_scale,

  output logic [23:0] basis,

  // r_kk and the dependent flag of the user
  output logic        field_write,
  output logic [1:0]  field_set,
  output logic [2:0]  field_user,
  output logic        field_dependent,
  output logic [10:0] field_rkk
);

  // Per-phase user registers, held from the squaring to the field write
  logic [1:0]  user_set_q [2];
  logic [2:0]  user_index_q [2];
  logic        user_active_q [2];
  logic [15:0] user_msq_q [2];
  logic [15:0] user_floor_q [2];

  for (genvar p = 0; p < 2; p++) begin : g_user
    logic user_clk;

    bfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (square_start && square_phase == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (user_clk)
    );

    logic [1:0]  set_q;
    logic [2:0]  index_q;
    logic        active_q;
    logic [15:0] msq_q;
    logic [15:0] floor_q;

    always_ff @(posedge user_clk) begin
      set_q <= square_set;
      index_q <= square_user;
      active_q <= square_active;
      msq_q <= square_msq;
      floor_q <= square_floor;
    end

    assign user_set_q[p] = set_q;
    assign user_index_q[p] = index_q;
    assign user_active_q[p] = active_q;
    assign user_msq_q[p] = msq_q;
    assign user_floor_q[p] = floor_q;
  end

  // Squaring control
  logic       sq_active;
  logic [2:0] sq_count;
  logic [2:0] sq_source;
  logic       sq_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_active <= 1'b0;
      sq_count <= 3'd0;
    end else if (square_start) begin
      sq_active <= 1'b1;
      sq_count <= 3'd0;
    end else if (sq_active) begin
      sq_active <= sq_count != 3'd7;
      sq_count <= sq_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (square_start) begin
      sq_source <= square_source;
      sq_phase <= square_phase;
    end
  end

  // Squares, two stages behind the selected element
  logic [23:0] element;
  logic [23:0] element_q;
  logic        e_valid;
  logic        e_first;
  logic        e_last;
  logic        e_phase;
  logic [23:0] re_square;
  logic [23:0] im_square;
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic        s1_phase;
  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic        s2_phase;

  assign element = sq_source[2] ? side_bus : lane_result[24 * sq_source[1:0] +: 24];

  // Stage clocks of the squaring
  // A stage loads only while the stage before it is valid. The squares span two stages and take
  // the union.
  logic element_clk;
  logic square_clk;
  logic sum_clk;

  bfa_clock_gate u_element_gate (
    .clk         (clk),
    .enable      (sq_active),
    .test_enable (scan_en),
    .gated_clk   (element_clk)
  );

  bfa_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (e_valid || s1_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  bfa_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge element_clk) begin
    element_q <= element;
    e_first <= sq_count == 3'd0;
    e_last <= sq_count == 3'd7;
    e_phase <= sq_phase;
  end

  bfa_engine_multiply #(
    .A_WIDTH (12),
    .B_WIDTH (12)
  ) u_re_square (
    .clk     (square_clk),
    .a       (element_q[11:0]),
    .b       (element_q[11:0]),
    .addend  (24'd0),
    .product (re_square)
  );

  bfa_engine_multiply #(
    .A_WIDTH (12),
    .B_WIDTH (12)
  ) u_im_square (
    .clk     (square_clk),
    .a       (element_q[23:12]),
    .b       (element_q[23:12]),
    .addend  (24'd0),
    .product (im_square)
  );

  always_ff @(posedge square_clk) begin
    s1_first <= e_first;
    s1_last <= e_last;
    s1_phase <= e_phase;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_phase <= s1_phase;
  end

  // Sum of squares, N exact below 2^27
  logic [26:0] norm_q;
  logic        s3_valid;
  logic        s3_last;
  logic        s3_phase;

  always_ff @(posedge sum_clk) begin
    norm_q <= (s2_first ? 27'd0 : norm_q) + 27'(re_square[22:0]) + 27'(im_square[22:0]);
    s3_last <= s2_last;
    s3_phase <= s2_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      e_valid <= sq_active;
      s1_valid <= e_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Norm pipeline tags, stage i is i cycles after N
  logic norm_start;
  logic norm_start_phase;
  logic norm_valid [1:10];
  logic norm_phase [1:10];
  logic norm_dependent [3:10];

  assign norm_start = s3_valid && s3_last;
  assign norm_start_phase = s3_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i < 11; i++) begin
        norm_valid[i] <= 1'b0;
      end
    end else begin
      norm_valid[1] <= norm_start;
      for (int i = 2; i < 11; i++) begin
        norm_valid[i] <= norm_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    norm_phase[1] <= norm_start_phase;
    for (int i = 2; i < 11; i++) begin
      norm_phase[i] <= norm_phase[i - 1];
    end
  end

  // Result clock
  // The reciprocal square root, the threshold and the norm delay advance together for the ten
  // cycles that follow a norm, and hold outside them.
  logic result_clk;
  logic result_window;

  always_comb begin
    result_window = norm_start;
    for (int i = 1; i < 10; i++) begin
      result_window = result_window || norm_valid[i];
    end
  end

  bfa_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_window),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Dependent test: N 2^10 < F msq, or N = 0
  logic [15:0] floor_q;
  logic [15:0] msq_q;
  logic [31:0] threshold;
  logic [26:0] norm_1_q;
  logic [26:0] norm_2_q;
  logic        active_2;

  bfa_engine_multiply #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0)
  ) u_threshold (
    .clk     (result_clk),
    .a       (floor_q),
    .b       (msq_q),
    .addend  (32'd0),
    .product (threshold)
  );

  always_ff @(posedge sum_clk) begin
    floor_q <= user_floor_q[s2_phase];
    msq_q <= user_msq_q[s2_phase];
  end

  always_ff @(posedge result_clk) begin
    norm_1_q <= norm_q;
    norm_2_q <= norm_1_q;
  end

  assign active_2 = user_active_q[norm_phase[2]];

  always_ff @(posedge clk) begin
    norm_dependent[3] <= active_2 && (norm_2_q == 27'd0 || {norm_2_q, 10'd0} < 37'(threshold));
    for (int i = 4; i < 11; i++) begin
      norm_dependent[i] <= norm_dependent[i - 1];
    end
  end

  // Reciprocal square root, ten cycles
  logic [14:0] y;
  logic [3:0]  t;
  logic [15:0] x16;

  bfa_rsqrt u_rsqrt (
    .clk (result_clk),
    .n   ({1'b0, norm_q}),
    .y   (y),
    .t   (t),
    .x16 (x16)
  );

  // Per-phase scale, held until the scale pass
  // A user that is inactive or dependent gets a zero scale.
  logic        zero;
  logic [14:0] scale_y_q [2];
  logic [3:0]  scale_t_q [2];
  logic        scale_zero_q [2];

  assign zero = !user_active_q[norm_phase[10]] || norm_dependent[10];

  for (genvar p = 0; p < 2; p++) begin : g_scale
    logic scale_clk;

    bfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (norm_valid[10] && norm_phase[10] == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    logic [14:0] y_q;
    logic [3:0]  t_q;
    logic        zero_q;

    always_ff @(posedge scale_clk) begin
      y_q <= y;
      t_q <= t;
      zero_q <= zero;
    end

    assign scale_y_q[p] = y_q;
    assign scale_t_q[p] = t_q;
    assign scale_zero_q[p] = zero_q;
  end

  // r_kk = min(2047, RND(X16 y, 16 + t))
  logic [30:0] rkk_sum;
  logic [3:0]  rkk_t1_q;
  logic        rkk_zero1_q;
  logic        rkk_dep1_q;
  logic        rkk_phase1_q;
  logic        rkk_valid1_q;
  logic [3:0]  rkk_t2_q;
  logic        rkk_zero2_q;
  logic        rkk_dep2_q;
  logic        rkk_phase2_q;
  logic        rkk_valid2_q;
  logic [30:0] rkk_shifted;
  logic [10:0] rkk_q;
  logic        rkk_dep3_q;
  logic        rkk_phase3_q;
  logic        rkk_valid3_q;
  logic        rkk_clk;

  // Advance r_kk for the three cycles after the scale
  bfa_clock_gate u_rkk_gate (
    .clk         (clk),
    .enable      (norm_valid[10] || rkk_valid1_q || rkk_valid2_q),
    .test_enable (scan_en),
    .gated_clk   (rkk_clk)
  );

  bfa_engine_multiply #(
    .A_WIDTH  (16),
    .B_WIDTH  (15),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .P_WIDTH  (31)
  ) u_rkk (
    .clk     (rkk_clk),
    .a       (x16),
    .b       (y),
    .addend  (31'd1 << (15 + rkk_t1_q)),
    .product (rkk_sum)
  );

  always_ff @(posedge rkk_clk) begin
    rkk_t1_q <= t;
    rkk_zero1_q <= zero;
    rkk_dep1_q <= norm_dependent[10];
    rkk_phase1_q <= norm_phase[10];
    rkk_t2_q <= rkk_t1_q;
    rkk_zero2_q <= rkk_zero1_q;
    rkk_dep2_q <= rkk_dep1_q;
    rkk_phase2_q <= rkk_phase1_q;
    rkk_q <= rkk_zero2_q ? 11'd0 : rkk_shifted > 31'd2047 ? 11'd2047 : rkk_shifted[10:0];
    rkk_dep3_q <= rkk_dep2_q;
    rkk_phase3_q <= rkk_phase2_q;
  end

  assign rkk_shifted = rkk_sum >> (16 + rkk_t2_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rkk_valid1_q <= 1'b0;
      rkk_valid2_q <= 1'b0;
      rkk_valid3_q <= 1'b0;
    end else begin
      rkk_valid1_q <= norm_valid[10];
      rkk_valid2_q <= rkk_valid1_q;
      rkk_valid3_q <= rkk_valid2_q;
    end
  end

  assign field_write = rkk_valid3_q;
  assign field_set = user_set_q[rkk_phase3_q];
  assign field_user = user_index_q[rkk_phase3_q];
  assign field_dependent = rkk_dep3_q;
  assign field_rkk = rkk_q;

  // Scale of the phase, taken with the side read
  logic [14:0] bus_y_q;
  logic [3:0]  bus_t_q;
  logic        bus_zero_q;

  always_ff @(posedge clk) begin
    bus_y_q <= scale_y_q[read_phase];
    bus_t_q <= scale_t_q[read_phase];
    bus_zero_q <= scale_zero_q[read_phase];
  end

  // Scale, two stages: a y + 2^(16-t) - (a < 0)
  logic [27:0] p_re;
  logic [27:0] p_im;
  logic        a_re_neg_q;
  logic        a_im_neg_q;
  logic [3:0]  sc1_t_q;
  logic        sc1_zero_q;
  logic        sc1_scale_q;
  logic [23:0] replay1_q;
  logic [27:0] half;
  logic [4:0]  sc2_shift_q;
  logic        sc2_zero_q;
  logic        sc2_scale_q;
  logic [23:0] replay2_q;

  assign half = 28'd1 << (5'd16 - 5'(sc1_t_q));

  bfa_engine_multiply #(
    .A_WIDTH  (12),
    .B_WIDTH  (15),
    .B_SIGNED (1'b0),
    .P_WIDTH  (28)
  ) u_scale_re (
    .clk     (clk),
    .a       (side_bus[11:0]),
    .b       (bus_y_q),
    .addend  (half - {27'd0, a_re_neg_q}),
    .product (p_re)
  );

  bfa_engine_multiply #(
    .A_WIDTH  (12),
    .B_WIDTH  (15),
    .B_SIGNED (1'b0),
    .P_WIDTH  (28)
  ) u_scale_im (
    .clk     (clk),
    .a       (side_bus[23:12]),
    .b       (bus_y_q),
    .addend  (half - {27'd0, a_im_neg_q}),
    .product (p_im)
  );

  always_ff @(posedge clk) begin
    a_re_neg_q <= side_bus[11];
    a_im_neg_q <= side_bus[23];
    sc1_t_q <= bus_t_q;
    sc1_zero_q <= bus_zero_q;
    sc1_scale_q <= bus_scale;
    replay1_q <= side_bus;
    sc2_shift_q <= 5'd17 - 5'(sc1_t_q);
    sc2_zero_q <= sc1_zero_q;
    sc2_scale_q <= sc1_scale_q;
    replay2_q <= replay1_q;
  end

  // Scale, third stage: shift, saturate, select the basis source
  logic signed [27:0] q_re_wide;
  logic signed [27:0] q_im_wide;
  logic [11:0]        q_re;
  logic [11:0]        q_im;
  logic [23:0]        basis_q;

  assign q_re_wide = $signed(p_re) >>> sc2_shift_q;
  assign q_im_wide = $signed(p_im) >>> sc2_shift_q;
  assign q_re = sc2_zero_q ? 12'd0 : saturate12(q_re_wide);
  assign q_im = sc2_zero_q ? 12'd0 : saturate12(q_im_wide);

  always_ff @(posedge clk) begin
    basis_q <= sc2_scale_q ? {q_im, q_re} : replay2_q;
  end

  assign basis = basis_q;

  function automatic logic [11:0] saturate12(input logic signed [27:0] value);
    if (value > 28'sd2047) begin
      return 12'h7FF;
    end
    if (value < -28'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

endmodule

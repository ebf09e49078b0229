// V rebuild

module bfa_givens (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // a working set is free for the next tone
  input  logic         start,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [111:0] in_angles,
  input  logic         in_active,
  input  logic [10:0]  in_mant,

  // elements a[0] to a[7] of each user, in order
  output logic         write,
  output logic [2:0]   write_user,
  output logic [23:0]  write_data,

  output logic         done
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    FLUSH
  } state_t;

  state_t     state_q;
  logic [1:0] pair_q;
  logic       word_q;
  logic [4:0] count_q;
  logic       take;

  // Sequence
  // Users 2p and 2p+1 are rebuilt together: 14 psi rotations alternating
  // between them, two idle cycles for the last r, then 16 phi rotations.
  assign in_ready = state_q == LOAD;
  assign take = in_valid && in_ready;
  assign done = state_q == FLUSH && count_q == 5'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pair_q <= 2'd0;
      word_q <= 1'b0;
      count_q <= 5'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= LOAD;
            pair_q <= 2'd0;
            word_q <= 1'b0;
          end
        end
        LOAD: begin
          if (take) begin
            word_q <= !word_q;
            count_q <= 5'd0;
            if (word_q) begin
              state_q <= RUN;
            end
          end
        end
        RUN: begin
          count_q <= count_q + 5'd1;
          if (count_q == 5'd31) begin
            pair_q <= pair_q + 2'd1;
            state_q <= pair_q == 2'd3 ? FLUSH : LOAD;
          end
        end
        default: begin
          count_q <= count_q + 5'd1;
          if (done) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Input words of the pair
  logic [111:0] angles_q [2];
  logic [10:0]  mant_q [2];

  for (genvar w = 0; w < 2; w++) begin : g_word
    logic word_clk;

    bfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && word_q == w),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [111:0] word_angles_q;
    logic [10:0]  word_mant_q;

    always_ff @(posedge word_clk) begin
      word_angles_q <= in_angles;
      word_mant_q <= in_active ? in_mant : 11'd0;
    end

    assign angles_q[w] = word_angles_q;
    assign mant_q[w] = word_mant_q;
  end

  // Angle lookup, one cycle ahead of the rotation
  logic       look_valid;
  logic       look_psi;
  logic       look_user;
  logic [2:0] look_step;
  logic [8:0] code;

  assign look_valid = state_q == RUN && (count_q < 5'd14 || count_q >= 5'd16);
  assign look_psi = count_q < 5'd14;
  assign look_user = count_q[0];
  assign look_step = count_q[3:1];

  always_comb begin
    // read psi field 6 - look_step, counting down from bit 105
    if (look_psi) begin
      code = {2'b00, angles_q[look_user][105 - 7 * look_step +: 7]};
    end else if (look_step == 3'd7) begin
      code = 9'd0;
    end else begin
      code = angles_q[look_user][9 * look_step +: 9];
    end
  end

  logic signed [11:0] cos_q;
  logic signed [11:0] sin_q;

  bfa_trig_table u_trig (
    .clk    (clk),
    .code   (code),
    .is_phi (!look_psi),
    .cos_q  (cos_q),
    .sin_q  (sin_q)
  );

  // Rotator input ahead of the issue
  // Every input but the r of a psi step is known a cycle early, so only that
  // one is selected in front of the multipliers.
  logic [11:0] v_q [2][7];
  logic [11:0] phi_x [2][8];
  logic [11:0] x_early;
  logic [11:0] x_early_q;

  always_comb begin
    if (look_psi) begin
      x_early = {1'b0, mant_q[look_user]};
    end else begin
      x_early = phi_x[look_user][look_step];
    end
  end

  always_ff @(posedge clk) begin
    x_early_q <= x_early;
  end

  // Issue control
  logic       is_valid;
  logic       is_psi;
  logic       is_user;
  logic [2:0] is_step;
  logic [1:0] is_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_valid <= 1'b0;
    end else begin
      is_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    is_psi <= look_psi;
    is_user <= look_user;
    is_step <= look_step;
    is_pair <= pair_q;
  end

  // Rotator input
  // A psi step takes the r of its own user from the cosine product, which
  // holds the result issued two cycles before.
  logic [23:0]        cos_product;
  logic [23:0]        sin_product;
  logic signed [11:0] out_re;
  logic signed [11:0] out_im;
  logic signed [11:0] x;

  assign out_re = cos_product[22:11];
  assign out_im = sin_product[22:11];
  assign x = is_psi && is_step != 3'd0 ? out_re : x_early_q;

  // Rotator: RND(x cos, 11) and RND(x sin, 11)
  // The rounding adds 2^10, less one where the product is negative, which
  // the operand signs tell a stage ahead.
  logic [23:0] cos_round;
  logic [23:0] sin_round;
  logic        cos_neg_q;
  logic        sin_neg_q;

  always_ff @(posedge clk) begin
    cos_neg_q <= (x[11] ^ cos_q[11]) && x != 12'sd0 && cos_q != 12'sd0;
    sin_neg_q <= (x[11] ^ sin_q[11]) && x != 12'sd0 && sin_q != 12'sd0;
  end

  assign cos_round = cos_neg_q ? 24'd1023 : 24'd1024;
  assign sin_round = sin_neg_q ? 24'd1023 : 24'd1024;

  bfa_engine_multiply #(
    .A_WIDTH (12),
    .B_WIDTH (12)
  ) u_cos (
    .clk     (clk),
    .a       (x),
    .b       (cos_q),
    .addend  (cos_round),
    .product (cos_product)
  );

  bfa_engine_multiply #(
    .A_WIDTH (12),
    .B_WIDTH (12)
  ) u_sin (
    .clk     (clk),
    .a       (x),
    .b       (sin_q),
    .addend  (sin_round),
    .product (sin_product)
  );

  // Rotation control, one stage per multiplier stage
  logic       st_valid;
  logic       st_psi;
  logic       st_pass;
  logic       st_user;
  logic       st_last_psi;
  logic [1:0] st_pair;
  logic       out_valid;
  logic       out_psi;
  logic       out_pass;
  logic       out_user;
  logic       out_last_psi;
  logic [1:0] out_pair;

  always_ff @(posedge clk) begin
    st_psi <= is_psi;
    st_pass <= !is_psi && is_step == 3'd7;
    st_user <= is_user;
    st_last_psi <= is_psi && is_step == 3'd6;
    st_pair <= is_pair;
    out_psi <= st_psi;
    out_pass <= st_pass;
    out_user <= st_user;
    out_last_psi <= st_last_psi;
    out_pair <= st_pair;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      st_valid <= is_valid;
      out_valid <= st_valid;
    end
  end

  // Real chain results
  // v holds v_2 to v_8 with the newest at index 0, and v1 the last r.
  for (genvar w = 0; w < 2; w++) begin : g_chain
    logic push;
    logic v_clk;
    logic last;
    logic v1_clk;

    assign push = out_valid && out_psi && out_user == w;
    assign last = push && out_last_psi;

    bfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (v_clk)
    );

    logic [11:0] chain_q [7];

    always_ff @(posedge v_clk) begin
      chain_q[0] <= out_im;
      for (int i = 1; i < 7; i++) begin
        chain_q[i] <= chain_q[i - 1];
      end
    end

    assign v_q[w] = chain_q;

    bfa_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (last),
      .test_enable (scan_en),
      .gated_clk   (v1_clk)
    );

    logic [11:0] last_r_q;

    always_ff @(posedge v1_clk) begin
      last_r_q <= out_re;
    end

    // order the phi inputs by step
    assign phi_x[w] = '{last_r_q, chain_q[0], chain_q[1], chain_q[2], chain_q[3], chain_q[4], chain_q[5],
                        chain_q[6]};
  end

  // Elements to the working set
  // a[7] = (v_8, 0) takes no rotation: v_8 stays in place until the next pair.
  assign write = out_valid && !out_psi;
  assign write_user = {out_pair, out_user};
  assign write_data = out_pass ? {12'd0, v_q[out_user][6]} : {out_im, out_re};

endmodule

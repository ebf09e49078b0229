// Tone engine

module bfa_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [2:0]   in_user,
  input  logic [111:0] in_angles,
  input  logic         in_active,
  input  logic [10:0]  in_mant,
  input  logic [3:0]   in_exp,
  input  logic [15:0]  in_msq,
  input  logic [15:0]  in_floor,
  input  logic [7:0]   in_tone,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [2:0]   out_user,
  output logic [191:0] out_q,
  output logic [15:0]  out_field,
  output logic [7:0]   out_tone,
  output logic         out_last
);

  typedef enum logic [2:0] {
    FREE,
    BUILD,
    READY,
    BUSY,
    DONE
  } set_state_t;

  localparam logic [1:0] SIDE_FIRST_NORM = 2'd0;
  localparam logic [1:0] SIDE_SCALE = 2'd1;

  // Working set states
  // Sets pass from the rebuild to a schedule phase to the output drain, each
  // stage taking them in turn, so tones keep their order.
  set_state_t set_state_q [3];
  set_state_t set_state [4];
  logic [1:0] build_set_q;
  logic [1:0] compute_set_q;
  logic [1:0] drain_set_q;
  logic       building_q;
  logic       build_start;
  logic       build_done;
  logic       slot_take;
  logic       done_go;
  logic [1:0] done_set;
  logic       drain_finish;

  // Set numbers run modulo 3. Entry 3 of each per-set array repeats set 2, so
  // a read by a two-bit set number never leaves the array.
  assign set_state = '{set_state_q[0], set_state_q[1], set_state_q[2], set_state_q[2]};
  assign build_start = !building_q && set_state[build_set_q] == FREE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        set_state_q[s] <= FREE;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        case (set_state_q[s])
          FREE: begin
            if (build_start && build_set_q == 2'(s)) begin
              set_state_q[s] <= BUILD;
            end
          end
          BUILD: begin
            if (build_done && build_set_q == 2'(s)) begin
              set_state_q[s] <= READY;
            end
          end
          READY: begin
            if (slot_take && compute_set_q == 2'(s)) begin
              set_state_q[s] <= BUSY;
            end
          end
          BUSY: begin
            if (done_go && done_set == 2'(s)) begin
              set_state_q[s] <= DONE;
            end
          end
          default: begin
            if (drain_finish && drain_set_q == 2'(s)) begin
              set_state_q[s] <= FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building_q <= 1'b0;
      build_set_q <= 2'd0;
      compute_set_q <= 2'd0;
      drain_set_q <= 2'd0;
    end else begin
      if (build_start) begin
        building_q <= 1'b1;
      end else if (build_done) begin
        building_q <= 1'b0;
        build_set_q <= next_set(build_set_q);
      end
      if (slot_take) begin
        compute_set_q <= next_set(compute_set_q);
      end
      if (drain_finish) begin
        drain_set_q <= next_set(drain_set_q);
      end
    end
  end

  // Frame and schedule table
  // Phase p holds the tone that started at frame cycle 256p. A table entry is
  // registered, then mapped to its phase and set, then latched by its unit,
  // so each unit acts two cycles after the entry's cycle.
  logic [8:0] frame_q;
  logic [3:0] lane_start_d;
  logic [3:0] lane_update_d;
  logic [3:0] lane_slot_d;
  logic [3:0] lane_half_d;
  logic       side_start_d;
  logic [1:0] side_kind_d;
  logic [2:0] side_user_d;
  logic       side_half_d;
  logic       square_start_d;
  logic [2:0] square_source_d;
  logic [2:0] square_user_d;
  logic       square_half_d;
  logic       done_start_d;
  logic       done_half_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_q <= 9'd0;
    end else begin
      frame_q <= frame_q + 9'd1;
    end
  end

  bfa_engine_schedule u_schedule (
    .cycle         (frame_q[7:0]),
    .lane_start    (lane_start_d),
    .lane_update   (lane_update_d),
    .lane_slot     (lane_slot_d),
    .lane_half     (lane_half_d),
    .side_start    (side_start_d),
    .side_kind     (side_kind_d),
    .side_user     (side_user_d),
    .side_half     (side_half_d),
    .square_start  (square_start_d),
    .square_source (square_source_d),
    .square_user   (square_user_d),
    .square_half   (square_half_d),
    .done_start    (done_start_d),
    .done_half     (done_half_d)
  );

  logic [3:0] lane_start_q;
  logic [3:0] lane_update_q;
  logic [3:0] lane_slot_q;
  logic [3:0] lane_half_q;
  logic       side_start_q;
  logic [1:0] side_kind_q;
  logic [2:0] side_user_q;
  logic       side_half_q;
  logic       square_start_q;
  logic [2:0] square_source_q;
  logic [2:0] square_user_q;
  logic       square_half_q;
  logic       done_start_q;
  logic       done_half_q;
  logic       frame_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_start_q <= 4'd0;
      side_start_q <= 1'b0;
      square_start_q <= 1'b0;
      done_start_q <= 1'b0;
    end else begin
      lane_start_q <= lane_start_d;
      side_start_q <= side_start_d;
      square_start_q <= square_start_d;
      done_start_q <= done_start_d;
    end
  end

  always_ff @(posedge clk) begin
    lane_update_q <= lane_update_d;
    lane_slot_q <= lane_slot_d;
    lane_half_q <= lane_half_d;
    side_kind_q <= side_kind_d;
    side_user_q <= side_user_d;
    side_half_q <= side_half_d;
    square_source_q <= square_source_d;
    square_user_q <= square_user_d;
    square_half_q <= square_half_d;
    done_half_q <= done_half_d;
    frame_high_q <= frame_q[8];
  end

  // Schedule phases
  logic       slot_valid_q [2];
  logic [1:0] slot_set_q [2];
  logic       slot_start;
  logic       slot_phase;

  assign slot_start = frame_q[7:0] == 8'd0;
  assign slot_phase = frame_q[8];
  assign slot_take = slot_start && set_state[compute_set_q] == READY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q[0] <= 1'b0;
      slot_valid_q[1] <= 1'b0;
    end else if (slot_start) begin
      slot_valid_q[slot_phase] <= slot_take;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_set_q[slot_phase] <= compute_set_q;
    end
  end

  // Lane passes
  logic [3:0] pass_go;
  logic [3:0] pass_phase;
  logic [1:0] pass_set [4];

  for (genvar l = 0; l < 4; l++) begin : g_pass
    assign pass_phase[l] = lane_half_q[l] ^ frame_high_q;
    assign pass_go[l] = lane_start_q[l] && slot_valid_q[pass_phase[l]];
    assign pass_set[l] = slot_set_q[pass_phase[l]];
  end

  // Side port
  logic       side_phase;
  logic       side_go;
  logic       sd_active;
  logic [2:0] sd_count;
  logic       sd_scale;
  logic [2:0] sd_user;
  logic [1:0] sd_set;
  logic       sd_phase;

  assign side_phase = side_half_q ^ frame_high_q;
  assign side_go = side_start_q && slot_valid_q[side_phase];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_active <= 1'b0;
      sd_count <= 3'd0;
    end else if (side_go) begin
      sd_active <= 1'b1;
      sd_count <= 3'd0;
    end else if (sd_active) begin
      sd_active <= sd_count != 3'd7;
      sd_count <= sd_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (side_go) begin
      sd_scale <= side_kind_q == SIDE_SCALE;
      sd_user <= side_kind_q == SIDE_FIRST_NORM ? 3'd0 : side_user_q;
      sd_set <= slot_set_q[side_phase];
      sd_phase <= side_phase;
    end
  end

  // Side bus and its tags
  logic [23:0] side_head [4];
  logic [23:0] side_bus_q;
  logic        bus_valid_q;
  logic        bus_scale_q;
  logic [2:0]  bus_user_q;
  logic [1:0]  bus_set_q;

  always_ff @(posedge clk) begin
    side_bus_q <= side_head[sd_user[1:0]];
    bus_scale_q <= sd_scale;
    bus_user_q <= sd_user;
    bus_set_q <= sd_set;
  end

  // q written back four cycles behind the side bus, from the lane's basis copy
  logic       push_valid_q [4];
  logic [2:0] push_user_q [4];
  logic [1:0] push_set_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        push_valid_q[i] <= 1'b0;
      end
    end else begin
      bus_valid_q <= sd_active;
      push_valid_q[0] <= bus_valid_q && bus_scale_q;
      for (int i = 1; i < 4; i++) begin
        push_valid_q[i] <= push_valid_q[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    push_user_q[0] <= bus_user_q;
    push_set_q[0] <= bus_set_q;
    for (int i = 1; i < 4; i++) begin
      push_user_q[i] <= push_user_q[i - 1];
      push_set_q[i] <= push_set_q[i - 1];
    end
  end

  // Per-user data of each working set
  logic [15:0] info_msq [4][8];
  logic        info_active [4][8];
  logic [3:0]  info_exp [4][8];
  logic        info_dependent [4][8];
  logic [10:0] info_rkk [4][8];
  logic [15:0] info_floor [4];
  logic [7:0]  info_tone [4];
  logic        info_last [4];
  logic        take;
  logic        field_write;
  logic [1:0]  field_set;
  logic [2:0]  field_user;
  logic        field_dependent;
  logic [10:0] field_rkk;

  assign take = in_valid && in_ready;

  for (genvar s = 0; s < 3; s++) begin : g_set
    logic tone_clk;

    bfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && build_set_q == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (tone_clk)
    );

    logic [15:0] floor_q;
    logic [7:0]  tone_q;
    logic        last_q;

    always_ff @(posedge tone_clk) begin
      floor_q <= in_floor;
      tone_q <= in_tone;
      last_q <= in_last;
    end

    assign info_floor[s] = floor_q;
    assign info_tone[s] = tone_q;
    assign info_last[s] = last_q;

    // repeat set 2 as set 3
    if (s == 2) begin : g_repeat
      assign info_floor[3] = floor_q;
      assign info_tone[3] = tone_q;
      assign info_last[3] = last_q;
    end

    for (genvar u = 0; u < 8; u++) begin : g_user
      logic user_clk;
      logic field_clk;

      bfa_clock_gate u_user_gate (
        .clk         (clk),
        .enable      (take && build_set_q == s && in_user == u),
        .test_enable (scan_en),
        .gated_clk   (user_clk)
      );

      logic [15:0] msq_q;
      logic        active_q;
      logic [3:0]  exp_q;
      logic        dependent_q;
      logic [10:0] rkk_q;

      always_ff @(posedge user_clk) begin
        msq_q <= in_msq;
        active_q <= in_active;
        exp_q <= in_active ? in_exp : 4'd0;
      end

      assign info_msq[s][u] = msq_q;
      assign info_active[s][u] = active_q;
      assign info_exp[s][u] = exp_q;
      assign info_dependent[s][u] = dependent_q;
      assign info_rkk[s][u] = rkk_q;

      // repeat set 2 as set 3
      if (s == 2) begin : g_repeat
        assign info_msq[3][u] = msq_q;
        assign info_active[3][u] = active_q;
        assign info_exp[3][u] = exp_q;
        assign info_dependent[3][u] = dependent_q;
        assign info_rkk[3][u] = rkk_q;
      end

      bfa_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (field_write && field_set == s && field_user == u),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        dependent_q <= field_dependent;
        rkk_q <= field_rkk;
      end
    end
  end

  // V rebuild
  logic        rebuild_write;
  logic [2:0]  rebuild_user;
  logic [23:0] rebuild_data;

  bfa_givens u_givens (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (build_start),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_angles  (in_angles),
    .in_active  (in_active),
    .in_mant    (in_mant),
    .write      (rebuild_write),
    .write_user (rebuild_user),
    .write_data (rebuild_data),
    .done       (build_done)
  );

  // Norm and scale
  logic        square_phase;
  logic        square_go;
  logic [1:0]  square_set;
  logic [95:0] lane_result;
  logic [23:0] basis;

  assign square_phase = square_half_q ^ frame_high_q;
  assign square_go = square_start_q && slot_valid_q[square_phase];
  assign square_set = slot_set_q[square_phase];

  bfa_engine_norm u_norm (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .square_start    (square_go),
    .square_source   (square_source_q),
    .square_phase    (square_phase),
    .square_set      (square_set),
    .square_user     (square_user_q),
    .square_active   (info_active[square_set][square_user_q]),
    .square_msq      (info_msq[square_set][square_user_q]),
    .square_floor    (info_floor[square_set]),
    .lane_result     (lane_result),
    .side_bus        (side_bus_q),
    .read_phase      (sd_phase),
    .bus_scale       (bus_scale_q),
    .basis           (basis),
    .field_write     (field_write),
    .field_set       (field_set),
    .field_user      (field_user),
    .field_dependent (field_dependent),
    .field_rkk       (field_rkk)
  );

  // Tone done
  logic done_phase;

  assign done_phase = done_half_q ^ frame_high_q;
  assign done_go = done_start_q && slot_valid_q[done_phase];
  assign done_set = slot_set_q[done_phase];

  // Output drain
  // Each user's chain is shifted out into out_q, which then waits for
  // out_ready. The set is freed after the eighth transfer.
  logic        drain_active_q;
  logic [2:0]  drain_user_q;
  logic [2:0]  drain_count_q;
  logic        collect;
  logic        handshake;
  logic [23:0] drain_head [4];

  assign collect = drain_active_q && !out_valid;
  assign handshake = out_valid && out_ready;
  assign drain_finish = handshake && out_user == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      drain_user_q <= 3'd0;
      drain_count_q <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      if (!drain_active_q && set_state[drain_set_q] == DONE) begin
        drain_active_q <= 1'b1;
        drain_user_q <= 3'd0;
        drain_count_q <= 3'd0;
      end
      if (collect) begin
        drain_count_q <= drain_count_q + 3'd1;
        if (drain_count_q == 3'd7) begin
          out_valid <= 1'b1;
        end
      end
      if (handshake) begin
        out_valid <= 1'b0;
        drain_user_q <= drain_user_q + 3'd1;
        if (drain_finish) begin
          drain_active_q <= 1'b0;
        end
      end
    end
  end

  logic out_clk;
  logic field_clk;
  logic last_element;

  assign last_element = collect && drain_count_q == 3'd7;

  bfa_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (collect),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= {drain_head[drain_user_q[1:0]], out_q[191:24]};
  end

  bfa_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (last_element),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    out_user <= drain_user_q;
    out_tone <= info_tone[drain_set_q];
    out_last <= info_last[drain_set_q];
    if (info_active[drain_set_q][drain_user_q]) begin
      out_field <= {info_exp[drain_set_q][drain_user_q], info_dependent[drain_set_q][drain_user_q], info_rkk[drain_set_q][drain_user_q]};
    end else begin
      out_field <= 16'd0;
    end
  end

  // Lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    bfa_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .pass_start    (pass_go[l]),
      .pass_update   (lane_update_q[l]),
      .pass_slot     (lane_slot_q[l]),
      .pass_set      (pass_set[l]),
      .pass_phase    (pass_phase[l]),
      .basis         (basis),
      .side_read     (sd_active && sd_user[1:0] == l),
      .side_set      (sd_set),
      .side_slot     (sd_user[2]),
      .side_head     (side_head[l]),
      .push          (push_valid_q[3] && push_user_q[3][1:0] == l),
      .push_set      (push_set_q[3]),
      .push_slot     (push_user_q[3][2]),
      .rebuild_write (rebuild_write && rebuild_user[1:0] == l),
      .rebuild_set   (build_set_q),
      .rebuild_slot  (rebuild_user[2]),
      .rebuild_data  (rebuild_data),
      .drain_read    (collect && drain_user_q[1:0] == l),
      .drain_set     (drain_set_q),
      .drain_slot    (drain_user_q[2]),
      .drain_head    (drain_head[l]),
      .result        (lane_result[24 * l +: 24])
    );
  end

  function automatic logic [1:0] next_set(input logic [1:0] set);
    return set == 2'd2 ? 2'd0 : set + 2'd1;
  endfunction

endmodule

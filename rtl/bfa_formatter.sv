// Steering formatter

module bfa_formatter #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Engine results
  input  logic [NUM_ENGINES-1:0]     result_valid,
  output logic [NUM_ENGINES-1:0]     result_ready,
  input  logic [NUM_ENGINES*192-1:0] result_q,
  input  logic [NUM_ENGINES*16-1:0]  result_field,
  input  logic [NUM_ENGINES*8-1:0]   result_tone,
  input  logic [NUM_ENGINES-1:0]     result_last,

  // Sounding identity: skipped, loaded, R, token
  input  logic                       identity_valid,
  input  logic [30:0]                identity,
  output logic                       identity_ready,

  // Steering stream
  output logic [127:0]               st_tdata,
  output logic [11:0]                st_tuser,
  output logic                       st_tlast,
  output logic                       st_tvalid,
  input  logic                       st_tready,

  // Last sounding sent
  output logic [31:0]                sounding,
  output logic [31:0]                sounding_users,
  output logic                       done_event
);

  // Result of the engine whose turn it is
  logic [1:0]   pointer_q;
  logic         selected_valid;
  logic [191:0] selected_q;
  logic [15:0]  selected_field;
  logic [7:0]   selected_tone;
  logic         selected_last;

  always_comb begin
    selected_valid = 1'b0;
    selected_q     = '0;
    selected_field = '0;
    selected_tone  = '0;
    selected_last  = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (pointer_q == 2'(e)) begin
        selected_valid = result_valid[e];
        selected_q     = result_q[192 * e +: 192];
        selected_field = result_field[16 * e +: 16];
        selected_tone  = result_tone[8 * e +: 8];
        selected_last  = result_last[e];
      end
    end
  end

  // Take two users, send their three beats, and after the fourth pair send the field beat
  logic         emitting_q;
  logic [2:0]   user_q;
  logic [3:0]   beat_q;
  logic [1:0]   part_q;
  logic         take;
  logic         skid_valid_q;
  logic         send;
  logic         last_beat;

  // A beat goes out whenever the skid register is free, so st_tready stays off this logic
  assign take      = !emitting_q && selected_valid;
  assign send      = emitting_q && !skid_valid_q;
  assign last_beat = part_q == 2'd3;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_ready
    assign result_ready[e] = !emitting_q && pointer_q == 2'(e);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emitting_q <= 1'b0;
      user_q     <= '0;
      beat_q     <= '0;
      part_q     <= '0;
      pointer_q  <= '0;
    end else begin
      if (take) begin
        user_q <= user_q + 3'd1;
        if (user_q[0]) begin
          emitting_q <= 1'b1;
        end
      end
      if (send) begin
        // Parts 0 to 2 are the beats of a pair of users, and part 3 is the field beat
        beat_q <= last_beat ? 4'd0 : beat_q + 4'd1;
        if (last_beat) begin
          emitting_q <= 1'b0;
          part_q     <= 2'd0;
          pointer_q  <= pointer_q == 2'(NUM_ENGINES - 1) ? 2'd0 : pointer_q + 2'd1;
        end else if (part_q == 2'd2 && beat_q == 4'd11) begin
          part_q <= 2'd3;
        end else if (part_q == 2'd2) begin
          part_q     <= 2'd0;
          emitting_q <= 1'b0;
        end else begin
          part_q <= part_q + 2'd1;
        end
      end
    end
  end

  // Two user slots, the field beat and the tone
  logic [191:0] slot_q [2];
  logic [127:0] field_q;
  logic [7:0]   tone_q;
  logic         last_q;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         slot_clk;
    logic [191:0] data_q;

    bfa_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take && user_q[0] == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= selected_q;
    end

    assign slot_q[s] = data_q;
  end

  for (genvar k = 0; k < 8; k++) begin : g_field
    always_ff @(posedge clk) begin
      if (take && user_q == 3'(k)) begin
        field_q[16 * k +: 16] <= selected_field;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && user_q == 3'd0) begin
      tone_q <= selected_tone;
      last_q <= selected_last;
    end
  end

  // Beat to send
  logic [127:0] beat_data;
  logic [11:0]  beat_user;
  logic         beat_last;

  always_comb begin
    case (part_q)
      2'd0:    beat_data = slot_q[0][127:0];
      2'd1:    beat_data = {slot_q[1][63:0], slot_q[0][191:128]};
      2'd2:    beat_data = slot_q[1][191:64];
      default: beat_data = field_q;
    endcase
  end

  assign beat_user = {beat_q, tone_q};
  assign beat_last = last_beat && last_q;

  // Output register with a skid register behind it
  logic         st_tvalid_q;
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic [127:0] data_q;
  logic [11:0]  user_out_q;
  logic         last_out_q;
  logic [127:0] skid_data_q;
  logic [11:0]  skid_user_q;
  logic         skid_last_q;
  logic         out_clk;
  logic         skid_clk;

  assign out_free  = !st_tvalid_q || st_tready;
  assign out_load  = out_free && (skid_valid_q || send);
  assign skid_load = send && !out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_tvalid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        st_tvalid_q  <= skid_valid_q || send;
        skid_valid_q <= 1'b0;
      end else if (send) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  // st_tready reaches only register D pins and no clock-gate enable: each gate opens for a beat
  // that could move, and the registers hold their value by a select when st_tready says that it
  // does not.
  bfa_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (skid_valid_q || send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The sideband is reset with the valid bit, so st_tuser and st_tlast are known from reset on
  // even though they mean nothing while st_tvalid is low. The data is not reset.
  always_ff @(posedge out_clk) begin
    if (out_load) begin
      data_q <= skid_valid_q ? skid_data_q : beat_data;
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      user_out_q <= '0;
      last_out_q <= 1'b0;
    end else if (out_load) begin
      user_out_q <= skid_valid_q ? skid_user_q : beat_user;
      last_out_q <= skid_valid_q ? skid_last_q : beat_last;
    end
  end

  bfa_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_data_q <= beat_data;
      skid_user_q <= beat_user;
      skid_last_q <= beat_last;
    end
  end

  assign st_tdata  = data_q;
  assign st_tuser  = user_out_q;
  assign st_tlast  = last_out_q;
  assign st_tvalid = st_tvalid_q && rst_n;

  // Weak and dependent users, gathered as each field beat is loaded
  logic [7:0] weak_q;
  logic [7:0] dependent_q;
  logic [7:0] weak_tone;
  logic [7:0] dependent_tone;
  logic       finished;
  logic       finished_q;

  for (genvar k = 0; k < 8; k++) begin : g_flags
    assign weak_tone[k]      = field_q[16 * k + 15 -: 2] == 2'b11;
    assign dependent_tone[k] = field_q[16 * k + 11];
  end

  // The sounding's last beat is taken. Only finished_q and DONE take it in this cycle, and the
  // published registers and the bookkeeping follow a cycle later, so st_tready reaches three
  // registers.
  assign finished = st_tvalid_q && st_tready && last_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_q <= 1'b0;
    end else begin
      finished_q <= finished;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weak_q      <= '0;
      dependent_q <= '0;
    end else if (finished_q) begin
      weak_q      <= '0;
      dependent_q <= '0;
    end else if (send && last_beat) begin
      weak_q      <= weak_q | weak_tone;
      dependent_q <= dependent_q | dependent_tone;
    end
  end

  // Identity of the soundings under way
  logic [30:0] identity_q [2];
  logic [1:0]  identity_count_q;
  logic        identity_read_q;
  logic        identity_write_q;
  logic [30:0] current;

  assign identity_ready = identity_count_q != 2'd2;
  assign current        = identity_q[identity_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      identity_count_q <= '0;
      identity_read_q  <= 1'b0;
      identity_write_q <= 1'b0;
    end else begin
      identity_count_q <= identity_count_q + 2'(identity_valid) - 2'(finished_q);
      if (identity_valid) begin
        identity_write_q <= !identity_write_q;
      end
      if (finished_q) begin
        identity_read_q <= !identity_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (identity_valid) begin
      identity_q[identity_write_q] <= identity;
    end
  end

  // Publish the sounding when its last beat is taken
  logic [7:0]  count_q;
  logic [31:0] sounding_q;
  logic [31:0] sounding_users_q;
  logic        publish_clk;
  logic        done_q;
  logic        done_stretch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (finished_q) begin
      count_q <= count_q + 8'd1;
    end
  end

  // The registers take the new sounding a cycle after its last beat, and the outputs show it from
  // the beat's own edge through finished_q. st_tready then ends at finished_q and the DONE
  // registers beside the port, while the published registers sit by the register read mux at the
  // far edge. The values do not change in that cycle, since count_q, the identity and the flags
  // move on finished_q as well.
  logic [31:0] sounding_next;
  logic [31:0] sounding_users_next;

  assign sounding_next       = {count_q + 8'd1, 7'b0, current[14:6], 2'b00, current[5:0]};
  assign sounding_users_next = {dependent_q, weak_q, current[30:23], current[22:15]};

  bfa_clock_gate u_publish_gate (
    .clk         (clk),
    .enable      (finished_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    if (!rst_n) begin
      sounding_q       <= '0;
      sounding_users_q <= '0;
    end else begin
      sounding_q       <= sounding_next;
      sounding_users_q <= sounding_users_next;
    end
  end

  // Stretch DONE to two cycles so that one cfg_clk edge samples it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q         <= 1'b0;
      done_stretch_q <= 1'b0;
    end else begin
      done_q         <= finished;
      done_stretch_q <= finished || done_q;
    end
  end

  assign sounding       = finished_q ? sounding_next : sounding_q;
  assign sounding_users = finished_q ? sounding_users_next : sounding_users_q;
  assign done_event     = done_stretch_q;

endmodule

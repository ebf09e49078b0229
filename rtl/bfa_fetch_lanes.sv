// Tone fetch with a lane per engine

module bfa_fetch_lanes #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Bank being read
  input  logic                   read_valid,
  input  logic                   read_bank,
  input  logic [5:0]             read_token,
  input  logic [8:0]             read_reference,
  input  logic [7:0]             read_loaded,
  input  logic [7:0]             read_mask,
  input  logic [15:0]            read_floor,
  input  logic [63:0]            read_average,
  output logic                   read_done,

  // SRAM reads
  output logic                   request_valid,
  output logic                   request_bank,
  output logic [2:0]             request_user,
  output logic [7:0]             request_address,
  input  logic                   request_ready,
  input  logic [111:0]           read_data,
  input  logic [3:0]             read_delta,

  // Sounding identity: skipped, loaded, R, token
  output logic                   identity_valid,
  output logic [30:0]            identity,
  input  logic                   identity_ready,

  // Tones to the engines
  output logic [NUM_ENGINES-1:0] tone_valid,
  input  logic [NUM_ENGINES-1:0] tone_ready,
  output logic [2:0]             tone_user,
  output logic [111:0]           tone_angles,
  output logic                   tone_active,
  output logic [10:0]            tone_mant,
  output logic [3:0]             tone_exponent,
  output logic [15:0]            tone_msq,
  output logic [15:0]            tone_floor,
  output logic [7:0]             tone_index,
  output logic                   tone_last
);

  // A lane holds the words of one engine from request to hand-over
  localparam int DEPTH = 2;

  // Sounding being read
  logic                   busy_q;
  logic                   bank_q;
  logic [7:0]             loaded_q;
  logic [15:0]            floor_q;
  logic [NUM_ENGINES-1:0] lane_empty;
  logic                   start;

  // Start a bank once every lane has handed over the previous one
  assign start = !busy_q && read_valid && &lane_empty && identity_ready;

  assign identity_valid = start;
  assign identity       = {read_mask & ~read_loaded, read_loaded, read_reference, read_token};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
    end else if (read_done) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_q   <= 1'b0;
      loaded_q <= '0;
      floor_q  <= '0;
    end else if (start) begin
      bank_q   <= read_bank;
      loaded_q <= read_loaded;
      floor_q  <= read_floor;
    end
  end

  // Tone assignment: tones in turn, carrying the turn across soundings
  logic                   assign_done_q;
  logic [7:0]             assign_tone_q;
  logic [1:0]             pointer_q;
  logic [NUM_ENGINES-1:0] lane_busy;
  logic [NUM_ENGINES-1:0] lane_room;
  logic [7:0]             lane_tone [NUM_ENGINES];
  logic [2:0]             lane_user [NUM_ENGINES];
  logic                   pointer_free;
  logic                   assign_tone;

  always_comb begin
    pointer_free = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (pointer_q == 2'(e)) begin
        pointer_free = !lane_busy[e];
      end
    end
  end

  assign assign_tone = busy_q && !assign_done_q && pointer_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_done_q <= 1'b1;
      assign_tone_q <= '0;
      pointer_q     <= '0;
    end else if (start) begin
      assign_done_q <= 1'b0;
      assign_tone_q <= '0;
    end else if (assign_tone) begin
      assign_tone_q <= assign_tone_q + 8'd1;
      assign_done_q <= assign_tone_q == 8'd249;
      pointer_q     <= pointer_q == 2'(NUM_ENGINES - 1) ? 2'd0 : pointer_q + 2'd1;
    end
  end

  // Request order: the lowest lane with a user left and room for its word
  logic       request_valid_q;
  logic       request_real_q;
  logic [2:0] request_user_q;
  logic [7:0] request_tone_q;
  logic [1:0] request_lane_q;
  logic       request_final_q;
  logic       taken;
  logic       load_request;
  logic       eligible;
  logic [1:0] chosen;
  logic       others_busy;

  assign taken = request_valid_q && (!request_real_q || request_ready);

  always_comb begin
    eligible = 1'b0;
    chosen   = '0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (lane_busy[e] && lane_room[e]) begin
        eligible = 1'b1;
        chosen   = 2'(e);
      end
    end
  end

  always_comb begin
    others_busy = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (chosen != 2'(e) && lane_busy[e]) begin
        others_busy = 1'b1;
      end
    end
  end

  assign load_request = busy_q && eligible && (!request_valid_q || taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else if (load_request) begin
      request_valid_q <= 1'b1;
    end else if (taken) begin
      request_valid_q <= 1'b0;
    end
  end

  // Read the chosen lane's user and tone
  logic [2:0] chosen_user;
  logic [7:0] chosen_tone;

  always_comb begin
    chosen_user = '0;
    chosen_tone = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (chosen == 2'(e)) begin
        chosen_user = lane_user[e];
        chosen_tone = lane_tone[e];
      end
    end
  end

  // The last word of a bank is user 7 of the last lane with work once every tone is assigned
  always_ff @(posedge clk) begin
    if (load_request) begin
      request_real_q  <= loaded_q[chosen_user];
      request_user_q  <= chosen_user;
      request_tone_q  <= chosen_tone;
      request_lane_q  <= chosen;
      request_final_q <= assign_done_q && !others_busy && chosen_user == 3'd7;
    end
  end

  assign request_valid   = request_valid_q && request_real_q;
  assign request_bank    = bank_q;
  assign request_user    = request_user_q;
  assign request_address = request_tone_q;

  // Reads in flight, aligned with the read data
  logic [3:0] pipe_valid_q;
  logic [3:0] pipe_real_q;
  logic [3:0] pipe_final_q;
  logic [2:0] pipe_user_q [4];
  logic [7:0] pipe_tone_q [4];
  logic [1:0] pipe_lane_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[2:0], taken};
    end
  end

  always_ff @(posedge clk) begin
    pipe_real_q    <= {pipe_real_q[2:0], request_real_q};
    pipe_final_q   <= {pipe_final_q[2:0], request_final_q};
    pipe_user_q[0] <= request_user_q;
    pipe_tone_q[0] <= request_tone_q;
    pipe_lane_q[0] <= request_lane_q;
    for (int i = 1; i < 4; i++) begin
      pipe_user_q[i] <= pipe_user_q[i - 1];
      pipe_tone_q[i] <= pipe_tone_q[i - 1];
      pipe_lane_q[i] <= pipe_lane_q[i - 1];
    end
  end

  // SNR decode, as in the fetch unit of one or two engines
  logic [7:0]  average_q;
  logic [10:0] mant;
  logic [3:0]  exponent;
  logic [15:0] msq;

  always_ff @(posedge clk) begin
    average_q <= read_average[{pipe_user_q[0], 3'b000} +: 8];
  end

  bfa_snr_decode u_snr_decode (
    .clk         (clk),
    .scan_en     (scan_en),
    .base_load   (pipe_valid_q[1]),
    .reference   (read_reference),
    .average     (average_q),
    .offset_load (pipe_valid_q[2]),
    .delta       (read_delta),
    .table_load  (pipe_valid_q[3]),
    .mant        (mant),
    .exponent    (exponent),
    .msq         (msq)
  );

  // Angles beside the table output
  logic         decoded_valid_q;
  logic         decoded_real_q;
  logic         decoded_final_q;
  logic [2:0]   decoded_user_q;
  logic [7:0]   decoded_tone_q;
  logic [1:0]   decoded_lane_q;
  logic [111:0] angles_q;
  logic         angles_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid_q <= 1'b0;
    end else begin
      decoded_valid_q <= pipe_valid_q[3];
    end
  end

  always_ff @(posedge clk) begin
    decoded_real_q  <= pipe_real_q[3];
    decoded_final_q <= pipe_final_q[3];
    decoded_user_q  <= pipe_user_q[3];
    decoded_tone_q  <= pipe_tone_q[3];
    decoded_lane_q  <= pipe_lane_q[3];
  end

  bfa_clock_gate u_angles_gate (
    .clk         (clk),
    .enable      (pipe_valid_q[3]),
    .test_enable (scan_en),
    .gated_clk   (angles_clk)
  );

  always_ff @(posedge angles_clk) begin
    angles_q <= pipe_real_q[3] ? read_data[111:0] : '0;
  end

  // The bank is free once its last word has been decoded
  assign read_done = decoded_valid_q && decoded_final_q;

  // Lanes
  logic [153:0]           entry;
  logic [NUM_ENGINES-1:0] head_valid;
  logic [153:0]           head [NUM_ENGINES];
  logic [1:0]             serve_q;
  logic [NUM_ENGINES-1:0] pop;

  assign entry = {angles_q, decoded_real_q ? {mant, exponent, msq} : 31'd0, decoded_user_q, decoded_tone_q};

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_lane
    logic         assigned_q;
    logic [7:0]   tone_q;
    logic [2:0]   user_q;
    logic [1:0]   credit_q;
    logic         issue;
    logic         push;
    logic         head_valid_q;
    logic         tail_valid_q;
    logic [153:0] head_q;
    logic [153:0] tail_q;
    logic         write_head;
    logic         write_tail;
    logic         head_clk;
    logic         tail_clk;

    // Take a tone and request its users in order
    assign issue = load_request && chosen == 2'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        assigned_q <= 1'b0;
      end else if (assign_tone && pointer_q == 2'(e)) begin
        assigned_q <= 1'b1;
      end else if (issue && user_q == 3'd7) begin
        assigned_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (assign_tone && pointer_q == 2'(e)) begin
        tone_q <= assign_tone_q;
        user_q <= '0;
      end else if (issue) begin
        user_q <= user_q + 3'd1;
      end
    end

    // Count words from request to hand-over
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= '0;
      end else begin
        credit_q <= credit_q + 2'(issue) - 2'(pop[e]);
      end
    end

    assign lane_busy[e]  = assigned_q;
    assign lane_tone[e]  = tone_q;
    assign lane_user[e]  = user_q;
    assign lane_room[e]  = credit_q < 2'(DEPTH);
    assign lane_empty[e] = credit_q == 2'd0;

    // Two-entry queue
    assign push       = decoded_valid_q && decoded_lane_q == 2'(e);
    assign write_head = push && (!head_valid_q || (pop[e] && !tail_valid_q));
    assign write_tail = push && head_valid_q && !(pop[e] && !tail_valid_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q <= 1'b0;
        tail_valid_q <= 1'b0;
      end else begin
        head_valid_q <= head_valid_q ? (!pop[e] || tail_valid_q || push) : push;
        tail_valid_q <= write_tail || (tail_valid_q && !pop[e]);
      end
    end

    bfa_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (write_head || (pop[e] && tail_valid_q)),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= (pop[e] && tail_valid_q) ? tail_q : entry;
    end

    bfa_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (write_tail),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_q <= entry;
    end

    assign head_valid[e] = head_valid_q;
    assign head[e]       = head_q;
    assign tone_valid[e] = head_valid_q && serve_q == 2'(e);
    assign pop[e]        = tone_valid[e] && tone_ready[e];
  end

  // Serve one lane at a time on the shared engine inputs
  // The served lane moves on, one cycle later, when its engine can't take a word, so that the
  // engine inputs never wait on an engine's ready in the same cycle.
  logic       serve_stays;
  logic       serve_found;
  logic [1:0] serve_next;

  always_comb begin
    serve_stays = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (serve_q == 2'(e)) begin
        serve_stays = head_valid[e] && tone_ready[e];
      end
    end
  end

  always_comb begin
    serve_found = 1'b0;
    serve_next  = serve_q;
    for (int step = 1; step < NUM_ENGINES; step++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (!serve_found && (int'(serve_q) + step) % NUM_ENGINES == e && head_valid[e] && tone_ready[e]) begin
          serve_found = 1'b1;
          serve_next  = 2'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_q <= '0;
    end else if (!serve_stays) begin
      serve_q <= serve_next;
    end
  end

  // Served head on the engine inputs
  logic [153:0] served;

  always_comb begin
    served = head[0];
    for (int e = 1; e < NUM_ENGINES; e++) begin
      if (serve_q == 2'(e)) begin
        served = head[e];
      end
    end
  end

  assign tone_angles   = served[153:42];
  assign tone_mant     = served[41:31];
  assign tone_exponent = served[30:27];
  assign tone_msq      = served[26:11];
  assign tone_user     = served[10:8];
  assign tone_index    = served[7:0];
  assign tone_active   = loaded_q[served[10:8]];
  assign tone_floor    = floor_q;
  assign tone_last     = served[7:0] == 8'd249;

endmodule

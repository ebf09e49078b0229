// Tone fetch

module bfa_fetch #(
  parameter int NUM_ENGINES = 2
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

  localparam int QUEUE = 2;

  // Sounding being read
  logic        busy_q;
  logic        bank_q;
  logic [7:0]  loaded_q;
  logic [15:0] floor_q;
  logic [1:0]  inflight_q;
  logic        start;
  logic        pop;

  // Start a bank once the previous one has left the queue
  assign start = !busy_q && read_valid && inflight_q == 2'd0 && identity_ready;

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

  // Issue order: tones in turn, users 0 to 7 within a tone
  logic       issue_done_q;
  logic [7:0] issue_tone_q;
  logic [2:0] issue_user_q;
  logic       request_valid_q;
  logic       request_real_q;
  logic [2:0] request_user_q;
  logic [7:0] request_tone_q;
  logic       request_last_q;
  logic       taken;
  logic       load_request;

  // Users that did not load are not read, and pass through as zero
  assign taken        = request_valid_q && (!request_real_q || request_ready);
  assign load_request = busy_q && !issue_done_q && (!request_valid_q || taken) && inflight_q < 2'(QUEUE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_done_q <= 1'b1;
      issue_tone_q <= '0;
      issue_user_q <= '0;
    end else if (start) begin
      issue_done_q <= 1'b0;
      issue_tone_q <= '0;
      issue_user_q <= '0;
    end else if (load_request) begin
      issue_user_q <= issue_user_q + 3'd1;
      if (issue_user_q == 3'd7) begin
        issue_tone_q <= issue_tone_q + 8'd1;
        if (issue_tone_q == 8'd249) begin
          issue_done_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else if (load_request) begin
      request_valid_q <= 1'b1;
    end else if (taken) begin
      request_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      request_real_q <= loaded_q[issue_user_q];
      request_user_q <= issue_user_q;
      request_tone_q <= issue_tone_q;
      request_last_q <= issue_tone_q == 8'd249 && issue_user_q == 3'd7;
    end
  end

  // Reads in flight, aligned with the read data
  logic [3:0] pipe_valid_q;
  logic [3:0] pipe_real_q;
  logic [3:0] pipe_last_q;
  logic [2:0] pipe_user_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[2:0], taken};
    end
  end

  always_ff @(posedge clk) begin
    pipe_real_q    <= {pipe_real_q[2:0], request_real_q};
    pipe_last_q    <= {pipe_last_q[2:0], request_last_q};
    pipe_user_q[0] <= request_user_q;
    for (int i = 1; i < 4; i++) begin
      pipe_user_q[i] <= pipe_user_q[i - 1];
    end
  end

  // SNR decode, with the user's average picked a stage ahead and the delta taken from the first
  // stage of the read mux, so that the table lookup gets a cycle of its own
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
  logic         decoded_last_q;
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
    decoded_real_q <= pipe_real_q[3];
    decoded_last_q <= pipe_last_q[3];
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

  // Two-entry queue whose head drives the engines
  logic [142:0] entry;
  logic         head_valid_q;
  logic         tail_valid_q;
  logic [142:0] head_q;
  logic [142:0] tail_q;
  logic         write_head;
  logic         write_tail;
  logic         head_clk;
  logic         tail_clk;

  assign entry      = {angles_q, decoded_real_q ? {mant, exponent, msq} : 31'd0};
  assign write_head = decoded_valid_q && (!head_valid_q || (pop && !tail_valid_q));
  assign write_tail = decoded_valid_q && head_valid_q && !(pop && !tail_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_q ? (!pop || tail_valid_q || decoded_valid_q) : decoded_valid_q;
      tail_valid_q <= write_tail || (tail_valid_q && !pop);
    end
  end

  bfa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (write_head || (pop && tail_valid_q)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= (pop && tail_valid_q) ? tail_q : entry;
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

  // Words in the request register, the read pipeline and the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_q <= '0;
    end else begin
      inflight_q <= inflight_q + 2'(load_request) - 2'(pop);
    end
  end

  // Hand tones to the engines in turn, carrying the turn across soundings
  logic [1:0] pointer_q;
  logic [2:0] out_user_q;
  logic [7:0] out_tone_q;

  logic ready_selected;

  always_comb begin
    ready_selected = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (pointer_q == 2'(e)) begin
        ready_selected = tone_ready[e];
      end
    end
  end

  assign pop = head_valid_q && ready_selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q  <= '0;
      out_user_q <= '0;
      out_tone_q <= '0;
    end else if (start) begin
      out_user_q <= '0;
      out_tone_q <= '0;
    end else if (pop) begin
      out_user_q <= out_user_q + 3'd1;
      if (out_user_q == 3'd7) begin
        out_tone_q <= out_tone_q + 8'd1;
        pointer_q  <= pointer_q == 2'(NUM_ENGINES - 1) ? 2'd0 : pointer_q + 2'd1;
      end
    end
  end

  // Outputs
  // With more than two engines the lane fetch drives every output, and the logic above is left
  // unread. One or two engines keep the shared queue, which hands a tone over in about 110
  // cycles, inside the 256 of each engine.
  if (NUM_ENGINES > 2) begin : g_lanes
    bfa_fetch_lanes #(
      .NUM_ENGINES (NUM_ENGINES)
    ) u_lanes (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .read_valid      (read_valid),
      .read_bank       (read_bank),
      .read_token      (read_token),
      .read_reference  (read_reference),
      .read_loaded     (read_loaded),
      .read_mask       (read_mask),
      .read_floor      (read_floor),
      .read_average    (read_average),
      .read_done       (read_done),
      .request_valid   (request_valid),
      .request_bank    (request_bank),
      .request_user    (request_user),
      .request_address (request_address),
      .request_ready   (request_ready),
      .read_data       (read_data),
      .read_delta      (read_delta),
      .identity_valid  (identity_valid),
      .identity        (identity),
      .identity_ready  (identity_ready),
      .tone_valid      (tone_valid),
      .tone_ready      (tone_ready),
      .tone_user       (tone_user),
      .tone_angles     (tone_angles),
      .tone_active     (tone_active),
      .tone_mant       (tone_mant),
      .tone_exponent   (tone_exponent),
      .tone_msq        (tone_msq),
      .tone_floor      (tone_floor),
      .tone_index      (tone_index),
      .tone_last       (tone_last)
    );
  end else begin : g_turn
    assign identity_valid = start;
    assign identity       = {read_mask & ~read_loaded, read_loaded, read_reference, read_token};

    assign request_valid   = request_valid_q && request_real_q;
    assign request_bank    = bank_q;
    assign request_user    = request_user_q;
    assign request_address = request_tone_q;

    // The bank is free once its last word has been decoded
    assign read_done = decoded_valid_q && decoded_last_q;

    for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_valid
      assign tone_valid[e] = head_valid_q && pointer_q == 2'(e);
    end

    assign tone_user     = out_user_q;
    assign tone_angles   = head_q[142:31];
    assign tone_mant     = head_q[30:20];
    assign tone_exponent = head_q[19:16];
    assign tone_msq      = head_q[15:0];
    assign tone_active   = loaded_q[out_user_q];
    assign tone_floor    = floor_q;
    assign tone_index    = out_tone_q;
    assign tone_last     = out_tone_q == 8'd249;
  end

endmodule

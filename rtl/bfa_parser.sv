// Feedback parser

module bfa_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Feedback stream
  input  logic [127:0] fb_tdata,
  input  logic [15:0]  fb_tkeep,
  input  logic         fb_tuser,
  input  logic         fb_tlast,
  input  logic         fb_tvalid,
  output logic         fb_tready,

  // Configuration
  input  logic [7:0]   user_mask,
  input  logic         flush,

  // Load bank
  input  logic         load_bank,
  input  logic [1:0]   load_state,
  input  logic [5:0]   load_token,
  input  logic [7:0]   load_mask,
  input  logic         last_valid,
  input  logic [5:0]   last_token,

  // Sounding commands
  output logic         open_bank,
  output logic [5:0]   open_token,
  output logic         accept_user,
  output logic [2:0]   accept_index,
  output logic [7:0]   accept_average,
  output logic         load_user,
  output logic [2:0]   load_index,
  output logic         close_bank,

  // SRAM port
  output logic         sram_valid,
  output logic         sram_write,
  output logic         sram_bank,
  output logic [2:0]   sram_user,
  output logic [7:0]   sram_address,
  output logic [115:0] sram_data,
  input  logic [111:0] read_data,

  // Events: FRAMING, STALE, LENGTH, MASK, HEADER
  output logic [4:0]   events,
  output logic [7:0]   dropped
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;

  localparam logic [1:0] BOUNDARY = 2'd0;
  localparam logic [1:0] ANGLE    = 2'd1;
  localparam logic [1:0] DELTA    = 2'd2;
  localparam logic [1:0] FINISH   = 2'd3;

  localparam int DEPTH = 8;

  localparam int HEADER_EVENT  = 0;
  localparam int MASK_EVENT    = 1;
  localparam int LENGTH_EVENT  = 2;
  localparam int STALE_EVENT   = 3;
  localparam int FRAMING_EVENT = 4;

  // Beat flags and header fields, kept in a shifting queue so that the head is a register
  typedef struct packed {
    logic [5:0] token;
    logic [2:0] user_index;
    logic [7:0] average;
    logic flush;
    logic header_ok;
    logic keep_full;
    logic keep_angle_end;
    logic keep_delta_end;
    logic last;
    logic user;
  } flags_t;

  // Pin registers
  logic         ready_q;
  logic         pin_valid_q;
  logic [127:0] pin_data_q;
  logic [15:0]  pin_keep_q;
  logic         pin_user_q;
  logic         pin_last_q;

  // The input registers take a beat in every cycle, valid or not, on the free clock. fb_tvalid
  // then reaches only register D pins, and the registers share the clock arrival of the port
  // budgets at every corner. A beat is used only where pin_valid_q marks it.
  always_ff @(posedge clk) begin
    pin_data_q <= fb_tdata;
    pin_keep_q <= fb_tkeep;
    pin_user_q <= fb_tuser;
    pin_last_q <= fb_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= fb_tvalid && ready_q;
    end
  end

  // Ready stays high while idle and is masked from the edge at which the domain enters reset
  assign fb_tready = ready_q && rst_n;

  // Position of the newest beat taken in its report. A delta beat is taken only once the beats
  // before it have left the FIFO, so that the delta section paces itself at one beat in 64 cycles
  // and the header after it finds the parser at most two delta beats behind. A beat with fb_tlast
  // ends the report, also one cut short in its delta section, so ready is steady again after it.
  logic [7:0] taken_position_q;
  logic [7:0] taken_position;
  logic       delta_next;

  assign taken_position = !pin_valid_q ? taken_position_q
                        : pin_user_q ? 8'd0
                        : pin_last_q || taken_position_q == 8'd255 ? 8'd255 : taken_position_q + 8'd1;
  assign delta_next     = taken_position >= 8'd219 && taken_position <= 8'd226;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_position_q <= 8'd255;
    end else begin
      taken_position_q <= taken_position;
    end
  end

  // Beat FIFO
  flags_t       pin_flags;
  flags_t       flags_q [DEPTH];
  logic [127:0] entry_data_q [DEPTH];
  logic [2:0]   write_pointer_q;
  logic [2:0]   read_pointer_q;
  logic [3:0]   count_q;
  logic         pop;
  logic         flush_request_q;
  logic         flush_seen_q;
  logic         flush_direct;
  logic         flush_tail;
  logic [3:0]   count_next;
  logic [3:0]   slot;

  assign pin_flags.token          = pin_data_q[5:0];
  assign pin_flags.user_index     = pin_data_q[10:8];
  assign pin_flags.average        = {!pin_data_q[39], pin_data_q[38:32]};
  assign pin_flags.flush          = flush_request_q;
  assign pin_flags.header_ok      = pin_data_q[11] == 1'b0 && pin_data_q[18:16] == 3'd7 && pin_data_q[21:19] == 3'd0
                                    && pin_data_q[23:22] == 2'd2 && pin_data_q[24] == 1'b0 && pin_data_q[25] == 1'b1
                                    && pin_data_q[27:26] == 2'd1;
  assign pin_flags.keep_full      = pin_keep_q == 16'hFFFF;
  assign pin_flags.keep_angle_end = pin_keep_q == 16'h0FFF;
  assign pin_flags.keep_delta_end = pin_keep_q == 16'h1FFF;
  assign pin_flags.last           = pin_last_q;
  assign pin_flags.user           = pin_user_q;

  // Mark the newest accepted beat, or tell the parser at once when none is waiting
  assign flush_tail   = flush_request_q && !pin_valid_q && count_q != 4'd0 && !(pop && count_q == 4'd1);
  assign flush_direct = flush_request_q && !pin_valid_q && (count_q == 4'd0 || (pop && count_q == 4'd1));

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         write_entry;
    logic         entry_clk;
    logic [127:0] data_q;

    assign write_entry = pin_valid_q && write_pointer_q == 3'(i);

    bfa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= pin_data_q;
    end

    assign entry_data_q[i] = data_q;
  end

  // Shift the flags towards the head on each pop; a new beat lands behind the last one kept
  assign slot = count_q - 4'(pop);

  for (genvar i = 0; i < DEPTH; i++) begin : g_flags
    flags_t following;

    if (i < DEPTH - 1) begin : g_next
      always_comb begin
        following = flags_q[i + 1];
        if (flush_tail && count_q == 4'(i + 2)) begin
          following.flush = 1'b1;
        end
      end
    end else begin : g_end
      assign following = flags_q[i];
    end

    always_ff @(posedge clk) begin
      if (pin_valid_q && slot == 4'(i)) begin
        flags_q[i] <= pin_flags;
      end else if (pop) begin
        flags_q[i] <= following;
      end else if (flush_tail && count_q == 4'(i + 1)) begin
        flags_q[i].flush <= 1'b1;
      end
    end
  end

  assign count_next = count_q + 4'(pin_valid_q) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      ready_q         <= 1'b1;
    end else begin
      if (pin_valid_q) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      count_q <= count_next;
      // Count a beat on the pins whenever ready was high and leave out this cycle's pop, so that
      // neither fb_tvalid nor the parser's decisions reach this register
      ready_q <= (count_q + 4'(pin_valid_q) + 4'(ready_q)) < (delta_next ? 4'd1 : 4'(DEPTH));
    end
  end

  // FLUSH arrives as a pulse of one cfg_clk cycle, so act on its rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_seen_q    <= 1'b0;
      flush_request_q <= 1'b0;
    end else begin
      flush_seen_q    <= flush;
      flush_request_q <= flush && !flush_seen_q;
    end
  end

  // Head of the FIFO
  logic         head_valid;
  logic [127:0] head_data;
  flags_t       head_flags;
  logic [5:0]   head_token;
  logic [2:0]   head_user;
  logic [7:0]   head_average;

  assign head_valid   = count_q != 4'd0;
  assign head_data    = entry_data_q[read_pointer_q];
  assign head_flags   = flags_q[0];
  assign head_token   = head_flags.token;
  assign head_user    = head_flags.user_index;
  assign head_average = head_flags.average;

  // Parser state
  logic [1:0]   state_q;
  logic         resync_q;
  logic         flush_pending_q;
  logic [2:0]   report_user_q;
  logic [7:0]   tone_q;
  logic [7:0]   beat_q;
  logic [2:0]   shift_q;
  logic [111:0] leftover_q;
  logic [127:0] delta_q;
  logic         delta_loaded_q;
  logic         phase_q;

  // Read-modify-write of the delta SNR in flight
  logic [3:0]   pending_valid_q;
  logic [7:0]   pending_tone_q  [4];
  logic [3:0]   pending_delta_q [4];
  logic         rmw_idle;

  assign rmw_idle = pending_valid_q == '0 && !(sram_valid && !sram_write);

  // Angle gearbox, 128-bit beats to 112-bit records
  logic [223:0] window;
  logic [111:0] record;
  logic [111:0] leftover_next;

  assign window        = ({96'b0, head_data} << {shift_q, 4'b0000}) | {112'b0, leftover_q};
  assign record        = shift_q == 3'd7 ? leftover_q : window[111:0];
  assign leftover_next = window[223:112];

  // Decisions
  logic        next_state_valid;
  logic [1:0]  next_state;
  logic        angle_emit;
  logic        delta_load;
  logic        delta_issue;
  logic        finish_report;
  logic        start_report;
  logic        set_resync;
  logic        clear_resync;
  logic        act_flush;
  logic [4:0]  raise;
  logic        stale;
  logic        keep_good;
  logic        header_turn;
  logic [2:0]  delta_beat;

  assign stale      = last_valid && head_token == last_token;
  assign delta_beat = tone_q[7:5];

  always_comb begin
    next_state_valid = 1'b0;
    next_state       = state_q;
    pop              = 1'b0;
    angle_emit       = 1'b0;
    delta_load       = 1'b0;
    delta_issue      = 1'b0;
    finish_report    = 1'b0;
    start_report     = 1'b0;
    set_resync       = 1'b0;
    clear_resync     = 1'b0;
    act_flush        = 1'b0;
    raise            = '0;
    open_bank        = 1'b0;
    accept_user      = 1'b0;
    close_bank       = 1'b0;
    keep_good        = 1'b0;
    header_turn      = 1'b0;

    case (state_q)
      BOUNDARY: begin
        if (flush_pending_q) begin
          // Close once every earlier beat is written
          if (rmw_idle) begin
            act_flush  = 1'b1;
            close_bank = load_state == LOADING;
          end
        end else if (head_valid && !head_flags.user) begin
          pop                   = 1'b1;
          raise[FRAMING_EVENT]  = !resync_q;
        end else if (head_valid && rmw_idle) begin
          header_turn = 1'b1;
        end
      end

      ANGLE: begin
        keep_good = (beat_q == 8'd219 ? head_flags.keep_angle_end : head_flags.keep_full) && !head_flags.last;
        if (shift_q == 3'd7) begin
          angle_emit = 1'b1;
        end else if (head_valid && head_flags.user) begin
          // A header cuts the report short and is looked at in the same cycle, unless a FLUSH
          // must act between the two reports
          raise[LENGTH_EVENT] = 1'b1;
          clear_resync        = 1'b1;
          next_state_valid    = 1'b1;
          next_state          = BOUNDARY;
          header_turn         = !flush_pending_q;
        end else if (head_valid && !keep_good) begin
          pop                 = 1'b1;
          raise[LENGTH_EVENT] = 1'b1;
          set_resync          = 1'b1;
          next_state_valid    = 1'b1;
          next_state          = BOUNDARY;
        end else if (head_valid) begin
          pop        = 1'b1;
          angle_emit = 1'b1;
        end
        if (angle_emit && tone_q == 8'd249) begin
          next_state_valid = 1'b1;
          next_state       = DELTA;
        end
      end

      DELTA: begin
        keep_good = (delta_beat == 3'd7 ? head_flags.keep_delta_end && head_flags.last
                                        : head_flags.keep_full && !head_flags.last);
        if (!delta_loaded_q && head_valid) begin
          if (head_flags.user) begin
            raise[LENGTH_EVENT] = 1'b1;
            clear_resync        = 1'b1;
            next_state_valid    = 1'b1;
            next_state          = BOUNDARY;
          end else if (!keep_good) begin
            pop                 = 1'b1;
            raise[LENGTH_EVENT] = 1'b1;
            set_resync          = 1'b1;
            next_state_valid    = 1'b1;
            next_state          = BOUNDARY;
          end else begin
            pop        = 1'b1;
            delta_load = 1'b1;
          end
        end
        // Reads go out on even cycles only, so the writes that follow five cycles later never meet them
        if (delta_loaded_q && !phase_q) begin
          delta_issue = 1'b1;
          if (tone_q == 8'd249) begin
            next_state_valid = 1'b1;
            next_state       = FINISH;
          end
        end
      end

      FINISH: begin
        if (rmw_idle) begin
          finish_report    = 1'b1;
          clear_resync     = 1'b1;
          next_state_valid = 1'b1;
          next_state       = BOUNDARY;
        end
      end

      default: begin
      end
    endcase

    // Header rules
    if (header_turn) begin
      if (!head_flags.header_ok) begin
        pop                 = 1'b1;
        raise[HEADER_EVENT] = 1'b1;
        set_resync          = 1'b1;
      end else if (stale) begin
        pop                = 1'b1;
        raise[STALE_EVENT] = 1'b1;
        set_resync         = 1'b1;
      end else if (load_state == LOADING && head_token != load_token) begin
        // A new token closes the load bank, and the header is looked at again next cycle
        close_bank = 1'b1;
      end else if (load_state == LOADING) begin
        pop = 1'b1;
        if (load_mask[head_user]) begin
          accept_user = 1'b1;
        end else begin
          raise[MASK_EVENT] = 1'b1;
          set_resync        = 1'b1;
        end
      end else if (load_state == EMPTY) begin
        pop = 1'b1;
        if (user_mask[head_user]) begin
          open_bank   = 1'b1;
          accept_user = 1'b1;
        end else begin
          raise[MASK_EVENT] = 1'b1;
          set_resync        = 1'b1;
        end
      end
      // Otherwise both banks are busy and the header waits

      if (accept_user) begin
        if (!head_flags.keep_full || head_flags.last) begin
          raise[LENGTH_EVENT] = 1'b1;
          set_resync          = 1'b1;
        end else begin
          start_report     = 1'b1;
          clear_resync     = 1'b1;
          next_state_valid = 1'b1;
          next_state       = ANGLE;
        end
      end
    end
  end

  assign open_token     = head_token;
  assign accept_index   = head_user;
  assign accept_average = head_average;
  assign load_user      = finish_report;
  assign load_index     = report_user_q;

  // State registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= BOUNDARY;
      resync_q        <= 1'b1;
      flush_pending_q <= 1'b0;
      report_user_q   <= '0;
      tone_q          <= '0;
      beat_q          <= '0;
      shift_q         <= '0;
      delta_loaded_q  <= 1'b0;
      phase_q         <= 1'b0;
    end else begin
      // Reads alternate with write-backs. With no read in flight a new delta beat may set the
      // phase, so that its first read goes out in the next cycle.
      if (delta_load && rmw_idle) begin
        phase_q <= 1'b0;
      end else begin
        phase_q <= !phase_q;
      end

      if (next_state_valid) begin
        state_q <= next_state;
      end
      if (set_resync) begin
        resync_q <= 1'b1;
      end else if (clear_resync) begin
        resync_q <= 1'b0;
      end

      if ((pop && head_flags.flush) || flush_direct) begin
        flush_pending_q <= 1'b1;
      end else if (act_flush) begin
        flush_pending_q <= 1'b0;
      end

      if (start_report) begin
        report_user_q <= head_user;
        tone_q        <= '0;
        beat_q        <= 8'd1;
        shift_q       <= '0;
      end else if (angle_emit) begin
        tone_q <= tone_q + 8'd1;
        if (shift_q == 3'd7) begin
          shift_q <= '0;
        end else begin
          shift_q <= shift_q + 3'd1;
        end
        if (pop) begin
          beat_q <= beat_q + 8'd1;
        end
        if (tone_q == 8'd249) begin
          tone_q <= '0;
        end
      end else if (delta_issue) begin
        tone_q <= tone_q + 8'd1;
      end

      if (delta_load) begin
        delta_loaded_q <= 1'b1;
      end else if (delta_issue && (tone_q[4:0] == 5'd31 || tone_q == 8'd249)) begin
        delta_loaded_q <= 1'b0;
      end else if (next_state_valid && next_state == BOUNDARY) begin
        delta_loaded_q <= 1'b0;
      end
    end
  end

  // Leftover angle bits
  logic leftover_clk;

  bfa_clock_gate u_leftover_gate (
    .clk         (clk),
    .enable      (start_report || angle_emit),
    .test_enable (scan_en),
    .gated_clk   (leftover_clk)
  );

  always_ff @(posedge leftover_clk) begin
    if (start_report || shift_q == 3'd7) begin
      leftover_q <= '0;
    end else begin
      leftover_q <= leftover_next;
    end
  end

  // Delta SNR beat
  logic delta_clk;

  bfa_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (delta_load),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_q <= head_data;
  end

  // Reads in flight, aligned with the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= '0;
    end else begin
      pending_valid_q <= {pending_valid_q[2:0], sram_valid && !sram_write};
    end
  end

  always_ff @(posedge clk) begin
    pending_tone_q[0]  <= sram_address;
    pending_delta_q[0] <= sram_data[115:112];
    for (int i = 1; i < 4; i++) begin
      pending_tone_q[i]  <= pending_tone_q[i - 1];
      pending_delta_q[i] <= pending_delta_q[i - 1];
    end
  end

  // SRAM request register
  logic         request_valid_q;
  logic         request_write_q;
  logic         request_bank_q;
  logic [2:0]   request_user_q;
  logic [7:0]   request_address_q;
  logic [115:0] request_data_q;
  logic         write_back;
  logic         request_clk;

  assign write_back = pending_valid_q[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_write_q <= 1'b0;
    end else begin
      request_valid_q <= write_back || angle_emit || delta_issue;
      request_write_q <= write_back || angle_emit;
    end
  end

  bfa_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (write_back || angle_emit || delta_issue || start_report),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (start_report) begin
      request_bank_q <= load_bank;
      request_user_q <= head_user;
    end
    // Select by state alone and leave the decisions to the clock gate
    if (write_back) begin
      request_address_q <= pending_tone_q[3];
      request_data_q    <= {pending_delta_q[3], read_data};
    end else if (state_q == ANGLE) begin
      request_address_q <= tone_q;
      request_data_q    <= {4'b0000, record};
    end else begin
      request_address_q <= tone_q;
      request_data_q    <= {delta_q[{tone_q[4:0], 2'b00} +: 4], 112'b0};
    end
  end

  assign sram_valid   = request_valid_q;
  assign sram_write   = request_write_q;
  assign sram_bank    = request_bank_q;
  assign sram_user    = request_user_q;
  assign sram_address = request_address_q;
  assign sram_data    = request_data_q;

  // Stretch each event to two cycles so that one cfg_clk edge samples it
  logic [4:0] raised_q;
  logic [4:0] events_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raised_q <= '0;
      events_q <= '0;
    end else begin
      raised_q <= raise;
      events_q <= raise | raised_q;
    end
  end

  assign events = events_q;

  // Count dropped reports
  // HEADER, STALE and MASK come from one chain of header rules, so at most one of them is raised
  // in a cycle, and LENGTH can come with it. A cycle adds up to two. The clear and the increment
  // sit in the D logic of registers on the free clock, which spare cells can build.
  logic       drop_other;
  logic [1:0] drop_step;
  logic [7:0] dropped_q;

  assign drop_other = raised_q[HEADER_EVENT] | raised_q[MASK_EVENT] | raised_q[STALE_EVENT];
  assign drop_step  = {raised_q[LENGTH_EVENT] & drop_other, raised_q[LENGTH_EVENT] ^ drop_other};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= dropped_q + {6'd0, drop_step};
    end
  end

  assign dropped = dropped_q;

endmodule

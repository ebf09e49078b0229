// Mender-BFA top-level testbench

`timescale 1ns / 1ps

module bfa_tb;

  // Register map
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CONTROL        = 8'h04;
  localparam logic [7:0] ADDR_USER_MASK      = 8'h08;
  localparam logic [7:0] ADDR_NORM_FLOOR     = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE     = 8'h10;
  localparam logic [7:0] ADDR_EVENTS         = 8'h14;
  localparam logic [7:0] ADDR_STATUS         = 8'h18;
  localparam logic [7:0] ADDR_SOUNDING       = 8'h1C;
  localparam logic [7:0] ADDR_SOUNDING_USERS = 8'h20;
  localparam logic [7:0] ADDR_DROPPED        = 8'h24;
  localparam logic [7:0] ADDR_FIRST_UNLISTED = 8'h28;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [7:0]  USER_MASK_RESET  = 8'hFF;
  localparam logic [15:0] NORM_FLOOR_RESET = 16'h028F;

  localparam logic [5:0] EVENT_DONE    = 6'h01;
  localparam logic [5:0] EVENT_HEADER  = 6'h02;
  localparam logic [5:0] EVENT_MASK    = 6'h04;
  localparam logic [5:0] EVENT_LENGTH  = 6'h08;
  localparam logic [5:0] EVENT_STALE   = 6'h10;
  localparam logic [5:0] EVENT_FRAMING = 6'h20;

  localparam int TONES        = 250;
  localparam int REPORT_BEATS = 228;
  localparam int STIM_DEPTH   = 65536;
  localparam int EXPECT_DEPTH = 65536;

  localparam int ST_READY  = 0;
  localparam int ST_RANDOM = 1;
  localparam int ST_MANUAL = 2;

  // Pins
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic [127:0] fb_tdata = '0;
  logic [15:0]  fb_tkeep = '0;
  logic         fb_tuser = 1'b0;
  logic         fb_tlast = 1'b0;
  logic         fb_tvalid = 1'b0;
  logic         fb_tready;

  logic [127:0] st_tdata;
  logic [11:0]  st_tuser;
  logic         st_tlast;
  logic         st_tvalid;
  logic         st_tready = 1'b0;

  logic [7:0]   axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [7:0]   axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic         irq;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bfa dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .fb_tdata     (fb_tdata),
    .fb_tkeep     (fb_tkeep),
    .fb_tuser     (fb_tuser),
    .fb_tlast     (fb_tlast),
    .fb_tvalid    (fb_tvalid),
    .fb_tready    (fb_tready),
    .st_tdata     (st_tdata),
    .st_tuser     (st_tuser),
    .st_tlast     (st_tlast),
    .st_tvalid    (st_tvalid),
    .st_tready    (st_tready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string       test_name = "workload";
  string       case_root = "tests/cases";
  int unsigned seed = 1;
  real         period_ns = 0.7407;
  longint      max_edges = 200000;

  // Clocks
  longint  edges = 0;
  realtime negedge_time = -1.0;
  event    sample_point;

  task automatic wait_until(input real target);
    real delta;
    delta = target - $realtime;
    if (delta > 0.0)
      #(delta);
  endtask

  // The core_clk edge k is at k periods and cfg_clk rises on the even ones.
  // Inputs change on the falling edge and the monitor samples a quarter
  // period before each rising edge, so no process races the design.
  initial begin : clock_generator
    longint k;
    void'($value$plusargs("period_ns=%f", period_ns));
    k = 0;
    forever begin
      k++;
      wait_until(k * period_ns);
      core_clk = 1'b1;
      cfg_clk = (k % 2 == 0);
      edges = k;
      wait_until((k + 0.5) * period_ns);
      negedge_time = $realtime;
      core_clk = 1'b0;
      wait_until((k + 0.75) * period_ns);
      -> sample_point;
    end
  end

  // Progress and verdict
  int     error_count = 0;
  string  first_error = "";
  bit     run_finished = 1'b0;

  // Rules that tend to fail on every report or every reset are reported
  // once, with the number of further cases at the end of the run.
  localparam int RULES = 5;
  int    rule_count [RULES];
  string rule_name [RULES] = '{"angle-section rate", "delta-section rate", "header wait",
                               "core handshake in reset", "configuration handshake in reset"};

  function automatic void fail_rule(input int rule, input string message);
    rule_count[rule]++;
    if (rule_count[rule] == 1)
      fail(message);
  endfunction

  function automatic void finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("[%0d] run %0s ends after %0d core_clk cycles", edges, test_name, edges);
    for (int rule = 0; rule < RULES; rule++)
      if (rule_count[rule] > 1)
        $display("[%0d] ERROR: %0d more violations of the %0s rule after the first", edges, rule_count[rule] - 1,
                 rule_name[rule]);
    $display("FIGURE cycles %0d", edges);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in run %0s, first: %0s", error_count, test_name, first_error);
      $error("%0s", first_error);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 30)
      $display("[%0d] ERROR: %0s", edges, message);
    if (error_count == 60)
      finish_run();
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %0s", edges, message);
  endfunction

  // Random numbers, own generator so that every simulator draws the same
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % unsigned'(limit));
  endfunction

  task automatic wait_before(input longint target);
    while (edges + 1 < target)
      @(negedge core_clk);
    if (edges + 1 != target)
      fail($sformatf("bench schedule missed edge %0d", target));
  endtask

  task automatic cfg_step();
    do
      @(negedge core_clk);
    while (edges % 2 == 0);
  endtask

  task automatic cfg_sync();
    if (!(core_clk == 1'b0 && $realtime == negedge_time && edges % 2 == 1))
      cfg_step();
  endtask

  function automatic longint cfg_edge_from(input longint edge_number);
    return (edge_number % 2 == 0) ? edge_number : edge_number + 1;
  endfunction

  // Case data
  logic [191:0] stim_mem [STIM_DEPTH];
  logic [159:0] expect_mem [EXPECT_DEPTH];
  string        case_name = "";
  int           expect_count = 0;

  // Reset tracking, counted in edges of each domain since the pin moved
  int     core_low = 0;
  int     core_high = 0;
  int     cfg_low = 0;
  int     cfg_high = 0;
  bit     core_window = 1'b0;
  bit     cfg_window = 1'b0;
  bit     core_settled = 1'b0;
  bit     cfg_settled = 1'b0;
  longint core_first_fb = 0;

  // Feedback stream state
  int          fb_position = -1;
  bit          fb_pending = 1'b0;
  logic [145:0] fb_pending_beat = '0;
  longint      fb_offer_edge = 0;
  longint      fb_last_accept = -1000;
  longint      fb_last_delta = -1000;
  bit          header_checkable = 1'b0;
  int          tokens_started = 0;
  int          last_header_token = -1;
  int          report_token = -1;
  logic [7:0]  angle_eligible = '0;
  logic [7:0]  angle_stalls = '0;
  int          delta_stall_run = 0;
  bit          angle_reported = 1'b0;
  bit          delta_reported = 1'b0;
  longint      fb_beats_taken = 0;
  bit          bank_wait = 1'b0;
  int          first_case_token = -1;
  bit          first_token_closed = 1'b0;
  longint      first_sounding_fb_end = 0;

  // Steering stream state
  int          st_next_tone = 0;
  int          st_next_beat = 0;
  bit          st_pending = 1'b0;
  logic [140:0] st_pending_beat = '0;
  int          sent_total = 0;
  int          sent_case = 0;
  longint      st_beats_total = 0;
  longint      last_tlast_edge = 0;
  bit          expect_active = 1'b0;
  int          expect_index = 0;
  int          mismatch_count = 0;
  bit          record_tones = 1'b0;
  longint      tone_done [TONES];
  longint      first_st_edge = 0;

  // AXI4-Lite state as seen at the pins
  bit          aw_taken = 1'b0;
  bit          w_taken = 1'b0;
  bit          ar_taken = 1'b0;
  longint      both_edge = 0;
  longint      ar_edge = 0;
  logic [7:0]  aw_address = '0;
  logic [7:0]  ar_address = '0;
  logic [31:0] w_data = '0;
  logic [3:0]  w_strobes = '0;
  bit          b_pending = 1'b0;
  logic [1:0]  b_pending_resp = '0;
  bit          r_pending = 1'b0;
  logic [33:0] r_pending_value = '0;
  bit          read_has_shadow = 1'b0;
  logic [31:0] read_shadow = '0;
  longint      last_write_effect = 0;
  int          num_engines = 0;

  // Shadow of the read-write registers
  logic [7:0]  user_mask_now = USER_MASK_RESET;
  logic [15:0] floor_now = NORM_FLOOR_RESET;
  logic [5:0]  enable_now = '0;
  logic [5:0]  enable_before = '0;
  logic        irq_log [256];

  // Release 1.3 lists DROPPED at 0x24, which release 1.1 answered with SLVERR
  function automatic bit listed(input logic [7:0] address);
    return address[7:2] <= 6'd9;
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                             input logic [3:0] strobes);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobes[b])
        value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  function automatic logic irq_seen(input longint edge_number);
    return irq_log[edge_number % 256];
  endfunction

  // Domain resets as the monitor sees them
  function automatic void core_domain_reset();
    core_first_fb = 0;
    fb_position = -1;
    fb_pending = 1'b0;
    fb_last_accept = -1000;
    fb_last_delta = -1000;
    tokens_started = 0;
    last_header_token = -1;
    report_token = -1;
    angle_eligible = '0;
    angle_stalls = '0;
    delta_stall_run = 0;
    st_next_tone = 0;
    st_next_beat = 0;
    st_pending = 1'b0;
    sent_total = 0;
  endfunction

  function automatic void cfg_domain_reset();
    aw_taken = 1'b0;
    w_taken = 1'b0;
    ar_taken = 1'b0;
    b_pending = 1'b0;
    r_pending = 1'b0;
    read_has_shadow = 1'b0;
    user_mask_now = USER_MASK_RESET;
    floor_now = NORM_FLOOR_RESET;
    enable_now = '0;
  endfunction

  // Feedback stream checks for the coming edge n
  function automatic void check_feedback(input longint n);
    logic [145:0] beat;
    int           next_position;
    bit           fire;
    bit           angle_now;
    bit           delta_now;
    longint       deadline;
    int           token;

    beat = {fb_tuser, fb_tlast, fb_tkeep, fb_tdata};
    fire = (fb_tvalid === 1'b1) && (fb_tready === 1'b1);
    if (fb_tready !== 1'b0 && fb_tready !== 1'b1)
      fail("fb_tready is unknown");

    if (fb_pending && (fb_tvalid !== 1'b1 || beat !== fb_pending_beat))
      fail("feedback beat changed or withdrawn before it was taken");

    next_position = fb_tuser ? 0 : (fb_position >= 0 ? fb_position + 1 : -1);
    if (fb_tvalid && !fb_pending) begin
      fb_offer_edge = n;
      if (fb_tuser) begin
        token = int'(fb_tdata[5:0]);
        header_checkable = (tokens_started + ((token != last_header_token) ? 1 : 0) - sent_total) <= 2;
      end
    end

    // Acceptance rate of the parser while a bank is free. The angle rule
    // starts 136 cycles after the last delta beat of the previous report,
    // because that beat and the one before it may still be written back and
    // the parser then ends the report and takes the next header.
    angle_now = fb_tvalid && core_low == 0 && !bank_wait && next_position >= 1 && next_position <= 219 &&
                n >= fb_last_delta + 136;
    delta_now = fb_tvalid && core_low == 0 && !bank_wait && next_position >= 220 && next_position <= 227;
    if (angle_now) begin
      angle_eligible = {angle_eligible[6:0], 1'b1};
      angle_stalls = {angle_stalls[6:0], !fire};
      if (angle_eligible == 8'hFF && $countones(angle_stalls) > 1 && !angle_reported) begin
        fail_rule(0, $sformatf("angle section of the report of token %0d accepted %0d beats in the 8 cycles to edge %0d, at beat %0d (at least 7 required)",
                       report_token, 8 - $countones(angle_stalls), n, next_position));
        angle_reported = 1'b1;
      end
    end
    else begin
      angle_eligible = '0;
      angle_stalls = '0;
    end
    if (delta_now && !fire)
      delta_stall_run++;
    else
      delta_stall_run = 0;
    if (delta_stall_run == 64 && !delta_reported) begin
      fail_rule(1, $sformatf("delta section beat %0d of the report of token %0d not taken in the 64 cycles to edge %0d",
                     next_position, report_token, n));
      delta_reported = 1'b1;
    end

    if (fire) begin
      if (fb_tuser && core_low == 0 && header_checkable) begin
        deadline = (fb_last_accept + 64 > fb_offer_edge) ? fb_last_accept + 64 : fb_offer_edge;
        if (n > deadline)
          fail_rule(2, $sformatf("header offered at edge %0d with a bank free was taken at edge %0d", fb_offer_edge, n));
      end
      if (core_first_fb == 0)
        core_first_fb = n;
      fb_position = next_position;
      fb_last_accept = n;
      if (next_position >= 220 && next_position <= 227)
        fb_last_delta = n;
      fb_beats_taken++;
      if (fb_tuser) begin
        token = int'(fb_tdata[5:0]);
        if (token != last_header_token)
          tokens_started++;
        last_header_token = token;
        report_token = token;
        angle_reported = 1'b0;
        delta_reported = 1'b0;
        if (first_case_token < 0)
          first_case_token = token;
        else if (token != first_case_token)
          first_token_closed = 1'b1;
      end
      if (fb_tlast && report_token == first_case_token && !first_token_closed)
        first_sounding_fb_end = n;
    end

    fb_pending = fb_tvalid && !fire;
    fb_pending_beat = beat;
  endfunction

  // Exponents of generated soundings, checked on the field beat of every tone
  localparam int SWEEP_SOUNDINGS = 2;

  bit         exponent_check = 1'b0;
  int         sweep_average [SWEEP_SOUNDINGS][8];
  logic [3:0] sweep_delta [SWEEP_SOUNDINGS][8][TONES];
  logic [7:0] sweep_weak [SWEEP_SOUNDINGS];
  int         exponent_tones = 0;
  int         exponent_errors = 0;
  longint     late_tone_edge = 0;

  function automatic int exponent_of(input int offset);
    return int'($floor(offset * $ln(10.0) / $ln(2.0) / 80.0));
  endfunction

  function automatic void check_exponents(input int sounding, input int tone, input logic [127:0] field,
                                          input longint n);
    int reference;
    int delta;
    int offset;
    int expected;

    reference = 0;
    for (int u = 0; u < 8; u++)
      if (sweep_average[sounding][u] > reference)
        reference = sweep_average[sounding][u];
    reference += 28;
    for (int u = 0; u < 8; u++) begin
      delta = int'(sweep_delta[sounding][u][tone]);
      if (delta >= 8)
        delta -= 16;
      offset = reference - sweep_average[sounding][u] - 4 * delta;
      offset = (offset < 0) ? 0 : (offset > 315) ? 315 : offset;
      expected = exponent_of(offset);
      if (expected >= 12)
        sweep_weak[sounding][u] = 1'b1;
      if (field[16 * u + 12 +: 4] !== 4'(expected)) begin
        exponent_errors++;
        if (exponent_errors <= 5)
          fail($sformatf("sounding %0d tone %0d: user %0d has exponent %0d at offset %0d, %0d expected", sounding,
                         tone, u, field[16 * u + 12 +: 4], offset, expected));
      end
    end
    exponent_tones++;
    if (sounding == 0 && tone == 240)
      late_tone_edge = n;
  endfunction

  // Steering stream checks for the coming edge n
  function automatic void check_steering(input longint n);
    logic [140:0] beat;
    logic [140:0] expected;
    bit           fire;
    int           tone;
    int           index;

    beat = {st_tlast, st_tuser, st_tdata};
    fire = (st_tvalid === 1'b1) && (st_tready === 1'b1);
    if (st_tvalid !== 1'b0 && st_tvalid !== 1'b1)
      fail("st_tvalid is unknown");

    if (st_pending && (st_tvalid !== 1'b1 || beat !== st_pending_beat))
      fail($sformatf("steering beat tone %0d beat %0d changed or withdrawn before it was taken",
                     st_pending_beat[135:128], st_pending_beat[139:136]));

    if (fire) begin
      tone = int'(st_tuser[7:0]);
      index = int'(st_tuser[11:8]);
      st_beats_total++;
      if (first_st_edge == 0)
        first_st_edge = n;
      if (tone != st_next_tone || index != st_next_beat)
        fail($sformatf("st_tuser gives tone %0d beat %0d where tone %0d beat %0d is due",
                       tone, index, st_next_tone, st_next_beat));
      if (st_tlast !== ((tone == TONES - 1) && (index == 12)))
        fail($sformatf("st_tlast is %b on tone %0d beat %0d", st_tlast, tone, index));
      if (index > 12 || tone >= TONES)
        fail($sformatf("st_tuser out of range: tone %0d beat %0d", tone, index));
      st_next_beat = (index >= 12) ? 0 : index + 1;
      st_next_tone = (index >= 12) ? ((tone >= TONES - 1) ? 0 : tone + 1) : tone;

      if (expect_active) begin
        if (expect_index >= expect_count) begin
          mismatch_count++;
          if (mismatch_count <= 5)
            fail($sformatf("case %0s: steering beat %0d (tone %0d beat %0d) at edge %0d is beyond the %0d expected",
                           case_name, expect_index, tone, index, n, expect_count));
        end
        else begin
          expected = expect_mem[expect_index][140:0];
          if (beat !== expected) begin
            mismatch_count++;
            if (mismatch_count <= 5)
              fail($sformatf("case %0s: steering beat %0d (tone %0d beat %0d) at edge %0d: expected %h, seen %h, differing bits %h",
                             case_name, expect_index, expected[135:128], expected[139:136], n,
                             expected, beat, expected ^ beat));
          end
        end
        expect_index++;
      end

      if (index == 12 && exponent_check && sent_total < SWEEP_SOUNDINGS && tone < TONES)
        check_exponents(sent_total, tone, st_tdata, n);
      if (index == 12 && record_tones && sent_case == 0 && tone < TONES)
        tone_done[tone] = n;
      if (st_tlast) begin
        sent_total++;
        sent_case++;
        last_tlast_edge = n;
        note($sformatf("sounding %0d of the case left the steering stream (%0d beats so far)",
                       sent_case, st_beats_total));
      end
    end

    st_pending = st_tvalid && !fire;
    st_pending_beat = beat;
  endfunction

  // AXI4-Lite checks for the coming cfg_clk edge n
  function automatic void check_axil(input longint n);
    bit          aw_fire;
    bit          w_fire;
    bit          b_fire;
    bit          ar_fire;
    bit          r_fire;
    bit          expected_bvalid;
    bit          expected_rvalid;
    logic [1:0]  expected_resp;
    logic [31:0] value;

    aw_fire = axil_awvalid && (axil_awready === 1'b1);
    w_fire = axil_wvalid && (axil_wready === 1'b1);
    b_fire = axil_bready && (axil_bvalid === 1'b1);
    ar_fire = axil_arvalid && (axil_arready === 1'b1);
    r_fire = axil_rready && (axil_rvalid === 1'b1);

    // Ready while idle, one write and one read at a time
    if (axil_awready !== !aw_taken)
      fail($sformatf("axil_awready is %b with %0s write address outstanding", axil_awready, aw_taken ? "a" : "no"));
    if (axil_wready !== !w_taken)
      fail($sformatf("axil_wready is %b with %0s write data outstanding", axil_wready, w_taken ? "" : "no"));
    if (axil_arready !== !ar_taken)
      fail($sformatf("axil_arready is %b with %0s read outstanding", axil_arready, ar_taken ? "a" : "no"));

    // Responses one cycle after the request is complete
    expected_bvalid = aw_taken && w_taken && n >= both_edge + 4;
    expected_rvalid = ar_taken && n >= ar_edge + 4;
    if (axil_bvalid !== expected_bvalid)
      fail($sformatf("axil_bvalid is %b where %b is due (address and data taken at edge %0d)",
                     axil_bvalid, expected_bvalid, both_edge));
    if (axil_rvalid !== expected_rvalid)
      fail($sformatf("axil_rvalid is %b where %b is due (address taken at edge %0d)",
                     axil_rvalid, expected_rvalid, ar_edge));
    if (b_pending && axil_bresp !== b_pending_resp)
      fail("axil_bresp changed while bvalid waited for bready");
    if (r_pending && {axil_rresp, axil_rdata} !== r_pending_value)
      fail("axil_rdata or axil_rresp changed while rvalid waited for rready");

    // Interrupt against the enables
    if (irq !== 1'b0 && irq !== 1'b1)
      fail("irq is unknown");
    if (enable_before == '0 && irq !== 1'b0)
      fail("irq is high although IRQ_ENABLE was zero");

    // Response codes and read data
    if (b_fire) begin
      expected_resp = listed(aw_address) ? RESP_OKAY : RESP_SLVERR;
      if (axil_bresp !== expected_resp)
        fail($sformatf("write of address %h answered %0d, %0d expected", aw_address, axil_bresp, expected_resp));
    end
    if (r_fire) begin
      value = axil_rdata;
      expected_resp = listed(ar_address) ? RESP_OKAY : RESP_SLVERR;
      if (axil_rresp !== expected_resp)
        fail($sformatf("read of address %h answered %0d, %0d expected", ar_address, axil_rresp, expected_resp));
      check_read_value(ar_address, value);
    end

    // Read sample at the edge that raises rvalid, before a write of the same edge
    if (ar_taken && n == ar_edge + 2) begin
      read_has_shadow = 1'b1;
      case (ar_address[7:2])
        6'h02: read_shadow = {24'd0, user_mask_now};
        6'h03: read_shadow = {16'd0, floor_now};
        6'h04: read_shadow = {26'd0, enable_now};
        default: read_has_shadow = 1'b0;
      endcase
    end

    // Write takes effect at the edge that raises bvalid
    enable_before = enable_now;
    if (aw_taken && w_taken && n == both_edge + 2) begin
      last_write_effect = n;
      case (aw_address[7:2])
        6'h02: user_mask_now = merge_bytes({24'd0, user_mask_now}, w_data, w_strobes) & 32'hFF;
        6'h03: floor_now = merge_bytes({16'd0, floor_now}, w_data, w_strobes) & 32'hFFFF;
        6'h04: enable_now = merge_bytes({26'd0, enable_now}, w_data, w_strobes) & 32'h3F;
        default: ;
      endcase
    end

    if (aw_fire) begin
      aw_taken = 1'b1;
      aw_address = axil_awaddr;
      if (w_taken)
        both_edge = n;
    end
    if (w_fire) begin
      w_taken = 1'b1;
      w_data = axil_wdata;
      w_strobes = axil_wstrb;
      if (aw_taken)
        both_edge = n;
    end
    if (b_fire) begin
      aw_taken = 1'b0;
      w_taken = 1'b0;
    end
    if (ar_fire) begin
      ar_taken = 1'b1;
      ar_edge = n;
      ar_address = axil_araddr;
    end
    if (r_fire) begin
      ar_taken = 1'b0;
      read_has_shadow = 1'b0;
    end

    b_pending = axil_bvalid && !b_fire;
    b_pending_resp = axil_bresp;
    r_pending = axil_rvalid && !r_fire;
    r_pending_value = {axil_rresp, axil_rdata};
  endfunction

  // Fields that every read must show, whatever the traffic
  function automatic void check_read_value(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    if (!listed(address)) begin
      if (value !== 32'd0)
        fail($sformatf("read of unlisted address %h returned %h", address, value));
      return;
    end
    if (read_has_shadow && value !== read_shadow)
      fail($sformatf("read of address %h returned %h, register holds %h", address, value, read_shadow));
    case (address[7:2])
      6'h00: begin
        // ID version 2 since release 1.3 (version 1 before)
        if (value[31:8] !== 24'h424602 || value[7:0] == 8'd0 || value[7:0] > 8'd3)
          fail($sformatf("ID reads %h", value));
        if (num_engines == 0)
          num_engines = int'(value[7:0]);
        else if (value[7:0] != num_engines)
          fail($sformatf("ID changed to %h", value));
      end
      6'h01: unused = value;
      6'h02: unused = value & 32'hFFFF_FF00;
      6'h03: unused = value & 32'hFFFF_0000;
      6'h04: unused = value & 32'hFFFF_FFC0;
      6'h05: unused = value & 32'hFFFF_FFC0;
      6'h06: unused = value & 32'hFFC0_00E0;
      6'h07: unused = value & 32'h00FE_00C0;
      6'h09: unused = value & 32'hFFFF_FF00;
      default: unused = '0;
    endcase
    if (address[7:2] != 6'h00 && unused !== 32'd0)
      fail($sformatf("read of address %h returned %h with unused bits set", address, value));
  endfunction

  // Monitor, a quarter period before each core_clk edge
  always @(sample_point) begin : monitor
    longint n;
    bit     core_fire;
    bit     cfg_fire;
    n = edges + 1;

    // Core domain reset
    if (core_rst_n) begin
      core_high++;
      core_low = 0;
    end
    else begin
      core_low++;
      core_high = 0;
    end
    if (core_low == 3)
      core_domain_reset();
    core_window = core_low >= 3 || (core_high >= 1 && core_high <= 2);

    core_fire = (fb_tvalid && fb_tready === 1'b1) || (st_tvalid === 1'b1 && st_tready);
    if (core_window) begin
      if (core_fire && (core_settled || core_low > 3 || core_high > 0))
        fail_rule(3, $sformatf("handshake (fb %b st %b) at edge %0d, %0s", fb_tvalid && fb_tready, st_tvalid && st_tready, n,
                       core_low > 0 ? $sformatf("core_clk edge %0d after core_rst_n fell", core_low) :
                                      $sformatf("core_clk edge %0d after core_rst_n rose", core_high)));
      if ((core_low > 3 || core_high > 0) && (fb_tready !== 1'b0 || st_tvalid !== 1'b0))
        fail($sformatf("fb_tready %b, st_tvalid %b at edge %0d, inside the core reset", fb_tready, st_tvalid, n));
    end
    else begin
      if (core_high == 3) begin
        core_settled = 1'b1;
        if (fb_tready !== 1'b1)
          fail($sformatf("fb_tready is low at edge %0d, the first cycle after a core reset", n));
        if (st_tvalid !== 1'b0)
          fail($sformatf("st_tvalid is high at edge %0d, the first cycle after a core reset", n));
      end
      if (core_settled) begin
        check_feedback(n);
        check_steering(n);
      end
    end

    // Configuration domain
    if (n % 2 == 0) begin
      if (cfg_rst_n) begin
        cfg_high++;
        cfg_low = 0;
      end
      else begin
        cfg_low++;
        cfg_high = 0;
      end
      if (cfg_low == 3)
        cfg_domain_reset();
      cfg_window = cfg_low >= 3 || (cfg_high >= 1 && cfg_high <= 2);

      cfg_fire = (axil_awvalid && axil_awready === 1'b1) || (axil_wvalid && axil_wready === 1'b1) ||
                 (axil_bready && axil_bvalid === 1'b1) || (axil_arvalid && axil_arready === 1'b1) ||
                 (axil_rready && axil_rvalid === 1'b1);
      irq_log[n % 256] = irq;
      if (cfg_window) begin
        enable_before = '0;
        enable_now = '0;
        if (cfg_fire && (cfg_settled || cfg_low > 3 || cfg_high > 0))
          fail_rule(4, $sformatf("AXI4-Lite handshake (aw %b w %b b %b ar %b r %b) at edge %0d, %0s",
                         axil_awvalid && axil_awready, axil_wvalid && axil_wready, axil_bready && axil_bvalid,
                         axil_arvalid && axil_arready, axil_rready && axil_rvalid, n,
                         cfg_low > 0 ? $sformatf("cfg_clk edge %0d after cfg_rst_n fell", cfg_low) :
                                       $sformatf("cfg_clk edge %0d after cfg_rst_n rose", cfg_high)));
        if ((cfg_low > 3 || cfg_high > 0) &&
            ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, irq} !== 6'b0))
          fail($sformatf("ready, valid or irq high at edge %0d, inside the configuration reset", n));
      end
      else begin
        if (cfg_high == 3)
          cfg_settled = 1'b1;
        if (cfg_settled)
          check_axil(n);
      end
    end

    if (edges > max_edges) begin
      fail($sformatf("watchdog: run %0s still going after %0d cycles", test_name, edges));
      finish_run();
    end
  end

  // Steering stream ready
  int st_mode = ST_MANUAL;
  bit hold_last = 1'b0;
  bit last_held = 1'b0;

  always @(negedge core_clk) begin : steering_ready
    if (st_mode == ST_READY)
      st_tready = 1'b1;
    else if (st_mode == ST_RANDOM)
      st_tready = random_below(8) < 5;
    if (hold_last && st_mode != ST_MANUAL && st_tvalid === 1'b1 && st_tlast === 1'b1) begin
      st_tready = 1'b0;
      st_mode = ST_MANUAL;
      last_held = 1'b1;
    end
  end

  // Feedback stream driver
  bit     feedback_gaps = 1'b0;
  longint last_beat_edge = 0;
  int     beats_sent = 0;

  task automatic send_beat(input logic [127:0] data, input logic [15:0] keep, input logic user,
                           input logic last);
    int waited;
    if (feedback_gaps && random_below(4) == 0) begin
      fb_tvalid = 1'b0;
      repeat (1 + random_below(6))
        @(negedge core_clk);
    end
    fb_tdata = data;
    fb_tkeep = keep;
    fb_tuser = user;
    fb_tlast = last;
    fb_tvalid = 1'b1;
    waited = 0;
    while (fb_tready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited == 200000) begin
        fail("feedback beat not taken in 200,000 cycles");
        finish_run();
      end
    end
    last_beat_edge = edges + 1;
    beats_sent++;
    @(negedge core_clk);
    fb_tvalid = 1'b0;
  endtask

  function automatic logic [127:0] header_word(input logic [5:0] token, input logic [3:0] user,
                                               input logic [7:0] snr_code, input bit bad);
    logic [127:0] word;
    word = '0;
    word[5:0] = token;
    word[11:8] = user;
    word[18:16] = bad ? 3'd3 : 3'd7;
    word[21:19] = 3'd0;
    word[23:22] = 2'd2;
    word[24] = 1'b0;
    word[25] = 1'b1;
    word[27:26] = 2'd1;
    word[39:32] = snr_code;
    return word;
  endfunction

  task automatic send_header(input logic [5:0] token, input logic [3:0] user, input bit bad);
    send_beat(header_word(token, user, 8'h20, bad), 16'hFFFF, 1'b1, 1'b0);
  endtask

  // Report of random angles and deltas, cut after the given number of beats.
  // The delta SNR of every tone is kept per user for the exponent check.
  bit         report_running = 1'b0;
  int         headers_sent = 0;
  longint     report_end_edge = 0;
  logic [3:0] report_delta [8][TONES];

  task automatic send_report(input logic [5:0] token, input logic [3:0] user, input int beats,
                             input logic [7:0] snr_code = 8'h20);
    logic [127:0] data;
    logic [15:0]  keep;
    int           tone;
    report_running = 1'b1;
    for (int b = 0; b < beats; b++) begin
      if (b == 0) begin
        send_beat(header_word(token, user, snr_code, 1'b0), 16'hFFFF, 1'b1, 1'b0);
        headers_sent++;
      end
      else begin
        data = {random_word(), random_word(), random_word(), random_word()};
        keep = (b == 219) ? 16'h0FFF : (b == REPORT_BEATS - 1) ? 16'h1FFF : 16'hFFFF;
        for (int k = 0; k < 32 && b >= 220 && user < 4'd8; k++) begin
          tone = 32 * (b - 220) + k;
          if (tone < TONES)
            report_delta[user[2:0]][tone] = data[4 * k +: 4];
        end
        send_beat(data, keep, 1'b0, b == REPORT_BEATS - 1);
      end
    end
    report_end_edge = last_beat_edge;
    report_running = 1'b0;
  endtask

  // AXI4-Lite master, stepping on the falling core_clk edge ahead of each cfg_clk edge
  bit axil_random_delays = 1'b0;
  bit axil_busy = 1'b0;

  task automatic axil_acquire();
    while (axil_busy)
      @(negedge core_clk);
    axil_busy = 1'b1;
  endtask

  task automatic axil_release();
    axil_busy = 1'b0;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            input int aw_delay, input int w_delay, input int b_delay,
                            output logic [1:0] response);
    int waited;
    cfg_sync();
    if (axil_random_delays) begin
      aw_delay = random_below(3);
      w_delay = random_below(3);
      b_delay = random_below(3);
    end
    fork
      begin : address_phase
        int count;
        repeat (aw_delay)
          cfg_step();
        axil_awaddr = address;
        axil_awvalid = 1'b1;
        count = 0;
        while (axil_awready !== 1'b1 && count < 1000) begin
          cfg_step();
          count++;
        end
        cfg_step();
        axil_awvalid = 1'b0;
      end
      begin : data_phase
        int count;
        repeat (w_delay)
          cfg_step();
        axil_wdata = data;
        axil_wstrb = strobes;
        axil_wvalid = 1'b1;
        count = 0;
        while (axil_wready !== 1'b1 && count < 1000) begin
          cfg_step();
          count++;
        end
        cfg_step();
        axil_wvalid = 1'b0;
      end
    join
    waited = 0;
    forever begin
      axil_bready = (waited >= b_delay);
      if (axil_bready && axil_bvalid === 1'b1)
        break;
      cfg_step();
      waited++;
      if (waited == 1000) begin
        fail($sformatf("write of address %h got no response", address));
        finish_run();
      end
    end
    response = axil_bresp;
    cfg_step();
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, input int ar_delay, input int r_delay,
                           output logic [31:0] data, output logic [1:0] response);
    int waited;
    cfg_sync();
    if (axil_random_delays) begin
      ar_delay = random_below(3);
      r_delay = random_below(3);
    end
    repeat (ar_delay)
      cfg_step();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    waited = 0;
    while (axil_arready !== 1'b1) begin
      cfg_step();
      waited++;
      if (waited == 1000) begin
        fail($sformatf("read of address %h not taken", address));
        finish_run();
      end
    end
    cfg_step();
    axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      axil_rready = (waited >= r_delay);
      if (axil_rready && axil_rvalid === 1'b1)
        break;
      cfg_step();
      waited++;
      if (waited == 1000) begin
        fail($sformatf("read of address %h got no data", address));
        finish_run();
      end
    end
    data = axil_rdata;
    response = axil_rresp;
    cfg_step();
    axil_rready = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    axil_acquire();
    axil_write(address, data, strobes, 0, 0, 0, response);
    axil_release();
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_acquire();
    axil_read(address, 0, 0, data, response);
    axil_release();
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%0s: address %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  // Cases from the reference model
  task automatic load_case(input string name);
    string stim_file;
    string expect_file;
    int    fd;

    case_name = name;
    stim_file = {case_root, "/", name, "/stim.hex"};
    expect_file = {case_root, "/", name, "/expect.hex"};
    foreach (stim_mem[i])
      stim_mem[i] = '1;
    foreach (expect_mem[i])
      expect_mem[i] = '1;
    fd = $fopen(stim_file, "r");
    if (fd == 0) begin
      fail($sformatf("case file %0s is missing", stim_file));
      finish_run();
    end
    $fclose(fd);
    fd = $fopen(expect_file, "r");
    if (fd == 0) begin
      fail($sformatf("case file %0s is missing", expect_file));
      finish_run();
    end
    $fclose(fd);
    $readmemh(stim_file, stim_mem);
    $readmemh(expect_file, expect_mem);
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_mem[expect_count][159:141] === '0)
      expect_count++;
    note($sformatf("case %0s: %0d steering beats expected", name, expect_count));
  endtask

  task automatic begin_case(input string name);
    load_case(name);
    sent_case = 0;
    expect_index = 0;
    mismatch_count = 0;
    beats_sent = 0;
    first_case_token = -1;
    first_token_closed = 1'b0;
    first_sounding_fb_end = 0;
    expect_active = 1'b1;
  endtask

  task automatic wait_sent(input int count);
    longint start;
    longint limit;
    start = edges;
    limit = 60000 * (count - sent_case) + 20000;
    while (sent_case < count) begin
      @(negedge core_clk);
      if (sent_case < count && edges - start > limit) begin
        fail($sformatf("case %0s: %0d soundings of %0d sent after %0d cycles", case_name, sent_case, count,
                       edges - start));
        finish_run();
      end
    end
  endtask

  task automatic run_stim();
    logic [191:0] command;
    logic [31:0]  data;
    logic [1:0]   response;
    for (int line = 0; line < STIM_DEPTH; line++) begin
      command = stim_mem[line];
      case (command[191:184])
        8'h00: begin
          note($sformatf("case %0s: stimulus done, %0d feedback beats sent", case_name, beats_sent));
          return;
        end
        8'h01:
          send_beat(command[127:0], command[143:128], command[145], command[144]);
        8'h02: begin
          axil_acquire();
          axil_write(command[183:176], command[31:0], command[163:160], 0, 0, 0, response);
          axil_release();
          idle_cycles(8);
        end
        8'h03: begin
          axil_acquire();
          axil_read(command[183:176], 0, 0, data, response);
          axil_release();
          if ((data & command[95:64]) !== command[31:0])
            fail($sformatf("case %0s line %0d: address %h reads %h, expected %h under mask %h",
                           case_name, line + 1, command[183:176], data, command[31:0], command[95:64]));
        end
        8'h04:
          wait_sent(int'(command[31:0]));
        8'h05: begin
          fb_tvalid = 1'b0;
          idle_cycles(int'(command[31:0]));
        end
        default: begin
          fail($sformatf("case %0s line %0d: unknown command %h", case_name, line + 1, command[191:184]));
          return;
        end
      endcase
    end
    fail($sformatf("case %0s: stimulus has no END", case_name));
  endtask

  task automatic finish_case();
    longint start;
    start = edges;
    while (expect_index < expect_count) begin
      @(negedge core_clk);
      if (edges - start > 60000) begin
        fail($sformatf("case %0s: %0d of %0d steering beats after the stimulus ended", case_name,
                       expect_index, expect_count));
        break;
      end
    end
    idle_cycles(1000);
    if (mismatch_count > 0)
      fail($sformatf("case %0s: %0d steering beats differ from the expected ones", case_name, mismatch_count));
    expect_active = 1'b0;
    note($sformatf("case %0s: %0d steering beats checked, %0d soundings", case_name, expect_index, sent_case));
  endtask

  task automatic run_case(input string name);
    begin_case(name);
    run_stim();
    finish_case();
  endtask

  // Resets at their minimum length, the pin falling ahead of the edge given
  task automatic core_reset_at(input longint fall_edge);
    wait_before(fall_edge);
    core_rst_n = 1'b0;
    idle_cycles(4);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_at(input longint fall_edge);
    wait_before(fall_edge);
    cfg_rst_n = 1'b0;
    idle_cycles(8);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_resets_at(input longint fall_edge);
    wait_before(fall_edge);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    idle_cycles(8);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // Empty both banks before a sweep point
  task automatic clean_core();
    core_reset_at(edges + 2);
    idle_cycles(6);
  endtask

  // Read issued so that the address is taken at the given cfg_clk edge
  task automatic read_at(input longint take_edge, input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    wait_before(take_edge);
    axil_read(address, 0, 0, data, response);
  endtask

  // Write issued so that address and data are taken at the given cfg_clk edge
  task automatic write_at(input longint take_edge, input logic [7:0] address, input logic [31:0] data,
                          input logic [3:0] strobes);
    logic [1:0] response;
    wait_before(take_edge);
    axil_write(address, data, strobes, 0, 0, 0, response);
  endtask

  // Initial reset of both domains at their minimum length, then the first read
  task automatic initial_reset();
    logic [31:0] data;
    while (edges < 8)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    st_mode = ST_READY;
    read_at(cfg_edge_from(edges + 1) + 4, ADDR_ID, data);
    note($sformatf("reset done, ID reads %h, %0d engines", data, num_engines));
  endtask

  // Sounding status at the last beat of a sounding. The beat is held, then
  // released at an edge of the given parity, and SOUNDING is sampled at the
  // release edge plus the given offset.
  task automatic done_timing(input int release_parity, input int sample_offset);
    logic [31:0] value_before;
    logic [31:0] value_after;
    logic [31:0] data;
    logic [1:0]  response;
    logic [5:0]  saved_enable;
    longint      release_edge;
    longint      sample_edge;
    longint      event_edge;

    hold_last = 1'b1;
    while (!last_held)
      @(negedge core_clk);
    axil_acquire();
    note("last beat of the sounding held, checking DONE timing");
    saved_enable = enable_now;
    axil_read(ADDR_SOUNDING, 0, 0, value_before, response);
    axil_write(ADDR_IRQ_ENABLE, {26'd0, saved_enable | EVENT_DONE}, 4'hF, 0, 0, 0, response);
    axil_read(ADDR_EVENTS, 0, 0, data, response);
    if (data[0] !== 1'b0)
      fail("DONE set before the last beat of the sounding was taken");

    release_edge = edges + 8;
    if (release_edge % 2 != release_parity)
      release_edge++;
    sample_edge = release_edge + sample_offset;
    fork
      begin
        wait_before(release_edge);
        st_tready = 1'b1;
        @(negedge core_clk);
        hold_last = 1'b0;
        last_held = 1'b0;
        st_mode = ST_READY;
      end
      read_at(sample_edge - 2, ADDR_SOUNDING, value_after);
    join
    if (last_tlast_edge != release_edge)
      fail($sformatf("last beat taken at edge %0d, released for edge %0d", last_tlast_edge, release_edge));
    if (sample_edge > release_edge && value_after === value_before)
      fail($sformatf("SOUNDING read at edge %0d still %h after the last beat at edge %0d", sample_edge, value_after,
                     release_edge));
    if (sample_edge <= release_edge && value_after !== value_before)
      fail($sformatf("SOUNDING read at edge %0d changed to %h before the last beat at edge %0d", sample_edge,
                     value_after, release_edge));

    // DONE is sampled by the first cfg_clk edge after the beat and irq follows one edge later
    event_edge = cfg_edge_from(release_edge + 1);
    idle_cycles(12);
    if (irq_seen(event_edge + 2) !== 1'b0 || irq_seen(event_edge + 4) !== 1'b1)
      fail($sformatf("irq for DONE is %b at edge %0d and %b at edge %0d, 0 then 1 expected",
                     irq_seen(event_edge + 2), event_edge + 2, irq_seen(event_edge + 4), event_edge + 4));
    axil_write(ADDR_IRQ_ENABLE, {26'd0, saved_enable}, 4'hF, 0, 0, 0, response);
    axil_release();
    note($sformatf("DONE timing checked: last beat at edge %0d, SOUNDING sampled at edge %0d", release_edge,
                   sample_edge));
  endtask

  // Latency from a bad header taken at an edge of the given parity to the
  // cfg_clk edge that records HEADER, found from the rise of irq
  int header_latency [2];

  task automatic measure_header_latency();
    longint take;
    longint rise;
    for (int parity = 0; parity < 2; parity++) begin
      reg_write(ADDR_EVENTS, 32'h3F);
      reg_write(ADDR_IRQ_ENABLE, {26'd0, EVENT_HEADER});
      idle_cycles(4);
      take = edges + 4;
      if (take % 2 != parity)
        take++;
      wait_before(take);
      send_header(6'h3E, 4'd0, 1'b1);
      if (last_beat_edge != take)
        fail($sformatf("bad header taken at edge %0d, offered for edge %0d", last_beat_edge, take));
      rise = 0;
      for (int i = 0; i < 300 && rise == 0; i++) begin
        if (irq === 1'b1)
          rise = edges;
        else
          @(negedge core_clk);
      end
      if (rise == 0) begin
        fail("HEADER event never raised irq");
        header_latency[parity] = 8;
      end
      else begin
        header_latency[parity] = int'(rise - 2 - last_beat_edge);
      end
      reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, {26'd0, EVENT_HEADER}, "EVENTS after a bad header");
      note($sformatf("HEADER recorded %0d cycles after a header taken at an edge of parity %0d",
                     header_latency[parity], parity));
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_EVENTS, 32'h3F);
  endtask

  // Access held through a configuration reset, then the first access after it
  localparam int PINS_CFG  = 1;
  localparam int PINS_CORE = 2;
  localparam int PINS_BOTH = 3;

  // One point of the sweep over the phases of an access. The access starts
  // at a planned cfg_clk edge and the reset pin falls the given number of
  // core_clk cycles later. Until the domain enters reset the master follows
  // the access, then it holds every valid and ready high through the reset
  // and presents a write of IRQ_ENABLE and a read of USER_MASK, which must
  // both be taken at the third edge after the pin rises.
  task automatic axil_phase_point(input int variant, input int offset, input int pins);
    longint start;
    longint fall;
    longint f3;
    longint r3;
    longint e;
    longint aw_at;
    longint w_at;
    longint ar_at;
    longint b_from;
    longint r_from;
    bit     aw_fire;
    bit     w_fire;
    bit     ar_fire;
    bit     read_done;
    bit     write_done;
    logic [31:0] fresh_data;
    logic [1:0]  response;

    cfg_sync();
    start = edges + 5;
    fall = start + offset;
    f3 = cfg_edge_from(fall) + 4;
    r3 = cfg_edge_from(fall + 8) + 4;
    aw_at = -1;
    w_at = -1;
    ar_at = -1;
    b_from = start + 8;
    r_from = start + 6;
    case (variant)
      0: begin aw_at = start; w_at = start; end
      1: begin aw_at = start; w_at = start + 4; end
      2: begin w_at = start; aw_at = start + 4; end
      default: ar_at = start;
    endcase
    aw_fire = 1'b0;
    w_fire = 1'b0;
    ar_fire = 1'b0;
    read_done = 1'b0;
    write_done = 1'b0;
    fresh_data = '0;

    forever begin
      e = edges + 1;
      if (e == fall) begin
        cfg_rst_n = 1'b0;
        if (pins == PINS_BOTH)
          core_rst_n = 1'b0;
      end
      if (e == fall + 8) begin
        cfg_rst_n = 1'b1;
        core_rst_n = 1'b1;
      end
      if (e % 2 == 0) begin
        if (aw_fire)
          axil_awvalid = 1'b0;
        if (w_fire)
          axil_wvalid = 1'b0;
        if (ar_fire)
          axil_arvalid = 1'b0;
        if (e < f3) begin
          if (e == aw_at) begin
            axil_awaddr = ADDR_USER_MASK;
            axil_awvalid = 1'b1;
          end
          if (e == w_at) begin
            axil_wdata = 32'h33;
            axil_wstrb = 4'hF;
            axil_wvalid = 1'b1;
          end
          if (e == ar_at) begin
            axil_araddr = ADDR_USER_MASK;
            axil_arvalid = 1'b1;
          end
          axil_bready = e >= b_from;
          axil_rready = e >= r_from;
        end
        else if (e <= r3) begin
          axil_awaddr = ADDR_IRQ_ENABLE;
          axil_wdata = 32'h15;
          axil_wstrb = 4'hF;
          axil_araddr = ADDR_USER_MASK;
          axil_awvalid = 1'b1;
          axil_wvalid = 1'b1;
          axil_arvalid = 1'b1;
          axil_bready = 1'b1;
          axil_rready = 1'b1;
        end
        else begin
          if (axil_rvalid === 1'b1) begin
            fresh_data = axil_rdata;
            read_done = 1'b1;
          end
          if (axil_bvalid === 1'b1)
            write_done = 1'b1;
        end
        aw_fire = axil_awvalid && axil_awready === 1'b1;
        w_fire = axil_wvalid && axil_wready === 1'b1;
        ar_fire = axil_arvalid && axil_arready === 1'b1;
        if (e == r3 && !(aw_fire && w_fire && ar_fire))
          fail($sformatf("first access after the configuration reset not taken at edge %0d", r3));
      end
      if ((read_done && write_done) || e > r3 + 40)
        break;
      @(negedge core_clk);
    end
    if (!(read_done && write_done))
      fail($sformatf("first access after the configuration reset (edge %0d) did not complete", r3));
    @(negedge core_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    if (fresh_data !== {24'd0, USER_MASK_RESET})
      fail($sformatf("USER_MASK reads %h in the first read after the configuration reset", fresh_data));
    axil_read(ADDR_IRQ_ENABLE, 0, 0, fresh_data, response);
    if (fresh_data !== 32'h15)
      fail($sformatf("IRQ_ENABLE reads %h after the first write after the configuration reset", fresh_data));
  endtask

  task automatic sweep_axil_phases();
    logic [1:0] response;
    for (int variant = 0; variant < 4; variant++) begin
      for (int offset = -4; offset <= 12; offset++)
        axil_phase_point(variant, offset, PINS_CFG);
      note($sformatf("configuration reset swept over %0s", variant == 0 ? "a write with address and data together" :
                     variant == 1 ? "a write with the address first" :
                     variant == 2 ? "a write with the data first" : "a read"));
    end
    axil_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF, 0, 0, 0, response);
  endtask

  // FLUSH against a reset. Bank A is opened by a header whose report is cut
  // short, the FLUSH write takes effect at a planned edge, and the reset pin
  // falls the given number of core_clk cycles from that edge. The master
  // drops its request once the domain is in reset, as an interconnect reset
  // with the block would. After a core reset a new header opens bank A, and
  // the FLUSH from before must not close it.
  task automatic flush_point(input int offset, input int pins, input int index);
    longint take;
    longint effect;
    longint fall;
    longint f3;
    longint header_edge;
    longint core_r3_here;
    longint finish;
    longint e;
    bit     aw_fire;
    bit     w_fire;
    bit     response_seen;
    logic [5:0]  token;
    logic [31:0] data;

    clean_core();
    send_header(6'h20 + 6'(index), 4'd0, 1'b0);
    send_header(6'h3E, 4'd0, 1'b1);
    idle_cycles(20);

    axil_acquire();
    cfg_sync();
    take = edges + 7;
    effect = take + 2;
    fall = effect + offset;
    f3 = cfg_edge_from(fall) + 4;
    core_r3_here = fall + ((pins == PINS_BOTH) ? 10 : 6);
    header_edge = (core_r3_here > effect + 6) ? core_r3_here : effect + 6;
    finish = (pins == PINS_CORE) ? effect + 8 : cfg_edge_from(fall + 8) + 8;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    response_seen = 1'b0;
    token = 6'h30 + 6'(index);

    fork
      forever begin
        e = edges + 1;
        if (e == fall) begin
          if (pins != PINS_CORE)
            cfg_rst_n = 1'b0;
          if (pins != PINS_CFG)
            core_rst_n = 1'b0;
        end
        if (e == fall + 4 && pins == PINS_CORE)
          core_rst_n = 1'b1;
        if (e == fall + 8 && pins != PINS_CORE) begin
          cfg_rst_n = 1'b1;
          core_rst_n = 1'b1;
        end
        if (e % 2 == 0) begin
          if (aw_fire)
            axil_awvalid = 1'b0;
          if (w_fire)
            axil_wvalid = 1'b0;
          if (e == take) begin
            axil_awaddr = ADDR_CONTROL;
            axil_wdata = 32'h1;
            axil_wstrb = 4'hF;
            axil_awvalid = 1'b1;
            axil_wvalid = 1'b1;
          end
          axil_bready = 1'b1;
          if (pins != PINS_CORE && e >= f3) begin
            axil_awvalid = 1'b0;
            axil_wvalid = 1'b0;
            axil_bready = 1'b0;
          end
          if (axil_bvalid === 1'b1 && (pins == PINS_CORE || e <= f3))
            response_seen = 1'b1;
          aw_fire = axil_awvalid && axil_awready === 1'b1;
          w_fire = axil_wvalid && axil_wready === 1'b1;
        end
        if (e >= finish)
          break;
        @(negedge core_clk);
      end
      if (pins != PINS_CFG) begin
        wait_before(header_edge);
        send_header(token, 4'd0, 1'b0);
        if (header_edge == core_r3_here && last_beat_edge != core_r3_here)
          fail($sformatf("header after the core reset taken at edge %0d, first allowed edge %0d", last_beat_edge,
                         core_r3_here));
      end
    join
    @(negedge core_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_release();
    idle_cycles(30);

    reg_read(ADDR_STATUS, data);
    if (pins == PINS_CFG) begin
      if (response_seen && !(data[1:0] == 2'd2 || data[1:0] == 2'd3))
        fail($sformatf("FLUSH answered at edge %0d left bank A in state %0d (configuration reset from edge %0d)",
                       effect, data[1:0], fall));
      if (!response_seen && data[1:0] !== 2'd1)
        fail($sformatf("FLUSH taken at edge %0d, due to act at edge %0d, got no response because the configuration reset pin fell before edge %0d (domain in reset from edge %0d), yet bank A moved to state %0d",
                       take, effect, fall, f3, data[1:0]));
    end
    else if (data !== {10'd0, token, 8'd0, 8'h01}) begin
      fail($sformatf("STATUS reads %h after a header of token %0d following a FLUSH at edge %0d cut by a reset from edge %0d",
                     data, token, effect, fall));
    end
  endtask

  // An event (HEADER) against a reset. A bad header is taken at a planned
  // edge, HEADER reaches EVENTS a measured number of cycles later, and the
  // reset pin falls the given number of cycles from that cfg_clk edge.
  task automatic event_point(input int parity, input int offset, input int pins);
    longint take;
    longint event_edge;
    longint fall;
    longint f3;
    longint r1;
    longint core_f3_here;
    int     expected;
    logic [31:0] data;

    reg_write(ADDR_EVENTS, 32'h3F);
    idle_cycles(4);
    take = edges + 24;
    if (take % 2 != parity)
      take++;
    event_edge = take + header_latency[parity];
    fall = (pins == PINS_CFG) ? event_edge + offset : take + 1 + offset;
    fork
      begin
        wait_before(take);
        send_header(6'h3E, 4'd0, 1'b1);
      end
      begin
        if (pins == PINS_CFG)
          cfg_reset_at(fall);
        else if (pins == PINS_BOTH)
          both_resets_at(fall);
        else
          core_reset_at(fall);
      end
    join
    idle_cycles(16);
    reg_read(ADDR_EVENTS, data);

    // 1 recorded, 0 lost, -1 either
    f3 = cfg_edge_from(fall) + 4;
    r1 = cfg_edge_from(fall + 8);
    core_f3_here = fall + 2;
    if (pins == PINS_CFG)
      expected = (event_edge <= r1) ? 0 : (event_edge == r1 + 2) ? -1 : 1;
    else if (pins == PINS_BOTH)
      expected = 0;
    else
      expected = (event_edge < core_f3_here) ? 1 : (event_edge >= core_f3_here + 2) ? 0 : -1;
    if (last_beat_edge != take)
      fail($sformatf("bad header taken at edge %0d, offered for edge %0d", last_beat_edge, take));
    if (expected >= 0 && data[1] !== expected[0])
      fail($sformatf("HEADER due at edge %0d %0s, reset pin fell before edge %0d (%0s)", event_edge,
                     data[1] ? "recorded" : "lost", fall,
                     pins == PINS_CFG ? "configuration reset" : pins == PINS_BOTH ? "both resets" : "core reset"));
    if (expected < 0)
      note($sformatf("HEADER due at edge %0d with the reset from edge %0d: %0s (either is allowed)", event_edge,
                     fall, data[1] ? "recorded" : "lost"));
    if (data[5:2] !== 4'd0 || data[0] !== 1'b0)
      fail($sformatf("EVENTS reads %h after a bad header", data));
  endtask

  // Tests

  task automatic test_case_only(input string name, input longint limit);
    max_edges = limit;
    run_case(name);
  endtask

  task automatic test_workload();
    longint sum;
    longint longest;
    longint gap;
    int     count;
    int     tone_cycles;
    longint report_cycles;

    max_edges = 120000;
    record_tones = 1'b1;
    run_case("workload");

    sum = 0;
    count = 0;
    longest = 0;
    for (int t = 2 * num_engines; t < TONES; t++) begin
      if (tone_done[t] == 0 || tone_done[t - num_engines] == 0)
        continue;
      gap = tone_done[t] - tone_done[t - num_engines];
      sum += gap;
      count++;
      if (gap > longest)
        longest = gap;
    end
    if (count == 0 || tone_done[TONES - 1] == 0 || first_sounding_fb_end == 0) begin
      fail("workload: tone times not recorded");
      return;
    end
    tone_cycles = int'((sum + count / 2) / count);
    report_cycles = tone_done[TONES - 1] - first_sounding_fb_end;
    note($sformatf("tones of one engine complete every %0d cycles on average, %0d at most, over tones %0d to 249",
                   tone_cycles, longest, 2 * num_engines));
    note($sformatf("sounding 1: %0d cycles from its last feedback beat to its last steering beat",
                   report_cycles));
    $display("FIGURE tone_cycles %0d", tone_cycles);
    $display("FIGURE report_cycles %0d", report_cycles);
    if (tone_cycles > 256)
      fail($sformatf("tone_cycles %0d exceeds the 256 of the specification", tone_cycles));
  endtask

  // Case snr_extremes, then two generated soundings whose offsets R - s cover the table. Each
  // user's average is set a number of quarter dB below the strongest, so that its tones land in a
  // window of 61 offsets, and four users a quarter dB apart fill the window. A third report is sent
  // while both banks hold unread soundings, and the acceptance rate is not judged for it.
  task automatic test_snr_extremes();
    int          gaps [SWEEP_SOUNDINGS][8];
    logic [31:0] expected_users;
    longint      start;

    max_edges = 160000;
    run_case("snr_extremes");

    note("snr sweep: two eight-user soundings over the offsets of the table");
    gaps = '{'{0, 152, 153, 154, 155, 216, 217, 218}, '{0, 219, 252, 253, 254, 255, 1, 2}};
    clean_core();
    reg_write(ADDR_USER_MASK, 32'hFF);
    exponent_check = 1'b1;
    exponent_tones = 0;
    for (int s = 0; s < SWEEP_SOUNDINGS; s++) begin
      for (int u = 0; u < 8; u++) begin
        sweep_average[s][u] = 255 - gaps[s][u];
        send_report(6'h10 + 6'(s), 4'(u), REPORT_BEATS, 8'(sweep_average[s][u] - 128));
      end
      sweep_delta[s] = report_delta;
      sweep_weak[s] = '0;
    end

    // The third report waits until the first bank has been read
    bank_wait = 1'b1;
    fork
      send_report(6'h12, 4'd0, REPORT_BEATS);
    join_none
    idle_cycles(600);
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_000B, "STATUS while a header waits for a bank");

    start = edges;
    for (int s = 0; s < SWEEP_SOUNDINGS; s++) begin
      while (sent_total <= s && edges - start < 80000)
        @(negedge core_clk);
      if (sent_total <= s) begin
        fail($sformatf("snr sweep: sounding %0d not sent after %0d cycles", s, edges - start));
        finish_run();
      end
      reg_check(ADDR_SOUNDING, 32'hFFFF_FFFF, {8'(s + 1), 7'd0, 9'd283, 2'd0, 6'h10 + 6'(s)},
                "SOUNDING after a sounding of the snr sweep");
      expected_users = {8'd0, sweep_weak[s], 8'd0, 8'hFF};
      reg_check(ADDR_SOUNDING_USERS, 32'h00FF_FFFF, expected_users, "SOUNDING_USERS after a sounding of the snr sweep");
    end
    while (report_running)
      @(negedge core_clk);
    bank_wait = 1'b0;
    if (report_end_edge <= late_tone_edge)
      fail($sformatf("snr sweep: third report taken whole by edge %0d, before tone 240 of the first sounding left at edge %0d",
                     report_end_edge, late_tone_edge));
    idle_cycles(200);
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0012_0101, "STATUS with the third sounding loading");
    exponent_check = 1'b0;
    if (exponent_tones != SWEEP_SOUNDINGS * TONES)
      fail($sformatf("snr sweep: %0d tones checked, %0d expected", exponent_tones, SWEEP_SOUNDINGS * TONES));
    note($sformatf("snr sweep: exponents of %0d tones checked, weak users %h and %h", exponent_tones, sweep_weak[0],
                   sweep_weak[1]));
    clean_core();
  endtask

  // Case malformed, then length errors and a FLUSH that the case cannot time
  task automatic test_malformed();
    logic [31:0] data;
    int          first_header;

    max_edges = 170000;
    run_case("malformed");

    // Length errors in a header and in the delta section
    note("malformed: length errors in a header and in the delta section");
    clean_core();
    reg_write(ADDR_EVENTS, 32'h3F);
    reg_write(ADDR_USER_MASK, 32'h07);
    send_report(6'h25, 4'd0, REPORT_BEATS);
    idle_cycles(300);
    for (int variant = 0; variant < 2; variant++) begin
      send_beat(header_word(6'h25, 4'd1, 8'h20, 1'b0), variant == 0 ? 16'h7FFF : 16'hFFFF, 1'b1, variant == 1);
      idle_cycles(40);
      reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, {26'd0, EVENT_LENGTH},
                variant == 0 ? "EVENTS after a header with a short tkeep" : "EVENTS after a header with tlast");
      reg_write(ADDR_EVENTS, 32'h3F);
    end
    send_report(6'h25, 4'd1, 223);
    send_report(6'h25, 4'd2, REPORT_BEATS);
    idle_cycles(300);
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, {26'd0, EVENT_LENGTH}, "EVENTS after a report cut in its delta section");
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0025_0501, "STATUS after a report cut in its delta section");
    reg_write(ADDR_EVENTS, 32'h3F);
    send_report(6'h25, 4'd2, 224);
    send_beat({4{random_word()}}, 16'hFFFF, 1'b0, 1'b1);
    idle_cycles(300);
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, {26'd0, EVENT_LENGTH}, "EVENTS after tlast on delta beat 224");
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0025_0101, "STATUS after a repeated user ended by a length error");
    reg_write(ADDR_EVENTS, 32'h3F);

    // FLUSH written in the delta section of a report that a header of the same token then cuts. The
    // bank closes before that header is parsed, so the header is stale.
    note("malformed: FLUSH in the delta section of a report");
    first_header = headers_sent;
    fork
      send_report(6'h25, 4'd1, 223);
      begin
        while (headers_sent == first_header || fb_position < 221)
          @(negedge core_clk);
        reg_write(ADDR_CONTROL, 32'h1);
      end
    join
    send_header(6'h25, 4'd1, 1'b0);
    idle_cycles(100);
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, {26'd0, EVENT_LENGTH | EVENT_STALE},
              "EVENTS after a FLUSH in a report cut by a header of its token");
    reg_read(ADDR_STATUS, data);
    if ((data & 32'hFFFF_FFFE) !== 32'h0000_0012)
      fail($sformatf("STATUS reads %h after a FLUSH in a report, bank A closed and bank B loading next expected", data));
    reg_write(ADDR_EVENTS, 32'h3F);
    reg_write(ADDR_USER_MASK, 32'hFF);
    clean_core();
  endtask

  task automatic test_backpressure();
    max_edges = 90000;
    feedback_gaps = 1'b1;
    axil_random_delays = 1'b1;
    st_mode = ST_RANDOM;
    run_case("single");
  endtask

  task automatic test_axil();
    logic [31:0] data;
    logic [31:0] value_before;
    logic [1:0]  response;
    longint      fall;
    longint      take;
    longint      effect;
    longint      event_edge;
    logic [7:0]  registers [3];
    logic [31:0] values [3];

    max_edges = 60000;

    // A beat in the first cycle after a core reset: a bad header, which raises HEADER
    fall = edges + 2;
    core_reset_at(fall);
    wait_before(fall + 6);
    send_header(6'h01, 4'd0, 1'b1);
    if (last_beat_edge != fall + 6)
      fail($sformatf("first beat after the core reset taken at edge %0d, allowed at %0d", last_beat_edge, fall + 6));
    idle_cycles(40);
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, {26'd0, EVENT_HEADER}, "EVENTS after a bad header");
    reg_write(ADDR_EVENTS, 32'h3F);

    // Reset values
    note("axil: reset values, unlisted and read-only addresses");
    // ID version 2 since release 1.3
    reg_check(ADDR_ID, 32'hFFFF_FF00, 32'h4246_0200, "ID");
    reg_check(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL at reset");
    reg_check(ADDR_USER_MASK, 32'hFFFF_FFFF, 32'hFF, "USER_MASK at reset");
    reg_check(ADDR_NORM_FLOOR, 32'hFFFF_FFFF, 32'h028F, "NORM_FLOOR at reset");
    reg_check(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE at reset");
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after clearing");
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS at reset");
    reg_check(ADDR_SOUNDING, 32'hFFFF_FFFF, 32'h0, "SOUNDING at reset");
    reg_check(ADDR_SOUNDING_USERS, 32'hFFFF_FFFF, 32'h0, "SOUNDING_USERS at reset");

    // Unlisted addresses, and the two low address bits. Since release 1.3 the
    // loop starts on DROPPED at 0x24, and 0x25 and 0x27 reach DROPPED too, so
    // 0x29 and 0x2B keep an unlisted address with low bits set.
    for (int address = 8'h24; address <= 8'hFC; address += 4)
      reg_read(8'(address), data);
    reg_read(8'h25, data);
    reg_read(8'h29, data);
    reg_read(8'hFF, data);
    reg_check(8'h03, 32'hFFFF_FF00, 32'h4246_0200, "ID at address 03");
    reg_check(8'h0B, 32'hFFFF_FFFF, 32'hFF, "USER_MASK at address 0B");
    reg_check(8'h0E, 32'hFFFF_FFFF, 32'h028F, "NORM_FLOOR at address 0E");
    for (int address = 8'h24; address <= 8'hFC; address += 4)
      reg_write(8'(address), 32'hFFFF_FFFF);
    reg_write(8'h27, 32'hFFFF_FFFF);
    reg_write(8'h2B, 32'hFFFF_FFFF);
    reg_check(ADDR_USER_MASK, 32'hFFFF_FFFF, 32'hFF, "USER_MASK after unlisted writes");
    reg_check(ADDR_NORM_FLOOR, 32'hFFFF_FFFF, 32'h028F, "NORM_FLOOR after unlisted writes");
    reg_check(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after unlisted writes");
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after unlisted writes");

    // Read-only registers and CONTROL
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_SOUNDING, 32'hFFFF_FFFF);
    reg_write(ADDR_SOUNDING_USERS, 32'hFFFF_FFFF);
    reg_check(ADDR_ID, 32'hFFFF_FF00, 32'h4246_0200, "ID after a write");
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    reg_check(ADDR_SOUNDING, 32'hFFFF_FFFF, 32'h0, "SOUNDING after a write");
    reg_check(ADDR_SOUNDING_USERS, 32'hFFFF_FFFF, 32'h0, "SOUNDING_USERS after a write");
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_CONTROL, 32'h1);
    idle_cycles(20);
    reg_check(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after FLUSH");
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after FLUSH with both banks empty");

    // Widths and byte strobes
    note("axil: widths and strobes");
    reg_write(ADDR_USER_MASK, 32'hFFFF_FFFF);
    reg_write(ADDR_NORM_FLOOR, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(ADDR_USER_MASK, 32'hFFFF_FFFF, 32'hFF, "USER_MASK width");
    reg_check(ADDR_NORM_FLOOR, 32'hFFFF_FFFF, 32'hFFFF, "NORM_FLOOR width");
    reg_check(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE width");
    if (irq !== 1'b0)
      fail("irq high with EVENTS clear");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_NORM_FLOOR, 32'h0000_AAAA, 4'b0001);
    reg_check(ADDR_NORM_FLOOR, 32'hFFFF_FFFF, 32'hFFAA, "NORM_FLOOR low byte");
    reg_write(ADDR_NORM_FLOOR, 32'h0000_BB00, 4'b0010);
    reg_check(ADDR_NORM_FLOOR, 32'hFFFF_FFFF, 32'hBBAA, "NORM_FLOOR high byte");
    reg_write(ADDR_NORM_FLOOR, 32'h0, 4'b0000);
    reg_write(ADDR_NORM_FLOOR, 32'h0, 4'b1100);
    reg_check(ADDR_NORM_FLOOR, 32'hFFFF_FFFF, 32'hBBAA, "NORM_FLOOR after writes without its bytes");
    reg_write(ADDR_USER_MASK, 32'h0, 4'b1110);
    reg_check(ADDR_USER_MASK, 32'hFFFF_FFFF, 32'hFF, "USER_MASK after a write without its byte");
    reg_write(ADDR_USER_MASK, 32'h3C, 4'b0001);
    reg_check(ADDR_USER_MASK, 32'hFFFF_FFFF, 32'h3C, "USER_MASK low byte");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FF15, 4'b0001);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
    reg_check(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h15, "IRQ_ENABLE strobes");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // Address and data in either order, responses taken late
    note("axil: request orders and response delays");
    axil_acquire();
    for (int aw_delay = 0; aw_delay < 4; aw_delay++) begin
      for (int w_delay = 0; w_delay < 4; w_delay++) begin
        axil_write(ADDR_NORM_FLOOR, {16'd0, 4'(aw_delay), 4'(w_delay), 8'(random_word())}, 4'hF,
                   aw_delay, w_delay, (aw_delay + w_delay) % 3, response);
        axil_read(ADDR_NORM_FLOOR, w_delay % 2, (aw_delay + w_delay) % 4, data, response);
      end
    end

    // A write and a read of one register at the same edge return the old value
    note("axil: write and read of one register at the same edge");
    registers[0] = ADDR_USER_MASK;
    registers[1] = ADDR_NORM_FLOOR;
    registers[2] = ADDR_IRQ_ENABLE;
    values[0] = 32'h5A;
    values[1] = 32'h1357;
    values[2] = 32'h2A;
    for (int r = 0; r < 3; r++) begin
      for (int order = 0; order < 3; order++) begin
        axil_read(registers[r], 0, 0, value_before, response);
        fork
          axil_write(registers[r], values[r] ^ 32'(order), 4'hF, order == 2 ? 1 : 0, order == 1 ? 1 : 0, 0,
                     response);
          begin
            logic [31:0] seen;
            logic [1:0]  seen_response;
            axil_read(registers[r], order == 0 ? 0 : 1, 0, seen, seen_response);
            if (seen !== value_before)
              fail($sformatf("read of %h at the edge of a write returned %h, value before was %h", registers[r],
                             seen, value_before));
          end
        join
        axil_read(registers[r], 0, 0, data, response);
        if (data !== (values[r] ^ 32'(order)))
          fail($sformatf("address %h reads %h after the meeting write of %h", registers[r], data,
                         values[r] ^ 32'(order)));
      end
    end
    axil_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF, 0, 0, 0, response);

    // Back-to-back writes against back-to-back reads of the same register
    note("axil: back-to-back accesses");
    fork
      for (int i = 0; i < 12; i++)
        axil_write(ADDR_NORM_FLOOR, 32'h100 * i + 32'h11, 4'hF, 0, 0, 0, response);
      begin
        logic [31:0] seen;
        logic [1:0]  seen_response;
        for (int i = 0; i < 12; i++)
          axil_read(ADDR_NORM_FLOOR, 0, 0, seen, seen_response);
      end
    join
    axil_write(ADDR_NORM_FLOOR, {16'd0, NORM_FLOOR_RESET}, 4'hF, 0, 0, 0, response);
    axil_write(ADDR_USER_MASK, 32'hFF, 4'hF, 0, 0, 0, response);
    axil_release();

    // Interrupt timing and W1C
    note("axil: interrupt and W1C");
    measure_header_latency();
    send_header(6'h3E, 4'd0, 1'b1);
    idle_cycles(40);
    reg_write(ADDR_IRQ_ENABLE, {26'd0, EVENT_HEADER});
    effect = last_write_effect;
    idle_cycles(8);
    if (irq_seen(effect + 2) !== 1'b0 || irq_seen(effect + 4) !== 1'b1)
      fail($sformatf("irq after enabling a set event: %b at edge %0d, %b at edge %0d, 0 then 1 expected",
                     irq_seen(effect + 2), effect + 2, irq_seen(effect + 4), effect + 4));
    reg_write(ADDR_IRQ_ENABLE, 32'h3D);
    effect = last_write_effect;
    idle_cycles(8);
    if (irq_seen(effect + 2) !== 1'b1 || irq_seen(effect + 4) !== 1'b0)
      fail($sformatf("irq after disabling the set event: %b at edge %0d, %b at edge %0d, 1 then 0 expected",
                     irq_seen(effect + 2), effect + 2, irq_seen(effect + 4), effect + 4));
    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
    reg_write(ADDR_EVENTS, {26'd0, EVENT_DONE});
    reg_write(ADDR_EVENTS, {26'd0, EVENT_HEADER}, 4'b0000);
    reg_write(ADDR_EVENTS, 32'hFFFF_FFFF, 4'b1110);
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, {26'd0, EVENT_HEADER}, "EVENTS after writes that do not clear HEADER");
    if (irq !== 1'b1)
      fail("irq low with HEADER set and enabled");
    reg_write(ADDR_EVENTS, {26'd0, EVENT_HEADER}, 4'b0001);
    effect = last_write_effect;
    idle_cycles(8);
    if (irq_seen(effect + 2) !== 1'b1 || irq_seen(effect + 4) !== 1'b0)
      fail($sformatf("irq after clearing HEADER: %b at edge %0d, %b at edge %0d, 1 then 0 expected",
                     irq_seen(effect + 2), effect + 2, irq_seen(effect + 4), effect + 4));
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after clearing HEADER");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // A clear that meets the event: before, at and after the edge that sets HEADER
    note("axil: W1C of EVENTS meeting the event");
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        reg_write(ADDR_EVENTS, 32'h3F);
        idle_cycles(10);
        take = edges + 24;
        if (take % 2 != parity)
          take++;
        event_edge = take + header_latency[parity];
        axil_acquire();
        fork
          begin
            wait_before(take);
            send_header(6'h3E, 4'd0, 1'b1);
          end
          write_at(event_edge + 2 * offset - 2, ADDR_EVENTS, {26'd0, EVENT_HEADER}, 4'b0001);
        join
        axil_release();
        if (last_write_effect != event_edge + 2 * offset)
          fail($sformatf("clear of EVENTS took effect at edge %0d, planned %0d", last_write_effect,
                         event_edge + 2 * offset));
        idle_cycles(10);
        reg_read(ADDR_EVENTS, data);
        if (data[1] !== (offset <= 0))
          fail($sformatf("HEADER set at edge %0d and cleared at edge %0d: reads %b, %b expected", event_edge,
                         event_edge + 2 * offset, data[1], offset <= 0));
      end
    end

    // MASK, and a mask written just before a header
    note("axil: MASK and configuration captured at the first header");
    reg_write(ADDR_EVENTS, 32'h3F);
    reg_write(ADDR_USER_MASK, 32'h01);
    send_header(6'h21, 4'd5, 1'b0);
    idle_cycles(40);
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, {26'd0, EVENT_MASK}, "EVENTS after a user outside the mask");
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a user outside the mask");
    reg_write(ADDR_EVENTS, 32'h3F);
    for (int pass = 0; pass < 2; pass++) begin
      clean_core();
      reg_write(ADDR_USER_MASK, pass == 0 ? 32'h08 : 32'h01);
      take = last_write_effect + 6;
      wait_before(take);
      send_header(6'h23, 4'd3, 1'b0);
      if (last_beat_edge != take)
        fail($sformatf("header taken at edge %0d, offered for edge %0d", last_beat_edge, take));
      idle_cycles(40);
      if (pass == 0)
        reg_check(ADDR_STATUS, 32'h003F_0003, 32'h0023_0001, "STATUS after a header 4 cycles after USER_MASK took user 3 in");
      else
        reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, {26'd0, EVENT_MASK}, "EVENTS after a header 4 cycles after USER_MASK left user 3 out");
      reg_write(ADDR_EVENTS, 32'h3F);
    end

    // FRAMING, LENGTH and STALE around a loaded user
    note("axil: FRAMING, LENGTH and STALE");
    clean_core();
    reg_write(ADDR_USER_MASK, 32'hFF);
    send_report(6'h22, 4'd0, REPORT_BEATS);
    idle_cycles(1000);
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0022_0101, "STATUS after one complete report");
    send_beat({4{random_word()}}, 16'hFFFF, 1'b0, 1'b0);
    idle_cycles(40);
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, {26'd0, EVENT_FRAMING}, "EVENTS after a beat without tuser");
    reg_write(ADDR_EVENTS, 32'h3F);
    send_report(6'h22, 4'd1, 11);
    send_header(6'h22, 4'd2, 1'b1);
    idle_cycles(100);
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, {26'd0, EVENT_LENGTH | EVENT_HEADER}, "EVENTS after a cut report");
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0022_0101, "STATUS after a cut report");
    reg_write(ADDR_EVENTS, 32'h3F);
    reg_write(ADDR_CONTROL, 32'h1);
    idle_cycles(40);
    reg_read(ADDR_STATUS, data);
    if (!(data[1:0] == 2'd2 || data[1:0] == 2'd3))
      fail($sformatf("STATUS reads %h after FLUSH of an open bank", data));
    send_header(6'h22, 4'd2, 1'b0);
    idle_cycles(40);
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, {26'd0, EVENT_STALE}, "EVENTS after a header of the closed token");

    // irq follows the enabled events only
    reg_write(ADDR_IRQ_ENABLE, 32'h2F);
    idle_cycles(8);
    if (irq !== 1'b0)
      fail("irq high while only a disabled event is set");
    reg_write(ADDR_IRQ_ENABLE, {26'd0, EVENT_STALE});
    effect = last_write_effect;
    idle_cycles(8);
    if (irq_seen(effect + 2) !== 1'b0 || irq_seen(effect + 4) !== 1'b1)
      fail("irq did not follow the enable of STALE");
    reg_write(ADDR_EVENTS, 32'h3F);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    clean_core();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] sounding;
    logic [31:0] events;
    longint      fall;

    max_edges = 150000;

    // A one-user sounding leaves, then a report starts while a tone is held
    note("core reset: a one-user sounding leaves while the next report loads");
    reg_write(ADDR_USER_MASK, 32'h01);
    send_report(6'd50, 4'd0, REPORT_BEATS);
    while (st_beats_total == 0)
      @(negedge core_clk);
    while (!(st_next_tone == 1 && st_next_beat == 7))
      @(negedge core_clk);
    st_mode = ST_MANUAL;
    st_tready = 1'b0;
    fork
      send_report(6'd51, 4'd0, REPORT_BEATS);
    join_none
    idle_cycles(2);
    while (fb_position < 100)
      @(negedge core_clk);
    note($sformatf("core reset in tone 1 with st_tready low, report at beat %0d", fb_position));
    if (fb_position < 1 || fb_position > 219)
      fail("bench: the core reset is not inside a report's angle section");
    fall = edges + 1;
    core_reset_at(fall);
    idle_cycles(4);
    if (core_first_fb != fall + 6)
      fail($sformatf("first feedback beat after the core reset taken at edge %0d, allowed at edge %0d",
                     core_first_fb, fall + 6));
    st_mode = ST_READY;
    while (report_running)
      @(negedge core_clk);
    idle_cycles(200);
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the core reset and the rest of the cut report");
    reg_check(ADDR_SOUNDING, 32'hFFFF_FFFF, 32'h0, "SOUNDING after the core reset");
    reg_check(ADDR_SOUNDING_USERS, 32'hFFFF_FFFF, 32'h0, "SOUNDING_USERS after the core reset");
    reg_check(ADDR_USER_MASK, 32'hFFFF_FFFF, 32'h01, "USER_MASK kept through the core reset");

    // The reference sounding after the reset
    fork
      run_case("single");
      done_timing(1, 1);
    join

    // Configuration and events kept, status cleared
    note("core reset: configuration kept, status cleared");
    reg_write(ADDR_NORM_FLOOR, 32'h1234);
    reg_write(ADDR_IRQ_ENABLE, 32'h21);
    send_header(6'h3E, 4'd0, 1'b1);
    idle_cycles(40);
    reg_read(ADDR_SOUNDING, sounding);
    reg_read(ADDR_EVENTS, events);
    if (sounding[5:0] !== 6'd9)
      fail($sformatf("SOUNDING reads %h after the single case", sounding));
    clean_core();
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a core reset");
    reg_check(ADDR_SOUNDING, 32'hFFFF_FFFF, 32'h0, "SOUNDING after a core reset");
    reg_check(ADDR_SOUNDING_USERS, 32'hFFFF_FFFF, 32'h0, "SOUNDING_USERS after a core reset");
    reg_check(ADDR_NORM_FLOOR, 32'hFFFF_FFFF, 32'h1234, "NORM_FLOOR through a core reset");
    reg_check(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h21, "IRQ_ENABLE through a core reset");
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, events, "EVENTS through a core reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_NORM_FLOOR, {16'd0, NORM_FLOOR_RESET});

    // A report sent in the first cycle after a core reset is loaded
    note("core reset: a report sent in the first cycle after the reset");
    fall = edges + 2;
    core_reset_at(fall);
    wait_before(fall + 6);
    send_report(6'h24, 4'd2, REPORT_BEATS);
    if (core_first_fb != fall + 6)
      fail($sformatf("first beat after the core reset taken at edge %0d, allowed at edge %0d", core_first_fb, fall + 6));
    idle_cycles(1000);
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0024_0401, "STATUS after a report sent right after a core reset");

    // Transfers between the clocks cut by a core reset
    note("core reset: swept over a HEADER event");
    measure_header_latency();
    for (int parity = 0; parity < 2; parity++)
      for (int offset = -2; offset <= header_latency[parity] + 3; offset++)
        event_point(parity, offset, PINS_CORE);
    note("core reset: swept over a FLUSH");
    for (int offset = -4; offset <= 4; offset++)
      flush_point(offset, PINS_CORE, offset + 4);
    clean_core();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [31:0] sounding;
    longint      fall;
    longint      opening;

    max_edges = 120000;

    // Every phase of an access cut by a configuration reset while a sounding loads
    fork
      run_case("single");
      begin
        while (beats_sent < 300)
          @(negedge core_clk);
        axil_acquire();
        note("configuration reset: swept over the phases of an access while the sounding loads");
        sweep_axil_phases();
        axil_release();
      end
      done_timing(0, 0);
    join

    // Core state kept, registers back at their reset values
    note("configuration reset: core state kept, registers reset");
    reg_read(ADDR_SOUNDING, sounding);
    reg_write(ADDR_NORM_FLOOR, 32'h1111);
    reg_write(ADDR_USER_MASK, 32'h77);
    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
    send_header(6'h3E, 4'd0, 1'b1);
    idle_cycles(40);
    fall = edges + 2;
    cfg_reset_at(fall);
    axil_acquire();
    read_at(cfg_edge_from(fall + 8) + 4, ADDR_SOUNDING, data);
    axil_release();
    if (data !== sounding)
      fail($sformatf("SOUNDING reads %h after a configuration reset, %h before", data, sounding));
    reg_check(ADDR_NORM_FLOOR, 32'hFFFF_FFFF, 32'h028F, "NORM_FLOOR after a configuration reset");
    reg_check(ADDR_USER_MASK, 32'hFFFF_FFFF, 32'hFF, "USER_MASK after a configuration reset");
    reg_check(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a configuration reset");
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after a configuration reset");

    // A bank that opens during the reset captures the reset mask
    note("configuration reset: a bank opened during the reset");
    clean_core();
    reg_write(ADDR_USER_MASK, 32'h03);
    fall = cfg_edge_from(edges + 6);
    opening = fall + 7;
    fork
      cfg_reset_at(fall);
      begin
        wait_before(opening);
        send_header(6'h2A, 4'd5, 1'b0);
      end
    join
    idle_cycles(40);
    reg_check(ADDR_STATUS, 32'h003F_0003, 32'h002A_0001, "STATUS after a header of user 5 during the reset");
    clean_core();

    // Transfers between the clocks cut by a configuration reset
    note("configuration reset: swept over a HEADER event");
    measure_header_latency();
    for (int parity = 0; parity < 2; parity++)
      for (int offset = -16; offset <= 2; offset++)
        event_point(parity, offset, PINS_CFG);
    note("configuration reset: swept over a FLUSH");
    for (int offset = -8; offset <= 3; offset++)
      flush_point(offset, PINS_CFG, offset + 8);
    clean_core();
  endtask

  task automatic test_both_resets();
    longint fall;

    max_edges = 130000;

    // Both resets together with a sounding leaving, a report loading and a write waiting
    note("both resets: a one-user sounding leaves while the next report loads");
    reg_write(ADDR_USER_MASK, 32'h01);
    send_report(6'd52, 4'd0, REPORT_BEATS);
    while (!(st_next_tone == 1 && st_next_beat == 4))
      @(negedge core_clk);
    st_mode = ST_MANUAL;
    st_tready = 1'b0;
    fork
      send_report(6'd53, 4'd0, REPORT_BEATS);
    join_none
    idle_cycles(2);
    while (fb_position < 100)
      @(negedge core_clk);
    note($sformatf("both resets in tone 1 with st_tready low, report at beat %0d, a write response waiting",
                   fb_position));
    axil_acquire();
    cfg_sync();
    fall = edges + 5 + 6;
    axil_phase_point(0, 6, PINS_BOTH);
    axil_release();
    if (core_first_fb != fall + 10)
      fail($sformatf("first feedback beat after the resets taken at edge %0d, allowed at edge %0d",
                     core_first_fb, fall + 10));
    st_mode = ST_READY;
    while (report_running)
      @(negedge core_clk);
    idle_cycles(200);
    reg_check(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after both resets");
    reg_check(ADDR_SOUNDING, 32'hFFFF_FFFF, 32'h0, "SOUNDING after both resets");
    reg_check(ADDR_USER_MASK, 32'hFFFF_FFFF, 32'hFF, "USER_MASK after both resets");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // The reference sounding after the resets
    fork
      run_case("single");
      done_timing(0, 2);
    join

    // Transfers between the clocks cut by both resets
    note("both resets: swept over a HEADER event and a FLUSH");
    measure_header_latency();
    for (int offset = 0; offset <= 6; offset += 3)
      event_point(offset % 2, offset, PINS_BOTH);
    for (int offset = -4; offset <= 2; offset += 3)
      flush_point(offset, PINS_BOTH, offset + 4);
    clean_core();
  endtask

  // Drop count (DROPPED). Each kind of drop is set up by the beats of
  // drop_prefix and raised by the single beat of drop_beat. USER_MASK is 0x0F
  // while they run, and the load bank has token 0x27 or is empty. Stale
  // headers need token 0x29 closed first.
  localparam int DROP_HEADER    = 0;
  localparam int DROP_MASK      = 1;
  localparam int DROP_CUT       = 2;
  localparam int DROP_CUT_TLAST = 3;
  localparam int DROP_STALE     = 4;
  localparam int DROP_KINDS     = 5;

  function automatic string drop_name(input int kind);
    case (kind)
      DROP_HEADER: return "a bad header";
      DROP_MASK:   return "a header outside the mask";
      DROP_CUT:    return "a bad header in the middle of a report";
      DROP_STALE:  return "a stale header";
      default:     return "a header with tlast in the middle of a report";
    endcase
  endfunction

  function automatic int drop_increment(input int kind);
    return (kind == DROP_CUT) ? 2 : 1;
  endfunction

  function automatic logic [5:0] drop_event(input int kind);
    case (kind)
      DROP_HEADER: return EVENT_HEADER;
      DROP_MASK:   return EVENT_MASK;
      DROP_CUT:    return EVENT_HEADER;
      DROP_STALE:  return EVENT_STALE;
      default:     return EVENT_LENGTH;
    endcase
  endfunction

  task automatic drop_prefix(input int kind);
    if (kind == DROP_CUT || kind == DROP_CUT_TLAST)
      send_report(6'h27, 4'd0, 2);
  endtask

  task automatic drop_beat(input int kind);
    case (kind)
      DROP_HEADER: send_header(6'h3E, 4'd0, 1'b1);
      DROP_MASK:   send_header(6'h27, 4'd5, 1'b0);
      DROP_CUT:    send_header(6'h27, 4'd2, 1'b1);
      DROP_STALE:  send_header(6'h29, 4'd1, 1'b0);
      default:     send_beat(header_word(6'h27, 4'd1, 8'h20, 1'b0), 16'hFFFF, 1'b1, 1'b1);
    endcase
  endtask

  task automatic dropped_read(output logic [7:0] count);
    logic [31:0] data;
    reg_read(ADDR_DROPPED, data);
    count = data[7:0];
  endtask

  task automatic dropped_check(input logic [7:0] expected, input string what);
    idle_cycles(8);
    reg_check(ADDR_DROPPED, 32'hFFFF_FFFF, {24'd0, expected}, what);
  endtask

  // Edge at which the count takes a drop, counted from the edge that takes
  // the beat. The event pulse of two core cycles is sampled by one cfg_clk
  // edge, so the rise of irq from beats of both parities fixes the edge that
  // sets the core event register, and the count follows one edge later.
  task automatic measure_drop_update(input int kind, output int update);
    int     latency [2];
    longint take;
    longint rise;

    for (int parity = 0; parity < 2; parity++) begin
      reg_write(ADDR_EVENTS, 32'h3F);
      reg_write(ADDR_IRQ_ENABLE, {26'd0, drop_event(kind)});
      drop_prefix(kind);
      idle_cycles(4);
      take = edges + 4;
      if (take % 2 != parity)
        take++;
      wait_before(take);
      drop_beat(kind);
      if (last_beat_edge != take)
        fail($sformatf("%0s taken at edge %0d, offered for edge %0d", drop_name(kind), last_beat_edge, take));
      rise = 0;
      for (int i = 0; i < 300 && rise == 0; i++) begin
        if (irq === 1'b1)
          rise = edges;
        else
          @(negedge core_clk);
      end
      latency[parity] = (rise == 0) ? 100 : int'(rise - 2 - take);
      if (rise == 0)
        fail($sformatf("%0s never raised irq", drop_name(kind)));
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_EVENTS, 32'h3F);
    if (latency[0] - latency[1] != 1 && latency[1] - latency[0] != 1)
      fail($sformatf("%0s reaches EVENTS %0d and %0d cycles after beats of parity 0 and 1, which no event pulse of two core_clk cycles gives",
                     drop_name(kind), latency[0], latency[1]));
    update = (latency[0] < latency[1]) ? latency[0] : latency[1];
    note($sformatf("%0s: EVENTS %0d and %0d cycles after the beat, the count due %0d edges after it",
                   drop_name(kind), latency[0], latency[1], update));
  endtask

  // A read whose data the edge capture samples, against a drop whose count
  // changes update edges after the beat is taken at an edge of the given parity
  task automatic drop_read_point(input int kind, input int update, input int parity, input int offset);
    logic [7:0]  previous;
    logic [7:0]  expected;
    logic [31:0] data;
    longint      take;
    longint      capture;

    dropped_read(previous);
    drop_prefix(kind);
    idle_cycles(4);
    take = edges + 24;
    if (take % 2 != parity)
      take++;
    capture = take + update + offset;
    axil_acquire();
    fork
      begin
        wait_before(take);
        drop_beat(kind);
      end
      read_at(capture - 2, ADDR_DROPPED, data);
    join
    axil_release();
    if (last_beat_edge != take)
      fail($sformatf("%0s taken at edge %0d, offered for edge %0d", drop_name(kind), last_beat_edge, take));
    expected = (capture > take + update) ? previous + 8'(drop_increment(kind)) : previous;
    if (data !== {24'd0, expected})
      fail($sformatf("DROPPED sampled at edge %0d reads %h, %h expected, for %0s taken at edge %0d (count due at edge %0d, %h before)",
                     capture, data, expected, drop_name(kind), take, take + update, previous));
    dropped_check(previous + 8'(drop_increment(kind)), {"DROPPED after ", drop_name(kind)});
  endtask

  // EVENTS polled by back-to-back reads from just before a drop, starting
  // lead cfg_clk cycles earlier. The read of DROPPED that follows the first
  // read showing the event includes the drop.
  task automatic events_then_dropped(input int kind, input int parity, input int lead);
    logic [7:0]  previous;
    logic [31:0] data;
    logic [1:0]  response;
    longint      take;
    bit          seen;

    reg_write(ADDR_EVENTS, 32'h3F);
    dropped_read(previous);
    drop_prefix(kind);
    idle_cycles(4);
    take = edges + 12;
    if (take % 2 != parity)
      take++;
    seen = 1'b0;
    axil_acquire();
    fork
      begin
        wait_before(take);
        drop_beat(kind);
      end
      begin
        wait_before(take - 4 - 2 * lead);
        for (int i = 0; i < 20 && !seen; i++) begin
          axil_read(ADDR_EVENTS, 0, 0, data, response);
          seen = (data[5:0] & drop_event(kind)) != 6'd0;
        end
        axil_read(ADDR_DROPPED, 0, 0, data, response);
      end
    join
    axil_release();
    if (!seen)
      fail($sformatf("EVENTS never showed %0s taken at edge %0d", drop_name(kind), take));
    else if (data !== {24'd0, previous + 8'(drop_increment(kind))})
      fail($sformatf("DROPPED reads %h right after EVENTS showed %0s taken at edge %0d, %h expected", data,
                     drop_name(kind), take, previous + 8'(drop_increment(kind))));
    reg_write(ADDR_EVENTS, 32'h3F);
  endtask

  // A bad header taken at an edge of the given parity, and a core reset whose
  // pin falls the given number of cycles after the edge that follows it
  task automatic drop_reset_point(input int parity, input int offset);
    logic [7:0] previous;
    longint     take;
    longint     fall;

    dropped_read(previous);
    send_header(6'h3E, 4'd0, 1'b1);
    send_header(6'h3E, 4'd0, 1'b1);
    dropped_check(previous + 8'd2, "DROPPED after two bad headers");
    take = edges + 24;
    if (take % 2 != parity)
      take++;
    fall = take + 1 + offset;
    fork
      begin
        wait_before(take);
        send_header(6'h3E, 4'd0, 1'b1);
      end
      core_reset_at(fall);
    join
    if (last_beat_edge != take)
      fail($sformatf("bad header taken at edge %0d, offered for edge %0d", last_beat_edge, take));
    idle_cycles(16);
    reg_check(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0,
              $sformatf("DROPPED after a bad header at edge %0d and a core reset from edge %0d", take, fall));
    send_header(6'h3E, 4'd0, 1'b1);
    dropped_check(8'd1, "DROPPED after a bad header that follows a core reset");
  endtask

  // A read of DROPPED sampled at the given offset from the edge before which
  // the core reset pin falls. The count is cleared from the edge after f3,
  // and the edge between is open.
  task automatic reset_read_point(input int parity, input int offset);
    logic [7:0]  previous;
    logic [31:0] data;
    longint      fall;
    longint      capture;

    send_header(6'h3E, 4'd0, 1'b1);
    idle_cycles(8);
    dropped_read(previous);
    fall = edges + 20;
    if (fall % 2 != parity)
      fall++;
    capture = fall + offset;
    axil_acquire();
    fork
      core_reset_at(fall);
      read_at(capture - 2, ADDR_DROPPED, data);
    join
    axil_release();
    if (capture <= fall + 2 && data !== {24'd0, previous})
      fail($sformatf("DROPPED sampled at edge %0d reads %h, %h expected before the core reset from edge %0d takes effect",
                     capture, data, previous, fall));
    if (capture >= fall + 4 && data !== 32'h0)
      fail($sformatf("DROPPED sampled at edge %0d reads %h inside the core reset from edge %0d", capture, data, fall));
    if (capture == fall + 3)
      note($sformatf("DROPPED sampled at edge %0d, the edge after f3 of a core reset from edge %0d, reads %h (%h before; either is allowed)",
                     capture, fall, data, previous));
    idle_cycles(8);
    reg_check(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "DROPPED after a core reset");
  endtask

  // First access after a reset: a read of DROPPED or of ID
  task automatic first_read_after(input int pins, input bit read_id);
    logic [7:0]  previous;
    logic [7:0]  expected;
    logic [31:0] data;
    logic [31:0] events;
    longint      fall;
    longint      take;
    longint      first;

    send_header(6'h3E, 4'd0, 1'b1);
    reg_write(ADDR_EVENTS, 32'h3F);
    idle_cycles(8);
    dropped_read(previous);
    fall = cfg_edge_from(edges + 6);
    axil_acquire();
    if (pins == PINS_CORE) begin
      // a bad header in the first allowed cycle, counted after the read
      first = cfg_edge_from(fall + 6);
      fork
        core_reset_at(fall);
        begin
          wait_before(fall + 6);
          send_header(6'h3E, 4'd0, 1'b1);
          if (last_beat_edge != fall + 6)
            fail($sformatf("bad header after the core reset taken at edge %0d, allowed at edge %0d", last_beat_edge,
                           fall + 6));
        end
        read_at(first, read_id ? ADDR_ID : ADDR_DROPPED, data);
      join
      expected = 8'd0;
    end
    else begin
      // a bad header raised while the domain is in reset. With both resets it
      // is taken just before the core enters reset, the last edge open to it.
      take = (pins == PINS_CFG) ? fall + 3 : fall + 1;
      first = cfg_edge_from(fall + 8) + 4;
      fork
        if (pins == PINS_CFG)
          cfg_reset_at(fall);
        else
          both_resets_at(fall);
        begin
          wait_before(take);
          send_header(6'h3E, 4'd0, 1'b1);
        end
        read_at(first, read_id ? ADDR_ID : ADDR_DROPPED, data);
      join
      expected = (pins == PINS_CFG) ? previous + 8'd1 : 8'd0;
    end
    axil_release();
    if (read_id && data[31:8] !== 24'h424602)
      fail($sformatf("ID reads %h in the first access after a reset from edge %0d", data, fall));
    if (!read_id && data !== {24'd0, expected})
      fail($sformatf("DROPPED reads %h in the first access after a %0s reset from edge %0d, %h expected (%h before)", data,
                     pins == PINS_CORE ? "core" : pins == PINS_CFG ? "configuration" : "double", fall, expected,
                     previous));
    if (pins == PINS_CORE) begin
      dropped_check(8'd1, "DROPPED after a bad header in the first cycle after a core reset");
    end
    else if (pins == PINS_CFG) begin
      dropped_check(previous + 8'd1, "DROPPED kept through a configuration reset, with a drop inside it");
      reg_read(ADDR_EVENTS, events);
      if (take + header_latency[take % 2] <= cfg_edge_from(fall + 8) && events !== 32'h0)
        fail($sformatf("EVENTS reads %h after a HEADER event raised inside the configuration reset", events));
    end
    else begin
      dropped_check(8'd0, "DROPPED after both resets, with a bad header inside them");
    end
  endtask

  task automatic test_dropped();
    logic [7:0]  previous;
    logic [31:0] data;
    logic [1:0]  response;
    int          update [DROP_KINDS];
    logic [7:0]  count;

    max_edges = 240000;
    run_case("dropped");

    // Responses at 0x24 and 0x28
    note("dropped: ID, DROPPED and the first unlisted address");
    reg_check(ADDR_ID, 32'hFFFF_FF00, 32'h4246_0200, "ID of release 1.3");
    dropped_read(previous);
    axil_acquire();
    axil_write(ADDR_DROPPED, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write of DROPPED answered %0d", response));
    axil_read(ADDR_DROPPED, 0, 0, data, response);
    if (response !== RESP_OKAY || data !== {24'd0, previous})
      fail($sformatf("DROPPED reads %h with response %0d after a write, %h before", data, response, previous));
    axil_write(ADDR_FIRST_UNLISTED, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response);
    if (response !== RESP_SLVERR)
      fail($sformatf("write of 0x28 answered %0d", response));
    axil_read(ADDR_FIRST_UNLISTED, 0, 0, data, response);
    if (response !== RESP_SLVERR || data !== 32'h0)
      fail($sformatf("0x28 reads %h with response %0d", data, response));
    axil_release();

    // Wrap at 256, by single drops and by two drops in one cycle
    note("dropped: the count wraps");
    clean_core();
    reg_write(ADDR_USER_MASK, 32'h0F);
    dropped_check(8'd0, "DROPPED after a core reset");
    count = 8'd0;
    for (int i = 0; i < 257; i++) begin
      send_header(6'h3E, 4'd0, 1'b1);
      count++;
      dropped_check(count, "DROPPED counting bad headers");
    end
    for (int i = 0; i < 128; i++) begin
      send_report(6'h27, 4'd0, 2);
      send_header(6'h27, 4'd2, 1'b1);
      count += 8'd2;
      dropped_check(count, "DROPPED counting bad headers in the middle of a report");
    end

    // Reads sampled at the edge of a drop
    note("dropped: reads that meet a drop");
    clean_core();
    measure_header_latency();
    reg_write(ADDR_USER_MASK, 32'h0F);
    for (int kind = 0; kind < DROP_KINDS; kind++) begin
      if (kind == DROP_STALE) begin
        // close token 0x29 with no user loaded
        clean_core();
        send_beat(header_word(6'h29, 4'd0, 8'h20, 1'b0), 16'hFFFF, 1'b1, 1'b1);
        idle_cycles(20);
        reg_write(ADDR_CONTROL, 32'h1);
        idle_cycles(20);
        reg_check(ADDR_STATUS, 32'h0000_001E, 32'h0000_0012, "STATUS after token 0x29 closed by FLUSH");
      end
      measure_drop_update(kind, update[kind]);
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = -4; offset <= 4; offset++)
          if ((parity + update[kind] + offset) % 2 == 0)
            drop_read_point(kind, update[kind], parity, offset);
        for (int lead = 0; lead < 2; lead++)
          events_then_dropped(kind, parity, lead);
      end
    end

    // Drops in the cycle of a core reset, and reads across it
    note("dropped: a core reset swept over a drop and over a read");
    for (int parity = 0; parity < 2; parity++)
      for (int offset = -2; offset <= update[DROP_HEADER] + 3; offset++)
        drop_reset_point(parity, offset);
    for (int parity = 0; parity < 2; parity++)
      for (int offset = -2; offset <= 8; offset++)
        if ((parity + offset) % 2 == 0)
          reset_read_point(parity, offset);

    // Core reset in the middle of traffic
    note("dropped: a core reset while a report loads");
    clean_core();
    reg_write(ADDR_USER_MASK, 32'h0F);
    for (int i = 0; i < 3; i++)
      send_header(6'h3E, 4'd0, 1'b1);
    send_report(6'h28, 4'd1, 150);
    send_header(6'h28, 4'd6, 1'b0);
    dropped_check(8'd5, "DROPPED before the core reset");
    reg_write(ADDR_EVENTS, 32'h3F);
    fork
      send_report(6'h28, 4'd2, REPORT_BEATS);
      begin
        while (fb_position < 100)
          @(negedge core_clk);
        core_reset_at(edges + 1);
      end
    join
    idle_cycles(300);
    reg_check(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "DROPPED after a core reset in a report");
    reg_check(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after the rest of a report cut by a core reset");
    send_report(6'h28, 4'd3, 40);
    send_header(6'h28, 4'd7, 1'b0);
    dropped_check(8'd2, "DROPPED after a report cut by a header outside the mask");

    // First access after each reset, with the stream idle
    note("dropped: first accesses after each reset");
    for (int pass = 0; pass < 2; pass++) begin
      first_read_after(PINS_CORE, pass == 1);
      first_read_after(PINS_CFG, pass == 1);
      first_read_after(PINS_BOTH, pass == 1);
    end
    reg_write(ADDR_USER_MASK, 32'hFF);
    clean_core();
  endtask

  initial begin : main
    void'($value$plusargs("test=%0s", test_name));
    void'($value$plusargs("cases=%0s", case_root));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    foreach (irq_log[i])
      irq_log[i] = 1'b0;
    foreach (rule_count[i])
      rule_count[i] = 0;
    foreach (tone_done[i])
      tone_done[i] = 0;
    $display("run %0s, seed %0d, core_clk period %0.4f ns", test_name, seed, period_ns);

    initial_reset();
    case (test_name)
      "workload":     test_workload();
      "partial":      test_case_only("partial", 200000);
      "malformed":    test_malformed();
      "dependent":    test_case_only("dependent", 160000);
      "snr_extremes": test_snr_extremes();
      "single":       test_case_only("single", 70000);
      "backpressure": test_backpressure();
      "axil":         test_axil();
      "core_reset":   test_core_reset();
      "cfg_reset":    test_cfg_reset();
      "both_resets":  test_both_resets();
      "dropped":      test_dropped();
      default:        fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_run();
  end

endmodule

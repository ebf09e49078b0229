// Unit bench of the block around a stand-in engine

`timescale 1ps/1ps

module bfa_unit_tb;

  parameter int NUM_ENGINES = 2;

  localparam int CORE_HALF = 370;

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
  logic [15:0]  scan_out;

  bfa #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (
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
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Clocks: cfg_clk rises with every second core_clk edge
  initial begin
    forever begin
      #CORE_HALF;
      core_clk = 1'b1;
      cfg_clk  = !cfg_clk;
      #CORE_HALF;
      core_clk = 1'b0;
    end
  end

  int errors = 0;
  int checks = 0;
  int seed = 1;
  int ready_percent = 100;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // AXI4-Lite master
  // The bench drives and looks at the ports on the falling edge of their clock, and a handshake
  // completes at the rising edge that follows, which keeps every simulator free of races.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(negedge cfg_clk);
    axil_awaddr  = address;
    axil_awvalid = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = strobe;
    axil_wvalid  = 1'b1;
    axil_bready  = 1'b1;
    fork
      begin
        while (!axil_awready) @(negedge cfg_clk);
        @(negedge cfg_clk);
        axil_awvalid = 1'b0;
      end
      begin
        while (!axil_wready) @(negedge cfg_clk);
        @(negedge cfg_clk);
        axil_wvalid = 1'b0;
      end
    join
    while (!axil_bvalid) @(negedge cfg_clk);
    response = axil_bresp;
    @(negedge cfg_clk);
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge cfg_clk);
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    axil_rready  = 1'b1;
    while (!axil_arready) @(negedge cfg_clk);
    @(negedge cfg_clk);
    axil_arvalid = 1'b0;
    while (!axil_rvalid) @(negedge cfg_clk);
    data     = axil_rdata;
    response = axil_rresp;
    @(negedge cfg_clk);
    axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input logic [1:0] expected_response = 2'b00);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    checks++;
    if ((data & mask) !== (expected & mask) || response !== expected_response) begin
      fail($sformatf("read 0x%02h gave 0x%08h resp %0d, expected 0x%08h (mask 0x%08h) resp %0d",
                     address, data, response, expected, mask, expected_response));
    end
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected_response = 2'b00);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    checks++;
    if (response !== expected_response) begin
      fail($sformatf("write 0x%02h gave resp %0d, expected %0d", address, response, expected_response));
    end
  endtask

  // Feedback stream
  task automatic send_beat(input logic [127:0] data, input logic [15:0] keep, input logic user, input logic last);
    if (core_clk) begin
      @(negedge core_clk);
    end
    fb_tdata  = data;
    fb_tkeep  = keep;
    fb_tuser  = user;
    fb_tlast  = last;
    fb_tvalid = 1'b1;
    while (!fb_tready) @(negedge core_clk);
    @(negedge core_clk);
    fb_tvalid = 1'b0;
  endtask

  // Steering stream monitor
  int          sent_soundings = 0;
  int          sent_beats = 0;
  int          monitor_tone = 0;
  int          monitor_beat = 0;
  logic [127:0] beat_log [$];
  logic [11:0]  user_log [$];
  logic         last_log [$];

  // Each domain is in reset from the third rising edge after its pin falls to the second after it
  // rises, so its readies and valids are low from the second edge after the fall to the second after the rise
  logic [1:0] core_pin_q = '0;
  logic [1:0] cfg_pin_q = '0;
  logic       core_in_reset;
  logic       cfg_in_reset;

  assign core_in_reset = !core_pin_q[1];
  assign cfg_in_reset  = !cfg_pin_q[1];

  always @(posedge core_clk) begin
    core_pin_q <= {core_pin_q[0], core_rst_n};
  end

  always @(posedge cfg_clk) begin
    cfg_pin_q <= {cfg_pin_q[0], cfg_rst_n};
  end

  // No ready or valid while its domain is in reset, once the synchronizers hold a known value
  int armed_edges = 0;

  always @(posedge core_clk) begin
    if (armed_edges < 4) begin
      armed_edges++;
    end
  end

  always @(negedge core_clk) begin
    if (armed_edges >= 4 && core_in_reset && (fb_tready !== 1'b0 || st_tvalid !== 1'b0)) begin
      fail("fb_tready or st_tvalid is high while the core is in reset");
    end
    if (armed_edges >= 4 && cfg_in_reset && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0
                         || axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0 || irq !== 1'b0)) begin
      fail("an AXI4-Lite ready or valid, or irq, is high while the cfg domain is in reset");
    end
  end

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      monitor_beat = 0;
      monitor_tone = 0;
    end
    if (st_tvalid && st_tready) begin
      checks++;
      if (st_tuser !== {4'(monitor_beat), 8'(monitor_tone)}) begin
        fail($sformatf("steering beat has tuser 0x%03h, expected beat %0d tone %0d", st_tuser, monitor_beat,
                       monitor_tone));
      end
      if (st_tlast !== (monitor_beat == 12 && monitor_tone == 249)) begin
        fail($sformatf("steering tlast %b on beat %0d tone %0d", st_tlast, monitor_beat, monitor_tone));
      end
      beat_log.push_back(st_tdata);
      user_log.push_back(st_tuser);
      last_log.push_back(st_tlast);
      sent_beats++;
      if (monitor_beat == 12) begin
        monitor_beat = 0;
        monitor_tone = monitor_tone == 249 ? 0 : monitor_tone + 1;
      end else begin
        monitor_beat++;
      end
      if (st_tlast) begin
        sent_soundings++;
      end
    end
  end

  // Backpressure on the steering stream
  always @(negedge core_clk) begin
    st_tready = core_rst_n && ($urandom_range(99) < ready_percent);
  end

  // Handshake rules of both streams
  logic [127:0] held_data;
  logic [11:0]  held_user;
  logic         held_valid = 1'b0;

  always @(posedge core_clk) begin
    if (held_valid && !core_in_reset) begin
      if (!st_tvalid || st_tdata !== held_data || st_tuser !== held_user) begin
        fail("steering beat changed or dropped before it was taken");
      end
    end
    held_valid <= st_tvalid && !st_tready;
    held_data  <= st_tdata;
    held_user  <= st_tuser;
  end

  // Exponent e(o) of the SNR table
  function automatic int exponent_of(input int offset);
    exponent_of = int'($floor(offset * $ln(10.0) / $ln(2.0) / 80.0));
  endfunction

  // Directed run: register checks, one report into the SRAM, then a two-user sounding
  logic [27999:0] angle_bits [8];
  logic [3:0]     deltas     [8][250];
  logic [7:0]     codes      [8];

  task automatic make_report(input int user);
    for (int i = 0; i < 28000; i += 32) begin
      angle_bits[user][i +: 32] = $urandom();
    end
    for (int t = 0; t < 250; t++) begin
      deltas[user][t] = 4'($urandom_range(15));
    end
    codes[user] = 8'($urandom_range(255));
  endtask

  task automatic send_report(input int user, input logic [5:0] token, input int stop_beat = 228);
    logic [127:0] header;
    logic [127:0] data;
    logic [15:0]  keep;
    header = '0;
    header[5:0]   = token;
    header[11:8]  = 4'(user);
    header[18:16] = 3'd7;
    header[23:22] = 2'd2;
    header[25]    = 1'b1;
    header[27:26] = 2'd1;
    header[39:32] = codes[user];
    send_beat(header, 16'hFFFF, 1'b1, stop_beat == 1);
    for (int beat = 1; beat < stop_beat; beat++) begin
      data = '0;
      keep = 16'hFFFF;
      if (beat <= 219) begin
        for (int b = 0; b < 128; b++) begin
          if ((beat - 1) * 128 + b < 28000) begin
            data[b] = angle_bits[user][(beat - 1) * 128 + b];
          end
        end
        if (beat == 219) begin
          keep = 16'h0FFF;
        end
      end else begin
        for (int k = 0; k < 32; k++) begin
          if ((beat - 220) * 32 + k < 250) begin
            data[4 * k +: 4] = deltas[user][(beat - 220) * 32 + k];
          end
        end
        if (beat == 227) begin
          keep = 16'h1FFF;
        end
      end
      send_beat(data, keep, 1'b0, beat == stop_beat - 1);
    end
  endtask

  task automatic check_sram(input int user, input int bank);
    logic [127:0] word;
    logic [127:0] expected;
    int           wrong;
    wrong = 0;
    for (int t = 0; t < 250; t++) begin
      word = bank == 0 ? read_word_a(user, t) : read_word_b(user, t);
      expected = {12'd0, deltas[user][t], angle_bits[user][112 * t +: 112]};
      checks++;
      if (word !== expected) begin
        wrong++;
        if (wrong < 4) begin
          fail($sformatf("SRAM user %0d bank %0d word %0d is %h, expected %h", user, bank, t, word, expected));
        end
      end
    end
    $display("checked 250 SRAM words of user %0d in bank %0d, %0d wrong", user, bank, wrong);
  endtask

  function automatic logic [127:0] read_word_a(input int user, input int address);
    case (user)
      0: return dut.u_membank.g_user[0].u_sram_a.u_macro.mem[address];
      1: return dut.u_membank.g_user[1].u_sram_a.u_macro.mem[address];
      2: return dut.u_membank.g_user[2].u_sram_a.u_macro.mem[address];
      3: return dut.u_membank.g_user[3].u_sram_a.u_macro.mem[address];
      4: return dut.u_membank.g_user[4].u_sram_a.u_macro.mem[address];
      5: return dut.u_membank.g_user[5].u_sram_a.u_macro.mem[address];
      6: return dut.u_membank.g_user[6].u_sram_a.u_macro.mem[address];
      default: return dut.u_membank.g_user[7].u_sram_a.u_macro.mem[address];
    endcase
  endfunction

  function automatic logic [127:0] read_word_b(input int user, input int address);
    case (user)
      0: return dut.u_membank.g_user[0].u_sram_b.u_macro.mem[address];
      1: return dut.u_membank.g_user[1].u_sram_b.u_macro.mem[address];
      2: return dut.u_membank.g_user[2].u_sram_b.u_macro.mem[address];
      3: return dut.u_membank.g_user[3].u_sram_b.u_macro.mem[address];
      4: return dut.u_membank.g_user[4].u_sram_b.u_macro.mem[address];
      5: return dut.u_membank.g_user[5].u_sram_b.u_macro.mem[address];
      6: return dut.u_membank.g_user[6].u_sram_b.u_macro.mem[address];
      default: return dut.u_membank.g_user[7].u_sram_b.u_macro.mem[address];
    endcase
  endfunction

  // Check a sounding on the steering stream: the exponent of every loaded user, zero for the others,
  // and with a stand-in engine that echoes its input, the angles in q[111:0]
  bit echo_check = 1'b0;

  task automatic check_sounding(input int first_beat, input logic [7:0] loaded, input int reference,
                                output logic [7:0] weak_users);
    logic [1535:0] word;
    logic [127:0]  field;
    int            wrong;
    int            offset;
    int            exponent;
    wrong = 0;
    weak_users  = '0;
    for (int t = 0; t < 250; t++) begin
      for (int b = 0; b < 12; b++) begin
        word[128 * b +: 128] = beat_log[first_beat + 13 * t + b];
      end
      field = beat_log[first_beat + 13 * t + 12];
      for (int k = 0; k < 8; k++) begin
        checks++;
        if (loaded[k]) begin
          offset   = reference - (int'(codes[k]) ^ 128) - 4 * int'(signed'(deltas[k][t]));
          exponent = exponent_of(offset);
          if (exponent >= 12) begin
            weak_users[k] = 1'b1;
          end
          if ((echo_check && word[192 * k +: 112] !== angle_bits[k][112 * t +: 112])
              || field[16 * k + 12 +: 4] !== 4'(exponent)) begin
            wrong++;
            if (wrong < 4) begin
              fail($sformatf("tone %0d user %0d: angles or exponent differ (exponent %0d, expected %0d)", t, k,
                             field[16 * k + 12 +: 4], exponent));
            end
          end
        end else if (word[192 * k +: 192] !== '0 || field[16 * k +: 16] !== '0) begin
          wrong++;
          if (wrong < 4) begin
            fail($sformatf("tone %0d user %0d is not loaded but not zero", t, k));
          end
        end
      end
    end
    $display("checked 250 steering tones, %0d wrong", wrong);
  endtask

  task automatic run_directed();
    logic [1:0]  response;
    logic [7:0]  weak_users;
    int          reference;
    int          first_beat;

    // Release 1.3 reads ID version 2 and adds DROPPED at 0x24, so 0x24 reads zero with OKAY
    // after reset and takes writes with OKAY; 0x28 is the first address that answers SLVERR
    $display("registers after reset");
    expect_read(8'h00, 32'hFFFF_FFFF, 32'h4246_0200 + NUM_ENGINES);
    expect_read(8'h04, 32'hFFFF_FFFF, 32'h0);
    expect_read(8'h08, 32'hFFFF_FFFF, 32'hFF);
    expect_read(8'h0C, 32'hFFFF_FFFF, 32'h028F);
    expect_read(8'h10, 32'hFFFF_FFFF, 32'h0);
    expect_read(8'h14, 32'hFFFF_FFFF, 32'h0);
    expect_read(8'h18, 32'hFFFF_FFFF, 32'h0);
    expect_read(8'h1C, 32'hFFFF_FFFF, 32'h0);
    expect_read(8'h20, 32'hFFFF_FFFF, 32'h0);
    expect_read(8'h24, 32'hFFFF_FFFF, 32'h0);
    expect_read(8'h28, 32'hFFFF_FFFF, 32'h0, 2'b10);
    expect_read(8'hFC, 32'hFFFF_FFFF, 32'h0, 2'b10);
    expect_read(8'h03, 32'hFFFF_FFFF, 32'h4246_0200 + NUM_ENGINES);

    $display("register writes");
    expect_write(8'h24, 32'hFFFF_FFFF, 4'hF);
    expect_read(8'h24, 32'hFFFF_FFFF, 32'h0);
    expect_write(8'h28, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_write(8'h00, 32'h0, 4'hF);
    expect_read(8'h00, 32'hFFFF_FFFF, 32'h4246_0200 + NUM_ENGINES);
    expect_write(8'h0C, 32'hFFFF_1234, 4'h2);
    expect_read(8'h0C, 32'hFFFF_FFFF, 32'h128F);
    expect_write(8'h0C, 32'h0000_028F, 4'h3);
    expect_write(8'h10, 32'hFFFF_FFFF, 4'hF);
    expect_read(8'h10, 32'hFFFF_FFFF, 32'h3F);
    expect_write(8'h10, 32'h0, 4'hF);
    expect_write(8'h08, 32'h0000_0005, 4'h1);
    expect_read(8'h08, 32'hFFFF_FFFF, 32'h05);

    $display("one report into bank A");
    make_report(0);
    make_report(2);
    codes[0] = 8'h30;
    codes[2] = 8'hC0;
    send_report(0, 6'd7);
    core_cycles(400);
    check_sram(0, 0);
    expect_read(8'h18, 32'hFFFF_FFFF, {10'd0, 6'd7, 8'h01, 8'h01});

    $display("second user closes the sounding");
    expect_write(8'h10, 32'h1, 4'h1);
    first_beat = beat_log.size();
    send_report(2, 6'd7);
    core_cycles(400);
    check_sram(2, 0);
    reference = 28 + ((int'(codes[0]) ^ 128) > (int'(codes[2]) ^ 128) ? (int'(codes[0]) ^ 128) : (int'(codes[2]) ^ 128));
    wait (sent_soundings == 1);
    core_cycles(4);
    check_sounding(first_beat, 8'h05, reference, weak_users);
    expect_read(8'h1C, 32'hFFFF_FFFF, {8'd1, 7'd0, 9'(reference), 2'd0, 6'd7});
    expect_read(8'h20, 32'h00FF_FFFF, {8'h00, weak_users, 8'h00, 8'h05});
    expect_read(8'h14, 32'hFFFF_FFFF, 32'h1);
    checks++;
    if (irq !== 1'b1) begin
      fail("irq is not raised by DONE");
    end
    expect_write(8'h14, 32'h1, 4'h1);
    core_cycles(4);
    checks++;
    if (irq !== 1'b0) begin
      fail("irq stays high after EVENTS is cleared");
    end
    expect_read(8'h18, 32'hFFFF_FFFF, {10'd0, 6'd0, 8'h00, 8'h10});
  endtask

  // Replay of a case of the reference model, checking what a stand-in engine can show
  string case_dir;
  // With the tone engine itself in place of the stand-in, every bit of every beat is compared
  bit    full_check = 1'b0;
  logic [191:0] stimulus [$];
  logic [140:0] expected_beats [$];

  task automatic load_case();
    int          file;
    logic [191:0] command;
    logic [140:0] beat;
    file = $fopen({case_dir, "/stim.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/stim.hex", case_dir));
      return;
    end
    while ($fscanf(file, "%h\n", command) == 1) begin
      stimulus.push_back(command);
    end
    $fclose(file);
    file = $fopen({case_dir, "/expect.hex"}, "r");
    while ($fscanf(file, "%h\n", beat) == 1) begin
      expected_beats.push_back(beat);
    end
    $fclose(file);
    $display("case %s: %0d commands, %0d beats expected", case_dir, stimulus.size(), expected_beats.size());
  endtask

  task automatic run_case();
    logic [191:0] command;
    logic [1:0]   response;
    logic [31:0]  mask;
    int           first_sounding;
    first_sounding = sent_soundings;
    load_case();
    foreach (stimulus[i]) begin
      command = stimulus[i];
      case (command[191:184])
        8'h00: break;
        8'h01: send_beat(command[127:0], command[143:128], command[145], command[144]);
        8'h02: begin
          axi_write(command[183:176], command[31:0], command[163:160], response);
          core_cycles(8);
        end
        8'h03: begin
          mask = command[95:64];
          // The stand-in engine flags no dependent users
          if (command[183:176] == 8'h20 && !full_check) begin
            mask[31:24] = 8'h00;
          end
          expect_read(command[183:176], mask, command[31:0], command[183:176] > 8'h23 ? 2'b10 : 2'b00);
        end
        8'h04: wait (sent_soundings - first_sounding >= int'(command[31:0]));
        8'h05: core_cycles(int'(command[31:0]));
        default: fail($sformatf("unknown command %h", command));
      endcase
    end
    wait (sent_beats >= expected_beats.size());
    core_cycles(20);
    checks++;
    if (sent_beats != expected_beats.size()) begin
      fail($sformatf("%0d steering beats sent, %0d expected", sent_beats, expected_beats.size()));
    end
    // Framing and the exponent of every user on every tone
    for (int i = 0; i < expected_beats.size() && i < beat_log.size(); i++) begin
      checks++;
      if ({last_log[i], user_log[i]} !== expected_beats[i][140:128]) begin
        fail($sformatf("beat %0d: tlast/tuser %b/%h, expected %h", i, last_log[i], user_log[i],
                       expected_beats[i][140:128]));
      end
      if (full_check && beat_log[i] !== expected_beats[i][127:0]) begin
        fail($sformatf("beat %0d: data %h, expected %h", i, beat_log[i], expected_beats[i][127:0]));
      end
      if (user_log[i][11:8] == 4'd12) begin
        for (int k = 0; k < 8; k++) begin
          if (beat_log[i][16 * k + 12 +: 4] !== expected_beats[i][16 * k + 12 +: 4]) begin
            fail($sformatf("beat %0d: exponent of user %0d is %0d, expected %0d", i, k,
                           beat_log[i][16 * k + 12 +: 4], expected_beats[i][16 * k + 12 +: 4]));
          end
        end
      end
    end
  endtask

  // Acceptance rate: beats of each report in the angle and delta sections, and their cycles. The
  // parser takes up to four beats ahead of its processing, so the first beats of a report can be
  // taken early while the last delta beats of the one before are still being written; the angle
  // section is therefore timed from its eighth beat.
  int report_position = -1;
  int section_start = 0;
  int angle_cycles = 0;
  int delta_cycles = 0;
  int rate_cycle = 0;
  int angle_reports = 0;
  int delta_reports = 0;
  int worst_angle_cycles = 0;
  int worst_delta_cycles = 0;

  always @(posedge core_clk) begin
    rate_cycle++;
    if (core_in_reset) begin
      report_position = -1;
    end else if (fb_tvalid && fb_tready) begin
      if (fb_tuser) begin
        report_position = 0;
        section_start = rate_cycle;
      end else if (report_position >= 0) begin
        report_position++;
        if (report_position == 8) begin
          section_start = rate_cycle;
        end
        if (report_position == 219) begin
          angle_cycles = rate_cycle - section_start;
          section_start = rate_cycle;
          angle_reports++;
          if (angle_cycles > worst_angle_cycles) begin
            worst_angle_cycles = angle_cycles;
          end
        end
        if (report_position == 227) begin
          delta_cycles = rate_cycle - section_start;
          delta_reports++;
          if (delta_cycles > worst_delta_cycles) begin
            worst_delta_cycles = delta_cycles;
          end
          report_position = -1;
        end
      end
    end
  end

  // Angle beats in no more than 8 cycles for every 7, delta beats 220 to 227 in 64 each
  task automatic check_rates();
    if (angle_reports > 0) begin
      checks++;
      $display("angle section: %0d reports, at most %0d cycles for beats 8 to 219 (limit %0d)", angle_reports,
               worst_angle_cycles, (211 * 8 + 6) / 7);
      if (worst_angle_cycles > (211 * 8 + 6) / 7) begin
        fail("the angle section was taken slower than 7 beats in 8 cycles");
      end
    end
    if (delta_reports > 0) begin
      checks++;
      $display("delta section: %0d reports, at most %0d cycles for 8 beats (limit %0d)", delta_reports,
               worst_delta_cycles, 8 * 64);
      if (worst_delta_cycles > 8 * 64) begin
        fail("the delta section was taken slower than one beat in 64 cycles");
      end
    end
  endtask

  // Resets of each domain alone, at the minimum length, in mid-traffic
  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic run_resets();
    logic [1:0] response;
    logic [7:0] weak_users;
    int         first_beat;
    int         reference;

    $display("core reset in the middle of a report");
    expect_write(8'h08, 32'h01, 4'h1);
    expect_write(8'h10, 32'h3F, 4'h1);
    make_report(0);
    fork
      send_report(0, 6'd3);
      begin
        core_cycles(120);
        pulse_core_reset(4);
      end
    join
    core_cycles(400);
    // The rest of the report is discarded without FRAMING, and both banks are empty
    expect_read(8'h18, 32'hFFFF_FFFF, 32'h0);
    expect_read(8'h14, 32'hFFFF_FFFF, 32'h0);
    expect_read(8'h08, 32'hFFFF_FFFF, 32'h01);

    $display("a report after the core reset loads, with the token of the lost sounding");
    first_beat = beat_log.size();
    send_report(0, 6'd3);
    wait (sent_soundings == 1);
    core_cycles(4);
    reference = 28 + (int'(codes[0]) ^ 128);
    check_sounding(first_beat, 8'h01, reference, weak_users);
    expect_read(8'h1C, 32'hFFFF_FFFF, {8'd1, 7'd0, 9'(reference), 2'd0, 6'd3});
    expect_read(8'h14, 32'hFFFF_FFFF, 32'h1);
    expect_write(8'h14, 32'h3F, 4'h1);

    $display("core reset in the middle of a tone with st_tready low");
    ready_percent = 30;
    make_report(0);
    send_report(0, 6'd4);
    wait (sent_beats > first_beat + 3250 + 600);
    pulse_core_reset(4);
    core_cycles(4000);
    checks++;
    if (sent_soundings != 1) begin
      fail("the abandoned sounding was still sent after the core reset");
    end
    expect_read(8'h1C, 32'hFFFF_FFFF, 32'h0);
    expect_read(8'h20, 32'hFFFF_FFFF, 32'h0);

    $display("the next sounding starts at beat 0 of tone 0");
    ready_percent = 100;
    first_beat = beat_log.size();
    make_report(0);
    send_report(0, 6'd5);
    wait (sent_soundings == 2);
    core_cycles(4);
    reference = 28 + (int'(codes[0]) ^ 128);
    check_sounding(first_beat, 8'h01, reference, weak_users);

    $display("cfg reset alone while a sounding computes");
    expect_write(8'h0C, 32'h1234, 4'h3);
    make_report(0);
    first_beat = beat_log.size();
    send_report(0, 6'd6);
    pulse_cfg_reset(4);
    // The first access after the reset ends: arready must be high from the cycle after the second edge
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    checks++;
    if (axil_arready !== 1'b0) begin
      fail("arready is high after the first edge following the cfg reset");
    end
    @(negedge cfg_clk);
    checks++;
    if (axil_arready !== 1'b1 || axil_awready !== 1'b1 || axil_wready !== 1'b1) begin
      fail("the AXI4-Lite readies are not high in the cycle after the second edge following the cfg reset");
    end
    expect_read(8'h08, 32'hFFFF_FFFF, 32'hFF);
    expect_read(8'h0C, 32'hFFFF_FFFF, 32'h028F);
    expect_read(8'h10, 32'hFFFF_FFFF, 32'h0);
    wait (sent_soundings == 3);
    core_cycles(4);
    check_sounding(first_beat, 8'h01, 28 + (int'(codes[0]) ^ 128), weak_users);
    expect_read(8'h1C, 32'hFF00_0000, {8'd2, 24'd0});

    $display("fb_tready after a core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    checks++;
    if (fb_tready !== 1'b0) begin
      fail("fb_tready is high after the first edge following the core reset");
    end
    @(negedge core_clk);
    checks++;
    if (fb_tready !== 1'b1) begin
      fail("fb_tready is not high in the cycle after the second edge following the core reset");
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    full_check = $test$plusargs("full");
    echo_check = $test$plusargs("echo");
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end

    // Reset both domains for four cfg_clk cycles
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (4) @(posedge core_clk);

    if ($value$plusargs("case=%s", case_dir)) begin
      run_case();
    end else if ($test$plusargs("resets")) begin
      run_resets();
    end else begin
      run_directed();
    end
    check_rates();

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

  initial begin
    #2000ms;
    $error("timeout");
    $finish;
  end

endmodule

// Tone engine testbench

module tb_engine;

  localparam int MAX_TONES = 2048;
  localparam int STEADY_TONES = 24;
  localparam int TIMEOUT = 4000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [2:0]   in_user = '0;
  logic [111:0] in_angles = '0;
  logic         in_active = 1'b0;
  logic [10:0]  in_mant = '0;
  logic [3:0]   in_exp = '0;
  logic [15:0]  in_msq = '0;
  logic [15:0]  in_floor = '0;
  logic [7:0]   in_tone = '0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [2:0]   out_user;
  logic [191:0] out_q;
  logic [15:0]  out_field;
  logic [7:0]   out_tone;
  logic         out_last;

  bfa_engine u_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_user   (in_user),
    .in_angles (in_angles),
    .in_active (in_active),
    .in_mant   (in_mant),
    .in_exp    (in_exp),
    .in_msq    (in_msq),
    .in_floor  (in_floor),
    .in_tone   (in_tone),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_user  (out_user),
    .out_q     (out_q),
    .out_field (out_field),
    .out_tone  (out_tone),
    .out_last  (out_last)
  );

  always #5 clk = !clk;

  logic [175:0] words [MAX_TONES * 8];
  logic [223:0] expected [MAX_TONES * 8];
  logic [31:0]  count [1];
  int           tones;
  int           errors = 0;
  int           received = 0;
  int           cycle = 0;
  bit           steady = 1'b0;
  int           finish_cycle [MAX_TONES];
  int           interval_max = 0;
  int           interval_min = 1 << 30;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check every transfer in order
  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if ({out_last, out_tone, out_field, out_user, out_q} !== expected[received][219:0]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("tb_engine: transfer %0d (tone %0d user %0d) differs", received, received / 8, received % 8);
          $display("  got      %h", {out_last, out_tone, out_field, out_user, out_q});
          $display("  expected %h", expected[received][219:0]);
        end
      end
      if (received % 8 == 7) begin
        finish_cycle[received / 8] = cycle;
      end
      received = received + 1;
    end
  end

  // Hold outputs while they wait
  logic [219:0] held;
  logic         waiting = 1'b0;

  always @(posedge clk) begin
    if (rst_n && waiting && {out_last, out_tone, out_field, out_user, out_q} !== held) begin
      $error("tb_engine: output changed while valid and not ready");
      errors = errors + 1;
    end
    waiting <= out_valid && !out_ready;
    held <= {out_last, out_tone, out_field, out_user, out_q};
  end

  // Backpressure, random in the first part and off in the steady part
  // Every 512 cycles the pattern changes between always ready, a random
  // ready, and a long stall, so that the working sets fill up.
  int pattern = 0;

  always @(posedge clk) begin
    if (cycle % 512 == 0) begin
      pattern <= $urandom_range(0, 3);
    end
    if (steady || pattern == 0) begin
      out_ready <= 1'b1;
    end else if (pattern == 1) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= $urandom_range(0, 2) != 0;
    end
  end

  // Record input handshakes at the clock edge
  logic accepted = 1'b0;

  always @(posedge clk) begin
    accepted <= in_valid && in_ready;
  end

  task automatic drive(input int index);
    logic [175:0] word;
    word = words[index];
    in_user = word[2:0];
    in_angles = word[114:3];
    in_active = word[115];
    in_mant = word[126:116];
    in_exp = word[130:127];
    in_msq = word[146:131];
    in_floor = word[162:147];
    in_tone = word[170:163];
    in_last = word[171];
  endtask

  initial begin
    string dir;
    int    sent;
    int    stall;
    int    last_received;
    int    gap;

    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/engine";
    end
    $readmemh({dir, "/engine_count.hex"}, count);
    tones = count[0];
    if (tones < STEADY_TONES + 2 || tones > MAX_TONES) begin
      $display("tb_engine: %0d tones in %s, need %0d to %0d", tones, dir, STEADY_TONES + 2, MAX_TONES);
      $display("BENCH FAIL");
      $fatal(1);
    end
    $readmemh({dir, "/engine_in.hex"}, words);
    $readmemh({dir, "/engine_out.hex"}, expected);
    $display("tb_engine: %0d tones from %s, the last %0d without gaps or backpressure", tones, dir, STEADY_TONES);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Feed words with random gaps, then back to back
    sent = 0;
    gap = 0;
    stall = 0;
    last_received = 0;
    while (received < tones * 8) begin
      @(negedge clk);
      if (accepted) begin
        sent = sent + 1;
      end
      if (gap > 0) begin
        gap = gap - 1;
      end else if ($urandom_range(0, 99) < 3) begin
        gap = $urandom_range(1, $urandom_range(0, 9) == 0 ? 600 : 12);
      end
      if (!(in_valid && !accepted)) begin
        if (sent < tones * 8 && (sent >= (tones - STEADY_TONES) * 8 || gap == 0)) begin
          drive(sent);
          in_valid = 1'b1;
        end else begin
          in_valid = 1'b0;
        end
      end
      if (received >= (tones - STEADY_TONES) * 8 - 16) begin
        steady = 1'b1;
      end
      if (received / 400 != last_received / 400) begin
        $display("tb_engine: %0d of %0d transfers at cycle %0d", received, tones * 8, cycle);
      end
      stall = received == last_received ? stall + 1 : 0;
      last_received = received;
      if (stall > TIMEOUT) begin
        $display("tb_engine: no transfer for %0d cycles after %0d", TIMEOUT, received);
        errors = errors + 1;
        break;
      end
    end

    // Tone interval with the engine kept busy
    for (int t = tones - STEADY_TONES / 2; t < tones - 1; t++) begin
      int interval;
      interval = finish_cycle[t] - finish_cycle[t - 1];
      if (interval > interval_max) begin
        interval_max = interval;
      end
      if (interval < interval_min) begin
        interval_min = interval;
      end
    end
    $display("tb_engine: %0d transfers checked, %0d errors", received, errors);
    $display("tb_engine: steady tone interval %0d to %0d cycles", interval_min, interval_max);
    if (interval_max > 256) begin
      $display("tb_engine: tone interval above 256");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule

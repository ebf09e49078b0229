// Scan shift check

`timescale 1ns / 1ps

module bfa_scan_tb;

  localparam realtime PERIOD = 10.0;
  localparam int CHAINS = 16;
  localparam int MARGIN = 128;
  localparam int MIN_FIT = 32;

  // Hold the functional inputs idle and scan_en high
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;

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

  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bfa dut (.*);

  // Generate the shift clocks
  // Both clocks run at 100 MHz in phase and change in one process, so no chain sees a neighbour
  // update ahead of its own edge.
  initial begin
    forever begin
      #(PERIOD / 2);
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      cfg_clk = 1'b0;
    end
  end

  // Hash a chain and a cycle into a pattern bit, so that every chain carries its own sequence
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mix;
    mix = 32'(cycle) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  // Read the chain lengths from the stitching record
  int length [CHAINS];
  string chains_file;

  task automatic read_chains();
    int fd;
    int chain;
    string name;
    int lines = 0;
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $fatal(1, "no chain record");
    end
    fd = $fopen(chains_file, "r");
    if (fd == 0) begin
      $display("SCAN FAIL: cannot open %s", chains_file);
      $fatal(1, "no chain record");
    end
    while (!$feof(fd)) begin
      int fields = $fscanf(fd, "%d %s\n", chain, name);
      if (fields <= 0) break;
      if (fields != 2 || chain < 0 || chain >= CHAINS) begin
        $display("SCAN FAIL: line %0d of %s is not a chain and a register", lines + 1, chains_file);
        $fatal(1, "unreadable chain record");
      end
      length[chain]++;
      lines++;
    end
    $fclose(fd);
    $display("scan: %0d registers in %0d chains from %s", lines, CHAINS, chains_file);
  endtask

  // Shift the patterns through
  // scan_in changes on the falling edge, and scan_out is sampled just before it, so the bit
  // driven at cycle n leaves a chain of L flops at cycle n + L.
  logic sent [CHAINS][];
  logic seen [CHAINS][];

  int cycles;

  initial begin
    int longest;
    int failed;

    read_chains();
    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN FAIL: chain %0d has no registers in the record", chain);
        $fatal(1, "empty chain");
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end
    $display("scan: scan_en high, core_clk and cfg_clk at 100 MHz, %0d shift cycles", cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = pattern(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle > 0 && cycle % 500 == 0) $display("scan: %0d cycles shifted", cycle);
    end

    // Compare each chain's output with its input, one chain length later
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int flops = length[chain];
      automatic logic invert = flops % 2;
      automatic int mismatches = 0;
      automatic int first = -1;
      for (int cycle = flops; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - flops] ^ invert)) begin
          mismatches++;
          if (first < 0) first = cycle;
        end
      end
      if (mismatches == 0) begin
        $display("scan: chain %2d, %4d flops, %s, flushed %0d bits", chain, flops,
                 invert ? "inverting" : "not inverting", cycles - flops);
      end else begin
        failed++;
        $display("scan: chain %2d, %4d flops, %s, %0d of %0d bits wrong from cycle %0d (got %b)",
                 chain, flops, invert ? "inverting" : "not inverting", mismatches, cycles - flops,
                 first, seen[chain][first]);
        report_fit(chain);
      end
    end

    if (failed > 0) begin
      $display("SCAN FAIL: %0d of %0d chains did not flush", failed, CHAINS);
      $error("scan chains broken");
    end else begin
      $display("SCAN PASS: all %0d chains flushed with the length and polarity of the record", CHAINS);
    end
    $finish;
  end

  // Find the length and polarity that a broken chain shows, if any
  task automatic report_fit(int chain);
    for (int flops = 1; flops <= cycles - MIN_FIT; flops++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit fits = 1'b1;
        for (int cycle = flops; cycle < cycles && fits; cycle++) begin
          fits = seen[chain][cycle] === (sent[chain][cycle - flops] ^ invert[0]);
        end
        if (fits) begin
          $display("scan: chain %2d behaves as %0d flops, %s", chain, flops,
                   invert ? "inverting" : "not inverting");
          return;
        end
      end
    end
    $display("scan: chain %2d matches no length of %0d or fewer flops", chain, cycles - MIN_FIT);
  endtask

endmodule

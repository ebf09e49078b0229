// Four-state reset check

`timescale 1ps / 10fs

module bfa_xprop_tb;

  localparam realtime CORE_PERIOD = 740.7;
  localparam int RESET_CYCLES = 4;

  int idle_cycles = 1000;

  // Drive every input to a known value from time zero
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
  logic         st_tready = 1'b1;

  logic [7:0]   axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [7:0]   axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic         irq;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bfa dut (.*);

  // Generate the clocks
  // Both clocks change in one process, so that cfg_clk rises in the same time step as every
  // second core_clk rising edge and neither domain sees the other's flops update first.
  int core_edges = 0;
  int cfg_edges = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      core_edges++;
      if (cfg_clk) cfg_edges++;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  // Release the reset pins
  // Each pin rises on the falling core_clk edge after the fourth rising edge of its own clock.
  int core_release_edge = 0;
  int cfg_release_edge = 0;

  initial begin
    wait (core_edges == RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = core_edges;
    $display("xprop: core_rst_n released after core_clk edge %0d", core_edges);
  end

  initial begin
    wait (cfg_edges == RESET_CYCLES);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    cfg_release_edge = cfg_edges;
    $display("xprop: cfg_rst_n released after cfg_clk edge %0d", cfg_edges);
  end

  // Check the control outputs
  // Outputs are sampled a quarter period after every core_clk rising edge. A domain is judged
  // from the second rising edge of its clock after its pin rises.
  int checks = 0;
  int failures = 0;
  int unknown_samples [string];
  int first_unknown [string];
  bit core_judged = 1'b0;
  bit cfg_judged = 1'b0;

  task automatic check_output(string name, logic [11:0] value);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name] = core_edges;
        $display("xprop: %s is %0b at core_clk edge %0d", name, value, core_edges);
      end
      unknown_samples[name]++;
    end
  endtask

  always @(posedge core_clk) begin
    #(CORE_PERIOD / 4);
    if (!core_judged && core_release_edge > 0 && core_edges >= core_release_edge + 2) begin
      core_judged = 1'b1;
      $display("xprop: core_clk outputs judged from core_clk edge %0d", core_edges);
    end
    if (!cfg_judged && cfg_release_edge > 0 && cfg_edges >= cfg_release_edge + 2) begin
      cfg_judged = 1'b1;
      $display("xprop: cfg_clk outputs judged from core_clk edge %0d (cfg_clk edge %0d)",
               core_edges, cfg_edges);
    end
    if (core_judged) begin
      check_output("fb_tready", 12'(fb_tready));
      check_output("st_tvalid", 12'(st_tvalid));
      check_output("st_tlast", 12'(st_tlast));
      check_output("st_tuser", st_tuser);
    end
    if (cfg_judged) begin
      check_output("axil_awready", 12'(axil_awready));
      check_output("axil_wready", 12'(axil_wready));
      check_output("axil_bvalid", 12'(axil_bvalid));
      check_output("axil_arready", 12'(axil_arready));
      check_output("axil_rvalid", 12'(axil_rvalid));
      check_output("axil_bresp", 12'(axil_bresp));
      check_output("axil_rresp", 12'(axil_rresp));
      check_output("irq", 12'(irq));
    end
  end

  // Run the idle cycles and give the verdict
  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("xprop: both resets low, every input known, %0d idle core_clk cycles after release",
             idle_cycles);
    wait (core_judged && cfg_judged);
    repeat (idle_cycles) @(posedge core_clk);
    #(CORE_PERIOD / 2);
    $display("xprop: %0d samples taken, %0d unknown", checks, failures);
    foreach (unknown_samples[name]) begin
      $display("xprop: %s unknown in %0d samples from core_clk edge %0d", name, unknown_samples[name],
               first_unknown[name]);
    end
    if (failures > 0) begin
      $display("XPROP FAIL: %0d samples of control outputs were X or Z", failures);
      $error("control outputs unknown after reset");
    end else begin
      $display("XPROP PASS: no control output was X or Z after reset");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    static int limit = 1000;
    void'($value$plusargs("idle_cycles=%d", limit));
    #(CORE_PERIOD * (limit + 200));
    $display("XPROP FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule

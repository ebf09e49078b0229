// SRAM access count of a top-level run

module bfa_sram_accesses;

  longint unsigned cycles = 0;

  always @(posedge bfa_tb.dut.u_membank.clk) cycles <= cycles + 1;

  for (genvar u = 0; u < 8; u++) begin : g_user
    longint unsigned reads_a = 0;
    longint unsigned writes_a = 0;
    longint unsigned reads_b = 0;
    longint unsigned writes_b = 0;

    // Count the edges that pass each macro's clock gate
    always @(posedge bfa_tb.dut.u_membank.g_user[u].u_sram_a.macro_clk) begin
      if (bfa_tb.dut.u_membank.g_user[u].write_a_q) writes_a <= writes_a + 1;
      else reads_a <= reads_a + 1;
    end

    always @(posedge bfa_tb.dut.u_membank.g_user[u].u_sram_b.macro_clk) begin
      if (bfa_tb.dut.u_membank.g_user[u].write_b_q) writes_b <= writes_b + 1;
      else reads_b <= reads_b + 1;
    end

    final begin
      $display("SRAM user %0d bank a: %0d reads, %0d writes; bank b: %0d reads, %0d writes; %0d cycles",
               u, reads_a, writes_a, reads_b, writes_b, cycles);
    end
  end

endmodule

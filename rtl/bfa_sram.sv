// SRAM wrapper

module bfa_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         select,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clk;

  // Clock the macro on its accesses only
  // The macro's clock pin draws the same energy on every edge, selected or not. select comes
  // from a register on the free clock, so the gate passes exactly the edges at which ce_in is
  // high.
  bfa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (select)
  );

endmodule

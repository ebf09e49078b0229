// Configuration registers

module bfa_cfg #(
  parameter int NUM_ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [7:0]  axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        irq,

  // Core side
  input  logic [5:0]  core_events,
  input  logic [21:0] status,
  input  logic [7:0]  dropped,
  input  logic [31:0] sounding,
  input  logic [31:0] sounding_users,
  output logic [7:0]  user_mask,
  output logic [15:0] norm_floor,
  output logic        flush
);

  localparam logic [5:0] ID_INDEX             = 6'd0;
  localparam logic [5:0] CONTROL_INDEX        = 6'd1;
  localparam logic [5:0] USER_MASK_INDEX      = 6'd2;
  localparam logic [5:0] NORM_FLOOR_INDEX     = 6'd3;
  localparam logic [5:0] IRQ_ENABLE_INDEX     = 6'd4;
  localparam logic [5:0] EVENTS_INDEX         = 6'd5;
  localparam logic [5:0] STATUS_INDEX         = 6'd6;
  localparam logic [5:0] SOUNDING_INDEX       = 6'd7;
  localparam logic [5:0] SOUNDING_USERS_INDEX = 6'd8;
  localparam logic [5:0] DROPPED_INDEX        = 6'd9;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] ID_VERSION = 8'd2;

  // Write channel
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        have_address_q;
  logic        have_data_q;
  logic [5:0]  write_index_q;
  logic [15:0] write_data_q;
  logic [1:0]  write_strobe_q;
  logic        commit;
  logic        write_clk;

  assign commit = have_address_q && have_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q      <= 1'b1;
      wready_q       <= 1'b1;
      bvalid_q       <= 1'b0;
      bresp_q        <= OKAY;
      have_address_q <= 1'b0;
      have_data_q    <= 1'b0;
    end else begin
      if (axil_awvalid && awready_q) begin
        awready_q      <= 1'b0;
        have_address_q <= 1'b1;
      end
      if (axil_wvalid && wready_q) begin
        wready_q    <= 1'b0;
        have_data_q <= 1'b1;
      end
      if (commit) begin
        have_address_q <= 1'b0;
        have_data_q    <= 1'b0;
        bvalid_q       <= 1'b1;
        bresp_q        <= write_index_q > DROPPED_INDEX ? SLVERR : OKAY;
      end
      if (bvalid_q && axil_bready) begin
        bvalid_q  <= 1'b0;
        awready_q <= 1'b1;
        wready_q  <= 1'b1;
      end
    end
  end

  bfa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((axil_awvalid && awready_q) || (axil_wvalid && wready_q)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (axil_awvalid && awready_q) begin
      write_index_q <= axil_awaddr[7:2];
    end
    if (axil_wvalid && wready_q) begin
      write_data_q   <= axil_wdata[15:0];
      write_strobe_q <= axil_wstrb[1:0];
    end
  end

  assign axil_awready = awready_q && rst_n;
  assign axil_wready  = wready_q && rst_n;
  assign axil_bvalid  = bvalid_q && rst_n;
  assign axil_bresp   = bresp_q;

  // Byte strobes of the committed write
  logic [15:0] write_mask;

  for (genvar i = 0; i < 2; i++) begin : g_strobe
    assign write_mask[8 * i +: 8] = {8{write_strobe_q[i]}};
  end

  // Registers
  logic [7:0]  user_mask_q;
  logic [15:0] norm_floor_q;
  logic [5:0]  irq_enable_q;
  logic [5:0]  events_q;
  logic        flush_q;
  logic        irq_q;
  logic [5:0]  clear;

  assign clear = (commit && write_index_q == EVENTS_INDEX) ? (write_data_q[5:0] & write_mask[5:0]) : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_mask_q  <= 8'hFF;
      norm_floor_q <= 16'h028F;
      irq_enable_q <= '0;
      flush_q      <= 1'b0;
    end else begin
      if (commit && write_index_q == USER_MASK_INDEX) begin
        user_mask_q <= (user_mask_q & ~write_mask[7:0]) | (write_data_q[7:0] & write_mask[7:0]);
      end
      if (commit && write_index_q == NORM_FLOOR_INDEX) begin
        norm_floor_q <= (norm_floor_q & ~write_mask[15:0]) | (write_data_q[15:0] & write_mask[15:0]);
      end
      if (commit && write_index_q == IRQ_ENABLE_INDEX) begin
        irq_enable_q <= (irq_enable_q & ~write_mask[5:0]) | (write_data_q[5:0] & write_mask[5:0]);
      end
      flush_q <= commit && write_index_q == CONTROL_INDEX && write_strobe_q[0] && write_data_q[0];
    end
  end

  // Events from the core are two core cycles long, so each is sampled once; a set wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      irq_q    <= 1'b0;
    end else begin
      events_q <= (events_q & ~clear) | core_events;
      irq_q    <= |(events_q & irq_enable_q);
    end
  end

  // A bank that opens while this domain is in reset captures the reset values
  assign user_mask  = rst_n ? user_mask_q : 8'hFF;
  assign norm_floor = rst_n ? norm_floor_q : 16'h028F;
  assign flush      = flush_q && rst_n;
  assign irq        = irq_q && rst_n;

  // Revision field of ID
  logic [7:0] version;

  bfa_revision #(
    .VERSION (ID_VERSION)
  ) u_revision (
    .version (version)
  );

  // Read channel
  logic        arready_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        have_read_q;
  logic [5:0]  read_index_q;
  logic [31:0] read_value;
  logic        read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q   <= 1'b1;
      rvalid_q    <= 1'b0;
      rresp_q     <= OKAY;
      have_read_q <= 1'b0;
    end else begin
      if (axil_arvalid && arready_q) begin
        arready_q   <= 1'b0;
        have_read_q <= 1'b1;
      end
      if (have_read_q) begin
        have_read_q <= 1'b0;
        rvalid_q    <= 1'b1;
        rresp_q     <= read_index_q > DROPPED_INDEX ? SLVERR : OKAY;
      end
      if (rvalid_q && axil_rready) begin
        rvalid_q  <= 1'b0;
        arready_q <= 1'b1;
      end
    end
  end

  always_comb begin
    case (read_index_q)
      ID_INDEX:             read_value = {16'h4246, version, 8'(NUM_ENGINES)};
      USER_MASK_INDEX:      read_value = {24'd0, user_mask_q};
      NORM_FLOOR_INDEX:     read_value = {16'd0, norm_floor_q};
      IRQ_ENABLE_INDEX:     read_value = {26'd0, irq_enable_q};
      EVENTS_INDEX:         read_value = {26'd0, events_q};
      STATUS_INDEX:         read_value = {10'd0, status};
      SOUNDING_INDEX:       read_value = sounding;
      SOUNDING_USERS_INDEX: read_value = sounding_users;
      DROPPED_INDEX:        read_value = {24'd0, dropped};
      default:              read_value = '0;
    endcase
  end

  bfa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((axil_arvalid && arready_q) || have_read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (axil_arvalid && arready_q) begin
      read_index_q <= axil_araddr[7:2];
    end
    if (have_read_q) begin
      rdata_q <= read_value;
    end
  end

  assign axil_arready = arready_q && rst_n;
  assign axil_rvalid  = rvalid_q && rst_n;
  assign axil_rresp   = rresp_q;
  assign axil_rdata   = rdata_q;

endmodule

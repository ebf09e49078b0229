// FLUSH edge sweep

`timescale 1ns / 1ps

module bfa_flush_tb;

  localparam real PERIOD_NS = 0.7407;

  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_EVENTS  = 8'h14;
  localparam logic [7:0] ADDR_STATUS  = 8'h18;

  localparam logic [5:0] EVENT_LENGTH = 6'h08;
  localparam logic [5:0] EVENT_STALE  = 6'h10;
  localparam logic [5:0] EVENT_MASKED = 6'h3E;

  localparam int FIRST_OFFSET = -2;
  localparam int LAST_OFFSET  = 4;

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

  logic [7:0]   axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic [7:0]   axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         irq;
  logic [15:0]  scan_out;

  bfa u_bfa (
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
    .st_tready    (1'b1),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // Clocks, cfg_clk rising on the even core_clk edges
  longint edges = 0;

  initial begin : clock_generator
    forever begin
      #(PERIOD_NS / 2.0);
      edges++;
      core_clk = 1'b1;
      cfg_clk = (edges % 2 == 0);
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  int    error_count = 0;
  string first_error = "";

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("[%0d] ERROR: %0s", edges, message);
  endfunction

  // Wait for the falling edge just before the given rising edge
  task automatic wait_before(input longint target);
    while (edges + 1 < target)
      @(negedge core_clk);
    if (edges + 1 != target)
      fail($sformatf("schedule missed edge %0d", target));
  endtask

  task automatic cfg_sync();
    do
      @(negedge core_clk);
    while (edges % 2 == 0);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    cfg_sync();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    cfg_sync();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    repeat (4)
      cfg_sync();
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_sync();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    cfg_sync();
    axil_arvalid = 1'b0;
    while (axil_rvalid !== 1'b1)
      @(negedge core_clk);
    data = axil_rdata;
    cfg_sync();
  endtask

  // Offer one beat and hold it until taken
  task automatic send_beat(input logic [127:0] data, input logic user, input logic last);
    fb_tdata = data;
    fb_tkeep = 16'hFFFF;
    fb_tuser = user;
    fb_tlast = last;
    fb_tvalid = 1'b1;
    while (fb_tready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    fb_tvalid = 1'b0;
  endtask

  function automatic logic [127:0] header_word(input logic [5:0] token, input logic [3:0] user);
    logic [127:0] word;
    word = '0;
    word[5:0] = token;
    word[11:8] = user;
    word[18:16] = 3'd7;
    word[23:22] = 2'd2;
    word[25] = 1'b1;
    word[27:26] = 2'd1;
    word[39:32] = 8'h20;
    return word;
  endfunction

  // Write FLUSH and take a header of the open token at the edge C + offset, where C raises bvalid
  task automatic flush_point(input int offset);
    logic [5:0]  token;
    logic [31:0] events;
    logic [31:0] status;
    longint      address_edge;
    longint      response_edge;
    bit          after;

    token = 6'(8 + offset);

    // empty both banks and open bank A with a cut report of user 0
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10)
      @(negedge core_clk);
    send_beat(header_word(token, 4'd0), 1'b1, 1'b0);
    send_beat('0, 1'b0, 1'b1);
    repeat (20)
      @(negedge core_clk);
    reg_write(ADDR_EVENTS, 32'h3F);

    // take the write at a cfg_clk edge, so that bvalid rises one cfg_clk cycle later
    address_edge = edges + 20 + (edges % 2);
    response_edge = address_edge + 2;
    fork
      begin
        wait_before(address_edge);
        axil_awaddr = ADDR_CONTROL;
        axil_wdata = 32'h1;
        axil_wstrb = 4'hF;
        axil_awvalid = 1'b1;
        axil_wvalid = 1'b1;
        @(negedge core_clk);
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        while (axil_bvalid !== 1'b1)
          @(negedge core_clk);
        if (edges != response_edge)
          fail($sformatf("offset %0d: bvalid rose at edge %0d, expected %0d", offset, edges, response_edge));
      end
      begin
        wait_before(response_edge + offset);
        if (fb_tready !== 1'b1)
          fail($sformatf("offset %0d: fb_tready low at the header's edge", offset));
        send_beat(header_word(token, 4'd1), 1'b1, 1'b0);
        send_beat('0, 1'b0, 1'b1);
      end
    join
    repeat (100)
      @(negedge core_clk);

    // a header taken by the first edge after C joins the closing sounding, a later one is STALE
    after = offset >= 2;
    reg_read(ADDR_EVENTS, events);
    reg_read(ADDR_STATUS, status);
    $display("[%0d] offset %0d: header at edge %0d, bvalid at edge %0d, EVENTS %02h, STATUS %08h", edges, offset,
             response_edge + offset, response_edge, events[5:0], status);
    if ((events[5:0] & EVENT_MASKED) != (after ? EVENT_STALE : EVENT_LENGTH))
      fail($sformatf("offset %0d: EVENTS %02h, expected %02h (header %0s the FLUSH)", offset, events[5:0],
                     after ? EVENT_STALE : EVENT_LENGTH, after ? "after" : "before"));
    if (status[1:0] < 2'd2 || status[4] !== 1'b1 || status[3:2] !== 2'd0)
      fail($sformatf("offset %0d: STATUS %08h, expected bank A closed and bank B the empty load bank", offset,
                     status));
  endtask

  initial begin : main
    repeat (8)
      @(negedge core_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10)
      @(negedge core_clk);

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      flush_point(offset);

    if (error_count == 0) begin
      $display("FLUSH EDGE PASS: %0d offsets", LAST_OFFSET - FIRST_OFFSET + 1);
    end
    else begin
      $display("FLUSH EDGE FAIL: %0d errors, first: %0s", error_count, first_error);
      $error("%0s", first_error);
    end
    $finish;
  end

endmodule

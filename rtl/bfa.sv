// Mender-BFA top

module bfa #(
  parameter int NUM_ENGINES = 2
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // Feedback stream
  input  logic [127:0] fb_tdata,
  input  logic [15:0]  fb_tkeep,
  input  logic         fb_tuser,
  input  logic         fb_tlast,
  input  logic         fb_tvalid,
  output logic         fb_tready,

  // Steering stream
  output logic [127:0] st_tdata,
  output logic [11:0]  st_tuser,
  output logic         st_tlast,
  output logic         st_tvalid,
  input  logic         st_tready,

  // AXI4-Lite
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [7:0]   axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  bfa_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .reset_n     (core_rst_sync_n)
  );

  bfa_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_pin_n (cfg_rst_n),
    .reset_n     (cfg_rst_sync_n)
  );

  // Configuration and events
  logic [7:0]  user_mask;
  logic [15:0] norm_floor;
  logic        flush;
  logic [4:0]  parser_events;
  logic [7:0]  dropped;
  logic        done_event;
  logic [21:0] status;
  logic [31:0] sounding;
  logic [31:0] sounding_users;

  bfa_cfg #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_cfg (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_sync_n),
    .scan_en        (scan_en),
    .axil_awaddr    (axil_awaddr),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_araddr    (axil_araddr),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .irq            (irq),
    .core_events    ({parser_events, done_event}),
    .status         (status),
    .dropped        (dropped),
    .sounding       (sounding),
    .sounding_users (sounding_users),
    .user_mask      (user_mask),
    .norm_floor     (norm_floor),
    .flush          (flush)
  );

  // Parser
  logic         load_bank;
  logic [1:0]   load_state;
  logic [5:0]   load_token;
  logic [7:0]   load_mask;
  logic         last_valid;
  logic [5:0]   last_token;
  logic         open_bank;
  logic [5:0]   open_token;
  logic         accept_user;
  logic [2:0]   accept_index;
  logic [7:0]   accept_average;
  logic         load_user;
  logic [2:0]   load_index;
  logic         close_bank;
  logic         parser_valid;
  logic         parser_write;
  logic         parser_bank;
  logic [2:0]   parser_user;
  logic [7:0]   parser_address;
  logic [115:0] parser_data;
  logic [111:0] read_data;
  logic [3:0]   read_delta;

  bfa_parser u_parser (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .fb_tdata       (fb_tdata),
    .fb_tkeep       (fb_tkeep),
    .fb_tuser       (fb_tuser),
    .fb_tlast       (fb_tlast),
    .fb_tvalid      (fb_tvalid),
    .fb_tready      (fb_tready),
    .user_mask      (user_mask),
    .flush          (flush),
    .load_bank      (load_bank),
    .load_state     (load_state),
    .load_token     (load_token),
    .load_mask      (load_mask),
    .last_valid     (last_valid),
    .last_token     (last_token),
    .open_bank      (open_bank),
    .open_token     (open_token),
    .accept_user    (accept_user),
    .accept_index   (accept_index),
    .accept_average (accept_average),
    .load_user      (load_user),
    .load_index     (load_index),
    .close_bank     (close_bank),
    .sram_valid     (parser_valid),
    .sram_write     (parser_write),
    .sram_bank      (parser_bank),
    .sram_user      (parser_user),
    .sram_address   (parser_address),
    .sram_data      (parser_data),
    .read_data      (read_data),
    .events         (parser_events),
    .dropped        (dropped)
  );

  // Memories
  logic         fetch_valid;
  logic         fetch_bank;
  logic [2:0]   fetch_user;
  logic [7:0]   fetch_address;
  logic         fetch_ready;
  logic         read_valid;
  logic         read_bank;
  logic [5:0]   read_token;
  logic [8:0]   read_reference;
  logic [7:0]   read_loaded;
  logic [7:0]   read_mask;
  logic [15:0]  read_floor;
  logic [63:0]  read_average;
  logic         read_done;

  bfa_membank u_membank (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .user_mask      (user_mask),
    .norm_floor     (norm_floor),
    .open_bank      (open_bank),
    .open_token     (open_token),
    .accept_user    (accept_user),
    .accept_index   (accept_index),
    .accept_average (accept_average),
    .load_user      (load_user),
    .load_index     (load_index),
    .close_bank     (close_bank),
    .load_bank      (load_bank),
    .load_state     (load_state),
    .load_token     (load_token),
    .load_mask      (load_mask),
    .last_valid     (last_valid),
    .last_token     (last_token),
    .parser_valid   (parser_valid),
    .parser_write   (parser_write),
    .parser_bank    (parser_bank),
    .parser_user    (parser_user),
    .parser_address (parser_address),
    .parser_data    (parser_data),
    .fetch_valid    (fetch_valid),
    .fetch_bank     (fetch_bank),
    .fetch_user     (fetch_user),
    .fetch_address  (fetch_address),
    .fetch_ready    (fetch_ready),
    .read_data      (read_data),
    .read_delta     (read_delta),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_token     (read_token),
    .read_reference (read_reference),
    .read_loaded    (read_loaded),
    .read_mask      (read_mask),
    .read_floor     (read_floor),
    .read_average   (read_average),
    .read_done      (read_done),
    .status         (status)
  );

  // Tone fetch
  logic                   identity_valid;
  logic [30:0]            identity;
  logic                   identity_ready;
  logic [NUM_ENGINES-1:0] tone_valid;
  logic [NUM_ENGINES-1:0] tone_ready;
  logic [2:0]             tone_user;
  logic [111:0]           tone_angles;
  logic                   tone_active;
  logic [10:0]            tone_mant;
  logic [3:0]             tone_exponent;
  logic [15:0]            tone_msq;
  logic [15:0]            tone_floor;
  logic [7:0]             tone_index;
  logic                   tone_last;

  bfa_fetch #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_fetch (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_token      (read_token),
    .read_reference  (read_reference),
    .read_loaded     (read_loaded),
    .read_mask       (read_mask),
    .read_floor      (read_floor),
    .read_average    (read_average),
    .read_done       (read_done),
    .request_valid   (fetch_valid),
    .request_bank    (fetch_bank),
    .request_user    (fetch_user),
    .request_address (fetch_address),
    .request_ready   (fetch_ready),
    .read_data       (read_data),
    .read_delta      (read_delta),
    .identity_valid  (identity_valid),
    .identity        (identity),
    .identity_ready  (identity_ready),
    .tone_valid      (tone_valid),
    .tone_ready      (tone_ready),
    .tone_user       (tone_user),
    .tone_angles     (tone_angles),
    .tone_active     (tone_active),
    .tone_mant       (tone_mant),
    .tone_exponent   (tone_exponent),
    .tone_msq        (tone_msq),
    .tone_floor      (tone_floor),
    .tone_index      (tone_index),
    .tone_last       (tone_last)
  );

  // Tone engines
  logic [NUM_ENGINES-1:0]     result_valid;
  logic [NUM_ENGINES-1:0]     result_ready;
  logic [NUM_ENGINES*192-1:0] result_q;
  logic [NUM_ENGINES*16-1:0]  result_field;
  logic [NUM_ENGINES*8-1:0]   result_tone;
  logic [NUM_ENGINES-1:0]     result_last;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    bfa_engine u_engine (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .scan_en    (scan_en),
      .in_valid   (tone_valid[e]),
      .in_ready   (tone_ready[e]),
      .in_user    (tone_user),
      .in_angles  (tone_angles),
      .in_active  (tone_active),
      .in_mant    (tone_mant),
      .in_exp     (tone_exponent),
      .in_msq     (tone_msq),
      .in_floor   (tone_floor),
      .in_tone    (tone_index),
      .in_last    (tone_last),
      .out_valid  (result_valid[e]),
      .out_ready  (result_ready[e]),
      .out_user   (),
      .out_q      (result_q[192 * e +: 192]),
      .out_field  (result_field[16 * e +: 16]),
      .out_tone   (result_tone[8 * e +: 8]),
      .out_last   (result_last[e])
    );
  end

  // Formatter
  bfa_formatter #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_formatter (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_q       (result_q),
    .result_field   (result_field),
    .result_tone    (result_tone),
    .result_last    (result_last),
    .identity_valid (identity_valid),
    .identity       (identity),
    .identity_ready (identity_ready),
    .st_tdata       (st_tdata),
    .st_tuser       (st_tuser),
    .st_tlast       (st_tlast),
    .st_tvalid      (st_tvalid),
    .st_tready      (st_tready),
    .sounding       (sounding),
    .sounding_users (sounding_users),
    .done_event     (done_event)
  );

endmodule

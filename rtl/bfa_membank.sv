// Memory banks

module bfa_membank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration levels, captured when a bank opens
  input  logic [7:0]   user_mask,
  input  logic [15:0]  norm_floor,

  // Sounding commands
  input  logic         open_bank,
  input  logic [5:0]   open_token,
  input  logic         accept_user,
  input  logic [2:0]   accept_index,
  input  logic [7:0]   accept_average,
  input  logic         load_user,
  input  logic [2:0]   load_index,
  input  logic         close_bank,

  // Load bank
  output logic         load_bank,
  output logic [1:0]   load_state,
  output logic [5:0]   load_token,
  output logic [7:0]   load_mask,
  output logic         last_valid,
  output logic [5:0]   last_token,

  // Parser port
  input  logic         parser_valid,
  input  logic         parser_write,
  input  logic         parser_bank,
  input  logic [2:0]   parser_user,
  input  logic [7:0]   parser_address,
  input  logic [115:0] parser_data,

  // Fetch port
  input  logic         fetch_valid,
  input  logic         fetch_bank,
  input  logic [2:0]   fetch_user,
  input  logic [7:0]   fetch_address,
  output logic         fetch_ready,

  // Read data, valid four cycles after a read is taken, and its delta SNR a cycle earlier
  output logic [111:0] read_data,
  output logic [3:0]   read_delta,

  // Bank being read
  output logic         read_valid,
  output logic         read_bank,
  output logic [5:0]   read_token,
  output logic [8:0]   read_reference,
  output logic [7:0]   read_loaded,
  output logic [7:0]   read_mask,
  output logic [15:0]  read_floor,
  output logic [63:0]  read_average,
  input  logic         read_done,

  // STATUS fields
  output logic [21:0]  status
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] CLOSED  = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  localparam int GROUPS = 4;

  // Bank state
  logic [1:0]  state_q     [2];
  logic [5:0]  token_q     [2];
  logic [7:0]  mask_q      [2];
  logic [7:0]  loaded_q    [2];
  logic [15:0] floor_q     [2];
  logic [7:0]  average_q   [2][8];
  logic [8:0]  reference_q [2];
  logic        summing_q   [2];
  logic        comparing_q [2];
  logic [2:0]  sum_index_q [2];
  logic [8:0]  candidate_q [2];
  logic        reading_bank_q;
  logic        load_bank_q;
  logic        last_valid_q;
  logic [5:0]  last_token_q;

  logic        full_close;
  logic        close_now;
  logic        read_bank_now;

  // Close on the last user of the mask, on a new token or on FLUSH
  assign full_close = load_user && ((loaded_q[load_bank_q] | (8'd1 << load_index)) == mask_q[load_bank_q]);
  assign close_now  = (close_bank || full_close) && state_q[load_bank_q] == LOADING;

  assign read_bank_now = reading_bank_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       is_load;
    logic       start_read;

    assign is_load    = load_bank_q == 1'(b);
    assign start_read = state_q[b] == CLOSED && !summing_q[b] && !comparing_q[b] && state_q[1 - b] != READING;

    // Bank state and identity
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[b]  <= EMPTY;
        token_q[b]  <= '0;
        loaded_q[b] <= '0;
      end else begin
        if (is_load && open_bank) begin
          state_q[b]  <= LOADING;
          token_q[b]  <= open_token;
          loaded_q[b] <= '0;
        end else if (is_load && close_now) begin
          state_q[b] <= CLOSED;
        end else if (start_read) begin
          state_q[b] <= READING;
        end else if (state_q[b] == READING && read_done && read_bank_now == 1'(b)) begin
          state_q[b]  <= EMPTY;
          token_q[b]  <= '0;
          loaded_q[b] <= '0;
        end

        if (is_load && accept_user && !open_bank) begin
          loaded_q[b][accept_index] <= 1'b0;
        end
        if (is_load && load_user) begin
          loaded_q[b][load_index] <= 1'b1;
        end
      end
    end

    // Captured configuration
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mask_q[b]  <= '0;
        floor_q[b] <= '0;
      end else if (is_load && open_bank) begin
        mask_q[b]  <= user_mask;
        floor_q[b] <= norm_floor;
      end
    end

    // Average SNR index per user
    always_ff @(posedge clk) begin
      if (is_load && accept_user) begin
        average_q[b][accept_index] <= accept_average;
      end
    end

    // Find the reference over the eight users after the close, one user a cycle in two stages
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        summing_q[b]   <= 1'b0;
        comparing_q[b] <= 1'b0;
        sum_index_q[b] <= '0;
        reference_q[b] <= 9'd28;
      end else begin
        comparing_q[b] <= summing_q[b];
        if (is_load && close_now) begin
          summing_q[b]   <= 1'b1;
          sum_index_q[b] <= '0;
          reference_q[b] <= 9'd28;
        end else if (summing_q[b]) begin
          sum_index_q[b] <= sum_index_q[b] + 3'd1;
          if (sum_index_q[b] == 3'd7) begin
            summing_q[b] <= 1'b0;
          end
        end
        if (comparing_q[b] && candidate_q[b] > reference_q[b]) begin
          reference_q[b] <= candidate_q[b];
        end
      end
    end

    always_ff @(posedge clk) begin
      candidate_q[b] <= loaded_q[b][sum_index_q[b]] ? 9'd28 + {1'b0, average_q[b][sum_index_q[b]]} : 9'd28;
    end
  end

  // Bank being read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_bank_q <= 1'b0;
    end else if (state_q[0] == CLOSED && !summing_q[0] && !comparing_q[0] && state_q[1] != READING) begin
      reading_bank_q <= 1'b0;
    end else if (state_q[1] == CLOSED && !summing_q[1] && !comparing_q[1] && state_q[0] != READING) begin
      reading_bank_q <= 1'b1;
    end
  end

  // Load pointer and last closed token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_bank_q  <= 1'b0;
      last_valid_q <= 1'b0;
      last_token_q <= '0;
    end else if (close_now) begin
      load_bank_q  <= !load_bank_q;
      last_valid_q <= 1'b1;
      last_token_q <= token_q[load_bank_q];
    end
  end

  assign load_bank  = load_bank_q;
  assign load_state = state_q[load_bank_q];
  assign load_token = token_q[load_bank_q];
  assign load_mask  = mask_q[load_bank_q];
  assign last_valid = last_valid_q;
  assign last_token = last_token_q;

  assign read_valid     = state_q[0] == READING || state_q[1] == READING;
  assign read_bank      = read_bank_now;
  assign read_token     = token_q[read_bank_now];
  assign read_reference = reference_q[read_bank_now];
  assign read_loaded    = loaded_q[read_bank_now];
  assign read_mask      = mask_q[read_bank_now];
  assign read_floor     = floor_q[read_bank_now];
  for (genvar u = 0; u < 8; u++) begin : g_average
    assign read_average[8 * u +: 8] = average_q[read_bank_now][u];
  end

  // The load bank's token and loaded users read zero unless that bank is loading
  logic load_loading;

  assign load_loading = state_q[load_bank_q] == LOADING;
  assign status       = {load_loading ? token_q[load_bank_q] : 6'd0, load_loading ? loaded_q[load_bank_q] : 8'd0,
                         3'b000, load_bank_q, state_q[1], state_q[0]};

  // Parser reads own the read bus, so fetch reads wait for the other cycles
  assign fetch_ready = !(parser_valid && !parser_write);

  // SRAM pairs, each with its own request register beside the macros
  logic [115:0] pair_read_a [8];
  logic [115:0] pair_read_b [8];
  logic         pair_taken_a [8];
  logic         pair_taken_b [8];

  for (genvar u = 0; u < 8; u++) begin : g_user
    logic         parser_hit;
    logic         fetch_hit;
    logic         parser_a;
    logic         parser_b;
    logic         fetch_a;
    logic         fetch_b;
    logic         select_a_q;
    logic         select_b_q;
    logic         write_a_q;
    logic         write_b_q;
    logic [7:0]   address_a_q;
    logic [7:0]   address_b_q;
    logic [115:0] data_q;
    logic         taken_a_q;
    logic         taken_b_q;
    logic         address_clk;
    logic         data_clk;
    logic [127:0] read_a;
    logic [127:0] read_b;

    assign parser_hit = parser_valid && parser_user == 3'(u);
    assign fetch_hit  = fetch_valid && fetch_ready && fetch_user == 3'(u);
    assign parser_a   = parser_hit && !parser_bank;
    assign parser_b   = parser_hit && parser_bank;
    assign fetch_a    = fetch_hit && !fetch_bank;
    assign fetch_b    = fetch_hit && fetch_bank;

    // The parser writes only the load bank and fetch reads only the bank being read. The check
    // starts once the domain has been in reset, since the registers hold any value before that.
`ifndef SYNTHESIS
    logic reset_seen = 1'b0;
    always @(posedge clk) if (rst_n === 1'b0) reset_seen <= 1'b1;
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                     !(parser_a && fetch_a) && !(parser_b && fetch_b));

    // Check that read data is taken only from a read that reached the macro
    // Behind its clock gate the macro holds its last word through cycles without an access, so a
    // read of stale data no longer turns to X. Each macro's last read is kept as a count of clock
    // edges, taken on the macro's own gated clock.
    longint unsigned clock_edges = 0;
    longint unsigned read_edge_a = 0;
    longint unsigned read_edge_b = 0;
    always @(posedge clk) clock_edges <= clock_edges + 1;
    always @(posedge u_sram_a.macro_clk) if (select_a_q === 1'b1 && write_a_q === 1'b0) read_edge_a <= clock_edges + 1;
    always @(posedge u_sram_b.macro_clk) if (select_b_q === 1'b1 && write_b_q === 1'b0) read_edge_b <= clock_edges + 1;
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                     (!taken_a_q || read_edge_a == clock_edges) && (!taken_b_q || read_edge_b == clock_edges))
      else $error("stale SRAM read of user %0d", u);
`endif

    // Register the request next to the pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_a_q <= 1'b0;
        select_b_q <= 1'b0;
        write_a_q  <= 1'b0;
        write_b_q  <= 1'b0;
      end else begin
        select_a_q <= parser_a || fetch_a;
        select_b_q <= parser_b || fetch_b;
        write_a_q  <= parser_a && parser_write;
        write_b_q  <= parser_b && parser_write;
      end
    end

    bfa_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (parser_hit || fetch_hit),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_a_q <= parser_a ? parser_address : fetch_address;
      address_b_q <= parser_b ? parser_address : fetch_address;
    end

    bfa_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (parser_hit && parser_write),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= parser_data;
    end

    bfa_sram u_sram_a (
      .clk        (clk),
      .scan_en    (scan_en),
      .select     (select_a_q),
      .write      (write_a_q),
      .address    (address_a_q),
      .write_data ({12'b0, data_q}),
      .read_data  (read_a)
    );

    bfa_sram u_sram_b (
      .clk        (clk),
      .scan_en    (scan_en),
      .select     (select_b_q),
      .write      (write_b_q),
      .address    (address_b_q),
      .write_data ({12'b0, data_q}),
      .read_data  (read_b)
    );

    // Mark the macros whose output holds a read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken_a_q <= 1'b0;
        taken_b_q <= 1'b0;
      end else begin
        taken_a_q <= select_a_q && !write_a_q;
        taken_b_q <= select_b_q && !write_b_q;
      end
    end

    assign pair_read_a[u]  = read_a[115:0];
    assign pair_read_b[u]  = read_b[115:0];
    assign pair_taken_a[u] = taken_a_q;
    assign pair_taken_b[u] = taken_b_q;
  end

  // Read mux, first stage: one register per two pairs
  logic [GROUPS-1:0] group_valid_q;
  logic [115:0]      group_data_q [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic         hit;
    logic [115:0] merged;
    logic         group_clk;
    logic [115:0] data_q;

    assign hit = pair_taken_a[2 * g] || pair_taken_b[2 * g] || pair_taken_a[2 * g + 1] || pair_taken_b[2 * g + 1];

    always_comb begin
      merged = '0;
      for (int p = 2 * g; p < 2 * g + 2; p++) begin
        merged = merged | (pair_read_a[p] & {116{pair_taken_a[p]}}) | (pair_read_b[p] & {116{pair_taken_b[p]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid_q[g] <= 1'b0;
      end else begin
        group_valid_q[g] <= hit;
      end
    end

    bfa_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      data_q <= merged;
    end

    assign group_data_q[g] = data_q;
  end

  // Read mux, second stage
  logic [115:0] collected;
  logic [111:0] read_data_q;
  logic         read_clk;

  always_comb begin
    collected = '0;
    for (int g = 0; g < GROUPS; g++) begin
      collected = collected | (group_data_q[g] & {116{group_valid_q[g]}});
    end
  end

  bfa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|group_valid_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= collected[111:0];
  end

  assign read_data  = read_data_q;
  assign read_delta = collected[115:112];

endmodule

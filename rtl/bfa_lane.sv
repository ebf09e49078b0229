// MGS lane

module bfa_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pass, first read in the cycle after pass_start
  input  logic        pass_start,
  input  logic        pass_update,
  input  logic        pass_slot,
  input  logic [1:0]  pass_set,
  input  logic        pass_phase,

  // basis element from the norm-and-scale stage
  input  logic [23:0] basis,

  // side port: reads for the norm stage and the basis, q written back
  input  logic        side_read,
  input  logic [1:0]  side_set,
  input  logic        side_slot,
  output logic [23:0] side_head,
  input  logic        push,
  input  logic [1:0]  push_set,
  input  logic        push_slot,

  // V rebuild writes
  input  logic        rebuild_write,
  input  logic [1:0]  rebuild_set,
  input  logic        rebuild_slot,
  input  logic [23:0] rebuild_data,

  // output drain
  input  logic        drain_read,
  input  logic [1:0]  drain_set,
  input  logic        drain_slot,
  output logic [23:0] drain_head,

  // updated element, to the norm stage
  output logic [23:0] result
);

  typedef struct packed {
    logic       first;
    logic       last;
    logic       update;
    logic       slot;
    logic [1:0] set;
    logic       phase;
  } control_t;

  // Working vectors
  // Chain 2*set+slot holds user lane+4*slot of that working set, element 0 at
  // the head. Every access shifts the whole chain, so no element is muxed.
  logic [23:0] head [8];
  logic [23:0] rounded;
  logic [23:0] b_q;
  logic [23:0] res_q;
  control_t    c_wb;
  logic        v_wb;

  logic        rd_active;
  logic [2:0]  rd_count;
  logic        rd_update;
  logic        rd_slot;
  logic [1:0]  rd_set;
  logic        rd_phase;

  // Chain writes from the lane
  // The schedule gives a lane one write a cycle, either an updated element or
  // q from the basis copy.
  logic [23:0] write_data;

  assign write_data = v_wb && c_wb.update ? res_q : b_q;

  for (genvar c = 0; c < 6; c++) begin : g_chain
    localparam logic [1:0] SET = 2'(c / 2);
    localparam logic SLOT = 1'(c % 2);

    logic        rd_hit;
    logic        wb_hit;
    logic        side_hit;
    logic        push_hit;
    logic        rebuild_hit;
    logic        drain_hit;
    logic        shift;
    logic        chain_clk;
    logic [23:0] tail;
    logic [23:0] element_q [8];

    assign rd_hit = rd_active && rd_set == SET && rd_slot == SLOT;
    assign wb_hit = v_wb && c_wb.update && c_wb.set == SET && c_wb.slot == SLOT;
    assign side_hit = side_read && side_set == SET && side_slot == SLOT;
    assign push_hit = push && push_set == SET && push_slot == SLOT;
    assign rebuild_hit = rebuild_write && rebuild_set == SET && rebuild_slot == SLOT;
    assign drain_hit = drain_read && drain_set == SET && drain_slot == SLOT;
    assign shift = rd_hit || wb_hit || side_hit || push_hit || rebuild_hit || drain_hit;

    // select the tail, rotating by default
    always_comb begin
      if (wb_hit || push_hit) begin
        tail = write_data;
      end else if (rebuild_hit) begin
        tail = rebuild_data;
      end else begin
        tail = head[c];
      end
    end

    bfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    // Even positions hold the complement. The library's flip-flops have an
    // inverted output only, so each link of the chain then needs no inverter.
    always_ff @(posedge chain_clk) begin
      for (int n = 0; n < 7; n++) begin
        element_q[n] <= ~element_q[n + 1];
      end
      element_q[7] <= tail;
    end

    assign head[c] = ~element_q[0];
  end

  // Set 3 never occurs. Its chains read as those of set 2, so that the heads
  // are selected without an index past the end.
  assign head[6] = head[4];
  assign head[7] = head[5];

  assign side_head = head[{side_set, side_slot}];
  assign drain_head = head[{drain_set, drain_slot}];

  // Pass control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_active <= 1'b0;
      rd_count <= 3'd0;
    end else if (pass_start) begin
      rd_active <= 1'b1;
      rd_count <= 3'd0;
    end else if (rd_active) begin
      rd_active <= rd_count != 3'd7;
      rd_count <= rd_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      rd_update <= pass_update;
      rd_slot <= pass_slot;
      rd_set <= pass_set;
      rd_phase <= pass_phase;
    end
  end

  // Control pipeline, one stage per datapath stage
  control_t c_read;
  control_t c_op;
  control_t c_mul;
  control_t c_sum;
  control_t c_acc;
  control_t c_rnd;
  logic     v_op;
  logic     v_mul;
  logic     v_sum;
  logic     v_acc;
  logic     v_rnd;

  always_comb begin
    c_read.first = rd_count == 3'd0;
    c_read.last = rd_count == 3'd7;
    c_read.update = rd_update;
    c_read.slot = rd_slot;
    c_read.set = rd_set;
    c_read.phase = rd_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_op <= 1'b0;
      v_mul <= 1'b0;
      v_sum <= 1'b0;
      v_acc <= 1'b0;
      v_rnd <= 1'b0;
      v_wb <= 1'b0;
    end else begin
      v_op <= rd_active;
      v_mul <= v_op;
      v_sum <= v_mul;
      v_acc <= v_sum;
      v_rnd <= v_acc;
      v_wb <= v_rnd;
    end
  end

  // Stage clocks
  // A stage loads only in the cycle that the stage before it holds a valid element, so an idle
  // lane keeps its last values. The multipliers span two stages and take the union.
  logic read_clk;
  logic op_clk;
  logic mul_clk;
  logic sum_clk;
  logic acc_clk;
  logic rnd_clk;
  logic multiply_clk;

  bfa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_active),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  bfa_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (v_op),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  bfa_clock_gate u_mul_gate (
    .clk         (clk),
    .enable      (v_mul),
    .test_enable (scan_en),
    .gated_clk   (mul_clk)
  );

  bfa_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (v_sum),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  bfa_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (v_acc),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  bfa_clock_gate u_rnd_gate (
    .clk         (clk),
    .enable      (v_rnd),
    .test_enable (scan_en),
    .gated_clk   (rnd_clk)
  );

  bfa_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (v_op || v_mul),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge read_clk) begin
    c_op <= c_read;
  end

  always_ff @(posedge op_clk) begin
    c_mul <= c_op;
  end

  always_ff @(posedge mul_clk) begin
    c_sum <= c_mul;
  end

  always_ff @(posedge sum_clk) begin
    c_acc <= c_sum;
  end

  always_ff @(posedge acc_clk) begin
    c_rnd <= c_acc;
  end

  always_ff @(posedge rnd_clk) begin
    c_wb <= c_rnd;
  end

  // Operands
  // A projection multiplies by the element and an update by r. The element
  // of an update goes down the delay line to the accumulator's load.
  logic [23:0] a_op_q;
  logic [23:0] y_q;
  logic [23:0] a_d1_q;
  logic [23:0] a_d2_q;
  logic [23:0] a_d3_q;
  logic [23:0] r_q [4];

  // An update may read r in the cycle that its projection writes it, so the
  // rounded result is forwarded then.
  logic [23:0] r_read;
  logic        r_forward;

  assign r_forward = v_rnd && c_rnd.last && !c_rnd.update && c_rnd.phase == rd_phase && c_rnd.slot == rd_slot;
  assign r_read = r_forward ? rounded : r_q[{rd_phase, rd_slot}];

  // b_q also feeds the pushes to the chains, which the engine times apart from the
  // pass, so it loads every cycle.
  always_ff @(posedge clk) begin
    b_q <= basis;
  end

  always_ff @(posedge read_clk) begin
    a_op_q <= head[{rd_set, rd_slot}];
    y_q <= rd_update ? r_read : head[{rd_set, rd_slot}];
  end

  always_ff @(posedge op_clk) begin
    a_d1_q <= a_op_q;
  end

  always_ff @(posedge mul_clk) begin
    a_d2_q <= a_d1_q;
  end

  always_ff @(posedge sum_clk) begin
    a_d3_q <= a_d2_q;
  end

  // Complex multiply, two stages
  logic [23:0] product [4];
  logic [11:0] x_part [4];
  logic [11:0] y_part [4];

  assign x_part[0] = b_q[11:0];
  assign y_part[0] = y_q[11:0];
  assign x_part[1] = b_q[23:12];
  assign y_part[1] = y_q[23:12];
  assign x_part[2] = b_q[11:0];
  assign y_part[2] = y_q[23:12];
  assign x_part[3] = b_q[23:12];
  assign y_part[3] = y_q[11:0];

  for (genvar i = 0; i < 4; i++) begin : g_product
    bfa_engine_multiply #(
      .A_WIDTH (12),
      .B_WIDTH (12),
      .SLICE   (6)
    ) u_multiply (
      .clk     (multiply_clk),
      .a       (x_part[i]),
      .b       (y_part[i]),
      .addend  (24'd0),
      .product (product[i])
    );
  end

  // Product sum
  // A projection takes q^H a; an update takes -(r q), so the signs differ.
  logic signed [24:0] sum_re_q;
  logic signed [24:0] sum_im_q;

  always_ff @(posedge sum_clk) begin
    if (c_sum.update) begin
      sum_re_q <= 25'($signed(product[1])) - 25'($signed(product[0]));
      sum_im_q <= -25'($signed(product[2])) - 25'($signed(product[3]));
    end else begin
      sum_re_q <= 25'($signed(product[0])) + 25'($signed(product[1]));
      sum_im_q <= 25'($signed(product[2])) - 25'($signed(product[3]));
    end
  end

  // Accumulator
  // This loop must close in one cycle and is never retimed or split.
  logic               clear;
  logic               load;
  logic signed [27:0] base_re;
  logic signed [27:0] base_im;
  logic signed [28:0] next_re;
  logic signed [28:0] next_im;
  logic signed [27:0] acc_re_q;
  logic signed [27:0] acc_im_q;

  assign clear = v_acc && c_acc.first && !c_acc.update;
  assign load = v_acc && c_acc.update;

  always_comb begin
    if (clear) begin
      base_re = 28'sd0;
      base_im = 28'sd0;
    end else if (load) begin
      base_re = 28'($signed(a_d3_q[11:0])) * 2048;
      base_im = 28'($signed(a_d3_q[23:12])) * 2048;
    end else begin
      base_re = acc_re_q;
      base_im = acc_im_q;
    end
  end

  assign next_re = 29'(base_re) + 29'(sum_re_q);
  assign next_im = 29'(base_im) + 29'(sum_im_q);

  always_ff @(posedge clk) begin
    acc_re_q <= saturate28(next_re);
    acc_im_q <= saturate28(next_im);
  end

  // Round to the element

  assign rounded = {round_element(acc_im_q), round_element(acc_re_q)};

  always_ff @(posedge rnd_clk) begin
    res_q <= rounded;
  end

  assign result = res_q;

  // Projection results, one per slot and tone phase
  for (genvar i = 0; i < 4; i++) begin : g_r
    logic r_write;
    logic r_clk;

    assign r_write = v_rnd && c_rnd.last && !c_rnd.update && {c_rnd.phase, c_rnd.slot} == 2'(i);

    bfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (r_write),
      .test_enable (scan_en),
      .gated_clk   (r_clk)
    );

    logic [23:0] value_q;

    always_ff @(posedge r_clk) begin
      value_q <= rounded;
    end

    assign r_q[i] = value_q;
  end

  function automatic logic signed [27:0] saturate28(input logic signed [28:0] value);
    if (value > 29'sd134217727) begin
      return 28'sd134217727;
    end
    if (value < -29'sd134217728) begin
      return -28'sd134217728;
    end
    return value[27:0];
  endfunction

  // SAT(RND(x, 11), 12)
  function automatic logic [11:0] round_element(input logic signed [27:0] value);
    logic signed [28:0] biased;
    logic signed [17:0] shifted;
    biased = 29'(value) + 29'sd1023 + {28'd0, ~value[27]};
    shifted = biased[28:11];
    if (shifted > 18'sd2047) begin
      return 12'h7FF;
    end
    if (shifted < -18'sd2048) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

endmodule

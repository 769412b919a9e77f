module notch_lane #(
  parameter int SLOTS = 8,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 lane_start,
  input  logic [SLOTS-1:0]     slot_enable,
  input  logic [SLOTS-1:0]     adapt_enable,
  input  logic [SLOTS*8-1:0]   k1,
  input  logic [SLOTS*4-1:0]   step_shift,
  output logic                 sample_rd_en,
  output logic [SLOT_BITS-1:0] sample_rd_slot,
  input  logic [15:0]          sample_rd_data,
  output logic                 out_we,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic [15:0]          out_data,
  output logic                 lane_done,
  output logic                 lane_idle,
  output logic                 lane_compact,
  input  logic                 seed_valid,
  input  logic [SLOT_BITS-1:0] seed_slot,
  input  logic [2:0]           seed_section,
  input  logic                 seed_retire,
  input  logic [23:0]          seed_k0,
  output logic                 seed_ack,
  input  logic                 clear_start,
  output logic                 clear_done,
  input  avs_pkg::bist_req_t   bist_req,
  input  logic [1:0]           bist_sel,
  output logic [1:0]           bist_fail
);

  localparam int CONTEXTS = SLOTS * 8;
  localparam int FORWARD_DELAY = SLOTS - 8;
  localparam int CONTEXT_BITS = SLOT_BITS + 3;
  localparam logic [27:0] DITHER_RESET = 28'h5A5A5A5;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  // issue sequence
  logic                    issue_busy;
  logic [SLOT_BITS-1:0]    issue_slot;
  logic [2:0]              issue_section;
  logic                    issue_now;
  logic                    issue_last;
  logic                    issue_valid;
  logic                    issue_pass;
  logic [CONTEXT_BITS-1:0] issue_context;
  logic                    issue_last_full;
  logic                    issue_last_compact;

  // compact issue order
  logic [COUNT_BITS-1:0]   enabled_count;
  logic [SLOT_BITS-1:0]    first_slot;
  logic [SLOT_BITS-1:0]    next_slot;
  logic                    more_slots;
  logic [2:0]              issue_step;
  logic                    round_spent;

  // stage 1: input register and context address
  logic                    valid_s1;
  logic                    pass_s1;
  logic                    adapt_s1;
  logic [SLOT_BITS-1:0]    slot_s1;
  logic [2:0]              section_s1;
  logic signed [20:0]      x_s1;
  logic                    read_enable;
  logic [7:0]              read_address;

  // stage 2: context read
  logic                    valid_s2;
  logic                    pass_s2;
  logic                    adapt_s2;
  logic [SLOT_BITS-1:0]    slot_s2;
  logic [2:0]              section_s2;
  logic signed [20:0]      x_s2;
  logic [31:0]             context_a;
  logic [31:0]             context_b;

  // stage 3: multiply 1
  logic                    valid_s3;
  logic                    pass_s3;
  logic                    adapt_s3;
  logic [SLOT_BITS-1:0]    slot_s3;
  logic [2:0]              section_s3;
  logic signed [20:0]      x_s3;
  logic                    active_s3;
  logic [3:0]              read_exponent;
  logic [15:0]             read_mantissa;
  logic signed [22:0]      read_v;
  logic signed [21:0]      read_d;
  logic signed [23:0]      read_d_wide;
  logic signed [39:0]      inner_product;

  // stage 4: add
  logic                    valid_s4;
  logic                    pass_s4;
  logic                    adapt_s4;
  logic [SLOT_BITS-1:0]    slot_s4;
  logic [2:0]              section_s4;
  logic signed [20:0]      x_s4;
  logic                    active_s4;
  logic signed [23:0]      inner_product_s4;
  logic [3:0]              exponent_s4;
  logic [14:0]             mantissa_s4;
  logic signed [22:0]      v_s4;
  logic signed [21:0]      d_s4;
  logic [3:0]              half_exponent;
  logic signed [23:0]      inner_shifted;
  logic                    inner_round;
  logic signed [23:0]      total;
  logic [3:0]              state_scale;
  logic signed [22:0]      u0;
  logic signed [23:0]      s_sum;
  logic [7:0]              k1_code;
  logic [14:0]             b_value;
  logic [4:0]              step_shift_total;

  // stage 5: multiply 2
  logic                    valid_s5;
  logic                    pass_s5;
  logic                    adapt_s5;
  logic [SLOT_BITS-1:0]    slot_s5;
  logic [2:0]              section_s5;
  logic                    active_s5;
  logic signed [23:0]      s_s5;
  logic signed [22:0]      u0_s5;
  logic signed [21:0]      d_s5;
  logic signed [22:0]      v_s5;
  logic [3:0]              exponent_s5;
  logic [14:0]             mantissa_s5;
  logic [14:0]             b_s5;
  logic [4:0]              step_shift_s5;
  logic signed [39:0]      outer_product;
  logic signed [24:0]      d_partial;
  logic [27:0]             dither;
  logic [27:0]             dither_mask;

  // stage 6: add
  logic                    valid_s6;
  logic                    pass_s6;
  logic                    adapt_s6;
  logic [SLOT_BITS-1:0]    slot_s6;
  logic [2:0]              section_s6;
  logic                    active_s6;
  logic signed [23:0]      s_s6;
  logic signed [21:0]      outer_product_s6;
  logic signed [24:0]      d_partial_s6;
  logic [27:0]             dither_s6;
  logic [4:0]              step_shift_s6;
  logic signed [22:0]      v_s6;
  logic [3:0]              exponent_s6;
  logic [14:0]             mantissa_s6;
  logic signed [20:0]      q_half;
  logic signed [21:0]      q_full;
  logic signed [24:0]      y_sum;
  logic signed [20:0]      y_value;
  logic signed [25:0]      d_sum;
  logic signed [21:0]      d_next;
  logic signed [29:0]      step_sum;
  logic signed [29:0]      step_wide;
  logic signed [14:0]      step_value;

  // stage 7: gradient step
  logic                    valid_s7;
  logic                    pass_s7;
  logic                    adapt_s7;
  logic [SLOT_BITS-1:0]    slot_s7;
  logic [2:0]              section_s7;
  logic signed [20:0]      y_s7;
  logic signed [21:0]      d_s7;
  logic signed [22:0]      v_s7;
  logic [3:0]              exponent_s7;
  logic [14:0]             mantissa_s7;
  logic signed [14:0]      step_s7;
  logic signed [17:0]      mantissa_sum;
  logic [15:0]             mantissa_normal;
  logic signed [5:0]       exponent_normal;
  logic [3:0]              exponent_next;
  logic [15:0]             mantissa_next;
  logic [3:0]              scale_before;
  logic [3:0]              scale_after;
  logic signed [22:0]      v_next;
  logic [63:0]             context_next;
  logic signed [16:0]      output_rounded;
  logic [15:0]             output_value;

  // stage 8: output register and write-back
  logic signed [20:0]      y_s8;
  logic signed [20:0]      forward_y;
  logic                    write_enable;
  logic [7:0]              write_address;
  logic [31:0]             write_a;
  logic [31:0]             write_b;
  logic [7:0]              tail;
  logic                    running;

  // seeds and retires
  logic                    request_take;
  logic                    request_held;
  logic [SLOT_BITS-1:0]    request_slot;
  logic [2:0]              request_section;
  logic                    request_retire;
  logic [3:0]              request_exponent;
  logic [14:0]             request_mantissa;
  logic [CONTEXT_BITS-1:0] request_context;
  logic                    request_hit;
  logic                    request_idle;
  logic                    request_apply;
  logic [63:0]             seed_context;
  logic [23:0]             seed_c;
  logic [4:0]              seed_zeros;
  logic [23:0]             seed_normal;
  logic [3:0]              seed_exponent;
  logic [14:0]             seed_mantissa;

  // pass-through flags and clear
  logic [CONTEXTS-1:0]     pass_flags;
  logic                    flags_clk;
  logic                    clearing;
  logic                    clear_last;
  logic [CONTEXT_BITS-1:0] clear_address;
  logic                    pass_write;

  // issue order
  // Full order: one section per cycle from lane_start, slot = cycle mod SLOTS, section = cycle div SLOTS, so each
  // slot's next section issues SLOTS cycles after this one. A disabled slot issues nothing but keeps its cycle.
  // Compact order, with 16 slots of which at most 8 are enabled: the enabled slots issue in rounds of 8 cycles, in
  // ascending order at the start of each round, so each slot's next section issues 8 cycles after this one and takes
  // the output of stage 8 directly. The sections pass in the same order as in the full order, so every result and
  // the dither sequence are the same; the lane's clock runs 8 cycles a section in place of 16. The partial-load
  // window of the workload power report (run power-6: 4 axes) showed the lane's gated tree taking as much power as
  // at full load (0.241 of 0.242 mW), since the full order keeps the lane's gate open for all 16 slots.
  // The slot enables are the shadow copy taken at the tick's opening, so they hold still while the lane runs.
  always_comb begin
    enabled_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      enabled_count = enabled_count + COUNT_BITS'(slot_enable[slot]);
    end
  end

  assign lane_compact = (SLOTS > 8) && (enabled_count <= COUNT_BITS'(8));

  always_comb begin
    first_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_enable[slot]) begin
        first_slot = SLOT_BITS'(slot);
      end
    end
  end

  always_comb begin
    next_slot = '0;
    more_slots = 1'b0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_enable[slot] && (SLOT_BITS'(slot) > issue_slot)) begin
        next_slot = SLOT_BITS'(slot);
        more_slots = 1'b1;
      end
    end
  end

  assign issue_now = lane_start | issue_busy;
  assign issue_last_full = (issue_slot == SLOT_BITS'(SLOTS - 1)) & (issue_section == 3'd7);
  assign issue_last_compact = ~round_spent & ~more_slots & (issue_section == 3'd7);
  assign issue_last = lane_compact ? issue_last_compact : issue_last_full;
  assign issue_context = {issue_slot, issue_section};
  assign issue_valid = issue_now & slot_enable[issue_slot] & ~(lane_compact & round_spent);
  assign issue_pass = pass_flags[issue_context];

  // Between ticks the slot counter points at the first slot of the order that the next tick takes. The lane's
  // clock has an edge in the cycle before lane_start, since tick_seq starts a lane only while its gate is open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy <= 1'b0;
      issue_slot <= '0;
      issue_section <= '0;
      issue_step <= '0;
      round_spent <= 1'b0;
    end else if (issue_now && lane_compact) begin
      issue_busy <= ~issue_last;
      issue_step <= issue_last ? 3'd0 : issue_step + 3'd1;
      if (issue_last || (issue_step == 3'd7)) begin
        issue_slot <= first_slot;
        issue_section <= issue_last ? 3'd0 : issue_section + 3'd1;
        round_spent <= 1'b0;
      end else if (more_slots) begin
        issue_slot <= next_slot;
      end else begin
        round_spent <= 1'b1;
      end
    end else if (issue_now) begin
      issue_busy <= ~issue_last;
      issue_slot <= issue_slot + 1'b1;
      if (issue_slot == SLOT_BITS'(SLOTS - 1)) begin
        issue_section <= issue_section + 3'd1;
      end
    end else begin
      issue_slot <= lane_compact ? first_slot : '0;
    end
  end

  // sample of section 0, read from the input buffer in the issue cycle
  assign sample_rd_en = issue_valid & (issue_section == 3'd0);
  assign sample_rd_slot = issue_slot;

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      valid_s1 <= issue_valid;
      read_enable <= issue_valid & ~issue_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      pass_s1 <= issue_pass;
      adapt_s1 <= adapt_enable[issue_slot];
      slot_s1 <= issue_slot;
      section_s1 <= issue_section;
      if (issue_section == 3'd0) begin
        x_s1 <= {sample_rd_data, 5'd0};
      end else begin
        x_s1 <= forward_y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid & ~issue_pass) begin
      read_address <= 8'(issue_context);
    end
  end

  // context memories: read on port A in stage 1, written on port B in stage 8
  sram_2p_256x32 u_ctx_a (
    .clk       (clk),
    .test_mode (test_mode),
    .a_ren     (read_enable),
    .a_addr    (read_address),
    .a_dout_q  (context_a),
    .b_wen     (write_enable),
    .b_addr    (write_address),
    .b_din     (write_a),
    .bist_req  (bist_req),
    .bist_sel  (bist_sel[0]),
    .bist_fail (bist_fail[0])
  );

  sram_2p_256x32 u_ctx_b (
    .clk       (clk),
    .test_mode (test_mode),
    .a_ren     (read_enable),
    .a_addr    (read_address),
    .a_dout_q  (context_b),
    .b_wen     (write_enable),
    .b_addr    (write_address),
    .b_din     (write_b),
    .bist_req  (bist_req),
    .bist_sel  (bist_sel[1]),
    .bist_fail (bist_fail[1])
  );

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s1) begin
      pass_s2 <= pass_s1;
      adapt_s2 <= adapt_s1;
      slot_s2 <= slot_s1;
      section_s2 <= section_s1;
      x_s2 <= x_s1;
    end
  end

  // stage 3: c * d of the previous sample, the mantissa's leading one restored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s2) begin
      pass_s3 <= pass_s2;
      adapt_s3 <= adapt_s2;
      slot_s3 <= slot_s2;
      section_s3 <= section_s2;
      x_s3 <= x_s2;
    end
  end

  assign active_s3 = valid_s3 & ~pass_s3;
  assign read_exponent = context_a[31:28];
  assign read_mantissa = {1'b1, context_a[27:13]};
  assign read_v = {context_a[12:0], context_b[31:22]};
  assign read_d = context_b[21:0];
  assign read_d_wide = 24'(read_d);
  assign inner_product = read_d_wide * $signed({1'b0, read_mantissa});

  // stage 4: inner lattice stage, then s = x + u1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s4 <= 1'b0;
    end else begin
      valid_s4 <= valid_s3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s3) begin
      pass_s4 <= pass_s3;
      adapt_s4 <= adapt_s3;
      slot_s4 <= slot_s3;
      section_s4 <= section_s3;
      x_s4 <= x_s3;
    end
  end

  // the product's bits below 14 never reach the rounded sum, since the shift is at least 15
  always_ff @(posedge clk) begin
    if (active_s3) begin
      inner_product_s4 <= inner_product[37:14];
      exponent_s4 <= read_exponent;
      mantissa_s4 <= read_mantissa[14:0];
      v_s4 <= read_v;
      d_s4 <= read_d;
    end
  end

  assign active_s4 = valid_s4 & ~pass_s4;
  assign half_exponent = 4'((5'(exponent_s4) + 5'd1) >> 1);
  assign inner_shifted = inner_product_s4 >>> (half_exponent + 4'd1);
  assign inner_round = inner_product_s4[{1'b0, half_exponent}];
  assign total = 24'(v_s4) + inner_shifted + 24'(inner_round);
  assign state_scale = {1'b0, exponent_s4[3:1]} + 4'd1;
  assign u0 = 23'(total >>> state_scale);
  assign s_sum = 24'(x_s4) + 24'(u0) - 24'(d_s4);

  // bandwidth coefficient b = (16 + code[3:0]) << code[7:4], held at 2^15 - 1
  assign k1_code = k1[slot_s4*8 +: 8];
  assign b_value = k1_code[7:4] > 4'd10 ? 15'h7FFF : 15'({1'b1, k1_code[3:0]}) << k1_code[7:4];
  assign step_shift_total = 5'(step_shift[slot_s4*4 +: 4]) + 5'd14 - 5'(half_exponent);

  // stage 5: q = b * s
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s5 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4;
    end
  end

  // a pass-through section carries its input as s, which stage 6 then passes on unchanged
  always_ff @(posedge clk) begin
    if (valid_s4) begin
      pass_s5 <= pass_s4;
      adapt_s5 <= adapt_s4;
      slot_s5 <= slot_s4;
      section_s5 <= section_s4;
      if (pass_s4) begin
        s_s5 <= 24'(x_s4);
      end else begin
        s_s5 <= s_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active_s4) begin
      u0_s5 <= u0;
      d_s5 <= d_s4;
      v_s5 <= total > 24'sd4194303 ? 23'h3FFFFF : total < -24'sd4194304 ? 23'h400000 : 23'(total);
      exponent_s5 <= exponent_s4;
      mantissa_s5 <= mantissa_s4;
      b_s5 <= b_value;
      step_shift_s5 <= step_shift_total;
    end
  end

  assign active_s5 = valid_s5 & ~pass_s5;
  assign outer_product = s_s5 * $signed({1'b0, b_s5});
  assign d_partial = 25'(d_s5) - (25'(u0_s5) <<< 1);
  assign dither_mask = 28'((29'd1 << step_shift_s5) - 29'd1);

  // the dither register advances once for every adapting pass, in issue order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= DITHER_RESET;
    end else if (clear_start) begin
      dither <= DITHER_RESET;
    end else if (active_s5 & adapt_s5) begin
      dither <= {dither[26:0], dither[27] ^ dither[24]};
    end
  end

  // stage 6: notch output y = s - q/2 and the new difference state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s6 <= 1'b0;
    end else begin
      valid_s6 <= valid_s5;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s5) begin
      pass_s6 <= pass_s5;
      adapt_s6 <= adapt_s5;
      slot_s6 <= slot_s5;
      section_s6 <= section_s5;
      s_s6 <= s_s5;
    end
  end

  always_ff @(posedge clk) begin
    if (active_s5) begin
      outer_product_s6 <= outer_product[39:18];
      d_partial_s6 <= d_partial;
      dither_s6 <= dither & dither_mask;
      step_shift_s6 <= step_shift_s5;
      v_s6 <= v_s5;
      exponent_s6 <= exponent_s5;
      mantissa_s6 <= mantissa_s5;
    end
  end

  assign active_s6 = valid_s6 & ~pass_s6;
  assign q_half = 21'(outer_product_s6 >>> 2) + 21'(outer_product_s6[1]);
  assign q_full = 22'(outer_product_s6 >>> 1) + 22'(outer_product_s6[0]);
  assign y_sum = 25'(s_s6) - 25'(q_half);
  assign d_sum = 26'(q_full) + 26'(d_partial_s6);
  assign step_sum = 30'(v_s6) + $signed({2'b00, dither_s6});
  assign step_wide = step_sum >>> step_shift_s6;

  always_comb begin
    if (pass_s6) begin
      y_value = 21'(s_s6);
    end else if (y_sum > 25'sd1048575) begin
      y_value = 21'h0FFFFF;
    end else if (y_sum < -25'sd1048576) begin
      y_value = 21'h100000;
    end else begin
      y_value = 21'(y_sum);
    end
  end

  assign d_next = d_sum > 26'sd2097151 ? 22'h1FFFFF : d_sum < -26'sd2097152 ? 22'h200000 : 22'(d_sum);
  assign step_value = step_wide > 30'sd16383 ? 15'h3FFF : step_wide < -30'sd16384 ? 15'h4000 : 15'(step_wide);

  // stage 7: gradient step on the sign of y, renormalized, v rescaled when the scale changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s7 <= 1'b0;
    end else begin
      valid_s7 <= valid_s6;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s6) begin
      pass_s7 <= pass_s6;
      adapt_s7 <= adapt_s6;
      slot_s7 <= slot_s6;
      section_s7 <= section_s6;
      y_s7 <= y_value;
    end
  end

  always_ff @(posedge clk) begin
    if (active_s6) begin
      d_s7 <= d_next;
      v_s7 <= v_s6;
      exponent_s7 <= exponent_s6;
      mantissa_s7 <= mantissa_s6;
      step_s7 <= step_value;
    end
  end

  always_comb begin
    if (y_s7 < 0) begin
      mantissa_sum = $signed({2'b01, mantissa_s7}) + 18'(step_s7);
    end else begin
      mantissa_sum = $signed({2'b01, mantissa_s7}) - 18'(step_s7);
    end
    if (mantissa_sum > 18'sd65535) begin
      mantissa_normal = 16'(mantissa_sum >>> 1);
      exponent_normal = $signed({2'b00, exponent_s7}) - 6'sd1;
    end else if (mantissa_sum < 18'sd32768) begin
      mantissa_normal = 16'(mantissa_sum <<< 1);
      exponent_normal = $signed({2'b00, exponent_s7}) + 6'sd1;
    end else begin
      mantissa_normal = 16'(mantissa_sum);
      exponent_normal = $signed({2'b00, exponent_s7});
    end
  end

  always_comb begin
    if (!adapt_s7) begin
      exponent_next = exponent_s7;
      mantissa_next = {1'b1, mantissa_s7};
    end else if (exponent_normal < 6'sd1) begin
      exponent_next = 4'd1;
      mantissa_next = 16'hFFFF;
    end else if (exponent_normal > 6'sd15) begin
      exponent_next = 4'd15;
      mantissa_next = 16'h8000;
    end else begin
      exponent_next = 4'(exponent_normal);
      mantissa_next = mantissa_normal;
    end
  end

  assign scale_before = {1'b0, exponent_s7[3:1]};
  assign scale_after = {1'b0, exponent_next[3:1]};

  always_comb begin
    if (scale_after > scale_before) begin
      if (v_s7 > 23'sd2097151) begin
        v_next = 23'h3FFFFF;
      end else if (v_s7 < -23'sd2097152) begin
        v_next = 23'h400000;
      end else begin
        v_next = v_s7 <<< 1;
      end
    end else if (scale_after < scale_before) begin
      v_next = v_s7 >>> 1;
    end else begin
      v_next = v_s7;
    end
  end

  assign context_next = {exponent_next, mantissa_next[14:0], v_next, d_s7};

  // last section: the output rounded to 16 bits and saturated
  assign output_rounded = 17'(y_s7 >>> 5) + 17'(y_s7[4]);
  assign output_value = output_rounded > 17'sd32767 ? 16'h7FFF : 16'(output_rounded);

  // seed conversion on entry: c = 1 + k0 from the Q1.23 seed, normalized to exponent and mantissa
  assign seed_c = {~seed_k0[23], seed_k0[22:0]};

  always_comb begin
    seed_zeros = 5'd24;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (seed_c[bit_index]) begin
        seed_zeros = 5'(23 - bit_index);
      end
    end
  end

  assign seed_normal = seed_c << seed_zeros;

  always_comb begin
    if (seed_zeros < 5'd2) begin
      seed_exponent = 4'd1;
      seed_mantissa = 15'h7FFF;
    end else if (seed_zeros > 5'd16) begin
      seed_exponent = 4'd15;
      seed_mantissa = 15'h0000;
    end else begin
      seed_exponent = 4'(seed_zeros - 5'd1);
      seed_mantissa = seed_normal[22:8];
    end
  end

  // a request is taken into the lane, then applied at its section's gradient step or while the lane is idle
  assign request_take = seed_valid & ~request_held & ~seed_ack;
  assign request_context = {request_slot, request_section};
  assign request_hit = request_held & valid_s7 & (slot_s7 == request_slot) & (section_s7 == request_section);
  assign request_idle = request_held & ~running & ~lane_start & ~clearing;
  assign request_apply = request_hit | request_idle;
  assign seed_context = {request_exponent, request_mantissa, 45'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      seed_ack <= 1'b0;
    end else begin
      seed_ack <= request_apply;
      if (request_take) begin
        request_held <= 1'b1;
      end else if (request_apply) begin
        request_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      request_slot <= seed_slot;
      request_section <= seed_section;
      request_retire <= seed_retire;
      request_exponent <= seed_exponent;
      request_mantissa <= seed_mantissa;
    end
  end

  // pass-through flags: set by clear and retire, cleared by seed
  // Each write changes one flag, so the flags share one clock gate that
  // opens only for a clear or a request.
  cg_cell u_flags_gate (
    .clk_in      (clk),
    .enable      (clear_start | request_apply),
    .test_enable (scan_en),
    .clk_out     (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_flags <= '1;
    end else if (clear_start) begin
      pass_flags <= '1;
    end else if (request_apply) begin
      pass_flags[request_context] <= request_retire;
    end
  end

  // clear: every used context written with zeros through port B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_address <= '0;
      clear_last <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_last;
      clear_last <= clearing & (clear_address == CONTEXT_BITS'(CONTEXTS - 1));
      if (clear_start) begin
        clearing <= 1'b1;
        clear_address <= '0;
      end else if (clearing) begin
        clearing <= clear_address != CONTEXT_BITS'(CONTEXTS - 1);
        clear_address <= clear_address + 1'b1;
      end
    end
  end

  // stage 8: write-back register, the only writer of both memories
  assign pass_write = valid_s7 & (~pass_s7 | (request_hit & ~request_retire));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= clearing | pass_write | (request_idle & ~request_retire);
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      write_address <= 8'(clear_address);
      write_a <= '0;
      write_b <= '0;
    end else if (pass_write) begin
      write_address <= 8'({slot_s7, section_s7});
      if (request_hit & ~request_retire) begin
        {write_a, write_b} <= seed_context;
      end else begin
        {write_a, write_b} <= context_next;
      end
    end else if (request_idle & ~request_retire) begin
      write_address <= 8'(request_context);
      {write_a, write_b} <= seed_context;
    end
  end

  // stage 8: output register, forwarded to the slot's next section
  always_ff @(posedge clk) begin
    if (valid_s7) begin
      y_s8 <= y_s7;
    end
  end

  // with 16 slots in the full order the slot's next section issues 16 cycles after this one, so the output waits 8
  // cycles more
  // The output waits in the entry of the slot's low bits, written from stage 8 and read in the issue cycle of the
  // slot's next section; the slot 8 places on overwrites that entry only at the end of that cycle. Only a valid
  // section writes its entry, so a disabled slot clocks none of them. In the compact order the next section issues
  // 8 cycles after this one and takes stage 8's output, so no entry is written.
  if (FORWARD_DELAY == 0) begin : g_forward_direct
    assign forward_y = y_s8;
  end else begin : g_forward_delay
    localparam int ENTRY_BITS = $clog2(FORWARD_DELAY);

    logic                  valid_s8;
    logic [ENTRY_BITS-1:0] entry_s8;
    logic signed [20:0]    forward_entry [FORWARD_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_s8 <= 1'b0;
      end else begin
        valid_s8 <= valid_s7;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_s7) begin
        entry_s8 <= slot_s7[ENTRY_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < FORWARD_DELAY; index++) begin
        if (valid_s8 && !lane_compact && (entry_s8 == ENTRY_BITS'(index))) begin
          forward_entry[index] <= y_s8;
        end
      end
    end

    assign forward_y = lane_compact ? y_s8 : forward_entry[issue_slot[ENTRY_BITS-1:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_we <= 1'b0;
    end else begin
      out_we <= valid_s7 & (section_s7 == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s7 & (section_s7 == 3'd7)) begin
      out_slot <= slot_s7;
      out_data <= output_value;
    end
  end

  // tick end: the last issue's write-back, 7 cycles after it issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      running <= 1'b0;
    end else begin
      tail <= {tail[6:0], issue_now & issue_last};
      if (lane_start) begin
        running <= 1'b1;
      end else if (tail[7]) begin
        running <= 1'b0;
      end
    end
  end

  assign lane_done = tail[7];
  // a request waiting at the port also counts as work, so the lane's root gate opens to take it
  assign lane_idle = ~running & ~clearing & ~request_held & ~seed_valid;

  // a tick and a clear never overlap, since both write port B
  start_outside_clear: assert property (@(posedge clk) disable iff (!rst_n) !(lane_start & (clearing | running)));

endmodule

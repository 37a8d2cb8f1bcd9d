// Lookup port: input buffer, upper copy and compare, page-word check and response.
module tlb_port
  import tlb_pkg::*;
#(
  parameter int PORT = 0                        // 0 instruction, 1 operand
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               port_enable,

  // REQUEST AND RESPONSE PINS
  input  logic               req_valid,
  input  logic [51:0]        req_vpage,          // VA[63:12]
  input  logic [3:0]         req_asi,
  input  logic [5:0]         req_tag,
  output logic               req_ready,
  output logic               rsp_valid,
  output logic [5:0]         rsp_tag,
  output logic [1:0]         rsp_status,
  output logic [39:0]        rsp_frame,
  output logic [5:0]         rsp_flags,

  // ACCEPTANCE AND ARBITRATION
  input  logic               accept_allow,
  input  logic               engine_hold,        // a fill bubble is coming or waiting for the heads to clear
  input  logic               other_head_valid,
  input  logic               other_head_bank,
  output logic               head_valid,
  output logic [51:0]        head_vpage,

  // ENGINE ACCESS TO THE COPY
  input  logic               engine_valid,
  input  logic               engine_write,
  input  logic [7:0]         engine_set,
  input  logic [3:0]         engine_way_write,
  input  logic               engine_zero,
  input  logic [2:0]         engine_op,
  input  logic [3:0]         engine_asi,
  input  logic [35:0]        engine_tag,
  input  logic [1:0]         engine_touch_way,
  input  logic [87:0]        fill_entry,

  // SETTINGS
  input  logic [3:0]         upper_disable,
  input  logic [15:0]        space_mask,
  input  logic [15:0]        segment_mask,
  input  logic               force_valid,        // an origin load of this space is being handled
  input  logic [3:0]         force_asi,

  // PAGE BANKS
  output logic               bank_hit,
  output logic [1:0]         bank_hit_way,
  input  logic [1:0][63:0]   bank_word,
  input  logic [1:0]         bank_one,
  input  logic [1:0]         bank_multiple,

  // RESULTS FOR THE ENGINES
  output logic               touch_valid,
  output logic [7:0]         touch_set,
  output logic [1:0]         touch_way,
  output logic               probe_valid,
  output logic [3:0]         probe_good,
  output logic [3:0]         probe_bad,
  output logic [3:0]         probe_ways_valid,
  output logic               sweep_valid,
  output logic [7:0]         sweep_set,
  output logic [3:0]         sweep_mark,
  output logic               sweep_bad,

  // MISSES, EVENTS AND CREDITS
  output logic               miss_valid,
  output logic [5:0]         miss_tag,
  output logic [3:0]         miss_asi,
  output logic [51:0]        miss_vpage,
  output logic               miss_has_upper,
  output logic [45:0]        miss_upper_data,
  output logic               event_corrected,
  output logic               event_uncorrectable,
  output logic               event_parity,
  output logic               event_multiple,
  output logic               accepted,
  output logic               busy,

  // MISS RESPONSES
  input  logic               answer_push,
  input  logic [5:0]         answer_tag,
  input  logic [1:0]         answer_status,
  input  logic [39:0]        answer_frame,
  input  logic [5:0]         answer_flags,
  output logic               answer_pop
);

  // INPUT BUFFER AND ARBITRATION
  logic        response_drop;
  logic        spare_valid;
  logic [3:0]  head_asi;
  logic [5:0]  head_tag;
  logic [1:0]  grant;
  logic        pop;
  logic [1:0]  arbiter_valid;
  logic [1:0]  arbiter_bank;

  tlb_skid u_skid (
    .clk           (clk),
    .reset         (reset),
    .port_enable   (port_enable),
    .accept_allow  (accept_allow),
    .engine_hold   (engine_hold),
    .response_drop (response_drop),
    .req_valid     (req_valid),
    .req_vpage     (req_vpage),
    .req_asi       (req_asi),
    .req_tag       (req_tag),
    .req_ready     (req_ready),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_vpage    (head_vpage),
    .head_asi      (head_asi),
    .head_tag      (head_tag),
    .spare_valid   (spare_valid),
    .accepted      (accepted)
  );

  assign arbiter_valid[PORT] = head_valid;
  assign arbiter_valid[1 - PORT] = other_head_valid;
  assign arbiter_bank[PORT] = head_vpage[0];
  assign arbiter_bank[1 - PORT] = other_head_bank;

  tlb_bank_arbiter u_arbiter (
    .clk        (clk),
    .reset      (reset),
    .head_valid (arbiter_valid),
    .head_bank  (arbiter_bank),
    .grant      (grant)
  );

  assign pop = grant[PORT];

  // STAGE 1: COPY ADDRESSED
  logic [2:0]  op1;
  logic [51:0] vpage1;
  logic [3:0]  asi1;
  logic [5:0]  tag1;
  logic [1:0]  touch_way1;

  always_ff @(posedge clk) begin
    if (reset) begin
      op1 <= OP_NONE;
    end else if (engine_valid) begin
      op1 <= engine_op;
    end else if (pop) begin
      op1 <= OP_LOOKUP;
    end else begin
      op1 <= OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_valid) begin
      vpage1 <= {engine_tag, engine_set, 8'd0};
      asi1 <= engine_asi;
      touch_way1 <= engine_touch_way;
    end else begin
      vpage1 <= head_vpage;
      asi1 <= head_asi;
      tag1 <= head_tag;
    end
  end

  // STAGE 2: COPY READ
  logic [2:0]        op2;
  logic [51:0]       vpage2;
  logic [3:0]        asi2;
  logic [5:0]        tag2;
  logic [1:0]        touch_way2;
  logic [3:0][4:0]   upper_low;
  logic [3:0]        space_equal;
  logic [3:0]        tag_equal;
  logic [3:0][45:0]  upper_high;
  logic [3:0][1:0]   parity_error;
  logic              capture;

  assign capture = (op1 == OP_LOOKUP) | (op1 == OP_PROBE) | (op1 == OP_SWEEP);

  tlb_upper_copy u_upper_copy (
    .clk              (clk),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_set         (head_vpage[15:8]),
    .engine_valid     (engine_valid),
    .engine_write     (engine_write),
    .engine_set       (engine_set),
    .engine_way_write (engine_way_write),
    .engine_zero      (engine_zero),
    .fill_entry       (fill_entry),
    .capture          (capture),
    .read_asi         (asi1),
    .read_tag         (vpage1[51:16]),
    .word_low         (upper_low),
    .space_equal      (space_equal),
    .tag_equal        (tag_equal),
    .word_high        (upper_high),
    .parity_error     (parity_error)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      op2 <= OP_NONE;
    end else begin
      op2 <= op1;
    end
  end

  always_ff @(posedge clk) begin
    vpage2 <= vpage1;
    asi2 <= asi1;
    tag2 <= tag1;
    touch_way2 <= touch_way1;
  end

  // STAGE 3: UPPER COMPARE
  logic [3:0]  good;
  logic [3:0]  bad;
  logic [3:0]  ways_valid;
  logic        upper_hit;
  logic [1:0]  hit_way;
  logic        upper_multiple;
  logic        parity_seen;
  logic [3:0]  mark;
  logic [45:0] upper_data;

  tlb_upper_compare u_compare (
    .op           (op2),
    .word_low     (upper_low),
    .space_equal  (space_equal),
    .tag_equal    (tag_equal),
    .word_high    (upper_high),
    .parity_error (parity_error),
    .way_disable  (upper_disable),
    .space_mask   (space_mask),
    .segment_mask (segment_mask),
    .good         (good),
    .bad          (bad),
    .valid        (ways_valid),
    .hit          (upper_hit),
    .hit_way      (hit_way),
    .multiple     (upper_multiple),
    .parity_seen  (parity_seen),
    .mark         (mark),
    .upper_data   (upper_data)
  );

  assign bank_hit = upper_hit;
  assign bank_hit_way = hit_way;

  logic [2:0]  op3;
  logic [51:0] vpage3;
  logic [3:0]  asi3;
  logic [5:0]  tag3;
  logic        hit3;
  logic        multiple3;
  logic        parity3;
  logic [45:0] upper_data3;

  always_ff @(posedge clk) begin
    if (reset) begin
      op3 <= OP_NONE;
      touch_valid <= 1'b0;
      probe_valid <= 1'b0;
      sweep_valid <= 1'b0;
    end else begin
      op3 <= op2;
      touch_valid <= ((op2 == OP_LOOKUP) & upper_hit) | (op2 == OP_TOUCH);
      probe_valid <= (op2 == OP_PROBE);
      sweep_valid <= (op2 == OP_SWEEP);
    end
  end

  always_ff @(posedge clk) begin
    vpage3 <= vpage2;
    asi3 <= asi2;
    tag3 <= tag2;
    hit3 <= upper_hit;
    multiple3 <= upper_multiple;
    parity3 <= parity_seen;
    upper_data3 <= upper_data;
    touch_set <= vpage2[15:8];
    touch_way <= (op2 == OP_TOUCH) ? touch_way2 : hit_way;
    probe_good <= good;
    probe_bad <= bad;
    probe_ways_valid <= ways_valid;
    sweep_set <= vpage2[15:8];
    sweep_mark <= mark;
    sweep_bad <= |bad;
  end

  // STAGE 4: PAGE WORD FROM THE BANK
  logic        lookup4;
  logic [51:0] vpage4;
  logic [3:0]  asi4;
  logic [5:0]  tag4;
  logic        hit4;
  logic        multiple4;
  logic        parity4;
  logic [45:0] upper_data4;
  logic [63:0] page_word4;
  logic        page_one4;
  logic        page_multiple4;
  logic        stage4_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup4 <= 1'b0;
    end else begin
      lookup4 <= (op3 == OP_LOOKUP);
    end
  end

  tlb_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (op3 == OP_LOOKUP),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    vpage4 <= vpage3;
    asi4 <= asi3;
    tag4 <= tag3;
    hit4 <= hit3;
    multiple4 <= multiple3;
    parity4 <= parity3;
    upper_data4 <= upper_data3;
    page_word4 <= bank_word[vpage3[0]];
    page_one4 <= bank_one[vpage3[0]];
    page_multiple4 <= bank_multiple[vpage3[0]];
  end

  // STAGE 5: CHECK AND CORRECTION
  logic [56:0] page_data;
  logic        corrected;
  logic        uncorrectable;
  logic        forced;
  logic        hit_final;
  logic        page_found;

  tlb_secded_check u_check (
    .word          (page_word4),
    .data          (page_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign forced = force_valid & (force_asi == asi4);
  assign page_found = hit4 & page_one4;
  assign hit_final = lookup4 & page_found & !uncorrectable & !forced;

  // MISS RESPONSE BUFFER
  logic [3:0][53:0] answer_entry;
  logic [1:0]       answer_head;
  logic [1:0]       answer_tail;
  logic [2:0]       answer_count;
  logic             answer_ready;
  logic [53:0]      answer_out;
  logic [3:0]       wait_count;

  assign answer_ready = (answer_count != 3'd0) & !lookup4;
  assign answer_out = answer_entry[answer_head];

  always_ff @(posedge clk) begin
    if (answer_push) begin
      answer_entry[answer_tail] <= {answer_tag, answer_status, answer_frame, answer_flags};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_head <= 2'd0;
      answer_tail <= 2'd0;
      answer_count <= 3'd0;
      answer_pop <= 1'b0;
    end else begin
      answer_pop <= answer_ready;
      if (answer_push) begin
        answer_tail <= answer_tail + 2'd1;
      end
      if (answer_ready) begin
        answer_head <= answer_head + 2'd1;
      end
      answer_count <= answer_count + {2'd0, answer_push} - {2'd0, answer_ready};
    end
  end

  // A miss response that waits 16 cycles drops ready once, which empties its slot six cycles later.
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= 4'd0;
      response_drop <= 1'b0;
    end else if (answer_count != 3'd0 && !answer_ready) begin
      wait_count <= wait_count + 4'd1;
      response_drop <= (wait_count == 4'd15);
    end else begin
      wait_count <= 4'd0;
      response_drop <= 1'b0;
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= hit_final | answer_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup4) begin
      rsp_tag <= tag4;
      rsp_status <= STATUS_HIT;
      rsp_frame <= page_data[50:11];
      rsp_flags <= page_data[56:51] | upper_data4[45:40];
    end else begin
      rsp_tag <= answer_out[53:48];
      rsp_status <= answer_out[47:46];
      rsp_frame <= answer_out[45:6];
      rsp_flags <= answer_out[5:0];
    end
  end

  // MISS RECORD AND EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
      event_parity <= 1'b0;
      event_multiple <= 1'b0;
    end else begin
      miss_valid <= lookup4 & !hit_final;
      event_corrected <= lookup4 & page_found & corrected;
      event_uncorrectable <= lookup4 & page_found & uncorrectable;
      event_parity <= lookup4 & parity4;
      event_multiple <= lookup4 & (multiple4 | (hit4 & page_multiple4));
    end
  end

  always_ff @(posedge clk) begin
    miss_tag <= tag4;
    miss_asi <= asi4;
    miss_vpage <= vpage4;
    miss_has_upper <= hit4 & !forced;
    miss_upper_data <= upper_data4;
  end

  assign busy = engine_hold | head_valid | spare_valid | (op1 != OP_NONE) | (op2 != OP_NONE) | (op3 != OP_NONE)
                | lookup4 | miss_valid;

  // INVARIANTS
  // The copy serves one requester a cycle: an engine command never meets a head that advances.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(engine_valid && pop));

endmodule

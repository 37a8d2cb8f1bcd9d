// Fill engine: answers walks, probes and writes both levels, handles origin loads.
module tlb_fill
  import tlb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                 clk,
  input  logic                 reset,

  // PACKET FROM THE WALK CHANNEL
  input  logic                 packet_valid,
  input  logic [2:0]           packet_kind,
  input  logic [4:0]           packet_id,
  input  logic [39:0]          packet_frame,
  input  logic [5:0]           packet_page_flags,
  input  logic [39:0]          packet_origin,
  input  logic [5:0]           packet_segment_flags,
  output logic                 accept_allow,
  input  logic                 sweep_busy,
  input  logic [3:0]           upper_disable,
  input  logic [WAYS-1:0]      page_disable,

  // MISS QUEUE
  output logic [4:0]           query_id,
  input  logic                 query_outstanding,
  input  logic                 query_stale,
  input  logic [3:0]           query_asi,
  input  logic [51:0]          query_vpage,
  output logic                 rearm_valid,
  output logic [4:0]           rearm_id,
  output logic                 answer_start,
  output logic [4:0]           answer_id,
  input  logic                 answer_done,
  output logic [1:0]           answer_status,
  output logic [39:0]          answer_frame,
  output logic [5:0]           answer_flags,

  // ORIGIN LOADS
  output logic                 origin_load_valid,
  output logic [3:0]           origin_load_asi,
  output logic [39:0]          origin_load_origin,
  input  logic                 origin_changed,
  input  logic                 origin_new,
  output logic                 stale_asi_valid,
  output logic                 force_valid,
  output logic [3:0]           force_asi,

  // SWEEP ENGINE
  output logic                 origin_request,
  output logic                 origin_busy,     // no walk goes out until the origin load has settled
  output logic                 replace_request,
  output logic [7:0]           replace_set,
  output logic [1:0]           replace_way,
  input  logic                 local_done,
  input  logic                 purge_pending,
  input  logic                 quiesced,        // the acknowledge has been sampled
  output logic                 quiet,

  // UPPER LRU
  output logic [7:0]           lru_read_set,
  input  logic [5:0]           lru_order,

  // BUBBLE COMMANDS
  output logic                 bubble,
  input  logic                 bubble_done,     // the instruction copy has taken the last bubble
  output logic                 upper_write,
  output logic [3:0]           upper_way_write,
  output logic                 upper_probe,     // a probe read, else a write bubble
  output logic [1:0]           upper_touch_way,
  output logic [87:0]          upper_entry,
  output logic [WAYS-1:0]      bank_way_write,
  output logic [63:1]          page_word,       // bit 0, the valid bit, is always set
  output logic [51:0]          fill_vpage,
  output logic [3:0]           fill_asi,

  // PROBE RESULTS
  input  logic                 upper_probe_valid,
  input  logic [3:0]           upper_probe_good,
  input  logic [3:0]           upper_probe_bad,
  input  logic [3:0]           upper_probe_ways_valid,
  input  logic                 page_probe_valid,
  input  logic [WAYS-1:0]      page_probe_link,
  input  logic [WAYS-1:0]      page_probe_ways_valid,
  input  logic [WAYS-1:0]      page_probe_uncorrectable,
  input  logic [15:0]          page_probe_lru
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    LEADER,
    PROBE,
    PROBE_WAIT,
    DECIDE,
    REPLACE,
    WRITE,
    WRITE_WAIT,
    ANSWER,
    ANSWER_WAIT,
    ORIGIN,
    ORIGIN_READ,
    ORIGIN_RESULT,
    ORIGIN_WAIT
  } state_t;

  state_t     state;
  logic [2:0] kind;
  logic [4:0] id;
  logic       outstanding;        // a bubble is on its way to the copies
  logic       upper_seen;
  logic       page_seen;
  logic       abort;
  logic       late;               // the packet was taken at or after the acknowledge

  // PROBE RESULTS
  logic [3:0]      good_q;
  logic [3:0]      bad_q;
  logic [3:0]      ways_valid_q;
  logic [WAYS-1:0] link_q;
  logic [WAYS-1:0] page_valid_q;
  logic [WAYS-1:0] uncorrectable_q;
  logic [15:0]     page_lru_q;

  always_ff @(posedge clk) begin
    if (upper_probe_valid) begin
      good_q <= upper_probe_good;
      bad_q <= upper_probe_bad;
      ways_valid_q <= upper_probe_ways_valid;
    end
    if (page_probe_valid) begin
      link_q <= page_probe_link;
      page_valid_q <= page_probe_ways_valid;
      uncorrectable_q <= page_probe_uncorrectable;
      page_lru_q <= page_probe_lru;
    end
  end

  // UPPER CHOICE
  logic [3:0] upper_enabled;
  logic [3:0] bad_enabled;
  logic [3:0] free_enabled;
  logic [3:0] upper_oldest;
  logic [3:0] upper_victim;
  logic       present;
  logic [1:0] present_way;

  assign upper_enabled = ~upper_disable;
  assign bad_enabled = bad_q & upper_enabled;
  assign free_enabled = ~ways_valid_q & ~bad_q & upper_enabled;
  assign upper_oldest = order_oldest(lru_order, upper_enabled);
  assign present = |good_q;
  assign present_way = encode4(first_one4(good_q));

  // A way with bad parity goes first, because it holds no usable segment and its pages must be cleared.
  always_comb begin
    if (bad_enabled != 4'd0) begin
      upper_victim = first_one4(bad_enabled);
    end else if (free_enabled != 4'd0) begin
      upper_victim = first_one4(free_enabled);
    end else if (upper_oldest != 4'd0) begin
      upper_victim = first_one4(upper_oldest);
    end else begin
      upper_victim = first_one4(upper_enabled);
    end
  end

  // PAGE CHOICE
  logic [WAYS-1:0] page_enabled;
  logic [WAYS-1:0] page_candidates;
  logic [3:0]      oldest_a;
  logic [3:0]      oldest_b;
  logic [WAYS-1:0] page_oldest;
  logic [2:0]      page_way;
  logic            page_none;
  logic            group_b_older;

  assign page_enabled = ~page_disable;

  always_comb begin
    logic [3:0] enabled_a;
    logic [3:0] enabled_b;
    enabled_a = 4'd0;
    enabled_b = 4'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (way < 4) begin
        enabled_a[way] = page_enabled[way];
      end else begin
        enabled_b[way - 4] = page_enabled[way];
      end
    end
    oldest_a = order_oldest(page_lru_q[6:1], enabled_a);
    oldest_b = order_oldest(page_lru_q[12:7], enabled_b);
    if (oldest_a == 4'd0) begin
      oldest_a = first_one4(enabled_a);
    end
    if (oldest_b == 4'd0) begin
      oldest_b = first_one4(enabled_b);
    end
    // The older group gives the victim unless none of its ways is enabled.
    group_b_older = (WAYS > 4) & page_lru_q[0] & (enabled_b != 4'd0);
    if (enabled_a == 4'd0) begin
      group_b_older = 1'b1;
    end
    page_oldest = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (way < 4) begin
        page_oldest[way] = !group_b_older & oldest_a[way];
      end else begin
        page_oldest[way] = group_b_older & oldest_b[way - 4];
      end
    end
  end

  always_comb begin
    logic [WAYS-1:0] uncorrectable_enabled;
    logic [WAYS-1:0] free_page;
    uncorrectable_enabled = uncorrectable_q & page_enabled;
    free_page = ~page_valid_q & page_enabled;
    if (link_q != '0) begin
      page_candidates = link_q;
    end else if (uncorrectable_enabled != '0) begin
      page_candidates = uncorrectable_enabled;
    end else if (free_page != '0) begin
      page_candidates = free_page;
    end else begin
      page_candidates = page_oldest;
    end
    page_way = 3'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (page_candidates[way]) begin
        page_way = 3'(way);
      end
    end
  end

  assign page_none = (page_enabled == '0) & (link_q == '0);

  // WORDS TO WRITE
  logic [56:0] page_data;
  logic [1:0]  link_way;
  logic [62:0] upper_low;
  logic [62:0] upper_high;
  logic        write_upper;
  logic        replace;
  logic        do_write;

  assign link_way = present ? present_way : encode4(upper_victim);
  assign page_data = {packet_page_flags, packet_frame, link_way, fill_vpage[15:8], 1'b1};
  assign upper_low = {22'd0, fill_vpage[51:16], fill_asi, 1'b1};
  assign upper_high = {17'd0, packet_segment_flags, packet_origin};
  assign write_upper = (kind == FILL_SEGMENT) & !present;
  assign replace = write_upper & |(upper_victim & (ways_valid_q | bad_q));
  assign do_write = !page_none & (present | (write_upper & (upper_enabled != 4'd0)));

  // SEQUENCE
  assign abort = purge_pending & ((state == LEADER) | (state == PROBE) | (state == PROBE_WAIT)
                 | (state == DECIDE) | (state == REPLACE));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      outstanding <= 1'b0;
      upper_seen <= 1'b0;
      page_seen <= 1'b0;
      force_valid <= 1'b0;
    end else begin
      if (bubble) begin
        outstanding <= 1'b1;
      end else if (bubble_done) begin
        outstanding <= 1'b0;
      end
      if (upper_probe_valid) begin
        upper_seen <= 1'b1;
      end
      if (page_probe_valid) begin
        page_seen <= 1'b1;
      end
      if (abort) begin
        state <= IDLE;
      end else begin
        unique case (state)
          IDLE: begin
            if (packet_valid) begin
              if (packet_kind == FILL_PAGE || packet_kind == FILL_SEGMENT || packet_kind == FILL_FAULT) begin
                state <= CHECK;
              end else if (packet_kind == FILL_ORIGIN) begin
                state <= ORIGIN;
              end
            end
          end
          CHECK: begin
            if (!query_outstanding || query_stale || late || purge_pending) begin
              state <= IDLE;
            end else if (kind == FILL_FAULT) begin
              state <= ANSWER;
            end else begin
              state <= LEADER;
            end
          end
          LEADER: begin
            state <= PROBE;
          end
          PROBE: begin
            upper_seen <= 1'b0;
            page_seen <= 1'b0;
            state <= PROBE_WAIT;
          end
          PROBE_WAIT: begin
            // The page result comes last, after the LRU read has settled.
            if (upper_seen && page_seen) begin
              state <= DECIDE;
            end
          end
          DECIDE: begin
            if (!do_write) begin
              state <= ANSWER;
            end else if (replace) begin
              state <= REPLACE;
            end else begin
              state <= WRITE;
            end
          end
          REPLACE: begin
            if (local_done) begin
              state <= WRITE;
            end
          end
          WRITE: begin
            state <= WRITE_WAIT;
          end
          WRITE_WAIT: begin
            if (!outstanding) begin
              state <= ANSWER;
            end
          end
          ANSWER: begin
            state <= ANSWER_WAIT;
          end
          ANSWER_WAIT: begin
            if (answer_done) begin
              state <= IDLE;
            end
          end
          ORIGIN: begin
            state <= ORIGIN_READ;
          end
          ORIGIN_READ: begin
            state <= ORIGIN_RESULT;
          end
          ORIGIN_RESULT: begin
            if (origin_changed) begin
              state <= ORIGIN_WAIT;
            end else begin
              state <= IDLE;
              force_valid <= 1'b0;
            end
          end
          ORIGIN_WAIT: begin
            if (local_done) begin
              state <= IDLE;
              force_valid <= 1'b0;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
        if (state == IDLE && packet_valid && packet_kind == FILL_ORIGIN) begin
          force_valid <= 1'b1;
        end
      end
    end
  end

  // PACKET AND LEADER
  // A packet is valid in the cycle after its acceptance, and quiesced rises in the cycle after the
  // acknowledge is sampled, so late marks a packet taken in that sampling cycle or after it.
  always_ff @(posedge clk) begin
    if (state == IDLE && packet_valid) begin
      late <= quiesced;
      kind <= packet_kind;
      id <= packet_id;
      force_asi <= packet_id[3:0];
    end
    if (state == CHECK) begin
      fill_vpage <= query_vpage;
      fill_asi <= query_asi;
    end
  end

  assign query_id = id;
  assign lru_read_set = fill_vpage[15:8];

  // MISS QUEUE COMMANDS
  assign rearm_valid = ((state == CHECK) & query_outstanding & (query_stale | late | purge_pending)) | abort;
  assign rearm_id = id;
  assign answer_start = (state == ANSWER);
  assign answer_id = id;
  assign answer_status = (kind == FILL_FAULT) ? STATUS_FAULT : STATUS_FILLED;
  assign answer_frame = (kind == FILL_FAULT) ? 40'd0 : packet_frame;
  assign answer_flags = (kind == FILL_FAULT) ? 6'd0 : (packet_page_flags | packet_segment_flags);

  // ORIGIN LOAD
  assign origin_load_valid = (state == ORIGIN);
  assign origin_load_asi = id[3:0];
  assign origin_load_origin = packet_origin;
  // A first load makes the space's walks stale too: they were walked before the space had this origin.
  assign stale_asi_valid = (state == ORIGIN_RESULT) & origin_new;
  assign origin_request = (state == ORIGIN_RESULT) & origin_changed;
  assign origin_busy = (state == ORIGIN) | (state == ORIGIN_READ) | (state == ORIGIN_RESULT) | (state == ORIGIN_WAIT);

  // REPLACEMENT AND WRITE DATA
  logic       write_q;
  logic [3:0] way_write_q;

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      replace_set <= fill_vpage[15:8];
      replace_way <= encode4(upper_victim);
      way_write_q <= write_upper ? upper_victim : 4'd0;
      write_q <= write_upper;
      upper_touch_way <= link_way;
      bank_way_write <= '0;
      bank_way_write[page_way] <= 1'b1;
      page_word <= {secded_encode(page_data), page_data[56:1]};
      upper_entry <= {^upper_high, upper_high[45:0], ^upper_low, upper_low[40:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replace_request <= 1'b0;
    end else begin
      replace_request <= (state == DECIDE) & do_write & replace & !purge_pending;
    end
  end

  // BUBBLES
  assign bubble = (state == PROBE) | (state == WRITE);
  assign upper_probe = (state == PROBE);
  assign upper_write = (state == WRITE) & write_q;
  assign upper_way_write = (state == WRITE) ? way_write_q : 4'd0;


  // QUIET FOR A PURGE
  assign quiet = ((state == IDLE) | (state == ORIGIN_WAIT) | (state == ANSWER) | (state == ANSWER_WAIT))
                 & !outstanding;
  assign accept_allow = (state == IDLE) & !packet_valid & !purge_pending & !sweep_busy;

  // INVARIANTS
  // A segment is written only when its own probe found no valid copy of it in the set.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(state == WRITE && write_q && present));

endmodule

`ifndef BELPERITE_PAGE_WAYS
`define BELPERITE_PAGE_WAYS 8
`endif

module tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tlb_ref_pkg::*;

  localparam int PAGE_WAYS = `BELPERITE_PAGE_WAYS;

  // CLOCK, RESET AND SCAN
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  real         period_ns;

  // LOOKUP PORTS
  logic        req_valid  [2];
  logic        req_ready  [2];
  logic [63:0] req_vaddr  [2];
  logic [3:0]  req_asi    [2];
  logic [5:0]  req_tag    [2];
  logic        rsp_valid  [2];
  logic [5:0]  rsp_tag    [2];
  logic [1:0]  rsp_status [2];
  logic [39:0] rsp_frame  [2];
  logic [5:0]  rsp_flags  [2];

  // WALK-ENGINE CHANNEL
  logic         walk_req_valid;
  logic         walk_req_ready;
  logic [1:0]   walk_req_kind;
  logic [4:0]   walk_req_id;
  logic [3:0]   walk_req_asi;
  logic [63:12] walk_req_vaddr;
  logic [47:0]  walk_req_data;
  logic         walk_fill_valid;
  logic         walk_fill_ready;
  logic [2:0]   walk_fill_kind;
  logic [4:0]   walk_fill_id;
  logic [39:0]  walk_fill_frame;
  logic [5:0]   walk_fill_page_flags;
  logic [39:0]  walk_fill_origin;
  logic [5:0]   walk_fill_seg_flags;
  logic [11:0]  walk_fill_ways;

  // FABRIC CHANNEL
  logic         fab_bcast_valid;
  logic         fab_bcast_ready;
  logic [1:0]   fab_bcast_kind;
  logic [39:0]  fab_bcast_origin;
  logic [63:12] fab_bcast_vaddr;
  logic         fab_quiesce_req;
  logic         fab_quiesce_ack;

  // DESIGN UNDER TEST
  belperite_tlb dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .ins_req_valid        (req_valid[0]),
    .ins_req_ready        (req_ready[0]),
    .ins_req_vaddr        (req_vaddr[0]),
    .ins_req_asi          (req_asi[0]),
    .ins_req_tag          (req_tag[0]),
    .ins_rsp_valid        (rsp_valid[0]),
    .ins_rsp_tag          (rsp_tag[0]),
    .ins_rsp_status       (rsp_status[0]),
    .ins_rsp_frame        (rsp_frame[0]),
    .ins_rsp_flags        (rsp_flags[0]),
    .opd_req_valid        (req_valid[1]),
    .opd_req_ready        (req_ready[1]),
    .opd_req_vaddr        (req_vaddr[1]),
    .opd_req_asi          (req_asi[1]),
    .opd_req_tag          (req_tag[1]),
    .opd_rsp_valid        (rsp_valid[1]),
    .opd_rsp_tag          (rsp_tag[1]),
    .opd_rsp_status       (rsp_status[1]),
    .opd_rsp_frame        (rsp_frame[1]),
    .opd_rsp_flags        (rsp_flags[1]),
    .walk_req_valid       (walk_req_valid),
    .walk_req_ready       (walk_req_ready),
    .walk_req_kind        (walk_req_kind),
    .walk_req_id          (walk_req_id),
    .walk_req_asi         (walk_req_asi),
    .walk_req_vaddr       (walk_req_vaddr),
    .walk_req_data        (walk_req_data),
    .walk_fill_valid      (walk_fill_valid),
    .walk_fill_ready      (walk_fill_ready),
    .walk_fill_kind       (walk_fill_kind),
    .walk_fill_id         (walk_fill_id),
    .walk_fill_frame      (walk_fill_frame),
    .walk_fill_page_flags (walk_fill_page_flags),
    .walk_fill_origin     (walk_fill_origin),
    .walk_fill_seg_flags  (walk_fill_seg_flags),
    .walk_fill_ways       (walk_fill_ways),
    .fab_bcast_valid      (fab_bcast_valid),
    .fab_bcast_ready      (fab_bcast_ready),
    .fab_bcast_kind       (fab_bcast_kind),
    .fab_bcast_origin     (fab_bcast_origin),
    .fab_bcast_vaddr      (fab_bcast_vaddr),
    .fab_quiesce_req      (fab_quiesce_req),
    .fab_quiesce_ack      (fab_quiesce_ack)
  );

  // RUN STATE
  tlb_reference model;
  string        test_name;
  int unsigned  seed;
  longint       cycle;
  longint       cycle_limit;
  event         stepped;
  bit           finishing;
  real          lookups_per_cycle;

  // AGENT TYPES
  typedef struct {
    bit [3:0]  asi;
    bit [51:0] vpage;
  } page_ref_t;

  localparam int ACK_AUTO         = 0;
  localparam int ACK_DRAIN        = 1;
  localparam int ACK_COMMAND      = 2;
  localparam int ACK_AFTER_ORIGIN = 3;
  localparam int ACK_AFTER_FILL   = 4;

  localparam int ACK_IDLE = 0;
  localparam int ACK_WAIT = 1;
  localparam int ACK_HIGH = 2;
  localparam int ACK_HOLD = 3;

  typedef struct {
    int        kind;
    bit [39:0] origin;
    bit [51:0] vpage;
    bit        change;
    int        ack_mode;
    int        ack_delay;
    int        hold_after;
    longint    not_before;
  } broadcast_t;

  broadcast_t bcast_queue [$];
  broadcast_t active_broadcast;
  int         ack_state;
  longint     ack_target;
  int         reset_ack_hold;   // cycles the acknowledge stays high after a reset drops the request
  longint     ack_armed;
  bit         ack_command;
  bit         changes_done;
  page_ref_t  space_pages [$];

  // CLOCK
  initial begin
    period_ns = 0.8695;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CORE PORT AGENTS
  page_ref_t directed      [2][$];
  page_ref_t pool          [2][$];
  int        hot_spread;
  bit        streaming     [2];
  int        valid_percent [2];
  longint    lost_slots    [2];
  longint    window_responses;

  function automatic bit draining_for_quiesce();
    return ack_state == ACK_WAIT && active_broadcast.ack_mode == ACK_DRAIN;
  endfunction

  function automatic int pick_tag(int port);
    int start;
    start = model.random.below(64);
    for (int step = 0; step < 64; step++)
      if (!model.tag_busy(port, (start + step) % 64))
        return (start + step) % 64;
    return -1;
  endfunction

  function automatic void drive_port(int port, edge_sample_t s);
    bit        transferred;
    bit        have;
    page_ref_t next;
    int        tag;
    transferred = s.rst_n && s.req_valid[port] && s.req_ready[port];
    if (s.rst_n && s.req_valid[port] && !s.req_ready[port] && !model.initializing()
        && model.quiesce_phase != QUIESCE_ACKED)
      lost_slots[port]++;
    if (req_valid[port] && !transferred)
      return;
    have = 1'b0;
    if (directed[port].size() > 0) begin
      next = directed[port][0];
      have = 1'b1;
    end else if (streaming[port] && pool[port].size() > 0 && !draining_for_quiesce()
                 && model.random.chance(valid_percent[port])) begin
      next = pool[port][model.random.below(pool[port].size())];
      have = 1'b1;
    end
    tag = have ? pick_tag(port) : -1;
    if (tag < 0) begin
      req_valid[port] <= 1'b0;
      return;
    end
    if (directed[port].size() > 0)
      void'(directed[port].pop_front());
    req_valid[port] <= 1'b1;
    req_vaddr[port] <= {next.vpage, 12'(model.random.below(4096))};
    req_asi[port] <= next.asi;
    req_tag[port] <= 6'(tag);
  endfunction

  // WALK ENGINE AGENT
  fill_packet_t answers [$];
  fill_packet_t configs [$];
  fill_packet_t presented;
  int           engine_ready_percent;
  int           answer_delay_min;
  int           answer_delay_max;
  int           swap_percent;
  bit           hold_new;
  bit           hold_stale;
  int           poison_percent;
  bit           one_walker;     // take a walk only with no walk held and no answer out

  function automatic void engine_take_walk(int id);
    fill_packet_t packet;
    packet = model.answer(id, swap_percent);
    packet.due = cycle + model.random.range(answer_delay_min, answer_delay_max);
    packet.held = hold_new;
    answers.push_back(packet);
  endfunction

  function automatic void release_held();
    foreach (answers[i])
      answers[i].held = 1'b0;
  endfunction

  function automatic int held_answers();
    int count;
    count = 0;
    foreach (answers[i])
      if (answers[i].held && model.walk_is_live(answers[i].id, answers[i].serial))
        count++;
    return count;
  endfunction

  function automatic bit answer_eligible(fill_packet_t packet);
    longint since;
    if (packet.held || packet.due > cycle)
      return 1'b0;
    if (hold_stale && model.walk_is_stale(packet.id, packet.serial)) begin
      if (model.quiesce_phase == QUIESCE_ACKED)
        return 1'b0;
      since = model.release_cycle > model.last_origin_load ? model.release_cycle : model.last_origin_load;
      if (cycle < since + 10 + packet.serial % 40)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void present_fill(fill_packet_t packet);
    presented = packet;
    walk_fill_valid <= 1'b1;
    walk_fill_kind <= 3'(packet.kind);
    walk_fill_id <= packet.id;
    walk_fill_frame <= packet.frame;
    walk_fill_page_flags <= packet.page_flags;
    walk_fill_origin <= packet.origin;
    walk_fill_seg_flags <= packet.seg_flags;
    walk_fill_ways <= packet.ways;
  endfunction

  // The candidate list lives outside drive_engine, because a local queue
  // costs an allocation every cycle.
  int eligible_answers [$];

  // The engine keeps at most UNTAKEN_READS counter reads out whose reports it
  // has not taken. A read beyond that waits with the packets queued behind
  // it, and answers go ahead of it.
  function automatic bit config_eligible();
    if (configs.size() == 0 || configs[0].due > cycle)
      return 1'b0;
    return configs[0].kind != FILL_READ || model.pending_reports < UNTAKEN_READS;
  endfunction

  function automatic void drive_engine(edge_sample_t s);
    bit           transferred;
    int           choice;
    fill_packet_t packet;
    transferred = s.rst_n && s.walk_fill_valid && s.walk_fill_ready;
    if (model.in_reset)
      walk_req_ready <= 1'b1;
    else if (one_walker)
      walk_req_ready <= answers.size() == 0 && !(walk_fill_valid && !transferred && presented.kind <= FILL_FAULT);
    else
      walk_req_ready <= model.random.chance(engine_ready_percent);
    if (walk_fill_valid && !transferred)
      return;
    if (config_eligible()) begin
      present_fill(configs.pop_front());
      return;
    end
    for (int i = answers.size() - 1; i >= 0; i--)
      if (!model.walk_is_live(answers[i].id, answers[i].serial))
        answers.delete(i);
    eligible_answers.delete();
    foreach (answers[i])
      if (answer_eligible(answers[i]))
        eligible_answers.push_back(i);
    if (eligible_answers.size() == 0) begin
      walk_fill_valid <= 1'b0;
      return;
    end
    choice = eligible_answers[model.random.below(eligible_answers.size())];
    packet = answers[choice];
    answers.delete(choice);
    if (model.walk_is_stale(packet.id, packet.serial) && model.random.chance(poison_percent))
      packet.frame = {POISON_NIBBLE, 4'h0, 32'(packet.serial)};
    present_fill(packet);
  endfunction

  // The engine answers no walk sent before a reset. A packet that it holds
  // on the channel through the reset is replaced by a reserved one.
  function automatic void engine_reset();
    fill_packet_t packet;
    answers.delete();
    if (walk_fill_valid && presented.serial != 0) begin
      packet = '{default: 0};
      packet.kind = FILL_RESERVED;
      present_fill(packet);
    end
  endfunction

  // FABRIC AGENT
  function automatic void apply_changes(broadcast_t item);
    if (!item.change || item.kind == BCAST_IGNORED)
      return;
    model.tables.next_version();
    case (item.kind)
      BCAST_PAGE:
        model.tables.change_page(item.origin, item.vpage);
      BCAST_SEGMENT: begin
        model.tables.change_segment(item.origin, item.vpage[51:8]);
        if (model.random.chance(50))
          model.tables.change_page(item.origin, item.vpage);
      end
      default: begin
        model.tables.change_space(item.origin);
        foreach (space_pages[i])
          if (model.tables.origin_of(space_pages[i].asi) == item.origin && model.random.chance(30))
            model.tables.change_page(item.origin, space_pages[i].vpage);
      end
    endcase
  endfunction

  function automatic bit ready_to_ack();
    case (active_broadcast.ack_mode)
      ACK_DRAIN:
        return cycle >= ack_target && model.outstanding_lookups() == 0;
      ACK_COMMAND: begin
        if (!ack_command)
          return 1'b0;
        ack_command = 1'b0;
        return 1'b1;
      end
      ACK_AFTER_ORIGIN:
        return model.last_origin_load >= ack_armed
               && cycle + 1 >= model.last_origin_load + active_broadcast.ack_delay;
      ACK_AFTER_FILL:
        return model.last_fill_accepted >= ack_armed && model.last_fill_kind <= FILL_FAULT
               && cycle + 1 >= model.last_fill_accepted + active_broadcast.ack_delay;
      default:
        return cycle >= ack_target;
    endcase
  endfunction

  function automatic void drive_fabric(edge_sample_t s);
    bit         transferred;
    broadcast_t next;
    transferred = s.rst_n && s.fab_bcast_valid && s.fab_bcast_ready;
    if (transferred)
      active_broadcast = bcast_queue.pop_front();
    if (!fab_bcast_valid || transferred) begin
      if (bcast_queue.size() > 0 && bcast_queue[0].not_before <= cycle) begin
        next = bcast_queue[0];
        fab_bcast_valid <= 1'b1;
        fab_bcast_kind <= 2'(next.kind);
        fab_bcast_origin <= next.origin;
        fab_bcast_vaddr <= next.vpage;
      end else
        fab_bcast_valid <= 1'b0;
    end

    case (ack_state)
      ACK_IDLE: begin
        if (s.rst_n && s.fab_quiesce_req && !s.fab_quiesce_ack) begin
          ack_state = ACK_WAIT;
          ack_armed = cycle;
          ack_target = cycle + active_broadcast.ack_delay;
        end
      end
      ACK_WAIT: begin
        if (!s.fab_quiesce_req)
          ack_state = ACK_IDLE;
        else if (ready_to_ack()) begin
          fab_quiesce_ack <= 1'b1;
          ack_state = ACK_HIGH;
          changes_done = 1'b0;
        end
      end
      ACK_HIGH: begin
        if (!changes_done && model.quiesce_phase == QUIESCE_ACKED && cycle >= model.ack_cycle + 2) begin
          apply_changes(active_broadcast);
          changes_done = 1'b1;
        end
        if (s.fab_quiesce_ack && !s.fab_quiesce_req) begin
          ack_state = ACK_HOLD;
          ack_target = cycle + (s.rst_n ? active_broadcast.hold_after : reset_ack_hold);
        end
      end
      default: begin
        if (cycle >= ack_target) begin
          fab_quiesce_ack <= 1'b0;
          ack_state = ACK_IDLE;
        end
      end
    endcase
  endfunction

  // SAMPLING AND CHECKING
  function automatic edge_sample_t sample_edge();
    edge_sample_t s;
    s.rst_n = rst_n === 1'b1;
    s.unknown = $isunknown({req_ready[0], req_ready[1], rsp_valid[0], rsp_valid[1], walk_req_valid,
                            walk_fill_ready, fab_bcast_ready, fab_quiesce_req});
    for (int port = 0; port < 2; port++) begin
      s.req_valid[port] = req_valid[port] === 1'b1;
      s.req_ready[port] = req_ready[port] === 1'b1;
      s.req_vaddr[port] = req_vaddr[port];
      s.req_asi[port] = req_asi[port];
      s.req_tag[port] = req_tag[port];
      s.rsp_valid[port] = rsp_valid[port] === 1'b1;
      s.rsp_tag[port] = rsp_tag[port];
      s.rsp_status[port] = rsp_status[port];
      s.rsp_frame[port] = rsp_frame[port];
      s.rsp_flags[port] = rsp_flags[port];
      if (s.rsp_valid[port] && $isunknown({rsp_tag[port], rsp_status[port], rsp_frame[port], rsp_flags[port]}))
        s.unknown = 1'b1;
    end
    s.walk_req_valid = walk_req_valid === 1'b1;
    s.walk_req_ready = walk_req_ready === 1'b1;
    s.walk_req_kind = walk_req_kind;
    s.walk_req_id = walk_req_id;
    s.walk_req_asi = walk_req_asi;
    s.walk_req_vpage = walk_req_vaddr;
    s.walk_req_data = walk_req_data;
    if (s.walk_req_valid && $isunknown({walk_req_kind, walk_req_id, walk_req_asi, walk_req_vaddr, walk_req_data}))
      s.unknown = 1'b1;
    s.walk_fill_valid = walk_fill_valid === 1'b1;
    s.walk_fill_ready = walk_fill_ready === 1'b1;
    s.fab_bcast_valid = fab_bcast_valid === 1'b1;
    s.fab_bcast_ready = fab_bcast_ready === 1'b1;
    s.fab_bcast_kind = fab_bcast_kind;
    s.fab_bcast_origin = fab_bcast_origin;
    s.fab_bcast_vpage = fab_bcast_vaddr;
    s.fab_quiesce_req = fab_quiesce_req === 1'b1;
    s.fab_quiesce_ack = fab_quiesce_ack === 1'b1;
    return s;
  endfunction

  function automatic void monitor(edge_sample_t s);
    int serial;
    model.cycle = cycle;
    if (model.trace) begin
      if (s.fab_quiesce_req != model.previous.fab_quiesce_req)
        model.note($sformatf("quiesce request %0d", s.fab_quiesce_req));
      if (s.fab_quiesce_ack != model.previous.fab_quiesce_ack)
        model.note($sformatf("quiesce acknowledge %0d", s.fab_quiesce_ack));
      if (s.walk_req_valid && (!model.previous.walk_req_valid || model.walk_transfer_previous
                               || s.walk_req_id != model.previous.walk_req_id))
        model.note($sformatf("walk presented id %0d kind %0d asi %0d", s.walk_req_id, s.walk_req_kind, s.walk_req_asi));
      if (s.walk_fill_ready != model.previous.walk_fill_ready)
        model.note($sformatf("walk_fill_ready %0d", s.walk_fill_ready));
      if (s.req_ready[0] != model.previous.req_ready[0] || s.req_ready[1] != model.previous.req_ready[1])
        model.note($sformatf("ready ins %0d opd %0d", s.req_ready[0], s.req_ready[1]));
      if (s.req_valid[0] && s.req_ready[0])
        model.note($sformatf("accept ins tag %0d asi %0d va %h", s.req_tag[0], s.req_asi[0], s.req_vaddr[0]));
      if (s.req_valid[1] && s.req_ready[1])
        model.note($sformatf("accept opd tag %0d asi %0d va %h", s.req_tag[1], s.req_asi[1], s.req_vaddr[1]));
    end
    if (!s.rst_n) begin
      if (!model.in_reset) begin
        model.reset_asserted();
        engine_reset();
      end
      model.edge_checks(s);
      return;
    end
    if (model.in_reset)
      model.reset_released();
    if (!model.checking)
      return;
    model.now_sample = s;

    for (int port = 0; port < 2; port++)
      if (s.rsp_valid[port]) begin
        model.response(port, s.rsp_tag[port], s.rsp_status[port], s.rsp_frame[port], s.rsp_flags[port]);
        window_responses++;
      end

    model.arbitrate();
    for (int port = 0; port < 2; port++)
      if (s.req_valid[port] && s.req_ready[port])
        model.lookup_accepted(port, s.req_tag[port], s.req_asi[port], s.req_vaddr[port][63:12]);

    if (s.walk_req_valid && s.walk_req_ready) begin
      serial = model.walk_sent(s.walk_req_kind, s.walk_req_id, s.walk_req_asi, s.walk_req_vpage, s.walk_req_data);
      if (serial > 0)
        engine_take_walk(s.walk_req_id);
    end

    if (s.walk_fill_valid && s.walk_fill_ready)
      model.fill_accepted(presented);

    model.quiesce_edge(s, s.fab_bcast_valid && s.fab_bcast_ready);
    model.ready_edge(s);
    model.edge_checks(s);
  endfunction

  // STEP
  always @(posedge clk) begin
    edge_sample_t s;
    cycle++;
    s = sample_edge();
    monitor(s);
    if (!finishing) begin
      drive_port(0, s);
      drive_port(1, s);
      drive_engine(s);
      drive_fabric(s);
    end
    if (cycle > cycle_limit && !finishing) begin
      model.fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
    if (model.errors > model.error_limit && !finishing)
      finish_run();
    if (cycle % 512 == 0 && model.oldest_lookup_age() > 20000 && !finishing) begin
      model.fail("watchdog: a lookup has waited 20,000 cycles");
      finish_run();
    end
  end

  // The sequencer runs at the falling edge, once every drive of the rising
  // edge has settled.
  always @(negedge clk)
    if (cycle > 0)
      -> stepped;

  // SEQUENCING TASKS
  task automatic cycles(int count);
    repeat (count) @(stepped);
  endtask

  function automatic bit quiet();
    return directed[0].size() == 0 && directed[1].size() == 0 && req_valid[0] !== 1'b1 && req_valid[1] !== 1'b1
           && model.outstanding_lookups() == 0 && model.outstanding_walks() == 0
           && configs.size() == 0 && walk_fill_valid !== 1'b1 && bcast_queue.size() == 0
           && fab_bcast_valid !== 1'b1 && model.quiesce_phase == QUIESCE_IDLE && ack_state == ACK_IDLE
           && fab_quiesce_ack !== 1'b1 && model.pending_reports == 0;
  endfunction

  task automatic settle(int limit = 30000);
    int waited;
    waited = 0;
    streaming[0] = 1'b0;
    streaming[1] = 1'b0;
    hold_new = 1'b0;
    release_held();
    while (!quiet()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("bench did not settle: %0d lookups and %0d walks outstanding, quiesce phase %0d",
                             model.outstanding_lookups(), model.outstanding_walks(), model.quiesce_phase));
        finish_run();
      end
    end
  endtask

  task automatic lookup(int port, bit [3:0] asi, bit [51:0] vpage);
    page_ref_t item;
    item.asi = asi;
    item.vpage = vpage;
    directed[port].push_back(item);
  endtask

  task automatic lookup_and_wait(int port, bit [3:0] asi, bit [51:0] vpage);
    lookup(port, asi, vpage);
    settle();
  endtask

  task automatic send_config(int kind, bit [4:0] id, bit [39:0] origin, bit [11:0] ways);
    fill_packet_t packet;
    packet = '{default: 0};
    packet.kind = kind;
    packet.id = id;
    packet.origin = origin;
    packet.ways = ways;
    packet.due = cycle;
    configs.push_back(packet);
  endtask

  task automatic load_origin(bit [3:0] asi, bit [39:0] origin);
    send_config(FILL_ORIGIN, {1'b0, asi}, origin, '0);
  endtask

  task automatic set_way_disables(bit [3:0] upper, bit [7:0] page);
    send_config(FILL_WAYS, '0, '0, {page, upper});
  endtask

  task automatic bogus_fill(bit [4:0] id, int kind);
    fill_packet_t packet;
    packet = '{default: 0};
    packet.kind = kind;
    packet.id = id;
    packet.frame = {POISON_NIBBLE, 4'h1, 32'(cycle)};
    packet.page_flags = 6'h3f;
    packet.origin = {4'h2, 36'h0_dead_0};
    packet.due = cycle;
    configs.push_back(packet);
  endtask

  task automatic read_counters(output bit [47:0] data);
    int count_before;
    int waited;
    count_before = model.report_count;
    send_config(FILL_READ, '0, '0, '0);
    waited = 0;
    while (model.report_count == count_before && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (model.report_count == count_before)
      model.fail("no counter report within 2,000 cycles of a counter read");
    data = model.last_report;
  endtask

  task automatic clear_counters();
    send_config(FILL_CLEAR, '0, '0, '0);
  endtask

  task automatic broadcast(int kind, bit [39:0] origin, bit [51:0] vpage, int ack_mode = ACK_AUTO,
                           int ack_delay = -1, int hold_after = -1, bit change = 1'b1);
    broadcast_t item;
    item.kind = kind;
    item.origin = origin;
    item.vpage = vpage;
    item.change = change;
    item.ack_mode = ack_mode;
    item.ack_delay = ack_delay >= 0 ? ack_delay : model.random.range(1, 60);
    item.hold_after = hold_after >= 0 ? hold_after : model.random.range(0, 12);
    item.not_before = cycle;
    bcast_queue.push_back(item);
  endtask

  task automatic wait_quiesce_request(int limit = 4000);
    int waited;
    waited = 0;
    while (!(model.quiesce_phase == QUIESCE_REQUESTED && ack_state == ACK_WAIT) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      model.fail("quiesce request not seen");
  endtask

  task automatic wait_release(int limit = 6000);
    int waited;
    waited = 0;
    while (model.quiesce_phase != QUIESCE_IDLE && model.quiesce_phase != QUIESCE_RELEASED && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      model.fail("quiesce not released");
  endtask

  task automatic wait_walks(int count, int limit = 3000);
    int waited;
    waited = 0;
    while (held_answers() < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      model.fail($sformatf("only %0d of %0d walks arrived at the engine", held_answers(), count));
  endtask

  task automatic wait_ready(int limit = 600);
    int waited;
    waited = 0;
    while (!(req_ready[0] === 1'b1 && req_ready[1] === 1'b1) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      model.fail($sformatf("ports not ready %0d cycles after the reset", limit));
  endtask

  // ADDRESS SPACES
  // Space i uses layout i for i < 7; the spare spaces 7 to 11 repeat layouts
  // 0 to 4 with their own tables, so an origin load can swap a space for one
  // with the same addresses and different frames.
  localparam int SPACES = 12;

  bit [39:0] space_origin [SPACES];
  int        asi_space    [16];

  function automatic int layout_of(int space);
    return space < 7 ? space : space - 7;
  endfunction

  // The tag is spread over all 36 bits by an odd multiplier, which keeps tags distinct.
  function automatic bit [43:0] segment_number(bit [35:0] tag, bit [7:0] set);
    return {36'(64'(tag) * 64'h5_bd1e_995b), set};
  endfunction

  function automatic bit [43:0] regular_segment(int layout, int slot);
    bit [7:0] set;
    set = slot < 8 ? 8'(layout * 8 + slot) : 8'(128 + layout * 8 + slot - 8);
    return segment_number(36'h100 + 36'(layout), set);
  endfunction

  function automatic bit [43:0] crowded_segment(int layout, int slot);
    return segment_number(36'h200 + 36'(layout * 2 + slot / 4), 8'hf0 + 8'(slot % 4));
  endfunction

  function automatic bit [43:0] fault_segment(int layout);
    return segment_number(36'h300 + 36'(layout), 8'he0 + 8'(layout));
  endfunction

  function automatic bit [43:0] fresh_segment(int layout, int slot);
    return segment_number(36'h400 + 36'(slot / 2), 8'h60 + 8'(layout * 2 + slot % 2));
  endfunction

  function automatic bit [51:0] page_in(bit [43:0] segment, int index);
    return {segment, 8'(index)};
  endfunction

  function automatic bit [43:0] special_segment(int group, int slot);
    case (group)
      0: return slot == 0 ? 44'h012 : 44'h112;
      1: return segment_number(36'h500 + 36'(slot), 8'hf8);
      2: return segment_number(36'h600 + 36'(slot), slot < 4 ? 8'h78 + 8'(slot * 2) : 8'hec + 8'((slot - 4) * 2));
      default: return segment_number(36'h700 + 36'(slot / 2), slot % 2 == 0 ? 8'h00 : 8'h80);
    endcase
  endfunction

  task automatic build_world();
    bit [39:0] origin;
    int        layout;
    for (int space = 0; space < SPACES; space++) begin
      origin = model.tables.create_space();
      space_origin[space] = origin;
      layout = layout_of(space);
      for (int slot = 0; slot < 16; slot++)
        model.tables.add_segment(origin, regular_segment(layout, slot));
      for (int slot = 0; slot < 8; slot++)
        model.tables.add_segment(origin, crowded_segment(layout, slot));
      model.tables.add_segment(origin, fault_segment(layout), 1'b0);
      for (int slot = 0; slot < 8; slot++)
        model.tables.add_segment(origin, fresh_segment(layout, slot));
      if (layout == 0) begin
        for (int group = 0; group < 4; group++)
          for (int slot = 0; slot < 8; slot++)
            model.tables.add_segment(origin, special_segment(group, slot));
      end

      // Pages that the directed cases need to be valid
      for (int slot = 0; slot < 8; slot++)
        model.tables.make_page(origin, page_in(crowded_segment(layout, slot), 3));
      if (layout == 0) begin
        for (int slot = 0; slot < 8; slot++) begin
          model.tables.make_page(origin, page_in(special_segment(1, slot), 5));
          model.tables.make_page(origin, page_in(special_segment(1, slot), 16));
          model.tables.make_page(origin, page_in(special_segment(2, slot), 8'h42));
          model.tables.make_page(origin, page_in(special_segment(3, slot), 7));
          model.tables.make_page(origin, page_in(special_segment(3, slot), 9));
        end
        model.tables.make_page(origin, 52'h0_0000_0001_234);
        model.tables.make_page(origin, 52'h0_0000_0001_235);
        model.tables.make_page(origin, 52'h0_0000_0011_234);
        model.tables.make_page(origin, 52'h0_0000_0011_235);
      end
    end
    for (int asi = 0; asi < 16; asi++)
      asi_space[asi] = -1;
    asi_space[0] = 0;
    asi_space[1] = 1;
    asi_space[2] = 2;
    asi_space[3] = 2;
    asi_space[4] = 3;
    asi_space[5] = 4;
    asi_space[6] = 5;
    asi_space[7] = 6;
  endtask

  task automatic load_spaces();
    for (int asi = 0; asi < 16; asi++)
      if (asi_space[asi] >= 0)
        load_origin(4'(asi), space_origin[asi_space[asi]]);
    settle();
  endtask

  // An origin load that swaps the space of an ASI for its twin.
  task automatic swap_space(int asi);
    int space;
    space = asi_space[asi];
    if (space < 0)
      return;
    if (space < 5 && asi != 3)
      space = space + 7;
    else if (space >= 7)
      space = space - 7;
    else
      return;
    asi_space[asi] = space;
    load_origin(4'(asi), space_origin[space]);
  endtask

  // POOLS
  function automatic page_ref_t page_ref(int asi, bit [51:0] vpage);
    page_ref_t item;
    item.asi = 4'(asi);
    item.vpage = vpage;
    return item;
  endfunction

  function automatic page_ref_t hot_page(int asi, int bank, int number);
    int layout;
    int slot;
    int index;
    layout = layout_of(asi_space[asi] >= 0 ? asi_space[asi] : 0);
    slot = number % 16;
    index = ((number * 37 + asi * 11) % 128) * 2 + bank;
    return page_ref(asi, page_in(regular_segment(layout, slot), index));
  endfunction

  task automatic make_hot_valid(page_ref_t item);
    for (int space = 0; space < SPACES; space++)
      model.tables.make_page(space_origin[space], item.vpage, 1'b1);
  endtask

  task automatic build_hot_pools(int asi_list [$], int per_port, bit split_banks);
    page_ref_t item;
    pool[0].delete();
    pool[1].delete();
    space_pages.delete();
    for (int port = 0; port < 2; port++)
      for (int number = 0; number < per_port; number++) begin
        item = hot_page(asi_list[number % asi_list.size()], split_banks ? port : number % 2, number + port * 7);
        make_hot_valid(item);
        pool[port].push_back(item);
        space_pages.push_back(item);
      end
  endtask

  task automatic warm_pools();
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < pool[port].size(); i++)
        lookup(port, pool[port][i].asi, pool[port][i].vpage);
    settle();
  endtask

  task automatic add_mixed(int port, int count);
    int        asi;
    int        layout;
    int        kind;
    page_ref_t item;
    for (int n = 0; n < count; n++) begin
      asi = model.random.below(8);
      layout = layout_of(asi_space[asi] >= 0 ? asi_space[asi] : 0);
      kind = model.random.below(100);
      if (kind < 75)
        item = hot_page(asi, model.random.below(2), model.random.below(hot_spread));
      else if (kind < 88)
        item = page_ref(asi, page_in(regular_segment(layout, model.random.below(16)), model.random.below(256)));
      else if (kind < 92)
        item = page_ref(asi, page_in(crowded_segment(layout, model.random.below(8)), model.random.below(256)));
      else if (kind < 95)
        item = page_ref(asi, page_in(fault_segment(layout), model.random.below(256)));
      else if (kind < 98)
        item = page_ref(12 + model.random.below(4), page_in(regular_segment(0, model.random.below(16)), model.random.below(256)));
      else
        item = page_ref(asi, page_in(fresh_segment(layout, model.random.below(8)), model.random.below(256)));
      pool[port].push_back(item);
      space_pages.push_back(item);
    end
  endtask

  task automatic engine_defaults();
    engine_ready_percent = 100;
    answer_delay_min = 2;
    answer_delay_max = 12;
    swap_percent = 0;
    hold_new = 1'b0;
    hold_stale = 1'b0;
    poison_percent = 0;
    one_walker = 1'b0;
  endtask

  // RESET
  // An asynchronous reset changes between clock edges, a synchronous one a
  // quarter period after the falling edge.
  task automatic assert_reset(bit asynchronous);
    #(period_ns * (asynchronous ? 0.37 : 0.25));
    rst_n = 1'b0;
  endtask

  task automatic release_reset(bit asynchronous);
    #(period_ns * (asynchronous ? 0.11 : 0.25));
    rst_n = 1'b1;
  endtask

  task automatic apply_reset(int length, bit asynchronous);
    assert_reset(asynchronous);
    cycles(length);
    release_reset(asynchronous);
  endtask

  // PEEK AND FLIP
  function automatic void key_list(int kind, int first, int way, ref string keys [$]);
    tlb_inject_pkg::key_list(kind, first, way, keys);
  endfunction

  task automatic peek_word(int kind, int first, int way, int address, output logic [127:0] data);
    string keys [$];
    tlb_inject_pkg::peek(tlb_inject_pkg::target_of(kind, first, way), address);
    for (int n = 0; n < 4 && !tlb_inject_pkg::peek_done; n++)
      @(negedge clk);
    #(period_ns * 0.1);
    if (!tlb_inject_pkg::peek_done) begin
      key_list(kind, first, way, keys);
      model.fail($sformatf("no SRAM model answers a peek at %s %s %s", keys[0], keys[1], keys[2]));
    end
    data = tlb_inject_pkg::peek_data;
  endtask

  task automatic flip_bits(int kind, int first, int way, int address, logic [127:0] mask);
    string keys [$];
    tlb_inject_pkg::flip(tlb_inject_pkg::target_of(kind, first, way), address, mask);
    @(negedge clk);
    @(negedge clk);
    if (tlb_inject_pkg::flips.size() != 0) begin
      key_list(kind, first, way, keys);
      model.fail($sformatf("no SRAM model takes a flip at %s %s %s", keys[0], keys[1], keys[2]));
      tlb_inject_pkg::flips.delete();
    end
  endtask

  function automatic bit [7:0] upper_set(bit [51:0] vpage);
    return vpage[15:8];
  endfunction

  function automatic bit [35:0] upper_tag(bit [51:0] vpage);
    return vpage[51:16];
  endfunction

  function automatic bit [7:0] page_set(bit [51:0] vpage);
    return vpage[8:1];
  endfunction

  task automatic find_upper_way(bit [3:0] asi, bit [51:0] vpage, int copy, output int way);
    logic [127:0] word;
    way = -1;
    for (int candidate = 0; candidate < 4; candidate++) begin
      peek_word(1, copy, candidate, upper_set(vpage), word);
      if (word[0] === 1'b1 && word[4:1] === asi && word[40:5] === upper_tag(vpage))
        way = candidate;
    end
  endtask

  task automatic find_page_way(bit [51:0] vpage, int upper_way, output int way);
    logic [127:0] word;
    way = -1;
    for (int candidate = 0; candidate < PAGE_WAYS; candidate++) begin
      peek_word(0, vpage[0], candidate, page_set(vpage), word);
      if (word[0] === 1'b1 && word[8:1] === upper_set(vpage) && word[10:9] === 2'(upper_way))
        way = candidate;
    end
  endtask

  // Both upper copies must hold the same words, and no set may hold one
  // space and tag in two valid ways.
  task automatic check_upper_set(bit [7:0] set);
    logic [127:0] words [2][4];
    for (int copy = 0; copy < 2; copy++)
      for (int way = 0; way < 4; way++)
        peek_word(1, copy, way, set, words[copy][way]);
    for (int way = 0; way < 4; way++)
      if (words[0][way] !== words[1][way])
        model.fail($sformatf("upper set %0d way %0d differs between the copies", set, way));
    for (int first = 0; first < 4; first++)
      for (int second = first + 1; second < 4; second++)
        if (words[0][first][0] === 1'b1 && words[0][second][0] === 1'b1
            && words[0][first][40:1] === words[0][second][40:1])
          model.fail($sformatf("upper set %0d holds one space and tag in ways %0d and %0d", set, first, second));
  endtask

  // FINISH
  task automatic finish_run();
    finishing = 1'b1;
    $display("SUMMARY %s: %0d cycles, %0d responses (%0d hits, %0d filled, %0d faults), %0d walks, %0d stale, %0d re-sent, %0d quiesces",
             test_name, cycle, model.responses, model.hits, model.filled, model.faults, model.walks_sent,
             model.stale_walks, model.stale_resends, model.quiesce_count);
    $display("NOTE lookup slots lost to ports held outside purges: ins %0d, opd %0d", lost_slots[0], lost_slots[1]);
    $display("NOTE most lookups outstanding at once: %0d", model.most_outstanding);
    model.ready_summary();
    for (int kind = 0; kind < 4; kind++)
      if (model.release_count[kind] > 0)
        $display("NOTE kind %0d broadcasts: %0d released, mean %0d and longest %0d cycles from acknowledge to release",
                 kind, model.release_count[kind], model.release_total[kind] / model.release_count[kind],
                 model.release_longest[kind]);
    if (model.clean_hits > 0)
      $display("FIGURE hit_latency_cycles %0d", model.clean_hit_latency_max);
    if (model.quiesce_count > 0)
      $display("FIGURE purge_release_cycles %0d", model.release_max);
    if (test_name == "workload")
      $display("FIGURE lookups_per_cycle %0.3f", lookups_per_cycle);
    model.error_summary();
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", model.errors);
    end
    $finish;
  endtask

  // COMMON STEPS
  bit used_pages [bit [55:0]];

  function automatic void mark_used(page_ref_t item);
    used_pages[{item.asi, item.vpage}] = 1'b1;
  endfunction

  // A page of a regular segment that no pool holds, so its lookup misses.
  function automatic page_ref_t unused_page(int asi, int number);
    page_ref_t item;
    int        layout;
    layout = layout_of(asi_space[asi] >= 0 ? asi_space[asi] : 0);
    for (int attempt = 0; attempt < 256; attempt++) begin
      item = page_ref(asi, page_in(regular_segment(layout, (number + attempt) % 16), (number * 29 + attempt * 7 + 3) % 256));
      if (!used_pages.exists({item.asi, item.vpage})) begin
        mark_used(item);
        return item;
      end
    end
    return item;
  endfunction

  task automatic find_free_page_way(bit [51:0] vpage, output int way);
    logic [127:0] word;
    way = -1;
    for (int candidate = PAGE_WAYS - 1; candidate >= 0; candidate--) begin
      peek_word(0, vpage[0], candidate, page_set(vpage), word);
      if (word[0] !== 1'b1)
        way = candidate;
    end
    if (way < 0)
      model.fail($sformatf("no free page way in the set of %h", {vpage, 12'h000}));
  endtask

  task automatic find_free_upper_way(bit [51:0] vpage, output int way);
    logic [127:0] words [2];
    way = -1;
    for (int candidate = 3; candidate >= 0; candidate--) begin
      peek_word(1, 0, candidate, upper_set(vpage), words[0]);
      peek_word(1, 1, candidate, upper_set(vpage), words[1]);
      if (words[0][0] !== 1'b1 && words[1][0] !== 1'b1)
        way = candidate;
    end
    if (way < 0)
      model.fail($sformatf("no free upper way in the set of %h", {vpage, 12'h000}));
  endtask

  // A fill for an id that is not outstanding is safe only while no walk can
  // start, so the ports are drained first.
  task automatic stray_fills(int count);
    settle();
    for (int n = 0; n < count; n++)
      bogus_fill(5'(model.random.below(32)), model.random.below(3));
    settle();
  endtask

  task automatic wait_lookups(int limit = 20000);
    int waited;
    waited = 0;
    while ((directed[0].size() > 0 || directed[1].size() > 0 || model.outstanding_lookups() > 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      model.fail("lookups not answered");
  endtask

  task automatic stream(int cycles_to_run, int percent_ins, int percent_opd);
    valid_percent[0] = percent_ins;
    valid_percent[1] = percent_opd;
    streaming[0] = 1'b1;
    streaming[1] = 1'b1;
    cycles(cycles_to_run);
    streaming[0] = 1'b0;
    streaming[1] = 1'b0;
  endtask

  function automatic int last_status(int port);
    for (int i = model.completions.size() - 1; i >= 0; i--)
      if (model.completions[i].port == port)
        return model.completions[i].status;
    return -1;
  endfunction

  task automatic expect_status(int port, int status, string what);
    int seen;
    seen = last_status(port);
    if (seen != status)
      model.fail($sformatf("%s: status %0d, expected %0d", what, seen, status));
  endtask

  task automatic expect_no_hit(int port, string what);
    if (last_status(port) == STATUS_HIT)
      model.fail($sformatf("%s: hit, which the case does not allow", what));
  endtask

  task automatic expect_hit(int port, bit [3:0] asi, bit [51:0] vpage, string what);
    lookup_and_wait(port, asi, vpage);
    expect_status(port, STATUS_HIT, $sformatf("%s, va %h", what, {vpage, 12'h000}));
  endtask

  task automatic expect_miss(int port, bit [3:0] asi, bit [51:0] vpage, string what);
    lookup_and_wait(port, asi, vpage);
    expect_no_hit(port, $sformatf("%s, va %h", what, {vpage, 12'h000}));
  endtask

  // Gives a page that nothing has walked yet a chosen frame and flags.
  task automatic set_page_translation(bit [39:0] origin, bit [51:0] vpage, bit [39:0] frame, bit [5:0] flags);
    segment_state_t segment;
    page_state_t    state;
    segment = model.tables.segment_now(origin, vpage[51:8]);
    state = '0;
    state.valid = 1'b1;
    state.frame = frame;
    state.flags = flags;
    model.tables.set_page(segment.table_origin, vpage[7:0], state);
  endtask

  function automatic int pick_loaded_asi();
    int asi;
    asi = model.random.below(8);
    return asi_space[asi] >= 0 ? asi : 0;
  endfunction

  function automatic page_ref_t pool_page_of(int asi);
    foreach (space_pages[i])
      if (space_pages[i].asi == asi && model.random.chance(20))
        return space_pages[i];
    return hot_page(asi, model.random.below(2), model.random.below(32));
  endfunction

  task automatic random_broadcast(int mode, int hold_after = -1);
    int        asi;
    page_ref_t item;
    int        kind;
    asi = pick_loaded_asi();
    item = pool_page_of(asi);
    kind = model.random.below(100) < 45 ? BCAST_PAGE : model.random.below(100) < 70 ? BCAST_SEGMENT
           : model.random.below(100) < 85 ? BCAST_SPACE : BCAST_IGNORED;
    if (model.random.chance(10))
      broadcast(kind, space_origin[7 + model.random.below(5)], item.vpage, mode, -1, hold_after);
    else
      broadcast(kind, space_origin[asi_space[asi]], item.vpage, mode, -1, hold_after);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int        asis [$];
    int        holds [4];
    real       rate;
    real       worst;
    longint    count_before;
    longint    lost_before;
    int        segment_fills;
    page_ref_t item;
    bit [7:0]  sets [$];

    cycle_limit = 70000;
    asis.push_back(0);
    asis.push_back(1);
    asis.push_back(4);
    asis.push_back(5);
    build_hot_pools(asis, 32, 1'b1);
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < pool[port].size(); i++)
        mark_used(pool[port][i]);
    warm_pools();

    // THROUGHPUT WITH WALKS HELD
    holds[0] = 0;
    holds[1] = 3;
    holds[2] = 9;
    holds[3] = 16;
    worst = 2.0;
    foreach (holds[h]) begin
      hold_new = 1'b1;
      for (int n = 0; n < holds[h]; n++) begin
        item = unused_page(asis[n % 4], n + h * 16);
        lookup(n % 2, item.asi, item.vpage);
      end
      wait_walks(holds[h]);
      valid_percent[0] = 100;
      valid_percent[1] = 100;
      streaming[0] = 1'b1;
      streaming[1] = 1'b1;
      cycles(24);
      count_before = window_responses;
      cycles(512);
      rate = real'(window_responses - count_before) / 512.0;
      $display("NOTE %0d walks held: %0.3f lookups per cycle", holds[h], rate);
      if (rate < worst)
        worst = rate;
      streaming[0] = 1'b0;
      streaming[1] = 1'b0;
      settle();
    end
    lookups_per_cycle = worst;

    // SEGMENT FILLS UNDER STREAMING
    for (int n = 0; n < 4; n++)
      for (int slot = 0; slot < 8; slot++) begin
        item = page_ref(asis[n], page_in(fresh_segment(layout_of(asi_space[asis[n]]), slot), 16 + slot * 2 + n % 2));
        model.tables.make_page(space_origin[asi_space[asis[n]]], item.vpage, 1'b1);
        pool[n % 2].push_back(item);
        if (slot < 2)
          sets.push_back(upper_set(item.vpage));
      end
    segment_fills = model.filled;
    stream(1600, 100, 100);
    settle();
    $display("NOTE %0d misses filled while both ports streamed", model.filled - segment_fills);
    foreach (sets[i])
      check_upper_set(sets[i]);

    // SEGMENT MISSES WITH REPLACEMENT
    build_hot_pools(asis, 32, 1'b1);
    for (int port = 0; port < 2; port++)
      for (int n = 0; n < 24; n++) begin
        item = page_ref(asis[n % 4], page_in(crowded_segment(layout_of(asi_space[asis[n % 4]]), n % 8), 64 + n));
        pool[port].push_back(item);
      end
    lost_before = lost_slots[0] + lost_slots[1];
    segment_fills = model.filled;
    stream(3000, 70, 70);
    settle();
    $display("NOTE replacement phase: %0d lookup slots lost to held ports over 3000 cycles, %0d misses filled",
             lost_slots[0] + lost_slots[1] - lost_before, model.filled - segment_fills);

    // PURGES UNDER TRAFFIC
    build_hot_pools(asis, 32, 1'b0);
    add_mixed(0, 40);
    add_mixed(1, 40);
    answer_delay_max = 40;
    valid_percent[0] = 60;
    valid_percent[1] = 60;
    streaming[0] = 1'b1;
    streaming[1] = 1'b1;
    broadcast(BCAST_PAGE, space_origin[asi_space[0]], pool[0][3].vpage);
    cycles(500);
    broadcast(BCAST_SEGMENT, space_origin[asi_space[1]], pool[1][5].vpage);
    cycles(500);
    broadcast(BCAST_SPACE, space_origin[asi_space[4]], '0);
    cycles(1200);
    broadcast(BCAST_SPACE, space_origin[asi_space[5]], '0, ACK_AFTER_ORIGIN, 40);
    wait_quiesce_request();
    swap_space(5);
    wait_release();
    cycles(800);
    broadcast(BCAST_SPACE, space_origin[asi_space[0]], '0, ACK_AFTER_ORIGIN, 3);
    wait_quiesce_request();
    swap_space(0);
    wait_release();
    cycles(800);
    streaming[0] = 1'b0;
    streaming[1] = 1'b0;
    settle();
  endtask

  // MISS RESPONSES BEHIND HITS
  // One port streams hits while its only miss is filled, so the miss response
  // finds no free cycle. It must wait 16 cycles, drop ready for one cycle and
  // leave six cycles later, so it comes at most RESPONSE_REACH cycles after
  // walk_fill_ready rises at the end of its fill. A one-cycle gap in the
  // stream near the end of that wait frees a cycle of its own, and the port
  // may then drop ready only if the response had already waited 16 cycles.
  localparam int RESPONSE_WAIT      = 16;
  localparam int RESPONSE_REACH     = RESPONSE_WAIT + 1 + DROP_REACH + 2;
  localparam int RESPONSE_GAP_FIRST = 38;
  localparam int RESPONSE_GAPS      = 7;

  task automatic response_behind_hits(int port, int gap, int number);
    bit [51:0] page;
    int        answered;
    longint    fill_before;
    longint    accepted_at;
    longint    fill_end;
    longint    response_at;

    page = page_in(segment_number(36'h800 + 36'(number), 8'h50 + 8'(number % 16)), 8'h11);
    model.tables.add_segment(space_origin[asi_space[0]], page[51:8]);
    model.tables.make_page(space_origin[asi_space[0]], page, 1'b1);
    hold_new = 1'b1;
    lookup(port, 0, page);
    wait_walks(1);
    valid_percent[port] = 100;
    streaming[port] = 1'b1;
    cycles(12);
    fill_before = model.last_fill_accepted;
    answered = model.filled + model.faults;
    accepted_at = -1;
    fill_end = -1;
    response_at = -1;
    release_held();
    for (int n = 0; n < 160 && response_at < 0; n++) begin
      cycles(1);
      if (accepted_at < 0 && model.last_fill_accepted != fill_before)
        accepted_at = model.last_fill_accepted;
      if (accepted_at >= 0 && fill_end < 0 && model.fill_until > accepted_at)
        fill_end = model.fill_until;
      if (model.filled + model.faults != answered)
        response_at = cycle;
      // No request taken in the gap cycle
      streaming[port] = !(gap >= 0 && accepted_at >= 0 && cycle == accepted_at + gap - 2);
    end
    streaming[port] = 1'b1;
    cycles(DROP_REACH + 2);
    streaming[port] = 1'b0;
    settle();
    if (model.trace)
      model.note($sformatf("%s miss behind hits: fill at %0d, end %0d, response %0d, gap %0d",
                           model.port_name(port), accepted_at, fill_end, response_at, gap));
    if (accepted_at < 0 || fill_end < 0)
      model.fail($sformatf("%s miss behind hits: fill accepted at %0d, ended at %0d (bench)",
                           model.port_name(port), accepted_at, fill_end));
    else if (response_at < 0 || response_at > fill_end + RESPONSE_REACH)
      model.fail($sformatf("%s miss response behind a stream of hits %s, not within %0d cycles of its fill's end at %0d",
                           model.port_name(port), response_at < 0 ? "not seen while the stream lasted" : $sformatf("at %0d", response_at),
                           RESPONSE_REACH, fill_end), "miss response not let out by a ready drop");
  endtask

  // BANK CONFLICTS
  task automatic test_conflicts();
    int        asis [$];
    page_ref_t all [$];

    cycle_limit = 40000;
    asis.push_back(0);
    asis.push_back(1);
    asis.push_back(4);
    asis.push_back(5);
    build_hot_pools(asis, 32, 1'b0);
    warm_pools();
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < pool[port].size(); i++)
        all.push_back(pool[port][i]);

    // RANDOM BANKS
    stream(2500, 100, 100);
    settle();
    $display("NOTE random banks: %0d clean hits, %0d hits delayed by a conflict", model.clean_hits, model.late_hits);

    // BOTH PORTS ON ONE BANK
    pool[0].delete();
    pool[1].delete();
    foreach (all[i])
      if (all[i].vpage[0] == 1'b0) begin
        pool[0].push_back(all[i]);
        pool[1].push_back(all[i]);
      end
    stream(800, 100, 100);
    settle();

    // REQUESTS BEHIND A LOSER
    pool[1].delete();
    foreach (all[i])
      pool[1].push_back(all[i]);
    stream(800, 100, 100);
    settle();
    stream(800, 100, 45);
    settle();

    // SPARSE TRAFFIC WITH MISSES
    add_mixed(0, 30);
    add_mixed(1, 30);
    stream(2000, 60, 80);
    settle();
    $display("NOTE all phases: %0d clean hits, %0d hits delayed by a conflict", model.clean_hits, model.late_hits);

    // MISS RESPONSES BEHIND HITS
    for (int port = 0; port < 2; port++) begin
      pool[port].delete();
      for (int i = 0; i < 8; i++)
        pool[port].push_back(all[i * 4 + port]);
      warm_pools();
      for (int trial = 0; trial < RESPONSE_GAPS + 1; trial++)
        response_behind_hits(port, trial == 0 ? -1 : RESPONSE_GAP_FIRST + trial - 1, port * 16 + trial);
    end
  endtask

  // UPPER REPLACEMENT ORDER
  // Four segments fill an upper set in ways 0 to 3. Hits on both ports then
  // leave way 2 as the least recent, and after its replacement way 0. The
  // sets lie in different groups of the upper LRU and of the mark vector.
  function automatic bit [51:0] order_page(bit [7:0] set, int number, int segment);
    return page_in(segment_number(36'ha00 + 36'(segment), set), 8'(number * 32 + 3));
  endfunction

  task automatic expect_upper_way(bit [7:0] set, bit [51:0] vpage, int expected);
    int way;
    for (int copy = 0; copy < 2; copy++) begin
      find_upper_way(0, vpage, copy, way);
      if (way != expected)
        model.fail($sformatf("segment %h of upper set %0d in way %0d of copy %0d, expected way %0d",
                             vpage[51:8], set, way, copy, expected));
    end
  endtask

  task automatic upper_order();
    bit [7:0]  sets [5];
    bit [39:0] origin;

    sets = '{8'h1b, 8'h6e, 8'h92, 8'hd5, 8'he0};
    origin = space_origin[asi_space[0]];
    foreach (sets[n])
      for (int segment = 0; segment < 6; segment++) begin
        model.tables.add_segment(origin, segment_number(36'ha00 + 36'(segment), sets[n]));
        model.tables.make_page(origin, order_page(sets[n], n, segment), 1'b1);
      end

    foreach (sets[n]) begin
      for (int segment = 0; segment < 4; segment++)
        lookup_and_wait(segment % 2, 0, order_page(sets[n], n, segment));
      for (int segment = 0; segment < 4; segment++)
        expect_upper_way(sets[n], order_page(sets[n], n, segment), segment);

      // Ways from least to most recent: 2, 0, 1, 3
      expect_hit(0, 0, order_page(sets[n], n, 2), "lookup that sets the upper order");
      expect_hit(1, 0, order_page(sets[n], n, 0), "lookup that sets the upper order");
      expect_hit(0, 0, order_page(sets[n], n, 1), "lookup that sets the upper order");
      expect_hit(1, 0, order_page(sets[n], n, 3), "lookup that sets the upper order");
      lookup_and_wait(0, 0, order_page(sets[n], n, 4));
      expect_upper_way(sets[n], order_page(sets[n], n, 4), 2);
      expect_miss(1, 0, order_page(sets[n], n, 2), "lookup of the replaced segment");

      // The refill of segment 2 replaced way 0, the least recent, and the
      // hits below leave way 3 as the least recent.
      expect_upper_way(sets[n], order_page(sets[n], n, 2), 0);
      expect_hit(1, 0, order_page(sets[n], n, 3), "lookup that sets the upper order");
      expect_hit(0, 0, order_page(sets[n], n, 1), "lookup that sets the upper order");
      expect_hit(1, 0, order_page(sets[n], n, 4), "lookup that sets the upper order");
      expect_hit(0, 0, order_page(sets[n], n, 2), "lookup that sets the upper order");
      lookup_and_wait(1, 0, order_page(sets[n], n, 5));
      expect_upper_way(sets[n], order_page(sets[n], n, 5), 3);
      check_upper_set(sets[n]);
    end

    // Later replacement sweeps cover the rows of the earlier sets, and the
    // entries that they did not mark must survive them.
    foreach (sets[n])
      for (int segment = 1; segment < 6; segment++)
        if (segment != 3)
          for (int port = 0; port < 2; port++)
            expect_hit(port, 0, order_page(sets[n], n, segment), "lookup of an entry that no sweep marked");
  endtask

  // UPPER LRU OF EVERY SET
  // The upper order keeps one entry per set in sixteen groups, each behind its own clock gate, and
  // takes a touch from each port in one cycle. Every one of the 256 sets is filled in ways 0 to 3,
  // and once all 1,024 segments are resident each one is hit from both ports. Every set is then
  // replaced five times. Its first four victims are its four ways, so each pairwise bit is read
  // with either way of its pair as the older one, and the fifth is way 0 again. The bench predicts
  // every victim from the hits and fills that it has seen answered, in the order of their
  // responses and with the instruction port first within a cycle.
  //
  // Before each replacement the two sets of a pair (one LRU group) take a batch of eight cycles in
  // which both ports hit every way of both sets. The victim of one set is decided by two hits in
  // one cycle, and that of the other by hits in consecutive cycles while the first set is hit from
  // the other port. The sets swap these roles every round. After each replacement the set must hold
  // the new segment in the predicted way of both copies and the replaced one in neither, and the
  // next batch hits the four segments that the set holds from both ports.
  //
  // A pair bit changes a victim only if one of its ways is the victim, and when the victim is way
  // 0 only its pair with the second least recent way counts, because the design takes way 0 when
  // the bits name no oldest way. A fault in one port's write of one bit is seen only where that
  // port made the last touch of the more recent way. In round 1 one set of each pair therefore has
  // its last touches made by the opposite ports to those of the other rounds, which keep their
  // order. In odd pairs this is the consecutive set, and in even pairs the two most recent ways of
  // the same-cycle set, whose way hit in the cycle of the victim is always the operand port's. In
  // the fifth round the second least recent way is the other-bank way that was not second when way
  // 0 was first replaced, so way 0 is read as the older of two of its three pairs, and in the
  // consecutive set the instruction port touches that way last. The odd set of a pair takes the
  // same-cycle role in that round.
  //
  // Pages lie in page row {set[0], set[7:1]}. In each set ways 0 and lru_partner(set) take their
  // pages from bank 0 and the other two from bank 1. The two sets of a pair replace ways of
  // opposite banks in the first four rounds and way 0 in the fifth, and the batch orders put the
  // two hits of every cycle in opposite banks, so no hit of a batch waits for a bank conflict.
  localparam int LRU_MISSES_OUT = 3;

  // BENCH STATE
  int lru_held      [256][4];
  int lru_recency   [256][4];
  int lru_rounds    [256];
  int lru_victims   [256][5];
  int lru_touches   [256];
  int lru_miss      [256];
  bit lru_unchecked [256];
  int lru_batches   [128];
  int lru_sets_replaced [5];
  int lru_seen;
  int lru_misses_out;
  int lru_fills_done;
  int lru_off_step;

  typedef struct {
    bit [7:0] set;
    int       segment;
    int       way;
    int       replaced;
  } lru_check_t;

  lru_check_t lru_checks      [$];
  int         lru_ready_pairs [$];
  int         lru_ready_sets  [$];

  // PLAN
  function automatic int lru_partner(bit [7:0] set);
    return 1 + (int'(set[7:1]) + int'(set[0])) % 3;
  endfunction

  function automatic int lru_bank(bit [7:0] set, int way);
    return (way == 0 || way == lru_partner(set)) ? 0 : 1;
  endfunction

  function automatic int lru_same_bank(bit [7:0] set, int way);
    for (int other = 0; other < 4; other++)
      if (other != way && lru_bank(set, other) == lru_bank(set, way))
        return other;
    return -1;
  endfunction

  function automatic void lru_other_bank(bit [7:0] set, int way, output int ways [2]);
    int count;
    count = 0;
    for (int other = 0; other < 4; other++)
      if (lru_bank(set, other) != lru_bank(set, way)) begin
        ways[count] = other;
        count++;
      end
  endfunction

  // Victims of rounds 0 to 3
  function automatic void lru_plan(bit [7:0] set, output int victims [4]);
    bit [3:0] patterns [6];
    bit [3:0] banks;
    int       lists [2][2];
    int       taken [2];
    int       spare;
    patterns = '{4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100};
    banks = patterns[int'(set[7:1]) % 6] ^ {4{set[0]}};
    lists[0][0] = 0;
    lists[0][1] = lru_partner(set);
    lru_other_bank(set, 0, lists[1]);
    if ((set / 12) % 2 == 1) begin
      spare = lists[0][0];
      lists[0][0] = lists[0][1];
      lists[0][1] = spare;
    end
    if (((set / 24) % 2 == 1) != set[0]) begin
      spare = lists[1][0];
      lists[1][0] = lists[1][1];
      lists[1][1] = spare;
    end
    taken = '{0, 0};
    for (int round = 0; round < 4; round++) begin
      victims[round] = lists[banks[round]][taken[banks[round]]];
      taken[banks[round]]++;
    end
  endfunction

  // Even set in even rounds, odd set in odd rounds and round 4
  function automatic bit lru_same_cycle(bit [7:0] set, int round);
    return round >= 4 ? set[0] : set[0] == round[0];
  endfunction

  // Least to most recent after the batch of rounds 0 to 3 and 5
  function automatic void lru_plain_target(bit [7:0] set, int round, output int order [4]);
    int victims [4];
    int others [2];
    int pick;
    lru_plan(set, victims);
    if (round < 4)
      order[0] = victims[round];
    else begin
      lru_other_bank(set, 0, others);
      order[0] = lru_same_cycle(set, round) ? 0 : others[0];
    end
    lru_other_bank(set, order[0], others);
    pick = (int'(set) + round + int'(set) / 8) % 2;
    order[1] = others[pick];
    if (lru_same_cycle(set, round)) begin
      order[2] = lru_same_bank(set, order[0]);
      order[3] = others[1 - pick];
    end else begin
      order[2] = others[1 - pick];
      order[3] = lru_same_bank(set, order[0]);
    end
  endfunction

  // Least to most recent after the batch of a round, round 5 the last batch
  // Round 4 takes the order of way 0's first round from a separate function,
  // because the simulator's generated code does not build a recursive one.
  function automatic void lru_target(bit [7:0] set, int round, output int order [4]);
    int victims [4];
    int others [2];
    int earlier [4];
    if (round != 4) begin
      lru_plain_target(set, round, order);
      return;
    end

    // Way 0 again, second the other-bank way that was third or fourth before
    lru_plan(set, victims);
    for (int first = 0; first < 4; first++)
      if (victims[first] == 0)
        lru_plain_target(set, first, earlier);
    lru_other_bank(set, 0, others);
    order[0] = 0;
    order[1] = others[0] == earlier[1] ? others[1] : others[0];
    order[2] = lru_same_cycle(set, round) ? lru_partner(set) : earlier[1];
    order[3] = lru_same_cycle(set, round) ? earlier[1] : lru_partner(set);
  endfunction

  // Segment 4 + r in the bank of the victim of round r, segment 8 in way 0
  function automatic bit [51:0] lru_page(bit [7:0] set, int segment);
    int victims [4];
    int way;
    lru_plan(set, victims);
    way = segment < 4 ? segment : segment < 8 ? victims[segment - 4] : 0;
    return page_in(segment_number(36'hc00 + 36'(segment), set), {set[7:1], 1'(lru_bank(set, way))});
  endfunction

  function automatic int lru_segment_of(bit [35:0] tag);
    for (int segment = 0; segment < 9; segment++)
      if (segment_number(36'hc00 + 36'(segment), 8'h00) >> 8 == 44'(tag))
        return segment;
    return -1;
  endfunction

  function automatic int lru_way_of(bit [7:0] set, int segment);
    for (int way = 0; way < 4; way++)
      if (lru_held[set][way] == segment)
        return way;
    return -1;
  endfunction

  function automatic void lru_touch(bit [7:0] set, int way);
    int position;
    position = 0;
    while (lru_recency[set][position] != way)
      position++;
    for (; position < 3; position++)
      lru_recency[set][position] = lru_recency[set][position + 1];
    lru_recency[set][3] = way;
  endfunction

  // SENDING
  function automatic bit lru_ports_idle();
    return directed[0].size() == 0 && directed[1].size() == 0 && req_valid[0] !== 1'b1 && req_valid[1] !== 1'b1;
  endfunction

  function automatic void lru_hit(int port, bit [7:0] set, int way);
    page_ref_t item;
    item.asi = 0;
    item.vpage = lru_page(set, lru_held[set][way]);
    directed[port].push_back(item);
    lru_touches[set]++;
  endfunction

  function automatic void lru_send_miss(int port, bit [7:0] set, int segment);
    page_ref_t item;
    item.asi = 0;
    item.vpage = lru_page(set, segment);
    directed[port].push_back(item);
    lru_miss[set] = segment;
    lru_misses_out++;
  endfunction

  // Batch of a pair, set x the same-cycle set and set y the consecutive one
  function automatic void lru_send_batch(int pair);
    int       round;
    bit [7:0] sets [2];
    int       orders [2][4];
    int       ins_set [8];
    int       ins_rank [8];
    int       opd_set [8];
    int       opd_rank [8];
    round = lru_batches[pair];
    sets[0] = 8'(pair * 2 + (lru_same_cycle(8'(pair * 2), round) ? 0 : 1));
    sets[1] = sets[0] ^ 8'h01;
    lru_target(sets[0], round, orders[0]);
    lru_target(sets[1], round, orders[1]);
    if (round == 4) begin
      // Way 0 of both sets, x decided in cycle 2 and y in cycles 4 and 5
      ins_set  = '{0, 0, 1, 0, 1, 0, 1, 1};
      ins_rank = '{1, 0, 0, 3, 1, 2, 3, 2};
      opd_set  = '{0, 0, 1, 1, 0, 0, 1, 1};
      opd_rank = '{0, 1, 1, 0, 2, 3, 2, 3};
    end else if (round != 1) begin
      // Both ports on x in cycle 5, y in cycles 6 and 7
      ins_set  = '{0, 1, 0, 1, 0, 0, 1, 1};
      ins_rank = '{3, 3, 1, 0, 0, 2, 1, 2};
      opd_set  = '{1, 0, 1, 0, 0, 1, 0, 1};
      opd_rank = '{1, 2, 2, 0, 1, 0, 3, 3};
    end else if (pair % 2 == 1) begin
      // Last touches of y from the opposite ports, x in cycle 7, y in cycles 3 and 4
      ins_set  = '{1, 1, 1, 0, 0, 1, 0, 0};
      ins_rank = '{1, 2, 0, 1, 3, 3, 0, 2};
      opd_set  = '{1, 1, 0, 1, 1, 0, 0, 0};
      opd_rank = '{0, 3, 0, 1, 2, 2, 1, 3};
    end else begin
      // Ranks 2 and 3 of x last touched from the opposite ports, x in cycle 5, y in cycles 3 and 4
      ins_set  = '{0, 1, 0, 1, 0, 1, 0, 1};
      ins_rank = '{1, 0, 2, 1, 0, 3, 3, 2};
      opd_set  = '{0, 1, 1, 0, 0, 0, 1, 1};
      opd_rank = '{0, 1, 0, 3, 1, 2, 2, 3};
    end
    for (int step = 0; step < 8; step++) begin
      lru_hit(0, sets[ins_set[step]], orders[ins_set[step]][ins_rank[step]]);
      lru_hit(1, sets[opd_set[step]], orders[opd_set[step]][opd_rank[step]]);
    end
    lru_batches[pair]++;
  endfunction

  // RESPONSES
  // Every answered lookup of a set moves the bench's order of that set: a hit touches the way that
  // holds its segment, and a fill the way that it must have written.
  function automatic void lru_take_completions(string phase);
    completion_t done;
    bit [7:0]    set;
    int          segment;
    int          way;
    int          replaced;
    int          pair;
    int          target [4];
    while (lru_seen < model.completions.size()) begin
      done = model.completions[lru_seen];
      lru_seen++;
      set = upper_set(done.vpage);
      segment = lru_segment_of(upper_tag(done.vpage));
      if (segment < 0)
        continue;
      pair = int'(set) / 2;

      // Miss
      if (lru_miss[set] == segment) begin
        lru_miss[set] = -1;
        lru_misses_out--;
        if (done.status != STATUS_FILLED)
          model.fail($sformatf("miss of segment %h in upper set %0d: status %0d, expected filled",
                               done.vpage[51:8], set, done.status));
        way = lru_way_of(set, -1);
        if (way < 0)
          way = lru_recency[set][0];
        replaced = lru_held[set][way];
        lru_held[set][way] = segment;
        lru_touch(set, way);
        if (replaced >= 0) begin
          lru_victims[set][lru_rounds[set]] = way;
          lru_sets_replaced[lru_rounds[set]]++;
          lru_rounds[set]++;
          lru_checks.push_back('{set, segment, way, replaced});
          lru_unchecked[set] = 1'b1;
          if (lru_miss[set ^ 8'h01] < 0 && lru_rounds[set ^ 8'h01] == lru_rounds[set])
            lru_ready_pairs.push_back(pair);
        end else begin
          lru_fills_done++;
          if (segment == 3)
            lru_checks.push_back('{set, -1, -1, -1});
        end
        continue;
      end

      // Hit
      way = lru_way_of(set, segment);
      lru_touches[set]--;
      if (done.status != STATUS_HIT || way < 0)
        model.fail($sformatf("%s: segment %h of upper set %0d looked up on %s: status %0d, expected a hit",
                             phase, done.vpage[51:8], set, model.port_name(done.port), done.status));
      else
        lru_touch(set, way);
      if (lru_touches[set] == 0 && lru_touches[set ^ 8'h01] == 0) begin
        for (int member = 0; member < 2; member++) begin
          lru_target(8'(pair * 2 + member), lru_batches[pair] - 1, target);
          for (int rank = 0; rank < 4; rank++)
            if (lru_recency[pair * 2 + member][rank] != target[rank]) begin
              lru_off_step++;
              break;
            end
          if (lru_rounds[pair * 2 + member] < 5)
            lru_ready_sets.push_back(pair * 2 + member);
        end
      end
    end
  endfunction

  // ARRAY CHECK
  // After a mismatch the bench takes the instruction copy as it holds the set, so that the run goes
  // on with the segments that the design kept.
  function automatic string lru_name(bit [7:0] set, int segment);
    return segment < 0 ? "no entry of the run" : $sformatf("segment %h", 44'(lru_page(set, segment) >> 8));
  endfunction

  task automatic lru_check_set(lru_check_t item);
    logic [127:0] word;
    int           found [2][4];
    int           new_way;
    bit           wrong;
    for (int copy = 0; copy < 2; copy++)
      for (int way = 0; way < 4; way++) begin
        peek_word(1, copy, way, item.set, word);
        found[copy][way] = word[0] === 1'b1 && word[4:1] === 4'h0 ? lru_segment_of(word[40:5]) : -1;
      end
    lru_unchecked[item.set] = 1'b0;

    wrong = 1'b0;
    for (int copy = 0; copy < 2; copy++) begin
      new_way = -1;
      for (int way = 0; way < 4; way++) begin
        if (found[copy][way] == item.segment)
          new_way = way;
        if (found[copy][way] == lru_held[item.set][way])
          continue;
        wrong = 1'b1;
        if (item.replaced >= 0 && found[copy][way] == item.replaced)
          model.fail($sformatf("replacement %0d of upper set %0d: replaced %s still in way %0d of copy %0d",
                               lru_rounds[item.set], item.set, lru_name(item.set, item.replaced), way, copy));
        else if (item.segment < 0 || (way != item.way && found[copy][way] != item.segment))
          model.fail($sformatf("upper set %0d: way %0d of copy %0d holds %s, expected %s", item.set, way, copy,
                               lru_name(item.set, found[copy][way]), lru_name(item.set, lru_held[item.set][way])));
      end
      if (item.segment >= 0 && new_way != item.way)
        model.fail($sformatf("replacement %0d of upper set %0d: new %s in way %0d of copy %0d, expected way %0d %s",
                             lru_rounds[item.set], item.set, lru_name(item.set, item.segment), new_way, copy,
                             item.way, "(least recent by the hits and fills seen)"));
    end
    if (wrong)
      for (int way = 0; way < 4; way++)
        lru_held[item.set][way] = found[0][way];
  endtask

  // Every response from completion number first on must be a hit (hits = 1) or must not be one.
  task automatic expect_statuses(int first, bit hits, string what);
    for (int i = first; i < model.completions.size(); i++)
      if ((model.completions[i].status == STATUS_HIT) != hits)
        model.fail($sformatf("%s, va %h: %s", what, {model.completions[i].vpage, 12'h000},
                             hits ? "no hit" : "hit"));
  endtask

  task automatic test_lru();
    bit [39:0] origin;
    bit [7:0]  set;
    int        next_fill;
    int        port;
    int        rounds_seen;
    longint    phase_start;
    string     phase;

    // TABLES AND BENCH STATE
    cycle_limit = 550000;
    model.keep_completions = 1'b1;
    origin = space_origin[asi_space[0]];
    for (int number = 0; number < 256; number++) begin
      for (int segment = 0; segment < 9; segment++) begin
        model.tables.add_segment(origin, segment_number(36'hc00 + 36'(segment), 8'(number)));
        model.tables.make_page(origin, lru_page(8'(number), segment), 1'b1);
      end
      for (int way = 0; way < 4; way++) begin
        lru_held[number][way] = -1;
        lru_recency[number][way] = way;
      end
      for (int round = 0; round < 5; round++)
        lru_victims[number][round] = -1;
      lru_rounds[number] = 0;
      lru_touches[number] = 0;
      lru_miss[number] = -1;
      lru_unchecked[number] = 1'b0;
    end
    for (int number = 0; number < 128; number++)
      lru_batches[number] = 0;
    lru_sets_replaced = '{0, 0, 0, 0, 0};
    lru_seen = model.completions.size();
    lru_misses_out = 0;
    lru_fills_done = 0;
    lru_off_step = 0;

    // FILL, LOWEST INVALID WAY FIRST
    // Segment k of every set goes out before segment k + 1 of any, and only after segment k - 1 of
    // its own set has been answered, so that the fills of a set come in way order.
    $display("NOTE lru: %0d cycles before the phase: fill", cycle);
    phase_start = cycle;
    phase = "fill";
    next_fill = 0;
    while (lru_fills_done < 1024 || lru_checks.size() > 0) begin
      lru_take_completions(phase);
      for (port = 0; port < 2 && next_fill < 1024; port++) begin
        set = 8'(next_fill % 256);
        if (directed[port].size() > 0 || (next_fill >= 256 && lru_way_of(set, next_fill / 256 - 1) < 0))
          break;
        lru_send_miss(port, set, next_fill / 256);
        next_fill++;
      end
      if (lru_checks.size() > 0)
        lru_check_set(lru_checks.pop_front());
      else
        cycles(1);
    end
    $display("NOTE lru: fill took %0d cycles", cycle - phase_start);

    // CAPACITY, THEN FIVE REPLACEMENTS A SET
    // The first batch of every pair hits all 1,024 resident segments from both ports, and every
    // one of its lookups is accepted before the first replacing miss. From then on a new batch or
    // miss goes out only when neither port holds a request, so that the two ports stay in step.
    $display("NOTE lru: %0d cycles before the phase: capacity", cycle);
    phase_start = cycle;
    phase = "capacity";
    for (int number = 0; number < 128; number++)
      lru_ready_pairs.push_back(number);
    rounds_seen = 0;
    while (rounds_seen < 5 || lru_ready_pairs.size() > 0 || lru_checks.size() > 0
           || model.outstanding_lookups() > 0 || !lru_ports_idle()) begin
      lru_take_completions(phase);
      if (phase == "capacity" && lru_ready_sets.size() == 256) begin
        $display("NOTE lru: capacity took %0d cycles", cycle - phase_start);
        $display("NOTE lru: %0d cycles before the phase: replacements", cycle);
        phase_start = cycle;
        phase = "replacements";
      end
      while (rounds_seen < 5 && lru_sets_replaced[rounds_seen] == 256) begin
        rounds_seen++;
        $display("NOTE lru: replacement %0d of every set answered at cycle %0d", rounds_seen, cycle);
      end
      // No miss is outstanding in the capacity phase, so the ports stay in step and a batch may
      // follow the last one without a free cycle.
      if (lru_ports_idle() || (phase == "capacity" && directed[0].size() == 0 && directed[1].size() == 0)) begin
        if (phase != "capacity" && lru_misses_out < LRU_MISSES_OUT && lru_ready_sets.size() > 0
            && !lru_unchecked[lru_ready_sets[0]]) begin
          set = 8'(lru_ready_sets.pop_front());
          lru_send_miss(int'(set[0]), set, 4 + lru_rounds[set]);
        end else if (lru_ready_pairs.size() > 0)
          lru_send_batch(lru_ready_pairs.pop_front());
      end
      if (lru_checks.size() > 0)
        lru_check_set(lru_checks.pop_front());
      else
        cycles(1);
    end
    $display("NOTE lru: replacements took %0d cycles, %0d batches ended off their planned order",
             cycle - phase_start, lru_off_step);

    // EVERY WAY ONCE A VICTIM, THEN WAY 0
    // Only a passing run shows what the plan gave, since after a wrong victim the bench follows the
    // design.
    for (int number = 0; number < 256 && model.errors == 0; number++) begin
      for (int way = 0; way < 4; way++)
        if (lru_victims[number][0] != way && lru_victims[number][1] != way && lru_victims[number][2] != way
            && lru_victims[number][3] != way)
          model.fail($sformatf("upper set %0d: way %0d was never the victim (bench)", number, way));
      if (lru_victims[number][4] != 0)
        model.fail($sformatf("upper set %0d: fifth victim way %0d, planned way 0 (bench)", number,
                             lru_victims[number][4]));
    end
  endtask

  // EVERY ADDRESS SPACE
  // ASIs 8 to 15 take spaces of their own, so all sixteen hold an origin, and origins and segment
  // numbers use their whole fields. Four ASIs share each of eight upper sets under one segment
  // number, so a set holds one entry of each ASI in its four ways, and their pages share a row. Each ASI then takes one purge of its origin, of a segment, a whole space or one page in
  // turn, which must drop what it names in every ASI loaded with that origin and keep the rest of
  // the set. A purge of an origin one bit away from a loaded one must drop nothing.
  function automatic bit [51:0] space_page(int asi, int segment, int page);
    return page_in(segment_number(36'hd00 + 36'(segment), 8'h40 + 8'(segment * 4 + asi / 4)),
                   8'((segment * 4 + asi / 4) * 2 + page));
  endfunction

  task automatic expect_space_pages(bit [39:0] origins [16], int asi, int kind, int segment, string what);
    bit dropped;
    int port;
    port = 0;
    for (int member = asi / 4 * 4; member < asi / 4 * 4 + 4; member++)
      for (int page = 0; page < 2; page++) begin
        dropped = kind >= 0 && origins[member] == origins[asi] && (kind != BCAST_PAGE || page == 0);
        if (dropped)
          expect_miss(port, 4'(member), space_page(member, segment, page), $sformatf("%s, ASI %0d", what, member));
        else
          expect_hit(port, 4'(member), space_page(member, segment, page), $sformatf("%s, ASI %0d", what, member));
        port = 1 - port;
      end
    for (int page = 0; page < 2; page++)
      if (kind == BCAST_SPACE)
        expect_miss(page, 4'(asi), space_page(asi, 1 - segment, page), $sformatf("%s, other segment", what));
      else
        expect_hit(page, 4'(asi), space_page(asi, 1 - segment, page), $sformatf("%s, other segment", what));
  endtask

  // FILLS FOR IDS NOT OUTSTANDING
  // A miss of an ASI with no origin is walked and held at the engine, and the
  // first load of the ASI's origin makes the walk stale. Its fault answer is
  // dropped, and a fill with the walk's id waits for the channel to reopen,
  // which it does before the walk is presented again. That fill must be
  // dropped too, and the lookup answered through the walk presented after it.
  task automatic fill_before_rewalk(bit [3:0] asi, bit [39:0] origin, int kind);
    bit [51:0] page;
    int        id;
    longint    fills_before;

    page = page_in(space_page(asi, 0, 0) >> 8, 8'hf0);
    model.tables.add_segment(origin, page[51:8]);
    model.tables.make_page(origin, page, 1'b1);
    hold_new = 1'b1;
    lookup(0, asi, page);
    wait_walks(1);
    id = walk_of(asi, page);
    load_origin(asi, origin);
    while (!model.walk_is_stale(id, model.walks[id].serial))
      cycles(1);

    fills_before = model.last_fill_accepted;
    hold_new = 1'b0;
    release_held();
    while (model.last_fill_accepted == fills_before)
      cycles(1);
    fills_before = model.last_fill_accepted;
    bogus_fill(5'(id), kind);
    while (model.last_fill_accepted == fills_before)
      cycles(1);
    if (model.walks[id].active)
      model.fail($sformatf("kind %0d fill for id %0d taken after its walk was presented again, the case needs it before",
                           kind, id));
    settle();
    expect_status(0, STATUS_FILLED, $sformatf("lookup after a kind %0d fill for its re-armed id", kind));
  endtask

  // The same before the first presentation. A fault with the id that the next
  // miss takes is accepted offset cycles after that miss's lookup, and at 10
  // cycles the walk is loaded in the cycle after the acceptance. The ASI has
  // no origin, so only the dropped-fill check can see the fault delivered.
  task automatic fill_before_first_walk(bit [3:0] asi, int offset, int kind);
    bit [51:0] page;

    page = page_in(space_page(asi, 0, 0) >> 8, 8'h80 + 8'(offset));
    lookup(0, asi, page);
    cycles(offset);
    bogus_fill(5'd0, kind);
    settle();
    expect_status(0, STATUS_FAULT, $sformatf("lookup in a space with no origin after a kind %0d fill for its id", kind));
  endtask

  task automatic test_spaces();
    bit [39:0] origins [16];
    bit [39:0] near;
    int        first;
    int        kind;
    int        segment;
    int        flips [4];

    cycle_limit = 120000;
    model.keep_completions = 1'b1;
    for (int asi = 0; asi < 16; asi++)
      origins[asi] = asi_space[asi] >= 0 ? space_origin[asi_space[asi]] : model.tables.create_space();

    // FILLS FOR IDS NOT OUTSTANDING
    fill_before_rewalk(4'(8), origins[8], FILL_SEGMENT);
    fill_before_rewalk(4'(9), origins[9], FILL_FAULT);
    for (int offset = 8; offset <= 10; offset++)
      fill_before_first_walk(4'(15), offset, FILL_FAULT);

    for (int asi = 8; asi < 16; asi++)
      load_origin(4'(asi), origins[asi]);
    settle();
    for (int asi = 0; asi < 16; asi++)
      for (int segment = 0; segment < 2; segment++) begin
        model.tables.add_segment(origins[asi], space_page(asi, segment, 0) >> 8);
        for (int page = 0; page < 2; page++)
          model.tables.make_page(origins[asi], space_page(asi, segment, page), 1'b1);
      end

    // FILL
    for (int asi = 0; asi < 16; asi++) begin
      for (int segment = 0; segment < 2; segment++)
        for (int page = 0; page < 2; page++)
          lookup(page, 4'(asi), space_page(asi, segment, page));
      settle();
    end
    first = model.completions.size();
    for (int asi = 0; asi < 16; asi++)
      for (int segment = 0; segment < 2; segment++)
        for (int page = 0; page < 2; page++)
          lookup(1 - page, 4'(asi), space_page(asi, segment, page));
    settle();
    expect_statuses(first, 1'b1, "lookup of a page filled in every ASI");

    // ONE PURGE PER ASI
    for (int asi = 0; asi < 16; asi++) begin
      kind = asi % 3 == 0 ? BCAST_SEGMENT : asi % 3 == 1 ? BCAST_SPACE : BCAST_PAGE;
      segment = asi / 2 % 2;
      broadcast(kind, origins[asi], space_page(asi, segment, 0), ACK_AUTO, 3, 0, 1'b0);
      settle();
      expect_space_pages(origins, asi, kind, segment, $sformatf("lookup after a kind %0d purge of ASI %0d", kind, asi));
    end

    // ORIGINS ONE BIT AWAY
    flips = '{0, 13, 26, 35};
    for (int n = 0; n < 4; n++) begin
      near = origins[n * 4 + 1] ^ (40'd1 << flips[n]);
      foreach (origins[asi])
        if (origins[asi] == near)
          model.fail("an origin one bit away from another is loaded");
      broadcast(BCAST_SPACE, near, '0, ACK_AUTO, 3, 0, 1'b0);
      settle();
      expect_space_pages(origins, n * 4 + 1, -1, 0, $sformatf("lookup after a purge of an origin one bit from ASI %0d's", n * 4 + 1));
    end

    // SECOND ORIGIN FOR ASIS 0 TO 7
    // Each ASI is loaded with the complement of its origin, so every bit of
    // its origin entry has been compared at both values by a purge that must
    // drop its pages. Every kind compares the origin alike, so the cheapest
    // kind is used.
    for (int asi = 0; asi < 8; asi++) begin
      origins[asi] = ~origins[asi];
      model.tables.create_space_at(origins[asi]);
      load_origin(4'(asi), origins[asi]);
    end
    settle();
    for (int asi = 0; asi < 8; asi++)
      for (int segment = 0; segment < 2; segment++) begin
        model.tables.add_segment(origins[asi], space_page(asi, segment, 0) >> 8);
        for (int page = 0; page < 2; page++)
          model.tables.make_page(origins[asi], space_page(asi, segment, page), 1'b1);
      end
    for (int asi = 0; asi < 8; asi++)
      for (int segment = 0; segment < 2; segment++)
        for (int page = 0; page < 2; page++)
          lookup(page, 4'(asi), space_page(asi, segment, page));
    settle();
    first = model.completions.size();
    for (int asi = 0; asi < 8; asi++)
      for (int segment = 0; segment < 2; segment++)
        for (int page = 0; page < 2; page++)
          lookup(1 - page, 4'(asi), space_page(asi, segment, page));
    settle();
    expect_statuses(first, 1'b1, "lookup of a page filled under a second origin");
    for (int asi = 0; asi < 8; asi++) begin
      segment = asi % 2;
      broadcast(BCAST_PAGE, origins[asi], space_page(asi, segment, 0), ACK_AUTO, 3, 0, 1'b0);
      settle();
      expect_space_pages(origins, asi, BCAST_PAGE, segment,
                         $sformatf("lookup after a page purge of ASI %0d's second origin", asi));
    end

    // ORIGIN LOAD UNDER LOOKUPS OF ITS ASI
    // Both ports stream hits of ASI 1's three resident pages when a load gives
    // it a third origin with other frames. A lookup accepted after the load
    // must not return an old frame, even one that reaches its check stage
    // before the origin-load sweep holds the ports.
    origins[1] = model.tables.create_space();
    for (int segment = 0; segment < 2; segment++) begin
      model.tables.add_segment(origins[1], space_page(1, segment, 0) >> 8);
      for (int page = 0; page < 2; page++)
        model.tables.make_page(origins[1], space_page(1, segment, page), 1'b1);
    end
    pool[0].delete();
    pool[1].delete();
    for (int segment = 0; segment < 2; segment++)
      for (int page = 0; page < 2; page++)
        if (segment != 1 || page != 0)
          for (int port = 0; port < 2; port++)
            pool[port].push_back(page_ref(1, space_page(1, segment, page)));
    first = model.completions.size();
    warm_pools();
    expect_statuses(first, 1'b1, "lookup of a page of ASI 1 before its third origin");
    valid_percent[0] = 100;
    valid_percent[1] = 100;
    streaming[0] = 1'b1;
    streaming[1] = 1'b1;
    cycles(16);
    load_origin(1, origins[1]);
    cycles(48);
    settle();
  endtask

  // MISSES
  function automatic int unanswered_since(int port, longint from, output int first_tag);
    int count;
    count = 0;
    first_tag = -1;
    for (int tag = 0; tag < 64; tag++)
      if (model.lookups[port][tag].active && model.lookups[port][tag].accepted >= from) begin
        count++;
        if (first_tag < 0 || model.lookups[port][tag].accepted < model.lookups[port][first_tag].accepted)
          first_tag = tag;
      end
    return count;
  endfunction

  // The instruction port looks up one page in every cycle across the answer of its walk, which the
  // engine releases offset cycles into the stream. A segment fill takes the probe and write bubbles
  // and a fault takes none.
  task automatic stream_across_answer(int kind, int offset);
    bit [39:0] origin;
    bit [51:0] page;
    longint    start;
    longint    fills_before;
    int        waited;
    int        lost;
    int        first_tag;

    origin = space_origin[asi_space[1]];
    if (kind == FILL_SEGMENT) begin
      page = page_in(segment_number(36'hd00 + 36'(offset), 8'h40 + 8'(offset)), 8'h35);
      model.tables.add_segment(origin, page[51:8]);
      model.tables.make_page(origin, page);
    end else
      page = page_in(fault_segment(layout_of(asi_space[1])), 8'h50 + 8'(offset));

    // LEADER HELD AT THE ENGINE
    start = cycle;
    hold_new = 1'b1;
    lookup(0, 1, page);
    wait_walks(1);
    hold_new = 1'b0;

    // STREAM AND ANSWER
    fills_before = model.last_fill_accepted;
    for (int n = 0; n < offset + 24; n++)
      lookup(0, 1, page);
    cycles(offset);
    release_held();
    waited = 0;
    while (directed[0].size() > 0 && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (model.last_fill_accepted == fills_before || model.last_fill_kind != kind)
      model.fail($sformatf("stream at offset %0d: no kind %0d answer taken (bench)", offset, kind));

    // EVERY LOOKUP ANSWERED
    waited = 0;
    while (unanswered_since(0, start, first_tag) > 0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    lost = unanswered_since(0, start, first_tag);
    if (lost > 0) begin
      model.fail($sformatf("%0d ins lookups of va %h without response 200 cycles after the stream, the first tag %0d accepted at %0d (answer kind %0d taken at %0d, released %0d cycles into the stream)",
                           lost, {page, 12'h000}, first_tag, model.lookups[0][first_tag].accepted, kind,
                           model.last_fill_accepted, offset), "same-page lookup lost across its answer");
      // Lost lookups keep their queue entries and credits, so a reset clears them for the next offset.
      directed[0].delete();
      apply_reset(4, 1'b0);
      wait_ready();
      load_spaces();
    end
    settle();
  endtask

  task automatic test_misses();
    page_ref_t item;
    bit [51:0] page;
    int        waited;
    longint    fills_before;

    cycle_limit = 60000;
    model.keep_completions = 1'b1;
    upper_order();

    // TWO FILLS INTO ONE UPPER SET
    hold_new = 1'b1;
    lookup(0, 0, 52'h0_0000_0001_234);
    lookup(1, 0, 52'h0_0000_0011_235);
    wait_walks(2);
    settle();
    lookup_and_wait(0, 0, 52'h0_0000_0011_234);
    lookup_and_wait(1, 0, 52'h0_0000_0001_235);
    lookup_and_wait(1, 0, 52'h0_0000_0001_234);
    lookup_and_wait(0, 0, 52'h0_0000_0011_235);
    check_upper_set(8'h12);

    // SEGMENT REPLACED WHILE ITS PAGE WALK IS OUT
    for (int slot = 0; slot < 4; slot++)
      lookup_and_wait(0, 0, page_in(special_segment(1, slot), 5));
    for (int slot = 1; slot < 4; slot++)
      lookup_and_wait(1, 0, page_in(special_segment(1, slot), 5));
    hold_new = 1'b1;
    lookup(0, 0, page_in(special_segment(1, 0), 16));
    wait_walks(1);
    hold_new = 1'b0;
    lookup(1, 0, page_in(special_segment(1, 4), 16));
    waited = 0;
    while (model.outstanding_lookups() > 1 && waited < 3000) begin
      cycles(1);
      waited++;
    end
    settle();
    lookup_and_wait(0, 0, page_in(special_segment(1, 4), 16));
    lookup_and_wait(1, 0, page_in(special_segment(1, 0), 16));
    lookup_and_wait(0, 0, page_in(special_segment(1, 0), 5));
    check_upper_set(8'hf8);

    // MISSES THAT JOIN ONE WALK
    hold_new = 1'b1;
    for (int n = 0; n < 8; n++) begin
      item = unused_page(0, n);
      lookup(0, item.asi, item.vpage);
      lookup(1, item.asi, item.vpage);
      lookup(0, item.asi, item.vpage);
    end
    wait_walks(8);
    cycles(40);
    if (held_answers() != 8)
      model.fail($sformatf("%0d walks for 8 pages", held_answers()));
    settle();

    // SAME-PAGE STREAM ACROSS THE ANSWER
    // The engine answers one cycle after it takes a walk, so the held answer is due before its release.
    answer_delay_min = 1;
    answer_delay_max = 1;
    for (int offset = 0; offset < 16; offset += 2)
      stream_across_answer(FILL_SEGMENT, offset);
    for (int offset = 0; offset < 16; offset += 8)
      stream_across_answer(FILL_FAULT, offset);
    engine_defaults();

    // TWO PAGES OF ONE ABSENT SEGMENT
    for (int slot = 0; slot < 4; slot++) begin
      lookup(0, 1, page_in(fresh_segment(1, slot), 10));
      lookup(1, 1, page_in(fresh_segment(1, slot), 11));
    end
    settle();
    check_upper_set(upper_set(page_in(fresh_segment(1, 0), 0)));
    check_upper_set(upper_set(page_in(fresh_segment(1, 1), 0)));

    // STRAY FILL FOR A LEADER NOT YET SENT
    // The engine takes no walk, so the first miss stays presented and the
    // second waits in the queue as entry 1, the lowest free one after the
    // first. A fill with that id answers no walk and must be dropped.
    engine_ready_percent = 0;
    item = unused_page(0, 300);
    lookup(0, item.asi, item.vpage);
    waited = 0;
    while (walk_req_valid !== 1'b1 && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (walk_req_valid !== 1'b1 || walk_req_id !== 5'd0)
      model.fail("first miss after an empty queue not presented as walk id 0");
    item = unused_page(0, 301);
    lookup(0, item.asi, item.vpage);
    cycles(20);
    fills_before = model.last_fill_accepted;
    bogus_fill(5'd1, FILL_PAGE);
    waited = 0;
    while (model.last_fill_accepted == fills_before && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (model.last_fill_accepted == fills_before)
      model.note("the stray fill waited for the walk channel, so the case was not made");
    engine_ready_percent = 100;
    settle();

    // FAULTS
    lookup_and_wait(0, 13, page_in(regular_segment(0, 2), 7));
    expect_status(0, STATUS_FAULT, "lookup in a space whose origin was never loaded");
    lookup_and_wait(1, 0, page_in(fault_segment(0), 7));
    expect_status(1, STATUS_FAULT, "lookup in an invalid segment");

    // OUT-OF-ORDER ANSWERS, SWAPPED KINDS AND STRAY FILLS
    pool[0].delete();
    pool[1].delete();
    add_mixed(0, 120);
    add_mixed(1, 120);
    for (int n = 0; n < 40; n++) begin
      item = unused_page(model.random.below(8), n + 50);
      pool[n % 2].push_back(item);
    end
    answer_delay_min = 1;
    answer_delay_max = 90;
    swap_percent = 25;
    engine_ready_percent = 70;
    valid_percent[0] = 70;
    valid_percent[1] = 70;
    streaming[0] = 1'b1;
    streaming[1] = 1'b1;
    for (int round = 0; round < 10; round++) begin
      cycles(350);
      send_config(FILL_RESERVED, 5'(model.random.below(32)), '0, '0);
      if (round % 3 == 0)
        load_origin(4'(0), space_origin[asi_space[0]]);
      if (round % 4 == 3) begin
        stray_fills(3);
        streaming[0] = 1'b1;
        streaming[1] = 1'b1;
      end
    end
    streaming[0] = 1'b0;
    streaming[1] = 1'b0;
    settle();
  endtask

  // PURGED AND KEPT ENTRIES
  // Segment A is purged by a segment broadcast and one of its pages by a page
  // broadcast. Segment B shares A's page rows and segment C lies in the other
  // half, and both must keep every entry. Segment D then takes the upper way
  // that A left, and no page of A may answer for it.
  function automatic bit [51:0] purge_page(int segment, int index);
    bit [7:0] sets [4];
    sets = '{8'h3a, 8'h3c, 8'h3b, 8'h3a};
    return page_in(segment_number(36'hb00 + 36'(segment), sets[segment]), 8'(index));
  endfunction

  task automatic purge_checks();
    bit [39:0] origin;
    bit [51:0] page;
    int        indexes [4];

    origin = space_origin[asi_space[0]];
    indexes = '{0, 1, 8'h80, 8'h81};
    for (int segment = 0; segment < 4; segment++) begin
      page = purge_page(segment, 0);
      model.tables.add_segment(origin, page[51:8]);
      for (int index = 0; index < 256; index++)
        model.tables.make_page(origin, purge_page(segment, index), 1'b1);
    end
    for (int segment = 0; segment < 3; segment++)
      foreach (indexes[i]) begin
        lookup_and_wait(i % 2, 0, purge_page(segment, indexes[i]));
        expect_hit(1 - i % 2, 0, purge_page(segment, indexes[i]), "lookup of a page filled for the purge case");
      end

    // SEGMENT BROADCAST
    broadcast(BCAST_SEGMENT, origin, purge_page(0, 0), ACK_AUTO, 3, 0, 1'b0);
    settle();
    lookup_and_wait(0, 0, purge_page(3, 2));
    foreach (indexes[i]) begin
      expect_miss(i % 2, 0, purge_page(3, indexes[i]), "lookup of a page of the segment that took a purged way");
      expect_hit(1 - i % 2, 0, purge_page(1, indexes[i]), "lookup of a page of a segment that no purge covered");
      expect_hit(i % 2, 0, purge_page(2, indexes[i]), "lookup of a page of a segment that no purge covered");
    end
    foreach (indexes[i])
      expect_miss(i % 2, 0, purge_page(0, indexes[i]), "lookup of a page of a purged segment");

    // PAGE BROADCAST
    foreach (indexes[i])
      expect_hit(1 - i % 2, 0, purge_page(0, indexes[i]), "lookup of a page filled again after the purge");
    broadcast(BCAST_PAGE, origin, purge_page(0, 8'h80), ACK_AUTO, 3, 0, 1'b0);
    settle();
    expect_hit(0, 0, purge_page(0, 0), "lookup of a page that a page broadcast did not name");
    expect_hit(1, 0, purge_page(0, 1), "lookup of a page that a page broadcast did not name");
    expect_hit(0, 0, purge_page(0, 8'h81), "lookup of a page that a page broadcast did not name");
    expect_hit(1, 0, purge_page(1, 8'h80), "lookup of a page that a page broadcast did not name");
    expect_miss(1, 0, purge_page(0, 8'h80), "lookup of the page that a page broadcast named");
  endtask

  // PAGE BROADCASTS IN THE OPERAND COPY'S HALF
  // Four segments fill upper set 0xba, which a single-set sweep reads in the
  // operand copy, and a page broadcast names a page of each in turn. With no
  // bad parity in the set, the purge clears one page row and no upper entry,
  // so every other page of the set must still hit. It must also release
  // before the 128 rows of a widened purge could have been swept, at two
  // cycles a row.
  localparam int PAGE_PURGE_RELEASE = 2 * 128;

  function automatic bit [51:0] half_page(int segment, int index);
    return page_in(segment_number(36'hb10 + 36'(segment), 8'hba), 8'(4 + index));
  endfunction

  task automatic page_purges_operand_half();
    bit [39:0] origin;
    int        released;

    origin = space_origin[asi_space[0]];
    for (int segment = 0; segment < 4; segment++) begin
      model.tables.add_segment(origin, half_page(segment, 0) >> 8);
      for (int index = 0; index < 2; index++)
        model.tables.make_page(origin, half_page(segment, index), 1'b1);
    end
    for (int segment = 0; segment < 4; segment++)
      for (int index = 0; index < 2; index++)
        lookup_and_wait(index, 0, half_page(segment, index));
    for (int named = 0; named < 4; named++) begin
      broadcast(BCAST_PAGE, origin, half_page(named, 0), ACK_AUTO, 3, 0, 1'b0);
      settle();
      released = int'(model.release_cycle - model.ack_cycle);
      if (released >= PAGE_PURGE_RELEASE)
        model.fail($sformatf("page broadcast of upper set %0d with good parity released %0d cycles after the acknowledge, not within %0d",
                             upper_set(half_page(named, 0)), released, PAGE_PURGE_RELEASE));
      for (int segment = 0; segment < 4; segment++)
        for (int index = 0; index < 2; index++)
          if (segment == named && index == 0)
            expect_miss(1, 0, half_page(segment, index), "lookup of the page that a page broadcast in the operand half named");
          else
            expect_hit((segment + index) % 2, 0, half_page(segment, index),
                       "lookup of a page that a page broadcast in the operand half did not name");
    end
  endtask

  function automatic int walk_of(bit [3:0] asi, bit [51:0] vpage);
    for (int id = 0; id < 32; id++)
      if (model.walks[id].active && model.walks[id].asi == asi && model.walks[id].vpage == vpage)
        return id;
    return -1;
  endfunction

  // The engine takes no walk from before the lookups until after the
  // release. A first miss holds the walk request, so the bench knows that the
  // page misses behind it were still unsent at the acknowledge. After the
  // release no walk may carry the page-table origin that the purge removed,
  // and a lookup of one page accepted after the release joins its miss. The
  // instruction port takes the lowest free miss-queue entry and the operand
  // port the highest, so the misses of round 0 from one port and of round 1
  // from the other fill every entry between them.
  localparam int UNSENT_MISSES = 28;

  task automatic unsent_misses_across_purge(int round);
    bit [3:0]       asi;
    bit [39:0]      origin;
    bit [51:0]      filled;
    bit [51:0]      waiting [UNSENT_MISSES];
    bit             seen [UNSENT_MISSES];
    bit [51:0]      blocker;
    segment_state_t segment;
    walk_t          walk;
    int             miss_port;
    int             id;
    int             waited;
    int             found;

    asi = 5;
    miss_port = round;
    origin = space_origin[asi_space[5]];
    filled = page_in(segment_number(36'hc00 + 36'(2 * round), 8'hc5 + 8'(2 * round)), 8'h10);
    blocker = page_in(segment_number(36'hc01 + 36'(2 * round), 8'hc6 + 8'(2 * round)), 8'h10);
    model.tables.add_segment(origin, filled[51:8]);
    model.tables.make_page(origin, filled, 1'b1);
    for (int n = 0; n < UNSENT_MISSES; n++) begin
      waiting[n] = filled + 52'(2 * n + 2);
      seen[n] = 1'b0;
      model.tables.make_page(origin, waiting[n], 1'b1);
    end
    model.tables.add_segment(space_origin[asi_space[0]], blocker[51:8]);
    model.tables.make_page(space_origin[asi_space[0]], blocker, 1'b1);
    expect_miss(0, asi, filled, "first lookup of the segment for the unsent misses");

    // MISSES BEHIND A HELD WALK
    engine_ready_percent = 0;
    cycles(2);
    lookup(1 - miss_port, 0, blocker);
    waited = 0;
    while (!(walk_req_valid === 1'b1 && walk_req_vaddr == blocker) && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (waited >= 300)
      model.fail("the walk of the blocking miss was not presented (bench)");
    for (int n = 0; n < UNSENT_MISSES; n++)
      lookup(miss_port, asi, waiting[n]);
    waited = 0;
    while ((directed[miss_port].size() != 0 || model.outstanding_lookups() != UNSENT_MISSES + 1) && waited < 600) begin
      cycles(1);
      waited++;
    end
    if (waited >= 600)
      model.fail($sformatf("%0d lookups outstanding behind the blocking walk, expected %0d (bench)",
                           model.outstanding_lookups(), UNSENT_MISSES + 1));
    cycles(20);

    // PURGE OF THE SEGMENT
    // The segment gets a new page-table origin and flags while the cores are
    // quiesced.
    broadcast(BCAST_SEGMENT, origin, filled, ACK_COMMAND, -1, 0, 1'b0);
    wait_quiesce_request();
    ack_command = 1'b1;
    while (model.quiesce_phase != QUIESCE_ACKED)
      cycles(1);
    cycles(2);
    segment = model.tables.segment_now(origin, filled[51:8]);
    segment.table_origin = model.tables.new_table_origin();
    segment.flags = ~segment.flags;
    model.tables.next_version();
    model.tables.set_segment(origin, filled[51:8], segment);
    for (int n = 0; n < UNSENT_MISSES; n++)
      model.tables.make_page(origin, waiting[n], 1'b1);
    wait_release();
    found = 0;
    for (int n = 0; n < UNSENT_MISSES; n++)
      if (walk_of(asi, waiting[n]) >= 0)
        found++;
    if (!(walk_req_valid === 1'b1 && walk_req_vaddr == blocker && found == 0))
      model.fail("the page misses did not wait unsent behind the blocking walk until the release (bench)");

    // WALKS AFTER THE RELEASE
    lookup(1 - miss_port, asi, waiting[0]);
    cycles(20);
    hold_new = 1'b1;
    engine_ready_percent = 100;
    waited = 0;
    while (found < UNSENT_MISSES && waited < 3000) begin
      for (int n = 0; n < UNSENT_MISSES; n++) begin
        id = seen[n] ? -1 : walk_of(asi, waiting[n]);
        if (id >= 0) begin
          seen[n] = 1'b1;
          found++;
          walk = model.walks[id];
          if (walk.kind == WALK_PAGE && (walk.data[39:0] != segment.table_origin || walk.data[45:40] != segment.flags))
            model.fail($sformatf("page miss for va %h, unsent at a purge of its segment, sent after the release with page-table origin %h and flags %h; the tables give %h and %h",
                                 {waiting[n], 12'h000}, walk.data[39:0], walk.data[45:40], segment.table_origin, segment.flags));
        end
      end
      cycles(1);
      waited++;
    end
    if (found < UNSENT_MISSES)
      model.fail($sformatf("%0d of %0d page misses unsent at a purge had no walk within 3,000 cycles of the engine taking walks again",
                           UNSENT_MISSES - found, UNSENT_MISSES));
    hold_new = 1'b0;
    release_held();
    settle();
  endtask

  // BROADCASTS
  // FAULT ANSWER AROUND THE ACKNOWLEDGE
  // The engine holds the segment-miss walk of a valid page and answers it with
  // a fault that is taken delay cycles after the acknowledge of a space
  // broadcast is first sampled. The broadcast names an origin that no space
  // holds. The walk is stale from the acknowledge, so the fault must be
  // dropped and the page walked again after the release.
  task automatic fault_at_acknowledge(int delay);
    bit [39:0] origin;
    bit [51:0] page;
    int        id;
    longint    fills_before;

    origin = space_origin[asi_space[0]];
    page = page_in(segment_number(36'hd80 + 36'(delay), 8'hd0 + 8'(delay)), 8'h21);
    model.tables.add_segment(origin, page[51:8]);
    model.tables.make_page(origin, page, 1'b1);
    hold_new = 1'b1;
    lookup(delay % 2, 0, page);
    wait_walks(1);
    id = walk_of(0, page);
    foreach (answers[i])
      if (answers[i].id == id) begin
        answers[i].kind = FILL_FAULT;
        answers[i].frame = '0;
        answers[i].page_flags = '0;
        answers[i].origin = '0;
        answers[i].seg_flags = '0;
      end

    broadcast(BCAST_SPACE, model.tables.create_space(), '0, ACK_COMMAND, -1, 0, 1'b0);
    wait_quiesce_request();
    fills_before = model.last_fill_accepted;
    ack_command = 1'b1;
    cycles(delay);
    hold_new = 1'b0;
    release_held();
    while (model.last_fill_accepted == fills_before)
      cycles(1);
    if (model.last_fill_accepted != model.ack_cycle + delay)
      model.fail($sformatf("fault answer taken %0d cycles after the acknowledge, the case needs %0d",
                           model.last_fill_accepted - model.ack_cycle, delay));
    wait_release();
    settle();
    expect_status(delay % 2, STATUS_FILLED, $sformatf("lookup whose fault answer came %0d cycles after the acknowledge", delay));
  endtask

  task automatic test_broadcasts();
    int        asis [$];
    page_ref_t item;
    bit [51:0] page;
    int        modes [3];

    cycle_limit = 80000;
    model.keep_completions = 1'b1;
    purge_checks();
    page_purges_operand_half();
    for (int asi = 0; asi < 8; asi++)
      asis.push_back(asi);
    build_hot_pools(asis, 48, 1'b0);
    add_mixed(0, 60);
    add_mixed(1, 60);
    answer_delay_min = 2;
    answer_delay_max = 70;
    hold_stale = 1'b1;
    poison_percent = 50;

    // EACH KIND IN MID-TRAFFIC
    modes[0] = ACK_AUTO;
    modes[1] = ACK_DRAIN;
    modes[2] = ACK_AUTO;
    valid_percent[0] = 55;
    valid_percent[1] = 55;
    streaming[0] = 1'b1;
    streaming[1] = 1'b1;
    cycles(400);
    for (int round = 0; round < 16; round++) begin
      item = pool_page_of(round % 8);
      broadcast(round % 4, space_origin[asi_space[round % 8]], item.vpage, modes[round % 3], -1,
                round % 3 == 2 ? 300 : -1);
      cycles(250 + model.random.below(250));
    end

    // BACK-TO-BACK BROADCASTS, ACKNOWLEDGE HELD AFTER THE RELEASE
    broadcast(BCAST_SPACE, space_origin[asi_space[2]], '0, ACK_AUTO, 10, 300);
    broadcast(BCAST_PAGE, space_origin[asi_space[0]], pool_page_of(0).vpage, ACK_AUTO, 5, 300);
    broadcast(BCAST_SEGMENT, space_origin[asi_space[1]], pool_page_of(1).vpage, ACK_AUTO, 1, 0);
    cycles(2500);
    streaming[0] = 1'b0;
    streaming[1] = 1'b0;
    settle();

    // FILL INTO THE FIRST SWEPT SETS JUST BEFORE THE ACKNOWLEDGE
    hold_stale = 1'b0;
    answer_delay_min = 2;
    answer_delay_max = 4;
    for (int delay = 1; delay <= 3; delay++)
      for (int half = 0; half < 2; half++) begin
        page = page_in(special_segment(3, (delay - 1) * 2 + half), 7);
        model.tables.make_valid_now(space_origin[asi_space[0]], page);
        broadcast(BCAST_SEGMENT, space_origin[asi_space[0]], page, ACK_AFTER_FILL, delay);
        wait_quiesce_request();
        lookup(delay % 2, 0, page);
        wait_release();
        settle();
        lookup(0, 0, page);
        lookup(1, 0, page);
        lookup(0, 0, page + 52'd2);
        lookup(1, 0, page + 52'd2);
        settle();
      end

    // ORIGIN THAT MATCHES NO SPACE UNTIL THE ACKNOWLEDGE
    broadcast(BCAST_SPACE, space_origin[8], '0, ACK_COMMAND);
    wait_quiesce_request();
    asi_space[8] = 8;
    load_origin(4'(8), space_origin[8]);
    cycles(20);
    for (int n = 0; n < 8; n++) begin
      item = hot_page(8, n % 2, n);
      lookup(n % 2, item.asi, item.vpage);
    end
    wait_lookups();
    ack_command = 1'b1;
    wait_release();
    settle();
    for (int n = 0; n < 8; n++) begin
      item = hot_page(8, n % 2, n);
      lookup((n + 1) % 2, item.asi, item.vpage);
    end
    settle();

    // ORIGIN THAT STOPS MATCHING BEFORE THE ACKNOWLEDGE
    for (int n = 0; n < 8; n++) begin
      item = hot_page(4, n % 2, n);
      lookup(n % 2, item.asi, item.vpage);
    end
    settle();
    broadcast(BCAST_SPACE, space_origin[asi_space[4]], '0, ACK_COMMAND);
    wait_quiesce_request();
    swap_space(4);
    cycles(30);
    for (int n = 0; n < 8; n++) begin
      item = hot_page(4, n % 2, n);
      lookup((n + 1) % 2, item.asi, item.vpage);
    end
    wait_lookups();
    ack_command = 1'b1;
    wait_release();
    settle();
    for (int n = 0; n < 8; n++) begin
      item = hot_page(4, n % 2, n);
      lookup(n % 2, item.asi, item.vpage);
    end
    settle();

    // WALKS WAITING AT THE ENGINE ACROSS AN ACKNOWLEDGE
    for (int round = 0; round < 3; round++) begin
      item = pool_page_of(1);
      broadcast(BCAST_SEGMENT, space_origin[asi_space[1]], item.vpage, ACK_COMMAND);
      wait_quiesce_request();
      engine_ready_percent = 0;
      for (int n = 0; n < 6; n++) begin
        item = unused_page(n % 3, 120 + n + round * 8);
        lookup(n % 2, item.asi, item.vpage);
      end
      cycles(30);
      ack_command = 1'b1;
      cycles(2 + round * 20);
      engine_ready_percent = 100;
      wait_release();
      settle();
    end

    // PAGE MISSES WAITING UNSENT ACROSS A PURGE OF THEIR SEGMENT
    unsent_misses_across_purge(0);
    unsent_misses_across_purge(1);

    // FAULT ANSWERS AT AND AFTER THE ACKNOWLEDGE
    for (int delay = 0; delay <= 4; delay++)
      fault_at_acknowledge(delay);

    // STALE WALKS HELD PAST THE RELEASE
    hold_stale = 1'b1;
    poison_percent = 0;
    answer_delay_min = 150;
    answer_delay_max = 400;
    valid_percent[0] = 40;
    valid_percent[1] = 40;
    streaming[0] = 1'b1;
    streaming[1] = 1'b1;
    for (int round = 0; round < 4; round++) begin
      cycles(200);
      random_broadcast(ACK_AUTO);
    end
    cycles(600);
    streaming[0] = 1'b0;
    streaming[1] = 1'b0;
    settle();
  endtask

  // ACKNOWLEDGES AROUND THE PHASES OF A SWEEP
  // The purge reaches the sweep sequencer two cycles after its acknowledge is
  // sampled. With no traffic an origin-load sweep asks to start 7 cycles after
  // the load is taken, drains from +9, reads the upper sets from +22, waits
  // out its tail from +150, starts the page rows at +163, reads the last row
  // at +674, clears at +684 and releases the ports at +685. A replacement
  // sweep asks 20 cycles after its fill, drains from +22, marks its victim at
  // +33, starts the page rows at +35, reads the last row at +290, clears at
  // +300 and releases at +301.
  localparam int PURGE_REACH = 2;

  // The acknowledge comes offset cycles after the load is taken, or before it
  // when offset is negative. Each port then looks up a page around the
  // acknowledge, one of the reloaded space and the broadcast's own.
  task automatic ack_around_origin_load(int kind, int offset, int asi, page_ref_t target);
    page_ref_t reloaded;
    int        port;
    if (offset > 0)
      broadcast(kind, space_origin[asi_space[target.asi]], target.vpage, ACK_AFTER_ORIGIN, offset);
    else
      broadcast(kind, space_origin[asi_space[target.asi]], target.vpage, ACK_COMMAND, 0);
    wait_quiesce_request();
    if (offset <= 0) begin
      ack_command = 1'b1;
      cycles(-offset);
    end
    swap_space(asi);
    while (ack_state == ACK_WAIT)
      cycles(1);
    port = offset & 1;
    reloaded = hot_page(asi, port, offset & 15);
    lookup(port, reloaded.asi, reloaded.vpage);
    lookup(1 - port, target.asi, target.vpage);
    wait_release();
    settle();
  endtask

  // A segment miss from port into a full upper set starts the replacement
  // sweep, and the acknowledge comes offset cycles after its fill is taken.
  // Around the acknowledge the same port looks up the broadcast's page and
  // the other port the missed page.
  task automatic ack_around_replacement(int kind, int offset, int port, page_ref_t missed, page_ref_t target);
    model.tables.make_valid_now(space_origin[asi_space[missed.asi]], missed.vpage);
    broadcast(kind, space_origin[asi_space[target.asi]], target.vpage, ACK_AFTER_FILL, offset);
    wait_quiesce_request();
    lookup(port, missed.asi, missed.vpage);
    while (ack_state == ACK_WAIT)
      cycles(1);
    lookup(port, target.asi, target.vpage);
    lookup(1 - port, missed.asi, missed.vpage);
    wait_release();
    settle();
  endtask

  // ORIGIN LOADS
  task automatic test_origin();
    int        asis [$];
    int        delays [$];
    int        swap_asis [5];
    int        origin_windows [6];
    int        replace_windows [4];
    int        missed;
    page_ref_t item;
    page_ref_t target;
    int        asi;
    int        layout;

    cycle_limit = 520000;
    model.keep_completions = 1'b1;
    for (int n = 0; n < 8; n++)
      asis.push_back(n);
    build_hot_pools(asis, 40, 1'b0);
    add_mixed(0, 50);
    add_mixed(1, 50);
    answer_delay_min = 5;
    answer_delay_max = 100;
    hold_stale = 1'b1;
    poison_percent = 30;
    swap_asis[0] = 0;
    swap_asis[1] = 1;
    swap_asis[2] = 4;
    swap_asis[3] = 5;
    swap_asis[4] = 2;

    // ORIGIN LOAD SHORTLY BEFORE THE ACKNOWLEDGE
    delays = '{1, 2, 3, 7, 20, 64, 120, 135, 142, 150, 165, 200};
    valid_percent[0] = 45;
    valid_percent[1] = 45;
    streaming[0] = 1'b1;
    streaming[1] = 1'b1;
    foreach (delays[i]) begin
      cycles(300);
      asi = swap_asis[i % 5];
      item = pool_page_of(asis[(i * 3) % 8]);
      broadcast(i % 3, space_origin[asi_space[item.asi]], item.vpage, ACK_AFTER_ORIGIN, delays[i]);
      wait_quiesce_request();
      swap_space(asi);
      wait_release();
    end
    cycles(400);
    streaming[0] = 1'b0;
    streaming[1] = 1'b0;
    settle();

    // ACKNOWLEDGE AROUND THE PHASES OF AN ORIGIN-LOAD SWEEP
    // The windows take every acknowledge from three cycles before the load to
    // three after the purge meets the first upper row, from three before it
    // meets the tail to the fourth page row, and from three before it meets
    // the last row read to three after the release, for a page and for a
    // segment broadcast. Each must fold the sweep and release within 1,100 cycles. The
    // release 1.2 page sweep loses a stop at the first page row (review row
    // F1) and releases after 1,216.
    origin_windows = '{-3, 22 + 3 - PURGE_REACH, 150 - 3 - PURGE_REACH, 170,
                       674 - 3 - PURGE_REACH, 685 + 3 - PURGE_REACH};
    for (int kind = BCAST_PAGE; kind <= BCAST_SEGMENT; kind++)
      for (int window = 0; window < 6; window += 2)
        for (int offset = origin_windows[window]; offset <= origin_windows[window + 1]; offset++) begin
          item = pool_page_of(asis[(offset + 8) % 8]);
          ack_around_origin_load(kind, offset, swap_asis[(offset + 10) % 5], item);
        end

    // REPLACING FILL SHORTLY BEFORE THE ACKNOWLEDGE
    hold_stale = 1'b0;
    answer_delay_min = 2;
    answer_delay_max = 4;
    lookup_and_wait(0, 0, page_in(crowded_segment(layout_of(asi_space[0]), 0), 3));
    lookup_and_wait(0, 0, page_in(crowded_segment(layout_of(asi_space[0]), 4), 3));
    lookup_and_wait(1, 1, page_in(crowded_segment(layout_of(asi_space[1]), 0), 3));
    lookup_and_wait(1, 1, page_in(crowded_segment(layout_of(asi_space[1]), 4), 3));
    delays = '{1, 4, 30, 100, 140, 150, 200, 2};
    foreach (delays[i]) begin
      asi = 4 + i % 4;
      layout = layout_of(asi_space[asi]);
      item = page_ref(asi, page_in(crowded_segment(layout, (i / 4) * 4), 3));
      model.tables.make_valid_now(space_origin[asi_space[asi]], item.vpage);
      broadcast(i % 3, space_origin[asi_space[i % 2]], pool_page_of(i % 2).vpage, ACK_AFTER_FILL, delays[i]);
      wait_quiesce_request();
      lookup(i % 2, item.asi, item.vpage);
      wait_release();
      settle();
      lookup(0, item.asi, item.vpage);
      lookup(1, 0, page_in(crowded_segment(layout_of(asi_space[0]), 0), 3));
      settle();
    end

    // ACKNOWLEDGE AROUND THE PHASES OF A REPLACEMENT SWEEP
    // Every acknowledge from the first cycle after the fill to three after the
    // purge meets the first page row, and from three before it meets the last
    // row read to three after the release, for a page and a segment broadcast
    // and a miss from each port. Eight segments of ASIs 4 to 7 take turns in
    // the four ways of set f0, so each miss replaces a valid way. The
    // broadcasts name regular segments and leave that set full.
    replace_windows = '{1, 35 + 3 - PURGE_REACH, 290 - 3 - PURGE_REACH, 301 + 3 - PURGE_REACH};
    missed = 0;
    for (int kind = BCAST_PAGE; kind <= BCAST_SEGMENT; kind++)
      for (int port = 0; port < 2; port++)
        for (int window = 0; window < 4; window += 2)
          for (int offset = replace_windows[window]; offset <= replace_windows[window + 1]; offset++) begin
            asi = 4 + missed % 4;
            layout = layout_of(asi_space[asi]);
            item = page_ref(asi, page_in(crowded_segment(layout, (missed / 4) % 2 * 4), 3));
            target = hot_page(offset % 2, offset / 2 % 2, offset % 32);
            ack_around_replacement(kind, offset, port, item, target);
            missed++;
          end

    // WALKS OUTSTANDING AT AN ORIGIN LOAD
    for (int round = 0; round < 3; round++) begin
      poison_percent = round == 1 ? 100 : 0;
      hold_new = 1'b1;
      for (int n = 0; n < 6; n++) begin
        item = unused_page(0, n + round * 8);
        lookup(n % 2, item.asi, item.vpage);
      end
      wait_walks(6);
      swap_space(0);
      cycles(60);
      hold_stale = round == 2;
      hold_new = 1'b0;
      release_held();
      for (int n = 0; n < 6; n++) begin
        item = hot_page(0, n % 2, n);
        lookup(n % 2, item.asi, item.vpage);
      end
      settle();
    end

    // MISSES IN FLIGHT AT AN ORIGIN LOAD
    // Page misses in resident segments go in just before or just after the
    // load, and later lookups of the same pages join them after it.
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 4; n++) begin
        item = hot_page(0, n % 2, n + round * 4);
        lookup_and_wait(n % 2, item.asi, item.vpage);
      end
      if (round >= 4)
        swap_space(0);
      for (int n = 0; n < 4; n++) begin
        item = hot_page(0, n % 2, n + round * 4);
        lookup(n % 2, item.asi, item.vpage ^ 52'h80);
      end
      cycles(round % 4);
      if (round < 4)
        swap_space(0);
      cycles(4);
      for (int n = 0; n < 4; n++) begin
        item = hot_page(0, n % 2, n + round * 4);
        lookup((n + 1) % 2, item.asi, item.vpage ^ 52'h80);
      end
      settle();
    end

    // WALKS WAITING AT THE ENGINE ACROSS AN ORIGIN LOAD
    for (int round = 0; round < 3; round++) begin
      engine_ready_percent = 0;
      for (int n = 0; n < 6; n++) begin
        item = unused_page(0, 100 + n + round * 8);
        lookup(n % 2, item.asi, item.vpage);
      end
      cycles(30);
      swap_space(0);
      cycles(2 + round * 15);
      engine_ready_percent = 100;
      settle();
    end

    // MISSES WAITING FOR THE WALK CHANNEL AT AN ORIGIN LOAD
    // Page misses of the reloaded space and of others queue behind a slow
    // engine while the load arrives, and the same pages are looked up again
    // after it.
    for (int round = 0; round < 8; round++) begin
      for (int n = 0; n < 12; n++) begin
        item = hot_page(n < 8 ? 0 : 1 + n % 2, n % 2, n + round * 12);
        lookup(n % 2, item.asi, item.vpage);
      end
      settle();
      engine_ready_percent = 30 + round * 5;
      for (int n = 0; n < 12; n++) begin
        item = hot_page(n < 8 ? 0 : 1 + n % 2, n % 2, n + round * 12);
        lookup(n % 2, item.asi, item.vpage ^ 52'h40);
      end
      cycles(2 + round * 2);
      swap_space(0);
      cycles(3);
      for (int n = 0; n < 8; n++) begin
        item = hot_page(0, n % 2, n + round * 12);
        lookup((n + 1) % 2, item.asi, item.vpage ^ 52'h40);
      end
      engine_ready_percent = 100;
      settle();
    end

    // ORIGIN LOAD INTO A NEW ENTRY, AND A RELOAD OF THE SAME ORIGIN
    // A reload changes nothing, so once the second one has been handled
    // every page filled before it still hits.
    asi_space[9] = 9;
    load_origin(4'(9), space_origin[9]);
    settle();
    for (int n = 0; n < 6; n++) begin
      item = hot_page(9, n % 2, n);
      make_hot_valid(item);
      lookup(n % 2, item.asi, item.vpage);
    end
    settle();
    load_origin(4'(9), space_origin[9]);
    for (int n = 0; n < 6; n++) begin
      item = hot_page(9, n % 2, n);
      lookup((n + 1) % 2, item.asi, item.vpage);
    end
    settle();
    load_origin(4'(9), space_origin[9]);
    settle();
    cycles(20);
    for (int n = 0; n < 6; n++) begin
      item = hot_page(9, n % 2, n);
      expect_hit(n % 2, item.asi, item.vpage, "lookup after a reload of the same origin");
    end

    // FIRST ORIGIN LOAD WITH WALKS OUTSTANDING
    // The walks were answered with faults before the load, so those answers
    // must be dropped, and lookups taken after the load get the translation.
    for (int round = 0; round < 2; round++) begin
      hold_new = 1'b1;
      for (int n = 0; n < 6; n++) begin
        item = hot_page(11 - round, n % 2, n + 20);
        lookup(n % 2, item.asi, item.vpage);
      end
      wait_walks(6);
      asi_space[11 - round] = 7;
      load_origin(4'(11 - round), space_origin[7]);
      cycles(20);
      for (int n = 0; n < 6; n++) begin
        item = hot_page(11 - round, n % 2, n + 20);
        lookup((n + 1) % 2, item.asi, item.vpage);
      end
      cycles(20);
      hold_new = 1'b0;
      release_held();
      settle();
    end

    // ORIGIN-LOAD SWEEPS UNDER TRAFFIC
    valid_percent[0] = 50;
    valid_percent[1] = 50;
    streaming[0] = 1'b1;
    streaming[1] = 1'b1;
    for (int round = 0; round < 6; round++) begin
      cycles(400);
      swap_space(swap_asis[round % 5]);
    end
    cycles(600);
    streaming[0] = 1'b0;
    streaming[1] = 1'b0;
    settle();
  endtask

  // RESET
  task automatic test_reset();
    int     asis [$];
    longint released;
    longint waited;

    cycle_limit = 60000;
    for (int n = 0; n < 8; n++)
      asis.push_back(n);
    build_hot_pools(asis, 40, 1'b0);
    add_mixed(0, 40);
    add_mixed(1, 40);
    answer_delay_max = 40;

    for (int round = 0; round < 5; round++) begin
      valid_percent[0] = 80;
      valid_percent[1] = 80;
      streaming[0] = 1'b1;
      streaming[1] = 1'b1;
      cycles(500);
      case (round)
        1: begin
          broadcast(BCAST_SPACE, space_origin[asi_space[0]], '0, ACK_AUTO, 5, 40);
          while (model.quiesce_phase != QUIESCE_ACKED)
            cycles(1);
          cycles(20);
        end
        2: begin
          swap_space(1);
          while (cycle != model.last_origin_load + 4)
            cycles(1);
        end
        default: ;
      endcase

      // RESET IN MID-TRAFFIC WITH VALID HELD ON EVERY CHANNEL
      valid_percent[0] = 100;
      valid_percent[1] = 100;
      cycles(2);
      assert_reset(round % 2 == 0);
      bogus_fill(5'(0), FILL_PAGE);
      broadcast(BCAST_PAGE, space_origin[0], hot_page(0, 0, 1).vpage, ACK_AUTO, 8, 0);
      cycles(3 + round * 4);
      release_reset(round % 2 == 0);
      streaming[0] = 1'b0;
      streaming[1] = 1'b0;
      if (round == 3) begin
        cycles(90);
        apply_reset(4, 1'b1);
      end
      released = cycle;
      waited = 0;
      while (!(req_ready[0] === 1'b1 || req_ready[1] === 1'b1) && waited < 400) begin
        cycles(1);
        waited++;
      end
      $display("NOTE reset %0d: first ready %0d cycles after the release", round, cycle - released);
      if (waited >= 400)
        model.fail("no port ready 400 cycles after the reset");

      // ORIGINS AGAIN, THEN TRAFFIC
      wait_lookups();
      for (int asi = 0; asi < 16; asi++)
        if (asi_space[asi] >= 0)
          load_origin(4'(asi), space_origin[asi_space[asi]]);
      settle();
    end

    reset_under_held_acknowledge();
  endtask

  // ACKNOWLEDGE HELD ACROSS A RESET
  // A reset cuts a page purge short while other cores still purge, so the
  // all-cores acknowledge stays high for 400 cycles after the reset, well past
  // the initialization. The next broadcast waits at the channel from the
  // reset on. It may be taken only after the acknowledge has fallen, and then
  // needs a handshake of its own.
  task automatic reset_under_held_acknowledge();
    broadcast(BCAST_PAGE, space_origin[asi_space[1]], hot_page(1, 0, 2).vpage, ACK_AUTO, 2, 0);
    while (model.quiesce_phase != QUIESCE_ACKED)
      cycles(1);
    cycles(10);

    reset_ack_hold = 400;
    assert_reset(1'b0);
    broadcast(BCAST_SEGMENT, space_origin[asi_space[1]], hot_page(1, 1, 3).vpage, ACK_AUTO, 8, 0);
    cycles(6);
    release_reset(1'b0);
    reset_ack_hold = 2;

    for (int asi = 0; asi < 16; asi++)
      if (asi_space[asi] >= 0)
        load_origin(4'(asi), space_origin[asi_space[asi]]);
    while (fab_quiesce_ack === 1'b1)
      cycles(1);
    settle();
  endtask

  // ERRORS
  // Counters are cleared before each case and read after it, so each count
  // belongs to one case.
  task automatic expect_counters(string what, int corrected, int uncorrectable, int parity, int multiple);
    bit [47:0] counters;
    read_counters(counters);
    $display("NOTE %s: corrected %0d, uncorrectable %0d, parity %0d, multiple hits %0d",
             what, counters[11:0], counters[23:12], counters[35:24], counters[47:36]);
    if (counters[11:0] != 12'(corrected) || counters[23:12] != 12'(uncorrectable)
        || counters[35:24] != 12'(parity) || counters[47:36] != 12'(multiple))
      model.fail($sformatf("%s: counters %0d %0d %0d %0d, expected %0d %0d %0d %0d", what,
                           counters[11:0], counters[23:12], counters[35:24], counters[47:36],
                           corrected, uncorrectable, parity, multiple));
    clear_counters();
    settle();
  endtask

  // Three counter reads while the engine holds walk_req_ready low and a walk
  // waits in the walk request register. Each read goes only after the report
  // of the one before was taken, and a way-disable packet sent behind it must
  // be accepted while its report waits in the counters.
  task automatic reads_behind_held_engine(string what, bit [47:0] expected);
    page_ref_t item;
    bit [47:0] reports [$];
    int        reports_before;
    int        reads_before;
    int        reads_first;
    longint    read_cycle;
    int        waited;

    settle();
    engine_ready_percent = 0;
    reads_first = model.counter_reads;
    for (int n = 0; n < 3; n++) begin
      item = unused_page(0, 410 + n);
      lookup(0, item.asi, item.vpage);
    end

    for (int n = 0; n < 3; n++) begin
      // WALK WAITING
      waited = 0;
      while (walk_req_valid !== 1'b1 && waited < 300) begin
        cycles(1);
        waited++;
      end
      if (walk_req_valid !== 1'b1)
        model.fail($sformatf("%s: no walk waiting for read %0d (bench)", what, n));

      // READ AND A PACKET BEHIND IT
      reports_before = model.report_count;
      reads_before = model.counter_reads;
      send_config(FILL_READ, '0, '0, '0);
      set_way_disables('0, '0);
      waited = 0;
      while (model.counter_reads == reads_before && waited < 100) begin
        cycles(1);
        waited++;
      end
      read_cycle = model.last_fill_accepted;
      waited = 0;
      while (model.last_fill_accepted == read_cycle && waited < 100) begin
        cycles(1);
        waited++;
      end
      if (model.counter_reads == reads_before)
        model.fail($sformatf("%s: read %0d not accepted with a walk waiting", what, n));
      else if (model.last_fill_accepted == read_cycle || model.last_fill_kind != FILL_WAYS)
        model.fail($sformatf("%s: way-disable packet not accepted within 100 cycles of read %0d at cycle %0d, its report waiting",
                             what, n, read_cycle));
      else if (model.report_count != reports_before)
        model.fail($sformatf("%s: report of read %0d taken with walk_req_ready low (bench)", what, n));

      // REPORT TAKEN
      engine_ready_percent = 100;
      waited = 0;
      while (model.report_count == reports_before && waited < 200) begin
        cycles(1);
        waited++;
      end
      engine_ready_percent = 0;
      if (model.report_count > reports_before)
        reports.push_back(model.last_report);
    end
    engine_ready_percent = 100;

    $display("NOTE %s: %0d counter reads behind a waiting walk, %0d reports", what,
             model.counter_reads - reads_first, reports.size());
    if (reports.size() != 3)
      model.fail($sformatf("%s: %0d reports for 3 counter reads", what, reports.size()));
    foreach (reports[n])
      if (reports[n] != expected)
        model.fail($sformatf("%s: report %0d gives %h, expected %h", what, n, reports[n], expected));
    settle();
  endtask

  // An engine with one walker holds the answer to an instruction-port segment
  // miss while an operand-port walk waits in the walk request register, and a
  // counter read is accepted in between. The held answer must be accepted,
  // then the waiting walk taken and then the report sent, and both lookups
  // answered. Each must come within ONE_WALKER_REACH cycles of the answer's
  // release, where two fills of 30 cycles, an answer delay of at most 12
  // cycles and the handshakes take under 100. The report counts two hits of
  // corrected_page, which holds a single error.
  localparam int ONE_WALKER_REACH = 200;

  task automatic read_with_one_walker(bit [51:0] corrected_page);
    bit [39:0] origin;
    bit [51:0] pages [2];
    int        held_id;
    int        held_serial;
    int        waiting_id;
    longint    start;
    longint    released;
    longint    answer_taken;
    longint    walk_taken;
    longint    report_taken;
    longint    answered [2];
    int        reports_before;
    int        reads_before;
    int        first_tag;
    int        waited;

    origin = space_origin[asi_space[1]];
    for (int n = 0; n < 2; n++) begin
      pages[n] = page_in(segment_number(36'hf40 + 36'(n), 8'h3a + 8'(2 * n)), 8'h17);
      model.tables.add_segment(origin, pages[n][51:8]);
      model.tables.make_page(origin, pages[n]);
    end
    clear_counters();
    settle();
    repeat (2)
      lookup_and_wait(0, 0, corrected_page);

    // ORIGIN LOAD AND HELD ANSWER
    one_walker = 1'b1;
    hold_new = 1'b1;
    load_origin(4'(1), origin);
    waited = 0;
    while ((configs.size() > 0 || walk_fill_valid === 1'b1) && waited < 100) begin
      cycles(1);
      waited++;
    end
    start = cycle;
    lookup(0, 1, pages[0]);
    wait_walks(1);
    held_id = 0;
    held_serial = 0;
    if (answers.size() > 0) begin
      held_id = answers[0].id;
      held_serial = answers[0].serial;
    end

    // WALK WAITING BEHIND IT
    lookup(1, 1, pages[1]);
    waited = 0;
    while (!(walk_req_valid === 1'b1 && walk_req_kind != WALK_REPORT) && waited < 200) begin
      cycles(1);
      waited++;
    end
    waiting_id = walk_req_id;
    cycles(4);
    if (walk_req_valid !== 1'b1 || walk_req_ready !== 1'b0)
      model.fail("one walker: no walk waiting at a held walk_req_ready (bench)");

    // READ, THEN THE ANSWER
    reports_before = model.report_count;
    reads_before = model.counter_reads;
    send_config(FILL_READ, '0, '0, '0);
    waited = 0;
    while (model.counter_reads == reads_before && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (model.counter_reads == reads_before)
      model.fail("one walker: counter read not accepted with a walk waiting");
    hold_new = 1'b0;
    release_held();
    released = cycle;
    answer_taken = -1;
    walk_taken = -1;
    report_taken = -1;
    answered[0] = -1;
    answered[1] = -1;
    while (cycle < released + ONE_WALKER_REACH
           && (report_taken < 0 || answered[0] < 0 || answered[1] < 0)) begin
      cycles(1);
      if (answer_taken < 0 && !model.walk_is_live(held_id, held_serial))
        answer_taken = cycle;
      if (walk_taken < 0 && model.walk_transfer_previous && model.previous.walk_req_kind != WALK_REPORT
          && model.previous.walk_req_id == 5'(waiting_id))
        walk_taken = cycle;
      if (report_taken < 0 && model.report_count > reports_before)
        report_taken = cycle;
      for (int port = 0; port < 2; port++)
        if (answered[port] < 0 && unanswered_since(port, start, first_tag) == 0)
          answered[port] = cycle;
    end
    cycles(20);

    // ORDER, REPORT AND ANSWERS
    $display("NOTE one walker: read accepted with walk %0d waiting, answer to walk %0d released at %0d, accepted at %0d, walk %0d taken at %0d, report at %0d, lookups answered at %0d and %0d",
             waiting_id, held_id, released, answer_taken, waiting_id, walk_taken, report_taken, answered[0], answered[1]);
    if (answer_taken < 0)
      model.fail($sformatf("one walker: answer to walk %0d not accepted within %0d cycles of its release, a counter read accepted and walk %0d waiting",
                           held_id, ONE_WALKER_REACH, waiting_id));
    if (walk_taken < 0)
      model.fail($sformatf("one walker: walk %0d not taken within %0d cycles of the release of the answer to walk %0d",
                           waiting_id, ONE_WALKER_REACH, held_id));
    else if (walk_taken < answer_taken || answer_taken < 0)
      model.fail($sformatf("one walker: walk %0d taken at %0d before the answer to walk %0d (bench)",
                           waiting_id, walk_taken, held_id));
    if (report_taken < 0)
      model.fail($sformatf("one walker: no counter report within %0d cycles of the release of the answer to walk %0d",
                           ONE_WALKER_REACH, held_id));
    else if (model.report_count != reports_before + 1)
      model.fail($sformatf("one walker: %0d reports for one counter read", model.report_count - reports_before));
    else if (model.last_report != 48'd2)
      model.fail($sformatf("one walker: report gives %h, expected %h", model.last_report, 48'd2));
    else if (report_taken < walk_taken || walk_taken < 0)
      model.fail($sformatf("one walker: report taken at %0d ahead of walk %0d", report_taken, waiting_id));
    for (int port = 0; port < 2; port++)
      if (answered[port] < 0)
        model.fail($sformatf("one walker: %s lookup of va %h accepted after %0d without response %0d cycles after the release",
                             model.port_name(port), {pages[port], 12'h000}, start, ONE_WALKER_REACH));

    // Unanswered lookups keep their credits, so a hung block is reset.
    one_walker = 1'b0;
    if (answered[0] < 0 || answered[1] < 0) begin
      directed[0].delete();
      directed[1].delete();
      apply_reset(4, 1'b0);
      wait_ready();
      load_spaces();
    end
    settle();
  endtask

  // Page 0x60 of the home segment in upper set 0x51, or of a segment in the
  // set that the home link names once the given set bit is flipped.
  function automatic bit [51:0] link_page(int set_bit, bit moved);
    bit [7:0] set;
    set = moved ? 8'h51 ^ (8'd1 << set_bit) : 8'h51;
    return page_in(segment_number(36'he00 + 36'(moved ? set_bit : 0), set), 8'h60);
  endfunction

  // A single error in link set bit n leaves a word whose raw link names the
  // set with bit n inverted, so an instruction-port lookup of that set's page
  // selects it and must miss. Set bit 0 is also the row's top bit, so no
  // lookup of the row can select a word with that bit flipped.
  task automatic link_set_errors();
    bit [39:0] origin;
    bit [51:0] home;
    bit [51:0] page;
    int        home_way;
    int        moved_way;
    int        page_way;

    origin = space_origin[asi_space[0]];
    home = link_page(0, 1'b0);
    model.tables.add_segment(origin, home[51:8]);
    model.tables.make_page(origin, home, 1'b1);
    for (int set_bit = 1; set_bit < 8; set_bit++) begin
      page = link_page(set_bit, 1'b1);
      model.tables.add_segment(origin, page[51:8]);
      model.tables.make_page(origin, page, 1'b1);
      model.tables.make_page(origin, page + 52'd1, 1'b1);
    end

    // The fill of the moved page takes the damaged way, so the home page is
    // filled again for each bit.
    for (int set_bit = 1; set_bit < 8; set_bit++) begin
      page = link_page(set_bit, 1'b1);
      lookup_and_wait(set_bit % 2, 0, home);
      lookup_and_wait(1 - set_bit % 2, 0, page + 52'd1);
      find_upper_way(0, home, 0, home_way);
      find_upper_way(0, page, 0, moved_way);
      page_way = -1;
      if (home_way >= 0)
        find_page_way(home, home_way, page_way);
      if (home_way < 0 || home_way != moved_way || page_way < 0) begin
        model.fail($sformatf("link set bit %0d: home upper way %0d, moved upper way %0d, page way %0d (bench)",
                             set_bit, home_way, moved_way, page_way));
        continue;
      end
      flip_bits(0, home[0], page_way, page_set(home), 128'(1) << (set_bit + 1));
      lookup_and_wait(0, 0, page);
      expect_no_hit(0, $sformatf("instruction-port lookup that selects a word with link set bit %0d flipped, va %h",
                                 set_bit, {page, 12'h000}));
    end
    expect_counters("single error in each link set bit, instruction port", 0, 7, 0, 0);
  endtask

  // A word with link set bit 0 flipped names the set beside its own, so a
  // purge of its own upper way must keep it, and the next fill into the row
  // takes it before the free way below it. ASIs 2 and 3 share one origin, so
  // one page fills page ways 0 and 1 of a row for two upper ways, and one
  // segment broadcast marks both.
  task automatic link_low_bit_purge();
    bit [39:0] origin;
    bit [51:0] page;
    int        upper_ways [2];
    int        page_ways [2];

    origin = space_origin[asi_space[2]];
    page = page_in(segment_number(36'he12, 8'h5d), 8'h62);
    model.tables.add_segment(origin, page[51:8]);
    model.tables.make_page(origin, page, 1'b1);
    for (int n = 0; n < 2; n++) begin
      lookup_and_wait(n, 4'(2 + n), page);
      find_upper_way(4'(2 + n), page, 0, upper_ways[n]);
      page_ways[n] = -1;
      if (upper_ways[n] >= 0)
        find_page_way(page, upper_ways[n], page_ways[n]);
    end
    if (asi_space[3] != asi_space[2] || page_ways[0] != 0 || page_ways[1] != 1) begin
      model.fail($sformatf("link set bit 0 at a purge: page ways %0d and %0d, expected 0 and 1 (bench)",
                           page_ways[0], page_ways[1]));
      return;
    end
    flip_bits(0, page[0], 1, page_set(page), 128'(1) << 1);
    broadcast(BCAST_SEGMENT, origin, page, ACK_AUTO, 3, 0, 1'b0);
    settle();
    lookup_and_wait(0, 2, page);
    find_upper_way(2, page, 0, upper_ways[0]);
    page_ways[0] = -1;
    if (upper_ways[0] >= 0)
      find_page_way(page, upper_ways[0], page_ways[0]);
    if (page_ways[0] != 1)
      model.fail($sformatf("the fill after a purge took page way %0d of page set %0d, not way 1 whose link set bit 0 was flipped",
                           page_ways[0], page_set(page)));
  endtask

  // A purge marks no invalid upper way, even where its zero word matches the
  // purge's space and tag. A word with link set bit 1 flipped names way 0 of
  // an empty set, so a segment broadcast of tag 0 in that set must keep it,
  // and a lookup of the set's next segment must select it and count it.
  task automatic invalid_way_purge();
    bit [39:0]    origin;
    bit [51:0]    home;
    bit [51:0]    moved;
    logic [127:0] word;
    logic [127:0] upper_words;
    int           home_way;
    int           moved_way;
    int           page_way;

    origin = space_origin[asi_space[0]];
    home = page_in(segment_number(36'he10, 8'h25), 8'h64);
    moved = page_in(segment_number(36'he11, 8'h27), 8'h64);
    model.tables.add_segment(origin, home[51:8]);
    model.tables.make_page(origin, home, 1'b1);
    model.tables.add_segment(origin, moved[51:8]);
    model.tables.make_page(origin, moved, 1'b1);
    model.tables.make_page(origin, moved + 52'd1, 1'b1);
    lookup_and_wait(0, 0, home);
    find_upper_way(0, home, 0, home_way);
    page_way = -1;
    if (home_way >= 0)
      find_page_way(home, home_way, page_way);
    upper_words = '0;
    for (int way = 0; way < 4; way++) begin
      peek_word(1, 0, way, upper_set(moved), word);
      upper_words = upper_words | word;
    end
    if (home_way != 0 || page_way < 0 || upper_words !== '0) begin
      model.fail($sformatf("invalid upper way at a purge: home upper way %0d, page way %0d, upper set %0d %s (bench)",
                           home_way, page_way, upper_set(moved), upper_words === '0 ? "empty" : "in use"));
      return;
    end
    flip_bits(0, home[0], page_way, page_set(home), 128'(1) << 2);
    broadcast(BCAST_SEGMENT, origin, page_in({36'd0, upper_set(moved)}, 0), ACK_AUTO, 3, 0, 1'b0);
    settle();
    lookup_and_wait(1, 0, moved + 52'd1);
    find_upper_way(0, moved, 0, moved_way);
    if (moved_way != 0) begin
      model.fail($sformatf("invalid upper way at a purge: the next segment of set %0d took upper way %0d (bench)",
                           upper_set(moved), moved_way));
      return;
    end
    lookup_and_wait(0, 0, moved);
    expect_no_hit(0, $sformatf("lookup that selects a word kept by a purge of tag 0, va %h", {moved, 12'h000}));
    expect_counters("word naming an invalid upper way kept by a purge", 0, 1, 0, 0);
  endtask

  // Link set bit 0 is the row's top bit, so only a fill's probe meets a
  // word with that bit flipped. Sixteen segments in odd upper sets fill page
  // row 0x95 of bank 0 in way order, two for each way. The bench flips link
  // set bit 0 of the first page's word, and the second page's fill must take
  // that uncorrectable word before the free way above it, or before the LRU
  // victim in the last way.
  function automatic bit [51:0] probe_page(int segment);
    return page_in(segment_number(36'hf00 + 36'(segment), 8'h81 + 8'(segment * 2)), 8'h2a);
  endfunction

  task automatic link_low_bit_fills();
    bit [39:0]    origin;
    bit [51:0]    page;
    logic [127:0] word;
    int           upper_way;
    int           page_way;

    origin = space_origin[asi_space[0]];
    for (int segment = 0; segment < 2 * PAGE_WAYS; segment++) begin
      model.tables.add_segment(origin, probe_page(segment) >> 8);
      model.tables.make_page(origin, probe_page(segment), 1'b1);
    end
    for (int way = 0; way < PAGE_WAYS; way++) begin
      peek_word(0, 0, way, page_set(probe_page(0)), word);
      if (word[0] !== 1'b0) begin
        model.fail($sformatf("link set bit 0 at a fill: page way %0d of page set %0d in use (bench)", way, page_set(probe_page(0))));
        return;
      end
    end
    for (int way = 0; way < PAGE_WAYS; way++)
      for (int step = 0; step < 2; step++) begin
        page = probe_page(2 * way + step);
        lookup_and_wait(step, 0, page);
        find_upper_way(0, page, 0, upper_way);
        page_way = -1;
        if (upper_way >= 0)
          find_page_way(page, upper_way, page_way);
        if (step == 0 && page_way != way)
          model.fail($sformatf("link set bit 0 at a fill: page %h in page way %0d, expected free way %0d (bench)",
                               {page, 12'h000}, page_way, way));
        else if (step == 0)
          flip_bits(0, 0, way, page_set(page), 128'(1) << 1);
        else if (page_way != way)
          model.fail($sformatf("the fill into page set %0d took page way %0d, not way %0d whose link set bit 0 was flipped",
                               page_set(page), page_way, way));
      end
    clear_counters();
    settle();
  endtask

  task automatic test_errors();
    bit [51:0]    pages [8];
    int           upper_ways [8];
    int           page_ways [8];
    logic [127:0] word;
    logic [127:0] other;
    bit [47:0]    counters;
    int           way;
    int           other_way;
    int           twin_way;
    bit [51:0]    page;
    int           hits_before;
    page_ref_t    item;
    int           waited;
    int           completions_before;
    int           reports_before;
    int           reads_before;
    longint       read_cycle;
    int           counted;
    bit [51:0]    pages_swept [2];

    cycle_limit = 90000;
    model.keep_completions = 1'b1;
    for (int n = 0; n < 8; n++) begin
      pages[n] = page_in(regular_segment(layout_of(asi_space[0]), n), 20 + 2 * n);
      model.tables.make_page(space_origin[asi_space[0]], pages[n], 1'b1);
      lookup_and_wait(0, 0, pages[n]);
      lookup_and_wait(0, 0, pages[n]);
      expect_status(0, STATUS_HIT, "second lookup of a filled page");
      find_upper_way(0, pages[n], 0, upper_ways[n]);
      page_ways[n] = -1;
      if (upper_ways[n] >= 0)
        find_page_way(pages[n], upper_ways[n], page_ways[n]);
      if (upper_ways[n] < 0 || page_ways[n] < 0)
        model.fail($sformatf("page %h not found in the arrays", {pages[n], 12'h000}));
    end
    if (model.errors > 0)
      return;
    clear_counters();
    settle();

    // SINGLE ERROR IN EVERY BIT
    // Each frame, flag and check bit of one word is flipped in turn and
    // looked up from both ports, then flipped back.
    for (int bit_index = 11; bit_index < 64; bit_index++) begin
      flip_bits(0, pages[0][0], page_ways[0], page_set(pages[0]), 128'(1) << bit_index);
      for (int port = 0; port < 2; port++)
        expect_hit(port, 0, pages[0], $sformatf("lookup of a word with bit %0d flipped", bit_index));
      flip_bits(0, pages[0][0], page_ways[0], page_set(pages[0]), 128'(1) << bit_index);
    end
    expect_counters("single error in every frame, flag and check bit", 2 * 53, 0, 0, 0);

    // SINGLE ERROR IN A FRAME BIT
    flip_bits(0, pages[0][0], page_ways[0], page_set(pages[0]), 128'(1) << 20);
    repeat (3) begin
      lookup_and_wait(0, 0, pages[0]);
      expect_status(0, STATUS_HIT, "lookup of a word with a corrected error");
    end
    reads_behind_held_engine("frame-bit error", 48'd3);
    expect_counters("frame-bit error", 3, 0, 0, 0);

    // SINGLE ERROR IN A CHECK BIT
    flip_bits(0, pages[1][0], page_ways[1], page_set(pages[1]), 128'(1) << 60);
    repeat (2) begin
      lookup_and_wait(1, 0, pages[1]);
      expect_status(1, STATUS_HIT, "lookup of a word with a check-bit error");
    end
    expect_counters("check-bit error", 2, 0, 0, 0);

    // DOUBLE ERROR
    flip_bits(0, pages[2][0], page_ways[2], page_set(pages[2]), (128'(1) << 30) | (128'(1) << 31));
    lookup_and_wait(0, 0, pages[2]);
    expect_no_hit(0, "lookup of a word with a double error");
    lookup_and_wait(0, 0, pages[2]);
    expect_status(0, STATUS_HIT, "lookup after the fill rewrote a word with a double error");
    expect_counters("double error", 0, 1, 0, 0);

    // DAMAGED WORD CHOSEN BY A FILL
    // Two flipped bits in the link leave a word that no lookup selects, and
    // the next fill into that set must take it before any free way.
    page = page_in(regular_segment(layout_of(asi_space[0]), 4), 20 + 2 * 2);
    model.tables.make_page(space_origin[asi_space[0]], page, 1'b1);
    if (page_set(page) == page_set(pages[2]) && page[0] == pages[2][0]) begin
      find_page_way(pages[2], upper_ways[2], way);
      if (way < 0)
        model.fail("page for the damaged-word case not found");
      else begin
        flip_bits(0, pages[2][0], way, page_set(pages[2]), (128'(1) << 7) | (128'(1) << 8));
        lookup_and_wait(1, 0, page);
        peek_word(0, pages[2][0], way, page_set(pages[2]), word);
        if (word[8:1] !== upper_set(page))
          model.fail($sformatf("the fill into page set %0d did not take the way with an uncorrectable word",
                               page_set(page)));
        lookup_and_wait(0, 0, pages[2]);
        lookup_and_wait(1, 0, page);
        expect_status(1, STATUS_HIT, "lookup of the page written over a damaged word");
        expect_counters("damaged word taken by a fill", 0, 0, 0, 0);
      end
    end else
      model.fail("the damaged-word case needs two pages in one page set (bench)");

    // ERROR IN THE LINK
    // The same segment number in the twin space takes another upper way, and
    // the damaged link now names that way.
    asi_space[10] = 7;
    load_origin(4'(10), space_origin[7]);
    settle();
    page = pages[3];
    model.tables.make_page(space_origin[7], page, 1'b1);
    lookup_and_wait(1, 10, page + 52'd1);
    find_upper_way(10, page, 0, twin_way);
    if (twin_way < 0 || twin_way == upper_ways[3])
      model.fail("the twin segment has no upper way of its own");
    else begin
      flip_bits(0, page[0], page_ways[3], page_set(page), 128'(upper_ways[3] ^ twin_way) << 9);
      lookup_and_wait(1, 10, page);
      expect_no_hit(1, "lookup that selects a word with a damaged link");
      lookup_and_wait(0, 0, page);
      expect_counters("link error", 0, 1, 0, 0);
    end

    // ERROR IN A LINK SET BIT, INSTRUCTION PORT
    link_set_errors();

    // DAMAGED LINKS AT A PURGE AND A FILL
    link_low_bit_purge();
    invalid_way_purge();
    link_low_bit_fills();

    // UPPER PARITY
    flip_bits(1, 0, upper_ways[4], upper_set(pages[4]), 128'(1) << 127);
    lookup_and_wait(0, 0, pages[4]);
    expect_no_hit(0, "lookup of an upper entry with bad parity");
    lookup_and_wait(0, 0, pages[4]);
    expect_status(0, STATUS_HIT, "lookup after the fill replaced an upper entry with bad parity");
    lookup_and_wait(1, 0, pages[4]);
    check_upper_set(upper_set(pages[4]));
    expect_counters("upper parity", 0, 0, 1, 0);

    // MULTIPLE HITS
    // The copies go into ways that hold nothing, so no other entry is lost.
    find_free_page_way(pages[5], other_way);
    if (other_way >= 0) begin
      peek_word(0, pages[5][0], page_ways[5], page_set(pages[5]), word);
      peek_word(0, pages[5][0], other_way, page_set(pages[5]), other);
      flip_bits(0, pages[5][0], other_way, page_set(pages[5]), word ^ other);
      lookup_and_wait(0, 0, pages[5]);
      expect_no_hit(0, "lookup with two page ways linked to one upper way");
      expect_counters("page multiple hit", 0, 0, 0, 1);
    end
    find_free_upper_way(pages[6], other_way);
    if (other_way >= 0) begin
      for (int copy = 0; copy < 2; copy++) begin
        peek_word(1, copy, upper_ways[6], upper_set(pages[6]), word);
        peek_word(1, copy, other_way, upper_set(pages[6]), other);
        flip_bits(1, copy, other_way, upper_set(pages[6]), word ^ other);
      end
      lookup_and_wait(1, 0, pages[6]);
      expect_no_hit(1, "lookup with two upper ways holding one segment");
      expect_counters("upper multiple hit", 0, 0, 0, 1);
    end

    // BAD PARITY MET BY A SWEEP
    for (int n = 0; n < 4; n++) begin
      item = page_ref(1, page_in(regular_segment(layout_of(asi_space[1]), n < 2 ? n : n + 6), 33));
      model.tables.make_valid_now(space_origin[asi_space[1]], item.vpage);
      model.tables.make_page(space_origin[asi_space[1]], item.vpage, 1'b1);
      lookup_and_wait(n % 2, item.asi, item.vpage);
      find_upper_way(1, item.vpage, 0, way);
      if (way < 0)
        model.fail("segment for the sweep case not found");
      else
        flip_bits(1, n % 2, way, upper_set(item.vpage), n < 2 ? (128'(1) << 63) : (128'(1) << 127));
      broadcast(BCAST_SEGMENT, space_origin[asi_space[1]], item.vpage, ACK_AUTO, 3, 0);
      settle();
      lookup(0, item.asi, item.vpage);
      lookup(1, item.asi, item.vpage);
      settle();
      check_upper_set(upper_set(item.vpage));
    end

    // BAD PARITY MET BY A PAGE BROADCAST
    // Only the instruction copy, which the sweep reads for this set, gets the
    // bad parity. The widened sweep invalidates the way in both copies and
    // clears every page of the segment, so the operand port misses on a page
    // that the broadcast did not name.
    item = page_ref(1, page_in(regular_segment(layout_of(asi_space[1]), 4), 33));
    page = item.vpage + 52'd4;
    model.tables.make_valid_now(space_origin[asi_space[1]], item.vpage);
    model.tables.make_page(space_origin[asi_space[1]], item.vpage, 1'b1);
    model.tables.make_valid_now(space_origin[asi_space[1]], page);
    model.tables.make_page(space_origin[asi_space[1]], page, 1'b1);
    lookup_and_wait(0, item.asi, item.vpage);
    lookup_and_wait(1, item.asi, page);
    expect_hit(1, item.asi, page, "lookup of a page filled for the widened page broadcast");
    find_upper_way(1, item.vpage, 0, way);
    if (way < 0)
      model.fail("segment for the widened page broadcast not found");
    else begin
      flip_bits(1, 0, way, upper_set(item.vpage), 128'(1) << 127);
      broadcast(BCAST_PAGE, space_origin[asi_space[1]], item.vpage, ACK_AUTO, 3, 0, 1'b0);
      settle();
      expect_miss(1, item.asi, page, "lookup of a page of a segment whose upper way had bad parity at a page broadcast");
      lookup_and_wait(0, item.asi, item.vpage);
      check_upper_set(upper_set(item.vpage));
    end
    clear_counters();
    settle();

    // BAD PARITY MET BY A SPACE BROADCAST
    // Bad parity widens only a page broadcast. A space purge that meets it in
    // upper set 8 still reads every set and sweeps every row, so the pages of
    // upper sets 9 and 137, which lie in the upper half of the rows, must miss
    // afterwards.
    item = page_ref(1, page_in(regular_segment(layout_of(asi_space[1]), 0), 33));
    pages_swept[0] = page_in(regular_segment(layout_of(asi_space[1]), 1), 36);
    pages_swept[1] = page_in(regular_segment(layout_of(asi_space[1]), 9), 37);
    model.tables.make_valid_now(space_origin[asi_space[1]], item.vpage);
    model.tables.make_page(space_origin[asi_space[1]], item.vpage, 1'b1);
    for (int n = 0; n < 2; n++) begin
      model.tables.make_valid_now(space_origin[asi_space[1]], pages_swept[n]);
      model.tables.make_page(space_origin[asi_space[1]], pages_swept[n], 1'b1);
      lookup_and_wait(n, item.asi, pages_swept[n]);
      expect_hit(1 - n, item.asi, pages_swept[n], "lookup of a page filled for the space broadcast with bad parity");
    end
    lookup_and_wait(0, item.asi, item.vpage);
    find_upper_way(1, item.vpage, 1, way);
    if (way < 0)
      model.fail("segment for the space broadcast with bad parity not found");
    else begin
      flip_bits(1, 0, way, upper_set(item.vpage), 128'(1) << 127);
      broadcast(BCAST_SPACE, space_origin[asi_space[1]], '0, ACK_AUTO, 3, 0, 1'b0);
      settle();
      for (int n = 0; n < 2; n++)
        expect_miss(n, item.asi, pages_swept[n], "lookup after a space purge that met bad upper parity");
      check_upper_set(upper_set(item.vpage));
    end
    clear_counters();
    settle();

    // BAD PARITY MET BY A FILL PROBE
    asi_space[11] = 8;
    load_origin(4'(11), space_origin[8]);
    settle();
    item = page_ref(1, page_in(regular_segment(layout_of(asi_space[1]), 2), 35));
    lookup_and_wait(0, item.asi, item.vpage);
    find_upper_way(1, item.vpage, 0, way);
    if (way >= 0)
      flip_bits(1, 0, way, upper_set(item.vpage), 128'(1) << 63);
    lookup_and_wait(1, 11, item.vpage);
    lookup_and_wait(0, 11, item.vpage);
    lookup_and_wait(0, item.asi, item.vpage);
    lookup_and_wait(1, item.asi, item.vpage);
    check_upper_set(upper_set(item.vpage));

    // COUNTER CLEAR
    clear_counters();
    settle();
    read_counters(counters);
    if (counters != '0)
      model.fail($sformatf("counters %h after a clear", counters));

    // COUNTER READ UNDER TRAFFIC
    // A walk held at the engine keeps the report waiting while corrected hits
    // go on from both ports. The report must still give the count from before
    // the cycle in which the read was accepted. The bench sees answers rather
    // than check stages, so the hit answered in the read's own cycle may fall
    // on either side.
    clear_counters();
    settle();
    flip_bits(0, pages[7][0], page_ways[7], page_set(pages[7]), 128'(1) << 40);
    engine_ready_percent = 0;
    item = unused_page(0, 400);
    lookup(0, item.asi, item.vpage);
    waited = 0;
    while (walk_req_valid !== 1'b1 && waited < 300) begin
      cycles(1);
      waited++;
    end
    completions_before = model.completions.size();
    for (int port = 0; port < 2; port++) begin
      pool[port].delete();
      pool[port].push_back(page_ref(0, pages[7]));
    end
    stream(40, 100, 100);
    streaming[0] = 1'b1;
    streaming[1] = 1'b1;
    reports_before = model.report_count;
    reads_before = model.counter_reads;
    send_config(FILL_READ, '0, '0, '0);
    waited = 0;
    while (model.counter_reads == reads_before && waited < 300) begin
      cycles(1);
      waited++;
    end
    read_cycle = model.last_fill_accepted;
    cycles(100);
    streaming[0] = 1'b0;
    streaming[1] = 1'b0;
    engine_ready_percent = 100;
    waited = 0;
    while (model.report_count == reports_before && waited < 2000) begin
      cycles(1);
      waited++;
    end
    counted = 0;
    for (int i = completions_before; i < model.completions.size(); i++)
      if (model.completions[i].status == STATUS_HIT && model.completions[i].vpage == pages[7]
          && model.completions[i].answered <= read_cycle)
        counted++;
    $display("NOTE counter read at cycle %0d under traffic: report %0d, hits answered before it %0d",
             read_cycle, model.last_report[11:0], counted);
    if (model.report_count == reports_before)
      model.fail("no counter report after a read under traffic");
    else if (model.last_report[11:0] > 12'(counted + 1) || model.last_report[11:0] + 12'd1 < 12'(counted))
      model.fail($sformatf("counter report %0d for %0d corrected hits answered before the read",
                           model.last_report[11:0], counted));
    settle();

    // SATURATION
    pool[1].delete();
    pool[1].push_back(page_ref(0, pages[7]));
    streaming[1] = 1'b1;
    valid_percent[1] = 100;
    hits_before = model.hits;
    while (model.hits < hits_before + 4200)
      cycles(100);
    streaming[1] = 1'b0;
    settle();
    read_counters(counters);
    if (counters[11:0] != 12'd4095)
      model.fail($sformatf("corrected-error counter %0d after more than 4,095 corrected lookups", counters[11:0]));

    // READ WITH ONE WALKER
    read_with_one_walker(pages[7]);
  endtask

  // FULL PAGE ROWS
  // Eight segments in two upper sets fill every page way of two rows in each
  // bank. The two sets differ in every link bit above bit 0, and the frames
  // of the two rows are complements, so each bit of each way's word is seen
  // at both values.
  function automatic bit [7:0] row_upper_set(int segment);
    return segment < 4 ? 8'h39 : segment < 8 ? 8'hc7 : 8'h5b;
  endfunction

  function automatic bit [7:0] row_set(int row);
    return row == 0 ? 8'haa : 8'hd5;
  endfunction

  function automatic bit [51:0] row_page(int segment, int row, int bank);
    bit [7:0] set;
    set = row_set(row);
    return page_in(segment_number(36'h900 + 36'(segment), row_upper_set(segment)), {set[6:0], 1'(bank)});
  endfunction

  function automatic bit [39:0] row_frame(int segment, int row, int bank);
    bit [39:0] pattern;
    pattern = row == 0 ? {4'h6, 36'h5_5555_5555} : {4'h9, 36'ha_aaaa_aaaa};
    return pattern ^ (40'({4'(segment), 1'(bank)}) << 16);
  endfunction

  function automatic bit [5:0] row_flags(int row);
    return row == 0 ? 6'h15 : 6'h2a;
  endfunction

  // Way k of each row holds segment k, linked to upper way k mod 4.
  task automatic check_row(int row, int bank);
    logic [127:0] word;
    for (int way = 0; way < 8; way++) begin
      peek_word(0, bank, way, row_set(row), word);
      if (word[0] !== 1'b1 || word[8:1] !== row_upper_set(way) || word[10:9] !== 2'(way % 4)
          || word[50:11] !== row_frame(way, row, bank) || word[56:51] !== row_flags(row))
        model.fail($sformatf("page row %0d of bank %0d, way %0d holds %h, not the page of segment %0d",
                             row_set(row), bank, way, word[63:0], way));
    end
  endtask

  task automatic full_rows();
    bit [39:0]    origin;
    int           way;
    logic [127:0] words [2];
    logic [127:0] mask;
    int           order [4][8];
    int           victims [4];
    int           row;
    int           bank;

    origin = space_origin[asi_space[0]];
    for (int segment = 0; segment < 9; segment++) begin
      model.tables.add_segment(origin, segment_number(36'h900 + 36'(segment), row_upper_set(segment)));
      for (int r = 0; r < 2; r++)
        for (int b = 0; b < 2; b++)
          set_page_translation(origin, row_page(segment, r, b), row_frame(segment, r, b), row_flags(r));
    end

    // FILL IN WAY ORDER
    for (int r = 0; r < 2; r++)
      for (int b = 0; b < 2; b++)
        for (int segment = 0; segment < 8; segment++)
          lookup_and_wait(segment % 2, 0, row_page(segment, r, b));
    for (int segment = 0; segment < 8; segment++) begin
      find_upper_way(0, row_page(segment, 0, 0), 0, way);
      if (way != segment % 4)
        model.fail($sformatf("segment %0d of set %0d in upper way %0d, expected %0d",
                             segment, row_upper_set(segment), way, segment % 4));
    end
    check_upper_set(row_upper_set(0));
    check_upper_set(row_upper_set(4));
    for (int r = 0; r < 2; r++)
      for (int b = 0; b < 2; b++)
        check_row(r, b);

    // EVERY WAY HITS ON BOTH PORTS
    for (int r = 0; r < 2; r++)
      for (int b = 0; b < 2; b++)
        for (int segment = 0; segment < 8; segment++)
          for (int port = 0; port < 2; port++)
            expect_hit(port, 0, row_page(segment, r, b), "lookup of a page in a full row");
    expect_counters("full page rows", 0, 0, 0, 0);

    // MULTIPLE HITS ON EVERY PAIR OF WAYS
    // The second way gets a copy of the first one's word. The fill after the
    // miss rewrites the first way in place, so flipping the same bits again
    // restores the second way.
    for (int b = 0; b < 2; b++) begin
      for (int first = 0; first < 8; first++)
        for (int second = first + 1; second < 8; second++) begin
          peek_word(0, b, first, row_set(0), words[0]);
          peek_word(0, b, second, row_set(0), words[1]);
          mask = words[0] ^ words[1];
          flip_bits(0, b, second, row_set(0), mask);
          expect_miss((first + second) % 2, 0, row_page(first, 0, b),
                      $sformatf("lookup with page ways %0d and %0d of bank %0d linked to one upper way", first, second, b));
          flip_bits(0, b, second, row_set(0), mask);
        end
      check_row(0, b);
    end
    expect_counters("page multiple hits on every pair of ways", 0, 0, 0, 56);

    // EACH UPPER AND PAGE WAY DISABLED
    for (int disabled = 0; disabled < 4; disabled++) begin
      set_way_disables(4'(1 << disabled), '0);
      settle();
      expect_miss(0, 0, row_page(disabled, 1, 0), $sformatf("lookup of a segment in disabled upper way %0d", disabled));
      expect_miss(1, 0, row_page(disabled + 4, 1, 1), $sformatf("lookup of a segment in disabled upper way %0d", disabled));
      expect_hit(1, 0, row_page((disabled + 1) % 4, 1, 0), "lookup of a segment in an enabled upper way");
      expect_hit(0, 0, row_page((disabled + 1) % 4 + 4, 1, 1), "lookup of a segment in an enabled upper way");
    end
    for (int disabled = 0; disabled < 8; disabled++) begin
      set_way_disables('0, 8'(1 << disabled));
      settle();
      expect_miss(0, 0, row_page(disabled, 1, 0), $sformatf("lookup of a page in disabled page way %0d", disabled));
      expect_miss(1, 0, row_page(disabled, 1, 1), $sformatf("lookup of a page in disabled page way %0d", disabled));
      expect_hit(1, 0, row_page((disabled + 1) % 8, 1, 0), "lookup of a page in an enabled page way");
      expect_hit(0, 0, row_page((disabled + 3) % 8, 1, 1), "lookup of a page in an enabled page way");
    end
    set_way_disables('0, '0);
    settle();
    for (int r = 0; r < 2; r++)
      for (int b = 0; b < 2; b++)
        check_row(r, b);

    // PAGE REPLACEMENT ORDER
    // Hits on all eight ways in a known order set the whole page LRU field,
    // and a ninth page must take the least recent way of the older group.
    order[0] = '{6, 4, 5, 7, 0, 1, 2, 3};
    order[1] = '{1, 0, 2, 3, 4, 5, 6, 7};
    order[2] = '{3, 0, 1, 2, 4, 5, 6, 7};
    order[3] = '{5, 4, 7, 6, 0, 1, 2, 3};
    victims = '{6, 1, 3, 5};
    for (int n = 0; n < 4; n++) begin
      row = n / 2;
      bank = n % 2;
      for (int step = 0; step < 8; step++)
        expect_hit(step % 2, 0, row_page(order[n][step], row, bank), "lookup that sets the page order");
      lookup_and_wait(n % 2, 0, row_page(8, row, bank));
      peek_word(0, bank, victims[n], row_set(row), words[0]);
      if (words[0][0] !== 1'b1 || words[0][8:1] !== row_upper_set(8) || words[0][50:11] !== row_frame(8, row, bank))
        model.fail($sformatf("the ninth page of row %0d of bank %0d is not in way %0d, the least recent",
                             row_set(row), bank, victims[n]));
      expect_hit(1 - n % 2, 0, row_page(8, row, bank), "lookup of the ninth page of a row");
      expect_miss(n % 2, 0, row_page(victims[n], row, bank), "lookup of the page that the ninth one replaced");
    end
  endtask

  // NEW SEGMENT BESIDE A PAGE OF UPPER WAY 0
  // A segment that misses in its upper set has no hit way, and the probe of
  // its fill must not take the page of another segment of that set for its
  // own. Ways 0 to 5 of the row hold pages of two other sets, way 6 a page of
  // upper way 0, so the new page must go to way 7.
  function automatic bit [7:0] beside_set(int segment);
    return segment < 3 ? 8'h45 : segment < 6 ? 8'h47 : 8'h43;
  endfunction

  function automatic bit [51:0] beside_page(int segment);
    return page_in(segment_number(36'hc00 + 36'(segment), beside_set(segment)), 8'h22);
  endfunction

  task automatic fill_beside_way0();
    bit [39:0]    origin;
    logic [127:0] word;

    origin = space_origin[asi_space[0]];
    for (int segment = 0; segment < 8; segment++) begin
      model.tables.add_segment(origin, segment_number(36'hc00 + 36'(segment), beside_set(segment)));
      model.tables.make_page(origin, beside_page(segment), 1'b1);
    end
    for (int segment = 0; segment < 8; segment++)
      lookup_and_wait(segment % 2, 0, beside_page(segment));
    for (int way = 6; way < 8; way++) begin
      peek_word(0, 0, way, page_set(beside_page(0)), word);
      if (word[0] !== 1'b1 || word[8:1] !== 8'h43 || word[10:9] !== 2'(way - 6))
        model.fail($sformatf("page way %0d of row %0d holds %h, not the page of upper way %0d of set 67",
                             way, page_set(beside_page(0)), word[63:0], way - 6));
    end
    for (int segment = 0; segment < 8; segment++)
      expect_hit(1 - segment % 2, 0, beside_page(segment), "lookup of a page in a row filled beside upper way 0");
  endtask

  // FULL ROWS KEPT BY LATER PURGES
  // The replaced pages looked up at the end of the full rows come back into
  // ways that the page order picks, so the bench reads which segment each way
  // holds before the purges. No purge after that names those segments or the
  // ones beside upper way 0, and each of their pages must still hit once
  // sweeps have read the rows.
  function automatic int full_row_segment(logic [127:0] word);
    if (word[8:1] == row_upper_set(8))
      return 8;
    return (word[8:1] == row_upper_set(4) ? 4 : 0) + int'(word[10:9]);
  endfunction

  task automatic full_row_pages(ref bit [51:0] pages [$]);
    logic [127:0] word;
    pages.delete();
    for (int way = 0; way < 8; way++)
      for (int r = 0; r < 2; r++)
        for (int b = 0; b < 2; b++) begin
          peek_word(0, b, way, row_set(r), word);
          if (word[0] === 1'b1)
            pages.push_back(row_page(full_row_segment(word), r, b));
        end
    for (int segment = 0; segment < 8; segment++)
      pages.push_back(beside_page(segment));
  endtask

  task automatic expect_full_rows_kept(bit [51:0] pages [$]);
    int first;
    first = model.completions.size();
    foreach (pages[i])
      lookup(i % 2, 0, pages[i]);
    settle();
    expect_statuses(first, 1'b1, "lookup of a page in a full row after later purges");
  endtask

  // EVERY PAGE ENTRY
  // A page row links only to upper sets whose low bit equals its top bit, so
  // eight segments in two even upper sets fill rows 0 to 127 of both banks and
  // eight in two odd sets fill rows 128 to 255. The segments are filled one at
  // a time, so segment k takes page way k mod 8 of every row of its half.
  // Segments 16 and 17, each alone in its upper set, give the ninth pages of
  // the victim rows, and segments 18 and 19 their eleventh pages.
  function automatic bit [7:0] capacity_set(int segment);
    case (segment < 16 ? segment / 4 : segment - 12)
      0: return 8'h2c;
      1: return 8'hd2;
      2: return 8'h63;
      3: return 8'h9d;
      4: return 8'h4a;
      6: return 8'h4c;
      7: return 8'hbb;
      default: return 8'hb5;
    endcase
  endfunction

  function automatic bit [43:0] capacity_number(int segment);
    return segment_number(36'he00 + 36'(segment), capacity_set(segment));
  endfunction

  function automatic int capacity_segment(bit [7:0] row, int way);
    return row[7] ? 8 + way : way;
  endfunction

  function automatic bit [51:0] capacity_page(int segment, bit [7:0] row, int bank);
    return page_in(capacity_number(segment), {row[6:0], 1'(bank)});
  endfunction

  // The way must hold the page that segment number has in this row and bank.
  task automatic expect_capacity_word(int number, bit [7:0] row, int bank, int way, string what);
    segment_state_t segment_state;
    page_state_t    page_state;
    logic [127:0]   word;
    segment_state = model.tables.segment_now(space_origin[asi_space[0]], capacity_number(number));
    page_state = model.tables.page_now(segment_state.table_origin, {row[6:0], 1'(bank)});
    peek_word(0, bank, way, row, word);
    if (word[0] !== 1'b1 || word[8:1] !== capacity_set(number) || word[10:9] !== 2'(number < 16 ? number % 4 : 0)
        || word[50:11] !== page_state.frame || word[56:51] !== page_state.flags)
      model.fail($sformatf("%s: page row %0d of bank %0d, way %0d holds %h, not the page of segment %0d",
                           what, row, bank, way, word[63:0], number));
  endtask

  task automatic capacity_rows();
    bit [39:0] origin;
    int        first;

    origin = space_origin[asi_space[0]];
    for (int item = 0; item < 18 * 256; item++) begin
      if (item % 256 == 0)
        model.tables.add_segment(origin, capacity_number(item / 256));
      model.tables.make_page(origin, page_in(capacity_number(item / 256), 8'(item)), 1'b1);
    end

    // FILL, ONE SEGMENT AT A TIME
    $display("NOTE ways: %0d cycles before the phase: every page entry", cycle);
    for (int item = 0; item < 16 * 256; item++) begin
      lookup((item + item / 256) % 2, 0, page_in(capacity_number(item / 256), 8'(item)));
      if (item % 256 == 255)
        settle();
    end
    for (int number = 0; number < 16; number++)
      expect_upper_way(capacity_set(number), page_in(capacity_number(number), 0), number % 4);
    for (int n = 0; n < 4; n++)
      check_upper_set(capacity_set(n * 4));

    // EVERY ENTRY HITS ON BOTH PORTS
    // The ports take opposite banks at each step, so neither waits on the other.
    // A design that lost entries walks them again, which the longer settle
    // allows for, so that each of them is reported as a miss.
    first = model.completions.size();
    for (int item = 0; item < 16 * 256; item++) begin
      lookup(0, 0, page_in(capacity_number(item / 256), 8'(item)));
      lookup(1, 0, page_in(capacity_number(item / 256), 8'(item ^ 1)));
    end
    settle(150000);
    expect_statuses(first, 1'b1, "lookup of a page with every page entry resident");
  endtask

  // PAGE VICTIMS IN EVERY LRU FIELD
  // Ways from least to most recent. The victim's group is touched first, so it
  // is the older group, and the victim is the least recent way of that group.
  // When a wrong bit leaves no way oldest, a group falls back to its lowest
  // way, so a victim in way 0 or 4 shows only the bit of its pair with the
  // next least recent way. Ways 0 and 4 are therefore the victim three times,
  // once before each other way of their group.
  localparam int VICTIM_ORDERS [12][8] = '{
    '{0, 1, 3, 2, 6, 4, 5, 7}, '{0, 2, 1, 3, 7, 5, 4, 6}, '{0, 3, 1, 2, 5, 7, 6, 4},
    '{1, 2, 0, 3, 4, 6, 7, 5}, '{2, 0, 3, 1, 6, 5, 7, 4}, '{3, 0, 1, 2, 7, 4, 6, 5},
    '{4, 5, 7, 6, 2, 0, 1, 3}, '{4, 6, 5, 7, 3, 1, 0, 2}, '{4, 7, 5, 6, 1, 3, 2, 0},
    '{5, 6, 4, 7, 0, 2, 3, 1}, '{6, 4, 7, 5, 3, 2, 1, 0}, '{7, 4, 5, 6, 0, 3, 1, 2}};

  // Item i stands for bank i mod 2 and LRU field i / 2 mod 4 of word
  // 5 * (i / 8) + 3, twelve words in both halves of the rows with all four
  // fields of each word in use. Each field of each bank takes each of the
  // twelve orders once.
  localparam int VICTIM_ROWS = 96;

  function automatic bit [7:0] victim_row(int item);
    return 8'((item / 8 * 5 + 3) * 4 + item / 2 % 4);
  endfunction

  function automatic int victim_way(int item, int step);
    return VICTIM_ORDERS[(item / 8 + item / 2 % 4 * 3 + item % 2 * 6) % 12][step];
  endfunction

  task automatic capacity_victims();
    bit [7:0] row;
    int       first;
    int       tenth [VICTIM_ROWS];
    int       eleventh [VICTIM_ROWS];

    // WORDS OF THE VICTIM ROWS
    $display("NOTE ways: %0d cycles before the phase: page victims", cycle);
    for (int item = 0; item < VICTIM_ROWS * 8; item++) begin
      row = victim_row(item / 8);
      expect_capacity_word(capacity_segment(row, item % 8), row, item / 8 % 2, item % 8, "victim row after the fills");
    end

    // ORDER OF EACH ROW
    // Each step touches one way of every row, and the next step waits for it,
    // so a row's hits alternate between the ports and still keep their order.
    first = model.completions.size();
    for (int step = 0; step < 8; step++) begin
      for (int item = 0; item < VICTIM_ROWS; item++) begin
        row = victim_row(item);
        lookup((item / 2 + item + step) % 2, 0, capacity_page(capacity_segment(row, victim_way(item, step)), row, item % 2));
      end
      settle();
    end
    expect_statuses(first, 1'b1, "lookup that sets the page order");

    // NINTH PAGE OF EACH ROW
    for (int item = 0; item < VICTIM_ROWS; item++) begin
      row = victim_row(item);
      lookup((item / 2 + item) % 2, 0, capacity_page(16 + row[7], row, item % 2));
    end
    settle();
    for (int item = 0; item < VICTIM_ROWS; item++) begin
      row = victim_row(item);
      expect_capacity_word(16 + row[7], row, item % 2, victim_way(item, 0),
                           $sformatf("ninth page of LRU field %0d, least recent way %0d", row[1:0], victim_way(item, 0)));
    end

    // NINTH PAGES KEPT, VICTIMS GONE
    first = model.completions.size();
    for (int item = 0; item < VICTIM_ROWS; item++) begin
      row = victim_row(item);
      lookup((item / 2 + item + 1) % 2, 0, capacity_page(16 + row[7], row, item % 2));
    end
    settle();
    expect_statuses(first, 1'b1, "lookup of the ninth page of a row");
    first = model.completions.size();
    for (int item = 0; item < VICTIM_ROWS; item++) begin
      row = victim_row(item);
      lookup((item / 2 + item) % 2, 0, capacity_page(capacity_segment(row, victim_way(item, 0)), row, item % 2));
    end
    settle();
    expect_statuses(first, 1'b0, "lookup of the page that the ninth one replaced");

    // TENTH AND ELEVENTH PAGES
    // The replaced page comes back as the tenth page of its row, and an
    // eleventh page follows with no hit between, so its victim depends on the
    // tenth fill having made its way the most recent.
    for (int item = 0; item < VICTIM_ROWS; item++) begin
      row = victim_row(item);
      model.tables.add_segment(space_origin[asi_space[0]], capacity_number(18 + row[7]));
      model.tables.make_page(space_origin[asi_space[0]], capacity_page(18 + row[7], row, item % 2), 1'b1);
      refill_victims(item, tenth[item], eleventh[item]);
      expect_capacity_word(capacity_segment(row, victim_way(item, 0)), row, item % 2, tenth[item],
                           $sformatf("replaced page filled again in LRU field %0d, least recent way %0d", row[1:0], tenth[item]));
      lookup((item / 2 + item + 1) % 2, 0, capacity_page(18 + row[7], row, item % 2));
    end
    settle();
    for (int item = 0; item < VICTIM_ROWS; item++) begin
      row = victim_row(item);
      expect_capacity_word(18 + row[7], row, item % 2, eleventh[item],
                           $sformatf("eleventh page of LRU field %0d after a fill into way %0d, least recent way %0d",
                                     row[1:0], tenth[item], eleventh[item]));
    end
  endtask

  // The victims after the ninth page's fill and hit and after the tenth
  // page's fill. The last touch makes its group the more recent one, so the
  // victim is the least recent way of the other group.
  function automatic void refill_victims(int item, output int tenth, output int eleventh);
    int order [$];
    for (int step = 1; step < 8; step++)
      order.push_back(victim_way(item, step));
    order.push_back(victim_way(item, 0));
    tenth = older_group_victim(order);
    for (int i = 0; i < 8; i++)
      if (order[i] == tenth) begin
        order.delete(i);
        break;
      end
    order.push_back(tenth);
    eleventh = older_group_victim(order);
  endfunction

  function automatic int older_group_victim(int order [$]);
    foreach (order[i])
      if (order[i] / 4 != order[$] / 4)
        return order[i];
    return order[0];
  endfunction

  // MARK GROUPS IN A WHOLE SWEEP
  // A whole sweep reads set n in the instruction copy and set n + 128 in the
  // operand copy in one cycle, and both marks reach the vector together,
  // each to its group of sixteen sets. ASI 10 takes an origin of its own and
  // fills the four ways of set 7 of every group, so both copies mark in the
  // same cycles, and ASI 0 fills one way of every other set. A space
  // broadcast of ASI 10's origin must then keep every entry of ASI 0.
  function automatic bit [51:0] group_page(int segment, int set);
    return page_in(segment_number(36'h840 + 36'(segment), 8'(set)), 8'(set));
  endfunction

  task automatic whole_sweep_marks();
    bit [39:0] origin;
    bit [39:0] kept;
    int        first;

    origin = model.tables.create_space();
    kept = space_origin[asi_space[0]];
    load_origin(10, origin);
    settle();
    for (int set = 0; set < 256; set++)
      if (set % 16 == 7)
        for (int way = 0; way < 4; way++) begin
          model.tables.add_segment(origin, group_page(way, set) >> 8);
          model.tables.make_page(origin, group_page(way, set), 1'b1);
          lookup(way % 2, 10, group_page(way, set));
        end
      else begin
        model.tables.add_segment(kept, group_page(4, set) >> 8);
        model.tables.make_page(kept, group_page(4, set), 1'b1);
        lookup(set % 2, 0, group_page(4, set));
      end
    settle();
    broadcast(BCAST_SPACE, origin, '0, ACK_AUTO, 2, 0, 1'b0);
    settle();
    first = model.completions.size();
    for (int set = 0; set < 256; set++)
      if (set % 16 != 7)
        lookup(1 - set % 2, 0, group_page(4, set));
    settle();
    expect_statuses(first, 1'b1, "lookup of ASI 0 after a space purge of ASI 10's origin, which marked set 7 of every group");
  endtask

  // WAY DISABLES
  task automatic test_ways();
    page_ref_t item;
    int        way;
    int        page_way;
    int        asis [$];
    bit [51:0] kept_pages [$];

    cycle_limit = 250000;
    model.keep_completions = 1'b1;
    capacity_rows();
    capacity_victims();

    // A space purge empties the arrays again, because the cases below expect
    // their fills to find invalid ways.
    broadcast(BCAST_SPACE, space_origin[asi_space[0]], '0, ACK_AUTO, 2, 0, 1'b0);
    settle();
    whole_sweep_marks();
    broadcast(BCAST_SPACE, space_origin[asi_space[0]], '0, ACK_AUTO, 2, 0, 1'b0);
    settle();
    $display("NOTE ways: %0d cycles before the phase: full rows", cycle);
    full_rows();
    fill_beside_way0();
    full_row_pages(kept_pages);

    // DISABLE, PURGE, RE-ENABLE, LOOK UP
    for (int round = 0; round < 3; round++) begin
      item = page_ref(round, page_in(regular_segment(layout_of(asi_space[round]), 3 + round), 50));
      model.tables.make_page(space_origin[asi_space[round]], item.vpage, 1'b1);
      lookup_and_wait(0, item.asi, item.vpage);
      find_upper_way(item.asi, item.vpage, 0, way);
      if (way < 0) begin
        model.fail("segment for the way case not found");
        continue;
      end
      set_way_disables(4'(1 << way), '0);
      settle();
      lookup_and_wait(1, item.asi, item.vpage);
      expect_no_hit(1, "lookup whose segment sits in a disabled upper way");
      broadcast(round == 2 ? BCAST_SPACE : BCAST_SEGMENT, space_origin[asi_space[round]], item.vpage, ACK_AUTO, 2, 0);
      settle();
      set_way_disables('0, '0);
      settle();
      lookup_and_wait(0, item.asi, item.vpage);
      lookup_and_wait(1, item.asi, item.vpage);
      lookup_and_wait(0, item.asi, item.vpage + 52'd2);
    end
    expect_full_rows_kept(kept_pages);

    // DISABLED PAGE WAY
    for (int round = 0; round < 2; round++) begin
      item = page_ref(4, page_in(regular_segment(layout_of(asi_space[4]), 5 + round), 60));
      model.tables.make_page(space_origin[asi_space[4]], item.vpage, 1'b1);
      lookup_and_wait(0, item.asi, item.vpage);
      find_upper_way(item.asi, item.vpage, 0, way);
      page_way = -1;
      if (way >= 0)
        find_page_way(item.vpage, way, page_way);
      if (page_way < 0) begin
        model.fail("page for the way case not found");
        continue;
      end
      set_way_disables('0, 8'(1 << page_way));
      settle();
      lookup_and_wait(1, item.asi, item.vpage);
      expect_no_hit(1, "lookup whose page sits in a disabled page way");
      broadcast(round == 0 ? BCAST_PAGE : BCAST_SEGMENT, space_origin[asi_space[4]], item.vpage, ACK_AUTO, 2, 0);
      settle();
      set_way_disables('0, '0);
      settle();
      lookup_and_wait(0, item.asi, item.vpage);
      lookup_and_wait(1, item.asi, item.vpage);
    end

    // EVERY WAY DISABLED
    for (int n = 0; n < 8; n++)
      asis.push_back(n);
    build_hot_pools(asis, 24, 1'b0);
    add_mixed(0, 20);
    add_mixed(1, 20);
    set_way_disables(4'hf, '0);
    stream(700, 50, 50);
    settle();
    set_way_disables('0, 8'hff);
    stream(700, 50, 50);
    settle();
    set_way_disables(4'hf, 8'hff);
    stream(400, 50, 50);
    settle();

    // MASKS CHANGING UNDER TRAFFIC
    valid_percent[0] = 60;
    valid_percent[1] = 60;
    streaming[0] = 1'b1;
    streaming[1] = 1'b1;
    for (int round = 0; round < 10; round++) begin
      set_way_disables(4'(model.random.below(16)), 8'(model.random.below(256)));
      if (round % 3 == 1)
        random_broadcast(ACK_AUTO);
      cycles(350);
    end
    set_way_disables('0, '0);
    cycles(300);
    streaming[0] = 1'b0;
    streaming[1] = 1'b0;
    settle();
  endtask

  // GROUPED REPLACEMENT WITH A DISABLED GROUP
  task automatic test_ways5();
    bit [51:0]    pages [6];
    logic [127:0] word;
    int           asis [$];

    cycle_limit = 40000;
    if (PAGE_WAYS != 5)
      model.note($sformatf("page ways %0d, the case is meant for 5", PAGE_WAYS));
    for (int n = 0; n < 6; n++) begin
      pages[n] = page_in(special_segment(2, n), 8'h42);
      model.tables.make_page(space_origin[asi_space[0]], pages[n], 1'b1);
    end
    set_way_disables('0, 8'(1 << (PAGE_WAYS - 1)));
    settle();
    for (int n = 0; n < 4; n++)
      lookup_and_wait(0, 0, pages[n]);
    for (int n = 0; n < 4; n++)
      lookup_and_wait(1, 0, pages[n]);
    lookup_and_wait(0, 0, pages[4]);
    lookup_and_wait(1, 0, pages[5]);
    for (int n = 0; n < 6; n++)
      lookup_and_wait(n % 2, 0, pages[n]);
    peek_word(0, 0, PAGE_WAYS - 1, page_set(pages[0]), word);
    if (word[0] === 1'b1)
      model.fail("a fill wrote the disabled page way");

    // MASKS CHANGING UNDER TRAFFIC
    for (int n = 0; n < 8; n++)
      asis.push_back(n);
    build_hot_pools(asis, 24, 1'b0);
    add_mixed(0, 30);
    add_mixed(1, 30);
    valid_percent[0] = 60;
    valid_percent[1] = 60;
    streaming[0] = 1'b1;
    streaming[1] = 1'b1;
    for (int round = 0; round < 8; round++) begin
      set_way_disables(4'(model.random.below(16)), 8'(model.random.below(256)));
      if (round % 3 == 1)
        random_broadcast(ACK_AUTO);
      cycles(300);
    end
    set_way_disables('0, '0);
    cycles(200);
    streaming[0] = 1'b0;
    streaming[1] = 1'b0;
    settle();
  endtask

  // RANDOM
  task automatic test_random();
    int asis [$];
    int event_kind;

    cycle_limit = 80000;
    hot_spread = seed % 2 == 0 ? 48 : 12;
    for (int n = 0; n < 8; n++)
      asis.push_back(n);
    build_hot_pools(asis, 40, 1'b0);
    add_mixed(0, 100 + model.random.below(100));
    add_mixed(1, 100 + model.random.below(100));
    engine_ready_percent = model.random.range(50, 100);
    answer_delay_min = model.random.range(1, 5);
    answer_delay_max = model.random.range(10, 120);
    swap_percent = model.random.range(0, 30);
    hold_stale = model.random.chance(50);
    poison_percent = model.random.range(0, 60);
    valid_percent[0] = model.random.range(30, 100);
    valid_percent[1] = model.random.range(30, 100);
    streaming[0] = 1'b1;
    streaming[1] = 1'b1;
    for (int round = 0; round < 40; round++) begin
      event_kind = model.random.below(9);
      case (event_kind)
        0, 1: random_broadcast(model.random.chance(30) ? ACK_DRAIN : ACK_AUTO, model.random.chance(20) ? 300 : -1);
        2: swap_space(asis[model.random.below(6)]);
        3: set_way_disables(model.random.chance(70) ? '0 : 4'(model.random.below(16)),
                            model.random.chance(60) ? '0 : 8'(model.random.below(256)));
        4: send_config(FILL_READ, '0, '0, '0);
        5: begin
          stray_fills(2);
          streaming[0] = 1'b1;
          streaming[1] = 1'b1;
        end
        6: begin
          hold_new = 1'b1;
          cycles(model.random.range(50, 300));
          hold_new = 1'b0;
          release_held();
        end
        7: clear_counters();
        default: begin
          valid_percent[0] = model.random.range(30, 100);
          valid_percent[1] = model.random.range(30, 100);
        end
      endcase
      cycles(model.random.range(100, 500));
    end
    set_way_disables('0, '0);
    streaming[0] = 1'b0;
    streaming[1] = 1'b0;
    settle();
  endtask

  // SEQUENCER
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int port = 0; port < 2; port++) begin
      req_valid[port] = 1'b0;
      req_vaddr[port] = '0;
      req_asi[port] = '0;
      req_tag[port] = '0;
      streaming[port] = 1'b0;
      valid_percent[port] = 100;
      lost_slots[port] = 0;
    end
    walk_req_ready = 1'b0;
    walk_fill_valid = 1'b0;
    walk_fill_kind = '0;
    walk_fill_id = '0;
    walk_fill_frame = '0;
    walk_fill_page_flags = '0;
    walk_fill_origin = '0;
    walk_fill_seg_flags = '0;
    walk_fill_ways = '0;
    fab_bcast_valid = 1'b0;
    fab_bcast_kind = '0;
    fab_bcast_origin = '0;
    fab_bcast_vaddr = '0;
    fab_quiesce_ack = 1'b0;
    ack_state = ACK_IDLE;
    reset_ack_hold = 2;
    ack_command = 1'b0;
    changes_done = 1'b0;
    cycle = 0;
    cycle_limit = 200000;
    finishing = 1'b0;
    window_responses = 0;
    lookups_per_cycle = 0.0;
    hot_spread = 12;
    presented = '{default: 0};
    active_broadcast = '{default: 0};

    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new(seed * 7919 + 17);
    model.trace = $test$plusargs("trace");
    engine_defaults();
    $display("RUN test=%s seed=%0d page_ways=%0d period_ns=%0.4f", test_name, seed, PAGE_WAYS, period_ns);

    cycles(3);
    model.checking = 1'b1;
    cycles(5);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    cycles(2);
    wait_ready();
    build_world();
    load_spaces();

    case (test_name)
      "workload":  test_workload();
      "conflicts": test_conflicts();
      "misses":    test_misses();
      "broadcasts": test_broadcasts();
      "origin":    test_origin();
      "reset":     test_reset();
      "errors":    test_errors();
      "ways":      test_ways();
      "lru":       test_lru();
      "spaces":    test_spaces();
      "ways5":     test_ways5();
      "random":    test_random();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    finish_run();
  end

endmodule

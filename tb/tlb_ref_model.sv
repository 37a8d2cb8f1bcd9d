package tlb_ref_pkg;

  // CODES
  localparam int STATUS_HIT    = 0;
  localparam int STATUS_FILLED = 1;
  localparam int STATUS_FAULT  = 2;

  localparam int WALK_PAGE    = 0;
  localparam int WALK_SEGMENT = 1;
  localparam int WALK_REPORT  = 2;

  localparam int FILL_PAGE     = 0;
  localparam int FILL_SEGMENT  = 1;
  localparam int FILL_FAULT    = 2;
  localparam int FILL_ORIGIN   = 3;
  localparam int FILL_WAYS     = 4;
  localparam int FILL_READ     = 5;
  localparam int FILL_CLEAR    = 6;
  localparam int FILL_RESERVED = 7;

  localparam int BCAST_PAGE    = 0;
  localparam int BCAST_SEGMENT = 1;
  localparam int BCAST_SPACE   = 2;
  localparam int BCAST_IGNORED = 3;

  localparam int PORT_INS = 0;
  localparam int PORT_OPD = 1;

  // LIMITS
  localparam int HIT_LATENCY   = 6;
  localparam int RELEASE_LIMIT = 1100;
  localparam int INIT_CYCLES   = 256;
  localparam int ACK_REACH     = 6;   // cycles from a sampled acknowledge to its effect in the block
  localparam int CREDITS       = 32;  // lookups accepted and not yet answered, on both ports
  localparam int COUNTER_MAX   = 4095;

  // READY WINDOWS
  // Bounds on what the bench cannot see exactly, in cycles. A sweep must start
  // within SWEEP_START of its origin load, a miss response must follow the
  // one-cycle drop that it caused within DROP_REACH, and the ports may stay
  // held for RELEASE_REOPEN after the release is seen and for INIT_REOPEN after
  // the initialization sweep.
  localparam int SWEEP_START    = 40;
  localparam int DROP_REACH     = 6;
  localparam int RELEASE_REOPEN = 2;
  localparam int INIT_REOPEN    = 9;
  localparam int REPORT_IDLE    = 8;   // empty walk request cycles allowed while a counter report is owed
  localparam int UNTAKEN_READS  = 1;   // counter reads the engine may have out with their reports not taken
  localparam int CREDIT_HOLD    = CREDITS - 4; // two ports may take two requests each before the hold shows
  localparam int JOIN_REACH     = 128;         // a lookup accepted this soon after a live answer may join it

  // Frames handed out by the tables start with 1, page-table origins with 2
  // and segment-table origins with 3. A frame starting with F is poison: the
  // engine uses it only in answers that the block must drop. The other 36 bits
  // of an origin are its count times an odd constant, so origins stay distinct
  // and every bit is set in some of them.
  localparam bit [3:0] POISON_NIBBLE = 4'hf;

  // QUIESCE PHASES
  localparam int QUIESCE_IDLE      = 0;
  localparam int QUIESCE_ACCEPTED  = 1;
  localparam int QUIESCE_REQUESTED = 2;
  localparam int QUIESCE_ACKED     = 3;
  localparam int QUIESCE_RELEASED  = 4;

  // RANDOM SOURCE
  // A generator of our own keeps the stimulus the same in every simulator.
  class random_source;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ {32'h5bd1_e995, seed};
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value[62:0] % 63'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // TABLE ENTRIES
  typedef struct packed {
    int        version;
    bit        loaded;
    bit [39:0] origin;
  } asi_state_t;

  typedef struct packed {
    int        version;
    bit        valid;
    bit [39:0] table_origin;
    bit [5:0]  flags;
  } segment_state_t;

  typedef struct packed {
    int        version;
    bit        valid;
    bit [39:0] frame;
    bit [5:0]  flags;
  } page_state_t;

  typedef struct packed {
    bit        fault;
    bit [39:0] frame;
    bit [5:0]  flags;
  } translation_t;

  class segment_history;
    segment_state_t states[$];
  endclass

  class page_history;
    page_state_t states[$];
  endclass

  class space_table;
    segment_history segments[bit [43:0]];
    bit [43:0]      known[$];
  endclass

  // TRANSLATION TABLES
  // Every entry keeps its history by version. The version goes up once for
  // each batch of changes (a quiesce, an origin load, a reset), so a response
  // can be checked against every state between acceptance and answer.
  class translation_tables;
    random_source random;
    int           version;
    asi_state_t   asi_states[16][$];
    space_table   spaces[bit [39:0]];
    page_history  pages[bit [47:0]];
    bit [39:0]    origins[$];
    int unsigned  frame_count;
    int unsigned  table_count;
    int unsigned  space_count;
    int           page_fault_percent;

    function new(random_source random);
      asi_state_t state;
      this.random = random;
      version = 0;
      frame_count = 0;
      table_count = 0;
      space_count = 0;
      page_fault_percent = 4;
      state.version = 0;
      state.loaded = 1'b0;
      state.origin = '0;
      for (int asi = 0; asi < 16; asi++)
        asi_states[asi].push_back(state);
    endfunction

    function void next_version();
      version++;
    endfunction

    // FRESH VALUES
    function bit [39:0] new_frame();
      bit [31:0] low;
      frame_count++;
      low = frame_count * 32'h9e37_79b1;
      return {4'h1, 4'(random.below(16)), low};
    endfunction

    function bit [39:0] new_table_origin();
      table_count++;
      return {4'h2, 36'(64'(table_count) * 64'h9_e377_9b97)};
    endfunction

    function bit [5:0] new_flags();
      return 6'(random.below(64));
    endfunction

    // ADDRESS SPACES
    function bit [39:0] create_space();
      space_table space;
      bit [39:0]  origin;
      space_count++;
      origin = {4'h3, 36'(64'(space_count) * 64'h8_5ebc_a6b5)};
      space = new();
      spaces[origin] = space;
      origins.push_back(origin);
      return origin;
    endfunction

    // A space at a chosen origin, for a case that needs given origin bits.
    function void create_space_at(bit [39:0] origin);
      space_table space;
      if (spaces.exists(origin))
        return;
      space = new();
      spaces[origin] = space;
      origins.push_back(origin);
    endfunction

    // Segments exist from version 0, because an entry that appears later
    // could be answered from a walk sent before it appeared.
    function void add_segment(bit [39:0] origin, bit [43:0] segment, bit valid = 1'b1);
      segment_history history;
      segment_state_t state;
      if (!spaces.exists(origin) || spaces[origin].segments.exists(segment))
        return;
      history = new();
      state.version = 0;
      state.valid = valid;
      state.table_origin = new_table_origin();
      state.flags = new_flags();
      history.states.push_back(state);
      spaces[origin].segments[segment] = history;
      spaces[origin].known.push_back(segment);
    endfunction

    function void make_page(bit [39:0] origin, bit [51:0] vpage, bit valid = 1'b1);
      segment_state_t segment;
      page_history    history;
      page_state_t    state;
      bit [47:0]      key;
      segment = segment_now(origin, vpage[51:8]);
      key = {segment.table_origin, vpage[7:0]};
      if (pages.exists(key))
        return;
      history = new();
      state.version = 0;
      state.valid = valid;
      state.frame = new_frame();
      state.flags = new_flags();
      history.states.push_back(state);
      pages[key] = history;
    endfunction

    // LOOKUPS BY VERSION
    function asi_state_t asi_at(bit [3:0] asi, int at);
      for (int i = asi_states[asi].size() - 1; i >= 0; i--)
        if (asi_states[asi][i].version <= at)
          return asi_states[asi][i];
      return asi_states[asi][0];
    endfunction

    function segment_state_t segment_at(bit [39:0] origin, bit [43:0] segment, int at);
      segment_state_t none;
      segment_history history;
      none = '0;
      if (!spaces.exists(origin) || !spaces[origin].segments.exists(segment))
        return none;
      history = spaces[origin].segments[segment];
      for (int i = history.states.size() - 1; i >= 0; i--)
        if (history.states[i].version <= at)
          return history.states[i];
      return none;
    endfunction

    // A page that nobody has looked at yet is created on first use, as if it
    // had held that value from the start.
    function page_state_t page_at(bit [39:0] table_origin, bit [7:0] index, int at);
      page_history history;
      page_state_t state;
      bit [47:0]   key;
      key = {table_origin, index};
      if (!pages.exists(key)) begin
        history = new();
        state.version = 0;
        state.valid = !random.chance(page_fault_percent);
        state.frame = new_frame();
        state.flags = new_flags();
        history.states.push_back(state);
        pages[key] = history;
      end
      history = pages[key];
      for (int i = history.states.size() - 1; i >= 0; i--)
        if (history.states[i].version <= at)
          return history.states[i];
      return history.states[0];
    endfunction

    function segment_state_t segment_now(bit [39:0] origin, bit [43:0] segment);
      return segment_at(origin, segment, version);
    endfunction

    function page_state_t page_now(bit [39:0] table_origin, bit [7:0] index);
      return page_at(table_origin, index, version);
    endfunction

    function translation_t translate(bit [3:0] asi, bit [51:0] vpage, int at);
      translation_t   result;
      asi_state_t     space;
      segment_state_t segment;
      page_state_t    page;
      result.fault = 1'b1;
      result.frame = '0;
      result.flags = '0;
      space = asi_at(asi, at);
      if (!space.loaded)
        return result;
      segment = segment_at(space.origin, vpage[51:8], at);
      if (!segment.valid)
        return result;
      page = page_at(segment.table_origin, vpage[7:0], at);
      if (!page.valid)
        return result;
      result.fault = 1'b0;
      result.frame = page.frame;
      result.flags = page.flags | segment.flags;
      return result;
    endfunction

    function bit allowed(bit [3:0] asi, bit [51:0] vpage, int from, int to,
                         int status, bit [39:0] frame, bit [5:0] flags);
      translation_t candidate;
      for (int at = from; at <= to; at++) begin
        candidate = translate(asi, vpage, at);
        if (status == STATUS_FAULT && candidate.fault)
          return 1'b1;
        if (status != STATUS_FAULT && !candidate.fault && candidate.frame == frame && candidate.flags == flags)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // A page-miss walk must carry an upper entry that the tables held at
    // some version in the window.
    function bit segment_seen(bit [3:0] asi, bit [43:0] segment, int from, int to,
                              bit [39:0] table_origin, bit [5:0] flags);
      asi_state_t     space;
      segment_state_t state;
      for (int at = from; at <= to; at++) begin
        space = asi_at(asi, at);
        if (space.loaded) begin
          state = segment_at(space.origin, segment, at);
          if (state.valid && state.table_origin == table_origin && state.flags == flags)
            return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // CHANGES
    // Each change is made at the current version, so the caller moves the
    // version on before a batch.
    function void set_asi(bit [3:0] asi, bit loaded, bit [39:0] origin);
      asi_state_t state;
      state.version = version;
      state.loaded = loaded;
      state.origin = origin;
      if (asi_states[asi][$].version == version)
        asi_states[asi][$] = state;
      else
        asi_states[asi].push_back(state);
    endfunction

    function void set_segment(bit [39:0] origin, bit [43:0] segment, segment_state_t state);
      segment_history history;
      if (!spaces.exists(origin) || !spaces[origin].segments.exists(segment))
        return;
      history = spaces[origin].segments[segment];
      state.version = version;
      if (history.states[$].version == version)
        history.states[$] = state;
      else
        history.states.push_back(state);
    endfunction

    function void set_page(bit [39:0] table_origin, bit [7:0] index, page_state_t state);
      page_history history;
      void'(page_at(table_origin, index, version));
      history = pages[{table_origin, index}];
      state.version = version;
      if (history.states[$].version == version)
        history.states[$] = state;
      else
        history.states.push_back(state);
    endfunction

    function void change_page(bit [39:0] origin, bit [51:0] vpage);
      segment_state_t segment;
      page_state_t    page;
      segment = segment_now(origin, vpage[51:8]);
      if (!segment.valid)
        return;
      page = page_now(segment.table_origin, vpage[7:0]);
      case (random.below(5))
        0: page.valid = 1'b0;
        1: page.flags = new_flags();
        default: begin
          page.valid = 1'b1;
          page.frame = new_frame();
          page.flags = new_flags();
        end
      endcase
      set_page(segment.table_origin, vpage[7:0], page);
    endfunction

    function void change_segment(bit [39:0] origin, bit [43:0] segment_number);
      segment_state_t segment;
      if (!spaces.exists(origin) || !spaces[origin].segments.exists(segment_number))
        return;
      segment = segment_now(origin, segment_number);
      case (random.below(5))
        0: segment.valid = !segment.valid;
        1: segment.flags = new_flags();
        default: begin
          segment.valid = 1'b1;
          segment.table_origin = new_table_origin();
          segment.flags = new_flags();
        end
      endcase
      set_segment(origin, segment_number, segment);
    endfunction

    function void change_space(bit [39:0] origin);
      space_table space;
      if (!spaces.exists(origin))
        return;
      space = spaces[origin];
      foreach (space.known[i])
        if (random.chance(60))
          change_segment(origin, space.known[i]);
    endfunction

    // Turns a fault into a translation. Only for a quiet block, because a
    // walk answered before the change would carry the fault.
    function void make_valid_now(bit [39:0] origin, bit [51:0] vpage);
      segment_state_t segment;
      page_state_t    page;
      segment = segment_now(origin, vpage[51:8]);
      if (!spaces.exists(origin) || !spaces[origin].segments.exists(vpage[51:8]))
        return;
      if (!segment.valid) begin
        next_version();
        segment.valid = 1'b1;
        segment.table_origin = new_table_origin();
        segment.flags = new_flags();
        set_segment(origin, vpage[51:8], segment);
      end
      page = page_now(segment.table_origin, vpage[7:0]);
      if (!page.valid) begin
        next_version();
        page.valid = 1'b1;
        page.frame = new_frame();
        set_page(segment.table_origin, vpage[7:0], page);
      end
    endfunction

    function void unload_all();
      for (int asi = 0; asi < 16; asi++)
        set_asi(4'(asi), 1'b0, '0);
    endfunction

    function bit [39:0] origin_of(bit [3:0] asi);
      asi_state_t state;
      state = asi_at(asi, version);
      return state.loaded ? state.origin : '0;
    endfunction

    function bit loaded(bit [3:0] asi);
      asi_state_t state;
      state = asi_at(asi, version);
      return state.loaded;
    endfunction
  endclass

  // TRANSACTIONS
  typedef struct {
    int        kind;
    bit [4:0]  id;
    bit [39:0] frame;
    bit [5:0]  page_flags;
    bit [39:0] origin;
    bit [5:0]  seg_flags;
    bit [11:0] ways;
    int        serial;
    longint    due;
    bit        held;
  } fill_packet_t;

  typedef struct {
    bit        active;
    bit [3:0]  asi;
    bit [51:0] vpage;
    int        version;
    longint    accepted;
    longint    issued;
    bit        lost;
    bit        uncertain;
    bit        dropped;
    int        dropped_kind;
    bit [39:0] dropped_frame;
  } lookup_t;

  typedef struct {
    bit        active;
    int        serial;
    int        kind;
    bit [3:0]  asi;
    bit [51:0] vpage;
    bit [47:0] data;
    longint    sent;
    bit        stale;
  } walk_t;

  typedef struct {
    bit        active;
    bit [3:0]  asi;
    bit [51:0] vpage;
  } resend_t;

  typedef struct {
    int        port;
    bit [5:0]  tag;
    bit [3:0]  asi;
    bit [51:0] vpage;
    int        status;
    bit [39:0] frame;
    longint    accepted;
    longint    answered;
  } completion_t;

  // One clock edge as the bench saw it, before the edge took effect.
  typedef struct {
    bit        rst_n;
    bit        unknown;
    bit        req_valid[2];
    bit        req_ready[2];
    bit [63:0] req_vaddr[2];
    bit [3:0]  req_asi[2];
    bit [5:0]  req_tag[2];
    bit        rsp_valid[2];
    bit [5:0]  rsp_tag[2];
    bit [1:0]  rsp_status[2];
    bit [39:0] rsp_frame[2];
    bit [5:0]  rsp_flags[2];
    bit        walk_req_valid;
    bit        walk_req_ready;
    bit [1:0]  walk_req_kind;
    bit [4:0]  walk_req_id;
    bit [3:0]  walk_req_asi;
    bit [51:0] walk_req_vpage;
    bit [47:0] walk_req_data;
    bit        walk_fill_valid;
    bit        walk_fill_ready;
    bit        fab_bcast_valid;
    bit        fab_bcast_ready;
    bit [1:0]  fab_bcast_kind;
    bit [39:0] fab_bcast_origin;
    bit [51:0] fab_bcast_vpage;
    bit        fab_quiesce_req;
    bit        fab_quiesce_ack;
  } edge_sample_t;

  // REFERENCE MODEL AND SCOREBOARD
  class tlb_reference;
    translation_tables tables;
    random_source      random;
    longint            cycle;
    int                errors;
    int                error_limit;
    bit                checking;
    bit                trace;

    // lookups
    lookup_t     lookups[2][64];
    int          active_lookups;
    int          bank_queue[2][$];
    int          last_loser;
    longint      last_loss[2];
    completion_t completions[$];
    bit          keep_completions;

    // walks
    walk_t       walks[32];
    int          active_walks;
    resend_t     resends[32];
    int          walk_serial;
    int          pending_reports;      // reads accepted whose report the engine has not taken
    longint      report_reads[$];      // acceptance cycles of reads still owed a report
    int          report_idle;
    bit [47:0]   last_report;
    int          report_count;
    int          counter_reads;
    bit          loose [32];
    fill_packet_t loose_fills [32];
    longint      live_answers [bit [55:0]];

    // quiesce
    int          quiesce_phase;
    longint      broadcast_cycle;
    longint      ack_cycle;
    longint      release_cycle;
    longint      ack_fall_cycle;
    bit          ack_low_after_reset;
    int          broadcast_kind;
    bit          walk_held_at_ack;
    int          quiesce_count;
    int          most_outstanding;
    int          ack_version;
    int          release_count [4];
    int          release_longest [4];
    longint      release_total [4];
    int          ready_after_ack;
    longint      ready_after_ack_first;

    // origin-load sweep
    bit          origin_window;
    bit          origin_sweep;
    int          origin_presented;
    edge_sample_t now_sample;
    bit [3:0]    origin_window_asi;
    longint      origin_window_from;
    longint      last_origin_load;

    // reset
    bit          reset_seen;
    longint      reset_fall;
    longint      reset_rise;
    bit          in_reset;
    bit          init_ready_reported;

    // previous edge
    edge_sample_t previous;
    bit          walk_transfer_previous;
    longint      last_fill_accepted;
    int          last_fill_kind;
    bit          fill_ready_must_drop;

    // figures
    int          clean_hit_latency_max;
    int          clean_hits;
    int          late_hits;
    int          release_max;
    int          responses;
    int          hits;
    int          filled;
    int          faults;
    int          walks_sent;
    int          stale_walks;
    int          stale_resends;

    function new(int unsigned seed);
      random = new(seed);
      tables = new(random);
      errors = 0;
      error_limit = 2000;
      checking = 1'b0;
      trace = 1'b0;
      keep_completions = 1'b0;
      clean_hit_latency_max = 0;
      clean_hits = 0;
      late_hits = 0;
      release_max = 0;
      responses = 0;
      hits = 0;
      filled = 0;
      faults = 0;
      walks_sent = 0;
      stale_walks = 0;
      stale_resends = 0;
      quiesce_count = 0;
      most_outstanding = 0;
      walk_serial = 0;
      report_count = 0;
      counter_reads = 0;
      reset_seen = 1'b0;
      in_reset = 1'b0;
      last_origin_load = -1000;
      last_fill_accepted = -1000;
      ready_after_ack = 0;
      init_ready_reported = 1'b0;
      for (int kind = 0; kind < 4; kind++) begin
        release_count[kind] = 0;
        release_longest[kind] = 0;
        release_total[kind] = 0;
      end
      clear_state();
    endfunction

    // Each kind of failure is printed a few times and counted always, so one
    // run shows every kind that occurred.
    int error_kinds [string];

    function void fail(string text, string kind = "");
      if (kind == "") begin
        kind = text;
        for (int i = 0; i < kind.len(); i++)
          if (kind[i] >= "0" && kind[i] <= "9")
            kind[i] = "#";
      end
      errors++;
      if (!error_kinds.exists(kind))
        error_kinds[kind] = 0;
      error_kinds[kind]++;
      if (error_kinds[kind] <= 3)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void error_summary();
      foreach (error_kinds[kind])
        if (error_kinds[kind] > 3)
          $display("ERROR %0d times in all: %s", error_kinds[kind], kind);
    endfunction

    function void note(string text);
      $display("NOTE cycle %0d: %s", cycle, text);
    endfunction

    function string port_name(int port);
      return port == PORT_INS ? "ins" : "opd";
    endfunction

    function void clear_state();
      for (int port = 0; port < 2; port++) begin
        for (int tag = 0; tag < 64; tag++)
          lookups[port][tag].active = 1'b0;
        bank_queue[port].delete();
      end
      for (int id = 0; id < 32; id++) begin
        walks[id].active = 1'b0;
        resends[id].active = 1'b0;
        loose[id] = 1'b0;
      end
      live_answers.delete();
      active_lookups = 0;
      active_walks = 0;
      last_loser = PORT_OPD;
      last_loss[0] = -100;
      last_loss[1] = -100;
      pending_reports = 0;
      report_reads.delete();
      report_idle = 0;
      quiesce_phase = QUIESCE_IDLE;
      origin_window = 1'b0;
      origin_sweep = 1'b0;
      origin_presented = 0;
      walk_held_at_ack = 1'b0;
      walk_transfer_previous = 1'b0;
      fill_ready_must_drop = 1'b0;
    endfunction

    // QUERIES FOR THE AGENTS
    // The counts follow every change of an active flag, because the agents
    // ask for them several times a cycle.
    function int outstanding_lookups();
      return active_lookups;
    endfunction

    function int outstanding_walks();
      return active_walks;
    endfunction

    function bit tag_busy(int port, int tag);
      return lookups[port][tag].active;
    endfunction

    function bit walk_is_stale(int id, int serial);
      return walks[id].active && walks[id].serial == serial && walks[id].stale;
    endfunction

    function bit walk_is_live(int id, int serial);
      return walks[id].active && walks[id].serial == serial;
    endfunction

    function longint oldest_lookup_age();
      longint oldest;
      oldest = 0;
      for (int port = 0; port < 2; port++)
        for (int tag = 0; tag < 64; tag++)
          if (lookups[port][tag].active && cycle - lookups[port][tag].accepted > oldest)
            oldest = cycle - lookups[port][tag].accepted;
      return oldest;
    endfunction

    // RESET
    function void reset_asserted();
      in_reset = 1'b1;
      reset_seen = 1'b1;
      init_ready_reported = 1'b0;
      reset_fall = cycle;
      ack_low_after_reset = 1'b0;
      clear_state();
      tables.next_version();
      tables.unload_all();
    endfunction

    function void reset_released();
      in_reset = 1'b0;
      reset_rise = cycle;
      last_loser = PORT_OPD;
    endfunction

    function bit initializing();
      return in_reset || (reset_seen && cycle < reset_rise + INIT_CYCLES);
    endfunction

    // RESPONSES
    // Names for the messages are built only when a message is printed.
    function string lookup_name(int port, bit [5:0] tag);
      return $sformatf("%s tag %0d", port_name(port), tag);
    endfunction

    function void response(int port, bit [5:0] tag, int status, bit [39:0] frame, bit [5:0] flags);
      lookup_t      entry;
      translation_t now;
      completion_t  done;
      int           latency;
      entry = lookups[port][tag];
      if (!entry.active) begin
        fail($sformatf("response on %s, which has no request outstanding", lookup_name(port, tag)));
        return;
      end
      lookups[port][tag].active = 1'b0;
      active_lookups--;
      responses++;
      latency = int'(cycle - entry.accepted);
      if (status == 3) begin
        fail($sformatf("response on %s with status 3", lookup_name(port, tag)));
        return;
      end
      if (status == STATUS_FAULT && (frame != '0 || flags != '0))
        fail($sformatf("fault on %s with frame %h flags %h, both must be zero", lookup_name(port, tag), frame, flags));
      if (frame[39:36] == POISON_NIBBLE)
        fail($sformatf("%s returned frame %h from an answer the block had to drop", lookup_name(port, tag), frame));
      if (entry.dropped && (status == STATUS_FAULT ? entry.dropped_kind == FILL_FAULT
                            : status == STATUS_FILLED && entry.dropped_kind != FILL_FAULT && frame == entry.dropped_frame))
        fail($sformatf("%s asi %0d va %h answered with status %0d frame %h by a kind %0d fill that the block had to drop",
                       lookup_name(port, tag), entry.asi, {entry.vpage, 12'h000}, status, frame, entry.dropped_kind),
             "answer from a dropped fill");
      if (trace)
        note($sformatf("response %s status %0d frame %h", lookup_name(port, tag), status, frame));
      if (!tables.allowed(entry.asi, entry.vpage, entry.version, tables.version, status, frame, flags)) begin
        now = tables.translate(entry.asi, entry.vpage, tables.version);
        fail($sformatf("%s asi %0d va %h accepted at %0d: status %0d frame %h flags %h, tables give fault %0d frame %h flags %h (versions %0d to %0d)",
                       lookup_name(port, tag), entry.asi, {entry.vpage, 12'h000}, entry.accepted, status, frame, flags,
                       now.fault, now.frame, now.flags, entry.version, tables.version), "translation not allowed");
      end
      case (status)
        STATUS_HIT: hits++;
        STATUS_FILLED: filled++;
        default: faults++;
      endcase
      if (status == STATUS_HIT) begin
        if (latency < HIT_LATENCY)
          fail($sformatf("hit on %s after %0d cycles", lookup_name(port, tag), latency), "hit faster than six cycles");
        else if (entry.issued == entry.accepted + 1 && !entry.uncertain) begin
          clean_hits++;
          if (latency > clean_hit_latency_max)
            clean_hit_latency_max = latency;
          if (latency != HIT_LATENCY)
            fail($sformatf("hit on %s accepted at %0d after %0d cycles, neither it nor a request ahead lost a bank conflict",
                           lookup_name(port, tag), entry.accepted, latency), "clean hit latency");
        end else
          late_hits++;
      end else if (latency < HIT_LATENCY)
        fail($sformatf("miss on %s answered after %0d cycles", lookup_name(port, tag), latency));
      if (keep_completions) begin
        done.port = port;
        done.tag = tag;
        done.asi = entry.asi;
        done.vpage = entry.vpage;
        done.status = status;
        done.frame = frame;
        done.accepted = entry.accepted;
        done.answered = cycle;
        completions.push_back(done);
      end
    endfunction

    // BANK ARBITRATION
    // Each port offers its oldest accepted request to the banks one cycle
    // after acceptance. On a conflict the port that lost the last one wins.
    // Fills and sweeps may also take a bank from a request that already lost,
    // so requests near such a loss are left out of the latency check.
    function void arbitrate();
      int  head[2];
      bit  offer[2];
      bit  bank[2];
      int  winner;
      for (int port = 0; port < 2; port++) begin
        offer[port] = bank_queue[port].size() > 0;
        head[port] = offer[port] ? bank_queue[port][0] : 0;
        bank[port] = offer[port] ? lookups[port][head[port]].vpage[0] : 1'b0;
      end
      if (offer[0] && offer[1] && bank[0] == bank[1]) begin
        winner = last_loser;
        last_loser = 1 - winner;
        if (lookups[0][head[0]].lost || lookups[1][head[1]].lost)
          lookups[winner][head[winner]].uncertain = 1'b1;
        lookups[1 - winner][head[1 - winner]].lost = 1'b1;
        last_loss[1 - winner] = cycle;
        offer[1 - winner] = 1'b0;
      end
      for (int port = 0; port < 2; port++)
        if (offer[port]) begin
          lookups[port][head[port]].issued = cycle;
          void'(bank_queue[port].pop_front());
        end
    endfunction

    function void lookup_accepted(int port, bit [5:0] tag, bit [3:0] asi, bit [51:0] vpage);
      if (lookups[port][tag].active) begin
        fail($sformatf("%s accepted tag %0d while it was outstanding (bench)", port_name(port), tag));
        return;
      end
      lookups[port][tag].active = 1'b1;
      active_lookups++;
      lookups[port][tag].asi = asi;
      lookups[port][tag].vpage = vpage;
      // A lookup taken while the ports should be held is still one from
      // before the release, which may see the translations being purged.
      lookups[port][tag].version = quiesce_phase == QUIESCE_ACKED ? ack_version : tables.version;
      lookups[port][tag].accepted = cycle;
      lookups[port][tag].issued = -1;
      lookups[port][tag].lost = 1'b0;
      lookups[port][tag].dropped = 1'b0;
      lookups[port][tag].uncertain = cycle - last_loss[1 - port] <= 3;
      bank_queue[port].push_back(int'(tag));
      if (outstanding_lookups() > most_outstanding)
        most_outstanding = outstanding_lookups();
      if (outstanding_lookups() > CREDITS)
        fail($sformatf("%0d lookups accepted and not answered, more than %0d", outstanding_lookups(), CREDITS),
             "credit limit exceeded");
    endfunction

    // WALK REQUESTS
    function int oldest_version(bit [3:0] asi, bit [51:0] vpage, output bit found);
      int oldest;
      found = 1'b0;
      oldest = tables.version;
      for (int port = 0; port < 2; port++)
        for (int tag = 0; tag < 64; tag++)
          if (lookups[port][tag].active && lookups[port][tag].asi == asi && lookups[port][tag].vpage == vpage) begin
            found = 1'b1;
            if (lookups[port][tag].version < oldest)
              oldest = lookups[port][tag].version;
          end
      return oldest;
    endfunction

    function string walk_name(bit [4:0] id, int kind, bit [3:0] asi, bit [51:0] vpage);
      return $sformatf("walk id %0d kind %0d asi %0d va %h", id, kind, asi, {vpage, 12'h000});
    endfunction

    function int walk_sent(int kind, bit [4:0] id, bit [3:0] asi, bit [51:0] vpage, bit [47:0] data);
      bit    origin_stale_now;
      bit    found;
      int    oldest;
      if (kind == WALK_REPORT) begin
        if (pending_reports == 0)
          fail($sformatf("counter report with no counter read outstanding"));
        else begin
          pending_reports--;
          void'(report_reads.pop_front());
        end
        if (id != 0)
          fail($sformatf("counter report with id %0d", id));
        last_report = data;
        report_count++;
        return 0;
      end
      if (kind == 3) begin
        fail($sformatf("walk request of kind 3"));
        return 0;
      end
      walks_sent++;
      if (quiesce_phase == QUIESCE_ACKED && cycle > ack_cycle + ACK_REACH) begin
        if (walk_held_at_ack)
          walk_held_at_ack = 1'b0;
        else
          fail($sformatf("%s sent between the acknowledge at %0d and the release", walk_name(id, kind, asi, vpage), ack_cycle),
               "walk sent between the acknowledge and the release");
      end
      // A walk of the reloaded space that was already presented at the load
      // may still go out, and is stale.
      if (origin_window && asi == origin_window_asi && origin_presented != 0) begin
        origin_stale_now = origin_presented == 1;
        origin_presented = 0;
      end else if (origin_sweep && asi == origin_window_asi)
        fail($sformatf("%s sent during the sweep of the origin load at %0d", walk_name(id, kind, asi, vpage), origin_window_from));
      if (walks[id].active)
        fail($sformatf("%s sent while walk id %0d (va %h) is still unanswered", walk_name(id, kind, asi, vpage), id, {walks[id].vpage, 12'h000}));
      for (int other = 0; other < 32; other++)
        if (walks[other].active && other != id && walks[other].asi == asi && walks[other].vpage == vpage)
          fail($sformatf("%s is a second walk for a page that walk id %0d already has outstanding", walk_name(id, kind, asi, vpage), other));
      oldest = oldest_version(asi, vpage, found);
      if (!found)
        fail($sformatf("%s has no lookup outstanding for its page", walk_name(id, kind, asi, vpage)));
      if (resends[id].active) begin
        if (resends[id].asi == asi && resends[id].vpage == vpage) begin
          stale_resends++;
          if (kind != WALK_SEGMENT)
            fail($sformatf("%s re-sends a stale walk, which must be a segment miss", walk_name(id, kind, asi, vpage)));
        end
        resends[id].active = 1'b0;
      end
      if (kind == WALK_SEGMENT && data != '0)
        fail($sformatf("%s carries data %h, a segment miss carries zero", walk_name(id, kind, asi, vpage), data));
      if (kind == WALK_PAGE && data[47:46] != 2'b00)
        fail($sformatf("%s sets unused data bits", walk_name(id, kind, asi, vpage)));
      if (kind == WALK_PAGE && found
          && !tables.segment_seen(asi, vpage[51:8], oldest, tables.version, data[39:0], data[45:40]))
        fail($sformatf("%s carries page-table origin %h and segment flags %h that the tables never gave it",
                       walk_name(id, kind, asi, vpage), data[39:0], data[45:40]));
      if (trace)
        note($sformatf("%s data %h%s", walk_name(id, kind, asi, vpage), data, quiesce_phase == QUIESCE_ACKED ? " stale" : ""));
      walk_serial++;
      if (!walks[id].active)
        active_walks++;
      walks[id].active = 1'b1;
      walks[id].serial = walk_serial;
      walks[id].kind = kind;
      walks[id].asi = asi;
      walks[id].vpage = vpage;
      walks[id].data = data;
      walks[id].sent = cycle;
      walks[id].stale = quiesce_phase == QUIESCE_ACKED || origin_stale_now;
      if (walks[id].stale)
        mark_stale(id);
      return walk_serial;
    endfunction

    function void mark_stale(int id);
      walks[id].stale = 1'b1;
      resends[id].active = 1'b1;
      resends[id].asi = walks[id].asi;
      resends[id].vpage = walks[id].vpage;
      stale_walks++;
    endfunction

    // WALK ENGINE ANSWER
    // The engine walks the tables when it takes the request, so an answer
    // held across a table change carries the old translation.
    function fill_packet_t answer(int id, int swap_percent);
      fill_packet_t   packet;
      walk_t          walk;
      page_state_t    page;
      segment_state_t segment;
      asi_state_t     space;
      walk = walks[id];
      packet = '{default: 0};
      packet.id = 5'(id);
      packet.serial = walk.serial;
      packet.kind = FILL_FAULT;
      if (walk.kind == WALK_PAGE) begin
        page = tables.page_now(walk.data[39:0], walk.vpage[7:0]);
        if (page.valid) begin
          packet.kind = FILL_PAGE;
          packet.frame = page.frame;
          packet.page_flags = page.flags;
          packet.seg_flags = walk.data[45:40];
          packet.origin = walk.data[39:0];
          if (random.chance(swap_percent))
            packet.kind = FILL_SEGMENT;
        end
      end else begin
        space = tables.asi_at(walk.asi, tables.version);
        if (space.loaded) begin
          segment = tables.segment_now(space.origin, walk.vpage[51:8]);
          if (segment.valid) begin
            page = tables.page_now(segment.table_origin, walk.vpage[7:0]);
            if (page.valid) begin
              packet.kind = FILL_SEGMENT;
              packet.frame = page.frame;
              packet.page_flags = page.flags;
              packet.origin = segment.table_origin;
              packet.seg_flags = segment.flags;
              if (random.chance(swap_percent))
                packet.kind = FILL_PAGE;
            end
          end
        end
      end
      return packet;
    endfunction

    // FILL CHANNEL
    // A walk is outstanding from the first cycle in which it is presented until
    // a fill with its id is accepted, judged in the cycle of the acceptance. A
    // fill taken in the cycle in which the acknowledge is first sampled answers
    // a stale walk, like one taken after it.
    function bit acknowledge_sampled();
      return quiesce_phase == QUIESCE_REQUESTED && now_sample.fab_quiesce_req && now_sample.fab_quiesce_ack;
    endfunction

    function bit walk_presented(bit [4:0] id);
      return now_sample.walk_req_valid && now_sample.walk_req_kind != WALK_REPORT && now_sample.walk_req_id == id;
    endfunction

    function void fill_accepted(fill_packet_t packet);
      bit live;
      live = packet.kind <= FILL_FAULT && packet.serial != 0 && walks[packet.id].active
             && walks[packet.id].serial == packet.serial;
      if (live && !walks[packet.id].stale && acknowledge_sampled())
        mark_stale(packet.id);
      if (trace)
        note($sformatf("fill kind %0d id %0d frame %h origin %h serial %0d%s", packet.kind, packet.id, packet.frame,
                       packet.origin, packet.serial, walk_is_stale(packet.id, packet.serial) ? " stale" : ""));
      last_fill_accepted = cycle;
      last_fill_kind = packet.kind;
      fill_ready_must_drop = 1'b0;
      case (packet.kind)
        FILL_PAGE, FILL_SEGMENT, FILL_FAULT: begin
          if (live) begin
            fill_ready_must_drop = !walks[packet.id].stale && packet.kind != FILL_FAULT
                                   && quiesce_phase != QUIESCE_ACKED;
            if (walks[packet.id].stale)
              drop_answer(walks[packet.id].asi, walks[packet.id].vpage, packet);
            else
              live_answer(walks[packet.id].asi, walks[packet.id].vpage);
            walks[packet.id].active = 1'b0;
            active_walks--;
          end else if (walks[packet.id].active)
            live_answer(walks[packet.id].asi, walks[packet.id].vpage);
          else if (walk_presented(packet.id))
            live_answer(now_sample.walk_req_asi, now_sample.walk_req_vpage);
          else begin
            loose[packet.id] = 1'b1;
            loose_fills[packet.id] = packet;
          end
        end
        FILL_ORIGIN: origin_loaded(packet.id[3:0], packet.origin);
        FILL_READ: begin
          if (pending_reports >= UNTAKEN_READS)
            fail($sformatf("counter read accepted with %0d reads out whose reports the engine has not taken, at most %0d allowed (bench)",
                           pending_reports + 1, UNTAKEN_READS));
          pending_reports++;
          report_reads.push_back(cycle);
          counter_reads++;
        end
        default: ;
      endcase
    endfunction

    // DROPPED ANSWERS
    // A fill that the block must drop is remembered on the lookups of its page
    // until a live answer for the page is taken, and such a lookup must not
    // return what it carried. The page of a fill whose id was not outstanding
    // is known only when a walk with that id is presented.
    function void drop_answer(bit [3:0] asi, bit [51:0] vpage, fill_packet_t packet);
      longint since;
      since = live_answers.exists({asi, vpage}) ? live_answers[{asi, vpage}] + JOIN_REACH : -1;
      for (int port = 0; port < 2; port++)
        for (int tag = 0; tag < 64; tag++)
          if (lookups[port][tag].active && lookups[port][tag].asi == asi && lookups[port][tag].vpage == vpage
              && lookups[port][tag].accepted > since) begin
            lookups[port][tag].dropped = 1'b1;
            lookups[port][tag].dropped_kind = packet.kind;
            lookups[port][tag].dropped_frame = packet.frame;
          end
    endfunction

    function void live_answer(bit [3:0] asi, bit [51:0] vpage);
      live_answers[{asi, vpage}] = cycle;
      for (int port = 0; port < 2; port++)
        for (int tag = 0; tag < 64; tag++)
          if (lookups[port][tag].active && lookups[port][tag].asi == asi && lookups[port][tag].vpage == vpage)
            lookups[port][tag].dropped = 1'b0;
    endfunction

    function void loose_fill_edge(edge_sample_t s);
      if (s.walk_req_valid && s.walk_req_kind != WALK_REPORT && loose[s.walk_req_id]) begin
        drop_answer(s.walk_req_asi, s.walk_req_vpage, loose_fills[s.walk_req_id]);
        loose[s.walk_req_id] = 1'b0;
      end
    endfunction

    function void origin_loaded(bit [3:0] asi, bit [39:0] origin);
      bit        was_loaded;
      bit [39:0] was_origin;
      was_loaded = tables.loaded(asi);
      was_origin = tables.origin_of(asi);
      last_origin_load = cycle;
      if (was_loaded && was_origin == origin)
        return;
      tables.next_version();
      tables.set_asi(asi, 1'b1, origin);
      for (int id = 0; id < 32; id++)
        if (walks[id].active && walks[id].asi == asi && !walks[id].stale)
          mark_stale(id);
      if (was_loaded) begin
        origin_window = 1'b1;
        origin_sweep = 1'b0;
        origin_presented = now_sample.walk_req_valid && !now_sample.walk_req_ready
                           && now_sample.walk_req_kind != WALK_REPORT && now_sample.walk_req_asi == asi ? 1 : 0;
        origin_window_asi = asi;
        origin_window_from = cycle;
      end
    endfunction

    // QUIESCE HANDSHAKE
    // Readiness is judged against the phase of the previous edge, because a
    // ready output sampled now was set before this edge.
    function void quiesce_edge(edge_sample_t s, bit bcast_transfer);
      if (quiesce_phase == QUIESCE_ACKED && cycle > ack_cycle + ACK_REACH
          && (s.req_ready[0] || s.req_ready[1])) begin
        if (ready_after_ack == 0)
          ready_after_ack_first = cycle;
        ready_after_ack++;
      end
      if (quiesce_phase == QUIESCE_ACKED && cycle > ack_cycle + ACK_REACH && s.walk_fill_ready)
        fail($sformatf("walk_fill_ready high %0d cycles after the acknowledge at %0d", cycle - ack_cycle, ack_cycle),
             "walk_fill_ready high after the acknowledge");
      // The acknowledge of a handshake that a reset cut short can stay high for as long as
      // the other cores purge, so the channel must wait until it has been seen low.
      if (s.fab_bcast_ready && quiesce_phase == QUIESCE_IDLE && !ack_low_after_reset)
        fail("fab_bcast_ready high after a reset before fab_quiesce_ack was sampled low",
             "broadcast channel ready under the acknowledge held across a reset");
      if (s.fab_bcast_ready && quiesce_phase != QUIESCE_IDLE
          && !(quiesce_phase == QUIESCE_ACCEPTED && broadcast_kind == BCAST_IGNORED))
        fail("fab_bcast_ready high before the acknowledge of the last broadcast fell");
      if (bcast_transfer && quiesce_phase != QUIESCE_IDLE)
        fail("broadcast accepted before the acknowledge of the last one fell");

      case (quiesce_phase)
        QUIESCE_IDLE: begin
          if (s.fab_quiesce_req)
            fail("quiesce request raised without an accepted broadcast");
        end
        QUIESCE_ACCEPTED: begin
          if (s.fab_quiesce_req)
            quiesce_phase = QUIESCE_REQUESTED;
          else if (broadcast_kind == BCAST_IGNORED)
            quiesce_phase = QUIESCE_IDLE;
          else if (cycle == broadcast_cycle + 1)
            fail($sformatf("quiesce request not raised in the cycle after the broadcast accepted at %0d",
                           broadcast_cycle));
        end
        QUIESCE_REQUESTED: begin
          if (!s.fab_quiesce_req)
            fail("quiesce request dropped before the acknowledge");
          else if (s.fab_quiesce_ack) begin
            if (!ack_low_after_reset)
              fail($sformatf("quiesce request of the broadcast accepted at %0d answered by an acknowledge that has not fallen since the reset",
                             broadcast_cycle), "quiesce request answered by the acknowledge held across a reset");
            quiesce_phase = QUIESCE_ACKED;
            ack_cycle = cycle;
            ack_version = tables.version;
            ready_after_ack = 0;
            for (int id = 0; id < 32; id++)
              if (walks[id].active && !walks[id].stale)
                mark_stale(id);
          end
        end
        QUIESCE_ACKED: begin
          if (cycle <= ack_cycle + ACK_REACH)
            walk_held_at_ack = s.walk_req_valid && !s.walk_req_ready;
          if (!s.fab_quiesce_req) begin
            if (ready_after_ack > 0)
              fail($sformatf("a lookup port was ready in %0d cycles between the acknowledge at %0d and the release, first at %0d",
                             ready_after_ack, ack_cycle, ready_after_ack_first), "port ready after the acknowledge");
            quiesce_phase = QUIESCE_RELEASED;
            release_cycle = cycle;
            quiesce_count++;
            release_count[broadcast_kind]++;
            release_total[broadcast_kind] += cycle - ack_cycle;
            if (int'(cycle - ack_cycle) > release_longest[broadcast_kind])
              release_longest[broadcast_kind] = int'(cycle - ack_cycle);
            if (trace)
              note($sformatf("release of a kind %0d broadcast %0d cycles after the acknowledge", broadcast_kind, cycle - ack_cycle));
            if (int'(cycle - ack_cycle) > release_max)
              release_max = int'(cycle - ack_cycle);
            if (cycle - ack_cycle > RELEASE_LIMIT)
              fail($sformatf("release %0d cycles after the acknowledge", cycle - ack_cycle));
          end
        end
        QUIESCE_RELEASED: begin
          if (s.fab_quiesce_req)
            fail("quiesce request raised again while the acknowledge is still high");
          if (!s.fab_quiesce_ack) begin
            quiesce_phase = QUIESCE_IDLE;
            ack_fall_cycle = cycle;
          end
        end
        default: ;
      endcase

      if (!s.fab_quiesce_ack)
        ack_low_after_reset = 1'b1;

      if (bcast_transfer) begin
        quiesce_phase = QUIESCE_ACCEPTED;
        broadcast_cycle = cycle;
        broadcast_kind = s.fab_bcast_kind;
      end
    endfunction

    function bit quiesce_active();
      return quiesce_phase == QUIESCE_ACKED;
    endfunction

    // READY RULES
    // A lookup port must be ready in every cycle that none of the listed
    // causes covers. The bench judges each cycle from its own view: requests
    // taken and answered, the input buffers as the arbitration model fills and
    // empties them, fills and origin loads taken, and the quiesce phases. A
    // one-cycle drop on one port is held open until a miss response shows
    // whether it freed a response cycle.
    int          ready_outstanding;
    bit          credit_held;
    bit          buffer_full [2];
    bit          head_waiting [2];
    bit          fill_active;
    bit          fill_replaces;
    longint      fill_until;
    bit          sweep_due;
    bit          sweep_running;
    longint      sweep_deadline;
    longint      drops [2][$];
    int          stretch_length;
    longint      stretch_first;
    bit          stretch_engine;
    bit          stretch_clean;
    bit          stretch_idle_inside;
    bit          stretch_waiting_last;
    bit          stretch_held_last [2];
    int          held_by_quiesce;
    int          held_by_credits;
    int          held_by_buffer;
    int          held_by_fill;
    int          held_by_sweep;
    int          held_by_drop;
    int          drop_reach_longest;
    int          fill_stretches;
    int          sweeps_seen;

    function void ready_restart();
      ready_outstanding = 0;
      credit_held = 1'b0;
      fill_active = 1'b0;
      fill_until = -1;
      sweep_due = 1'b0;
      sweep_running = 1'b0;
      stretch_length = 0;
      for (int port = 0; port < 2; port++) begin
        buffer_full[port] = 1'b0;
        head_waiting[port] = 1'b0;
        drops[port].delete();
      end
    endfunction

    function void ready_edge(edge_sample_t s);
      bit low [2];
      bit held [2];
      bit both_low;
      bit shared;
      bit quiesced;
      bit fill_open;
      bit sweep_open;
      bit engine;
      bit waiting;
      bit answer_now [2];
      int taken;

      // INITIALIZATION
      if (initializing() || cycle < reset_rise + INIT_CYCLES + INIT_REOPEN) begin
        ready_restart();
        return;
      end

      // REQUESTS TAKEN AND ANSWERED
      taken = 0;
      for (int port = 0; port < 2; port++) begin
        low[port] = !s.req_ready[port];
        if (s.req_valid[port] && s.req_ready[port])
          taken++;
        if (s.rsp_valid[port] && ready_outstanding > 0)
          ready_outstanding--;
      end
      ready_outstanding += taken;

      // FILL AND SWEEP WINDOWS
      if (s.walk_fill_valid && s.walk_fill_ready && last_fill_accepted == cycle && fill_ready_must_drop) begin
        fill_active = 1'b1;
        fill_replaces = last_fill_kind == FILL_SEGMENT;
      end else if (fill_active && s.walk_fill_ready) begin
        fill_active = 1'b0;
        fill_until = cycle;
      end
      fill_open = fill_active || cycle <= fill_until;
      if (origin_window && origin_window_from == cycle) begin
        sweep_due = 1'b1;
        sweep_running = 1'b0;
        sweep_deadline = cycle + SWEEP_START;
      end

      // CAUSES SHARED BY BOTH PORTS
      // A purge that comes before the sweep of an origin load delays that
      // sweep, so the start window restarts after the release.
      quiesced = (quiesce_phase == QUIESCE_ACKED && cycle > ack_cycle)
                 || (release_cycle > ack_cycle && cycle <= release_cycle + RELEASE_REOPEN);
      if (quiesced && sweep_due && !sweep_running)
        sweep_deadline = cycle + SWEEP_START;
      shared = quiesced || credit_held;
      sweep_open = sweep_due && (sweep_running || cycle <= sweep_deadline);

      // MISS RESPONSES THAT FREED A DROP
      for (int port = 0; port < 2; port++) begin
        answer_now[port] = s.rsp_valid[port] && s.rsp_status[port] != STATUS_HIT;
        while (drops[port].size() > 0 && drops[port][0] < cycle - DROP_REACH) begin
          fail($sformatf("%s ready low at %0d with no cause (reset, credits, quiesce, sweep, fill bubble, full buffer) and no miss response within %0d cycles",
                         port_name(port), drops[port][0], DROP_REACH), "lookup port not ready without a cause");
          void'(drops[port].pop_front());
        end
        if (answer_now[port] && drops[port].size() > 0) begin
          held_by_drop++;
          if (cycle - drops[port][0] > drop_reach_longest)
            drop_reach_longest = int'(cycle - drops[port][0]);
          void'(drops[port].pop_front());
          answer_now[port] = 1'b0;
        end
      end

      // CAUSES OF EACH PORT
      both_low = low[0] && low[1];
      engine = 1'b0;
      for (int port = 0; port < 2; port++) begin
        held[port] = low[port] && !shared && !buffer_full[port];
        if (low[port] && quiesced)
          held_by_quiesce++;
        else if (low[port] && credit_held)
          held_by_credits++;
        else if (low[port] && buffer_full[port])
          held_by_buffer++;
        if (held[port] && both_low && (fill_open || sweep_open)) begin
          engine = 1'b1;
          if (sweep_open)
            held_by_sweep++;
          else
            held_by_fill++;
        end else if (held[port] && answer_now[port])
          // The response waited 16 cycles and then found a free cycle of its
          // own, in the cycle of its drop.
          held_by_drop++;
        else if (held[port])
          drops[port].push_back(cycle);
      end
      if (sweep_open && engine && !sweep_running) begin
        sweep_running = 1'b1;
        sweeps_seen++;
      end
      if (sweep_running && !both_low)
        sweep_due = 1'b0;

      // FILL BUBBLES
      // Both ports are held in the bubble, in the cycle before it, and in the
      // cycles in which it waits for a head, so a stretch ends after a cycle
      // with no head waiting and every cycle between its first and its last
      // has a head waiting, unless the fill may replace an upper entry.
      waiting = head_waiting[0] || head_waiting[1];
      if (both_low) begin
        if (stretch_length == 0) begin
          stretch_first = cycle;
          stretch_engine = 1'b0;
          stretch_clean = 1'b1;
          stretch_idle_inside = 1'b0;
        end else if (stretch_length > 1 && !stretch_waiting_last)
          stretch_idle_inside = 1'b1;
        stretch_length++;
        stretch_engine |= engine;
        if (shared || sweep_open || !fill_open)
          stretch_clean = 1'b0;
        stretch_waiting_last = waiting;
        stretch_held_last = held;
      end else if (stretch_length > 0) begin
        if (stretch_engine && stretch_clean) begin
          fill_stretches++;
          if (stretch_length == 1) begin
            for (int port = 0; port < 2; port++)
              if (stretch_held_last[port])
                drops[port].push_back(cycle - 1);
          end else if (stretch_waiting_last)
            fail($sformatf("ready ins %0d opd %0d after a fill held both ports from %0d, while a request waited in the last held cycle",
                           s.req_ready[0], s.req_ready[1], stretch_first), "ready back while a fill bubble waits");
          else if (stretch_idle_inside && !fill_replaces)
            fail($sformatf("a fill held both ports from %0d to %0d, with cycles between in which no request waited",
                           stretch_first, cycle - 1), "fill hold longer than its bubble");
        end
        stretch_length = 0;
      end

      // STATE SEEN BY THE NEXT READY
      credit_held = ready_outstanding - taken > CREDIT_HOLD;
      for (int port = 0; port < 2; port++) begin
        buffer_full[port] = bank_queue[port].size() >= 2;
        head_waiting[port] = bank_queue[port].size() > 0;
      end
    endfunction

    function void ready_summary();
      $display("NOTE port cycles not ready after initialization: %0d quiesce, %0d credits, %0d full buffer, %0d fill, %0d sweep (%0d sweeps), %0d before a miss response (at most %0d cycles before it); %0d fill holds judged",
               held_by_quiesce, held_by_credits, held_by_buffer, held_by_fill, held_by_sweep, sweeps_seen,
               held_by_drop, drop_reach_longest, fill_stretches);
    endfunction

    // EDGE
    function void edge_checks(edge_sample_t s);
      if (!checking) begin
        previous = s;
        return;
      end
      if (s.unknown && !in_reset)
        fail("a control output is unknown");
      if (initializing() && !init_ready_reported) begin
        if (s.req_ready[0] || s.req_ready[1] || s.walk_fill_ready || s.fab_bcast_ready) begin
          fail($sformatf("ready (ins %0d opd %0d fill %0d broadcast %0d) during reset or initialization, %0d cycles after the reset %s",
                         s.req_ready[0], s.req_ready[1], s.walk_fill_ready, s.fab_bcast_ready,
                         in_reset ? cycle - reset_fall : cycle - reset_rise, in_reset ? "fell" : "rose"));
          init_ready_reported = 1'b1;
        end
      end
      if (in_reset && cycle >= reset_fall + 3) begin
        if (s.walk_req_valid || s.rsp_valid[0] || s.rsp_valid[1] || s.fab_quiesce_req)
          fail("valid or quiesce request high while the reset is asserted");
      end
      if (!in_reset && s.rst_n && previous.rst_n && !walk_transfer_previous && previous.walk_req_valid) begin
        if (!s.walk_req_valid)
          fail("walk_req_valid dropped before the transfer");
        else if (s.walk_req_kind != previous.walk_req_kind || s.walk_req_id != previous.walk_req_id
                 || s.walk_req_asi != previous.walk_req_asi || s.walk_req_vpage != previous.walk_req_vpage
                 || s.walk_req_data != previous.walk_req_data)
          fail("walk request changed before the transfer");
      end
      if (fill_ready_must_drop && cycle == last_fill_accepted + 1 && s.walk_fill_ready)
        fail($sformatf("walk_fill_ready high in the cycle after the fill accepted at %0d", last_fill_accepted));
      // The sweep of an origin load is taken to run from the first cycle,
      // within 40 of the load, in which both ports and the fill channel are
      // held, until one of them is ready again.
      // A walk that goes up in the cycle after the load was chosen before the
      // block saw the load, so it may still go out during the sweep.
      if (origin_window && cycle == origin_window_from + 1 && origin_presented == 0 && s.walk_req_valid
          && !s.walk_req_ready && s.walk_req_kind != WALK_REPORT && s.walk_req_asi == origin_window_asi)
        origin_presented = 2;
      if (origin_window && cycle >= origin_window_from + 2) begin
        if (!origin_sweep && cycle > origin_window_from + 40)
          origin_window = 1'b0;
        else if (!s.req_ready[0] && !s.req_ready[1] && !s.walk_fill_ready)
          origin_sweep = 1'b1;
        else if (origin_sweep) begin
          origin_sweep = 1'b0;
          origin_window = 1'b0;
        end
      end

      // COUNTER REPORTS
      // A waiting report is loaded into the walk request register a few
      // cycles after that register empties, ahead of any walk. A read still
      // owed its report after longer is counted as lost and dropped, so a
      // report that comes later fails as one with no read.
      if (pending_reports == 0 || s.walk_req_valid || in_reset || !s.rst_n)
        report_idle = 0;
      else if (++report_idle > REPORT_IDLE) begin
        fail($sformatf("no counter report for the read accepted at cycle %0d, %0d reads owed and the walk request channel empty for %0d cycles",
                       report_reads[0], pending_reports, REPORT_IDLE));
        pending_reports--;
        void'(report_reads.pop_front());
        report_idle = 0;
      end

      if (!in_reset)
        loose_fill_edge(s);
      walk_transfer_previous = s.walk_req_valid && s.walk_req_ready;
      previous = s;
    endfunction
  endclass

endpackage

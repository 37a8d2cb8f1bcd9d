// Unit bench of the sweep sequencer and the page sweep: purge release at every acknowledge offset.
`timescale 1ns/1ps

module tlb_sweep_tb;
  import tlb_pkg::*;

  localparam int WAYS = 8;
  localparam int RELEASE_BOUND = 1100;
  localparam logic [1:0] BCAST_SEGMENT = 2'd1;

  // The release is measured between purge_request and purge_done and taken to the pins with the
  // fabric end's registers: the acknowledge register and the PURGING state before purge_request,
  // and the fab_quiesce_req register after purge_done.
  localparam int ACK_TO_REQUEST = 2;
  localparam int DONE_TO_RELEASE = 1;

  // A sweep read reaches the sequencer's result inputs through the command transport, the port's
  // three stages and the band register.
  localparam int RESULT_LATENCY = ENGINE_DEPTH + 3 + NEAR_DEPTH;

  localparam int FIRST_OFFSET = -3;
  localparam int PAST_END = 8;
  localparam int IDLE_OFFSETS = 8;
  localparam int LOAD_GAP = 24;
  localparam int WALK_CYCLES = 12;
  localparam int WRITE_CYCLES = 5;
  localparam int PURGE_LIMIT = 4000;
  localparam int TAIL_CYCLES = 48;

  typedef enum int {LOCAL_NONE, LOCAL_ORIGIN, LOCAL_REPLACE} local_t;

  // CLOCK AND CYCLE
  logic clk = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SEQUENCER AND PAGE SWEEP
  logic             reset;
  logic             purge_request;
  logic [1:0]       purge_kind;
  logic [51:0]      purge_vpage;
  logic             purge_done;
  logic [15:0]      covered;
  logic             origin_request;
  logic [3:0]       origin_asi;
  logic             replace_request;
  logic [7:0]       replace_set;
  logic [1:0]       replace_way;
  logic             local_done;
  logic             purge_pending;
  logic             fill_quiet;
  logic             init_active;
  logic             hold;
  logic             sweep_busy;
  logic             pipe_busy;
  logic             walk_stop;
  logic             purge_start;
  logic             demote;
  logic [1:0]       upper_valid;
  logic             upper_write;
  logic [1:0][7:0]  upper_set;
  logic [3:0]       upper_way_write;
  logic [35:0]      sweep_tag;
  logic [15:0]      space_mask;
  logic [15:0]      segment_mask;
  logic [1:0]       result_valid;
  logic [1:0]       result_bad;
  logic             mark_valid;
  logic [7:0]       mark_set;
  logic [3:0]       mark_bits;
  logic             mark_clear;
  logic [7:0]       walker_set;
  logic [3:0]       walker_bits;
  logic             page_start;
  logic             page_init;
  logic             page_stop;
  logic [7:0]       page_first_row;
  logic [7:0]       page_last_row;
  logic [1:0]       page_banks;
  logic             page_active;

  logic [1:0][2:0]             cmd_op;
  logic [7:0]                  cmd_set;
  logic [1:0][WAYS-1:0]        cmd_way_write;
  logic [1:0][WAYS-1:0][63:0]  stored_word;
  logic [7:0]                  lookup_half;
  logic [WAYS-1:0][3:0]        lookup_group_index;
  logic [WAYS-1:0][31:0]       lookup_group;

  tlb_sweep u_sweep (
    .clk             (clk),
    .reset           (reset),
    .purge_request   (purge_request),
    .purge_kind      (purge_kind),
    .purge_vpage     (purge_vpage),
    .purge_done      (purge_done),
    .covered         (covered),
    .origin_request  (origin_request),
    .origin_asi      (origin_asi),
    .replace_request (replace_request),
    .replace_set     (replace_set),
    .replace_way     (replace_way),
    .local_done      (local_done),
    .purge_pending   (purge_pending),
    .fill_quiet      (fill_quiet),
    .init_active     (init_active),
    .hold            (hold),
    .sweep_busy      (sweep_busy),
    .pipe_busy       (pipe_busy),
    .walk_stop       (walk_stop),
    .purge_start     (purge_start),
    .demote          (demote),
    .upper_valid     (upper_valid),
    .upper_write     (upper_write),
    .upper_set       (upper_set),
    .upper_way_write (upper_way_write),
    .sweep_tag       (sweep_tag),
    .space_mask      (space_mask),
    .segment_mask    (segment_mask),
    .result_valid    (result_valid),
    .result_bad      (result_bad),
    .mark_valid      (mark_valid),
    .mark_set        (mark_set),
    .mark_bits       (mark_bits),
    .mark_clear      (mark_clear),
    .walker_set      (walker_set),
    .walker_bits     (walker_bits),
    .page_start      (page_start),
    .page_init       (page_init),
    .page_stop       (page_stop),
    .page_first_row  (page_first_row),
    .page_last_row   (page_last_row),
    .page_banks      (page_banks),
    .page_active     (page_active)
  );

  tlb_page_sweep #(.WAYS(WAYS)) u_page_sweep (
    .clk                (clk),
    .reset              (reset),
    .start              (page_start),
    .init               (page_init),
    .stop               (page_stop),
    .first_row          (page_first_row),
    .last_row           (page_last_row),
    .bank_enable        (page_banks),
    .active             (page_active),
    .cmd_op             (cmd_op),
    .cmd_set            (cmd_set),
    .cmd_way_write      (cmd_way_write),
    .stored_word        (stored_word),
    .lookup_half        (lookup_half),
    .lookup_group_index (lookup_group_index),
    .lookup_group       (lookup_group)
  );

  // CASE SETTINGS
  // Cycle numbers of the current case; -1 leaves the event out.
  int load_at = -1;
  int walk_at = -1;
  int ack_at = -1;

  // FILL ENGINE MODEL
  // The west end's states that matter to the sequencer: an origin load with its result three
  // cycles after acceptance, and a segment fill whose replacement waits for local_done.
  typedef enum int {FILL_IDLE, FILL_LOAD, FILL_LOAD_WAIT, FILL_WALK, FILL_REPLACE, FILL_WRITE, FILL_ANSWER} fill_state_t;

  fill_state_t fill_state;
  int          fill_count;
  logic        origin_request_west;
  logic        replace_request_west;
  logic        fill_quiet_west;
  logic        port_busy_west;
  logic        purge_pending_west;
  logic        local_done_west;

  localparam logic [3:0] RELOADED_ASI = 4'd1;
  localparam logic [7:0] VICTIM_SET = 8'd77;
  localparam logic [1:0] VICTIM_WAY = 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state <= FILL_IDLE;
      fill_count <= 0;
      replace_request_west <= 1'b0;
    end else begin
      replace_request_west <= 1'b0;
      fill_count <= fill_count + 1;
      unique case (fill_state)
        FILL_IDLE: begin
          fill_count <= 0;
          if (cycle == load_at) begin
            fill_state <= FILL_LOAD;
          end else if (cycle == walk_at) begin
            fill_state <= FILL_WALK;
          end
        end
        FILL_LOAD: begin
          if (fill_count == 2) begin
            fill_state <= FILL_LOAD_WAIT;
          end
        end
        FILL_LOAD_WAIT: begin
          if (local_done_west) begin
            fill_state <= FILL_IDLE;
          end
        end
        FILL_WALK: begin
          if (purge_pending_west) begin
            fill_state <= FILL_IDLE;
          end else if (fill_count == WALK_CYCLES - 1) begin
            fill_state <= FILL_REPLACE;
            replace_request_west <= 1'b1;
          end
        end
        FILL_REPLACE: begin
          if (purge_pending_west) begin
            fill_state <= FILL_IDLE;
          end else if (local_done_west) begin
            fill_state <= FILL_WRITE;
            fill_count <= 0;
          end
        end
        FILL_WRITE: begin
          if (fill_count == WRITE_CYCLES - 1) begin
            fill_state <= FILL_ANSWER;
            fill_count <= 0;
          end
        end
        FILL_ANSWER: begin
          if (fill_count == 1) begin
            fill_state <= FILL_IDLE;
          end
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  assign origin_request_west = (fill_state == FILL_LOAD) & (fill_count == 2);
  assign fill_quiet_west = (fill_state == FILL_IDLE) | (fill_state == FILL_LOAD_WAIT) | (fill_state == FILL_ANSWER);
  // The probe and write bubbles keep the ports busy from their arrival at the copies.
  assign port_busy_west = ((fill_state == FILL_WALK) & (fill_count >= 4) & (fill_count < 9))
                          | (fill_state == FILL_WRITE);

  // STRIP CROSSINGS
  // Each one clears in reset, as the block's own register chains do.
  logic [FAR_DEPTH-1:0][17:0] fill_to_sweep;
  logic [FAR_DEPTH-1:0][1:0]  sweep_to_fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_to_sweep <= '0;
      sweep_to_fill <= '0;
    end else begin
      fill_to_sweep <= {fill_to_sweep[FAR_DEPTH-2:0],
                        {fill_quiet_west, origin_request_west, RELOADED_ASI, replace_request_west,
                         VICTIM_SET, VICTIM_WAY, port_busy_west}};
      sweep_to_fill <= {sweep_to_fill[FAR_DEPTH-2:0], {purge_pending, local_done}};
    end
  end

  assign {fill_quiet, origin_request, origin_asi, replace_request, replace_set, replace_way, pipe_busy}
    = fill_to_sweep[FAR_DEPTH-1];
  assign {purge_pending_west, local_done_west} = sweep_to_fill[FAR_DEPTH-1];

  // FABRIC END
  // purge_request holds from the acknowledge until the cycle after purge_done, as the PURGING state does.
  always_ff @(posedge clk) begin
    if (reset) begin
      purge_request <= 1'b0;
    end else if (cycle + 1 == ack_at) begin
      purge_request <= 1'b1;
    end else if (purge_done) begin
      purge_request <= 1'b0;
    end
  end

  // UPPER COPIES
  // Both copies hold the same entries, so one table stands for them.
  logic [3:0]  upper_live [256];
  logic [3:0]  upper_space [256][4];
  logic [35:0] upper_tag [256][4];

  logic [ENGINE_DEPTH-1:0][1:0][13:0] command_chain;
  logic [ENGINE_DEPTH-1:0][67:0]      mask_chain;
  logic [1:0][13:0]                   command;
  logic [35:0]                        command_tag;
  logic [15:0]                        command_space;
  logic [15:0]                        command_segment;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_chain <= '0;
      mask_chain <= '0;
    end else begin
      command_chain <= {command_chain[ENGINE_DEPTH-2:0],
                        {{upper_valid[1], upper_write, upper_set[1], upper_way_write},
                         {upper_valid[0], upper_write, upper_set[0], upper_way_write}}};
      mask_chain <= {mask_chain[ENGINE_DEPTH-2:0], {sweep_tag, space_mask, segment_mask}};
    end
  end

  assign command = command_chain[ENGINE_DEPTH-1];
  assign {command_tag, command_space, command_segment} = mask_chain[ENGINE_DEPTH-1];

  localparam int RESULT_STAGES = RESULT_LATENCY - ENGINE_DEPTH;

  logic [RESULT_STAGES-1:0][1:0]       result_valid_chain;
  logic [RESULT_STAGES-1:0][1:0][7:0]  result_set_chain;
  logic [RESULT_STAGES-1:0][1:0][3:0]  result_mark_chain;
  logic [1:0][7:0]                     result_set;
  logic [1:0][3:0]                     result_mark;
  logic [1:0][3:0]                     read_mark;

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      read_mark[copy] = 4'd0;
      if (command[copy][13] && !command[copy][12]) begin
        for (int way = 0; way < 4; way++) begin
          automatic logic [7:0] set = command[copy][11:4];
          read_mark[copy][way] = upper_live[set][way]
                                 & (command_space[upper_space[set][way]]
                                    | (command_segment[upper_space[set][way]]
                                       & (upper_tag[set][way] == command_tag)));
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      result_valid_chain <= '0;
    end else begin
      result_valid_chain <= {result_valid_chain[RESULT_STAGES-2:0],
                             {command[1][13] & !command[1][12], command[0][13] & !command[0][12]}};
    end
    result_set_chain <= {result_set_chain[RESULT_STAGES-2:0], {command[1][11:4], command[0][11:4]}};
    result_mark_chain <= {result_mark_chain[RESULT_STAGES-2:0], read_mark};
    for (int copy = 0; copy < 2; copy++) begin
      if (command[copy][13] && command[copy][12]) begin
        upper_live[command[copy][11:4]] <= upper_live[command[copy][11:4]] & ~command[copy][3:0];
      end
    end
  end

  assign result_valid = result_valid_chain[RESULT_STAGES-1];
  assign result_set = result_set_chain[RESULT_STAGES-1];
  assign result_mark = result_mark_chain[RESULT_STAGES-1];
  assign result_bad = 2'b00;

  // MARK VECTOR
  logic [3:0] marks [256];

  always_ff @(posedge clk) begin
    if (reset || mark_clear) begin
      for (int set = 0; set < 256; set++) begin
        marks[set] <= 4'd0;
      end
    end else begin
      if (mark_valid) begin
        marks[mark_set] <= marks[mark_set] | mark_bits;
      end
      for (int copy = 0; copy < 2; copy++) begin
        if (result_valid[copy] && result_mark[copy] != 4'd0) begin
          marks[result_set[copy]] <= marks[result_set[copy]] | result_mark[copy];
        end
      end
    end
    walker_bits <= marks[walker_set];
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int member = 0; member < 8; member++) begin
        automatic int pair = lookup_group_index[way] * 8 + member;
        lookup_group[way][member * 4 +: 4] = lookup_half[pair / 16] ? marks[2 * pair + 1] : marks[2 * pair];
      end
    end
  end

  // PAGE ARRAY
  // Each word keeps its valid bit and link: [0] valid, [8:1] upper set, [10:9] upper way.
  logic [10:0] page_word [2][256][WAYS];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [2:0]            op1;
    logic [2:0]            op2;
    logic [7:0]            set1;
    logic [WAYS-1:0]       way_write1;
    logic [WAYS-1:0][10:0] read_data;

    always @(posedge clk) begin
      if (reset) begin
        op1 <= BANK_NONE;
        op2 <= BANK_NONE;
      end else begin
        op1 <= cmd_op[bank];
        op2 <= op1;
      end
      set1 <= cmd_set;
      way_write1 <= cmd_way_write[bank];
      if (op1 == BANK_CLEAR || op1 == BANK_INIT) begin
        for (int way = 0; way < WAYS; way++) begin
          if (way_write1[way]) begin
            page_word[bank][set1][way] <= 11'd0;
          end
        end
      end else if (op1 != BANK_NONE) begin
        for (int way = 0; way < WAYS; way++) begin
          read_data[way] <= page_word[bank][set1][way];
        end
      end
      if (op2 == BANK_SWEEP) begin
        for (int way = 0; way < WAYS; way++) begin
          stored_word[bank][way] <= {53'd0, read_data[way]};
        end
      end
    end
  end

  // CONTENTS
  // Space 1 is reloaded, space 2 is the broadcast's, space 3 is never covered and holds the victim.
  localparam logic [7:0]  TARGET_SET = 8'd40;
  localparam logic [35:0] TARGET_TAG = 36'h9_1234_5678;
  localparam logic [51:0] TARGET_VPAGE = {TARGET_TAG, TARGET_SET, 7'h15, 1'b1};

  function automatic logic [10:0] link(input logic [7:0] set, input logic [1:0] way);
    return {way, set, 1'b1};
  endfunction

  task automatic write_upper(input logic [7:0] set, input int way, input logic [3:0] space, input logic [35:0] tag);
    upper_live[set][way] = 1'b1;
    upper_space[set][way] = space;
    upper_tag[set][way] = tag;
  endtask

  task automatic fill_arrays();
    for (int set = 0; set < 256; set++) begin
      upper_live[set] = 4'd0;
      for (int way = 0; way < 4; way++) begin
        upper_space[set][way] = 4'd0;
        upper_tag[set][way] = 36'd0;
      end
    end
    write_upper(8'd3, 0, RELOADED_ASI, 36'h1);
    write_upper(8'd130, 2, RELOADED_ASI, 36'h2);
    write_upper(8'd255, 3, RELOADED_ASI, 36'h3);
    write_upper(TARGET_SET, 1, 4'd2, TARGET_TAG);
    write_upper(TARGET_SET, 2, 4'd3, 36'h4);
    write_upper(VICTIM_SET, VICTIM_WAY, 4'd3, 36'h5);
    // A page row links only to upper sets whose bit 0 is the row's bit 7.
    page_word[0][130][1] = link(8'd3, 2'd0);
    page_word[1][200][7] = link(8'd3, 2'd0);
    page_word[1][64][3] = link(8'd130, 2'd2);
    page_word[0][255][4] = link(8'd255, 2'd3);
    page_word[1][TARGET_VPAGE[8:1]][5] = link(TARGET_SET, 2'd1);
    page_word[0][100][2] = link(TARGET_SET, 2'd1);
    page_word[1][TARGET_VPAGE[8:1]][6] = link(TARGET_SET, 2'd2);
    page_word[0][5][0] = link(TARGET_SET, 2'd2);
    page_word[0][129][0] = link(VICTIM_SET, VICTIM_WAY);
    page_word[1][250][2] = link(VICTIM_SET, VICTIM_WAY);
  endtask

  initial begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int row = 0; row < 256; row++) begin
        for (int way = 0; way < WAYS; way++) begin
          page_word[bank][row][way] = 11'd0;
        end
      end
    end
  end

  // MONITOR
  int request_cycle;
  int done_cycle;
  int done_count;
  int local_cycle;
  int local_done_cycle;
  int page_start_cycle;
  int active_after;

  always @(posedge clk) begin
    if (reset) begin
      request_cycle = -1;
      done_cycle = -1;
      done_count = 0;
      local_cycle = -1;
      local_done_cycle = -1;
      page_start_cycle = -1;
      active_after = 0;
    end else begin
      if (purge_request && request_cycle < 0) begin
        request_cycle = cycle;
      end
      if (purge_done) begin
        done_count++;
        if (done_cycle < 0) begin
          done_cycle = cycle;
        end
      end
      if ((origin_request || replace_request) && local_cycle < 0) begin
        local_cycle = cycle;
      end
      if (local_done && local_done_cycle < 0) begin
        local_done_cycle = cycle;
      end
      if (page_start && !page_init && page_start_cycle < 0) begin
        page_start_cycle = cycle;
      end
      if (done_cycle >= 0 && page_active) begin
        active_after++;
      end
    end
  end

  // CASES
  int cases = 0;
  int failures = 0;
  int release_failures = 0;
  int largest_release = 0;

  function automatic string local_name(input local_t kind);
    return kind == LOCAL_ORIGIN ? "origin-load sweep" : (kind == LOCAL_REPLACE ? "replacement sweep" : "no local sweep");
  endfunction

  function automatic string purge_name(input logic [1:0] kind);
    return kind == BCAST_PAGE ? "page broadcast" : "segment broadcast";
  endfunction

  task automatic fail(input string message);
    $display("FAIL  %s", message);
    failures++;
  endtask

  task automatic start_case();
    @(posedge clk);
    reset <= 1'b1;
    load_at = -1;
    walk_at = -1;
    ack_at = -1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    while (init_active || page_active) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    @(negedge clk);
    fill_arrays();
  endtask

  // Runs one case and returns the release at the pins, or -1 without a purge.
  task automatic run_case(input local_t kind, input logic [1:0] broadcast, input int offset, input logic purge,
                          output int release_pins, output int local_end, output int page_row);
    int expected_local;
    int limit;
    string name;

    purge_kind = broadcast;
    purge_vpage = TARGET_VPAGE;
    covered = 16'd1 << 2;
    start_case();
    // The load or the fill is taken at the west end; its request reaches the sequencer three
    // registers later.
    expected_local = cycle + LOAD_GAP;
    if (kind == LOCAL_ORIGIN) begin
      load_at = cycle + LOAD_GAP - 3 - FAR_DEPTH;
    end else if (kind == LOCAL_REPLACE) begin
      walk_at = cycle + LOAD_GAP - 1 - WALK_CYCLES - FAR_DEPTH;
    end
    if (purge) begin
      ack_at = expected_local + offset;
    end
    cases++;
    name = $sformatf("%s, %s, offset %0d", local_name(kind), purge_name(broadcast), offset);
    limit = expected_local + PURGE_LIMIT + (offset > 0 ? offset : 0);
    while (cycle < limit && !(purge ? done_cycle >= 0 : (kind == LOCAL_NONE || local_done_cycle >= 0))) begin
      @(posedge clk);
    end
    repeat (TAIL_CYCLES) @(posedge clk);

    release_pins = -1;
    local_end = local_done_cycle - expected_local;
    page_row = page_start_cycle - expected_local;
    if (kind != LOCAL_NONE && local_cycle != expected_local) begin
      fail($sformatf("model %s: local request at cycle %0d, expected %0d", name, local_cycle, expected_local));
    end
    if (purge) begin
      if (done_cycle < 0) begin
        fail($sformatf("release %s: no purge_done within %0d cycles", name, PURGE_LIMIT));
        release_failures++;
        return;
      end
      release_pins = done_cycle - request_cycle + ACK_TO_REQUEST + DONE_TO_RELEASE;
      if (release_pins > RELEASE_BOUND) begin
        fail($sformatf("%s: release %0d cycles at the pins, over %0d", name, release_pins, RELEASE_BOUND));
        release_failures++;
      end
      if (done_count != 1) begin
        fail($sformatf("sweep end %s: purge_done in %0d cycles", name, done_count));
      end
      if (active_after != 0) begin
        fail($sformatf("sweep end %s: page sweep active in %0d cycles after the release", name, active_after));
      end
      check_contents(kind, broadcast, name);
    end
    if (hold || sweep_busy || page_active || fill_state != FILL_IDLE) begin
      fail($sformatf("sweep end %s: not idle %0d cycles after the end (hold %b, busy %b, page sweep %b)",
                     name, TAIL_CYCLES, hold, sweep_busy, page_active));
    end
  endtask

  task automatic check_contents(input local_t kind, input logic [1:0] broadcast, input string name);
    logic local_first;
    local_first = local_done_cycle >= 0 && local_done_cycle < request_cycle;
    if (page_word[1][TARGET_VPAGE[8:1]][5][0]) begin
      fail($sformatf("contents %s: the broadcast's page survived", name));
    end
    if (!page_word[1][TARGET_VPAGE[8:1]][6][0] || !page_word[0][5][0][0] || !upper_live[TARGET_SET][2]) begin
      fail($sformatf("contents %s: an entry of an uncovered space was removed", name));
    end
    if (broadcast == BCAST_SEGMENT && (page_word[0][100][2][0] || upper_live[TARGET_SET][1])) begin
      fail($sformatf("contents %s: the broadcast's segment survived", name));
    end
    if (broadcast == BCAST_PAGE && (kind == LOCAL_NONE || local_first)
        && (!page_word[0][100][2][0] || !upper_live[TARGET_SET][1])) begin
      fail($sformatf("contents %s: a page broadcast removed more than its page", name));
    end
    if (kind == LOCAL_ORIGIN && (page_word[0][130][1][0] || page_word[1][200][7][0] || page_word[1][64][3][0]
                                 || page_word[0][255][4][0] || upper_live[3][0] || upper_live[130][2]
                                 || upper_live[255][3])) begin
      fail($sformatf("contents %s: an entry of the reloaded space survived", name));
    end
    if (kind == LOCAL_REPLACE && local_first
        && (page_word[0][129][0][0] || page_word[1][250][2][0] || upper_live[VICTIM_SET][VICTIM_WAY])) begin
      fail($sformatf("contents %s: the victim's pages survived its sweep", name));
    end
  endtask

  // Every offset of one local sweep kind, from before its request to past the end of its sweep.
  task automatic sweep_offsets(input local_t kind, input logic [1:0] broadcast, input int first, input int last);
    int release_pins;
    int local_end;
    int page_row;
    int largest;
    int largest_offset;
    largest = 0;
    largest_offset = first;
    for (int offset = first; offset <= last; offset++) begin
      run_case(kind, broadcast, offset, 1'b1, release_pins, local_end, page_row);
      if (release_pins > largest) begin
        largest = release_pins;
        largest_offset = offset;
      end
    end
    if (largest > largest_release) begin
      largest_release = largest;
    end
    $display("INFO  %s, %s: %0d offsets from %0d to %0d, largest release %0d cycles at offset %0d",
             local_name(kind), purge_name(broadcast), last - first + 1, first, last, largest, largest_offset);
  endtask

  initial begin
    int release_pins;
    int origin_end;
    int origin_row;
    int replace_end;
    int replace_row;

    reset = 1'b1;
    purge_kind = BCAST_PAGE;
    purge_vpage = '0;
    covered = '0;
    $display("INFO  acknowledge pin to purge_request %0d cycles, purge_done to the release at the pin %0d cycle",
             ACK_TO_REQUEST, DONE_TO_RELEASE);

    // Sweep lengths without a purge
    run_case(LOCAL_ORIGIN, BCAST_PAGE, 0, 1'b0, release_pins, origin_end, origin_row);
    run_case(LOCAL_REPLACE, BCAST_PAGE, 0, 1'b0, release_pins, replace_end, replace_row);
    $display("INFO  origin-load sweep: first page-row cycle at offset %0d, local_done at offset %0d", origin_row, origin_end);
    $display("INFO  replacement sweep: first page-row cycle at offset %0d, local_done at offset %0d", replace_row, replace_end);

    for (int broadcast = 0; broadcast < 2; broadcast++) begin
      sweep_offsets(LOCAL_NONE, 2'(broadcast), 0, IDLE_OFFSETS - 1);
      sweep_offsets(LOCAL_ORIGIN, 2'(broadcast), FIRST_OFFSET, origin_end + PAST_END);
      sweep_offsets(LOCAL_REPLACE, 2'(broadcast), FIRST_OFFSET, replace_end + PAST_END);
    end

    $display("INFO  %0d cases in %0d cycles", cases, cycle);
    $display("INFO  largest release %0d cycles", largest_release);
    if (release_failures != 0) begin
      $display("FAIL  release: %0d offsets over %0d cycles", release_failures, RELEASE_BOUND);
    end
    if (failures != 0) begin
      $error("FAILED: %0d failures", failures);
    end else begin
      $display("PASS  release at most %0d cycles at every offset, largest %0d", RELEASE_BOUND, largest_release);
    end
    $finish;
  end

endmodule

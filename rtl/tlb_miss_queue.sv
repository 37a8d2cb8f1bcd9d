// Miss queue of 32 entries shared by both ports, with walk issue and miss answers.
module tlb_miss_queue
  import tlb_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // MISSES FROM THE PORTS
  input  logic [1:0]       miss_valid,
  input  logic [1:0][5:0]  miss_tag,
  input  logic [1:0][3:0]  miss_asi,
  input  logic [1:0][51:0] miss_vpage,
  input  logic [1:0]       miss_has_upper,
  input  logic [1:0][45:0] miss_upper_data,
  output logic             busy,

  // WALK ISSUE
  input  logic             walk_stop,        // no walk is offered during a sweep or an origin load
  output logic             offer_valid,
  output logic [4:0]       offer_id,
  output logic [1:0]       offer_kind,
  output logic [3:0]       offer_asi,
  output logic [51:0]      offer_vpage,
  output logic [47:0]      offer_data,
  input  logic             offer_take,

  // STALE WALKS
  input  logic             purge_start,      // every sent walk becomes stale
  input  logic             demote,           // every unsent walk drops its upper entry
  input  logic             stale_asi_valid,  // an origin load changed this space
  input  logic [3:0]       stale_asi,

  // FILL ENGINE
  input  logic [4:0]       query_id,
  output logic             query_outstanding,
  output logic             query_stale,
  output logic [3:0]       query_asi,
  output logic [51:0]      query_vpage,
  input  logic             rearm_valid,
  input  logic [4:0]       rearm_id,
  input  logic             answer_start,
  input  logic [4:0]       answer_id,
  output logic             answer_done,

  // ANSWERS TO THE PORTS
  output logic [1:0]       answer_push,
  output logic [1:0][5:0]  answer_tag,
  input  logic [1:0]       answer_pop
);

  localparam int ENTRIES = 32;

  // ENTRY STATE
  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0]        leader;
  logic [ENTRIES-1:0]        sent;
  logic [ENTRIES-1:0]        stale;
  logic [ENTRIES-1:0]        closed;
  logic [ENTRIES-1:0]        pending;
  logic [ENTRIES-1:0]        has_upper;
  logic [ENTRIES-1:0]        port;
  logic [ENTRIES-1:0][5:0]   tag;
  logic [ENTRIES-1:0][4:0]   leader_index;
  logic [ENTRIES-1:0][55:0]  key;            // ASI and VA[63:12]
  logic [ENTRIES-1:0][45:0]  upper_data;

  // STAGE A: COMPARE WITH THE OPEN LEADERS
  logic [1:0][55:0]          arrival_key;
  logic [1:0][ENTRIES-1:0]   arrival_match;
  logic [ENTRIES-1:0]        open_leader;

  assign open_leader = valid & leader & ~closed;

  for (genvar side = 0; side < 2; side++) begin : g_compare
    assign arrival_key[side] = {miss_asi[side], miss_vpage[side]};
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign arrival_match[side][entry] = open_leader[entry] & (key[entry] == arrival_key[side]);
    end
  end

  // STAGE C: JOIN OR ALLOCATE
  logic [1:0]                commit_valid;
  logic [1:0][ENTRIES-1:0]   commit_match;
  logic [1:0][5:0]           commit_tag;
  logic [1:0][55:0]          commit_key;
  logic [1:0]                commit_has_upper;
  logic [1:0][45:0]          commit_upper_data;
  logic [1:0]                previous_valid;
  logic [1:0][55:0]          previous_key;
  logic [1:0][4:0]           previous_leader;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 2'b00;
    end else begin
      commit_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_match <= arrival_match;
    commit_tag <= miss_tag;
    commit_key <= arrival_key;
    commit_has_upper <= miss_has_upper;
    commit_upper_data <= miss_upper_data;
  end

  logic [ENTRIES-1:0] free;
  logic [1:0][4:0]    allocate;
  logic [1:0]         join_existing;
  logic [1:0][4:0]    existing_leader;
  logic [1:0]         join_previous;
  logic [1:0][4:0]    previous_match_leader;
  logic               join_other;
  logic [1:0]         joins;
  logic [1:0][4:0]    leader_of;

  assign free = ~valid;

  always_comb begin
    allocate[0] = 5'd0;
    allocate[1] = 5'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        allocate[0] = 5'(entry);
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (free[entry]) begin
        allocate[1] = 5'(entry);
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_join
    always_comb begin
      existing_leader[side] = 5'd0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (commit_match[side][entry]) begin
          existing_leader[side] = 5'(entry);
        end
      end
      join_previous[side] = 1'b0;
      previous_match_leader[side] = previous_leader[0];
      // A miss joins the leader of the previous cycle's miss only while that leader is still open,
      // because entries that join after the close are never gathered.
      for (int earlier = 0; earlier < 2; earlier++) begin
        if (previous_valid[earlier] && previous_key[earlier] == commit_key[side]
            && open_leader[previous_leader[earlier]]) begin
          join_previous[side] = 1'b1;
          previous_match_leader[side] = previous_leader[earlier];
        end
      end
    end
    assign join_existing[side] = |commit_match[side];
  end

  // The operand miss joins an instruction miss to the same page in the same cycle.
  assign join_other = commit_valid[0] & (commit_key[1] == commit_key[0]);

  always_comb begin
    joins[0] = join_existing[0] | join_previous[0];
    leader_of[0] = join_existing[0] ? existing_leader[0]
                 : (join_previous[0] ? previous_match_leader[0] : allocate[0]);
    joins[1] = join_existing[1] | join_previous[1] | join_other;
    leader_of[1] = join_existing[1] ? existing_leader[1]
                 : (join_previous[1] ? previous_match_leader[1]
                 : (join_other ? leader_of[0] : allocate[1]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_valid <= 2'b00;
    end else begin
      previous_valid <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    previous_key <= commit_key;
    previous_leader <= leader_of;
  end

  assign busy = |miss_valid | |commit_valid;

  // WALK OFFER
  // The next walk is chosen a cycle ahead into registers, so the walk request register loads from
  // flops. The choice is dropped for a cycle whenever the entry it names may have changed.
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] eligible_above;
  logic [4:0]         pointer;
  logic [4:0]         chosen;

  assign eligible = valid & leader & ~sent & ~closed;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      eligible_above[entry] = eligible[entry] & (5'(entry) >= pointer);
    end
    chosen = 5'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (eligible[entry]) begin
        chosen = 5'(entry);
      end
    end
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (eligible_above[entry]) begin
        chosen = 5'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= |eligible & !walk_stop & !offer_take & !demote & !stale_asi_valid;
    end
  end

  always_ff @(posedge clk) begin
    offer_id <= chosen;
    offer_kind <= has_upper[chosen] ? WALK_PAGE : WALK_SEGMENT;
    offer_asi <= key[chosen][55:52];
    offer_vpage <= key[chosen][51:0];
    offer_data <= has_upper[chosen] ? {2'd0, upper_data[chosen]} : 48'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 5'd0;
    end else if (offer_take) begin
      pointer <= offer_id + 5'd1;
    end
  end

  // QUERY
  assign query_outstanding = valid[query_id] & leader[query_id] & sent[query_id];
  assign query_stale = stale[query_id];
  assign query_asi = key[query_id][55:52];
  assign query_vpage = key[query_id][51:0];

  // ANSWER SEQUENCER
  // Closing the leader and waiting two cycles lets every miss that matched it join before the
  // joined entries are gathered.
  logic [1:0]         answer_wait;
  logic               answer_gather;
  logic               sending;
  logic [4:0]         answering;
  logic [1:0][2:0]    credit;
  logic [1:0][ENTRIES-1:0] ready_for_port;
  logic [1:0][4:0]    pick;
  logic [ENTRIES-1:0] answered;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_wait <= 2'd0;
      answer_gather <= 1'b0;
      sending <= 1'b0;
      answering <= 5'd0;
    end else begin
      answer_gather <= (answer_wait == 2'd1);
      if (answer_start) begin
        answer_wait <= 2'd2;
        answering <= answer_id;
      end else if (answer_wait != 2'd0) begin
        answer_wait <= answer_wait - 2'd1;
      end
      if (answer_gather) begin
        sending <= 1'b1;
      end else if (sending && pending == '0) begin
        sending <= 1'b0;
      end
    end
  end

  assign answer_done = sending & (pending == '0);

  for (genvar side = 0; side < 2; side++) begin : g_send
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign ready_for_port[side][entry] = pending[entry] & (port[entry] == side[0]);
    end
    always_comb begin
      pick[side] = 5'd0;
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (ready_for_port[side][entry]) begin
          pick[side] = 5'(entry);
        end
      end
    end
    assign answer_push[side] = sending & |ready_for_port[side] & (credit[side] != 3'd0);
    assign answer_tag[side] = tag[pick[side]];

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[side] <= 3'd4;
      end else begin
        credit[side] <= credit[side] - {2'd0, answer_push[side]} + {2'd0, answer_pop[side]};
      end
    end
  end

  always_comb begin
    answered = '0;
    for (int side = 0; side < 2; side++) begin
      if (answer_push[side]) begin
        answered[pick[side]] = 1'b1;
      end
    end
  end

  // ENTRY UPDATE
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] allocated_side;

  always_comb begin
    allocated = '0;
    allocated_side = '0;
    for (int side = 0; side < 2; side++) begin
      if (commit_valid[side]) begin
        allocated[allocate[side]] = 1'b1;
        allocated_side[allocate[side]] = side[0];
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic        side;
    logic        stored_port;
    logic [5:0]  stored_tag;
    logic [55:0] stored_key;
    logic [45:0] stored_upper_data;

    assign side = allocated_side[entry];

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[entry] <= 1'b0;
        sent[entry] <= 1'b0;
        stale[entry] <= 1'b0;
        closed[entry] <= 1'b0;
        pending[entry] <= 1'b0;
      end else if (allocated[entry]) begin
        valid[entry] <= 1'b1;
        sent[entry] <= 1'b0;
        stale[entry] <= 1'b0;
        closed[entry] <= 1'b0;
        pending[entry] <= 1'b0;
        leader[entry] <= !joins[side];
        leader_index[entry] <= leader_of[side];
        has_upper[entry] <= commit_has_upper[side];
      end else begin
        if (answered[entry]) begin
          valid[entry] <= 1'b0;
          pending[entry] <= 1'b0;
        end else if (answer_gather && valid[entry] && leader_index[entry] == answering) begin
          pending[entry] <= 1'b1;
        end
        if (answer_start && answer_id == 5'(entry)) begin
          closed[entry] <= 1'b1;
        end
        if (rearm_valid && rearm_id == 5'(entry)) begin
          sent[entry] <= 1'b0;
          stale[entry] <= 1'b0;
          has_upper[entry] <= 1'b0;
        end else if (offer_take && offer_id == 5'(entry)) begin
          sent[entry] <= 1'b1;
        end else if (sent[entry] && (purge_start || (stale_asi_valid && key[entry][55:52] == stale_asi))) begin
          stale[entry] <= 1'b1;
        end else if (!sent[entry] && (demote || stale_asi_valid)) begin
          has_upper[entry] <= 1'b0;
        end
      end
    end

    tlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocated[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_port <= side;
      stored_tag <= commit_tag[side];
      stored_key <= commit_key[side];
      stored_upper_data <= commit_upper_data[side];
    end

    assign port[entry] = stored_port;
    assign tag[entry] = stored_tag;
    assign key[entry] = stored_key;
    assign upper_data[entry] = stored_upper_data;
  end

  // INVARIANTS
  // The credit rule keeps a free entry for every miss that arrives.
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (commit_valid != 2'b11) || (free != '0 && allocate[0] != allocate[1]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (commit_valid == 2'b00) || (free != '0));

endmodule

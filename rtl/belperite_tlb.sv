// Second-level combined segment and page translation buffer with two lookup ports.
`include "belperite_tlb_config.svh"

module belperite_tlb
  import tlb_pkg::*;
#(
  parameter int PAGE_WAYS = `BELPERITE_PAGE_WAYS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // INSTRUCTION PORT
  input  logic         ins_req_valid,
  output logic         ins_req_ready,
  input  logic [63:0]  ins_req_vaddr,
  input  logic [3:0]   ins_req_asi,
  input  logic [5:0]   ins_req_tag,
  output logic         ins_rsp_valid,
  output logic [5:0]   ins_rsp_tag,
  output logic [1:0]   ins_rsp_status,
  output logic [39:0]  ins_rsp_frame,
  output logic [5:0]   ins_rsp_flags,

  // OPERAND PORT
  input  logic         opd_req_valid,
  output logic         opd_req_ready,
  input  logic [63:0]  opd_req_vaddr,
  input  logic [3:0]   opd_req_asi,
  input  logic [5:0]   opd_req_tag,
  output logic         opd_rsp_valid,
  output logic [5:0]   opd_rsp_tag,
  output logic [1:0]   opd_rsp_status,
  output logic [39:0]  opd_rsp_frame,
  output logic [5:0]   opd_rsp_flags,

  // WALK-ENGINE CHANNEL
  output logic         walk_req_valid,
  input  logic         walk_req_ready,
  output logic [1:0]   walk_req_kind,
  output logic [4:0]   walk_req_id,
  output logic [3:0]   walk_req_asi,
  output logic [63:12] walk_req_vaddr,
  output logic [47:0]  walk_req_data,
  input  logic         walk_fill_valid,
  output logic         walk_fill_ready,
  input  logic [2:0]   walk_fill_kind,
  input  logic [4:0]   walk_fill_id,
  input  logic [39:0]  walk_fill_frame,
  input  logic [5:0]   walk_fill_page_flags,
  input  logic [39:0]  walk_fill_origin,
  input  logic [5:0]   walk_fill_seg_flags,
  input  logic [11:0]  walk_fill_ways,

  // FABRIC CHANNEL
  input  logic         fab_bcast_valid,
  output logic         fab_bcast_ready,
  input  logic [1:0]   fab_bcast_kind,
  input  logic [39:0]  fab_bcast_origin,
  input  logic [63:12] fab_bcast_vaddr,
  output logic         fab_quiesce_req,
  input  logic         fab_quiesce_ack
);

  localparam int WAYS = PAGE_WAYS;

  // The chains are stitched in layout, which also connects scan_in.
  assign scan_out = 16'd0;

  // RESET
  logic reset_n_sync;
  logic reset_n_east;
  logic reset_raw;
  logic [1:0] reset_port;
  logic reset_page;
  logic reset_west;
  logic reset_east;

  tlb_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n_sync (reset_n_sync)
  );

  // A second synchronizer at the east end gates the operand and fabric outputs, so that no
  // output gate waits on a wire the length of the strip. Its release may differ by a cycle, which
  // the initialization sweep covers.
  tlb_reset_sync u_reset_sync_east (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n_sync (reset_n_east)
  );

  assign reset_raw = !reset_n_sync;

  // Every region leaves reset in the same cycle, two registers after the synchronizer.
  tlb_delay #(.WIDTH(1), .DEPTH(2), .CLEAR(1'b0)) u_reset_port0 (.clk(clk), .reset(1'b0), .in(reset_raw), .out(reset_port[0]));
  tlb_delay #(.WIDTH(1), .DEPTH(2), .CLEAR(1'b0)) u_reset_port1 (.clk(clk), .reset(1'b0), .in(reset_raw), .out(reset_port[1]));
  tlb_delay #(.WIDTH(1), .DEPTH(2), .CLEAR(1'b0)) u_reset_page  (.clk(clk), .reset(1'b0), .in(reset_raw), .out(reset_page));
  tlb_delay #(.WIDTH(1), .DEPTH(2), .CLEAR(1'b0)) u_reset_west  (.clk(clk), .reset(1'b0), .in(reset_raw), .out(reset_west));
  tlb_delay #(.WIDTH(1), .DEPTH(2), .CLEAR(1'b0)) u_reset_east  (.clk(clk), .reset(1'b0), .in(reset_raw), .out(reset_east));

  // SIGNALS BETWEEN UNITS
  // Port side
  logic [1:0]        port_ready;
  logic [1:0]        port_rsp_valid;
  logic [1:0]        head_valid;
  logic [1:0][51:0]  head_vpage;
  logic [1:0]        bank_hit;
  logic [1:0][1:0]   bank_hit_way;
  logic [1:0][63:0]  bank_word;
  logic [1:0]        bank_one;
  logic [1:0]        bank_multiple;
  logic [1:0]        touch_valid;
  logic [1:0][7:0]   touch_set;
  logic [1:0][1:0]   touch_way;
  logic [1:0]        probe_valid;
  logic [1:0][3:0]   probe_good;
  logic [1:0][3:0]   probe_bad;
  logic [1:0][3:0]   probe_ways_valid;
  logic [1:0]        result_valid;
  logic [1:0][7:0]   result_set;
  logic [1:0][3:0]   result_mark;
  logic [1:0]        result_bad;
  logic [1:0]        miss_valid;
  logic [1:0][5:0]   miss_tag;
  logic [1:0][3:0]   miss_asi;
  logic [1:0][51:0]  miss_vpage;
  logic [1:0]        miss_has_upper;
  logic [1:0][45:0]  miss_upper_data;
  logic [1:0]        event_corrected;
  logic [1:0]        event_uncorrectable;
  logic [1:0]        event_parity;
  logic [1:0]        event_multiple;
  logic [1:0]        accepted;
  logic [1:0]        port_busy;
  logic [1:0]        answer_pop;
  logic              credit_ok;

  // Fill engine
  logic              fill_bubble;
  logic              fill_upper_write;
  logic [3:0]        fill_upper_way_write;
  logic              fill_upper_probe;
  logic [1:0]        fill_upper_touch_way;
  logic [87:0]       fill_upper_entry;
  logic [WAYS-1:0]   fill_bank_way_write;
  logic [63:1]       fill_page_word;
  logic [51:0]       fill_vpage;
  logic [3:0]        fill_asi;
  logic              fill_quiet;
  logic              origin_request;
  logic              origin_busy;
  logic              replace_request;
  logic [7:0]        replace_set;
  logic [1:0]        replace_way;
  logic              force_valid;
  logic [3:0]        force_asi;
  logic [7:0]        lru_read_set;
  logic [5:0]        lru_order;

  // Sweep engine
  logic              init_active;
  logic              hold;
  logic              sweep_busy;
  logic              walk_stop;
  logic              purge_start;
  logic              demote;
  logic              purge_pending;
  logic              local_done;
  logic [1:0]        sweep_upper_valid;
  logic              sweep_upper_write;
  logic [1:0][7:0]   sweep_upper_set;
  logic [3:0]        sweep_upper_way_write;
  logic [35:0]       sweep_tag;
  logic [15:0]       space_mask;
  logic [15:0]       segment_mask;
  logic              mark_valid;
  logic [7:0]        mark_set;
  logic [3:0]        mark_bits;
  logic              mark_clear;
  logic [7:0]        walker_set;
  logic [3:0]        walker_bits;
  logic              page_start;
  logic              page_init;
  logic              page_stop;
  logic [7:0]        page_first_row;
  logic [7:0]        page_last_row;
  logic [1:0]        page_banks;
  logic              page_active;

  // Fabric
  logic              quiesced;

  // Settings
  logic [3:0]        upper_disable;
  logic [WAYS-1:0]   page_disable;

  // ENGINE COMMANDS TO THE COPIES
  // Fill commands come from the west and sweep commands from the east, each through the same
  // depth to both copies, so both copies are written in one cycle; the two never overlap.
  localparam int FILL_COMMAND = 57;

  logic [FILL_COMMAND-1:0]          fill_command;
  logic [1:0][FILL_COMMAND-1:0]     fill_arrival;
  logic [1:0]                       fill_go;
  logic [1:0][FILL_COMMAND-1:0]     fill_to_copy;
  logic [1:0]                       fill_waiting;
  logic [1:0]                       fill_warning;
  logic [1:0]                       engine_hold;
  logic [1:0][13:0]                 sweep_to_copy;
  logic [1:0][35:0]                 sweep_tag_port;
  logic [1:0][15:0]                 space_mask_port;
  logic [1:0][15:0]                 segment_mask_port;
  logic [1:0][87:0]                 fill_entry_port;
  logic [1:0][3:0]                  upper_disable_port;
  logic [1:0][4:0]                  force_port;
  logic [1:0]                       open_port;

  assign fill_command = {fill_bubble, fill_upper_write, fill_vpage[15:8], fill_upper_way_write, fill_upper_probe,
                         fill_asi, fill_vpage[51:16], fill_upper_touch_way};

  for (genvar copy = 0; copy < 2; copy++) begin : g_transport
    tlb_delay #(.WIDTH(FILL_COMMAND), .DEPTH(ENGINE_DEPTH - 1)) u_fill_command (
      .clk(clk), .reset(reset_west), .in(fill_command), .out(fill_arrival[copy]));
    tlb_delay #(.WIDTH(1), .DEPTH(ENGINE_DEPTH - 2)) u_fill_warning (
      .clk(clk), .reset(reset_west), .in(fill_bubble), .out(fill_warning[copy]));

    tlb_bubble_slot #(.WIDTH(FILL_COMMAND)) u_slot (
      .clk          (clk),
      .reset        (reset_port[copy]),
      .arrival      (fill_arrival[copy][FILL_COMMAND-1]),
      .arrival_data (fill_arrival[copy]),
      .head_valid   (head_valid),
      .go           (fill_go[copy]),
      .data         (fill_to_copy[copy]),
      .waiting      (fill_waiting[copy])
    );

    // Ready falls two cycles ahead of the slot and stays low while the slot waits.
    assign engine_hold[copy] = fill_warning[copy] | fill_arrival[copy][FILL_COMMAND-1] | fill_waiting[copy];

    tlb_delay #(.WIDTH(14), .DEPTH(ENGINE_DEPTH)) u_sweep_command (
      .clk(clk), .reset(reset_east),
      .in({sweep_upper_valid[copy], sweep_upper_write, sweep_upper_set[copy], sweep_upper_way_write}),
      .out(sweep_to_copy[copy]));
    tlb_delay #(.WIDTH(68), .DEPTH(ENGINE_DEPTH)) u_masks (
      .clk(clk), .reset(reset_east), .in({sweep_tag, space_mask, segment_mask}),
      .out({sweep_tag_port[copy], space_mask_port[copy], segment_mask_port[copy]}));
    // The port opens only after the sweep engine has released it, so the chain clears to closed.
    tlb_delay #(.WIDTH(1), .DEPTH(2)) u_open (
      .clk(clk), .reset(reset_east), .in(!hold), .out(open_port[copy]));
  end

  tlb_delay #(.WIDTH(88), .DEPTH(NEAR_DEPTH), .CLEAR(1'b0)) u_fill_entry0 (
    .clk(clk), .reset(1'b0), .in(fill_upper_entry), .out(fill_entry_port[0]));
  tlb_delay #(.WIDTH(88), .DEPTH(FAR_DEPTH), .CLEAR(1'b0)) u_fill_entry1 (
    .clk(clk), .reset(1'b0), .in(fill_upper_entry), .out(fill_entry_port[1]));
  tlb_delay #(.WIDTH(9), .DEPTH(NEAR_DEPTH)) u_west_settings0 (
    .clk(clk), .reset(reset_west), .in({upper_disable, force_valid, force_asi}),
    .out({upper_disable_port[0], force_port[0]}));
  tlb_delay #(.WIDTH(9), .DEPTH(FAR_DEPTH)) u_west_settings1 (
    .clk(clk), .reset(reset_west), .in({upper_disable, force_valid, force_asi}),
    .out({upper_disable_port[1], force_port[1]}));

  // COMMANDS AS EACH COPY SEES THEM
  // The operand copy takes only the fill's writes; probes and touches belong to the instruction copy.
  logic [1:0]       engine_valid;
  logic [1:0]       engine_write;
  logic [1:0][7:0]  engine_set;
  logic [1:0][3:0]  engine_way_write;
  logic [1:0]       engine_zero;
  logic [1:0][2:0]  engine_op;
  logic [1:0][3:0]  engine_asi;
  logic [1:0][35:0] engine_tag;
  logic [1:0][1:0]  engine_touch_way;

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      engine_valid[copy] = sweep_to_copy[copy][13];
      engine_write[copy] = sweep_to_copy[copy][12];
      engine_set[copy] = sweep_to_copy[copy][11:4];
      engine_way_write[copy] = sweep_to_copy[copy][3:0];
      engine_zero[copy] = 1'b1;
      engine_op[copy] = sweep_to_copy[copy][12] ? OP_NONE : OP_SWEEP;
      engine_asi[copy] = 4'd0;
      engine_tag[copy] = sweep_tag_port[copy];
      engine_touch_way[copy] = 2'd0;
    end
    if (fill_go[0]) begin
      engine_valid[0] = 1'b1;
      engine_write[0] = fill_to_copy[0][55];
      engine_set[0] = fill_to_copy[0][54:47];
      engine_way_write[0] = fill_to_copy[0][46:43];
      engine_zero[0] = 1'b0;
      engine_op[0] = fill_to_copy[0][42] ? OP_PROBE : OP_TOUCH;
      engine_asi[0] = fill_to_copy[0][41:38];
      engine_tag[0] = fill_to_copy[0][37:2];
      engine_touch_way[0] = fill_to_copy[0][1:0];
    end
    if (fill_go[1] && fill_to_copy[1][55]) begin
      engine_valid[1] = 1'b1;
      engine_write[1] = 1'b1;
      engine_set[1] = fill_to_copy[1][54:47];
      engine_way_write[1] = fill_to_copy[1][46:43];
      engine_zero[1] = 1'b0;
      engine_op[1] = OP_NONE;
    end
  end

  // The fill engine counts its bubble as done when the instruction copy has taken it.
  logic bubble_done;

  tlb_delay #(.WIDTH(1), .DEPTH(NEAR_DEPTH)) u_bubble_done (
    .clk(clk), .reset(reset_west), .in(fill_go[0]), .out(bubble_done));

  // ANSWERS TO THE PORTS
  logic [1:0]       answer_push;
  logic [1:0][5:0]  answer_tag;
  logic [1:0]       answer_push_port;
  logic [1:0][5:0]  answer_tag_port;
  logic [1:0][1:0]  answer_status_port;
  logic [1:0][39:0] answer_frame_port;
  logic [1:0][5:0]  answer_flags_port;
  logic [1:0]       answer_pop_west;
  logic [1:0]       answer_status;
  logic [39:0]      answer_frame;
  logic [5:0]       answer_flags;

  tlb_delay #(.WIDTH(55), .DEPTH(NEAR_DEPTH)) u_answer0 (
    .clk(clk), .reset(reset_west),
    .in({answer_push[0], answer_tag[0], answer_status, answer_frame, answer_flags}),
    .out({answer_push_port[0], answer_tag_port[0], answer_status_port[0], answer_frame_port[0], answer_flags_port[0]}));
  tlb_delay #(.WIDTH(55), .DEPTH(FAR_DEPTH)) u_answer1 (
    .clk(clk), .reset(reset_west),
    .in({answer_push[1], answer_tag[1], answer_status, answer_frame, answer_flags}),
    .out({answer_push_port[1], answer_tag_port[1], answer_status_port[1], answer_frame_port[1], answer_flags_port[1]}));
  tlb_delay #(.WIDTH(1), .DEPTH(NEAR_DEPTH)) u_answer_pop0 (
    .clk(clk), .reset(reset_west), .in(answer_pop[0]), .out(answer_pop_west[0]));
  tlb_delay #(.WIDTH(1), .DEPTH(FAR_DEPTH)) u_answer_pop1 (
    .clk(clk), .reset(reset_west), .in(answer_pop[1]), .out(answer_pop_west[1]));

  // LOOKUP PORTS
  logic [1:0]        req_valid;
  logic [1:0][51:0]  req_vpage;
  logic [1:0][3:0]   req_asi;
  logic [1:0][5:0]   req_tag;
  logic [1:0][5:0]   rsp_tag;
  logic [1:0][1:0]   rsp_status;
  logic [1:0][39:0]  rsp_frame;
  logic [1:0][5:0]   rsp_flags;

  assign req_valid = {opd_req_valid, ins_req_valid};
  assign req_vpage = {opd_req_vaddr[63:12], ins_req_vaddr[63:12]};
  assign req_asi = {opd_req_asi, ins_req_asi};
  assign req_tag = {opd_req_tag, ins_req_tag};

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    tlb_port #(.PORT(copy)) u_port (
      .clk                 (clk),
      .reset               (reset_port[copy]),
      .scan_en             (scan_en),
      .port_enable         (copy == 0 ? reset_n_sync : reset_n_east),
      .req_valid           (req_valid[copy]),
      .req_vpage           (req_vpage[copy]),
      .req_asi             (req_asi[copy]),
      .req_tag             (req_tag[copy]),
      .req_ready           (port_ready[copy]),
      .rsp_valid           (port_rsp_valid[copy]),
      .rsp_tag             (rsp_tag[copy]),
      .rsp_status          (rsp_status[copy]),
      .rsp_frame           (rsp_frame[copy]),
      .rsp_flags           (rsp_flags[copy]),
      .accept_allow        (credit_ok & open_port[copy] & !quiesced),
      .engine_hold         (engine_hold[copy]),
      .other_head_valid    (head_valid[1 - copy]),
      .other_head_bank     (head_vpage[1 - copy][0]),
      .head_valid          (head_valid[copy]),
      .head_vpage          (head_vpage[copy]),
      .engine_valid        (engine_valid[copy]),
      .engine_write        (engine_write[copy]),
      .engine_set          (engine_set[copy]),
      .engine_way_write    (engine_way_write[copy]),
      .engine_zero         (engine_zero[copy]),
      .engine_op           (engine_op[copy]),
      .engine_asi          (engine_asi[copy]),
      .engine_tag          (engine_tag[copy]),
      .engine_touch_way    (engine_touch_way[copy]),
      .fill_entry          (fill_entry_port[copy]),
      .upper_disable       (upper_disable_port[copy]),
      .space_mask          (space_mask_port[copy]),
      .segment_mask        (segment_mask_port[copy]),
      .force_valid         (force_port[copy][4]),
      .force_asi           (force_port[copy][3:0]),
      .bank_hit            (bank_hit[copy]),
      .bank_hit_way        (bank_hit_way[copy]),
      .bank_word           (bank_word),
      .bank_one            (bank_one),
      .bank_multiple       (bank_multiple),
      .touch_valid         (touch_valid[copy]),
      .touch_set           (touch_set[copy]),
      .touch_way           (touch_way[copy]),
      .probe_valid         (probe_valid[copy]),
      .probe_good          (probe_good[copy]),
      .probe_bad           (probe_bad[copy]),
      .probe_ways_valid    (probe_ways_valid[copy]),
      .sweep_valid         (result_valid[copy]),
      .sweep_set           (result_set[copy]),
      .sweep_mark          (result_mark[copy]),
      .sweep_bad           (result_bad[copy]),
      .miss_valid          (miss_valid[copy]),
      .miss_tag            (miss_tag[copy]),
      .miss_asi            (miss_asi[copy]),
      .miss_vpage          (miss_vpage[copy]),
      .miss_has_upper      (miss_has_upper[copy]),
      .miss_upper_data     (miss_upper_data[copy]),
      .event_corrected     (event_corrected[copy]),
      .event_uncorrectable (event_uncorrectable[copy]),
      .event_parity        (event_parity[copy]),
      .event_multiple      (event_multiple[copy]),
      .accepted            (accepted[copy]),
      .busy                (port_busy[copy]),
      .answer_push         (answer_push_port[copy]),
      .answer_tag          (answer_tag_port[copy]),
      .answer_status       (answer_status_port[copy]),
      .answer_frame        (answer_frame_port[copy]),
      .answer_flags        (answer_flags_port[copy]),
      .answer_pop          (answer_pop[copy])
    );
  end

  // PORT OUTPUTS
  // Ready and valid outputs are gated by the synchronized reset, so nothing is taken or sent while
  // the logic behind them is in reset.
  assign ins_req_ready = port_ready[0] & reset_n_sync;
  assign opd_req_ready = port_ready[1] & reset_n_east;
  assign ins_rsp_valid = port_rsp_valid[0] & reset_n_sync;
  assign opd_rsp_valid = port_rsp_valid[1] & reset_n_east;
  assign ins_rsp_tag = rsp_tag[0];
  assign ins_rsp_status = rsp_status[0];
  assign ins_rsp_frame = rsp_frame[0];
  assign ins_rsp_flags = rsp_flags[0];
  assign opd_rsp_tag = rsp_tag[1];
  assign opd_rsp_status = rsp_status[1];
  assign opd_rsp_frame = rsp_frame[1];
  assign opd_rsp_flags = rsp_flags[1];

  // CREDITS
  tlb_credit u_credit (
    .clk       (clk),
    .reset     (reset_page),
    .accepted  (accepted),
    .responded (port_rsp_valid),
    .credit_ok (credit_ok)
  );

  // PAGE BLOCK
  logic              page_fill_valid;
  logic              page_fill_probe;
  logic [15:0]       page_fill_vpage;
  logic [WAYS-1:0]   page_fill_way_write;
  logic [63:1]       page_fill_word;
  logic              page_fill_arrival;
  logic              page_fill_waiting;
  logic              page_fill_arrival_probe;
  logic [15:0]       page_fill_arrival_vpage;
  logic [WAYS-1:0]   page_fill_arrival_way_write;
  logic [WAYS-1:0]   page_disable_block;
  logic              page_probe_valid;
  logic [WAYS-1:0]   page_probe_link;
  logic [WAYS-1:0]   page_probe_ways_valid;
  logic [WAYS-1:0]   page_probe_uncorrectable;
  logic [15:0]       page_probe_lru;
  logic [7:0]        lookup_half;
  logic [WAYS-1:0][3:0]  lookup_group_index;
  logic [WAYS-1:0][31:0] lookup_group;

  tlb_delay #(.WIDTH(1 + 1 + 16 + WAYS), .DEPTH(ENGINE_DEPTH - 1)) u_fill_bank (
    .clk(clk), .reset(reset_west),
    .in({fill_bubble, fill_upper_probe, fill_vpage[15:0], fill_bank_way_write}),
    .out({page_fill_arrival, page_fill_arrival_probe, page_fill_arrival_vpage, page_fill_arrival_way_write}));

  tlb_bubble_slot #(.WIDTH(1 + 16 + WAYS)) u_page_slot (
    .clk          (clk),
    .reset        (reset_page),
    .arrival      (page_fill_arrival),
    .arrival_data ({page_fill_arrival_probe, page_fill_arrival_vpage, page_fill_arrival_way_write}),
    .head_valid   (head_valid),
    .go           (page_fill_valid),
    .data         ({page_fill_probe, page_fill_vpage, page_fill_way_write}),
    .waiting      (page_fill_waiting)
  );
  tlb_delay #(.WIDTH(63), .DEPTH(2), .CLEAR(1'b0)) u_fill_page_word (
    .clk(clk), .reset(1'b0), .in(fill_page_word), .out(page_fill_word));
  tlb_delay #(.WIDTH(WAYS), .DEPTH(2)) u_page_disable (
    .clk(clk), .reset(reset_west), .in(page_disable), .out(page_disable_block));

  tlb_page_block #(.WAYS(WAYS)) u_page (
    .clk                 (clk),
    .reset               (reset_page),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_vpage          (head_vpage),
    .fill_valid          (page_fill_valid),
    .fill_op             (page_fill_probe ? BANK_PROBE : BANK_FILL),
    .fill_bank           (page_fill_vpage[0]),
    .fill_set            (page_fill_vpage[8:1]),
    .fill_upper_set      (page_fill_vpage[15:8]),
    .fill_way_write      (page_fill_way_write),
    .fill_word           ({page_fill_word, 1'b1}),
    .port_hit            (bank_hit),
    .port_hit_way        (bank_hit_way),
    .page_disable        (page_disable_block),
    .result_word         (bank_word),
    .result_one          (bank_one),
    .result_multiple     (bank_multiple),
    .probe_valid         (page_probe_valid),
    .probe_link          (page_probe_link),
    .probe_ways_valid    (page_probe_ways_valid),
    .probe_uncorrectable (page_probe_uncorrectable),
    .probe_lru           (page_probe_lru),
    .sweep_start         (page_start),
    .sweep_init          (page_init),
    .sweep_stop          (page_stop),
    .sweep_first_row     (page_first_row),
    .sweep_last_row      (page_last_row),
    .sweep_banks         (page_banks),
    .sweep_active        (page_active),
    .lookup_half         (lookup_half),
    .lookup_group_index  (lookup_group_index),
    .lookup_group        (lookup_group)
  );

  // MARK VECTOR AND UPPER LRU
  logic [1:0]       result_valid_band;
  logic [1:0][7:0]  result_set_band;
  logic [1:0][3:0]  result_mark_band;
  logic [1:0]       result_bad_band;
  logic [1:0]       touch_valid_band;
  logic [1:0][7:0]  touch_set_band;
  logic [1:0][1:0]  touch_way_band;
  logic [7:0]       lru_read_set_band;
  logic [5:0]       lru_order_band;

  for (genvar copy = 0; copy < 2; copy++) begin : g_band
    tlb_delay #(.WIDTH(14), .DEPTH(NEAR_DEPTH)) u_result (
      .clk(clk), .reset(reset_page),
      .in({result_valid[copy], result_set[copy], result_mark[copy], result_bad[copy]}),
      .out({result_valid_band[copy], result_set_band[copy], result_mark_band[copy], result_bad_band[copy]}));
    tlb_delay #(.WIDTH(11), .DEPTH(NEAR_DEPTH)) u_touch (
      .clk(clk), .reset(reset_page),
      .in({touch_valid[copy], touch_set[copy], touch_way[copy]}),
      .out({touch_valid_band[copy], touch_set_band[copy], touch_way_band[copy]}));
  end

  tlb_mark_vector #(.WAYS(WAYS), .UPDATES(3)) u_marks (
    .clk          (clk),
    .reset        (reset_page),
    .scan_en      (scan_en),
    .clear        (mark_clear),
    .update_valid ({mark_valid, result_valid_band[1] & (result_mark_band[1] != 4'd0),
                    result_valid_band[0] & (result_mark_band[0] != 4'd0)}),
    .update_set   ({mark_set, result_set_band[1], result_set_band[0]}),
    .update_bits  ({mark_bits, result_mark_band[1], result_mark_band[0]}),
    .lookup_half  (lookup_half),
    .lookup_group_index (lookup_group_index),
    .lookup_group       (lookup_group),
    .walker_set   (walker_set),
    .walker_bits  (walker_bits)
  );

  tlb_delay #(.WIDTH(8), .DEPTH(2), .CLEAR(1'b0)) u_lru_read_set (
    .clk(clk), .reset(1'b0), .in(lru_read_set), .out(lru_read_set_band));
  tlb_delay #(.WIDTH(6), .DEPTH(2), .CLEAR(1'b0)) u_lru_order (
    .clk(clk), .reset(1'b0), .in(lru_order_band), .out(lru_order));

  tlb_upper_lru u_upper_lru (
    .clk         (clk),
    .reset       (reset_page),
    .scan_en     (scan_en),
    .touch_valid (touch_valid_band),
    .touch_set   (touch_set_band),
    .touch_way   (touch_way_band),
    .read_set    (lru_read_set_band),
    .read_order  (lru_order_band)
  );

  // WALK END
  logic              packet_valid;
  logic [2:0]        packet_kind;
  logic [4:0]        packet_id;
  logic [39:0]       packet_frame;
  logic [5:0]        packet_page_flags;
  logic [39:0]       packet_origin;
  logic [5:0]        packet_segment_flags;
  logic              fill_accept_allow;
  logic              counter_read;
  logic              counter_clear;
  logic              report_valid;
  logic [47:0]       report_data;
  logic              report_take;
  logic              offer_valid;
  logic [4:0]        offer_id;
  logic [1:0]        offer_kind;
  logic [3:0]        offer_asi;
  logic [51:0]       offer_vpage;
  logic [47:0]       offer_data;
  logic              offer_take;
  logic              walk_req_valid_q;
  logic              walk_fill_ready_q;

  tlb_walk_if #(.WAYS(WAYS)) u_walk (
    .clk                  (clk),
    .reset                (reset_west),
    .port_enable          (reset_n_sync),
    .walk_fill_valid      (walk_fill_valid),
    .walk_fill_ready      (walk_fill_ready_q),
    .walk_fill_kind       (walk_fill_kind),
    .walk_fill_id         (walk_fill_id),
    .walk_fill_frame      (walk_fill_frame),
    .walk_fill_page_flags (walk_fill_page_flags),
    .walk_fill_origin     (walk_fill_origin),
    .walk_fill_seg_flags  (walk_fill_seg_flags),
    .walk_fill_ways       (walk_fill_ways),
    .accept_allow         (fill_accept_allow),
    .packet_valid         (packet_valid),
    .packet_kind          (packet_kind),
    .packet_id            (packet_id),
    .packet_frame         (packet_frame),
    .packet_page_flags    (packet_page_flags),
    .packet_origin        (packet_origin),
    .packet_segment_flags (packet_segment_flags),
    .upper_disable        (upper_disable),
    .page_disable         (page_disable),
    .counter_read         (counter_read),
    .counter_clear        (counter_clear),
    .report_valid         (report_valid),
    .report_data          (report_data),
    .report_take          (report_take),
    .walk_req_valid       (walk_req_valid_q),
    .walk_req_ready       (walk_req_ready),
    .walk_req_kind        (walk_req_kind),
    .walk_req_id          (walk_req_id),
    .walk_req_asi         (walk_req_asi),
    .walk_req_vpage       (walk_req_vaddr),
    .walk_req_data        (walk_req_data),
    .walk_hold            (quiesced | origin_busy),
    .offer_valid          (offer_valid),
    .offer_id             (offer_id),
    .offer_kind           (offer_kind),
    .offer_asi            (offer_asi),
    .offer_vpage          (offer_vpage),
    .offer_data           (offer_data),
    .offer_take           (offer_take)
  );

  assign walk_req_valid = walk_req_valid_q & reset_n_sync;
  assign walk_fill_ready = walk_fill_ready_q & reset_n_sync;

  // Events and misses from the operand port travel the length of the strip.
  logic [1:0]        miss_valid_west;
  logic [1:0][5:0]   miss_tag_west;
  logic [1:0][3:0]   miss_asi_west;
  logic [1:0][51:0]  miss_vpage_west;
  logic [1:0]        miss_has_upper_west;
  logic [1:0][45:0]  miss_upper_data_west;
  logic [1:0][3:0]   events_west;

  tlb_delay #(.WIDTH(1 + 6 + 4 + 52 + 1 + 46), .DEPTH(NEAR_DEPTH)) u_miss0 (
    .clk(clk), .reset(reset_west),
    .in({miss_valid[0], miss_tag[0], miss_asi[0], miss_vpage[0], miss_has_upper[0], miss_upper_data[0]}),
    .out({miss_valid_west[0], miss_tag_west[0], miss_asi_west[0], miss_vpage_west[0], miss_has_upper_west[0],
          miss_upper_data_west[0]}));
  tlb_delay #(.WIDTH(1 + 6 + 4 + 52 + 1 + 46), .DEPTH(FAR_DEPTH)) u_miss1 (
    .clk(clk), .reset(reset_west),
    .in({miss_valid[1], miss_tag[1], miss_asi[1], miss_vpage[1], miss_has_upper[1], miss_upper_data[1]}),
    .out({miss_valid_west[1], miss_tag_west[1], miss_asi_west[1], miss_vpage_west[1], miss_has_upper_west[1],
          miss_upper_data_west[1]}));

  // Events of both ports reach the counters in the same number of cycles after their responses,
  // and reads and clears wait as long, so a report holds the lookups answered before its read.
  logic counter_read_late;
  logic counter_clear_late;

  for (genvar copy = 0; copy < 2; copy++) begin : g_events
    tlb_delay #(.WIDTH(4), .DEPTH(FAR_DEPTH)) u_events (
      .clk(clk), .reset(reset_west),
      .in({event_corrected[copy], event_uncorrectable[copy], event_parity[copy], event_multiple[copy]}),
      .out(events_west[copy]));
  end

  tlb_delay #(.WIDTH(2), .DEPTH(FAR_DEPTH)) u_counter_command (
    .clk(clk), .reset(reset_west), .in({counter_read, counter_clear}), .out({counter_read_late, counter_clear_late}));

  tlb_error_counters u_counters (
    .clk           (clk),
    .reset         (reset_west),
    .corrected     ({events_west[1][3], events_west[0][3]}),
    .uncorrectable ({events_west[1][2], events_west[0][2]}),
    .parity        ({events_west[1][1], events_west[0][1]}),
    .multiple      ({events_west[1][0], events_west[0][0]}),
    .read          (counter_read_late),
    .clear         (counter_clear_late),
    .report_valid  (report_valid),
    .report_data   (report_data),
    .report_take   (report_take)
  );

  // MISS QUEUE
  logic              mq_busy;
  logic              walk_stop_west;
  logic              purge_start_west;
  logic              demote_west;
  logic [4:0]        query_id;
  logic              query_outstanding;
  logic              query_stale;
  logic [3:0]        query_asi;
  logic [51:0]       query_vpage;
  logic              rearm_valid;
  logic [4:0]        rearm_id;
  logic              answer_start;
  logic [4:0]        answer_id;
  logic              answer_done;
  logic              stale_asi_valid;

  tlb_delay #(.WIDTH(3), .DEPTH(FAR_DEPTH)) u_queue_control (
    .clk(clk), .reset(reset_east), .in({walk_stop, purge_start, demote}),
    .out({walk_stop_west, purge_start_west, demote_west}));

  tlb_miss_queue u_queue (
    .clk               (clk),
    .reset             (reset_west),
    .scan_en           (scan_en),
    .miss_valid        (miss_valid_west),
    .miss_tag          (miss_tag_west),
    .miss_asi          (miss_asi_west),
    .miss_vpage        (miss_vpage_west),
    .miss_has_upper    (miss_has_upper_west),
    .miss_upper_data   (miss_upper_data_west),
    .busy              (mq_busy),
    .walk_stop         (walk_stop_west | origin_busy),
    .offer_valid       (offer_valid),
    .offer_id          (offer_id),
    .offer_kind        (offer_kind),
    .offer_asi         (offer_asi),
    .offer_vpage       (offer_vpage),
    .offer_data        (offer_data),
    .offer_take        (offer_take),
    .purge_start       (purge_start_west),
    .demote            (demote_west),
    .stale_asi_valid   (stale_asi_valid),
    .stale_asi         (force_asi),
    .query_id          (query_id),
    .query_outstanding (query_outstanding),
    .query_stale       (query_stale),
    .query_asi         (query_asi),
    .query_vpage       (query_vpage),
    .rearm_valid       (rearm_valid),
    .rearm_id          (rearm_id),
    .answer_start      (answer_start),
    .answer_id         (answer_id),
    .answer_done       (answer_done),
    .answer_push       (answer_push),
    .answer_tag        (answer_tag),
    .answer_pop        (answer_pop_west)
  );

  // FILL ENGINE
  logic              upper_probe_valid_west;
  logic [3:0]        upper_probe_good_west;
  logic [3:0]        upper_probe_bad_west;
  logic [3:0]        upper_probe_ways_valid_west;
  logic              page_probe_valid_west;
  logic [WAYS-1:0]   page_probe_link_west;
  logic [WAYS-1:0]   page_probe_ways_valid_west;
  logic [WAYS-1:0]   page_probe_uncorrectable_west;
  logic [15:0]       page_probe_lru_west;
  logic              purge_pending_west;
  logic              local_done_west;
  logic              fill_open_west;
  logic              origin_load_valid;
  logic [3:0]        origin_load_asi;
  logic [39:0]       origin_load_origin;
  logic              origin_changed;
  logic              origin_new;

  tlb_delay #(.WIDTH(13), .DEPTH(NEAR_DEPTH)) u_upper_probe (
    .clk(clk), .reset(reset_west),
    .in({probe_valid[0], probe_good[0], probe_bad[0], probe_ways_valid[0]}),
    .out({upper_probe_valid_west, upper_probe_good_west, upper_probe_bad_west, upper_probe_ways_valid_west}));
  tlb_delay #(.WIDTH(1 + 3 * WAYS + 16), .DEPTH(2)) u_page_probe (
    .clk(clk), .reset(reset_west),
    .in({page_probe_valid, page_probe_link, page_probe_ways_valid, page_probe_uncorrectable, page_probe_lru}),
    .out({page_probe_valid_west, page_probe_link_west, page_probe_ways_valid_west,
          page_probe_uncorrectable_west, page_probe_lru_west}));
  tlb_delay #(.WIDTH(3), .DEPTH(FAR_DEPTH)) u_sweep_to_fill (
    .clk(clk), .reset(reset_east), .in({purge_pending, local_done, !sweep_busy}),
    .out({purge_pending_west, local_done_west, fill_open_west}));

  tlb_fill #(.WAYS(WAYS)) u_fill (
    .clk                      (clk),
    .reset                    (reset_west),
    .packet_valid             (packet_valid),
    .packet_kind              (packet_kind),
    .packet_id                (packet_id),
    .packet_frame             (packet_frame),
    .packet_page_flags        (packet_page_flags),
    .packet_origin            (packet_origin),
    .packet_segment_flags     (packet_segment_flags),
    .accept_allow             (fill_accept_allow),
    .sweep_busy               (!fill_open_west),
    .upper_disable            (upper_disable),
    .page_disable             (page_disable),
    .query_id                 (query_id),
    .query_outstanding        (query_outstanding),
    .query_stale              (query_stale),
    .query_asi                (query_asi),
    .query_vpage              (query_vpage),
    .rearm_valid              (rearm_valid),
    .rearm_id                 (rearm_id),
    .answer_start             (answer_start),
    .answer_id                (answer_id),
    .answer_done              (answer_done),
    .answer_status            (answer_status),
    .answer_frame             (answer_frame),
    .answer_flags             (answer_flags),
    .origin_load_valid        (origin_load_valid),
    .origin_load_asi          (origin_load_asi),
    .origin_load_origin       (origin_load_origin),
    .origin_changed           (origin_changed),
    .origin_new               (origin_new),
    .stale_asi_valid          (stale_asi_valid),
    .force_valid              (force_valid),
    .force_asi                (force_asi),
    .origin_request           (origin_request),
    .origin_busy              (origin_busy),
    .replace_request          (replace_request),
    .replace_set              (replace_set),
    .replace_way              (replace_way),
    .local_done               (local_done_west),
    .purge_pending            (purge_pending_west),
    .quiesced                 (quiesced),
    .quiet                    (fill_quiet),
    .lru_read_set             (lru_read_set),
    .lru_order                (lru_order),
    .bubble                   (fill_bubble),
    .bubble_done              (bubble_done),
    .upper_write              (fill_upper_write),
    .upper_way_write          (fill_upper_way_write),
    .upper_probe              (fill_upper_probe),
    .upper_touch_way          (fill_upper_touch_way),
    .upper_entry              (fill_upper_entry),
    .bank_way_write           (fill_bank_way_write),
    .page_word                (fill_page_word),
    .fill_vpage               (fill_vpage),
    .fill_asi                 (fill_asi),
    .upper_probe_valid        (upper_probe_valid_west),
    .upper_probe_good         (upper_probe_good_west),
    .upper_probe_bad          (upper_probe_bad_west),
    .upper_probe_ways_valid   (upper_probe_ways_valid_west),
    .page_probe_valid         (page_probe_valid_west),
    .page_probe_link          (page_probe_link_west),
    .page_probe_ways_valid    (page_probe_ways_valid_west),
    .page_probe_uncorrectable (page_probe_uncorrectable_west),
    .page_probe_lru           (page_probe_lru_west)
  );

  // ORIGIN SET
  logic [39:0] compare_origin_west;
  logic [15:0] covered_west;
  logic [15:0] covered;
  logic [39:0] purge_origin;

  tlb_delay #(.WIDTH(40), .DEPTH(FAR_DEPTH), .CLEAR(1'b0)) u_compare_origin (
    .clk(clk), .reset(1'b0), .in(purge_origin), .out(compare_origin_west));
  tlb_delay #(.WIDTH(16), .DEPTH(FAR_DEPTH)) u_covered (
    .clk(clk), .reset(reset_west), .in(covered_west), .out(covered));

  tlb_origin_set u_origins (
    .clk            (clk),
    .reset          (reset_west),
    .scan_en        (scan_en),
    .load_valid     (origin_load_valid),
    .load_asi       (origin_load_asi),
    .load_origin    (origin_load_origin),
    .load_changed   (origin_changed),
    .load_new       (origin_new),
    .compare_origin (compare_origin_west),
    .covered        (covered_west)
  );

  // FABRIC END
  logic        purge_request;
  logic [1:0]  purge_kind;
  logic [51:0] purge_vpage;
  logic        purge_done;
  logic        fab_bcast_ready_q;
  logic        fab_quiesce_req_q;
  logic        fill_quiet_east;
  logic        origin_request_east;
  logic [3:0]  origin_asi_east;
  logic        replace_request_east;
  logic [7:0]  replace_set_east;
  logic [1:0]  replace_way_east;
  logic [1:0]  port_busy_east;
  logic        mq_busy_east;

  tlb_fabric_if u_fabric (
    .clk              (clk),
    .reset            (reset_east),
    .port_enable      (reset_n_east),
    .init_active      (init_active),
    .fab_bcast_valid  (fab_bcast_valid),
    .fab_bcast_ready  (fab_bcast_ready_q),
    .fab_bcast_kind   (fab_bcast_kind),
    .fab_bcast_origin (fab_bcast_origin),
    .fab_bcast_vpage  (fab_bcast_vaddr),
    .fab_quiesce_req  (fab_quiesce_req_q),
    .fab_quiesce_ack  (fab_quiesce_ack),
    .purge_request    (purge_request),
    .quiesced         (quiesced),
    .purge_kind       (purge_kind),
    .purge_origin     (purge_origin),
    .purge_vpage      (purge_vpage),
    .purge_done       (purge_done)
  );

  assign fab_bcast_ready = fab_bcast_ready_q & reset_n_east;
  assign fab_quiesce_req = fab_quiesce_req_q & reset_n_east;

  tlb_delay #(.WIDTH(1 + 1 + 4 + 1 + 8 + 2 + 1), .DEPTH(FAR_DEPTH)) u_fill_to_sweep (
    .clk(clk), .reset(reset_west),
    .in({fill_quiet, origin_request, force_asi, replace_request, replace_set, replace_way, mq_busy}),
    .out({fill_quiet_east, origin_request_east, origin_asi_east, replace_request_east, replace_set_east,
          replace_way_east, mq_busy_east}));
  tlb_delay #(.WIDTH(1), .DEPTH(FAR_DEPTH)) u_busy0 (
    .clk(clk), .reset(reset_port[0]), .in(port_busy[0]), .out(port_busy_east[0]));
  tlb_delay #(.WIDTH(1), .DEPTH(NEAR_DEPTH)) u_busy1 (
    .clk(clk), .reset(reset_port[1]), .in(port_busy[1]), .out(port_busy_east[1]));

  tlb_sweep u_sweep (
    .clk             (clk),
    .reset           (reset_east),
    .purge_request   (purge_request),
    .purge_kind      (purge_kind),
    .purge_vpage     (purge_vpage),
    .purge_done      (purge_done),
    .covered         (covered),
    .origin_request  (origin_request_east),
    .origin_asi      (origin_asi_east),
    .replace_request (replace_request_east),
    .replace_set     (replace_set_east),
    .replace_way     (replace_way_east),
    .local_done      (local_done),
    .purge_pending   (purge_pending),
    .fill_quiet      (fill_quiet_east),
    .init_active     (init_active),
    .hold            (hold),
    .sweep_busy      (sweep_busy),
    .pipe_busy       (port_busy_east[0] | port_busy_east[1] | mq_busy_east),
    .walk_stop       (walk_stop),
    .purge_start     (purge_start),
    .demote          (demote),
    .upper_valid     (sweep_upper_valid),
    .upper_write     (sweep_upper_write),
    .upper_set       (sweep_upper_set),
    .upper_way_write (sweep_upper_way_write),
    .sweep_tag       (sweep_tag),
    .space_mask      (space_mask),
    .segment_mask    (segment_mask),
    .result_valid    (result_valid_band),
    .result_bad      (result_bad_band),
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

  // INVARIANTS
  // Every upper-level write reaches both copies in the same cycle, at the same set and ways.
  assert property (@(posedge clk) disable iff (reset_page !== 1'b0)
    (engine_valid[0] && engine_write[0]) == (engine_valid[1] && engine_write[1]));
  assert property (@(posedge clk) disable iff (reset_page !== 1'b0)
    !(engine_valid[0] && engine_write[0]) || (engine_set[0] == engine_set[1]
                                             && engine_way_write[0] == engine_way_write[1]
                                             && engine_zero[0] == engine_zero[1]));

  // The three bubble slots decide together, so both copies and the banks act in one cycle.
  assert property (@(posedge clk) disable iff (reset_page !== 1'b0)
    (fill_go[0] == fill_go[1]) && (fill_go[0] == page_fill_valid) && (fill_waiting[0] == page_fill_waiting));

  // No transfer happens while the synchronized reset is asserted.
  assert property (@(posedge clk) !(ins_req_valid && ins_req_ready && !reset_n_sync));
  assert property (@(posedge clk) !(opd_req_valid && opd_req_ready && !reset_n_east));
  assert property (@(posedge clk) !(walk_fill_valid && walk_fill_ready && !reset_n_sync));
  assert property (@(posedge clk) !(fab_bcast_valid && fab_bcast_ready && !reset_n_east));

endmodule

// Page array: two banks, their arbiter and crossbar, the probe checks and the sweep sequencer.
module tlb_page_block
  import tlb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // PORT HEADS
  input  logic [1:0]            head_valid,
  input  logic [1:0][51:0]      head_vpage,

  // FILL ACCESS
  input  logic                  fill_valid,
  input  logic [2:0]            fill_op,          // probe read or fill write
  input  logic                  fill_bank,
  input  logic [7:0]            fill_set,
  input  logic [7:0]            fill_upper_set,
  input  logic [WAYS-1:0]       fill_way_write,
  input  logic [63:0]           fill_word,

  // HIT WAYS AND SELECTED WORDS
  input  logic [1:0]            port_hit,
  input  logic [1:0][1:0]       port_hit_way,
  input  logic [WAYS-1:0]       page_disable,
  output logic [1:0][63:0]      result_word,
  output logic [1:0]            result_one,
  output logic [1:0]            result_multiple,

  // PROBE RESULT
  output logic                  probe_valid,
  output logic [WAYS-1:0]       probe_link,
  output logic [WAYS-1:0]       probe_ways_valid,
  output logic [WAYS-1:0]       probe_uncorrectable,
  output logic [15:0]           probe_lru,

  // SWEEP
  input  logic                  sweep_start,
  input  logic                  sweep_init,
  input  logic                  sweep_stop,
  input  logic [7:0]            sweep_first_row,
  input  logic [7:0]            sweep_last_row,
  input  logic [1:0]            sweep_banks,
  output logic                  sweep_active,
  output logic [7:0]            lookup_half,
  output logic [WAYS-1:0][3:0]  lookup_group_index,
  input  logic [WAYS-1:0][31:0] lookup_group
);

  // ARBITER
  logic [1:0] grant;
  logic [1:0] head_bank;

  assign head_bank[0] = head_vpage[0][0];
  assign head_bank[1] = head_vpage[1][0];

  tlb_bank_arbiter u_arbiter (
    .clk        (clk),
    .reset      (reset),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .grant      (grant)
  );

  // SWEEP SEQUENCER
  logic [1:0][2:0]             sweep_op;
  logic [7:0]                  sweep_set;
  logic [1:0][WAYS-1:0]        sweep_way_write;
  logic [1:0][WAYS-1:0][63:0]  stored_word;
  logic [1:0]                  stage3_probe;
  logic [1:0][WAYS-1:0]        link_match;
  logic [1:0][15:0]            lru_field;

  tlb_page_sweep #(.WAYS(WAYS)) u_sweep (
    .clk           (clk),
    .reset         (reset),
    .start         (sweep_start),
    .init          (sweep_init),
    .stop          (sweep_stop),
    .first_row     (sweep_first_row),
    .last_row      (sweep_last_row),
    .bank_enable   (sweep_banks),
    .active        (sweep_active),
    .cmd_op        (sweep_op),
    .cmd_set       (sweep_set),
    .cmd_way_write (sweep_way_write),
    .stored_word   (stored_word),
    .lookup_half   (lookup_half),
    .lookup_group_index  (lookup_group_index),
    .lookup_group        (lookup_group)
  );

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [2:0]      cmd_op;
    logic            cmd_source;
    logic [7:0]      cmd_set;
    logic [7:0]      cmd_upper_set;
    logic [WAYS-1:0] cmd_way_write;
    logic [1:0]      port_here;

    assign port_here[0] = grant[0] & (head_bank[0] == bank[0]);
    assign port_here[1] = grant[1] & (head_bank[1] == bank[0]);

    // Engines use a bank only when no head is waiting or while the ports are held, so no grant is
    // overridden.
    always_comb begin
      cmd_op = BANK_NONE;
      cmd_source = 1'b0;
      cmd_set = head_vpage[0][8:1];
      cmd_upper_set = head_vpage[0][15:8];
      cmd_way_write = fill_way_write;
      if (fill_valid && fill_bank == bank[0]) begin
        cmd_op = fill_op;
        cmd_set = fill_set;
        cmd_upper_set = fill_upper_set;
      end else if (sweep_op[bank] != BANK_NONE) begin
        cmd_op = sweep_op[bank];
        cmd_set = sweep_set;
        cmd_way_write = sweep_way_write[bank];
      end else if (port_here[1]) begin
        cmd_op = BANK_LOOKUP;
        cmd_source = 1'b1;
        cmd_set = head_vpage[1][8:1];
        cmd_upper_set = head_vpage[1][15:8];
      end else if (port_here[0]) begin
        cmd_op = BANK_LOOKUP;
      end
    end

    tlb_page_bank #(.WAYS(WAYS)) u_bank (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .cmd_op          (cmd_op),
      .cmd_source      (cmd_source),
      .cmd_set         (cmd_set),
      .cmd_upper_set   (cmd_upper_set),
      .cmd_way_write   (cmd_way_write),
      .fill_word       (fill_word),
      .port_hit        (port_hit),
      .port_hit_way    (port_hit_way),
      .page_disable    (page_disable),
      .result_word     (result_word[bank]),
      .result_one      (result_one[bank]),
      .result_multiple (result_multiple[bank]),
      .stage3_probe    (stage3_probe[bank]),
      .stored_word     (stored_word[bank]),
      .link_match      (link_match[bank]),
      .lru_field       (lru_field[bank])
    );
  end

  // PROBE CHECKS
  tlb_page_probe #(.WAYS(WAYS)) u_probe (
    .clk                 (clk),
    .reset               (reset),
    .stage3_probe        (stage3_probe),
    .stored_word         (stored_word),
    .link_match          (link_match),
    .lru_field           (lru_field),
    .probe_valid         (probe_valid),
    .probe_link          (probe_link),
    .probe_ways_valid    (probe_ways_valid),
    .probe_uncorrectable (probe_uncorrectable),
    .probe_lru           (probe_lru)
  );

  // INVARIANTS
  // Each bank serves one requester a cycle: no engine command meets a port grant on its bank.
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(fill_valid && |(grant & {head_bank[1] == fill_bank, head_bank[0] == fill_bank})));
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !((sweep_op[0] != BANK_NONE || sweep_op[1] != BANK_NONE) && grant != 2'b00));

endmodule

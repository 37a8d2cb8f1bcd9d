// Purge marks, one per upper-level set and way.
module tlb_mark_vector #(
  parameter int WAYS = 8,
  parameter int UPDATES = 3
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          clear,

  // MARKING
  input  logic [UPDATES-1:0]            update_valid,
  input  logic [UPDATES-1:0][7:0]       update_set,
  input  logic [UPDATES-1:0][3:0]       update_bits,

  // PAGE-SWEEP LOOKUPS
  input  logic [7:0]                    lookup_half,  // copies of one bit, each for sixteen pairs
  input  logic [WAYS-1:0][3:0]          lookup_group_index,   // upper set [7:4]
  output logic [WAYS-1:0][31:0]         lookup_group,         // eight sets of that half, four ways each

  // UPPER INVALIDATION
  input  logic [7:0]                    walker_set,
  output logic [3:0]                    walker_bits           // a cycle after the set
);

  logic [255:0][3:0] mark;
  logic [127:0][3:0] half_mark;

  // STORAGE BY GROUPS OF SIXTEEN SETS
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic group_enable;
    logic group_clk;

    always_comb begin
      group_enable = clear | reset;
      for (int update = 0; update < UPDATES; update++) begin
        group_enable = group_enable | (update_valid[update] & (update_set[update][7:4] == 4'(group)));
      end
    end

    tlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar member = 0; member < 16; member++) begin : g_set
      localparam int SET = group * 16 + member;
      logic [3:0] next;
      logic [3:0] stored;

      always_comb begin
        next = mark[SET];
        for (int update = 0; update < UPDATES; update++) begin
          if (update_valid[update] && update_set[update] == 8'(SET)) begin
            next = next | update_bits[update];
          end
        end
      end

      always_ff @(posedge group_clk) begin
        if (clear || reset) begin
          stored <= 4'd0;
        end else begin
          stored <= next;
        end
      end

      assign mark[SET] = stored;
    end
  end

  // LOOKUPS
  // A page row only links to upper sets whose bit 0 equals its own bit 7, so the half is chosen
  // once for all lookups.
  for (genvar set_pair = 0; set_pair < 128; set_pair++) begin : g_half
    assign half_mark[set_pair] = lookup_half[set_pair / 16] ? mark[2 * set_pair + 1] : mark[2 * set_pair];
  end

  // The lookup is split over two cycles: a group of eight sets here, the set and way in the sweep.
  logic [15:0][31:0] group_mark;

  for (genvar group = 0; group < 16; group++) begin : g_group_mark
    assign group_mark[group] = half_mark[group * 8 +: 8];
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_lookup
    assign lookup_group[way] = group_mark[lookup_group_index[way]];
  end

  always_ff @(posedge clk) begin
    walker_bits <= mark[walker_set];
  end

endmodule

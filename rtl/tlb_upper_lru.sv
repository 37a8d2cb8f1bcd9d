// Pairwise-order LRU of the four upper-level ways, one entry per set.
module tlb_upper_lru
  import tlb_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // TOUCHES, INSTRUCTION PORT FIRST
  input  logic [1:0]      touch_valid,
  input  logic [1:0][7:0] touch_set,
  input  logic [1:0][1:0] touch_way,

  // READ FOR A FILL
  input  logic [7:0]      read_set,
  output logic [5:0]      read_order
);

  logic [255:0][5:0] order;

  // STORAGE BY GROUPS OF SIXTEEN SETS
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic group_enable;
    logic group_clk;

    assign group_enable = reset
                          | (touch_valid[0] & (touch_set[0][7:4] == 4'(group)))
                          | (touch_valid[1] & (touch_set[1][7:4] == 4'(group)));

    tlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar member = 0; member < 16; member++) begin : g_set
      localparam int SET = group * 16 + member;
      logic [5:0] after_first;
      logic [5:0] next;
      logic [5:0] stored;

      assign after_first = (touch_valid[0] && touch_set[0] == 8'(SET))
                           ? order_touch(order[SET], touch_way[0]) : order[SET];
      assign next = (touch_valid[1] && touch_set[1] == 8'(SET))
                    ? order_touch(after_first, touch_way[1]) : after_first;

      always_ff @(posedge group_clk) begin
        if (reset) begin
          stored <= 6'd0;
        end else begin
          stored <= next;
        end
      end

      assign order[SET] = stored;
    end
  end

  // READ
  // The read takes two cycles, the group of sixteen sets first and then the set, because the flops
  // of all 256 sets are spread over the band.
  logic [15:0][5:0] group_order;
  logic [3:0]       read_member;

  always_ff @(posedge clk) begin
    group_order <= order[16 * read_set[7:4] +: 16];
    read_member <= read_set[3:0];
    read_order <= group_order[read_member];
  end

endmodule

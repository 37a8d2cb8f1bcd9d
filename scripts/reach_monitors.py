#!/usr/bin/env python3
"""Write copies of four RTL files with monitors for the survivors of mutant draw 13.

Each monitor prints one line starting with ``MON<number>`` in a cycle where the
fault of that survivor of draw 13 (``runs/r22_draws.rst``) would change a
register, in a run of the design with no mutant. A run with no such line
shows that the fault is not reached in that run; a line shows where it is.
The monitors only print: the copies have the same logic as the originals.

  reach_monitors.py RTL_DIR OUT_DIR

The bench is then built with the four copies in place of the files of the
same name and run in the twelve runs, for example with
``scripts/survivor_traces.py``. The monitors are:

* MON3: a fill's probe decodes page way 1 with the syndrome of word bit 9
  (link upper-way bit 0), whose link compare the mutant breaks.
* MONLONE: the operand port touches a set of LRU group 2 (sets 32 to 47),
  10 or 12 in a cycle where the instruction port does not touch that group,
  and the touch changes the set's order. Draw 13 no. 90 loses such a touch
  in group 2, and draw 12 no. 91 and no. 104 in groups 10 and 12.
* MON96: the LRU group of set 0 is clocked while the instruction port's touch
  is not valid, its set field is 0, and a touch of its way field would change
  set 0's order; the mutant applies that touch. MON96S, its control, prints
  the first such cycle whether or not the order would change.
* MON104: at DECIDE the fill's upper victim differs from the one of the cycle
  before; the mutant latches the victim of the cycle before. MON104S, its
  control, prints each DECIDE that asks for a replacement.
* MON107: the instruction copy's upper compare (update 0) marks a way of set
  113 that is not yet marked; the mutant drops that mark.
"""

import os
import sys


def patch(text, anchor, insert, before=False):
    if text.count(anchor) != 1:
        sys.exit("anchor not found exactly once: " + anchor.splitlines()[0])
    return text.replace(anchor, insert + anchor if before else anchor + insert, 1)


LRU_SET = """      if (SET == 0) begin : g_mon96
        always @(posedge clk) if (!reset && group_enable && !touch_valid[0] && touch_set[0] == 8'd0
                                  && order_touch(order[0], touch_way[0]) != order[0])
          $display("MON96 phantom touch of set 0 way %0d changes order %b at %0t", touch_way[0], order[0], $time);
        logic mon96s_seen = 1'b0;
        always @(posedge clk) if (!reset && !mon96s_seen && group_enable && !touch_valid[0] && touch_set[0] == 8'd0) begin
          mon96s_seen <= 1'b1;
          $display("MON96S first cycle with set field 0 not valid and group 0 clocked at %0t", $time);
        end
      end
"""

LRU_GROUP = """    if (group == 2 || group == 10 || group == 12) begin : g_mon_lone
      always @(posedge clk) if (!reset && touch_valid[1] && touch_set[1][7:4] == 4'(group)
                                && !(touch_valid[0] && touch_set[0][7:4] == 4'(group))
                                && order_touch(order[touch_set[1]], touch_way[1]) != order[touch_set[1]])
        $display("MONLONE group %0d: lone operand touch of set %0d way %0d changes order at %0t",
                 group, touch_set[1], touch_way[1], $time);
    end
"""

MARK = """      if (SET == 113) begin : g_mon107
        always @(posedge clk) if (!reset && !clear && update_valid[0] && update_set[0] == 8'd113
                                  && (update_bits[0] & ~mark[113]) != 4'd0)
          $display("MON107 mark of set 113 bits %b from update 0 at %0t", update_bits[0], $time);
      end
"""

PROBE = """  always @(posedge clk) if (checked && syndrome[1] == 7'h1c)
    $display("MON3 probe of way 1 with a single error in word bit 9 at %0t", $time);
  always @(posedge clk) if (checked && syndrome[1] == 7'h0b)
    $display("MON3S probe of way 1 with a single error in word bit 1 at %0t", $time);

"""

FILL = """  logic [1:0] mon_victim_q;
  always @(posedge clk) begin
    mon_victim_q <= encode4(upper_victim);
    if (!reset && state == DECIDE && encode4(upper_victim) != mon_victim_q)
      $display("MON104 victim at DECIDE %0d differs from the cycle before %0d (write %b replace %b) at %0t",
               encode4(upper_victim), mon_victim_q, do_write, replace, $time);
    if (!reset && state == DECIDE && do_write && replace)
      $display("MON104S replacement decided, victim %0d at %0t", encode4(upper_victim), $time);
  end

"""


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rtl, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)

    def read(name):
        with open(os.path.join(rtl, name)) as handle:
            return handle.read()

    def write(name, text):
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)
        print(os.path.join(out, name))

    text = read("tlb_upper_lru.sv")
    text = patch(text, "      assign order[SET] = stored;\n", LRU_SET)
    text = patch(text, "      assign order[SET] = stored;\n" + LRU_SET + "    end\n", LRU_GROUP)
    write("tlb_upper_lru.sv", text)

    text = read("tlb_mark_vector.sv")
    write("tlb_mark_vector.sv", patch(text, "      assign mark[SET] = stored;\n", MARK))

    text = read("tlb_page_probe.sv")
    write("tlb_page_probe.sv", patch(text, "  // DECODE", PROBE, before=True))

    text = read("tlb_fill.sv")
    anchor = "  always_ff @(posedge clk) begin\n    if (state == DECIDE) begin\n      replace_set <= fill_vpage[15:8];"
    write("tlb_fill.sv", patch(text, anchor, FILL, before=True))


if __name__ == "__main__":
    main()

r02: placement after the RTL timing fixes
=========================================

Commit 8dc3666, ``make place place-report check-floorplan equivalence
equivalence-placed`` from an empty build folder, 8 threads.

r01 met timing only after repair resized 9,403 instances, and its worst paths
were logic that the RTL could shorten: the walk request register behind the
32-entry select and ``walk_req_ready``, the fill probe's check-bit tree in the
read cycle, the sweep's mark read (an adder and a 256-set select), the upper
LRU read over flops spread along the page block, and the tag compare in the
compare cycle. Each moved in the RTL:

* The miss queue chooses the next walk a cycle ahead into registers, and the
  walk register loads only when it is empty.
* The probe computes syndromes in one cycle and decodes them in the next.
* The mark read registers its set address and the marks beside the vector.
* The upper LRU is read in two steps, a group of 16 sets and then the set.
* Space and tag are compared in the upper read cycle beside the macros.

The hit latency stays 6 cycles and the bench's figures are unchanged.

::

   worst slack max 48.9
   tns max 0.0
   worst slack min -4.2
   tns min -16.8

   u_queue.closed[28] -> u_queue.offer_vpage[41]   slack 48.9
   u_queue.sent[12]   -> u_queue.offer_vpage[15]   slack 51.6
   u_queue.valid[30]  -> u_queue.offer_vpage[44]   slack 52.6
   u_queue.valid[30]  -> u_queue.offer_data[26]    slack 55.8

Synthesis gave 66,316 cells (15,577 registers). The outline came out at
506.36 x 112.59 um, core 55,679 um2, and the floorplan check passed every item
(16 chains of 973 to 974 flops). Both equivalence checks passed: the
synthesized netlist against the RTL, and the placed netlist with its chains
against the RTL, with ``scan_en`` held low and the run started from reset.

The worst paths are now the miss queue's choice of the next walk. At the
833.3 ps of the ECO revision every path loses about 36 ps, which leaves about
+13 ps there at placement.

Global routing of the placed design still overflows 684 gcell edges, almost
all on M4 and M6 in the bands north and south of the macro row:

::

   M2    24.28%   2 / 0 / 88
   M4    38.58%   2 / 0 / 275
   M6    39.77%   2 / 0 / 318
   Tightest area (118.6, 2.3) (120.8, 4.6) um: 113%; 0.8% of the die above 100%

A trial of the stock clock tree and global routing on r01's placement (not
part of this record's commit, so only an indication) kept setup at +3.7 ps
and left 751 overflowing edges. The overflow must be removed before detailed
routing. The M6 power straps in the bands take about a tenth of M6 there, and
are the first thing to move.

.. image:: r02_placed.png

Not run: clock tree, routing, the whole sign-off. Hold is with ideal clocks.

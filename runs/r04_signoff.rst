r04: routed design and the first whole sign-off
===============================================

Commit 7f7ab5e, ``make final route-report equivalence-routed checks-routed``
from an empty build folder (8 threads), then ``signoff run
signoff/belperite_tlb.toml -j 8`` (39 minutes), both in a worktree of that
commit. The lock was not compared there, because the worktree has no lock
folder beside it; ``signoff lock`` passes in the project itself.

Flow
----

The clock tree is a BUFx12 tree from ``clk`` at the middle of the north edge.
The 28 SRAM clock pins leave the clock net while the tree is built and are then
hung, each through its own BUFx4, on the net above the nearest ungated leaf.
After the tree the chains are reordered leaf by leaf, which cut the scan hops
between leaves from 9,071 to 2,807, and hold is repaired only at the ends below
a 5 ps margin. Hold repair added 1,140 buffers in all, against about 8,900
before these two changes. The walk end widened to 49.4 um, and a 0.192 um gap
between the page banks cleared eight router spacing markers at their shared
edge.

Global route still overflows 9 gcell edges, each one track over the reduced
capacity of M2, M4 or M6 with free tracks left. It is listed as open, and
detailed routing of the same database leaves no marker.

Sign-off
--------

::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 17 ports meet logic with no buffer or pad between: fab_bcast_valid, scan_out[0], ...
   FAIL  slack        37 of 39 items passed
         fail hold/func/FF: -0.000772 ns, u_origins.origin[98]/QN to u_queue.g_entry[24].stored_upper_data[38]/SI
         fail hold/shift/FF: -0.000772 ns, the same path
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 20.9 % (at most 3), 146 mV at u_page.g_bank[1].u_bank.g_way[4].u_page_sram.u_macro
         fail drop/VSS: 13.663 % (at most 3), 95.6 mV at u_page.g_bank[1].u_bank.u_lru_sram.u_macro
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 465 of 'Max. vertical width of M6 : 640nm'
         fail rule/V7.M7.EN.1: 83 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   OPEN  mutants      18 of 30 and 11 of 20 caught (the bench of this commit)
   ERROR record       runs/signoff.csv has no row for belperite_tlb
   SIGNOFF FAIL belperite_tlb (not signed off): 23 passed; failed: ir, drc, slack, electrical, record; open: mutants

Every other check passed: placement, size, structure, grid, design,
crossings, equiv, lvs, parasitics, corners, coverage (99.4% of lines and
branches), rtl, bench, macros, routing (no router marker), gatesim, power,
exceptions, constrained, clocks, sdc, goals and faults.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +59.4 / +164.6 / +213.0 ps
   * - hold slack, func SS / TT / FF
     - +18.9 / +11.7 / -0.8 ps
   * - setup slack, shift SS
     - +7.62 ns
   * - clock latency (SS), skew, port skew
     - 328 ps, 53.8 ps, 12.4 ps
   * - router violations
     - 0
   * - DRC markers outside the stock classes
     - 548
   * - die, core
     - 505.98 x 112.59 um (56,968 um2), core 55,637 um2
   * - placed cells, cell area, utilization
     - 80,124, 12,263 um2, 63.6%
   * - synthesized cells
     - 65,825
   * - power on the workload
     - 201.4 mW (macros 181.2 mW)
   * - static IR drop
     - 20.9% on VDD, 13.7% on VSS
   * - wire length
     - 1,015,620 um

Causes and what followed
------------------------

* The ports: ``fab_bcast_valid`` never got a port buffer, because its only
  load is a gate that also drives ``fab_bcast_ready``, and the restitch after
  the tree tied each ``scan_out`` straight to its chain's last flop and
  deleted the port buffer. Placement repair now buffers every bare port and
  marks the port nets dont-touch, and the restitch ends each chain on the
  port buffer (c1ff0a1).
* Hold: the routed repair aimed at 3 ps, and sign-off's extraction reads that
  scan hop 4 ps lower. The margin is now 8 ps (424b317).
* DRC: by the places of the markers against the grid, both rules fall on the
  via stacks that join the M5 straps straight to the M8 mesh since the M6
  straps went: an M6 pad under a 1.6 um M8 strap is taller than 640 nm, and
  the M7 pads leave V7 short of enclosure. This was read from the marker
  places, not checked shape by shape. Not fixed yet.
* IR drop: the worst points are the page SRAMs of bank 1 in the south half of
  the page block, far from the bump rows, which are one source point per bump
  on the thin M9 straps at mid-height. The grid from M5 to M9 and the source
  model both need work. The run's macro power (181 mW) is about twice the
  91 mW that the specification takes for IR analysis; whether the figures of
  the limits file were added to the macros' own Liberty power was not
  settled. Not fixed yet.

.. image:: r04_routed.png

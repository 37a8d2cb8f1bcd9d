r05: whole sign-off after the port and hold fixes
=================================================

Commit 424b317 (the flow of c1ff0a1 and 424b317 on the bench of 07f55dc),
``make final route-report checks-routed equivalence-routed`` from an empty
build folder, then ``signoff run signoff/belperite_tlb.toml -j 6`` (about 39
minutes), both in a worktree of that commit without the lock folder beside it.
CI repeated the flow at da8ba71 from a fresh clone and got the same routed
figures.

r04 failed two port groups and a 0.8 ps hold miss. Placement repair now
buffers any port that meets logic bare and marks the port nets dont-touch; the
restitch after the tree starts and ends each chain on the port buffers; the
routed hold repair aims at 8 ps. Both items pass now:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 20.884 % (at most 3), 146 mV at u_page.g_bank[1].u_bank.g_way[4].u_page_sram.u_macro (271.377, 35.376)
         fail drop/VSS: 13.659 % (at most 3), 95.6 mV at u_page.g_bank[1].u_bank.u_lru_sram.u_macro (356.077, 28.224)
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 467 of 'Max. vertical width of M6 : 640nm'
         fail rule/V7.M7.EN.1: 81 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   ERROR record       runs/signoff.csv has no row for belperite_tlb
   SIGNOFF FAIL belperite_tlb (not signed off): 26 passed; failed: ir, drc, record

The mutants check passed with the bench's new directed tests (28 of 30 and 17
of 20). With ``signoff/pending`` as committed after this run, the same items
read open rather than failed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r04
     - r05
   * - setup slack, func SS / TT / FF (ps)
     - +59.4 / +164.6 / +213.0
     - +18.4 / +161.8 / +204.1
   * - hold slack, func SS / TT / FF (ps)
     - +18.9 / +11.7 / -0.8
     - +21.3 / +14.7 / +4.1
   * - clock latency at SS, skew, port skew (ps)
     - 328, 53.8, 12.4
     - 326, 62.5, 19.5
   * - ports without a buffer
     - 17
     - 0
   * - placed cells, cell area
     - 80,124, 12,263 um2
     - 80,094, 12,236 um2
   * - router markers, deck markers
     - 0, 548
     - 0, 548
   * - power, IR drop on VDD
     - 201.4 mW, 20.9%
     - 201.3 mW, 20.9%
   * - global-route overflow (edges)
     - 9
     - 10
   * - mutants caught
     - 60% and 55%
     - 93% and 85%
   * - coverage, lines and branches
     - 99.4%, 99.4%
     - 99.6%, 99.6%

The setup slack at SS fell from 59.4 to 18.4 ps. The worst path was not read
against r04's, so the cause (the dont-touch port nets, which keep repair off
the port buffers, or only another placement) is not known yet. At the 833.3 ps
of the ECO revision that leaves too little.

The own checks on the routed design passed: 16 chains flushed, no control
output unknown after reset, SLVT 5.4%, utilization 63.2%, port registers
within 29.3 ps of their mean arrival at SS (27.5 ps at FF, window 30 ps). The
routed netlist is equivalent to the RTL.

IR drop and the two deck rules are unchanged from r04, with the causes given
there. Not run: metal density fill, ``--record``, and any timing at 833.3 ps.

.. image:: r05_routed.png

ECO rounds of the 1.2 GHz revision
==================================

Each round is ``flow/eco/roundN.tcl``, run by ``make ecoN`` on the routed
database of the round before it (round 1: the routed base, that of r09 in the table). Setup is at SS
(0.63 V, 100 C) at 833.3 ps with 5% OCV and 25 ps of uncertainty, hold at FF
with 8 ps. The flow's figures use its own extraction, sign-off's its own. Cells
are counted against the base's placed cells by ``make eco-changes``
(added, removed, resized including threshold swaps, moved), from db59751 on
as the cells that any round changed against the round before.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 16 16 12 12 8 14

   * - round
     - script, commit
     - base
     - setup WNS / TNS at SS (ps)
     - hold at FF (ps)
     - cells changed, round / all
     - SLVT share
     - equivalence
     - sign-off
   * - 0
     - none (the base as routed), 2455283
     - r09
     - flow +7.8 / 0, 0 ends failing
     - flow +11.6
     - 0 / 0
     - 5.3%
     - r09
     - not run at 833.3 ps
   * - 1
     - ``flow/eco/round1.tcl``, 3b81b1c, run r10 at d042f8e
     - round 0
     - flow +15.4 / 0; sign-off +23.6 / 0
     - flow +11.6; sign-off +7.6
     - 2 / 2
     - 5.4%
     - equivalent (own job, exit 0); sign-off equiv passes
     - SIGNOFF PASS (r10)

Round 1 read the failing and nearest ends of the base at 833.3 ps. None
failed in the flow's timing: the two worst, ``u_queue.offer_vpage[0]`` and
``offer_vpage[28]`` at +7.8 and +8.1 ps, end the miss queue's offer select,
whose leader, valid and closed flags pass 14 to 18 gates, mostly RVT. The
round aims at 10 ps past the period, since sign-off read the routed base up
to 7 ps below the flow, and swapped two gates on those paths to SLVT. Its
groups for wire-bound ends (port response, probe syndrome, fill page number),
which earlier bases needed, selected nothing here. The round changed 2 cells,
rerouted their nets, left no router marker, and kept the power grid, the
macros and the clock tree as they were (``make check-eco-frozen``).

Sign-off on round 1 (r10) read +23.6 ps of setup at SS, 8 ps better than the
flow's figure, and hold +7.6 ps at FF, the base's own worst hold end. Its
frozen check found no change to ports, pins, pin order, outline, logic, clock
tree, M8, V7, M9 or V8, and the goal on cells changed read 2 of 3,184. The
round is the last, so the 1.2 GHz revision is round 1. No round resized a
clock buffer, so the frozen check's handling of one is untried.

Round 1 again with the routed hold margin
-----------------------------------------

Round 1 was written to keep 8 ps of hold at each edited cell, while the routed
repair keeps 12 ps because the flow's extraction read hold up to 9.6 ps above
sign-off's (r08). Both now read ``ROUTED_HOLD_MARGIN`` of ``flow/config.mk``
(98aec9c, 59594bc), and the round's procs moved to ``flow/eco_edits.tcl``
(df46981). ``flow/config.mk`` is an input of the floorplan stamp, so ``make eco
TOOL_THREADS=8`` at db59751 rebuilt the base from the floorplan on and then
round 1, in 7 min 33 s. The synthesized netlist was reused.

The routed repair inserted 296 and then 6 hold buffers and ended at +12.152
ps, and the round swapped the same two gates as before::

    ECO swap: _111149_ OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_SL
    ECO swap: _107772_ OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_SL
    ECO round 1: period 833.3 ps, setup SS WNS 15.4 ps, TNS 0.0 ps, 0 ends failing; hold FF WNS 11.6 ps, 0 ends failing

Both swaps passed the round's hold test at 12 ps as they had at 8 ps, so the
higher target changed nothing. The results equal those of the build before the
change:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - file
     - SHA-256 before
     - SHA-256 after
   * - base ``6_final.def``
     - 241c0b612e97...
     - same
   * - base ``6_final.v``
     - 6842afff853d...
     - same
   * - round 1 ``6_final.def``
     - 7b3b10ac6013...
     - same
   * - round 1 ``6_final.v``
     - b5a4668dab40...
     - same

The databases and extractions of both are equal too. The GDS files differ only
in the dates of their library and structure records (298 records of each), and
KLayout's ``strmcmp`` finds no difference in either layout. ``make
check-eco-frozen`` passes with the taps (6,909), rows (2,698) and placement
blockages (20) as in the base, and ``make eco-changes`` reads 2 cells changed
in any round. The seven faults of the round checks fail as they must
(``signoff run ... --only faults``, 7 of 7). The whole sign-off was not run
again, because its layout and netlist inputs are unchanged.

Release 1.3 runs round 1 again, unchanged, on the patched base
(``runs/r21_patch.rst``). It made the same two swaps and read the same flow
figures (+15.4 ps setup at 833.3 ps, +11.6 ps hold), and its cells are
counted against the patched base's 79,631 (budget 3,185).

Round 1 on the base of release 1.4
----------------------------------

Release 1.4 lays the base out again from the fixed RTL (``runs/r26_record.rst``),
and round 1 runs unchanged on it (``make eco`` at 8263c5b). The new base already
keeps 38.2 ps of setup at 833.3 ps in the flow's timing, more than the round's
10 ps aim, so no group of the round selects a cell::

    ECO before: setup WNS 38.2 ps, TNS 0.0 ps, 0 ends; hold WNS 12.1 ps
    ECO: 0 cells to SL for u_queue.offer_*
    ECO: 0 cells resized for g_copy*.u_port.rsp_* g_copy*.u_port.event_* u_page.u_probe.syndrome* u_fill.fill_vpage*
    ECO: 0 cells to SL for *
    ECO: 0 cells edited (swap 0, size 0), 0 nets to route again, 0 wires taken off

``make eco-changes`` reads 0 cells changed against the base's 80,234 (budget
3,209), with an SLVT share of 4.7%, and ``make check-eco-frozen`` passes. The
round's DEF is the base's byte for byte (``cmp``), so the 1.2 GHz revision of
release 1.4 is the base layout timed at 833.3 ps. Sign-off refuses a frozen
table whose start is the final layout itself (``error run: frozen.start is the
final layout itself``), so ``signoff/belperite_tlb_1200.toml`` carries no
``[frozen]`` table and no goal on cells changed while the round edits nothing,
and the two own checks above stand in for them.

Round 1 on the base of release 1.5
----------------------------------

Release 1.5 lays the base out again from its RTL with the core held at
503.55 x 110.43 um (``runs/r30_record.rst``), and round 1 runs unchanged on it
(``make eco`` at 395e366). The new base misses 833.3 ps by 8.2 ps at one end
in the flow's timing, the miss queue's offer data, so the first group of the
round swaps six cells on the paths into it to SLVT::

    ECO before: setup WNS -8.2 ps, TNS -8.2 ps, 1 ends; hold WNS 12.1 ps
    ECO: 6 cells to SL for u_queue.offer_*
    ECO: 0 cells resized for g_copy*.u_port.rsp_* g_copy*.u_port.event_* u_page.u_probe.syndrome* u_fill.fill_vpage*
    ECO: 0 cells to SL for *
    ECO: 6 cells edited (swap 6, size 0), 0 nets to route again, 0 wires taken off
    ECO round 1: period 833.3 ps, setup SS WNS 10.6 ps, TNS 0.0 ps, 0 ends failing; hold FF WNS 12.1 ps, 0 ends failing

The six cells (``_114851_``, ``_114858_``, ``_114859_``, ``_114860_``,
``_114874_`` and ``hold26003``) lie at x 206 to 223 um, y 5 to 10 um, in the
south band. A swap keeps the footprint and the pins, and the round asks
for no net to be routed again, but the detailed router's pass over the
database rewires 17 nets at the six cells, with the same pins (``make
net-changes``, and sign-off's ``nets_rerouted`` in r31). ``make eco-changes`` reads 6 cells changed against the base's 82,644
(budget 3,305) with an SLVT share of 6.6%, and ``make check-eco-frozen``
passes (taps 6,909, rows 2,698, placement blockages 20, supply wiring equal).
The round's DEF now differs from the base's, so
``signoff/belperite_tlb_1200.toml`` has its ``[frozen]`` table and its goal on
cells changed again, with the budget at 3,305. The equivalence job proved the
round's netlist equivalent to the RTL (``Verdict: EQUIVALENT (exit 0)``).
Sign-off of the revision (r31) reads setup +22.1 ps at SS, 11.5 ps above the
flow's +10.6 ps, and hold +4.6 ps at FF, 7.5 ps below the flow's +12.1 ps, and
its frozen check finds no change to ports, pins, pin order, outline, logic,
clock tree or the M8 and M9 straps (``runs/r30_record.rst``).

r21: the F1 patch on the released base
======================================

Design fault F1 (``doc/design_review.rst``) is fixed in ``rtl/tlb_page_sweep.sv``
at 7affa9b: a stop that comes in the cycle of the page sweep's start is kept,
so the sweep starts with its reads done and ends at once. The released
databases carry the old page sweep, so the fix goes into them as a scripted
patch and not as a new layout. ``make patch`` (``flow/patch.mk``) runs it on the
routed base, and the 1.2 GHz round 1 then runs on the patched base.

Start
-----

The base is rebuilt from ``rtl/`` with ``rtl/release_1_2/tlb_page_sweep.sv`` in
place of the fixed file (``RELEASED_RTL_FILES`` in ``flow/flow.mk``). That
file equals the page sweep of release 1.2 byte for byte. Synthesis of that
list in a separate folder gave the release's netlist again (SHA-256
15f0f5f2...), so the build's stamps kept the layout of release 1.2, whose
DEF has the SHA-256 of ``runs/r15_release.rst`` (241c0b61...). A build from a
clean folder is made by the release command (below).

Patch
-----

The stage synthesizes ``rtl/`` with the released settings into
``build/synth_fixed`` (the netlist that sign-off reads as ``files.synth``).
Only one register's next state differs between the two RTL versions,
``u_page.u_sweep.reads_done``, and its name is the same in both netlists.
``scripts/patch_cone.py`` takes the fan-in cone of its data pin from the new
netlist up to registers, macros and ports (40 cells), and finds the nets of
those leaves in the routed base by the names of their cells.
``flow/patch_round.tcl`` adds the cells, moves the data pin to the new cone,
and removes the 15 cells of the old cone, which then drive nothing. The
round's script (``flow/eco_round.tcl``) legalizes the 40 cells with every
other cell locked, routes 79 nets again (the new ones, the leaf nets that
gained a pin and the nets that lost one), refills, and extracts each corner.
The detailed router ended with 0 markers and the antenna check with 0
violations. No register is added, so the scan chains are those of the base,
and the patched netlist's scan shift simulation passed on all 16 chains.

The old cone was smaller because it shared the row compare and the state
decode of the sweep with other registers. The new netlist's cone is copied
whole, so those gates now exist twice. The old copies that still drive other
registers stay.

::

   make patch equivalence-patch checks-patch TOOL_THREADS=8
   PATCH: 40 cells added, 15 removed, 26 nets losing a pin routed again
   ECO: 40 cells edited (swap 0, size 0, add 40), 69 nets to route again, 13 wires taken off
   against base added    40  removed    15  resized     0  moved     0  cells    55  SLVT 5.3%
   PASS  supply wiring: 127173 lines, base 72d84190a7f3, round 72d84190a7f3
   PASS  macros: 26 placed, 0 changed against 26 in the base
   PASS  taps: 6909 placed, 0 changed against 6909 in the base

The list of changed cells with their types and places is in
``doc/integration.rst`` (Functional patch of release 1.3). The make target
writes it to ``build/flow/patch/changes.txt`` and the rerouted nets to
``build/flow/reports/asap7/belperite_tlb/patch/eco_rerouted_nets.txt``.

Timing
------

The flow's extraction reads the patched base as it read the released one:
setup +44.0 ps at SS and hold +11.6 ps at FF, with the same worst ends. The
patched register has room on both sides:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - path into ``u_page.u_sweep.reads_done``
     - start
     - slack
   * - setup, SS, 869.5 ps
     - ``u_page.u_sweep.next_row[2]``, six gates of the new cone
     - +339.6 ps
   * - hold, FF
     - ``u_reset_page.stage[1]``, a buffer and an AND gate
     - +68.6 ps

Round 1 on the patched base made the same two SLVT swaps as on the released
base and read the same figures (+15.4 ps setup, +11.6 ps hold at 833.3 ps),
with 2 of the 3,185 cells that the patched base allows.

Checks
------

* Own equivalence job, patched routed netlist against ``rtl/``: equivalent,
  3,040 compare points, 0 differences. Round 1 against ``rtl/``: the same.
* The same job on the released base against ``rtl/`` ends NOT-EQUIVALENT
  (exit 1, after about 10 minutes), first at an address pin of page bank 0's
  LRU file, so the job tells the two page sweeps apart.
* Sign-off, ``--only lock,design,equiv,rtl,frozen`` at de27d93 (before the
  frozen list lost the added cells, which placement does not judge):
  ``equiv`` passed (6 of 6 items, patched layout against the fixed RTL's
  netlist) and ``rtl`` passed (7 of 7, with the same 163 of 49,561 compare
  points resting on random runs as in release 1.2). ``--only frozen`` at
  0cbaf4a passed 11 of 11 items, with the 15 removed cells under ``except``.
* Sign-off, ``--only placement,macros,grid,routing,antenna,drc,lvs,corners,
  parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` at 0cbaf4a:
  every check that ran passed. Setup at SS +51.5 ps, hold at FF +7.6 ps, the
  figures of release 1.2. Setup at TT reads +169.2 ps against 167.5 ps, and
  at FF +206.6 against 206.4 ps. The worst TT end is now an input path into
  ``u_fabric.state``, which the patch did not touch. We did not trace which
  end of release 1.2 gave 167.5 ps. The patch can speed a path only where it
  took a load off a net (the old cone's inputs) or routed a net again. 0 router markers and 0 judged deck markers, and 79,631 placed cells.

The whole sign-off of both revisions follows in the record runs of release
1.3.

r26 to r29: release 1.4, its fixes and the new layout
=====================================================

Release 1.4 fixes design faults F2 to F7 (``doc/design_review.rst``), found
at the ports after release 1.3. The RTL change is commit 80a7acf, and each
fault has a bench case that fails on the RTL of release 1.3 and passes on
the fixed RTL:

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - fault
     - cause
     - fix
     - case, and its first failing line on release 1.3
   * - F3
     - ``tlb_miss_queue.sv``: a miss joined the previous cycle's leader
       after that leader had closed, and was never gathered
     - join the previous cycle's leader only while it is valid, a leader
       and not closed
     - ``test=misses``: ``ERROR cycle 9246: 1 ins lookups of va
       a8dc99f004035000 without response 200 cycles after the stream``
   * - F4
     - ``tlb_fabric_if.sv``: IDLE after a reset ignored an acknowledge still
       high from the other cores
     - ``fab_bcast_ready`` and the broadcast load wait for the registered
       acknowledge to be low
     - ``test=reset``: ``ERROR cycle 5598: fab_bcast_ready high after a
       reset before fab_quiesce_ack was sampled low``
   * - F5
     - ``tlb_fill.sv``: a fault checked before the purge reached the miss
       queue went straight to its answer
     - a packet taken with ``quiesced`` high in the cycle after its
       acceptance is dropped at its check and walked again
     - ``test=broadcasts``: ``ERROR cycle 25277: lookup whose fault answer
       came 0 cycles after the acknowledge: status 2, expected 1``
   * - F6
     - ``tlb_error_counters.sv``: a third read overwrote the waiting report
     - ``tlb_walk_if.sv`` holds ``walk_fill_ready`` low from a read until
       its report is loaded
     - ``test=errors``: ``ERROR cycle 2148: no counter report for the read
       accepted at cycle 2113``
   * - F7
     - ``tlb_walk_if.sv``: a walk loaded in the cycle after a fill's
       acceptance made its id outstanding before the check
     - no walk loads in the cycle after a packet's acceptance
     - ``test=spaces``: ``ERROR cycle 414: lookup after a kind 2 fill for
       its re-armed id: status 2, expected 1``
   * - F2
     - ``tlb_sweep.sv``: ``sweep_busy`` fell for the IDLE cycle between an
       origin-load sweep's CLEAR and the purge
     - ``purge_request`` counts in ``sweep_busy``
     - ``test=origin``: ``ERROR cycle 82954: walk_fill_ready high 7 cycles
       after the acknowledge at 82947``

The changed timing moved the random draws of ``test=errors``, and its case of
bad parity met by a space broadcast then found the segment of its page made a
fault by an earlier broadcast's random table changes. The case now makes its
segments and pages valid before the lookups (d98b149), as other directed
cases already did.

Layout
------

The block is laid out again from the fixed RTL with the scripts and settings
of release 1.3 (``make final`` at 8263c5b, 10 minutes at 8 threads), in place
of a functional patch of the released databases. The flow's own reports of
the routed base::

    OPEN  overflow: 14 gcell edges (listed as route-overflow)
    PASS  router DRC: 0 markers
    PASS  routed-setup: worst slack 76.8 ps
    PASS  routed-hold: worst slack 12.1 ps

Round 1 of the 1.2 GHz revision found 38.2 ps of setup at 833.3 ps and edited
no cell (``runs/eco.rst``), so the round's DEF equals the base's. The
equivalence job proved the routed base and round 1 equivalent to the RTL
(``Verdict: EQUIVALENT (exit 0)``), and the scan shift (16 chains), the
four-state reset run, the SLVT share (4.7%) and the utilization (63.4%)
passed on the routed base. The die is 505.71 x 112.59 um, 0.27 um narrower
than before, since the floorplan derives it from the synthesized cell area,
and the pins move along their edges (``doc/integration.rst``, Layout of
release 1.4). A build of release 1.3 at 92b932f on the same host gave the
DEF that these were compared with. The global route ends with 14 overflowing
edges against 10 on release 1.3's layout, in the same south band under the
page block.

.. figure:: r26_layout.png
   :width: 100%

   The base of r26 (and of r27, the same database): macros, standard cells
   and the M8/M9 straps, without signal wiring.

Sign-off
--------

Both revisions ran the whole sign-off with ``--record -j 6``, side by side,
in the working tree that made the layout:

::

   signoff run signoff/belperite_tlb.toml --record -j 6                          (r26, tree of 1b17c89, about 90 minutes)
   signoff run signoff/belperite_tlb_1200.toml -D round=eco1 --record -j 6       (r27, tree of 50f80f6, about 90 minutes)

The first try of r27 stopped at ``ERROR frozen  error run: frozen.start is
the final layout itself``, because round 1 edits nothing and its DEF equals
the base's. It was stopped, the 1.2 GHz configuration lost its ``[frozen]``
table and cell goal (``runs/eco.rst``), and r27 ran again. Commit 50f80f6
differs from 1b17c89 in that configuration and in documents. The
continuous-integration run of ``make test`` on a fresh clone of 1b17c89, with
an empty ``HOME``, passed beside them in 27 min 45 s, with coverage now in its
sign-off step (``PASS  coverage  3 of 3``).

r26, the base (869.5 ps):

::

   PASS  equiv        6 of 6 items passed, 697 s
   PASS  lvs          7 of 7 items passed, 855 s
   PASS  rtl          7 of 7 items passed, 1525 s
   PASS  bench        15 of 15 items passed, 1670 s
   PASS  coverage     3 of 3 items passed, 2077 s
   PASS  slack        39 of 39 items passed, 2152 s
   PASS  ir           2 of 2 items passed, 4543 s
   PASS  drc          3 of 3 items passed, 5042 s
   PASS  mutants      2 of 2 items passed, 5228 s
   PASS  faults       8 of 8 items passed, 28 s
   SIGNOFF PASS belperite_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

r27, the 1.2 GHz revision (833.3 ps, the same database):

::

   PASS  bench        15 of 15 items passed, 1184 s
   PASS  slack        39 of 39 items passed, 1533 s
   PASS  coverage     3 of 3 items passed, 3170 s
   PASS  ir           2 of 2 items passed, 3889 s
   PASS  gatesim      24 of 24 items passed, 4496 s
   PASS  drc          3 of 3 items passed, 5032 s
   PASS  mutants      2 of 2 items passed, 5179 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 30 s
   SIGNOFF PASS belperite_tlb_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The lines left out above are the other passing checks and their notes.
``frozen`` has nothing to judge in either run, the base being a new layout
and the 1.2 GHz revision the same database, and ``record`` wrote the figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (report.json of each run)
     - release 1.3, r24 / r25
     - base, r26
     - 1.2 GHz, r27
   * - setup slack, func SS / TT / FF (ps)
     - +51.5 / +169.2 / +206.6, and +23.6 / +133.0 / +170.4
     - +69.3 / +163.6 / +211.0
     - +33.1 / +127.4 / +174.8
   * - hold slack, func and shift, FF (ps)
     - +7.6
     - +6.9
     - +6.9
   * - clock latency / skew / port skew (ps)
     - 341.9 / 41.9 / 23.5
     - 334.3 / 41.9 / 22.1
     - 334.3 / 41.9 / 22.1
   * - workload power, of it macros (mW)
     - 123.9, 102.2, and 128.6, 106.0
     - 124.2, 102.2
     - 128.9, 106.0
   * - IR drop, worst rail
     - 1.91%, and 1.99%
     - 1.91% (13.4 mV)
     - 1.99% (13.9 mV)
   * - deck markers judged, stock markers not judged
     - 0, 56,106
     - 0, 57,403
     - 0, 57,403
   * - mutants all / control, coverage lines / branches
     - 93.3% / 90%, 99.6% / 99.6%
     - 93.3% / 85%, 99.6% / 99.6%
     - 93.3% / 85%, 99.6% / 99.6%
   * - purge release, mean and largest (cycles)
     - 696, 705
     - 696, 705
     - 696, 705
   * - all bench runs on the RTL (s)
     - 32.6, 37.0
     - 23.4
     - 25.3
   * - synthesized cells, placed cells, die
     - 65,919, 79,631, 505.98 x 112.59 um
     - 65,818, 80,234, 505.71 x 112.59 um
     - as r26

Setup at SS gains 17.8 ps on the base and 9.5 ps at 833.3 ps against the
revision of release 1.3 after its round, with no ECO edit. Hold at FF is 0.7
ps lower (+6.9 ps against +7.6 ps); the flow's routed hold on this layout is
+12.1 ps, 5.2 ps above sign-off's. The
default mutant draw leaves one more ``control`` survivor, number 101 (bit 2
of ``u_sweep.wait_count`` stuck at 0 in the local abort), which is not yet
classed. The bench took 23.4 and 25.3 s with the two runs side by side.

Release runs r28 and r29
------------------------

Commit 9a1d2aa, which adds r26's and r27's figures to ``runs/signoff.csv``.
A fresh clone with an empty build folder first ran the stages that ``make
signoff`` runs before the sign-off (``make final route-report
equivalence-routed checks-routed eco equivalence-eco1 views`` at 8 threads,
16 minutes, on the tree of 50f80f6, which differs from 9a1d2aa in that file
and documents only), then both sign-offs with the release bars, side by side:

::

   signoff run signoff/belperite_tlb.toml --release -j 6                          (r28)
   signoff run signoff/belperite_tlb_1200.toml -D round=eco1 --release -j 6       (r29)

They ran from 22:20 to 23:51 UTC. Both compared the locked limits and the
record:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS belperite_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS belperite_tlb_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of their reports equals r26's and r27's but the bench time, 27.2
s in r28 and 23.1 s in r29. The clone's base DEF and synthesized netlist have
the SHA-256 of the working build (``5b42ab21...`` and ``52797dbd...``), and
every view file of both revisions has the same SHA-256 in both builds but the
GDS files, whose write dates differ. KLayout's ``strmcmp`` found the base GDS
of both builds equal (exit 0). ``.ci/run`` on a fresh clone of 5de74f4 (this
record's later documents and ``tools/README.rst``) with an empty ``HOME``
passed in 27 min 25 s, beside r28 and r29.

Not checked here: mutant draws other than the default one, and ``strmcmp`` on
the 1.2 GHz revision's GDS, which is written from the same database.

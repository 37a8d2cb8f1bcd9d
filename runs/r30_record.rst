r30 to r33: release 1.5, the counter-read hang and a new layout
================================================================

Release 1.4 held ``walk_fill_ready`` low from the acceptance of a counter read
until the read's report was loaded into the walk request register, so that no
report was lost (fault F6). That load needs the walk request register empty.
An engine that holds ``walk_req_ready`` low while one of its answers waits at
``walk_fill_ready`` therefore hung the block after a read taken while a walk
waited in the register (fault F8, ``doc/design_review.rst``). The interface
puts no rule on when the engine takes a walk, so such an engine is legal.

Release 1.5 removes the hold (70e05a0), and the interface now bounds the
engine: it sends at most N counter reads whose reports it has not yet taken,
and N is 1, the counters' one report register (1615e61). Within that bound no
read loses its report and the fill channel stays open for every packet. The
bench (048555c) follows the bound in its engine model in every run and fails
a read of its own beyond it. ``test=errors`` gains the case of an engine with
one walker, and its case of three reads behind a held engine now sends each
read once the report before it was taken, with a packet behind each read
that must be accepted while the report waits:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - RTL of release 1.4
     - RTL of release 1.5
   * - one walker, read with walk 31 waiting
     - ``ERROR cycle 15906: one walker: answer to walk 0 not accepted within
       200 cycles of its release, a counter read accepted and walk 31
       waiting``, and no report, walk 31 or lookup response either
     - answer accepted 3 cycles after its release, walk 31 taken a cycle
       later, report (2) taken and both lookups answered within 65 cycles
   * - three reads behind a held engine, a packet behind each
     - ``ERROR cycle 2217: frame-bit error: way-disable packet not accepted
       within 100 cycles of read 0 at cycle 2117, its report waiting``
     - three reports of the frame-bit count, each packet accepted

The old form of the second case, three reads three cycles apart with no
report taken, is outside the interface now. The bench's rule check was seen
to fail on a scratch copy of the bench that sent a second read straight after
the first (``counter read accepted with 1 earlier reads whose reports the
engine has not taken, at most 1 allowed (bench)``). The random draws of
``test=random`` with seeds 1 to 3 gave the same summary lines as before, so
no read of theirs had to wait.

Layout
------

The first layout of the new RTL, with the scripts of release 1.4, derived a
die of 506.09 x 112.59 um (56,980 um2) from the synthesized cells, over the
56,970 um2 of the limits' die-area goal, and was not signed off. The
floorplan now holds the core at 503.55 x 110.43 um, which gives release 1.4's
die of 505.71 x 112.59 um (95d1428). The flow log prints both sizes::

    Outline: cells 11006.3 um2, macros 22939.8 um2, core 503.55 x 110.43 um (derived 503.93 x 110.43 um), die 505.71 x 112.59 um, utilization 61.0%

The flow's own reports of the routed base (``make final route-report
equivalence-routed checks-routed`` at 95d1428, about 5 minutes at 8
threads)::

    OPEN  overflow: 7 gcell edges (listed as route-overflow)
    PASS  router DRC: 0 markers
    PASS  routed-setup: worst slack 28.0 ps
    PASS  routed-hold: worst slack 12.1 ps
    PASS  SLVT share: 6.6% at most 28%, of 82644 standard cells
    PASS  utilization: 63.7% at most 70%

The equivalence job proved the routed base equivalent to the RTL, and the
scan shift passed on all 16 chains. Setup at 869.5 ps in the flow's timing is
48.8 ps lower than on release 1.4's layout (+76.8 ps), and round 1 of the 1.2
GHz revision, which edited nothing on release 1.4, now swaps six cells
(``runs/eco.rst``). Global routing ends with 7 overflowing edges, 7 fewer
than release 1.4's layout. The abstract keeps the outline, macros and straps
of release 1.4, and 464 of the 622 signal pins move along their edges
(``doc/integration.rst``, Layout of release 1.5).

.. figure:: r30_layout.png
   :width: 100%

   The base of r30: macros, standard cells and the M8/M9 straps, without
   signal wiring.

Sign-off
--------

Both revisions ran the whole sign-off with ``--record -j 6``, side by side,
in the working tree at 395e366, from 01:23 to 02:50 UTC. A
continuous-integration run of ``.ci/run`` on a fresh clone of 395e366 with an
empty ``HOME`` ran beside them for 31 minutes and passed; its routed base DEF
and synthesized netlist have the working build's SHA-256.

::

   signoff run signoff/belperite_tlb.toml --record -j 6                          (r30)
   signoff run signoff/belperite_tlb_1200.toml -D round=eco1 --record -j 6       (r31)

A first pair of these runs on the layout with the derived die was stopped
within two minutes, once the die area (56,980 um2) was seen to be over the
goal. r30, the base (869.5 ps):

::

   PASS  bench        15 of 15 items passed, 1445 s
   PASS  slack        39 of 39 items passed, 1522 s
   PASS  rtl          7 of 7 items passed, 1837 s
   PASS  coverage     3 of 3 items passed, 2686 s
   PASS  ir           2 of 2 items passed, 3748 s
   PASS  gatesim      24 of 24 items passed, 4217 s
   PASS  drc          3 of 3 items passed, 4542 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 24 s
   SIGNOFF PASS belperite_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

r31, the 1.2 GHz revision (833.3 ps, round 1):

::

   PASS  frozen       10 of 10 items passed, 564 s
   PASS  slack        39 of 39 items passed, 1437 s
   PASS  bench        15 of 15 items passed, 3309 s
   PASS  gatesim      24 of 24 items passed, 4214 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 17 s
   SIGNOFF PASS belperite_tlb_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

The lines left out above are the other passing checks and their notes.
``frozen`` finds no change to ports, pins, pin order, outline, logic, clock
tree or the M8 and M9 straps in r31, whose goal on cells changed reads 6 of
3,305 (6 resized, none added, removed or moved), and ``record`` wrote the
figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (report.json of each run)
     - release 1.4, r26 / r27
     - base, r30
     - 1.2 GHz, r31
   * - setup slack, func SS / TT / FF (ps)
     - +69.3 / +163.6 / +211.0, and +33.1 / +127.4 / +174.8
     - +40.7 / +154.1 / +198.2
     - +22.1 / +117.9 / +162.0
   * - hold slack, func and shift, FF (ps)
     - +6.9
     - +4.6
     - +4.6
   * - clock latency / skew / func port skew at SS (ps)
     - 334.3 / 41.9 / 19.6
     - 346.0 / 64.6 / 21.1
     - 346.0 / 64.6 / 21.1
   * - workload power, of it macros (mW)
     - 124.2, 102.2, and 128.9, 106.0
     - 125.3, 102.4
     - 130.1, 106.2
   * - IR drop, worst rail
     - 1.91%, and 1.99%
     - 1.86% (13.0 mV)
     - 1.93% (13.5 mV)
   * - deck markers judged, stock markers not judged
     - 0, 57,403
     - 0, 57,874
     - 0, 57,874
   * - mutants all / control, coverage lines / branches
     - 93.3% / 85%, 99.6% / 99.6%
     - 93.3% / 85%, 99.6% / 99.6%
     - 93.3% / 85%, 99.6% / 99.6%
   * - purge release, mean and largest (cycles)
     - 696, 705
     - 696, 705
     - 696, 705
   * - all bench runs on the RTL (s)
     - 23.4, 25.3
     - 34.3
     - 29.0
   * - synthesized cells, placed cells, die
     - 65,818, 80,234, 505.71 x 112.59 um
     - 66,043, 82,644, 505.71 x 112.59 um
     - as r30

Setup at SS is 28.6 ps lower on the base than in release 1.4 and 11.0 ps
lower at 833.3 ps, where round 1 makes up the base's miss in the flow's
timing. Hold at FF is 2.3 ps lower, and the flow's routed hold on this layout
(+12.1 ps) is 7.5 ps above sign-off's. The skew between the registers rose
from 41.9 to 64.6 ps, while the func port skew stays at 21.1 ps of the 43.5
ps window. The default mutant draw leaves the survivors of release 1.4,
numbers 18, 21, 93, 100 and 101. The bench took 34.3 and 29.0 s, with the
continuous-integration run on the same host. The release 1.4 figures of the
first column are those of r26 and r27.

Not checked here: mutant draws other than the default one, and the cause of
the higher register skew, which no limit bounds.

Release runs r32 and r33
------------------------

Commit 76d5be0, which adds r30's and r31's figures to ``runs/signoff.csv``.
A fresh clone with an empty build folder first ran the stages that ``make
signoff`` runs before the sign-off (``make final route-report
equivalence-routed checks-routed eco equivalence-eco1 views`` at 8 threads,
10 minutes), then both sign-offs with the release bars, side by side, from
03:02 to 04:12 UTC:

::

   signoff run signoff/belperite_tlb.toml --release -j 6                          (r32)
   signoff run signoff/belperite_tlb_1200.toml -D round=eco1 --release -j 6       (r33)

Both compared the locked limits and the record:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS belperite_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS belperite_tlb_1200: 31 passed; not applicable: antenna, rebuilt, levels

Every figure of their reports equals r30's and r31's but the bench time, 29.0
s in r32 and 26.5 s in r33. The clone's base and round-1 DEFs have the
working build's SHA-256 (``e49b9d6c...`` and ``ca86a104...``), and every view
file of both revisions has the same SHA-256 in both builds but the GDS files,
whose write dates differ. KLayout's ``strmcmp`` found the GDS of both
revisions equal in both builds (exit 0).

Not checked here: mutant draws other than the default one.

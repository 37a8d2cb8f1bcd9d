r19 and r20: release 1.2 of both revisions
==========================================

Commit afa5e01. A fresh clone of that commit with an empty build folder, then
``make signoff`` as one command (synthesis and layout at 8 threads, the routed
reports, equivalence and own checks, ECO round 1, its equivalence, the hand-off
views of both revisions), which ends with

::

   signoff run signoff/belperite_tlb.toml --release -j 6                          (r19, 78 minutes)
   signoff run signoff/belperite_tlb_1200.toml -D round=eco1 --release -j 6       (r20, 68 minutes)

The stages before the first sign-off took 9 minutes and the whole command 2
hours 36 minutes. Memory was not sampled in this run. The host also ran r18
and two mutant draws for most of that time, so the run times are longer than
on an idle host. Both runs compared the locked limits (``lock`` passes) and
checked the figures against ``runs/signoff.csv`` (``record`` passes), which r17
and r18 wrote with ``--record`` on the same bench. Release 1.2 differs from
release 1.1 in the bench only (``runs/r17_bench.rst``). The RTL, the
constraints, the flow and the layout of both revisions are those of release
1.1.

r19, the 1.15 GHz base (869.5 ps):

::

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  bench        15 of 15 items passed   (12 runs, rtl_simulation_s 20.1)
   PASS  coverage     3 of 3 items passed     (lines 99.644 %, branches 99.572 %)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed     (VDD 1.73%, VSS 1.91%, 13.4 mV)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed     (all 93.333 %, control 85 %)
   PASS  faults       7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS belperite_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

r20, the 1.2 GHz revision (833.3 ps, ECO round 1):

::

   PASS  lock         1 of 1 items passed
   PASS  frozen       10 of 10 items passed
   PASS  slack        39 of 39 items passed
   PASS  bench        15 of 15 items passed   (rtl_simulation_s 18.4)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed     (eco_cells_changed 2)
   PASS  faults       7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS belperite_tlb_1200: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base, r19
     - 1.2 GHz, r20
   * - setup slack, func SS / TT / FF (ps)
     - +51.5 / +167.5 / +206.4
     - +23.6 / +131.3 / +170.2
   * - hold slack, func and shift, FF (ps)
     - +7.6
     - +7.6
   * - clock latency / skew / port skew (ps)
     - 341.9 / 41.9 / 23.5
     - 341.9 / 41.9 / 23.5
   * - workload power, of it macros (mW)
     - 123.9, 102.2
     - 128.6, 106.0
   * - IR drop, worst rail
     - 1.91% (13.4 mV)
     - 1.99% (14.0 mV)
   * - deck markers judged
     - 0
     - 0
   * - mutants all / control, coverage lines / branches
     - 93.3% / 85%, 99.6% / 99.6%
     - 93.3% / 85%, 99.6% / 99.6%
   * - all bench runs on the RTL (s)
     - 20.1
     - 18.4

Every figure but the bench time equals r15's and r16's. The bench time was
30.1 and 30.9 s there. ``make picture`` on a second build of the same commit
writes a file equal to ``r09_layout.png`` (the same SHA-256), so that picture
is still the layout of the release:

.. figure:: r09_layout.png
   :width: 100%

   The base of r19 (and of r20, whose round resized two cells): macros,
   standard cells and the M8/M9 straps, without signal wiring.

``make views`` in the same command checked both revisions' SDC files
(``PASS  func scan_en held at 0`` at line 1883 of each func file). Every view
file of both revisions has the SHA-256 listed in ``runs/r15_release.rst``
apart from the GDS files, whose write dates differ. KLayout's ``strmcmp``
found no difference between each release GDS and that of a second build of
afa5e01 on the same host, made by ``make final route-report
equivalence-routed checks-routed eco equivalence-eco1 views`` at 8 threads.

``.ci/run`` on another fresh clone of afa5e01 with an empty ``HOME`` passed
(``make test``, 20 minutes).

Not checked here: the mutant draws other than the default one, which bind no
release and which ``runs/r17_bench.rst`` lists (eight of ten pass both bars).

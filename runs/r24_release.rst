r24 and r25: release 1.3 of both revisions
==========================================

Commit 66abafb. A fresh clone of that commit with an empty build folder, then
``make signoff`` as one command (synthesis of the release 1.2 and the fixed
RTL, the layout of the released base, the F1 patch, ECO round 1 on the
patched base, the equivalence jobs and own checks, the hand-off views of both
revisions, all at 8 threads), which ends with

::

   signoff run signoff/belperite_tlb.toml --release -j 6                          (r24, 72 minutes)
   signoff run signoff/belperite_tlb_1200.toml -D round=eco1 --release -j 6       (r25, 82 minutes)

The command ran from 22:19:53 to 01:04:24 UTC (2 hours 44 minutes; the
stages before the first sign-off took 11 minutes) and exited 0. ``time -v``
gave 11.6 GB as the largest resident set of one process. No other job ran on
the host until r25 had passed its bench; the continuous-integration run below
ran beside r25's gate simulation, deck and mutant checks. Commit 66abafb
differs from 235bfb4, on which r22 and r23 wrote ``runs/signoff.csv``, in
documents and in ``scripts/reach_monitors.py`` only, which no build step
reads. Both runs compared the locked limits (``lock`` passes) and checked the
figures against the record (``record`` passes).

The build gave the released base DEF of release 1.2 again (SHA-256
241c0b61..., as in ``runs/r15_release.rst``) and patched it to the DEF of
r22 (53cf13f8...).

r24, the patched base (869.5 ps):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 462 s
           note: placement: frozen.except allows 15 changes
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  equiv        6 of 6 items passed, 687 s
   PASS  slack        39 of 39 items passed, 716 s
   PASS  rtl          7 of 7 items passed, 1824 s
   PASS  bench        15 of 15 items passed, 1850 s
   PASS  coverage     3 of 3 items passed, 2508 s
   PASS  ir           2 of 2 items passed, 2940 s
   PASS  gatesim      24 of 24 items passed, 4014 s
   PASS  drc          3 of 3 items passed, 4079 s
   PASS  mutants      2 of 2 items passed, 4269 s
   PASS  faults       8 of 8 items passed, 20 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS belperite_tlb: 31 passed; not applicable: antenna, rebuilt, levels

r25, the 1.2 GHz revision (833.3 ps, round 1 on the patched base):

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 436 s
   PASS  frozen       10 of 10 items passed, 446 s
   PASS  slack        39 of 39 items passed, 928 s
   PASS  rtl          7 of 7 items passed, 1156 s
   PASS  bench        15 of 15 items passed, 1596 s
   PASS  gatesim      24 of 24 items passed, 4311 s
   PASS  drc          3 of 3 items passed, 4739 s
   PASS  mutants      2 of 2 items passed, 4886 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 19 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS belperite_tlb_1200: 31 passed; not applicable: antenna, rebuilt, levels

The lines left out above are the other 17 passing checks of each run and
their notes. The mutant survivors that sign-off names in both runs are
default-draw numbers 18 and 21 (``all``) and 93 and 100 (``control``), as in
r22 and r23 (``runs/r22_draws.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (report.json of each run)
     - base, r24
     - 1.2 GHz, r25
   * - setup slack, func SS / TT / FF (ps)
     - +51.5 / +169.2 / +206.6
     - +23.6 / +133.0 / +170.4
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
     - 93.3% / 90%, 99.6% / 99.6%
     - 93.3% / 90%, 99.6% / 99.6%
   * - purge release, mean and largest (cycles)
     - 696, 705
     - 696, 705
   * - all bench runs on the RTL (s)
     - 32.6
     - 37.0
   * - frozen: cells added / removed / resized, nets rerouted
     - 40 / 15 / 0, 96 (against the released base)
     - 0 / 0 / 2, 11 (against the patched base)

Every figure but the bench time equals r22's and r23's. The deck left
56,106 markers in its 15 stock rules unjudged in both runs, one more than on
the released layouts (56,105 in r11, r12, r15 and r16, whose records give
the count). Release 1.2's marker list was
not kept, so the new marker was not found. The only markers of two rules,
three of V1.S.4 and one of LIG.SDT.S.8, lie at x 316.2 to 317.4 um and y
110.8 to 111.2 um, about 2 um above the patch's cells ``patch_f1_36`` and
``patch_f1_37``. The bench took 32.6
and 37.0 s against 29.3 and 29.9 s there, with the rest of each sign-off
running beside it (``-j 6``). r25's 37.0 s leaves 3 s under the limit of 40 s.

``frozen`` counts 96 nets of the base as rerouted where ``runs/r21_patch.rst``
names the 79 that the patch gives the router. ``make net-changes``
(``scripts/net_changes.py``, added after this release's commit) read the two
DEFs of this build net by net: 40 new nets, 15 nets gone with the removed
cells, 39 with changed pins and wiring, and 2 nets, ``_042543_`` and
``_042818_``, whose pins did not change but whose wires the router moved by
0.108 um. No supply net changed. For round 1 it lists the same 11 nets as the
round's own list. ``doc/integration.rst`` now lists all of them.

Views
-----

``make views`` in the same command checked both revisions' SDC files (``PASS
func scan_en held at 0`` at line 1883 of each func file). Every view file of
both revisions has the SHA-256 listed in ``runs/r22_record.rst`` (r22's
build of 235bfb4) apart from the GDS files, whose write dates differ:

::

   build/views/base/SHA256SUMS
   4fa797e0bdaf...  belperite_tlb.gds     (r22: 39de094b215c...)
   build/views/eco/SHA256SUMS
   07f5a3b4db36...  belperite_tlb.gds     (r22: 7dffe2327e2a...)

Each Liberty view was written in a session with its corner alone. Read from
the base's views, the clock-to-output arcs of the 486 timed outputs range from
444 to 692 ps at SS, 323 to 494 ps at TT and 254 to 383 ps at FF, so the FF
view carries the fast corner's delays and not the slow ones.

KLayout's ``strmcmp`` found no difference (exit 0) between each release GDS
and that of a second build on the same host: the continuous-integration
clone of 078529e below, whose layout inputs are those of 66abafb, followed by
``make eco views net-changes picture`` at 8 threads. That build's view files
have the same SHA-256 as the release's, the GDS files apart, and its
``make net-changes`` wrote the 96 and 11 nets given above.

The layout picture is still ``r09_layout.png``. In the second build, ``make
picture`` (the released base) and ``scripts/layout_picture.py`` on the
patched base's DEF both wrote a file with its SHA-256, since the picture
shows macros, cell rows and the M8/M9 straps, and the patch's 55 cells do
not change a pixel.

.. figure:: r09_layout.png
   :width: 100%

   The patched base of r24 (and of r25, whose round resized two cells):
   macros, standard cells and the M8/M9 straps, without signal wiring.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of 078529e (66abafb with ``make net-changes``
and its notes) with an empty ``HOME`` passed (``make test``, 26 minutes, from
00:25 to 00:51 UTC, beside r25). Its sign-off bench run (``--only
lock,design,bench,mutants``) measured 41.4 s for all runs on the RTL, over
the 40 s of the targets, on a host that was also running r25's gate
simulation, and its bench check passed all the same.

Own checks of the same command
------------------------------

Read from the command's log: the routed base before the patch (router DRC 0
markers, routed setup +44.0 ps and hold +12.2 ps by the flow's extraction),
the patch (``PATCH: 40 cells added, 15 removed``; 55 cells changed against
the 3,184 of the 4% budget; supply wiring, macros, taps, rows and placement
blockages unchanged) and round 1 (2 cells resized to SLVT, SLVT share 5.4%).
The project's equivalence job ended ``EQUIVALENT (exit 0)`` on the routed
base against the release 1.2 RTL, on the patched base against the fixed RTL
and on round 1 against the fixed RTL. The scan shift simulation passed all 16
chains (973 to 974 stages) and the four-state reset run passed, on the routed
and on the patched base.

Not checked here: the mutant draws other than the default one, which bind no
release and which ``runs/r22_draws.rst`` lists.

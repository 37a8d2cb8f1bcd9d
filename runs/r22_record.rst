r22 and r23: whole sign-off of release 1.3's revisions
=====================================================

Commit 235bfb4, the bench final for release 1.3. A fresh clone of that commit
with an empty build folder, built by ``make signoff`` (synthesis of both RTL
lists, the layout of the released base, the F1 patch, round 1 and the views of
both revisions, at 8 threads), then in the same clone::

   signoff run signoff/belperite_tlb.toml --record -j 6
   signoff run signoff/belperite_tlb_1200.toml -D round=eco1 --record -j 6

The first ``make signoff`` of that clone asked for ``--release --record`` in
one run, which sign-off refuses ("CI and releases compare figures with the
record; write it in a run of your own"), so the two record runs came after
its build. They ran beside the mutant draws of ``runs/r22_draws.rst`` on a
loaded host. The release run, ``make signoff`` from a fresh clone with the
release bars, has not been made yet.

The clone's build gave the base DEF of release 1.2 again (SHA-256 241c0b61...,
as in ``runs/r15_release.rst``), and the patched DEF and round 1's DEF equal
those of the working build (53cf13f8... and fe8d3d1b...).

Base, r22
---------

::

   PASS  frozen       11 of 11 items passed, 602 s
   PASS  slack        39 of 39 items passed, 1196 s
   PASS  equiv        6 of 6 items passed, 1262 s
   PASS  coverage     3 of 3 items passed, 2200 s
   PASS  rtl          7 of 7 items passed, 2528 s
   PASS  bench        15 of 15 items passed, 2597 s
   PASS  gatesim      24 of 24 items passed, 4824 s
   PASS  drc          3 of 3 items passed, 5930 s
   PASS  mutants      2 of 2 items passed, 6072 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  faults       8 of 8 items passed, 26 s
   SIGNOFF PASS belperite_tlb: 30 passed; not applicable: antenna, rebuilt, levels, record

1.2 GHz revision, r23
---------------------

::

   PASS  frozen       10 of 10 items passed, 818 s
   PASS  gatesim      24 of 24 items passed, 5014 s
   PASS  drc          3 of 3 items passed, 5503 s
   PASS  mutants      2 of 2 items passed, 5672 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 31 s
   SIGNOFF PASS belperite_tlb_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

Its frozen check compares round 1 with the patched base: 2 cells resized and
11 nets rerouted, against the goal of 3,185 cells changed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2, base (r19)
     - r22, patched base
     - r23, 1.2 GHz
   * - setup WNS, func, SS / TT / FF (ps)
     - +51.5 / +167.5 / +206.4
     - +51.5 / +169.2 / +206.6
     - +23.6 / +133.0 / +170.4 ps
   * - hold WNS, FF (ps)
     - +7.6
     - +7.6
     - +7.6 ps
   * - clock latency, skew, port skew (ps)
     - 341.9, 41.9, 23.5
     - 341.9, 41.9, 23.5
     - 341.9, 41.9, 23.5 ps
   * - power, macros (mW)
     - 123.9 (102.2)
     - 123.9 (102.2)
     - 128.6 mW (106.0 mW)
   * - IR drop, worst rail
     - 1.91%
     - 1.91% (13.4 mV)
     - 1.99% (14.0 mV)
   * - mutants all / control, default draw
     - 93.3% / 85%
     - 93.3% / 90%
     - 93.3% / 90%
   * - coverage, lines / branches
     - 99.6% / 99.6%
     - 99.6% / 99.6%
     - 99.6% / 99.6%
   * - gate simulation
     - 24 of 24
     - 24 of 24, ``test=origin`` included
     - 24 of 24, ``test=origin`` included
   * - bench, all runs on the RTL (s)
     - 20.1
     - 29.3
     - 29.9 s
   * - longest purge release (cycles)
     - 705
     - 705
     - 705
   * - placed cells, cell area (um2)
     - 79,606, 12,152.7
     - 79,631, 12,154.4
     - 79,631, 12,154.4
   * - synthesized cells (``files.synth``)
     - 65,825
     - 65,919 (the fixed RTL's netlist)
     - 65,919

The setup and hold ends, clock figures, power and drop of the base are those
of release 1.2. The patch touched none of the worst paths. Its 40 cells add
1.7 um2 of cell area and its rerouted nets 218 um of wire. Setup at TT reads
1.7 ps better, with the worst TT end an input path into ``u_fabric.state``
(``runs/r21_patch.rst``). The bench's time grew with the windows of
``test=origin`` and the checks of the draw 7 and 8 survivors (``make bench``
gave 33.6 s on a more loaded host, and a quiet host has not timed it). The
synthesized count is that of the fixed RTL's own synthesis, which differs
from the released netlist by 94 cells of the tool's mapping, and which the
layout does not use beyond the patched cone.

``make picture`` draws the patched base the same as ``r09_layout.png`` (the
same SHA-256), because the picture shows macros, cell rows and the M8/M9
straps, and the 55 changed cells do not change a pixel.

Views
-----

``make views`` in the clone wrote both revisions' views. The base's abstract
is that of release 1.2, and the other base views change with the patch.

::

   build/views/base/SHA256SUMS
   53cf13f8040590e918daf56f2f9f64b3a39bdcd0f4e3cf8bb6d3ccb7ea2caddf  belperite_tlb.def
   39de094b215c479a3342dd6a214b855486e5a60d0cedaf2d0bb7392e320aa8f2  belperite_tlb.gds
   7c0871da3195ec7bc365feb44f56d2225a8a014ef512af1685699a3f70b9fd89  belperite_tlb.lef
   46d207d43a71faa99f603f71f1b490b2244e40832395152945e2c64339a66796  belperite_tlb.odb
   5e7fd5c6e52ae608bdb48ead71da00f378a365f6de6cb2afb4536d8cadb1dd92  belperite_tlb.v
   7dddb79e260007f09341ccf6b45e4460dac16b47c967428ad35a0f073e3b4b6a  belperite_tlb_ff.lib
   a49dfe2003a8b8d852ff6db6e45e3cca71495ef841f46851184ae1e2a0474966  belperite_tlb_ff.spef
   72335c73eca5e340b2d3dce332e079cacdee8a3c052afb84fe72257f1c1d3d91  belperite_tlb_func.sdc
   86530f737510670d48b5e910aececb0211af120394cc1566d433c067cf217b18  belperite_tlb_shift.sdc
   2fd70016c2fe1b7aa29cbdb84bbfdeba46a1b40c64cfa23d8ca284f3fe29d2a9  belperite_tlb_ss.lib
   a49dfe2003a8b8d852ff6db6e45e3cca71495ef841f46851184ae1e2a0474966  belperite_tlb_ss.spef
   367470ab883ad66be7d25f730d684b2c1a4e3dd62493fe9c043f4ed4f0bc326d  belperite_tlb_tt.lib
   a49dfe2003a8b8d852ff6db6e45e3cca71495ef841f46851184ae1e2a0474966  belperite_tlb_tt.spef

   build/views/eco/SHA256SUMS
   fe8d3d1bb3d26e5ec2915141a0ab5e55c207f9f5d820f9fe18cffe4abbedecb2  belperite_tlb.def
   7dffe2327e2a61c4ff4c3707e969ac54abc020499b1fc78e7b6bb462a8f0c4af  belperite_tlb.gds
   7c0871da3195ec7bc365feb44f56d2225a8a014ef512af1685699a3f70b9fd89  belperite_tlb.lef
   2ff99653955179c2307e6cf26bd114c34a14262a028fb01924299e1ae1a892b0  belperite_tlb.odb
   249787681ccc678b05779b9f2f5b6b93cc617cf3914cb2ea2c975c894f8a8888  belperite_tlb.v
   e5d829755621320f599cc5f831fbe6213c9713bb618f793fe739b13fa2e591e4  belperite_tlb_ff.lib
   b9fb6f44789975c1ed8a94ebcb9867e3761deb6822ebb49756a911702321933a  belperite_tlb_ff.spef
   9a8ecada5592878fb3e3bb954c319c58206a7ace7be2351bd1e78162b02f1a4e  belperite_tlb_func.sdc
   86530f737510670d48b5e910aececb0211af120394cc1566d433c067cf217b18  belperite_tlb_shift.sdc
   5020ba1c0e653e3460ccc30ef35481620168e20c5d0aa8aa83dba9d8cf51b4fb  belperite_tlb_ss.lib
   b9fb6f44789975c1ed8a94ebcb9867e3761deb6822ebb49756a911702321933a  belperite_tlb_ss.spef
   e56a201976d7c4afa9f5d8ca72983800cd6695e3a1d667be7dfb2a4833dbc598  belperite_tlb_tt.lib
   b9fb6f44789975c1ed8a94ebcb9867e3761deb6822ebb49756a911702321933a  belperite_tlb_tt.spef

Every other view file equals the working build's by SHA-256. The GDS files
differ in their SHA-256, and KLayout's ``strmcmp`` found no difference
between the clone's GDS and the working build's for either revision (exit 0).

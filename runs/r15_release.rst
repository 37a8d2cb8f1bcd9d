r15 and r16: release 1.1 of both revisions
==========================================

Commit 66526df. A fresh clone of that commit with an empty build folder,
then ``make signoff`` as one command (synthesis and layout at 8 threads, the
routed reports, equivalence and own checks, ECO round 1, its equivalence, the
hand-off views of both revisions), which ends with

::

   signoff run signoff/belperite_tlb.toml --release -j 6                          (r15, 67 minutes)
   signoff run signoff/belperite_tlb_1200.toml -D round=eco1 --release -j 6       (r16, 65 minutes)

The stages before the first sign-off took about 10 minutes and the whole
command 2 hours 23 minutes, with at most 23.1 GB of memory in use (sampled
every 20 s). Both runs compared the locked limits (``lock`` passes) and checked
the figures against ``runs/signoff.csv``, which r13 and r14 wrote with
``--record`` on the same bench (``record`` passes). Release 1.1 differs from
release 1.0 in the bench (``runs/r13_bench.rst``), in the func views, which
are now written with ``scan_en`` held at 0, in the ECO round's hold margin,
cell count and frozen checks, and in five new faults of the own checks. The
layout of both revisions is the same as release 1.0's.

r15, the 1.15 GHz base (869.5 ps):

::

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
         setup/func/SS: 0.051521 ns, u_queue.leader[30]$_DFFE_PP_/QN to u_queue.offer_vpage[28]$_DFF_P_/D
   PASS  bench        15 of 15 items passed   (12 runs, rtl_simulation_s 30.1)
   PASS  coverage     3 of 3 items passed     (lines 99.644 %, branches 99.572 %)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed     (VDD 1.73%, VSS 1.91%, 13.4 mV)
   PASS  drc          3 of 3 items passed     (0 judged markers; 56105 stock markers in 15 rules)
   PASS  mutants      2 of 2 items passed     (all 93.333 %, 28 of 30; control 85 %, 17 of 20)
   PASS  faults       7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS belperite_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

r16, the 1.2 GHz revision (833.3 ps, ECO round 1):

::

   PASS  lock         1 of 1 items passed
   PASS  frozen       10 of 10 items passed   (ports, pins, pin order, outline, logic, clock tree: 0 changes)
   PASS  slack        39 of 39 items passed
         setup/func/SS: 0.023572 ns, u_queue.leader[30]$_DFFE_PP_/QN to u_queue.offer_asi[3]$_DFF_P_/D
   PASS  bench        15 of 15 items passed   (rtl_simulation_s 30.9)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed     (VDD 1.81%, VSS 1.99%, 14.0 mV)
   PASS  drc          3 of 3 items passed     (0 judged markers; 56105 stock markers in 15 rules)
   PASS  mutants      2 of 2 items passed     (28 of 30, 17 of 20)
   PASS  goals        5 of 5 items passed     (eco_cells_changed 2, at most 3184)
   PASS  faults       7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS belperite_tlb_1200: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base, r15
     - 1.2 GHz, r16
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
     - 30.1
     - 30.9

Every figure equals r13's and r14's. ``scripts/layout_picture.py`` on the
release build's routed DEF writes a file equal to ``r09_layout.png`` (the
same SHA-256), so that picture is still the layout of the release:

.. figure:: r09_layout.png
   :width: 100%

   The base of r15 (and of r16, whose round resized two cells): macros,
   standard cells and the M8/M9 straps, without signal wiring.

``make views`` in the same command checked both revisions' SDC files
(``PASS  func scan_en held at 0`` at line 1883 of each func file) and wrote
these views. Against release 1.0, the func SDC and the three Liberty files
differ, and the rest is equal apart from the GDS write dates. KLayout's
``strmcmp`` found no difference between each release GDS and a second build's.
Base:

::

   241c0b612e97fec0baf8cb508990fce2a95ee98f847761c253a37344470caafd  belperite_tlb.def
   e04e712cd141e7196a5b77ca7a34ec3045a1823d1c4636e8c65e0ed2b4d04000  belperite_tlb.gds
   7c0871da3195ec7bc365feb44f56d2225a8a014ef512af1685699a3f70b9fd89  belperite_tlb.lef
   fb31d95796d24dbd091473a30e97cac4a38d797ccc0aa25355127090a50d7fe0  belperite_tlb.odb
   6842afff853d98f16383cfbd715b71fdc787297398e552a6b201113ab14ac0a8  belperite_tlb.v
   6a78d5e86848438e090968762d78d0b9662fa122a33b9fdf94982e226518d107  belperite_tlb_ff.lib
   0819c33027232d4601e991a9b1bf06addc89320d5d6a41f68b05144ae7fd1e4f  belperite_tlb_ff.spef
   91d815f14d89c3edfc3f9b9a8d6ec3040430165750be353e2f74c99095636019  belperite_tlb_func.sdc
   7cc806279448af061a739557b89cd480eb66ba3c6041898303a95a492866fa39  belperite_tlb_shift.sdc
   00eeff1e8368d355ad6f5df4bfe5a8cacabf434707ab2eefb42bf398760a33c0  belperite_tlb_ss.lib
   0819c33027232d4601e991a9b1bf06addc89320d5d6a41f68b05144ae7fd1e4f  belperite_tlb_ss.spef
   363b2a9e0f0135d60259d0130b51fb3656e0f18dafe3af0ac0072a8f6b9b3ed8  belperite_tlb_tt.lib
   0819c33027232d4601e991a9b1bf06addc89320d5d6a41f68b05144ae7fd1e4f  belperite_tlb_tt.spef

1.2 GHz revision:

::

   7b3b10ac601374d5be161cb0e793bf918851c02f639b29001844d52b6d246223  belperite_tlb.def
   60ef8c08089914ff1a9e283c9f9b6181d92ce950ab9097c9bd9d711efe583077  belperite_tlb.gds
   7c0871da3195ec7bc365feb44f56d2225a8a014ef512af1685699a3f70b9fd89  belperite_tlb.lef
   7eb709bb4efd5f7b0a1651ce78fb301b9df8fe1446a23c775c03b241409f21e1  belperite_tlb.odb
   b5a4668dab4044ae615e450733053ad8d670b1300561e90f2f023bd904306ad2  belperite_tlb.v
   a977916983b2721bc429c10795ea4e9fa0ab8811942da7634ab05cdfa439c094  belperite_tlb_ff.lib
   bc957438cb4efd2caaa541f3f7c3d51b0e5482676a663df832513c76cd2bf6c5  belperite_tlb_ff.spef
   70c90d49361de93746f83d461ed0a9b6e01690caa20dffd5e9e998149c293341  belperite_tlb_func.sdc
   7cc806279448af061a739557b89cd480eb66ba3c6041898303a95a492866fa39  belperite_tlb_shift.sdc
   2624488514716c8b3ba027b643795233af0049b02ec4bb1b019a25341589a4dc  belperite_tlb_ss.lib
   bc957438cb4efd2caaa541f3f7c3d51b0e5482676a663df832513c76cd2bf6c5  belperite_tlb_ss.spef
   5ce4606484130979f4df9867072d27ac56e71ccf7f465b6f5dbedc10ff9a0647  belperite_tlb_tt.lib
   bc957438cb4efd2caaa541f3f7c3d51b0e5482676a663df832513c76cd2bf6c5  belperite_tlb_tt.spef

Not checked here: the mutant draws other than the default one, which bind no
release but which ``runs/r13_bench.rst`` lists (seeds 2 to 6 under the bar of
``all``), and the deck on other windows (release 1.0 drew two other window
sets with no judged marker, on the same layout).

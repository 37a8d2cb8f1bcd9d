r11 and r12: release 1.0 of both revisions
==========================================

Commit d89ec25. A fresh clone of that commit with an empty build folder,
then ``make signoff`` as one command (synthesis and layout at 8 threads, the
routed reports, equivalence and own checks, ECO round 1, its equivalence, the
hand-off views of both revisions), which ends with

::

   signoff run signoff/belperite_tlb.toml --release -j 6                          (r11, 63 minutes)
   signoff run signoff/belperite_tlb_1200.toml -D round=eco1 --release -j 6       (r12, 61 minutes)

The stages before the first sign-off took 9 minutes; the whole command 2 hours
14 minutes, with at most 23.5 GB of memory in use (sampled every 20 s).
Both runs compared the locked limits (``lock`` passes) and checked the
figures against ``runs/signoff.csv`` (``record`` passes; r09 and r10 wrote
it). The release bars bind the bench's own runs for coverage and mutants,
without the five-way configuration's extra runs: lines and branches 99.6% and
mutants 93.3% / 85% by the design's own bench alone.

r11, the 1.15 GHz base (869.5 ps):

::

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
         setup/func/SS: 0.051521 ns, u_queue.leader[30]$_DFFE_PP_/QN to u_queue.offer_vpage[28]$_DFF_P_/D
   PASS  ir           2 of 2 items passed   (VDD 1.73%, VSS 1.91%, 13.4 mV)
   PASS  drc          3 of 3 items passed   (0 judged markers; 56105 stock markers in 15 rules)
         note: the deck ran on 123 of the die's 612 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS belperite_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

r12, the 1.2 GHz revision (833.3 ps, ECO round 1):

::

   PASS  lock         1 of 1 items passed
   PASS  frozen       10 of 10 items passed   (ports, pins, pin order, outline, logic, clock tree: 0 changes)
   PASS  slack        39 of 39 items passed
         setup/func/SS: 0.023572 ns, u_queue.leader[30]$_DFFE_PP_/QN to u_queue.offer_asi[3]$_DFF_P_/D
   PASS  ir           2 of 2 items passed   (VDD 1.80%, VSS 1.99%, 13.9 mV)
   PASS  drc          3 of 3 items passed   (0 judged markers; 56105 stock markers in 15 rules)
   PASS  goals        5 of 5 items passed   (eco_cells_changed 2, at most 3184)
   PASS  faults       3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS belperite_tlb_1200: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base, r11
     - 1.2 GHz, r12
   * - setup slack, func SS / TT / FF (ps)
     - +51.5 / +167.5 / +206.4
     - +23.6 / +131.3 / +170.2
   * - hold slack, func and shift, FF (ps)
     - +7.6
     - +7.6
   * - clock latency / skew / port skew (ps)
     - 341.9 / 41.9 / 23.5
     - 341.9 / 41.9 / 23.5
   * - placed cells, cell area, utilization
     - 79,606, 12,153 um2, 63.4%
     - 79,606, 12,153 um2, 63.4% (2 cells resized)
   * - workload power, of it macros (mW)
     - 122.4, 102.2
     - 127.0, 105.9
   * - IR drop, worst rail
     - 1.91% (13.4 mV)
     - 1.99% (13.9 mV)
   * - deck markers judged
     - 0
     - 0
   * - mutants all / control, coverage lines / branches
     - 93.3% / 85%, 99.6% / 99.6%
     - 93.3% / 85%, 99.6% / 99.6%

Every figure equals that of r09 and r10, which ran the same stages one by one
on an older build: the flow repeats exactly at 8 threads. ``make picture`` on
the release build writes a file equal to ``r09_layout.png`` (the same
SHA-256), so that picture is the layout of the release:

.. figure:: r09_layout.png
   :width: 100%

   The base of r11 (and of r12, whose round resized two cells): macros,
   standard cells and the M8/M9 straps, without signal wiring.

The views that the same command built (``SHA256SUMS`` of ``make views``; the
GDS files hold their write dates, so their sums differ from build to build,
while the records that are not dates are equal), base:

::

   241c0b612e97fec0baf8cb508990fce2a95ee98f847761c253a37344470caafd  belperite_tlb.def
   a5940e975532d7624d03001d52383b2649d23c562097be1a9fd9412ad36382a0  belperite_tlb.gds
   7c0871da3195ec7bc365feb44f56d2225a8a014ef512af1685699a3f70b9fd89  belperite_tlb.lef
   fb31d95796d24dbd091473a30e97cac4a38d797ccc0aa25355127090a50d7fe0  belperite_tlb.odb
   6842afff853d98f16383cfbd715b71fdc787297398e552a6b201113ab14ac0a8  belperite_tlb.v
   88fc18137ecd3e5dbdaf600df95d3e685ae3ef9e0f619a1b30680d333075d7b7  belperite_tlb_ff.lib
   0819c33027232d4601e991a9b1bf06addc89320d5d6a41f68b05144ae7fd1e4f  belperite_tlb_ff.spef
   9e7c0f7a0c00296bb2cdcc6d51ad752aa961e644bf2a7e73d672e957171c715a  belperite_tlb_func.sdc
   7cc806279448af061a739557b89cd480eb66ba3c6041898303a95a492866fa39  belperite_tlb_shift.sdc
   5ce6b8e8e956dd14e871841b8ac312d91c5484000edb23bffd676d86425956c1  belperite_tlb_ss.lib
   0819c33027232d4601e991a9b1bf06addc89320d5d6a41f68b05144ae7fd1e4f  belperite_tlb_ss.spef
   4ea80e57adc17dc69fbc5f4d7a04ae3b7c934b07327f350d2347ac740ae47cef  belperite_tlb_tt.lib
   0819c33027232d4601e991a9b1bf06addc89320d5d6a41f68b05144ae7fd1e4f  belperite_tlb_tt.spef

1.2 GHz revision:

::

   7b3b10ac601374d5be161cb0e793bf918851c02f639b29001844d52b6d246223  belperite_tlb.def
   d92db92d4f081f9578dbd3f849f321fffef167bbfb0bf8cf8596694345df0f14  belperite_tlb.gds
   7c0871da3195ec7bc365feb44f56d2225a8a014ef512af1685699a3f70b9fd89  belperite_tlb.lef
   7eb709bb4efd5f7b0a1651ce78fb301b9df8fe1446a23c775c03b241409f21e1  belperite_tlb.odb
   b5a4668dab4044ae615e450733053ad8d670b1300561e90f2f023bd904306ad2  belperite_tlb.v
   46ca804b51ce727dbf68821958f1c229554f34deea5505a48e2c80ab9559a004  belperite_tlb_ff.lib
   bc957438cb4efd2caaa541f3f7c3d51b0e5482676a663df832513c76cd2bf6c5  belperite_tlb_ff.spef
   e7428e96393b20b30c90e777b3e9d287fc648367d8c4edca677ee0c925784af4  belperite_tlb_func.sdc
   7cc806279448af061a739557b89cd480eb66ba3c6041898303a95a492866fa39  belperite_tlb_shift.sdc
   9edb30046a144d79c943134b0da668eac28fb234f81f2dee554610371d8b2446  belperite_tlb_ss.lib
   bc957438cb4efd2caaa541f3f7c3d51b0e5482676a663df832513c76cd2bf6c5  belperite_tlb_ss.spef
   d2fce87ed999ac3cb289bc76d00fa707c98441e83c733429503bae54fae3342d  belperite_tlb_tt.lib
   bc957438cb4efd2caaa541f3f7c3d51b0e5482676a663df832513c76cd2bf6c5  belperite_tlb_tt.spef

Second draws after the release
------------------------------

``--seed`` draws other deck windows and other mutants, for a review. Run on
the release build, each with ``--only`` and its own ``--out``:

* ``drc`` of the base with ``--seed 2`` (4 threads, 40 minutes) and of the
  1.2 GHz revision with ``--seed 3`` (33 minutes): both pass, 0 judged
  markers, each on another 123 of the 612 windows.
* ``mutants`` of the base with ``--seed 2``, on the bench of the release:
  FAIL. ``all`` caught 21 of 30 (70%, one more proved equivalent) against
  85%; ``control`` 15 of 20 (75%) against 70%. The default draw of r11
  caught 28 of 30 and 17 of 20. Survivors: the upper LRU (``stored[2]`` of
  set 192 stuck at 0, the inverted clock of group 12's gate, and the
  first-port compare of sets 214, 232 and 246), a mark-vector reset value,
  the fill's ``origin_busy`` and ``abort`` decodes, the page sweep's
  ``linked`` term, the origin set's ``covered`` compare, bit 0 of the purge
  origin, bit 19 of a transport slot, the miss queue's ``has_upper`` term
  and the sweep's ``origin_request`` condition.

The bench's directed upper-order case covered five sets in five LRU groups,
so a fault in any other set or group changed no victim that it checked. A new
run, ``test=lru`` (``tb/README.rst``), fills all 256 sets, gives each one of
the 24 orders and checks every victim, a group at a time; a copy of the RTL
with the first-port compare of set 232 broken fails it (and still passes
``test=misses``). On the same commit with that run added, ``--only
bench,coverage,mutants`` (default draw) passes: 14 of 14 bench items, lines
99.6%, branches 99.6%, mutants 28 of 30 and 17 of 20; ``--only gatesim``
(4 threads, 14 minutes) passes 22 of 22 items, the new run taking 153 to
164 s a start on the routed netlist. The second draw
(``--only mutants --seed 2``) still FAILS ``all``: 22 of 30 (73.3%); the
LRU compare survivors of sets 214, 232 and 246 are caught (``control`` 18 of
20, 90%), and so is the mark-vector reset value, while the inverted clock of
group 12's gate and ``stored[2]`` of set 192 survive. The latter: one replacement a set
reads only the three pairwise bits of its victim, and that set's order
needs this bit at 0. The other survivors have no test yet. The release runs
r11 and r12 were made with the bench before that run; neither whole sign-off
has run with it.

Open after the release, in the project's own checks: ``route-overflow``
in ``signoff/pending`` (10 gcell edges at the end of the global-route stage,
one track over on M4 or M6; detailed routing leaves no marker), kept as a
miss after three attempts (r07, r09). The bench's mutant score depends on
the draw: the second draw above misses the 85% bar.

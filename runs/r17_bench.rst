r17: the bench of release 1.2 and its mutant draws
==================================================

Release 1.1's bench passed the mutant bars on the default draw only. On the
draws ``--seed 2`` to ``--seed 6`` it caught 25, 25, 25, 24 and 22 of the 30
mutants of ``all`` against the bar of 26 (``runs/r13_bench.rst``). Reading the
54 survivors showed rules of ``doc/interface.rst`` that no check read, arrays
never filled to capacity, page victims checked in two of the four LRU fields,
upper LRU bits read in one polarity, and one unsent miss where the queue has 32
entries. The RTL and both layouts are unchanged in this release.

Cause and fix
-------------

Only the bench changed (``tb/``), in these steps:

* b9aa283, 2cc2c6f: speed. Each SRAM model resolves its instance path to a
  peek and flip target once at time 0, by the same substring rules, and does
  no work while nothing is pending. The model keeps running counts of
  outstanding lookups and walks, and builds message text only when it
  prints. Every run's output stayed identical, and the per-cycle cost of
  ``test=lru``'s replacement phases fell from about 85 to 20 us, of which the
  design alone takes 18 to 20 us.
* 4f95165: ready checks. Each lookup port must be ready in every cycle that
  none of the causes in ``doc/interface.rst`` covers, with each cause taken
  from what the bench sees at the ports (``tb/README.rst`` lists the windows
  and their approximations). Around a fill's bubble both ports are held
  together and come back only after a cycle in which no request waited.
* fbbd107: ``test=lru`` hits all 1,024 upper entries from both ports, then
  replaces every way of every set once (1,024 replacements), with the victim
  predicted from the hits seen and touches in one cycle and in consecutive
  cycles on neighbouring sets of one clock gate.
* 5d473fe: ``test=ways`` makes all 4,096 page entries resident and hits each
  from both ports, then checks a ninth page's victim in all four LRU fields of
  both banks.
* c28fd05, 103338c: a single error in each of link set bits 1 to 7 looked up
  from the instruction port (``test=errors``), ASIs 0 to 7 reloaded with the complement
  of their origin and purged under it (``test=spaces``), and 28 page misses
  held unsent behind a walk across a purge of their segment, in two rounds
  that together hold every miss-queue entry (``test=broadcasts``).

New checks seen to fail
-----------------------

Each check failed on a scratch copy of the RTL with the fault below and passes
on the RTL. The scratch copies are hand-made forms of the draws' mutants.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - scratch fault (draw and number of release 1.1)
     - first failure
   * - ready high
     - ``spare_next`` of the instruction port's skid inverted (seed 6 no. 9);
       ``response_drop`` without a waiting answer (seed 3 no. 97)
     - ``ins ready low at 320 with no cause`` in 11 runs;
       ``opd ready low at 286 with no cause``
   * - fill bubble
     - ``go`` of the instruction copy's slot ignores the operand head (seed 3
       no. 22)
     - ``ready ins 1 opd 0 after a fill held both ports from 7664, while a
       request waited``
   * - page capacity
     - bank 1 ``cmd_set[7]`` stuck at 1 (seed 6 no. 24)
     - ``lookup of a page with every page entry resident ...: no hit``
       (4,096 times)
   * - page victims
     - bank 0 LRU ``wmask[3]`` inverted, ``wmask[51]`` stuck at 1, bank 1
       ``wdata[51]`` stuck at 1 (seed 4 no. 26, seed 5 no. 9, seed 6 no. 27)
     - ``ninth page of LRU field 0, least recent way 3 ...`` and field 3
   * - upper LRU
     - set 192 pair (0,3) stuck at 0, set 187 bit 0 written 0, set 19
       instruction touch inverted (seed 2 no. 4, seed 6 no. 12, seed 3
       no. 94), and four more hand-made touch faults
     - ``replacement 2 of upper set 187: new segment ... in way 0, expected
       way 1``
   * - link set bit
     - instruction port ``flip[8]`` stuck at 0, ``in_link`` stuck at 0 in
       ``corrected`` (seed 3 no. 13, seed 5 no. 8)
     - ``... link set bit 7 flipped ...: hit``; counters ``7 7 0 0, expected
       0 7 0 0``
   * - second origin
     - ASI 7 origin bit 22 stuck at 0 (seed 4 no. 5)
     - ``lookup after a page purge of ASI 7's second origin ...: hit``
   * - unsent misses
     - the upper-entry clear of unsent misses stuck at 0 in any one of the
       32 queue entries (seed 2 no. 29, seed 6 no. 94)
     - ``page miss ... unsent at a purge of its segment, sent after the
       release with page-table origin ...``, for each of the 32 entries

No new check fails on the RTL, so ``signoff/pending`` gains no row. The first
form of the unsent-miss case held a single miss and caught the scratch fault,
which applied to every entry, but a draw of the bench at f02ee78 showed the
draw's mutant, which acts on one entry, surviving. 103338c fills every entry.

Bench time
----------

The twelve runs on the RTL, with the seconds from each run's log (Verilator's
wall time) and sign-off's own figure below them. Before is r13 (a98a9b3),
after is ``signoff run signoff/belperite_tlb.toml --only bench
-j 1`` at 103338c, on a host loaded with six mutant draws. ``rtl_simulation_s``
went from 30.2 to 20.2 s against the limit of 40.

::

   run              cycles before  after    seconds before  after
   workload             15,988     15,988        1.05       0.51
   conflicts             9,218      9,218        0.46       0.26
   misses               15,309     15,309        1.28       0.56
   broadcasts           22,629     25,232        0.95       0.69
   origin               51,306     51,306        1.95       1.46
   reset                 5,312      5,312        0.28       0.22
   errors               10,538     11,908        1.01       0.35
   ways                 19,633    156,178        1.75       3.82
   lru                 235,937    356,783       19.50      11.45
   spaces               14,743     22,871        0.76       0.49
   random, seed 1       20,090     20,090        0.82       0.34
   random, seed 2       18,329     18,329        0.66       0.43
   all                 439,032    708,524       30.5       20.6
   rtl_simulation_s                                30.2       20.2

Whole sign-off with ``--record``
--------------------------------

r17 used the project's build at 71d1288, whose bench is that of 103338c, with
6 cores beside the draws 7 to 10. The first r18 beside it ended with the
machine during its mutant stage, so r18 was made again at afa5e01, which
changes documents and ``tools/mutant_proofs.py`` only, from a build folder
rebuilt by ``make final route-report equivalence-routed checks-routed eco
equivalence-eco1 views`` at 8 threads, with 6 cores beside the release run.
Both wrote ``runs/signoff.csv`` and changed none of its figures: the workload
run is unchanged, so its power is too. The layout is that of r09, whose
picture is ``runs/r09_layout.png``.

::

   signoff run signoff/belperite_tlb.toml --record -j 6                       (r17, 83 minutes)
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed         (lines 99.6 %, branches 99.6 %)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed         (all 93.3 %, control 85 %)
   PASS  faults       7 of 7 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS belperite_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

::

   signoff run signoff/belperite_tlb_1200.toml -D round=eco1 --record -j 6    (r18, 82 minutes)
   PASS  frozen       10 of 10 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed         (all 93.3 %, control 85 %)
   PASS  goals        5 of 5 items passed         (eco_cells_changed 2)
   PASS  faults       7 of 7 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS belperite_tlb_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

``rtl_simulation_s`` was 17.9 s in r17 and 19.7 s in r18, against the limit of 40.

Mutant draws
------------

Each draw is ``signoff run signoff/belperite_tlb.toml --only mutants
[--seed N] --out build/mut_sN -j 2``, the six side by side at 103338c, where
the bench is final. Sign-off 1.6d sets aside a mutant that its own proof finds
equivalent and draws another, so some draws hold more than 30 mutants of
``all`` and the score counts the 30 that stand. The earlier columns are release
1.1's bench (a98a9b3) on the same seeds.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - draw
     - all, a98a9b3
     - all, 103338c
     - control, a98a9b3
     - control, 103338c
   * - default
     - 28 of 30, 93.3%
     - 28 of 30, 93.3%
     - 17 of 20, 85%
     - 17 of 20, 85%
   * - ``--seed 2``
     - 25, 83.3%
     - 27, 90.0%
     - 18, 90%
     - 18, 90%
   * - ``--seed 3``
     - 25, 83.3%
     - 28, 93.3%
     - 14, 70%
     - 16, 80%
   * - ``--seed 4``
     - 25, 83.3%
     - 27, 90.0%
     - 14, 70%
     - 14, 70%
   * - ``--seed 5``
     - 24, 80.0%
     - 27, 90.0%
     - 17, 85%
     - 17, 85%
   * - ``--seed 6``
     - 22, 73.3%
     - 26, 86.7%
     - 17, 85%
     - 18, 90%

Every draw passes both bars (26 of 30 and 14 of 20). Draw 4 sits on the
control bar and draw 6 on the ``all`` bar. A draw of the bench at f02ee78,
before the unsent misses held every queue entry, gave the same scores on
draws 1, 3 and 4 and 26 of 30 on draw 2, where seed 2 no. 29 survived.

Draws not written against
-------------------------

With no change to the bench after the six draws above (103338c), the draws
``--seed 7`` to ``--seed 10`` were made once each, at one core each, while
r17 and r18 ran. The new checks were not written against them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - draw
     - all
     - control
     - verdict
   * - ``--seed 7``
     - 24 of 30, 80.0%
     - 15 of 20, 75%
     - FAIL (all)
   * - ``--seed 8``
     - 24 of 30, 80.0%
     - 14 of 20, 70%
     - FAIL (all)
   * - ``--seed 9``
     - 26 of 30, 86.7%
     - 17 of 20, 85%
     - PASS
   * - ``--seed 10``
     - 26 of 30, 86.7%
     - 16 of 20, 80%
     - PASS

Draws 7 and 8 miss the ``all`` bar by two mutants each, so the bar is met on
eight of the ten draws, not on all. Both draws were made again at afa5e01
with ``-j 1``, with the same scores and survivors. Each survivor was then run
on that draw's own bench binaries with ``+signoff_mutant=N`` and ``+trace``
(the bench's switch that prints every accept, response, walk, fill and ready
change with its cycle) in the twelve runs and the five-way configuration's
two, and the traces were compared line by line with those of no mutant
(``+signoff_mutant=150``). Every run passed. Class (c) rows rest on reading
with identical traces, not on a proof, and no proof was run for these draws.

::

   draw | no. | set  | unit and signal                                        | cl | evidence
   -----+-----+------+--------------------------------------------------------+----+---------
   7    |   0 | all  | upper LRU set 14, instruction touch of way 0, pair (0,3) | d | 14 traces identical; a replay of test=lru's touches gives the design's bit at all four replacement reads
   7    |   3 | all  | operand port response_drop, answer_count[0] stuck at 0 | b  | workload: the operand drop moves from cycle 6421 to 6422 and two responses swap; the bench does not check that the 16-cycle drop comes (interface.rst, Lookup ports)
   7    |   8 | all  | tlb_sweep job_page_kind set by a space broadcast       | a  | 14 traces identical; read: acts only where a space broadcast meets bad upper parity, which no run makes
   7    |   9 | all  | tlb_walk_if walk_fill_ready, '!load' stuck at 1        | b  | all 14 traces differ (ready rises a cycle later after each walk is loaded); interface.rst, Walk-engine channel, fixes only when ready is low
   7    |  28 | all  | east reset synchronizer, stage[0] stuck at 1           | c  | 14 traces identical, test=reset included; read: the east half leaves reset a cycle early while every region behind it is still in reset
   7    |  32 | all  | upper LRU set 220, instruction touch of way 1, pair (1,2) | d | 14 traces identical; the replay gives the design's bit at every read of the pair
   7    |  90 | ctrl | tlb_sweep replace_pending cleared under origin_pending | c  | 14 traces identical; read: the fill engine never holds a replacement and an origin load at once
   7    |  97 | ctrl | tlb_fill abort term 'state == PROBE' stuck at 0        | c  | 14 traces identical; read: the abort comes a cycle later, in PROBE_WAIT, inside the 12-cycle QUIET wait
   7    | 100 | ctrl | mark vector set 218, lane 0 update condition stuck at 1 | a | 14 traces identical; read: set 218 is looked up only in test=lru, which has no upper sweep
   7    | 103 | ctrl | tlb_sweep counter[6] inverted on the last UPPER cycle  | c  | 14 traces identical; read: the counter is unused in TAIL and cleared on leaving it
   7    | 107 | ctrl | instruction port response_drop without its condition   | a  | 14 traces identical; read: acts only when an answer leaves in the cycle that wait_count reaches 15
   8    |   0 | all  | mark vector set 70, lane 1 update_set bit 3 inverted    | c  | 14 traces identical; read: lane 1 marks only sets 128 to 255, so neither set 70 nor 78 matches
   8    |   3 | all  | page bank 1 touch4 without the fill term               | b  | 14 traces identical; read: each checked page victim follows eight hits that rewrite the row's LRU field, and interface.rst gives no page replacement rule
   8    |   7 | all  | fill probe syndrome[15] inverted in probe_uncorrectable | a | 14 traces identical; read: no run puts a single error in set bit 0 of a word that a fill probes
   8    |   9 | all  | operand upper copy way 2 not enabled for sweep reads   | b  | broadcasts, random seed 1 and ways differ (three page broadcasts release after 313 cycles, not 59); interface.rst, Fabric channel, bounds only the release
   8    |  10 | all  | operand port check, syndrome[5] stuck at 1 in flip     | c  | 14 traces identical; read: the extra match is a double-error syndrome, whose data is never used
   8    |  29 | all  | tlb_fill uncorrectable_q load condition inverted       | c  | 14 traces identical; read: the probe's flags hold until the next fill, so DECIDE sees the same value
   8    |  90 | ctrl | page bank 1 probe3 stuck at 0                          | c  | 14 traces identical; read: probe3 enters only the lookup match, and probes use the link match
   8    |  92 | ctrl | instruction port hit_final, '!forced' stuck at 1       | a  | origin differs in a reload of the same origin (a hit with the frame its walk gives); a lookup after a load that changes the origin inside the window is not made
   8    |  96 | ctrl | miss queue pointer never loads on a take               | b  | 11 of 14 traces differ in walk order; interface.rst, Walk-engine channel, and tb/README.rst, Limits, leave the order free
   8    |  98 | ctrl | operand skid load, '!engine_hold' stuck at 1           | c  | 14 traces identical; read: the extra loads fill buffer registers whose valid stays low
   8    | 102 | ctrl | page bank 0 probe3 stuck at 0                          | c  | as no. 90
   8    | 106 | ctrl | page bank 1 LRU write without init4                    | b  | 14 traces identical; read: reset no longer clears bank 1's page LRU, which differs only after test=reset's resets and in the five-way random run, where no checked victim reads it

Of draw 7's survivors of ``all``, 1 is of class (a), 2 of (b), 1 of (c) and
2 of (d), and of ``control``, 2 of (a) and 3 of (c). Of draw 8's survivors of
``all``, 1 is of class (a), 2 of (b) and 3 of (c), and of ``control``, 1 of
(a), 2 of (b) and 3 of (c). These draws are a measure of the bench on faults
it was not written for, so they stand as they are.

Survivors
---------

Every survivor of the six draws survived release 1.1's bench too. The classes
are those of ``runs/r13_bench.rst``: (a) not reached, (b) reached but not
checked, (c) redundant logic, equivalent in the states that can be reached,
and (d) an upper LRU fault read only in the polarity that it leaves. The
evidence is the proof (below), a section of ``doc/interface.rst`` that leaves
the behaviour free, or reading. Rows marked "read" are inferred from the RTL
and the bench, and for the upper LRU from a model of ``test=lru``'s touches
that reproduces its trace for the four sets. The mutant benches of each draw
(``+signoff_mutant=N``) gave traces identical to the unmutated design's in
``test=lru`` for all four LRU rows and in seven runs for default no. 18 and seed
2 no. 23.

::

   draw    | no. | set  | unit and signal                                        | cl | evidence
   --------+-----+------+--------------------------------------------------------+----+---------
   default |  18 | all  | page LRU register file, bank 1, write clock inverted   | a  | read: the write lands half a cycle early, seen only by a probe of the same row three cycles after a hit; no run times one
   default |  21 | all  | tlb_delay u_fill_to_sweep, stage[0] reset stuck at 0   | c  | proof undecided; read as in r13
   default |  93 | ctrl | page block bank 0, cmd_source constant bit inverted    | c  | proof undecided (design and unit); read as in r13
   default | 100 | ctrl | tlb_fill page_valid_q load condition inverted          | c  | proof undecided; read as in r13
   default | 101 | ctrl | tlb_sweep wait_count bit 2 in TAIL stuck at 0          | c  | counterexample at a page SRAM ce_in only (frame 680); not shown at an output
   2       |   9 | all  | tlb_fill origin_busy decodes WRITE_WAIT                | c  | proof undecided; read as in r13
   2       |  11 | all  | page sweep linked[1] stuck at 1                        | c  | counterexample at a page SRAM address only (frame 764); not shown at an output
   2       |  23 | all  | upper LRU clock gate of group 12, clock inverted       | a  | read: seen only by a fill's LRU read in the cycle of a touch, which interface.rst leaves unordered (tb/README.rst, Limits)
   2       |  95 | ctrl | tlb_fill abort term 'state == DECIDE' stuck at 0       | b  | read as in r13 (one-cycle window)
   2       |  97 | ctrl | tlb_sweep pending_asi load enable stuck at 1           | c  | proof undecided; read as in r13
   3       |   3 | all  | tlb_sweep replace_pending cleared when not set         | c  | proof undecided; read as in r13
   3       |  16 | all  | instruction upper compare valid[0] stuck at 1 in mark  | c  | counterexample at an upper SRAM pin only (frame 1750); read: rewrites an all-zero word
   3       |  92 | ctrl | tlb_sweep job_asi IDLE branch in every state           | c  | proved (tlb_sweep alone, from reset, inputs free)
   3       |  93 | ctrl | tlb_sweep counter advances on the last UPPER cycle     | c  | proof undecided; read as in r13
   3       | 101 | ctrl | tlb_sweep space_mask loaded on every COMPOSE cycle     | c  | proof undecided; read as in r13
   3       | 107 | ctrl | tlb_fill force_asi loaded every cycle                  | c  | proof undecided; read as in r13
   4       |   4 | all  | upper LRU set 234, instruction touch of way 0 writes pair (0,1) as 0 | d | read: the only victim-1 read (round 1) follows an operand-port touch of way 0 that rewrites the bit
   4       |  21 | all  | page block bank 0 cmd_way_write bit 2 stuck at 0 idle  | c  | proof undecided (design and unit); read as in r13
   4       |  22 | all  | miss-queue entry 12 clock gate, clock inverted         | c  | proof undecided; read as in r13 (equal at RTL, timing only)
   4       |  93 | ctrl | miss queue pointer loads when no walk is taken         | b  | interface.rst, walk-engine channel, fixes no order of walks
   4       |  94 | ctrl | tlb_sweep walk_resume[0] stuck at 0                    | c  | proof undecided (wall budget); interface.rst fixes no walk timing outside the acknowledge-to-release window
   4       |  95 | ctrl | tlb_fill upper_seen inverted on abort                  | c  | proof undecided; read as in r13
   4       |  97 | ctrl | fab_bcast_ready returns a cycle late                   | b  | interface.rst, fabric channel, fixes ready low until the acknowledge falls, not the cycle it returns
   4       | 107 | ctrl | tlb_sweep composed stuck at 0                          | b  | interface.rst, fill kinds, kind 3, gives no time for the origin-load sweep
   4       | 108 | ctrl | tlb_fill replace_set loaded every cycle                | c  | proof undecided; read as in r13
   5       |  12 | all  | upper LRU set 61, pair (0,1) stuck at 1                | d  | read: at the round-1 read (order 0,3,2,1) no way is oldest and the fall-back picks way 0, the same victim; round 2 does not read the pair
   5       |  13 | all  | page sweep group[3][19] stuck at 1                     | b  | read: clears page way 3 words of sets 8 and 9 mod 16 at each sweep; the test=ways words in that place are not looked up after a sweep
   5       |  30 | all  | upper LRU set 117, instruction touch of way 1 or 2 clears pair (0,3) | d | read: the only victim-3 read (round 1) follows an operand-port touch, so the bit is right when read
   5       |  91 | ctrl | mark vector set 80 lane 0 update inverted              | a  | read as in r13
   5       |  94 | ctrl | tlb_sweep upper_all loaded in COMPOSE but its last cycle | c | proof undecided; read as in r13
   5       |  95 | ctrl | tlb_sweep local_abort without DRAIN                    | c  | counterexample at a page SRAM pin only; read: the purge starts a state later and still releases in time
   6       |   0 | all  | page sweep mark0[1] Q inverted                         | c  | proof undecided; read as in r13 (inverted twice)
   6       |   1 | all  | tlb_delay u_fill_bank stage[0] load enable stuck at 1  | c  | proof undecided; read as in r13
   6       |   4 | all  | mark vector set 10 lane 2 OR input bit 3 stuck at 0    | c  | proof undecided; read as in r13
   6       |   7 | all  | upper LRU set 244, instruction touch of way 2 keeps pair (0,2) | d | read: the only victim-0 read (round 0) follows an operand-port touch of way 2, and way 1 is second oldest there
   6       |  90 | ctrl | tlb_fill write_q loaded every cycle                    | c  | proof undecided; read as in r13
   6       |  93 | ctrl | instruction upper copy capture stuck at 1              | c  | proof undecided; read as in r13 (clock gating only)

Of the 17 survivors of ``all``, 2 are of class (a), 1 of (b), 10 of (c) and 4
of (d). Of the 20 of ``control``, 1 is of (a), 4 of (b) and 15 of (c).

Proofs of the redundant survivors
---------------------------------

Each survivor read as class (c) in release 1.1 was compared with the design
by ``tools/mutant_proofs.py``: the draw's mutated netlist with the mutant
selected against the same netlist with none, sequentially from four cycles of
reset with ``scan_en`` at 0, macros compared at their pins, 2 threads and 900
s each, three at a time. Where that did not decide, the mutated unit was
compared alone with its inputs free, which proves the design where it holds
and shows nothing where it fails.

Of the 25, one is proved, four end in a counterexample and 20 are undecided.
A run that ends without a proof is never counted as redundant.

::

   draw    | no.  | whole design, exit, s       | unit alone
   --------+------+-----------------------------+------------------------------
   default |  21  | undecided, 2, 734           | counterexample (decides nothing)
   default |  93  | undecided, 2, 844           | undecided, 850 s
   default | 100  | undecided, 2, 846           | counterexample
   default | 101  | counterexample, 1, 184      | counterexample
   2       |   9  | undecided, 2, 832           | counterexample
   2       |  11  | counterexample, 1, 225      | counterexample
   2       |  97  | undecided, 2, 840           | counterexample
   3       |   3  | undecided, 2, 790           | counterexample
   3       |  16  | counterexample, 1, 453      | counterexample
   3       |  92  | undecided, 2, 835           | proved, 0, 25 s
   3       |  93  | undecided, 2, 869           | counterexample
   3       | 101  | undecided, 2, 843           | counterexample
   3       | 107  | undecided, 2, 832           | counterexample
   4       |  21  | undecided, 2, 751           | undecided, 848 s
   4       |  22  | undecided, 2, 828           | counterexample
   4       |  94  | undecided, 2, 899           | counterexample
   4       |  95  | undecided, 2, 832           | counterexample
   4       | 108  | undecided, 2, 830           | counterexample
   5       |  94  | undecided, 2, 827           | counterexample
   5       |  95  | counterexample, 1, 282      | counterexample
   6       |   0  | undecided, 2, 832           | counterexample
   6       |   1  | undecided, 2, 835           | counterexample
   6       |   4  | undecided, 2, 846           | counterexample
   6       |  90  | undecided, 2, 839           | counterexample
   6       |  93  | undecided, 2, 836           | counterexample

The four counterexamples stop at a macro pin (``ce_in``, ``addr_in`` or
``we_in`` of a page or upper SRAM), which the check compares as a box. Each
mutant makes an SRAM access that the design does not make, within 360 to 900
cycles of random inputs. None was followed to an output, so these rows keep
class (c) with the counterexample as their evidence, not a proof. The 20
undecided runs ended at the budget, after the search found the mutated
register differing in the first frame. Any equivalence there holds only in
the states that the other units reach, which needs an invariant over about
15,600 registers. A run of seed 3 no. 92, whose unit proof holds, with three
times the budget was still undecided after 1,886 s, so the budget was not
raised for the rest. At the unit, 18 of the 20 give counterexamples made of
input sequences that the neighbouring units never produce.

The check was seen to fail on a caught mutant. Default no. 29,
``walk_req_kind[1]`` stuck at 1, ended in a counterexample at that output in
frame 604 (exit 1, 890 s). The 26 whole-design runs took 19,454 s of job time,
2 h 3 min elapsed on three slots.

The whole-design job compares the draw's own netlist with and without the
mutant, because sign-off's printed netlist has lost most register names and
the reference written from the RTL found no partner for 13,590 registers. The
draw's ``rtl1.sv`` equals the committed top.

Not done
--------

These were open at release 1.2. The section "After release 1.2" below
takes up the first two and answers seed 5 no. 13.

* The counterexamples at macro pins were not turned into tests. Each shows
  an SRAM access that the design does not make, but none was followed to an
  output, and the bench was final by then.
* The upper LRU survivors need a victim read after an instruction-port touch
  of the pair's other way in the set's one read of that pair. A fifth round
  for every set would cost about 81,000 cycles (read, not run).
* Default no. 18 and seed 2 no. 23 need a probe or fill timed into the cycle
  of a hit on the same row or set, which ``doc/interface.rst`` does not order.
* Seed 5 no. 13 needs a lookup of the ``test=ways`` words in page way 3 after
  a later sweep (about 30 cycles, read).
* Draw 7 no. 3 breaks a rule that ``doc/interface.rst`` fixes (ready falls
  once a miss response has waited 16 cycles), and the bench checks only that
  ready is high outside its causes, not that this drop comes. Draw 8 no. 9
  slows three page purges from 59 to 313 cycles, inside the bound. Draw 7
  no. 8, 100 and 107 and draw 8 no. 7 and 92 are not reached by any run.
  No check was added for them, because they were drawn to measure the final
  bench.

After release 1.2
-----------------

Draws again at the release
~~~~~~~~~~~~~~~~~~~~~~~~~~

The six draws were made again at 84eaab6, whose bench is that of 103338c, one
core each, and the scores equal those of the table above (all 28, 27, 28,
27, 27 and 26 of 30, control 17, 18, 16, 14, 17 and 18 of 20).

Counterexamples followed
~~~~~~~~~~~~~~~~~~~~~~~~

The four counterexamples at macro pins were followed to the outputs by reading
and by traces of the draws' mutant benches against the design.

* Seed 2 no. 11 clears a word whose link set bit 0 is flipped when its own
  upper way is marked, where the design keeps it. A fill takes an
  uncorrectable word before a free way, so the next fill into the row lands
  in another way. It was class (c) by reading and is class (b).
* Seed 3 no. 16 marks an invalid way 0 whose zero word matches a purge of
  tag 0, and the page sweep then clears words whose damaged link names that
  way, which the design keeps and later counts. Class (b).
* Default no. 101 starts the page sweep 4 cycles early, and every purge
  releases 4 cycles early (59 to 55, 313 to 309 and 696 to 692 cycles in
  ``test=workload``). Seed 5 no. 95 makes a purge that meets a draining
  replacement sweep wait for that sweep's page rows (963 against 696 cycles
  in ``test=origin``) and always remove its victim, which
  ``doc/specification.rst`` allows. Both differ only in what
  ``doc/interface.rst`` leaves free. Class (b), listed in ``tb/README.rst``,
  Limits, and no check was written.

New checks
~~~~~~~~~~

Each check failed on a scratch copy of the RTL with the fault and passes on
the RTL. None has been measured by a draw, because of F1 below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check (review row, commit)
     - scratch fault
     - first failure
   * - full rows kept by later purges (M9, e4aed86), 95 cycles in
       ``test=ways``
     - the page sweep's group 3 bit 19 forced to 1 (seed 5 no. 13)
     - ``lookup of a page in a full row after later purges, va
       74abfff113954000: no hit`` and two more
   * - fill after a purge of a damaged link (M10, 4b17b9b)
     - page sweep ``linked[1]`` stuck at 1 (seed 2 no. 11)
     - ``the fill after a purge took page way 0 of page set 177, not way 1
       whose link set bit 0 was flipped``
   * - invalid upper way at a purge (M11, 4b17b9b); M10 and M11 add 1,056
       cycles to ``test=errors``
     - the upper compare's mark takes ``valid[0]`` as 1, in both copies (the
       draw's fault is in the instruction copy, which alone reads that set in
       a purge, by reading)
     - ``word naming an invalid upper way kept by a purge: counters 0 0 0 0,
       expected 0 1 0 0``
   * - fifth upper LRU replacement and round 1 ports reversed (M12,
       d0276c9, 935d8f8), 81,153 cycles in ``test=lru``
     - the four class (d) faults of seed 4 no. 4, seed 5 no. 12 and no. 30
       and seed 6 no. 7, written into copies of ``tlb_upper_lru``
     - ``replacement 2 of upper set 234: replaced segment 32c4edd5bea still
       in way 1 of copy 0`` (seed 4 no. 4), set 117 at replacement 2, set 244
       and set 61 at replacement 5

The first two LRU copies pass on the bench of release 1.2, and the other two
were not run on it. A hand-made copy of seed 3 no. 32, which the release
bench catches, is still caught. ``test=lru`` grows from 356,783 to 437,936
cycles. ``make bench`` at e73da7e gives ``rtl_simulation_s`` 17.96 s for
the twelve runs, ``test=origin`` failing as listed. The first form of the
round used a recursive function. It built on its own branch, but with the
other new checks merged, sign-off's build stopped in the generated code (a
member declared outside its class), and e73da7e replaces it with two
functions. Each set still leaves one stuck pair
bit of way 0 and 13 of its 24 one-port writes unread, by a model of the
touches.

Design fault F1
~~~~~~~~~~~~~~~

Reading the page sweep's start and stop while following these showed that
a page broadcast acknowledged in the first page-row cycle of an origin-load
sweep is not folded into the purge: in that cycle ``tlb_page_sweep`` sees
``start`` and ``stop`` together, and ``start`` takes priority, so all 256
rows are read before the purge begins. ``test=origin`` at aac5857 acknowledges
a page broadcast in each cycle from 150 to 175 after an origin load with no
traffic, and fails on the RTL:

::

   ERROR cycle 25782: release 1216 cycles after the acknowledge
   FIGURE purge_release_cycles 1216
   BENCH FAIL

The limit of ``doc/interface.rst`` is 1,100 cycles. Release 1.1's and 1.2's
``test=origin`` used twelve delays from 1 to 200 and missed the one cycle.
Sign-off's figure ``bench_max_purge_release_cycles`` still reads 705, because
it is taken from the runs that pass. The RTL is frozen in this release, so
the case stays in as a failing run, listed in ``signoff/pending`` with the
mutant and coverage checks, which need every run to pass, and the gate
simulations of ``test=origin``. ``--only gatesim`` on both revisions and
``--only coverage`` on the base at b5eefb4 gave OPEN with exactly those
items failing (gatesim 22 of 24, ``synth/test=origin`` and
``final/test=origin``). ``make function`` at aac5857 gives:

::

   OPEN  bench        14 of 15 items passed
         fail run/test=origin: BENCH FAIL, after: ERROR cycle 25782: release 1216 cycles after the acknowledge
   OPEN  mutants      0 of 1 items passed
         error run: with no mutant on, run test=origin of tb does not pass on the RTL as Yosys reads it
   SIGNOFF PARTIAL belperite_tlb (not signed off): 2 passed; open: bench, mutants

Second attempt at the undecided proofs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 20 undecided survivors were tried again with ``--method shadow`` of
``tools/mutant_proofs.py``. It holds the design once and the registers of the
mutated unit a second time, with the mutant on in the second copy, which
reads the first copy's other registers, macros and inputs. The proof claims
that both copies give every register outside the unit the same next state,
give each macro the same access and drive the same outputs. Where that holds
in every reachable state, the mutated design steps through the same states
outside the unit as the design, so the mutant is redundant. The registers
outside the unit need no invariant, which is what stopped the whole-design
runs.

* The mutant is put again into the draw's ``rtl.json``, found by its text in
  ``mutants.csv``, because the draw's printed netlist has lost the register
  names. Seed 6 no. 4 matches two cells, so both were run.
* Clock gates become enables of their registers. A macro's access is its
  enable, and its address, write enable, mask and data where they count. The
  macros' read data are free and alike in both copies.
* ``rst_n`` is low for four cycles and then high, ``scan_en`` is 0 and the
  other inputs are free.
* The start is the state that a long reset leaves. A simulation of the
  unmutated design from x, with ``rst_n`` low for 16 cycles, gives each
  register's settled bits, and the bits still at x start free and alike in
  both copies. The same simulation with the mutant on is compared with it.
* The prover is PDR after signal correspondence, on the model that
  SymbiYosys builds. Each job had 900 s in all, model included, on two pinned
  CPUs, three jobs at a time. PDR itself runs on one thread.

The first runs started every register at any value, alike in both copies for
the unit. Default no. 21 and 93 and seed 4 no. 21 were proved that way, which
covers the reset state too. Eleven others ended in a counterexample within
eight cycles, most of them before the reset reaches the units, at delay lines
behind the unit (seed 5 no. 94 at the sweep command lines, seed 4 no. 95 at
the fill entry lines). We stopped that batch and ran the other 17 from the
reset state.

The table gives the runs of each survivor that count: from any power-up for
the first three proofs, from the reset state for the rest, and the second
runs with a wider copy (rows marked wider). Exit is that of
``mutant_proofs.py`` (0 proved, 1 counterexample, 2 undecided), and seconds
are the whole job's. For an undecided run, the frame is the one PDR had
reached, so no compare point differs in fewer cycles from the start. That is
a bound, not a proof, and it ends before the 256-cycle initialization sweep.

::

   draw    |  no. | unit copied, start                     | result                            | exit |   s
   --------+------+----------------------------------------+-----------------------------------+------+-----
   default |   21 | u_fill_to_sweep, any power-up          | proved                            |  0   |  97
   default |   93 | u_page.g_bank[0].u_bank, any power-up  | proved                            |  0   | 202
   default |  100 | u_fill, reset state                    | proved                            |  0   | 159
   2       |    9 | u_fill, reset state                    | undecided, frame 96               |  2   | 930
   2       |   97 | u_sweep, reset state                   | proved                            |  0   | 208
   3       |    3 | u_sweep, reset state                   | undecided, frame 82               |  2   | 941
   3       |   93 | u_sweep, reset state                   | undecided, frame 88               |  2   | 938
   3       |  101 | u_sweep, reset state                   | undecided, frame 201              |  2   | 938
   3       |  107 | u_fill, reset state                    | differs at delay lines, cycle 8   |  1   | 199
   3       |  107 | wider, reset state                     | undecided, frame 34               |  2   | 959
   4       |   21 | u_page.g_bank[0].u_bank, any power-up  | proved                            |  0   |  98
   4       |   22 | none                                   | not modelled                      |  2   |  16
   4       |   94 | u_sweep, reset state                   | undecided, frame 59               |  2   | 939
   4       |   95 | u_fill, reset state                    | undecided, frame 27               |  2   | 935
   4       |  108 | u_fill, reset state                    | differs at a delay line, cycle 8  |  1   | 200
   4       |  108 | wider, reset state                     | undecided, frame 38               |  2   | 956
   5       |   94 | u_sweep, reset state                   | undecided, frame 85               |  2   | 939
   6       |    0 | u_page.u_sweep, reset state            | undecided, frame 41               |  2   | 938
   6       |    1 | u_fill_bank, reset state               | proved                            |  0   | 155
   6       |    4 | u_marks, reset state, cell 0           | undecided, frame 32               |  2   | 953
   6       |    4 | u_marks, reset state, cell 1           | undecided, frame 25               |  2   | 951
   6       |   90 | u_fill, reset state                    | undecided, frame 44               |  2   | 943
   6       |   93 | g_copy[0].u_port, reset state          | differs at page links, cycle 1    |  1   | 194

Six of the 20 are proved: default no. 21, 93 and 100, seed 2 no. 97, seed 4
no. 21 and seed 6 no. 1. The other 14 stay undecided, and none is counted as
redundant.

* Ten ran out of the budget (seed 6 no. 4 in both its cells).
* Seed 3 no. 107 and seed 4 no. 108 first differed at
  ``u_fill_to_sweep.stage[0]``, and no. 107 also at both ``u_west_settings``
  lines, in cycle 8 from the start, four cycles after ``rst_n`` rises. With
  those units copied too they ran out of the budget.
* Seed 6 no. 93 differs at the page banks' ``link3`` registers in cycle 1,
  with ``rst_n`` still low.
* These differences are at registers of other units, not at outputs, so the
  traces show the mutant's effect leaving its unit and decide nothing.
* Seed 4 no. 22 inverts the clock of entry 12's clock gate in the miss queue,
  so that entry's registers take their value on the falling edge. The shadow
  model has one edge and leaves it out.

Where the same reset simulation ran with the mutant on, it settles every
register as the design's does, except in two proved mutants. Default no. 100 leaves
``u_fill.page_valid_q`` at 0, where the design leaves it at x, and seed 6
no. 1 leaves bit 0 of ``u_fill_bank.stage[0]`` at 1. Both registers are in
the copied unit, and under reset their next value does not depend on their
own, so the copy holds the mutant's reset value from the first cycle and the
proofs cover that start too. Default no. 100 and seed 2 no. 97 were run
again for this comparison, which their first runs lacked, and proved again
(234 s and 474 s). The first run of seed 2 no. 9, undecided, lacks it too.

The method was not seen to fail on a caught mutant. Default no. 1
(``u_sweep.walker_read`` stuck at 1, caught by ``test=reset``), with
``u_sweep`` copied, was undecided at frame 53 after 946 s. The counterexamples
above show the comparison at work, but a difference deeper than the frames
that PDR closes within the budget is not found.

The wider copy of seed 4 no. 108 holds ``u_fill``, ``u_fill_to_sweep`` and
``u_sweep``, and that of seed 3 no. 107 both ``u_west_settings`` lines as
well.

The runs, three jobs at a time. The first proofs were made at baacabf by
``scripts/shadow_proofs.py /var/cache/belperite_dev/proofs/shadow --budget
900``, whose start is ``--power-up free`` now. The others are:

::

   python3 scripts/shadow_proofs.py /var/cache/belperite_dev/proofs/reset --budget 900 \
       --skip default:21 default:93 4:21
   python3 scripts/shadow_proofs.py /var/cache/belperite_dev/proofs/second --budget 900 \
       --second --skip 4:108 3:107 --cpus 12,13
   python3 scripts/shadow_proofs.py /var/cache/belperite_dev/proofs/wider --budget 900 \
       --second --skip default:1 default:100 2:97 --cpus 1,2 3,4

Each job is one call such as:

::

   python3 tools/mutant_proofs.py /work/main/build/mut_s6/mutants 4 WORK --method shadow \
       --shadow u_marks. --match 1 --threads 2 --cpus 1,2 --budget 900

The bounded check from a state after the initialization sweep was not run.

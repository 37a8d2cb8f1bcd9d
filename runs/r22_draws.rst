Mutant draws of release 1.3
===========================

These draws measure the final bench of release 1.3 at 235bfb4 on the RTL of
that commit, in which the page sweep keeps a stop that comes in the cycle of
its start (F1, 7affa9b). The RTL differs from release 1.2 in
``rtl/tlb_page_sweep.sv`` only, so a mutant of that file that release 1.2 drew
on line n now reads line n + 2.

Checks that these draws measure
-------------------------------

No draw had measured the checks below. Each was shown to catch the fault
that it was written for when it was added (``runs/r17_bench.rst``,
``doc/design_review.rst`` and the commit messages).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - check
     - commits
     - run
     - written for
   * - full rows kept by later purges (M9)
     - e4aed86
     - ``ways``
     - seed 5 no. 13 of release 1.2
   * - fill after a purge of a damaged link, invalid upper way at a purge
       (M10, M11)
     - 4b17b9b
     - ``errors``
     - seed 2 no. 11, seed 3 no. 16
   * - fifth upper LRU replacement, round 1 ports reversed (M12)
     - d0276c9, 935d8f8, e73da7e
     - ``lru``
     - seed 4 no. 4, seed 5 no. 12 and 30, seed 6 no. 7
   * - miss response through the 16-cycle ready drop
     - ceaad29
     - ``conflicts``
     - draw 7 no. 3 and 107
   * - page broadcasts in the operand copy's half, one row swept
     - c6ab0d7
     - ``broadcasts``
     - draw 8 no. 9
   * - space purge meeting bad upper parity, link set bit 0 flipped in each
       page way at a fill
     - 45f2ffb
     - ``errors``
     - draw 7 no. 8, draw 8 no. 7
   * - no lookup after an origin load returns the old space's frame
     - c5e74e7
     - ``spaces``
     - draw 8 no. 92
   * - page victim after a fill with no hit between
     - e516654
     - ``ways``
     - draw 8 no. 3
   * - a whole sweep keeps every entry it does not cover
     - 4f41fc8
     - ``ways``
     - draw 7 no. 100
   * - purges acknowledged in every cycle around the phase changes of
       origin-load and replacement sweeps
     - 451caaa, 235bfb4
     - ``origin``
     - F1 (``doc/design_review.rst``)

Draws
-----

Each draw is one command in a work tree at 235bfb4 with a build folder of its
own:

::

   signoff run signoff/belperite_tlb.toml --only mutants [--seed N] --out build/mut_sN -j 1

The default draw is draw 1. Each draw ran at one core, up to eight at once,
on a host that also ran the record runs r22 and r23. Draws 1 to 10 came first
and draws 11 to 14 after them. The bars are those of sign-off, 26 of 30 (85%)
for ``all`` and 14 of 20 (70%) for ``control``, and they apply to draws 1 to
10. Draws 11 to 14 ran on the same bench, and no check was written against
them, so they are recorded without a verdict. The seconds are those of the
draw's log.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 20 18 16

   * - draw
     - seed
     - all
     - control
     - against the bars
     - seconds
   * - 1
     - default
     - 28 of 30, 93.3%
     - 18 of 20, 90%
     - PASS
     - 2,879
   * - 2
     - 2
     - 29 of 30, 96.7%
     - 19 of 20, 95%
     - PASS
     - 3,014
   * - 3
     - 3
     - 29 of 30, 96.7%
     - 16 of 20, 80%
     - PASS
     - 3,961
   * - 4
     - 4
     - 28 of 30, 93.3%
     - 15 of 20, 75%
     - PASS
     - 3,188
   * - 5
     - 5
     - 30 of 30, 100%
     - 18 of 20, 90%
     - PASS
     - 2,977
   * - 6
     - 6
     - 27 of 30, 90.0%
     - 18 of 20, 90%
     - PASS
     - 3,484
   * - 7
     - 7
     - 26 of 30, 86.7%
     - 17 of 20, 85%
     - PASS
     - 4,445
   * - 8
     - 8
     - 27 of 30, 90.0%
     - 15 of 20, 75%
     - PASS
     - 4,572
   * - 9
     - 9
     - 26 of 30, 86.7%
     - 17 of 20, 85%
     - PASS
     - 3,981
   * - 10
     - 10
     - 26 of 30, 86.7%
     - 17 of 20, 85%
     - PASS
     - 3,933
   * - 11
     - 11
     - 27 of 30, 90.0%
     - 18 of 20, 90%
     - not judged
     - 2,801
   * - 12
     - 12
     - 26 of 30, 86.7%
     - 18 of 20, 90%
     - not judged
     - 3,390
   * - 13
     - 13
     - 25 of 30, 83.3% (3 others proved equivalent by sign-off)
     - 15 of 20, 75%
     - under the ``all`` bar (not judged)
     - 3,753
   * - 14
     - 14
     - 30 of 30, 100%
     - 18 of 20, 90%
     - not judged
     - 2,798

Draws 1 to 10 all pass both bars, where release 1.2's bench failed draws 7
and 8 on ``all``. Draws 7, 9 and 10 sit on the ``all`` bar with 26 of 30, so
one more survivor would fail each of them. Draws 4 and 8 are one mutant above
the ``control`` bar.

Sign-off's own proof set aside draw 2's no. 20 and no. 97 as equivalent and
drew no. 30 and no. 110 in their place, so that draw holds 31 and 21 mutants.
No. 97 survived release 1.2's bench, where our shadow proof had proved it.

Survivors
---------

Every survivor was run on its draw's bench (``mutants/bench0/obj/bench`` in the
draw's folder) with ``+signoff_mutant=N`` and ``+trace`` in the twelve runs,
and each trace was compared line by line with that of the same run with no
mutant (``+signoff_mutant=150``), leaving out the simulator's closing report.
One pass with no mutant was made on each draw's bench, and its traces equal
those of draw 1 in all twelve runs. The runs were made by

::

   python3 scripts/survivor_traces.py BENCH OUT --mutant N --against NONE --cwd WORKTREE

with at most two such passes at once. The five-way configuration's runs were
not traced. As a check of the selection, draw 1 no. 101 on the same bench
fails ``test=errors`` at cycle 9343 with
``lookup of a page filled for the space broadcast with bad parity ...: status
2, expected 0``.

The classes are those of ``runs/r17_bench.rst``: (a) not reached, (b) reached
but not checked, (c) redundant logic, equivalent in the states that can be
reached, and (d) an upper LRU fault read only in the polarity that it leaves.
"12 traces identical" means that every run passed and gave the trace of no
mutant. Rows marked "read" rest on reading the RTL and the bench beyond that.
A proof is cited only for a mutant with the same file, line and description
as the proved survivor of release 1.2 (``runs/r17_bench.rst``, Second attempt
at the undecided proofs). Those proofs were made on release 1.2's RTL, which
differs from this one in the page sweep only.

Rows that cite a monitor (MON3, MONLONE, MON96, MON104, MON107) rest on one
more run, made for draw 13 and for draw 12 no. 91 and no. 104. The monitors
print a line in each cycle where the fault would change a register, in the
design with no mutant. ``scripts/reach_monitors.py rtl OUT`` writes copies of
``tlb_upper_lru.sv``, ``tlb_mark_vector.sv``, ``tlb_page_probe.sv`` and
``tlb_fill.sv`` with the monitors added and no logic changed; the bench was
built with those copies in place of the originals, with the simulator's
options of sign-off's bench, and run in the twelve runs with
``scripts/survivor_traces.py`` at 235bfb4's bench and tests. Every run passed.
Three monitors have a control that prints where the fault's trigger is
partly met, so a silent monitor is not a broken one: MON3S printed 2 lines in
``errors``, MON96S in 6 runs, and MON104S 1,616 lines (1,280 in ``lru``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - monitor
     - lines in the twelve runs
   * - MON3
     - none
   * - MONLONE
     - group 2: 91, group 12: 27, group 10: none; all in ``ways``
   * - MON96
     - none
   * - MON104
     - none
   * - MON107
     - 1, in ``ways``, during the purge acknowledged at cycle 149814 (released
       at 150510)

::

   draw | no. | set  | unit and signal                                            | cl | evidence
   -----+-----+------+------------------------------------------------------------+----+---------
   1    |  18 | all  | u_page.g_bank[1].u_bank.u_lru_sram, write clock inverted   | a  | 12 traces identical; read as release 1.2: the LRU write lands half a cycle early, seen only by a probe of the same row three cycles after a hit, which no run times
   1    |  21 | all  | u_fill_to_sweep, stage[0] reset stuck at 0                  | c  | 12 traces identical; proved in release 1.2 (shadow proof of u_fill_to_sweep from any power-up)
   1    |  93 | ctrl | u_page.g_bank[0].u_bank, cmd_source constant bit 0 inverted | c  | 12 traces identical; proved in release 1.2 (shadow proof of the bank from any power-up)
   1    | 100 | ctrl | u_fill, page_valid_q load condition inverted               | c  | 12 traces identical; proved in release 1.2 (shadow proof of u_fill from the reset state)
   2    |  23 | all  | u_upper_lru.g_group[12].u_gate, clock inverted             | a  | 12 traces identical; read as release 1.2: seen only by a fill's LRU read in the cycle of a touch of the same set, which interface.rst leaves unordered and no run times
   2    |  95 | ctrl | u_fill, abort term 'state == DECIDE' stuck at 0            | b  | random seed 2 differs: the segment fill of id 1 at cycle 9733, met by the acknowledge at 9743 before its writes, is written and answered (ins tag 3 at 9763) where the design drops it and walks it again after the release; the release comes 314 cycles after the acknowledge, not 313. The lookup came before the acknowledge, so its old frame is allowed, and the bench cannot see whether a fill's writes had begun (interface.rst, A fill against a purge). 11 traces identical
   3    |   3 | all  | u_sweep, replace_pending cleared whenever it is not set    | c  | 12 traces identical; read as release 1.2: an idle sweep takes the request in the next cycle, and the one fill engine waits for local_done, so no request waits behind a busy sweep (proof undecided)
   3    |  92 | ctrl | u_sweep, job_asi takes its IDLE branch in every state      | c  | 12 traces identical; proved in release 1.2 (tlb_sweep alone, from reset, inputs free)
   3    |  93 | ctrl | u_sweep, counter advances on the last UPPER cycle          | c  | 12 traces identical; read as release 1.2: the counter is one higher in TAIL, where nothing reads it, and is cleared on leaving TAIL (proof undecided)
   3    | 101 | ctrl | u_sweep, space_mask loaded in every COMPOSE cycle          | c  | 12 traces identical; read as release 1.2: the last COMPOSE cycle writes the value that stands, and space_mask is first read in UPPER (proof undecided)
   3    | 107 | ctrl | u_fill, force_asi loaded in every cycle                    | c  | 12 traces identical; read as release 1.2: packet_id loads only while walk_fill_ready is high, so it holds the origin load's ASI for as long as force_asi is read (proof undecided)
   4    |  21 | all  | u_page.g_bank[0].u_bank, cmd_way_write bit 2 stuck at 0 when idle | c | 12 traces identical; proved in release 1.2 (shadow proof of the bank from any power-up)
   4    |  22 | all  | u_queue.g_entry[12].u_gate, clock inverted                 | c  | 12 traces identical; read as release 1.2: entry 12 stores at the falling edge what the next rising edge would store, and nothing reads a free entry (equal at RTL, timing only; the shadow proof does not model it)
   4    |  93 | ctrl | u_queue, pointer loads when no walk is taken               | b  | 11 traces differ in the order of waiting walks (errors identical); interface.rst, Walk-engine channel, and tb/README.rst, Limits, leave the order free
   4    |  94 | ctrl | u_sweep, walk_resume[0] stuck at 0                         | b  | 7 traces differ: walks resume two cycles sooner after a sweep (broadcasts: walk id 31 presented at cycle 5111, not 5113); tb/README.rst, Limits: interface.rst does not give when walks resume. Class (c) by reading in release 1.2
   4    |  95 | ctrl | u_fill, upper_seen inverted on abort                       | c  | 12 traces identical; read as release 1.2: upper_seen is read only in PROBE_WAIT, and every path there passes PROBE, which clears it (proof undecided)
   4    |  97 | ctrl | u_fabric, fab_bcast_ready term '!acknowledge' stuck at 0   | b  | broadcasts and random seed 2 differ: ready returns a cycle later, so the next broadcast's request comes a cycle later (broadcasts, cycle 5109 against 5108); interface.rst, Fabric channel, fixes ready low only until the acknowledge falls
   4    | 108 | ctrl | u_fill, replace_set loaded in every state                  | c  | 12 traces identical; read as release 1.2: fill_vpage changes only in CHECK, so replace_set holds its DECIDE value when the replacement is taken (proof undecided)
   5    |  94 | ctrl | u_sweep, upper_all loaded in COMPOSE but its last cycle    | c  | 12 traces identical; read as release 1.2: purge_kind and job_origin do not change within COMPOSE, and upper_all is first read in UPPER (proof undecided)
   5    |  95 | ctrl | u_sweep, local_abort without the DRAIN term                | b  | origin differs: a page purge acknowledged 7 cycles after an origin load releases after 709 cycles, not 696, and the run's longest release is 711 cycles, not 705; within the 1,100 of interface.rst (tb/README.rst, Limits)
   6    |   0 | all  | u_page.u_sweep, mark0[1] Q inverted                        | c  | 12 traces identical; read as release 1.2 (line 135 there): the inverted Q also feeds mark0's own hold, and the mark is read at track[7] after one hold cycle, so it is inverted twice (proof undecided)
   6    |   1 | all  | u_fill_bank, stage[0] load enable stuck at 1               | c  | 12 traces identical; proved in release 1.2 (shadow proof of u_fill_bank from the reset state)
   6    |   4 | all  | u_marks.g_group[0].g_set[10], lane 2 OR input bit 3 stuck at 0 | c | 12 traces identical; read as release 1.2: the replacement lane drops an earlier way-3 mark of set 10, but marks are cleared at every CLEAR and a replacement's mark comes before any other of its sweep (proof undecided)
   6    |  90 | ctrl | u_fill, write_q loaded in every state                      | c  | 12 traces identical; read as release 1.2: write_upper depends on kind and good_q, which do not change between DECIDE and WRITE, its only reader (proof undecided)
   6    |  93 | ctrl | g_copy[0].u_port.u_upper_copy, capture stuck at 1          | c  | 12 traces identical; read as release 1.2: the output registers also load for ops whose compare results nothing uses (clock gating only); the shadow proof differed at page-bank registers under reset and decided nothing
   7    |   0 | all  | u_upper_lru set 14, instruction touch of way 0, pair (0,3) | d  | 12 traces identical, test=lru's five victims of set 14 included; release 1.2's replay gave the design's bit at its four reads, and was not made again for the fifth
   7    |   9 | all  | u_walk, walk_fill_ready term '!load' stuck at 1            | b  | 12 traces differ: walk_fill_ready rises a cycle later after each walk is loaded (misses: cycle 332, not 331); interface.rst, Walk-engine channel, fixes only when ready must be low
   7    |  28 | all  | u_reset_sync_east, stage[0] stuck at 1                     | c  | 12 traces identical, test=reset included; read as release 1.2: the east half leaves reset a cycle early while every region behind it is still in reset
   7    |  32 | all  | u_upper_lru set 220, instruction touch of way 1, pair (1,2) | d | 12 traces identical, test=lru's five victims of set 220 included; release 1.2's replay gave the design's bit at every read of the pair, and was not made again for the fifth
   7    |  90 | ctrl | u_sweep, replace_pending term '!origin_pending' stuck at 1 | c  | 12 traces identical; read as release 1.2: the fill engine never holds a replacement and an origin load at once
   7    |  97 | ctrl | u_fill, abort term 'state == PROBE' stuck at 0             | c  | 12 traces identical; read as release 1.2: the abort comes a cycle later, in PROBE_WAIT, inside the 12-cycle QUIET wait
   7    | 103 | ctrl | u_sweep, counter[6] inverted on the last UPPER cycle       | c  | 12 traces identical; read as release 1.2: the counter is unused in TAIL and cleared on leaving it
   8    |   0 | all  | u_marks set 70, lane 1 update_set bit 3 inverted           | c  | 12 traces identical; read as release 1.2: lane 1 marks only sets 128 to 255, so neither set 70 nor set 78 matches
   8    |  10 | all  | g_copy[1].u_port.u_check, syndrome[5] stuck at 1 in flip   | c  | 12 traces identical; read as release 1.2: the extra match is a double-error syndrome, whose data is never used
   8    |  29 | all  | u_fill, uncorrectable_q load condition inverted            | c  | 12 traces identical; read as release 1.2: the probe's flags hold until the next fill, so DECIDE sees the same value
   8    |  90 | ctrl | u_page.g_bank[1].u_bank, probe3 stuck at 0                 | c  | 12 traces identical; read as release 1.2: probe3 enters only the lookup match, and probes use the link match
   8    |  96 | ctrl | u_queue, pointer never loads on a take                     | b  | 10 traces differ in the order of waiting walks (errors and lru identical); interface.rst, Walk-engine channel, and tb/README.rst, Limits, leave the order free
   8    |  98 | ctrl | g_copy[1].u_port.u_skid, load term '!engine_hold' stuck at 1 | c | 12 traces identical; read as release 1.2: the extra loads fill buffer registers whose valid stays low
   8    | 102 | ctrl | u_page.g_bank[0].u_bank, probe3 stuck at 0                 | c  | 12 traces identical; read as no. 90
   8    | 106 | ctrl | u_page.g_bank[1].u_bank LRU write without init4            | b  | 12 traces identical; read as release 1.2: reset no longer clears bank 1's page LRU, which differs only after test=reset's resets and in the five-way random run, where no checked victim reads it. The five-way runs, where release 1.2 saw the difference, were not traced
   9    |   3 | all  | u_queue, one entry's closed set term stuck at 0            | a  | 12 traces identical; read: closed keeps a later miss of the same page from joining a leader whose answer has begun, so the fault acts only for such a miss, which no run makes
   9    |   5 | all  | u_queue, walk_stop input stuck at 0                        | b  | 8 traces differ: waiting walks go out from the cycle after a release, where the design waits for the stale answers (workload: walk id 26 at cycle 10198, not 10207), and some page misses leave as page walks where the design sends segment walks; the tables still hold their data, and interface.rst does not give when walks resume (tb/README.rst, Limits)
   9    |  10 | all  | u_upper_lru set 43, operand touch, pair mask term stuck at 0 | d | 12 traces identical, test=lru's five victims of set 43 included; read: one pair bit of one port's touch, which a set's five replacements read for 11 of its 24 one-port writes (tb/README.rst, Limits); no replay of the touches was made
   9    |  30 | all  | u_queue, reset condition of closed inverted                | a  | 12 traces identical; read: closed is then cleared in every cycle after reset, which acts only where no. 3 does, for a miss that reaches a leader after its answer began
   9    |  90 | ctrl | u_queue, reset value of sent inverted                      | c  | 12 traces identical; read: sent of an invalid entry is read only with valid, and the allocation of an entry clears sent and stale
   9    | 103 | ctrl | u_sweep, walker_read term 'state == PAGE' stuck at 1       | c  | 12 traces identical; read: outside PAGE the walker writes only ways that the mark vector marks, and marks stand only inside a sweep, while the ports are held, so the upper clear comes early with the same result (no proof)
   9    | 109 | ctrl | u_reset_west, output taken from stage[0]                   | c  | 12 traces identical, test=reset's five resets included; read: the west half enters and leaves reset a cycle before the other regions, inside the initialization sweep, as draw 7 no. 28 of release 1.2 does for the east half
   10   |   0 | all  | u_upper_lru set 101, instruction touch, pair mask inverted | d  | 12 traces identical, test=lru's five victims of set 101 included; read as draw 9 no. 10; no replay
   10   |   4 | all  | u_sweep, counter bit 7 set on leaving DRAIN                | b  | 8 traces differ: every purge releases 128 cycles later (696 to 824 cycles in workload, 705 to 833 in origin); within the 1,100 of interface.rst, and the bench holds purges to that bound only (tb/README.rst, Limits)
   10   |  10 | all  | g_copy[1].u_port.u_upper_copy, parity_error[1] stuck at 0  | a  | 12 traces identical; read: test=errors puts bad parity in the operand copy's high half in one way only, and a read of the mutated bit as 1 would change the counters that the run prints
   10   |  31 | all  | u_upper_lru set 82, operand touch, pair compare inverted   | d  | 12 traces identical, test=lru's five victims of set 82 included; read as draw 9 no. 10; no replay
   10   |  95 | ctrl | u_fill, force_asi load condition inverted                  | b  | origin and spaces differ: a lookup accepted in the cycle of an origin load of its ASI hits with the old space's frame (spaces: opd tag 25 at cycle 22907, frame 1b822cd6da; the design walks it and answers 1157603f72). The bench counts a lookup of that cycle as one from before the load, which interface.rst (An origin load against lookups in flight) does not decide
   10   |  96 | ctrl | u_fill, force_asi loaded in every IDLE cycle               | c  | 12 traces identical; read: the cycle that takes the packet loads the same value, and force_asi is read only from then until the load ends
   10   | 109 | ctrl | u_fill, page_word loaded in every state but DECIDE         | c  | 12 traces identical; read: the packet, the probe results and fill_vpage hold from the last PROBE_WAIT cycle to WRITE, and no touch reaches the LRU while a replacement holds the ports, so the word is the same
   11   |   0 | all  | u_fill, page_seen cleared in CHECK, not PROBE (PROBE's constant bit 1 inverted) | c | 12 traces identical; read: CHECK comes two states before PROBE, and no page probe result arrives between them, so page_seen is 0 when PROBE_WAIT starts in both
   11   |   1 | all  | u_upper_lru set 6, instruction touch, pair_second constant bit 0 inverted | d | 12 traces identical, test=lru's five victims of set 6 included; read as draw 9 no. 10; no replay
   11   |   7 | all  | u_page.u_sweep, group[186] Q inverted (page way 5, group bit 26) | a | 12 traces identical; read: a page way 5 word linked to upper way 2 of a set with set bits 3:1 equal to 6 is cleared by a page sweep when unmarked and kept when marked; no run looks up such a word after a sweep, in the manner of release 1.2's seed 5 no. 13
   11   |  96 | ctrl | u_sweep, reset of sweep_tag never taken                    | c  | 12 traces identical; read: sweep_tag enters the upper compare only through segment_mask in a purge's UPPER phase, and COMPOSE loads it first
   11   | 105 | ctrl | u_sweep, upper_all takes its IDLE branch in every state    | c  | 12 traces identical; read: that branch writes upper_all only while an origin load or a replacement is pending, a pending origin load makes a purge whole anyway, and no replacement waits behind a busy sweep (as draw 3 no. 92 does for job_asi; no proof)
   12   |   2 | all  | g_copy[0].u_port, sweep_valid stuck at 1                  | a  | 12 traces identical; read: sweep_valid enters only the sweep's escalate term, with sweep_bad, which holds the copy's last read; it differs only when that read had bad parity in a sweep's UPPER or TAIL cycle without an instruction-copy sweep read, which no run makes
   12   |  12 | all  | g_transport[0].u_slot, data[39] inverted on arrival        | b  | 7 traces differ in which lookups hit and which walks go out (ways: walk id 1 at cycle 168984 leaves as a page walk where the design sends a segment walk); every run passes, since a walk is accepted wherever a hit was possible and no directed check meets the changed command
   12   |  15 | all  | u_page.u_sweep, issue term '!init_mode' stuck at 1         | c  | 12 traces identical; read: in init mode the INIT command takes priority over the reads that issue starts, and the marks that those reads would clear by are all clear after reset
   12   |  19 | all  | u_page.u_probe, syndrome bit 6 term stuck at 1             | a  | 12 traces identical; read: syndrome bit 6 is wrong for words whose check bit 6 is 0, which gives a good word a check-bit syndrome and changes the probe's verdict only for a word with a single error; no fill probes such a word in these runs
   12   |  91 | ctrl | u_upper_lru group 10, clock enable of operand touches stuck at 0 | a | 12 traces identical, test=lru included; read: an operand touch of group 10 is kept only when the instruction port touches the group in the same cycle, so a victim changes only where a lone operand touch is the last of its way before a replacement; no run's checked victim in the group depends on one. MONLONE prints no lone operand touch of group 10 that changes an order in the 12 runs
   12   | 104 | ctrl | u_upper_lru group 12, clock enable of operand touches stuck at 0 | b | 12 traces identical, test=lru included; MONLONE prints 27 lone operand touches of group 12 that change an order, all in ways, which checks no upper victim after them and none in lru. Given (a) by reading before the monitor run
   13   |   3 | all  | u_page.u_probe, syndrome[13] (way 1, bit 6) stuck at 1 in the link compare of word bit 9 | a | 12 traces identical; MON3 silent in the 12 runs: the fault takes a single error in link upper-way bit 0 (word bit 9) of a page way 1 word as correctable at a fill's probe, and no run flips that bit in a word that a fill probes (errors flips link set bit 0, word bit 1, where MON3S prints, and bits 7 and 8 together for the double error)
   13   |   6 | all  | g_copy[0].u_port.u_skid, load set to 1 by reset            | c  | 12 traces identical; read: load equals req_ready except in reset and the cycle after it, when head_valid is 0, so the head data it loads are replaced at the first accept, and the spare registers load only with head_valid
   13   |  15 | all  | u_lru_read_set, out taken from stage 0, one cycle early    | c  | 12 traces identical; read: the fill's set (fill_vpage, loaded at CHECK) holds to the end of the fill and the order is still sampled in the same cycle, so DECIDE's order differs only if DECIDE came within six cycles of CHECK, where the unmutated design would read the previous fill's set; DECIDE waits for the page probe result, which comes after the LRU read (tlb_fill.sv, PROBE_WAIT)
   13   |  18 | all  | u_sweep, replace_pending clear term 'state == IDLE && !purge_request' stuck at 1 | c | 12 traces identical; read: the pending replacement is then cleared in any cycle with no origin load pending. A request latched in IDLE starts its sweep in the next cycle, where both clear it; one that meets a purge is cleared at the compose in both, and before that only sweep_busy reads it, which the purge's state holds at 1. A replacement pending beside an origin load would need the one fill engine in DECIDE and ORIGIN_RESULT together
   13   |  30 | all  | u_fill.oldest_a, pair (0, 1) marks way 1 where it is the more recent | c | 12 traces identical; read: the fault adds way 1 only where way 0 is enabled and older than way 1 and way 1 older than every other enabled way; when the six bits form an order, as the zeros of initialization and every touch leave them, way 0 is then marked too and the fill takes the lowest marked way
   13   |  90 | ctrl | u_upper_lru group 2, operand-touch group compare inverted  | b  | 12 traces identical; MONLONE prints 91 lone operand touches of sets 32 to 47 that change an order, all in ways, which checks no upper victim after them, and none in lru; the extra clock enables of the fault store the same orders
   13   |  96 | ctrl | u_upper_lru set 0, touch_valid[0] stuck at 1 in the first-touch compare | a | 12 traces identical; MON96 silent in the 12 runs: group 0 is clocked with the instruction port's set field at 0 and no valid touch (MON96S prints in 6 runs), but a touch of its way field would not change set 0's order in any such cycle
   13   | 104 | ctrl | u_fill, replace_way loaded in every state but DECIDE       | a  | 12 traces identical; MON104 silent in the 12 runs: the fault hands the sweep the victim of the cycle before DECIDE, which equals DECIDE's in each of the 1,616 decided replacements (MON104S); they differ only where a touch of the fill's set or a way-disable change lands in that cycle
   13   | 107 | ctrl | u_marks set 113, instruction-copy mark compare stuck at 0  | b  | 12 traces identical; MON107 prints once, in ways: the purge acknowledged at cycle 149814 marks upper way 0 of set 113, which the fault leaves unmarked, so that way and its linked pages stay; the trace is unchanged, so nothing after it in ways reads them
   13   | 108 | ctrl | u_queue, reset of sent stuck at 0                          | c  | 12 traces identical; read: sent is read for valid entries (eligible, query_outstanding) and to set stale and has_upper, and an allocation clears all three with valid set; reset clears valid
   14   | 105 | ctrl | u_page.u_sweep, last_q loaded in every cycle (start stuck at 1) | c | 12 traces identical; read: last_row follows rows and single_row, which are set before the page sweep starts and hold while it runs, so last_q keeps its start value
   14   | 111 | ctrl | u_fill, upper_seen set instead of cleared in PROBE         | c  | 12 traces identical; read: the page probe result comes after the upper result (tlb_fill.sv, PROBE_WAIT), so DECIDE waits for page_seen in both

Classes
-------

::

   draw | survivors (all+control) |  a |  b |  c |  d
   -----+-------------------------+----+----+----+---
   1    |  4 (2+2)                |  1 |  0 |  3 |  0
   2    |  2 (1+1)                |  1 |  1 |  0 |  0
   3    |  5 (1+4)                |  0 |  0 |  5 |  0
   4    |  7 (2+5)                |  0 |  3 |  4 |  0
   5    |  2 (0+2)                |  0 |  1 |  1 |  0
   6    |  5 (3+2)                |  0 |  0 |  5 |  0
   7    |  7 (4+3)                |  0 |  1 |  4 |  2
   8    |  8 (3+5)                |  0 |  2 |  6 |  0
   9    |  7 (4+3)                |  2 |  1 |  3 |  1
   10   |  7 (4+3)                |  1 |  2 |  2 |  2
   11   |  5 (3+2)                |  1 |  0 |  3 |  1
   12   |  6 (4+2)                |  3 |  2 |  1 |  0
   13   | 10 (5+5)                |  3 |  2 |  5 |  0
   14   |  2 (0+2)                |  0 |  0 |  2 |  0
   -----+-------------------------+----+----+----+---
   sum  | 77 (36+41)              | 12 | 15 | 44 |  6

Of the 36 survivors of ``all`` in draws 1 to 14, 9 are of class (a), 4 of
(b), 17 of (c) and 6 of (d). Of the 41 of ``control``, 3 are of (a), 11 of
(b) and 27 of (c). Six of the class (c) rows cite a proof of release 1.2, and
the other 38 rest on reading with identical traces. Four class (a) and three
class (b) rows rest on a monitor run as well. Draws 1 to 10, which the bars judge, hold
24 of the survivors of ``all`` and 30 of ``control``.

Release 1.2's survivors in these draws
--------------------------------------

Draws 1 to 8 hold the mutants of release 1.2's draws of the same seed, number
for number (``mutants.csv`` of both). Where a mutant is in
``rtl/tlb_page_sweep.sv``, the line moved by two with F1's fix. The table
gives what became of release 1.2's survivors. Every mutant that release 1.2
left alive and that still survives is the same fault, with the same file,
line and description, except draw 6 no. 0, whose line moved from 135 to 137.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - draw
     - survived release 1.2
     - still survive
     - caught now (run), or set aside
   * - 1
     - 18, 21, 93, 100, 101
     - 18, 21, 93, 100
     - 101 (``errors``)
   * - 2
     - 9, 11, 23, 95, 97
     - 23, 95
     - 9 (``origin``), 11 (``errors``), 97 set aside as equivalent
   * - 3
     - 3, 16, 92, 93, 101, 107
     - 3, 92, 93, 101, 107
     - 16 (``errors``)
   * - 4
     - 4, 21, 22, 93, 94, 95, 97, 107, 108
     - 21, 22, 93, 94, 95, 97, 108
     - 4 (``lru``), 107 (``origin``)
   * - 5
     - 12, 13, 30, 91, 94, 95
     - 94, 95
     - 12 and 30 (``lru``), 13 and 91 (``ways``)
   * - 6
     - 0, 1, 4, 7, 90, 93
     - 0, 1, 4, 90, 93
     - 7 (``lru``)
   * - 7
     - 0, 3, 8, 9, 28, 32, 90, 97, 100, 103, 107
     - 0, 9, 28, 32, 90, 97, 103
     - 3 and 107 (``conflicts``), 8 (``errors``), 100 (``ways``)
   * - 8
     - 0, 3, 7, 9, 10, 29, 90, 92, 96, 98, 102, 106
     - 0, 10, 29, 90, 96, 98, 102, 106
     - 3 (``ways``), 7 (``errors``), 9 (``broadcasts``), 92 (``spaces``)

Each check written after release 1.2 catches the mutant that it was written
for in these draws: M9 (seed 5 no. 13), M10 (seed 2 no. 11), M11 (seed 3
no. 16) and M12 (seed 4 no. 4, seed 5 no. 12 and 30, seed 6 no. 7), each
in the run that holds the check (sign-off's first failing run). Four more
are caught in runs that gained cases after release 1.2. Default no. 101
fails ``errors`` at the space purge with bad parity (our run above). Seed 2
no. 9 and seed 4 no. 107 fail ``origin``, whose acknowledge windows are new,
and seed 5 no. 91 fails ``ways``. We did not look at which check fails for
those three. The checks written against draws 7 and 8 catch all eight of
the mutants they were written for, each in the run that holds its check.

Release 1.2's record keeps the scores of its draws 9 and 10 but not their
survivors. No survivor of draws 9 and later here has the description of a
survivor of release 1.2's draws 1 to 8.

The traces confirm by a run the class (b) that release 1.2 gave draw 2
no. 95 by reading. Draw 5 no. 95 keeps the class (b) that release 1.2's
traces gave it, and here one purge in ``origin`` releases 13 cycles late (709 against 696
cycles). Release 1.2's run of that test, with other acknowledge times, saw
963 cycles against 705. The
traces change one class: draw 4 no. 94 moves walks at the ports and goes
from (c) to (b). The proofs cited in the
table were made on release 1.2's RTL, and none was run again here.

Not done
--------

* The five-way configuration's two runs were not traced for any survivor.
* The class (d) rows rest on identical traces and on the limits that
  ``tb/README.rst`` gives for ``test=lru``. No replay of the run's touches
  was made for the sets of these draws.
* No proof was run. Class (c) rows other than those citing a proof of
  release 1.2 rest on reading with identical traces.
* Draw 13 finished after the first survivor table was closed. Its ten
  survivors were traced and classed afterwards on the same bench, with the
  monitor run above; no check was written against them and the bench was
  not changed. It catches 25 of the 30 mutants of ``all`` (83.3%), one under
  the bar of 26, and 15 of 20 of ``control``, and stands with that figure.
  Of its survivors of ``all``, one is of class (a) and four of (c); of
  ``control``, two of (a), two of (b) and one of (c).
* The monitor run moved draw 12 no. 104 from (a), given by reading, to (b).
  The other class (a) rows that rest on reading were not run with monitors.
* No check was written and the bench was not changed.

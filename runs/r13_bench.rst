r13 and r14: the bench of release 1.1 and its mutant draws
==========================================================

Release 1.0 passed the mutant bars on the default draw only. On the
release's bench (a06d2d9) the draws ``--seed 2`` to ``--seed 5`` caught 22,
22, 25 and 23 of the 30 mutants of ``all`` against the bar of 26. Most
survivors came from stimulus that never reached a state. Every origin had
RA[23:12] at zero and every segment tag fitted in twelve bits, ASIs 8 to 15
were never loaded, and one replacement a set read only three of its six
pairwise bits.

Cause and fix
-------------

We changed the bench in a98a9b3, with the RTL untouched:

* Origins of segment and page tables are their count times an odd constant,
  and segment tags are spread the same way, so each origin and tag bit takes
  both values across the spaces of every run.
* The new run ``test=spaces`` loads all sixteen ASIs, puts four ASIs under one
  segment number in each of eight upper sets, and purges each ASI's origin
  once (segment, space or page broadcast in turn). Every ASI loaded with that
  origin must lose what the broadcast names, and the other entries of the set
  must still hit. Four space broadcasts of an origin one bit away from a
  loaded one must drop nothing.
* ``test=lru`` hits each kept entry from one port and then from the other,
  and a sixth segment must then replace the way that those hits leave least
  recent. Every set now shows two victims, so five of its six pairwise bits
  are read.
* The SRAM models match a peek's keys by bytes. A profile of ``test=lru``
  showed about 40% of its time in building a substring per position.

Whole sign-off with ``--record``
--------------------------------

Both runs used the project's build at a98a9b3, whose layout was rebuilt from
the floorplan after the routed hold margin moved into the flow settings and
came out identical. They wrote ``runs/signoff.csv`` (66526df) and ran side by
side with 6 cores each, beside two mutant draws at 3 cores.

::

   signoff run signoff/belperite_tlb.toml --record -j 6                       (r13, 69 minutes)
   PASS  bench        15 of 15 items passed       (12 runs; rtl_simulation_s 30.2)
   PASS  coverage     3 of 3 items passed         (lines 99.644 %, branches 99.572 %)
   PASS  gatesim      24 of 24 items passed       (12 runs on the synthesized and the final netlist)
   PASS  mutants      2 of 2 items passed         (all 93.333 %, 28 of 30; control 85 %, 17 of 20)
   PASS  faults       7 of 7 items passed         (free_scan_en_view new)
   SIGNOFF PASS belperite_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   signoff run signoff/belperite_tlb_1200.toml -D round=eco1 --record -j 6    (r14, 70 minutes)
   PASS  bench        15 of 15 items passed       (rtl_simulation_s 31.2)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed         (28 of 30, 17 of 20)
   PASS  faults       7 of 7 items passed         (eco_round_restored, eco_tap_moved, eco_row_dropped,
                                                   eco_blockage_moved new)
   SIGNOFF PASS belperite_tlb_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

Every recorded figure equals release 1.0's except the workload power, 122.4
to 123.9 mW (base) and 127.0 to 128.6 mW (1.2 GHz), because the spread
origins and tags change the switching of ``test=workload``. IR drop stayed at
1.73% / 1.91% (base) and 1.81% / 1.99% (1.2 GHz).

All twelve runs took 30.2 s on the RTL in r13 and 31.2 s in r14, against the
40 s that sign-off asks for. Both ran on a loaded host; release 1.0's ten runs
took 12.2 s in r11 and the eleven with ``test=lru`` 25.2 s. ``test=lru`` is the
longest run (236,000 cycles), because each of its 512 replacements costs a
replacement sweep of about 350 cycles.

Mutant draws
------------

Each draw is ``signoff run signoff/belperite_tlb.toml --only mutants --seed N
--out build/mut_sN -j 3`` on a clone of a98a9b3. The default draw is the one
of r13. The earlier column is the same draw on a06d2d9 (release 1.0's bench
with ``test=lru``).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - draw
     - all, a06d2d9
     - all, a98a9b3
     - control, a06d2d9
     - control, a98a9b3
   * - default
     - 28 of 30, 93.3%
     - 28 of 30, 93.3%
     - 17 of 20, 85%
     - 17 of 20, 85%
   * - ``--seed 2``
     - 22, 73.3%
     - 25, 83.3%
     - 18, 90%
     - 18, 90%
   * - ``--seed 3``
     - 22, 73.3%
     - 25, 83.3%
     - 14, 70%
     - 14, 70%
   * - ``--seed 4``
     - 25, 83.3%
     - 25, 83.3%
     - 14, 70%
     - 14, 70%
   * - ``--seed 5``
     - 23, 76.7%
     - 24, 80.0%
     - 17, 85%
     - 17, 85%
   * - ``--seed 6``
     - not drawn
     - 22, 73.3%
     - not drawn
     - 17, 85%

The bars are 26 of 30 (85%) and 14 of 20 (70%). The default draw passes
both. Every draw passes the control bar. Draws 2 to 5 miss the ``all`` bar by
one or two mutants and draw 6 by four. Release 1.1 therefore does not meet the aim that every draw passes.

The new checks were seen to fail on faulty RTL. Mutants that survived on
a06d2d9 and that the new bench caught, with the first run that failed:

* seed 2: ``origin[space] == compare_origin`` stuck at 0 (``tlb_origin_set``)
  and bit 0 of the purge origin stuck at 0 (``tlb_fabric_if``), by
  ``test=spaces``; bit 19 of a transport slot, by ``test=errors``, whose
  pages now carry spread tags;
* seed 3: bit 3 of the pairwise order of set 75 stuck at 0, by ``test=lru``
  (its second replacement); a transport mask stage inverted and bit 18 of
  the second upper copy's write data stuck at 0, by ``test=spaces``;
* seed 5: ``mark[3]`` of the first port's upper compare stuck at 0, by
  ``test=spaces``.

The purges of an origin one bit away caught none of the drawn mutants, so we
ran them on a scratch copy of ``rtl/tlb_origin_set.sv`` whose compare leaves
out bit 0. ``test=spaces`` failed there (four lookups of ASI 1 missed after
the purge of its origin with bit 0 inverted) and passes on the RTL.

Survivors
---------

Every survivor below was read against the RTL and the bench. The runs show only
that each mutant survived, so every cause is inferred from reading. Rows marked
[nl] also read the mutated netlist of the draw to find the exact bit or pair,
and rows marked [?] depend on stimulus timing that was not worked out cycle by
cycle. The classes are (a) not reached by the stimulus, (b) reached but not
checked by the bench, (c) redundant logic, equivalent in the states that can
be reached, or a margin that no run exceeds, and (d) an upper LRU fault that
the two victims of its set read only in the polarity that the fault leaves.
The upper LRU pairs are 0 = (0,1), 1 = (0,2), 2 = (0,3), 3 = (1,2),
4 = (1,3) and 5 = (2,3), and orders are given least recent first.

::

    seed | survivors (all+control) | a | b | c | d
    -----+-------------------------+---+---+---+---
     1   |  5 (2+3)                | 1 | 0 | 4 | 0
     2   |  7 (5+2)                | 1 | 2 | 3 | 1
     3   | 11 (5+6)                | 1 | 2 | 6 | 2
     4   | 11 (5+6)                | 1 | 4 | 5 | 1
     5   |  9 (6+3)                | 2 | 2 | 2 | 3
     6   | 11 (8+3)                | 0 | 4 | 5 | 2
    total| 54 (31+23)              | 6 |14 |25 | 9

Of the 31 survivors of ``all``, 5 are of class (a), 8 of (b), 10 of (c) and
8 of (d).

::

   Seed 1
    no. | unit (file, instance)                          | signal                          | cl | evidence
    ----+------------------------------------------------+---------------------------------+----+---------
     18 | tlb_regfile_64x64.sv, u_page.g_bank[1].u_bank.u_lru_sram | wclk inverted (page LRU, bank 1) | a | Writes land half a cycle early, which differs only if a fill probe reads the same LRU word in the cycle of a touch; the only page-victim check (test=ways) lets every hit finish before the ninth page, and interface.rst gives no page replacement rule.
     21 | tlb_delay.sv, u_fill_to_sweep                  | stage[0] reset stuck at 0       | c  | During a reset of two cycles or more stage[0] reloads the fill engine's own reset values (no request), and the sweep sits in INIT for 256 cycles, so the clear is redundant.
     93 | tlb_page_block.sv, u_page.g_bank[0]            | cmd_source = 1 for sweep ops [nl] | c  | cmd_source only picks which port's upper hit the link compare uses, and link_match/match are used for lookups and probes, never for sweep reads or clears.
    100 | tlb_fill.sv, u_fill                            | page_valid_q load enable inverted | c  | probe_ways_valid loads a cycle before probe_valid and holds until the next fill, so page_valid_q carries the same value by DECIDE.
    101 | tlb_sweep.sv, u_sweep                          | wait_count bit 2 in TAIL stuck 0| c  | TAIL counts 12,11,10,9,8,3,2,1,0 (9 cycles, not 13); the upper results and marks still land before PAGE, so the margin is not needed (margin not measured).

   Seed 2
    no. | unit (file, instance)                          | signal                          | cl | evidence
    ----+------------------------------------------------+---------------------------------+----+---------
      4 | tlb_upper_lru.sv, u_upper_lru.g_group[12].g_set[0] (set 192) | stored[2], pair (0,3), stuck 0 | d  | Order 0 is 0,1,2,3: victim way 0 reads pair (0,3) as 0 ('victim older'), the stuck value, and victim way 1 does not read it; a set whose two victims include way 3 would catch it.
      9 | tlb_fill.sv, u_fill                            | origin_busy decodes WRITE_WAIT (8) for ORIGIN_READ (12) | c | The lost ORIGIN_READ cycle is masked: offer_valid is registered from walk_stop of the ORIGIN cycle and walk_hold is high again in ORIGIN_RESULT; the added WRITE_WAIT term only delays walks, which interface.rst leaves free.
     11 | tlb_page_sweep.sv, u_page.u_sweep              | linked[1] stuck at 1            | c  | A row {set[0], index[7:1]} only holds words whose stored set bit 0 equals the row's top bit, so linked is 1 for every word a fill writes; it differs only on invalid or damaged words, where an extra clear is harmless.
     23 | tlb_clock_gate.sv, u_upper_lru.g_group[12].u_gate | CLK inverted                  | a  | Group 12 updates half a cycle early, seen only by a fill's LRU read in the cycle of a touch to that group; tb/README.rst says this is not produced because interface.rst gives no order for it (free).
     29 | tlb_miss_queue.sv, u_queue                     | has_upper clear of unsent misses on demote/stale_asi_valid stuck at 0 | b | An unsent page miss keeps its pre-purge page-table origin; the bench accepts page-miss data from any table version since the oldest lookup and holds only walks outstanding at the engine to the segment-miss rule (README limit); interface.rst only forbids the purged translation for lookups after the release, e.g. one that joins such a miss, which no case produces. Reach via test=broadcasts walks waiting at a slow engine [?].
     95 | tlb_fill.sv, u_fill                            | abort term 'state == DECIDE' stuck at 0 | b | A fill in DECIDE when purge_pending rises writes and answers instead of being dropped; the purge then removes the entry and the lookups were accepted before the acknowledge, so no check fails, and none checks the re-walk that interface.rst fixes ("one that has not [begun its writes] is dropped and walked again") [?: one-cycle window].
     97 | tlb_sweep.sv, u_sweep                          | pending_asi load enable stuck at 1 | c | origin_asi (force_asi, 3 cycles late) stays constant from the origin load until the fill leaves ORIGIN_WAIT, i.e. for the whole life of origin_pending.

   Seed 3
    no. | unit (file, instance)                          | signal                          | cl | evidence
    ----+------------------------------------------------+---------------------------------+----+---------
      3 | tlb_sweep.sv, u_sweep                          | replace_pending cleared every cycle it is not set | c | An IDLE sweep takes the request the next cycle and a request latched as a purge starts is dropped at composed in both; only a request waiting behind a busy sweep would be lost, and the single fill engine waits for local_done so none waits.
     13 | tlb_secded_check.sv, g_copy[0].u_port.u_check  | flip[8] stuck at 0              | a  | The instruction port sees a single error in stored set bit 7 only if a lookup's raw link compare matches the damaged word; test=errors flips single bits 11-63 only and looks up its damaged-link word (link-way bits 9-10) from the operand port. interface.rst fixes the outcome (uncorrectable, counted).
     16 | tlb_upper_compare.sv, g_copy[0].u_port.u_compare | valid[0] stuck at 1 in mark    | c  | Invalid upper words are all zero (INIT and sweep writes), so the extra mark hits only ASI 0 or tag 0, rewrites zeros and clears pages linked to an invalid way, of which there are none.
     22 | tlb_bubble_slot.sv, g_transport[0].u_slot      | go ignores head_valid[1]        | b  | The instruction copy takes a fill command (and reports bubble_done) while the operand copy and page slots still wait for the operand head; lookups in that window miss and walk again, which traffic phases accept; no check that both ports stay not ready while a bubble waits, which interface.rst fixes ("bubble of both ports", ready low "while the bubble waits") [?].
     31 | tlb_pkg.sv order_touch_mask, u_upper_lru.g_group[12].g_set[7] (set 199) | pair (0,2) not updated on an instruction-port/fill touch of way 0 [nl] | d | Order 7 is 1,0,3,2: every touch of way 0 is followed by a touch of way 2, which rewrites pair (0,2) to 0, and victim way 0 reads it as 0 ('victim older'), the value the fault leaves.
     92 | tlb_sweep.sv, u_sweep                          | job_asi: IDLE branch in every state | c | The mutant writes job_asi only while origin_pending is high, and COMPOSE reads job_asi only when origin_pending is low, taking pending_asi otherwise.
     93 | tlb_sweep.sv, u_sweep                          | counter advances on the last UPPER cycle | c | counter is one higher in TAIL, where nothing uses it, and is cleared on leaving TAIL or at COMPOSE after an abort.
     94 | tlb_upper_lru.sv, u_upper_lru.g_group[1].g_set[3] (set 19) | instruction-port touch condition inverted | d | Set 19 drops its own instruction-port touches (fills included) and takes every other group-1 instruction-port touch; in test=lru's fixed sequence the last such touches before its two probes leave ways 3 and then 0 least recent, order 19's victims (3,0,2,1); in another set of the group the same fault would change a victim [?].
     97 | tlb_port.sv, g_copy[1].u_port                  | response_drop without a waiting answer | b | The operand port drops req_ready one cycle in every 16 idle cycles, in every run; the bench checks ready only for being low (reset, quiesce) and prints lookups_per_cycle without judging it; interface.rst lists the causes of a low ready but does not say ready is high otherwise.
    101 | tlb_sweep.sv, u_sweep                          | space_mask loaded on every COMPOSE cycle | c | The last COMPOSE cycle writes the same value as before, and space_mask is first used in UPPER.
    107 | tlb_fill.sv, u_fill                            | force_asi loaded every cycle    | c  | packet_id loads only while walk_fill_ready is high, so from an origin load's acceptance until force_valid falls it holds that load's ASI; force_asi is used only then (force, stale_asi, origin_asi).

   Seed 4
    no. | unit (file, instance)                          | signal                          | cl | evidence
    ----+------------------------------------------------+---------------------------------+----+---------
      4 | tlb_pkg.sv order_touch_value, u_upper_lru.g_group[14].g_set[10] (set 234) | pair (0,1) written 0 on an instruction-port touch of way 0 [nl] | d | Order 18 is 3,0,1,2: each instruction-port or fill touch of way 0 is followed by a touch of way 1, which writes the same 0, so the stored bits never differ at a read.
      5 | tlb_origin_set.sv, u_origins                   | origin[7] bit 22 stuck at 0     | a  | ASI 7 only ever holds space 6's origin {3, 7 x 0x8_5ebc_a6b5 = 0xa97288ef3}, whose bit 22 is 0; the one-bit neighbours of test=spaces flip bits 0, 13, 26, 35 of ASIs 1, 5, 9, 13 only.
     21 | tlb_page_block.sv, u_page.g_bank[0]            | cmd_way_write bit 2 stuck 0 when no fill or sweep has the bank | c | Then the bank serves a lookup or nothing, which ignores way_write; fills take fill_way_write from the outer (fill) mux, so the mutant is equivalent (not proved by the tool).
     22 | tlb_clock_gate.sv, u_queue.g_entry[12].u_gate  | CLK inverted                    | c  | Entry 12 stores at the falling edge the commit registers' values of the same cycle, which the next rising edge would store, and no logic reads a free entry's fields; equivalent at RTL, timing only.
     26 | tlb_regfile_64x64.sv, u_page.g_bank[0].u_bank.u_lru_sram | wmask[3] inverted (rows row[1:0]=0, group A pair (0,3)) | b | Page victims are checked only in test=ways rows 0xaa and 0xd5 (LRU fields 2 and 1) and test=ways5 (field 1); field-0 rows are filled in traffic but their victims are not checked; interface.rst gives no page replacement rule.
     93 | tlb_miss_queue.sv, u_queue                     | pointer loads when no walk is taken | b | Only the round-robin order of waiting walks changes (the offer still rotates, none starves); interface.rst leaves walk order free and the bench does not check it.
     94 | tlb_sweep.sv, u_sweep                          | walk_resume[0] stuck at 0       | c  | Walks resume 2 cycles after CLEAR instead of 4; CLEAR already ends the sweep, and after a purge walk_hold (quiesced) stays high until fab_quiesce_req falls, so the margin is not needed.
     95 | tlb_fill.sv, u_fill                            | upper_seen inverted on abort    | c  | upper_seen is read only in PROBE_WAIT, and every path there passes PROBE, which clears it.
     97 | tlb_fabric_if.sv, u_fabric                     | fab_bcast_ready RELEASED term dropped | b | Ready returns one cycle later (from IDLE) after the acknowledge falls; the bench checks only that ready stays low until then, which is all interface.rst fixes.
    107 | tlb_sweep.sv, u_sweep                          | composed stuck at 0             | b  | An origin load folded into a purge (test=origin R1) stays pending, so a second origin-load sweep of the already purged space runs after the release; it only holds ports and walks longer, which no check bounds and interface.rst leaves free [?].
    108 | tlb_fill.sv, u_fill                            | replace_set loaded every cycle  | c  | fill_vpage changes only in CHECK, so replace_set holds the DECIDE value when replace_request (registered from DECIDE) is taken.

   Seed 5
    no. | unit (file, instance)                          | signal                          | cl | evidence
    ----+------------------------------------------------+---------------------------------+----+---------
      1 | tlb_pkg.sv order_touch_mask, u_upper_lru.g_group[2].g_set[2] (set 34) | pair (1,2) masked by way 0 instead of way 1 [nl] | d | The fault only drives pair (1,2) to 0 ('way 1 older'); order 10 is 1,3,0,2: the pair is read only for victim way 1, in that polarity, and victim way 3 does not read it.
      8 | tlb_secded_check.sv, g_copy[0].u_port.u_check  | in_link stuck 0 in corrected    | a  | As seed 3 no. 13: no instruction-port lookup matches a word with a single error in bits 0-10.
      9 | tlb_regfile_64x64.sv, u_page.g_bank[0].u_bank.u_lru_sram | wmask[51] stuck at 1 (rows row[1:0]=3, pair (0,3)) | b | As seed 4 no. 26: no page-victim check in an LRU field-3 row; interface.rst gives no page replacement rule.
     12 | tlb_upper_lru.sv, u_upper_lru.g_group[3].g_set[13] (set 61) | stored[0], pair (0,1), stuck 1 | d | Order 13 is 2,0,3,1: victim way 2 does not read pair (0,1); at the second read the bit leaves no way oldest and the fallback (lowest enabled way) picks way 0, the expected victim.
     13 | tlb_page_sweep.sv, u_page.u_sweep              | group[3][19] stuck at 1         | b  | Every page sweep clears page way 3 words linked to upper way 3 of sets with set[3:1]=4 (sets 8, 9 mod 16); the only directed such words (test=ways rows of set 0x39) are not looked up after a sweep; interface.rst does not promise that an entry stays.
     30 | tlb_pkg.sv order_touch_mask (keep term), u_upper_lru.g_group[7].g_set[5] (set 117) | pair (0,3) cleared on a touch of way 1 or 2 [nl] | d | Order 21 is 3,1,2,0: pair (0,3) is 1 at such an instruction-port touch only during the initial fills, and the fill of way 3 rewrites it before any read.
     91 | tlb_mark_vector.sv, u_marks.g_group[5].g_set[0] (set 80), lane 0 [nl] | update condition inverted | a | Lane 0 carries the instruction copy's sweep marks, so the fault acts only in purge and origin-load sweeps; set 0x50 is used only by test=lru, which has replacement sweeps only.
     94 | tlb_sweep.sv, u_sweep                          | upper_all loaded in COMPOSE except its last cycle | c | purge_kind and job_origin do not change within COMPOSE (save an origin request in its last cycle) and upper_all is first used in UPPER.
     95 | tlb_sweep.sv, u_sweep                          | local_abort without DRAIN       | c  | A purge during a local sweep's DRAIN aborts it in the next state instead; the purge starts later but still releases within 1,100 cycles in these runs.

   Seed 6
    no. | unit (file, instance)                          | signal                          | cl | evidence
    ----+------------------------------------------------+---------------------------------+----+---------
      0 | tlb_page_sweep.sv, u_page.u_sweep              | mark0[1] Q inverted [nl]        | c  | The inverted Q also feeds mark0's own hold mux, and the mark is always used at track[7], two cycles after its load with one hold cycle between, so it is inverted twice: equivalent (not proved by the tool).
      1 | tlb_delay.sv, u_fill_bank                      | stage[0] load enable stuck at 1 (not cleared in reset) [nl] | c | During a reset of two cycles or more stage[0] reloads the fill engine's reset values (no bubble), and stage[1] is cleared, so the clear is redundant.
      4 | tlb_mark_vector.sv, u_marks.g_group[0].g_set[10], lane 2 [nl] | OR input bit 3 stuck 0 | c | Lane 2 (replacement mark) drops an existing way-3 mark of set 10, but marks are cleared at every CLEAR and a replacement's mark comes before any other mark of its sweep.
      7 | tlb_pkg.sv order_touch_mask (keep term), u_upper_lru.g_group[15].g_set[4] (set 244) | pair (0,2) kept on a touch of way 2 [nl] | d | Order 4 is 0,3,1,2: the stale 1 left by an instruction-port touch of way 2 is rewritten by an operand-port touch of way 2 or 0 before the read for victim way 0, and victim way 3 does not read pair (0,2).
      9 | tlb_skid.sv, g_copy[0].u_port.u_skid           | spare_next: head_valid & !pop inverted | b | The instruction port drops req_ready after each request that goes straight to the head, halving its rate in every streaming run; the bench does not check ready high or judge lookups_per_cycle, and the overflow case (an accept into the spare followed by one while the head still waits) is not produced [?].
     12 | tlb_upper_lru.sv, u_upper_lru.g_group[11].g_set[11] (set 187) | next[0], pair (0,1), written 0 | d | Order 19 is 3,0,2,1: victim way 3 does not read pair (0,1) and victim way 0 reads it as 0 ('victim older'), the stuck value.
     24 | tlb_page_block.sv, u_page.g_bank[1]            | cmd_set[7] stuck at 1           | b  | Bank-1 rows r and r+128 share storage and LRU word; lookups stay right because each word keeps its set bit 0 and the sweep's linked test skips the other half; only capacity and victims change, and no directed case puts more than eight pages into such a row pair or checks a victim in one; interface.rst leaves both free.
     27 | tlb_regfile_64x64.sv, u_page.g_bank[1].u_bank.u_lru_sram | wdata[51] stuck at 1 (rows row[1:0]=3, pair (0,3)) | b | As seed 4 no. 26: no page-victim check in an LRU field-3 row; interface.rst gives no page replacement rule.
     90 | tlb_fill.sv, u_fill                            | write_q loaded every cycle      | c  | write_upper depends on kind and good_q, which do not change between DECIDE and WRITE, the only reader.
     93 | tlb_port.sv, g_copy[0].u_port.u_upper_copy     | capture stuck at 1              | c  | The output registers also load for non-read ops, whose compare results nothing uses; a read op's data still loads in its own cycle (clock gating only).
     94 | tlb_miss_queue.sv, u_queue                     | stale branch always taken for has_upper | b | Same effect as seed 2 no. 29: unsent misses keep their upper data across purges and origin loads, which the bench does not check [?].

Not done
--------

* More replacements per upper set. Two victims a set read the pairwise bits of
  two ways, each in the one polarity that the set's order gives. Reading every
  bit in both polarities needs each way to be the victim once, four
  replacements a set. The two more would add about 180,000 cycles to
  ``test=lru``, some 18 s at its present rate, and take the twelve runs past
  40 s (an estimate, not run).
* Checks that reading suggests for the other survivors of ``all`` were not
  written: page victims in rows whose LRU field is 0 or 3 (seed 4 no. 26,
  seed 5 no. 9, seed 6 no. 27), a damaged link word looked up from the
  instruction port with a single error in a set bit (seed 3 no. 13, seed 5
  no. 8), a second origin for each of ASIs 0 to 7 (seed 4 no. 5), and a page
  miss held unsent at a slow engine across a purge of its segment (seed 2
  no. 29, seed 6 no. 94).
* No check was written for the survivors that ``doc/interface.rst`` leaves
  free, nor for the ready pattern of the ports around a fill bubble, which
  ``tb/README.rst`` lists as a limit of the bench.
* The draws ran on a98a9b3. Later commits change records and documents only.

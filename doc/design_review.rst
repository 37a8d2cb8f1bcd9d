Belperite-TLB design review
===========================

The architecture of Belperite-TLB was reviewed against its requirements before
any design work. The review worked concrete cases through the plan, recomputed
its budgets, and reported only faults that it could show with a failing case.
Rows R1 to R17 come from that review. A second review of the plan found the
cases S1 to S5. Every fix below is part of the specification.

A row stays open until the run named in it has passed. Bench runs are named
as ``test=NAME``, and "bench run passes" is written only where the latest
sign-off bench result shows that run passing. The sign-off bench runs
``test=workload``, ``conflicts``, ``misses``, ``broadcasts``, ``origin``,
``reset``, ``errors``, ``ways``, ``lru``, ``spaces`` and ``random`` with
seeds 1 and 2, and builds
the five-way configuration for ``test=ways5`` and ``test=random`` with seed 3.
All twelve runs passed in the sign-off bench check from commit fd13b75 to release 1.2. The case of F1 failed ``test=origin`` from aac5857 until the fix at 7affa9b. The cases of F2 to F7 were added with their fixes in release 1.4 and fail on the RTL of release 1.3. The case of F8 was added with its fix in release 1.5 and fails on the RTL of release 1.4.
The protocol models run with ``make model``. Both pass, and every fault run
named below fails as it must. Placed runs r01 to r03 and the routed runs r04
to r09 are recorded in runs/. The figures of R16 and R17 come from the whole
sign-off run r09 at commit 2455283, and from the flow and our own checks on
the same database. Those of R10 come from sign-off's slack check on r08, and
those of R11 from its clocks check on the routed database of r05.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 22 15

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - An origin-load sweep (645 cycles) is running when a broadcast is
       acknowledged 2 to 190 cycles later. The broadcast sweeps only after it,
       and the release comes about 1,270 cycles after the acknowledge. A
       replacement sweep at the acknowledge adds 300 cycles the same way.
     - serious
     - A local sweep running at the acknowledge stops, keeps its marks and is
       folded into the purge. The worst case stays under 1,100 cycles.
     - ``test=origin`` with origin loads and replacing fills 1 to 200 cycles
       before the acknowledge. ``test=workload`` with two space purges that
       interrupt an origin-load sweep. ``purge_release_cycles``.
       ``model/messages.m`` with origin loads (no fault run replays this
       case).
     - The longest release is 696 cycles in ``test=workload`` and 705
       cycles in ``test=random`` with seed 1. An acknowledge in the first
       page-row cycle of the origin-load sweep is not folded (F1), so
       ``test=origin`` fails. Open.
   * - R2
     - A fill into upper set 0 is accepted 3 cycles before the acknowledge.
       Its write to the far copy races the sweep's read of that set, so the
       segment is either not marked or left in one copy, and a translation
       from before the table change survives.
     - serious
     - One fill at a time, both copies written in one cycle. At the
       acknowledge a fill whose writes have begun finishes before the sweep,
       and one whose writes have not begun is dropped and walked again after
       the release.
     - ``test=broadcasts`` with a fill into upper set 0 or 128 one to three
       cycles before the acknowledge. ``model/pipeline.m`` fault 1.
     - bench run passes
   * - R3
     - Miss id 7 is stale at the acknowledge. Its old answer waits at the fill
       channel, is taken after the release as the answer to the walk sent
       again, and writes a translation from before the table change.
     - serious
     - A stale walk is sent again only after its old answer has arrived and
       been dropped. A walk request presented at the acknowledge stays
       presented and is stale too.
     - ``test=broadcasts`` with stale answers held past the release and
       poisoned, then re-sent as segment misses. ``model/messages.m``
       fault 1.
     - bench run passes
   * - R4
     - Broadcast B2 raises the quiesce request while the acknowledge of B1 is
       still high, takes that acknowledge as its own, and purges before the
       other cores have quiesced.
     - serious
     - Four-phase handshake. No broadcast is accepted until the acknowledge of
       the last one has fallen.
     - ``test=broadcasts`` with three broadcasts back to back and the
       acknowledge held 300 cycles after the release. ``model/messages.m``
       fault 2.
     - bench run passes
   * - R5
     - ``rst_n`` falls in cycle 0 and the synchronized reset is asserted in
       cycle 2 while the ready flops still read 1, so a transfer is accepted
       into logic in reset and lost.
     - serious
     - Every ready output is its flop ANDed with the inverted synchronized
       reset, and the synchronizer asserts with ``rst_n``.
     - ``test=reset`` with five resets in mid-traffic and valid held on
       every channel, the held accesses taken at the first ready cycle.
     - bench run passes
   * - R6
     - With 16 miss entries, 5 walks out and both ports streaming hits to
       different banks, 11 free entries serve 12 to 14 requests in flight.
       Throughput falls to 1.83 lookups a cycle, and to none with 16 walks
       out.
     - serious
     - 32-entry miss queue. A port accepts while the entries in use plus the
       requests in flight stay under 32.
     - ``test=workload`` with the engine holding 0, 3, 9 and 16 walks while
       both ports stream hits to different banks, ``lookups_per_cycle``.
     - bench run passes, 2.0 lookups a cycle in all four cases
   * - R7
     - Fills for VA 0x0123_4000 and 0x1123_5000 (one upper set) arrive a cycle
       apart, both probe before either writes, and both take way 0. A lookup
       of 0x1123_4000 then returns the frame of 0x0123_4000.
     - serious
     - The walk channel takes one fill at a time, from its acceptance to its
       last write.
     - ``test=misses`` with two fills into one upper set, ``test=random``.
       ``model/pipeline.m`` fault 2.
     - bench runs pass
   * - R8
     - A page miss on segment Z recorded upper entry (s, 0). A fill for
       segment Y replaces (s, 0) meanwhile, Z's page fill is written linked to
       (s, 0), and a lookup of Y returns Z's frame.
     - serious
     - A page fill links to the way that its own probe finds for its segment.
       If the segment is gone it answers its requests and writes nothing.
     - ``test=misses`` with a segment replaced while its page walk is out
       and answers out of order. ``model/messages.m`` fault 3 and
       ``model/pipeline.m`` fault 3.
     - bench run passes
   * - R9
     - The operand port streams hits while a segment fill must write the
       operand copy, a single-port macro in use every cycle. Either the hit
       takes 7 cycles, a lookup loses its read, or the copies differ for
       good.
     - serious
     - A fill's probe and its writes each take a one-cycle bubble of both
       ports, and both copies are written in the same cycle.
     - ``test=workload`` with segment fills while both ports stream,
       ``hit_latency_cycles``, and the RTL's assertions that both copies are
       written in one cycle and that each macro has one requester a cycle.
       ``model/pipeline.m`` fault 4.
     - bench run passes, 6 cycles
   * - R10
     - With RVT cells on the kit's SS Liberty the correction cycle needs about
       930 ps and the linked compare about 839 ps. The plan had used half
       those delays.
     - serious
     - Budgets redone from Liberty with LVT as the base threshold. The linked
       compare uses the raw link, and a syndrome into the link or the valid
       bit forces a miss, so the correction moves to its own cycle.
     - Sign-off timing in both modes at SS, TT and FF with extracted
       parasitics. Placed runs r01 to r03 and routed run r04 in runs/.
     - r08 routed at 869.5 ps passes sign-off's slack check in both modes
       at every corner: setup +61.9 ps at SS, hold +5.7 ps at FF. At 833.3 ps
       the flow reads +15.2 ps of setup on the same layout (``make
       base-833``), but sign-off has not been run there, so the row stays
       open.
   * - R11
     - At 833.3 ps the insertion delay to the east end seemed to exceed the
       fabric output budget. Budgets count from the mean clock arrival, so
       insertion cancels, but port registers at the strip ends must still lie
       within the sign-off window of that mean (5% of the period on ASAP7).
     - minor
     - Budgets count from the mean arrival. No flow setting balances the port
       registers: the tree is built for all registers with no skew bound, and
       the macros hang on its register leaves. Their spread is what the tree
       happens to give them.
     - Sign-off's clocks check (``port_skew``), which holds every port
       register within 5% of the period of the mean at SS, TT and FF.
     - passes in r05: ``port_skew`` 19.5 ps at SS, 14.6 at TT and 14.4 at FF
       over 721 port registers, against 43.5 ps
   * - R12
     - A request accepted right behind a conflict loser has no conflict of its
       own but responds in 7 cycles.
     - minor
     - The 6-cycle bound is stated for a request that neither lost a conflict
       nor waited behind one.
     - ``test=conflicts`` with requests behind a loser, which classifies
       latency that way, and ``hit_latency_cycles``.
     - bench run passes, 6 cycles
   * - R13
     - Every replacement of a valid upper entry holds both ports for about 265
       cycles.
     - minor
     - None. The page entries linked to the old entry must be cleared before
       it is overwritten. The cost is stated, and the workload includes
       segment misses to measure it.
     - ``test=workload`` counts the lookup slots lost to held ports. Its
       fills need no replacement sweep. Replacement sweeps run in
       ``test=misses``, ``test=errors`` and ``test=random``.
     - bench runs pass. Each replacement sweep holds the ports 279
       cycles.
   * - R14
     - ``PAGE_WAYS`` = 5 with way 4 disabled. The group bit can name an older
       group that has no enabled way, and no victim exists.
     - minor
     - An older group with no enabled way yields to the other group. The
       group bit is unused at 4 ways.
     - ``test=ways5``, the testbench built with ``BELPERITE_PAGE_WAYS``
       at 5, with way 4 disabled, hits in ways 0 to 3 and two fills into one
       set.
     - bench runs pass, in the sign-off bench's five-way configuration
   * - R15
     - A disabled upper way holds segment S. A purge skips it, the way is
       enabled again, and S hits with its old translation.
     - minor
     - Probes and sweeps ignore the way disables.
     - ``test=ways`` with disable, purge, re-enable and lookup for upper
       and page ways.
     - bench run passes
   * - R16
     - Cell power was left out of the IR plan, and bumps of one rail 300 um
       apart give about 38 mV of drop in M8, twice the limit.
     - minor
     - Cell power counted. M8 and M9 are 2 um meshes at 6 um per rail pair,
       every M5 to M8 stack keeps six rows of cuts, and the analysis feeds
       each 16 um pad of a 50 um bump checkerboard over every M9 strap of
       its rail, as the integration notes state.
     - Static IR drop at the workload's power with sources under the bump
       pads, in the sign-off run, split by level with ``make ir-layers``.
     - r04 and r05 failed (20.9% and 13.7%, one feed point a bump, 66 mV of
       it in M9 at the feed). r09 passes: 1.91% at 122.4 mW. Closed.
   * - R17
     - Over the macro row only M6 runs along the strip, about 1,300 tracks for
       1,250 to 1,500 long-axis nets, and M6 power straps were planned there.
     - minor
     - No M6 power strap at all, and M6 keeps only 10% of its tracks in
       reserve at global route. Long-axis buses use M6 over the macros and
       M4 and M6 in the bands. The walk ports stand level with the macro row.
     - Global-route congestion by layer, router DRC, the sign-off routing and
       DRC checks.
     - r09: router DRC 0, sign-off routing passes, 0 judged deck markers
       (M6.W.2 and V7.M7.EN.1 gone with the six-row stacks). Global routing
       still ends with 10 edges one track over with free tracks left (0 in
       r07, before the r08 margins). Open as route-overflow.
   * - S1
     - A page miss on segment Z saved page-table origin P and is still unsent
       at the acknowledge of a segment broadcast for Z, which moves Z's page
       table. After the release the walk goes out with P, and once Z is
       filled again the answer from the old page table is written linked to
       it.
     - serious
     - Every stale walk, and every leader still unsent at the release or at
       the end of an origin-load sweep, drops its saved upper entry and is
       sent as a segment miss.
     - ``test=broadcasts`` with stale walks and walks waiting at the engine
       across an acknowledge, re-sent as segment misses.
       ``model/messages.m`` faults 4 and 5.
     - bench run passes. The testbench cannot see leaders still unsent at
       the acknowledge, which only its translation checks cover.
   * - S2
     - A segment miss of ASI 3 is out when the origin of ASI 3 is reloaded.
       The origin-load sweep ends, then the old answer arrives and writes a
       segment of the old space, which lookups of ASI 3 hit.
     - serious
     - An origin load that changes the origin of an ASI, valid or not, makes
       every sent or presented walk of that ASI stale, and no walk is sent
       during any sweep.
     - ``test=origin`` with walks and misses in flight at an origin load,
       including the first load of a space. ``test=random``.
       ``model/messages.m`` faults 6 and 7.
     - bench runs pass
   * - S3
     - An origin-load sweep of ASI 2 has marked upper sets 0 to 99 when a page
       broadcast is acknowledged. The purge folds the marks but runs only the
       page broadcast's short probe, so the old space's entries in sets 100
       to 255 survive.
     - serious
     - When the acknowledge interrupts an origin-load sweep, the purge runs
       the full upper sweep for the reloaded ASI and the broadcast's spaces,
       and the full page sweep, whatever the broadcast's kind. The worst case
       is unchanged.
     - ``test=origin`` with broadcasts acknowledged at several points of an
       origin-load sweep, ``test=workload`` with two such purges, and
       ``purge_release_cycles``. ``model/messages.m`` fault 8.
     - bench runs pass
   * - S4
     - A space broadcast for origin X is accepted while no ASI holds X, so a
       compare at acceptance covers nothing. Before the acknowledge an origin
       load gives ASI 5 the origin X and fills bring its segments, and the
       purge leaves them.
     - serious
     - The origin is compared with the origin set at the acknowledge, after
       any fill or origin load in progress has finished or been dropped. The
       quiesce request is raised for every accepted broadcast.
     - ``test=broadcasts`` with an origin that matches no space until the
       acknowledge, and one that stops matching before it.
       ``model/messages.m`` fault 9.
     - bench run passes
   * - S5
     - The valid bit of upper entry (s, 1) flips to 0, so its parity is bad.
       A sweep skips it, and a fill then takes it as an invalid way without a
       replacement sweep. The page entries still linked to (s, 1) then hit for
       the new segment with the old segment's frames.
     - serious
     - In sweeps and fill probes a way with bad parity in either half counts
       as valid and matching. It is marked, its linked pages are cleared and
       it is invalidated in both copies. A fill takes it as its first choice
       of victim, with a replacement sweep.
     - ``test=errors`` with bad parity met by a sweep and by a fill probe.
       ``model/pipeline.m`` fault 5.
     - bench run passes. The RTL's probe reads the instruction copy only,
       where the model reads both.

Bench gaps found by mutation
----------------------------

Surviving mutants of release 1.1's draws (``runs/r13_bench.rst``) showed
faults that every run passed. Rows M1 to M8 give the bench check that each
one needed, and rows M9 to M12 were added after release 1.2. Each check was seen to fail on a scratch copy of the RTL with the
fault and passes on the RTL, and the new draws are in ``runs/r17_bench.rst``.
The RTL was not changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - row
     - failing case
     - severity
     - check
     - covered by
     - status
   * - M1
     - The instruction port drops ``ins_req_ready`` after each request that
       goes straight to the head of its buffer (seed 6 no. 9), or the operand
       port drops it once in every 16 idle cycles (seed 3 no. 97). Every
       translation stays right.
     - moderate
     - Each lookup port must be ready in every cycle that none of the causes
       in ``doc/interface.rst`` covers, with the causes taken from what the
       bench sees at the ports.
     - every run
     - bench runs pass
   * - M2
     - The instruction copy takes a fill's bubble while the operand port
       still has a request waiting (seed 3 no. 22).
     - minor
     - Both ports are held together around a bubble, and ready comes back
       only after a cycle in which no request waited.
     - every run
     - bench runs pass
   * - M3
     - Rows r and r+128 of page bank 1 share storage, so the page array holds
       half its entries (seed 6 no. 24).
     - moderate
     - All 4,096 page entries are made resident and each is hit from both
       ports.
     - ``test=ways``
     - bench run passes
   * - M4
     - A page LRU write mask or data bit is wrong in rows whose LRU field is 0
       or 3 (seed 4 no. 26, seed 5 no. 9, seed 6 no. 27).
     - minor
     - A ninth page replaces the least recent way in all four LRU fields of
       both banks.
     - ``test=ways``
     - bench run passes
   * - M5
     - A pairwise bit of one upper set is stuck, or one set's touch is wrong,
       in the polarity that two victims a set never read (class (d), eight
       survivors).
     - minor
     - Every way of every upper set is the victim once, after touches in one
       cycle and in consecutive cycles on neighbouring sets of one clock
       gate, and all 1,024 upper entries are hit from both ports.
     - ``test=lru``
     - bench run passes. A bit that makes way 0 wrongly newer is read for one
       of its three pairs only (seed 5 no. 12 survives).
   * - M6
     - The instruction port's check misreads a single error in a link set bit
       (seed 3 no. 13, seed 5 no. 8).
     - moderate
     - A single error in each of link set bits 1 to 7, looked up from the
       instruction port, must miss and count as uncorrectable.
     - ``test=errors``
     - bench run passes
   * - M7
     - A bit of the origin of ASIs 0 to 7 is stuck at the one value that the
       run's origins give it (seed 4 no. 5).
     - moderate
     - ASIs 0 to 7 are reloaded with the complement of their origin and
       purged under it.
     - ``test=spaces``
     - bench run passes
   * - M8
     - A page miss still unsent at a purge of its segment keeps the old
       page-table origin (seed 2 no. 29, seed 6 no. 94).
     - serious
     - With the engine not ready from before the lookups until after the
       release, 28 unsent misses in each of two rounds, which together hold
       every miss-queue entry, must be walked with the tables after the
       purge.
     - ``test=broadcasts``
     - bench run passes
   * - M9
     - A page sweep clears the page way 3 words linked to upper way 3 of sets
       8 and 9 mod 16 whether marked or not (seed 5 no. 13).
     - moderate
     - The pages of the full rows, read from the arrays before the purges of
       the upper-way case, must all hit after them.
     - ``test=ways``
     - bench run passes
   * - M10
     - A page sweep takes a word whose link set bit 0 is flipped for linked
       to its own upper way and clears it (seed 2 no. 11).
     - minor
     - After a purge, the next fill into the row must take the damaged word
       before the free way below it.
     - ``test=errors``
     - bench run passes
   * - M11
     - The instruction copy marks an invalid upper way whose zero word
       matches a purge of tag 0, so the page sweep clears words linked to it
       (seed 3 no. 16).
     - minor
     - A word whose damaged link names way 0 of an empty set must survive a
       segment broadcast of tag 0 in that set and count as uncorrectable
       when a lookup selects it.
     - ``test=errors``
     - bench run passes
   * - M12
     - An upper LRU pair bit of one set is written wrong by one port's touch,
       or stuck, in the polarity that four victims a set never read (seed 4
       no. 4, seed 5 no. 12 and no. 30, seed 6 no. 7).
     - minor
     - A fifth replacement of every set takes way 0 again with another second
       least recent way, and in round 1 one set of each pair takes its last
       touches from the opposite ports.
     - ``test=lru``
     - bench run passes. Each set reads 11 of its 12 stuck pair bits and 11
       of its 24 one-port writes (model of the touches, not run). All 24
       need twelve replacements a set.

Faults found in the RTL
-----------------------

F1 was found by reading the page sweep's controls while following a
counterexample of the mutant proofs, after release 1.2, and was then shown by a
bench case. Release 1.3 fixed it in the RTL (7affa9b) and patched the released
base (``runs/r21_patch.rst``). F3 to F7 break rules of ``doc/interface.rst``
at the ports with legal input, and were found after release 1.3. Release 1.4
fixed F2 to F7 in the RTL and laid the block out again from it. F8 was
brought in by release 1.4's fix of F6. Release 1.5 removes that fix, bounds
the counter reads in the interface instead, and lays the block out again, so
every row below is fixed in the layout of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - F1
     - A page broadcast is acknowledged in the first page-row cycle of an
       origin-load sweep, about 160 cycles after the load with no traffic.
       In that cycle the page sweep sees its start and its stop together,
       and the start wins, so the sweep reads all 256 rows before the purge
       begins. The release comes 1,216 cycles after the acknowledge, against
       the 1,100 of ``doc/interface.rst``.
     - serious
     - Fixed at 7affa9b. A stop in the cycle of the start is kept, so the
       page sweep starts with its reads done and ends at once.
     - The unit bench of the sweep controls (``make sweep-bench``) takes
       every acknowledge offset of origin-load and replacement sweeps for
       page and segment broadcasts. ``test=origin`` takes every cycle in
       windows around each phase change of both sweeps.
     - Both fail on the release 1.2 page sweep (``FAIL  origin-load sweep,
       page broadcast, offset 156: release 1216 cycles at the pins, over
       1100`` and ``ERROR cycle 54145: release 1216 cycles after the
       acknowledge``) and pass on the fixed RTL, with 705 cycles the
       largest release. Closed.
   * - F3
     - The instruction port looks up one page in every cycle while the walk
       of that page is answered. A miss joins the leader of the previous
       cycle's miss to the same page without checking that the leader is
       still open, so the stream keeps joining a leader that the answer has
       closed. Joined entries are gathered once, three cycles after the
       answer starts, and an entry that joins later is never answered. It
       keeps its credit, and when its leader's index is used again it is
       answered with that leader's frame.
     - serious
     - Fixed in release 1.4 (``rtl/tlb_miss_queue.sv``). A miss joins the
       previous cycle's leader only while that leader is valid, a leader and
       not closed. Otherwise it leads and is walked again.
     - ``test=misses`` streams one page across the answer of its walk, for
       a segment fill at eight offsets and a fault at two, and fails when a
       lookup of the stream has no response 200 cycles after it.
     - Fails on release 1.3 (``ERROR cycle 9246: 1 ins lookups of va
       a8dc99f004035000 without response 200 cycles after the stream``, 9
       streams) and passes on the fixed RTL. Closed.
   * - F4
     - A reset comes during a purge while the all-cores acknowledge stays
       high, because other cores still purge. After the initialization the
       block takes the next broadcast with the acknowledge still high and
       takes that acknowledge as its answer, so it purges before the other
       cores have quiesced. The state machine leaves reset in IDLE, where
       ``fab_bcast_ready`` does not look at the acknowledge.
     - serious
     - Fixed in release 1.4 (``rtl/tlb_fabric_if.sv``). In IDLE,
       ``fab_bcast_ready`` and the broadcast registers' load wait for the
       registered acknowledge to be low.
     - The bench fails a ``fab_bcast_ready`` that is high after a reset
       before ``fab_quiesce_ack`` was sampled low, and a request answered by
       an acknowledge that has not fallen since the reset. ``test=reset``
       resets the block in a page purge and keeps the acknowledge high for
       400 cycles after the reset, with a broadcast waiting.
     - Fails on release 1.3 (``ERROR cycle 5598: fab_bcast_ready high after
       a reset before fab_quiesce_ack was sampled low``) and passes on the
       fixed RTL. Closed.
   * - F5
     - A fault (fill kind 2) accepted in the cycle in which the acknowledge
       is sampled, or up to three cycles after it, answers its lookup,
       although its walk is stale. The fill engine drops a packet only once
       the miss queue shows the walk stale or the purge has reached it,
       about five cycles after the acknowledge. Kinds 0 and 1 were saved only
       by the later abort.
     - moderate
     - Fixed in release 1.4 (``rtl/tlb_fill.sv``). A packet is marked late
       when ``quiesced`` is high in the cycle after its acceptance. A late
       packet of kind 0 to 2 is dropped at its check and its walk is sent
       again after the release.
     - The bench fails a lookup answered by a fill that the block had to
       drop, and counts a fill accepted in the cycle in which the
       acknowledge is sampled as accepted after it. ``test=broadcasts``
       holds a segment-miss walk of a valid page over a space broadcast and
       answers it with a fault at 0 to 4 cycles after the acknowledge.
     - Fails on release 1.3 at 0 to 3 cycles (``ERROR cycle 25277: lookup
       whose fault answer came 0 cycles after the acknowledge: status 2,
       expected 1``) and passes on the fixed RTL. Closed.
   * - F6
     - Counter reads accepted while a report waits are lost. The first
       report waits in the walk request register and the second in the
       counters' report register, and a third read overwrites the second.
     - moderate
     - Bounded in the interface in release 1.5. The engine sends at most one
       counter read whose report it has not yet taken, which the counters'
       report register holds (``doc/interface.rst``, fill kind 5). Release
       1.4's hold of ``walk_fill_ready`` is removed, see F8.
     - The bench fails a read whose report has not come 8 cycles after the
       walk request channel became empty, and a read that its own engine
       sends beyond the bound. ``test=errors`` sends three reads while
       ``walk_req_ready`` is low and a walk waits in the walk request
       register, each once the report before it was taken, and a
       way-disable packet behind each read.
     - The old case, three reads with no report taken, fails on release 1.3
       (``ERROR cycle 2148: no counter report for the read accepted at cycle
       2113``) and is outside the interface since release 1.5. The new case
       passes on the RTL of release 1.5. Closed.
   * - F7
     - A fill is accepted for an id that has no outstanding walk, and a walk
       for that id is loaded in the next cycle. The fill engine reads the
       miss queue two cycles after the acceptance, finds the walk
       outstanding and uses the fill as its answer.
     - moderate
     - Fixed in release 1.4 (``rtl/tlb_walk_if.sv``). No walk is loaded in
       the cycle after a packet's acceptance, so the check sees the walks
       that were outstanding when the packet was accepted.
     - The same check as F5, with a walk outstanding from its first
       presentation until a fill with its id is accepted. ``test=spaces``
       sends a fill for an id whose stale walk was just dropped, before the
       walk goes out again, and a fill 8 to 10 cycles after a miss, before
       its first walk.
     - Fails on release 1.3 (``ERROR cycle 414: lookup after a kind 2 fill
       for its re-armed id: status 2, expected 1``) and passes on the fixed
       RTL. Closed.
   * - F8
     - An engine with one walker holds ``walk_req_ready`` low while its
       answer to a walk waits at ``walk_fill_ready``, and another walk waits
       in the walk request register. A counter read accepted then keeps
       ``walk_fill_ready`` low until its report is loaded, which needs the
       walk request register empty, so the answer is never accepted and the
       block hangs.
     - serious
     - Fixed in release 1.5 (``rtl/tlb_walk_if.sv``). A counter read no
       longer holds ``walk_fill_ready``, and its report waits in the
       counters' report register, within the bound given in F6.
     - ``test=errors`` runs the case with an engine of one walker and fails
       when the held answer, the waiting walk, the report or either lookup
       has not come 200 cycles after the answer is presented. The case of F6
       fails when the packet behind a read is not accepted within 100
       cycles.
     - Fails on release 1.4 (``ERROR cycle 15906: one walker: answer to walk
       0 not accepted within 200 cycles of its release, a counter read
       accepted and walk 31 waiting`` and ``ERROR cycle 2217: frame-bit
       error: way-disable packet not accepted within 100 cycles of read 0 at
       cycle 2117, its report waiting``) and passes on the RTL of release
       1.5. Closed.

We then read every other start, stop and abort pair of the sweep controls for
races of F1's kind, with F1's fix (commit 7affa9b) in place, and found F2 and
the cases RC1 to RC18. The sweep sequencer drives the page sweep's start and stop,
reads its ``page_active`` and addresses the mark vector without a register
between them. Its upper commands and masks reach both copies through three
registers. ``walk_stop``, ``purge_start`` and ``demote`` reach the miss queue
through three, and ``purge_pending``, ``local_done`` and the open fill channel
reach the fill engine through three. ``fill_quiet``, ``origin_request`` and
``replace_request`` come back through three, and only ``quiesced`` crosses the
strip without one. We traced each case with probes in scratch copies of the
RTL over the twelve runs and ``test=random`` with seeds 3 to 18, and a count in
brackets is the number of times a run met the cycle. Line numbers are those of
``rtl/tlb_sweep.sv`` at release 1.3 unless another file is named. F2 breaks
the interface and is fixed in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - row
     - failing case, or case read
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - F2
     - A page broadcast is acknowledged 682 cycles after an origin load with
       no traffic, so the acknowledge takes effect in the CLEAR cycle of the
       origin-load sweep. ``local_abort`` does not cover CLEAR, so the local
       sweep ends and the purge starts from IDLE a cycle later. The fill
       engine, freed by ``local_done``, sees the sweep idle in that cycle and
       opens the fill channel. ``walk_fill_ready`` is high 7 cycles after the
       acknowledge was sampled, against the six of ``doc/interface.rst``, and
       a waiting packet is taken.
     - minor
     - Fixed in release 1.4. ``purge_request`` counts in ``sweep_busy``, so
       the fill channel stays closed through that CLEAR and the IDLE cycle
       after it.
     - The bench checks in every run that ``walk_fill_ready`` is low from
       the seventh cycle after the acknowledge to the release.
       ``test=origin`` puts an acknowledge in that CLEAR cycle in its phase
       windows of page and segment broadcasts.
     - ``test=origin`` fails on release 1.3 (``ERROR cycle 82954:
       walk_fill_ready high 7 cycles after the acknowledge at 82947``) and
       passes on the fixed RTL. Closed.
   * - RC1
     - ``local_abort`` in the DRAIN cycle that would move to UPPER or PAGE.
     - none
     - The abort is tested first (lines 248 to 256), so the sweep goes to
       QUIET and starts no phase.
     - ``test=origin`` aborts earlier in DRAIN (2). The unit bench of the
       sweep controls takes the exit cycle.
     - right as read
   * - RC2
     - ``local_abort`` in the DRAIN cycle in which a replacement marks its
       victim (``wait_count`` 1).
     - none
     - ``mark_valid`` still holds in that cycle, so the purge invalidates the
       victim and clears its pages. An earlier abort leaves the victim valid
       with its pages, also right because its fill is dropped. The
       specification's "the victim included" holds from the mark cycle on.
     - unit bench of the sweep controls
     - right as read, met by no bench run
   * - RC3
     - ``local_abort`` in UPPER, the ``last_upper`` cycle included.
     - none
     - The abort wins over the move to TAIL, and the read of that cycle is
       withheld (line 390). The purge reads every set again with the reloaded
       ASI in its mask. Reads in flight reach the vector during QUIET.
     - ``test=origin`` (5), ``test=workload`` (1). ``test=origin``, phase
       windows, takes the ``last_upper`` cycle.
     - bench runs pass
   * - RC4
     - ``local_abort`` in TAIL, in the last cycle too, when the move to PAGE
       is due.
     - none
     - The abort wins and no ``page_start`` is raised, so F1 cannot recur
       there.
     - ``test=origin`` (12, one in the last cycle)
     - bench run passes
   * - RC5
     - ``page_stop`` in a cycle in which the page sweep issues a read, the
       second PAGE cycle included.
     - none
     - ``issue`` does not look at ``stop``, so that row is still read and
       cleared seven cycles later, and ``reads_done`` is set. STOPPING lasts
       at most 9 cycles. The clear removes only links to marked entries, which
       the purge removes anyway.
     - ``test=origin`` (12 with a read, 8 between reads), ``test=random``
       seeds 1 and 2
     - bench runs pass
   * - RC6
     - ``local_abort`` in PAGE after the last read while rows are still
       tracked, and in the last PAGE cycle, when the move to CLEAR is due.
     - none
     - The stop only sets ``reads_done`` again and the tracked writes finish.
       In the last cycle the abort wins, STOPPING ends a cycle later, and the
       finished local sweep runs again in the purge without ``local_done``.
       The release stays at 705 cycles.
     - A scratch run of page broadcasts acknowledged 600 to 760 cycles after
       an origin load (9 and 1). Unit bench of the sweep controls.
     - right, met by no bench run
   * - RC7
     - The acknowledge takes effect in the CLEAR cycle of a replacement
       sweep.
     - none
     - ``local_done`` reaches the fill engine two cycles before
       ``purge_pending``, so the fill issues its write, which the purge's
       QUIET waits for. The same cycle of an origin-load sweep is F2.
     - unit bench of the sweep controls
     - right as read
   * - RC8
     - ``origin_request`` in the IDLE cycle in which a purge starts, and an
       origin load taken in the first cycles of QUIET.
     - none
     - In IDLE the purge wins and ``origin_pending`` is kept until the compose
       folds it (lines 121 to 126). A load taken by the fourth cycle of QUIET
       reaches the sweep two cycles before QUIET's count ends. QUIET also
       waits for ``fill_quiet``, which comes only from ORIGIN_WAIT, a cycle
       after the request on the same register chain.
     - ``test=origin`` (3 loads taken in QUIET, folded), ``test=workload``
       (1). The unit bench of the sweep controls takes the IDLE cycle.
     - bench runs pass
   * - RC9
     - ``replace_request`` in the IDLE cycle in which a purge starts, or
       during the purge.
     - none
     - It is latched only outside a purge and outside QUIET (line 128). One
       latched as the purge starts is cleared by the compose, which sees no
       ``job_replace``. The fill is aborted in REPLACE once ``purge_pending``
       reaches it, and walked again.
     - ``test=origin`` (5 fills aborted in REPLACE). The unit bench of the
       sweep controls takes the IDLE cycle.
     - bench run passes
   * - RC10
     - ``local_done``, ``purge_done`` and ``demote`` in the CLEAR of a folded
       sweep.
     - none
     - ``local_done`` is sent for every origin load and for a replacement only
       when it was not folded. It travels with ``purge_pending`` on one
       register chain (``belperite_tlb.sv`` line 798), so a fill whose
       replacement was folded is aborted and never sees ``local_done``.
     - ``test=origin`` (38 folded origin loads, 5 folded replacements),
       ``test=random``
     - bench runs pass
   * - RC11
     - The walker's first read against the page start, and its last write
       against CLEAR and an abort.
     - none
     - The walker reads from the second PAGE cycle, and CLEAR waits until it
       has finished with no read or write in flight. Its last write reaches
       the copies before the ports reopen. After an abort the write of the
       last read still goes out, and the purge's walker writes the kept marks
       again.
     - ``test=origin`` (16 aborts with the walker running, 4 after it
       finished)
     - bench runs pass
   * - RC12
     - ``walk_stop`` against a walk offer in the first cycles of a local
       sweep.
     - none
     - ``walk_stop`` reaches the miss queue through three registers and the
       offer register adds one, so a walk can be loaded in the first four
       DRAIN cycles of a replacement sweep. ``quiesced`` and ``origin_busy``
       stop walks at once for purges and origin loads. A replacement changes
       no table, and a page walk whose segment is replaced writes nothing
       (R8). The specification's "No walk is loaded during any sweep" is four
       cycles loose here.
     - A scratch case of replacing fills with 20 misses waiting (16 walks
       loaded in DRAIN, bench passes). No bench run meets it.
     - right, wording of the specification
   * - RC13
     - ``demote`` and the end of ``walk_stop`` at the release against offers
       and new misses.
     - none
     - ``demote`` leaves CLEAR on the same chain as ``walk_stop``, which
       ``walk_resume`` holds four cycles longer, and the offer registers
       reload before offers restart. A miss accepted after the release reaches
       the queue more than eight cycles after ``demote``.
     - ``test=broadcasts`` (M8's unsent misses over a purge), every release
     - bench runs pass
   * - RC14
     - ``purge_start`` against a walk taken, a rearm and an allocation in the
       miss queue.
     - none
     - ``quiesced`` stops walk loads before ``purge_request`` rises, and
       ``purge_start`` reaches the queue three registers later, so no walk is
       taken in its cycle. A rearm of the same entry wins
       (``tlb_miss_queue.sv`` line 361) and leaves it unsent, right because
       its old answer is the packet being dropped. An entry allocated then is
       an unsent leader, which ``demote`` handles.
     - Allocations in ``test=workload``, ``broadcasts``, ``reset`` and
       ``random`` seed 2, a rearm in ``test=random`` seed 13
     - bench runs pass
   * - RC15
     - An origin load's ``stale_asi_valid`` against a walk taken and an
       allocation.
     - none
     - ``origin_busy`` stops walk loads from ORIGIN on. A miss allocated in
       that cycle keeps its saved upper entry (``tlb_miss_queue.sv`` line
       342). A first-loaded space has no entries, and a changed origin runs a
       sweep whose ``demote`` drops the saved entry before any walk.
     - ``test=origin`` (6 allocations in that cycle, 5 with a saved entry)
     - bench run passes
   * - RC16
     - The fill engine's ``abort`` and ``quiet``, and packets taken while
       ``purge_pending`` is on its way, against a purge's start.
     - none
     - ``purge_pending`` reaches the fill engine in the fourth cycle of QUIET.
       A packet taken before is dropped in CHECK, a fill in LEADER to REPLACE
       is aborted, and one that has issued its write finishes. ``quiet`` waits
       for an aborted probe's bubble, and the quiet cycle of IDLE with a packet
       passes before QUIET's count ends. The specification's "stays low while
       any sweep runs or is pending" holds from the fifth cycle of QUIET.
     - ``test=broadcasts``, ``workload`` and ``reset`` (packets taken in
       QUIET), ``test=random`` (aborts in LEADER to DECIDE),
       ``test=origin`` (in REPLACE)
     - bench runs pass
   * - RC17
     - Sweep reads and writes of the upper copies, the banks and the mark
       vector against fill bubbles and lookups, and the upper LRU.
     - none
     - A fill's bubble takes priority over a sweep command at the copies and
       banks (``belperite_tlb.sv`` line 292, ``tlb_page_block.sv`` line 115),
       but the two never meet. A purge's phases follow ``fill_quiet``, and a
       local sweep runs while the fill engine waits in REPLACE or ORIGIN_WAIT.
       The ports are held and drained first. The sweep never uses the upper
       LRU. Marks are set in DRAIN, UPPER and TAIL, or in QUIET by reads in
       flight, and cleared only in CLEAR.
     - Probes in the twelve runs and ``test=random`` seeds 3 to 18 found no
       bubble meeting a sweep command or an active page sweep.
     - right as read
   * - RC18
     - The page sweep's initialization against a start or a stop.
     - none
     - ``page_start`` with ``page_init`` comes only in the first INIT cycle,
       ``page_stop`` only in PAGE, and INIT ends only once the page sweep is
       idle. Every PAGE start finds it idle, because CLEAR and the end of
       STOPPING wait for ``page_active`` to fall.
     - every run's initialization, ``test=reset`` (reset during
       initialization)
     - bench runs pass

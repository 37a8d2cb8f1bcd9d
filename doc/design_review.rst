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
All twelve runs passed in the sign-off bench check from commit fd13b75 to release 1.2. Since the case of F1, ``test=origin`` fails.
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
bench case. The RTL is frozen in release 1.2, so the row stays open until a
functional ECO fixes it. ``signoff/pending`` lists the checks that fail.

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
     - Not fixed in release 1.2. The stop must win over the start, or the
       start must not be issued once the acknowledge has taken effect.
     - ``test=origin``, page broadcasts acknowledged 150 to 175 cycles after
       an origin load
     - fails on the RTL (``ERROR cycle 25782: release 1216 cycles after the
       acknowledge``). Open.

Belperite-TLB interface
=======================

Belperite-TLB has one clock, one reset and four interfaces: two lookup ports, the
walk-engine channel and the fabric channel. Every input is registered at the block
edge and every output comes from a flop, so each side of a port sees one register
and its buffering. All valid/ready channels transfer in a cycle in which valid and
ready are both high at the rising edge of ``clk``. A sender must hold valid and its
payload until the transfer, and ready never depends on valid in the same cycle.

Addresses are 64-bit virtual addresses (VA) and 52-bit real addresses (RA). A
segment is 1 MiB (VA[63:20]) and a page 4 KiB (VA[63:12]). Real addresses of
frames and tables are passed as RA[51:12] in 40 bits.

Clock, reset and test
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - Core clock, 869.5 ps in the base revision, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous at the port, synchronized by two flops.
       ``rst_n`` must stay low through a rising edge of a running ``clk`` that
       comes at least one clock period after its fall
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs, chain ``n`` on bit ``n``
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, held low until the chains are stitched in layout

Lookup ports
------------

The instruction port uses the prefix ``ins_`` and the operand port ``opd_``. Both
ports are identical. The response channel has no ready, because the core always
takes a response.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - bits
     - function
   * - ``*_req_valid``
     - in
     - 1
     - Lookup request
   * - ``*_req_ready``
     - out
     - 1
     - The block accepts a request in this cycle
   * - ``*_req_vaddr``
     - in
     - 64
     - Virtual address; bits [11:0] are ignored
   * - ``*_req_asi``
     - in
     - 4
     - Address-space index, which selects an entry of the table-origin set
   * - ``*_req_tag``
     - in
     - 6
     - Request tag, returned with the response
   * - ``*_rsp_valid``
     - out
     - 1
     - Response
   * - ``*_rsp_tag``
     - out
     - 6
     - Tag of the request that is answered
   * - ``*_rsp_status``
     - out
     - 2
     - 0 hit, 1 filled (answered by a walk), 2 fault (the walk engine reported a
       translation exception); 3 is never sent
   * - ``*_rsp_frame``
     - out
     - 40
     - Real frame, RA[51:12]; zero with a fault
   * - ``*_rsp_flags``
     - out
     - 6
     - Page flags ORed with the segment flags of the same translation; zero with
       a fault

Every accepted request gets exactly one response with its tag, unless a reset
intervenes. The core must not reuse a tag on a port while a request with that tag
is outstanding on that port. Responses of one port may come in any order.

A request accepted in cycle t that hits returns ``*_rsp_valid`` in cycle t+6 when
neither it nor any request ahead of it in its port lost a bank conflict. A request
that lost a conflict, or waited behind one, returns one cycle later for each cycle
lost. A miss returns once its fill has been written, or once the engine reports a
fault, in a cycle in which its port has no hit response. A miss response that has
waited 16 cycles for a free cycle makes its port drop ``*_req_ready`` for one cycle,
which frees a response cycle six cycles later.

``*_req_ready`` is low:

* while ``rst_n`` or the synchronized reset is asserted, and during the 256-cycle
  initialization sweep after reset;
* while one more request could bring the requests accepted on both ports and not
  yet answered above 32, which keeps a miss-queue entry for every request that
  may miss;
* from a quiesce acknowledge to the release, during an origin-load sweep and
  during a replacement sweep;
* around each of a fill's two port bubbles, its probe and its write (in which
  the upper entry, if any, and the page entry are written): in the bubble, in the
  cycle before it, and while the bubble waits for a cycle in which neither port
  has a request waiting;
* for one cycle when a miss response of the port has waited 16 cycles;
* while the port's two-entry input buffer is full.

Walk-engine channel
-------------------

The block sends misses and counter reports to the table-walk engine on the walk
request channel. The engine answers each walk, in any order, on the fill channel,
which also carries the engine's configuration packets.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - bits
     - function
   * - ``walk_req_valid``
     - out
     - 1
     - Walk request or counter report
   * - ``walk_req_ready``
     - in
     - 1
     - The engine accepts it
   * - ``walk_req_kind``
     - out
     - 2
     - 0 page miss, 1 segment miss, 2 counter report; 3 is never sent
   * - ``walk_req_id``
     - out
     - 5
     - Miss id; zero in a counter report
   * - ``walk_req_asi``
     - out
     - 4
     - Address-space index of the miss; zero in a counter report
   * - ``walk_req_vaddr``
     - out
     - 52
     - VA[63:12] of the miss (bits [63:12] of the port); zero in a counter
       report
   * - ``walk_req_data``
     - out
     - 48
     - Page miss: [39:0] page-table origin and [45:40] segment flags of the upper
       entry that hit; segment miss: zero; counter report: see below
   * - ``walk_fill_valid``
     - in
     - 1
     - Fill or configuration packet
   * - ``walk_fill_ready``
     - out
     - 1
     - The block accepts it
   * - ``walk_fill_kind``
     - in
     - 3
     - See the table of fill kinds
   * - ``walk_fill_id``
     - in
     - 5
     - Miss id for kinds 0 to 2; for an origin load, bits [3:0] give the ASI
   * - ``walk_fill_frame``
     - in
     - 40
     - Real frame of the page, RA[51:12]
   * - ``walk_fill_page_flags``
     - in
     - 6
     - Page flags
   * - ``walk_fill_origin``
     - in
     - 40
     - Page-table origin of the segment (kind 1) or segment-table origin of the
       space (kind 3), RA[51:12]
   * - ``walk_fill_seg_flags``
     - in
     - 6
     - Segment flags (kinds 0 and 1)
   * - ``walk_fill_ways``
     - in
     - 12
     - Way disables (kind 4): [3:0] upper ways, [11:4] page ways; a set bit
       disables the way

``walk_req_vaddr`` is declared ``[63:12]`` so that its bit numbers are those of the
virtual address.

Fill kinds
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - kind
     - name
     - effect
   * - 0
     - page fill
     - Answers the walk with this id with a page translation (frame, page flags,
       segment flags). The block probes the upper set for the segment and, if it
       is present, writes the page entry linked to it; if it is absent, it writes
       nothing. Every request that joined the miss is answered with status filled.
   * - 1
     - segment and page fill
     - As kind 0, and the block writes the upper entry (page-table origin, segment
       flags) into both copies first, unless the probe finds the segment present.
   * - 2
     - fault
     - Every request that joined the miss is answered with status fault. Nothing
       is written.
   * - 3
     - origin load
     - Loads the segment-table origin of the ASI in ``walk_fill_id[3:0]`` into the
       table-origin set and marks it valid. A load that changes the entry marks
       every outstanding walk of that ASI stale. If the entry was valid with
       another origin, the block also purges that address space (an origin-load
       sweep). Reloading the same origin changes nothing.
   * - 4
     - way disable
     - Replaces both way-disable masks. Page-way bits at or above ``PAGE_WAYS``
       are ignored.
   * - 5
     - counter read
     - The block sends one counter report on the walk request channel. The
       engine sends at most N counter reads whose reports it has not yet
       taken. N is 1, because a report waits in the counters' one report
       register until the walk request register is free. A report is taken
       when its walk request is accepted.
   * - 6
     - counter clear
     - Sets the four error counters to zero.
   * - 7
     - reserved
     - Accepted and ignored.

A fill of kind 0 to 2 whose id is not an outstanding walk, or whose walk is stale,
is accepted and dropped. A walk is outstanding from the first cycle in which it
is presented until a fill with its id is accepted, and this is judged in the
cycle in which the fill is accepted. A fill accepted in the cycle in which
``fab_quiesce_ack`` is first sampled high, or later until the release, answers
a stale walk. A stale walk is sent again, as a segment miss under the
same id, only after its old answer has been dropped.

The walk engine answers a walk in an address space whose origin has never been
loaded with a fault, so that every upper entry belongs to a space that a broadcast
can find. ``walk_fill_ready`` stays low from the acceptance of a fill of kind 0 or
1 until its last array write, so fills are written one at a time.

Counter report
~~~~~~~~~~~~~~

The error counters are 12 bits wide and saturate at 4,095. Each counts lookups.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``walk_req_data``
     - counter
   * - [11:0]
     - Corrected single-bit errors in page words
   * - [23:12]
     - Uncorrectable page words (double errors, or a syndrome that points into the
       valid bit or the link)
   * - [35:24]
     - Upper-entry parity errors
   * - [47:36]
     - Multiple hits, in the upper set or among the page ways

Fabric channel
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - bits
     - function
   * - ``fab_bcast_valid``
     - in
     - 1
     - Invalidation broadcast
   * - ``fab_bcast_ready``
     - out
     - 1
     - The block accepts it
   * - ``fab_bcast_kind``
     - in
     - 2
     - 0 page, 1 segment, 2 space; 3 is accepted and ignored
   * - ``fab_bcast_origin``
     - in
     - 40
     - Segment-table origin of the spaces to purge, RA[51:12]
   * - ``fab_bcast_vaddr``
     - in
     - 52
     - VA[63:12] of the page or segment; ignored for a space broadcast
   * - ``fab_quiesce_req``
     - out
     - 1
     - Quiesce request
   * - ``fab_quiesce_ack``
     - in
     - 1
     - All-cores acknowledge

``fab_bcast_vaddr`` is declared ``[63:12]`` like ``walk_req_vaddr``.

The quiesce handshake has four phases. The block raises ``fab_quiesce_req`` in the
cycle after it accepts a broadcast, and keeps serving lookups and fills until
``fab_quiesce_ack`` rises. It then purges, and releases by dropping
``fab_quiesce_req`` at most 1,100 cycles after the acknowledge rose. The fabric then
drops ``fab_quiesce_ack``. ``fab_bcast_ready`` stays low from the acceptance of a
broadcast until its acknowledge has fallen. After a reset, ``fab_bcast_ready``
stays low until ``fab_quiesce_ack`` has been sampled low.

The acknowledge is registered at the block edge and carried across the strip.
Counting the cycle in which ``fab_quiesce_ack`` is first sampled high as cycle
0, both ``*_req_ready`` are low from cycle 2 and ``walk_fill_ready`` from cycle
7 until the release, and no new walk request is presented from cycle 2. A lookup
accepted, or a walk presented, before the acknowledge takes effect counts as
accepted or sent before the acknowledge, so such a walk is stale.

A purge covers every address space whose table-origin entry is valid and equal to
``fab_bcast_origin`` when the acknowledge rises:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - kind
     - translations removed
   * - page
     - The page VA[63:12] in each covered space
   * - segment
     - Every page of the segment VA[63:20], and the segment itself, in each covered
       space
   * - space
     - Every segment and page of each covered space

A lookup accepted after the release never returns a translation that the purge
removed, whatever the engine answered for walks sent before the acknowledge. A
lookup accepted before the acknowledge may return it.

Reset
-----

While the synchronized reset is asserted, every ready output and ``walk_req_valid``,
``*_rsp_valid`` and ``fab_quiesce_req`` are low. Requests, walks, fills and
broadcasts in flight are dropped without a response. After reset the block clears
every array in 256 cycles, with every ready low, and then accepts requests.
``rst_n`` must stay low through a rising edge of a running ``clk`` that comes at
least one clock period after its fall. A shorter pulse can leave the outputs
of the cycle before the reset, or their power-up values, on the ports for one
cycle after the synchronizers release. The
walk engine must answer no walk sent before the reset; a fill that arrives for an
id that is not outstanding is dropped. There is one clock domain, so this is the
only reset.

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - Both ports on one page bank in a cycle
     - The port that lost the last conflict wins; after reset the operand port
       wins the first. The other waits one cycle in its input buffer.
   * - Both ports on one upper set in a cycle (upper LRU)
     - Both updates are applied, the instruction port's first, so the operand
       port's way becomes the most recent.
   * - Both ports on one page set of one bank
     - Not possible: the bank serves one port a cycle.
   * - A fill against a lookup of the same set
     - The fill's probe and upper write each take a one-cycle bubble of both
       ports. A lookup that read the arrays before the fill's write misses and
       either joins the miss still in the queue or walks again; the second fill
       finds the entry present and rewrites it in place. Either way the lookup
       returns the translation.
   * - Fill against fill
     - One at a time; the second waits at ``walk_fill_ready``.
   * - Two misses to one page
     - The second joins the first entry's walk and is answered by its fill.
   * - Two misses to one segment, different pages
     - Two walks. The second fill finds the segment written by the first and links
       to it; the segment is never written twice.
   * - A fill against a purge
     - A fill whose writes have begun at the acknowledge finishes before the
       sweep. One that has not is dropped and walked again after the release.
   * - A broadcast against a broadcast
     - The second waits at ``fab_bcast_ready`` until the first acknowledge has
       fallen.
   * - An origin load against lookups in flight
     - Lookups accepted before the origin load may return translations of the old
       space. Lookups accepted after it never do. A lookup accepted in the same
       cycle as the origin load counts as accepted before it.
   * - A way disable against lookups in flight
     - The order is free: a lookup in flight may use the old or the new masks.
       Either way it returns the right translation, as a hit or through a walk.
   * - Reset against everything in flight
     - Everything in flight is dropped without a response.
   * - A counter read against a counter increment
     - The report counts every lookup answered before the cycle in which the
       read is accepted. A lookup answered in that cycle or later is counted
       afterwards. A clear discards the counts of lookups answered in its own
       cycle.

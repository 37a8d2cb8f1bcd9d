Belperite-TLB specification
===========================

Belperite-TLB is the second-level translation buffer of the core. It holds
segment-table and page-table results together, serves a lookup from the
instruction side and one from the operand side in every cycle, and sends its
misses to the core's table-walk engine. Invalidation broadcasts from the chip
fabric purge it under a quiesce handshake with all cores. We build it as one
flat block on ASAP7 with 26 SRAM macros and about 80,000 cells, at 869.5 ps
(1.15 GHz) at the slow corner. The second revision runs at 833.3 ps (1.2 GHz)
and is reached by timing ECO rounds on the signed-off database.

The ports, the packet formats and the outcome wherever two requests meet are
given in the interface specification. This document describes how the block
produces that behaviour.

The organization follows the survey "Cache Memory" by Nagashima and Horikoshi.
We take the set-associative mapping of section 3.1 (mapping to main storage),
the pairwise-order LRU and its grouping for more ways of section 3.2
(replacement algorithm), and the duplicated address array of section 3.6
(consistency of main storage and cache under shared memory). The survey
duplicates the array so that outside addresses can be compared while the
processor keeps using its own copy. We use the same idea to give each lookup
port its own copy of the upper level.

Function
--------

A translation is found in two levels.

* The upper level holds segment-table results. An entry is identified by its
  address space (ASI) and VA[63:28] within upper set VA[27:20], and it gives
  the page-table origin and the segment flags of a 1 MiB segment.
* The page level holds page-table results in two banks. Bank VA[12] and page
  set VA[20:13] select the set. A page entry has no virtual tag. It hits when
  it is valid and its link equals the set and way of the upper entry that
  matched the same request, so the page index VA[20:12] and the link identify
  the page.

Note that VA[20] is both the low bit of the upper set and the high bit of the
page set. An upper entry can therefore only have linked pages in the 128 page
sets of each bank whose top bit equals its own set's low bit.

The number of page ways is the top-level parameter ``PAGE_WAYS``, planned at 8
and accepted from 4 to 8. Every figure in this document is for 8 ways unless
stated. At 4 ways the page capacity halves and the cell estimate drops by about
a third.

Two lookups complete in every cycle when they use different page banks. A
lookup that hits returns in the sixth cycle after its acceptance, unless it or
a request ahead of it in its port lost a bank conflict. Every translation that
the block holds comes from a walk, and nothing learned by a walk sent before a
quiesce acknowledge survives the purge that follows it.

Arrays and word formats
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - array
     - organization
     - implementation
   * - upper level, one copy per port
     - 256 sets of 4 ways, 128-bit word
     - 4 ``fakeram_256x128`` per copy, 8 in all
   * - page level
     - 2 banks of 256 sets of ``PAGE_WAYS`` ways, 64-bit word
     - one ``fakeram_256x64`` per way and bank, 16 in all
   * - page LRU
     - one per bank, 256 sets of 16 bits
     - one ``fakeregfile_64x64`` per bank (two-port, bit write mask)
   * - upper LRU
     - 256 sets of 6 bits
     - flops
   * - table-origin set
     - 16 entries, one per ASI
     - flops, compared associatively with a broadcast's origin
   * - purge mark vector
     - 1,024 bits, one per upper set and way
     - flops beside the page block
   * - miss queue
     - 32 entries shared by both ports
     - flops

Both upper copies are written in the same cycle, so they hold the same
contents whenever no fill is being written. Real addresses (frames and table
origins) are stored as RA[51:12] in 40 bits.

Page word
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - bits
     - field
     - notes
   * - [0]
     - valid
     -
   * - [8:1]
     - link, upper set
     - set of the upper entry that this page belongs to
   * - [10:9]
     - link, upper way
     -
   * - [50:11]
     - frame
     - RA[51:12]
   * - [56:51]
     - page flags
     -
   * - [63:57]
     - check bits c[6:0]
     - SEC-DED over bits [56:0]

The code is the (64,57) Hsiao code whose data columns are all the odd-weight
7-bit values of weight 3 or more, taken in increasing order. Data bit i gets
the i-th of these values as its column h(i), so h(0) is 7, h(1) is 11, h(2) is
13 and h(56) is 127. Check bit j is the XOR of every data bit whose column has
bit j set, and it is stored at word bit 57+j. Each check bit covers 31 data
bits, so its syndrome bit is a 32-input XOR of five levels.

Decoding a word read from the array:

* A zero syndrome means no error.
* A syndrome equal to h(i) names data bit i, which is inverted.
* A syndrome of weight 1 names a check bit, and the data is used as read.
* A nonzero syndrome of even weight is a double error and is uncorrectable.

Every odd syndrome names exactly one bit, because all odd-weight values are in
use. An all-zero word is a code word with its valid bit clear, so clearing an
entry writes zeros. Two words that the testbench can check the encoder with
are 0x0E00_0000_0000_0001 (only the valid bit set) and 0xFF00_0000_0000_0000
(only data bit 56 set).

Upper word
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - bits
     - field
     - notes
   * - [0]
     - valid
     -
   * - [4:1]
     - ASI
     - selects the table-origin entry of the space
   * - [40:5]
     - tag
     - VA[63:28]
   * - [62:41]
     - zero
     -
   * - [63]
     - parity of the low half
     - even parity over [62:0]
   * - [103:64]
     - page-table origin
     - RA[51:12]
   * - [109:104]
     - segment flags
     -
   * - [126:110]
     - zero
     -
   * - [127]
     - parity of the high half
     - even parity over [126:64]

Even parity makes the XOR of each whole half zero, so an all-zero word is an
invalid entry with good parity.

LRU words
~~~~~~~~~

The page LRU file of each bank holds four sets a word. Page set s is in word
s[7:2], in the field [16*s[1:0]+15 : 16*s[1:0]].

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - contents
   * - [15:0]
     - set with s[1:0] = 0
   * - [31:16]
     - set with s[1:0] = 1
   * - [47:32]
     - set with s[1:0] = 2
   * - [63:48]
     - set with s[1:0] = 3

At 8 ways a field uses 13 bits, one group bit and six pairwise bits for each
group of four ways. At 5 to 7 ways the second group's bits for missing ways are
unused, and at 4 ways the group bit is unused too. The placement of these bits
within the field is the implementation's. The upper LRU holds six pairwise bits
a set in flops, one for each pair of the four ways.

The all-zero state of a field and of an upper LRU set must encode a consistent
order, because initialization writes zeros.

Mark vector, origin set and control registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - register
     - bits
     - contents
   * - mark vector
     - 1,024
     - bit 4*set+way marks upper entry (set, way) for removal
   * - origin set, entry a
     - 41
     - [39:0] segment-table origin of ASI a (RA[51:12]), [40] valid
   * - upper way disables
     - 4
     - a set bit disables the way
   * - page way disables
     - 8
     - a set bit disables the way in both banks, bits at or above
       ``PAGE_WAYS`` are ignored
   * - error counters
     - 4 x 12
     - corrected page words, uncorrectable page words, upper parity errors,
       multiple hits, each saturating at 4,095

The miss queue entry holds the fields below, with whatever state bits the
implementation needs to track sending, staleness and answers.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - field
     - bits
     - contents
   * - port and tag
     - 7
     - where the response goes
   * - ASI
     - 4
     -
   * - page
     - 52
     - VA[63:12]
   * - saved upper entry
     - 57
     - page-table origin, segment flags, upper set and way, and a valid bit,
       kept when the upper level hit
   * - leader
     - 5
     - index of the entry that owns the walk

Lookup pipeline
---------------

Each port has its own input register and upper copy, and both share the page
banks. The port logic sits next to its copy, and each bank's way macros have
their output registers beside them.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - port side
     - page bank
   * - t
     - request accepted into the port's two-entry input buffer, with
       ``*_req_ready`` driven from a flop
     -
   * - t+1
     - bank arbitration against the other port, fills and sweeps, own upper
       copy addressed
     - page set registered at the bank
   * - t+2
     - upper copy read, outputs registered in the port logic
     - bank macros addressed
   * - t+3
     - upper compare, hit way registered at the bank, upper LRU updated
     - bank macros read, outputs registered beside each macro
   * - t+4
     -
     - linked compare and way select, selected word registered at the port,
       page LRU written
   * - t+5
     - SEC-DED check and correction, error classes, response registered
     -
   * - t+6
     - response on the port
     -

An upper way hits when it is enabled and valid, its ASI and tag equal the
request's, and both of its halves have good parity. A page way hits when it is
enabled and valid and its link equals the upper set and hit way. The linked
compare uses the raw link bits, which keeps the correction out of t+4. A word
whose error touches the link is caught at t+5 instead (see Errors).

A hit returns status hit, the corrected frame, and the page flags ORed with the
segment flags of the upper entry.

When both ports want one bank in a cycle, the port that lost the last conflict
wins and the other holds in its input buffer for a cycle. After reset the
operand port wins the first conflict. Fills and sweeps use the upper copies and
the banks only in cycles that no accepted lookup needs, which the port bubbles
described below provide. A lookup therefore never loses a cycle to a fill or a
sweep.

Both ports may update one upper LRU set in the same cycle. The instruction
port's update is applied first, so the operand port's way ends as the most
recent. The banks serve one port a cycle, so each page LRU file sees at most
one write a cycle.

Misses and fills
----------------

A lookup misses when its upper set has no hitting way or more than one, or
when its upper entry hits and the page set gives no single clean word. An upper
miss is sent as a segment miss (walk kind 1). A page miss with an upper hit is
sent as a page miss (kind 0) and carries the page-table origin and segment
flags of the upper entry that hit.

Miss queue
~~~~~~~~~~

Every missing request takes an entry of the 32-entry miss queue. The first
request to a page (ASI and VA[63:12]) is the leader. It owns the walk, and its
entry index is the miss id. A later miss to the same page joins the leader if
the leader's answer has not yet arrived, and no second walk is sent. Up to 14
requests are in flight on the two ports before their outcome is known, so a
port accepts a request only while the entries in use plus the requests in
flight stay under 32. Every request that may miss then has a free entry, and a
miss is never replayed. With 18 misses outstanding both ports still accept a
lookup every cycle.

Walk requests are sent one at a time on the walk channel. Counter reports go
first. Leaders go oldest first or round robin, and the engine must not depend
on the order. No walk is sent during any sweep or from a quiesce acknowledge to
the release. A walk request already presented stays presented, because the
channel cannot withdraw it.

Fills
~~~~~

The walk channel takes one fill at a time. ``walk_fill_ready`` stays low from
the acceptance of a page fill or a segment and page fill until its last array
write, which keeps two fills of one set from choosing the same way. A fill
whose id is not an outstanding walk, or whose walk is stale, is accepted and
dropped. A fill runs these steps:

#. Probe. In a one-cycle bubble of both ports the fill reads the upper set and
   the page set with its LRU field. The probe classifies every way, whether it
   is disabled or not.
#. Choice of ways. The upper way and the page way are chosen by the rules
   below.
#. Replacement sweep, when the upper entry to be overwritten is valid or has
   bad parity (see Replacement).
#. Writes. In a second one-cycle bubble the fill writes the upper entry into
   both copies in the same cycle, if it brings a new one, and writes the page
   entry into its bank. Both LRUs make the written or linked ways the most
   recent.
#. Answer. Every request that joined the miss is marked answered with status
   filled, the fill's frame, and the page flags ORed with the segment flags
   from the fill.

The upper way is chosen in this order:

#. a valid way with good parity whose ASI and tag match, which the page entry
   links to and which is never written a second time,
#. an enabled way with bad parity in either half,
#. an enabled invalid way,
#. the LRU victim among the enabled ways.

A page fill (kind 0) brings no upper entry. It links to the way that its own
probe finds for its segment, and if the segment is no longer present it writes
nothing and still answers its requests. This covers a segment that was
replaced while the walk was out.

The page way is chosen in this order:

#. a valid way linked to the chosen upper entry, which is rewritten in place,
#. an enabled way with an uncorrectable word,
#. an enabled invalid way,
#. the LRU victim among the enabled ways.

Within each step the lowest-numbered way is taken. A fill that needs a new
entry at either level and finds no enabled way for it writes nothing and
answers its requests.

The probe makes a fill safe against lookups of its own page that read the
arrays just before it. Such a lookup misses and either joins the miss still in
the queue or walks again. The second fill then finds the entry present and
rewrites it in place, so no entry is ever written twice.

Responses to misses
~~~~~~~~~~~~~~~~~~~

An answered entry returns its response in a cycle in which its port has no hit
response, and its entry is then freed. A fault (kind 2) answers every joined
request with status fault and writes nothing. A miss response that has waited
16 cycles makes its port drop ``*_req_ready`` for one cycle, which frees a
response cycle six cycles later.

Replacement
-----------

Both levels use the pairwise order of the survey's section 3.2. Each pair of
ways has one bit that records which of the two was used last. A hit or a write
sets every bit of its way so that the way becomes the most recent, and the
victim is the way that every other way has been used after.

The upper LRU is this order over four ways, six bits a set. It lives in flops
so that both ports can update it in the same cycle.

The page LRU is grouped for eight ways, as the survey suggests to avoid the 28
bits of a full order. Ways 0 to 3 form one group and ways 4 to ``PAGE_WAYS``-1
the other. One bit orders the two groups, and six pairwise bits order each
group, 13 bits a set at eight ways. A page hit writes the group bit and the
three pairwise bits of its way under the write mask, without a read. A fill
reads the field in its probe to choose the victim.

Victim choice among the enabled ways:

* The victim comes from the older group, or from the other group when the
  older group has no enabled way.
* Within the group the victim is the least recent enabled way.
* The decode must name one enabled way from any state of the bits, because
  the LRU files carry no check bits and a flipped bit can break the order.

Disabled ways are never hit and never chosen. Probes and sweeps ignore the
disables, so a purge never skips an entry in a disabled way and re-enabling a
way never brings back a removed translation. An entry left in a disabled way
stays there until a sweep removes it. Lookups of it miss and are answered by
the walk engine, and the fill rewrites it in place.

Replacement sweep
~~~~~~~~~~~~~~~~~

Overwriting a valid upper entry would strand the page entries linked to it,
and a later lookup would hit them under the new segment. Before the new upper
entry is written, the old (set, way) is therefore marked in the mark vector and
a page sweep clears its linked entries in the 128 page sets of each bank that
can hold them. Both banks are swept together, reading and writing in turn, in
about 265 cycles and at most 300. The ports are held not ready for the whole
sweep, and no walk is sent.

The sweeps keep one invariant that the fills rely on. An invalid upper way
never has a valid page entry linked to it, so a fill can take an invalid way
without a sweep.

This is the cost of every segment miss once its upper set is full, about 530
lookup slots at two lookups a cycle. The workload run counts the slots lost to
replacement sweeps.

Invalidation
------------

A broadcast carries a table origin and, for the page and segment kinds, a
virtual address. The block accepts one broadcast at a time.

#. After accepting a broadcast the block raises ``fab_quiesce_req``, for every
   broadcast whatever it matches. It keeps serving lookups and fills until
   ``fab_quiesce_ack`` rises, so a core that still needs a translation to reach
   its quiesce point is never blocked.
#. At the acknowledge the ports are held, ``walk_fill_ready`` stays low and no
   walk is sent. Every walk sent before the acknowledge, and the walk request
   being presented, becomes stale.
#. A fill whose writes have begun finishes, which takes a few cycles. A fill
   whose writes have not begun is dropped and walked again after the release.
   A replacement sweep does not count as a write of its fill.
#. The broadcast's origin is compared with the origin set now, after the fill
   or origin load in progress has finished or been dropped. The covered spaces
   are the ASIs whose entry is valid and equal to the origin.
#. The block purges, as described below.
#. The marks are cleared and ``fab_quiesce_req`` drops. That is the release.
   The fabric then drops the acknowledge, and only then is the next broadcast
   accepted.

The compare at the acknowledge matters because an origin load may arrive
between acceptance and acknowledge. A space loaded with the broadcast's origin
in that time is covered.

Purges
~~~~~~

The upper compare in a purge matches a way when it is valid, its ASI is
covered, and its tag equals VA[63:28] for a segment broadcast. An upper way
with bad parity in either half counts as valid and matching, whatever its ASI
and tag. Purges ignore the way disables.

* A page broadcast probes upper set VA[27:20] and page set VA[20:13] of bank
  VA[12], and clears every page way linked to a matching upper way, in a few
  cycles. The upper entries themselves stay. A bad-parity way matched here
  keeps its other pages until a fill replaces it with a replacement sweep.
* A segment or space broadcast sweeps the upper level. Both copies take part,
  each reading half of the sets, and every matching way is marked (128
  cycles). The page sweep then follows. A segment broadcast could probe only
  its one upper set, but it shares the space broadcast's sequence to keep a
  single path.
* The page sweep reads every page set of both banks from set 0 and clears
  every valid way whose link is marked, writing a zero word, in at most 512
  cycles. Each word read looks its link up in the mark vector, 16 lookups a
  cycle at 8 ways, so the vector sits beside the page block. The marked upper
  entries are invalidated in both copies during the page sweep, while the
  upper macros are idle.

A local sweep that is running at the acknowledge stops, keeps its marks and is
folded into the purge.

* A replacement sweep's fill is dropped. Its victim is still valid in both
  copies, so the pages that the sweep has cleared are lost but none is
  stranded. The victim's mark is kept for the purge's page sweep when there is
  one, and dropped otherwise.
* An interrupted origin-load sweep makes the purge run the full upper sweep,
  matching the reloaded ASI as well as the broadcast's spaces, and the full
  page sweep, whatever the broadcast's kind. Otherwise the reloaded space's
  entries in the sets that the origin-load sweep had not reached would
  survive.

The worst case from the acknowledge to the release is about 10 cycles to finish
a fill, 128 for the upper sweep, 512 for the page sweep and 15 to close, 665
cycles in all, against the 1,100 allowed.

Origin loads
~~~~~~~~~~~~

An origin load writes the origin and sets the entry valid. If it changes the
entry, whether the entry was valid before or not, every walk of that ASI that
was sent or is being presented becomes stale. Otherwise a request accepted
after the load could join a walk sent before it and return its answer. If the
entry was valid with another origin, the block also runs an origin-load sweep.
This is the space purge for that ASI without the fabric handshake, about 645
cycles with the ports held and the fill channel closed, and no walk at all is
sent during it.

Stale walks and unsent leaders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables may change while the cores are quiesced, so nothing that a walk
learned before the acknowledge may be written after the purge.

* A stale walk is sent again only after its old answer has arrived and been
  dropped. Otherwise the old answer, still waiting at the fill channel, would
  be taken as the answer to the new walk.
* A stale walk is sent again as a segment miss under the same id, with no
  saved upper entry.
* A leader still unsent at the release, or at the end of an origin-load
  sweep, discards its saved upper entry and is sent as a segment miss. The
  page-table origin it saved may be one that the purge removed. This includes
  the leaders made by lookups that drain from the pipeline after the
  acknowledge.
* A fill dropped at the acknowledge is walked again in the same way after the
  release.

A lookup accepted before the acknowledge may still return a translation that
the purge removes. A lookup accepted after the release never does.

Errors
------

Page words carry SEC-DED and upper halves carry parity. A single error in a
page word or an upper half never causes a wrong translation. A lookup that
meets an error it cannot correct misses, is counted and is walked like any
miss, and the fill's probe rewrites the damaged entry.

* A correctable error in the selected page word outside the valid bit and the
  link is corrected in the response, and the lookup hits. The stored word is
  not rewritten by the lookup.
* A double error, or a syndrome that names the valid bit or a link bit, makes
  the word uncorrectable, and the lookup misses. A flipped link bit can make
  the wrong way match, so such a word is never trusted.
* A way with bad parity in either upper half never hits. The lookup hits
  another way that matches cleanly, and misses otherwise.
* More than one hitting upper way, or more than one valid page way linked to
  the hit way, is a multiple hit, and the lookup misses. The fill links to or
  rewrites the lowest-numbered way, so a duplicate stays until it is replaced
  or purged, and lookups that meet it keep being answered by walks.

Each counter counts lookups, and one lookup can count in more than one
counter.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - counter
     - a lookup counts when
   * - corrected page words
     - its selected page word had a nonzero syndrome and was corrected,
       including an error in a check bit
   * - uncorrectable page words
     - its selected page word was uncorrectable
   * - upper parity errors
     - an enabled way of its upper set had bad parity in either half
   * - multiple hits
     - its upper set or its page set had more than one hitting way

Fill probes and purges find errors too, but they do not count them. The
counters saturate. A counter read sends one counter report, and a counter
clear sets all four to zero, with the ordering against same-cycle increments
given in the interface specification.

Reset and initialization
------------------------

There is one clock domain, so ``rst_n`` is the only reset. It enters a two-flop
synchronizer that asserts with ``rst_n`` and releases on the second clock edge
after ``rst_n`` rises. The synchronizer's flops are the only flops with an
asynchronous reset. Every other flop is reset synchronously by the
synchronized reset, because no ASAP7 scan flop has an asynchronous reset.

Every ready output is its flop ANDed with the inverted synchronized reset, and
so are ``walk_req_valid``, ``*_rsp_valid`` and ``fab_quiesce_req``. No port
accepts a transfer in a cycle in which the logic behind it is in reset, even in
the cycles before its own flops have been reset. Requests, walks, fills and
broadcasts in flight are dropped without a response.

After reset the block clears every array in a 256-cycle initialization sweep
with every ready low. It writes zeros to every word of the page and upper
macros and of the LRU files, which leaves every entry invalid with good check
bits. The reset also leaves every origin invalid, every way enabled, the
counters at zero and the miss queue empty.

Clocks, clock gating and scan
-----------------------------

The block has one clock, ``clk``. It enters at the middle of the north edge,
and one tree reaches every register and the clock pins of the macros. Port
budgets count from the mean clock arrival at the registers, so the insertion
delay cancels out of them. The registers on port paths must still lie within
the sign-off window of that mean (5% of the period or 30 ps on ASAP7), and that
includes the registers at both ends of the strip. We build the tree for that
window, with the macros' clock pins on the register tree rather than a tree of
their own.

Registers that load together sit behind clock gates:

* the upper output registers and the page output registers,
* the mark vector,
* the LRU and origin flops,
* the miss queue.

The clock gates, the SRAMs and the reset synchronizer are reached only through
wrappers. Each clock gate's test enable is tied to ``scan_en``.

Every flop except the two synchronizer flops is on one of 16 scan chains. The
chains are stitched by location from west to east, from ``scan_in`` on the west
edge to ``scan_out`` on the east edge, and balanced in length. They shift at
100 MHz in the mode ``shift``. ``scan_en`` reaches every scan flop and clock
gate through a buffer tree.

Floorplan
---------

The block is a strip with an aspect ratio of 4.5 to 1, between the fetch unit
on the north and the load-store unit on the south. It is sized for 61% starting
utilization, counted as standard-cell area plus macro area over core area.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 18 18

   * - macro
     - size (um)
     - count
     - area each (um2)
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 8
     - 1,404.5
     - 11,235.8
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 16
     - 702.2
     - 11,235.8
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - 2
     - 234.1
     - 468.2
   * - total
     -
     - 26
     -
     - 22,940

The first cut took 10,000 um2 of cells as a guess. The core is then
(10,000 + 22,940) / 0.61, about 54,000 um2, and a 4.5 to 1 strip of that area is
about 493 x 110 um. The outline is recomputed from the synthesized area by the
floorplan script, and the figures below are those of the first cut.

All macros stand in one row along the long axis, each in R0 or MY. Their pins
are on one side edge on M4 (the west edge in R0). The row is 84 um tall and
centred, which leaves a band of standard-cell rows about 13 um tall on the
north and the south. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - region
     - width (um)
     - contents
   * - walk end
     - 45
     - walk-channel registers, miss queue, fill pipeline, check-bit encoders,
       way disables, error counters
   * - instruction copy
     - 75
     - 4 ``fakeram_256x128`` in MY, pins facing east
   * - instruction logic
     - 40
     - input buffer and stage registers, upper output registers and compare,
       response correction, with the ``ins_*`` pins above it
   * - page block
     - 185
     - bank 0 in the north half of the row and bank 1 in the south half, in 8
       columns mirrored in pairs so that each pair's pins face a shared
       channel that holds the pair's output registers, link compares and
       select, with the page LRU files at its ends and the mark vector and
       upper LRU in the bands
   * - operand logic
     - 40
     - as the instruction logic, with the ``opd_*`` pins below it
   * - operand copy
     - 75
     - 4 ``fakeram_256x128`` in R0, pins facing west
   * - fabric end
     - 35
     - broadcast registers, origin set, sweep sequencer

The widths add up to 495 um against the 493 um outline. The floorplan script
therefore takes the macro regions from the macro sizes and their pin channels,
and shares the rest of the width among the four logic regions in the
proportions of the first cut (45, 40, 40 and 35).

Each port's copy, its logic and its pins lie together, and the page block sits
between the two ports at equal distance from both. The linked-compare cycle
runs from the bank's hit-way register across the page block and back to the
nearer port logic, about 250 um of wire. Fills from the west end and sweeps
from the east end are not latency critical, so they reach both copies in the
same cycle through pipelines of equal depth.

The macros block M1 to M4. Over the macro row M5 and M7 run across the strip,
so M6 is the only signal layer along it, with 84 um / 64 nm = 1,312 tracks.
The long-axis buses need about 1,250 to 1,500 nets. No M6 power strap crosses
the macro row, and the long-axis buses use M6 over the macros and M4 and M6 in
the bands, which add about 470 tracks each.

Pins:

* ``ins_*`` and ``clk`` on the north edge, ``ins_*`` over the instruction
  logic and ``clk`` at the middle,
* ``opd_*`` on the south edge under the operand logic,
* ``walk_*``, ``rst_n``, ``scan_en`` and ``scan_in`` on the west edge,
* ``fab_*`` and ``scan_out`` on the east edge.

.. PENDING-FIGURE floorplan: replace this comment with the placed-block
   picture that the floorplan script writes, as a figure directive with a
   one-line caption.

Timing budgets
--------------

The budgets below are estimates at SS, 0.63 V and 100 C from the kit's
Liberty, with LVT cells, and the placed runs replace them. LVT is the base
threshold for flops and clock buffers. RVT serves paths with slack, and SLVT
goes only where it is needed. The cap is 28% of cells, and we aim at about 20%
in the base revision so that the 1.2 GHz rounds have room. The SRAMs have a
typical view only, so every figure that involves an SRAM arc is an estimate
and carries a 10% derate on that arc.

The linked compare (t+4) is fixed at one cycle by the 6-cycle hit latency. It
starts from the registered hit way and the registered page outputs, so it
contains no SRAM arc.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - linked compare, t+4
     - ps
   * - clock to output, hit-way register
     - 88
   * - hit way across the bank, buffered
     - 85
   * - 10-bit link compare
     - 93
   * - match fan-out to the select gates
     - 55
   * - way select within and across the channels
     - 103
   * - wire to the port logic, up to 190 um
     - 90
   * - bank select at the port, and setup
     - 78
   * - setup uncertainty, derates and clock variation
     - 67
   * - total
     - 659
   * - slack at 869.5 ps
     - 210.5
   * - slack at 833.3 ps
     - 174.3

The correction cycle (t+5) starts from the selected-word register at the port.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - correction, t+5
     - ps
   * - clock to output, selected-word register
     - 88
   * - syndrome, 32-input XOR in five levels
     - 190
   * - syndrome decode
     - 80
   * - correction and error classes
     - 40
   * - response select and flag merge
     - 65
   * - setup
     - 30
   * - setup uncertainty, derates and clock variation
     - 67
   * - total
     - 560
   * - slack at 869.5 ps
     - 309.5
   * - slack at 833.3 ps
     - 273.3

The SRAM cycles are short. The macros give 218 ps clock to output and need
50 ps of setup, 240 ps and 55 ps with the derate.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - estimate, ps
     - address, t+1 to t+2
     - read, t+2 and t+3
   * - clock to output
     - 88 (set register)
     - 240 (macro)
   * - wire and buffering
     - 90
     - 60
   * - setup
     - 55 (macro)
     - 30
   * - setup uncertainty, derates and clock variation
     - 67
     - 67
   * - total
     - 300
     - 397
   * - slack at 833.3 ps
     - 533.3
     - 436.3

Every interface is registered at the block edge, so the inside of a port path
is one flop and its buffering. The inside share below is the period less the
outside delay and the 25 ps setup uncertainty. The outside delays are the same
in both revisions, and those of reset and scan are 40% of the period.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 30

   * - interface
     - outside (ps)
     - inside at 869.5 ps
     - inside at 833.3 ps
     - registers
   * - lookup port inputs
     - 330
     - 514.5
     - 478.3
     - port logic
   * - lookup port outputs
     - 350
     - 494.5
     - 458.3
     - port logic
   * - walk channel inputs
     - 420
     - 424.5
     - 388.3
     - walk end
   * - walk channel outputs
     - 400
     - 444.5
     - 408.3
     - walk end
   * - fabric inputs
     - 450
     - 394.5
     - 358.3
     - fabric end
   * - fabric outputs
     - 440
     - 404.5
     - 368.3
     - fabric end
   * - reset and scan
     - 347.8 and 333.3
     - 496.7
     - 475.0
     - synchronizer, scan ends

Hold is checked at FF with 8 ps of uncertainty. Both corners carry 5% OCV. The
SRAM inputs need about 50 ps of hold, so room is left for hold buffers at the
macro pins.

For the 1.2 GHz revision the RTL, floorplan, macros, pins, power grid and
clock-tree structure are frozen, and clock buffers may only be resized. Each
ECO round resizes, swaps threshold, buffers or moves cells on the previous
routed database. Over all rounds at most 4% of instances are added or changed,
and the SLVT cap still holds.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power.

* The standard-cell rows have their rails on M1 and M2.
* M5 straps run across the strip over every macro and reach its M4 supply
  pins. They also cross the cell regions.
* M6 straps run along the strip in the bands only. None crosses the macro
  row, where M6 is the only long-axis signal layer.
* M8 and M9 form a mesh over the whole strip, joined to the straps below by
  via stacks. The long-axis current runs in M8, so M8 is wide and dense.

Static IR drop must stay within 3% on each rail (about 19 mV at 0.63 V).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - source
     - each (mW)
     - count
     - total (mW)
   * - ``fakeram_256x128``
     - 5
     - 8
     - 40
   * - ``fakeram_256x64``
     - 3
     - 16
     - 48
   * - ``fakeregfile_64x64``
     - 1.5
     - 2
     - 3
   * - standard cells, from the workload
     -
     -
     - about 25
   * - total
     -
     -
     - about 116

The supplies are fed in the analysis at the chip's bump sites, not at every
strap. We assume each rail's bumps 100 um apart along the strip. The current
between two bumps of a rail is drawn evenly along the strip, so the M8 drop
grows with the square of the bump spacing. A drop of about 38 mV at 300 um
spacing becomes about 4 mV at 100 um, which leaves most of the budget to M9,
the via stacks and the rails. These figures are estimates, because the macro
powers are given rather than measured and the cell power depends on the
workload's activity.

Verification
------------

The specification and a reference model come before the RTL. The reference
model holds the translations that the bench's walk-engine model serves and,
for each request, the translations that it may legally return. A response may
return the translation current at the request's acceptance or a later one,
never one that a purge released before the acceptance removed, and never one
of a space whose origin was reloaded before the acceptance. The bench's engine
model changes its page and segment tables only between an acknowledge and the
release, answers walks in spaces whose origin was never loaded with a fault,
and can hold, reorder and delay its answers.

The self-checking testbench is written from this specification and the
interface specification by someone other than the RTL's author. It checks
every response against the reference model, and its assertions cover the
channel rules, one requester a cycle on every macro, equal upper copies
outside a fill, and that no upper set holds two valid ways with the same space
and tag.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - contents
   * - ``test=workload``
     - both ports streaming hits to different banks while the engine holds 3,
       9 and 16 walks, then with segment misses, fills and replacement sweeps
       mixed in. It gives ``lookups_per_cycle``, ``hit_latency_cycles``, the
       lookups lost to replacement sweeps, and the activity for power.
   * - ``test=conflicts``
     - both ports on one bank, with latency classified by lost and waited
       conflicts
   * - ``test=misses``
     - joins, fills to one set a cycle apart, out-of-order answers, a segment
       replaced while its page walk is out
   * - ``test=broadcasts``
     - every kind, fills and origin loads near the acknowledge, stale answers
       held past the release, back-to-back broadcasts with a late acknowledge,
       broadcasts that match no space at acceptance. It gives
       ``purge_release_cycles``.
   * - ``test=origin``
     - origin reloads with walks out, broadcasts acknowledged during
       origin-load and replacement sweeps at several points
   * - ``test=reset``
     - reset in mid-traffic with valid held on every channel, an access in the
       first cycle after reset and after the initialization sweep
   * - ``test=errors``
     - bit flips in page words, upper halves and LRU words through the
       macro models, with the counters read and cleared
   * - ``test=ways``
     - way disables against lookups, fills and purges, and re-enabling
   * - ``test=random``
     - mixed traffic against the reference model, two seeds
   * - ``PAGE_WAYS=5``
     - a second configuration of the bench, running ``test=ways`` with way 4
       disabled

Two protocol models in Murphi check the fill-versus-purge protocol before its
RTL is written, and ``make model`` runs them outside CI. Each runs at the
smallest size at which requests collide.

* ``model/messages.m`` holds the messages between the lookup side, the miss
  queue, the walk engine and the fabric, with origin loads, two broadcasts
  and a late acknowledge. A message that a state does not expect is an error.
* ``model/pipeline.m`` holds the fill and sweep stages cycle by cycle with
  their tables, two fills, and only the stalls and bypasses stated here.

They check ownership, data, order and deadlock. Each counterexample becomes a
bench case.

Sign-off is the machine's ``signoff`` command, configured in signoff/. It runs
the bench on the RTL and the netlists with coverage and mutants, equivalence,
timing in both modes at SS and FF with extracted parasitics, the electrical
and layout checks, static IR drop, DRC and LVS. Our own scripts cover a scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, the clock arrival of every port
register against the mean, and the floorplan and scan targets of the placed
design.

None of these runs has been made against this text yet. The design review
table lists each run with its status.

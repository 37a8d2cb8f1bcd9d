Belperite-TLB specification
===========================

Belperite-TLB is the second-level translation buffer of the core. It holds
segment-table and page-table results together, serves a lookup from the
instruction side and one from the operand side in every cycle, and sends its
misses to the core's table-walk engine. Invalidation broadcasts from the chip
fabric purge it under a quiesce handshake with all cores. We build it as one
flat block on ASAP7 with 26 SRAM macros at 869.5 ps (1.15 GHz) at the slow
corner. The second revision runs at 833.3 ps (1.2 GHz) and is reached by
timing ECO rounds on the signed-off database.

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
and accepted from 4 to 8. Its default comes from the macro
``BELPERITE_PAGE_WAYS``, which is how the testbench builds its second
configuration. Every figure in this document is for 8 ways unless stated.
Synthesis gives 65,851 cells at 8 ways (runs r03 to r05), 26 of them macros,
and an earlier RTL gave about 60,500 at 5 and at 4 ways. No accepted size
reaches the planned 80,000, so we keep 8. The routed design of run r09 holds
79,606 standard cells without macros, taps, fill and decap (80,094 in r05).
``make cell-growth`` sorts them by the step that added them, as below. Its
total equals sign-off's ``placed_cells`` on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - kind
     - cells
     - added
   * - synthesized, kept
     - 63,832
     - by synthesis, 15,574 of them flops swapped to scan flops under their
       own names, and 7,782 others resized or moved to another threshold
   * - tie cells
     - 344
     - at the floorplan, by the repair of tie fan-out
   * - port buffers
     - 467
     - 466 at global placement, 1 by the placement repair script
   * - design repair
     - 8,263
     - 8,097 by the timing-driven global placement, 164 after detailed
       placement, 2 at global route
   * - timing repair
     - 4,442
     - 28 at the floorplan, 1,703 after detailed placement, 2,350 after the
       clock tree and 361 at global route
   * - clock tree
     - 1,094
     - tree buffers and the 28 macro clock buffers
   * - hold buffers
     - 1,164
     - 739 after the clock tree, 123 at global route, 302 after detailed
       routing
   * - scan
     - 0
     - no scan-out buffer, because every chain ends on its port buffer
   * - other
     - 0
     -
   * - placed cells
     - 79,606
     -

Of the synthesized cells, 1,993 are gone from the layout (1,249 logic gates,
726 buffers and inverters and 18 tie cells). The timing-driven placer buffers
for slew, load and fan-out under the same names as timing repair, so the
report tells the two apart by the stage at which a cell first appears. The
layout also holds 6,909 taps and end caps, 48,242 fill cells and 67,552 decap
cells, which do not count as placed cells.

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
     - flops in 16 clock-gated groups of 16 sets
   * - table-origin set
     - 16 entries, one per ASI
     - flops, compared with a broadcast's origin in every cycle
   * - purge mark vector
     - 1,024 bits, one per upper set and way
     - flops in 16 clock-gated groups of 16 sets
   * - miss queue
     - 32 entries shared by both ports
     - flops, each entry's payload behind its own clock gate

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

The code is the (64,57) Hsiao code. Its data columns are the 7-bit values of
weight 3, 5 or 7, in ascending numeric order, and data bit i gets the i-th of
them as its column h(i). So h(0) is 7, h(1) is 11, h(2) is 13 and h(56) is
127. The column of check bit j is the unit vector with bit j set. Check bit j
is the XOR of every data bit whose column has bit j set, and it is stored at
word bit 57+j. Each check bit covers 31 data bits, so its syndrome bit is a
32-input XOR of five levels.

Decoding a word read from the array:

* A zero syndrome means no error.
* A syndrome equal to h(i) names data bit i, which is inverted.
* A syndrome of weight 1 names a check bit, and the data is used as read.
* A nonzero syndrome of even weight is a double error and is uncorrectable.
* A syndrome that names the valid bit or a link bit (h(0) to h(10)) also makes
  the word uncorrectable, because a lookup compares the raw link.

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

   * - bits of a field
     - contents
   * - [0]
     - 1 when group A (ways 0 to 3) was used more recently than group B
       (ways 4 to 7)
   * - [6:1]
     - pairwise order of group A
   * - [12:7]
     - pairwise order of group B, with the ways numbered 0 to 3 within the
       group
   * - [15:13]
     - unused

Each pairwise order has one bit a pair, and a bit is 1 when the
lower-numbered way of its pair was used more recently.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bit of the order
     - pair of ways
   * - 0
     - 0 and 1
   * - 1
     - 0 and 2
   * - 2
     - 0 and 3
   * - 3
     - 1 and 2
   * - 4
     - 1 and 3
   * - 5
     - 2 and 3

At 5 to 7 ways the bits of group B for missing ways are unused, and at 4 ways
bit 0 is unused too. The upper LRU holds one such 6-bit order a set. The
all-zero state names way 0 as the oldest and group A as the older group, so
the zeros written at initialization are a consistent order.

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
     - ``PAGE_WAYS``
     - a set bit disables the way in both banks, packet bits at or above
       ``PAGE_WAYS`` are ignored
   * - error counters
     - 4 x 12
     - corrected page words, uncorrectable page words, upper parity errors,
       multiple hits, each saturating at 4,095

A miss-queue entry holds the fields below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - field
     - bits
     - contents
   * - port and tag
     - 7
     - where the response goes
   * - ASI and page
     - 56
     - ASI and VA[63:12], the key that later misses join on
   * - saved upper entry
     - 47
     - page-table origin, segment flags and a valid bit, kept when the upper
       level hit
   * - leader
     - 6
     - whether the entry owns a walk, and the index of the entry that does
   * - state
     - 5
     - valid, sent, stale, closed to joins, waiting to be answered

Block structure
---------------

Each unit is a module of its own. Only the macros, the pins and the soft
blockages at the channel mouths are placed by the floorplan script. The cells are placed by the timing-driven placer, and
the pins and macros pull each unit into the region named below (see
Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - instance
     - contents
     - region
   * - ``u_reset_sync``, ``u_reset_sync_east``
     - two reset synchronizers (``tlb_reset_sync``)
     - walk end, fabric end
   * - ``u_reset_port0``, ``u_reset_port1``, ``u_reset_page``,
       ``u_reset_west``, ``u_reset_east``
     - the reset tree, two registers (``tlb_delay``) to each region
     - every region
   * - ``g_copy[0].u_port``, ``g_copy[1].u_port``
     - lookup port (``tlb_port``): input buffer ``u_skid``, bank arbiter
       ``u_arbiter``, upper copy ``u_upper_copy`` with its four macros
       (``g_way[w].u_upper_sram.u_macro``) and output gate, upper compare
       ``u_compare``, stage-4 gate ``u_stage4_gate``, SEC-DED check
       ``u_check``, response register and a 4-entry miss-response buffer
     - instruction copy and logic, operand copy and logic
   * - ``u_credit``
     - count of accepted requests without a response (``tlb_credit``)
     - page block
   * - ``u_page``
     - page block (``tlb_page_block``): bank arbiter ``u_arbiter``, row
       sequencer ``u_sweep`` (``tlb_page_sweep``), banks
       ``g_bank[b].u_bank`` (``tlb_page_bank``, with
       ``g_way[w].u_page_sram``, ``u_lru_sram`` and the output gate), probe
       checks ``u_probe`` (``tlb_page_probe``)
     - page block
   * - ``u_marks``, ``u_upper_lru``
     - mark vector (``tlb_mark_vector``), upper LRU (``tlb_upper_lru``)
     - bands of the page block
   * - ``u_walk``, ``u_counters``, ``u_queue``, ``u_fill``, ``u_origins``
     - walk channel (``tlb_walk_if``), error counters, miss queue
       (``tlb_miss_queue``), fill engine (``tlb_fill``), origin set
       (``tlb_origin_set``)
     - walk end
   * - ``u_fabric``, ``u_sweep``
     - fabric channel (``tlb_fabric_if``), sweep sequencer (``tlb_sweep``)
     - fabric end
   * - ``g_transport[c]``, ``u_page_slot``
     - register chains that carry fill and sweep commands to copy c, and the
       fill's bubble slots (``tlb_bubble_slot``) at each copy and at the page
       block
     - along the strip

Commands from the walk end and the fabric end reach both copies through the
same number of registers (three), so both copies are written in one cycle.
Other signals cross the strip through ``tlb_delay`` chains whose depth follows
the distance, one register to the near port and three to the far port.

Lookup pipeline
---------------

Each port has its own input buffer and upper copy, and both share the page
banks.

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
     - bank arbitration of the buffer head against the other port, own upper
       copy addressed
     - page set registered at the bank
   * - t+2
     - upper copy read, ASI and tag of every way compared and both parities
       formed beside the copy, results registered
     - bank macros addressed
   * - t+3
     - hit way from the registered compare bits, registered at the bank
       beside every way
     - bank macros read, outputs registered beside each macro
   * - t+4
     -
     - linked compare and way select, selected word registered at the port
   * - t+5
     - SEC-DED check and correction, error classes, response registered,
       upper LRU written
     - page LRU written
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

Bank arbitration
~~~~~~~~~~~~~~~~

Each port and the page block hold identical copies of the bank arbiter. Every
copy sees the head of both input buffers and its bank bit, so all three grant
the same port without a signal between them. When both heads want one bank
the favoured port wins, and the favoured port flips on every conflict, so the
port that lost the last conflict wins the next. After reset the operand port
is favoured. The loser stays at the head of its buffer for the next cycle.

Both ports may update one upper LRU set in the same cycle. The instruction
port's update is applied first, so the operand port's way ends as the most
recent. The banks serve one port a cycle, so each page LRU file sees at most
one write a cycle.

Fill bubbles
~~~~~~~~~~~~

A fill reaches the arrays only in bubbles of both ports, so a lookup never
loses a cycle to a fill. The fill engine sends each bubble command along the
strip, where it waits in a slot at each upper copy and at the page block. The
three slots see the same two heads and act together in the first cycle in
which neither port has a head waiting. Both ports' ready is low in the cycle
before the slots can act and in that cycle, and it stays low while they wait.
Each bubble therefore costs each port two acceptance cycles when no conflict
is pending.

Sweeps use the upper copies and the banks only after the ports have been held
and the pipelines have drained (see Sweeps).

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
miss to a page (ASI and VA[63:12]) to reach the miss queue is the leader. An
operand miss reaches the queue two cycles after an instruction miss accepted in
the same cycle. The leader owns the walk, and its entry index is the miss id. A later miss to the same page joins the leader
while the leader is open, and no second walk is sent.

The join check takes two stages. In the first the arriving misses of both
ports are compared with the key of every open leader, 32 compares each. In the
second a miss joins a matching leader, or the leader of a miss to the same
page that was recorded in the cycle before (forwarded from the previous
stage) while that leader is still open. An operand miss also joins an
instruction miss to the same page that reaches the queue in the same cycle. Otherwise the miss allocates a free entry, the lowest for the
instruction port and the highest for the operand port.

A port accepts a request only while the accepted requests without a response
stay at or below 28 in the next cycle. Up to four more are taken before the
ports see the limit, so at most 32 requests are ever outstanding and every one
that misses finds a free entry. A miss is never replayed. With 16 walks held by
the engine both ports still accept a lookup every cycle.

The next walk is chosen a cycle ahead, round robin over the unsent leaders
from the entry after the last one sent, and counter reports go first. The walk
request register loads only while it is empty, so at most one walk request is
presented every two cycles. It also loads only while ``walk_fill_ready`` is
low, so ``walk_fill_ready`` drops for one cycle when a walk is waiting to be
loaded. No walk is loaded during any sweep, from the acceptance of an origin
load until its handling ends, or from the acknowledge until a few cycles after
the release. A walk request already presented stays presented, because the
channel cannot withdraw it.

Fills
~~~~~

The walk channel takes one packet at a time. ``walk_fill_ready`` stays low
from the acceptance of a packet until the fill engine is idle again, which
for a fill is after its answers have been handed to the ports, and it stays
low while any sweep runs or is pending. A fill whose id is not an outstanding
walk, or whose walk is stale, is accepted and dropped. A fill runs these
steps:

#. Check. The fill engine reads the miss entry and drops the packet if the
   walk is not outstanding or is stale.
#. Probe. In one bubble the fill reads the upper set in the instruction copy
   (upper copy 0) and the page set with its LRU field. The probe classifies
   every way, whether it is disabled or not. The page words' syndromes are
   formed in one cycle and decoded in the next.
#. Decide. The upper way and the page way are chosen by the rules below, and
   the upper LRU order of the set is read for the victim.
#. Replacement sweep, when the upper victim is valid or has bad parity (see
   Replacement sweep).
#. Write. In a second bubble the fill writes the upper entry into both copies,
   if it brings a new one, and writes the page entry into its bank. Both LRUs
   make the written or linked ways the most recent.
#. Answer. The miss queue closes the leader to joins and waits two cycles, so
   that every miss still in the join stages finds it. It then answers every
   request that joined, with status filled, the fill's frame, and the page
   flags ORed with the segment flags from the fill.

Every fill that writes takes two bubbles. A fill that writes nothing (a page
fill whose segment is gone, or one with no enabled way) takes only the probe
bubble, and a fault takes none. In the testbench runs a fill takes 30 cycles,
and 317 when it needs a replacement sweep, counted from the cycle in which the
packet is accepted to the first cycle with ``walk_fill_ready`` high again.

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

Rule 1 applies only when the probe finds the segment present. The rules use
the page set as the probe read it, so a way cleared by the fill's own
replacement sweep counts as valid.

Within each step the lowest-numbered way is taken. A fill that needs a new
entry at either level and finds no enabled way for it writes nothing and
answers its requests.

The probe reads only the instruction copy, so a parity error in the operand
copy alone is not seen by a fill. The instruction copy still holds the way's
true valid bit, so the victim choice and its replacement sweep are unchanged.
Lookups on the operand port miss on that way until a sweep marks it or a fill
overwrites it.

The probe makes a fill safe against lookups of its own page that read the
arrays just before it. Such a lookup misses and either joins the miss still in
the queue or walks again. The second fill then finds the entry present and
rewrites it in place, so no entry is ever written twice.

Responses to misses
~~~~~~~~~~~~~~~~~~~

Answers reach each port through a 4-entry miss-response buffer, and the miss
queue holds an answer back while the port's buffer is full. An entry is freed
when its answer enters the buffer. A buffered answer is sent in a cycle in
which no lookup is in the port's check stage (t+5), so hits keep their fixed
latency. A fault (kind 2) answers every joined request with status fault and
writes nothing. A miss response that has waited 16 cycles makes its port drop
``*_req_ready`` for one cycle, which frees a response cycle six cycles later.

Replacement
-----------

Both levels use the pairwise order of the survey's section 3.2. A hit or a
write sets the bits of its way so that the way becomes the most recent, and
the victim is the way that every other way has been used after.

The upper LRU is this order over four ways, in flops so that both ports can
update it in the same cycle. A fill reads it in two steps, the group of 16
sets first and the set next, because the flops are spread over the band.

The page LRU is grouped for eight ways, as the survey suggests to avoid the 28
bits of a full order. A page hit writes the group bit and the three pairwise
bits of its way under the write mask, without a read. A fill reads the field
in its probe to choose the victim.

Victim choice among the enabled ways:

* The victim comes from the older group, or from the other group when the
  older group has no enabled way.
* Within the group the victim is the least recent enabled way.
* When the bits name no order among the enabled ways, the lowest-numbered
  enabled way is taken. The LRU files carry no check bits, and a flipped bit
  can break the order.

Disabled ways are never hit and never chosen. Probes and sweeps ignore the
disables, so a purge never skips an entry in a disabled way and re-enabling a
way never brings back a removed translation. An entry left in a disabled way
stays there until a sweep removes it. Lookups of it miss and are answered by
the walk engine, and the fill rewrites it in place.

Replacement sweep
~~~~~~~~~~~~~~~~~

Overwriting a valid upper entry would strand the page entries linked to it,
and a later lookup would hit them under the new segment. Before the new upper
entry is written, the old (set, way) is therefore marked in the mark vector
and a page sweep clears its linked entries in the 128 page rows of both banks
that can hold them. The victim is invalidated in both copies in the same
sweep. The ports are held not ready for 279 cycles (``test=misses`` and
``test=errors``), and no walk is sent.

The sweeps keep one invariant that the fills rely on. An invalid upper way
never has a valid page entry linked to it, so a fill can take an invalid way
without a sweep.

Every segment miss into a full upper set costs one such sweep, about 560
lookup slots at two lookups a cycle.

Sweeps
------

One sequencer at the fabric end runs every sweep: the initialization, the
purges, origin-load sweeps and replacement sweeps. A purge goes through these
phases:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - phase
     - what happens
   * - quiet
     - At least 12 cycles, and until the fill engine has finished or dropped
       its fill or origin load.
   * - compose
     - 3 cycles, in which the covered spaces are read from the origin set.
   * - drain
     - At least 12 cycles, and until both ports and the miss queue have no
       request left in their pipelines.
   * - upper
     - The upper copies are read and every matching way is marked.
   * - tail
     - 12 cycles, for the last marks to reach the vector.
   * - page
     - Page rows are read and the ways linked to marked entries are cleared.
       The marked upper entries are invalidated in both copies at the same
       time.
   * - clear
     - The marks are cleared and the ports and the fill channel are released.

A local sweep starts at the drain phase. The upper phase reads one set in the
copy that holds its half (sets 0 to 127 in the instruction copy, 128 to 255 in
the operand copy), or all sets in 128 cycles with both copies reading at once.
The page phase reads both banks at one row every second cycle and writes each
row's clears seven cycles after its read, so every macro alternates between a
read and a write.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 22 22

   * - sweep
     - upper phase
     - page rows
     - upper entries invalidated
     - measured
   * - page broadcast
     - one set
     - 1, in one bank
     - none
     - 59 cycles from acknowledge to release
   * - segment broadcast
     - one set
     - 128, both banks
     - marked ways of the set
     - 313
   * - space broadcast
     - all sets
     - 256
     - every marked way
     - 696
   * - origin-load sweep
     - all sets
     - 256
     - every marked way
     - fill channel closed for 689 cycles
   * - replacement sweep
     - none, the victim is marked directly
     - 128
     - the victim
     - ports held 279 cycles

The release figures come from ``test=workload``. The origin-load figure is
counted from the cycle in which the packet is accepted to the first cycle with
``walk_fill_ready`` high again. A page broadcast that finds a
way with bad parity in its upper set is widened to the segment broadcast's 128
rows and invalidates the marked ways of the set.

The page rows link only to upper sets whose low bit equals the row's top bit,
so the vector's half is chosen once a row. Eight mark-lookup units, one per
page way, are shared by both banks. The links of bank 0 are taken three cycles
after the read and those of bank 1 a cycle later, and each lookup takes two
pipelined steps. The first selects a group of eight sets (32 marks) in the
vector by link bits [7:4], and the second selects the set and way beside the
sequencer. A way is cleared, by writing a zero word, when its link names a
marked entry.

The marked upper entries are invalidated one set a cycle from the first set of
the sweep. The set's marks are registered beside the vector, and both copies
are written two cycles after the set is read.

Invalidation
------------

A broadcast carries a table origin and, for the page and segment kinds, a
virtual address. The block accepts one broadcast at a time. A broadcast of kind
3 is accepted and dropped without a quiesce.

#. After accepting a broadcast the block raises ``fab_quiesce_req`` in the next
   cycle, whatever the broadcast matches. It keeps serving lookups and fills
   until ``fab_quiesce_ack`` rises, so a core that still needs a translation
   to reach its quiesce point is never blocked.
#. The acknowledge is registered at the fabric end. From the next cycle the
   registered acknowledge holds both ports' ready and stops the walk request
   register from loading, so ready is low from the second cycle after the
   acknowledge is sampled. The purge start reaches the miss queue through
   three registers and marks every sent walk stale within six cycles of the
   acknowledge, and the walk being presented is one of them.
#. A fill accepted in the cycle in which the acknowledge is sampled, or later,
   is dropped at its check and walked again after the release. The fill
   engine learns of the purge about six cycles after the acknowledge. A fill
   that has issued its write bubble by then finishes, and the sweep waits for
   it. Any other fill is dropped and walked again after the release. A replacement sweep does not count as a write of its fill.
#. The broadcast's origin is compared with the origin set after the fill or
   origin load in progress has finished or been dropped. The covered spaces
   are the ASIs whose entry is valid and equal to the origin.
#. The block purges, as described below.
#. The marks are cleared and ``fab_quiesce_req`` drops. That is the release.
   The fabric then drops the acknowledge, and only then is the next broadcast
   accepted.

The compare after the acknowledge matters because an origin load may arrive
between acceptance and acknowledge. A space loaded with the broadcast's origin
in that time is covered.

Purges
~~~~~~

The upper compare in a purge marks a way when it is valid, its ASI is covered,
and for a page or segment broadcast its tag equals VA[63:28]. An upper way with
bad parity in either half is marked too, whatever its ASI and tag. Purges
ignore the way disables.

* A page broadcast reads upper set VA[27:20] and clears, in page set VA[20:13]
  of bank VA[12], every way linked to a marked upper way. The upper entries
  themselves stay.
* A segment broadcast reads upper set VA[27:20], clears the linked pages in the
  128 rows of both banks that can hold them, and invalidates the marked ways.
* A space broadcast reads every upper set, clears the linked pages in all 256
  rows, and invalidates every marked way.

A local sweep that is running at the acknowledge stops, keeps its marks and is
folded into the purge. The stop also holds when it reaches the page sweep in
the cycle that starts the page rows. The page sweep then starts with its reads
done and ends at once (design fault F1, fixed at 7affa9b for release 1.3).

* An interrupted origin-load sweep makes the purge mark the reloaded ASI as
  well as the covered spaces, read every upper set and sweep all 256 rows,
  whatever the broadcast's kind. Otherwise the reloaded space's entries in the
  sets that the origin-load sweep had not reached would survive.
* An interrupted replacement sweep makes the purge sweep all 256 rows and
  invalidate every marked way, the victim included. Its fill is dropped and
  walked again after the release.

The longest release measured is 705 cycles, for a page or a segment broadcast
that folded an origin-load sweep (``test=origin`` and ``test=random``), against
the 1,100 allowed. The sweep bench, which acknowledges in every cycle of a
local sweep, finds the same 705 cycles (see Sweep bench under Verification).

Origin loads
~~~~~~~~~~~~

An origin load writes the origin and sets the entry valid. If it changes the
entry, whether the entry was valid before or not, every walk of that ASI that
was sent or is being presented becomes stale. Otherwise a request accepted
after the load could join a walk sent before it and return its answer. If the
entry was valid with another origin, the block also runs an origin-load sweep.
This is the space purge for that ASI without the fabric handshake. It holds
the ports and closes the fill channel, and no walk at all is sent during it.
Reloading the same origin changes nothing.

From the acceptance of an origin load until its handling ends, lookups of that
ASI that reach the check stage miss and keep no saved upper entry. When the
load changes the entry, a first load included, every unsent leader of any
space drops its saved upper entry.

Stale walks and unsent leaders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables may change while the cores are quiesced, so nothing that a walk
learned before the acknowledge may be written after the purge.

* A stale walk is sent again only after its old answer has arrived and been
  dropped. Otherwise the old answer, still waiting at the fill channel, would
  be taken as the answer to the new walk.
* A stale walk is sent again as a segment miss under the same id, with no
  saved upper entry.
* At the release, and at the end of an origin-load sweep, every leader still
  unsent drops its saved upper entry and is sent as a segment miss. The
  page-table origin it saved may be one that the purge removed.
* A fill dropped at the acknowledge is walked again in the same way after the
  release.

A lookup accepted before the acknowledge takes effect may still return a
translation that the purge removes. A lookup accepted after the release never
does.

Rules from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two protocol models (see Verification) made us decide the points below.

* Saved upper entries are discarded at the release, not at the acknowledge.
  This also catches the leaders made by lookups that drain from the pipeline
  after the acknowledge.
* Any origin load that changes an entry, a first load included, makes the
  walks of that space stale. Only a change of a valid origin needs the sweep.
* The purge's upper phase waits until the fill in progress has finished and
  every lookup accepted before the hold has read its copy. The quiet and drain
  phases provide this.
* A fill probe that meets bad parity makes that way its victim, with a
  replacement sweep. The models read both copies in the probe. The RTL reads
  the instruction copy only (see Fills), and the models have not been run in
  that form.
* A fill counts as begun once its write is issued. A fill taken in the cycle
  in which the acknowledge is sampled answers a walk that is stale, and it is
  dropped.
* Within a purge a marked upper entry may be invalidated before its linked
  pages are cleared, because nothing writes the upper level before the
  release. Outside a purge a valid page entry always has a valid upper entry.
* We assume that the tables change only while the block holds its ports after
  the acknowledge, which is the quiesce's purpose. The testbench's engine model
  follows the same rule.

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
* More than one hitting upper way, or more than one enabled valid page way
  linked to the hit way, is a multiple hit, and the lookup misses. The fill
  links to or rewrites the lowest-numbered way, so a duplicate is never
  cleared by fills. It stays until it is replaced or purged, and lookups that
  meet it keep missing and are answered by walks with the right translation.

Each counter counts lookups, and one lookup can count in more than one
counter. The events of both ports reach the counters three cycles after their
check stage, and counter reads and clears are delayed by the same three cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - counter
     - a lookup counts when
   * - corrected page words
     - its upper set hit, exactly one page way matched, and that word's
       syndrome was odd and named neither the valid bit nor a link bit, an
       error in a check bit included
   * - uncorrectable page words
     - its upper set hit, exactly one page way matched, and that word was
       uncorrectable
   * - upper parity errors
     - an enabled way of its upper set had bad parity in either half
   * - multiple hits
     - its upper set had more than one hitting enabled way, or its upper set
       hit and more than one enabled page way matched

Fill probes and sweeps find errors too, but they do not count them. A counter
read sends one counter report, and a counter clear sets all four to zero, with
the ordering against same-cycle increments given in the interface
specification.

Reset and initialization
------------------------

There is one clock domain, so ``rst_n`` is the only reset. It enters two
synchronizers of two flops, one at the west end and one at the east end. Both
assert with ``rst_n`` and release on the second clock edge after ``rst_n``
rises. Their four flops are the only flops with an asynchronous reset and are
on no scan chain. Every other flop is reset synchronously, because no ASAP7
scan flop has an asynchronous reset.

The west synchronizer gates ``ins_req_ready``, ``ins_rsp_valid``,
``walk_req_valid`` and ``walk_fill_ready``. The east synchronizer gates
``opd_req_ready``, ``opd_rsp_valid``, ``fab_bcast_ready`` and
``fab_quiesce_req``, so that no output gate waits on a wire the length of the
strip. When ``rst_n`` stays low through a rising edge of a running ``clk`` that comes
at least one clock period after its fall, no port accepts a transfer in a
cycle in which the logic behind it is in reset, even in the cycles before its
own flops have been reset. The east
synchronizer may release a cycle apart from the west one, which the
initialization covers.

From the west synchronizer the reset reaches every region through a tree of
two registers, one branch each for the two ports, the page block, the walk end
and the fabric end, so every region leaves reset in the same cycle. Requests,
walks, fills and broadcasts in flight are dropped without a response.

After reset the sweep sequencer clears every array with every ready low. It
writes zeros to all 256 sets of both upper copies and all 256 rows of both
banks, and to the 64 words of each page LRU file. That leaves every entry
invalid with good check bits. The reset also leaves every origin invalid, every
way enabled, the counters, marks and upper LRU at zero and the miss queue
empty. In the workload run the ports first become ready 266 cycles after
``rst_n`` rises.

Clocks, clock gating and scan
-----------------------------

The block has one clock, ``clk``. It enters at the middle of the north edge
and drives one tree of ``BUFx12_ASAP7_75t_L`` buffers. Port budgets count from
the mean clock arrival at the registers, so the insertion delay cancels out of
them. The registers on port paths must still lie within the sign-off window of
that mean, 5% of the period on ASAP7 (43.5 ps at 869.5 ps, 41.7 ps at
833.3 ps), and that includes the registers at both ends of the strip.

Left to itself the tree builder puts the macros on a branch of their own,
clocked well ahead of the registers around them. The 28 macro clock pins are
therefore taken off the clock net while the tree is built. Afterwards each pin
gets a ``BUFx4_ASAP7_75t_L`` of its own, fed from the net above the nearest
ungated leaf buffer, so a macro is clocked with the registers beside it and
its 25 fF pin does not load that leaf.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - clock tree, r04
     - value
     - from
   * - clock buffers
     - 1,167
     - tree build
   * - insertion delay, every register
     - 339 to 388 ps, skew 49.2 ps
     - tree build

Sign-off's clocks check gives these figures on the routed database of r05.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - clock arrival, r05
     - SS, TT, FF
   * - mean arrival at the registers
     - 326, 243 and 197 ps
   * - clock skew
     - 62.5 ps at SS
   * - farthest of the 721 port registers from the mean (``port_skew``)
     - 19.5, 14.6 and 14.4 ps

No flow setting balances the port registers. The tree is built by the stock
call with sink clustering, the ``BUFx12_ASAP7_75t_L`` list and no skew bound,
and the macro clock pins are hung on the register leaves after it. Nothing
aims the port registers at the mean, so their spread is what the tree happens
to give them, and sign-off's clocks check is what holds them in the window.

Registers that load together sit behind the kit's clock gate
(``ICGx1_ASAP7_75t_L``), 71 in all:

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - group
     - gates
     - instance
   * - upper output registers of each port
     - 2
     - ``u_upper_copy.u_output_gate``
   * - stage-4 registers of each port
     - 2
     - ``u_stage4_gate``
   * - page output registers of each bank
     - 2
     - ``u_bank.u_output_gate``
   * - mark vector, 16 groups of 16 sets
     - 16
     - ``u_marks.g_group[g].u_gate``
   * - upper LRU, 16 groups of 16 sets
     - 16
     - ``u_upper_lru.g_group[g].u_gate``
   * - origin set
     - 1
     - ``u_origins.u_gate``
   * - miss-queue payloads, one per entry
     - 32
     - ``u_queue.g_entry[e].u_gate``

The clock gates, the SRAMs and the reset synchronizers are reached only
through wrappers. Each clock gate's test enable is tied to ``scan_en``.

Every flop except the four synchronizer flops is on one of 16 scan chains,
from ``scan_in`` on the west edge to ``scan_out`` on the east edge. The chains
are first stitched after global placement. The flops are split by height into
16 bands of equal count, and each chain runs west to east through its band.
Neighbours in such a chain often sit on different clock leaves, and every such
hop needs hold buffers. After the clock tree each chain is therefore ordered
again leaf by leaf, with the leaves taken west to east by their mean x. A chain
keeps its flops and its ends, so its length does not change, and the hops
between two clock leaves fall from 9,071 to 2,807 over all chains. The chains
hold 973 or 974 flops. They shift at 100 MHz in the mode ``shift``, with the
block out of reset.
``scan_en`` reaches every scan flop and clock gate through a buffer tree.

Floorplan
---------

The block is a strip with an aspect ratio of 4.5 to 1, between the fetch unit
on the north and the load-store unit on the south. The outline script sizes it
for 61% starting utilization from the synthesized netlist, counting every flop
at the area of its scan flop (flops are swapped right after the floorplan) and
adding the macros. The core keeps a margin of four rows (1.08 um) on every
side, its height is a whole number of rows and its width a whole number of
sites. The outline was recomputed from every synthesis until the RTL was
frozen. From the 65,851 cells of the frozen RTL (runs r03 to r05) the die is
505.98 x 112.59 um (56,968 um2) and the core 503.82 x 110.43 um (55,637 um2).
The locked limits keep this outline with a goal of at most 56,970 um2 of die
area.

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

All macros stand in one row along the long axis, each in R0 or MY. Their pins
are on one side edge on M4 (the west edge in R0). The row is 84 um tall,
centred on a multiple of the M4 pitch, which leaves a band of standard-cell
rows 13.1 um tall on the north and the south. The floorplan script finds the
macros by their master and by the ``g_copy``, ``g_bank`` and ``g_way`` indices
in their names. From west to east, with the widths of r04:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - region
     - width (um)
     - contents
   * - walk end
     - 49.4
     - walk channel, miss queue, fill engine with its check-bit encoder, way
       disables, error counters, origin set
   * - instruction copy
     - 84.88
     - 4 ``fakeram_256x128`` in MY, pins facing east
   * - instruction logic
     - 29.4
     - input buffer, stage registers, upper compare, SEC-DED check and
       response, with the ``ins_*`` pins above it
   * - page block
     - 195.48
     - bank 0 in the north half of the row and bank 1 in the south half, in 8
       columns mirrored in pairs so that each pair's pins face a shared
       channel that holds the pair's output registers, link compares and
       select, with the page LRU files at its ends and the mark vector and
       upper LRU in the bands
   * - operand logic
     - 29.4
     - as the instruction logic, with the ``opd_*`` pins below it
   * - operand copy
     - 84.88
     - 4 ``fakeram_256x128`` in R0, pins facing west
   * - fabric end
     - 30.3
     - broadcast registers, sweep sequencer

The macro regions are fixed by the macro sizes and their channels:

* Each upper copy is 4 x 16.72 um of macros and three 6.0 um channels behind
  the macros' pins, 84.88 um. The channels carry the pins over to the port
  logic and hold no cell rows, because row pieces under 6 um are dropped.
* The page block is two LRU files (8.36 um each), eight page columns
  (16.72 um each), a 10.0 um pin channel for each of the four column pairs,
  which keeps its rows, and five 1.0 um gaps where macros stand back to back,
  195.48 um in all. Bank 0's LRU file stands at the west end in the north
  half, pins facing west, and bank 1's at the east end in the south half,
  pins facing east.
* Bank 0 stands 0.192 um (four M4 pitches) above bank 1. Abutted, the wire
  on the lowest pin of a bank 0 macro broke M4 spacing to the macro below,
  which left eight router spacing markers at the shared edge.
* Cell rows are cut 1.0 um east and west and 2.0 um north and south of every
  macro.

The four logic regions share the rest of the core width, 138.58 um in r04, in
the proportion 57 : 34 : 34 : 35 (walk end, instruction logic, operand logic,
fabric end). The walk end gets the largest share because it holds the miss
queue. At the earlier 45 : 40 : 40 : 35 the queue's registers spilled into
the bands over the instruction copy and crowded them.

Wires from the pins in a channel between two macro columns turn into the
bands at the channel's ends. A soft placement blockage 3 um deep stands at
both mouths of every such channel, 20 in all, which keeps the global placer's
cells out of the mouths and leaves them to the legalizer. Placement spreads
the cells at a density of 0.55 with two sites of padding on each side, so
that the bands keep room for the long-axis wires. The routed design fills
63.3% of the core (12,263 um2 of cells and 22,940 um2 of macros).

Each port's copy, its logic and its pins lie together, and the page block sits
between the two ports at equal distance from both. The linked-compare cycle
runs from the bank's hit-way register across the page block and back to the
nearer port logic, about 250 um of wire. Fills from the west end and sweeps
from the east end are not latency critical, so they reach both copies in the
same cycle through chains of equal depth.

The macros block M1 to M4. Over the macro row M5 and M7 run across the strip,
so M6 is the only signal layer along it, with 84 um / 64 nm = 1,312 tracks.
The long-axis buses need about 1,250 to 1,500 nets, so they use M6 over the
macros and M4 and M6 in the bands, which add about 470 tracks each. No M6
power strap runs anywhere (see Power grid).

The global router keeps 10% of each M6 edge in reserve, 15% on M2 and M4 and
25% on the other layers. Through r05 about 10 gcell edges still overflowed
by one track, most of them on M6 in the north band at the instruction copy's
west corner. The pin placer had put 104 of the 227 walk ports into the top
10 um of the west edge, level with the north band, and the logic they serve
lies east of the copy. The walk ports are now held to the macro row's height,
so their wires cross over the macros, and the trial route r07 ended global
routing with no overflowing edge and detailed routing with no marker.

Pins:

* ``ins_*`` on the north edge over the instruction logic (4 um beyond it on
  each side), and ``clk`` on M5 at the middle of the north edge,
* ``opd_*`` on the south edge under the operand logic,
* ``walk_*`` on the west edge, level with the macro row (2 um inside its
  height at each end), and ``rst_n``, ``scan_en`` and ``scan_in`` anywhere
  on that edge,
* ``fab_*`` and ``scan_out`` on the east edge.

.. figure:: ../runs/r04_routed.png
   :width: 100%

   The routed block of run r04, north up, the walk end on the left.

Timing budgets
--------------

The budgets below are estimates at SS, 0.63 V and 100 C from the kit's
Liberty, with LVT cells. LVT is the base threshold for flops and clock
buffers. RVT serves paths with slack, and SLVT goes only where it is needed.
The cap is 28% of cells, and we aim at about 20% in the base revision so that
the 1.2 GHz rounds have room. The routed design of r04 has 5.8% SLVT cells.
The SRAMs have a typical view only, so every figure that involves an SRAM arc
is an estimate and carries a 10% derate on that arc.

The flow's routed report extracts the routed database with the router's own
extraction and reads the result into each corner. We compared it with
sign-off's slack check endpoint by endpoint on the routed database of r05,
rebuilt from commit 424b317 with the same DEF. Differences are the flow's
slack less sign-off's, so a positive one is the flow reading too well.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - routed, r05
     - flow
     - sign-off
   * - setup WNS at SS
     - +11.7 ps
     - +18.4 ps
   * - hold WNS at FF
     - +8.2 ps
     - +4.1 ps
   * - setup at SS, the 38 ends below 50 ps in the flow
     - mean -8.4 ps, at most +7.1 ps
     -
   * - hold at FF, the 1,334 ends below 20 ps in the flow
     - mean +1.1 ps, at most +6.9 ps
     -
   * - hold at FF before routing, the 398 ends below 10 ps in the
       global-route estimate
     - mean -7.8 ps, at most +4.6 ps
     -

With sign-off's parasitics read into the flow's timer the worst ends agree
within 1 ps (setup +17.6 against +18.4, hold +4.2 against +4.1), so the
difference lies in the extraction and not in the timer. Reading the
parasitics once or once for each corner gave the flow the same slacks. The
margins below are set from these figures and from the same comparison on r08,
where the flow read hold up to 9.6 ps above sign-off at its ends below 20 ps.

Setup repair keeps 10 ps in hand at every stage (``SETUP_SLACK_MARGIN``), and
hold repair may not spend setup slack below that. 10 ps covers the 7.1 ps by
which the flow read setup above sign-off near the worst ends. With no margin,
hold repair at global route had put 35 ps buffers on the data pins of the
longest miss-queue paths in r05 (run record r08).

The routed design of r08 meets sign-off's slack check with +61.9 ps of setup
at SS and +5.7 ps of hold at FF. The flow reads +51.4 ps and +12.1 ps.

``make base-833`` times the routed base at 833.3 ps at SS with the flow's
extraction and the functional constraints at ``CLOCK_PERIOD_PS=833.3``, as
mode ``func`` reads them. On the routed base of run r08 it gives a WNS of
+15.2 ps, no negative slack and no failing setup endpoint, against +51.4 ps at
869.5 ps from the same script. Sign-off has not been run at 833.3 ps.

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

A few single-cycle paths cross a large part of the strip, up to about 450 um,
because a register on them would cost a cycle that the protocol needs:

* the other port's head valid bit and bank bit to each port's arbiter, and
  both heads' valid bits to every bubble slot,
* the buffer heads to the page block's bank crossbar,
* the hit way to the bank and the selected word back (t+4),
* the credit check to both ports' ready registers,
* the registered acknowledge from the fabric end to both ports' ready
  registers and to the walk request register.

Every interface is registered at the block edge, so the inside of a port path
is one flop and its buffering. The inside share below is the period less the
outside delay and the 25 ps setup uncertainty. The outside delays of the four
interfaces are the neighbours' own and are the same in both revisions. Those
of scan are 40% of the period, as the limits give the test ports, so the
chip's scan wiring keeps the same share in both revisions.

Both revisions read one functional constraints file. It takes the period from
the variable ``CLOCK_PERIOD_PS``, which is 869.5 unless set. A sign-off mode
sets it in its ``vars``, and the flow takes it from make's command line
(``CLOCK_PERIOD_PS=833.3``). The scan budgets and the bound on ``rst_n``
follow the period, and every other budget stays in ps.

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
   * - ``scan_in``, ``scan_out``
     - 347.8 and 333.3
     - 496.7
     - 475.0
     - scan ends

``rst_n`` is asynchronous. Its path from the pin to the synchronizer flops and
through the output gates is bounded to one period, and its hold is not timed.
The layout flow leaves ``scan_en`` free in the functional constraints, keeps
its hold check and drops its setup, because ``scan_en`` changes only between
loads, at the 10 ns shift period. The mode ``shift`` leaves it free too and
times its setup and hold into the scan enables of the 15,574 scan flops and
the test enables of the 71 clock gates against its 2 ns budget. On the routed
database of r05 that gives +5.30 ns of setup at SS and +26.7 ps of hold at FF.
Its buffered net is a chain of 32 stages, 2.5 ns long at SS, which
leaves room at 10 ns but would bind a much faster shift.

Hold is checked at FF with 8 ps of uncertainty. Both corners carry 5% OCV.
The SRAM inputs need about 50 ps of hold, so room is left for hold buffers at
the macro pins.

Hold is repaired before routing to a margin of 5 ps, because the global-route
estimate read hold at most 4.6 ps above sign-off near that margin. Each
repair after the clock tree buffers only the ends that miss its margin. The
repair after detailed routing runs on extracted wires and aims at 12 ps, the
9.6 ps by which the flow's extraction read hold above sign-off in r08 and
2.4 ps in hand. Before the repairs were held to the missing ends and the
chains were reordered, hold repair added about 8,900 buffers, most of them on
scan hops between clock leaves, and they crowded the bands. In r08 it adds
765 hold buffers after the clock tree, 247 at global route and 324 after
detailed routing, 1,336 in all.

For the 1.2 GHz revision the RTL, floorplan, macros, pins, power grid and
clock-tree structure are frozen, and clock buffers may only be resized. Each
ECO round resizes, swaps threshold, buffers or moves cells on the previous
routed database. Over all rounds at most 4% of instances are added or changed,
and the SLVT cap still holds.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. The grid script builds
these straps:

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - along
     - 0.018
     - rows
     - rails on every standard-cell row
   * - M5
     - across
     - 0.12
     - 5.4
     - the whole core
   * - M5
     - across
     - 0.12
     - 2.7
     - over every macro, reaching its M4 supply pins
   * - M8
     - along
     - 2.0
     - 6.0
     - the whole strip, VDD and VSS 1 um apart
   * - M9
     - across
     - 2.0
     - 6.0
     - the whole strip, VDD and VSS 1 um apart, the block's supply pins

The pitch is that of a VDD and VSS pair. M8 and M9 take the deck's widest
metal (2 um) at its spacing for wide lines (1 um), so each rail has a third of
both layers. M5 meets M8 through a stacked via at every crossing of the same
rail, and each stack keeps six rows of cuts at 78 nm. A full array under a
2 um strap would leave M6 and M7 pads taller than the deck's 0.64 um (rule
M6.W.2), and arrays of unequal height in one stack broke V7.M7.EN.1 in r05.

No strap runs on M6 or M7. M6 is the only long-axis signal layer over the
macro row, and an M7 strap runs parallel to M5, so it could only join M5
through M6. No IR analysis has been run with M6 or M7 straps. The stacks carry
the current with 2.7 mV at the worst pin (V5 to V7 in the table below), which
bounds what M6 straps could gain.

Static IR drop must stay within 3% on each rail, 21 mV at the typical
corner's 0.7 V, where sign-off analyses it. We size the grid for 2.5% and
keep the rest as margin.

Sign-off analyses the drop at the power of the workload on the final netlist
with extracted parasitics. The power of a macro is its own Liberty power at
the workload's activity, and the ``[power.macro_mw]`` table of the locked
limits adds a fixed figure to every instance of a macro. Each macro is clocked
from an ungated leaf, so its clock runs in every cycle, and its Liberty power
at 1.15 GHz is then about 3.5 mW. That is below the specification's figure
only for the ``fakeram_256x128``, so each of the eight gets 1.5 mW more and
the other macros get nothing. Every macro is therefore analysed at no less
than the specification's figure.

.. list-table::
   :header-rows: 1
   :widths: 28 10 17 15 15 15

   * - macro
     - count
     - specification (mW each)
     - Liberty (mW each)
     - added (mW each)
     - analysed (mW each)
   * - ``fakeram_256x128``
     - 8
     - 5
     - about 3.5
     - 1.5
     - about 5
   * - ``fakeram_256x64``
     - 16
     - 3
     - about 3.5
     - 0
     - about 3.5
   * - ``fakeregfile_64x64``
     - 2
     - 1.5
     - about 3.5
     - 0
     - about 3.5

The limits used to add the whole 5, 3 and 1.5 mW on top of the Liberty power,
which counted every macro twice. They were corrected at commit eacdbc3, after
the whole sign-off runs r04 and r05, so both runs took their power and IR
drop under the old rule.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - workload power (mW)
     - r05, old rule
     - present rule, from r05
   * - macros, Liberty
     - 90.2
     - 90.2
   * - macros, added
     - 91
     - 12
   * - standard cells
     - 20.1
     - 20.1
   * - total
     - 201.3
     - about 122

In r05 sign-off gave 201.3 mW, 181.2 mW of it in the macros. Less the 91 mW
then added, the macros' own Liberty power was 90.2 mW. The present rule's
column is derived from r05 at the same activity. An IR run at the present
rule on the r05 layout (r06, first row) analysed 122 mW.

The supplies are fed at the chip's bumps. The block needs a checkerboard of
VDD and VSS bumps at 50 um pitch over the strip, in two rows at y = 31.3 and
81.3 um (block coordinates) and ten columns from x = 28 um, each a 16 um
square pad. That gives each rail ten bumps at least 70 um apart. In the
analysis every pad feeds every M9 strap of its rail under it, at points one
strap width apart (``scripts/bump_sources.py`` writes them into the
``[power]`` table). One point per bump, as in r05, put a bump's whole current
into a single 1.6 um strap, and 66 of the 87.5 mV of VDD drop lay in the
first few microns of M9.

We size the grid at 122 mW, so each rail carries 174 mA and each bump about
17 mA.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - level
     - current and resistance
     - budget (mV)
     - r06 worst pin (mV)
   * - pad to M9, M9
     - 17 mA a bump into 2 or 3 straps of 0.2 ohm/um under the pad
     - 4
     - 0.4 to 3.0
   * - V8, M8
     - M8 at 1.2 ohm/square for the rail, at most 25 um from a bump row
     - 6
     - 2.7 to 6.1
   * - V5 to V7 stacks
     - 6 cuts a level, 4.7 ohm a stack, 0.1 to 0.3 mA each
     - 3
     - 2.7
   * - M5, V4
     - 2.7 um of M5 between stacks over a macro, 0.45 ohm/um
     - 2.5
     - 2.1 to 2.2
   * - M4 macro pins, M1/M2 rails
     - the macros' own pins, the cells' rails between M5 straps
     - 2
     - 1.4 to 2.8
   * - total
     -
     - 17.5
     - 12.3 (VDD), 13.1 (VSS)

The worst pins of both rails are the page LRU files (``fakeregfile_64x64``),
whose 3.5 mW comes through the few M5 straps over an 8.4 um wide macro. The
r06 column comes from a sign-off IR run (``--only ir``) on a routed trial of
this grid at 122 mW, split by level with ``make ir-layers`` (see
runs/r06_power_grid.rst). M8 is at its budget on VSS and the rest is within
its own, so the total keeps 8 mV of the 21 mV in hand. These figures depend on
the workload's activity.

Verification
------------

The specification and a reference model come before the RTL. The reference
model holds the translations that the testbench's walk-engine model serves
and, for each request, the translations that it may legally return. A response
may return the translation current at the request's acceptance or a later
one, never one that a purge released before the acceptance removed, and never
one of a space whose origin was reloaded before the acceptance. The engine
model changes its page and segment tables only between an acknowledge and the
release, answers walks in spaces whose origin was never loaded with a fault,
and can hold, reorder and delay its answers.

The self-checking testbench is written from this specification and the
interface specification by someone other than the RTL's author. It checks
every response against the reference model, and the RTL's own assertions cover
one requester a cycle on every macro, both copies written in the same cycle,
the three bubble slots acting together and a free miss-queue entry for every
miss.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - contents
   * - ``test=workload``
     - both ports streaming hits to different banks while the engine holds 0,
       3, 9 and 16 walks, segment fills under streaming, segment misses into
       crowded sets, and purges of each kind under traffic, two of them
       interrupting an origin-load sweep. It gives ``lookups_per_cycle``,
       ``hit_latency_cycles``, ``purge_release_cycles`` and the activity for
       power.
   * - ``test=conflicts``
     - both ports on random banks and on one bank, requests behind a loser,
       sparse traffic with misses
   * - ``test=misses``
     - two fills into one upper set, a segment replaced while its page walk is
       out, joins, two pages of one absent segment, faults, out-of-order
       answers
   * - ``test=broadcasts``
     - every kind in mid-traffic, back-to-back broadcasts with the acknowledge
       held, fills into the first swept sets just before the acknowledge,
       origins that start or stop matching before the acknowledge, walks
       waiting at the engine across an acknowledge, stale answers held past
       the release, and a page miss held unsent at the engine across a purge
       of its segment
   * - ``test=origin``
     - origin loads and replacing fills 1 to 200 cycles before an acknowledge,
       acknowledges in every cycle of windows around the phase changes of
       origin-load and replacement sweeps (see below), walks and misses in
       flight at an origin load
   * - ``test=reset``
     - five resets in mid-traffic with valid held on every channel, the held
       accesses taken at the first ready cycle
   * - ``test=errors``
     - bit flips in page words and upper halves through the macro models, a
       single error in each of link set bits 1 to 7 looked up from the instruction port,
       bad parity met by a sweep and by a fill probe, multiple hits, the
       counters read, cleared and saturated
   * - ``test=ways``
     - all 4,096 page entries filled and hit from both ports, page victims
       in every LRU field of both banks, way disables against lookups, fills
       and purges, and re-enabling
   * - ``test=lru``
     - all 1,024 upper entries hit from both ports, then four replacements in
       every set, so that each way of each set is the victim once, with the
       victim predicted from the hits seen, touches in one cycle and in
       consecutive cycles on neighbouring sets of one clock gate
   * - ``test=spaces``
     - all sixteen ASIs loaded, four of them under one segment number in each
       of eight upper sets, one purge of each origin and four of an origin one
       bit from a loaded one, then ASIs 0 to 7 reloaded with the complement of
       their origin and purged again
   * - ``test=random``
     - mixed traffic against the reference model, seeds 1 and 2
   * - ``test=ways5``
     - the testbench built with ``BELPERITE_PAGE_WAYS`` at 5: way 4 disabled,
       hits in ways 0 to 3 and two fills into one set, then ``test=random``
       with seed 3 in the same configuration

A local sweep's start and a purge's stop can only meet where the purge
reaches the sweep sequencer as the sweep changes phase. Between two changes
the sequencer stays in one state and only steps its counters, and the page
rows repeat a two-cycle pattern of read and write, so an acknowledge there
takes a path that the windows already take. The purge reaches the sequencer
two cycles after the acknowledge is sampled, and with no traffic every phase
of a sweep starts a fixed number of cycles after the load or fill that caused
it. In ``test=origin`` we therefore place the acknowledge in every cycle of a
window around each change. The cycles below were read from that run.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - sweep
     - acknowledge
     - phase changes held, in cycles after the load or fill
   * - origin-load sweep
     - -3 to 23
     - the load itself, the sweep's request at 7, the drain at 9 and the
       upper phase at 22
   * -
     - 145 to 170
     - the tail at 150, the page rows at 163 (review row F1) and their first
       four reads
   * -
     - 669 to 686
     - the last row read at 674, the clear at 684 and the release of the
       ports at 685
   * - replacement sweep
     - 1 to 36
     - the fill, which the purge drops up to an acknowledge at 10, the
       request at 20, the drain at 22, the victim's mark at 33 and the page
       rows at 35
   * -
     - 285 to 302
     - the last row read at 290, the clear at 300 and the release at 301

Each window reaches three cycles past the first and the last change that it
holds, so the purge meets each change from the state before it and from the
state after it, with room for a change that moves by a few cycles. An
acknowledge that comes before a replacing fill makes its walk stale, so that
fill starts no sweep, and the replacement windows begin one cycle after the
fill. Every offset is taken with a page broadcast and with a segment
broadcast. A replacement sweep is started by a segment miss from the
instruction port in one pass and from the operand port in another. An origin
load comes from the fill channel and has no port, so there the two ports
instead look up a page each around the acknowledge, one of the reloaded space
and the broadcast's own. A replacement case does the same with the missed
page and the broadcast's page. Every purge is held to the 1,100 cycles of the
interface.

The sign-off bench runs the first eleven rows, ``test=random`` with both seeds,
and builds the five-way configuration for its two runs. The ten runs before
``test=lru`` and both five-way runs pass from commit fd13b75 on. ``test=lru``
was added after release 1.0, and ``test=spaces`` and the second replacement of
``test=lru`` for release 1.1 (``runs/r13_bench.rst``). Release 1.2 adds the
capacity phases, four replacements a set and the ready checks
(``runs/r17_bench.rst``). In the sign-off run of r04 the
workload gives 2.0 lookups a cycle with up to 16 walks held and 6 cycles for
every clean hit, and the longest release is 705 cycles (``test=origin`` and
``test=random`` with seed 1). Simulations outside sign-off need a model of the
clock-gate cell ``ICGx1_ASAP7_75t_L``, because the kit's Verilog has only the
RVT clock gate. Sign-off supplies the kit's cell models itself.

Two protocol models in Murphi check the fill-versus-purge protocol, and
``make model`` runs them outside CI. Each runs at the smallest size at which
requests collide.

* ``model/messages.m`` holds the messages between the lookup side, the miss
  queue, the walk engine and the fabric, with origin loads, two broadcasts
  and a late acknowledge. A message that a state does not expect is an error.
* ``model/pipeline.m`` holds the fill and sweep stages cycle by cycle with
  their tables, two fills, and only the stalls and bypasses stated here.

They check ownership, data, order and deadlock, and both pass. Each earlier
form of the protocol that they caught is kept as a fault run and has a
testbench case. The protocol models document gives their sizes and what they
leave out.

Sign-off is the machine's ``signoff`` command, configured in signoff/. It runs
the testbench on the RTL and the netlists with coverage and mutants,
equivalence, timing in both modes at SS, TT and FF with extracted parasitics,
the electrical and layout checks, static IR drop, DRC and LVS. Our own checks
cover the rest. Each of them has a fault run in the sign-off configuration,
which must make it fail.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - check
     - what it holds
     - r04
   * - ``make check-floorplan``
     - utilization, keep-outs, pin sides, macro orientation, scan chains and
       routing layers of the placed design and the flow's settings
     - passes on the placed design
   * - ``make check-scan``
     - a shift simulation of the netlist through all 16 chains
     - passes
   * - ``make check-reset-x``
     - a four-state simulation in which no control output is unknown from
       the third cycle of reset on
     - passes
   * - ``make check-vt``
     - the SLVT share against the 28% cap
     - passes, 5.8%
   * - ``make check-utilization``
     - the utilization of the core against a bound of 70%
     - passes, 63.3%
   * - routed gate
     - no router DRC marker, no global-route overflow and no negative slack
       that ``signoff/pending`` does not list
     - passes, with the overflow listed

Every check after the floorplan check ran on the routed netlist of r04. The
synthesized, placed and routed netlists are each proved equivalent to the
RTL. The block is one flat level, so there is no flat timing across a
hierarchy to script. The design review table gives the state of each run.

Sweep bench
~~~~~~~~~~~

The testbench acknowledges at the offsets that its traffic happens to give,
and F1 needs one exact cycle, the first page-row cycle of an origin-load
sweep. ``make sweep-bench`` therefore runs a unit bench,
``tb/sweep/tlb_sweep_tb.sv``, of ``tlb_sweep`` and ``tlb_page_sweep`` with
eight page ways, wired as in ``belperite_tlb.sv``. Small models stand for the
fill engine, the upper copies, the mark vector and the page array, with the
block's transport depths, so the sequencer sees requests, results and marks in
the cycles it sees them in the block.

Each case starts from reset and the initialization sweep. For a page and for a
segment broadcast the bench acknowledges in every cycle:

* from 3 cycles before an origin load reaches the sequencer
  (``origin_request``) to 8 cycles after its sweep ends, 689 offsets.
* from 3 cycles before a replacement request (``replace_request``) to 8 cycles
  after its sweep ends, 292 offsets.
* in 8 cycles with no local sweep.

A purge can meet a local sweep in any of its phases, and the page sweep's
start and stop can meet in a single cycle, so we leave no offset out. The bench
measures from ``purge_request`` to ``purge_done`` and adds the fabric end's
registers. The acknowledge register and the PURGING state of
``tlb_fabric_if`` put ``purge_request`` 2 cycles after ``fab_quiesce_ack``
rises at the pin, and the ``fab_quiesce_req`` register drops the pin 1 cycle
after ``purge_done``. Each release must stay within 1,100 cycles, with one
``purge_done``, the page sweep idle after it, the broadcast's entries and the
reloaded space removed and an uncovered space's entries kept.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - local sweep
     - offsets
     - largest release, RTL
     - release 1.2 page sweep
   * - origin-load sweep
     - 689
     - 705 at offset 157
     - 1,216 at offset 156, fails
   * - replacement sweep
     - 292
     - 578 at offset 16
     - 833 at offset 15
   * - none
     - 8
     - 59 (page), 313 (segment)
     - the same

Both broadcast kinds give the same figures with a local sweep. The largest
release is 705 cycles (``make sweep-bench CHECK_THREADS=2``, 1,980 cases in
2.5 million cycles, 2 s at commit 521000a), the same as the testbench's
figures for page, segment and folded purges. With
``SWEEP_PAGE_SWEEP=rtl/release_1_2/tlb_page_sweep.sv`` the bench fails at
offset 156 for both kinds, 1,216 cycles at the pins as in F1, and the fault run
``released_page_sweep`` holds that. Its build points the bench at the released
file, because sign-off also runs the command on a clean copy, where it must
pass.

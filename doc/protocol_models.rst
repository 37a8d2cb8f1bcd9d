Protocol models
===============

The quiesce and fill-versus-purge protocol of Belperite-TLB is checked in two
Murphi models. The message model holds the ports, the miss queue, the walk
engine, the fabric and origin loads as messages between state machines. The
pipeline model holds the same protocol cycle by cycle, with the upper copies,
the page array, the mark vector and the fill and sweep stages. Both are
checked with Rumur, which turns a model into a C verifier. ``make model``
installs the Debian package rumur if it is missing, builds each verifier with
``cc -O2 -mcx16`` and runs it on 4 threads, and fails when a model reports an
error or runs past five minutes. The runs and their logs are in build/model/.

Each model has a constant ``FAULT``. At 0 the model is the protocol as
specified. Every other value puts back one earlier form of the protocol, and
``make model-faults`` checks that each of them fails and keeps its trace.

How data is checked
-------------------

Both models carry checker state that the RTL does not have. Every translation
read from the tables counts the table changes to it since it was read (its
age), and every request counts the changes to its translation since it was
accepted. A response is correct when its data is no older than its request,
which is the interface rule that a lookup accepted after the release never
returns a translation that the purge removed. The table changes when the block
sees the all-cores acknowledge, and an origin load changes every translation
of its address space. A page walk reads through the page-table origin saved
from its upper hit, so it returns the age of that entry.

The walk engine reads the tables as it takes a walk. Reading any later can
only give newer data, so the case that can break the protocol is kept.

Message model
-------------

``model/messages.m`` runs lookups through the arrays in one step, records
misses in the queue, sends walks over a valid/ready request channel, and lets
the engine answer them in any order over the single fill channel, which also
carries origin loads. The fabric presents broadcasts, raises the all-cores
acknowledge when the quiesce request is high, and drops it after the release.
Fills, replacement sweeps and origin-load sweeps are single steps, so an
acknowledge can arrive before or after each of them, and lookups in flight can
read the arrays at any point of a purge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - ports
     - 2, one request outstanding on each
   * - miss ids
     - 2
   * - address spaces and table origins
     - 2 and 2, one space loaded at the start
   * - pages
     - 2, in one segment
   * - upper level
     - one set of one way, so the two spaces compete for it
   * - page array
     - one entry per page, linked to the upper way
   * - broadcasts
     - 2 in all, page, segment or space, one in its handshake and one waiting
   * - origin loads
     - 1
   * - ages
     - 0 to 3

A message that its receiver does not expect is an error. These are a fill for
an id whose walk is not out, a walk taken for an id that already has one out,
an answer to a port with no request, and a quiesce request that rises while
the acknowledge is high.

It checks:

* ownership: one fill at a time, one walk out per miss id from its acceptance
  until its answer is taken, every request answered exactly once;
* data: every response no older than its request, no stale entry written by a
  fill, no stale entry left outside a purge or an origin-load sweep, and no
  page entry linked to an upper entry of another space;
* order: the four-phase handshake, a stale walk sent again only after its
  answer is dropped, no broadcast accepted before the last acknowledge fell;
* deadlock: no state without a successor, and from every state a state in
  which every request is answered and the quiesce is released can be reached.

Pipeline model
--------------

``model/pipeline.m`` advances every stage in one clock step. The core, the walk
engine, the fabric and parity errors act between clock steps, so a request,
an answer, an acknowledge or an error can arrive in any cycle. A lookup reads
its own upper copy at t+2, reads its page word at t+3 and records its miss at
t+5. A hit is checked when its page word is read, because nothing later can
change its answer.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - ports
     - 2, each reading its own upper copy, one request outstanding on each
   * - upper level
     - 2 copies of 2 sets of one way; copy 0 sweeps set 0 and copy 1 set 1
   * - page array
     - 2 sets of 2 pages, one bank each, linked to the way of their set
   * - mark vector
     - 2 bits
   * - miss queue
     - 2 entries
   * - address spaces
     - 2
   * - broadcasts
     - 1, segment or space
   * - parity errors
     - 1 in any upper word in any cycle
   * - lookups
     - 3 in all, or no limit in the run without parity errors

The model follows these timings. A fill accepted in cycle c holds both ports
not ready in c+1, so no lookup reads a copy in c+3, where the probe reads both
copies of its set. The choice of ways is made in c+4. A page-only fill writes
its page word in c+5. A fill that brings a new upper entry holds the ports in
c+5 and writes both copies in c+7 and its page word in c+8. A fill that must
replace a valid or bad-parity entry holds the ports from c+5, reads the page
set once no accepted lookup is still before its copy read, clears the linked
pages and invalidates the victim in both copies the next cycle, and then
writes. ``walk_fill_ready`` returns the cycle after the last write.

The block samples the acknowledge in a cycle a. The ports are not ready from
a+1, the sent walks become stale, and a fill that has not reached its writes is
dropped. The upper sweep reads once the fill has finished and every lookup
accepted up to a has read its copy, which is a+3 at the earliest. Each copy
then reads its set, and the page sweep reads and writes each page set in turn
while the marked upper entries are invalidated in both copies.

It checks the same four properties, and in addition:

* one requester of each upper copy in every cycle;
* both copies equal in every cycle in which no fill is writing, except for a
  word with a parity error;
* at most one fill between its acceptance and its last write.

Results
-------

Both models pass with the fault switch at 0. The figures come from repeated
runs of ``make model`` on this machine with 4 threads, while other jobs shared
it. The state counts were the same every time and the times varied as shown.
The time includes the proof of the reachability properties, and compiling
each verifier takes about 7 s more.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - states
     - rules fired
     - time (s)
   * - messages
     - 5,347,498
     - 18,336,607
     - 108 to 115
   * - pipeline, parity errors, 3 lookups
     - 4,599,973
     - 11,465,740
     - 117 to 148
   * - pipeline, no parity errors, no limit
     - 3,936,957
     - 7,714,062
     - 84 to 101

Counterexamples
---------------

Every earlier form below failed in ``make model-faults``. Rows R and S are
those of the design review table. Each trace becomes a bench case.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 40

   * - fault
     - row
     - what the trace shows
     - bench case
   * - messages 1
     - R3
     - A walk is out when a page broadcast is acknowledged. The release queues
       the stale id again while the engine still holds the old walk, so one id
       has two walks out.
     - ``test=broadcasts``: hold the old answer past the release, and check
       that the id is not sent again until its answer has been dropped.
   * - messages 2
     - R4
     - A second broadcast waits during the first handshake and is accepted at
       the release while the acknowledge is still high, so the quiesce request
       rises against a high acknowledge.
     - ``test=broadcasts``: back-to-back broadcasts with the acknowledge held
       after the release.
   * - messages 3
     - R8
     - Both spaces share an origin. A page miss of space 0 saves the upper way,
       a segment fill of space 1 replaces it, and the page answer of space 0
       is then written linked to space 1's segment.
     - ``test=misses``: out-of-order answers, after which a lookup of space 1
       on that page must not return space 0's frame.
   * - messages 4
     - S1
     - A page miss is unsent at the acknowledge of a segment broadcast. After
       the release it goes out with its saved page-table origin, and a request
       accepted after the release joins it and gets the old frame.
     - ``test=broadcasts``: after the release the walk must go out as a
       segment miss (``walk_req_kind`` 1).
   * - messages 5
     - S1
     - The saved entries are discarded at the acknowledge. A lookup accepted
       just before it reads the arrays after it, leads a page miss with an old
       saved entry, and that miss survives to after the release.
     - ``test=broadcasts``: a lookup accepted in the cycle before the
       acknowledge that hits its upper entry and misses its page; its walk
       after the release must be a segment miss.
   * - messages 6
     - S2
     - An origin load changes a valid origin while a segment walk of that space
       is out. Its old answer arrives after the origin-load sweep and writes a
       segment of the old space.
     - ``test=origin``: answers of the reloaded space held past the sweep must
       be dropped and walked again.
   * - messages 7
     - S2
     - A walk of a space with no origin is out when the first origin load of
       that space arrives. A request accepted after the load joins the walk
       and is answered with the fault read before it.
     - ``test=origin``: first load of a space with a walk out and a request
       of the same page after the load.
   * - messages 8
     - S3
     - A page broadcast is acknowledged before a pending origin-load sweep runs.
       The purge runs only its probe, and the old space's entries stay.
     - ``test=origin``: page broadcast acknowledged during an origin-load
       sweep, then lookups of the reloaded space must all miss.
   * - messages 9
     - S4
     - A page broadcast is accepted while no space holds its origin. A first
       origin load gives space 1 that origin and a fill writes its page, and a
       purge that took its spaces at acceptance leaves the page.
     - ``test=broadcasts``: broadcast with no match at acceptance, then an
       origin load and a fill before the acknowledge.
   * - pipeline 1
     - R2
     - A segment fill of set 0 is accepted one cycle before the acknowledge
       and goes on. The upper sweep reads in the fill's probe cycle, and with
       that check removed the fill writes set 0 four cycles after the sweep
       read it, so the old segment survives the purge.
     - ``test=broadcasts``: covered segment fill into set 0 accepted 1 to 8
       cycles before the acknowledge, then both ports miss after the release.
   * - pipeline 2
     - R7
     - The fill channel opens after the probe. A second fill of another space
       probes the set in the cycle in which the first fill's replacement sweep
       invalidates it. With that check removed it finds the way invalid,
       writes without a sweep, and leaves the first fill's page linked to its
       segment.
     - ``test=misses``: two segment fills of one set a cycle apart; the second
       waits at ``walk_fill_ready`` until the first's page write.
   * - pipeline 3
     - R8
     - As messages 3, cycle by cycle: the page fill links to the saved set
       after a replacement sweep gave it to the other space.
     - As messages 3.
   * - pipeline 4
     - R9
     - The far copy is written a cycle after the near copy, in the cycle in
       which a lookup accepted after the write bubble reads it.
     - ``test=workload``: segment fills while both ports stream, with the
       one-requester and equal-copy assertions.
   * - pipeline 5
     - S5
     - A segment fill finishes after the acknowledge, and copy 1 of its set
       then loses parity. The sweep of set 1 reads copy 1, skips the word as
       invalid, and the old segment stays valid in copy 0.
     - ``test=errors``: flip a bit of a covered upper word in the copy that
       sweeps its set, then purge; neither port may hit it afterwards.
   * - pipeline 6
     - new
     - A lookup is accepted in the cycle in which the acknowledge is sampled.
       A sweep that starts as soon as no fill is busy reads the copies in the
       cycle in which that lookup reads its own.
     - ``test=broadcasts``: lookups accepted in the last cycle before the
       ports are held, with the one-requester assertion.

What had to be decided
----------------------

* The saved upper entries of unsent leaders and stale walks are discarded at
  the release, not at the acknowledge, because lookups still in the pipeline
  at the acknowledge record their misses after it (messages 5).
* Every origin load that changes the entry of a space, its first load
  included, makes the walks of that space stale. Only a change of a valid
  origin needs the sweep (messages 7).
* The purge's upper sweep waits until the fill in progress has finished and
  every lookup accepted before the hold has read its copy (pipeline 6). The
  drain wait of the sweep sequencer provides this.
* The fill probe reads both upper copies in its bubble. A word with bad parity
  in either copy makes its way the victim, with a replacement sweep.
* A fill counts as begun when its first write is due in the next cycle. A fill
  taken in the cycle in which the acknowledge is sampled answers a stale walk
  and is dropped.
* Within a purge a marked upper entry may be invalidated before its linked
  pages are cleared, because nothing writes the upper level before the
  release. Outside a purge a valid page entry always has a valid upper entry.
* We assume that the tables change only while the block holds its ports after
  the acknowledge, which is the quiesce's purpose. The bench's engine model
  follows the same rule.

What the models leave out
-------------------------

* One upper way, one page way per page index and one segment in the message
  model, so the LRUs, the order of way choice and way disables are not
  modelled. The replacement sweep, which is the part of replacement that the
  protocol depends on, is.
* One origin load in the message model and none in the pipeline model. Two
  loads of one space within one run are not covered.
* In the pipeline model a walk is sent and answered in one step, and the next
  walk waits until that answer is taken, so answers come in the order of
  sending. The message model has the request channel and answers in any
  order.
* No page broadcast in the pipeline model, and one broadcast. The message
  model covers the page purge and the second broadcast.
* Bank conflicts between the two ports, the input buffers, the response slots
  of miss answers and the error counters. The one-requester check covers the
  upper copies only.
* Two upper sets and two page sets stand for 256, so the sweeps take a few
  cycles. The 1,100-cycle release bound is measured by the bench, not here.
* The pipeline run with parity errors stops after 3 lookups. With 4 it has
  about 18 million states and does not finish the reachability proof in five
  minutes. The run without errors has no such limit.
* Counter reports, reset and SEC-DED on page words.

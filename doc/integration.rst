Belperite-TLB integration notes
===============================

Belperite-TLB is placed once in every core, eight times on the processor chip,
as a hardened block between the fetch unit on its north side and the
load-store unit on its south side. It has one clock, one reset and four
interfaces, whose ports and protocols are given in the interface
specification. Two revisions are delivered, the base revision at 869.5 ps
(1.15 GHz) and the ECO revision at 833.3 ps (1.2 GHz). They share the
outline, pins, power grid and clock-tree structure.

Outline and pins
----------------

The block is a strip with an aspect ratio of 4.5 to 1, with its long axis east
to west. The floorplan script sizes it from the synthesized netlist at 61%
starting utilization, with 22,940 um2 of macros and the cells of the netlist
(flops at the area of their scan twins). The core is held at the size below,
which the netlist of release 1.4 derived, because the netlist of release 1.5
would derive a die 0.38 um wider (Layout of release 1.5 below). The outline
is the one that sign-off's placement check reads in r30 and r31, the runs of
release 1.5. The locked limits hold the die area to at most 56,970 um2 as a
goal.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - outline width (east to west)
     - 505.71 um
   * - outline height (north to south)
     - 112.59 um
   * - die area
     - 56,938 um2
   * - core, inside a 1.08 um margin
     - 503.55 x 110.43 um (55,607 um2), 63.7% used by cells and macros
       (r30)
   * - routing layers used by the block
     - M1 to M7 for signals, M8 and M9 for power
   * - macros
     - 26, in one row along the long axis, 84 um tall and centred, with a
       13.1 um band of cell rows on the north and the south

.. figure:: ../runs/r30_layout.png
   :width: 100%

   The base revision of r30, north up, the walk end on the left: upper copies
   in blue, page banks in green, LRU files in orange, and the M8 and M9
   straps. Signal wiring is not drawn. ``make picture`` writes this file, and
   the 1.2 GHz revision of release 1.5 differs from it in six cells.

Pins stand on the routing layers that run across their edge.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - edge
     - ports
     - pins
   * - north
     - ``ins_*`` over the instruction-side logic, ``clk`` on M5 at the middle
       of the edge
     - 132
   * - south
     - ``opd_*`` under the operand-side logic
     - 131
   * - west
     - ``walk_*``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``
     - 245
   * - east
     - ``fab_*``, ``scan_out[15:0]``
     - 114

The instruction pins lie toward the west end of the north edge and the
operand pins toward the east end of the south edge, each over its own side's
logic and upper copy. The fetch unit and the load-store unit should place
their ends of these ports to match.

Clock and port budgets
----------------------

The clock enters at the middle of the north edge and drives one tree inside
the block. The port budgets count from the mean clock arrival at the block's
registers, not from the ``clk`` pin, so the chip's timing of these paths must
use the block's timing views, in which the insertion delay is part of every
arc. The registers on port paths lie within the sign-off window of that mean
arrival, 5% of the period on ASAP7 (43.5 ps in the base revision and 41.7 ps in
the 1.2 GHz revision).

Sign-off's clocks check gives these figures in the runs of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - clock, SS / TT / FF (ps)
     - base, r30
     - 1.2 GHz, r31
   * - mean arrival at the registers (clock latency)
     - 346.0 / 258.5 / 209.2
     - 346.0 / 258.5 / 209.2
   * - skew between the registers, SS only
     - 64.6
     - 64.6
   * - port skew in mode ``func``, the farthest of the 724 port registers
       from the mean arrival
     - 21.1 / 16.6 / 14.0
     - 21.1 / 16.6 / 14.0
   * - window for the port skew in mode ``func``
     - 43.5
     - 41.7

The mean arrival and the port skew are given for each corner (items
``port_skew/func/SS/clk`` to ``port_skew/func/FF/clk``, figures
``clock_arrival_clk_func_*_ns``). The skew is one figure in the report,
``clock_skew_ns``. The report's ``port_skew_ns`` of 43.6 ps is the largest
port skew of both modes. It comes from mode ``shift`` at SS, where 15,577
registers are on port paths and the window is 500 ps. Round 1 changes no
clock cell, so the clock figures of both revisions are equal.

Every input is registered at the block edge and every output comes from a
register, apart from the reset gating described below. The chip owns the
outside delays below, which are the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - interface
     - input (ps)
     - output (ps)
   * - lookup ports, ``ins_*`` and ``opd_*``
     - 330
     - 350
   * - walk channel, ``walk_*``
     - 420
     - 400
   * - fabric, ``fab_*``
     - 450
     - 440
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of the period
     - 40% of the period

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF
load. In scan shift every port has 2 ns on each side of the 10 ns period.
``rst_n`` is asynchronous, and its path from the pin through the
synchronizers to the gated outputs is bounded to one period.

Power
-----

The block has one supply pair. M8 and M9 carry power only and form meshes of
2 um straps over the whole strip, VDD and VSS alternating at 3 um, with M8
along the long axis. The block's supply pins are its M9 straps.

The block needs these bumps from the chip's array:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - need
   * - pattern
     - checkerboard of VDD and VSS at 50 um pitch in both directions
   * - rows
     - y = 31.3 um and y = 81.3 um in block coordinates
   * - columns
     - ten, x = 28 um to 478 um; VDD at (28, 31.3), VSS at (78, 31.3) and so on,
       the second row starting with VSS
   * - pad
     - 16 um square, over every M9 strap of its rail within its footprint
   * - per rail
     - ten bumps, at least 70 um apart, each carrying the current given below

The block's static drop from these pads to its cells and macros is held
within 3% of the supply on each rail, and we size it for 2.5%. The drop in
the chip's grid above the pads adds to it and must be budgeted at chip level.
A sparser bump array, or pads that leave the straps of a rail uncovered, raises
the block's share, because most of the drop at a single feed point lies in the
first microns of M9.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - supply
     - base, r30
     - 1.2 GHz, r31
   * - workload power at TT, of it macros (mW)
     - 125.3, 102.4
     - 130.1, 106.2
   * - current of each rail at 0.7 V (mA)
     - 179.0
     - 185.8
   * - mean current of a bump, ten a rail (mA)
     - 17.9
     - 18.6
   * - static drop on VDD
     - 1.83% (12.8 mV)
     - 1.91% (13.4 mV)
   * - static drop on VSS
     - 1.86% (13.0 mV)
     - 1.93% (13.5 mV)

The power is the total of sign-off's power check and the drop comes from its
ir check (items ``drop/VDD`` and ``drop/VSS``). Neither check reports a bump
current, so we derived it. The power divided by the 0.7 V supply of the IR
analysis gives the current of each rail, and the bump plan above shares it
among ten bumps. That is a mean, and how the current divides between the bumps
was not computed.

The analysis takes the power of the workload on the routed netlist with
extracted parasitics. A macro's power is its own Liberty power at the
workload's activity, about 3.5 mW at 1.15 GHz because every macro clock runs
in every cycle, plus a fixed figure from the locked limits. That figure is 1.5
mW for each ``fakeram_256x128``, which brings it to the specification's 5 mW,
and nothing for the ``fakeram_256x64`` (3 mW) and the ``fakeregfile_64x64``
(1.5 mW), whose Liberty power already exceeds their figures. Every macro is
therefore analysed at no less than the specification's figure.

The sign-off runs r04 and r05 added the whole 5, 3 and 1.5 mW on top of the
Liberty power and so counted the macros twice (201.3 mW in r05). Their power
and drop cannot be compared with the figures above.

Reset
-----

``rst_n`` is asynchronous and active low. It enters two synchronizers of two
flops, one at the west end and one at the east end. Both assert with ``rst_n``
and release on the second clock edge after ``rst_n`` rises. The west one gates
the ``ins_*`` and ``walk_*`` outputs, and the east one the ``opd_*`` and
``fab_*`` outputs. The block has one clock domain, so this is its only reset.
``rst_n`` must stay low through a rising edge of a running ``clk`` that comes at
least one clock period after its fall.

* While the reset is asserted every ready output, ``walk_req_valid``,
  ``*_rsp_valid`` and ``fab_quiesce_req`` are low, so no transfer is accepted
  or offered.
* Requests, walks, fills and broadcasts in flight are dropped without a
  response. The walk engine must answer no walk sent before the reset.
* A reset during a quiesce drops ``fab_quiesce_req`` without waiting for the
  acknowledge. The fabric must not count on the handshake completing across a
  reset of one core.
* After the reset the block clears its arrays in 256 cycles with every ready
  low, and then accepts requests. In the testbench the ports first become
  ready 266 cycles after ``rst_n`` rises.
* After the reset every table origin is invalid, every way is enabled and the
  error counters are zero. The walk engine must send its origin loads and its
  way disables again, and walks in a space with no origin are answered with a
  fault.

Scan
----

The block has full scan on 16 chains of 973 or 974 flops. Chain n runs from
``scan_in[n]`` on the west edge to ``scan_out[n]`` on the east edge. The
chains are stitched by location after placement and ordered again by clock
leaf after the clock tree, west to east in both cases. Their order inside the
block can therefore change with any new layout, and the test program must
take it from the routed netlist of the revision it tests. They shift at
100 MHz, 10 ns a cycle, in the mode ``shift``.

* ``scan_en`` high selects shift, and it is also the test enable of every
  clock gate, so every gated register shifts. It must be held low in
  functional operation.
* ``scan_en`` drives a buffer tree inside the block and needs no buffering
  outside it. In shift it has 2 ns on each side of the 10 ns period, and its
  setup and hold into every scan enable and clock gate are timed there.
* ``rst_n`` is held high through shift and capture. The test program releases
  the reset at least three cycles before the first shift, so that both
  synchronizers, which are on no chain, have released. The shift timing and
  the scan shift simulation both assume this. A reset held low through a
  load would keep every ready and valid output low in the capture cycle, and
  the logic behind them could not be observed there.
* The four flops of the two reset synchronizers are not on a chain, and the
  SRAM macros are not scanned.
* ``scan_out`` is held low in any netlist whose chains are not yet stitched.

Hand-off views
--------------

``make views`` builds these views of each revision, the base in
``build/views/base`` and the 1.2 GHz revision in ``build/views/eco``, from the
revision's routed database. ``SHA256SUMS`` in each folder lists them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents
   * - ``belperite_tlb.odb``, ``.def``
     - the routed database and its DEF
   * - ``belperite_tlb.gds``
     - the merged layout, with the SRAMs as their abstracts
   * - ``belperite_tlb.lef``
     - the abstract, with the outline, pins, routing blockages and supply
       pins
   * - ``belperite_tlb_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views in mode ``func``, each corner written in a session of
       its own from constraints without a driving cell, so that the chip's
       own drivers apply, and with ``scan_en`` held at 0
   * - ``belperite_tlb.v``
     - the routed netlist, with the scan chains stitched
   * - ``belperite_tlb_ss.spef`` and the other corners
     - the extracted parasitics of the routed block. The kit has one set of
       RC rules for every corner, so the three files are equal (the same
       SHA-256 in the release build)
   * - ``belperite_tlb_func.sdc``, ``belperite_tlb_shift.sdc``
     - the constraints of each mode. The func file holds ``scan_en`` at 0
       by case analysis, as sign-off times mode ``func``, and the shift
       file leaves it free

The views of release 1.1 are the ones ``make signoff`` built from a fresh
clone of commit 66526df before runs r15 and r16 (``runs/r15_release.rst``
lists their SHA-256). A rebuild at 8 threads gives the same database, DEF,
netlist, Liberty, SPEF and SDC files byte for byte, and the GDS differs only in
the write dates of its records. Release 1.0's func SDC and Liberty views were
written with ``scan_en`` free (``runs/r11_release.rst``), so those four files
differ from release 1.1's. In the func Liberty views the ``scan_in`` ports keep
their setup and hold arcs, because the scan flops check SI whatever SE holds.

The views of release 1.5's revisions are those of the new base and of round 1
on it (``runs/r30_record.rst``). Their abstract differs from release 1.4's in
its pin places, as the section on the layout of release 1.5 below describes.

The 1.2 GHz revision keeps the outline, pins, power grid and clock tree of the
base, so its views replace the base views without any change to the chip's
floorplan.

The top must allow for the block's clock latency, 346.0 ps from ``clk`` to
the registers at SS in r30 and r31 (skew 64.6 ps, with the other corners in
the clock table above), and the port budgets above are measured from the
registers' mean arrival. The block meets hold at FF with +4.6 ps in both
revisions, timed on its own. It is one level with no hardened block inside
it, so it has no flat timing of its own (sign-off's levels check has nothing
to judge). Flat timing of the chip with the block inside is the integrator's,
and paths that end in the block should be checked there.

Not checked here: flat timing of the block inside the chip, the chip's grid
above the bump pads, the views' own timing against sign-off (no sign-off
check compares them), and any corner beyond SS, TT and FF.

Layout of release 1.5
---------------------

Release 1.5 fixes design fault F8 (``doc/design_review.rst``) in the RTL, and
the block is laid out again from it with the scripts and settings of release
1.4. The floorplan now holds the core at 503.55 x 110.43 um
(``FLOORPLAN_CORE_SIZE`` in ``flow/config.mk``), because the new netlist
would derive a die 0.38 um wider, over the die-area limit. Against release
1.4's abstract:

* The die is 505.71 x 112.59 um, as before.
* The macros stand where they did, and the M8 and M9 straps are the same
  stripes in both DEFs, so the bump plan above is unchanged.
* Every pin stays on its edge, in the same layer, but the pin placer sets its
  place along the edge from the new netlist. 464 of the 622 signal pins move
  by more than 1 um: along the north edge by up to 9.9 um, the south edge up
  to 27.6 um, and the west and east edges up to 96.3 and 95.7 um (``rst_n``
  and ``fab_bcast_vaddr[18]``).

The chip's floorplan must therefore take the new ``belperite_tlb.lef`` and
route to the new pin places. Round 1 of the 1.2 GHz revision swaps six cells
to SLVT in place, and the router rewires 17 nets at them (``runs/eco.rst``),
so the two revisions have the same outline, pins, power grid and clock tree.

The ECO list of release 1.3's functional patch is kept with that release's
scripts, which run at commit 92b932f.

What sign-off leaves out
------------------------

Both runs of release 1.5, r30 and r31, pass every check that applies, and
each check notes what it left out or estimated. The notes below are those of
r30 and r31. The earlier releases gave the same notes but for the counts of
compare points and deck markers.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - check
     - what the pass does not cover
   * - ``rtl``
     - The synthesized netlist against the RTL. All 227 outputs, all 2,600
       macro inputs, every register's clock and reset, and 15,416 of the
       15,579 registers' next states are proved. The other 163 of its 49,564
       compare points (such as
       ``g_copy[0].u_port.event_corrected`` and ``miss_valid``) rest on 64
       random runs of 20,000 cycles with no difference, which is not a proof.
   * - ``rtl``, ``equiv``
     - ``scan_en`` is held at 0 and the 16 ``scan_out`` bits are not
       compared. ``equiv`` proves all of the routed netlist against the
       synthesized one on those terms. The chains are checked by the scan
       shift simulation.
   * - ``crossings``
     - ``scan_en`` and ``scan_in`` are taken as 0, so paths along the chains
       are not searched. The check reads structure only. Gray coding, pulse
       widths and the stability of crossing data are left to the bench, and
       an input timed against ``clk`` counts as synchronous.
   * - ``slack``
     - Every path through an SRAM is an estimate, since the SRAMs have a
       typical timing view only (with a 10% derate on their own delays). The
       same holds for the block's Liberty views.
   * - ``corners``
     - One set of RC rules serves every corner, so the extracted wire
       capacitance is 188.2 pF at SS, TT and FF alike (r30).
   * - ``electrical``
     - Neither Liberty nor the SDC limits fanout.
   * - ``constrained``
     - ``rst_n`` is bounded by its ``set_max_delay`` alone, with no port
       budget.
   * - ``power``
     - The activity comes from a run without cell delays, so glitch power is
       left out. The SRAMs' power is their Liberty power plus the added figure
       of the limits, so power and drop are estimates.
   * - ``ir``
     - Static drop, with ideal sources at the 184 strap points under the ten
       pads of each rail in the bump plan above. The chip's grid, the bumps
       and the package are not in it.
   * - ``drc``
     - The deck ran on 123 of the die's 612 windows (second draws passed on
       release 1.0's layout, ``runs/r11_release.rst``). 57,874 markers in 15
       rules that stock blocks break too are not judged. The SRAMs are black
       boxes, read as their LEF pins.
   * - ``lvs``
     - ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
       cells' pins and no device was extracted, with the SRAMs as black
       boxes.
   * - ``routing``
     - Nets with a non-default rule were held to the LEF's spacing, not to
       the rule's.
   * - ``antenna``
     - Not applicable, since the kit has no antenna rules.
   * - ``mutants``
     - Passes on the default draw with 2 of 30 survivors in ``all`` and 3 of
       20 in ``control`` (r30). Draws 1 to 10 on the final bench of release
       1.3 met both bars (``runs/r22_draws.rst``), and no other draw was run
       on release 1.4 or 1.5.
   * - ``coverage``
     - One point in code that constants switch off is not counted.
   * - ``structure``
     - 24 unread inputs pass because the configuration lists them (bits 11
       to 0 of both lookup addresses, the offset within a page).

The project's own equivalence job compares each netlist with the RTL by
another method. It does not pair registers. It proves, one way, that every
output and every macro input of the netlist behaves as the RTL can, with
``scan_en`` held at 0, the RTL as the synthesis tool reads it, and the RTL
free to start in whatever state matches. Its reports give these figures:

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - netlist
     - run
     - result
   * - synthesized, the file that ``rtl`` read in r11 (same SHA-256)
     - continuous integration at a06d2d9
     - equivalent, 3,056 compare points (243 outputs with ``scan_out``,
       2,600 macro pins, 213 register inputs), 0 differences
   * - routed base
     - release build of r11
     - equivalent from four cycles of reset, 3,040 compare points (227
       outputs, 2,600 macro pins, 213 register inputs), 0 differences
   * - ECO round 1
     - release build of r12
     - the same as the routed base
   * - routed base and round 1 of release 1.5
     - build at 395e366, and continuous integration at 395e366 (routed base)
     - equivalent from four cycles of reset, 0 differences in each (the
       compare points were not read from these runs)

So the 163 registers are not proved one by one. What they drive at an output
or a macro pin is proved, under the job's terms. The project's build of r09
and r10 gives the same figures.

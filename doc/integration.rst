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
to west. The floorplan script sizes it from the synthesized area at 61%
starting utilization. The RTL is frozen, and its 65,851 cells give the outline
below, the same in the routed runs r04 (commit 7f7ab5e) and r05 (commit
424b317). The locked limits hold the die area to at most 56,970 um2 as a goal,
so this outline stays.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - outline width (east to west)
     - 505.98 um
   * - outline height (north to south)
     - 112.59 um
   * - die area
     - 56,968 um2
   * - core, inside a 1.08 um margin
     - 503.82 x 110.43 um (55,637 um2), 63.3% used by cells and macros
   * - routing layers used by the block
     - M1 to M7 for signals, M8 and M9 for power
   * - macros
     - 26, in one row along the long axis, 84 um tall and centred, with a
       13.1 um band of cell rows on the north and the south

.. figure:: ../runs/r04_routed.png
   :width: 100%

   The routed base revision (run r04), north up, the walk end on the left.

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
arrival, 5% of the period on ASAP7 (43.5 ps in the base revision).

In run r05 sign-off's clocks check gives the figures below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - clock arrival, r05
     - SS, TT, FF
   * - mean arrival at the registers
     - 326, 243 and 197 ps
   * - farthest of the 721 port registers from that mean
     - 19.5, 14.6 and 14.4 ps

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
     - ten bumps, at least 70 um apart, about 17 mA each at 122 mW

The block's static drop from these pads to its cells and macros is held
within 3% of the supply on each rail, and we size it for 2.5%. The drop in
the chip's grid above the pads adds to it and must be budgeted at chip level.
On a routed trial of the present grid (run r06) the block used 1.76% on VDD
and 1.88% on VSS, at 122 mW. The signed-off base used 1.91% at 122.4 mW (r09)
and the 1.2 GHz revision 1.99% at 127.0 mW (r10). A sparser bump array, or pads that leave the
straps of a rail uncovered, raises the block's share, because most of the
drop at a single feed point lies in the first microns of M9.

The analysis takes the power of the workload on the routed netlist with
extracted parasitics. A macro's power is its own Liberty power at the
workload's activity, about 3.5 mW at 1.15 GHz because every macro clock runs
in every cycle, plus a fixed figure from the locked limits. That figure is 1.5
mW for each ``fakeram_256x128``, which brings it to the specification's 5 mW,
and nothing for the ``fakeram_256x64`` (3 mW) and the ``fakeregfile_64x64``
(1.5 mW), whose Liberty power already exceeds their figures. Every macro is
therefore analysed at no less than the specification's figure.

The sign-off runs r04 and r05 took their power under an earlier rule, which
added the whole 5, 3 and 1.5 mW on top of the Liberty power and so counted the
macros twice. Run r05 gave 201.3 mW (181.2 mW of macros), and the IR drop
above is at that power. At the same activity the present rule gives about 102
mW of macros and about 122 mW in all, which an IR run on the r05 layout
confirmed (122 mW analysed).

Reset
-----

``rst_n`` is asynchronous and active low. It enters two synchronizers of two
flops, one at the west end and one at the east end. Both assert with ``rst_n``
and release on the second clock edge after ``rst_n`` rises. The west one gates
the ``ins_*`` and ``walk_*`` outputs, and the east one the ``opd_*`` and
``fab_*`` outputs. The block has one clock domain, so this is its only reset.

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

The views of release 1.0 are the ones ``make signoff`` built from a fresh
clone of commit d89ec25 before runs r11 and r12 (``runs/r11_release.rst``
lists their SHA-256). A rebuild at 8 threads gives the same database, DEF,
netlist, Liberty, SPEF and SDC files byte for byte; the GDS differs only in
the write dates of its records. The release's func SDC and Liberty views were
written with ``scan_en`` free, so those four files differ in a build of the
present flow.

The 1.2 GHz revision keeps the outline, pins, power grid and clock tree of the
base, so its views replace the base views without any change to the chip's
floorplan.

The top must allow for the block's clock latency, 341.9 ps from ``clk`` to
the registers at SS in r09 (skew 41.9 ps), and the port budgets above are
measured from the registers' mean arrival. The block meets hold at FF with
+7.6 ps in r09. Hold inside a block reads 4 to 6 ps worse in flat timing at
the top than alone, so the top should keep at least that margin on paths
that end in the block and check them flat.

Not checked here: flat timing of the block inside the chip, the chip's grid
above the bump pads, the views' own timing against sign-off (no sign-off
check compares them), and any corner beyond SS, TT and FF.

What is an estimate
-------------------

* The SRAM macros have a typical view only. Every timing figure through an
  SRAM, in the block's reports and in its Liberty, is an estimate with a 10%
  derate on the SRAM's own delays.
* The IR drop rests on one workload's activity, the macros' Liberty power
  with the added figures, and the bump plan above.
* The outline above is that of the frozen RTL (runs r04 and r05), and the
  views of the routed base revision carry it.

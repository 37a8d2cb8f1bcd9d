r01: first placement at full size
=================================

Commit 8c81f76, ``make place place-report`` from an empty build folder, 8
threads. The RTL is the whole block at ``PAGE_WAYS`` = 8 with all 26 macros.

Synthesis and outline
---------------------

Synthesis at SS gave 64,392 cells, of them 15,571 registers, and 32,246 um2
with the macros (9,306 um2 of cells). Eight ways is the largest accepted size
and still short of the planned 80,000 cells, so ``PAGE_WAYS`` stays at 8. The
counts at 5 and 4 ways were 60,689 and 60,468 cells on an earlier RTL, so no
accepted size comes nearer 80,000. Neither padding nor a larger array was added.

The floorplan script sized the strip from 61% starting utilization: die 505.87
x 112.32 um (4.5:1), core 55,489 um2. The floorplan check passed all 18 items
(macro regions, orientations, 13.1 um bands north and south, pin sides, 16
chains of 972 to 973 flops, layers).

Timing
------

An earlier placement (r00, on uncommitted RTL and constraints a few minutes
older, so it can't be rebuilt) missed by 93.6 ps. Its worst
endpoints were ``u_fabric.purge_vpage`` and other scan-enable pins, reached
from ``scan_en`` with the 40% input budget at 869.5 ps, and the walk request
register behind the 32-entry select. The setup repair after placement spent
itself on the scan-enable paths, which no repair can fix at that period,
and left the others.

Cause and fix: ``scan_en`` only changes at the 10 ns shift period, which the
shift mode times. In the flow the constraints now keep its hold check and drop
its setup at 869.5 ps, with that reason written above the line. ``rst_n``
became an asynchronous input bounded to one cycle, so its assertion through
the synchronizers to the ready outputs is no longer held to a synchronous
budget. With both, repair met every path:

::

   worst slack max 25.8
   tns max 0.0
   worst slack min -6.8
   tns min -15.7

   u_page.u_probe.probe_uncorrectable[2]/D   required 816.1  actual 790.2  slack 25.8
   u_walk.walk_req_data[9]/D                 required 820.3  actual 790.9  slack 29.4
   u_walk.walk_req_vpage[20]/D               required 820.6  actual 790.2  slack 30.4
   u_sweep.walker_bits_q[3]/D                required 821.4  actual 791.0  slack 30.4

The worst paths are the fill probe's check-bit tree
(``u_page.g_bank[1].u_bank.stage3_probe`` to ``probe_uncorrectable``), the
walk request register from ``walk_req_ready`` and from the miss queue, and the
sweep's walker. Repair resized 9,403 instances (5,632 of them to another Vt)
and moved 764 buffers.

Congestion
----------

::

   Layer   Resource   Demand   Usage   Max H / Max V / Total
   M2       812018    184029   22.66%   2 / 0 / 84
   M4       867682    322817   37.20%   2 / 0 / 246
   M5      1353865    198920   14.69%   0 / 1 / 2
   M6       969044    366654   37.84%   2 / 0 / 271
   Tightest area (239.4, 10.3) (241.7, 12.5) um: 109%; 0.6% of the die above 100%

The overflow lies in the south band along the long axis, at x 222 um (between
the instruction logic and the page block) and x 292 to 298 um (under the page
block), on M4 and M6, the layers that carry the long-axis buses there. This is
the crowding that review row R17 foresaw. It must be removed before detailed
routing.

.. image:: r01_placed.png

Not run: clock tree, routing, the whole sign-off. Hold is with ideal clocks.

r03: placement with room for global routing
===========================================

Commit 4b9baa8, the CI command ``make test`` from an empty build folder in a
fresh clone, then ``make place-report``, 8 threads.

r02 met timing but its placed design overflowed 684 gcell edges on M4 and M6
in the bands beside the macro row. A trial of the clock tree and global route
on it kept the overflow, so the placement itself had to leave the bands more
room. The flow now:

* takes the M6 power straps out of the bands, so M5 meets the M8 mesh
  directly, and keeps only a 10% routing reserve on M6, which carries no
  power and is the only long-axis signal layer over the macros;
* puts soft placement blockages 3 um deep at both mouths of each channel
  between macro columns;
* spreads the cells at a density of 0.55 with two sites of padding on each
  side, which was the best of six trials at global route (16 edges against 22
  to 135 for the others, runs not kept).

::

   worst slack max 33.3
   tns max 0.0
   worst slack min 0.5

   M2    25.14%   1 / 0 / 10
   M4    39.64%   2 / 0 / 47
   M6    28.99%   1 / 0 / 35
   Total          4 / 0 / 92
   Tightest area (118.6, 94.6) (120.8, 96.9) um: 118%; 0.5% of the die above 100%

Synthesis gave 65,851 cells (15,578 registers, 32,339 um2 with the macros).
The placed design holds 34,925 um2 of cells and macros in a core of 55,637 um2.
The worst paths are still the miss queue's choice of the next walk (+33.3 ps).
The own checks on the placed netlist passed: 16 chains flushed end to end
(973 to 974 stages), every control output known from the third cycle of
reset, SLVT share 6.2%, utilization 62.4%. Both equivalence checks passed.

The remaining overflow sits in the north band over the instruction copy
(x 60 to 120 um), where the miss queue's registers spill out of the walk
end. Hold repair after the clock tree adds thousands of buffers on the scan
paths between flops on different clock leaves, which crowd the same bands.
Both are being worked on before detailed routing.

.. image:: r03_placed.png

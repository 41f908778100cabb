Lane placement at 940 ps
========================

The lane (four time constants, commit 2e125c4) was synthesized, floorplanned,
placed and given its clock tree with scan flops swapped in after the
floorplan and two chains stitched by location after the first global
placement. Timing is at SS with 5% OCV and 30 ps uncertainty.

The first placement missed by 17.2 ps. The worst path started at the stress
table's registered entry bits, which drove weak buffer trees. Those trees came
from a global fanout limit that had been set only to build the ``scan_en``
tree. The limit was replaced by a tree built for ``scan_en`` alone (local
groups, kept from later repair), and the same placement then passed with
margin on three placer seeds.

.. list-table::
   :header-rows: 1

   * - Setting
     - Seed 1 WNS (ps)
     - Seed 2 WNS (ps)
     - Seed 3 WNS (ps)
   * - global fanout limit
     - -17.2
     - +4.2
     - -10.5
   * - ``scan_en`` tree only
     - +31.9
     - +47.8
     - +51.5

The SLVT cap (25% of cells) was then settled by trial at placement. Barring
SLVT and giving synthesis a 5% derate of its own met timing best, so the lane
has no SLVT cells.

.. list-table::
   :header-rows: 1

   * - Synthesis setting
     - SLVT share, synthesis / placed
     - WNS on three seeds (ps)
   * - SLVT allowed, no derate
     - 5.3% / 8 to 11%
     - +23.8, +1.1, +16.6
   * - SLVT allowed, 5% derate
     - 6.5% / 8 to 9%
     - +12.4, +17.8, +29.9
   * - SLVT barred, no derate
     - 0 / 0
     - +13.6, +18.3, +8.5
   * - SLVT barred, 5% derate (kept)
     - 0 / 0
     - +31.9, +47.8, +51.5

Results of the kept setting: 18,710 cells after synthesis (3,525 registers),
19,774 placed (plus 1,211 taps and end caps and the three macros), 21,240
after the clock tree with 1,160 hold buffers. Utilization is 51.2% placed and
54% after the clock tree. After the tree, setup is +28.1 ps and hold +6.3 ps
at SS and FF, with 217 to 240 ps of insertion and 22.7 ps of skew. The worst
paths all end in the weighted-sum carry-save tree of ``isc_update``, which
reduces 48 rows to two in one cycle.

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0 and
the scan outputs left out. About half of the hold buffers (601) sit on scan
shift paths; reordering the chains after the clock tree would save most of
them, and has not been tried.

The lane's M5 straps were later halved in pitch, from 5.4 to 2.7 um, to hold
the static drop (see ``lane_route.rst``). The placer answered with a slightly
different placement: +28.8 ps at placement, and +28.0 ps setup, +7.1 ps hold
and 20,982 cells after the clock tree. The figures above are those of the
runs on the 5.4 um grid.

Lane routing and sign-off at 940 ps
====================================

The lane was taken from its clock tree to GDS in five stages: global route
with repair on the global routes, detailed route, repair on extracted wires,
a hold change on the routed database, and fill. Signals route on M2 to M6,
and the supply pins stay on the M6 straps. Every stage starts from the
database of the one before, and the whole flow from synthesis to the views
takes about 45 s on 8 threads. Timing in the flow is the router's, at SS for
setup and FF for hold. Sign-off figures are from the whole run of both modes.

Global route
------------

A quarter of each signal layer was held back for detailed routing. The first
routes overflowed, and one extra round cleared them::

  [INFO GRT-9038] Overflow of the first routes: 834 tracks on 153 gcell edges, 81 edges short of tracks.
  [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.
  Total           760333        144985           19.07%             0 /  0 /  0

M3 carries the most, at 26% of its derated tracks, and the tightest window is
74% full. Setup was +25.7 ps and hold +5.1 ps on the global routes. Setup
repair found nothing to do, and hold repair added 232 buffers for +8.2 ps.
Detailed routing starts only from a route with no overflow, setup above
-10 ps and hold met, and a detailed route that has not converged in 20
minutes is stopped.

Detailed route and repair
-------------------------

The router began with 1,100 markers and had none after the fifth of eight
passes, in 1.8 s. The rule check of the whole layout found none either. On
extracted wires setup was +30.2 ps and hold +6.9 ps, and the repair on
extracted wires had nothing to change.

Sign-off runs
-------------

The first sign-off of timing, layout and decks passed every timing item, at
+38.7 ps setup (SS) and +6.0 ps hold (FF). Power and IR drop could not run,
since the top's bench, which tests the lane as ``dut.u_lane0``, did not build
without the model of the state banks. The lane's configuration now names
``fakeram_256x128`` with its model.

The first whole run failed ``structure`` on bits 31:30 of every slice, which
the lane writes as zero and never reads, as the interface requires. They are
listed under ``[[allow]]`` with that reason. The top's bench failed its reset
check at that time (``pix_in_ready`` first high at edge S+9), so bench,
coverage, mutants, gate simulation, power and IR failed with it. The next
version of the top's RTL and bench passed.

Hold margin
-----------

Flat timing across both levels reads hold inside a block 4 to 6 ps worse than
the block alone, and the lane had +6.0 ps at FF. A scripted change on the
routed database pads the ends under 10 ps. Repair found 90 ends, added 380
buffers, and 760 touched nets were routed again with no marker. Hold at FF
rose to +10.5 ps in the flow and +10.3 ps at sign-off, and setup did not
move.

IR drop
-------

The second whole run failed the drop on VDD::

  fail drop/VDD: 1.0014 % (at most 1), 7.01 mV at u_stress_lookup.g_table[1].u_table.u_ram (7.855, 35.52)

Each table draws 3.6 mW in the workload (3.0 mW from its Liberty and the
0.6 mW that the specification adds), and its M4 pins met only three VDD
straps on M5 at the 5.4 um pitch. Two grids were compared on the same flow.
M5 straps at 2.7 um over the tables alone, in a macro grid, gave 0.89%, with
the core straps cut around each table. Core M5 pairs at 2.7 um everywhere
gave 0.79%, and were kept. The M6 straps and the supply pins are unchanged.

The denser grid moved the placement a little. Placed setup went from +31.9
to +28.8 ps, and after the clock tree setup is +28.0 ps and hold +7.1 ps with
20,982 cells. The V4 arrays under the added straps raise the deck's stock
markers, which sign-off does not judge, from 12,498 to 20,067 (9,202 of them
V4.M5.AUX.2).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Routed
     - After the hold change
     - Sign-off
   * - Setup WNS at SS (ps)
     - +28.0
     - +25.7
     - +30.2
     - +30.2
     - +38.5
   * - Hold WNS at FF (ps)
     - +7.1
     - +8.2
     - +6.9
     - +10.5
     - +10.3
   * - TNS (ps)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Cells (no taps or fillers)
     - 20,982
     - 21,214
     - 21,214
     - 21,594
     - 21,594
   * - Overflow or markers
     - -
     - 0
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - func
     - shift
   * - Setup WNS at SS, TT, FF (ps)
     - +38.5, +274.3, +319.1
     - +5,724, +5,804, +5,849
   * - Hold WNS at SS, TT, FF (ps)
     - +30.2, +18.7, +10.3
     - +30.2, +18.7, +10.3

The routed lane has 81,349 um of signal wire and 160,514 vias, a cell area
of 3,252.1 um2 and 54.1% utilization. The clock arrives 205 ps after the pin
at SS with 14.8 ps of skew, and the port registers lie within 7.5 ps of the
mean. Power on the workload is 19.9 mW at TT, and the worst drop is 0.79%
at the middle table. The last whole run passed every check, 28 in all.

Left out or unchecked
---------------------

Flat timing across both levels needs the routed top and has not run. The
DRC deck ran on 36 of the die's 72 windows. The tables have no layout in the
kit and are black boxes in the GDS, checked by their LEF pins, and their
timing views are typical only. Power and drop come from a run without cell
delays.

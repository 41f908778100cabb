Top clock tree, routing and sign-off at 940 ps
==============================================

The top was taken from its placement to GDS in six stages on 8 threads: the
clock tree with timing repair, global route with the clock balanced again and
repair on the global routes, detailed route with repair on extracted wires, a
routed change that trims the clock and pads hold, fill, and the GDS with the
four lanes merged. Signals route on M2 to M7, and M8 and M9 carry only the
supply mesh. Timing in the flow is the router's, with both corners loaded and
the port budgets on the tree's mean arrival. Clock figures are without
derates, from the project's clock tree check on the final netlists and
parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - placement (ideal clock)
     - ``top-place``
     - 18
     - +21.0
     - +18.4
   * - clock tree, repair
     - ``top-cts``
     - 40
     - +17.6
     - +10.0
   * - global route, balance, repair
     - ``top-grt``
     - 65
     - +38.8
     - +10.1
   * - detailed route, repair
     - ``top-route``
     - 17
     - +41.9
     - +12.8
   * - routed change (two rounds)
     - ``top-eco``
     - 14
     - +42.4
     - +10.3
   * - fill, final database
     - ``top-final``
     - 4
     - +41.2
     - +10.3
   * - GDS with the lanes
     - ``top-gds``
     - 14
     - -
     - -

Clock tree
----------

The clock enters at the south-west corner. Three BUFx24 cells carry it along
the south margin and up the gap between the south bank pairs to the die
centre, 125 um apart, on M5 to M7 at double width and spacing. From the root
one net spans the H to four quadrant points in the middle of each bank pair's
pin channel, at the height of the lanes' clock pins, so that the tree is
symmetric about the die centre. Each point drives a BUFx12f beside its lane's
clock pin and the tap of its quadrant's registers. The tree builder then
builds the gated branches first and the quadrant trees above them second, so
that the quadrant trees know the delay behind each gate. The eight bank clock
pins are taken off the net before the tree is built, and each gets a BUFx12f
of its own beside the pin, fed from the net of its quadrant's tree that brings
it nearest the target.

Every branch (each clock gate, each free leaf and each bank) is then delayed
to the latest of them with single delay cells, each the one of six buffer
types and thresholds that comes nearest, first at the quadrant taps and then
branch by branch. The lanes follow the top's mean, by their pins' arrival and
the middle of the shortest and longest clock tree paths of their SS view,
198 ps at the pin's slew. Stock trees and the first designed ones missed
badly:

.. list-table::
   :header-rows: 1

   * - Tree (SS, placement estimates)
     - Top mean (ps)
     - Top spread (ps)
     - Lanes against the top (ps)
     - Latest sink (ps)
   * - trunk of six BUFx16f, taps and gated nets in one build
     - 597
     - 268
     - -135
     - 687
   * - gated branches built first
     - 519
     - 66
     - -56
     - 552
   * - trunk of three BUFx24
     - 480
     - 60
     - -44
     - 513
   * - delay cells, gates copied by quadrant, banks driven alone
     - 485
     - 32
     - +2 to +4
     - 498

The builder balances each listed net alone, so with one build the ungated
registers of a quadrant came 150 to 230 ps before the gated ones
(``CTS-0928 ... registers of clk lie 347.4 ps apart``). Output FIFO entries and
fill entries each span the whole column behind one gate, and their branches
took 150 to 185 ps below the gate. Each gate whose registers lie in several
quadrants now has a copy in each other quadrant, on the same clock and enable
(107 copies), and its test enable is taken from the local branch of one of its
registers. Sign-off proves the copies as enables (``equiv`` and ``rtl`` pass).
On a leaf a bank's 25 fF clock pin slowed the leaf to 60 to 180 ps of slew and
55 ps late.

Balancing on placement estimates did not hold on extracted wires: per branch
the extracted mean lay 12.6 ps later than the placement estimate with a
spread of 3.7 ps (4.6 to 23.0), and 10.3 ps earlier than the global-route
estimate with a spread of 2.2 ps. The tree's delay cells are therefore taken
out and chosen again on the global routes, and the routed change adds delay
cells where the extracted sinks spread over more than 26 ps, in two rounds,
each routed and extracted. The lanes' short nets were first held to M5 to M7
like the trunk, which cost 12 ps of wire and 50 ps of slew at the lane pins on
the global routes; they now end on M4.

.. list-table::
   :header-rows: 1

   * - Final tree (flat check)
     - SS
     - FF
   * - insertion, pin to latest sink
     - 521.6 ps
     - 319.5 ps
   * - skew over both levels
     - 32.1 ps
     - 30.2 ps
   * - skew among the top's own sinks
     - 32.1 ps
     - 30.2 ps
   * - skew inside each lane
     - 16.1 ps
     - 10.3 ps
   * - lanes' means against the top's
     - 3.5 to 7.2 ps
     - 4.8 to 6.7 ps

The limits are 595, 100, 40, 40 and 20 ps. The lanes are later than the top
at SS and earlier at FF, since their own trees scale more between corners
than the top's branches below the quadrant points.

Routing
-------

Global route left no overflow: 57 gcell edges lay over the capacity adjusted
by a quarter, all within their tracks. Setup was +26.1 ps and hold -1.0 ps on
the global routes before repair, which added 4,131 hold buffers. The detailed
router went from 4,981 markers to none in six passes, and the router's check
of the whole layout found none. Wire length is 665,670 um with about 642,000 vias,
most of it on M3 (23%) and M5 (21%). Repair on extracted wires added 3,689
hold buffers at a margin of 10 ps. The hold buffers (about 14,800 in all)
mostly feed the scan inputs of the next flop in a chain.

Hold repair in the routed change first added 1,028 buffers to a top whose
worst hold already met the margin, since the router keeps slack in hand at
ends that just meet it. It now pads only the ends that miss the margin, and
the change added 18.

Sign-off runs
-------------

The first run of timing and layout failed ``parasitics`` on 128 nets:
``STA-1652 ... pin clock_point_EN:69 not found``. The tree's nets were named
as their drivers, so the parasitics file's inner nodes of a net read as pins
of the instance. The nets now carry the suffix ``_out``. ``electrical`` failed
on the gate copies' test enables, 0.449 ns of slew at SS against 0.32, since
they hung on the original gate's branch of the ``scan_en`` tree; they now take
a local branch.

The first whole run failed ``drc`` on M6.W.2, 584 markers in 125 of the 625
windows (``Max. vertical width of M6 : 640nm`` at (140.40, 132.31) and so
on). The stack from the M5 rails to the M8 straps left an M6 pad as tall as
the strap, 1.46 um. The arrays of that stack are now held to four rows of
cuts, which leaves 0.29 um, and the static drop stayed within the limit.

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run
     - Second whole run
   * - drc, M6.W.2
     - 584 markers
     - 0
   * - ir, worst rail
     - 1.19%
     - 1.24%
   * - slack, setup / hold
     - +47.8 / +9.5 ps
     - +36.6 / +9.6 ps
   * - verdict
     - FAIL (crossings, drc, record)
     - OPEN (crossings and record pending)

In the second run every timing item passed in both modes at SS, TT and FF:
setup +36.6, +154.7 and +205.4 ps in mode ``func`` (the worst from
``pix_in_valid`` into the input register), hold +29.8, +21.8 and +9.6 ps,
all hold ends on scan inputs. Registers on port paths lie within 17.6 ps of
the mean arrival (at most 47), and the clock pins' slew at TT is at most
24.0 ps. Power is 151.1 mW on the bench's workload at TT, 123.8 mW of it in
the lanes and banks.

``crossings`` failed on 64 lane outputs, ``wr_data`` bits 31:30 of each slice,
which the lane ties low and whose view has no timing arc, so sign-off reads
them as asynchronous where the crossbar's write queue captures them. They are
now listed as a ``static`` crossing with that reason in the top's
configuration; a run of ``crossings`` alone on the same layout then passed
with them listed (not verified, as sign-off says of that scheme), and the
pending row was removed. ``record`` failed until the third run below wrote
the top's figures to ``runs/signoff.csv``.

Own checks
----------

All on the final netlists and extracted parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat-timing``
     - PASS; func setup +30.2 ps (SS), hold +10.3 ps (FF); shift setup
       +5,512 ps, hold +10.3 ps
   * - ``check-clock-tree``
     - PASS at SS and FF, as in the table above
   * - ``check-bank-paths``
     - PASS; every pair takes 7 stages; worst request path +241/+19 ps, worst
       return path +197/+21 ps (setup/hold)
   * - ``check-vt-mix``
     - PASS; SLVT 4.2% of the top's own cells, 1.8% of the whole design
   * - ``check-scan-top``
     - PASS; 8 chains of 3,387 to 3,389 flops shifted

The bank table is the 4 x 8 table written by ``check-bank-paths``. The reset
simulations and the lane's scan check were not run on the routed top, and the
checks' fault runs were not repeated on it.

Third whole run, with ``--record``
----------------------------------

With the crossing entry in place, the third whole run passed 29 checks and
failed only ``record``: ``nothing fails under the pending row isc_top:record:
remove the row``. The run wrote 19 figures of the top to ``runs/signoff.csv``
(setup +36.6 ps, hold +9.6 ps, 665,670 um of wire, 151.1 mW), and the pending
row was removed.

Fourth whole run
----------------

The fourth whole run, on the same layout with no pending row, passed every
check: ``SIGNOFF PASS isc_top: 30 passed; not applicable: frozen, antenna,
rebuilt, faults``. Setup was +36.6 ps (SS) and hold +9.6 ps (FF), the deck ran
on 125 of the 625 windows with no marker in a judged rule, and the record
matched. ``runs/top_signoff.rst`` holds its lines.

Floorplan and power grid
========================

The engine is laid out in two levels. The lane partition ``isc_lane`` is
hardened once and placed in the four corners of the top ``isc_top``, and a
central column between the lanes holds the eight state banks
(``fakeram_256x128``, 16.72 x 84.0 um) in mirrored pairs with the crossbar
beside them. The data decides the arrangement. Pixels cross the die from west
to east through its middle, state words come from the memory fabric on the
north edge and go back to it, and every lane reads and writes every bank, so
the lanes face the column and the banks face their lanes. The clock enters at
the south-west corner and is carried to the die centre, from where one H-tree
reaches all four quadrants alike.

Figures in this note name the run that measured them. Tables whose first line
says they are generated are written by ``make doc-tables`` from the last
layouts and are refreshed by that one call (see "Generated tables").

Lane partition
--------------

Outline
~~~~~~~

The lane's outline follows from its area at 54% utilization, as the
specification derived it before the lane was placed.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - cells after synthesis
     - 2,697.1
   * - scan flops (3,525 flops, 0.0729 um2 more each)
     - 257.0
   * - clock tree and repair (3% and 8% of the above)
     - 324.9
   * - three ``fakeram7_64x28`` macros
     - 263.3
   * - total
     - 3,542.3

At 54% this needs a core of about 6,560 um2. The core is built as 416 rows of
1,082 sites (58.428 x 112.32 um, ratio 1.92) with a margin of 0.54 um, which
gives a die of 59.508 x 113.400 um. The height is chosen so that the M4 pin
tracks and the M5 and M6 strap pairs lie symmetric about the lane's mid-line,
and the pins and supply pins then fall on the top's grid in all four
orientations (R0, MY, MX and R180). The routed lane uses 54.1% of its core
(3,252.1 um2 of cells, taps and tables) in the lane's whole sign-off run of
commit 6c0cc92, and the outline was fixed with the RTL at commit 593fc2a.

Macros and pins
~~~~~~~~~~~~~~~

The three tables (``fakeram7_64x28``, one a color) stand on the west edge,
mirrored (MY) so that their pins, all on the macro's left edge on M4, face
east into the logic. Each has a keep-out of 2.16 x 1.08 um and a 3 um soft
blockage in front of its pins, which keeps the placer's logic out and leaves
room for hold buffers. Taps are placed every 25 um.

All 391 signal pins lie on the east edge on M4, on every second 48 nm track.
The east edge faces the bank column, and the pins are ordered so that each
bus ends where its partner at the top lies. With the lane placed R0 in the
north-west corner, the pixel pins lie at the south end of the edge, beside the
lane channel and the pixel band through which the pixel buses run. The state
pins follow, level with the north row of banks, and the clock pin stands at
the edge's midpoint, so that the four lane clock pins are symmetric about the
die centre. Reset and scan lie north of the clock, where the top's scan
chains continue.

.. list-table:: Lane pins along the east edge, in um from the lane's south edge when placed R0, from the abstract of the signed-off lane (commit 6c0cc92)
   :header-rows: 1

   * - Group
     - Pins
     - From (um)
     - To (um)
   * - ``pix_in_*``
     - 37
     - 1.920
     - 5.376
   * - ``pix_out_*``
     - 33
     - 15.936
     - 19.008
   * - ``cfg_*``
     - 38
     - 24.576
     - 28.128
   * - ``wr_*``
     - 138
     - 28.224
     - 41.376
   * - ``rd_*``
     - 138
     - 41.472
     - 54.624
   * - ``clk``
     - 1
     - 56.688
     - 56.688
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - 4
     - 58.752
     - 59.040
   * - ``scan_out``
     - 2
     - 72.192
     - 72.288

Signals route on M2 to M6. The lane's grid and supply pins are given under
"Power grid".

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port is registered inside the lane, and the register on the other
side sits beside the lane at the top: the request capture and return
registers of the bank stages, the write queue, and the last pixel and
configuration stages. Most paths across the lane's edge therefore run from
one register to the other through the port buffers and a short wire on each
side, and the period is split evenly. In mode ``func`` the lane's input and
output delays are 50% of the period (470 ps), counted from the mean clock
arrival at the registers. In mode ``shift`` every port gets 40% of the 10 ns
period, as at the top. Minimum delays are 0, which leaves hold to the
register on each side. The lane's own sign-off times its side with these
delays, and the top's sign-off times the other side through the lane's
timing views, with the top's clock and uncertainty.

.. include:: tables/lane_budgets.rst

The two sides are measured on the final netlists of both levels, linked flat
with their extracted parasitics, in one timing session a corner
(``scripts/boundary_slack.tcl``). For each bit the worst path through the
edge is split at the budget's point in time: the mean clock arrival plus 470
ps for setup, and the mean arrival itself for hold. The lane's side runs from
its register to that point, or from that point to its register, and the top's
side is the rest, so the two add up to the flat slack exactly. The boundary
is taken at the top's cell next to the edge, so the net that crosses the edge
counts with the lane.

.. include:: tables/lane_boundary_setup.rst

.. include:: tables/lane_boundary_hold.rst

Bits that no path reaches are left out of the figures and counted in the
second column: bits 31:30 of each write-back slice are tied low and bits
31:30 of each read slice are never read, the top uses ``pix_out_valid``,
``pix_out_sof`` and ``pix_out_eol`` of lane 0 only, and ``scan_en`` is
constant in mode ``func``.

A negative side means that the side takes more than its share and the other
side covers it, since sign-off and the flat timing check judge only the sum.
Three groups can show it, for reasons of the design. At the top, ``wr_valid``
selects the write queue's entry through a buffer tree to all 128 data bits,
so the top's side of the write-back is longer than a plain register path. The
lanes' ``scan_in`` pins are fed from the engine's own scan inputs with no
register between, so the top's side of that group also carries the port's
470 ps input budget. The output collector's registers at the top take their
clock later than the mean, which leaves the hold of the pixel outputs to the
lane's side.

Top floorplan
-------------

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The four lanes take the corners: ``u_lane0`` R0 (north-west), ``u_lane1`` MY
(north-east), ``u_lane2`` MX (south-west) and ``u_lane3`` R180 (south-east).
Mirrored in this way, every lane's pins lie on its inner edge, its state pins
face the middle of the bank column and its pixel pins face the channel
between the north and south lanes. The die follows from the lane outline and
the column.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - edge margins, rounded to the M4 track step
     - 2 x 5.424
     - 2 x 5.424
   * - two lanes
     - 2 x 59.508
     - 2 x 113.400
   * - crossbar strips beside the lanes
     - 2 x 10.00
     -
   * - two bank pairs (bank, 12 um channel, bank)
     - 2 x 45.44
     -
   * - gap between the pairs (clock trunk)
     - 6.00
     -
   * - channel between the north and south lanes
     -
     - 11.976
   * - die
     - 246.78
     - 249.624

The width is rounded up to two sites, and the lane channel gives up 24 nm of
its 12 um so that the north lanes land on the M4 tracks. The die ratio is
1.012.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
   * - ``u_lane0``
     - R0
     - 5.424, 130.800
   * - ``u_lane1``
     - MY
     - 181.848, 130.800
   * - ``u_lane2``
     - MX
     - 5.424, 5.424
   * - ``u_lane3``
     - R180
     - 181.848, 5.424
   * - banks 0 and 4
     - MY
     - 74.950, 146.88 and 19.44
   * - banks 1 and 5
     - R0
     - 103.670, 146.88 and 19.44
   * - banks 2 and 6
     - MY
     - 126.390, 146.88 and 19.44
   * - banks 3 and 7
     - R0
     - 155.110, 146.88 and 19.44

Banks stand upright in mirrored pairs whose pin edges face a shared 12 um
channel, which holds the pair's bank registers. Banks 0 to 3 form the north
row and banks 4 to 7 the south row, with a band of 43.4 um across the middle
of the column for the pixel path, 17.7 um along the north edge for the fabric
port and 18.4 um along the south edge. The plain channels between the lanes
are 11.976 um wide and carry only the pixel buses. Rows are cut by hard
blockages in the lane channels and in every margin but the south-west one,
which carries the clock trunk, and soft blockages 2.16 um wide reserve the
trunk's route along the south margin and up the gap between the pairs. Macros
keep taps 1.08 x 0.54 um away, and taps stand every 25 um. The farthest
lane-to-bank route, from a lane's state pins to the farthest pin of a bank,
is 256.6 um (lane 2 to bank 3 and lane 3 to bank 0), within the 300 um of the
requirements, as the floorplan stage reported it in the run of *Top placement
at 940 ps* (commit ee1a929). Signals route on M2 to M7, the clock from M4 up.

Pins
~~~~

The clock pin is on the south edge on M5, 8.124 um from the south-west
corner, at the start of the trunk. ``rst_n`` and the scan ports lie on the
west half of the south edge. The pixel inputs enter through the lane channel
on the west edge and the pixel outputs leave through it on the east edge, so
that the pixel path runs straight through the band in the middle of the
column. The fill and drain ports lie on the north edge over the column,
nearest the banks' fabric port. Pins use M4 and M6 on the west and east
edges and M5 and M7 on the north and south edges.

Lane-to-bank paths
~~~~~~~~~~~~~~~~~~

A lane read takes 7 register stages from the lane's request register to its
data register (see the specification, section "Bank stages"). The request
path covers the first three, up to the bank's address pins, and the return
path the four after the bank. The first table gives the latency in cycles
that the bank latency check measures in simulation of the final netlists, and
both give the worst flat slack of each path. Each cell holds the SS figure,
then the FF figure.

.. include:: tables/bank_paths_func.rst

.. include:: tables/bank_paths_shift.rst

Each figure is the worst over the path's stages. The stage at the bank's pins
is timed by the bank's timing view, which is typical only, so the tables mark
their figures as estimates. The constraints give the banks twice the cells'
derate (10%) for that reason. In mode ``shift`` the same paths are timed at
10 ns, where only hold matters.

Clock
-----

The clock runs from the pin along the south margin to the foot of the column
and up the 6 um gap between the south bank pairs to the die centre, on M5 to
M7 at twice the width and spacing. Three ``BUFx24_ASAP7_75t_R`` drive it, at
the pin, at the foot of the column and at the centre, no more than 125 um
apart. The last is the root of an H-tree whose arms reach 25.72 um east and
west to the middle of each bank pair's pin channel and 62.688 um north and
south to the height of the lanes' clock pins. The four quadrant points are
``BUFx16f_ASAP7_75t_R`` cells. Each drives a ``BUFx12f_ASAP7_75t_R`` placed
2 um from its lane's clock pin and a ``BUFx16f_ASAP7_75t_R`` tap for its
quadrant's own registers. The tree's cells are fixed before the rest is
built, and the tree is symmetric about the die centre, so the lanes and the
quadrants see the same insertion.

Below the taps the tree builder makes the register trees, from
``BUFx4_ASAP7_75t_R`` to ``BUFx16f_ASAP7_75t_R``. The gated branches are
built first, so that the quadrant trees above them know the delay behind
each gate, and a clock gate whose registers lie in several quadrants has a
copy in each, on the same enable. The banks' clock
pins are taken off the net before the tree is built, since each 25 fF pin
slowed a shared leaf, and each bank then gets a ``BUFx12f_ASAP7_75t_R`` of its
own beside its pin, fed from the nearest of 12 nets of its quadrant's tree
that brings it nearest the target.

Every branch (each gate, each free leaf and each bank) is then delayed to the
latest of them with single delay cells, each the one of six buffer cells that
comes nearest, until it lies within 4 ps. The lanes are brought to the top's
mean by their pins' arrival and the delay of their own tree, which their
timing view gives. After routing, a routed change adds delay cells where the
extracted sinks spread over more than 26 ps. The lane's own tree is the tree builder's, from
``BUFx4_ASAP7_75t_R`` to ``BUFx12_ASAP7_75t_R``.

.. include:: tables/clock_tree.rst

The port budgets count from the mean clock arrival at the registers, midway
between early and late with the constraints' derates, which lies a few ps
from the means above. That reference and the arrivals at the engine's port
registers are given in *Integration notes*, section "Clock".

Power grid
----------

The supply is 0.7 V. The lane carries its grid on M1, M2, M5 and M6, and its
supply pins are the M6 straps. The top carries power on M8 and M9 above the
signal layers and joins the lanes, the banks and its own cells to it with
straps of its own.

.. list-table:: Supply straps, in pairs of VDD and VSS
   :header-rows: 1

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Joins
   * - lane
     - M1, M2
     - 0.018
     - each row
     - the cells' rails
   * - lane
     - M5
     - 0.120
     - 2.7
     - M2 to M6, and the tables' M4 pins
   * - lane
     - M6
     - 0.288
     - 5.4
     - the supply pins
   * - top
     - M1, M2
     - 0.018
     - each row
     - the cells' rails
   * - top
     - M5
     - 0.120
     - 4.32
     - M2 to M8
   * - top, over the banks
     - M5
     - 0.216
     - 2.4
     - the banks' M4 rails to M8
   * - top, over the lanes
     - M7
     - 0.544
     - 5.4
     - the lanes' M6 straps to M8
   * - top
     - M8, horizontal
     - 1.5
     - 10
     - M5 and M7 to M9
   * - top
     - M9, vertical
     - 1.5
     - 5
     - the bumps; the top's supply pins

The lane's M5 straps stand every 2.7 um because the middle table, which draws
3.6 mW through three straps, gave a static drop of 1.0014% at 5.4 um against
the lane's share of 1.0%, and 0.79% at 2.7 um (*Lane routing and sign-off at
940 ps*, section "IR drop", commit 6c0cc92). The via arrays from the top's
M5 straps to M8 are held to four rows of cuts, because the stack leaves an M6
pad as tall as the array and the rule deck allows M6 no taller than 0.64 um.

The mesh is fed from 25 VDD and 25 VSS bumps of 16 um on a 50 um lattice per
rail. The two lattices are a half pitch apart in both directions and lie a
quarter pitch either side of the die centre, so that both rails get the same
count. A VDD strap runs under every VDD bump on both layers and the VSS straps
lie half a pitch away, and since M9 is twice as dense as M8 each bump lands on
several straps of its net.

.. list-table:: Bump centres (um); each row of the lattice repeats every 50 um
   :header-rows: 1

   * - Rail
     - Columns at x
     - Rows at y
   * - VDD
     - 35.89 to 235.89
     - 37.312 to 237.312
   * - VSS
     - 10.89 to 210.89
     - 12.312 to 212.312

Sign-off takes the bumps as ideal supplies, fed at every strap of the bump's
net under its pad, at three heights. Before routing the static drop was
estimated at 1.05% on VDD and 0.93% on VSS with 40 mW per lane and 2.5 mW per
bank. The sign-off figures replace that estimate.

.. include:: tables/supply.rst

The 1.2 GHz grade
-----------------

The grade at 833 ps keeps both outlines, the pins and the pin order of
release 1.0, so that the chip floorplan and the four lane placements stay as
they are. Its lane would otherwise derive a larger core: synthesized at
833 ps, 2,775.2 um2 of cells and 257.0 um2 of scan at 54% would ask for
1,109 sites a row, a die 59.562 um wide, which moves lanes 1 and 3 and the
top's east pins. The grade's settings give the core as 416 rows of 1,082
sites instead, and the lane's floorplan check holds the measured
utilization at placement to at most 60%, with no overflow in global routing
(``make lane-check GRADE=1200mhz``). The pins are placed from generated
files of release 1.0's routed pins (``make pin-files``), not by the pin
placer, which placed them elsewhere for the grade's netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1.1 at 940 ps
     - Grade at 833 ps
   * - lane core and die
     - 416 rows of 1,082 sites, 59.508 x 113.400 um
     - the same, as a setting
   * - lane utilization at placement (floorplan check) / routed (sign-off)
     - 51.2% (release 1.0's placement) / 54.7%
     - 53.2% / 56.0%
   * - top die
     - 246.78 x 249.624 um
     - the same
   * - static IR drop, lane and top (limits)
     - 0.79% and 1.24% (1.0% and 2.0%)
     - 0.89% and 1.36% (1.2% and 1.8%)

The abstracts of both levels are compared with release 1.0's by ``make
handoff-lef-compare``. The top's is the same file as revision 1.1's. The
lane's has the same outline, pins and pin order, and its obstruction adds the
SLVT implant layers, because the grade's lane uses SLVT cells.

Spare cells
~~~~~~~~~~~

From release 1.3 the grade's base carries spare cells, the specification's
provision for metal-only changes after the base layers are fixed. They add no
pin and leave both outlines, the pins and the pin order as they are.

A spare island holds one mix of RVT cells, chosen so that a wide zero or match
test and a new term in a select can be built from a few of them:

.. list-table::
   :header-rows: 1

   * - Cells
     - In one island
   * - NAND2x1, NAND3x1, NAND4xp75
     - one each
   * - NOR2x1, NOR3x1
     - one each
   * - NOR4xp75
     - two
   * - AND2x2, AND3x1, AND4x1, OR2x2, OR3x1, OR4x1
     - one each
   * - INVx1
     - two
   * - BUFx2, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1
     - one each
   * - AO22x1, in place of a two-input mux, which the kit does not have
     - one
   * - SDFHx1
     - one
   * - TIELOx1
     - six, each for at most 12 inputs

A 10-bit zero test is two NOR4, a NOR2 and a NAND3, and one more AND2 puts it
into a select, so one island holds a color's share of a change such as
revision 1.4's. The four-input NAND and NOR exist only as xp75 cells in the
kit. The synthesis and repair do not use that family, but a spare is never
sized, so the weaker drive is accepted for these two types.

The islands are 2.3% of the cells at the first global placement, which comes
to about 2% of the routed level: 16 islands (464 cells) in the lane and 37
islands (1,073 cells) at the top. They are spread over the area that the
logic covers. Every 2 um tile that holds a logic cell counts once, k-means
on these tiles gives the island centres, and each centre goes to the nearest
logic cell outside the macros, their 2 um halo and the top's keep-outs. The
lanes' and banks' footprints therefore hold none. An island takes four rows
about its centre on free sites, and moves outwards where the rows there are
full. The reach that results is the Manhattan distance from a logic cell to
the nearest spare of each type, the clock tree's cells aside: at most
25.4 um in the lane and 40.6 um at the top, held by the floorplan
check at 28 and 45 um.

Every gate input and the flop's D are tied low through the island's own tie
cells, and every gate output is left open. The gates and ties are
dont_touch, and all spares are placed FIRM, so later stages neither size nor
move them. All spare names begin with ``spare_i`` and the island's number,
and the scripts find them by that prefix.

The spare flops sit in the scan chains and on the clock tree. A change that
uses one then takes a flop whose clock is already balanced and whose shift
and capture are covered by the chains, and the change does not touch the
tree. The tree builder also stops on a dont_touch flop, so the flops are left
free of it and only their D is tied. Their cost is 16 clock pins in the lane
and 37 at the top.

``flow/lib/spares.tcl`` inserts the islands after the first global placement
of each level, ahead of the scan stitching, when the grade's settings name
the mix (``SPARE_CELLS``). The floorplan checks (``make lane-check
top-check GRADE=1200mhz``) hold the count, the mix, the tie-offs, the open
outputs, the share and the reach. ``make spare-check`` runs the same section
on the final layouts and writes the spare tables, and ``make spare-fault``
removes one island from each placed level and passes only if both checks
fail on it. ``make signoff`` runs all three. CI runs the lane's check, whose
placement and global route add under a minute to it; the top's check needs
the grade's lane views and the top's placement, about six minutes more, and
stays in ``make signoff``.

Revision 1.4 used 16 spares of the lane, all in islands 00 to 02 next to the
predistortion's output registers: an AND4, an AND3, a NAND2, a NAND3 and an
OAI21 for each color, and one INV. The code registers have only QN, so the
zero test is built from AND gates of the inverted bits rather than NOR
gates. ``make eco2-spare-check`` runs the spare section on revision 1.4's
layouts with the used spares allowed and lists them. With every spare
counted the reach stays 25.4 um. From the spares left, the nearest AND3,
AND4, NAND2, NAND3 and OAI21 lie up to 42.2 to 43.9 um from the farthest
logic cell, so a later change near the predistortion reaches one island
further for those types.

The low-power base
~~~~~~~~~~~~~~~~~~

Revision 1.5 lays the 1.064 GHz product out again for power, at 940 ps with
release 1.0's constraints, as a setting of the same flow (``GRADE=low_power``)
in release 1.0's core, die and pins. Its RTL differs from revision 1.1's only
in the two SRAM wrappers, each of which now passes the clock to its macro
through the clock gate wrapper, enabled by the registered access enable and
opened by ``scan_en`` (*Power recovery of the 1.064 GHz product*, in runs/).

Each macro's clock pin is a 25 fF load. In the lane the tree builder puts a
buffer behind each table's gate, which then sits in its gated branch like any
other. At the top the banks stay off the tree builder's nets, as in the
release, and each bank's gate moves beside its macro's clock pin, is sized to
ICGx8DC (44 ps at SS, where the wrapper's ICGx1 took 190 ps) and hangs on the
register tree by the bank's own driver.

The lane's tree builds leaves of up to 40 sinks within 40 um from the
release's buffers, and its hold repair, after the tree, after the global
route and in the routed change, pads only the ends that miss the margin. The
top's balance takes its delay cells from the one that draws least, the first
that lands within the tolerance. The top's routed change also repairs the
scan enable's tree with its functional case analysis taken off, since under
that case the flow's timing does not see the slew of the tree.

The base carries spares in the same mix as release 1.3's. In this smaller
netlist 2.3% of the cells over 2 um tiles gave the lane 15 islands and
29.8 um of reach, so the lane takes 2.5% over 3 um tiles:

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Cells
     - Share of the routed cell area
     - Reach (limit)
   * - lane
     - 17
     - 493
     - 1.71%
     - 26.9 um (28 um)
   * - top
     - 38
     - 1,102
     - 1.34%
     - 38.2 um (45 um)

The floorplan checks hold this base's island counts, 17 and 38, so that
``make spare-fault`` fails on either level without one island.

Hold at the pixel input
~~~~~~~~~~~~~~~~~~~~~~~

The registers behind the pixel input's enable gates (``head_data``,
``head_sof``, ``head_eol``, ``head_header``) take their hold delay on the data
branch ahead of the gate. Flat timing counts the pixel input from a lane's
reference register, about 50 ps earlier than the registers behind the pixel
input's clock gate, so the top's routed change keeps 14 ps of hold. A hold
cell between the gate and D would also lie on the enable's setup path from
``pix_in_valid``, which is the grade's tightest. The routed change
(``flow/isc_top/eco/branch_hold.tcl``) therefore takes such cells out,
holds the gate's output net, and puts delay cells at the input on the worst
hold path nearest the gate whose setup slack at SS is at least 60 ps.

Tables of the shipped revisions
-------------------------------

The tables above are release 1.0's. Revision 1.1 at 940 ps, the 1.2 GHz
grade at 833 ps and revision 1.5 at 940 ps have their own, written by ``make
doc-tables CHECK_REVISION=eco1``, ``CHECK_REVISION=1200mhz`` and
``CHECK_REVISION=low_power`` into ``doc/tables/eco1/``,
``doc/tables/1200mhz/`` and ``doc/tables/low_power/``. The grade's lane budgets
are 50% of 833 ps. Each set comes from the last release run (a clean clone,
``make signoff SIGNOFF_FLAGS=--release``), whose commit and layouts each
table's header names.

Revision 1.1 at 940 ps
~~~~~~~~~~~~~~~~~~~~~~

.. include:: tables/eco1/lane_budgets.rst

.. include:: tables/eco1/lane_boundary_setup.rst

.. include:: tables/eco1/lane_boundary_hold.rst

.. include:: tables/eco1/bank_paths_func.rst

.. include:: tables/eco1/bank_paths_shift.rst

.. include:: tables/eco1/clock_tree.rst

.. include:: tables/eco1/supply.rst

1.2 GHz grade at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

.. include:: tables/1200mhz/lane_budgets.rst

.. include:: tables/1200mhz/lane_boundary_setup.rst

.. include:: tables/1200mhz/lane_boundary_hold.rst

.. include:: tables/1200mhz/bank_paths_func.rst

.. include:: tables/1200mhz/bank_paths_shift.rst

.. include:: tables/1200mhz/clock_tree.rst

.. include:: tables/1200mhz/supply.rst

Revision 1.4 of the grade at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.4's tables (``make doc-tables CHECK_REVISION=1200mhz_eco2``) come
from its own final netlists and parasitics. The change touches no clock net,
and its slack and latency figures lie within 0.5 ps of the grade's above
(most within 0.1 ps). The power differs by the revision's workload, whose
tables and cases changed.

.. include:: tables/1200mhz_eco2/lane_budgets.rst

.. include:: tables/1200mhz_eco2/lane_boundary_setup.rst

.. include:: tables/1200mhz_eco2/lane_boundary_hold.rst

.. include:: tables/1200mhz_eco2/bank_paths_func.rst

.. include:: tables/1200mhz_eco2/bank_paths_shift.rst

.. include:: tables/1200mhz_eco2/clock_tree.rst

.. include:: tables/1200mhz_eco2/supply.rst

Revision 1.5, the low-power base at 940 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: tables/low_power/lane_budgets.rst

.. include:: tables/low_power/lane_boundary_setup.rst

.. include:: tables/low_power/lane_boundary_hold.rst

.. include:: tables/low_power/bank_paths_func.rst

.. include:: tables/low_power/bank_paths_shift.rst

.. include:: tables/low_power/clock_tree.rst

.. include:: tables/low_power/supply.rst

Generated tables
----------------

``make doc-tables`` (``scripts/docs.mk``) runs, for one revision
(``CHECK_REVISION``), the timing sessions on the final netlists and parasitics that the sign-off runs exported, in mode
``func`` at SS, TT and FF for both sides of the lanes' edge and the port
registers, the bank path check in both modes at SS and FF, the clock tree
check at each corner and the scan chain trace with its shift simulation. It
then writes every table under ``doc/tables/`` with ``scripts/doc_tables.py``,
which names in each table's first line the commit at which it ran and the
sign-off runs with the commits whose sources they read. The whole call takes
about a minute on four threads.

No table is written unless every session ended with its verdict and every
group, corner and pair has its figures. The read latency comes from the bank
latency check (``check-bank-latency``); until that check has written its
table, the latency column reads "not measured". ``make doc-faults`` shows
both stops on deliberate faults: a false path through ``u_lane2``'s
``rd_data`` pins leaves the read return group without a timed bit and stops
the session, and a session table without the fill interface stops the
tables, with none written.

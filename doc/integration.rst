Integration notes
=================

The engine is delivered as one hard macro, ``isc_top``, with the four lanes
and the eight state banks inside it. This note gives as figures what chip
integration must meet or match beyond the interface specification. The
layout itself is described in *Floorplan and power grid*.

Tables whose first line says they are generated are written by ``make
doc-tables`` from the final netlists, parasitics and reports of the last
sign-off runs, and that line names the commit and the runs. Other figures
name their run in the text.

Hand-off views
--------------

The set that chip integration takes for the 1.064 GHz product is revision
1.7, the port mend on revision 1.6, true black on revision 1.5's base. Revision 1.1 is the product as first
shipped, and the 1.2 GHz grade has its own sets (see below). Revision 1.1 changes the lane alone, whose
predistortion rounds its correction to the nearest code instead of flooring
it, and it keeps the interface of release 1.0. ``make handoff`` builds the
set of revision 1.1 into ``build/handoff/``, and ``make handoff
HANDOFF_REVISION=1.0`` builds the set of release 1.0 into
``build/handoff_1.0/``. ``make handoff-check`` reads each view of the chosen
revision back with the tool that consumes it (*Hand-off set and the reading
of its views*, in runs/), and ``make handoff-fault`` shows that the reading
rejects a view without the scan enable's arcs, a view whose port timing is
off by more than its margin and a flat GDS that has lost a shape.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout of the top, each lane a reference to the ``isc_lane`` cell
     - ``isc_top.gds``, with ``isc_lane.gds``
   * - layout of the top with the lanes merged
     - ``isc_top_flat.gds``
   * - abstracts: the top's with its pins on the edges, obstructions on M1 to
       M7 and VDD and VSS on M8 and M9; the lane's with supply pins on M6
     - ``isc_top.lef``, ``isc_lane.lef``
   * - timing views, one corner per file
     - ``isc_top_ss.lib``, ``isc_top_tt.lib``, ``isc_top_ff.lib``,
       ``isc_lane_ss.lib``, ``isc_lane_tt.lib``, ``isc_lane_ff.lib``
   * - netlists of the top and of the lane
     - ``isc_top.v``, ``isc_lane.v``
   * - parasitics of the top and of the lane (ASAP7 has one set of RC rules)
     - ``isc_top.spef``, ``isc_lane.spef``
   * - constraints for each level, mode and corner, with the port delays
       resolved to numbers
     - ``isc_top.func.ss.sdc`` and the other eleven
   * - checksums of the set
     - ``SHA256SUMS``

Each timing view is written in a session with its corner alone, from the
functional constraints without the ports' driving cell and with ``scan_en``
free, so that the views serve both modes and the clock-to-output of one
corner does not leak into another. The eight write-back bits that the lane
ties low (bits 31:30 of each slice) have no timing arc in the lane's views.
The constraints stand alone: they source nothing and name the clock
reference of each corner as numbers.

Revision 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top of revision 1.1 is release 1.0's database, so its netlist and
parasitics are the same files. Its flat GDS takes the changed lane, and its
timing views were written again on the changed lane's views. ``make
handoff-compare`` compares the two sets file by file and writes the tables
below. The abstracts and the pins of both levels are unchanged, and so are
the arcs of every timing view. The changed files are the lane's netlist,
parasitics, GDS and timing views, the merged GDS, the top's timing views and
the resolved constraints.

.. include:: tables/handoff_files.rst

The top's GDS with the lanes as references is streamed again from the same
DEF, and differs from release 1.0's in the dates of writing only. The
constraints are resolved again on each revision's layout. The lane's mean
clock arrival moved by 0.13 to 0.28 ps with the change, and its reference
register is another one at every corner, so its port delays moved by less
than 1 ps. The top's moved only at TT, by less than 0.1 ps. The area that
the timing views give is that of the cells inside the block, not of the
outline, so it grows with the cells that the change added: 41.5 um2 in the
lane and four times that in the top.

.. include:: tables/handoff_liberty.rst

Every arc of the lane's views moved, by 0.35 ps at SS on the median arc.
Five arcs moved by more than 2 ps: the clock-to-output delay of
``wr_data[32]``, ``wr_data[66]`` and ``wr_data[103]`` grew by up to 38.4 ps
at SS, and that of ``scan_out[1]`` by 3.5 ps. In the top's views only the
setup and hold of the scan inputs and of ``scan_en`` and the clock tree arcs
moved, by at most 0.45 ps. Both revisions pass the hand-off checks, with
every view within 5 ps of the flat timing of its own layout.

The 1.2 GHz grade against revision 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 GHz grade is revision 1.1's RTL implemented again at 833 ps in
release 1.0's outlines and pins. From release 1.3 its base carries spare
cells at both levels, which add no pin. It drops into the same chip
floorplan: the abstracts of both levels have release 1.0's outline, pins and
pin order (``make handoff-lef-compare``), and the four lane placements stay.
``make handoff HANDOFF_REVISION=1.3`` builds its set into
``build/handoff_1.3/``, and ``make handoff-compare HANDOFF_COMPARE='1.1
1.3'`` writes the tables below. Every other file of the set differs: both
levels were placed and routed again, so the netlists, parasitics, layouts and
every arc of the timing views are new, and the functional constraints carry
the shorter period and budgets. Release 1.2's set is built from its own
commit.

.. include:: tables/handoff_1.3_files.rst

.. include:: tables/handoff_1.3_lef.rst

.. include:: tables/handoff_1.3_liberty.rst

Revision 1.4 of the 1.2 GHz grade against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.4 keeps a black input black in compensated pixels (the plan's
"Arithmetic", step 5). It is a metal-only change of release 1.3's lane: 16 of
the lane's spare gates are wired in, and only M1, V1, M2, V2 and M3 of the
lane change; cells, fill and every layer from V3 up are release 1.3's. The
top's own database, netlist, parasitics and DEF are release 1.3's. ``make
handoff HANDOFF_REVISION=1.4`` builds its set into ``build/handoff_1.4/``, and
``make handoff-compare HANDOFF_COMPARE='1.3 1.4'`` writes the tables below.

Chip integration must take again the lane's GDS and netlist, its parasitics
and its three timing views, the top's three timing views and the flat GDS,
and the constraints of the lane, whose port references moved by fractions
of a picosecond. The abstracts of both levels keep release 1.3's outline,
pins and pin order (the lane's abstract lists its supply pins first, its only
difference), so the chip floorplan, its routing to the engine and the
engine's own constraints stay. The port budgets, the reference latencies of
the grade's table and the supply figures below are unchanged: the own checks
on revision 1.4's final netlists give the same clock tree and flat timing as
release 1.3's within 0.1 ps.

.. include:: tables/handoff_1.4_files.rst

.. include:: tables/handoff_1.4_lef.rst

.. include:: tables/handoff_1.4_liberty.rst

At 833 ps chip integration must meet the following, in place of the
1.064 GHz figures in the rest of this note.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.064 GHz (940 ps)
     - 1.2 GHz (833 ps)
   * - ``clk`` period, mode ``func``
     - 940 ps
     - 833 ps
   * - scaler's part of the pixel input and ``pix_in_ready``
     - 420 ps
     - 372 ps
   * - timing controller's part of the pixel output and ``pix_out_ready``
     - 470 ps
     - 417 ps
   * - fabric's part of the fill and drain streams
     - 515 ps
     - 456 ps
   * - fabric answer bound at the engine's ports
     - 8 cycles, 7.52 ns
     - 8 cycles, 6.66 ns
   * - reset and scan budget in mode ``func``
     - 470 ps
     - 417 ps
   * - static IR drop at the engine's bumps, share of the top / lane
     - 2.0% / 1.0%
     - 1.8% / 1.2%

The neighbours' interface registers must again see the clock at the
reference latency of the grade's own table (``doc/tables/1200mhz/``, as
``port_clock.rst`` of that folder gives it), which differs from the
1.064 GHz grade's because the tree was built again. A fabric that answers in
a fixed 7.52 ns takes 9 cycles at 833 ps, and the engine then sustains 3.60
pixels per offered cycle (4.32 Gpixel/s), below the 4.79 Gpixel/s of the
540 Hz format; at 8 cycles it sustains 4.0 (4.80 Gpixel/s). Both figures
come from the grade's bench at ``+period_ns=0.833`` (``make grade-rates``).

.. include:: tables/1200mhz/port_clock.rst

.. include:: tables/1200mhz/port_slack.rst

.. include:: tables/1200mhz/supply.rst

Revision 1.5 against revision 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.5 is the 1.064 GHz product's next base: revision 1.1's function at
940 ps, laid out again at both levels for power, with spare cells. Each SRAM
macro's clock now passes through a clock gate in its wrapper, enabled by the
access enable, and the engine draws 136.7 mW on the workload at TT against
revision 1.1's 152.6 mW over the same window. ``make handoff
HANDOFF_REVISION=1.5`` builds its set into ``build/handoff_1.5/``, and
``make handoff-compare HANDOFF_COMPARE='1.1 1.5'`` writes the tables below.

The abstracts of both levels are revision 1.1's byte for byte, so the chip
floorplan, its routing to the engine and the pins stay. Every other file
differs, since both levels were placed and routed again: chip integration
takes the new GDS, netlists, parasitics, timing views and resolved
constraints. The clock gates add no port. They are cells inside the levels
(the ``u_ram_gate`` of each wrapper), which chip integration sees only
through the clock arcs and latencies of the timing views and in the
netlists, where scan shift passes the clock through them. Their tables'
indices moved with the new layouts, so the Liberty comparison compares
values at other loads and slews, and its largest changes (at the top's
output pins, at 369 fF) lie far above the 5 fF that the specification gives.

.. include:: tables/handoff_1.5_files.rst

.. include:: tables/handoff_1.5_lef.rst

.. include:: tables/handoff_1.5_liberty.rst

The port budgets, the clock period and the supply limits are revision 1.1's.
The neighbours' interface registers must see the clock at the reference
latency of revision 1.5's own table, since its tree was built again.

.. include:: tables/low_power/port_clock.rst

.. include:: tables/low_power/supply.rst

Revision 1.6 against revision 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.6 keeps a black input black in compensated pixels (the plan's
"Arithmetic", step 5) in the 1.064 GHz product. It is a metal-only change of
revision 1.5's lane: 18 of the lane's spare gates are wired in, and only M1,
V1, M2, V2 and M3 of the lane change; cells, fill and every layer from V3 up
are revision 1.5's. The top's own database, netlist, parasitics and DEF are
revision 1.5's. ``make handoff HANDOFF_REVISION=1.6`` builds its set into
``build/handoff_1.6/``, and ``make handoff-compare HANDOFF_COMPARE='1.5 1.6'``
writes the tables below.

Chip integration takes revision 1.6 for the product, and takes again from
its revision 1.5 set the lane's GDS, netlist and parasitics, the lane's three
timing views and constraints (whose port references moved by less than a
picosecond), the top's SS and TT functional and shift constraints, its three
timing views, and the flat GDS. It keeps revision 1.5's top netlist,
parasitics and abstract, identical file for file, and the lane's abstract,
whose outline, pins and pin order are unchanged and whose supply pins are now
listed first. The chip floorplan, its routing to the engine, the port budgets,
the reference latencies of revision 1.5's table and the supply figures stay:
the own checks on revision 1.6's final netlists give revision 1.5's clock
tree and flat timing within 0.1 ps. The engine draws 137.2 mW on the workload
at TT, 0.5 mW above revision 1.5 on the revised workload.

.. include:: tables/handoff_1.6_files.rst

.. include:: tables/handoff_1.6_lef.rst

.. include:: tables/handoff_1.6_liberty.rst

Revision 1.7 against revision 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.7 mends seven faults at the engine's ports (see the interface
specification, sections "Frames and lines", "Resynchronisation of the
streams", "Mode and geometry changes" and "Ordering in the state buffer"). Its
lane is revision 1.6's routed lane, file for file. The top's own logic changes,
and the top is laid out again from its RTL with revision 1.5's flow and
settings: outline, pins and pin order are revision 1.6's. ``make handoff
HANDOFF_REVISION=1.7`` builds its set into ``build/handoff_1.7/``, and ``make
handoff-compare HANDOFF_COMPARE='1.6 1.7'`` writes the tables below.

Chip integration takes revision 1.7 for the product, with the top's netlist,
parasitics, abstract, timing views and constraints and the flat GDS from its
set, and keeps the lane's files of revision 1.6. The fabric sees the rules
that the interface specification now states: at its 8-cycle bound the engine
takes every offered transfer of a full-width line, a line that ends early can
hold ``pix_in_ready`` low for up to three cycles, and each fill word must carry
the state last drained for that word. The engine draws 139.7 mW on the
workload at TT; the workload's frames end 4.6% sooner than in revision 1.6,
and the energy over them is 3% lower.

.. include:: tables/handoff_1.7_files.rst

.. include:: tables/handoff_1.7_lef.rst

.. include:: tables/handoff_1.7_liberty.rst

Clock
-----

``clk`` enters on the south edge, 8.124 um from the south-west corner. The
engine's port budgets count from the mean clock arrival at its registers,
midway between early and late (see the interface specification, section
"Port timing"), and not from the pin. The neighbours (scaler, timing
controller and memory fabric) must therefore clock their interface registers
with the same latency from the engine's ``clk`` pin as the reference of the
budgets, at every corner. Any difference comes out of the interface's budget
one for one, on setup in one direction of transfer and on hold in the other.

.. include:: tables/port_clock.rst

The neighbours' interface registers must see the clock at the latency of the
row "reference of the port budgets", the mean over every register of both
levels, which the flat timing of the final netlists counts from. The
engine's sign-off times the lanes by their views and counts from the mean over
the top's own registers, given in the last row, which lies within a few ps of
it. The engine's port registers spread around the reference as the table
gives, and that spread is already inside the engine's timing. The constraints
find the reference with sign-off's helper ``at_mean_arrival``, which takes the
mean over every register of the session. In a session of the whole chip it
would take the chip's registers, so there the engine's interfaces must be
constrained against the latency that the table gives for each corner.

Interface budgets
-----------------

The interface specification (section "Port timing") gives each interface its
budget in both directions, counted from the reference above, with a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output. The
engine meets its own part of each with the slack below, in mode ``func``. In
mode ``shift`` every port has 40% of the 10 ns period.

.. include:: tables/port_slack.rst

Fill and drain
--------------

The fill FIFO (16 words) and the drain credits (at most 16 outstanding) are
sized for a fabric that answers within 8 cycles at the engine's ports: a fill
word at most 8 cycles after its credit, and a drain credit at most 8 cycles
after the word that it frees. At that bound the engine sustains four pixels
per offered cycle. Beyond it the rate falls and ``pix_in_ready`` is held low;
nothing is lost. The bench measured the rate with the fabric model answering
after a set delay (*Bench against the drawn mutants*, section "Fabric answer
latency", bench of commit c13f0e0).

.. list-table:: Pixels per offered cycle against the fabric's answer delay, bench of commit c13f0e0
   :header-rows: 1

   * - Delay (cycles)
     - ``workload``
     - ``back_to_back``
     - ``pause``
   * - 8
     - 4.00
     - 4.00
     - 4.00
   * - 9
     - 3.60
     - 4.00
     - 3.77
   * - 12
     - 3.25
     - 4.00
     - 3.17
   * - 16
     - 2.72
     - 3.28
     - 2.59
   * - 20
     - 2.33
     - 2.84
     - 2.23

The fabric must therefore answer within 8 cycles whenever it is not pausing
its stream, counted from the edge at which the credit or word is sampled at
the engine's port to the edge at which its answer is sampled. That is 7.52 ns
in the 1.064 GHz grade and 6.66 ns in the 1.2 GHz grade.

Reset
-----

``rst_n`` is synchronous and active low, and must be sampled low for at least
32 consecutive edges with the clock running (S - R of at least 32, with R the
first edge at which it is sampled low and S the first at which it is sampled
high again). Its budget is half the period (470 ps) in mode ``func``, and it
goes directly to the port handshake and credit registers.

The fabric's fill and drain endpoints must be reset together with the
engine, because a reset clears every credit that the engine holds or has
granted and the engine cannot detect a fabric that keeps running through it.
The endpoints must be in reset over the same edges: the engine does not count
a fill credit pulse that it drives at edge R, it ignores ``drain_credit`` and
``fill_valid`` from edge R to edge S - 1, and it counts credits from edge S.
A drain word that the engine sends at edge R is the last before the reset.
The engine leaves reset in bypass and grants no fill credit before edge S + 9,
and ``pix_in_ready`` is first sampled high at edge S + 9.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` with ``scan_en``
high, in mode ``shift`` at 10 ns. Chains 2k and 2k + 1 begin with lane k's
two chains and continue through an even share of the top's own flops, each
share taken in the quadrant of its lane. Within a share the flops are ordered
by clock leaf once the clock tree is built, so that a hop stays under one
leaf where it can and needs no hold cell; the order is the final netlist's.
ASAP7's scan flop drives only an
inverted output, so every flop inverts the chain. A chain with an odd number
of flops returns its input inverted and one with an even number as shifted
in. The tester must shift each chain as long as its flop count and apply the
inversion that the table gives.

.. include:: tables/scan_chains.rst

Power
-----

The engine takes VDD and VSS at 0.7 V on its M9 straps, 1.5 um wide in pairs
every 5 um over the whole height of the die, which are its supply pins. It is
fed from 25 VDD and 25 VSS bumps of 16 um on a 50 um lattice per rail, the two
lattices a half pitch apart (*Floorplan and power grid*, section "Power
grid", gives the centres). Signals route up to M7, and M8 and M9 carry power
only.

The specification holds the engine's static drop to 3% of the supply
(21 mV), 2.0% at the top and 1.0% in each lane. This is the engine's share of
the chip's budget, and the chip's grid must deliver the supply at the bumps
within the rest. Sign-off measures the top's drop with ideal supplies at the
bumps and the lane's with ideal supplies at its own pins, so a cell in a lane
sees at most the sum of the two figures below; the worst points of the two
levels need not coincide.

.. include:: tables/supply.rst

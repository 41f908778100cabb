Engineering change 2: true black, in metal only
===============================================

Revision 1.1 predistorts a compensated code as y = x - floor((G R + 2048) /
4096) - O, clamped to 0 .. 1023. The offset O is a 9-bit two's complement
value, so with x = 0 and a negative offset the output is positive whenever -O
exceeds the correction: a subpixel that the scaler turns off is driven at a
code above 0. Revision 1.4 keeps a black input black. In a compensated pixel,
a color whose input code is 0 leaves as 0, whatever its state, gain and
offset; every other code is unchanged, and uncompensated pixels leave as
before (specification, "Arithmetic", step 5).

The case generator of revision 1.1 gives bin 0 offsets of 48 to 255 only, so
no black input is ever lifted in its cases. The patched generator gives bin 0
of every color offsets from -256 to -1, and one transfer in 64 of the random
traffic is all black. The expected count, stated before the measurement, was
some thousands of lifted black subpixels per case and color. ``make
eco2-black-lift`` measured, on the patched cases, 26,088 black subpixels of
compensated pixels that leave above 0 under revision 1.1's rule, up to code
247, and none under revision 1.4's. This record first gave the count as
32,088, which its own table does not sum to. In the workload case:

.. list-table::
   :header-rows: 1

   * - Color
     - Black inputs, compensated
     - Above 0 under 1.1
     - Largest under 1.1
     - Above 0 under 1.4
   * - red
     - 2,570
     - 2,570
     - 84
     - 0
   * - green
     - 2,578
     - 2,578
     - 112
     - 0
   * - blue
     - 2,609
     - 2,609
     - 222
     - 0

Patches
-------

Revision 1.1's RTL, model, testbench and cases, which the 1.2 GHz grade
builds, stay as they are. ``eco/eco2/`` holds three patches on them, which
``make eco2-src`` applies without fuzz to a copy in ``build/eco2/src`` before
it regenerates the cases.

.. list-table::
   :header-rows: 1

   * - Patch
     - Lines added / removed
     - Change
   * - ``rtl.patch``
     - 4 / 1
     - a zero test of the color's input code, and one more term in the select
       of ``result_q``
   * - ``model.patch``
     - 89 / 7
     - the model's output rule, negative bin 0 offsets and black transfers in
       the generator, model tests of every true-black case
   * - ``tb.patch``
     - 186 / 3
     - black frames after a reset with compensation written in the blanking,
       on leaving and re-entering compensation and after a second reset, with
       gain 0 and offset -256 and with gain 1 and offset -1, each color
       checked code by code apart from the model

The bench allows twelve runs, so the black frames continue run
``coefficients`` (the sequence also runs alone as ``black``). The twelve runs
pass on revision 1.4's RTL. On revision 1.1's RTL the same bench fails in
``coefficients``, ``reset_traffic`` and other runs, because the patched
tables and cases lift black inputs everywhere.

Netlist change
--------------

In the routed lane of release 1.3, colors 0 and 2 build each ``result_q`` bit
in an AO221 whose A2 input takes the complement of ``output_comp`` (nets ``net219`` and
``net220``, two polarities from the select's buffers) and passes the input
code through. The change needs ``hold = !(output_comp && code != 0)`` per
color in place of that complement. The code registers are scan flops with
only QN, so the bits arrive inverted, and the zero test becomes an AND4 and an
AND3 of the inverted bits 0 to 6 into a NAND2, a NAND3 of the inverted bits 7
to 9, and an OAI21 with ``output_comp``. Color 1 also takes ``output_comp``
itself in five clamping terms, which need an INV of its hold.

``eco/eco2/layout_change.tcl`` ran on release 1.3's final lane (``make
eco2-lane-change``). It finds the free spares by query (name prefix, inputs
on the island's ties, output open), takes for each gate the nearest free
spare of its master, connects them and moves the pins:

.. list-table::
   :header-rows: 1

   * - Island
     - Spares used
     - Function
   * - 00
     - AND4, AND3, NAND3, NAND2, OAI21
     - color 0 (red) hold, 10 pins moved from ``net220``
   * - 01
     - AND4, AND3, NAND3, NAND2, OAI21, INV
     - color 1 (green) hold and its complement, 6 pins moved to the hold from
       both polarities and 5 from ``output_comp`` to the complement
   * - 02
     - AND4, AND3, NAND3, NAND2, OAI21
     - color 2 (blue) hold, 10 pins moved from ``net219``

61 nets are touched: 16 new, 30 code bits tapped, 3 that lose pins
(``net219``, ``net220`` and ``output_comp``) and 12 island ties. Cells keep
their masters and places, so the cells and fill are release 1.3's byte for
byte. The instance names of the moved pins are those of release 1.3's
netlist, and the script stops if a pin is not on the expected net, so it
serves only that database.

Routing in metal only
---------------------

The flow's own change stage destroys every touched net's wires and routes
them again on M2 to M6, and the router also moves untouched neighbours. For
this change the touched nets are routed in a session of their own from the
edited DEF (``eco/eco2/route_change.tcl``), with every other net made special
and its wiring held as fixed shapes, and blockages on V3 to M6 outside the
touched nets' own wires. A first session learns which branches of the nets
that lost pins become dead. ``eco/eco2/wiring.py`` gives those branches to the
nets that the pins moved to, fixes every wiring group of a touched net that
reaches V3 or above, and adds a short M3 landing under a held via whose pad
lost the wire below it (5 landings). The router's wiring of the touched nets
is then spliced into the edited DEF, and the finish stage adds nothing but
the database.

The first version of the session fixed only the other nets. The router then
took 10 VIA34 cuts and 0.16 um2 of M4 off the touched nets (the dead
branches' stubs and the whole upper wiring of ``output_comp``), so V3 and M4
changed. Holding the touched nets' own upper wiring as special wiring did not
serve, since the router does not count a net's special wiring as connected
and left lone VIA34 pads; holding it as fixed wiring did.

``make eco2-masks`` compares the wiring of all 26,170 nets with release 1.3's,
layer by layer (``eco/eco2/mask_compare.py``; ``make eco2-masks-fault`` moves
one untouched M2 wire by a track and the comparison fails on it):

.. list-table::
   :header-rows: 1

   * - Layer
     - Changed
     - Added (um2)
     - Removed (um2)
   * - M1
     - yes
     - 0.0194
     - 0.0131
   * - V1
     - yes
     - 0.0159
     - 0.0107
   * - M2
     - yes
     - 8.0803
     - 0.0672
   * - V2
     - yes
     - 0.1824
     - 0.0049
   * - M3
     - yes
     - 2.3335
     - 0.0781
   * - V3, M4, V4, M5, V5, M6
     - no
     - 0
     - 0

Six masks change: M1 (pin access pads under new V1 cuts), V1, M2, V2, M3 and
nothing above. 61 nets changed their wiring, all of them touched nets. The
router's session ends with 0 violations of its own; its last report still
counts 46,026 markers, which are its blockages lying over other nets' held
wiring on V3 to M6 and are not faults of the layout. The final database's
rule check reports 0 router markers. The held vias whose branches left stay
as dead ends on legal M3 landings, on ``net219``, ``output_comp`` and
``eco2_c0_hold``; a wiring check in the router on the final DEF, outside the
make flow, found 0 opens and 13 dead ends, all of them
there.

Checks of the change
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the changed lane with a synthesis of revision 1.4's RTL
       (``make eco2-lane-equivalence``, unused spare flops taken off both)
     - 0 of 14,527 compared points differ; the same check on release 1.3's
       lane names the 30 ``result_q`` registers
   * - Sign-off frozen check against release 1.3's final lane
     - 12 of 12: base layers, pins, pin order, outline, ports, and no change
       on V3, M4, V4, M5, V5, V6; cells added, removed, moved, resized 0;
       61 nets rerouted (goal at most 81)
   * - Sign-off equivalence and RTL checks
     - pass
   * - Spare check with the spares used (``make eco2-spare-check``)
     - 16 used, 352 gates and flops left in the lane; the top's 1,073 cells
       unused. The reach check counts every spare (25.4 um, limit 28 um); from
       the spares left, the nearest AND3, AND4, NAND2, NAND3 and OAI21 lie up
       to 42.2 to 43.9 um from the farthest logic cell, since islands 00 to 02
       gave theirs
   * - Timing at the 30 changed D pins, flow timer on the final database with
       its extraction
     - setup at SS +29.0 ps (release 1.3: +30.4 ps), hold at FF +40.5 ps
       (release 1.3: +28.6 ps)

The nets_rerouted goal follows from the patch: 16 new nets and 45 whose pins
change make 61, and revision 1.1's ratio of nets routed again to nets
changed (1,083 to 813) gives 81. The figure is 61, since no untouched net
moved.

DRC windows
-----------

The sign-off's DRC check runs the flow's deck on 36 of the lane's 72
windows, a 6 x 12 grid of 9.918 x 9.450 um cut from the die, drawn by a
seed. The changed wires lie in 7 windows, all in the two lowest lines of the
grid. ``make eco2-drc-windows`` maps each drawn window to its grid cell,
checks from the window's own shapes that it was cut from this layout, and
fails unless every window with a changed wire was drawn by a run whose DRC
passed. Seeds 1 and 3 draw all 7; the default seed of the whole sign-off
run draws only 2. Every drawn window holds 0 markers of the rules that the
check judges. The check was seen to fail with one window's GDS removed from
a run, with seed 3 alone (window 1, 1 undrawn), with a run whose DRC status
was set to fail, and on draws of the first wiring, whose windows lack the
new wires.

.. list-table::
   :header-rows: 1

   * - Window (column, line)
     - Box (um)
     - Changed shapes
     - Drawn by
   * - 2, 0
     - 19.836, 0 to 29.754, 9.450
     - 137
     - seeds 1 and 3, sign-off run
   * - 3, 0
     - 29.754, 0 to 39.672, 9.450
     - 658
     - seeds 1 and 3
   * - 4, 0
     - 39.672, 0 to 49.590, 9.450
     - 755
     - seeds 1 and 3
   * - 1, 1
     - 9.918, 9.450 to 19.836, 18.900
     - 265
     - seed 1
   * - 2, 1
     - 19.836, 9.450 to 29.754, 18.900
     - 602
     - seeds 1 and 3, sign-off run
   * - 3, 1
     - 29.754, 9.450 to 39.672, 18.900
     - 654
     - seed 3
   * - 4, 1
     - 39.672, 9.450 to 49.590, 18.900
     - 328
     - seeds 1 and 3

Seed 3 left one marker (a V5 to M6 auxiliary rule, which the check does not
judge) on the edge of window 3, 0 that the check's own list does not hold,
most likely a rounding of the window's edge; it was not traced further.

Before and after
----------------

Figures of release 1.3 from its sign-off runs with ``--record`` (working
build at 41ca509) and revision 1.4 from its own (lane at c27529a, top at
30357bc), and the own checks on each revision's final netlists (``make
checks CHECK_REVISION=1200mhz`` and ``1200mhz_eco2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Revision 1.4
   * - lane setup / hold slack (SS / FF)
     - +21.9 / +9.5 ps
     - +21.9 / +9.6 ps
   * - top setup / hold slack (SS / FF)
     - +23.5 / +11.9 ps
     - +23.5 / +11.9 ps
   * - flat timing, func setup SS / hold FF
     - +20.4 / +8.0 ps
     - +20.4 / +8.0 ps
   * - clock insertion SS / FF, skew SS
     - 537.7 / 332.3 ps, 32.2 ps
     - 537.7 / 332.3 ps, 32.2 ps
   * - lane cell area, wire length
     - 3,411.2 um2, 88,340 um
     - 3,411.2 um2, 88,894 um
   * - lane wire on M2 / M3 / M4
     - 16,889 / 33,139 / 16,942 um
     - 17,326 / 33,257 / 16,942 um
   * - lane power on the workload at TT
     - 22.43 mW
     - 22.60 mW
   * - top power on the workload, lanes and banks included
     - 169.22 mW
     - 169.94 mW
   * - static IR drop, lane / top
     - 0.89% / 1.52%
     - 0.89% / 1.52%
   * - SLVT, whole design
     - 3.6%
     - 3.6%

The power rose by 0.17 mW in the lane and 0.72 mW at the top. The
revision's generator also changed the workload's tables and cases (negative
bin 0 offsets and black transfers), so the two figures come from different
activity, and the share of the 16 gates was not separated. Every own check passed on revision 1.4's final
data with its deliberate fault caught: flat timing in both modes at SS and
FF, clock tree, bank paths, the bank latency of all 32 pairs (7 cycles),
Vt mix, scan shift through the lane's 2 and the top's 8 chains, and the
four-state reset on the RTL and the netlists. The proofs of the mutant
survivors ran on revision 1.4's RTL, whose draws leave the same survivors as
revision 1.1's (lane 17 and 100, top 11, 95, 96 and 102), and passed with
their fault proofs.

Not done, or open
-----------------

- The moved pins of revision 1.4 stay a list of release 1.3's instances
  (``eco/eco2/moves_release13.tcl``), so that release 1.4 rebuilds as
  released; the stage itself now serves any routed base, and revision 1.6
  finds its pins by query (*True black in the 1.064 GHz product*).
- The timing at the 30 changed D pins is now read by ``make eco2-pin-timing``
  on the final databases, one corner a session: setup at SS +30.4 ps before
  and +29.0 ps after, hold at FF +28.6 and +40.5 ps.
- The dead-end stubs of held vias (13 in the router's wiring check, in three
  nets, ``make eco2-wiring``) stay in the layout: a held via cannot go.

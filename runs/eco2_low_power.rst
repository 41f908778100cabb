True black in the 1.064 GHz product, in metal only
==================================================

Revision 1.6 makes revision 1.4's change, true black, in the 1.064 GHz
product: in a compensated pixel a color whose input code is 0 leaves as 0,
whatever its state, gain and offset, and every other code and every
uncompensated pixel leave as before (specification, "Arithmetic", step 5).
It is a metal-only change of revision 1.5's routed lane, so the product's
base layers stay as revision 1.5 made them. The top is revision 1.5's layout
around the changed lane.

Sources and bench
-----------------

Revision 1.6's sources are revision 1.5's patched copy with revision 1.4's
three patches (``eco/eco2/rtl.patch``, ``model.patch``, ``tb.patch``) applied
by ``make low-power-eco2-src`` without fuzz, and the cases generated again
from the revised model. The patch files are the same files that revision 1.4
applies; all three applied cleanly, and no patch of its own was needed. The
regenerated cases equal revision 1.4's byte for byte.

``make low-power-eco2-model-test`` passes 45 model tests. ``make
low-power-eco2-black-lift`` counts 26,088 black input subpixels of
compensated pixels in the three cases; under revision 1.5's model every one
of them leaves above 0, and under revision 1.6's none does.

The lane's bench with the patched testbench passes all twelve runs on
revision 1.6's RTL (sign-off bench check, 15 of 15). ``make
low-power-eco2-bench-base`` runs the same bench, testbench and cases on
revision 1.5's lane RTL and passes only when the bench fails; there 10 of the
12 runs fail, the first of them with

.. code-block:: text

   run/test=workload: ERROR cycle 2905: output 11 (frame 1 line 0 transfer 8):
   got sof 0 eol 0 data 15070378541c0de15070378541c0de,
   expected sof 0 eol 0 data 000000000000000000000000000000

Pointed at revision 1.6's RTL, the target fails, since the bench then passes.
The mutants were drawn on revision 1.6's sources by both sign-off runs and
leave revision 1.1's survivors (lane 17 and 100, top 11, 95, 96 and 102).
``make own-proofs CHECK_REVISION=low_power_eco2`` proves the ten survivor
proofs on revision 1.6's RTL and finds a counterexample in each of the four
fault proofs, in 28 minutes with four jobs.

The metal-only stage
--------------------

``eco/eco2/layout.mk`` now takes its base from ``ECO2_REVISION``:
``1200mhz_eco2`` (revision 1.4 on release 1.3's lane, the default) or
``low_power_eco2`` (revision 1.6 on revision 1.5's lane). The revision names
the base's grade, and with it the routed database, the settings and the
constraints, the output folder, the design file, the configuration, the
sources and the draws of the DRC windows. The held layers are V3 to M6 for
both.

Revision 1.4's moved pins were chosen by reading release 1.3's netlist, and
they stay as that list (``eco/eco2/moves_release13.tcl``), so that release
1.4 rebuilds as released. Revision 1.6 finds them by query. Revision 1.4's
final lane was built again through the reworked stage and compared:

.. list-table::
   :header-rows: 1

   * - File
     - Before the rework (SHA-256)
     - After
   * - ``6_final.def``
     - 9746a50369fffcf3...
     - 9746a50369fffcf3...
   * - ``6_final.gds``
     - 0e1b51df573a9715...
     - 0e1b51df573a9715...
   * - ``reports/eco2.masks.tsv``
     - 6d766a48ccf598e4...
     - 6d766a48ccf598e4...

Netlist change
--------------

The select of ``result_q`` is the register
``u_control.g_stage[13].pixel[15]``, whose QN drives a tree of two buffers
and one inverter into the three colors' logic. In revision 1.5's netlist the
select enters not only the pass-through term of each bit but also the
clamping terms, in both polarities, so the change replaces the select in
each color's cone: every pin that the tree drives inside the fan-in of one
color's ten result registers moves to that color's new select of the same
polarity, ``hold = !(output_comp && code != 0)`` for the complement and its
inverse ``take`` for the true polarity. The script stops if a pin serves two
colors or if a moved cell reaches a register other than its color's results.
Revision 1.5's code registers are scan flops with QN only, so the zero test
is an AND4 and an AND3 of the inverted bits 0 to 6 into a NAND2, a NAND3 of
the inverted bits 7 to 9, and an OAI21 with ``output_comp``.

.. list-table::
   :header-rows: 1

   * - Color
     - Island
     - Spares used
     - Pins moved to hold / take
   * - 0 (red)
     - 01
     - ``spare_i01_and4_0``, ``and3_0``, ``nand3_0``, ``nand2_0``,
       ``oai21_0``, ``inv_1``
     - 8 / 6
   * - 1 (green)
     - 00
     - ``spare_i00_and4_0``, ``and3_0``, ``nand3_0``, ``nand2_0``,
       ``oai21_0``, ``inv_0``
     - 6 / 6
   * - 2 (blue)
     - 02
     - ``spare_i02_and4_0``, ``and3_0``, ``nand3_0``, ``nand2_0``,
       ``oai21_0``, ``inv_1``
     - 8 / 5

18 spares (AND4x1, AND3x1, NAND3x1, NAND2x1, OAI21x1 and INVx1 per color)
carry 39 moved pins. 64 nets are touched: 18 new, 30 code bits tapped, the
four nets of the select's tree (``net189``, ``net190``, ``net191``,
``_04335_``) and 12 island ties. Each gate takes the free spare of its master
nearest to the cells that it connects, the gates nearest the result
registers first.

Routing in metal only
---------------------

Revision 1.4's way of routing, with every other net held as fixed special
wiring and blockages on V3 to M6, did not carry over as it was:

- The router's first session, which learns which old wiring dies, found no
  access to three moved pins (``_22945_/B2``, ``_22905_/A1``,
  ``_22910_/A1``): the old nets' vias still lay on them. The session now
  leaves the new nets unrouted (revision 1.4 keeps routing them).
- With the dead branches taken from the router's session, six markers were
  left against untouched nets at moved pins: the router placed each new
  access on the track of a neighbour's pin. Routing the marked neighbours
  again, and blockages about the markers, did not remove them. A moved pin
  now keeps its old via, given to its new net and fixed, and only the held
  layers' wiring and those vias are fixed, so that the router can move an
  old net's lower wire that still runs over a moved pin.
- Cutting back by the router left pieces of ``net190`` and ``net191`` with
  no pin, which extraction refused: these two nets lost every load. The stage
  now cuts back by connectivity (``eco/eco2/wiring.py``): each lower element
  that the net's pins and held wiring do not need goes, and a net left with
  its driver alone hands its wiring to the new net that took most of its pins
  (``net190`` to ``eco2_c1_hold``, ``net191`` to ``eco2_c2_take``).
- A landing under a held via now has the layer's minimum area and no more,
  and goes the first way that keeps the layer's spacing and line-end spacing
  from every other net; the first landings met a neighbour's via at a corner.

The router's session then ended with no marker in its first round
(``make`` allows three, each adding blockages about the markers), and the
final database's rule check reports 0 markers.

``make eco2-masks`` compares the wiring of all 24,985 nets with revision
1.5's, layer by layer, and passes; its moved-wire fault is caught.

.. list-table::
   :header-rows: 1

   * - Layer
     - Changed
     - Added (um2)
     - Removed (um2)
   * - M1
     - yes
     - 0.0186
     - 0.0123
   * - V1
     - yes
     - 0.0152
     - 0.0100
   * - M2
     - yes
     - 3.8259
     - 0.1041
   * - V2
     - yes
     - 0.1102
     - 0.0097
   * - M3
     - yes
     - 1.5174
     - 0.0661
   * - V3, M4, V4, M5, V5, M6
     - no
     - 0
     - 0

The masks that change are M1, V1, M2, V2 and M3, the same as revision 1.4's.
64 nets changed their wiring, all of them touched nets.

Checks of the change
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the changed lane with a synthesis of revision 1.6's RTL
       (``make eco2-lane-equivalence``, unused spare flops taken off both)
     - 0 of 14,536 compared points differ; on revision 1.5's lane
       (``make eco2-lane-equivalence-fault``) the 30 ``result_q`` registers
       differ
   * - Frozen check alone (``--only frozen``) against revision 1.5's final
       lane, before the whole sign-off
     - 12 of 12: base layers, pins, pin order, outline, ports, and no change
       on V3, M4, V4, M5, V5, M6, V6; cells added, removed, moved, resized 0;
       64 nets rerouted (goal at most 85)
   * - Timing at the 30 changed D pins (``make eco2-pin-timing``, one corner
       a session, before on revision 1.5's lane and after)
     - setup at SS +96.3 ps before, +95.6 ps after; hold at FF +26.2 and
       +33.3 ps; hold at SS +71.5 and +87.5 ps; setup at FF 484.7 and 484.6 ps.
       Revision 1.4 by the same target: setup SS +30.4 and +29.0 ps, hold FF
       +28.6 and +40.5 ps
   * - Spare check with the spares used (``make eco2-spare-check``)
     - 18 used, 373 left in the lane, the top's 1,102 unused; the reach check
       counts every spare (26.9 um, limit 28 um)
   * - Wiring faults by metal (``make eco2-wiring``)
     - revision 1.5's lane 0, revision 1.6's 36 dead ends (revision 1.4: 13)

Every own check passed on revision 1.6's final data with its deliberate
fault caught (``make checks check-faults CHECK_REVISION=low_power_eco2``):
flat timing in both modes at SS and FF (func setup at SS +36.2 ps, hold at
FF +1.2 ps at ``skid_data``), the clock tree (insertion 518.5 ps at SS and
314.7 ps at FF, skew 31.9 ps), the bank paths and the bank latency of all 32
pairs (7 cycles), the Vt mix (SLVT 2.6% whole, 0% in the lane, 6.9% of the
top's own cells), scan shift through the lane's chains and the top's, and
the four-state reset on the RTL and the netlists. The figures equal revision
1.5's. The hand-off set 1.6 builds, reads back and rejects its three faults,
and its abstracts keep release 1.0's outline, pins and pin order.

The nets_rerouted goal follows from the patch, as for revision 1.4: 18 new
nets and 46 whose pins change make 64, and revision 1.1's ratio of nets
routed again to nets changed (1,083 to 813) gives 85.

Reach of each spare type after the change, from the farthest logic cell,
counting only the spares left (``build/spare_tables_low_power_eco2``):

.. list-table::
   :header-rows: 1

   * - Types
     - Reach left (um)
   * - NAND2, NAND3, AND3, AND4, OAI21 (islands 00 to 02 gave theirs)
     - 42.1, 42.3, 42.4, 42.8, 42.8
   * - INV (two in each island)
     - 25.2
   * - every other type
     - 23.8 to 26.9

Dead ends
~~~~~~~~~

The 36 dead ends that the router's wiring check lists lie on ``eco2_c1_hold``
(17), ``eco2_c2_take`` (8), ``net189`` (6) and ``_04335_`` (2) and on their
held wiring. Each is a held wire or via that served pins now on another net:
the select's nets ran one tree of M4 and M5 wiring to pins of two or three
colors, and a held wire cannot be cut, so the part that reaches another
color's pins ends at a minimum-area landing. The item of revision 1.4 (a
held via left as a dead-end stub) is therefore not closed. Closing it would
change V3 or above, or route lower wire from each landing to a pin for no
function. No lower wire is left without a pin, and no piece of wiring is
left without a pin, which extraction and the sign-off's routing check judge.

Top
---

The top is revision 1.5's database, DEF, netlist and parasitics; its GDS
merges the changed lane, and its timing views are written again on the
changed lane's views. Its configuration keeps what the frozen check can
judge against revision 1.5's netlist (ports, netlist, clock tree: 3 of 3)
with cells added, removed and resized at 0, and revision 1.5's power goal.
The frozen check still refuses a start equal to the final layout: tried again
this session on revision 1.6's top with revision 1.5's DEF as start and
every layer held, sign-off 1.6d answered "frozen.start is the final layout
itself". ``make eco2-top-layout ECO2_REVISION=low_power_eco2`` compares the
two DEFs byte for byte and passes.

DRC windows
-----------

The sign-off's DRC check runs the flow's deck on 36 of the lane's 72 windows,
drawn by a seed. The changed wires of revision 1.6 lie in 8 windows. ``make
eco2-drc-windows`` fails unless a passing run of this layout drew each of
them, and it now draws seeds in the order 1, 3, 2, 4, 5, 6, 7, 8 and stops at
the first set that draws them all (revision 1.4 stops after seeds 1 and 3 as
before).

In the working build, seeds 1 and 3 left three windows undrawn, and the check
failed. In the release run it still failed after all eight seeds: windows
(4, 0) and (3, 2) were drawn but refused as "cut from another layout", since
each held 0.0005 um2 of M2 where the change removed a via's pad. That metal
is a scan flop's own M2 (``SDFHx1_ASAP7_75t_R`` draws on M2 inside its
outline), which the check did not count as a shape of the changed lane. The
check now reads the changed lane's GDS and counts the cells' own metal as
cover (d2887a6). Run on the release run's draws, it passes with seeds 1, 3
and 2, which draw all 8 windows; every drawn window holds 0 markers of the
rules that the check judges.

.. list-table::
   :header-rows: 1

   * - Window (column, line)
     - Changed shapes
     - Drawn by (release run)
   * - 2, 0
     - 601
     - seeds 1, 3 and 2
   * - 4, 0
     - 857
     - seeds 1 and 3
   * - 5, 0
     - 38
     - seed 2
   * - 2, 1
     - 140
     - seed 1
   * - 3, 1
     - 65
     - seed 3
   * - 4, 1
     - 561
     - seeds 1 and 3
   * - 3, 2
     - 542
     - seeds 1 and 2
   * - 4, 2
     - 32
     - seed 3

Before and after
----------------

Figures of revision 1.5 from its sign-off runs with ``--record`` (lane at
734fc02, top at 3c6eaf0) and of revision 1.6 from its own (lane at 092565b,
top at 26b4a61), and the own checks on each revision's final netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1.5
     - Revision 1.6
   * - lane setup / hold slack (SS / FF)
     - +36.3 / +7.6 ps
     - +36.3 / +7.6 ps
   * - top setup / hold slack (SS / FF)
     - +63.3 / +1.6 ps
     - +63.3 / +1.6 ps
   * - lane cell area, wire length
     - 3,270.7 um2, 85,254 um
     - 3,270.7 um2, 85,532 um
   * - lane power on the frames window at TT
     - 19.36 mW
     - 19.49 mW
   * - top power on the frames window, lanes and banks included (goal at
       most 137.3 mW)
     - 136.69 mW
     - 137.23 mW
   * - static IR drop, lane / top
     - 0.73% / 1.45%
     - 0.73% / 1.45%

The engine's power rose by 0.54 mW, 0.13 mW in each lane, and the goal is
met by 0.07 mW. The revision's generator also changed the workload's tables
and cases (negative bin 0 offsets and black transfers), so the two figures
come from different activity; the share of the 18 gates and their wires was
not separated.

Not done, or open
-----------------

- 36 dead ends of held wiring stay, as above.
- The power goal is met by 0.07 mW.
- Flat hold at FF is revision 1.5's thin margin (see the own checks).

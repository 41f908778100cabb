Engineering change 1: correction rounded to nearest
===================================================

Release 1.0 takes the predistortion's correction as floor(G R / 4096). The
floor drops the fraction of the correction, so a compensated code comes out
between zero and one code above the exact value x - G R / 4096 - O, and the
residual image is left under-cancelled by about half a code in every
compensated pixel. The offset O is an integer, so calibration cannot take the
half code out. Revision 1.1 takes floor((G R + 2048) / 4096), which rounds the
correction to nearest.

The reference model measured both on the bench's workload case (153,600
compensated pixels), before the clamp, as the output code less the exact value
(``make eco1-rounding-error``):

.. list-table:: Error of the compensated code, in codes
   :header-rows: 1

   * - Color
     - Correction
     - Mean
     - Smallest
     - Largest
   * - red
     - floor (1.0)
     - +0.4734
     - +0.0000
     - +0.9988
   * - green
     - floor (1.0)
     - +0.5123
     - +0.0000
     - +0.9993
   * - blue
     - floor (1.0)
     - +0.4862
     - +0.0000
     - +0.9995
   * - red
     - nearest (1.1)
     - +0.0027
     - -0.4983
     - +0.4998
   * - green
     - nearest (1.1)
     - -0.0080
     - -0.5000
     - +0.4995
   * - blue
     - nearest (1.1)
     - -0.0098
     - -0.5000
     - +0.4995

Patches
-------

Release 1.0's RTL, model, testbench and cases stay as tagged ``v1.0``.
``eco/eco1/`` holds three patches, which ``make eco1-src`` applies without
fuzz to a copy in ``build/eco1/src`` before it regenerates the cases with the
patched model. An unpatched copy regenerates the committed cases byte for
byte. In the revision's cases only the three output files change, each
changed value by exactly one code.

.. list-table::
   :header-rows: 1

   * - Patch
     - Lines added / removed
     - Change
   * - ``rtl.patch``
     - 4 / 4
     - the constant row of the predistortion's carry-save tree, 4096 + 2047 + 9
       in place of 4096 + 4095 + 9, and its comment
   * - ``model.patch``
     - 39 / 3
     - the model's correction, and four model tests of the rounding (products
       at k 4096 + 2047 and + 2048, every gain against the exact quotient,
       both clamp ends, the clamp counts)
   * - ``tb.patch``
     - 26 / 8
     - the testbench's own arithmetic, its case folder, and run ``reset``
       (gain 418 for the residual check and three zero-state frames of red
       term 2 alone)

The run ``reset`` change answers lane mutant 0 of the revision's draw, a
stuck bit in the update's adder tree that release 1.0's run ``odd_height``
caught only because one of its bins sat on a floor boundary.

Netlist change
--------------

The patched lane was synthesized by the lane's own stage. Its netlist against
release 1.0's routed lane, register by register with ``scan_en`` held at 0,
differs in 30 of 14,527 compared points, all register data, and none is
undecided (``make eco1-lane-registers``): bits 11 to 15 of the sum row and
bits 12 to 16 of the carry row of ``u_predistort.g_color[*].pair_q`` in each
color, the bits that the changed constant reaches through the tree. The
fan-in cones of these 30 registers in the new netlist hold 495 gates and end
at 99 nets of registers and ports that both netlists share.

``eco/eco1/layout_change.tcl`` ran on release 1.0's final lane
(``make eco1-lane-change``): every released cell locked and marked don't-touch,
the 495 gates created and connected by name, placed between their drivers and
loads and legalized, then the 186 gates that drove only the old cones removed.
Repair then sized and buffered only the new cells: 15 buffers for slew, 25
threshold swaps for setup, no hold cell (hold repair pads only the ends that
miss the margin). 813 nets lost their wires and were routed again around the
rest, with no router marker. The changed lane proves equal to the patched
netlist, register by register (``make eco1-lane-equivalence``), and its
abstract is identical to release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Target
   * - registers changed
     - 30
     -
   * - cells added
     - 510 (495 copied, 15 buffers)
     - at most 545
   * - cells removed
     - 186
     - at most 527
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 1,083
     - at most 1,400

The targets stand in the lane's configuration as goals. They follow from the
plan of the change: the 495 gates of the new cones and a tenth more for repair
buffers, at most the 527 gates of the old cones in release 1.0's routed lane
removed, no released cell moved or resized, and at most the nets of both
cones and their 99 ends routed again. The sign-off figures count 1,083 nets,
270 more than the change unrouted, since the router moves neighbours. At the
top every target is zero.

Before and after
----------------

Figures of release 1.0 and revision 1.1 from their whole sign-off runs in the
working build (release 1.0's levels at commit 5f8b07d, whose flow equals
``v1.0``; revision 1.1's lane at commit 85f8935 and top at 49961ef) and from
the own checks on their final netlists (``make checks CHECK_REVISION=eco1``
at 9d98fd5 for revision 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision 1.1
   * - lane setup slack, SS
     - +38.5 ps
     - +37.9 ps
   * - lane hold slack, FF
     - +10.3 ps
     - +10.0 ps
   * - lane power on the workload, TT
     - 19.58 mW
     - 19.75 mW
   * - lane cell area
     - 3,252.1 um2
     - 3,293.7 um2
   * - lane placed cells, wire length
     - 21,594, 81,349 um
     - 21,918, 86,332 um
   * - lane static IR drop, VDD / VSS
     - 0.78% / 0.79%
     - 0.78% / 0.79%
   * - top setup slack, SS (its own registers, lanes by their views)
     - +51.7 ps
     - +51.7 ps
   * - top hold slack, FF
     - +3.8 ps
     - +3.8 ps
   * - top power on the workload, lanes and banks included
     - 149.32 mW
     - 150.03 mW
   * - top's own cell area
     - 9,053.4 um2
     - 9,053.4 um2
   * - top static IR drop, VDD / VSS
     - 1.24% / 1.17%
     - 1.24% / 1.18%
   * - flat timing over both levels, func: setup SS / hold FF
     - +38.1 / +3.3 ps
     - +37.5 / +3.3 ps
   * - flat timing, shift: setup SS / hold FF
     - +5,527.6 / +3.3 ps
     - +5,527.6 / +3.3 ps
   * - clock insertion over both levels, SS / FF
     - 526.9 / 325.0 ps
     - 526.9 / 325.0 ps
   * - bank latency, all 32 pairs, in simulation of the final netlists
     - 7 cycles
     - 7 cycles
   * - SLVT share of the whole design
     - 2.3%
     - 2.3%

The lane's wire grows by 6% because the copied cones were legalized into the
free sites around the old ones (104 cells up to 6.4 um from their first
place), and the touched nets were routed again around the released wires.
The lane's hold cells are unchanged: the new paths met the 10 ps margin
without any. Flat timing sees 463 drivers without parasitics against 163 in
release 1.0, none of them with a load. The changed lane's netlist has 36 more
nets than release 1.0's that only one pin touches, left where a kept gate's
other output fed only removed gates; the rest of the difference was not
traced.

Verdicts
--------

Sign-off runs in the working build, each whole and one at a time:

.. code-block:: text

   isc_lane_eco1, commit 85f8935, --record, 8 min 10 s
   PASS  frozen       7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... cell_area_um2=3293.7 wire_length_um=86332 power_mw=19.754 setup_slack_ns=0.037896 hold_slack_ns=0.010015
   SIGNOFF PASS isc_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   isc_top_eco1, commit 49961ef, --record, 23 min 36 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL isc_top_eco1 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record

The top's frozen check stopped with "frozen.start is the final layout itself"
(the top's layout of revision 1.1 is a byte-for-byte copy of release 1.0's),
and the goals on the change's figures then had nothing to read. Commit
9d98fd5 keeps the top's ports, netlist and clock tree against release 1.0's
netlist, with goals of no cell added, removed or resized (a trial of the
check alone: ``pass ports, netlist, clock_tree: 0 changes``, cells 0, 0, 0),
and compares the layouts by ``make eco1-top-layout``. The record rows of that
run were kept, since its figures do not depend on the frozen table.

Own checks of revision 1.1 (``make -j 3 checks check-faults
CHECK_REVISION=eco1``, commit 9d98fd5): flat timing, clock tree, bank paths,
bank latency, Vt mix, four-state reset on the RTL and the netlists, and scan
shift of the lane and the top all pass, and each of the nine deliberate
faults is caught. The proofs of revision 1.1 (``make own-proofs
CHECK_REVISION=eco1``): the ten mutant proofs find no changed output and the
four fault proofs find their counterexamples. The changed lane against the
patched netlist: ``Verdict: EQUIVALENT``, 0 of 14,527 points differ.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
9d98fd5 with an empty build folder (88 minutes, exit 0). It rebuilt release
1.0's two levels and revision 1.1's change, and signed all four with the
release bars:

.. code-block:: text

   SIGNOFF PASS isc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS isc_lane_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The clone lay outside the project's parent folder, where the locked files are
not found, so its lock check had nothing to compare. The lock was checked in
the working copy at the same commit: ``LOCK PASS``, and ``--only lock``
passes for all four configurations.

Every own check passed on each revision's final data (flat timing in both
modes at SS and FF, clock tree, bank paths, bank latency of all 32 pairs,
Vt mix, four-state reset on RTL and netlists, scan shift of lane and top),
with each of the nine deliberate faults caught on each revision; the proofs of
both revisions ran beside the layouts (ten mutant proofs with no changed
output, four fault proofs with their counterexamples, each revision);
``eco1-lane-except`` (186 listed, 186 removed) and ``eco1-top-layout``
passed; both hand-off sets passed their read-back, and their comparison
passed. The make run took 88 minutes for four configurations, as long as the
earlier clean run took for two, since the proofs and checks now run side by
side.

The rebuilt release 1.0 final DEFs of both levels equal those of a ``v1.0``
build (lane ``78ae3b01``, top ``dd3e97e3``, SHA-256 prefixes); their GDS
files differ by checksum because the stream writes its date into them, and
were not compared further. The rebuilt revision 1.1 lane's DEF equals the
working build's (``37cdfb35``), and its abstract equals release 1.0's
(``9314275f``).

Not run
-------

* The DRC deck samples windows (36 of the lane's 72, 125 of the top's 625 in
  a run); no extra draw was run on revision 1.1.
* The top's placement, pins, outline and wires are compared by an own check,
  not by the sign-off's frozen check (see above).
* The generated tables of the floorplan note (lane budgets, boundary slack,
  bank paths, clock) were not regenerated for revision 1.1 at its release;
  they were written later into ``doc/tables/eco1/`` by ``make doc-tables
  CHECK_REVISION=eco1``. The bank latency and bank path checks above ran on
  revision 1.1.
* The hand-off checks' deliberate faults were not run on revision 1.1's set.
* Revision 1.1's mutant survivors were not proved afresh as new properties:
  they sit at the same lines with the same changes as release 1.0's, and
  release 1.0's proofs were run on revision 1.1's RTL.
* The cones were copied whole. No attempt was made to reuse released gates
  that compute the same functions, which would shrink the patch.
* CI (``.ci/run`` with an empty home) passed at commit 49961ef, with revision
  1.1's model tests (37 passed) and its lane's lock, design and bench added,
  in 31 minutes while a whole sign-off of the top ran beside it. It was not
  timed alone; the added steps took about 3 minutes of that run (the copy
  and cases, 28 s of model tests, 64 s of bench). CI leaves out the
  revision's top bench and mutants, which the sign-off of ``isc_top_eco1``
  runs.

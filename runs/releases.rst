Releases
========

A release is one commit with its tag, signed off by one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone with an empty build folder. The
call rebuilds every level of the revisions in ``SIGNOFF_REVISIONS`` (default
``1.0 1.1 1.3 1.4`` on main) from the sources to GDS and runs the sign-off
command on each configuration. It then runs every own check and fault run on
each revision's final data, the floorplan checks, the hand-off sets with
their read-back, the abstracts' comparison with release 1.0, the sets'
comparisons and the documents' generated tables. The proofs run beside the
layouts. A commit is released only when every configuration gives ``SIGNOFF
PASS``. The lock checks compare the locked files only in a clone that lies
beside them, and a clone elsewhere has nothing to compare.

``make handoff`` gathers revision 1.1's hand-off views in ``build/handoff/``.
``HANDOFF_REVISION=1.0`` gives the release's, ``1.3`` the grade's in
``build/handoff_1.3/`` and ``1.4`` revision 1.4's in ``build/handoff_1.4/``.
``make doc-tables CHECK_REVISION=eco1``, ``1200mhz`` or ``1200mhz_eco2``
writes a revision's tables into ``doc/tables/<revision>/``. The floorplan
description and the integration notes give their generated tables for each
shipped revision, and the hand-off tables compare revision 1.1 with release
1.0, release 1.3 with revision 1.1 and revision 1.4 with release 1.3.

``make`` on main builds release 1.0, revision 1.1, release 1.3 and revision
1.4. Release 1.2's layouts are built from its own commit (6626b59, tag
``v1.2``), since main builds release 1.3 in the grade's place.

Release 1.0
-----------

Release 1.0 is the commit tagged ``v1.0`` (f6c48e9), both levels at 940 ps.
It was signed off by the clean run of commit 457d1e7 with ``--record`` and by
the release run at the tag, which judged the same layouts with the release
bars (record "Sign-off from a clean checkout"). Release 1.0's figures in the
table "Targets and results" come from the clean run at 457d1e7. Its lane
utilization of 54.1% is that of the routed lane's sign-off (record "Lane
routing and sign-off at 940 ps"), whose cell area of 3,252.1 um2 the clean
run repeats. The record of the clean run gives the SLVT share of the whole
design only, and no leakage figure.

The outlines are fixed at RTL freeze and kept by every later revision:

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Aspect ratio
     - Area
   * - lane
     - 59.508 x 113.4 um
     - 1.91
     - 6,748.2 um2
   * - top
     - 246.78 x 249.62 um
     - 1.012
     - 61,602 um2

Each lane of release 1.0 holds 21,594 placed cells.

Release 1.1
-----------

Revision 1.1 rounds the predistortion's correction to nearest instead of
flooring it (specification, "Arithmetic", step 5), which takes the mean
error of a compensated code from about +0.5 code to within 0.01. The
interface, outlines, pins and the top's layout do not change. It is an
engineering change on release 1.0's routed lane: 30 registers' cones were
copied in (510 cells added, 186 removed, none moved or resized, 1,083 nets
routed again). Release 1.0's RTL, model, testbench and scripts are left as
tagged ``v1.0``, which ``make`` still rebuilds. The patches of the RTL, model
and testbench, the make steps that apply them to a copy, and the change on
the routed lane are in ``eco/eco1/`` (record "Engineering change 1:
correction rounded to nearest").

Release 1.1 is the commit tagged ``v1.1`` (9d98fd5). One ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of it with an empty build folder
rebuilt release 1.0's two levels and revision 1.1's change and gave
``SIGNOFF PASS`` at all four configurations with the release bars:

.. code-block:: text

   isc_lane 28 passed, isc_top 29, isc_lane_eco1 29, isc_top_eco1 30

Every own check, proof and fault run passed on each revision, in 88
minutes. The clone lay outside the folder where the locked limits are found,
so its lock check was not applicable there. The lock passes in the working
copy at the same commit. Release 1.0's final DEFs from that run equal those
of a ``v1.0`` build. Nothing is pending under the sign-off, whose pending
list was emptied and removed at 40ac8fc, before release 1.0. Later commits
change documents and records, and how one make stage names its tool inputs,
and the lane rebuilt after that equals the release's.

Revision 1.1's figures come from its sign-off runs in the working build
(lane at commit 85f8935, top at 49961ef, both with ``--record``) and the own
checks on its final netlists at 9d98fd5:

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Measured
     - Run
     - Commit
   * - Sustained throughput 4 pixels per offered cycle (4.255 Gpixel/s)
     - 4.0 (4.2553 Gpixel/s), fabric at its 8-cycle bound, 20 idle cycles a
       line
     - bench ``workload`` in the top's sign-off
     - 49961ef
   * - Back-to-back lines (no idle cycles)
     - 4.0
     - bench ``back_to_back``
     - 49961ef
   * - Rate after a 180-cycle fill pause
     - 4.0 on every line
     - bench ``pause``
     - 49961ef
   * - Top: setup and hold, both modes, SS, TT and FF, 5% OCV
     - setup +51.7 ps (SS), hold +3.8 ps (FF)
     - top sign-off
     - 49961ef
   * - Lane: setup and hold, both modes, SS, TT and FF, 5% OCV
     - setup +37.9 ps (SS), hold +10.0 ps (FF)
     - lane sign-off
     - 85f8935
   * - Setup and hold flat over both levels, both modes, SS and FF, extracted
     - func setup +37.5 ps (SS), hold +3.3 ps (FF); shift setup +5,527.6 ps,
       hold +3.3 ps
     - own flat timing check
     - 9d98fd5
   * - Clock insertion at most 595 ps from the corner pin
     - 526.9 ps (SS), 325.0 ps (FF)
     - own clock tree check
     - 9d98fd5
   * - Skew at most 100 ps over both levels (40 lane, 40 top, 20 between)
     - 32.9 ps (SS), 31.7 ps (FF); lane 16.2, top 32.9, between 5.3 to 7.8 ps
       (SS)
     - own clock tree check
     - 9d98fd5
   * - Bank latency at most 7 cycles, equal for every bank
     - 7 cycles for all 32 pairs in simulation of the final netlists; 7
       register stages
     - own bank latency and bank path checks
     - 9d98fd5
   * - SLVT at most 25% of cells
     - 2.3% of the whole design (6.2% of the top's own cells, 0% in the lane)
     - own Vt check
     - 9d98fd5
   * - Static IR drop 3% (2.0% top, 1.0% lane)
     - top 1.24% (VDD), 1.18% (VSS); lane 0.78%, 0.79%
     - sign-off
     - 49961ef, 85f8935
   * - DRC, LVS, routing
     - clean at both levels (DRC on the sampled windows)
     - sign-off
     - 49961ef, 85f8935
   * - Lane outline, fixed at RTL freeze
     - 59.508 x 113.4 um (1.91), 6,748.2 um2, unchanged
     - lane sign-off, goal ``die_area_um2``, frozen ``outline``
     - 85f8935
   * - Top square within 1.2:1, fixed at RTL freeze
     - 246.78 x 249.62 um (1.012), 61,602 um2, unchanged
     - top sign-off, goal ``die_area_um2``
     - 49961ef
   * - Power on the workload at TT
     - top 150.0 mW (lanes and banks included), lane 19.8 mW
     - sign-off
     - 49961ef, 85f8935
   * - The change's own targets: lane cells added at most 545, removed at
       most 527, none moved or resized, nets routed again at most 1,400; top
       none added, removed or resized
     - 510, 186, 0, 0, 1,083; top 0, 0, 0
     - sign-off ``frozen`` and goals
     - 85f8935, 9d98fd5

Cells: 21,918 placed in each lane (21,594 in release 1.0) and 52,274 at the
top's own level, 139,946 over both levels. Revision 1.1's leakage at TT is
1.20 mW at the top and 0.40 mW in the lane, and its routed lane
utilization is 54.7%.

Open at release 1.1 and after it:

- The sign-off's frozen check cannot compare revision 1.1's top layout with
  release 1.0's, because the two are the same bytes and the check refuses a
  start equal to the final layout. It was tried again with the command's
  version 1.6d, and once more on the layouts of the release 1.2 run with the
  start given as release 1.0's DEF, with the same answer. The top's frozen
  table keeps its ports, netlist and clock tree against release 1.0's
  netlist, and the own check ``make eco1-top-layout`` compares the two
  layouts for placement, pins, outline and wires.
- The proofs that the top's mutant survivors 95, 102 and 11 and the lane's
  17 and 100 change no defined output hold within their bound only (to edge
  S+49 for 95, S+15 to S+19 for the others) and are argued beyond it (record
  "Bench against the drawn mutants"). Revision 1.1's draw leaves the same
  survivors and runs the same proofs.

Release 1.2
-----------

Release 1.2 adds the 1.2 GHz grade to releases 1.0 and 1.1. The grade is
revision 1.1's RTL, model and testbench implemented again at 833 ps by the
same flow with ``GRADE=1200mhz``, with its own constraints, settings, design
files and sign-off configurations (``isc_lane_1200mhz``,
``isc_top_1200mhz``). It keeps release 1.0's outlines, pins and pin order at
both levels, so it drops into the same chip floorplan. The lane is
synthesized at 833 ps from LVT and RVT and takes SLVT only by a threshold
swap of the slowest stages of the paths that still miss after placement and
after the clock tree (records "1.2 GHz grade: revision 1.1 re-timed at 833
ps" and "1.2 GHz grade: implementation at 833 ps").

Release 1.2 is the commit tagged ``v1.2`` (6626b59), signed off by one
release run of all six configurations. One ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of it, beside the locked files,
with an empty build folder, on a new machine, rebuilt release 1.0's two
levels, revision 1.1's change and the grade's two levels and gave ``SIGNOFF
PASS`` at all six configurations with the release bars and the lock
compared:

.. code-block:: text

   isc_lane 29 passed, isc_top 30, isc_lane_eco1 30, isc_top_eco1 31,
   isc_lane_1200mhz 29, isc_top_1200mhz 30

Every own check, fault run and proof passed on each revision, the three
hand-off sets passed their read-back, and the make call ended with status 0
after 5,209 s (87 minutes). The final DEFs of all five layouts equal those of
the builds before it (release 1.0 and revision 1.1 from before the grade's
commits, the grade from the working build). Release 1.2's figures in the
table "Targets and results" are those of this run.

An earlier release run at 8127a9f, away from the locked files, gave the same
six verdicts but ended with status 2 on a wrong pattern in the grade table's
generator, fixed at 6626b59 (record "Sign-off from a clean checkout",
"Release 1.2").

Later commits add the run's generated tables and records, and ``make
handoff-fault`` (the hand-off read-back's deliberate faults), which ``make
signoff`` now runs for each revision. One more whole ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of 3be9a4d gave the same six
``SIGNOFF PASS``, every own check, proof and fault run passing (43 faults
caught, the hand-off faults of all three sets among them), the same final
DEFs and status 0 after 5,335 s. Five more DRC draws of the grade on the
release run's layouts (top seeds 2 to 4, lane seeds 2 and 3) all passed
(record "Sign-off from a clean checkout", "DRC on other windows of the
grade").

The fabric's bound is 8 cycles in both grades (6.66 ns at 833 ps). At 9
cycles the grade sustains 3.60 pixels per offered cycle, 4.32 Gpixel/s
(``make grade-rates``, a measurement for chip integration).

Release 1.3
-----------

Release 1.3 is the 1.2 GHz grade's base with spare cells. The grade was laid
out again with 16 spare islands in the lane and 37 in the top's own area
(464 and 1,073 cells, about 2% of each routed level), so that a later fix
can be wired in metal only, and with the pixel input's hold delay moved
ahead of its enable gates (floorplan description, "Spare cells" and "Hold at
the pixel input", and record "Release 1.3: spare cells in the grade's
base"). RTL, constraints, outlines, pins and pin order are release 1.2's.
Both grade configurations give ``SIGNOFF PASS`` with ``--record`` in the
working build at 41ca509. From release 1.3 on, ``make`` on main builds
release 1.3 and not release 1.2.

Each island holds NAND2, NAND3, NAND4, NOR2, NOR3, two NOR4, AND2, AND3,
AND4, OR2, OR3, OR4, two INV, BUF, AOI21, OAI21, AOI22, OAI22, XOR2, AO22,
SDFH and six TIELO. ``make spare-check`` on the final layouts gave the
following. Reach is the Manhattan distance from the farthest logic cell, the
clock tree's aside, to the nearest spare of each type.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Cells
     - Spare area
     - Reach by type (limit)
   * - lane
     - 16
     - 464
     - 52.49 um2 (1.5% of cell area)
     - 22.1 to 25.4 um (28 um)
   * - top, own cells
     - 37
     - 1,073
     - 121.38 um2 (1.3%)
     - 38.9 to 40.6 um (45 um)

Release 1.3 is commit 0e7ea48 (tag ``v1.3``). One ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of it, beside the locked files,
with an empty build folder, gave ``SIGNOFF PASS`` at all six configurations:

.. code-block:: text

   isc_lane 29 passed, isc_top 30, isc_lane_eco1 30, isc_top_eco1 31,
   isc_lane_1200mhz 29, isc_top_1200mhz 30

Every own check, proof and fault run passed (43 faults caught, the spare
fault among the checks), the final DEFs are the same as the working builds'
(release 1.0 and revision 1.1 unchanged byte for byte), and the call ended
with status 0 after 6,355 s (record "Sign-off from a clean checkout",
"Release 1.3"). Release 1.3's figures in the table "Targets and results"
come from the sign-off runs with ``--record`` and the own checks on the final
netlists in the working build at 41ca509, whose layouts the release run
rebuilt byte for byte. The generated tables of the run are committed at
8b4b6b2. CI was not timed alone on this commit.

The top's static drop on release 1.3 rose from 1.36% to 1.52% (limit 1.8%)
on the same grid. It was not traced to a cause and stays open.

Release 1.4
-----------

Revision 1.4 keeps a black input black. A color whose input code is 0
leaves a compensated pixel as 0, where revision 1.1 drove it up to code 247
in the patched cases (specification, "Arithmetic", step 5). It is a
metal-only change of release 1.3's routed lane. Sixteen spare gates of
islands 00 to 02 take each color's zero test and select, 61 nets are
touched, and only M1, V1, M2, V2 and M3 of the lane change. Cells, fill and
V3 to M6 are release 1.3's, and the top's own layout is release 1.3's byte
for byte (record "Engineering change 2: true black, in metal only"). The
patches of the RTL, model and testbench are in ``eco/eco2/``, with the make
steps that apply them to a copy, the measurement of black inputs lifted
under revision 1.1's rule, and the metal-only change with its mask
comparison and DRC window check.

.. image:: ../doc/images/isc_lane_1200mhz_eco2.png
   :alt: Revision 1.4's change on the lane: cells in grey, the spares used in
         red, the touched nets' wires after the change by layer (M2 blue, M3
         green, M4 orange)

Both of its configurations (``isc_lane_1200mhz_eco2``,
``isc_top_1200mhz_eco2``) give ``SIGNOFF PASS`` with ``--record`` in the
working build (lane at c27529a, top at 30357bc), and every own check on its
final netlists passes (``make checks CHECK_REVISION=1200mhz_eco2`` at
30357bc). Revision 1.4's figures in the table "Targets and results" come from
these runs.

Release 1.4 is commit 64ba795 (tag ``v1.4``). It holds releases 1.0 to 1.3
as before and revision 1.4 of the 1.2 GHz grade. One ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of it, beside the locked files,
with an empty build folder, gave ``SIGNOFF PASS`` at all eight
configurations:

.. code-block:: text

   isc_lane 29 passed, isc_top 30, isc_lane_eco1 30, isc_top_eco1 31,
   isc_lane_1200mhz 29, isc_top_1200mhz 30,
   isc_lane_1200mhz_eco2 30, isc_top_1200mhz_eco2 31

Every own check, proof and fault run passed on each of the four revisions,
with revision 1.4's equivalence, mask comparison, DRC window check, spare
check and hand-off comparison with release 1.3 among them. The final DEFs
equal the working builds (release 1.0, revision 1.1 and release 1.3
unchanged byte for byte, revision 1.4's lane 9746a503), and the call ended
with status 0 after 7,880 s (record "Sign-off from a clean checkout",
"Release 1.4"). Its generated tables are committed at 90104d9, and later
commits are records and documents.

Open at release 1.4:

- The 1.064 GHz product (revision 1.1 on release 1.0's layout) has no
  spares, so true black would reach it only as an all-layer change like
  revision 1.1's. That is not planned here.
- Revision 1.4's top has the same limit of the frozen check as revision
  1.1's. It was tried again with version 1.6d on revision 1.4's top, with
  release 1.3's DEF as start ("frozen.start is the final layout itself"), so
  its table keeps release 1.3's ports, netlist and clock tree and ``make
  eco2-top-layout`` compares the layouts.
- Revision 1.4's layout stage names the instances of release 1.3's netlist
  whose pins move, so it serves that database only, and stops if a pin is
  not where it expects.
- After the change the nearest unused AND3, AND4, NAND2, NAND3 and OAI21 lie
  up to 42 to 44 um from the farthest logic cell (28 um with every spare
  counted), because islands 00 to 02 gave theirs.
- The held upper vias whose branches left stay as dead-end stubs on short M3
  landings (in three nets).
- The figures at revision 1.4's changed D pins (setup +29.0 ps at SS, hold
  +40.5 ps at FF) come from a timing session outside the make flow on the
  final database. The sign-off times every path.

Release 1.5
-----------

Revision 1.5 is the 1.064 GHz product's next base: revision 1.1's function
laid out again at both levels at 940 ps for power, with each SRAM macro's
clock gated in its wrapper and with spare cells (record "Power recovery of
the 1.064 GHz product"). On the workload at TT it draws 136.69 mW against
revision 1.1's 152.60 mW measured with the same settings, within its goal of
137.3 mW. Its RTL patch is ``eco/low_power/rtl.patch``, applied by ``make
low-power-src`` to a copy of revision 1.1's sources; the flow is the setting
``GRADE=low_power``. Both configurations (``isc_lane_low_power``,
``isc_top_low_power``) give ``SIGNOFF PASS`` with ``--record`` in the working
build (lane at 734fc02, top at 3c6eaf0), and revision 1.5's figures in the
table "Targets and results" come from these runs and the own checks at
9544015.

.. image:: ../doc/images/isc_top_low_power.png
   :alt: Revision 1.5's routed top

Release 1.5 is commit 3324cab. One ``make signoff SIGNOFF_FLAGS=--release``
from a clean clone of it, beside the locked files, with an empty build folder
and four proof jobs, gave ``SIGNOFF PASS`` at all ten configurations:

.. code-block:: text

   isc_lane 29 passed, isc_top 30, isc_lane_eco1 30, isc_top_eco1 31,
   isc_lane_1200mhz 29, isc_top_1200mhz 30,
   isc_lane_1200mhz_eco2 30, isc_top_1200mhz_eco2 31,
   isc_lane_low_power 29, isc_top_low_power 30

It also signed off revision 1.1's lane again as the power baseline
(``isc_lane_power_baseline``, 29 passed). Every own check, proof and fault
run passed on each of the five revisions, with revision 1.5's power tables,
cycle counts, estimate comparison, spare checks and hand-off comparison with
revision 1.1 among them. The final DEFs equal the working builds: release
1.0 (lane 78ae3b01, top dd3e97e3), revision 1.1 (lane 37cdfb35), release 1.3
(lane 6c1556b6, top 772e41c2) and revision 1.4 (lane 9746a503) byte for byte
as before, and revision 1.5's lane 68f130db and top 12bcd753.

The call ended with status 0 after 11,712 s (3 h 15 min).

Release 1.6
-----------

Revision 1.6 is true black in the 1.064 GHz product: revision 1.4's
function change made in metal only on revision 1.5's routed lane, with 18 of
its spares (record "True black in the 1.064 GHz product"). Both
configurations (``isc_lane_low_power_eco2``, ``isc_top_low_power_eco2``)
give ``SIGNOFF PASS`` with ``--record`` in the working build (lane at
092565b, top at 26b4a61); the engine draws 137.23 mW on the workload against
revision 1.5's goal of 137.3 mW.

.. image:: ../doc/images/isc_lane_low_power_eco2.png
   :alt: Revision 1.6's changed lane, the touched nets and the spares used

``make signoff`` now lays the bases and their changes out in three chains side
by side (release 1.0 with revision 1.1, release 1.3 with revision 1.4,
revision 1.5 with revision 1.6), then runs the twelve sign-offs and the power
baseline one at a time, while each revision's own checks, floorplan and
change checks, hand-off set and tables run beside the next sign-off, and the
changed lanes' DRC windows are drawn beside them from the start. The proofs
run beside all of it. No two whole sign-offs run at once. Stamps are drafted
under the shell's process id, so that makes side by side can judge one stamp.

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 784c5fa,
beside the locked files, with an empty build folder and three proof jobs,
gave ``SIGNOFF PASS`` at all twelve configurations and the power baseline:

.. code-block:: text

   isc_lane 29 passed, isc_top 30, isc_lane_eco1 30, isc_top_eco1 31,
   isc_lane_1200mhz 29, isc_top_1200mhz 30,
   isc_lane_1200mhz_eco2 30, isc_top_1200mhz_eco2 31,
   isc_lane_low_power 29, isc_top_low_power 30, isc_lane_power_baseline 29,
   isc_lane_low_power_eco2 30, isc_top_low_power_eco2 31

Every proof passed and every fault proof found its counterexample, every own
check passed with its fault caught on all six revisions, the hand-off sets
read back and compared, and the final DEFs equal the working builds: release
1.0 (lane 78ae3b01, top dd3e97e3), revision 1.1 (lane 37cdfb35), release 1.3
(lane 6c1556b6, top 772e41c2), revision 1.4 (lane 9746a503), revision 1.5
(lane 68f130db, top 12bcd753) and revision 1.6 (lane 1774015b, top
12bcd753, revision 1.5's).

The call still ended with status 2 after 10,098 s (2 h 48 min): one own
check failed, the DRC windows of revision 1.6. Windows (4, 0) and (3, 2) were
drawn but refused, each for 0.0005 um2 of M2 under a scan flop where the
change removed a via's pad, since the check did not count the cells' own
metal as part of the changed lane. The check was mended at d2887a6 and run
again in the same clone on the run's own draws: every changed window is
drawn by seeds 1, 3 and 2, and revision 1.4's check passes as before with
seeds 1 and 3. Release 1.6 therefore has no whole run that ended with status
0; the next whole run is to give one.

Revision 1.7, not released
--------------------------

Revision 1.7 mends seven faults at the ports of the top (record "Port faults
mended, revision 1.7"): its top is laid out again from the mended RTL around
revision 1.6's lane. ``make signoff`` now builds revision 1.7 alone by
default, with revision 1.5's lane and revision 1.6's metal-only change on the
way; revisions 1.0 to 1.6 build when ``SIGNOFF_REVISIONS`` names them, as at
766a979. Release 1.6's open item stays open: revision 1.6 has had no whole
run since.

.. image:: ../doc/images/isc_top_low_power_eco3.png
   :alt: Revision 1.7's routed top

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 9a62a02,
beside the locked files, with an empty build folder and three proof jobs,
gave:

.. code-block:: text

   SIGNOFF PASS isc_lane_low_power_eco3: 29 passed
   SIGNOFF OPEN isc_top_low_power_eco3 (not signed off): 29 passed; open: goals
     fail power_mw: 139.66 (at most 137.3) [open: ...]

The final DEFs equal the working build's: the lane is revision 1.6's
(1774015b) and the top 0d3919b3. Every proof passed and every fault proof
found its counterexample, every own check passed with its fault caught, each
fault's bench phase failed on revision 1.6's RTL, the hand-off set was built
and compared with revision 1.6's, and the tables were written. One hand-off
check failed: the top's timing view gives ``scan_in`` setup in shift mode at
SS 5.71 ps below the layout's, over the check's margin of 5 ps, while every
other port group of both levels agrees at every corner. The call ended with
status 2 after 2,845 s (47 minutes).

After the line patterns for survivor 29 were added to the bench (4088ddf),
both configurations were signed off again with ``--record`` in the working
build on the same layouts: ``isc_lane_low_power_eco3`` SIGNOFF PASS (29
passed) and ``isc_top_low_power_eco3`` SIGNOFF OPEN (29 passed, the power
goal open at 139.66 mW), with the same timing, power and drop figures.
Survivors 5 and 29 are caught there. Two other mutants of the top's draw
survive with neither a catching test nor a proof: 103 (the copy
``words_last2`` loading in every cycle instead of at the apply, which is
fault 4's old behaviour and did not show at the ports with the assertions
off) and 109 (lane 3's mirror entry taking the group of every write, which
can show only while that mirror holds two words). The clean run's draw listed
them as survivors too, beside 29. The own checks, proofs and hand-off set
were not run again after 4088ddf, since the change is the bench's alone.

Open in every release
---------------------

The DRC deck runs on a sample of windows (125 of the top's 625 and 36 of the
lane's 72 in a run). Figures that involve the SRAMs rest on their
typical-only views (10% derate).

CI alone
--------

``make ci`` runs on revision 1.7 since 59a4ee8: the reference model's
self-tests and revision 1.7's, the sign-off command's lock, design, bench,
coverage and mutant checks of its top and the lock, design and bench checks
of its lane, each fault's bench phase alone on revision 1.6's RTL, the lane's
flow through placement with its floorplan check, equivalence of the placed
lane with the RTL and the early sign-off of its constraints, and the top
placed on revision 1.6's lane views with its floorplan check and the early
sign-off of its constraints. Before 59a4ee8 it ran the legs of revisions 1.0
to 1.6, which still run by name (``make bench-top``, ``bench-lane``,
``bench-grade`` and the like). It leaves out the layouts past placement, the
whole sign-off runs, the own checks on final data and the proofs, which
``make signoff`` runs.

``.ci/run`` alone, from a fresh clone with an empty home and build folder,
passed at each commit timed below. The lock checks need the locked files beside
the checkout, and in a clone away from them the grade's lock-only run judges
nothing and fails.

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Note
   * - 6626b59 (release 1.2)
     - 9 min 58 s
     - 15 cores
   * - 7948bfc
     - 12 min 22 s
     -
   * - 0e7ea48 (release 1.3)
     - not timed
     -
   * - 90104d9
     - 15 min 16 s
     - revision 1.4's model tests and lane bench added
   * - e72da95
     - 11 min 22 s
     - revision 1.5's model tests, lock and lane bench added; nothing else ran on the machine
   * - b3c1af4
     - 16 min 10 s
     - revision 1.6's model tests, top lock and lane lock, design and bench added; nothing else ran on the machine
   * - 25311aa
     - 14 min 18 s
     - revision 1.7's legs only (model tests, top bench with coverage and mutants, lane bench, phases on revision 1.6's RTL, lane flow through placement, top placed)

Run times
---------

.. list-table::
   :header-rows: 1

   * - Release
     - Run
     - Commit
     - Configurations
     - Status, time
   * - 1.0
     - clean run with ``--record``
     - 457d1e7
     - 2
     - 0, 49 minutes
   * - 1.0
     - release run at the tag, same clone, nothing rebuilt
     - f6c48e9
     - 2
     - 0, 32 minutes
   * - 1.1
     - release run, clean clone away from the locked files
     - 9d98fd5
     - 4
     - 0, 88 minutes
   * - 1.2
     - release run, clean clone away from the locked files
     - 8127a9f
     - 6
     - 2 (grade table's pattern), 9,214 s
   * - 1.2
     - release run, clean clone beside the locked files, new machine
     - 6626b59
     - 6
     - 0, 5,209 s
   * - 1.2
     - whole run after the release, with the hand-off faults
     - 3be9a4d
     - 6
     - 0, 5,335 s
   * - 1.3
     - release run, clean clone beside the locked files
     - 0e7ea48
     - 6
     - 0, 6,355 s
   * - 1.4
     - release run, clean clone beside the locked files
     - 64ba795
     - 8
     - 0, 7,880 s
   * - 1.5
     - release run, clean clone beside the locked files, four proof jobs
     - 3324cab
     - 10, and the power baseline
     - 0, 11,712 s
   * - 1.6
     - release run, clean clone beside the locked files, three proof jobs,
       layouts in three chains and own checks beside the sign-offs
     - 784c5fa
     - 12, and the power baseline
     - 1 (DRC windows of revision 1.6, mended after), 10,098 s

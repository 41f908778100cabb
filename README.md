# Image-sticking compensation engine

The engine sits between the scaler and the panel timing controller of a 480 Hz
OLED monitor. It takes four 30-bit RGB pixels per clock, updates a
residual-image state of four decaying exponentials for every subpixel, and
predistorts each outgoing code so that the residual image is cancelled. The
state of a frame lives in external memory and streams through a two-line
buffer of eight SRAM banks. It is built in ASAP7 as four identical lane
partitions (`isc_lane`, hardened once and placed four times) and a top
(`isc_top`), with 20 SRAM macros in all, in two speed grades of the same RTL:
940 ps (1.064 GHz, 3840 x 2160 at 480 Hz) and 833 ps (1.2 GHz, 3840 x 2160 at
540 Hz with reduced blanking), in the same outlines and pins.

![Routed top: four lanes in the corners, eight banks in the central column, the clock trunk and tree](doc/images/isc_top.png)

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
clocking) and [doc/interface.rst](doc/interface.rst) (ports, registers,
ordering rules). [doc/floorplan.rst](doc/floorplan.rst) derives both
floorplans, the lane port budgets and the power grid, with the lane-to-bank
table. [doc/integration.rst](doc/integration.rst) gives what chip integration
must meet, [doc/verification.rst](doc/verification.rst) is the test plan, and
[doc/design_review.rst](doc/design_review.rst) keeps the review table.

## Status

Release 1.4 is commit 64ba795 (tag `v1.4`): releases 1.0 to 1.3 as before,
and revision 1.4 of the 1.2 GHz grade below. One `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of it gave `SIGNOFF PASS` at all
eight configurations (section "Release 1.4" below).

Release 1.3 is the 1.2 GHz grade's base with spare cells: the grade laid out
again with 16 spare islands in the lane and 37 in the top's own area (464
and 1,073 cells, about 2% of each routed level), so that a later fix can be
wired in metal only, and with the pixel input's hold delay moved ahead of
its enable gates (floorplan description, "Spare cells" and "Hold at the
pixel input"; record [runs/spares.rst](runs/spares.rst)). RTL, constraints,
outlines, pins and pin order are release 1.2's. Both grade configurations
give `SIGNOFF PASS` with `--record` on it (working build at 41ca509), and the
release run of 0e7ea48 passed (below). `make` on main builds release 1.3, not release
1.2: release 1.2's layouts are built from its own commit (6626b59, tag
`v1.2`). Release 1.0 and revision 1.1 are built from main as before.

Revision 1.4 keeps a black input black: a color whose input code is 0 leaves
a compensated pixel as 0, where revision 1.1 drove it up to code 247 in the
patched cases (specification, "Arithmetic", step 5). It is a metal-only change of release
1.3's routed lane: 16 spare gates of islands 00 to 02 take each color's zero
test and select, 61 nets are touched, and only M1, V1, M2, V2 and M3 of the
lane change; cells, fill and V3 to M6 are release 1.3's, and the top's own
layout is release 1.3's byte for byte (record [runs/eco2.rst](runs/eco2.rst),
picture below). Its patches of the RTL, model and testbench are in
`eco/eco2/`. Both of its configurations (`isc_lane_1200mhz_eco2`,
`isc_top_1200mhz_eco2`) give `SIGNOFF PASS` with `--record` in the working
build (lane at c27529a, top at 30357bc), every own check on its final
netlists passes, and release 1.4's run signed it off.

![Revision 1.4's change on the lane: cells in grey, the spares used in red, the touched nets' wires after the change by layer (M2 blue, M3 green, M4 orange)](doc/images/isc_lane_1200mhz_eco2.png)

Spares of release 1.3 (`make spare-check` on the final layouts; reach is
the Manhattan distance from the farthest logic cell, the clock tree's aside,
to the nearest spare of each type, here the largest over all types):

| Level | Islands | Cells, each island: NAND2, NAND3, NAND4, NOR2, NOR3, 2 NOR4, AND2, AND3, AND4, OR2, OR3, OR4, 2 INV, BUF, AOI21, OAI21, AOI22, OAI22, XOR2, AO22, SDFH, 6 TIELO | Spare area | Reach (limit) |
|---|---|---|---|---|
| lane | 16 | 464 | 52.49 um2 (1.5% of cell area) | 22.1 to 25.4 um by type (28 um) |
| top, own cells | 37 | 1,073 | 121.38 um2 (1.3%) | 38.9 to 40.6 um by type (45 um) |

The 1.2 GHz grade is revision 1.1's RTL, model and testbench implemented
again at 833 ps by the same flow with `GRADE=1200mhz`, with its own
constraints, settings, design files and sign-off configurations
(`isc_lane_1200mhz`, `isc_top_1200mhz`). It keeps release 1.0's outlines,
pins and pin order at both levels, so it drops into the same chip floorplan.
The lane is synthesized at 833 ps from LVT and RVT and takes SLVT only by a
threshold swap of the slowest stages of the paths that still miss after
placement and after the clock tree (records:
[runs/grade_retime.rst](runs/grade_retime.rst),
[runs/grade.rst](runs/grade.rst)). Release 1.2 added the grade to releases
1.0 and 1.1: it is the commit tagged `v1.2` (6626b59), signed off by one
release run of all six configurations from a clean clone.

Revision 1.1 rounds the predistortion's correction to nearest instead of
flooring it (specification, "Arithmetic", step 5), which takes the mean error
of a compensated code from about +0.5 code to within 0.01; the interface,
outlines, pins and the top's layout do not change. It is an engineering
change on release 1.0's routed lane: 30 registers' cones copied in (510 cells
added, 186 removed, none moved or resized, 1,083 nets routed again), with
release 1.0's RTL, model, testbench and scripts left as tagged `v1.0`, which
`make` still rebuilds (record: [runs/eco1.rst](runs/eco1.rst)).

Release 1.1 is the commit tagged `v1.1` (9d98fd5). One `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of it with an empty build folder
rebuilt release 1.0's two levels and revision 1.1's change and gave `SIGNOFF
PASS` at all four configurations with the release bars (`isc_lane` 28,
`isc_top` 29, `isc_lane_eco1` 29, `isc_top_eco1` 30 passed), and every own
check, proof and fault run passed on each revision, in 88 minutes. The clone
lay outside the folder where the locked limits are found, so its lock check
was not applicable there; the lock passes in the working copy at the same
commit. Release 1.0's final DEFs from that run equal those of a `v1.0` build.
`signoff/pending` is empty. Later commits change documents and records, and
how one make stage names its tool inputs (the lane rebuilt after it equals
the release's).

Release 1.0 is the commit tagged `v1.0` (f6c48e9), signed off by the clean
run of commit 457d1e7 and the release run at the tag
([runs/signoff_clean.rst](runs/signoff_clean.rst)).

Open, and listed in the records: the 1.064 GHz product (revision 1.1 on release 1.0's layout)
has no spares, so true black would reach it only as an all-layer change like
revision 1.1's; that is not planned here. The sign-off's frozen check cannot compare
revision 1.1's top layout with release 1.0's, because the two are the same
bytes and the check refuses a start equal to the final layout (tried again
with the command's version 1.6d, and once more on the layouts of the
release 1.2 run with the start given as release 1.0's DEF, with the same
answer); its table keeps the top's ports, netlist and clock tree against
release 1.0's netlist, and the own check `make eco1-top-layout` compares the
two layouts for placement, pins, outline and wires. The proofs that the top's mutant
survivors 95, 102 and 11 and the lane's 17 and 100 change no defined output
hold within their bound only (to edge S+49 for 95, S+15 to S+19 for the
others) and are argued beyond it ([runs/bench_mutants.rst](runs/bench_mutants.rst));
revision 1.1's draw leaves the same survivors and runs the same proofs. The
DRC deck runs on a sample of windows (125 of the top's 625 and 36 of the
lane's 72 in a run). Figures that involve the SRAMs rest on their
typical-only views (10% derate). The top's static drop on release 1.3 rose
from 1.36% to 1.52% (limit 1.8%) on the same grid, not traced to a cause.
The floorplan note and the integration notes give their generated tables
for each shipped revision; the hand-off tables compare revision 1.1 with
release 1.0, release 1.3 with revision 1.1 and revision 1.4 with release
1.3. Revision 1.4's top has the same limit of the frozen check as revision
1.1's (tried again with version 1.6d on revision 1.4's top, with release
1.3's DEF as start: "frozen.start is the final layout itself"), so its table
keeps release 1.3's ports, netlist and clock tree and `make eco2-top-layout`
compares the layouts. Revision 1.4's layout stage names the instances of
release 1.3's netlist whose pins move, so it serves that database only, and
stops if a pin is not where it expects. After the change the nearest unused
AND3, AND4, NAND2, NAND3 and OAI21 lie up to 42 to 44 um from the farthest
logic cell (28 um with every spare counted), because islands 00 to 02 gave
theirs. The held upper vias whose branches left stay as dead-end stubs on
short M3 landings (in three nets). The figures at revision 1.4's changed D
pins (setup +29.0 ps at SS, hold +40.5 ps at FF) come from a timing session
outside the make flow on the final database; the sign-off
times every path.

Targets of the 1.2 GHz grade at 833 ps (the specification's, with the
grade's limits), beside revision 1.1 at 940 ps. Release 1.2's column is its
release run of 6626b59; release 1.3's comes from the sign-off runs with
`--record` and the own checks on the final netlists in the working build at
41ca509; revision 1.4's from its sign-off runs with `--record` (lane at
c27529a, top at 30357bc) and the own checks on its final netlists
(`make checks CHECK_REVISION=1200mhz_eco2` at 30357bc):

| Target | Revision 1.1 at 940 ps | Release 1.2 at 833 ps | Release 1.3 at 833 ps, with spares | Revision 1.4 at 833 ps, true black | Run |
|---|---|---|---|---|---|
| Sustained throughput, 4 pixels per offered cycle (4.255 / 4.79 Gpixel/s) | 4.0, 4.255 Gpixel/s | 4.0, 4.802 Gpixel/s | 4.0, 4.802 Gpixel/s | 4.0, 4.802 Gpixel/s | bench `workload` in the top's sign-off, fabric at 8 cycles |
| Back-to-back lines; rate after a 180-cycle fill pause | 4.0; 4.0 | 4.0; 4.0 | 4.0; 4.0 | 4.0; 4.0 | bench `back_to_back`, `pause` |
| Top setup (SS) / hold (FF), both modes, 5% OCV | +51.7 / +3.8 ps | +4.7 / +11.0 ps | +23.5 / +11.9 ps | +23.5 / +11.9 ps | top sign-off |
| Lane setup (SS) / hold (FF) | +37.9 / +10.0 ps | +20.7 / +9.3 ps | +21.9 / +9.5 ps | +21.9 / +9.6 ps | lane sign-off |
| Flat over both levels, func setup (SS) / hold (FF) | +37.5 / +3.3 ps | +1.3 / +3.6 ps | +20.4 / +8.0 ps | +20.4 / +8.0 ps | own flat timing check |
| Clock insertion at most 595 ps (SS / FF) | 526.9 / 325.0 ps | 509.3 / 314.6 ps | 537.7 / 332.3 ps | 537.7 / 332.3 ps | own clock tree check |
| Skew at most 100 ps over both levels (SS) | 32.9 ps | 33.1 ps | 32.2 ps | 32.2 ps | own clock tree check |
| Bank latency 7 cycles, equal for all 32 pairs | 7 for all 32 | 7 for all 32 | 7 for all 32 | 7 for all 32 | own bank latency check, final netlists |
| SLVT at most 25% (whole design; lane; top's own cells) | 2.3%; 0%; 6.2% | 3.2%; 0.6%; 7.7% | 3.6%; 1.2%; 7.8% | 3.6%; 1.2%; 7.8% | own Vt check |
| Static IR drop, lane / top (limits) | 0.79% / 1.24% (1.0 / 2.0) | 0.89% / 1.36% (1.2 / 1.8) | 0.89% / 1.52% (1.2 / 1.8) | 0.89% / 1.52% (1.2 / 1.8) | sign-off |
| Outlines, pins and pin order of both levels | release 1.0's | release 1.0's | release 1.0's | release 1.0's | goals `die_area_um2`; `make handoff-lef-compare` |
| Lane utilization, routed, in the same core (at placement, at most 60%) | 54.7% | 56.0% (53.2%) | 56.5% (53.8%) | 56.5% (53.8%) | sign-off; grade floorplan check |
| Power on the workload at TT, top (whole engine) / lane | 150.0 / 19.8 mW | 168.4 / 22.3 mW | 169.2 / 22.4 mW | 169.9 / 22.6 mW | sign-off |
| Leakage at TT, top / lane | 1.20 / 0.40 mW | 1.23 / 0.40 mW | 1.23 / 0.40 mW | 1.23 / 0.40 mW | sign-off |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off (DRC on sampled windows) |
| Revision 1.4's change: cells added, removed, moved, resized (0 each); nets routed again (at most 81); masks changed | | | | 0, 0, 0, 0; 61; M1, V1, M2, V2, M3 (V3 to M6 held) | lane sign-off `frozen`; `make eco2-masks` |
| Every window of the DRC sample that holds a changed wire drawn by a passing run | | | | 7 of 7 (seeds 1 and 3) | `make eco2-drc-windows` |

The fabric's bound is 8 cycles in both grades (6.66 ns at 833 ps). At 9
cycles the grade sustains 3.60 pixels per offered cycle, 4.32 Gpixel/s
(`make grade-rates`, a measurement for chip integration).

Targets of revision 1.1 (the specification's), from the sign-off runs of
revision 1.1 in the working build (lane at commit 85f8935, top at 49961ef,
both with `--record`) and the own checks on its final netlists at 9d98fd5:

| Target (the specification's) | Measured | Run | Commit |
|---|---|---|---|
| Sustained throughput 4 pixels per offered cycle (4.255 Gpixel/s) | 4.0 (4.2553 Gpixel/s), fabric at its 8-cycle bound, 20 idle cycles a line | bench `workload` in the top's sign-off | 49961ef |
| Back-to-back lines (no idle cycles) | 4.0 | bench `back_to_back` | 49961ef |
| Rate after a 180-cycle fill pause | 4.0 on every line | bench `pause` | 49961ef |
| Top: setup and hold, both modes, SS, TT and FF, 5% OCV | setup +51.7 ps (SS), hold +3.8 ps (FF) | top sign-off | 49961ef |
| Lane: setup and hold, both modes, SS, TT and FF, 5% OCV | setup +37.9 ps (SS), hold +10.0 ps (FF) | lane sign-off | 85f8935 |
| Setup and hold flat over both levels, both modes, SS and FF, extracted | func setup +37.5 ps (SS), hold +3.3 ps (FF); shift setup +5,527.6 ps, hold +3.3 ps | own flat timing check | 9d98fd5 |
| Clock insertion at most 595 ps from the corner pin | 526.9 ps (SS), 325.0 ps (FF) | own clock tree check | 9d98fd5 |
| Skew at most 100 ps over both levels (40 lane, 40 top, 20 between) | 32.9 ps (SS), 31.7 ps (FF); lane 16.2, top 32.9, between 5.3 to 7.8 ps (SS) | own clock tree check | 9d98fd5 |
| Bank latency at most 7 cycles, equal for every bank | 7 cycles for all 32 pairs in simulation of the final netlists; 7 register stages | own bank latency and bank path checks | 9d98fd5 |
| SLVT at most 25% of cells | 2.3% of the whole design (6.2% of the top's own cells, 0% in the lane) | own Vt check | 9d98fd5 |
| Static IR drop 3% (2.0% top, 1.0% lane) | top 1.24% (VDD), 1.18% (VSS); lane 0.78%, 0.79% | sign-off | 49961ef, 85f8935 |
| DRC, LVS, routing | clean at both levels (DRC on the sampled windows) | sign-off | 49961ef, 85f8935 |
| Lane outline, fixed at RTL freeze | 59.508 x 113.4 um (1.91), 6,748.2 um2, unchanged | lane sign-off, goal `die_area_um2`, frozen `outline` | 85f8935 |
| Top square within 1.2:1, fixed at RTL freeze | 246.78 x 249.62 um (1.012), 61,602 um2, unchanged | top sign-off, goal `die_area_um2` | 49961ef |
| Power on the workload at TT | top 150.0 mW (lanes and banks included), lane 19.8 mW | sign-off | 49961ef, 85f8935 |
| The change's own targets: lane cells added at most 545, removed at most 527, none moved or resized, nets routed again at most 1,400; top none added, removed or resized | 510, 186, 0, 0, 1,083; top 0, 0, 0 | sign-off `frozen` and goals | 85f8935, 9d98fd5 |

Cells: 21,918 placed in each lane (21,594 in release 1.0) and 52,274 at the
top's own level, 139,946 over both levels.

## Test command

```
make ci
```

It runs the reference model's self-tests, the sign-off command's lock, design,
bench, coverage and mutant checks, revision 1.1's model tests and its lane's
lock, design and bench, revision 1.4's model tests and its lane's lock,
design and bench at 833 ps, the lane's flow through placement with its
floorplan check, equivalence of the placed lane with the RTL and the early
sign-off of its constraints, and the early sign-off of the top's constraints on
its placed netlist. `.ci/run` installs what it needs and calls it.

CI also checks the 1.2 GHz grade's lock, runs its lane's design and bench
checks at 833 ps, measures its rates, and lays its lane out with the spares
through global route for the floorplan check. It leaves out the other layouts past
placement, the whole sign-off runs, the own checks on final data and the
proofs, which `make signoff` runs. `.ci/run` alone, from a fresh clone of
6626b59 with an empty home and build folder, took 9 min 58 s on 15 cores,
12 min 22 s at 7948bfc, and 15 min 16 s at 90104d9 with revision 1.4's
model tests and lane bench added (all passed). The
lock checks need the locked files beside the checkout: in a clone away from
them the grade's lock-only run judges nothing and fails.

`make signoff` rebuilds release 1.0's two levels, revision 1.1's change,
release 1.3's two levels (the 1.2 GHz grade with spares) and revision 1.4's
change to GDS, runs the sign-off command on all eight configurations (`SIGNOFF_FLAGS=--record` or `--release` as needed), then
every own check and fault run on each revision's final data, the floorplan
checks, the hand-off sets with their read-back, the abstracts' comparison
with release 1.0 and the sets' comparisons, and the documents' generated
tables; the proofs run beside the layouts. `SIGNOFF_REVISIONS` (default
`1.0 1.1 1.3 1.4`) picks revisions for a working run. `make handoff` gathers
revision 1.1's hand-off views in `build/handoff/` (`HANDOFF_REVISION=1.0`
for the release's, `1.3` for the grade's in `build/handoff_1.3/`, `1.4` for
revision 1.4's in `build/handoff_1.4/`), and `make doc-tables
CHECK_REVISION=eco1`, `1200mhz` or `1200mhz_eco2` writes a revision's tables
into `doc/tables/<revision>/`.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off: only
  `SIGNOFF PASS` is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  runs; everything that names them lies in `tools/`.
- OpenROAD and KLayout for pictures, the GDS merge and the hand-off
  read-back, OpenSTA, Verilator for the sign-off command's bench, SBY with
  Yices for the mutant proofs, Python 3 with pytest, and rumur for
  `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane, the top and the wrappers; `rtl/models/` holds the SRAM overwrite models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its case generator and the Murphi models of the state buffer |
| `formal/` | proofs that drawn mutants which the bench does not catch change no defined output |
| `eco/eco1/` | revision 1.1: the patches of the RTL, model and testbench, the make steps that apply them to a copy, and the change on the routed lane |
| `eco/eco2/` | revision 1.4: the patches of the RTL, model and testbench, the make steps that apply them to a copy, the measurement of black inputs lifted under revision 1.1's rule, and the metal-only change on release 1.3's routed lane with its mask comparison and DRC window check |
| `tests/` | generated cases, the reset, scan and bank latency testbenches and the deliberate faults of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow of each level and its settings, and the hand-off set |
| `scripts/` | the project's own checks and the generators of the documents' tables |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `runs/` | the table of runs and their records |
| `doc/` | the specification, floorplan note, integration notes, test plan and review table |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Release 1.4

Release 1.4 is commit 64ba795 (tag `v1.4`). One `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of it, beside the locked files,
with an empty build folder, gave `SIGNOFF PASS` at all eight configurations
(`isc_lane` 29, `isc_top` 30, `isc_lane_eco1` 30, `isc_top_eco1` 31,
`isc_lane_1200mhz` 29, `isc_top_1200mhz` 30, `isc_lane_1200mhz_eco2` 30,
`isc_top_1200mhz_eco2` 31 passed). Every own check, proof and fault run
passed on each of the four revisions, with revision 1.4's equivalence, mask
comparison, DRC window check, spare check and hand-off comparison with
release 1.3 among them. The final DEFs equal the working builds (release
1.0, revision 1.1 and release 1.3 unchanged byte for byte; revision 1.4's
lane 9746a503), and the call ended with status 0 after 7,880 s
([runs/signoff_clean.rst](runs/signoff_clean.rst), "Release 1.4"). Its
generated tables are committed at 90104d9; later commits are records and
documents.

## Release 1.3

Release 1.3 is commit 0e7ea48 (tag `v1.3`). One `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of it, beside the locked files,
with an empty build folder, gave `SIGNOFF PASS` at all six configurations
(`isc_lane` 29, `isc_top` 30, `isc_lane_eco1` 30, `isc_top_eco1` 31,
`isc_lane_1200mhz` 29, `isc_top_1200mhz` 30 passed), every own check, proof
and fault run passing (43 faults caught, the spare fault among the checks),
the same final DEFs as the working builds (release 1.0 and revision 1.1
unchanged byte for byte), and status 0 after 6,355 s
([runs/signoff_clean.rst](runs/signoff_clean.rst), "Release 1.3"). The
figures of release 1.3 in the tables above come from the working build at
41ca509, whose layouts the release run rebuilt byte for byte. Its generated
tables are committed at 8b4b6b2. CI was not timed alone on this commit.

## Release 1.2

Release 1.2 is the commit tagged `v1.2` (6626b59). One `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of it, beside the locked files,
with an empty build folder, on a new machine, rebuilt release 1.0's two
levels, revision 1.1's change and the grade's two levels and gave `SIGNOFF
PASS` at all six configurations with the release bars and the lock compared
(`isc_lane` 29, `isc_top` 30, `isc_lane_eco1` 30, `isc_top_eco1` 31,
`isc_lane_1200mhz` 29, `isc_top_1200mhz` 30 passed). Every own check, fault
run and proof passed on each revision, the three hand-off sets passed their
read-back, and the make call ended with status 0 after 5,209 s (87 minutes).
The final DEFs of all five layouts equal those of the builds before it
(release 1.0 and revision 1.1 from before the grade's commits, the grade
from the working build). An earlier release run at 8127a9f, away from the
locked files, gave the same six verdicts but ended with status 2 on a wrong
pattern in the grade table's generator, fixed at 6626b59
([runs/signoff_clean.rst](runs/signoff_clean.rst), "Release 1.2"). Later
commits add the run's generated tables and records, and `make handoff-fault`
(the hand-off read-back's deliberate faults), which `make signoff` now runs
for each revision. One more whole `make signoff SIGNOFF_FLAGS=--release`
from a clean clone of 3be9a4d gave the same six `SIGNOFF PASS`, every own
check, proof and fault run passing (43 faults caught, the hand-off faults of
all three sets among them), the same final DEFs and status 0 after 5,335 s.

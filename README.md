# Image-sticking compensation engine

The engine sits between the scaler and the panel timing controller of a 480 Hz
OLED monitor. It takes four 30-bit RGB pixels per clock, updates a
residual-image state of four decaying exponentials for every subpixel, and
predistorts each outgoing code so that the residual image is cancelled. The
state of a frame lives in external memory and streams through a two-line
buffer of eight SRAM banks. It is built in ASAP7 at 940 ps (1.064 GHz) as four
identical lane partitions (`isc_lane`, hardened once and placed four times)
and a top (`isc_top`), with 20 SRAM macros in all.

![Routed top: four lanes in the corners, eight banks in the central column, the clock trunk and tree](doc/images/isc_top.png)

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
clocking) and [doc/interface.rst](doc/interface.rst) (ports, registers,
ordering rules). [doc/floorplan.rst](doc/floorplan.rst) derives both
floorplans, the lane port budgets and the power grid, with the lane-to-bank
table. [doc/integration.rst](doc/integration.rst) gives what chip integration
must meet, [doc/verification.rst](doc/verification.rst) is the test plan, and
[doc/design_review.rst](doc/design_review.rst) keeps the review table.

## Status

Release 1.0 is the commit tagged `v1.0`. One `make signoff` from a clean
checkout with an empty build folder, at commit 457d1e7, rebuilt both levels to
GDS and gave `SIGNOFF PASS isc_lane: 28 passed` and `SIGNOFF PASS isc_top: 29
passed` (both modes, with `--record`), and every own check, proof and fault
run passed on the final data (record in [runs/signoff_clean.rst](runs/signoff_clean.rst)).
`signoff/pending` is empty. The release run, `make signoff
SIGNOFF_FLAGS=--release` at the tagged commit f6c48e9, gave `SIGNOFF PASS
isc_lane: 29 passed` and `SIGNOFF PASS isc_top: 30 passed` with every figure
within its record, and every own check passed again; it is recorded in the
same file.
The layout of commit 457d1e7 is the layout of the release: later commits
change documents, records, the bench and the mutant proofs only.

Open, and listed in the records: the proofs that the top's mutant survivors
95, 102 and 11 and the lane's 17 and 100 change no defined output hold within
their bound only (to edge S+49 for 95, S+15 to S+19 for the others), and are
argued beyond it (runs/bench_mutants.rst; the proof of 95 came after the
release tag);
the DRC deck runs on a sample of windows (125 of the top's 625 and 36 of the
lane's 72 in a run; four more draws of the top's and one of the lane's passed
too); figures that involve the SRAMs rest on their typical-only views (10%
derate) and are estimates in that sense.

| Target (the specification's) | Measured | Run | Commit |
|---|---|---|---|
| Sustained throughput 4 pixels per offered cycle (4.255 Gpixel/s) | 4.0 (4.2553 Gpixel/s), fabric at its 8-cycle bound, 20 idle cycles a line | bench `workload` in the top's sign-off | 457d1e7 |
| Back-to-back lines (no idle cycles) | 4.0, as measured | bench `back_to_back` | 457d1e7 |
| Rate after a 180-cycle fill pause | 4.0 on every line | bench `pause` | 457d1e7 |
| Top: setup and hold, both modes, SS, TT and FF, 5% OCV | setup +51.7 ps (SS), hold +3.8 ps (FF) | top sign-off | 457d1e7 |
| Lane: setup and hold, both modes, SS, TT and FF, 5% OCV | setup +38.5 ps (SS), hold +10.3 ps (FF) | lane sign-off | 457d1e7 |
| Setup and hold flat over both levels, both modes, SS and FF, extracted | func setup +38.1 ps (SS), hold +3.3 ps (FF); shift setup +5,527.6 ps, hold +3.3 ps | own flat timing check | 457d1e7 |
| Clock insertion at most 595 ps from the corner pin | 526.9 ps (SS), 325.0 ps (FF) | own clock tree check | 457d1e7 |
| Skew at most 100 ps over both levels (40 lane, 40 top, 20 between) | 32.9 ps (SS), 31.7 ps (FF); lane 16.2, top 32.9, between 5.0 to 7.6 ps | own clock tree check | 457d1e7 |
| Bank latency at most 7 cycles, equal for every bank | 7 cycles for all 32 pairs in simulation of the final netlists; 7 register stages, request setup at least +240.8 ps (SS), return +195.5 ps | own bank latency and bank path checks | 457d1e7 |
| SLVT at most 25% of cells | 2.3% of the whole design (6.2% of the top's own cells, 0% in the lane) | own Vt check | 457d1e7 |
| Static IR drop 3% (2.0% top, 1.0% lane) | top 1.24% (VDD), 1.17% (VSS); lane 0.78%, 0.79% | sign-off | 457d1e7 |
| DRC, LVS, routing | clean at both levels (DRC on the sampled windows) | sign-off | 457d1e7 |
| Lane utilization 54% | 54.1% | lane sign-off | 457d1e7 |
| Lane outline at most 2:1, fixed at RTL freeze | 59.508 x 113.4 um (1.91), 6,748.2 um2 | lane sign-off, goal `die_area_um2` | 457d1e7 |
| Top square within 1.2:1, fixed at RTL freeze | 246.78 x 249.62 um (1.012), 61,602 um2 | top sign-off, goal `die_area_um2` | 457d1e7 |
| Channels between partitions at most 12 um | 11.976 um | top floorplan check | 457d1e7 |
| Layers: lane M1 to M6, top M1 to M7, M8 and M9 power | as specified | floorplan checks, sign-off routing | 457d1e7 |
| Power on the workload at TT | top 149.3 mW (lanes and banks included), lane 19.6 mW | sign-off | 457d1e7 |

Cells: 18,707 per lane after synthesis (21,594 placed with taps, its clock
tree and repair); 31,888 at the top's own level after synthesis and 52,274
placed (2,709 of them hold cells, down from 14,778 in the first full pass,
runs/top_hold.rst); 138,650 placed cells over both levels.

RTL is frozen at commit 593fc2a; the lane's outline (59.508 x 113.400 um) and
the top's (246.78 x 249.624 um) are fixed with it, and the locked limits hold
both as goals.

## Test command

```
make ci
```

It runs the reference model's self-tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the lane's flow through placement with its
floorplan check, equivalence of the placed lane with the RTL and the early
sign-off of its constraints, and the early sign-off of the top's constraints on
its placed netlist. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on each
(`SIGNOFF_FLAGS=--record` or `--release` as needed), then every own check,
proof and fault run on the final data, the floorplan checks, `make handoff`
and its read-back, and the documents' generated tables. `make handoff`
gathers the hand-off views in `build/handoff/`.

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
| `tests/` | generated cases, the reset, scan and bank latency testbenches and the deliberate faults of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow of each level and its settings, and the hand-off set |
| `scripts/` | the project's own checks and the generators of the documents' tables |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `runs/` | the table of runs and their records |
| `doc/` | the specification, floorplan note, integration notes, test plan and review table |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

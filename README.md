# Image-sticking compensation engine

The engine sits between the scaler and the panel timing controller of a 480 Hz
OLED monitor. It takes four 30-bit RGB pixels per clock, updates a
residual-image state of four decaying exponentials for every subpixel, and
predistorts each outgoing code so that the residual image is cancelled. The
state of a frame lives in external memory and streams through a two-line
buffer of eight SRAM banks. It is built in ASAP7 at 940 ps (1.064 GHz) as four
identical lane partitions (`isc_lane`, hardened once and placed four times)
and a top (`isc_top`), with 20 SRAM macros in all.

![Routed top: four lanes in the corners, eight banks in the central column](doc/images/isc_top.png)

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
clocking, floorplan) and [doc/interface.rst](doc/interface.rst) (ports,
registers, ordering rules). [doc/design_review.rst](doc/design_review.rst)
keeps the review of the plan.

## Status

Both levels are signed off by the sign-off command: the lane's whole run gave
`SIGNOFF PASS` (both modes, commit 6c0cc92) and the top's fourth whole run
gave `SIGNOFF PASS isc_top: 30 passed` (both modes, on the layout and
configuration of commit 40ac8fc). The project's own checks (flat timing over
both levels, clock insertion and skew, bank paths, Vt mix, scan shift) pass on
the final netlists and parasitics. `signoff/pending` is empty. Not run on the
routed top: the four-state reset simulation (run on the RTL) and the checks'
fault runs; the DRC deck ran on 125 of the top's 625 windows.

Figures are from the runs named in [runs/](runs/README.rst). Figures that
involve the SRAMs rest on their typical-only views (10% derate), and are
estimates in that sense.

| Target (the specification's) | Measured | Run | Commit |
|---|---|---|---|
| Sustained throughput 4 pixels per offered cycle (4.255 Gpixel/s) | 4.0 (4.2553 Gpixel/s), fabric at its 8-cycle bound, 20 idle cycles a line | bench `workload` | 6c88d11 |
| Back-to-back lines (no idle cycles) | 4.0, as measured | bench `back_to_back` | 6c88d11 |
| Rate after a 180-cycle fill pause | 4.0 on every line | bench `pause` | 6c88d11 |
| Setup and hold flat over both levels, both modes, SS and FF, extracted | func setup +30.2 ps (SS), hold +10.3 ps (FF); shift setup +5,512 ps, hold +10.3 ps | own flat timing check | 6c88d11 |
| Top: setup and hold, both modes, SS and FF, 5% OCV | setup +36.6 ps, hold +9.6 ps | top sign-off | 6c88d11 |
| Lane: setup and hold, both modes, SS and FF, 5% OCV | setup +38.5 ps, hold +10.3 ps | lane sign-off | 6c0cc92 |
| Clock insertion at most 595 ps from the corner pin | 521.6 ps (SS), 319.5 ps (FF) | own clock tree check | 6c88d11 |
| Skew at most 100 ps over both levels (40 lane, 40 top, 20 between) | 32.1 ps (SS), 30.2 ps (FF); lane 16.1, top 32.1, between 3.5 to 7.2 ps | own clock tree check | 6c88d11 |
| Bank latency at most 7 cycles, equal for every bank | 7 stages for all 32 pairs; worst request +241 ps, return +197 ps setup | own bank path check | 6c88d11 |
| SLVT at most 25% of cells | 1.8% of the whole design (4.2% of the top's own, 0% in the lane) | own Vt check | 6c88d11 |
| Static IR drop 3% (2.0% top, 1.0% lane) | 1.24% top, 0.79% lane | sign-off | 6c88d11, 6c0cc92 |
| DRC, LVS, routing | clean at both levels | sign-off | 6c88d11, 6c0cc92 |
| Lane utilization 54% | 54.1% | lane sign-off | 6c0cc92 |
| Lane outline at most 2:1 | 59.508 x 113.4 um (1.91) | lane sign-off | 6c0cc92 |
| Top square within 1.2:1 | 246.78 x 249.62 um (1.012) | top floorplan | ee1a929 |
| Channels between partitions at most 12 um | 11.976 um | top floorplan | ee1a929 |
| Layers: lane M1 to M6, top M1 to M7, M8 and M9 power | as specified | floorplan checks, sign-off routing | 6c88d11 |
| Both modes at both corners, bank latency intact | not signed off: the top's whole run with the crossing entry and `--record` is still to be made | | |

Cells: 18,695 per lane after synthesis (21,594 placed with taps and its
clock tree); 106,658 logic cells over both levels after synthesis, and 64,673
placed at the top's own level (with about 14,700 hold buffers and the taps).

RTL is frozen at commit 593fc2a; the lane's outline (59.508 x 113.400 um)
and the top's (246.78 x 249.624 um) are fixed with it (doc/plan.rst, section
"RTL freeze").

## Test command

```
make ci
```

It runs the reference model's self-tests, the sign-off command's lock, design
and bench checks on both levels, the lane's flow through placement with its
floorplan check, equivalence of the placed lane with the RTL and the early
sign-off of its constraints, and the early sign-off of the top's constraints
on its synthesized netlist. `.ci/run` installs what it needs and calls it.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off: only
  `SIGNOFF PASS` is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  runs; everything that names them lies in `tools/`.
- OpenROAD and KLayout for pictures and the GDS merge, Verilator for the
  sign-off command's bench, Python 3 with pytest, and rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane, the top and the wrappers; `rtl/models/` holds the SRAM overwrite models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its case generator and the Murphi models of the state buffer |
| `tests/` | generated cases, the reset and scan testbenches and the deliberate faults of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow of each level and its settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `runs/` | the table of runs and their records |

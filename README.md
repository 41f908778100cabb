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

The design is **not signed off**: the lane partition passes its whole
sign-off run (`SIGNOFF PASS`, both modes), and the top is being taken
through its clock tree, routing and sign-off. Open items stand in
`signoff/pending` and below.

Figures are from the runs named in [runs/](runs/README.rst), at the commit
given in each row. Figures at placement rest on ideal clocks and estimated
wires, and figures that involve the SRAMs rest on their typical-only views:
both are estimates.

| Target (the specification's) | Measured | Run | Commit |
|---|---|---|---|
| Sustained throughput 4 pixels per offered cycle at 20 idle cycles a line (4.255 Gpixel/s) | 4.0 (4.2553 Gpixel/s) | bench `workload` | 593fc2a |
| Back-to-back lines (no idle cycles) | 4.0, as measured | bench `back_to_back` | 593fc2a |
| Rate after a 180-cycle fill pause | 4.0 on every line | bench `pause` | 593fc2a |
| Lane: setup and hold in both modes at SS and FF, extracted, 5% OCV | setup +38.5 ps (SS), hold +10.3 ps (FF) | lane sign-off | 6c0cc92 |
| Lane: DRC, LVS, routing | clean | lane sign-off | 6c0cc92 |
| Lane: static IR drop at most 1.0% | 0.79% | lane sign-off | 6c0cc92 |
| Lane utilization 54% | 54.1% | lane sign-off | 6c0cc92 |
| Lane outline at most 2:1 | 59.508 x 113.4 um (1.91) | lane sign-off | 6c0cc92 |
| Top setup at placement, SS, 5% OCV, 30 ps (WNS no worse than -47 ps) | +28.6 ps (ideal clock, estimate) | top placement | ee1a929 |
| SLVT at most 25% of cells | 0% in the lane, 1.5% of the top's own cells | lane sign-off, top placement | ee1a929 |
| Top square within 1.2:1 | 246.78 x 249.62 um (1.012) | top floorplan | ee1a929 |
| Channels between partitions at most 12 um | 11.976 um | top floorplan | ee1a929 |
| Bank latency at most 7 cycles, equal for every bank | 7 register stages for all 32 lane-bank pairs | bank path check on the placed top | ee1a929 |
| Farthest lane-to-bank route at most 300 um | 256.6 um | top floorplan | ee1a929 |
| Static IR drop at the top at most 2.0% | 1.05%, estimate before routing | top power grid | ee1a929 |
| Clock insertion at most 595 ps, skew at most 100 ps over both levels | lane alone: 205 ps, 14.8 ps; top not measured yet | lane sign-off | 6c0cc92 |
| Setup and hold flat over both levels, both modes, SS and FF | not measured yet | | |
| Top sign-off | not run yet | | |

Cells: 18,695 per lane (synthesis; 21,594 placed and routed with taps and
the clock tree) and 31,670 for the top's own logic after synthesis, about
118,000 placed in all.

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

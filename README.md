# Image-sticking compensation engine

The engine sits between the scaler and the panel timing controller of a 480 Hz
OLED monitor. It takes four 30-bit RGB pixels per clock, updates a
residual-image state of four decaying exponentials for every subpixel, and
predistorts each outgoing code so that the residual image is cancelled. The
state of a frame lives in external memory and streams through a two-line
buffer of eight SRAM banks. It is built in ASAP7 at 940 ps (1.064 GHz) as four
identical lane partitions (`isc_lane`, hardened once and placed four times)
and a top (`isc_top`), with 20 SRAM macros in all.

![Placed top: four lanes in the corners, eight banks in the central column](doc/images/isc_top_place.png)

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
clocking, floorplan) and [doc/interface.rst](doc/interface.rst) (ports,
registers, ordering rules). [doc/design_review.rst](doc/design_review.rst)
keeps the review of the plan.

## Status

The design is **not signed off**. Both levels are placed at 940 ps with scan
flops and clock gates; the lane is routed and has views; the top's clock tree
and routing are in progress. What is open is listed in `signoff/pending` and
`tb/pending`, and below.

Figures are from the runs named in [runs/](runs/README.rst), at the commit
given in each row.

| Target (the specification's) | Measured | Run | Commit |
|---|---|---|---|
| Sustained throughput 4 pixels per offered cycle at 20 idle cycles a line (4.255 Gpixel/s) | 4.0 (4.2553 Gpixel/s) | bench `workload` | bf8284f |
| Back-to-back lines (no idle cycles) | 4.0, as measured | bench `back_to_back` | bf8284f |
| Rate after a 180-cycle fill pause | 4.0 on every line | bench `pause` | bf8284f |
| Lane setup at placement, SS, 5% OCV, 30 ps (WNS no worse than -47 ps) | +31.9 ps | lane placement | 2e125c4 |
| Top setup at placement, SS, 5% OCV, 30 ps (WNS no worse than -47 ps) | +28.6 ps (ideal clock, estimate) | top placement | ee1a929 |
| SLVT at most 25% of cells | 0% in the lane, 1.5% of the top's own cells | lane and top placement | ee1a929 |
| Lane utilization 54% | 54% after the clock tree | lane clock tree | 2e125c4 |
| Lane outline at most 2:1 | 59.5 x 113.4 um (1.91) | lane floorplan | 2e125c4 |
| Top square within 1.2:1 | 246.8 x 249.6 um (1.012) | top floorplan | ee1a929 |
| Channels between partitions at most 12 um | 11.98 um | top floorplan | ee1a929 |
| Bank latency at most 7 cycles, equal for every bank | 7 register stages for all 32 lane-bank pairs | bank path check on the placed top | ee1a929 |
| Farthest lane-to-bank route at most 300 um | 256.6 um | top floorplan | ee1a929 |
| Static IR drop 3% (2.0% top, 1.0% lane) | 1.05% at the top, estimate before routing | top power grid | ee1a929 |
| Clock insertion at most 595 ps, skew at most 100 ps | not measured yet (top tree not built) | | |
| Setup and hold in both modes at SS and FF, flat on extracted parasitics | not measured yet | | |
| Sign-off | not run on the top; lane run in progress | | |

Cells: 18,710 per lane after synthesis (17,539 at the first count, four time
constants) and 31,670 for the top's own logic; about 116,600 placed with the
lanes' clock trees.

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

# Image-sticking compensation engine

The engine sits between the scaler and the panel timing controller of a 480 Hz
OLED monitor. It takes four 30-bit RGB pixels per clock, updates a
residual-image state of four decaying exponentials for every subpixel, and
predistorts each outgoing code so that the residual image is cancelled. The
state of a frame streams from external memory through a two-line buffer of
eight SRAM banks. It is built in ASAP7 as four identical lane partitions
(`isc_lane`, hardened once and placed four times) and a top (`isc_top`), with
20 SRAM macros in all, in two speed grades with the same outlines and pins:
940 ps (1.064 GHz, 3840 x 2160 at 480 Hz) and 833 ps (1.2 GHz, 540 Hz with
reduced blanking).

![Routed top of revision 1.7: four lanes in the corners, eight banks in the central column](doc/images/isc_top_low_power_eco3.png)

The [specification](doc/plan.rst) and the [interface](doc/interface.rst)
define the engine, beside the [floorplan description](doc/floorplan.rst),
[integration notes](doc/integration.rst), [test plan](doc/verification.rst)
and [review table](doc/design_review.rst). The floorplan description and the
integration notes give tables for each shipped revision, and the hand-off
tables compare 1.1 with 1.0, 1.3 with 1.1, 1.4 with 1.3, 1.5 with 1.1, 1.6 with
1.5 and 1.7 with 1.6.

## Status

| Revision | Content | Commit | Status | Figures from |
|---|---|---|---|---|
| 1.0 | 940 ps | f6c48e9 (`v1.0`) | closed | clean run at 457d1e7 |
| 1.1 | correction rounded to nearest, on 1.0's lane | 9d98fd5 (`v1.1`) | closed | lane at 85f8935, top at 49961ef, own checks at 9d98fd5 |
| 1.2 | 1.2 GHz grade of 1.1 | 6626b59 (`v1.2`) | closed | release run at 6626b59 |
| 1.3 | 1.2 with spare cells | 0e7ea48 (`v1.3`) | closed | working build at 41ca509 |
| 1.4 | true black, metal-only on 1.3's lane | 64ba795 (`v1.4`) | closed | lane at c27529a, top and own checks at 30357bc |
| 1.5 | the 940 ps product laid out again for power, SRAM clocks gated, spares | 3324cab | closed | lane at 734fc02, top at 3c6eaf0, own checks and tables at 9544015; release run at 3324cab |
| 1.6 | true black, metal-only on 1.5's lane | 784c5fa | all twelve configurations SIGNOFF PASS in the release run; its status 2 (one own check, mended at d2887a6) | lane at 092565b, top at 26b4a61, own checks at 26b4a61 |
| 1.7 | the seven port faults mended in the top's RTL, the top laid out again around 1.6's lane | 4088ddf | open: lane SIGNOFF PASS, top SIGNOFF OPEN (29 passed, power goal pending); one hand-off check fails | run of `make signoff` from a clean clone of 9a62a02; both configurations again with `--record` at 4088ddf |

Revisions 1.0 to 1.6 keep all seven faults at the ports of `isc_top` that
review rows R25 to R31 give: the sustained rate falls to 3.2 pixels per offered
cycle at the fabric's 8-cycle bound, lines that end early can overflow a lane's
write queue and lose a write-back, pending settings can apply inside a frame,
an assertion fails after a cut frame, compensation entered again after a cut
passes a frame, fill credits continue after an out-of-step fill word, and a
zero-state frame lets unwritten state through. The five top modules that hold
them are the same file in every one of these revisions. Revision 1.7 mends
them ([Port faults mended][ports]) and is the product's revision.

A revision is closed when its release run gave `SIGNOFF PASS` at every
configuration. `make signoff` on main builds and signs off revision 1.7, with
revision 1.5's lane flow and revision 1.6's metal-only change on the way.
Revisions 1.0, 1.1, 1.3, 1.4, 1.5 and 1.6 were last built and signed off
together by `make signoff` at 766a979; on main they still build when
`SIGNOFF_REVISIONS` names them, outside the default build and CI. Release 1.2
is built from its own commit. [Releases][rel] records how each release was
made.

Open, each in its record:

- Revision 1.7 misses the power goal: 139.66 mW against at most 137.3 mW (`signoff/pending`). The mended drain ends the workload's five frames 4.6% sooner (37.9 us against 39.8 us), so the same switching falls in a shorter window; the energy over the frames fell from 5.46 to 5.30 uJ. No layout attempt was made to recover it ([Port faults mended][ports]).
- Revisions 1.0 to 1.6 keep the seven port faults above, and their sustained rate at the fabric's bound is 3.2 pixels per offered cycle on the worst line (3.40 Gpixel/s at 940 ps, 3.84 at 833 ps), a miss that their sign-offs did not see, since their benches judged only short runs; their configurations and benches are as they were signed off.
- Two mutants of revision 1.7's top draw survive with neither a catching test nor a proof: 103 (the copy `words_last2` loading in every cycle instead of at the apply, the old behaviour of fault 4, which the ports did not show with assertions off) and 109 (lane 3's mirror entry taking every write's group, which can show only when that mirror holds two words). Survivors 5 and 29 of the same draw are caught by the new line patterns of `write_queues` ([Port faults mended][ports]).
- The hand-off check of revision 1.7 finds the top's timing view 5.71 ps pessimistic against the layout for `scan_in` setup in shift mode at SS, over its 5 ps margin ([Port faults mended][ports]).
- Revision 1.7's bench takes 42 to 53 s for its twelve runs, over the 40 s that the sign-off command advises; the sustained-rate run alone takes 14 to 17 s.
- The credit-hold phase covers a word without `fill_sof` where one was due, with an empty FIFO, and not a word with `fill_sof` where none was due; the check that the first fill credit under new settings follows the old frame's last drain has not been seen to fail on its own ([Port faults mended][ports]).
- Release 1.6's whole run (784c5fa) gave SIGNOFF PASS at all twelve configurations but ended with status 2: the DRC-window check of revision 1.6 refused two drawn windows for a scan flop's own M2; mended at d2887a6 and passed on the run's draws, with no new whole run ([Releases][rel], "Release 1.6").
- Revision 1.1, the 1.064 GHz product as shipped, has no spares and lifts black inputs; revisions 1.6 and 1.7 keep black inputs black, and 1.7 is the product's revision ([True black in the 1.064 GHz product][eco2lp]).
- Revision 1.6 meets the power goal by 0.07 mW (137.23 against 137.3 mW), revision 1.5 by 0.61 mW ([True black in the 1.064 GHz product][eco2lp], [Power recovery][power]).
- Revisions 1.5 and 1.6 have a flat hold at FF of +1.2 ps at `skid_data`, against +3.3 ps in revision 1.1 ([Power recovery][power]); revision 1.7 has +1.0 ps at `head_data`.
- Under the functional case analysis the flow's timing does not see the scan enable tree's slew; revision 1.5's routed change repairs it ([Power recovery][power]).
- The flow's power estimate reads combinational power 75% high ([Power recovery][power]).
- The frozen check refuses revision 1.1's top, a copy of 1.0's, so `make eco1-top-layout` compares them ([Releases][rel], "Release 1.1"). The same holds for the tops of revisions 1.4 and 1.6 against 1.3's and 1.5's, with `make eco2-top-layout`.
- Proofs of mutant survivors 95, 102, 11 (top) and 17, 100 (lane) hold within their bound only, argued beyond it ([Bench against the drawn mutants](runs/bench_mutants.rst)).
- DRC runs on sampled windows, 125 of the top's 625 and 36 of the lane's 72 ([Sign-off from a clean checkout][clean]).
- SRAM figures rest on typical-only views with a 10% derate ([Sign-off from a clean checkout][clean]).
- The top's static drop rose from 1.36% to 1.52% in release 1.3, not traced to a cause ([Spare cells](runs/spares.rst)).
- Held wiring that served pins now on another net ends in dead ends: 13 in revision 1.4, 36 in revision 1.6 and so in revision 1.7's lane (`make eco2-wiring`); V3 and above may not change ([True black in the 1.064 GHz product][eco2lp]).
- After each metal-only change five spare types lie 42 to 44 um from the farthest logic cell, since the islands nearest the change gave theirs (`make eco2-spare-check`).

[rel]: runs/releases.rst
[eco2]: runs/eco2.rst
[clean]: runs/signoff_clean.rst
[power]: runs/power.rst
[eco2lp]: runs/eco2_low_power.rst
[ports]: runs/port_mend.rst

## Targets and results

The specification's targets, with the grade's limits in parentheses,
against each revision's figures from the runs in the status table. A dash is
a figure that the run did not record.

| Target | 1.0, 940 ps | 1.1, 940 ps | 1.2, 833 ps | 1.3, 833 ps | 1.4, 833 ps | 1.5, 940 ps | 1.6, 940 ps | 1.7, 940 ps | Run |
|---|---|---|---|---|---|---|---|---|---|
| 4 pixels per offered cycle on every line, 4.255 (4.79) Gpixel/s | missed: 3.2, 3.40 | missed: 3.2, 3.40 | missed: 3.2, 3.84 | missed: 3.2, 3.84 | missed: 3.2, 3.84 | missed: 3.2, 3.40 | missed: 3.2, 3.40 | 4.0, 4.255 | bench `back_to_back`, phase `sustained_rate`: 120 lines, fabric at exactly 8 cycles, worst line; 1.0 to 1.6 from revision 1.6's RTL (`make low-power-eco3-bench-base`), whose drain loop they share; their own sign-offs judged only short runs and read 4.0 |
| Back-to-back lines; after a 180-cycle pause | 4.0; 4.0 | 4.0; 4.0 | 4.0; 4.0 | 4.0; 4.0 | 4.0; 4.0 | 4.0; 4.0 | 4.0; 4.0 | 4.0; 4.0 | bench `back_to_back`, `pause` (two 4-line frames; one frame) |
| Top setup (SS) / hold (FF), 5% OCV, ps | +51.7 / +3.8 | +51.7 / +3.8 | +4.7 / +11.0 | +23.5 / +11.9 | +23.5 / +11.9 | +63.3 / +1.6 | +63.3 / +1.6 | +41.4 / +1.4 | top sign-off |
| Lane setup / hold, ps | +38.5 / +10.3 | +37.9 / +10.0 | +20.7 / +9.3 | +21.9 / +9.5 | +21.9 / +9.6 | +36.3 / +7.6 | +36.3 / +7.6 | +36.3 / +7.6 | lane sign-off |
| Flat func setup / hold, ps | +38.1 / +3.3 | +37.5 / +3.3 | +1.3 / +3.6 | +20.4 / +8.0 | +20.4 / +8.0 | +36.2 / +1.2 | +36.2 / +1.2 | +36.2 / +1.0 | own flat timing |
| Insertion SS / FF, at most 595 ps | 526.9 / 325.0 | 526.9 / 325.0 | 509.3 / 314.6 | 537.7 / 332.3 | 537.7 / 332.3 | 518.5 / 314.7 | 518.5 / 314.7 | 550.6 / 342.7 | own clock tree |
| Skew (SS), at most 100 ps | 32.9 | 32.9 | 33.1 | 32.2 | 32.2 | 31.9 | 31.9 | 34.9 | own clock tree |
| Bank latency 7 cycles, 32 pairs | 7 | 7 | 7 | 7 | 7 | 7 | 7 | 7 (first, zero-state frame unjudged) | own bank latency |
| SLVT whole; lane; top's own, at most 25% | 2.3%; -; - | 2.3%; 0%; 6.2% | 3.2%; 0.6%; 7.7% | 3.6%; 1.2%; 7.8% | 3.6%; 1.2%; 7.8% | 2.6%; 0%; 6.9% | 2.6%; 0%; 6.9% | 2.1%; 0%; 5.4% | own Vt check |
| Static IR drop lane / top, 1.0 / 2.0% (1.2 / 1.8%) | 0.79 / 1.24% | 0.79 / 1.24% | 0.89 / 1.36% | 0.89 / 1.52% | 0.89 / 1.52% | 0.73 / 1.45% | 0.73 / 1.45% | 0.76 / 1.59% | sign-off |
| Outlines, pins, pin order | fixed at RTL freeze | 1.0's | 1.0's | 1.0's | 1.0's | 1.0's | 1.0's | 1.0's | goal `die_area_um2`, `make handoff-lef-compare`, `frozen` |
| Lane utilization routed (placed, at most 60%) | 54.1% | 54.7% | 56.0% (53.2%) | 56.5% (53.8%) | 56.5% (53.8%) | - (52.2%) | - (52.2%) | 1.6's lane | sign-off, floorplan check |
| Power on the workload at TT, top / lane, mW | 149.3 / 19.6 | 150.0 / 19.8 | 168.4 / 22.3 | 169.2 / 22.4 | 169.9 / 22.6 | 136.7 / 19.4 (frames window; 1.1 so measured 152.6 / 20.4) | 137.2 / 19.5 (frames window, goal at most 137.3) | missed: 139.7 / 20.3 (frames window 4.6% shorter, goal at most 137.3) | sign-off |
| Leakage at TT, top / lane, mW | - | 1.20 / 0.40 | 1.23 / 0.40 | 1.23 / 0.40 | 1.23 / 0.40 | 1.23 / 0.40 | 1.23 / 0.40 | 1.20 / 0.40 | sign-off |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | clean | clean | sign-off |
| Change: cells added, removed, moved, resized; nets rerouted (limits) | | 510, 186, 0, 0; 1,083 (545, 527, 0, 0; 1,400) | | | 0, 0, 0, 0; 61 (81); masks M1 to M3, V1, V2 | new base | 0, 0, 0, 0; 64 (85); masks M1 to M3, V1, V2 | top laid out again; ports, pins, pin order and outline held | `frozen`, `make eco2-masks` |
| Changed DRC windows drawn in a passing run | | | | | 7 of 7 | | 8 of 8 (seeds 1, 3, 2) | | `make eco2-drc-windows` |

## Test command

```
make ci
```

`.ci/run` installs pytest, makes the build folder and calls it. It runs the
reference model's tests and revision 1.7's: the sign-off command's lock,
design, bench, coverage and mutant checks of its top and the lock, design and
bench checks of its lane, each fault's bench phase alone on revision 1.6's
RTL (all must fail), the lane flow through placement with its floorplan,
equivalence and early sign-off checks, and the top placed on revision 1.6's
lane views with its floorplan check and early sign-off. The lock checks need
the locked files beside the checkout. The legs of revisions 1.0 to 1.6 still
run as `make bench-top`, `bench-lane`, `bench-grade` and the like.

`make signoff` builds revision 1.7 from the sources, with revision 1.5's lane
and revision 1.6's metal-only change on the way, signs off its two
configurations (`SIGNOFF_FLAGS=--record` or `--release`) and runs its own
checks, faults, proofs, hand-off set and comparison with revision 1.6, and
tables. `SIGNOFF_REVISIONS='1.0 1.1 1.3 1.4 1.5 1.6'` builds and signs off the
earlier revisions as at 766a979.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off: only
  `SIGNOFF PASS` is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  runs. Everything that names them lies in `tools/`.
- OpenROAD and KLayout for pictures, the GDS merge and the hand-off
  read-back, OpenSTA, Verilator for the sign-off command's bench, SBY with
  Yices for the mutant proofs, Python 3 with pytest, and rumur for
  `make model`.

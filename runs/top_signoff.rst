Top sign-off, last whole run
============================

``signoff run signoff/isc_top.toml`` on the routed top with the lanes merged,
both modes, with the lanes' constant write-back bits listed as a static
crossing and the top's figures recorded. The mutant survivors' notes are left
out here; the bench's record lists them.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 40 s
          note: cells inside isc_lane are not counted
  PASS  placement    4 of 4 items passed, 47 s
  PASS  structure    6 of 6 items passed, 54 s
  PASS  grid         7 of 7 items passed, 66 s
  PASS  design       14 of 14 items passed, 76 s
  PASS  equiv        6 of 6 items passed, 205 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  lvs          7 of 7 items passed, 292 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: isc_lane
  PASS  parasitics   3 of 3 items passed, 436 s
  PASS  electrical   13 of 13 items passed, 437 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 438 s
          note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
          note: timed by the project's Liberty views as given, not flat: isc_lane
  PASS  corners      11 of 11 items passed, 438 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  macros       11 of 11 items passed, 458 s
          note: fakeram7_64x28 is not placed at this level, so its views were not compared
  PASS  crossings    3 of 3 items passed, 534 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: static/u_lane*.wr_data
  PASS  bench        12 of 12 items passed, 573 s
  PASS  rtl          6 of 6 items passed, 701 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  exceptions   3 of 3 items passed, 793 s
  PASS  constrained  19 of 19 items passed, 794 s
  PASS  clocks       10 of 10 items passed, 794 s
  PASS  sdc          20 of 20 items passed, 794 s
  PASS  coverage     3 of 3 items passed, 945 s
          note: 20 points in constant functions, or in code that constants switch off, are not counted
  PASS  power        3 of 3 items passed, 957 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: activity is counted from 2722.2 to 42470.1 ns of the run's 42846.1
          note: each isc_lane counts with the 19.93 mW of its own run
          note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  ir           2 of 2 items passed, 1074 s
          note: static, with ideal supplies: VDD at the 225 points of power.sources; VSS at the 150 points of power.sources
  PASS  routing      6 of 6 items passed, 1086 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  gatesim      18 of 18 items passed, 1197 s
  PASS  drc          3 of 3 items passed, 2036 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: the deck ran on 125 of the die's 625 windows; --seed draws others
          note: 72685 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2117 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  figures: bench_frames_start_ns=2722.2 bench_frames_end_ns=42470 bench_pixels_per_offered_cycle=4 bench_cycles=45581 bench_back_to_back_pixels_per_offered_cycle=4 bench_pause_pixels_per_offered_cycle=4 synth_cells=31888 die_area_um2=61602 core_area_um2=44700 cell_area_um2=10028 wire_length_um=6.6567e+05 power_mw=151.11 period_ns=0.94 setup_slack_ns=0.036646 hold_slack_ns=0.009573 timed_endpoints=56708 exceptions=2 excepted_endpoints=0 pixel_rate_gpixel_s=4.2553
  SIGNOFF PASS isc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first whole run failed ``drc`` before the via rows under the M8 straps
were limited::

  FAIL  drc          3 of 4 items passed, 1836 s
          fail rule/M6.W.2: 584 of 'Max. vertical width of M6 : 640nm' at (140.40, 132.31) in isc_top, (144.72, 132.31) in isc_top, (138.24, 137.31) in isc_top and 581 more; stock blocks have none
  SIGNOFF FAIL isc_top (not signed off): 27 passed; failed: crossings, drc, record; not applicable: frozen, antenna, rebuilt, faults

The second failed only on the lanes' write-back bits and the record, both
then pending::

  OPEN  crossings    1 of 2 items passed, 114 s
          fail unlisted/func: 64 crossings with no [[crossing]] entry: u_lane0.wr_data[95] (asynchronous) to u_crossbar.g_lane[0].g_entry[1].data_q[95] (clk), ...
  SIGNOFF OPEN isc_top (not signed off): 28 passed; open: crossings, record; not applicable: frozen, antenna, rebuilt, faults

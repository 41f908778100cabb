Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 457d1e7 in a fresh clone
whose build folder was empty. It rebuilt both levels from the RTL to GDS and
their views, ran the sign-off command on each level with ``--record``, and
then every own check, proof and fault run on the final data, the floorplan
checks, ``make handoff`` with ``make handoff-check``, and ``make doc-tables``
with its fault runs. Every step passed, and the make call ended with status
0 after 49 minutes. The rebuilt layouts equal those of the working build
(the top's final DEF compared equal), so the flow repeats exactly.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS isc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which writes the
figures to ``runs/signoff.csv``. They moved from the last record: the lane's
bench figures follow the bench's fabric model at its 8-cycle bound, and the
top's cell area, power and slack follow the hold repair of
``runs/top_hold.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - isc_lane
     - isc_top
   * - setup slack (SS)
     - +38.5 ps
     - +51.7 ps
   * - hold slack (FF)
     - +10.3 ps
     - +3.8 ps
   * - cell area
     - 3,252.1 um2
     - 9,053.4 um2
   * - power on the workload (TT)
     - 19.6 mW
     - 149.3 mW
   * - static drop, VDD / VSS
     - 0.78% / 0.79%
     - 1.24% / 1.17%
   * - wire length
     - 81,349 um
     - 679,695 um
   * - die area (goal fixed at RTL freeze)
     - 6,748.2 um2
     - 61,602 um2

Report excerpts
---------------

.. code-block:: text

   isc_top slack        setup/func/SS | 0.051711 ns (at least 0), pix_in_valid to u_pixel_input.head_data[14]$_DFFE_PP_/D
   isc_top clocks       port_skew/func/SS/clk | 0.0093548 ns (at most 0.047), 0 of 694 port registers over
   isc_top electrical   slew/func/SS | 0 pins over; worst u_pixel_input.skid_data[15]$_DFF_P_/SE 0.2661 ns (at most 0.32)
   isc_top routing      opens | 0 of 54313 signal nets open; rules | 0 violations
   isc_top lvs          gds/wires | 0 wires, vias or pins of the database are missing from the GDS
   isc_top ir           drop/VDD | 1.2356 % (at most 2), 8.65 mV at clkbuf_leaf_0_clock_tap_ES_out (153.468, 31.59)
   isc_top drc          the deck ran on 125 of the die's 625 windows; 74825 markers lie in 15 rules that stock blocks break too, and are not judged
   isc_top power        149.3 mW on the run test=workload, mode func, corner TT
   isc_top equiv        13002 of 13002 registers' next states proved equal to the synthesised netlist
   isc_top coverage     lines 100 % (986 of 986), branches 100 % (314 of 314)
   isc_top mutants      all 96.667 % (29 of 30 caught), control 85 % (17 of 20 caught)
   isc_top goals        pixel_rate_gpixel_s | 4.2553 (at least 4.255)
   isc_lane slack       setup/func/SS | 0.038465 ns (at least 0), u_control.weight[7]$_SDFF_PP0_/QN to u_update.g_weight_color[0].pair_q[7]$_DFF_P_/D
   isc_lane ir          drop/VSS | 0.79057 % (at most 1), 5.53 mV at u_stress_lookup.g_table[1].u_table.u_ram (7.855, 35.136)
   isc_lane drc         the deck ran on 36 of the die's 72 windows
   isc_lane mutants     all 90 % (27 of 30 caught, 3 set aside), control 95 % (19 of 20 caught)

Own checks
----------

.. code-block:: text

   flat timing func SS: PASS     setup wns 38.1 ps, hold wns 22.5 ps
   flat timing func FF: PASS     setup wns 202.5 ps, hold wns 3.3 ps
   flat timing shift SS: PASS    setup wns 5527.6 ps, hold wns 22.5 ps
   flat timing shift FF: PASS    setup wns 5732.5 ps, hold wns 3.3 ps
   clock tree SS: PASS           insertion 526.9 ps, skew 32.9 ps, lanes 5.0 to 7.6 ps from the top's mean
   clock tree FF: PASS           insertion 325.0 ps, skew 31.7 ps, lanes 5.2 to 7.3 ps from the top's mean
   bank paths SS, FF: PASS       7 stages for all 32 pairs
   vt mix: PASS                  whole design 138650 cells, SLVT 2.3%
   reset xcheck rtl: PASS
   reset xcheck netlist: PASS    7 outputs as the reset table gives at every edge from R+1 to S+256
   scan shift lane: PASS         2 chains of 1762 and 1763 flops
   scan shift top: PASS          8 chains of 3387 to 3389 flops, 27102 registers
   bank latency: PASS            all 32 pairs take 7 cycles
   mutants 96, 102, 11: no defined output changes (six proofs; 102 and 11 within the bound)
   mutant 96 with a 1-edge reset: counterexample, as it must be
   floorplan and scan targets met (lane); top floorplan targets met
   hand-off checks: PASS
   doc tables: 10 tables in doc/tables, generated at commit 457d1e7

Each own check's deliberate fault was caught in the same call: flat timing,
clock tree, bank paths, Vt mix, reset (RTL and netlist), scan enable, scan
cut, bank latency, and the two faults of the documents' tables.

Not covered
-----------

The DRC deck runs on a sample of windows, 125 of the top's 625 and 36 of the
lane's 72 (see "DRC on other windows" below). At this commit the top's mutant
survivor 95 was argued and not proved, the proofs of 102 and 11 held within
their bound, and the lane's draw left four survivors; later commits caught two
of the lane's and proved the other two and 95 within their bounds
(``runs/bench_mutants.rst``). Paths and
power that involve the SRAMs rest on their typical-only views.

DRC on other windows
--------------------

On the same layouts, ``signoff run ... --only drc --seed N`` drew other
windows: seeds 2 to 5 at the top (125 of 625 windows each) and seed 2 at the
lane (36 of 72). Every draw passed with no judged marker. The draws overlap,
so together with the whole run they cover more of each die than one run, but
not every window was shown to be drawn.

.. code-block:: text

   isc_top seed 2..5   PASS  drc  3 of 3 items passed; the deck ran on 125 of the die's 625 windows
   isc_lane seed 2     PASS  drc  3 of 3 items passed; the deck ran on 36 of the die's 72 windows

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran at the commit tagged ``v1.0``
(f6c48e9), in the same clone after a pull. Nothing was rebuilt, since no
input of a stage had changed, so the run judged the layouts above. Both levels
passed with the release bars, and ``record`` now compared every figure with
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS isc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   isc_lane record      20 of 20 items passed
   isc_top record       21 of 21 items passed
   isc_top mutants      2 of 2 items passed (29 of 30 over all modules, 17 of 20 in control logic)
   isc_lane mutants     2 of 2 items passed (29 of 30 over all modules, 19 of 20 in control logic)

Every own check, the nine proofs of mutants 96, 102, 11, 17 and 100 with
their three fault proofs, the floorplan checks, the hand-off read-back and the
documents' tables passed in the same call, which ended with status 0 after
32 minutes. The regenerated tables differ from those of commit 457d1e7 only
in their first line, which names the run.

Release 1.2
-----------

Release 1.2 adds the 1.2 GHz grade to release 1.0 and revision 1.1. It was
run twice from a clean clone with an empty build folder, with ``make signoff
SIGNOFF_FLAGS=--release`` and the default ``SIGNOFF_REVISIONS`` (1.0, 1.1
and 1.2).

The first run, at commit 8127a9f, gave ``SIGNOFF PASS`` at all six
configurations and passed every own check, but the make call ended with
status 2 after 9,214 s: its last step, ``make grade-table``, looked for the
lane's SLVT share under a pattern that the threshold check's output does
not have. The pattern was corrected at commit 6626b59, which changes no
input of a layout or a check. The clone of that run lay outside the folder
where the locked files are found, so its lock checks had nothing to compare.

The second run, at commit 6626b59 on a new machine, ran in a clone beside
the locked files, so every configuration's lock check compared them. It
ended with status 0 after 5,209 s (87 minutes):

.. code-block:: text

   SIGNOFF PASS isc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS isc_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS isc_lane_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Report excerpts of the grade from that run:

.. code-block:: text

   isc_top_1200mhz  slack   setup/func/SS | 0.004678 ns (at least 0), pix_in_valid to u_pixel_input.head_data[77]$_DFFE_PP_/D
   isc_top_1200mhz  slack   hold/func/FF | 0.011047 ns (at least 0), u_pixel_output.collect_data[49]$_DFF_P_/QN to u_pixel_output.g_entry[2].data_q[49]$_DFF_P_/D
   isc_top_1200mhz  clocks  port_skew/func/SS/clk | 0.010245 ns (at most 0.04165), 0 of 694 port registers over
   isc_top_1200mhz  ir      drop/VDD | 1.3563 % (at most 1.8), 9.49 mV at clkbuf_0__14817_ (67.176, 112.05)
   isc_top_1200mhz  lvs     opens | 0 of 54052 nets open
   isc_top_1200mhz  drc     the deck ran on 125 of the die's 625 windows; 76388 markers lie in 14 rules that stock blocks break too, and are not judged
   isc_top_1200mhz  power   total | 168.4 mW on the run test=workload, mode func, corner TT
   isc_top_1200mhz  goals   pixel_rate_gpixel_s | 4.8019 (at least 4.79)
   isc_lane_1200mhz slack   setup/func/SS | 0.020749 ns (at least 0), u_update.g_blend_color[1].g_blend_term[2].update_q[8]$_DFF_P_/QN to u_update.g_weight_color[1].pair_q[17]$_DFF_P_/D
   isc_lane_1200mhz slack   hold/func/FF | 0.009311 ns (at least 0), u_recompress.g_tail[0].held[54]$_DFF_P_/QN to u_decompress.word[39]$_DFF_P_/SI
   isc_lane_1200mhz ir      drop/VSS | 0.88629 % (at most 1.2), 6.2 mV at u_stress_lookup.g_table[1].u_table.u_ram (7.855, 35.136)
   isc_lane_1200mhz goals   die_area_um2/max | 6748.2 (at most 6748.5)
   isc_lane_1200mhz power   total | 22.33 mW on the run test=workload, mode func, corner TT

Own checks of the grade in the same call (the other revisions' passed too):

.. code-block:: text

   flat timing func SS: PASS     setup wns 1.3 ps, hold wns 25.3 ps
   flat timing func FF: PASS     setup wns 176.4 ps, hold wns 3.6 ps
   flat timing shift SS: PASS    setup wns 5540.3 ps, hold wns 25.3 ps
   flat timing shift FF: PASS    setup wns 5743.8 ps, hold wns 3.6 ps
   clock tree SS: PASS           insertion 509.3 ps, skew 33.1 ps (top's own 30.3, each lane 23.3)
   clock tree FF: PASS           insertion 314.6 ps, skew 31.2 ps
   bank paths SS, FF: PASS       7 stages for all 32 pairs
   bank latency: PASS            all 32 pairs take 7 cycles
   vt mix: PASS                  lane 22852 cells, SLVT 0.6%; top's own 52013, SLVT 7.7%; whole 143421, SLVT 3.2%
   reset xcheck rtl, netlist: PASS
   scan shift lane: PASS         2 chains of 1762 and 1763 flops
   scan shift top: PASS          8 chains of 3387 to 3389 flops, 27102 registers
   grade floorplan check         utilization 53.2% in the fixed core (at most 60% at placement), global-route overflow 0

Each own check's deliberate fault was caught on each of the three revisions
(flat timing, clock tree, bank paths, Vt mix, reset on RTL and netlist, scan
enable, scan cut, bank latency); the proofs of both RTL revisions ran beside
the layouts and passed; ``eco1-lane-except``, ``eco1-lane-equivalence`` and
``eco1-top-layout`` passed; the three hand-off sets passed their read-back,
the abstracts of the grade matched release 1.0's outline, pins and pin order
(the lane's adds two obstruction layers, the SLVT implant), and the
documents' tables and the grade table were written (the tables committed
after the run are its output).

The final DEFs of this run equal those recorded before the grade's commits
and in the working build (SHA-256 prefixes): release 1.0 lane ``78ae3b01``
and top ``dd3e97e3``, revision 1.1 lane ``37cdfb35`` (its top is release
1.0's, ``dd3e97e3``), the grade's lane ``3b3f1656`` and top ``902892b3``.
The GDS files were not compared, since the stream writes its date into them.

CI alone
~~~~~~~~

``.ci/run`` in a fresh clone of commit 6626b59 beside the locked files, with
an empty home folder and an empty build folder, alone on the new machine
(15 cores), passed in 9 min 58 s; the same at commit 7948bfc passed in
12 min 22 s. The same call in a clone away from the
locked files failed at the grade's lock-only run, which then judges nothing
and therefore fails: CI needs the locked files beside the checkout, as the
CI service has them.

DRC on other windows of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the layouts of that run, ``signoff run ... --only drc --seed N`` drew
other windows of the grade: seeds 2 to 4 at the top (125 of 625 windows
each) and seeds 2 and 3 at the lane (36 of 72). Every draw passed with no
judged marker. The draws overlap, so together with the whole run they cover
more of each die than one run, but not every window was shown to be drawn.

.. code-block:: text

   isc_top_1200mhz seed 2..4   PASS  drc  3 of 3 items passed; the deck ran on 125 of the die's 625 windows
   isc_lane_1200mhz seed 2, 3  PASS  drc  3 of 3 items passed; the deck ran on 36 of the die's 72 windows

Whole run after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` ran once more from a clean clone of
commit 3be9a4d beside the locked files, with an empty build folder, to run
the hand-off faults added after the release in a whole call. It ended with
status 0 after 5,335 s: the same six verdicts as the release run (29, 30,
30, 31, 29 and 30 passed), every own check and proof passing, 43 deliberate
faults caught over the three revisions with none missed, among them the
three hand-off faults on each of the three sets (``hand-off faults: PASS``
three times), and final DEFs equal to the release run's at all six
configurations. Its regenerated tables differ from the committed ones only in
the first line, which names the commit, and were not committed.

Release 1.3
-----------

Release 1.3 replaces the grade's layouts with its base with spare cells. One
``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
0e7ea48, beside the locked files, with an empty build folder and the default
``SIGNOFF_REVISIONS`` (1.0, 1.1 and 1.3). It ended with status 0 after
6,355 s (106 minutes):

.. code-block:: text

   SIGNOFF PASS isc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS isc_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS isc_lane_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   spare-fault: both checks fail on their spare lines without spare_i01

Every own check, proof and fault run passed on each revision (43 faults
caught), the floorplan and spare checks passed at both grade levels, and the
three hand-off sets passed their read-back. The final DEFs equal the earlier
builds: release 1.0's lane 78ae3b01 and top dd3e97e3, revision 1.1's lane
37cdfb35, and release 1.3's lane 6c1556b6 and top 772e41c2 (the working build
of 41ca509). The generated tables of the run are committed after it.
CI was not timed alone on release 1.3's commit.


Release 1.4
-----------

Release 1.4 adds revision 1.4 of the 1.2 GHz grade (true black, a metal-only
change on release 1.3's lane) to the releases before it. One ``make signoff
SIGNOFF_FLAGS=--release`` ran from a clean clone of commit 64ba795, beside
the locked files, with an empty build folder and the default
``SIGNOFF_REVISIONS`` (1.0, 1.1, 1.3 and 1.4). It ended with status 0 after
7,880 s (131 minutes):

.. code-block:: text

   SIGNOFF PASS isc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS isc_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS isc_lane_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   eco2-masks-fault: the comparison fails on a moved wire
   SIGNOFF PASS isc_lane_1200mhz_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS isc_top_1200mhz_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   spare-fault: both checks fail on their spare lines without spare_i01
   not drawn: none

Every own check passed on each of the four revisions (flat timing, clock
tree, bank paths, Vt mix, reset on the RTL and the netlists, scan shift of
lane and top, bank latency), and each of their deliberate faults was caught
(58 caught fault runs of the checks, the hand-off read-back, the abstract
comparison and the tables, none missed). The proofs of the mutant survivors
passed on the RTL of release 1.0, revision 1.1 and revision 1.4, each with
its fault proofs. Revision 1.4's changed lane proved equal to its synthesis,
its mask comparison and DRC window check passed, the spare checks passed at
both levels of both grade revisions, the four hand-off sets passed their
read-back, and the comparisons of set 1.3 with 1.1 and of 1.4 with 1.3
passed. The final DEFs equal the working builds: release 1.0's lane 78ae3b01
and top dd3e97e3, revision 1.1's lane 37cdfb35, release 1.3's lane 6c1556b6
and top 772e41c2, and revision 1.4's lane 9746a503 (its top is release 1.3's).
The run's generated tables are committed at 90104d9.

Runs
====

One row per run that decided something, failed ones included. Figures are as
the run's reports gave them; a dash means the stage was not reached or the
figure was not measured. Timing is setup at SS with 5% OCV and 30 ps
uncertainty unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane synthesis, 2 to 4 time constants
     - f1f454c
     - lane
     - synthesis
     - +1 (layout estimate, 4 terms)
     - 0
     - -
     - -
     - -
     - 2,554.6 (4 terms)
     - ``synth_time_constants.rst``
   * - lane placement, ``scan_en`` tree only
     - 2e125c4
     - lane
     - placement
     - +31.9
     - 0
     - +16.4
     - -
     - -
     - 6,560 core (51.2% used)
     - ``lane_place.rst``
   * - lane clock tree
     - 2e125c4
     - lane
     - clock tree
     - +28.1
     - 0
     - +6.3 (SS and FF)
     - -
     - -
     - 6,560 core (54% used)
     - ``lane_place.rst``
   * - top placement on the routed lane's views
     - ee1a929
     - top
     - placement
     - +28.6
     - 0
     - +18.3 (ideal clock)
     - 92 edges over 75% (trial route)
     - -
     - 61,600 die, 6,672 of cells
     - ``top_place.rst``
   * - lane global route
     - 6c0cc92
     - lane
     - global route
     - +25.7
     - 0
     - +8.2 (FF)
     - 0
     - -
     - 6,562.6 core (53.8% used)
     - ``lane_route.rst``
   * - lane routed, 5.4 um M5 grid
     - 6c0cc92
     - lane
     - whole sign-off, failed IR 1.0014%
     - +38.7
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 6,562.6 core
     - ``lane_route.rst``
   * - lane routed, hold ECO, 2.7 um M5 grid
     - 6c0cc92
     - lane
     - whole sign-off, SIGNOFF PASS
     - +38.5
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 6,562.6 core (3,252.1 of cells, 54.1% used)
     - ``lane_route.rst``, ``lane_signoff.txt``
   * - top routed, first whole sign-off
     - 351cbea
     - top
     - whole sign-off, FAIL (crossings, drc M6.W.2 584, record)
     - +47.8
     - 0
     - +9.5 (FF)
     - 0
     - 584
     - 61,602 die
     - ``top_route.rst``
   * - top routed, via arrays held to four rows
     - 351cbea
     - top
     - whole sign-off, OPEN (crossings, record)
     - +36.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 61,602 die, 64,673 placed cells
     - ``top_route.rst``
   * - top routed, fourth whole sign-off
     - 40ac8fc
     - top
     - whole sign-off, SIGNOFF PASS
     - +36.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 61,602 die, 10,028 of cells
     - ``top_route.rst``, ``top_signoff.rst``
   * - top routed, chains by clock leaf, hold margins of 3 ps
     - e2d5fae
     - top
     - timing checks of sign-off, flat timing
     - +54.2
     - 0
     - +1.5 (FF); flat -1.6 at 5 ends
     - 0
     - -
     - 2,595 hold cells (from 14,778)
     - ``top_hold.rst``
   * - top routed, hold margins of 5 and 6 ps
     - 6d3f5e4
     - top
     - timing checks of sign-off, flat timing
     - +51.7
     - 0
     - +3.8 (FF); flat +3.3
     - 0
     - -
     - 2,709 hold cells
     - ``top_hold.rst``
   * - both levels from a clean checkout, ``make signoff`` with ``--record``
     - 457d1e7
     - lane and top
     - whole sign-off of both, SIGNOFF PASS; every own check
     - +38.5 lane, +51.7 top
     - 0
     - +10.3 lane, +3.8 top (FF)
     - 0
     - 0
     - 6,748.2 and 61,602 die; 9,053.4 of cells at the top
     - ``signoff_clean.rst``
   * - release run at ``v1.0``, ``make signoff`` with ``--release``
     - f6c48e9
     - lane and top
     - whole sign-off of both with the release bars, SIGNOFF PASS; every own check
     - +38.5 lane, +51.7 top
     - 0
     - +10.3 lane, +3.8 top (FF)
     - 0
     - 0
     - as the run before
     - ``signoff_clean.rst``
   * - revision 1.1 lane: changed registers' cones on release 1.0's routed lane, whole sign-off with ``--record``
     - 85f8935
     - lane
     - whole sign-off, SIGNOFF PASS (29); frozen and the change's targets pass
     - +37.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 3,293.7 of cells
     - ``eco1.rst``
   * - revision 1.1 top: release 1.0's layout with the changed lane, whole sign-off with ``--record``
     - 49961ef
     - top
     - whole sign-off, SIGNOFF FAIL on frozen and goals: the check refuses a start equal to the final layout
     - +51.7
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 9,053.4 of cells
     - ``eco1.rst``
   * - release run of revision 1.1, ``make signoff`` with ``--release`` from a clean clone and an empty build folder
     - 9d98fd5
     - lane and top, both revisions
     - whole sign-off of all four configurations with the release bars, SIGNOFF PASS; every own check and proof on each revision
     - +38.5 and +37.9 lane, +51.7 top
     - 0
     - +10.3 and +10.0 lane, +3.8 top (FF)
     - 0
     - 0
     - as the runs before
     - ``eco1.rst``
   * - 1.2 GHz grade: revision 1.1's routed design re-timed at 833 ps, lane, top and flat
     - fcbaff7
     - lane and top
     - re-timing of sign-off data
     - -69.5 lane, -7.3 top, -69.5 flat
     - -7,081.1 lane, -28,347.7 flat
     - +10.0 lane, +3.8 top, +3.3 flat (FF)
     - -
     - -
     - as revision 1.1
     - ``grade_retime.rst``
   * - 1.2 GHz grade lane: synthesized at 833 ps, SLVT barred, no swap
     - 2d02c33
     - lane
     - final (flow)
     - +0.2 (flow)
     - 0
     - +10.0 (flow, FF)
     - 0
     - -
     - -
     - ``grade.rst``
   * - 1.2 GHz grade lane: the router's threshold repair after placement and the tree
     - 2d02c33
     - lane
     - final (flow); 2,019 SLVT cells (9.2%), rejected
     - +20.5 (flow)
     - 0
     - +10.0 (flow, FF)
     - 0
     - -
     - -
     - ``grade.rst``
   * - 1.2 GHz grade: pins by the pin placer
     - 2d02c33
     - lane and top
     - views; pins moved at both levels, rejected
     - +21.3 top (flow)
     - 0
     - +6.1 top (flow, FF); flat -1.4
     - 0
     - -
     - -
     - ``grade.rst``
   * - 1.2 GHz grade: released pins, own threshold swap (129 cells), top hold margin 10 ps, whole sign-off of both with ``--record``
     - a7135b9, e2ce00b
     - lane and top
     - SIGNOFF PASS (28, 29); own flat timing FAIL, -1.8 ps hold at one pixel-input register
     - +20.7 lane, +18.2 top, +15.9 flat
     - 0
     - +9.3 lane, +6.3 top, -1.8 flat (FF)
     - 0
     - 0
     - 3,373.8 lane, 9,001.0 top of cells
     - ``grade.rst``
   * - 1.2 GHz grade: top hold margin 14 ps, top signed off again with ``--record``, own checks on the grade
     - 8127a9f
     - top
     - SIGNOFF PASS (29); every own check passes, every fault caught
     - +4.7 top, +1.3 flat
     - 0
     - +11.0 top, +3.6 flat (FF)
     - 0
     - 0
     - 9,043.9 top of cells
     - ``grade.rst``
   * - release run of release 1.2, ``make signoff`` with ``--release`` from a clean clone, away from the locked files
     - 8127a9f
     - lane and top, three revisions
     - SIGNOFF PASS at all six configurations, every own check passing; make ended with status 2 on the grade table's pattern (fixed at 6626b59); lock checks not applicable
     - +20.7 lane, +4.7 top, +1.3 flat (grade)
     - 0
     - +9.3 lane, +11.0 top, +3.6 flat (grade, FF)
     - 0
     - 0
     - as the runs before
     - ``signoff_clean.rst``
   * - release run of release 1.2, ``make signoff`` with ``--release`` from a clean clone beside the locked files, new machine
     - 6626b59
     - lane and top, three revisions
     - SIGNOFF PASS at all six configurations (29, 30, 30, 31, 29, 30); every own check, fault run, proof, hand-off read-back and table passed; status 0 after 5,209 s; final DEFs equal the earlier builds'
     - +20.7 lane, +4.7 top, +1.3 flat (grade)
     - 0
     - +9.3 lane, +11.0 top, +3.6 flat (grade, FF)
     - 0
     - 0
     - as the runs before
     - ``signoff_clean.rst``
   * - whole ``make signoff`` with ``--release`` after the release, with the hand-off faults, clean clone beside the locked files
     - 3be9a4d
     - lane and top, three revisions
     - SIGNOFF PASS at all six configurations; every own check and proof passed, 43 faults caught; status 0 after 5,335 s; final DEFs equal the release run's
     - +20.7 lane, +4.7 top, +1.3 flat (grade)
     - 0
     - +9.3 lane, +11.0 top, +3.6 flat (grade, FF)
     - 0
     - 0
     - as the runs before
     - ``signoff_clean.rst``
   * - grade base with spares, both grade configurations with ``--record``
     - 41ca509
     - lane and top, grade
     - SIGNOFF PASS at both
     - +21.9 lane, +23.5 top, +20.4 flat
     - 0
     - +9.5 lane, +11.9 top, +8.0 flat (FF)
     - 0
     - 0
     - lane 3,411.2, top 9,170.4 cells
     - ``spares.rst``
   * - whole ``make signoff`` with ``--release``, release 1.3, clean clone beside the locked files
     - 0e7ea48
     - lane and top, three revisions
     - SIGNOFF PASS at all six configurations; every own check and proof passed, 43 faults caught; status 0 after 6,355 s; final DEFs equal the working builds'
     - as the row before (grade)
     - 0
     - as the row before (grade)
     - 0
     - 0
     - as the runs before
     - ``signoff_clean.rst``

   * - revision 1.4 lane change, first wiring (other nets held, touched nets free)
     - 375994c
     - lane, revision 1.4
     - frozen check alone: 10 of 12, V3 and M4 changed (10 VIA34 cuts, 0.16 um2 of M4 taken off touched nets)
     - -
     - -
     - -
     - 0
     - 0 router markers
     - 3,411.2 cells
     - ``eco2.rst``
   * - revision 1.4 lane change, touched nets' upper wiring fixed, both configurations with ``--record``
     - c27529a (lane), 30357bc (top)
     - lane and top, revision 1.4
     - SIGNOFF PASS at both; frozen 12 of 12, 61 nets rerouted; masks M1 to M3, V1, V2 only
     - +21.9 lane, +23.5 top, +20.4 flat
     - 0
     - +9.6 lane, +11.9 top, +8.0 flat (FF)
     - 0
     - 0
     - lane 3,411.2, top 9,170.4 cells
     - ``eco2.rst``
   * - whole ``make signoff`` with ``--release``, release 1.4, clean clone beside the locked files
     - 64ba795
     - lane and top, four revisions
     - SIGNOFF PASS at all eight configurations; every own check and proof passed, every fault caught; status 0 after 7,880 s; final DEFs equal the working builds'
     - as the rows before (grade and revision 1.4)
     - 0
     - as the rows before
     - 0
     - 0
     - as the runs before
     - ``signoff_clean.rst``
   * - releases 1.0 to 1.4, how each was made and signed off, what stayed open, run and CI times
     - f6c48e9, 9d98fd5, 6626b59, 0e7ea48, 64ba795
     - lane and top, every revision
     - release runs, SIGNOFF PASS at every configuration
     - as the rows of each release run
     - 0
     - as the rows of each release run
     - 0
     - 0
     - as the runs before
     - ``releases.rst``
   * - revision 1.1's final layouts measured with revision 1.5's power settings (``make power-baseline``)
     - 5194bdd
     - lane and top, revision 1.1
     - lane SIGNOFF PASS as ``isc_lane_power_baseline`` (20.395 mW over the frames window); top power check alone, 152.60 mW
     - +37.9 lane
     - 0
     - +10.0 lane
     - 0
     - 0
     - lane 3,293.7
     - ``power.rst``
   * - revision 1.5 lane layouts 1, A to D, E to G (tree cells, clusters, slew aim, leaf cell, spares) and top layouts 1 to 7 (bank gate size, clusters, delay cells, scan enable tree)
     - 5194bdd to 3c6eaf0
     - lane and top, revision 1.5
     - estimate or sign-off power check alone; top 1 failed at 600 ps of insertion (ICGx1 bank gates)
     - +24.1 to +37.1 lane, +17.3 to +64.6 top (flow)
     - 0
     - +6.1 top (flow)
     - 0
     - 0
     - -
     - ``power.rst``
   * - revision 1.5, both configurations with ``--record``
     - 734fc02 (lane), 3c6eaf0 (top)
     - lane and top, revision 1.5
     - SIGNOFF PASS at both; power 136.69 mW (goal at most 137.3), lane 19.36 mW
     - +36.3 lane, +63.3 top, +36.2 flat
     - 0
     - +7.6 lane, +1.6 top, +1.2 flat (FF)
     - 0
     - 0
     - lane 3,270.7, top 9,275.8 cells
     - ``power.rst``
   * - whole ``make signoff`` with ``--release``, release 1.5, clean clone beside the locked files
     - 3324cab
     - lane and top, five revisions
     - SIGNOFF PASS at all ten configurations and the power baseline; every own check and proof passed, every fault caught; status 0 after 11,712 s; final DEFs equal the working builds'
     - as the rows before (revision 1.5)
     - 0
     - as the rows before
     - 0
     - 0
     - as the runs before
     - ``releases.rst``
   * - revision 1.6 lane change, first router session with the new nets routed too
     - 1004ee0
     - lane, revision 1.6
     - router session: no access to three moved pins (the old nets' vias lay on them)
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``eco2_low_power.rst``
   * - revision 1.6 lane change, dead branches from the router's session, touched nets' upper groups fixed
     - 1004ee0
     - lane, revision 1.6
     - final rule check 10 markers (line ends of new pin accesses against neighbours' pins); routing the neighbours again or blockages about the markers left 6
     - -
     - -
     - -
     - 0
     - 6 to 10 router markers
     - -
     - ``eco2_low_power.rst``
   * - revision 1.6 lane change, moved pins keep their vias, held layers alone fixed
     - 1004ee0
     - lane, revision 1.6
     - 0 router markers, but extraction refused ``net190`` and ``net191`` (metal with no pin); 59 dead ends
     - +29.7 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - -
     - ``eco2_low_power.rst``
   * - revision 1.6 lane change, cut back by connectivity, nets left with their driver handed on, minimum-area landings
     - 092565b
     - lane, revision 1.6
     - frozen alone 12 of 12, 64 nets rerouted (goal 85); masks M1 to M3, V1, V2 only; 36 dead ends
     - +29.7 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0 router markers
     - 3,270.7 cells
     - ``eco2_low_power.rst``
   * - revision 1.6, both configurations with ``--record``
     - 092565b (lane), 26b4a61 (top)
     - lane and top, revision 1.6
     - SIGNOFF PASS at both (29 and 30 passed); power 137.23 mW (goal at most 137.3), lane 19.49 mW
     - +36.3 lane, +63.3 top, +36.2 flat
     - 0
     - +7.6 lane, +1.6 top, +1.2 flat (FF)
     - 0
     - 0
     - lane 3,270.7, top 9,275.8 cells
     - ``eco2_low_power.rst``
   * - whole ``make signoff`` with ``--release``, release 1.6, clean clone beside the locked files
     - 784c5fa
     - lane and top, six revisions
     - SIGNOFF PASS at all twelve configurations and the power baseline; proofs, own checks and faults pass, but the DRC-window check of revision 1.6 refused two windows; status 2 after 10,098 s; final DEFs equal the working builds'; the check, mended at d2887a6, passes on the run's draws (seeds 1, 3, 2)
     - as the rows before (revision 1.6)
     - 0
     - as the rows before
     - 0
     - 0
     - as the runs before
     - ``releases.rst``
   * - top of revision 1.7's layout flow on revision 1.6's RTL and lane views
     - 59a4ee8 (stage), working build
     - top, revision 1.7
     - routed; sign-off timing only: DEF differs from revision 1.5's, since synthesis reads revision 1.6's lane view
     - +34.8 (sign-off)
     - 0
     - +2.3 (sign-off)
     - 0
     - -
     - -
     - ``port_mend.rst``
   * - top of revision 1.7 with the drain loop, re-entry and credit hold mended
     - e7f106d (partial patch), working build
     - top, revision 1.7
     - routed; sign-off timing only
     - +30.2 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - -
     - -
     - ``port_mend.rst``
   * - top of revision 1.7, whole mend, first route
     - e7f106d, working build
     - top, revision 1.7
     - stopped at global route: hold -2.9 ps (``pix_in_data[56]`` to ``skid_data[56]``) after the repair's placement and incremental route
     - +31.4 (flow)
     - 0
     - -2.9 (flow)
     - 0 (231 edges over the adjusted capacity, all with free tracks)
     - -
     - -
     - ``port_mend.rst``
   * - top of revision 1.7, whole mend, hold padded again at global route
     - 59a4ee8, working build
     - top, revision 1.7
     - routed, 0 router markers; trial sign-off 28 passed, failed goals (power 139.66 mW against 137.3), levels (the lane's trial run) and record
     - +41.4 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - top 9,237.5 cells, 79% of the top's rows
     - ``port_mend.rst``
   * - whole ``make signoff`` with ``--record``, revision 1.7, clean clone beside the locked files
     - 9a62a02
     - lane and top, revision 1.7
     - lane SIGNOFF PASS (29 passed); top SIGNOFF OPEN (29 passed, power 139.66 mW against 137.3, listed); proofs, own checks, faults and the phases on revision 1.6's RTL pass; one hand-off check fails (``scan_in`` setup in shift at SS, view 5.71 ps from the layout); status 2 after 2,845 s; DEFs equal the working build's (lane 1774015b, top 0d3919b3)
     - +36.3 lane, +41.4 top, +36.2 flat
     - 0
     - +7.6 lane, +1.4 top, +1.0 flat (FF, ``head_data``)
     - 0
     - 0
     - lane 3,270.7, top 9,237.5 cells
     - ``releases.rst``
   * - revision 1.7, both configurations with ``--record`` after the bench's line patterns for survivor 29
     - 4088ddf
     - lane and top, revision 1.7
     - lane SIGNOFF PASS (29 passed); top SIGNOFF OPEN (29 passed, power 139.66 mW against 137.3, listed); survivors 5 and 29 caught, 103 and 109 survive
     - +36.3 lane, +41.4 top
     - 0
     - +7.6 lane, +1.4 top
     - 0
     - 0
     - as the row before
     - ``port_mend.rst``

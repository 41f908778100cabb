Design review
=============

Rows R1 to R11 are faults found in the plan before design work, by working
concrete cases through the requirements and the plan, and R12 to R14 come from
a second such reading. A fourth case of that reading, that a 180-cycle fabric
pause with the plan's bank map leaves a fill deficit that grows line after
line, did not hold in the cycle model of the arbiter: the fill fell from two
lines ahead to one and stayed there, with no throttling. The design uses the
striped map of the interface specification anyway, with which the fill
returns to two lines ahead. Rows from R15 on were found in the implementation
by the runs and checks that they name; rows R25 to R31 were found at the
ports of revision 1.6 and release 1.0 with the inputs that their bench phases
replay. Rows G1 to G4 come from reading the
plan of the 1.2 GHz grade against its budgets, before its limits were set.
Rows E1 to E4 come from reading the plan of release 1.3 (the grade's base with
spare cells) and revision 1.4 (true black, a metal-only change on it) against
the requirements and the budgets, before the work began. Rows P1 to P5 come
from reading the plan of revision 1.5 (the 1.064 GHz product's base laid out
again for power) in the same way. Each row gives the failing
case, its severity, the fix (or the reason for none) and the test or run that
covers it. A row whose test or run does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Back-to-back full-width lines fell to about 2.7 pixels per clock:
       late write-backs of the last groups of line n-1 took every bank of the
       slot that the streams used, the drain fell 4 words behind per line and
       the ring filled by line 19.
     - high
     - Arbiter order lane read, drain, fill, lane write, with a short write
       queue per lane, and a drain whose 16 credits cover its credit loop
       with room to catch up (R25). The interface specification sets the
       minimum horizontal blanking to 0, and the rate is judged on every
       line at the fabric's bound.
     - arbiter model (``make -f model/model.mk model-queue``): 120 full-width
       lines at 0 and 20 idle cycles; bench run ``back_to_back``: 120 lines
       at W 3840 with the fabric at exactly 8 cycles, every line from line 1
       judged, ``FIGURE pixels_per_offered_cycle`` the worst line's rate
   * - R2
     - A configuration register gated on its write saw no clock edge during
       reset and left reset with its power-up value (all ones gives W = H =
       4095 and compensation on).
     - high
     - Every clock gate that feeds registers with a reset value has the reset
       in its enable. Valid bits are not gated.
     - four-state reset simulation; gate simulation from all ones and random
       starts; bench run ``reset`` from a random start state
   * - R3
     - A width change in vertical blanking used two lines already fetched
       under the old width, so every later line read state two lines away.
     - high
     - A change applies only with the streams quiet: the frame that was
       prefetched runs with the old settings, no fill is granted beyond its
       last line, it is drained, and the change applies before line 0 of the
       next frame is filled. The streams carry ``fill_sof`` and
       ``drain_sof``.
     - bench run ``modes``; reference model case ``modes``; pointer model
   * - R4
     - ``pix_in_ready`` stayed high for the edges that the reset took to reach
       the skid buffer, and drain credits in the first cycles after release
       were lost.
     - medium
     - Port handshake and credit registers take ``rst_n`` directly. Port
       behaviour is tabled by edge, and credits count from the first edge at
       which ``rst_n`` is sampled high.
     - bench run ``reset`` (transfers at every edge around assertion, a
       transfer and a drain credit in the first cycle after release, minimum
       length)
   * - R5
     - With H = 1081, the last line of a frame and line 0 of the next used
       the same slot.
     - medium
     - The slot is the parity of a stream line count that runs across frames
       and is cleared only by reset.
     - bench run ``odd_height``; reference model case ``edges``
   * - R6
     - A table packet as the first blanking transfer wrote the single-port
       table while the frame's last pixels were still being looked up.
     - medium
     - The decoder holds table writes until 32 cycles after the frame's last
       active transfer and holds ``pix_in_ready`` low while a write waits.
     - bench run ``config``
   * - R7
     - A frame start after line 1 at 3840 x 2160 stalled the input for
       most of a frame while the state traffic of the missing lines was
       completed.
     - medium
     - The new frame passes uncompensated, the fill discards words up to the
       next ``fill_sof``, and compensation resumes at the next frame start
       after that.
     - bench run ``edges`` (early frame start, fill word out of step);
       pointer model
   * - R8
     - About 90 clock gates at the top under a hand-built trunk put the 100 ps
       skew target at risk.
     - medium
     - Gates on groups of about 32 flops or more, placed beside their
       registers. Skew is split as 40 ps in a lane, 40 ps among the top's
       leaves and 20 ps between the lanes' mean arrival and the top's.
     - flat skew and insertion script at SS and FF: not run yet, it needs the
       routed pass
   * - R9
     - The top's own logic exceeds the planned 16,000 cells because of its
       FIFOs, bank registers and crossbar stages.
     - low
     - About 20,000 are expected; the first synthesis corrects the plan.
     - first synthesis of the top (runs/)
   * - R10
     - Two lanes placed R0 left lane 2's state pins much further from the
       banks than lane 0's.
     - low
     - Lanes placed R0, MY, MX and R180, with the state pins at the end of
       the inner edge nearest the die's mid-line.
     - floorplan check script; floorplan note with the slack of every
       lane-to-bank path
   * - R11
     - The locked cell ceilings are twice the planned sizes, so a lane of
       40,000 cells would pass the size check.
     - low
     - Not changed: the figure is a ceiling. The planned size is held by
       ``TIME_CONSTANTS``, and the project reports its counts against the
       planned sizes.
     - first synthesis counts (runs/); utilization check against 54%
   * - R12
     - Nothing initialises the state memory, and after a width change the
       fabric streams state in the old layout: new line 1 received the state
       of columns 1920 to 3839 of old line 0.
     - high
     - The first compensated frame after entering compensation, after a
       change of width or height and after ``CLEAR_STATE`` takes its state as
       zero. Its fill words are still consumed and its state is drained.
     - bench run ``modes`` with a random fabric memory; reference model case
       ``modes``
   * - R13
     - Resetting the engine while the fabric keeps running leaves the two
       sides with different credit counts: drain stops for good, or fill
       words overflow.
     - medium
     - The interface specification requires the fabric's fill and drain
       endpoints to be reset together with the engine, clearing credits and
       words in flight on both sides.
     - bench run ``reset`` (the fabric model resets with the engine, in
       mid-traffic)
   * - R14
     - With the port registers' clock 370 ps late at SS, a 515 ps output
       budget leaves 25 ps for the drain output path.
     - medium
     - The port budgets count from the mean clock arrival at the engine's
       port registers. The interface specification makes the neighbours'
       clock latency, equal to the engine's insertion per corner, an
       integration requirement, and sign-off checks that the port registers
       lie within 30 ps of the mean.
     - sign-off timing of both modes (checks ``clocks`` and ``slack``) on the
       routed top: port registers within 17.6 ps of the mean in the run of
       commit 40ac8fc
   * - R15
     - The routed top carried 14,778 hold cells, 23% of its cells. Before
       repair 4,236 scan inputs lay under the repair's reach, every one on a
       hop between two clock leaves, where the capture clock reads about
       44 ps after the launch (skew and the derate below the branch point).
       A 10 ps repair margin came on top of the 10 ps hold uncertainty, and
       the router's hold repair also padded ends that already met it.
     - medium
     - After the clock tree each chain's share of the top's flops is ordered
       again by clock leaf. Hold is mended only at ends that miss the margin,
       and the margins follow the measured correlation: none on placement
       estimates, 5 ps on routes and 6 ps in the routed change, since
       sign-off read the worst end 1.7 ps and flat timing 4.8 ps below the
       flow. Hold cells fell to 2,709. The lane's 1,549 hold cells (9% of its
       cells) lie mostly on its port inputs and table pins and were left as
       they are.
     - ``make top-hold-paths``; the top's whole sign-off run and flat timing
       (record ``runs/top_hold.rst``)
   * - R16
     - The top's ``static`` crossing named the lanes' whole ``wr_data`` bus,
       though only bits 31:30 of each slice are constant.
     - low
     - The entry names the eight tied bits. A crossings run with one bit
       named takes only that bit's 8 crossings, so the entry cannot hide a
       bit that loses its arc.
     - sign-off check ``crossings``
   * - R17
     - Four drawn mutants survived the top's bench draw (11, 95, 96 and 102)
       and were only argued unobservable; the lane's draw left four more (2,
       17, 30 and 100).
     - low
     - Three bench runs were added (``reset_traffic``, ``reset_random``,
       ``coefficients``), none of which catches them. Mutant 96 is proved
       unobservable under the minimum reset, and 102 and 11 within the
       proof's bound (to edge S+19 and S+15). Mutant 95 is proved
       unobservable within the proof's bound (to edge S+49) and argued
       beyond it from the equal length of the configuration and pixel paths. Of
       the lane's, 2 and 30 are now caught by run ``reset`` (a lone write to
       the first decay term, and red sums held just above a carry), and 17
       and 100 are proved unobservable within the proof's bound. The design
       is not changed for them.
     - ``make formal-mutants`` and ``make formal-fault``; sign-off check
       ``mutants`` (record ``runs/bench_mutants.rst``)
   * - R18
     - The four-state reset simulation ran on the RTL only.
     - medium
     - It runs on the final netlists of both levels from an all-X start with
       the reset at its minimum length, and judges every output of the reset
       table at each sampled edge.
     - ``make check-reset-netlist``; fault ``reset_netlist`` in
       ``make check-faults``
   * - R19
     - The lane's timing views were written under the functional case
       analysis, so ``scan_en`` had no timing group and the top's shift mode
       read the lanes without it.
     - medium
     - The views of both levels free ``scan_en`` before they are written. No
       other table of the views changed.
     - ``make handoff-check`` (scan arcs at every corner, and the top's shift
       mode through the lanes' scan pins)
   * - R20
     - The top's abstract put blanket obstructions on M8 and M9 over its own
       supply pins.
     - medium
     - The abstract leaves the supply layers free of obstructions and keeps
       them on M1 to M7.
     - ``make handoff-check`` (abstract read by the placer)
   * - R21
     - The hand-off constraints sourced the sign-off command's helper file to
       find the port reference, which an integrator's timer does not have.
     - medium
     - ``make handoff`` writes stand-alone constraints per level, mode and
       corner, with the port delays resolved to numbers from the final
       layouts.
     - ``make handoff-check`` (constraints read with the views, port timing
       compared with flat timing)
   * - R22
     - Several lane port groups take more than their budget on the top's
       side: ``wr_valid`` passes a buffer tree into the write queue, the
       lanes' ``scan_in`` is fed straight from the engine's scan ports, and
       hold on the top's side of the pixel output, reset and scan ports is
       negative at FF.
     - low
     - None. The budgets are the lane's own constraints; flat timing over
       both levels passes in both modes at SS and FF, so the paths meet the
       clock. The split is given in the floorplan note.
     - ``make doc-tables`` (lane boundary tables); ``make check-flat-timing``
   * - R23
     - A make target outside the tool layer named the equivalence tool.
     - low
     - The target is ``lane-equivalence``; the job file is named by a
       variable of the tool layer.
     - ``git grep`` outside ``tools/``
   * - R24
     - The predistortion floored the correction G R / 4096, so a compensated
       code came out between zero and one code above the exact value, half a
       code on average (+0.47 to +0.51 code per color on the workload), and
       the residual image stayed under-cancelled by that much. The integer
       offset cannot take it out.
     - medium
     - Revision 1.1 rounds the correction to nearest, as an engineering
       change on release 1.0's routed lane. The error on the workload lies
       within half a code, with means of -0.010 to +0.003 code.
     - ``make eco1-rounding-error``; the model tests of the rounding
       (``make eco1-model-test``); the bench of revision 1.1 in sign-off
       (``isc_lane_eco1``, ``isc_top_eco1``), whose run ``reset`` also
       holds a correction on a rounding boundary
   * - R25
     - At the fabric's 8-cycle bound the drain's credit loop was 16 cycles
       for its 16 credits, so it never made up a cycle lost to the lanes'
       bank reads; from about line 20 the input stalled on every line (3.2
       pixels per offered cycle on the worst line).
     - high
     - Revision 1.7 spends a returned drain credit in the cycle after it is
       sampled, a loop of 15 cycles. Revisions 1.0 to 1.6 keep the fault.
     - bench run ``back_to_back`` (phase ``sustained_rate``); arbiter model
       ``model-queue`` (fails at a loop of 16 as it must)
   * - R26
     - Lines that ended early at the fabric's bound closed groups one cycle
       apart; a lane's write-backs met the drain and the fill at a bank and
       overflowed its two-word queue, and a write-back was lost.
     - high
     - Revision 1.7 holds a transfer that closes a group until the previous
       close is four cycles old, which only lines that end early can meet.
       The shorter drain loop alone left overflows.
     - bench run ``edges`` (phases ``write_queues``,
       ``write_queues_random``); arbiter model ``model-queue`` over families
       of line lengths at W 256 and 3840
   * - R27
     - Pending settings applied once the streams were quiet, inside a frame
       whose last line, or an uncompensated frame after an early frame start,
       was still running, so blanking left compensated and a packet was lost,
       or ``position_known`` failed.
     - high
     - Revision 1.7 applies settings only in the vertical blanking of the
       last frame under the old settings.
     - bench run ``config`` (phases ``settings_a``, ``settings_b``)
   * - R28
     - ``last_word_known`` failed when settings applied after a cut frame: the
       geometry copies changed a cycle before the pop position was cleared.
     - low
     - Revision 1.7 loads the copies at the apply, on the edge that clears
       the pop position.
     - bench run ``config`` (phase ``last_word``)
   * - R29
     - After a cut frame, compensation left and entered again passed the
       first frame uncompensated, since the fill's discard flag survived
       bypass.
     - medium
     - Revision 1.7 clears the discard flag when settings apply.
     - bench run ``modes`` (phase ``reentry``)
   * - R30
     - After a fill word out of step the engine kept granting fill credits,
       one for every dropped word, while earlier credits were unanswered.
     - medium
     - Revision 1.7 holds the credits from the cycle in which the word
       reaches the head of the fill FIFO until every credit is answered.
     - bench run ``edges`` (phase ``credit_hold``)
   * - R31
     - A zero-state frame drained groups left out by an early end of line,
       and the missing pixels of partial groups, as the fabric filled them,
       and a cut zero-state frame let the next frame read the old state.
     - high
     - In revision 1.7 the fill writes zero words for a zero-state frame, and
       the zero state stays pending until such a frame completes.
     - bench run ``modes`` (phases ``zero_a``, ``zero_b``)
   * - G1
     - At 833 ps with the neighbours' absolute delays of 940 ps (420 and 470
       ps), the pixel input would be left -59.4 ps and the pixel output
       -57.5 ps, against revision 1.1's engine parts of 442.4 and 390.5 ps.
     - high
     - The neighbours keep release 1.0's shares of the period: 372, 417 and
       456 ps at 833 ps. On revision 1.1's layout the engine's part of the
       pixel input still misses by 11.6 ps and of the pixel output by 4.0 ps,
       a class that the grade's implementation closes.
     - The grade's port budgets in sign-off (``isc_top_1200mhz``); the flat
       timing check of the grade; *1.2 GHz grade: revision 1.1 re-timed at
       833 ps*
   * - G2
     - The lane's outline, derived from the synthesized area at 54%, moves by
       a site column at 833 ps (59.562 um wide, the top 246.888 um), which
       fails the die-area goals and moves lanes 1 and 3 and the top's east
       pins.
     - high
     - The grade takes release 1.0's core (416 rows of 1,082 sites) and pins
       as settings. Its utilization is measured and held at most 60% at
       placement, with no overflow in global routing.
     - The die-area goals of both grade configurations; the grade's LEF
       comparison with release 1.0 (``make handoff-lef-compare``); the lane's
       floorplan check of the grade
   * - G3
     - The fabric's bound of 8 cycles is 6.66 ns at 833 ps, against 7.52 ns
       at 940 ps. A fabric that keeps 7.52 ns answers after 9 cycles and
       gives 4.32 Gpixel/s, short of the 540 Hz format.
     - medium
     - The plan and the integration notes give the bound in cycles and in
       nanoseconds for each grade.
     - The grade's bench at ``+period_ns=0.833`` with the fabric at 8 cycles
       in sign-off; ``make grade-rates`` at 8 and 9 cycles
   * - G4
     - Revision 1.1's slack becomes a deficit at 833 ps (about -69 ps in the
       lane, -55 at the top, -70 flat), and the lane's settings bar SLVT.
     - high
     - The deficit was measured and classified first. The grade's lane is
       synthesized at 833 ps and its settings free SLVT for a threshold swap
       on the paths that still miss after placement and after the tree. The
       top alone missed by 7.3 ps, not 55, because its worst path is a port
       path whose budget shrank with the period.
     - *1.2 GHz grade: revision 1.1 re-timed at 833 ps* (``make
       grade-retime``); the grade's sign-off and SLVT check
   * - E1
     - The cases cannot see revision 1.4's change. Bin 0's offsets are 48 to
       255 in every generated table, so revision 1.1 leaves every black input
       at 0 and an RTL patch that changes nothing passes. A large residual
       also gives 0 under both rules, and the first pixel after reset is in
       bypass.
     - high
     - The patched generator gives bin 0 of all three colors offsets from
       -256 to -1 and sends an all-black transfer in every 64. The bench's
       black frames (run ``coefficients`` continues with them, and they also
       run alone as ``black``) check x = 0 with O = -256 and G R = 0 (256 under
       revision 1.1) and with O = -1 and G R at most 2,047 (1), after a reset
       and after a mode change into compensation.
     - ``make eco2-black-lift`` (26,088 black subpixels lifted under revision
       1.1 on the patched cases, none under 1.4, and a failure on revision
       1.1's own cases); the bench run ``black`` fails on revision 1.1's RTL
       (11,920 errors) and passes on revision 1.4's, and so does
       ``coefficients`` with the black frames in it. For revision 1.6, ``make
       low-power-eco2-black-lift`` (26,088 lifted under revision 1.5, none
       under 1.6) and ``make low-power-eco2-bench-base`` (the patched bench
       fails 10 of its 12 runs on revision 1.5's RTL and passes all 12 on
       1.6's, *True black in the 1.064 GHz product*)
   * - E2
     - The change needs ten or more two-input gates per color, not five, and
       an island of two-input gates would not hold a color's share.
     - medium
     - The island mix has NAND, NOR, AND and OR with three and four inputs,
       two NOR4 and two inverters, so one island holds a color's zero test
       and select term. The frozen check's limit on re-routed nets is derived
       from the real patch.
     - The spare tables (``make spare-check``); the frozen figures of revision
       1.4's lane. Revision 1.6 took one island a color (AND4, AND3, NAND3,
       NAND2, OAI21 and INV, 18 spares, ``make eco2-spare-check
       ECO2_REVISION=low_power_eco2``), and its lane's frozen figures are 64
       nets rerouted against a goal of 85 derived from its patch
   * - E3
     - A constraint change cannot recover the pixel input's setup at release
       1.2, because the hold cells sit after the enable's gate, on the setup
       path from ``pix_in_valid``.
     - medium
     - The top's routed change takes hold cells out from after the gates of
       the pixel input's gated port registers and puts the delay on the data
       branch ahead of the gate, at an input with at least 60 ps of setup
       slack.
     - Flat setup and hold at ``head_data``, ``skid_data`` and ``fill_in`` at
       SS and FF, before (release 1.2) and after (release 1.3), in
       *Release 1.3: spare cells in the grade's base*. Revision 1.5's flow
       carries the step too (every layout with a ``GRADE`` runs it): it took
       17 hold cells from after the gates of ``head_data``. Its register list
       names ``head_*`` only, so ``skid_data`` keeps its hold cells after the
       gates, and its flat hold at FF is +1.2 ps in revisions 1.5 and 1.6, the
       design's worst (setup at SS +195.0 ps); ``head_data`` has +3.9 ps
       (``make checks CHECK_REVISION=low_power_eco2``)
   * - E4
     - The flow's ECO step re-routes touched nets on M2 to M6 and moves their
       neighbours, so an M2 and M3 change can touch M4 to M6.
     - low
     - The layout change of revision 1.4 routes only its touched nets, with
       every other net's wires held, and their own wiring on V3 and above
       fixed: with only the other nets held, the router still took 10 VIA34
       cuts and some M4 off the touched nets.
     - The frozen check of revision 1.4's lane (``layers`` holding V3 to V6)
       and ``make eco2-masks``: M1 to M3, V1 and V2 change, nothing above
       (*Engineering change 2*). For revision 1.6 the frozen check alone and
       the whole sign-off of ``isc_lane_low_power_eco2`` hold V3 to V6, 12 of
       12, and ``make eco2-masks ECO2_REVISION=low_power_eco2`` changes the
       same five masks (*True black in the 1.064 GHz product*)
   * - P1
     - Gating memory accesses saves nothing: each SRAM's Liberty view charges
       its clock pin on every edge whatever the enable does, and the wrappers
       already enable only on access.
     - high
     - Each macro's clock is gated in its wrapper by the access enable, which
       leaves a register a cycle ahead of the macro's edge, with the scan
       enable on the gate's test input. At the top the gate is sized for the
       macro's 25 fF clock pin.
     - The power breakdown before and after (*Power recovery of the 1.064 GHz
       product*), and the bank path and bank latency checks on revision 1.5's
       final netlists
   * - P2
     - The cell levers alone stop well short of the 15 mW needed: the stages
       are already gated, and the hold cells are worth about 1.3 mW.
     - high
     - Memory clock gating comes first, and each lever's bound is summed
       against the saving needed before the first layout.
     - The plan's sum in *Power recovery of the 1.064 GHz product*
   * - P3
     - The lane and the top are measured over different windows (the lane over
       its whole run), so savings in idle cycles are over-credited.
     - medium
     - The lane's configuration takes the top's frames window, revision 1.1 is
       measured again the same way as the baseline, and each lever's saving
       is split into busy and idle cycles.
     - ``make power-baseline`` (152.6 mW against 150.0 mW over the old
       windows)
   * - P4
     - The tree, skew, sizing, hold and gate levers share one small margin
       (68 ps of insertion, 27.5 ps of setup above the floor, 3.3 ps of hold).
     - medium
     - The margins are shared out in the plan, the skew is kept where paths are
       critical, and those levers are judged together with hold cells counted.
     - Flat timing, clock tree and hold cell counts of each layout in *Power
       recovery of the 1.064 GHz product*
   * - P5
     - The flow's estimate reads Liberty only and misses the 27.2 mW of macro
       constants.
     - low
     - The estimate adds the locked macro constants as lines of their own.
     - ``make power-estimate-compare``: revision 1.5's final lane measured by
       the flow and by the sign-off

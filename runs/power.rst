Power recovery of the 1.064 GHz product
=======================================

Revision 1.5 is the next base of the 1.064 GHz product: revision 1.1's
function, laid out again at both levels at 940 ps for power, in release 1.0's
outlines and pins and with spare cells as release 1.3's plan gives them. Its
goal is at most 90% of revision 1.1's power on the workload at TT, with every
target of the specification held and with a flat setup margin of at least
+10 ps at SS and a flat hold margin of at least 0 at FF. Revision 1.5 draws
136.69 mW against revision 1.1's 152.60 mW, 89.6%, and signs off at both
levels. Almost all of the saving comes from gating the SRAM macros' clocks.
The clock tree, hold and sizing levers gave no saving that the runs could
separate from the variation between layouts.

Baseline
--------

Until revision 1.5 the lane's configuration set no power window, so the lane
figure that the top counts four times covered the whole run, reset and table
packets included, while the top counted from ``frames_start_ns`` to
``frames_end_ns``. Both revision 1.5 configurations
(``signoff/isc_lane_low_power.toml``, ``signoff/isc_top_low_power.toml``)
take the top's window. ``make power-baseline`` measures revision 1.1's final
layouts with them: the lane whole, under a record of its own
(``isc_lane_power_baseline``), since the top counts a lane's power only from a
passing run, and then the top's power check alone, with the lanes counted from
that run.

.. list-table::
   :header-rows: 1

   * - Revision 1.1, TT, workload
     - Old windows (mW)
     - Frames window (mW)
   * - lane (``power_mw``)
     - 19.754
     - 20.395
   * - top's own cells and banks
     - 71.016
     - 71.016
   * - whole engine
     - 150.03
     - 152.60

The goal, 90% of 152.60 mW, was written into ``isc_top_low_power`` as
``power_mw`` at most 137.3 mW before the first layout of revision 1.5.

Breakdown before
----------------

``make power-tables`` groups each level's ``power/instances.tsv`` by role and
unit (``scripts/power_breakdown.py``), and the rows add up to the command's
figures within 0.1%. The macro constants of the locked power settings (2.5 mW
per bank, 0.6 mW per table) lie outside ``instances.tsv`` and are shown as
fixed power. A register's internal power is split between its clock pin and
its data from the Liberty tables at the run's clock slew, which makes that
split an estimate.

The 20 macros took 87.3 mW of the 152.6 mW. Each SRAM view charges its clock
pin 1.345 pJ on every edge whatever its enable does: 2.87 mW per bank and
2.86 mW per table, before the constants. The clock tree cells took 11.09 mW at
the top and 1.47 mW in each lane, the registers' clock pins 4.78 mW at the top
and 2.65 mW in each lane, and the hold cells 0.44 mW at the top and 0.20 mW in
each lane.

.. include:: ../doc/tables/low_power/power_before.rst

``make power-cycles`` counts, over the frames window of the RTL run, the busy
cycles (``pix_in_valid`` high at the edge, 38,414) and the idle ones (3,871,
9.15%), and each memory's enabled edges in both. The banks are accessed in
47% of busy cycles and 27% of idle ones, the tables in 99% and 10%.

.. include:: ../doc/tables/low_power/power_cycles.rst

Plan
----

The saving needed was 15.3 mW. Each lever's bound was set from the breakdown
before any layout. Savings at the SRAM clock pins rest on the macros'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Lever
     - Bound (mW)
     - Busy / idle share
     - At 6.4% idle (mW)
     - Margin it may take
   * - bank clock gates, 8 x 2.87 mW x 54.6% of edges
     - 12.5
     - 88% / 12%
     - 12.4
     - the gate's delay, out of 68 ps of insertion
   * - table clock gates, 12 x 2.86 mW x 9.2% of edges
     - 3.2
     - 11% / 89%
     - 2.3
     - the gate's delay inside the lane's tree
   * - clock tree built for power
     - about 2 of 16.6
     - both
     - about 2
     - skew on the non-critical branches only
   * - hold repair of missed ends only
     - about 0.5 of 1.3
     - both
     - about 0.5
     - none of the 3.3 ps of flat hold
   * - new gates' own clock pins
     - -0.2
     - both
     - -0.2
     -
   * - sum
     - about 18
     -
     - about 17
     -

The gates leave the cycles alone: the access enable already leaves a register
a cycle ahead of the macro's edge (``bank_ce`` in the crossbar, ``enable_q``
in the stress lookup), the gate's latch passes it while the clock is low, and
the macro models act only when enabled anyway. The flat setup above the
+10 ps floor (27.5 ps in revision 1.1) went to the tree and the gates, and the
flat hold (3.3 ps) to none of them.

A further lever was measured and dropped: a table read that repeats the last
address of its table could be skipped, but only 1.6% of the workload's
lookups repeat it (about 600 of 38,400 per table).

Power estimate in the flow
--------------------------

``make power-estimate`` (``scripts/power_estimate.mk``) judges a stage's
database before any sign-off run. The simulator runs the workload on the RTL
and writes the activity over the frames window as SAIF; the register outputs,
ports, clock gates and macro pins are mapped to the flat netlist's names
(100% of registers matched), and the router's timer propagates the rest and
reports power at TT with the stage's parasitics (placement, global route or
extraction). The locked macro constants are added as lines of their own.
Propagation takes a cell's inputs as independent, so densities grow along
adder chains; each gate output is therefore held at one change per cycle, the
zero-delay limit, outside the clock network. The estimate takes about 10 s on
a lane and 25 s on the top.

Revision 1.5's final lane measured both ways (``make
power-estimate-compare``):

.. include:: ../doc/tables/low_power/power_estimate.rst

Clock, macro and leakage agree within 2%, and sequential within 5%. The
combinational figure is 75% high, since the full adders' outputs change far less
often together than independent inputs would let them, so a lever that moves
logic power is judged by the sign-off, and one that moves the tree or the
macros by the estimate. On revision 1.5's lane the estimate ran at each
stage: 21.08 mW at placement (no tree yet), 22.27 mW after the tree,
22.21 mW at global route and 22.10 mW routed.

Layouts
-------

Each layout below was judged by the estimate, or by the sign-off's power
check alone (``--only power``), before a whole sign-off.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - lane 1
     - gates, spares, tree of BUFx2 to BUFx6f
     - 19.665 mW (sign-off power check); 324 tree buffers against 179, tree
       power up 0.16 mW: the small cells were rejected
   * - lane A
     - the release's tree cells, hold repair of missed ends only
     - tree 1.751 mW (estimate, against 1.911); hold cells 1,156 against 1,549
   * - lane B
     - leaves of up to 40 sinks within 40 um
     - tree 1.716 mW; kept
   * - lane C
     - B with a slew aim of 70 ps
     - tree 1.650 mW, but skew 54.6 ps in the lane and more logic power:
       rejected
   * - lane D
     - B with BUFx4 leaves
     - 305 tree buffers, slew 92 ps, total up 0.27 mW: rejected
   * - lane B, routed
     - ``repair_timing -recover_power 100``
     - no cell resized or removed: dropped
   * - lane E to G
     - spares at 2.5% over 3 um tiles
     - 2.3% over 2 um tiles gave 15 islands and 29.8 um of reach in this
       smaller netlist; G gives 17 islands and 26.9 um
   * - top 1
     - bank gates as the wrapper's ICGx1
     - the gate took 190 ps on the macro's 25 fF clock pin, the banks arrived
       100 ps late, and the balance raised the tree to 600 ps: failed
   * - top 2
     - bank gates sized to ICGx8DC in the tree stage
     - 44 ps through the gate, tree mean 489 ps; kept
   * - top 3
     - gated branches in leaves of up to 30 sinks within 40 um
     - tree 11.13 mW against 10.63 (estimate): rejected
   * - top 5
     - the lane G views; a routed repair of the scan enable's tree
     - the sign-off had found 70 scan enable pins at up to 396 ps against
       320 ps, which the flow's timing hides under the functional case
       analysis; the repair puts 253 buffers on that tree only
   * - top 6, 7
     - the balance's delay cells first-fit from the cell that draws least
     - delay cells 2.73 mW against 2.92 (estimate); signed off

The top's tree power moved between 10.6 and 12.3 mW (estimate) over layouts
that differ only in the lane's views or in one routed step, which is more
than any tree setting tried here gained. A trial of the tree stage with leaf
buffers of BUFx8 gained 0.14 mW, within that spread.

Result
------

Both configurations give ``SIGNOFF PASS`` with ``--record``, mutants and
coverage included on the patched sources (lane at 734fc02, top at 3c6eaf0).
The draws leave revision 1.1's survivors (lane 17 and 100, top 11, 95, 96 and
102), and the proofs of those survivors and their fault proofs pass on
revision 1.5's RTL (``make own-proofs CHECK_REVISION=low_power``). The
release run of 3324cab (``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone, status 0 after 11,712 s) rebuilt the same final DEFs (lane 68f130db,
top 12bcd753), ran the power baseline, the tables and every check again, and
gave ``SIGNOFF PASS`` at all ten configurations.

.. list-table::
   :header-rows: 1

   * - Power at TT on the workload (mW)
     - Revision 1.1
     - Revision 1.5
     - Change
   * - banks, 8, Liberty
     - 24.11
     - 11.60
     - -12.51
   * - tables, 12, Liberty
     - 36.03
     - 32.88
     - -3.14
   * - macro constants
     - 27.20
     - 27.20
     - 0
   * - top's clock tree cells
     - 11.09
     - 11.50
     - +0.41
   * - lanes' clock tree cells, 4
     - 5.88
     - 5.52
     - -0.36
   * - clock gates, both levels
     - 1.25
     - 1.60
     - +0.35
   * - hold cells, both levels
     - 1.26
     - 0.95
     - -0.31
   * - all else
     - 45.78
     - 45.43
     - -0.35
   * - whole engine
     - 152.60
     - 136.69
     - -15.91 (-10.4%)

.. include:: ../doc/tables/low_power/power_after.rst

The bank gates saved what the plan gave, 12.5 mW, and the table gates
3.1 mW. At the product's own idle share of 6.4% the tables' saving falls to
about 2.3 mW, and the engine's to about 15.0 mW, 9.9% of 152.6 mW. The tree,
hold and sizing levers together came to about -0.3 mW, within the spread
between layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision 1.1
     - Revision 1.5
   * - lane setup SS / hold FF, ps
     - +37.9 / +10.0
     - +36.3 / +7.6
   * - top setup SS / hold FF, ps
     - +51.7 / +3.8
     - +63.3 / +1.6
   * - flat func setup SS / hold FF, ps (floor +10 / 0)
     - +37.5 / +3.3
     - +36.2 / +1.2
   * - insertion SS, skew, ps (595, 100)
     - 526.9, 32.9
     - 518.5, 31.9
   * - hold cells, lane / top
     - 1,549 / 2,709
     - 1,198 / 2,327
   * - static drop lane / top (1.0 / 2.0%)
     - 0.79 / 1.24%
     - 0.73 / 1.45%
   * - spares, lane / top
     - none
     - 17 islands, 493 cells / 38 islands, 1,102 cells

Every own check passes on revision 1.5's final data (``make checks
check-faults CHECK_REVISION=low_power``): flat timing in both modes at SS and
FF, the clock tree, the bank paths and the 7-cycle latency of all 32 pairs,
the threshold mix, scan shift through every chain and the four-state reset,
each with its deliberate fault caught. The spare checks pass with this base's
counts, and ``make spare-fault`` fails both levels without island 01.

Open
----

- The goal is met by 0.61 mW. Nothing else but the memory gates moved the
  figure by more than the spread between layouts, so a later change to this
  base may use up that margin.
- The flat hold margin at FF is +1.2 ps, at the pixel input's skid registers,
  against +3.3 ps in revision 1.1.
- The flow's timing does not see the scan enable's slew under the functional
  case analysis; the routed repair of revision 1.5 covers it, and the release
  and the grade did not need it.
- The estimate's combinational figure is 75% high.

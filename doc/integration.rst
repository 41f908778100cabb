Integration notes
=================

The engine is delivered as one hard macro, ``isc_top``, with the four lanes
and the eight state banks inside it. This note gives what chip integration
needs beyond the interface specification.

Hand-off views
--------------

``make handoff`` builds every view from the committed sources into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout of the top with the lanes and banks merged
     - ``isc_top.gds``
   * - netlists of the top and of the lane
     - ``isc_top.v``, ``isc_lane.v``
   * - parasitics of the top and of the lane (ASAP7 has one set of RC rules)
     - ``isc_top.spef``, ``isc_lane.spef``
   * - the lane's abstract and timing views, one corner per file
     - ``isc_lane.lef``, ``isc_lane_ss.lib``, ``isc_lane_tt.lib``,
       ``isc_lane_ff.lib``
   * - constraints by mode
     - ``isc_top.func.sdc``, ``isc_top.shift.sdc``

An abstract and timing views of the top itself are not built yet.

The lane's timing views are written each in a session with that corner alone, from
the functional constraints without the ports' driving cell, so that the
clock-to-output of one corner does not leak into another.

Clock
-----

``clk`` enters at the south-west corner. The engine's port budgets count from
the mean clock arrival at its port registers (see the interface
specification, section "Port timing"). The chip's clock tree must deliver the
clock to the scaler, the timing controller and the memory fabric with the
same latency as to the engine's port registers at every corner, within the
skew that the chip's own budget allows. The engine's insertion delay per
corner is given with the routed views.

Reset
-----

``rst_n`` is synchronous and must be held low for at least 32 cycles with the
clock running. The fill and drain endpoints of the memory fabric must be reset
together with the engine, so that neither side keeps credits or words in
flight across a reset of the other.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, with ``scan_en``
high in mode ``shift`` at 10 ns. Chains 2k and 2k + 1 begin with lane k's two
chains and continue through an even share of the top's own flops. ASAP7's scan
flops have only an inverted output, so a chain may invert end to end; the
chain order and the inversion of each chain are written with the netlist.

Power
-----

The top carries VDD and VSS on M8 and M9 and is fed from bumps of 16 um on a
50 um lattice per rail. Signals route up to M7, and M8 and M9 carry power
only. The static drop inside the engine is held to 2.0% at the top and 1.0%
in each lane.

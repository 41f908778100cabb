1.2 GHz grade: revision 1.1 re-timed at 833 ps
==============================================

Revision 1.1's routed design, signed off at 940 ps, was timed again at the
grade's period of 833 ps to find where the grade's work must go. The data are
revision 1.1's sign-off data: the final netlists of both levels with their SS
and FF parasitics as the sign-off exported them, the lane's table macros and
the top's banks by their Liberty, and in the top alone the lanes by revision
1.1's SS and FF timing views. ``make grade-retime`` runs each view in its own
session of the router's timer, with one corner loaded per session and 4
threads, two sessions at a time:

* the lane alone, with the grade's lane constraints
* the top alone, with the grade's top constraints
* both levels flat, linked and annotated as the own flat timing check reads
  them (each lane copy with the lane's parasitics), with the grade's top
  constraints

Mode func is timed for setup at SS and for hold at FF in each view, and mode
shift once the same way, with release 1.0's shift constraints. The same three
views at 940 ps with the release constraints check that the sessions
reproduce the released figures. The 18 sessions took 50 s together.

For every failing endpoint the worst path is written out with its stages, and
``scripts/path_classes.py`` gives it exactly one class. The first rule that
applies decides: scan (shift mode, a scan port or a scan pin), clock-gate
enable (the endpoint is a clock gate's enable pin), port path (from an input
port or to an output port, with its interface), bank path (through a pin of a
256x128 bank, or across a lane's edge to or from the crossbar or the state
buffer), crossbar mux (starts or ends in ``u_crossbar``), then the unit of the
endpoint, else of the startpoint, else of most named cells on the path. A path
that none of these rules places fails the target, as do a session that ends
without its pass line, a path count that differs from the timer's count of
failing endpoints, and a sum of slacks that differs from the timer's TNS. The
classifier refused a copy of the lane's path list in which the worst path's
unit names had been changed (``make grade-retime-fault``):

.. code-block:: text

   FAIL: 1 failing endpoint has no class in 833-lane-func-SS, such as u_nowhere.g_weight_color[0].pair_q[7]$_DFF_P_/D
   grade retime: FAIL

Check at 940 ps
---------------

.. list-table::
   :header-rows: 1

   * - View
     - Setup at SS, released (ps)
     - Setup at SS, re-timed (ps)
     - Hold at FF, released (ps)
     - Hold at FF, re-timed (ps)
   * - lane
     - +37.9
     - +37.5
     - +10.0
     - +10.0
   * - top
     - +51.7
     - +51.7
     - +3.8
     - +3.8
   * - flat
     - +37.5
     - +37.5
     - +3.3
     - +3.3

Five of the six figures agree to 0.1 ps. The lane's setup is 0.4 ps lower
here, on the same path as in the sign-off: the required time is the same,
and the data arrive at 1,044.7 ps against 1,044.4 ps in the sign-off's
report. The difference was also seen with the sign-off's own copy of the
register libraries, so it is not caused by the libraries. The target fails if
a figure differs by more than 1 ps.

Results at 833 ps
-----------------

No hold endpoint fails at FF, and the figures are the same as at 940 ps
(lane +10.0, top +3.8, flat +3.3 ps). Mode shift passes in every view
(setup +5,701.8, +5,531.7 and +5,527.6 ps at SS, and hold as in mode func),
so scan is not a class. All failures are setup at SS.

.. list-table:: Lane alone, setup at SS (WNS -69.5 ps, TNS -7,081.1 ps)
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ps)
     - TNS (ps)
     - Worst path
   * - lane update arithmetic
     - 174
     - -69.5
     - -6,298.1
     - ``u_control.weight[7]`` to ``u_update.g_weight_color[0].pair_q[7]``
   * - lane predistortion arithmetic
     - 48
     - -47.4
     - -783.0
     - ``u_update.g_weight_color[0].residual_q[5]`` to
       ``u_predistort.g_color[0].pair_q[11]``

.. list-table:: Top alone, setup at SS (WNS -7.3 ps, TNS -14.5 ps)
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ps)
     - TNS (ps)
     - Worst path
   * - port paths, pixel input
     - 2
     - -7.3
     - -14.1
     - ``pix_in_valid`` to ``u_pixel_input.head_data[14]``
   * - clock-gate enables
     - 1
     - -0.4
     - -0.4
     - ``pix_out_ready`` to ``u_pixel_output.u_output_gate.u_cell_EN``

.. list-table:: Flat over both levels, setup at SS (WNS -69.5 ps, TNS -28,347.7 ps)
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ps)
     - TNS (ps)
     - Worst path
   * - lane update arithmetic
     - 696
     - -69.5
     - -25,189.5
     - ``u_lane2/u_control.weight[7]`` to
       ``u_lane2/u_update.g_weight_color[0].pair_q[7]``
   * - lane predistortion arithmetic
     - 192
     - -47.4
     - -3,131.3
     - ``u_lane2/u_update.g_weight_color[0].residual_q[5]`` to
       ``u_lane2/u_predistort.g_color[0].pair_q[11]``
   * - port paths, pixel input
     - 2
     - -11.4
     - -22.3
     - ``pix_in_valid`` to ``u_pixel_input.head_data[14]``
   * - clock-gate enables
     - 1
     - -4.5
     - -4.5
     - ``pix_out_ready`` to ``u_pixel_output.u_output_gate.u_cell_EN``

The flat view is the lane's 222 endpoints in each of the four copies plus the
top's three. No crossbar mux, bank path, other lane unit, other top unit or
lane port fails in any view. The lane's port budgets are half the period and
shrink with it.

Worst paths
-----------

The lane's worst path runs from the weight register of ``u_control`` through
17 gates into the weighting stage's sum register. The data leave the
launching register at 301.3 ps and arrive at 1,044.7 ps, so 743.4 ps of the
path lie between the register output and the D pin. Against the 833 ps edge
the capture side gives back 6.7 ps of common clock path and takes 30.0 ps of
uncertainty and 22.4 ps of setup. Most of the gates are chained full adders and
XOR gates of 20 to 65 ps each. The lane's failing paths pass 7 to 25 gates
(14 at the median) and take 595 to 748 ps from the launching register's
output to the D pin. By register group the largest are:

.. code-block:: text

   ends  endpoint <- startpoint
    107  u_update.g_weight_color[*].pair_q[*] <- u_update.g_blend_color[*].g_blend_term[*].update_q[*]
     25  u_predistort.g_color[*].result_q[*] <- u_predistort.g_color[*].pair_q[*]
     24  u_update.g_blend_color[*].g_blend_term[*].update_q[*] <- u_update.g_blend_color[*].g_blend_term[*].pair_q[*]
     23  u_update.g_weight_color[*].pair_q[*] <- u_control.weight[*]
     12  u_predistort.g_color[*].pair_q[*] <- u_update.g_weight_color[*].residual_q[*]
     11  u_predistort.g_color[*].pair_q[*] <- u_predistort.g_entry[*].held[*]

The top's two pixel-input paths leave ``pix_in_valid`` at 919.8 ps and pass
the input buffer, a fanout of 25 and three hold buffers (101 ps together)
before ``u_pixel_input.head_data[14]`` and ``[12]``. The clock-gate path runs
from ``pix_out_ready`` through a chain of buffers to the enable of the
pixel output's clock gate. Flat timing reads these ends 4.1 ps worse than the
top alone, because its port budgets count from the mean clock arrival over
the registers of both levels.

The estimates were confirmed for the lane (-69.5 ps against about -69) and
for the flat view (-69.5 against about -70), and corrected for the top, which
misses by 7.3 ps and not by about 55. The top's worst path at 940 ps is the
same pixel-input path. Its input budget fell from 420 to 372 ps with the
period, so it lost 59 ps and not the whole 107 ps. No register-to-register
path of the top fails.

What it means for the grade
---------------------------

The grade's deficit is in the lane arithmetic. The update and predistortion
arithmetic hold 888 of the 891 failing endpoints and 99.9% of the flat TNS
(88.9% update, 11.0% predistortion). Each lane copy must gain 69.5 ps on its
worst path, about 9% of its 743 ps of data path. The lane's failing paths are
driven by 1,627 cells (1,287 LVT, 340 RVT, no SLVT), about 7% of the lane's
21,921 cells, so threshold swaps and sizing there are the first measure to
try. 43 endpoints miss by more than 50 ps, 100 by 25 to 50 ps, 37 by 10 to
25 ps and 42 by less than 10 ps. Whether swaps and sizing close the ends
below -50 ps was not measured here.

The top needs only local repair on two pixel-input ends and one clock-gate
enable, with 7.3 ps missing alone and 11.4 ps flat. The bank paths, the
crossbar and the clock trees take no part of the deficit at 833 ps with the
present layout.

Not run
-------

* The TT corner was not timed, and mode shift was timed only at 833 ps.
* The sessions read the kit's register libraries, as the own checks do, and
  not the sign-off's copies. No sign-off run was made at 833 ps.
* The 940 ps check covers WNS only. The release has no failing endpoints and
  no TNS to compare.
* No repair was tried, so the gain that swaps or sizing would give is not
  known. Whether useful clock skew could lend time to the lane's paths was
  not examined.

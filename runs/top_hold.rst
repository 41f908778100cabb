Top hold repair
===============

The routed top of commit 40ac8fc carried 14,778 hold cells, 23% of its 64,673
placed cells, for a worst hold of +9.6 ps at FF in sign-off, on top of the
10 ps hold uncertainty of the constraints. The cause was read from the hold
paths of that layout with the hold cells taken out (``make top-hold-paths``,
FF, placement estimates), which is how the first repair saw them.

Cause
-----

Every end within the repair's reach (slack under 10 ps) falls in one of four
groups. The scan inputs were the largest, and every one of them lay on a hop
between two clock leaves:

.. code-block:: text

   hold ends under 10 ps before repair, mode shift, FF
   ends          count  failing   worst  median  capture late  hold time  same leaf
   scan input     4236      547   -25.8     5.7          43.7        4.1          0
   bank pin        883      690   -42.5    -8.6          35.7       50.0          0
   from a port     229      203   -38.1   -19.7          39.0        0.8          0
   register         37        3   -10.8     7.9          45.7        1.1          0

A typical hop is ``u_pixel_output.g_entry[13].data_q[91]`` to the scan input
of ``g_entry[19].data_q[91]``: the two entries sit behind different clock
gates, the launch clock arrives at 267.2 ps (early derate) and the capture
clock at 319.1 ps (late derate), the common path gives back 24.6 ps, and the
QN output at 303.3 ps leaves -5.0 ps. The chains had been threaded by place
before the clock tree existed, so a hop crossed leaves wherever the tree's
clusters and the thread's bands disagreed. No hop within one leaf came within
10 ps of failing.

Three settings then multiplied the cells. The repair aimed at 10 ps above the
uncertainty at the clock tree, on global routes and on routed wires, which
brought 4,236 scan inputs into reach where 547 failed. On placement
estimates the first repair padded 5,095 ends with 6,836 cells. And the
router's hold repair keeps slack in hand at ends that already meet the margin:
on routed wires it found 53 ends to mend and added 3,689 cells.

The bank pins (the macro asks 50 ps of hold at every corner) and the input
ports (their budget starts at 0 ps from the mean clock arrival) need their
cells, and keep them.

Fix
---

- After the clock tree, each of the eight chains keeps its share of the top's
  flops and orders them again by clock leaf, the leaves in the order of their
  flops' mean place in the old thread (``scan_order_by_leaf`` in
  ``flow/isc_top/layout.tcl``). The chains then cross leaves 1,619 times in
  13,002 hops.
- Hold is mended only at ends that miss the margin, at every stage.
- The margins follow the measured correlation. On placement estimates only
  failing ends are mended. A first run with 3 ps on routes and in the routed
  change gave +3.2 ps in the flow, +1.5 ps in sign-off's timing and -1.6 ps in
  flat timing over both levels, at five port registers of the pixel input,
  whose reference is the mean over both levels' registers. The margins are
  now 5 ps on routes and 6 ps in the routed change.

After the fix the same report on the new layout reads:

.. code-block:: text

   hold ends under 10 ps before repair, mode shift, FF
   ends          count  failing   worst  median  capture late  hold time  same leaf
   bank pin        817      605   -38.3    -5.6          34.4       50.0          0
   from a port     262      215   -43.9   -26.8          42.6        0.9          0
   scan input      256       39   -21.2     6.5          45.8        3.4          3

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 40ac8fc)
     - After (commit 457d1e7)
   * - hold cells at the top
     - 14,778
     - 2,709
   * - hold cells by stage: clock tree, global route, routed repair, change
     - 6,917, 4,173, 3,689, 18
     - 2,326, 236, 101, 46
   * - placed cells at the top (without taps and fillers)
     - 64,673
     - 52,274
   * - cell area at the top (sign-off)
     - 10,028 um2
     - 9,053.4 um2
   * - power on the workload at TT (sign-off)
     - 151.1 mW
     - 149.3 mW
   * - worst hold at FF (sign-off)
     - +9.6 ps
     - +3.8 ps
   * - worst setup at SS (sign-off)
     - +36.6 ps
     - +51.7 ps
   * - flat timing over both levels, hold at FF
     - +10.3 ps
     - +3.3 ps

The figures after the fix are from the whole sign-off runs of ``make signoff``
at commit 457d1e7 from a clean checkout (SIGNOFF PASS at both levels). Power
fell by 1.8 mW (1.2%) and cell area by 975 um2; the removed cells are mostly
the kit's smallest buffers (``BUFx2`` and ``BUFx4``).

The lane
--------

The lane carries 1,549 hold cells, 9% of its placed cells. With them taken
out, 502 of its scan inputs lie within reach but only 18 fail, while 196 port
inputs (their budget starts at 0 ps) fail by a median of 18.3 ps and 17 table
pins fail. Its margin of 10 ps in the routed change comes from flat timing,
which reads hold inside the lane 4 to 6 ps worse than the lane alone. The
lane was therefore left as it is; a rebuild from a clean checkout gave the
same netlist and layout.

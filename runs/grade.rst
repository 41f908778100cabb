1.2 GHz grade: implementation at 833 ps
=======================================

The grade is revision 1.1's RTL implemented again at 833 ps, in release
1.0's outlines and pins, by the same flow with ``GRADE=1200mhz``. Its first
record, *1.2 GHz grade: revision 1.1 re-timed at 833 ps*, put 99.9% of the
flat deficit in the lane's update and predistortion arithmetic (lane -69.5
ps) and the rest at the top's pixel input (-7.3 ps alone, -11.4 ps flat).
The runs below decided the grade's settings. Flow figures are the router's
own timing of each stage at SS (setup) and FF (hold); sign-off figures are
marked.

Lane: synthesis at 833 ps and the threshold swap
------------------------------------------------

Synthesis at 833 ps with SLVT barred, as in the release, brought the lane to
-10.6 ps at placement and +0.2 ps setup after routing, with no SLVT at all.
That leaves nothing for flat timing, so the grade's settings free SLVT for a
threshold swap on the paths that still miss.

The router's own threshold repair was tried first, once with a 20 ps margin
and once with none. It swaps every cell of every path within reach of the
margin: 8,061 SLVT cells at placement with 20 ps, and 2,367 at placement and
2,019 after the tree with none (9.2% of the lane), for a routed +20.5 ps.
Setup repair at placement ahead of the swap cut that to 15 and 158 cells,
but after the pins were fixed (below) the same repair swapped 2,553 cells
after the tree for a miss of 11.4 ps at 52 ends.

The swap is therefore the flow's own (``flow/lib/vt_swap.tcl``). On each
failing path it takes the slowest stages first and swaps them to SLVT until
30% of their delay covers the miss plus a 10 ps margin, in rounds until no
path fails. Sequential cells keep their threshold. After the placement's
repair nothing was left to swap; after the tree 129 cells were swapped in
8 rounds, and the lane routed at +16.0 ps setup and +9.7 ps hold in the
flow with 128 SLVT cells in the final netlist (0.6%).

Fixed cores need SLVT fillers too: the first final stage with SLVT cells
stopped because no filler continued their implant. The grade's lane fills
with the SLVT fillers beside the others, as the top does.

Pins and outline
----------------

The grade's first floorplans placed the pins with the pin placer under the
release's constraints, and the pins moved: every lane data pin by a few
microns along the east edge, and 512 of the top's 529 signal pins. The
outline was right (the core of 416 rows of 1,082 sites is a setting), but
the drop-in asks for the same pins and order. ``make pin-files`` writes the
signal pins of release 1.0's routed lane and top (``pins_release_1.0.tsv``
in each level's flow folder, generated), and the grade's floorplans place
them exactly instead of running the pin placer. The supply pins come from
the power grid as before. The grade lane's abstract then has release 1.0's
pins and pin order; it differs only by the SLVT implant layers in its
obstruction.

With the released pins the top placed at -77.6 ps (against -17.4 ps with the
placer's pins), since the pixel and stream pins no longer follow the grade's
netlist. The tree's repair took it to +12.2 ps and the routed top to
+21.1 ps in the flow.

Top: hold at the port registers
-------------------------------

The top with release 1.0's routed hold margin of 6 ps passed alone (+6.1 ps
at FF in the flow) but flat timing over both levels read -1.4 ps at 24 port
registers of the pixel input (``skid_data``, ``head_data``) and the fill
stream (``fill_in_*``), 7.5 ps below the routed top alone. With 10 ps the
routed top read +7.6 ps at FF and flat timing on the flow's extraction
+3.7 ps, and the top's whole sign-off passed (SIGNOFF PASS, setup +18.2 ps,
hold +6.3 ps). The own flat timing check on the sign-off's extraction then
failed at one register, -1.8 ps at ``u_pixel_input.skid_data[88]``.

That path shows the cause. Flat timing counts the pixel input's delays from
the mean clock arrival over both levels, whose reference register lies in a
lane (262.5 ps at FF), while ``skid_data`` sits behind the pixel input's
clock gate and two more tree levels (312.2 ps). Alone, the top counts from
the mean over its own registers and sees less of that offset. The data path
is the port buffer and two hold cells, so only more hold delay on the top's
port registers mends it. The grade's top now keeps 14 ps in its routed change.
Its extra hold cells on the registers behind ``pix_in_valid`` cost setup on
the same paths: the top's setup fell from +18.2 to +4.7 ps and flat setup
from +15.9 to +1.3 ps at ``u_pixel_input.head_data[77]``, while flat hold
rose to +3.6 ps. Both remain met; the pixel input is the grade's tightest
class at both ends, as the re-timing foretold.

Worst paths before and after
----------------------------

Before, revision 1.1's lane at 833 ps (``make grade-retime``), the update's
carry-save tree from a weight register, all LVT and RVT:

.. code-block:: text

   slack -69.5 ps, lane update arithmetic
     from u_control.weight[7]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
     to   u_update.g_weight_color[0].pair_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        436.7    65.5    3  XNOR2x2_ASAP7_75t_R          remap1545/Y
        629.1    30.1    1  FAx1_ASAP7_75t_L             _29089_/CON
       1044.7    46.8    1  XOR2x2_ASAP7_75t_L           _29101_/Y

After, the grade flat over both levels at SS (own flat timing check), the
worst path is no longer in the lane but at the pixel input. Two hold cells
that the routed change put in front of the register's D pin, behind the
enable's AO332, lie on the setup path from ``pix_in_valid`` as well:

.. code-block:: text

    372.0  891.0 ^ input external delay
     16.8  907.8 ^ pix_in_valid (in)
     63.6 1154.2 v _45569_/Y (AO332x1_ASAP7_75t_R)
     42.5 1196.7 v hold35680/Y (BUFx4_ASAP7_75t_R)
     30.1 1226.8 v hold36245/Y (BUFx2_ASAP7_75t_R)
      0.0 1226.8 v u_pixel_input.head_data[77]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
          1.3   slack (MET)

Hold delay on the data branch ahead of the enable's gate would serve both
ends; the routed change places its cells at the register instead. That is
left as it is in this release and listed as the grade's thinnest margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Lane setup / hold (ps)
     - Top setup / hold (ps)
     - Flat setup SS / hold FF (ps)
     - SLVT cells in the lane
   * - revision 1.1 at 833 ps (re-timed)
     - -69.5 / +10.0
     - -7.3 / +3.8
     - -69.5 / +3.3
     - 0
   * - lane synthesized at 833 ps, no swap (flow)
     - +0.2 / +10.0
     - -
     - -
     - 0
   * - router's threshold repair, no margin (flow)
     - +20.5 / +10.0
     - -
     - -
     - 2,019
   * - own swap, released pins (flow)
     - +16.0 / +9.7
     - +21.3 / +6.1 (placer's pins)
     - +15.6 / -1.4
     - 128
   * - top routed hold margin 10 ps, released pins (flow)
     - +16.0 / +9.7
     - +21.1 / +7.6
     - +16.0 / +3.7
     - 128
   * - whole sign-off of both levels with ``--record``, top hold margin 10 ps
     - +20.7 / +9.3
     - +18.2 / +6.3
     - +15.9 / -1.8 (own check, failed)
     - 128
   * - top routed hold margin 14 ps, top signed off again with ``--record``
     - +20.7 / +9.3
     - +4.7 / +11.0
     - +1.3 / +3.6
     - 128

Sign-off figures are from the working build's whole runs: the lane at
commit a7135b9, the top at 66f97c9 with the margin of 14 ps (both SIGNOFF
PASS, 28 and 29 checks), and the own checks on their final data, all
passing with every deliberate fault caught. The top: 168.4 mW on the
workload at TT (leakage 1.228 mW), static IR drop 1.36% against its 1.8%,
52,013 placed cells and 9,043.9 um2 of cells at its own level, 4.802
Gpixel/s on the bench at 833 ps. Clock insertion 509.3 ps at SS and skew
33.1 ps over both levels; SLVT 3.2% of the whole design (0.6% in the lane,
7.7% of the top's own cells). The lane: power on the workload at TT 22.33 mW (leakage 0.403 mW), static
IR drop 0.89% against the lane's 1.2%, 22,852 placed cells and 3,373.8 um2
of cells, utilization 53.2% at placement and 56.0% routed in release 1.0's
core, and no global-routing overflow.

The release run of commit 6626b59 (``runs/signoff_clean.rst``, section
"Release 1.2") rebuilt both levels of the grade from a clean clone to the
same final DEFs and gave the same figures with the release bars (SIGNOFF
PASS, 29 and 30 checks with the lock compared). The table below is the grade
against revision 1.1 at 940 ps, written by ``make grade-table`` in that run
from the four sign-off reports and the own checks of both revisions
(``doc/tables/grade_1200mhz.rst``). The top's utilization is the sign-off
command's figure, which counts the lanes and banks as macros (38,228.7 um2
in the grade) against the top's core of 44,700.1 um2, and so lies above
100%; it compares the two revisions only with each other.

.. include:: ../doc/tables/grade_1200mhz.rst

Not run or left open: TT is not timed by the flow; the swap's 30% gain is an
estimate that the rounds correct, not a measured figure per cell; the
router's threshold repair was not tried with a narrower set of moves.

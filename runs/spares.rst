Release 1.3: spare cells in the grade's base
============================================

Release 1.3 is the 1.2 GHz grade laid out again with spare islands at both
levels, so that a later fix can be wired in metal only, and with the hold
delay of the pixel input's gated port registers moved ahead of their enable
gates. The plan is in the floorplan description ("Spare cells" and "Hold at
the pixel input"). The RTL, constraints and outlines are release 1.2's.
Figures below come from the working build at commit 41ca509 and from the
whole sign-off runs of both grade configurations with ``--record`` on it,
unless a line names another run.

Insertion
---------

The first insertion placed islands by k-means over the placed cells. It
followed the cells' density, so the lane's reach came to 28.3 um and the
top's to 64.6 um, and at the top no island reached the logic in the
channels between the lanes and banks: the centres were kept 8 um clear of
every macro, which left no free cell in a 10 um channel. Two changes fixed
that: k-means runs on the 2 um tiles that hold logic, each counted once, and
the centres keep only the macros' 2 um halo clear. The lane's reach fell to
24.2 um and the top's to 36.2 um at placement. Two top islands found their
rows full and moved 12.3 and 3.0 um outwards.

Two faults of the first script were found by the checks and the sign-off:
the spare flops' clock pins, which Liberty types as clock pins, were passed
over and left open (the top's tree stage stopped on them, and the floorplan
check failed them), and each tie cell and its net had the same name, which
the sign-off's netlist reader refused (``Cannot add cell
`\spare_i00_tie_0' because a signal with the same name was already
created``), with the tie nets then read as having no parasitics. Both were
fixed in the script, and the tie nets are now named ``..._net``.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Spare area (um2)
     - Share of placed cells
     - Reach at the final layout (check's limit)
   * - lane
     - 16
     - 464
     - 52.49
     - 2.0%
     - 25.4 um (28 um)
   * - top, own cells
     - 37
     - 1,073
     - 121.38
     - 2.0%
     - 40.6 um (45 um)

The reach is the Manhattan distance from the farthest logic cell, the clock
tree's aside, to the nearest spare of each type. At the top it is set by
the pixel input and by port buffers on the south edge. ``make spare-fault``
took island 1 out of each placed level. The lane's check then failed with
15 islands and a reach of 39.6 um, and the top's with 36 islands.

Hold at the pixel input
-----------------------

In the first routed top with spares, before the change, 43 of the
``head_data`` registers still had one or two hold cells between their enable
gate and D, as at release 1.2. The routed change now takes those cells out
(44 in the run of commit 41ca509), keeps the gate's output net as it is,
and puts 69 delay cells on the data branches. A first version put its cells
at the gate's inputs, and one gate (``_50086_``, an AND3) also fed another
register's setup path: the routed top's setup fell from +19.9 to +0.2 ps.
Cells now go only to an input whose setup slack at SS is at least 60 ps. A
second stop came at global route, where hold read -1.6 ps at
``skid_data[21]`` after the incremental route with a 5 ps repair margin, so
the grade's global route keeps 9 ps.

Flat timing over both levels, own check, before (release 1.2's release run
of commit 6626b59) and after (commit 41ca509), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup SS, before
     - Setup SS, after
     - Hold FF, before
     - Hold FF, after
   * - ``u_pixel_input.head_data``
     - +1.3
     - +28.4
     - +4.6
     - +9.5
   * - ``u_pixel_input.skid_data``
     - +126.0
     - +112.5
     - +3.6
     - +8.4
   * - ``u_fabric_port.fill_in_*``
     - +36.0
     - +28.9
     - +5.2
     - +8.0
   * - whole design
     - +1.3
     - +20.4
     - +3.6
     - +8.0

Sign-off
--------

Both grade configurations gave ``SIGNOFF PASS`` on the base with spares,
with ``--record``, without an entry for the spares:

.. code-block:: text

   SIGNOFF PASS isc_lane_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isc_top_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - lane setup / hold (ps)
     - +20.7 / +9.3
     - +21.9 / +9.5
   * - top setup / hold (ps)
     - +4.7 / +11.0
     - +23.5 / +11.9
   * - lane / top placed cells
     - 22,852 / 52,013
     - 22,972 / 52,916
   * - lane / top power at TT on the workload (mW)
     - 22.33 / 168.4
     - 22.43 / 169.2
   * - static IR drop, lane / top (limits 1.2% and 1.8%)
     - 0.89% / 1.36%
     - 0.89% / 1.52%

The top's drop rose by 0.16 points with the same grid. It is not traced
here to a cause, and stays within the top's share.

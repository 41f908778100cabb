Hand-off set and the reading of its views
=========================================

The hand-off set of both levels was gathered by ``make handoff`` and every view
was read once by the tool that consumes it (``make handoff-check``). The run
used the scripts of commit d0da333 with the hand-off files not yet committed,
on a copy of the final databases, netlists, parasitics and GDS that the flow
had left in ``build/`` (the lane of commit c3ab0b6, the top before the hold
repair of commit e2d5fae). The flow targets were not run again; the views
were rewritten from that copy with the changed view scripts.

Contents
--------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``isc_top.gds``
     - the top with each lane as a reference to an empty ``isc_lane`` cell
   * - ``isc_top_flat.gds``
     - the merged GDS, the lane's layout in that cell
   * - ``isc_lane.gds``
     - the lane
   * - ``isc_top.lef``, ``isc_lane.lef``
     - abstracts
   * - ``isc_{top,lane}_{ss,tt,ff}.lib``
     - timing views, one session a corner
   * - ``isc_top.v``, ``isc_lane.v``, ``*.spef``
     - final netlists and their extraction
   * - ``isc_{top,lane}.{func,shift}.{ss,tt,ff}.sdc``
     - constraints that stand alone, one file a level, mode and corner
   * - ``SHA256SUMS``
     - checksums of the above

The constraints budget every port from the clock tree's mean arrival at the
registers, by a reference register that the sign-off helper chooses. The
hand-off copy is resolved to numbers by ``flow/handoff/resolve_sdc.tcl``. It
reads the level's constraints on its final layout (the top flat over both
levels, as sign-off reads it, so that the lanes' registers count in the mean),
and writes each port delay against the clock edge at ``clk`` with the
reference register's arrival added. An input takes the late arrival for
setup and the early one for hold; an output takes the early one for setup and
the late one for hold. The clock is set propagated, so the file serves the
netlist and the Liberty view alike.

.. list-table:: Reference register of the functional constraints
   :header-rows: 1

   * - Level
     - Corner
     - Mean arrival (ps)
     - Reference early (ps)
     - Reference late (ps)
   * - top, flat
     - SS
     - 494.67
     - 465.75
     - 538.17
   * - lane
     - SS
     - 206.19
     - 189.45
     - 222.93

Measured on the top alone, with the lanes as Liberty cells, the mean was
491.59 ps and the reference register another one, 10.5 ps earlier. The
resolved inputs then read 10 ps more setup slack than the flat timing, which
is why the top is resolved flat.

Changes to the views
--------------------

The top's abstract had blanket obstructions on M8 and M9 over its supply
pins. The view script now leaves obstructions out on the layers of the supply
pins, so the abstract obstructs M1 to M7 and has VDD and VSS on M8 and M9.

Both levels' views were written under the functional case analysis, which
held ``scan_en`` at 0 and left it without any timing group in the lane's
Liberty (``scan_in`` and ``scan_out`` had theirs). The view scripts now lift
that case analysis before the views are written. ``scan_en`` then has setup
and hold arcs at every corner of both levels, and every other table of the
six views is unchanged to the last digit. The top's shift constraints on its
own layout, with the new lane views, time 8 paths into and out of the lanes'
scan pins at SS and FF with no unconstrained ends (through ``u_lane*/scan_in``
hold +84.4 ps, ``u_lane*/scan_out`` hold +121.3 ps at SS).

What was read with what
-----------------------

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - GDS
     - KLayout: four references to an empty ``isc_lane`` in ``isc_top.gds``; the merged top's own shapes and
       instances equal, its ``isc_lane`` equal to the lane's GDS
     - pass
   * - LEF
     - the placer, with the technology LEF: pins, obstructions, one instance placed (the lane upright and
       mirrored)
     - pass; top 529 signal pins on M4 to M7, all on the outline; lane 391 on M4
   * - Liberty
     - own arc listing: clocked arcs on ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
     - pass at SS, TT and FF, both levels
   * - SDC and Liberty
     - OpenSTA with a wrapper that instantiates the block, ``check_setup``
     - top pass; lane fails (below)
   * - SPEF
     - the router's timer, on the final netlist
     - pass; top 12 and lane 40 drivers without parasitics, none of them with loads

Port timing
-----------

Each port group was timed three ways at each corner and mode: flat with the
constraints as written (sign-off's view, from the procs of
``scripts/flat_timing.tcl`` on the flow's extraction), flat with the resolved
constraints, and the Liberty view under the resolved constraints. The top
has no configuration port, since configuration packets arrive on the pixel
input.

.. list-table:: Top, functional mode, SS, slack in ps
   :header-rows: 1

   * - Group
     - Check
     - Flat, as written
     - Flat, resolved
     - Liberty, resolved
   * - pixel in (inputs)
     - setup / hold
     - 31.79 / 72.75
     - 31.79 / 72.75
     - 30.68 / 73.79
   * - pixel out (outputs)
     - setup / hold
     - 77.02 / 57.97
     - 55.98 / 36.94
     - 54.78 / 36.98
   * - fill (inputs)
     - setup / hold
     - 31.43 / 69.91
     - 31.44 / 69.90
     - 31.68 / 69.54
   * - drain (outputs)
     - setup / hold
     - 125.19 / 49.75
     - 104.16 / 28.72
     - 102.99 / 28.52
   * - reset
     - setup / hold
     - 44.35 / 62.26
     - 44.35 / 62.25
     - 44.03 / 62.40
   * - scan (outputs)
     - setup / hold
     - 92.73 / 113.59
     - 55.28 / 92.56
     - 53.72 / 92.70

.. list-table:: Largest differences over all groups, in ps
   :header-rows: 1

   * - Level
     - Corner
     - Resolved against written, outputs
     - Liberty against flat, both resolved
   * - top
     - SS / TT / FF
     - -37.45 / -28.95 / -29.20
     - -1.56 / -1.36 / -1.34
   * - lane
     - SS / TT / FF
     - -13.35 / -9.34 / -3.18
     - -1.11 / -0.71 / -0.59

Inputs resolve exactly (within 0.01 ps) in both modes. Outputs lose the
credit for the clock path that their register shares with the reference
register, which sign-off gives per path and a number cannot carry: 21.0 ps
at SS on most of the top's outputs and 37.5 ps on ``scan_out``. The resolved
constraints are therefore pessimistic there and never optimistic. The
Liberty views agree with the flat timing under the same constraints within
1.6 ps, against a margin of 5 ps. The shift mode gives the same differences.

Deliberate faults
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - GDS
     - the merged GDS given as the one with references
     - fail: ``isc_lane`` is not empty
   * - LEF
     - the flow's former top abstract
     - fail: obstruction on M8 and M9, above M7
   * - scan arcs
     - the flow's former lane view
     - fail: ``scan_en`` setup and hold missing
   * - standalone SDC
     - a resolved file that sources the sign-off helper
     - fail
   * - resolved SDC
     - a pixel input delay 5 ps later
     - fail: input delay off by -5.00 ps
   * - SPEF
     - the lane's extraction without one loaded net
     - fail: 1 loaded net has no parasitics

On the release layout
---------------------

The same set was built and read again by ``make signoff`` from a clean
checkout at commit 457d1e7 (``runs/signoff_clean.rst``), on the layouts of
that run, with ``make handoff`` rebuilding nothing and ``make handoff-check``
ending with ``hand-off checks: PASS``. Every check above passed, at every
level, mode and corner. The lane's view check now accepts as ends without
arcs exactly the eight write-back bits that the interface specification ties
low, and fails otherwise: with ``wr_data[127]`` left off that list it failed
at every corner (``FAIL: check_setup: Warning: There are 8 unconstrained
endpoints``).

.. list-table:: Largest differences over all groups on the release layout, in ps, both modes alike
   :header-rows: 1

   * - Level
     - Corner
     - Resolved against written, outputs
     - Liberty against flat, both resolved
   * - top
     - SS / TT / FF
     - -41.91 / -22.82 / -30.44
     - -1.46 / +1.30 / -1.45
   * - lane
     - SS / TT / FF
     - -13.35 / -9.34 / -3.18
     - -1.11 / -0.71 / -0.59

The largest loss of the resolved constraints is now on the top's fill credit
output (41.9 ps at SS); it is pessimistic, as before, and the Liberty views
agree with the flat timing within 1.5 ps.

Open
----

- The matching ``rd_data`` bits of the lane (31:30 of each slice, unread by
  the lane) have no timing group in its views either.
- OpenSTA stopped with a segmentation fault in the SPEF check of the lane, so
  the check runs in the router's timer; the annotation proc of
  ``scripts/flat_timing.tcl`` also stopped there on the lane alone.
- The deliberate faults of the first run were made by hand. After release
  1.2, ``make handoff-fault`` (which ``make signoff`` now runs after
  ``handoff-check`` for each revision) writes three: the lane's SS view
  without ``scan_en``'s arcs, the lane's view timing table moved by 10 ps
  against the 5 ps margin, and the flat GDS with one shape of the lane
  removed. It was run on the sets of release 1.0, revision 1.1 and the grade
  left by the release run of 6626b59, and each fault was caught on each set
  (about 20 s a set), and again in the whole ``make signoff`` of commit
3be9a4d, where it passed for all three sets. The other parts of the read-back
  (the abstracts read by the placer, the SPEF read with the netlist, the
  constraints' helper lines and the top's shift paths through the lanes) have
  no scripted fault.

Revision 1.1
------------

Revision 1.1 changes the lane alone (the predistortion's correction rounded
to nearest). Its set was gathered from the changed lane's final data and
views, the top's release 1.0 database, netlist, parasitics and DEF, and the
top's flat GDS and views rebuilt on the changed lane. Release 1.0's set was
gathered again into its own folder from the release data. The run used the
scripts of commit 1cfc561 with the hand-off files not yet committed. The
flow targets of both revisions found every stage up to date and rebuilt
nothing; each stage's inputs were checked against its stamp beforehand.

.. code-block:: text

   make handoff HANDOFF_REVISION=1.0
   make handoff
   make handoff-check HANDOFF_REVISION=1.0
   make handoff-check
   make handoff-compare

With ``HANDOFF_REVISION=1.0`` the commands that make gives for the set and
its checks are those of the release's own hand-off, but for the folders
(``build/handoff_1.0`` and ``build/checks/handoff_1.0``), and the check
reproduced the figures of the release run above to the last digit.

.. list-table:: Verdicts of ``make handoff-check``
   :header-rows: 1
   :stub-columns: 1

   * - Check
     - Release 1.0
     - Revision 1.1
   * - GDS, abstracts, scan arcs (both levels, SS, TT, FF)
     - PASS
     - PASS
   * - parasitics, lane
     - PASS, 40 drivers without, none with loads
     - PASS, 115 drivers without, none with loads
   * - parasitics, top
     - PASS, 12 drivers without, none with loads
     - PASS, 12 drivers without, none with loads
   * - port timing, both levels, modes and corners, and the top's shift
       paths through the lanes at SS and FF
     - PASS
     - PASS
   * - last line
     - ``hand-off checks: PASS``
     - ``hand-off checks: PASS``

.. list-table:: Largest differences over all groups, in ps, both modes alike
   :header-rows: 1

   * - Level
     - Revision
     - Resolved against written, outputs (SS / TT / FF)
     - Liberty against flat, both resolved (SS / TT / FF)
   * - top
     - 1.0
     - -41.91 / -22.82 / -30.44
     - -1.46 / +1.30 / -1.45
   * - top
     - 1.1
     - -41.91 / -22.83 / -30.44
     - -1.46 / +1.30 / -1.45
   * - lane
     - 1.0
     - -13.35 / -9.34 / -3.18
     - -1.11 / -0.71 / -0.59
   * - lane
     - 1.1
     - -13.35 / -9.23 / -10.76
     - -1.11 / -0.72 / -0.60

The lane's resolved constraints at FF now lose 10.76 ps on an output against
the constraints as written, where release 1.0's lost 3.18 ps. Its reference
register at FF is another one, with 0.93 ps more early arrival, and the
credit that a number cannot carry depends on which register it is. The loss
is pessimistic, as before.

``make handoff-compare`` wrote the two tables of the integration notes
(section "Hand-off views"). In short:

.. list-table:: Revision 1.1 against release 1.0
   :header-rows: 1
   :stub-columns: 1

   * - Files
     - Against release 1.0
     - Figures (release to revision)
   * - ``isc_lane.lef``, ``isc_top.lef``
     - identical
     -
   * - ``isc_top.v``, ``isc_top.spef``
     - identical
     - 52,286 cells, 54,313 nets; 54,301 nets in the extraction
   * - ``isc_lane.v``
     - changed
     - 21,597 to 21,921 cells, 25,166 to 25,565 nets
   * - ``isc_lane.spef``
     - changed
     - 25,165 to 25,528 nets, 12,421.4 to 13,318.9 fF
   * - ``isc_lane_{ss,tt,ff}.lib``
     - changed
     - every one of 752 arcs moved; clock-to-output up to +38.4 ps at SS
       (``wr_data[32]``), setup and hold up to 1.6 ps; pins and arcs
       unchanged; area 3,477.863 to 3,519.402 um2
   * - ``isc_top_{ss,tt,ff}.lib``
     - changed
     - 18 or 19 of 1,060 arcs moved, at most 0.45 ps; pins and arcs
       unchanged; area 33,972.513 to 34,138.669 um2
   * - ``isc_lane.gds``, ``isc_top_flat.gds``
     - changed
     - the ``isc_lane`` cell alone, 159,822 to 165,162 shapes
   * - ``isc_top.gds``
     - changed
     - same records but for the dates of writing
   * - ``isc_lane.*.sdc``
     - changed
     - port delays moved by at most 0.93 ps
   * - ``isc_top.*.sdc``
     - changed
     - at TT port delays moved by at most 0.07 ps; at SS and FF the comment
       on the mean clock arrival alone

The comparison fails on a bad input. With ``isc_lane.spef`` removed from a
copy of the revision's set it ended with ``FAIL: isc_lane.spef: in
build/handoff_1.0 only`` and ``hand-off comparison: FAIL``, and with a copy
whose ``isc_top_tt.lib`` was cut short with ``FAIL: ...isc_top_tt.lib: 2684
braces open and 2680 closed``. Neither wrote a table.

Not run: sign-off on either revision, the flow stages (up to date), the
deliberate faults of the hand-off checks on revision 1.1, and the
equivalence of the changed lane, which belongs to the change's own record.
The top's GDS with the lanes as references is written with dates, so its
checksum differs between two runs on the same data.

Verification plan
=================

The engine is verified at the ports of ``isc_top`` by one self-checking
testbench, ``isc_top_tb``, with the RTL of both levels and the SRAM models.
The testbench plays the scaler, the timing controller and the memory fabric.
It keeps its own model of the engine, written from the *Interface
specification* and from section "Arithmetic" of *Image-sticking compensation
engine: specification*, and compares every output transfer and every drained
word with it, value, flags and order. The workload, modes and edges runs also
compare with case files written by the reference model, so the two models are
checked against each other.

The fabric model answers each fill credit and each drained word after a set
delay, by default the specification's bound of 8 cycles (``+fabric_latency=N``
changes it). It counts credits on both streams and fails a fill word that the
engine did not grant, a drained word without a held credit and more than 16
drain credits outstanding. The pixel output must keep its transfer and flags
while ``pix_out_ready`` is low.

Runs
----

A run is chosen by ``+test=NAME``, and in revision 1.7 one phase of a run by
``+phase=NAME`` (``make low-power-eco3-bench-base`` runs each fault's phase
alone). The sign-off command builds the testbench in Verilator and runs every
entry of the bench's ``plusargs`` in ``design.json``. Together the twelve runs
take 25 to 30 seconds in Verilator, and 42 to 53 s in revision 1.7, whose
sustained-rate phase alone takes 14 to 17 s; the sign-off's bench check took
65 s including its own work. ``make sim-bench`` (in
``tools/sim_bench.mk``) runs the same twelve in the simulator, in about 20
seconds, and all pass there too.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Specification (interface unless named)
   * - ``workload``
     - case ``workload``: W 3840, H 8, five compensated frames, tables and
       coefficients loaded by packets, 20 idle cycles a line
     - every value against the model and the case files; rate over lines 1
       and up of each frame, printed as ``workload_pixels_per_offered_cycle``
     - "Frames and lines", "Fill and drain streams"; "Arithmetic"
   * - ``stalls``
     - W 1024, H 5, random input gaps, random and patterned ``pix_out_ready``,
       a 20-cycle fabric, random fill and drain pauses, 16 drain credits held
       with none granted for 600 cycles
     - values, flags and order; exactly 16 words on 16 held credits; rate
       not judged
     - "Fill and drain streams", "Top ports"
   * - ``config``
     - blanking transfers, empty and unlisted packets, every register with its
       ignored bits, a table packet as the first blanking transfer, a packet
       cut by ``pix_in_sof``, ``WIDTH`` 0 and ``HEIGHT`` 0; in revision 1.7
       phases ``settings_a`` (``HEIGHT`` written while frames under the old
       settings follow, the last line 48 transfers long), ``settings_b``
       (``WIDTH`` written and the last old frame cut at line 1) and
       ``last_word`` (``HEIGHT`` written and the last old frame cut after its
       first transfer)
     - pass-through of blanking, table writes held 32 cycles, decoded
       registers through the outputs; no fill credit under new settings
       before the old frame has ended and drained, the new settings from the
       right frame, no assertion
     - "Configuration registers", "Configuration packets", "Mode and geometry
       changes"
   * - ``back_to_back``
     - W 3840 lines with no idle cycles; in revision 1.7 then phase
       ``sustained_rate``: three frames of 3840 x 20 with no idle cycle, then
       three with 20 idle cycles before each line, the fabric answering every
       credit and drained word in exactly 8 cycles
     - values; every line from line 1 of the first frame must take every
       offered transfer; ``FIGURE pixels_per_offered_cycle`` is the worst
       line's rate, which the goal ``pixel_rate_gpixel_s`` reads
     - "Frames and lines", "Fill and drain streams"
   * - ``modes``
     - case ``modes``: W 3840 to 1920 and back, H 6 to 4, leaving and
       entering compensation, ``CLEAR_STATE``, from random fabric memory; in
       revision 1.7 phases ``reentry`` (compensation left with a cut frame and
       entered again), ``zero_a`` (zero-state frames with lines ending early,
       from memory never written) and ``zero_b`` (zero-state frames cut after
       their first transfer, at four widths)
     - frames that must start from zero state, word by word; zero words and
       slices for whatever a zero-state frame did not update; a cut zero-state
       frame leaves the zero state pending
     - "Mode and geometry changes"
   * - ``odd_height``
     - H 5 at W 1920, then H 1
     - the slot of each frame's line 0 alternating
     - "Ordering in the state buffer"
   * - ``edges``
     - case ``edges``, early frame starts after and inside a line, a fill
       word without ``fill_sof``, two 5-transfer lines before a frame start,
       a line of 4,100 transfers; in revision 1.7 phases ``credit_hold``
       (five words without ``fill_sof`` with 16 credits outstanding),
       ``write_queues`` (W 256 lines of 64, 5, 2, 1; 64, 1, 1, 1; 64, 14, 13, 2
       and 64, 21, 1, 1 transfers at the fabric's bound) and
       ``write_queues_random`` (random early line ends at W 256 and 1024)
     - uncompensated frames, discarded fill words, resumption with the
       drained state; no fill credit until every credit is answered after an
       out-of-step word; no queue overflow and every write-back drained
     - "Frames and lines", "Resynchronisation of the streams", "Ordering in
       the state buffer"
   * - ``reset``
     - a power-up reset, then a 32-edge reset in mid-frame with input,
       output and drain transfers at edge R, noise on ``fill_valid`` and
       ``drain_credit``, a transfer and a drain credit at edge S; then a
       zero-state frame with every red code in one bin and red weighted sums
       28 above a multiple of 4096, and a lone write of ``DECAY[0][0]``
     - the reset table edge by edge; bypass frames with ``pix_in_ready``
       high; tables kept, registers at their reset values; the red residual
       one below a step, and term 0's write kept out of term 2
     - "Reset"
   * - ``pause``
     - W 3840, H 16, a 180-cycle fill pause inside line 4
     - rate back to 4 from line 7
     - "Fill and drain streams"
   * - ``reset_traffic``
     - five 32-edge resets at W 256, each at an edge where one interface is
       busy (below), each followed by a new configuration and compensated
       frames
     - the reset table edge by edge; the table payload taken at edge R
       discarded; frames after each reset against the model
     - "Reset", "Fill and drain streams"
   * - ``reset_random``
     - a start from random state, a reset of exactly 32 edges, a table packet
       offered from edge S, a drain credit at edge S, fill credits answered
       after 1 cycle
     - the start was random; first transfer at S+9, first payload at S+10;
       two compensated frames
     - "Reset"
   * - ``coefficients``
     - coefficient packets directly behind a frame's last active transfer,
       the same registers written again with other values, a table packet
       after them, the frame start directly behind the last payload
     - each frame uses the last values written before its ``pix_in_sof``
     - "Lane partition ports", "Configuration packets"
   * - ``coefficients``, then black frames (revision 1.4 only; the bench
       allows twelve runs, so the black frames continue this run and also run
       alone as ``black``)
     - after a reset, W 256, H 3, most codes 0 or 1; bin 0 of every color
       with gain 0 and offset -256 or gain 1 and offset -1, decay 4095 and weight 128 so that
       R stays at most 2,047; frames after a reset with compensation written
       in the blanking, after leaving and re-entering compensation, and after
       a second reset with the entries swapped
     - a black input of a compensated pixel leaves as 0 in every case (256 or
       1 under revision 1.1's rule, checked code by code apart from the model),
       x = 1 compensated as before, x = 0 and 1 unchanged in bypass frames and
       beyond the line's width
     - "Top ports", "Lane timing"; the plan's "Arithmetic"

Reset cases
-----------

The reset table of section "Reset" is checked in every run that resets, at
edge R, at every edge from R+1 to S, and from edge S on: ``pix_in_ready`` low
to S+8 and high at S+9 in bypass, ``pix_out_valid`` low until a transfer is
taken after reset (so nothing left in the output FIFO can leave),
``fill_credit`` low to S+8 and never high in bypass, no drained word before
the fabric has granted a credit after S, and the three flags low from R+1
until the first transfer or word. The testbench also checks that each of its
resets lasts at least 32 edges and prints S - R.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - How
   * - reset asserted in mid-traffic, on each interface alone
     - ``reset_traffic``
     - R falls on an edge at which a pixel is taken mid-line (pixel input),
       at which ``pix_out_valid`` is high with ``pix_out_ready`` held low and
       the input stalled (pixel output), at which a fill word arrives with
       more credits held (fill), inside a drain burst (drain), and at which a
       table payload is taken (configuration)
   * - reset with every interface busy at once
     - ``reset``
     - input, output and drain transfers at edge R
   * - access in the first cycle that the specification allows
     - ``reset_random``, and every run for the pixel input
     - a transfer offered from edge S is taken at S+9, the next at S+10; a
       drain credit at edge S is counted; the first fill credit is answered
       at the next edge. A fill word cannot come earlier, because no credit
       is granted in bypass
   * - minimum reset from a random start
     - ``reset_random``
     - exactly 32 edges from a random state; every reset of
       ``reset_traffic`` is also exactly 32 edges, from states reached in
       traffic
   * - fabric endpoints reset with the engine
     - ``reset``, ``reset_traffic``
     - at edge R the fabric model drops its fill credits, its words in flight
       and its drain credits, and restarts at word 0 with ``fill_sof``; the
       run prints what it dropped

A random start needs the simulator's help. The sign-off command builds the
testbench in Verilator with ``--x-initial unique``, and the run's entry adds
``+verilator+rand+reset+2``, so the sign-off's own run starts from random
state. The run fails if ``pix_out_data`` and ``drain_data``, which have no
reset, read all zeros or unknown before the first edge. In the simulator the
same run needs its two-state random start on ``isc_top`` (see tools/).

Configuration writes from payloads taken before edge R may or may not land,
which the specification leaves open. ``reset_traffic`` writes those entries
again after the reset and checks only the entry of the payload taken at R.

Models
------

The reference model (``model/isc_ref.py``) computes the pixel output and the
drain stream bit for bit at transaction level. Its self-tests
(``python3 -m pytest -q model/test_isc_ref.py``) cover the arithmetic for
``TIME_CONSTANTS`` of 2, 3 and 4 and regenerate the case files byte for
byte. The Murphi models (``model/murphi``) check the ordering rules of the
state buffer: ``pointers.m`` over every interleaving of the four pointers,
``arbiter.m`` as a cycle model of the banks, the arbiter and both credit loops
at W 3840 (``make -f model/model.mk model``).

Coverage and mutants
--------------------

Figures from the sign-off command's run ``bench2`` (checks lock, design,
bench, coverage and mutants), on commit 05e711c with this testbench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bar
   * - lines covered
     - 100% (986 of 986)
     - 90%
   * - branches covered
     - 100% (314 of 314)
     - 90%
   * - mutants caught over all modules
     - 29 of 30 (one more proved equivalent by the command)
     - 26
   * - mutants caught in control logic
     - 17 of 20
     - 14

The top's draw repeated as the sign-off command's run ``lanemut_top`` on
commit cdb17df with this testbench gave the same figures and the same four
survivors.

The lane's own draw (``signoff/isc_lane.toml``) mutates the lane's RTL in all
four lanes and runs the nine runs that the lane's design file lists. Figures
from the sign-off command's run ``lanemut`` (same checks), on commit cdb17df
with this testbench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bar
   * - lines and branches covered
     - 100%
     - 90%
   * - mutants caught over all modules
     - 29 of 30
     - 26
   * - mutants caught in control logic
     - 19 of 20
     - 14

The top's four survivors (11, 95, 96 and 102) and the lane's two (17 and 100)
were each applied to a copy of the RTL, and all twelve runs pass on every
copy. All six are answered by proofs, which ``formal/formal.mk`` runs:

.. list-table::
   :header-rows: 1

   * - Target
     - Proves
     - Time
   * - ``formal-mutants``
     - for the top's mutants 96, 102 and 11 (``formal-top-mutants``), and
       for the lane's mutants 17 and 100 and the top's mutant 95, which lies
       in the lane's control (``formal-lane-mutants``), that no output that
       the specification defines changes
     - about 10 and 12 minutes
   * - ``formal-fault``
     - the proof of mutant 96 with a one-edge reset, of mutant 17 with the
       lanes' own reset stage cut free, of mutant 100 with the decoder's
       address to the lanes cut free and of mutant 95 with the decoder's
       ``cfg_valid`` cut free, at each of which the mutant is seen; the
       target passes only if every one of these proofs finds a
       counterexample
     - about 2 minutes

Each proof is a bounded model check of ``isc_top`` with the SRAM macros and the
lanes cut to free outputs (for mutant 11 only the lanes' data path is cut, so
that their read requests follow the pixels). The mutant's changed register is built beside the
original as a shadow from the same start state, and the proof asserts that the
shadow differs only where no defined output sees it: mutant 96's decoder never
issues a lane write while its own reset is low, mutant 102's pipeline differs
only while ``rst_n`` holds ``drain_valid`` low and ``drain_data`` agrees
whenever ``drain_valid`` is high, and bank 2's output register under mutant 11
agrees whenever the crossbar takes it. For the lane's mutants only the lanes'
data path is cut: mutant 17's read request differs only while the crossbar's
reset for that lane is low, and the crossbar's row and bank registers that it
loads agree whenever a bank or the return mux takes them, and under mutant 100
no lane holds a table write for color 3 from its own reset on. Under mutant
95 a shadow of lane 1's active decay coefficients agrees with them, from the
lane's own reset on, in every cycle in which a compensated pixel is at the
state stage. The start state is free apart
from ``rst_n``: it is high for three edges before R with the reset pipeline
settled, which covers a reset that begins 6 or more edges after the previous
one, and a second run of each proof starts inside a first reset and puts R 1
to 10 edges after its end. Every reset lasts at least 32 edges. The bounds
reach S+19 and S+15, and S+49 for mutant 95, whose first compensated pixel
at lane 1's state stage comes at S+29 at the earliest.

Revision 1.1
------------

Revision 1.1 runs the same twelve runs on its patched copy of the RTL and the
testbench, whose own model rounds the correction to nearest. Two things
change in run ``reset``. The residual check uses gain 418, which puts the
rounding point between 24 G and 25 G, so that a residual lowered by one still
moves the code; gain 511 did that for the floor only. Three more frames from
zero state take red term 2 alone in the weighted sum (stress 19, decay 1051,
weight 4095, gain 511), so that an error of 17 or more downwards in the
update's adder tree moves the rounded correction. They catch lane mutant 0 of
the revision's draw, a stuck bit in that adder tree that release 1.0's run
``odd_height`` caught only because one of its bins sat on a floor boundary.
The revision's draw leaves the top's survivors 11, 95, 96 and 102 and the
lane's 17 and 100 at the same lines with the same changes, and
``formal/formal.mk`` runs the same proofs on the revision's RTL
(``CHECK_REVISION=eco1``). The model's own tests of the rounding run in
``make eco1-model-test``.

The 1.2 GHz grade
-----------------

The grade is revision 1.1's RTL and testbench, unchanged, so its function is
verified by revision 1.1's runs at the grade's period. The sign-off runs all
twelve at ``+period_ns=0.833`` with the fabric model at its bound of 8 cycles
(``isc_lane_1200mhz``, ``isc_top_1200mhz``), and ``make grade-rates`` runs the
workload at 8 and at 9 cycles as a measurement for chip integration: 4.0
pixels per offered cycle (4.802 Gpixel/s) at 8 and 3.60 (4.320 Gpixel/s) at
9, which the bench prints and does not judge. The testbench is cycle based, so
the period changes only the figures in nanoseconds. Its mutants and coverage
run again in the grade's sign-off, and its draw leaves the same survivors as
revision 1.1's, whose proofs serve the grade (``CHECK_REVISION=1200mhz`` takes
revision 1.1's proof lists). Every own check runs on the grade's final data
(``make checks check-faults CHECK_REVISION=1200mhz``), each with its fault.

Known weaknesses
----------------

* Survivor 95 is proved only to S+49, which holds about 20 cycles of
  compensated pixels, and not for a reset closely behind another. Beyond the
  bound it is argued. The inverted gate loads the decay coefficients in every
  cycle except at a frame start, which differs only if a coefficient write
  reaches lane 1 in the cycle of the frame's first pixel or between that pixel
  and a later compensated pixel of the frame. The configuration path to the
  lanes has exactly the pixel path's length and a packet's first payload
  follows its header, so a write reaches a lane at least two cycles after the
  frame's last active pixel and at least one cycle before the next frame's
  first. Both margins lie inside the proof's bound, and the ``coefficients``
  run sits at them.
* The lane's draw runs nine of the twelve runs (the lane's design file lists
  neither ``reset_traffic``, ``reset_random`` nor ``coefficients``), so a
  check that the lane's mutants need must sit in one of the nine.
* The proof of mutant 100 was not run for a reset closely behind another.
* The proofs of mutants 102, 11, 17, 100 and 95 are bounded. Beyond the bound the
  argument is structural. The data registers that mutants 102, 11 and 17 load
  extra are loaded again, in order, by the next drained word, the next read of
  bank 2 or the next read request before any output uses them. Mutant 100
  needs a table address for color 3, which the decoder never sends.
* The proofs cover the top's own logic; the memories and the lanes (or their
  data path) are cut. They start both the mutant and the original from one
  state.
* ``drain_data`` and ``pix_out_data`` are not checked while their valid is
  low, where the specification gives them no value. The sign-off's mutant
  draw counts every output in every cycle, so a mutant that changes only those
  cycles survives it.
* Only ``reset_random`` starts from random state in Verilator; the power-up
  reset of the other runs starts from zeros.
* ``edges`` fails from a fabric latency of 11 cycles on, where its early frame
  start behind two short lines finds line 2 drained only up to the fill's
  word, which the specification allows. Why ``back_to_back`` keeps a rate of
  4 up to 12 cycles while ``workload`` drops at 9 was not looked into.
* A fabric that keeps running through the engine's reset is not tested; the
  engine cannot detect it.

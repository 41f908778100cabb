Port faults mended, revision 1.7
================================

Seven faults were found at the ports of ``isc_top`` in revision 1.6 and
release 1.0. All of them lie in RTL that every revision shares. Revision 1.7
mends them in the product's revision: it is revision 1.6 with the top's RTL
changed and the top laid out again, around revision 1.6's routed lane, which
does not change. Revisions 1.0 to 1.6 keep every fault.

Sources
-------

Revision 1.7's sources are revision 1.6's patched copy with three patches,
``eco/eco3/rtl.patch``, ``tb.patch`` and ``model.patch``, applied by ``make
low-power-eco3-src`` without fuzz. The RTL patch changes four files of the
top (``isc_fabric_port.sv``, ``isc_pixel_input.sv``,
``isc_config_decoder.sv`` and ``isc_top.sv``); the lane's files do not
change. The regenerated cases equal revision 1.6's byte for byte, since no
case holds a zero-state frame with lines that end early.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Fault
     - Cause in revisions 1.0 to 1.6
     - Mend in revision 1.7
   * - 1, rate
     - The drain's credit loop took 16 cycles for 16 credits: a credit was
       registered, counted and only then offered to the arbiter, so the
       drain never made up a cycle lost to the lanes' bank reads.
     - ``drain_credit_ready`` also takes the registered credit
       (``drain_credit_in``), so a returned credit is spent in the cycle
       after it is sampled, a loop of 15 cycles.
   * - 2, write queues
     - Lines that end early close groups one cycle apart. The write-backs
       reach a lane's queue back to back while the drain and the fill hold
       the bank, and the two-word queue overflows. The shorter drain loop
       alone still left such overflows.
     - A transfer that closes a group waits until the previous close is
       four cycles old (``recent_closes``). Full lines close groups exactly
       four cycles apart and never wait.
   * - 3, settings inside a frame
     - Settings applied once both streams were quiet, which can happen
       before the last line of the frame, or an uncompensated frame after an
       early frame start, has ended.
     - The apply also waits for vertical blanking (``vertical_blank``).
       ``settings_landing`` masks the fill's stale discard flag for the
       three cycles that the apply takes to reach the pixel input.
   * - 4, ``last_word_known``
     - The geometry copies took the new values a cycle before the apply
       cleared the pop position.
     - The copies load at the apply, on the same edge.
   * - 5, re-entry after a cut
     - The apply cleared the pop position and ``realign`` but not
       ``discard``.
     - The apply clears ``discard``.
   * - 6, credit hold
     - The hold started only when the word with ``fill_sof`` was granted
       after the discard, and every dropped word freed a credit.
     - ``step_hold`` holds the credits from the cycle in which an
       out-of-step word reaches the FIFO head until every credit is
       answered.
   * - 7, zero-state frames
     - The zero state was cleared when the zero-state frame started, and
       left-out groups and the missing pixels of partial groups drained as
       filled.
     - The fill writes zero words for a zero-state frame (``zero_armed``,
       ``zero_frame``), and the zero state stays pending until a zero-state
       frame has ended all its lines compensated.

Bench and model
---------------

Each fault has a phase of an existing run, and the bench still has twelve
runs. ``+phase=NAME`` runs one phase alone. ``make low-power-eco3-bench-base``
runs revision 1.7's bench on revision 1.6's RTL and passes only when it
fails: each phase alone fails there and passes on revision 1.7's RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Run and phase
     - Fault
     - First failing line on revision 1.6's RTL
   * - ``config``, ``settings_a``
     - 3
     - ``ERROR cycle 925: fill credit for word 120 beyond the last line of
       frame 5, which runs with the old settings``
   * - ``config``, ``settings_b``
     - 3
     - assertion ``position_known`` (``isc_pixel_input.sv``)
   * - ``config``, ``last_word``
     - 4
     - assertion ``last_word_known`` (``isc_fabric_port.sv``)
   * - ``modes``, ``reentry``
     - 5
     - ``ERROR cycle 952: output 120 (frame 9 line 0 transfer 0)``, the
       frame passed unchanged
   * - ``modes``, ``zero_a``
     - 7
     - ``ERROR cycle 682: drained word 16 (frame 1 line 1 word 0)``, filled
       slices where zero ones were due
   * - ``modes``, ``zero_b``
     - 7
     - ``ERROR cycle 2671: output 1185 (frame 8 line 0 transfer 0)``, the
       resumed frame read old state
   * - ``edges``, ``credit_hold``
     - 6
     - ``ERROR cycle 1202: fill credit with 10 of the 16 credits held at the
       out-of-step fill word of cycle 1197 unanswered``
   * - ``edges``, ``write_queues``
     - 2
     - assertion ``queue_overflow`` of lane 1 (``isc_crossbar.sv``)
   * - ``edges``, ``write_queues_random``
     - 2
     - assertion ``queue_overflow`` of lane 1
   * - ``back_to_back``, ``sustained_rate``
     - 1
     - ``ERROR cycle 141958: sustained rate: frame 2 line 0 took 960
       transfers in 1022 offered cycles, the first refused at cycle 22315``

The phase ``write_queues`` also sends lines of 64, 14, 13, 2 and of 64, 21,
1, 1 transfers, which overflow a queue with the shorter drain loop when group
closes are not spaced. With the spacing taken out of revision 1.7's RTL (the
change of survivor 5 of its top draw), the phase fails on the assertion, and
with the assertions stripped, as the mutant runs have them, on ``drained word
3200 (frame 3 line 2 word 0)``.

The long run in ``back_to_back`` sends three frames of 3840 x 20 with no idle
cycle between lines or frames, then three with 20 idle cycles before each
line, with the fabric answering every credit and every drained word in
exactly 8 cycles. Every line from line 1 of the first frame on is judged on
its own, and ``FIGURE pixels_per_offered_cycle`` is the worst line's rate,
which the goal ``pixel_rate_gpixel_s`` takes. On revision 1.6's RTL every
line of frames 2 and 3 reaches 3.2 pixels per offered cycle and frames 4 to 6
reach 3.32; on revision 1.7's RTL all 120 lines reach 4.0. The run
``workload`` keeps its own judgement of its rate and prints it as
``workload_pixels_per_offered_cycle``.

The reference model takes every state word of a zero-state frame as zero
and keeps the zero state pending after a cut zero-state frame (46 model
tests pass, two of them new). The twelve runs take 42 to 46 s in the
sign-off command's bench, against 30.8 s before, over the 40 s that the
command advises; the long run alone takes 14 to 17 s.

Weaknesses of the bench, as found: the credit hold is checked for a word
without ``fill_sof`` where one was due, with an empty FIFO, and not for a
word with ``fill_sof`` where none was due. The check that the first fill
credit under new settings comes after every word of the old frame has
drained passes on revision 1.7 and has not been seen to fail on its own,
because on revision 1.6 the fill-limit check fires first.

The arbiter's cycle model (``make -f model/model.mk model-queue``) now
follows the top's RTL, with the drain loop and the spacing of group closes as
constants. It had assumed a 14-cycle drain loop where the RTL had 16, which is
why it showed a rate that revisions 1.0 to 1.6 do not reach.

.. list-table::
   :header-rows: 1

   * - Case
     - Revision 1.6 (loop 16)
     - Loop 15 alone
     - Revision 1.7 (loop 15, spacing)
   * - W 3840, 120 lines, 0 and 20 idle cycles
     - throttles from line 20 and from line 26
     - no throttling
     - no throttling
   * - W 256, lines 64, a, b, c (a and b 1 to 64, c 1 to 4)
     - 1,295 of 16,384 overflow
     - 1,139 overflow
     - none
   * - W 3840, lines 960, a, b, c (a and b 1 to 32, c 1 to 2)
     - 58 of 2,048 overflow
     - 143 overflow
     - none

828 patterns run on revision 1.7's RTL gave the model's queue peaks exactly,
and 242 on revision 1.6's. The model runs patterns, not all traffic, so it
shows the queue bound for these families and is no proof; frame starts,
settings changes and a timing controller that holds ``pix_out_ready`` low are
left out. In 716 of the W 256 patterns of revision 1.7 a queue still holds two
words, so the spacing leaves no margin to spare; lines of 64, 54, 34 and 1
transfers keep two words in lane 3's queue, and the bench's ``write_queues``
phase sends them.

Layout
------

The top is laid out again by revision 1.5's flow and settings from revision
1.7's RTL, on revision 1.6's lane views (``make eco3-top-gds``). A first run
with the same RTL as revision 1.6 gave a top whose DEF differs from revision
1.5's, since synthesis reads revision 1.6's lane view, with setup +34.8 ps
and hold +2.3 ps in the sign-off command's timing.

With the whole mend the flow stopped at global route: the hold repair had
left 5 ps in hand, but the placement and incremental route after it took the
pixel input's port registers to -2.9 ps (``pix_in_data[56]`` to
``skid_data[56]``), and the stage refuses a route with hold missed. The stage
now pads the ends that miss once more on the routes that its check reads,
which only a route that fails the check enters, so earlier layouts are
unchanged. The route then reached +31.4 ps setup and +5.3 ps hold.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 9a62a02
(record "Releases", "Revision 1.7, not released") rebuilt the sources,
revision 1.5's lane, revision 1.6's change and revision 1.7's top, whose DEFs
equal the working build's, and signed off both configurations:

.. code-block:: text

   SIGNOFF PASS isc_lane_low_power_eco3: 29 passed
   SIGNOFF OPEN isc_top_low_power_eco3 (not signed off): 29 passed; open: goals
   OPEN  goals        3 of 4 items passed
           fail power_mw: 139.66 (at most 137.3)

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1.6
     - Revision 1.7
   * - top setup (SS) / hold (FF), ps
     - +63.3 / +1.6
     - +41.4 / +1.4
   * - flat func setup / hold, ps
     - +36.2 / +1.2 (``skid_data``)
     - +36.2 / +1.0 (``head_data``)
   * - insertion SS / FF, skew SS, ps
     - 518.5 / 314.7, 31.9
     - 550.6 / 342.7, 34.9
   * - SLVT whole; top's own
     - 2.6%; 6.9%
     - 2.1%; 5.4%
   * - static drop lane / top
     - 0.73 / 1.45%
     - 0.76 / 1.59%
   * - workload frames, us
     - 39.8
     - 37.9
   * - power top / lane, mW
     - 137.23 / 19.49
     - 139.66 / 20.27
   * - energy over the frames, uJ
     - 5.46
     - 5.30

The power goal of revision 1.5 (at most 137.3 mW, 90% of revision 1.1's
power on the workload) is missed by 2.4 mW and stands in ``signoff/pending``.
The top's own cells draw 0.7 mW less than revision 1.6's; the rise is the
lanes', 0.78 mW each, whose switching is the same per frame but falls in a
window 4.6% shorter, because the mended drain no longer holds the frames back.
No layout attempt was made to recover it.

The mutants drawn on revision 1.7's top in the trial run left two new
survivors beside those of earlier revisions. Survivor 5
(the spacing register's reset condition inverted, which leaves closes
unspaced) is caught by the new line patterns of ``write_queues``. Survivor 29
(lane 3's queue count with bit 1 stuck at 0) shows only when a queue keeps
two words. No run reached that, so lines of 64, 54, 34 and 1 transfers,
found with the arbiter model and a probe, were added to the phase at
4088ddf; with the mutant's change in a copy of the RTL and the assertions
stripped, the phase fails at drained word 5791. The survivor proofs of the
earlier revisions (top 11, 95, 96, 102; lane 17, 100) hold on revision 1.7's
RTL, and the four fault proofs find their counterexamples.

The bank latency check identified each word by its fill value, and revision
1.7's zero-state frame reads zero words, so 128 of its 256 requests could not
be traced. For revision 1.7 the check runs a third frame and leaves the first
unjudged: 256 requests, all 32 pairs at 7 cycles, and its late-return fault is
still caught.

One hand-off check fails: the top's timing view gives ``scan_in`` setup in
shift mode at SS 5.71 ps below the layout's (5572.85 against 5578.56 ps of
slack on a 10 ns clock), over the check's margin of 5 ps. Every other port
group of both levels agrees within it at every corner. It was not looked
into further.

After the line patterns for survivor 29 were added to the bench (4088ddf),
both configurations were signed off again with ``--record`` in the working
build on the same layouts: ``isc_lane_low_power_eco3`` SIGNOFF PASS (29
passed) and ``isc_top_low_power_eco3`` SIGNOFF OPEN (29 passed, the power
goal open at 139.66 mW), with the same timing, power and drop figures.
Survivors 5 and 29 are caught there. Two other mutants of the top's draw
survive with neither a catching test nor a proof: 103 (the copy
``words_last2`` loading in every cycle instead of at the apply, which is
fault 4's old behaviour and did not show at the ports with the assertions
off) and 109 (lane 3's mirror entry taking the group of every write, which
can show only while that mirror holds two words). The clean run's draw listed
them as survivors too, beside 29. The own checks, proofs and hand-off set
were not run again after 4088ddf, since the change is the bench's alone.

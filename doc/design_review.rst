Design review
=============

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through the requirements and the plan. A second reading
of the plan and the requirements added R12 to R14. A fourth case of that
reading, that a 180-cycle fabric pause with the plan's bank map leaves a fill
deficit that grows line after line, did not hold in the cycle model of the
arbiter: the fill fell from two lines ahead to one and stayed there, with no
throttling. The design uses the striped map of the interface specification
anyway, with which the fill returns to two lines ahead. Each row gives the failing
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
       queue per lane. The streams have no spare rate, so the specification
       requires a minimum horizontal blanking, and throughput is measured per
       offered cycle at that blanking.
     - arbiter model (``make model``): 30 full-width lines unthrottled at 20
       and at 0 idle cycles, both bank maps; bench run ``workload``
       (``FIGURE pixels_per_offered_cycle`` 4.0); bench run ``back_to_back``
       (4.0, printed as measured)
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
     - sign-off timing of both modes (clocks and slack): not run yet, it
       needs the routed pass

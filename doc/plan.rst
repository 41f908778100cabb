Image-sticking compensation engine: specification
==================================================

The engine sits between the scaler and the panel timing controller of a
480 Hz OLED monitor. It takes four 30-bit RGB pixels per clock, keeps a
residual-image state for every subpixel and predistorts each outgoing code so
that the residual image is cancelled. The residual of a subpixel is modelled as
``TIME_CONSTANTS`` decaying exponentials driven by the subpixel's recent drive
level. The state of a whole frame is kept in external memory and streams
through the engine one line ahead of the pixels and one line behind them.

The engine is built in ASAP7 at a 940 ps clock (1.064 GHz) in two levels: the
lane partition ``isc_lane``, hardened once and placed four times, and the top
``isc_top``. The ports, registers and ordering rules are given in the
interface specification; this document gives the structure, the arithmetic,
and the clocking.

Pixel and state format
----------------------

A transfer carries pixels 0 to 3 of four adjacent columns. Lane k takes pixel
k of every transfer and so serves columns 4j + k, where j is the lane's pixel
index on the line. The active width W is a multiple of 16 up to 3840, and the
height H is at most 2160.

A group is four consecutive pixels of one lane, j = 4g to 4g + 3. A line has
W/16 groups per lane. The state word of a group is 128 bits: pixel 4g + m in
bits 32m + 31 to 32m. The stream order within a line is word 4g + k, so a line
is W/4 words.

The 32 bits of a pixel hold red in bits 9:0, green in 19:10 and blue in 29:20;
bits 31:30 are written as zero and ignored on reading. Each color's 10 bits
hold ``TIME_CONSTANTS`` term codes, term 0 in the lowest bits.

.. list-table::
   :header-rows: 1

   * - ``TIME_CONSTANTS``
     - Code widths of terms 0, 1, 2, 3
   * - 2
     - 5, 5
   * - 3
     - 4, 3, 3
   * - 4
     - 3, 3, 2, 2

Arithmetic
----------

All values are unsigned unless stated. A term has a 14-bit working value t
with four fraction bits, so 16 t is the scale of a 10-bit code. For each color
of a compensated pixel, with input code x:

#. Bin and table entry: b = x[9:4]; the table entry of the color at b gives
   stress S (10 bits), gain G (9 bits) and offset O (9 bits, two's
   complement).
#. Decompress: for a term of code width w and code q, t = q * 2^(14-w). When
   the pixel's state is taken as zero, t = 0 for every term.
#. Update: d = 16 S - t (signed); u = t + floor(d * k / 4096), clamped to
   0 .. 16383, where k is the term's ``DECAY`` value.
#. Residual: R = floor((sum over the terms of u * w_i) / 4096), where w_i is
   the term's ``WEIGHT`` value. R is at most 16 bits.
#. Predistortion: y = x - floor((G * R + 2048) / 4096) - O, clamped to
   0 .. 1023. Release 1.0 takes the correction as floor(G * R / 4096). In
   revisions 1.4, 1.6 and 1.7 a color whose input code x is 0 leaves with y = 0,
   whatever its state, gain and offset.
#. Recompress: with f = 14 - w, the term's new code is
   min(2^w - 1, floor((u + r) / 2^f)), where r is the top f bits of the
   16-bit value {e, e} and e = (j + 37 * F) mod 256. Here j is the lane's
   pixel index on the line and F the lane's frame count, which starts at 0 at
   reset and advances at every transfer with ``pix_in_sof``, the first frame
   of a stream after reset counting as 1.

The dither r keeps a term from sticking when its change in one frame is less
than one code step, and it varies from frame to frame so that the rounding
error of one pixel averages out over time.

Revision 1.1 rounds the correction to the nearest code. The floor of
release 1.0 leaves a compensated code between zero and one code above the
exact value x - G * R / 4096 - O, half a code on average, so the residual
image is under-cancelled by that much in every compensated pixel. The offset
O is an integer and cannot take the half code out. With the rounding the
error lies within half a code either way and averages out.

Revision 1.4 keeps black at code 0. With a negative offset, an input code of 0
leaves above 0 whenever -O exceeds the correction (x = 0, O = -5 and R = 0
give y = 5), so a subpixel that the scaler turns off would still be driven.
An OLED subpixel at code 0 must stay off. The output register of each color
therefore takes the clamped result only when the pixel is compensated and the
color's input code is not 0. Every other code leaves as in revision 1.1, and
the update and recompression of the state do not change. Revisions 1.6 and 1.7
carry the same change for the 1.064 GHz product. Black inputs can leave above 0
in revisions 1.0, 1.1, 1.2, 1.3 and 1.5, and stay at 0 in revisions 1.4, 1.6
and 1.7.

Pixels that are not compensated leave with y = x. The reference model in
``model/`` computes every step above bit-exactly, and the testbench compares
every output pixel and every drained word with it. Release 1.0's RTL, model
and testbench stay as they are; revision 1.1 applies the patches in
``eco/eco1/`` to a copy of them. Revision 1.4 changes the 1.2 GHz grade.
Its sources are revision 1.1's with the patches in ``eco/eco2/`` applied, and
its layout is release 1.3, the grade's layout with spare cells, changed in the
metal layers only. Revision 1.6 applies the same patches to revision 1.5's
sources, the 1.064 GHz product's base, and revision 1.7 adds the patches in
``eco/eco3/``, which change the top's port logic and the testbench.

Lane partition
--------------

Each lane takes one pixel per clock. The pipeline never stalls: a bubble
travels through it as an invalid cycle, and the top starts a group only when
its state is in the buffer and the output has room.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Lane control
     - ``isc_lane_control``
     - group count, read request, pixel delay line matched to the 7-cycle read,
       shadowed coefficients, write-back timing
   * - State decompressor
     - ``isc_decompress``
     - the pixel's 32-bit slice into 3 x ``TIME_CONSTANTS`` terms
   * - Stress lookup
     - ``isc_stress_lookup``
     - one read of each color's 64 x 28 table at the code bin
   * - Exponential update
     - ``isc_update``
     - the new terms and the residual of each color
   * - Predistortion
     - ``isc_predistort``
     - gain, offset and clamp
   * - Recompressor
     - ``isc_recompress``
     - dithered codes, gathered into the write-back word

The tables are ``fakeram7_64x28`` macros behind ``isc_sram_64x28``, one per
color. A table is read only for a compensated pixel and written only by the
configuration bus in vertical blanking.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Pixel input
     - ``isc_pixel_input``
     - input register and skid buffer, frame and line tracking, flow control,
       equal-stage distribution to the lanes
   * - Configuration decoder
     - ``isc_config_decoder``
     - packets in vertical blanking, mode and geometry registers, writes to
       the lanes
   * - State buffer
     - ``isc_state_buffer``
     - eight ``fakeram_256x128`` banks behind ``isc_sram_256x128``, the four
       ordering pointers and the bank arbiter
   * - Crossbar
     - ``isc_crossbar``
     - five 128-bit read paths (four lanes and the drain) and five write
       paths (four lanes and the fill) between the lanes and every bank
   * - Fill and drain
     - ``isc_fabric_port``
     - the valid/credit streams, the 16-word fill FIFO and the drain credits
   * - Pixel output
     - ``isc_pixel_output``
     - collects the four lanes, the output FIFO and valid/ready

Bank stages
~~~~~~~~~~~

A lane read takes exactly 7 cycles from the lane's request register to its
data register. The stages are the request capture beside the lane, the bank
input register after the ten-way request mux, the macro's own input latch, the
bank output register, the return mux beside the lane with its register, a
return register at the lane's edge and the lane's own input register. The
fill and drain use the same bank stages, so every bank has the same latency
for every requester.

The arbiter serves each bank in each cycle in the order lane read, drain,
fill, lane write. Lane reads are never delayed, so their latency is fixed.

Clocking and reset
------------------

There is one clock, ``clk``, on the pin at the south-west corner, and there
are no asynchronous clocks. Scan shift runs at 10 ns on the same pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Case analysis
   * - ``func``
     - 0.940 ns (0.833 ns in the 1.2 GHz grade)
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - ``scan_en`` = 1

Every register is a scan flop, and ASAP7's scan flops have no asynchronous
reset, so the reset is synchronous. Registers with a reset value see the clock
during reset: a clock gate that feeds such registers has the reset in its
enable. Valid bits are not gated. Clock gates are ASAP7 ``ICGx*`` cells behind
``isc_clock_gate``, with the test enable on ``scan_en``, and gate groups of
about 32 registers or more.

The top has eight scan chains. Lane k's two chains form the first part of top
chains 2k and 2k + 1, and the top's own registers are shared evenly among the
eight chains. Each share is threaded by place after global placement and
ordered again by clock leaf after the clock tree, so that hops between leaves,
which need hold cells, are few.

Speed grades
------------

The engine ships in two speed grades of the same RTL. Release 1.0 and
revision 1.1 run ``clk`` at 940 ps (1.064 GHz), which carries 3840 x 2160 at
480 Hz. The 1.2 GHz grade of revision 1.1 serves a 540 Hz monitor. With
reduced blanking, 3840 x 2160 at 540 Hz needs 4.2553 x 540 / 480 = 4.787
Gpixel/s, or 1.197 GHz at four pixels a cycle, so the grade runs ``clk`` at
833 ps (1.2005 GHz, 4.802 Gpixel/s). Scan shift stays at 10 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.064 GHz (940 ps)
     - 1.2 GHz (833 ps)
   * - Sustained rate, four pixels per offered cycle
     - 4.255 Gpixel/s
     - 4.802 Gpixel/s (4.79 required)
   * - Pixel input budget outside the engine (scaler)
     - 420 ps
     - 372 ps
   * - Pixel output budget outside the engine (timing controller)
     - 470 ps
     - 417 ps
   * - Fill and drain budget outside the engine (fabric)
     - 515 ps
     - 456 ps
   * - Fabric answer bound at the ports
     - 8 cycles, 7.52 ns
     - 8 cycles, 6.66 ns
   * - Static IR drop, lane / top share of 3% per rail
     - 1.0% / 2.0%
     - 1.2% / 1.8%
   * - Table macro power (64x28) / bank power (256x128)
     - 0.6 / 2.5 mW
     - 0.68 / 2.82 mW
   * - Clock insertion from the corner pin / skew over both levels
     - at most 595 ps / 100 ps
     - at most 595 ps / 100 ps
   * - Lane outline, pins and pin order
     - derived at 54% at RTL freeze
     - release 1.0's, taken as they are

The neighbours keep release 1.0's shares of the period (420, 470 and 515 of
940 ps), so the port budgets scale with it. The bank macros are timed by
their single typical view at either period. Their power and that of the table
macros scale with the clock from the 1.064 GHz figures.

The fabric's bound is a number of cycles, so in nanoseconds it shrinks with
the period. A fabric that answers in a fixed 7.52 ns takes 9 cycles at
833 ps, and the credit loops then give 3.60 pixels per offered cycle
(4.32 Gpixel/s), short of the 540 Hz format (``make grade-rates``).

The grade changes no unit, memory or cycle count. It is a new implementation
of revision 1.1's RTL with its own constraints, settings and build folders
(``GRADE=1200mhz``). Revision 1.1's routed design timed at 833 ps missed by
69.5 ps in the lane and flat, almost all of it in the update and
predistortion arithmetic, and by 7.3 ps at the top's pixel input
(*1.2 GHz grade: revision 1.1 re-timed at 833 ps*). The lane is therefore
synthesized at 833 ps from the two slower thresholds, and the fastest
threshold is brought in only by swapping the slowest stages of the paths that
still miss setup after placement and after the clock tree. The top keeps
release 1.0's settings, which use all three thresholds. The SLVT share must
stay well under the 25% cap over the whole design and is reported for each
level. Release 1.0's pins are taken from generated pin files, and the lane
keeps release 1.0's core of 416 rows of 1,082 sites instead of deriving it,
so that the chip floorplan and the four lane placements stay as they are.

Sizes
-----

The first synthesis of the lane gave 11,421 cells with two time constants,
14,112 with three and 17,539 with four (SS Liberty, all three Vt flavours).
``TIME_CONSTANTS`` is 4, the value nearest the planned 25,000 cells per lane.
The count stays below the plan because the update is a blend of 13
partial-product rows and the residual sums are the only wide adder trees. No
logic is added to reach the planned size. The record of these runs is kept in
runs/.

The floorplans of both levels, the lane port budgets and the power grid are
derived in the floorplan note (*Floorplan and power grid*).

RTL freeze
----------

The RTL is frozen at commit 593fc2a, the last change to ``rtl/``. A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded in runs/ with that reason.

The outlines are fixed with the freeze. The routed lane uses 54.1% of its
core (3,252.1 um2 of cells, the taps and the three tables over 6,562.6 um2).
At 54% the same areas need a core of 6,575 um2, within 0.2% of the one built,
so the lane keeps its core of 58.428 x 112.32 um and its die of
59.508 x 113.400 um (6,748.2 um2). The top's die follows from the lane
outline and the bank column as derived in *Floorplan and power grid*,
section "Top floorplan": 246.78 x 249.624 um (61,602 um2).

Revision 1.1 is the first change after release 1.0 and is made as an
engineering change order. Its RTL change is one constant of the
predistortion (``eco/eco1/rtl.patch``). Make applies it, with the patches of
the model and the testbench, to a copy in the build folder, synthesizes the
changed lane, copies the fan-in cones of the registers whose next state
differs into release 1.0's routed lane and routes the touched nets again
(``eco/eco1/layout.mk``). The outlines, pins and the top's layout do not
change. Its record in runs/ is *Engineering change 1: correction rounded to
nearest*.

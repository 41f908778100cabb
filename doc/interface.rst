Interface specification
=======================

The engine has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port is sampled or driven on the rising edge of ``clk``.
The pixel ports use valid/ready, and the two state streams to the memory
fabric use valid/credit. This document gives what is seen at the ports of
``isc_top`` and of the lane partition ``isc_lane``, the configuration
registers, and the outcome wherever two requests can meet on one address or
resource.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south-west corner
     - the only clock: 940 ps in mode ``func``, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, at least 32 cycles
   * - ``pix_in_valid``
     - in
     - 1
     - west
     - a transfer is offered
   * - ``pix_in_data``
     - in
     - 120
     - west
     - pixel p in bits 30p+29 to 30p, red in bits 29:20 of each pixel,
       green in 19:10, blue in 9:0
   * - ``pix_in_sof``
     - in
     - 1
     - west
     - first transfer of a frame (first transfer of line 0)
   * - ``pix_in_eol``
     - in
     - 1
     - west
     - last transfer of a line
   * - ``pix_in_ready``
     - out
     - 1
     - west
     - registered; a transfer is taken at an edge where valid and ready are
       both high
   * - ``pix_out_valid``
     - out
     - 1
     - east
     - registered; a transfer is offered
   * - ``pix_out_data``, ``pix_out_sof``, ``pix_out_eol``
     - out
     - 120, 1, 1
     - east
     - the input transfer after compensation, with its own flags
   * - ``pix_out_ready``
     - in
     - 1
     - east
     - the timing controller takes the transfer
   * - ``fill_valid``, ``fill_data``, ``fill_sof``
     - in
     - 1, 128, 1
     - north
     - one state word from the fabric; only against a credit already granted
   * - ``fill_credit``
     - out
     - 1
     - north
     - registered; each cycle high grants the fabric one fill word
   * - ``drain_valid``, ``drain_data``, ``drain_sof``
     - out
     - 1, 128, 1
     - north
     - registered; one updated state word to the fabric
   * - ``drain_credit``
     - in
     - 1
     - north
     - each cycle high grants the engine one drain word
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable; low in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - the eight scan chains of the top

The input and output transfers keep their order, and a transfer is never
duplicated. Transfers that do not belong to a configuration packet leave the
engine in the order in which they arrived, with the same ``sof`` and ``eol``
flags. A configuration packet is consumed and does not appear at the output.

The codes of a compensated pixel are predistorted as given in the plan,
section "Arithmetic", and a pixel that is not compensated leaves with its codes
unchanged. In revisions 1.4, 1.6 and 1.7 a color whose input code is 0 leaves as
0 in a compensated pixel too, whatever its state and table entry. Revisions
1.0, 1.1, 1.2, 1.3 and 1.5 can lift such a color above 0.

Fill and drain streams
~~~~~~~~~~~~~~~~~~~~~~

Both streams carry state words in stream order: within a line, word 4g+k is
the word of lane k and group g (see the plan, section "Pixel and state
format"), and lines follow each other in order across frames. ``fill_sof``
and ``drain_sof`` are high on word 0 of line 0 of a frame and low on every
other word.

The engine grants one fill credit for each free entry of its 16-word fill
FIFO, by a one-cycle pulse on ``fill_credit`` per credit. The fabric sends
``fill_valid`` only against a credit that it holds. The fabric grants drain
credits by pulses on ``drain_credit``, and may hold at most 16 credits
outstanding. The engine sends ``drain_valid`` only against a credit that it
holds, and sends at most one word per cycle.

The fill FIFO and the drain credits are sized for a fabric that answers
within 8 cycles at the engine's ports: a fill word is sampled at
``fill_valid`` at most 8 cycles after the edge at which its credit was sampled
at ``fill_credit``, and a drain credit at ``drain_credit`` at most 8 cycles
after the edge at which the word that it frees was sampled at ``drain_valid``,
whenever the fabric is not pausing its stream. The bound is a number of
cycles: 7.52 ns at 940 ps and 6.66 ns at 833 ps in the 1.2 GHz grade. At that
latency the engine sustains four pixels per offered cycle with no idle cycles between full-width
lines. A slower fabric lowers the rate, and the engine then holds
``pix_in_ready`` low; nothing is lost.

Each fill word must carry the state last drained for that word. The fill runs
two lines and the fill FIFO ahead of the pixels and the drain a line behind
them, so in a frame of at most two lines and 16 state words (H = 1 or 2;
W = 16 with H up to 6; W = 32 with H up to 4; W = 48 or 64 with H = 3) the
credit for a word comes before the previous frame has drained that word. The
fabric must then order its read of the word after that drain. A fabric that
holds such a fill word until the drain of the same word has arrived works with
the engine and cannot deadlock it, at a lower rate.

Credits are counted from the first edge at which ``rst_n`` is sampled high. A
reset of the engine clears every credit that it holds and every credit that
it has granted. The fabric's fill and drain endpoints must be reset together
with the engine, so that they also clear their credits and drop any word in
flight before either side restarts. The engine cannot detect a fabric that
keeps running through its reset.

Port timing
~~~~~~~~~~~

Each interface has its budget in both directions: 420 ps for the pixel input,
470 ps for the pixel output, 515 ps for the fill and drain streams, half the
period for ``rst_n`` and 40% of the 10 ns shift period for the scan ports. Every
port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. The budgets
count from the mean clock arrival at the engine's port registers, not from the
clock pin. The neighbours (scaler, timing controller and memory fabric) must
therefore see the clock with the same latency as the engine's port registers
at every corner. The chip's clock distribution balances the engine's insertion
delay, given per corner with the routed views, against the neighbours' trees.
Without that balance the output budgets would lose the whole insertion delay
(about 370 ps at SS).

Lane partition ports
--------------------

All four lanes have the same ports. Each lane port is registered inside the
lane, and every output is driven by a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and the reset, already pipelined by the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - the lane's two scan chains
   * - ``pix_in_valid``
     - in
     - 1
     - one pixel of the transfer
   * - ``pix_in_data``
     - in
     - 30
     - the pixel's red, green and blue codes
   * - ``pix_in_sof``, ``pix_in_eol``
     - in
     - 1, 1
     - the transfer's stream flags, passed to ``pix_out_sof`` and
       ``pix_out_eol``; ``pix_in_sof`` also loads the shadowed coefficients
       and advances the lane's frame count
   * - ``pix_in_sol``
     - in
     - 1
     - first transfer of an active line; clears the lane's group count
   * - ``pix_in_comp``
     - in
     - 1
     - the pixel is compensated; its state word is read, updated and
       written back
   * - ``pix_in_zero``
     - in
     - 1
     - the state read for this pixel is taken as zero
   * - ``pix_in_slot``
     - in
     - 1
     - buffer slot of the line, the parity of the stream line count
   * - ``pix_out_valid``, ``pix_out_data``, ``pix_out_sof``, ``pix_out_eol``
     - out
     - 1, 30, 1, 1
     - the pixel after predistortion, a fixed latency after its input
   * - ``rd_valid``, ``rd_slot``, ``rd_group``
     - out
     - 1, 1, 8
     - read request for the state word of the group that starts
   * - ``rd_data``
     - in
     - 128
     - the state word, registered in the lane exactly 7 cycles after the
       request left the lane's register
   * - ``wr_valid``, ``wr_slot``, ``wr_group``, ``wr_data``
     - out
     - 1, 1, 8, 128
     - write-back of the updated state word of a group
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 9, 28
     - configuration write: table entry when ``cfg_addr[8]`` is 0,
       coefficient when it is 1

Lane timing
~~~~~~~~~~~

Cycle numbers count edges from the edge at which the lane registers a pixel at
its input (edge 0). The figures below are fixed by the package ``isc_pkg`` and
hold for every pixel.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - read request registered at ``rd_valid`` (first compensated pixel of a
       group)
     - 1
   * - state word registered inside the lane from ``rd_data``
     - 8
   * - pixel at ``pix_out_*``
     - ``LANE_LATENCY``
   * - write-back at ``wr_*``, counted from the group's last pixel
     - ``LANE_WRITE_DELAY``

A group is the four pixels 4g to 4g+3 of the lane on one line. The lane
counts compensated pixels from ``pix_in_sol``. It requests the group's word at
the group's first compensated pixel and writes it back after the fourth, or
after a compensated pixel that carries ``pix_in_eol``; in that case the code
bits of the pixels that did not arrive are written back as read. Bits 31:30 of
every slice that the lane writes are zero. The group count is
cleared by ``pix_in_sol`` and by ``pix_in_sof``, and a group that is still
open when either arrives is abandoned and not written back. Coefficient writes
that reach the lane no later than a transfer with ``pix_in_sof`` apply to that
frame, however short the frame before it. Pixels that are not compensated pass with the same latency and
do not touch the state or the tables. In revisions 1.4, 1.6 and 1.7 a color of a
compensated pixel whose code at ``pix_in_data`` is 0 leaves at ``pix_out_data``
as 0, and its state is updated as for any other code.

Configuration registers
-----------------------

Registers are written by configuration packets (below) and cannot be read
back. A write to an address that is not listed is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x0000
     - ``CONTROL``
     - 1:0
     - 0
     - bit 0 ``COMPENSATE``; bit 1 ``CLEAR_STATE``, which makes the next
       compensated frame take its state as zero and then clears itself
   * - 0x0001
     - ``WIDTH``
     - 11:0
     - 3840
     - active width W in pixels; bits 3:0 are ignored, and 0 or more than
       3840 is taken as 3840
   * - 0x0002
     - ``HEIGHT``
     - 11:0
     - 2160
     - active height H in lines; 0 or more than 2160 is taken as 2160
   * - 0x0010 + 16c + i
     - ``DECAY[c][i]``
     - 11:0
     - 0
     - decay coefficient k of term i of color c (c = 0 red, 1 green, 2 blue;
       i below ``TIME_CONSTANTS``)
   * - 0x0018 + 16c + i
     - ``WEIGHT[c][i]``
     - 11:0
     - 0
     - weight of term i of color c in the residual
   * - 0x0100 + 64c + b
     - ``TABLE[c][b]``
     - 27:0
     - not reset
     - entry of code bin b for color c: stress in bits 27:18, gain in 17:9,
       offset (two's complement) in 8:0

``DECAY`` and ``WEIGHT`` are shadowed in each lane and take effect at the next
transfer with ``pix_in_sof``. ``COMPENSATE``, ``WIDTH``, ``HEIGHT`` and
``CLEAR_STATE`` take effect as described under "Mode and geometry changes".
Table entries are written into all four lanes' tables at once and take effect
at once.

A coefficient write reaches the lanes in the lane's coefficient space at
``cfg_addr`` = 0x100 + (A - 0x10), and a table write at ``cfg_addr`` =
A - 0x100.

Configuration packets
---------------------

Packets are decoded only in vertical blanking, which starts after the H-th
active line of a frame ends and lasts until the next transfer with
``pix_in_sof``. The time from the end of reset to the first frame start also
counts as vertical blanking, so the engine can be configured before its first
frame. A packet is a header transfer followed by L payload
transfers.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bits
     - Meaning
   * - header
     - 119:96
     - signature 0x15CC0F
   * - header
     - 95:88
     - L, the number of payload transfers (0 to 255)
   * - header
     - 87:72
     - A, the address of the first write
   * - payload i
     - 31:0
     - value written to address A + i (modulo 2^16); the other bits are
       ignored

A blanking transfer whose bits 119:96 do not hold the signature passes
through unchanged. A transfer with ``pix_in_sof`` aborts a packet in progress
and is handled as a frame start; writes already made stay made. The flags
``pix_in_eol`` of header and payload transfers are ignored.

Before the first frame after reset there is no active transfer to wait for,
and table writes are not held.

Table writes must not meet a lookup at a lane's single-port table. The
decoder holds a table write until at least 32 cycles after the frame's last
active transfer was taken, which is longer than a pixel takes from the input to the
tables. While a write waits, the transfer behind it is held in the input. Because ``pix_in_ready`` is
registered and the input holds a register and a skid slot, one more transfer is taken, and
``pix_in_ready`` falls once that transfer is held too.

Frames and lines
----------------

A frame starts with the transfer that carries ``pix_in_sof``. An active line
ends with the transfer that carries ``pix_in_eol``. The frame has H active
lines of W/4 transfers each; vertical blanking follows. Horizontal blanking
is the gap between the last transfer of one line and the first of the next,
counted in cycles in which no transfer is offered.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``pix_in_eol`` before W/4 transfers (early end of line)
     - the line ends; the state of its missing groups is drained unchanged.
       A group that such a line closes waits until the previous group close
       is four cycles old, which can hold ``pix_in_ready`` low for up to
       three cycles
   * - more than W/4 transfers before ``pix_in_eol``
     - the transfers beyond W/4 pass uncompensated and do not touch the state
   * - ``pix_in_sof`` before H lines have ended (early frame start)
     - the frame ends when the transfer takes effect (see "Resynchronisation
       of the streams"), and the lines not reached are not drained. Of the
       interrupted line only a leading run of words from word 0 may leave,
       all of them in groups that the lanes wrote back, updated, and the last
       at most 9 cycles after the frame start took effect. How many leave,
       if any, depends on the fabric's timing. The open group and the groups
       after it never leave. The frame that starts passes uncompensated,
       the fill discards words up to the next ``fill_sof``, and compensation
       resumes as given under "Resynchronisation of the streams". The frame
       that resumes reads the state as drained, or takes it as zero if the
       interrupted frame was a zero-state frame
   * - a fill word whose ``fill_sof`` disagrees with the engine's count
     - handled as an early frame start at the cycle in which the word takes
       effect: the group already started completes compensated, no further
       group of the frame starts, and the rest of the frame passes
       uncompensated. Any transfer taken after the word was sampled at
       ``fill_valid`` may pass uncompensated, and every transfer of a group
       whose state words come at or after the word in stream order does
   * - transfers after H lines, before ``pix_in_sof``
     - vertical blanking: passed unchanged, or consumed as a packet

Sustained throughput is four pixels per clock: with W = 3840 and a fabric that
answers within 8 cycles, ``pix_in_ready`` stays high in every cycle in which
the scaler offers a transfer of a full-width active line, once line 0 of the
frame is in the buffer. A drain credit can be spent in the cycle after it is
sampled, so the 16 credits cover a loop of 15 cycles, and the drain can make
up the cycles that the lanes' bank reads take from it. The cycle model of the
arbiter shows the rate over 120 full-width lines with no idle cycles and with
20, so the minimum horizontal blanking is 0. To the state streams a frame
boundary is a line boundary, so vertical blanking has no minimum either while
the settings stay the same. After a change of settings the streams must first
be quiet: the old frame's last line is drained and line 0 of the new frame is
filled before its first group starts, so the new frame's first transfers wait
unless the blanking covers about W/2 cycles and the two credit loops.

Resynchronisation of the streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An early frame start takes effect when its transfer leaves the engine's
two-entry input buffer toward the lanes. Behind a stalled output, or behind a
frame start that waits for the fill, that can be many cycles after the
transfer was taken. A fill word out of step takes effect when it reaches the
head of the 16-word fill FIFO, after the words ahead of it have been written
into the buffer.

After either event the drain goes on over the lines completed before the
interruption, with the words that the fill had written into the buffer when
the event took effect. Words still in the fill FIFO, or credited later, may
also drain, as filled. Once the lanes' open groups are written back, all four
pointers restart at word 0 of the line after the highest line that the fill
had touched, and the fill accepts no word until then. If the next frame's word
0 has already arrived at an early frame start, the engine keeps that frame
while its word 0 is still in the fill FIFO, and abandons it once the word has
been written into the buffer. An abandoned frame's words are discarded up to
the next ``fill_sof``.

A fill word that carries ``fill_sof`` where none was expected is kept as word
0 of the next frame. A word without ``fill_sof`` where one was expected is
discarded, with every word up to the next ``fill_sof``. From the cycle in
which either kind of out-of-step fill word takes effect, the engine grants no
new fill credit until every credit it has granted has been answered by a
word, so that the credits and the fabric's words count the same frame again.
After an early frame start the credits continue.

Compensation resumes at the first ``pix_in_sof`` after the fill has accepted a
word with ``fill_sof``. The word is accepted when it is written into the
buffer, which waits until the lines of the interrupted frame have drained.
Whether the frame that follows an early frame start is compensated, and which
fill frame compensation resumes with, are free at the ports. Each compensated
frame still takes one whole fill frame in stream order, so the fabric must
follow ``fill_sof`` and ``drain_sof`` rather than count frames. Fill words that
arrive while compensation is off are dropped. A fill word sent without a
credit is a protocol violation of the fabric.

``drain_sof`` is set on word 0 of the line whose first fill word carried
``fill_sof``.

Mode and geometry changes
-------------------------

``COMPENSATE``, ``WIDTH``, ``HEIGHT`` and ``CLEAR_STATE`` written by a packet
are pending until the engine applies them. It applies them only with both
state streams quiet and, while compensating, with the pixel input in the
vertical blanking of the last frame that runs under the old settings.

In bypass the streams are always quiet, and pending settings apply at the end
of the packet. When compensation is being entered, ``fill_credit`` is first
sampled high 6 cycles after the packet's last payload transfer is sampled at
``pix_in_valid``. Two applications are at least 8 cycles apart, so after a
packet that wrote ``CONTROL``, ``WIDTH`` or ``HEIGHT`` less than 8 cycles
earlier the credit comes 14 cycles after that packet's last payload, at most
12 after this one. A later packet that is still open by then delays the credit
to 6 cycles after its own last payload. Credits for lines 0 and 1 of the next frame follow at once,
and pixels wait at the next ``pix_in_sof`` only if group 0 of line 0 is not yet
in the buffer.

While compensating, the fill runs ahead of the pixels, so every frame whose
word 0 the fill has credited when the packet ends runs with the old settings.
That is at least the next frame, and more where frames are short: three frames
at W = 3840 and H = 1, two at H = 2, and six at W = 16 and H = 1. The fill
grants no credit beyond the last line of the last of these frames. The engine
drains that frame, applies the settings in its vertical blanking, once its H
lines under the old geometry have ended, and then fills line 0 of the next
frame under the new settings. The new settings hold from the first frame that
starts after they apply, and the fabric must change the geometry of its
streams at the first ``fill_sof`` that it is credited for after that. While
settings are pending and the fill has not begun a frame for them, a transfer
with ``pix_in_sof`` waits in the input, and ``pix_in_ready`` falls as
described under "Configuration packets".

An early frame start while settings are pending ends the old frame as usual.
The fill still credits to the end of the last frame under the old settings,
and those words are discarded. The frame that started passes uncompensated
under the old geometry, and the settings apply in its vertical blanking once
both streams are quiet. A frame start that cuts that frame short waits in the
input until the settings have applied, and its frame runs under them. The fill
then takes word 0 under the new settings, and
compensation resumes at the first frame start after that word, with a
zero-state frame if the geometry or ``CLEAR_STATE`` changed.

A write of ``CONTROL`` replaces both of its bits, pending or not, so a pending
``CLEAR_STATE`` can be withdrawn by writing ``CONTROL`` again. ``WIDTH`` and
``HEIGHT`` are compared as decoded: writing the value in force is no change.
In bypass, a packet cut short by a frame start has its settings applied before
that frame. A packet that arrives in the vertical blanking in which the engine
is applying settings must not write ``CONTROL``, ``WIDTH`` or ``HEIGHT``,
because whether it lands before or after the application depends on the
fabric's timing. The frame count F of the dither advances at every frame
start, including frames in bypass and frames that pass uncompensated.

The first compensated frame after compensation is entered, after a change of
``WIDTH`` or ``HEIGHT``, and after ``CLEAR_STATE`` takes every state word as
zero. Its fill words are still consumed, and its updated state is drained as
usual. Every word that it drains without having updated it is zero: a group
that an early end of line leaves out drains as an all-zero word, and a partly
filled group drains zero slices for its missing pixels. A zero-state frame
that does not complete, because an early frame start or a fill word out of
step ends it before its H lines, leaves the zero state pending, so the next
compensated frame takes its state as zero too. ``CLEAR_STATE`` written in
bypass waits for the next compensated frame. This keeps state in an old
layout, or memory that was never written, from reaching a pixel.

Outside a zero-state frame, groups that an early end of line leaves out are
drained exactly as filled, bits 31:30 included, and a partly filled group is
written back with the code bits of its missing pixels as read and bits 31:30
of every slice zero.

Reset
-----

``rst_n`` is sampled at every edge. Edge R is the first at which it is
sampled low, and edge S the first at which it is sampled high again; S - R
must be at least 32. The port handshake and credit registers take ``rst_n``
directly, and the rest of the logic takes it through a pipeline of at most
four stages. Every value in the table below is the value that the neighbour
samples at that edge. ``pix_out_sof``, ``pix_out_eol`` and ``drain_sof`` are
low from edge R+1 until the first transfer or word after reset.

.. list-table::
   :header-rows: 1

   * - Port
     - At edge R
     - From edge R+1 to edge S
     - From edge S
   * - ``pix_in_ready``
     - a transfer taken here is discarded
     - low
     - sampled low up to edge S+8; sampled high from edge S+9 in bypass
   * - ``pix_out_valid``
     - a transfer taken here is the last before reset
     - low; the output FIFO is emptied
     - low until a transfer arrives
   * - ``fill_credit``
     - a credit pulse here is not counted by the engine
     - low
     - low up to edge S+8; from then on one pulse per free FIFO entry while
       compensating (after reset the engine is in bypass and grants none)
   * - ``drain_valid``
     - a word sent here is the last before reset
     - low
     - low while nothing is to be drained
   * - ``drain_credit``
     - ignored
     - ignored
     - counted from edge S
   * - ``fill_valid``
     - ignored
     - ignored
     - accepted against credits granted from edge S

After reset the engine is in bypass with the register reset values above; the
tables are not reset.

Ordering in the state buffer
----------------------------

The buffer holds two lines. Line n of the stream uses slot n mod 2, where n
is a stream line count that runs across frames and is cleared only by reset.
Each word of a slot goes through four steps in this order, and each step
waits for the one before: filled from the fabric, read by its lane, written
back by its lane, drained to the fabric. Only after the drain may the word be
filled with the line two ahead.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - fill and lane read of the same word
     - the read is never issued before the fill has written the word: the
       input does not start a group until its four words are filled
   * - lane write and drain of the same word
     - the drain waits until the lane's write has reached the bank
   * - drain and fill of the same word (line n and line n+2)
     - the fill waits until the drain has read the word
   * - lane read, drain, fill and lane write in one bank and cycle
     - served in that order: lane read, then drain, then fill, then lane
       write; the others wait
   * - lane writes of two lanes in one bank and cycle
     - the lower lane number first
   * - two lane reads in one bank
     - cannot happen: the four lanes start a group in the same cycle, and
       their words lie in four different banks
   * - a lane write waiting for its bank
     - held in the lane's write queue of two words, in order; group closes
       are at least four cycles apart, so the queue never overflows at any
       blanking
   * - table write and lookup in a lane table
     - cannot happen: table writes are held as described under
       "Configuration packets"
   * - configuration write and the next frame's first pixel
     - the write reaches the lane first: the configuration path is no longer
       than the pixel path
   * - output FIFO full
     - ``pix_in_ready`` is low unless the FIFO has room for every transfer in
       flight
   * - fill FIFO full
     - no credit is granted, so it cannot overflow
   * - drain credits
     - a word is sent only against a held credit; credits and words are in
       order

Word (lane k, group g) of slot s lies in bank 4(g mod 2) + ((floor(g/2) + k)
mod 4) at row 120s + 30k + floor(g/8). Consecutive groups alternate between
banks 0 to 3 and banks 4 to 7, so the lanes' reads alternate halves and the
state streams work in the half that the lanes leave free.

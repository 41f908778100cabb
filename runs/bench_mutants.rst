Bench against the drawn mutants
===============================

The sign-off command's default draw of mutants was run on the bench of commit
593fc2a and again after the bench was extended (the commit after it). The
bench caught 28 of 30 mutants over all modules and 14 of 20 in control logic
before, 29 of 30 and 17 of 20 after. The bars are 26 and 14.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test added
     - Now
   * - 26
     - lane 3's write queue count loses an entry
     - two 5-transfer lines back to back followed by an early frame start, so
       lane 3's queue holds two words (run ``edges``)
     - caught
   * - 108
     - lane 3's queue mirror always written
     - the same case
     - caught
   * - 106
     - the drain credit count drops its top bit
     - the engine holds all 16 drain credits while the fabric grants none for
       600 cycles, and must send exactly 16 words (run ``stalls``)
     - caught
   * - 100
     - the fill's frame-start flag inverted
     - three bypass frames of three short lines after the mid-frame reset,
       with ``pix_in_ready`` required high on every offered transfer (run
       ``reset``)
     - caught
   * - 11
     - bank 2's read register resets to ones
     - resets at every interface (run ``reset_traffic``)
     - survives; proved unobservable within the proof's bound
   * - 95
     - lane 1's decay gate enable inverted
     - coefficient writes directly behind a frame and directly ahead of the
       next frame start, rewritten with other values and followed by a table
       packet (run ``coefficients``)
     - survives; proved unobservable within the proof's bound
   * - 96
     - ``cfg_valid`` not reset
     - a reset while a table packet is taken, the payload at edge R
       discarded (run ``reset_traffic``)
     - survives; proved unobservable
   * - 102
     - the drain pipeline not reset
     - a reset at an edge inside a drain burst, ports checked at every edge
       from R (run ``reset_traffic``)
     - survives; proved unobservable within the proof's bound

The survivors were first answered by reasoning from the RTL. Each was then
applied to a copy of the RTL and run against the extended bench, which passes
all twelve runs on every one of the four copies. The proofs are given under
"Survivors" below.

Coverage after the change is 100% of lines (986) and of branches (314),
including the transfer counter's stop at 4,095, reached by a line of 4,100
transfers without ``pix_in_eol``.

Survivors
---------

The draw of run ``bench2`` of the sign-off command (commit 05e711c with the
extended bench) left the same four survivors, with 29 of 30 caught over all
modules and 17 of 20 in control logic:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 274 s
           note: survivor 11 (all): rtl/common/isc_sram_256x128.sv:27: ...
           note: survivor 95 (control): rtl/lane/isc_lane_control.sv:351: ...
           note: survivor 96 (control): rtl/top/isc_config_decoder.sv:116: ...
           note: survivor 102 (control): rtl/top/isc_state_buffer.sv:514: ...

Mutants 96, 102 and 11 are proved by ``make formal-mutants`` (in
``formal/formal.mk``). Each proof builds the mutant's register as a shadow of
the original from one start state and checks, through a reset of at least 32
edges, that the shadow differs only where no defined output sees it. The SRAM
macros and the lanes are cut to free outputs; for mutant 11 only the lanes' data
path is cut, because free read requests return words from banks that were
never read, which the first run of that proof showed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What differs
     - Proved
   * - 96
     - ``cfg_valid`` follows the decoder's lane write while the decoder's reset
       is low
     - the decoder never issues a lane write while its reset is low, because
       the input slots are held empty from edge R and ``pix_in_ready`` stays
       low to S+8
   * - 102
     - words already in the drain pipeline at reset travel on for up to six
       edges and load the crossbar's and the port's data registers
     - the pipeline differs only while the state buffer's reset is low, the
       last stage only at edges at which ``rst_n`` holds ``drain_valid`` low,
       and ``drain_data`` agrees whenever ``drain_valid`` is high
   * - 11
     - bank 2's output register loads the macro's output in every cycle of
       its reset, so it holds the last word the macro gave (a write's old
       word, say) instead of the last word read
     - the register agrees whenever a lane's return mux or the drain mux
       takes it

A start with ``rst_n`` high for three edges and the reset pipeline settled
covers a reset that begins 6 or more edges after the previous one, and a
second run of each proof starts inside a first reset and puts R 1 to 10 edges
after its end. The bounds reach S+19 and S+15. The proofs of 102 and 11 are
bounded: after the bound, the registers that the mutants loaded extra are
loaded again, in pipeline order, by the next drained word or the next read of
bank 2 before any output uses them, which is argued from the RTL and not
proved.

``make formal-fault`` runs the proof of mutant 96 with a one-edge reset, at
which the decoder can issue a lane write while its own reset is still low.
That proof must fail, and it did:

.. code-block:: text

   summary:   failed assertion isc_top_formal._witness_.check_4642 at isc_top_formal.sv:91.21-91.95 step 13
   mutant 96: counterexample with a 1-edge reset as it must be

The six proofs took 15 s to 4.5 minutes each, about 10 minutes in all.

The development runs showed the shadow
checks of 102 and 11 failing too, from start states in which the reset
pipeline was still low, which is why the start is settled.

Mutant 95 is proved within a bound by proof ``m95`` of ``formal-lane-mutants``.
The inverted gate reloads lane 1's decay coefficients from the pending ones at
every edge except the one at which a frame's first pixel leaves the stage
ahead of the state stage, where it holds. The proof builds that register as a
shadow from the lane's own start state and asserts, from the lane's own reset
on, that the two agree in every cycle in which a compensated pixel is at the
state stage, where the update's product registers take the coefficients. Only
the lanes' data path and the memories are cut, so the pixel input, the decoder
and the lanes' control run together, and the solver chooses the packets, the
geometry and the fill. The check waits for the lane's reset because a free
start state can hold a write in the lane's write pipeline while compensated
pixels are in its delay line, and a first run that checked from edge R failed
there at step 9.

On commit f6c48e9 the bound is 170 steps, which reaches S+49. A cover run of
the same model with cover statements added (not part of the targets) reached the first compensated pixel of lane 1 at
the state stage at step 131 (S+29) at the earliest, so without the deeper
bound the proof would have checked no compensated pixel at all. The same run
reached a frame start at the stage ahead of the state stage with written,
nonzero coefficients in the shadow at step 129 (S+28), and a decay write
reaching lane 1's pending coefficients while the compensated pixels of a
one-line frame were still in the stages behind the state stage at step 137
(S+32), with the packet's header directly behind the frame's last transfer.
Both margins of the argument below therefore lie inside the bound.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Time
   * - ``m95`` (170 steps)
     - pass, S+49
     - 9 to 10.5 minutes
   * - ``fault_m95`` (the decoder's ``cfg_valid`` cut free, so that a write
       can reach the lane inside a frame)
     - counterexample at step 131
     - 1 minute

.. code-block:: text

   summary:   failed assertion isc_top_formal._witness_.check_8154 at isc_top_formal.sv:242.59-242.105 step 131
   mutant 95: counterexample with a 32-edge reset as it must be

Beyond the bound the argument from the RTL stands, and it is not proved. A
payload taken by the decoder in cycle c changes the lane's pending
coefficients from cycle c+10, and a pixel issued in cycle i is at the stage
ahead of the state stage in cycle i+10. The original loads the pending
coefficients of cycle i+10 at a frame start and the mutant those of cycle i+9.
Both hold every write with c before i, because the payload and the frame
start are separate transfers of the input register. Payloads are taken only in
vertical blanking and compensated pixels are issued only outside it, so no
write lands between a frame start and the frame's last compensated pixel, and
a write after the frame changes the mutant's coefficients two cycles after
that pixel was at the state stage at the earliest. The proof was not run for
a reset closely behind another.

Fabric answer latency
---------------------

The bench's fabric model was then made to answer each fill credit and each
drained word after a set delay, by default the 8 cycles that the interface
specification allows, instead of at once with 16 drain credits granted ahead.
All nine runs pass, ``stalls`` with a 20-cycle fabric and the others at 8,
and the mutant and coverage figures are unchanged. Beyond the bound the rate
falls, which shows that the runs test the bound itself (rates printed, not
judged):

.. list-table::
   :header-rows: 1

   * - Fabric delay (cycles)
     - ``workload``
     - ``back_to_back``
     - ``pause``
   * - 8
     - 4.00
     - 4.00
     - 4.00
   * - 9
     - 3.60
     - 4.00
     - 3.77
   * - 12
     - 3.25
     - 4.00
     - 3.17
   * - 16
     - 2.72
     - 3.28
     - 2.59
   * - 20
     - 2.33
     - 2.84
     - 2.23

Why ``back_to_back`` holds 4.0 up to 12 cycles while ``workload`` drops at 9
was not looked into. The ``edges`` run fails from 11 cycles on, where its
early frame start behind two 5-transfer lines finds line 2 drained only up to
the word that the fill had reached, which the specification allows; the
bench expects the whole line. At the bound it passes with two cycles to
spare. This is a limit of the bench, listed here.

Lane draw
---------

The lane's own sign-off configuration draws its mutants from the lane's RTL
and runs them in the top's testbench, in all four lanes at once. The draw
recorded in the lane's last sign-off run caught 27 of 30 over all modules and
19 of 20 in control logic (bars 26 and 14), and left four survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - Now
   * - 2
     - a red ``DECAY`` write to term 0 also lands in term 2 of the lane's
       pending coefficients
     - ``DECAY[0][0]`` written alone, after the other red terms, ahead of a
       frame (run ``reset``)
     - caught
   * - 30
     - a lost carry at bit 4 of the first adder row of red term 2 in the
       weighted sum, so the sum is 32 short when it acts
     - a zero-state frame in which every red weighted sum lies 28 above a
       multiple of 4096 (run ``reset``)
     - caught
   * - 17
     - the read request is loaded in the first cycle of the lane's reset
       instead of cleared
     - proof ``m17`` (``formal-lane-mutants``)
     - survives; proved unobservable within the bound
   * - 100
     - a table write to color 3 (``cfg_addr`` 0x0C0 to 0x0FF) is not
       filtered in the lane
     - proof ``m100`` (``formal-lane-mutants``)
     - survives; proved unobservable within the bound

Each mutant was applied by hand to a copy of the RTL. Both new checks fail on
their mutant and pass on the design, and all twelve runs pass on the copies of
mutants 17 and 100. The lane's draw was then run again as the sign-off
command's run ``lanemut`` (checks lock, design, bench, coverage and mutants)
on commit cdb17df with the extended bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught over all modules (bar 26)
     - 27 of 30
     - 29 of 30
   * - mutants caught in control logic (bar 14)
     - 19 of 20
     - 19 of 20
   * - lines and branches covered
     - 100%
     - 100%

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 120 s
           note: survivor 17 (all): rtl/lane/isc_lane_control.sv:142: ...
           note: survivor 100 (control): rtl/lane/isc_lane_control.sv:236: ...

The lane's configuration runs nine of the bench's twelve runs (not
``reset_traffic``, ``reset_random`` or ``coefficients``), so both new checks
are placed at the end of run ``reset``, after its last compensated frame at
W 3840 and H 3.

Mutant 2 survived because every coefficient packet of the bench writes the
red terms in address order, so term 2 was always written again after term 0
in the same blanking and the wrong value never reached a frame. The run now
writes ``DECAY[0][0]`` = 4000 alone before its last frame, while term 2 holds
256. The copy fails from that frame's first transfer on:

.. code-block:: text

   ERROR cycle 23766: output 16591 (frame 9 line 0 transfer 0): got sof 1 eol 0 data cffc673294d47790000023b5d8a2e8, expected sof 1 eol 0 data d2bc673297d47790000023b658a2e8

Mutant 30 lowers the weighted sum by 32 only when the term's weight bits 0 to
2 and its update bits 4 to 2 meet in one pattern, and the residual only moves
when the true sum lies less than 32 above a multiple of 4096. A gain below 512
then turns the residual's step into a step of the code in at most one case of
eight, so random values reach it too rarely. The new frames set every red
decay to 256 and every red weight to 883, and a ``CLEAR_STATE`` gives one of
them zero state, so that each red term equals the stress of its table bin.
All red codes of these frames lie in bin 40, whose entry has stress 29, gain
511 and offset 0. The sum is then 4 x 883 x 29 = 102428, 28 above 25 x 4096,
and the mutant takes the residual from 25 to 24 and the code up by one in
every pixel of the zero-state frame. The copy already fails in the frame
before it, whose state is not zero:

.. code-block:: text

   ERROR cycle 13298: output 7951 (frame 6 line 0 transfer 0): got sof 1 eol 0 data 003daaec88338004735ef9687618b2, expected sof 1 eol 0 data 003daaec88338004735ef9686618b2

The extended ``reset`` run takes eight compensated frames, three of them from
zero state, instead of four and two, and 27,566 cycles instead of 13,912 (2.3
s in Verilator). The other eleven runs are unchanged, and ``workload`` prints
the same figures as before (45,581 cycles, frames from 2,722.2 to 42,470.1 ns,
4.0000 pixels per offered cycle).

Mutants 17 and 100 cannot be seen at the top's ports, and the proofs of
``formal-lane-mutants`` in ``formal/formal.mk`` show it in the style of the
top's proofs, with the lanes' data path and the memories cut:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What differs
     - Proved
   * - 17
     - in the first cycle of a lane's own reset, the request follows the
       pixel in the lane's input register, and the crossbar's request row and
       bank registers load it
     - the shadow request differs only while the crossbar's reset for that
       lane is low, so no read is issued, and the shadow row and bank agree
       whenever a bank takes the row or the return mux takes the bank
   * - 100
     - a lane table write for color 3 changes the table address registers
       and the table clock gate
     - from each lane's own reset on, no lane holds a valid table write for
       color 3, because the decoder sends a table address to the lanes only
       for colors 0 to 2

Both proofs use the top's default bound of 110 steps (two a clock cycle),
which reaches S+19 after a 32-edge reset, and mutant 17 is also proved for a
reset closely behind another, to the bound of 180 steps. The three took 4
minutes together. ``formal-fault`` runs each of them once on an input at
which the mutant is seen, and only a counterexample passes there: mutant 17
with the lanes' own reset stage cut free, so that a lane can enter reset
while the crossbar is running, and mutant 100 with the decoder's address to
the lanes cut free. A one-edge reset, as for mutant 96, does not show mutant
17: that proof found no counterexample up to step 95 before it was stopped
after 20 minutes. Within that bound no pixel is left in a lane's input
register when the lane's reset arrives, which fits the input slots being held
empty from edge R.

.. code-block:: text

   summary:   failed assertion isc_top_formal._witness_.check_8191 at isc_top_formal.sv:192.48-192.91 step 9
   mutant 17: counterexample with a 32-edge reset as it must be
   summary:   failed assertion isc_top_formal._witness_.check_8173 at isc_top_formal.sv:220.33-220.54 step 99
   mutant 100: counterexample with a 32-edge reset as it must be

The proof of mutant 100 was not run for a reset closely behind another, and
neither proof reaches beyond its bound. Beyond the bound the argument is
structural. Mutant 17 can differ only at the lane's reset edge, and the
crossbar's request registers that it loads are loaded again by the next
request before ``read_valid`` is high. For mutant 100, ``is_table`` in the
decoder excludes color 3 in every cycle, and the lane's ``cfg_addr_q`` is
loaded at every edge at which ``cfg_valid_q`` is loaded high.

At commit 3f6f299, in a clean clone beside the release run's build, ``make
formal-mutants formal-fault`` passed: the ten proofs of mutants 96, 102, 11,
17, 100 and 95 changed no defined output within their bounds, and the four
fault proofs found their counterexamples (about 21 minutes in all).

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
     - survives; argued, not proved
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
all twelve runs on every one of the four copies. The proofs and the argument
for the one left unproved are given under "Survivors" below.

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

Mutant 95 is not proved. The inverted gate reloads lane 1's decay coefficients
from the pending ones in every cycle except the one in which a frame's first
pixel passes, where it holds. That differs from the original only if a
coefficient write reaches the lane in the cycle of the frame's first pixel, or
after it and before a later compensated pixel of the same frame. The
configuration path to the lanes is exactly as long as the pixel path, a
payload follows its header, and packets are decoded only in vertical blanking,
so a write reaches a lane at least two cycles after the last active pixel and
at least one cycle before the next frame's first. The run ``coefficients``
writes at both margins and passes on the mutant. A proof would need the top's
pixel input, its decoder and lane 1's control together by induction, which
was not tried.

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

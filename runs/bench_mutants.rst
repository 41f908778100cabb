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
     - none
     - survives
   * - 95
     - lane 1's decay gate enable inverted
     - none
     - survives
   * - 96
     - ``cfg_valid`` not reset
     - none
     - survives
   * - 102
     - the drain pipeline not reset
     - none
     - survives

The four survivors change nothing that the specification defines at the
ports, by these arguments, which were reasoned from the RTL and not proved.
Bank 2's read register is reloaded by every read before its value is used. A
coefficient write always reaches the lane at least two cycles after the
frame's last pixel, so with the inverted gate the first pixel of the next
frame still sees the written value. A configuration write needs a transfer
taken at the input, and ``pix_in_ready`` is low from edge R+1 to S+8, so the
unreset ``cfg_valid`` can never act; only a reset shorter than about three
cycles could show it, and the minimum is 32. The unreset drain pipeline only
changes ``drain_data`` while ``drain_valid`` is low, where the data has no
defined value. They stay listed here as known weaknesses of the bench.

Coverage after the change is 100% of lines (986) and of branches (314),
including the transfer counter's stop at 4,095, reached by a line of 4,100
transfers without ``pix_in_eol``.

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

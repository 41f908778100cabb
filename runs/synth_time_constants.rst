Lane synthesis for 2, 3 and 4 time constants
=============================================

The lane alone was synthesized once for each value of ``TIME_CONSTANTS`` to
choose the value whose cell count comes nearest the planned 25,000 per lane.
Synthesis read the SS Liberty of LVT, RVT and SLVT with the table macro's view
last, kept polarity, and used a 940 ps clock with 30 ps uncertainty, a 5% late
derate, 10% on the macros and half the period at the ports. The RTL was the
lane as committed in f1f454c, with the value set for each run.

.. list-table::
   :header-rows: 1

   * - Time constants
     - Cells (with 3 macros and 45 clock gates)
     - Flops
     - Cell area (um2)
     - Setup slack, layout estimate (ps)
     - Worst path
   * - 2
     - 11,421
     - 2,661
     - 1,817.8
     - +3
     - update final add
   * - 3
     - 14,112
     - 2,952
     - 2,165.9
     - +1
     - new term to residual carry-save pair
   * - 4
     - 17,539
     - 3,237
     - 2,554.6
     - +1
     - weight to residual carry-save pair

Four time constants come nearest 25,000 and were set in the package. The
count is 30% below the plan, because the plan's estimate did not know the
arithmetic: the update is a blend with 13 partial-product rows and the only
wide adder trees are the residual sums. No logic was added to reach the
planned size. Synthesis spends any spare slack on area, so the slack near zero
is expected; a build for speed closed at about 640 ps with 4 terms, which
leaves roughly 300 ps of margin for placement, scan and the clock tree.

Synthesis reported 125, 170 and 218 register bits as constant (mostly carry
bits of the carry-save pairs). They matter for the sign-off command's check of
the netlist against the RTL, and the synthesis script keeps registers for that
reason.

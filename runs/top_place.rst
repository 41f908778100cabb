Top placement at 940 ps
=======================

The top (commit ee1a929) was synthesized with the lane as a black box through
its SS view (31,670 cells, 13,002 registers), floorplanned, given its power
grid and placed, with scan flops swapped in and eight chains stitched through
the lanes' chains after the first global placement. The lane abstract and its
per-corner views came from the routed lane. Figures are estimates: ideal
clocks, placement parasitics and the banks' single typical view.

The floorplan was settled at placement first with a stub lane of the planned
66 x 120 um outline. Without keep-outs the placer filled the lane channels and
the edge margins with logic. Fencing the bank registers into their channels
failed, because a bank's select register, placed centrally, drives 136 mux
inputs. Keep-outs in the channels and margins with no fences, and a pixel band
across the middle of the column, worked; its height was then chosen by trial.

.. list-table::
   :header-rows: 1

   * - Floorplan variant (stub lane)
     - WNS (ps)
     - Worst lane-to-bank slack (ps)
     - Overflowing edges
   * - channel blockage only
     - -24.9
     - 144
     - 142
   * - keep-outs, lane-strip and bank-channel fences
     - -337.7
     - -40.2
     - 2,154
   * - keep-outs, bank-channel fences only
     - -95.2
     - -45.9
     - 2,148
   * - keep-outs, no fences, 30 um pixel band
     - +38.1
     - 75.2
     - 2,384
   * - keep-outs, no fences, 40 um pixel band (kept)
     - +49.4
     - 169.6
     - 784
   * - keep-outs, no fences, 48 um pixel band
     - -50.6
     - 208.6
     - 923

With the routed lane's abstract (59.508 x 113.4 um) the placed top gave WNS
+28.6 ps, TNS 0 and worst hold +18.3 ps at SS, no electrical violations and a
clean ``check_setup``. The worst paths are ``scan_in[3]`` to lane 1's chain
input (+28.6 ps; the scan ports sit on the west half of the south edge, about
250 um from lane 1), ``pix_out_ready`` into the output FIFO's count (+35.0 ps)
and the output FIFO's read to ``pix_out_data`` (+48.7 ps). A trial global
route left 92 gcell edges over the 75% adjusted capacity, all within the raw
capacity, in the middle of the column. Every lane-to-bank request and return
path has positive slack, the worst +93.9 ps (lane 2 to bank 3).

SRAM early derate at ff
=======================

The SRAM macros have typical views only. The constraints gave their early
delays a flat 0.90, while the approved cells' ff_n40C_1v95 delays are 0.68
of their tt_025C_1v80 delays at the median. A path launched from an SRAM, or
an SRAM input's hold check, was therefore timed more kindly at ff than fast
silicon would be.

``scripts/sram_derate.py`` now takes the 10th percentile of the ff/tt ratio
over the 1,516 timing tables of the approved cells (0.603) and rounds it
down to 0.05, the same way the slow derate is the 90th percentile of ss/tt
rounded up. ``constraints/sram_derate.tcl`` holds both, and the SDC applies
0.60 to the SRAMs' early cell delays at every corner. ``make
check-sram-derate`` regenerates the file and fails on a difference.

``make sram-hold`` reports hold at ff into every SRAM and from its outputs on
the routed layout. The read data leaves an SRAM after the falling edge, so
SRAM-launched paths have half a cycle of hold margin.

.. list-table::
   :header-rows: 1

   * - Figure at ff
     - so4 layout, early derate 0.90
     - ct1 layout (7e47ec0), early derate 0.60
   * - Worst hold into an SRAM input
     - +0.237 ns (LB_L ``addr0[2]``)
     - +0.199 ns (LB_L ``addr0[4]``)
   * - Worst hold on a path from an SRAM output
     - +6.291 ns
     - +6.185 ns
   * - Hold slack of the block (sign-off)
     - +0.086 ns
     - +0.056 ns

No path failed with the new derate, so nothing needed a fix. The two
columns come from two layouts, so they also differ by the new clock tree.

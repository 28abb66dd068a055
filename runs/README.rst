====
Runs
====

One row for each layout or sign-off run that decided something. Slack is
the worst at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), from the flow's
own extracted timing unless the row says sign-off. Overflow is global
routing's at its last iteration; DRC counts the router's markers and, where
a full sign-off ran, KLayout's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synthesis at 8 and 10 taps
     - 24825f9
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 337,511 / 365,960 um2 cells
     - ``synthesis_sizing.rst``
   * - so1: first full sign-off
     - 6e81cab
     - GDS, sign-off (stopped at DRC)
     - +1.978
     - 0
     - +0.083
     - 87 tracks
     - router 0, KLayout 32 (npc.2)
     - 45.69% of a 3,434.8 x 1,719.0 um die
     - ``signoff_first.rst``

Sixth full sign-off (so6)
=========================

Run so6 is the whole sign-off on the layout with the spare cells
(``spare_cells.rst``), the fine balancing of the ``clk`` trees
(``clock_tree.rst``) and the loop unit that withdraws a jump in the first
interlaced frame after progressive ones (``coverage_raster.rst``). The
layout was made by ``make synth`` and ``make flow`` at commit 6e8d9a5 and
copied to its own folder before the run:

.. code-block:: text

   signoff run signoff/sinopia_dbc.toml -D flow=build/flow_so6 --record --out build/so6 -j 8

It gave SIGNOFF PASS in 80 minutes, of which DRC took 4,700 s. A clean CI
run shared the machine for its first 16 minutes.

.. code-block:: text

    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    PASS  antenna      1 of 1 items passed, 641 s
    PASS  bench        16 of 16 items passed, 45 s
    PASS  clocks       24 of 24 items passed, 1248 s
    PASS  constrained  26 of 26 items passed, 1247 s
    PASS  corners      15 of 15 items passed, 836 s
    PASS  coverage     3 of 3 items passed, 805 s
    PASS  crossings    9 of 9 items passed, 787 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  drc          3 of 3 items passed, 4700 s
    PASS  electrical   28 of 28 items passed, 741 s
    PASS  equiv        6 of 6 items passed, 315 s
    PASS  exceptions   3 of 3 items passed, 1247 s
    PASS  gatesim      24 of 24 items passed, 1263 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  grid         7 of 7 items passed, 754 s
    PASS  ir           2 of 2 items passed, 1303 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          12 of 12 items passed, 2085 s
    PASS  macros       15 of 15 items passed, 1254 s
    PASS  mutants      2 of 2 items passed, 1645 s
    PASS  parasitics   3 of 3 items passed, 738 s
    PASS  placement    4 of 4 items passed, 1066 s
    PASS  power        4 of 4 items passed, 948 s
    PASS  routing      6 of 6 items passed, 1057 s
    PASS  rtl          7 of 7 items passed, 1561 s
    PASS  sdc          30 of 30 items passed, 1249 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  slack        66 of 66 items passed, 758 s
    PASS  structure    6 of 6 items passed, 55 s
    SIGNOFF PASS sinopia_dbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No check rejected a spare. ``structure`` does not count the tied spares'
constant outputs, ``equiv`` matched the 298 spare flip-flops, and LVS and
DRC passed with the 149 tie cells beside their islands.

.. list-table::
   :header-rows: 1

   * - Figure
     - so5 (7e47ec0)
     - so6 (6e8d9a5)
   * - Synthesized cells, registers
     - 40,820, 8,209
     - 41,160, 8,222
   * - Setup slack, worst mode at ss (ns)
     - +2.161
     - +2.139
   * - Hold slack at ff (ns)
     - +0.056
     - +0.082
   * - ``clk`` latency and skew, sign-off (ns)
     - 3.668, 0.446
     - 3.933, 0.517
   * - Port registers from the mean arrival (ns)
     - 0.220
     - 0.213
   * - Clock slew at tt (ps)
     - 116
     - 112
   * - Power at the workload (mW), of it the clock tree cells
     - 122.8, 13.1
     - 123.8, 13.5 (``make clock-report``)
   * - Static IR drop
     - 0.81% (14.5 mV)
     - 0.82% (14.7 mV)
   * - Die, utilization routed
     - 3,507.0 x 1,751.7 um, 45.33%
     - 3,505.7 x 1,754.4 um, 45.69% (45.32% without the spares)
   * - Lines and branches covered
     - 99.7%, 99.1%
     - 99.7%, 99.1%
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - DRC, LVS
     - 0, 12 of 12
     - 0, 12 of 12

The die changed because the floorplan solves the core from the synthesized
cell area, which the loop unit's fix raised (41,168 instances against
40,828). The same two mutants
survive: the translation bit that ``make formal`` proves equivalent, and
the chroma edge copy (now numbered 94). The RTL check leaves 63 compare
points to random cycles (61 in so5).

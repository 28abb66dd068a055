Fifth full sign-off (so5)
=========================

Run so5 is the whole sign-off on the layout with the designed ``clk`` tree
(``clock_tree.rst``), the SRAM early derate of 0.60
(``sram_fast_derate.rst``) and the testbench with the raster options, the
raster change and the exact crossing checks (``mutants.rst``,
``coverage_raster.rst``). The layout was made by ``make synth`` and ``make
flow`` at commit 7e47ec0 and copied to its own folder before the run, and
the run judged the working tree of ac25ed5:

.. code-block:: text

   signoff run signoff/sinopia_dbc.toml -D synth=build/synth -D flow=build/flow_so5 -j 8 --record --out build/so5

It gave SIGNOFF PASS in 66 minutes, of which DRC took 3,938 s (it shared the
machine with a layout and view runs for part of it). A first start of the
same run was stopped at about 20 minutes, because a new layout run rewrote
the layout folder it was reading.

.. code-block:: text

    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    PASS  antenna      1 of 1 items passed, 377 s
    PASS  bench        16 of 16 items passed, 210 s
    PASS  clocks       24 of 24 items passed, 855 s
    PASS  constrained  26 of 26 items passed, 854 s
    PASS  corners      15 of 15 items passed, 756 s
    PASS  coverage     3 of 3 items passed, 397 s
    PASS  crossings    9 of 9 items passed, 190 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  drc          3 of 3 items passed, 3938 s
    PASS  electrical   28 of 28 items passed, 646 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  exceptions   3 of 3 items passed, 855 s
    PASS  gatesim      24 of 24 items passed, 1057 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  grid         7 of 7 items passed, 557 s
    PASS  ir           2 of 2 items passed, 1117 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          12 of 12 items passed, 1816 s
    PASS  macros       15 of 15 items passed, 986 s
    PASS  mutants      2 of 2 items passed, 1428 s
    PASS  parasitics   3 of 3 items passed, 642 s
    PASS  placement    4 of 4 items passed, 474 s
    PASS  power        4 of 4 items passed, 918 s
    PASS  routing      6 of 6 items passed, 792 s
    PASS  rtl          7 of 7 items passed, 1376 s
    PASS  sdc          30 of 30 items passed, 856 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  slack        66 of 66 items passed, 708 s
    PASS  structure    6 of 6 items passed, 51 s
    SIGNOFF PASS sinopia_dbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - so4 (4246454)
     - so5 (7e47ec0)
   * - Setup slack, worst mode at ss (ns)
     - +1.884
     - +2.161
   * - Hold slack at ff (ns)
     - +0.086
     - +0.056
   * - ``clk`` latency and skew, sign-off (ns)
     - 4.864, 0.671
     - 3.668, 0.446
   * - Port registers from the mean arrival (ns)
     - 0.306
     - 0.220
   * - Clock slew at tt (ps)
     - 99
     - 116
   * - Power at the workload (mW), of it the clock tree cells
     - 124.0, 14.2
     - 122.8, 13.1 (``make clock-report``)
   * - Static IR drop
     - 0.81% (14.6 mV)
     - 0.81% (14.5 mV)
   * - Utilization routed
     - 45.41%
     - 45.33%
   * - Lines and branches covered
     - 99.2%, 98.4%
     - 99.7%, 99.1%
   * - Mutants caught, all and control
     - 86.7%, 95.0%
     - 96.7%, 95.0%
   * - DRC, LVS
     - 0, 12 of 12
     - 0, 12 of 12

The two mutation survivors are the translation bit that ``make formal``
proves equivalent, which sign-off's own check does not decide, and the
chroma edge copy, which has neither a test nor a proof. The RTL check still
leaves 61 compare points to random cycles (``rtl_proof.rst``).

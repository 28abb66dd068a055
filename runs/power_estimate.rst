Power estimate with the workload's activity
===========================================

``make power-estimate`` gives the power of one stage database
(``POWER_STAGE``, default ``3_3_hold``) with the switching activity of the
testbench's ``workload`` case, so that a power change can be judged on the
layout before sign-off sees the routed block. It runs in four steps:

#. The router writes the stage's netlist from its database, as the flow's
   ``save_stage`` does, and the driver of every net
   (``scripts/power_netlist.tcl``).
#. Verilator runs the locked testbench's ``workload`` case on that netlist
   with the kit's functional cell models (``-DFUNCTIONAL -DUNIT_DELAY=``),
   the SRAM models of ``rtl/sram`` and a small top above the bench that opens
   the SAIF file. The netlist's nets and the bench's signals are traced, but
   not the cells' ports and insides, which took most of the run.
#. The router takes activity from pins, not nets, so
   ``scripts/power_saif.py`` moves each net's activity to the pin that drives
   it, under the same scope (``power_top/bench/dut``).
#. The router loads the stage as the flow does (``load_stage`` of
   ``flow/common.tcl``: the SDC in func mode, the flow's wire rates,
   propagated clocks from the tree on), reads the tt_025C_1v80 Liberty, sets
   the wires from the placement estimate, reads the SAIF with
   ``read_saif -scope`` and reports power (``scripts/power_activity.tcl``).
   ``scripts/power_summary.py`` writes ``build/power/STAGE/power_PARASITICS.txt``.

The wire rates at tt scale the flow's slow-corner figures by the ratio of
the routed layout's extracted totals with the nominal and the maximum rules
(capacitance 452.3 against 501.7 pF, 0.902; resistance 2,329 against
3,136 kohm, 0.743), which gives 0.00116 kohm/um and 0.000166 pF/um.
``POWER_PARASITICS=spef`` reads a SPEF file instead (the flow's slow-corner
extraction by default), and ``nominal`` extracts the routed layout with the
nominal rules.

Every net is counted by the origin of its driver's activity. The timer gives
the pins of an ungated clock network the clock's own waveform ahead of any
file, so those nets are counted apart. The target fails when fewer than 99%
of the nets take their activity from the file or from a clock, when a file,
a power group or a count is missing, or when the workload run did not end.

Runs
----

The workload runs were made at commit 5911779 (model at -O1, built with
``POWER_THREADS=4``), and the power steps were repeated at 37447cf with the
same figures. All are on the layout that ``make flow`` built from the
mainline RTL (95bbf0a). Sign-off's figures are those of the 1.2 layout (the
metal-only fix), on its own extraction at tt.

.. code-block:: sh

   make power-estimate
   make power-estimate POWER_STAGE=sinopia_dbc POWER_PARASITICS=nominal
   make power-estimate POWER_STAGE=sinopia_dbc POWER_PARASITICS=spef
   make power-estimate POWER_STAGE=sinopia_dbc POWER_PARASITICS=placement

.. list-table:: Power at tt_025C_1v80 (mW)
   :header-rows: 1

   * - Figure
     - 3_3_hold, placement estimate
     - sinopia_dbc, placement estimate
     - sinopia_dbc, nominal extraction
     - sinopia_dbc, flow's ss SPEF
     - Sign-off, 1.2 layout
   * - Total
     - 83.42
     - 84.45
     - 84.17
     - 85.34
     - 123.79
   * - Internal
     - 62.14
     - 62.86
     - 62.87
     - 62.88
     - 62.80
   * - Switching
     - 21.16
     - 21.47
     - 21.19
     - 22.35
     - 20.87
   * - Leakage
     - 0.12
     - 0.12
     - 0.12
     - 0.12
     - 0.12
   * - Clock
     - 13.88
     - 13.74
     - 13.46
     - 13.98
     - 13.50
   * - Sequential
     - 22.74
     - 22.73
     - 22.77
     - 22.83
     - 22.68
   * - Combinational
     - 14.76
     - 15.94
     - 15.91
     - 16.50
     - 15.57
   * - Logic (total less macro)
     - 51.38
     - 52.40
     - 52.14
     - 53.31
     - 51.76
   * - Macro
     - 32.04
     - 32.04
     - 32.04
     - 32.04
     - 72.03
   * - Nets annotated, on a clock, neither
     - 56,616, 726, 0
     - 59,882, 750, 0
     - 59,882, 750, 0
     - 59,882, 750, 0
     -
   * - Workload (ns)
     - 4,574,067
     - 4,574,067
     - 4,574,067
     - 4,574,067
     - 4,574,067

At the placement stage (``POWER_STAGE=2_4_place``) the clocks are ideal and
the tree does not exist yet, so the logic power (38.51 mW, of it 0.15 mW
clock) lacks the tree's 13.5 mW. A change to the clocks is judged from
``3_3_hold`` on.

Differences
-----------

The sign-off figures add up to 83.79 mW of internal, switching and leakage
power, 40.00 mW under its total of 123.79 mW. Its macro figure (72.03 mW)
appears to be the SRAMs' Liberty power, 32.03 mW against our 32.04 mW, plus
5 mW for each of the eight SRAMs, the figure that the IR drop target takes.
The estimate does not add that, so the macro power is left out and the logic
power is compared.

- From ``3_3_hold`` to the routed layout, both on the placement estimate,
  the combinational power rises by 1.18 mW. The global route stage adds
  3,299 cells (323 of them hold buffers, ``hold_cells_4_1_grt.txt``), and
  the routed netlist has 60,632 driven nets against 57,342.
- On the routed layout the placement estimate gives 0.26 mW more logic power
  than the nominal extraction, and the slow corner's SPEF (maximum rules)
  gives 1.17 mW more, all of it switching power on 11% more wire
  capacitance.
- The routed layout with the nominal extraction comes within 0.38 mW (0.7%)
  of sign-off's logic power, with clock 13.46 against 13.50 mW, sequential
  22.77 against 22.68 mW and combinational 15.91 against 15.57 mW. The rest
  is not traced down: sign-off ran on the 1.2 layout (the metal-only fix),
  not on this build of the mainline RTL, with its own extraction and its own
  simulation of the same case.
- ``3_3_hold`` is 0.38 mW under sign-off, because its missing route-stage
  buffers weigh more than the placement estimate's slightly longer wires.

Run time
--------

The workload run is most of the time. Its figures below are wall times of
the ``3_3_hold`` model on one thread. The runs with the nets traced gave the
same SAIF file, byte for byte.

.. list-table::
   :header-rows: 1

   * - Model
     - Workload run (s)
     - Load while it ran
   * - No tracing, Verilator's default build
     - 225
     - falling from 18 to 6 (15 cores)
   * - Every net and every cell port traced, -O1
     - 1,030
     - about 17
   * - Nets traced, -O1 (the figures above)
     - 595
     - about 17
   * - Nets traced, -O1, beside the next run
     - 562
     - about 9
   * - Nets traced, -O2, beside the previous run
     - 444
     - about 9
   * - Nets traced, -O1, ``--threads 4``
     - over 660, stopped
     - about 17

The target now builds at -O2. A whole run of ``make power-estimate`` at
813eeba, in a new folder (``POWER_DIR=build/power/final_3_3_hold``) with the
default 8 build threads, on a machine loaded to about 9, gave the figures of
the ``3_3_hold`` column again:

========================  =========
Step                      Time (s)
========================  =========
Netlist and drivers       0.2
Verilator build           114
Workload run              391
SAIF rewrite              under 1
Power and checks          1.9
========================  =========

That is about 8.5 minutes after each change to the layout. A second ``make
power-estimate`` with another ``POWER_PARASITICS`` reruns only the report,
in a few seconds.

Faults seen
-----------

Both runs below are of 813eeba. A scope that the file lacks stops the
router::

   $ make power-estimate POWER_SCOPE=power_top/dut
   [ERROR STA-0169] build/power/3_3_hold/activity.saif the file has no instance power_top/dut
   make: *** [mk/power.mk:98: power-estimate] Error 1

A scope that exists but is not the design's annotates nothing, and the
share check fails::

   $ make power-estimate POWER_SCOPE=power_top/bench
   nets_annotated 0
   nets_clock 726
   nets_unannotated 56616
   annotated_pct 1.27
   POWER FAIL: 1.27% of nets annotated or on an ungated clock, under 99.0%
   make: *** [mk/power.mk:99: power-estimate] Error 1

Open
----

- In the gate run the bench fails on every register read (80 errors). It
  takes ``reg_rdata`` one ``reg_clk`` cycle before the data arrive, so each
  read returns the value before, and it sees ``reg_ack`` after 6 ``reg_clk``
  cycles, where sign-off's passing gate run of the same case sees 7. It fails the same way on ``2_4_place``, before
  the tree, and with the clock gate model of ``tests/models`` in place of
  the kit's. A three-flop netlist of kit cells shows the likely cause: in
  Verilator the kit's flip-flops (table primitives) change their outputs
  within the edge, so a bench process on the same clock sees some of them
  already updated and others not. The register port's handful of nets are
  the ones touched, so the power is not held back by it. The report prints
  the bench's verdict, and only a run without one fails.
- The macro power rests on the SRAMs' typical-only Liberty, and is an
  estimate like sign-off's.
- Not checked: the estimate on the 1.2 layout itself (its database is the
  metal-only fix's), glitch power (the run has no cell delays, as sign-off's
  has none), the SRAMs' internal activity beyond their pins, and the
  4,574,067 ns matching sign-off's to the nanosecond, which was seen but not
  made a check.

Power estimate with the workload's activity
===========================================

``make power-estimate`` gives the power of one stage database
(``POWER_STAGE``) with the switching activity of the testbench's
``workload`` case, so that a power change can be judged on the layout
before sign-off sees the routed block. It runs in five steps:

#. The router writes the stage's netlist from its database, as the flow's
   ``save_stage`` does, and the driver of every net
   (``scripts/power_netlist.tcl``).
#. ``scripts/power_cell_models.py`` writes a zero-delay Verilog model of
   every standard cell that the netlist uses, from the functions of the
   tt_025C_1v80 Liberty: an ``assign`` for each output, and flip-flops that
   update with nonblocking assignments. ``scripts/power_model_check.py``
   then drives every model beside the kit's own functional model
   (``-DFUNCTIONAL -DUNIT_DELAY=``) and compares both with the Liberty
   function, sample by sample. Flip-flops and clock gates get a random
   sequence that tries every input combination, and every data and state
   combination on a clock edge.
#. Verilator runs the locked testbench on that netlist with those models,
   the SRAM models of ``rtl/sram`` and a small top above the bench that
   opens the SAIF file. The run takes its plusargs and the ``clk`` period
   from the design file (``DESIGN_JSON``): the bench entry whose
   ``+test=`` is ``POWER_CASE``, and ``clocks[0].period_ns`` as
   ``+period_ns``. The netlist's nets and the bench's signals are traced,
   but not the cells' ports and insides. The run must end in
   ``BENCH PASS`` with no failure on the way.
#. The router takes activity from pins, not nets, so
   ``scripts/power_saif.py`` moves each net's activity to the pin that drives
   it, under the same scope (``power_top/bench/dut``).
#. The router loads the stage as the flow does (``load_stage`` of
   ``flow/common.tcl``: the SDC in func mode, the flow's wire rates,
   propagated clocks from the tree on), sets ``clk`` to the design file's
   period where the constraints give another, reads the tt_025C_1v80
   Liberty, sets the wires, reads the SAIF with ``read_saif -scope`` and
   reports power (``scripts/power_activity.tcl``).
   ``scripts/power_summary.py`` writes ``power_PARASITICS.txt`` in
   ``POWER_DIR``.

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
a power group or a count is missing, when the workload run did not end in
``BENCH PASS``, or when the report's ``clk`` period is not the design
file's. ``make power-cell-check`` runs the model check alone, and
``make power-cell-check-fault`` shows that it rejects wrong models.

Register reads in the gate run
------------------------------

Until this change the run took the kit's functional cell models, and the
bench failed every register read: 80 errors in ``workload`` and 380 in
``registers``. Each read returned the data of the read before, then
``reg_rdata`` changed while ``reg_ack`` was high, and the bench saw
``reg_ack`` 6 ``reg_clk`` edges after its request, where sign-off's gate run
of the routed netlist sees 7. The ``registers`` case is the shortest run that
shows it: 70 s on the ``3_3_hold`` netlist with the kit's models and no
tracing, where the traced ``workload`` run takes 456 s.

The netlist itself behaves correctly. A probe process in a copy of the power
top printed the register port's nets 0.5 ns after each ``reg_clk`` edge,
together with the outputs as a process on the edge reads them. ``reg_ack``
and ``reg_rdata`` change together on the edge at 907.3 ns, so a bench should
see them on the next edge, the seventh after the request, but the host
already reports the read on the edge at 907.3 ns:

.. code-block:: text

   PROBE 667.300 req=1 request=0 done=0 meta=0 done_seen=0 reg_ack=0 reg_rdata=0000 | on the edge: reg_ack=0 reg_rdata=0000
   PROBE 867.300 req=1 request=1 done=1 meta=1 done_seen=1 reg_ack=0 reg_rdata=0000 | on the edge: reg_ack=0 reg_rdata=0000
   ERROR: 'read 0 0 0x00' read 0000, expected 5dbc
   PROBE 907.300 req=0 request=1 done=1 meta=1 done_seen=1 reg_ack=1 reg_rdata=5dbc | on the edge: reg_ack=0 reg_rdata=0000
   ERROR: 'read 0 0 0x00': reg_rdata changed from 0000 to 5dbc while reg_ack was high

The cause is in how Verilator 5.046 builds the kit's flip-flops. Their
functional models are table primitives (``udp_dff$PR`` and its kin), and
Verilator turns each table into blocking assignments to the flip-flop's
state, evaluated on any edge of its clock, with the clock tree's buffers
folded into the root clock. Nothing holds the old value until the end of the
time step, so any process that runs after such a block on the same edge sees
the new state. In the generated model of the ``3_3_hold`` netlist, the block
that updates ``u_register_port.reg_ack`` (``act_sequent__TOP__50``, with the
rest of the register port's ``reg_clk`` flip-flops and the ``reg_clk`` reset
synchronizer) runs in the same pass of Verilator's active region as the
host's ``serve_edge`` (``act_sequent__TOP__223``, whose process also drives
``reg_rst_n``), and before it. The host reads ``reg_ack`` as the
flip-flop's own state variable, because the port buffer folds away, so it
sees the new value on the edge that sets it. It reads ``reg_rdata`` from the
16-bit port vector, which a combinational block assembles later, so it still
gets the previous read's data. The probe's process on the edge reads the old
value of both, as in the RTL run.

The same effect shows inside a netlist. In a three-flop netlist of kit cells
(two flip-flops in series behind clock buffers, and a third), a pulse
reached the second flip-flop on the same edge as the first. Whether a bench
or a flip-flop sees new or old values therefore depends on Verilator's order
of blocks, not on the clock tree, which is why neither ``2_4_place`` (no
tree) nor the clock gate model of ``tests/models`` changed it.

The fix takes the cell models from Liberty, as sign-off's gate simulation
does, with nonblocking flip-flops, so that every reader on an edge sees the
state from before it. With them the three-flop netlist delays the pulse by
one edge in each flip-flop, and the probe run of ``registers`` passes with
``reg_ack`` on the seventh edge. The bench and the netlist are unchanged. A
sampling delay in the power top could not have helped, because the reads are
made by the bench's own host, and it would leave the ordering inside the
netlist open.

All twelve bench runs of ``design.json``, with their plusargs, also pass on
the routed netlist with these models (``sinopia_dbc``, 120 s in all, without
tracing), outside the power target.

.. list-table:: Workload on the ``3_3_hold`` netlist, before and after
   :header-rows: 1

   * - Figure
     - Kit's models
     - Liberty models
   * - Bench verdict
     - BENCH FAIL: 80 errors
     - BENCH PASS
   * - Slowest ``reg_ack`` (``reg_clk`` cycles)
     - 6
     - 7
   * - Workload run (s, one thread)
     - 456
     - 103
   * - Nets of the design with other toggle counts
     -
     - 158 of 57,645, each by 2 toggles
   * - Total and logic power, placement estimate (mW)
     - 70.10, 38.05
     - 70.10, 38.05

The activity of the design changed by one pulse on each of 158 nets, so no
power figure moved at two decimals. The earlier estimates were not held back by the
fault, but the run can now be trusted as a gate-level run of the bench.

Runs
----

The runs below were made with the testbench of b778c29 and this change,
on the flow's databases in ``build/flow``, whose routed DEF is that of
sign-off run so8 (MD5 09f8369f3a34a0704dccb92853a1bf8b), with
``POWER_THREADS=4`` (3 for the routed model build). Sign-off's total
and logic power are those of so8 in ``runs/signoff.csv``. Its breakdown is
taken from sign-off's report of a later run on the same DEF, which gives the
same total.

.. code-block:: sh

   make power-estimate POWER_STAGE=3_3_hold
   make power-estimate POWER_STAGE=sinopia_dbc POWER_PARASITICS=nominal
   make power-estimate POWER_STAGE=sinopia_dbc POWER_PARASITICS=spef
   make power-estimate POWER_STAGE=sinopia_dbc POWER_PARASITICS=placement
   make power-cell-check-fault POWER_STAGE=3_3_hold

.. list-table:: Power at tt_025C_1v80 (mW), ``clk`` at 12.2436 ns
   :header-rows: 1

   * - Figure
     - 3_3_hold, placement estimate
     - sinopia_dbc, placement estimate
     - sinopia_dbc, nominal extraction
     - sinopia_dbc, flow's ss SPEF
     - Sign-off, so8
   * - Total
     - 70.10
     - 69.08
     - 68.78
     - 69.06
     - 108.40
   * - Internal
     - 50.93
     - 50.37
     - 50.38
     - 50.37
     - 50.37
   * - Switching
     - 19.05
     - 18.59
     - 18.28
     - 18.57
     - 17.91
   * - Leakage
     - 0.12
     - 0.12
     - 0.12
     - 0.12
     - 0.12
   * - Clock
     - 10.87
     - 10.68
     - 10.32
     - 10.60
     - 10.34
   * - Sequential
     - 12.25
     - 12.16
     - 12.20
     - 12.18
     - 12.14
   * - Combinational
     - 14.94
     - 14.19
     - 14.22
     - 14.24
     - 13.89
   * - Logic (total less macro)
     - 38.05
     - 37.04
     - 36.74
     - 37.02
     - 36.37
   * - Macro
     - 32.04
     - 32.04
     - 32.03
     - 32.04
     - 72.03
   * - Nets annotated, on a clock, neither
     - 57,220, 425, 0
     - 55,796, 440, 0
     - 55,796, 440, 0
     - 55,796, 440, 0
     -
   * - Workload (ns)
     - 4,574,067
     - 4,574,067
     - 4,574,067
     - 4,574,067
     - 4,574,067

The cell model check passed on both netlists (161 cells with outputs, 25,742
samples on ``3_3_hold`` and 25,758 on the routed netlist, which adds
``diode_2``, a cell without outputs).

Differences
-----------

Sign-off's macro figure adds 5 mW for each of the eight SRAMs, the figure
that the IR drop target takes, to the SRAMs' Liberty power (72.03 against
our 32.03 mW). The estimate does not add it, so the logic power is
compared.

- The routed layout with the nominal extraction is 0.37 mW (1.0%) over
  sign-off's logic power. Clock (10.32 against 10.34 mW) and sequential
  (12.20 against 12.14 mW) agree, and most of the gap is combinational
  switching power (14.22 against 13.89 mW). Sign-off extracts the layout
  with its own rules, and the difference is not traced further.
- The slow corner's SPEF and the placement estimate give 0.28 and 0.30 mW
  more logic power than the nominal extraction, all of it switching power.
- ``3_3_hold`` is 1.01 mW over the routed layout on the same placement
  estimate. Power recovery (stage ``4_3_recover``) swaps cells after
  routing, so a stage before it overstates the block.

Clock period from the design file
---------------------------------

The bench's ``+period_ns``, the report's ``clk`` and the summary's check all
take ``clocks[0].period_ns`` of ``DESIGN_JSON``. With ``design.json`` that is
12.2436 ns, the period of the SDC, so nothing is redefined and the run is
the same as before (the ``3_3_hold`` figures above equal those of the kit's
models to two decimals). With ``designs/sinopia_dbc_93.json`` a dry run
(``make -n``) gives the bench the grade's workload run and period::

   +test=workload +gap_cycle=5 +gap_first=4 +expect_folder=tests/cases/sinopia_dbc_93 +cases=tests/cases +period_ns=10.7744

and passes ``POWER_PERIOD=10.7744`` to the report and ``--period 10.7744``
to the summary. The grade's layout is built in its own folders and stops at
global route, so its estimate needs the settings that ``GRADE_MAKE`` of
``mk/grade.mk`` passes (``DESIGN_JSON``, ``SYNTH_DIR``, ``FLOW_DIR``,
``FLOW_NETLIST``, ``FLOW_SDC``) and ``POWER_STAGE=4_1_grt``. Note that
changing ``DESIGN_JSON`` alone makes the block's synthesis out of date, as
the synthesized netlist depends on the design file.

The report's clock setting was tried alone on the ``3_3_hold`` database and
the block's 12.2436 ns activity with ``POWER_PERIOD=10.7744``: the timer
took ``clk`` at 10.7744 ns and warned that the earlier definition was
replaced, the ungated clock power rose from 10.87 to 11.71 mW and the
macros' from 32.04 to 36.39 mW (12.2436 / 10.7744 = 1.136). This is a check
of the setting, not an estimate of the grade, whose activity must come from
its own run.

Run time
--------

Wall times of the steps, on a machine loaded to about 9:

========================  ===============  ===============
Step                      3_3_hold (s)     sinopia_dbc (s)
========================  ===============  ===============
Netlist and drivers       0.2              0.5
Cell models and check     12               16
Verilator build           102              137
Workload run              103              108
Power and checks          1.3              3.9
========================  ===============  ===============

A whole run takes about 4 minutes after each change to the layout, against
8.5 with the kit's models, whose table primitives made the workload run
4.4 times slower (456 s). A second ``make power-estimate`` with another
``POWER_PARASITICS`` reruns only the report, in a few seconds.

Faults seen
-----------

The kit's models on the ``3_3_hold`` netlist, reported with the new summary,
fail on the bench's verdict::

   $ python3 scripts/power_summary.py ... --bench-log .../bench.log --period 12.2436
   POWER FAIL: the workload run ended in BENCH FAIL: 80 errors

A report whose ``clk`` is not the design file's fails (the same report,
given the grade's period)::

   POWER FAIL: clk is 12.243600 ns in the power report and 10.7744 ns in the design file

``make power-cell-check-fault`` gives the check a copy of the models with
three faults: ``a21oi_1`` with one product term not inverted, ``sdfrtp_1``
cleared while ``RESET_B`` is high, and the scan clock gate's latch open
while ``CLK`` is high in one row of its table. The check names all three::

   CELL MODELS FAIL: 3 of 161 cells differ: sky130_fd_sc_hd__a21oi_1 (kit 0, model 4),
   sky130_fd_sc_hd__sdfrtp_1 (kit 0, model 620), sky130_fd_sc_hd__sdlclkp_4 (kit 0, model 60)

Two faults of the scope were seen at 813eeba, and that code is unchanged. A
scope that the file lacks stops the router::

   $ make power-estimate POWER_SCOPE=power_top/dut
   [ERROR STA-0169] build/power/3_3_hold/activity.saif the file has no instance power_top/dut

A scope that exists but is not the design's annotates nothing, and the
share check fails::

   $ make power-estimate POWER_SCOPE=power_top/bench
   POWER FAIL: 1.27% of nets annotated or on an ungated clock, under 99.0%

Open
----

- The grade's power estimate has not been run on its layout.
- The model check compares two-state values, as the power run uses them.
  The kit's handling of unknown values is not compared.
- The simulator's four-state gate runs (``make reset-x``, ``make
  scan-sim``) still take the kit's models. They pass, and they were not
  examined for the ordering fault above.
- The macro power rests on the SRAMs' typical-only Liberty, and is an
  estimate like sign-off's.
- Not checked: glitch power (the run has no cell delays, as sign-off's has
  none), the SRAMs' internal activity beyond their pins, and the
  4,574,067 ns matching sign-off's to the nanosecond, which was seen but not
  made a check.

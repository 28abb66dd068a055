======================================================
Speed grade 93: the present RTL timed at 10.7744 ns
======================================================

The 92.8125 MHz grade is the block's RTL, floorplan and flow at a 10.7744 ns
``clk`` with input budgets of 4.31 ns and output budgets of 4.85 ns
(``constraints/sinopia_dbc_93.sdc``). Every one-period bound of the SDC
(resets, both crossings, idle scan pins) is 10.7744 ns as well. This record
measures the present RTL at that grade, unchanged, so that the grade's RTL
and flow work can be planned from real paths. The grade keeps the 1.1 ns
guard for a metal-only fix on the spares, so each path must reach
10.7744 - 0.37 - 1.1 = 9.30 ns, or a slack of at least 1.1 ns.

Two layouts were made on the block's floorplan (the 1.1 die, SRAM places and
pins), through clock tree, repair and global route, and stopped before
detailed routing. The block's own build was not touched.

* gr1: ``make grade-timing``. Synthesis at the grade's SDC, then the
  block's stages with setup repair aimed at 0.05 ns, as the block's.
* gr2: ``make grade-guard-timing``. The same netlist, with setup repair
  aimed at the 1.1 ns guard (``GRADE_SETUP_MARGIN=1.1``), to measure what
  sizing alone gives each class.

Each mode is timed in its own session on the global route's wires
(``scripts/grade_timing.tcl``), setup at ss and hold at ff, with the scan
flops, clock gates, OCV derates and uncertainty in. The paths under the
guard are sorted by start and end unit, and named classes are reported
whether or not they are under it (``scripts/grade_classes.py``; ``make
test-grade-classes`` shows it failing on a report that lost a slack line).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - block, 1.4 (4_1_grt, 12.2436 ns)
     - gr1 (repair to 0.05 ns)
     - gr2 (repair to the guard)
   * - cells after synthesis
     - 38,312
     - 41,385
     - 41,385
   * - setup at ss, func / shift / capture (ns)
     - +1.223 (flow, func)
     - +0.576 / +0.607 / +0.576
     - +0.992 / +0.459 / +0.459
   * - endpoints under the 1.1 ns guard, func / shift / capture
     -
     - 66 / 95 / 161
     - 2 / 594 / 596
   * - failing endpoints
     -
     - 0
     - 0
   * - hold at ff, every mode (ns)
     - +0.108 (flow)
     - +0.070
     - +0.071
   * - utilization after repair / after global route
     - 45.98% after global route
     - 45.61% / 46.06%
     - 45.73% / 46.25%
   * - global route overflow (adjusted capacity)
     - 81 tracks on 77 edges
     - 114 tracks on 103 edges
     - 129 tracks on 122 edges
   * - edges short of physical tracks
     - 0
     - 0
     - 0

Synthesis at the grade's period meets its own estimate with 0.007 ns to
spare::

    [FLOW-040] 41385 cells, 8424 of them registers, area 2390468.1; the clock of 10.77 ns is met with 0.05 ns ...

(``build/grade93/synth/synth.log``; the block's netlist at 12.2436 ns has
38,312 cells and 2,381,122.9 um2.) Every mode meets 10.7744 ns with no
failing endpoint in both runs, so the present RTL runs at the grade before
the guard. Against the guard it does not: gr1 leaves up to 0.524 ns short
in func and capture and 0.493 ns in shift, and gr2 closes the functional
paths to within 0.108 ns while the reset paths get worse.

The early sign-off check on the placed grade design passed its five groups
(``make signoff-early-93-placed``, SIGNOFF PARTIAL as an early run is)::

    PASS  lock         2 of 2 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          33 of 33 items passed
    PASS  placement    2 of 2 items passed
    figures: timed_endpoints=64163 exceptions=16 excepted_endpoints=11990 max_delays_ns=10.774

Paths by class
==============

The worst path of each class in gr1, across the three modes. Launch is the
time at the start pin (the register's clock arrival, or the port's budget
counted from the mean clock arrival). Cells are those after the launching
register, depth the cells that are not buffers, and logic and wire their
cell and net delays at ss. Short is the shortfall against 9.30 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path (gr1)
     - Slack
     - Short
     - Cells / depth
     - Logic / wire (ns)
     - gr2 slack
   * - loop unit, cut count
     - ``u_loop.state[3]`` to ``u_loop.cut_count[15]``
     - +0.576
     - 0.524
     - 39 / 37
     - 8.80 / 0.04
     - over 1.1
   * - resampler chroma filter
     - ``u_resampler_l.odd_stage[4]`` to ``u_chroma.product_high[0][14]``
     - +0.616
     - 0.484
     - 28 / 26
     - 9.14 / 0.01
     - +1.283
   * - matcher sums
     - ``u_matcher.start_low`` to ``u_matcher.sums_low[6][12]``
     - +0.773
     - 0.327
     - 31 / 26
     - 8.86 / 0.04
     - +1.614
   * - resampler luma filter
     - ``u_resampler_l.window_y[3][1]`` to ``u_luma.product_low[3][14]``
     - +0.821
     - 0.279
     - 27 / 25
     - 8.77 / 0.00
     - +0.992 (``pair_sum[4][7]`` to ``level[11]``)
   * - winner margin
     - ``u_winner.second[2]`` to ``u_winner.margin[15]``
     - +0.911
     - 0.189
     - 28 / 26
     - 8.21 / 0.00
     - over 1.1
   * - ``rst_n`` through the scan bypass, to clock gate enables and data pins (shift, capture)
     - ``rst_n`` to ``u_flags_l.u_segment_1.u_timing_gate`` (57 ends)
     - +0.607
     - 0.493
     - 18 / 3
     - 4.65 / 0.07
     - +0.528 (47 ends)
   * - ``rst_n`` through the scan bypass, to recovery checks (shift, capture)
     - ``rst_n`` to ``u_loop.near_field[3]`` (38 ends)
     - +0.923
     - 0.177
     - 18 / 1
     - 5.14 / 0.07
     - +0.459 (547 ends)
   * - SRAM write and address
     - ``u_statistics.forward_last`` to ``u_bank0.u_macro``
     - +1.027
     - 0.073
     - 28 / 25
     - 8.71 / 0.08
     - +1.674
   * - SRAM read (half a cycle, 5.39 ns)
     - ``u_matcher.u_sad2.u_macro`` to ``u_matcher.stored2[0]``
     - +2.012
     - 0
     - 3 / 2
     - 1.93 / 0.01
     - +2.055
   * - ``reg_rst_n``
     - ``reg_rst_n`` to ``u_register_port.reg_rdata[13]`` (shift)
     - +8.602
     - 0
     - 4 / 1
     - 1.43 / 0.01
     - +8.555
   * - crossing ``clk`` to ``reg_clk``
     - ``u_settings.u_read_data.q[8]`` to ``u_register_port.reg_rdata[8]``
     - +8.725
     - 0
     - 2 / 1
     - 1.40 / 0.00
     - +8.726
   * - crossing ``reg_clk`` to ``clk``
     - ``u_register_port.hold_we`` to ``acc_we``
     - +8.397
     - 0
     - 1 / 0
     - 1.47 / 0.00
     - +8.063
   * - ``vin_*`` at 4.31 ns
     - ``vin_l_c[6]`` to ``u_capture.cap_l_c[6]``
     - +2.194
     - 0
     - 13 / 12
     - 3.02 / 0.05
     - +2.181
   * - ``vout_*`` at 4.85 ns
     - ``u_resampler_r.u_chroma.result[4]`` to ``vout_r_c[4]``
     - +2.533
     - 0
     - 6 / 4
     - 2.52 / 0.01
     - +2.554
   * - register port, both ways
     - ``reg_rdata[9]`` out, ``reg_wdata[15]`` in
     - +16.616
     - 0
     - 7 / 4
     - 2.96 / 0.02
     - +16.617

Smaller gr1 classes under the guard, each under 0.14 ns short: the matcher
to the winner (+0.964), the resampler's position adders (+1.039 and
+1.065) and the capture flags into the decimator (+1.055). The full lists
are ``build/grade93/timing/classes.txt`` and
``build/grade93/guard/timing/classes.txt``.

The reset path is the 1.3 layout's worst path, which had +1.21 ns under the
one-period bound at 12.2436 ns. Its port budget counts from the mean
``clk`` arrival (5.01 ns at ss), so the tree from the port has 5.4 ns, and
repair builds it as a chain of up to fourteen ``buf_8`` across the die.
Sizing for the guard in gr2 added cells to the functional paths and made
the reset chain longer (22 cells, 5.64 ns), so sizing cannot close it.

What each class needs
=====================

.. list-table::
   :header-rows: 1

   * - Class
     - Short (gr1)
     - Fix
     - Cost
   * - ``rst_n`` through the scan bypass (both kinds of end)
     - 0.493
     - A change to the reset's distribution: build the net behind the
       bypass mux as a balanced tree from the die's centre (the clock tree
       builder on that net, or placed buffers), instead of repair's chains
       from the south pin. Five levels of ``buf_16`` at about 0.3 ns each
       take about 1.5 ns where the chain takes 4.7 to 5.6 ns.
     - About 100 buffers (2,000 um2); no RTL change. The tester's reset
       timing is unchanged.
   * - loop unit cut count
     - 0.524
     - Sizing closed it in gr2. Without it, one RTL stage on the count's
       enable (the state decode registered a clock early). The loop unit
       runs once a field, off the video route, so the latency stays 192.
     - gr2's sizing (about 1,500 cells and 0.2 points of utilization for
       all classes together), or one register and a test.
   * - resampler filters (luma and chroma)
     - 0.484
     - Sizing closed the chroma filter and left the luma filter's sum to
       ``level[11]`` at +0.992 (0.108 short). An RTL stage between the pair
       sums and the level, as a setting of the RTL, taken out of the
       resampler's delay line on the same route so that the latency stays
       192.
     - About 2 x 10 x 20 flops for both eyes' luma (one word per tap pair)
       and a stage out of the flag and data delay; the testbench's
       latency check covers it.
   * - matcher sums, winner margin, the matcher into the winner
     - 0.327
     - Sizing closed all of them in gr2.
     - Within gr2's sizing.
   * - SRAM write and address, position adders, capture to decimator
     - 0.073
     - Sizing closed them in gr2.
     - Within gr2's sizing.
   * - SRAM read, crossings, ``reg_rst_n``, every port at the grade's budgets
     - 0
     - None: each has at least 0.9 ns over the guard.
     -

So the grade's work is a reset tree, repair aimed at the guard, and one RTL
stage in the luma filter's level adder, much less than the architecture's
estimate from the 1.3 layout (about -1.0 ns against the guard on the luma
adder), because synthesis and repair at the grade's own period take most of
that. The figures are those of global route: the block's detailed routing
and extraction have moved its worst slack by up to 0.1 ns, so the margins
here need the grade's own routed sign-off in release 2.0.

Power
=====

``make grade-power`` runs the workload through the gate-level netlist of
gr1 after global route at 10.7744 ns (the grade's design file gives the
period and the run) and reports power at tt with that activity and
placement-estimated wires. ``make grade-power-block`` does the same on the
block's own layout at the same stage at 12.2436 ns. Both benches passed.

.. list-table::
   :header-rows: 1

   * - mW at tt
     - block, 4_1_grt, 12.2436 ns
     - gr1, 4_1_grt, 10.7744 ns
   * - total
     - 70.99
     - 80.31
   * - logic (total less SRAMs)
     - 38.94
     - 43.91
   * - clock network
     - 10.68
     - 11.36
   * - sequential / combinational
     - 12.24 / 16.02
     - 13.93 / 18.63
   * - SRAMs (typical-only views)
     - 32.04
     - 36.40
   * - workload
     - 4,574,067 ns
     - 4,024,906 ns

Power rises by 13.1%, about as the clock (13.6%), since the workload runs
the same clocks at the faster rate. The grade's extra cells from synthesis
and repair show in its combinational power. The SRAM figure rests on their
typical-only views, as every SRAM figure does. The block's figures at this
stage are above its sign-off's 36.37 mW of logic on the recovered routed
layout, since power recovery runs after detailed routing.

Not checked
===========

* Detailed routing, extraction and sign-off's own slack, which the grade
  gets in release 2.0. The slack here is the router's timer on global
  route estimates with the flow's wire rates.
* The reset tree, the luma stage and the guard-aimed repair are not built;
  their costs are estimates.
* gr2 was timed in the same modes but not checked for hold beyond ff's worst
  slack, and not for slew beyond the flow's own count (20 at global route,
  as the block's flow leaves before detailed routing).

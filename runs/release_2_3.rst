Release 2.3 run
===============

A clean clone of 9fedfc2 beside the project, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--record
TOP_SIGNOFF_FLAGS=--record`` in 5,792 s from synthesis of every level to
the trial top's own checks, exit 0. The block ran with the release bars;
its record check compared the figures that f7fbdef had renewed
(``signoff run signoff/sinopia_dbc.toml --only
slack,placement,routing,power --record`` on the same layout). The grade
and the trial top ran with ``--record``, which wrote their figures into
``runs/signoff.csv``. In the same clone, on the same layouts,
``signoff run signoff/sinopia_trial_top.toml -D synth=build/top/synth -D
flow=build/top/flow -D views=build/views -j 8 --release --out
build/signoff/sinopia_trial_top_release`` then judged the trial top with
the release bars in 409 s. Every DEF is byte for byte the one that
``make flow``, ``make grade-flow`` and ``make top-flow`` gave in the
project folder (ct15, the grade's run of 8152815 and the top of a31f1c2).

- Block: DEF 838ed97cdfb1dbb96886678d74a95b89. ``SIGNOFF PASS
  sinopia_dbc: 30 passed`` with ``--release``, record 18 of 18. Setup
  +1.133 ns at ss (func and capture; shift +1.476 ns), hold +0.102 ns at
  ff, ``clk`` mean arrival 4.005 ns and skew 0.248 ns at ss, port skew
  0.102 ns, clock slew 134 ps at tt, static drop 0.769% on ``VDD`` and
  0.572% on ``VSS`` (limit 1.5%), 107.97 mW at tt on the workload of which
  72.03 mW SRAMs and 10.17 mW clock (logic 35.93 mW, limit 43.99 mW), DRC
  236 rules with 0 markers, LVS 12 of 12 (466,402 instances), lines
  99.68%, branches 98.99%, mutants 86.7% (26 of 30) and 80.0% (16 of 20)
  on the design file's twelve runs, gate simulation 24 of 24, equiv 6 of
  6, rtl 6 of 6. Own checks passed: scan shift of nine chains and the
  broken-chain fault, four-state reset, hold share 0.62%, floorplan and
  scan targets, spares with reach 159.9 um and their faults, views and
  their faults, the abstract against 1.1's pins, audit (466,402 instances
  in the DEF, none listed).
- Grade: DEF f7fbebb9b4dbcc382c9603f143c34d3f. ``SIGNOFF OPEN
  sinopia_dbc_93 (not signed off): 25 passed; open: bench, coverage,
  mutants, gatesim``, every open item on a row of ``signoff/pending``: the
  lock's ``tests/cases/sinopia_dbc_93/wide.expect`` is the result of the
  ``wide`` case before its narrow fields, so the grade's ``wide`` run
  fails reading the case, in the bench and in both gate simulations, and
  coverage and the mutant draw, which need every run to pass, did not run.
  Setup +1.257 ns at ss, hold +0.070 ns at ff, ``clk`` mean arrival
  4.187 ns and skew 0.301 ns, port skew 0.143 ns, clock slew 130 ps,
  static drop 0.882% on ``VDD`` and 0.654% on ``VSS``, 124.52 mW at tt on
  the workload at 10.7744 ns of which 81.99 mW SRAMs, LVS 12 of 12
  (468,160 instances), DRC 0 markers. Own checks passed: scan shift,
  four-state reset, hold share 0.94%, floorplan and scan targets, spares
  with reach 159.9 um, views and their faults, the abstract against
  1.1's pins and against the block's (antenna figures aside), audit.
- Trial top: DEF 3eed1731711a309e84d8df3ff7f82af8. ``SIGNOFF PASS
  sinopia_trial_top: 30 passed`` in the whole run (``--record``) and
  ``SIGNOFF PASS sinopia_trial_top: 31 passed`` with ``--release``,
  record 17 of 17, its ``levels`` check on the block's run. Setup
  +4.129 ns, hold +0.006 ns at ff, static drop of its grid 0.120% and
  0.103% (limit 0.5%), DRC 236 rules with 0 markers and LVS with the
  block's GDS inside (113,014 instances), lines 99.52%, branches 98.82%,
  latency 194. Own checks passed: scan description and shift of eleven
  chains with both fault runs, four-state reset, audit (940 instances,
  none listed), hold share 4.84%, feed points, flat timing (no model slack
  more than 10 ps better than flat over 2,502 pin checks, and the fault
  with 10% fast arcs caught) and clock spread (``clk`` +0.022 ns,
  ``reg_clk`` -0.076 ns, limit 0.40).

Against release 2.2's record the trial top has 8,459 um2 of cells (7,322)
and 103,157 um of wire (64,935): repair at its placement put 193 buffers
on 26 nets (87 on 22) and 295 more in its timing repair (120), after its
global placement moved with the new block views. Its hold cells take the
same area. This was not traced further.

The ``clk`` trees (``make clock-report`` and ``make grade-clock-report``
on the same DEFs, the flow's extraction at ss):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.2
     - Release 2.3
   * - block, mean insertion
     - 4.22 ns
     - 4.567 ns
     - 4.005 ns
   * - block, flip-flops, earliest to latest
     - 0.313 ns
     - 4.311 to 4.745 ns (0.434 ns)
     - 3.860 to 4.107 ns (0.248 ns)
   * - block, with the 16 SRAM clock pins
     - 0.443 ns
     - 0.467 ns
     - 0.248 ns (SRAM pins 3.945 to 4.106 ns)
   * - block, tree cells with the gates
     - 1,796
     - 1,937
     - 1,675 (1,589 buffers and inverters, 86 gates)
   * - grade, mean insertion and skew with the SRAM pins
     - 4.30 and 0.488 ns
     - 4.28 and 0.558 ns
     - 4.187 and 0.301 ns

``make sram-hold`` on the block's DEF: worst hold into an SRAM +0.230 ns
(``u_resampler_r.u_line_buffer.u_macro/addr0[4]``) with the 0.60 early
derate, and every path from an SRAM's outputs met.

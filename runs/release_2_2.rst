Release 2.2 run
===============

A clean clone of 560e602 beside the project, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--record GRADE_SIGNOFF_FLAGS=--record`` in
6,458 s from synthesis of every level to the trial top's own checks, exit
0. Every level ran with ``--record``, which wrote the figures of the three
layouts into ``runs/signoff.csv``. No level ran with the release bars: the
block's general mutant draw reaches its bar only with an extra bench,
which a ``--release`` run does not count, and ``signoff/pending`` lists the
grade's draw.

- Block: DEF c4ea1fbb1a708d47a5579b42faf9ca7d, byte for byte l4's.
  ``SIGNOFF PASS sinopia_dbc: 29 passed``. Setup +1.450 ns at ss (func and
  capture; shift +1.737 ns), hold +0.101 ns at ff, static drop 0.769% on
  ``VDD`` and 0.571% on ``VSS`` (limit 1.5%), 107.89 mW at tt on the
  workload of which 72.03 mW SRAMs (logic 35.85 mW, limit 43.99 mW), clock
  slew 116 ps, mean insertion 4.57 ns, skew 0.434 ns, port skew 0.257 ns,
  DRC 236 rules with 0 markers, LVS 12 of 12 (466,415 instances), lines
  99.68%, branches 98.99%, mutants 86.7% (26 of 30, bar 85%) and 80.0%
  with ``narrow_after_wide`` as an extra bench, 83.3% and 80.0% on the
  design file's twelve runs alone, gate simulation 24 of 24, equiv 6 of 6,
  rtl 7 of 7 (8,427 of 8,429 next states proved). Own checks passed: scan
  shift of nine chains (1,047 or 1,048 and 51 flip-flops) and the
  broken-chain fault, four-state reset, hold share 0.78%, floorplan and
  scan targets, spares with reach 159.9 um and their faults, views and
  their faults, the abstract against 1.1's pins, audit (466,415 instances
  in the DEF, none listed).
- Grade: DEF ade0e137dfbcf0b425fa576c0ced161b, byte for byte g3's.
  ``SIGNOFF OPEN sinopia_dbc_93 (not signed off): 28 passed; open:
  mutants``, on its listed row (25 of 30, survivor 4, as in releases 2.0
  and 2.1). Setup +1.585 ns at ss (func and capture; shift +2.914 ns),
  hold +0.073 ns at ff, static drop 0.881% on ``VDD`` and 0.653% on
  ``VSS``, 124.38 mW at tt on the workload at 10.7744 ns of which
  81.99 mW SRAMs (logic 42.39 mW), clock slew 121 ps, mean insertion
  4.28 ns, skew 0.558 ns, LVS 12 of 12 (468,477 instances), lines 99.44%,
  branches 98.83%, rtl 8,529 of 8,535 next states proved. Own checks
  passed: scan shift, four-state reset, hold share 0.53%, floorplan and
  scan targets, spares with reach 159.9 um, views and their faults, the
  abstract against 1.1's pins and against the block's (antenna figures
  aside), audit.
- Trial top: DEF e54b47c99fe039a264f905676efc96e8, byte for byte t5's.
  ``SIGNOFF PASS sinopia_trial_top: 30 passed``, its ``levels`` check on
  the block's run that says PASS. Setup +3.561 ns, hold +0.012 ns at ff,
  static drop of its grid 0.122% and 0.103% (limit 0.5%), DRC 236 rules
  with 0 markers and LVS 10 of 10 with the block's GDS inside (112,859
  instances), antenna 0 nets, latency 194. Own checks passed: scan
  description and shift of eleven chains with both fault runs, four-state
  reset, audit (780 instances, none listed), hold share 5.64% (110 cells),
  feed points, flat timing (no model slack more than 10 ps better than
  flat over 2,502 pin checks, and the fault with 10% fast arcs caught) and
  clock spread (``clk`` -0.088 ns, ``reg_clk`` -0.069 ns, limit 0.40).

The first try, a clean clone of 09a8fef (r2 in ``README.rst``), signed off
the block as above (``SIGNOFF PASS``, the same DEF) and stopped in the
grade's sign-off: ``FAIL electrical``, ``slew/func/ss_100C_1v60: 2 pins
over; worst _33977_/D 0.5039 ns (at most 0.5)``, in all three modes. The
grade's timing ECO had enlarged four clock drivers and routed 8 nets
again; the flow's extraction showed no data slew miss before it and 2
after it, which the flow's report gave and which was not judged before
the run. 560e602 gives the ECO a second round that repairs such misses
(g3), and ``make signoff-93-timing`` passed on it before this run.

Not run: the grade in a top of its own; ``make flat-timing`` across the
grade's edge; ``make power-estimate`` on the new layouts.

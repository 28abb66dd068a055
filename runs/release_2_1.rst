Release 2.1 run
===============

A clean clone of f6ce67c beside the project (``/work/rel21``), with an empty
build folder, ran
``make signoff SIGNOFF_FLAGS=--record GRADE_SIGNOFF_FLAGS=--record`` in
6,610 s from synthesis of every level until the trial top's own checks
stopped on its hold-cell share (exit 2). No level ran with the release bars, since
``signoff/pending`` lists the block's and the grade's general mutant draws,
and every level ran with ``--record``, which wrote the figures of the three
layouts into ``runs/signoff.csv``. A first run of af41e33 (r1 in
``README.rst``) stopped after the block on its clock slew and an unlisted
crossing (``function_repairs_2_1.rst``).

- Block: DEF byte for byte l3's (MD5 8e9764eef15732358c76188886b1f3e1).
  ``SIGNOFF OPEN sinopia_dbc (not signed off): 28 passed; open: mutants``.
  Setup +1.276 ns at ss (capture and shift; func +1.307 ns), hold
  +0.103 ns at ff, static drop 0.765% on ``VDD`` and 0.569% on ``VSS``
  (limit 1.5%), 107.71 mW at tt on the workload of which 72.03 mW SRAMs
  (logic 35.67 mW), clock slew 114 ps, mean insertion 4.08 ns, skew
  0.515 ns, port skew 0.277 ns, DRC 3 of 3 (236 rules, 0 markers), LVS 12
  of 12, lines 99.19%, branches 98.65%, mutants 83.3% (25 of 30, bar 85%)
  and 80.0%, gate simulation 24 of 24, equiv 6 of 6, rtl 7 of 7 (8,426 of
  8,429 next states proved). Own checks passed: scan shift of nine chains
  (1,047 or 1,048 and 51 flip-flops) and the broken-chain fault, four-state
  reset, hold share 0.31%, floorplan and scan targets, spares with reach
  159.9 um, views and their faults, the abstract against 1.1's pins (the
  same size and 165 pins), audit (465,860 instances in the DEF, none
  listed).
- Grade: DEF byte for byte g1's (MD5 df2410d6387342167ec365da1d54116b).
  ``SIGNOFF OPEN sinopia_dbc_93 (not signed off): 28 passed; open:
  mutants``. Setup +1.429 ns at ss (func and capture; shift +2.997 ns),
  hold +0.077 ns at ff, static drop 0.880% on ``VDD`` and 0.655% on
  ``VSS`` (SRAMs at 5.7 mW), 123.67 mW at tt on the workload at 10.7744 ns
  of which 81.99 mW SRAMs (logic 41.68 mW), clock slew 119 ps, mean
  insertion 4.16 ns, skew 0.490 ns, port skew 0.283 ns, DRC 3 of 3, LVS 12
  of 12, lines 99.20%, branches 98.66%, mutants 83.3% and 80.0%, gate
  simulation passed, rtl 8,532 of 8,535 next states proved. Own checks
  passed: scan shift (chains of 1,060 or 1,061 and 51), four-state reset,
  hold share 0.59%, floorplan and scan targets, spares with reach
  159.9 um, views and their faults, the abstract against 1.1's pins and
  against the block's (antenna figures aside), audit (468,635 instances
  in the DEF, none listed). The reset trees hold 363 ``clkinv_8``, 106
  ``buf_8`` and 70 ``nand2b_4`` for 2,915 ``rst_n`` pins.
- Trial top: built again at 8dbef60 after the first try at f6ce67c
  (below), DEF 7edd56f4a5f821f6f7235c036ff6994d. ``SIGNOFF OPEN
  sinopia_trial_top (not signed off): 29 passed; open: levels``, since the
  block's run says OPEN. Setup +4.080 ns, hold +0.014 ns at ff, static drop
  of its grid 0.156% and 0.102% (limit 0.5%), DRC and LVS with the block's
  GDS inside passed, antenna 0 nets, latency 194. Own checks, run with
  ``make -k top-own-checks-all`` after the first failure: scan
  description and shift of eleven chains with both fault runs, four-state
  reset, audit (860 instances, none listed), feed points, flat timing (no
  model slack more than 10 ps better than flat over 2,502 pin checks, and
  the fault with 10% fast arcs caught) and clock spread (``clk`` +0.030 ns,
  ``reg_clk`` +0.240 ns, limit 0.40) passed. ``top-hold-share`` failed:
  ``FAIL hold cells take 10.75% of cell area, limit 8.0%`` (219 cells, one
  chain of about three ``buf_1`` on each of the 74 input ports).

The first try of the top, in the run above from f6ce67c, signed off the
same way (29 passed, open: levels, setup +3.851 ns, hold +0.014 ns) and
stopped in its own checks on ``FAIL hold cells take 10.93% of cell area``
(225 cells). The top's registers were still aimed at the earlier block's
mean register arrival (4.26 ns behind ``clk``, 0.645 ns behind
``reg_clk``); 8dbef60 aims them at the new block's sign-off figures plus
the earlier flat offsets (4.125 and 0.946 ns). Flat timing then puts the
block's registers 4.122 ns behind ``clk`` and 0.726 ns behind ``reg_clk``,
so the ``clk`` aim is right and the ``reg_clk`` aim 0.22 ns late, within
the limit. The hold cells fell only from 225 to 219. ``make signoff-top
SIGNOFF_FLAGS=--record`` in the same clone ran the second try in 547 s,
and its figures replaced the first try's in ``runs/signoff.csv``.

Not run: the grade in a top of its own; ``make flat-timing`` across the
grade's edge; ``make power-estimate`` on the new layouts.

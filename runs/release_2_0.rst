Release 2.0 run
===============

A clean clone of e5dd967 beside the project (``/work/rel20``), with an empty
build folder, ran
``make signoff SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--record`` in
6,863 s from synthesis of every level to the end of the trial top's own
checks (exit 0). The block and the top ran with the release bars. The grade
ran without them, since ``signoff/pending`` lists its mutant draw, and with
``--record``, which wrote its figures into ``runs/signoff.csv`` beside the
block's and the top's rows, which did not move.

- Block: DEF byte for byte so8's (MD5 09f8369f3a34a0704dccb92853a1bf8b),
  GDS 1.4's (6271f83177e86a57778be4aea7da7c32). SIGNOFF PASS with the
  release bars, 30 groups passed, record 18 of 18, mutants 86.7% and 85.0%.
  Own checks passed.
- Grade: DEF byte for byte f2's (82e92535034bfbb86555e73b74809e50).
  ``SIGNOFF OPEN sinopia_dbc_93 (not signed off): 28 passed; open:
  mutants``. Setup +1.247 ns at ss (func and capture), hold +0.081 ns at ff,
  static drop 0.885% on ``VDD`` and 0.657% on ``VSS`` (limit 1.5%, SRAMs at
  5.7 mW), 125.01 mW at tt on the workload at 10.7744 ns of which 81.99 mW
  SRAMs (logic 43.02 mW against the block's 36.37 mW at 12.2436 ns), clock
  slew 120 ps, port skew 0.352 ns, DRC 3 of 3 (1,929 s), LVS 12 of 12,
  lines 99.68%, branches 98.99%, mutants 83.3% (25 of 30, bar 85%) and
  85.0%. Its own checks passed (scan shift of nine chains and the
  broken-chain fault, four-state reset, hold share 0.59%, floorplan and scan
  targets, spares with reach 159.9 um, views and their faults, the abstract
  against 1.1's pins and against the block's, audit).
- Trial top: DEF byte for byte tso2's (333f503a53a5f0db1daf773f7e852115).
  SIGNOFF PASS with the release bars, 31 groups passed, record 17 of 17.
  Own checks passed.

Not run: the grade in a top of its own; sign-off on the ``resets`` case
line that survivor 4 would need.

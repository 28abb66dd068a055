Release 1.3 run
===============

The release run rebuilt the block from a clean clone of commit 53e2e9a,
which holds the figures of sign-off run so8 in ``runs/signoff.csv``, beside
the project so that sign-off's ``lock`` check compares the locked files,
with an empty build folder:

.. code-block:: text

   git clone <repository> rel13 && cd rel13 && git checkout 53e2e9a
   make signoff SIGNOFF_FLAGS=--release

``make signoff`` ran synthesis, every layout stage to GDS (the power
recovery stage included), the hand-off views and the scan description,
then ``signoff run signoff/sinopia_dbc.toml --release`` and
``make own-checks``. Nothing was pending, so the release bars applied.

The DEF that it built is byte for byte that of run so8 (MD5
09f8369f3a34a0704dccb92853a1bf8b), so the release layout is the so8 layout.
It gave SIGNOFF PASS with the release bars, the ``record`` comparison
with ``runs/signoff.csv`` included (18 of 18 figures), in 2,655 s from the
clone to the end of the own checks, DRC taking 1,735 s of it.

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  bench        16 of 16 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  crossings    9 of 9 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  placement    4 of 4 items passed, 205 s
    PASS  antenna      1 of 1 items passed, 306 s
    PASS  parasitics   3 of 3 items passed, 354 s
    PASS  electrical   28 of 28 items passed, 355 s
    PASS  slack        66 of 66 items passed, 359 s
    PASS  grid         7 of 7 items passed, 367 s
    PASS  corners      15 of 15 items passed, 379 s
    PASS  routing      6 of 6 items passed, 398 s
    PASS  power        4 of 4 items passed, 410 s
    PASS  clocks       24 of 24 items passed, 495 s
    PASS  constrained  26 of 26 items passed, 495 s
    PASS  exceptions   3 of 3 items passed, 496 s
    PASS  sdc          30 of 30 items passed, 496 s
    PASS  ir           2 of 2 items passed, 525 s
    PASS  gatesim      24 of 24 items passed, 624 s
    PASS  macros       15 of 15 items passed, 639 s
    PASS  rtl          7 of 7 items passed, 750 s
    PASS  lvs          12 of 12 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1735 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sinopia_dbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that followed passed: four-state reset on the RTL and both
netlists (and its fault run), scan shift through the nine chains (eight of
1,047 flip-flops and one of 48) and the broken-chain fault, hold share
(0.52% of cell area), the floorplan and scan targets, the spare check
(every row point within 159.9 um of each kind) and its faults, the
abstract against the 1.1 pin table (165 pins, and a moved pin rejected),
and the cell-list audit.

Not run in this record: ``make formal``, ``make unit`` and the
clean-checkout CI, which ran on their own (``make formal`` at 0964b27's
RTL: 25 tasks passed or failed as expected).

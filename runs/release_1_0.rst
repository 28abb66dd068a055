Release 1.0 run
===============

The release run rebuilt the block from a clean clone of commit ac25ed5
(tagged locally as the 1.0 candidate) with an empty build folder:

.. code-block:: text

   git clone <repository> rel && cd rel && mkdir build
   make signoff SIGNOFF_FLAGS=--release

``make signoff`` ran synthesis, every layout stage to GDS, the hand-off
views with their checks (``make views``: abstract, models and mode SDCs
checked, each model compared with flat timing at its corner) and the scan
description, then ``signoff run signoff/sinopia_dbc.toml --release`` and
the project's own checks. The routed DEF came out byte for byte equal to
the one of run so5 (MD5 fc94d1e71b0053ba3a885a343239fe0f), so the release
layout is the so5 layout. The GDS differs only in its time stamps.

It gave SIGNOFF PASS with the release bars, in 70 minutes of sign-off
(DRC alone 4,258 s). Nothing is open and ``signoff/pending`` is absent.

.. code-block:: text

    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  antenna      1 of 1 items passed, 470 s
    PASS  bench        16 of 16 items passed, 388 s
    PASS  clocks       24 of 24 items passed, 1274 s
    PASS  constrained  26 of 26 items passed, 1273 s
    PASS  corners      15 of 15 items passed, 805 s
    PASS  coverage     3 of 3 items passed, 289 s
    PASS  crossings    9 of 9 items passed, 211 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  drc          3 of 3 items passed, 4258 s
    PASS  electrical   28 of 28 items passed, 733 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  exceptions   3 of 3 items passed, 1273 s
    PASS  gatesim      24 of 24 items passed, 1177 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  grid         7 of 7 items passed, 728 s
    PASS  ir           2 of 2 items passed, 1090 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          12 of 12 items passed, 1978 s
    PASS  macros       15 of 15 items passed, 1190 s
    PASS  mutants      2 of 2 items passed, 1591 s
    PASS  parasitics   3 of 3 items passed, 730 s
    PASS  placement    4 of 4 items passed, 922 s
    PASS  power        4 of 4 items passed, 801 s
    PASS  record       17 of 17 items passed, 0 s
    PASS  routing      6 of 6 items passed, 973 s
    PASS  rtl          7 of 7 items passed, 1478 s
    PASS  sdc          30 of 30 items passed, 1275 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  slack        66 of 66 items passed, 741 s
    PASS  structure    6 of 6 items passed, 56 s
    SIGNOFF PASS sinopia_dbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of so5 (setup +2.161 ns, hold +0.056 ns, 122.85 mW,
IR drop 0.81%, DRC 0, LVS 12 of 12), and the ``record`` check found them
within 2% of ``runs/signoff.csv``. ``make own-checks`` passed on the same
clone and layout: the four-state reset check on the RTL and both netlists,
the scan shift through all nine chains and the broken-chain fault, hold
cells at 0.56% of cell area, the floorplan and scan targets, and the cell
audit (60,047 instances, none listed).

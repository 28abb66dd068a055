Release 1.1 run
===============

The release run rebuilt the block from a clean clone of commit ad6e82c,
which holds the figures of run so6 in ``runs/signoff.csv``, with an empty
build folder:

.. code-block:: text

   git clone <repository> rel11 && cd rel11 && git checkout ad6e82c
   make signoff SIGNOFF_FLAGS=--release

``make signoff`` ran synthesis, every layout stage to GDS with the spare
islands, the hand-off views with their checks (the abstract, the models and
mode SDCs checked, each model compared with flat timing at its corner, the
spare list) and the scan description, then ``signoff run
signoff/sinopia_dbc.toml --release`` and the project's own checks. The
routed DEF came out byte for byte equal to the one of run so6 (MD5
3e384673a55bc18273515a73279e9c13), so the release layout is the so6
layout.

It gave SIGNOFF PASS with the release bars, with DRC taking 4,342 s, and 88
minutes from the clone to the end of the own checks. The ``record`` check
compared the run's figures with ``runs/signoff.csv``.

.. code-block:: text

    PASS  antenna      1 of 1 items passed, 217 s
    PASS  bench        16 of 16 items passed, 42 s
    PASS  clocks       24 of 24 items passed, 855 s
    PASS  constrained  26 of 26 items passed, 854 s
    PASS  corners      15 of 15 items passed, 685 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  crossings    9 of 9 items passed, 321 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  drc          3 of 3 items passed, 4342 s
    PASS  electrical   28 of 28 items passed, 580 s
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  exceptions   3 of 3 items passed, 855 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    PASS  gatesim      24 of 24 items passed, 1133 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  grid         7 of 7 items passed, 758 s
    PASS  ir           2 of 2 items passed, 1048 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          12 of 12 items passed, 1938 s
    PASS  macros       15 of 15 items passed, 1090 s
    PASS  mutants      2 of 2 items passed, 1401 s
    PASS  parasitics   3 of 3 items passed, 577 s
    PASS  placement    4 of 4 items passed, 1032 s
    PASS  power        4 of 4 items passed, 857 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  record       17 of 17 items passed, 0 s
    PASS  routing      6 of 6 items passed, 948 s
    PASS  rtl          7 of 7 items passed, 1365 s
    PASS  sdc          30 of 30 items passed, 858 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  slack        66 of 66 items passed, 595 s
    PASS  structure    6 of 6 items passed, 47 s
    SIGNOFF PASS sinopia_dbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup slack +2.139 ns, hold slack +0.082 ns, 123.79 mW, IR drop 0.82%
(14.7 mV), DRC 0, clock latency 3.933 ns and skew 0.517 ns in sign-off.
``make own-checks`` passed on the same clone and layout: the four-state reset
check on the RTL and both netlists, the scan shift through all nine chains
and the broken-chain fault, hold cells, the floorplan and scan targets, the
spare check on the routed layout and its eight faulty copies of the placed
layout, and the cell audit.

Release 1.0 stays buildable: ``make flow`` in a clean clone of ac25ed5 with
an empty build folder wrote the DEF of so5 again (MD5
fc94d1e71b0053ba3a885a343239fe0f).

Release 1.2 run
===============

The release run rebuilt the block from a clean clone of commit 13e3e7a,
which holds the figures of runs so6 and so7 in ``runs/signoff.csv``, with an
empty build folder:

.. code-block:: text

   git clone <repository> rel12 && cd rel12 && git checkout 13e3e7a
   make signoff SIGNOFF_FLAGS=--release

``make signoff`` ran synthesis, every layout stage of release 1.1 to GDS,
the 1.1 hand-off views and scan description, then the fix: the patched
sources, their synthesis, the netlist comparison and the spare mapping, the
four ECO stages on the 1.1 routed DEF, GDS and pictures, and the hand-off
views of the fixed layout with their checks (the abstract compared with
1.1's pin by pin). It then ran ``signoff run signoff/sinopia_dbc_eco.toml
--release`` and ``make eco-own-checks``.

The 1.1 DEF that it built is byte for byte that of run so6 (MD5
3e384673a55bc18273515a73279e9c13), and the fixed DEF is byte for byte that
of run so7 (MD5 c10694bba84b950e1b4516f181d9612d), so the release layout is
the so7 layout. It gave SIGNOFF PASS with the release bars, ``[frozen]``
and the ``record`` comparison with ``runs/signoff.csv`` included, in 3,184
s from the clone to the end of the own checks, DRC taking 2,215 s of it.

.. code-block:: text

    N/A   faults       no [[fault]] is listed for this run
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  antenna      1 of 1 items passed, 162 s
    PASS  bench        16 of 16 items passed, 149 s
    PASS  clocks       24 of 24 items passed, 558 s
    PASS  constrained  26 of 26 items passed, 561 s
    PASS  corners      15 of 15 items passed, 364 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  crossings    9 of 9 items passed, 191 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  drc          3 of 3 items passed, 2215 s
    PASS  electrical   28 of 28 items passed, 341 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  exceptions   3 of 3 items passed, 559 s
    PASS  frozen       15 of 15 items passed, 264 s
    PASS  gatesim      24 of 24 items passed, 611 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  grid         7 of 7 items passed, 224 s
    PASS  ir           2 of 2 items passed, 635 s
    PASS  lock         1 of 1 items passed, 0 s
    PASS  lvs          12 of 12 items passed, 1185 s
    PASS  macros       15 of 15 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 859 s
    PASS  parasitics   3 of 3 items passed, 339 s
    PASS  placement    4 of 4 items passed, 442 s
    PASS  power        4 of 4 items passed, 430 s
    PASS  record       17 of 17 items passed, 0 s
    PASS  routing      6 of 6 items passed, 562 s
    PASS  rtl          7 of 7 items passed, 869 s
    PASS  sdc          30 of 30 items passed, 569 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  slack        66 of 66 items passed, 345 s
    PASS  structure    6 of 6 items passed, 32 s
    SIGNOFF PASS sinopia_dbc_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures: setup slack +2.139 ns, hold slack +0.082 ns, 123.79 mW, IR drop
0.82% (14.7 mV), DRC 0, LVS 12 of 12, clock latency 3.933 ns and skew 0.517
ns in sign-off, 0 cells added, removed, resized or moved, 5 nets routed
again. ``make eco-own-checks`` passed on the same clone and layout: the
four-state reset check on the patched RTL, its synthesis and the fixed
netlist after the run without reset that must fail, the scan shift through
all nine chains and the broken-chain fault, hold cells 0.33% of cell area,
the spare check with the two used spares, the floorplan and placed-spare
checks on the 1.1 placed stage, and the cell audit (62,248 instances, none
listed).

Release 1.1 stays buildable: commit ad6e82c builds it, and ``make flow`` at
13e3e7a still writes its DEF, as this run shows.

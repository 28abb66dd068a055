Release 1.4 runs
================

Release 1.4 keeps the block's layout of release 1.3 (run so8, DEF MD5
09f8369f3a34a0704dccb92853a1bf8b) and proves its hand-off views in the
trial top ``sinopia_trial_top``. The lock of this release shares the static
drop out between the levels (1.5% per rail for the block, 0.5% for the
top's grid) and adds the top's limits.

Block
=====

Run so9 (``signoff run signoff/sinopia_dbc.toml``, whole, at 7df6f37) judged
the so8 layout against the new lock and gave SIGNOFF PASS, 30 groups
passed, the ``record`` comparison with so8's figures included (18 of 18).
Its drop was 0.77% on ``VDD`` and 0.57% on ``VSS``, within the block's
1.5%. DRC took 2,053 of its 2,130 s. Run so10 repeated it with
``--record`` (SIGNOFF PASS, 29 groups, 2,064 s): the 18 recorded figures came
out as so8's, and ``runs/signoff.csv`` kept its block rows unchanged.

Trial top
=========

The top's layout runs are recorded in ``trial_top.rst``. The first whole
run of the top, tso1, passed 29 groups and failed ``mutants``: the draw
fell on the block's RTL, and six of its 30 mutants survived the twelve runs
(80%, bar 85%). The block is mutated in its own run, so the top now keeps
the block as written (``[[mutants.keep]]``) and the draw falls on the top's
own logic, where all 50 mutants were caught. The six survivors of the first
draw are listed in ``doc/verification.rst``.

Run tso2 (whole, with ``--record``, at 1a16f3d's configuration on the tl6
layout) gave SIGNOFF PASS, 30 groups passed, in 480 s, with the block's
PASS on the same GDS and RTL (``levels``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      3 of 3 items passed, 166 s
    PASS  gatesim      24 of 24 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  antenna      1 of 1 items passed
    PASS  ir           2 of 2 items passed, 157 s
    PASS  lvs          10 of 10 items passed, 350 s
    PASS  drc          3 of 3 items passed, 477 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sinopia_trial_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (tso2)
     - Value
   * - setup slack, worst over modes at ss
     - +3.832 ns
   * - hold slack, worst over modes, ff
     - +0.009 ns (ss +0.174, tt +0.056)
   * - clock latency and skew of the top's registers (sign-off)
     - 4.623 ns, skew 0.124 ns; port registers within 0.064 ns of the mean
   * - static drop of the top's grid
     - 0.13% (2.42 mV) on ``VDD``, 0.10% (1.86 mV) on ``VSS``
   * - drop of both levels added (so9 and tso2)
     - 0.90% on ``VDD``, 0.67% on ``VSS``, against 2%
   * - power at the workload, the block's own run included
     - 110.02 mW (108.40 mW of it the block's)
   * - cells of the top (synthesized, placed)
     - 142, 944; 8,358 um2 of cells; die 3,707.14 x 1,955.68 um
   * - wire length, vias, router and DRC markers
     - 94,509 um, 4,929, 0, 0

Own checks of the top
=====================

On the same layout: ``make top-own-checks`` (scan description of eleven
chains, scan shift through all of them and the broken-chain faults,
four-state reset on RTL, synthesized and final netlists and its fault runs,
cell-list audit and its fault), ``make top-hold-share`` (160 hold cells,
7.46% of cell area), ``make check-top-power-sources``, ``make flat-timing``
and ``make test-flat-timing``, ``make top-clock-spread`` and ``make
test-top-clock-spread`` all passed.

Flat timing against the models (every boundary pin, func mode shown; shift
and capture agree):

.. list-table::
   :header-rows: 1

   * - Group, check
     - ss flat / model (ns)
     - ff flat / model (ns)
     - worst model minus flat
   * - ``vin_*`` setup
     - 6.831 / 6.800
     - 10.233 / 10.215
     - -0.028
   * - ``vin_*`` hold
     - 1.491 / 1.491
     - 0.406 / 0.406
     - +0.006
   * - ``vout_*`` setup
     - 8.589 / 8.589
     - 10.882 / 10.883
     - +0.002
   * - ``vout_*`` hold
     - 0.799 / 0.797
     - 0.108 / 0.107
     - -0.002
   * - ``reg_*`` inputs setup
     - 36.661 / 36.605
     - 38.729 / 38.715
     - -0.017
   * - ``reg_*`` inputs hold
     - 1.282 / 1.281
     - 0.352 / 0.352
     - +0.006
   * - ``reg_ack``, ``reg_rdata`` setup
     - 36.466 / 36.465
     - 38.592 / 38.592
     - -0.001
   * - ``reg_ack``, ``reg_rdata`` hold
     - 1.599 / 1.599
     - 0.496 / 0.496
     - +0.000

No model slack was more than 10 ps better than flat (the largest, +6.4 ps,
on a register-port input's hold at ss), over 2,502 pin checks in three modes
at three corners. The top's registers against the block's mean register
arrival at ss: ``clk`` +0.022 ns at worst, ``reg_clk`` -0.079 ns (limit
0.40 ns).

Release run
===========

First attempt, at f1ae853
-------------------------

A clean clone of f1ae853 beside the project, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt the block to a DEF
byte for byte that of so8 (MD5 09f8369f3a34a0704dccb92853a1bf8b), and the
block's run with the release bars gave SIGNOFF PASS, 30 groups passed, the
record included (18 of 18), DRC 1,791 s. The trial top's DEF also came out
byte for byte that of tso2 (MD5 333f503a53a5f0db1daf773f7e852115).

The top's release run then stopped on ``lvs``::

    ERROR lvs          10 of 11 items passed, 220 s
            error inside/sinopia_dbc: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Between the two runs, ``make own-checks`` had redone every layout stage of
the block. The stage hashes took the SRAM views by wildcard, and when make
first read the makefiles of the clean clone those files did not exist yet,
so the hashes of the first build left them out and those of the second
make held them. The stages gave the same DEF again, but the GDS was written
anew with a new time stamp in its header, so no block run had judged the
GDS that the top then read. Commit 6d06cd9 names the SRAM views in the
hashes and writes the GDS without time stamps, so that the same DEF gives
the same GDS byte for byte.

Second attempt, at 6d06cd9
--------------------------

A clean clone of 6d06cd9 beside the project, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` in 3,091 s from the clone to
the end of both levels' own checks (exit 0). Nothing was pending at either
level, so the release bars applied.

- Block: the DEF is byte for byte so8's (MD5
  09f8369f3a34a0704dccb92853a1bf8b). SIGNOFF PASS with the release bars, 30
  groups passed, record 18 of 18, DRC 1,804 s. The own checks passed (scan
  shift of nine chains, four-state reset, hold share 0.52%, floorplan and
  scan targets, spares, abstract against 1.1's 165 pins, ``test-views``
  with the stripped abstract failing on all 163 signal pins, audit). The
  GDS was not written again after the block's run (MD5
  6271f83177e86a57778be4aea7da7c32 in ``build/flow`` and ``build/views``).
- Trial top: the DEF is byte for byte tso2's (MD5
  333f503a53a5f0db1daf773f7e852115). SIGNOFF PASS with the release bars, 31
  groups passed, ``levels`` on the block's run of the same GDS and RTL,
  record 17 of 17. Its own checks passed: eleven chains shifted, four-state
  reset on RTL and both netlists, audit, hold share 7.46%, feed points,
  flat timing (2,502 pin checks, none more than 10 ps better through the
  model) and its fault run, and the clock spread (``clk`` +0.022 ns,
  ``reg_clk`` -0.079 ns at ss) and its fault runs.

The top's lines:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    6 of 6 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 3 s
    PASS  crossings    7 of 7 items passed, 43 s
    PASS  antenna      1 of 1 items passed, 43 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  rtl          6 of 6 items passed, 45 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  parasitics   3 of 3 items passed, 70 s
    PASS  electrical   19 of 19 items passed, 70 s
    PASS  slack        54 of 54 items passed, 70 s
    PASS  corners      15 of 15 items passed, 72 s
    PASS  routing      6 of 6 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  power        4 of 4 items passed, 83 s
    PASS  macros       7 of 7 items passed, 83 s
    PASS  bench        16 of 16 items passed, 88 s
    PASS  clocks       24 of 24 items passed, 89 s
    PASS  constrained  26 of 26 items passed, 89 s
    PASS  exceptions   3 of 3 items passed, 89 s
    PASS  sdc          30 of 30 items passed, 89 s
    PASS  gatesim      24 of 24 items passed, 95 s
    PASS  ir           2 of 2 items passed, 103 s
    PASS  mutants      3 of 3 items passed, 221 s
    PASS  lvs          10 of 10 items passed, 311 s
    PASS  drc          3 of 3 items passed, 447 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sinopia_trial_top: 31 passed; not applicable: frozen, reb
    PASS hold cells take 7.46% of cell area, under 8.0%
    PASS func ss_100C_1v60 clk: block mean 4.612 ns over 8376 registers, 4
    PASS func ss_100C_1v60 reg_clk: block mean 2.021 ns over 48 registers,
    PASS shift ss_100C_1v60 clk: block mean 4.612 ns over 8376 registers, 
    PASS shift ss_100C_1v60 reg_clk: block mean 2.021 ns over 48 registers
    PASS capture ss_100C_1v60 clk: block mean 4.612 ns over 8376 registers
    PASS capture ss_100C_1v60 reg_clk: block mean 2.021 ns over 48 registe

Not run in this record: ``make formal``, ``make unit`` and the clean-checkout
CI, which ran on their own (CI on a clean clone of 7df6f37: 0 failed, 899 s).

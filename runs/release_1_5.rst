Release 1.5 runs
================

Release 1.5 keeps both layouts of release 1.4 (block DEF MD5
09f8369f3a34a0704dccb92853a1bf8b, trial top
333f503a53a5f0db1daf773f7e852115) and changes the testbench, the
constraints' form and the checks around them. These runs show that the
block and the top are still signed off with the new testbench and
constraints.

Rebuilds in the working tree
============================

The block's SDC now takes the video period and port budgets as a setting
(``video_timing``), and ``flow/settings/cts.tcl`` gained the grade's repair
setting, so every block stage from synthesis on was run again with the
changed inputs. Each time the routed DEF came out byte for byte so8's
(MD5 09f8369f3a34a0704dccb92853a1bf8b). The views were then rebuilt once
under their new content hashes, and ``make top-flow`` gave the top's DEF
byte for byte tso2's (MD5 333f503a53a5f0db1daf773f7e852115).

Function checks on the new testbench
====================================

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Checks
     - Result
   * - so11
     - b778c29 (cadence, ``settings_change`` at ``k`` = 9)
     - ``--only lock,design,bench,coverage,mutants``
     - 5 passed; lines 99.67%, branches 98.98%; mutants 86.7% and 85.0%
   * - so12
     - f3bafeb (``before_reset`` in the ``resets`` case)
     - ``--only lock,design,bench,coverage,mutants``
     - 5 passed; mutants 86.7% and 85.0%, 689 s
   * - so_pre15
     - 3272fdd, with the ``resets`` change of f3bafeb in progress
     - ``--only sdc,constrained,exceptions,slack,electrical,clocks,gatesim``
     - 7 passed; setup +1.2056 ns, hold +0.0795 ns, as so9; gate simulation
       24 of 24
   * - grade's CI subset
     - a29aba3
     - ``signoff run signoff/sinopia_dbc_93.toml --only lock,design,bench,coverage``
     - 4 passed; latency 192, lines 99.67%, branches 98.98%
   * - trial top's CI subset
     - a29aba3
     - ``--only lock,design,bench,coverage``
     - 4 passed; latency 194

The mutant draw is the same 50 mutants as so9 and so10, and the new bench
catches every one that the 1.4 bench caught, with the same survivors.

Release run
===========

A clean clone of 1525207 beside the project (``/work/rel15``), with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` in 3,622 s
from the clone to the end of both levels' own checks (exit 0). Nothing was
pending at either level (``signoff/pending`` holds one row, for the speed
grade's early run only), so the release bars applied.

- Block: the DEF is byte for byte so8's (MD5
  09f8369f3a34a0704dccb92853a1bf8b), and the GDS is 1.4's (MD5
  6271f83177e86a57778be4aea7da7c32 in ``build/flow`` and ``build/views``).
  SIGNOFF PASS with the release bars, 30 groups passed, goals 8 of 8,
  record 18 of 18, LVS 12 of 12, DRC 3 of 3 in 2,168 s. The function
  checks ran on the new testbench: bench 16 of 16, lines 99.67%, branches
  98.98%, mutants 86.7% and 85.0%, gate simulation 24 of 24. The own checks
  passed (scan shift of nine chains and the broken-chain faults, four-state
  reset, hold share 0.52%, floorplan and scan targets, spares and their
  faults, the abstract against 1.1's 165 pins, ``test-views``, audit).
- Trial top: the DEF is byte for byte tso2's (MD5
  333f503a53a5f0db1daf773f7e852115). SIGNOFF PASS with the release bars,
  31 groups passed, ``levels`` on the block's run of the same GDS and RTL,
  goals 3 of 3, record 17 of 17, LVS 10 of 10, DRC in 513 s. Its own checks
  passed, each fault run failing on its own message.

.. list-table::
   :header-rows: 1

   * - Figure (release run)
     - Block
     - Trial top
   * - setup slack at ss, func / shift / capture
     - +1.206 / +1.618 / +1.206 ns
     - +3.832 / +9.230 / +3.832 ns
   * - hold slack at ff, every mode
     - +0.079 ns
     - +0.009 ns
   * - static drop
     - 0.77% (13.9 mV) on ``VDD``
     - 0.13% (2.4 mV) on ``VDD``
   * - power at the workload
     - 108.40 mW, logic 36.37 mW
     - 110.02 mW
   * - bench latency, pixels per clock
     - 192, 1.0
     - 194, 1.0
   * - lines, branches covered
     - 99.67%, 98.98%
     - 99.52%, 98.81%
   * - mutants caught, general and control
     - 86.7%, 85.0%
     - 100%, 100%
   * - clock latency, skew (sign-off)
     - 4.222 ns, 0.313 ns
     - 4.623 ns, 0.124 ns

The top's lines:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  rtl          6 of 6 items passed, 9 s
    PASS  crossings    7 of 7 items passed, 10 s
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  power        4 of 4 items passed, 63 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  slack        54 of 54 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  ir           2 of 2 items passed, 90 s
    PASS  gatesim      24 of 24 items passed, 99 s
    PASS  mutants      3 of 3 items passed, 109 s
    PASS  lvs          10 of 10 items passed, 361 s
    PASS  drc          3 of 3 items passed, 513 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sinopia_trial_top: 31 passed; not applicable: frozen, rebuilt, faults

The speed grade is not part of ``make signoff``: it has no layout to sign
off in this release. Its checks in this release are CI's (``signoff-ci-93``,
``signoff-early-93``, ``signoff-early-93-placed``) and the runs of
``grade_93_timing.rst``.

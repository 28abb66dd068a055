Fourth full sign-off (so4)
==========================

so4 judged the layout of commit 4246454, made from a clean build folder by
``make synth`` and ``make flow`` (RTL frozen at 102bf53, 40,820 synthesized
cells), with ``signoff run signoff/sinopia_dbc.toml -j 8 --record``. It is
the first whole run since each constant input got its own tie cell, and the
first to reach power, drop and the RTL proof. It passed.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        66 of 66 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1709 s
   SIGNOFF PASS sinopia_dbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first start of this run on the same layout was stopped after seven
minutes. Its parasitics group failed only because ``signoff/pending`` still
held the row for the bracketed scan buffer names, which the layout no
longer has. The stale rows for parasitics, power, drop, the RTL check and
the record were dropped at 4246454, and the run was started again.

Figures
-------

=====================================  ==========  ===========
Figure                                 so2         so4
=====================================  ==========  ===========
setup slack, worst mode, ss (ns)       +1.232      +1.884
hold slack, ff (ns)                    +0.083      +0.086
port skew (ns)                         0.129       0.306
clock slew (ps)                        96.4        99.0
utilization (%)                        45.17       45.41
power, workload (mW)                   not run     124.0
static IR drop, worst rail             not run     0.81% (14.6 mV)
DRC markers                            0           0
hold buffers, share of cell area       0.88%       0.79%
=====================================  ==========  ===========

The project's own checks on the same layout (``make own-checks``) passed:
nine chains shifted 64 pattern bits each, and the broken chain 4 was
caught; the four-state reset left no control output unknown on the RTL, the
synthesized and the final netlists, and failed as expected with the reset
skipped; the floorplan and scan targets held; the audit found none of
61,380 instances on the list.

Left unchecked or estimated: the SRAM views are typical only, so timing,
power and drop through the macros are estimates; DRC and LVS read the SRAMs
as black boxes and DRC did not check density; 61 of 25,135 compare points
of the RTL proof rest on 20,000 random cycles; five mutants survive
(``doc/verification.rst``).

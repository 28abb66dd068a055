Metal-only fix of WINNERS (run eco1)
====================================

A reading of the release 1.1 RTL against the specification found that the
field in which ``rst_n`` is released is binned. The decimator resets its
previous ``h`` and ``v`` to 1, so the first captured clock after the
release counts as a field and line start, and the statistics unit accepts
every winner while it fills. The specification (Statistics) counts no
winner in that field. ``read 4 4 0x25`` added to the ``resets`` case after
``read 4 4 0x20`` shows it:

.. code-block:: text

   make eco-test-old  (test patch on the 1.1 RTL)
   ERROR: 'read 4 4 0x25' read 0002, expected 0000
   BENCH FAIL: 1 errors

That is the run's only error. The field is not good, so the loop unit never
uses its bank, and only the status register is wrong.

Choice of fix
-------------

The fix had two candidate places, each one AND with the capture unit's
``field_started`` (``u_capture.start_seen``): the statistics unit's
acceptance (``accept_valid``) or the winner unit's ``bin_valid``, where the
winner is made. Both need one gate. ``scripts/eco_map.py`` measured their
legs on the 1.1 layout, the second from a hand-made entry for
``accept_valid`` with the same function:

.. list-table::
   :header-rows: 1

   * - Gated register
     - Island
     - Spares
     - New wire, by the centres of the pins
   * - ``u_estimator.u_winner.bin_valid``
     - ``g05_06`` alone
     - ``mux2_2``, ``buf_4``
     - 479 um (old next state 139 um, ``start_seen`` 67 um, to the
       register 4 + 269 um through the ``buf_4``)
   * - ``u_statistics.accept_valid``
     - ``g04_07``, and ``g05_06`` for the repeater
     - ``mux2_2``, ``buf_4``
     - 645 um, in two islands

The winner unit was chosen: the same two spares, one island and a quarter
less wire. ``eco/2_rtl_field_started.patch`` carries it in RTL.

Derivation and mapping
----------------------

The patched RTL was synthesized with the project's script
(``build/eco/synth``, 39,728 cells; synthesis is global, so 1,440 fewer
cells than 1.1 without any meaning for the fix). ``scripts/eco_diff.py``
simulated both netlists on 4,096 shared random states of every register,
input and macro output and compared all 8,783 compare points:

.. code-block:: text

   eco_diff: 8783 compare points, 1 changed: u_estimator.u_winner.bin_valid$_DFF_PP0_
   eco_diff: u_estimator.u_winner.bin_valid$_DFF_PP0_ = f(old, u_capture.start_seen$_DFFE_PP0P_), truth table 0001

The new next state is the old one AND ``start_seen``. The mapper tries each
spare kind with its inputs on the signals and the island's ties, and the
``mux2_2`` does it alone: ``S`` on ``start_seen``, ``A1`` on the old next
state, ``A0`` left on the low tie. The leg from the mux to the register is
266 um, longer than the 180 um reach of the specification (Spare cells), so
the island's ``buf_4`` drives it. A ``buf_4`` reaches 740 um by the same
derivation (``scripts/spare_plan.py --driver buf_4``). The signal is taken
from ``start_seen``'s own output net, 67 um away, rather than from the
buffered net beside the island, because that net has a met4 wire, which the
fix must not change.

Layout
------

``make eco`` runs the stages on the 1.1 routed DEF, whose MD5 is so6's
(3e384673a55bc18273515a73279e9c13):

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Time
   * - ``eco_1_edit``
     - moves the two spares' inputs off the tie and the register's ``D`` to
       the ``buf_4``; no instance added or removed; unroutes the five
       touched nets
     - 0.9 s
   * - ``eco_2_route``
     - scratch session: 60,982 other nets held as fixed shapes, the five
       routed on met1 to met3
     - 6.0 s
   * - ``eco_3_splice``
     - the five nets' wiring put into the edited DEF; every other line kept
     - 1 s
   * - ``eco_4_finish``
     - wiring check, the router's rule check over the whole layout,
       antennas, extraction and timing at ss and ff
     - 8.2 s

The route added 538 um of wire (met1 26 um, met2 124 um, met3 387 um) and
63 vias, with 0 violations. On the whole fixed layout the wiring check found
0 faults, the router's check 0 violations and the antenna check 0 nets. The
diff of the DEFs has the NETS count and the five nets and nothing else.

Timing of the new legs
----------------------

From ``build/eco/flow/reports/eco_paths.txt`` (flow extraction with the
max rules at ss and the min rules at ff):

.. code-block:: text

   setup, ss: disparity_confident -> load_slew24100 -> _66187_ (and2_4)
              -> spare_g05_06_mux2_2_0 (0.580 ns) -> spare_g05_06_buf_4_0 (0.364 ns)
              -> u_estimator.u_winner.bin_valid/D          slack +8.436 ns
   hold, ff:  u_capture.start_seen/Q -> spare_g05_06_mux2_2_0 (0.104 ns)
              -> spare_g05_06_buf_4_0 (0.113 ns) -> bin_valid/D   slack +0.386 ns
   hold, ff:  disparity_confident -> ... -> bin_valid/D          slack +0.550 ns

The worst path through ``start_seen``'s net at ss ends elsewhere
(``u_capture.field_height[10]``, +7.855 ns). Its own leg to the register,
timed apart in a session on the same layout and extraction
(``report_checks -from start_seen/CLK -to bin_valid/D``), has +9.049 ns at
ss: ``start_seen/Q`` 0.905 ns, the ``mux2_2`` 0.644 ns, the ``buf_4`` 0.364
ns.

The whole layout keeps 1.1's figures in the flow's timing: setup +1.894 ns
at ss, hold +0.082 ns at ff, no slew or capacitance miss.

Checks of the fix
-----------------

* Equivalence: the fixed netlist equals the patched RTL, register by
  register (``make eco-equivalence``: EQUIVALENT, 8,244 registers paired).
* Spares: ``make eco-test-spare-check`` passes the fixed layout with the two
  spares listed as used (the reach target, judged on all spares, 159.9 um;
  the spares left reach 287.3 um for ``mux2_2`` and ``buf_4`` near
  ``g05_06``), and fails it without the list (inputs off the tie, loaded
  outputs) and with a list that names a spare still tied off.
* Views: ``make eco-views`` rebuilt and checked the hand-off set from the
  fixed layout. The abstract has the same 165 pins and obstructions as
  1.1's (``scripts/compare_lef.py``, which fails on a copy with one pin
  rectangle moved), the arc summary is identical, and the Liberty values
  differ from 1.1's by 1.2 ps at most.
* Project's own checks on the fixed layout (``make eco-own-checks``): the
  four-state reset check on the patched RTL, its synthesis and the fixed
  netlist, after the run without reset that must fail; the scan shift
  through all nine chains and the broken-chain fault; hold cells 0.33% of
  cell area; the spare check; the floorplan and placed-spare checks on the
  1.1 placed stage, which ``[frozen]`` shows the fix left alone; the cell
  audit. All passed.

Sign-off run so7
----------------

``signoff run signoff/sinopia_dbc_eco.toml --record`` on the layout of
``make eco`` at e49ad05 (DEF MD5 c10694bba84b950e1b4516f181d9612d, which a
clean clone at 5af7775 built again byte for byte) gave SIGNOFF PASS in
2,128 s and wrote the ``sinopia_dbc_eco`` rows of ``runs/signoff.csv``:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 560 s
    PASS  drc          3 of 3 items passed, 2098 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  frozen       15 of 15 items passed, 221 s
            note: netlist: frozen.except allows 3 changes
            note: layer/li1: frozen.except allows 4 changes
            note: layer/mcon: frozen.except allows 4 changes
    PASS  gatesim      24 of 24 items passed, 591 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  lvs          12 of 12 items passed, 1024 s
    PASS  mutants      2 of 2 items passed, 851 s
    PASS  rtl          7 of 7 items passed, 819 s
    PASS  slack        66 of 66 items passed, 316 s
    SIGNOFF PASS sinopia_dbc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``[frozen]`` found no change in the base layers, the placement, the clock
tree, the ports, the pins, their order and the outline, none in via3, met4,
via4 and met5, and in the netlist, li1 and mcon only the changes of the
spares, the register and the nets that its ``except`` names. Its figures:
0 cells added, removed, resized or moved, 5 nets routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - so6 (release 1.1)
     - so7 (release 1.2)
   * - Setup slack, worst mode at ss
     - +2.139 ns
     - +2.139 ns
   * - Hold slack at ff
     - +0.082 ns
     - +0.082 ns
   * - Power at the workload
     - 123.79 mW
     - 123.79 mW
   * - IR drop
     - 0.82% (14.7 mV)
     - 0.82% (14.7 mV)
   * - Wire
     - 2,704,260 um
     - 2,704,558 um
   * - ``clk`` latency and skew in sign-off
     - 3.933 ns, 0.517 ns
     - 3.933 ns, 0.517 ns
   * - Mutants, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0% (the same two survivors)
   * - Lines and branches
     - 99.7%, 99.1%
     - 99.7%, 99.1%
   * - RTL compare points on random cycles
     - 63 of 25,174
     - 71 of 25,174
   * - DRC, LVS
     - 0, 12 of 12
     - 0, 12 of 12

Sign-off's ``rtl`` check leaves 71 compare points of the resampler filters
to random cycles, against 63 in so6, because the patched RTL was
synthesized anew. The project's own equivalence check proved the fixed
netlist equal to the patched RTL with none left
(``make eco-equivalence``).

Noticed
-------

A sub-make of the fix that points the synthesis folder at the patched
netlist once compared that netlist with itself and found no change, so the
make include now names the 1.1 netlist and layout by their own folders. On
a clean checkout the first ``make flow`` hashes the stage inputs before the
SRAM views exist, so the next make call runs every layout stage once more;
the stages are deterministic and gave the so6 DEF again.

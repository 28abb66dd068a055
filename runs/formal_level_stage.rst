Proofs at the luma level stage
==============================

The 92.8125 MHz grade builds the RTL with the setting ``LUMA_LEVEL_STAGE``.
It cuts the level adder of the luma filters with a register, makes the
resampler one clock longer, and moves the flag delay's load and read taps
from stages 168 and 184 to 167 and 183, so the latency stays 192 clocks and
the look-ahead within a line drops from 176 to 175 clocks. Three proofs read
files that the setting changes: the edge-copy proof (resampler and flag
delay), the filter proof and the flag delay proof. This run gives each of
their tasks a twin at the setting and runs ``make formal`` with both.

Changes to the proofs
---------------------

The proofs keep their own copies of the taps, in ``edge_copy.sv`` and in
the reference flag delay, and every invariant of the edge-copy proof is
indexed by them. Both now take 167 and 183 under the same define as the RTL.
The filters' port-only stand-in takes the new parameter. In the filter
proof the luma filter at the setting shows a pixel four clocks after its
taps instead of three, and the two registered parts of its sum are asserted
equal for a shown pixel, which keeps the proof inductive at depth 2.

Each twin is a task of the same ``.sby`` file whose name ends in
``_grade`` and whose read command adds ``-D LUMA_LEVEL_STAGE``. ``make
formal`` runs all 47 tasks, the 25 of the block and 22 twins, and ``make
formal-grade`` runs the twins alone. ``loop_reset`` and
``translation_range`` read none of the changed files and have no twin.

The bounded twins ``reach_grade`` and ``exposed_grade`` use the block's
rasters. ``short_gap_grade`` cannot. With the read tap one stage earlier the
write side has one clock more before it overtakes the read side, and the
block's raster (181 clocks from the cut line's end to the third line's
start) ran to depth 200 at the setting without a failure (321 s, sby
``DONE (PASS, rc=1)`` where a failure was expected). The twin therefore
starts the third line at clock 182 and takes the rule at 180 clocks.

We also fixed how the ``.sby`` files find the generated copies of the
resampler and the short flag segment. They named ``build/formal`` in their
file lists, so a run with another ``FORMAL_DIR`` read whatever stood there,
and those copies were older than the setting. They now read
``$FORMAL_DIR`` from the environment that make sets, and sby stops with
``No such file or directory: '$FORMAL_DIR/edge_copy/resampler.sv'`` when it
is missing.

Run
---

``make formal FORMAL_DIR=build/formal20 FORMAL_JOBS=8`` on the working tree
on top of fa0e866, whose filter has the split level adder of a8777bb. Eight
tasks ran side by side while other jobs shared the machine (load average up
to about 10), in 13 min 21 s of wall time and 97 min 20 s of CPU time. Every
task gave its expected result and make exited with 0::

    formal-bounded-short_gap_grade: failed as expected on write_side_ahead
    formal-bounded-exposed_grade: failed as expected on same_chroma_pixel
    formal-bounded-exposed: failed as expected on same_chroma_pixel
    ...
    formal-bounded-reach_grade: failed as expected on arm_not_run
    formal-bounded-short_gap: failed as expected on write_side_ahead
    formal-edge_copy_filter_luma_grade: passed
    formal-edge_copy_filter_luma: passed
    ...
    formal-flag_delay_short_grade: failed as expected on stages_equal
    formal-edge_copy_copies: passed
    formal-edge_copy_copies_grade: passed

A bounded twin fails one step earlier than its block task, as the taps
are one stage earlier, for example ``reach_grade``::

    engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 181.
    engine_0: ##   0:00:19  Assert failed in edge_copy: bounded.arm_not_run
    DONE (FAIL, rc=0)

Times are each task's wall time from its log.

.. list-table::
   :header-rows: 1

   * - Task
     - Kind
     - Block: result
     - Time (s)
     - Setting: result
     - Time (s)
   * - ``raster``
     - k-induction, layer 1
     - pass
     - 356
     - pass
     - 360
   * - ``short_lines``
     - k-induction, layer 1, group 1
     - pass
     - 57
     - pass
     - 51
   * - ``within_0`` to ``within_9``
     - k-induction, layer 2
     - pass
     - 36 to 57 each
     - pass
     - 34 to 64 each
   * - ``write_side``
     - k-induction, layer 3
     - pass
     - 31
     - pass
     - 26
   * - ``read_side``
     - k-induction, layer 4
     - pass
     - 57
     - pass
     - 55
   * - ``copies``
     - k-induction, layer 5
     - pass
     - 88
     - pass
     - 94
   * - ``edge_copy_filter`` ``chroma``
     - k-induction, depth 2
     - pass
     - 49
     - pass
     - 48
   * - ``edge_copy_filter`` ``luma``
     - k-induction, depth 2
     - pass
     - 494
     - pass
     - 471
   * - ``reach``
     - bounded, must fail
     - fails on ``arm_not_run`` at step 182
     - 452
     - fails on ``arm_not_run`` at step 181
     - 458
   * - ``exposed``
     - bounded, must fail
     - fails on ``same_chroma_pixel`` at step 189
     - 448
     - fails on ``same_chroma_pixel`` at step 188
     - 435
   * - ``short_gap``
     - bounded, must fail
     - rule at 181: fails on ``write_side_ahead`` at step 186
     - 460
     - rule at 180: fails on ``write_side_ahead`` at step 185
     - 429
   * - ``flag_delay`` ``proof``
     - k-induction
     - pass
     - 27
     - pass
     - 23
   * - ``flag_delay`` ``short``
     - bounded, must fail
     - fails on ``stages_equal``
     - 17
     - fails on ``stages_equal``
     - 15
   * - ``loop_reset`` ``proof``, ``noreset``
     - k-induction; must fail
     - pass; fails on ``line_flags`` and ``reset_step``
     - 0, 0
     - no twin
     -
   * - ``translation_range``
     - k-induction
     - pass
     - 1
     - no twin
     -

Bad inputs
----------

Each new check was seen to fail once, on a scratch copy of the harness in
the build folder:

* ``flag_delay`` ``proof_grade`` with the reference's taps left at 168 and
  184 fails in induction on ``outputs_equal`` (5 s). The base case to
  depth 4 passes, since the taps differ only from clock 167 on.
* ``edge_copy_filter`` ``luma_grade`` with the output activity taken three
  clocks after the taps, as at the block, fails in induction on
  ``same_result`` (37 s).

The first full run stopped at the elaboration of ``luma_grade``, because
the filter's level stage had changed between the trial and the run (a8777bb
replaced the registered pair sums by two registered parts of the sum). The
wrapper then compared the old registers. It now compares ``part_sum``.

What was not checked
--------------------

* In the edge-copy proof the filters are port-only stand-ins, so the
  resampler's own additions at the setting (the extra register on the
  chroma result and the luma filter's later activity) are outside it. Both
  copies hold the same register from the same reset, so the outputs stay
  equal by inspection, and the grade's testbench runs check the timing.
* The filter proof runs with its clock gates open. The settle count of 4 at
  the setting is checked by the unit benches of the filter, not by a proof.
* The look-ahead of 175 clocks is derived from the taps, not proved as a
  figure. As at the block, the edge-copy proof covers the read side only
  on lines read with translation 0 and step 65536.
* The short-line rule stays at 182 clocks for both settings. No proof ran
  at the setting with 181, so whether the grade would accept one clock less
  is not known. The bounded run above shows only that the block's raster at
  181 does not fail to depth 200.
* Both bad inputs failed in induction, not in a trace from reset. A
  bounded search from reset on the filter's bad input was stopped
  unfinished, with the solver still at step 3 after 7 minutes.

Proofs under the rule of one gap in 5
=====================================

The specification's raster rule on the data-enable was widened from "in
active video ``de`` is low at most once in any 11 clocks" to "at most once
in any 5 clocks". The 81.675 MHz fabric holds ``de`` low for one clock in
11 and the 92.8125 MHz grade for one clock in 5, and both products are
built from the same RTL. This run proves the tasks of ``make formal`` again
under the new rule, and the RTL was read for anything that still assumes
one gap in 11.

Only ``tests/formal/edge_copy.sv`` encodes the rule. Its assumption
``pixels_early`` takes from it only that three of a line's first four
clocks carry pixels. One gap in 5 allows at most one low ``de`` in any four
clocks, so the assumption was already the weaker premise and stays as it
was. Its comments now name the new rule. The other tasks leave ``de`` free
(``flag_delay_equal``, ``loop_reset``) or have no video input
(``translation_range``, ``edge_copy_filter``).

Run
---

``make formal FORMAL_JOBS=4`` on the working tree on top of 7cb1af4, in
which the only change to a file that a task reads is the comments of
``tests/formal/edge_copy.sv``. Four tasks ran side by side while other jobs
shared the machine (load average up to 12.9), in 10 min 46 s of wall time
and 39 min 16 s of CPU time. Every task gave its expected result and make
exited with 0::

    formal-bounded-exposed: failed as expected on same_chroma_pixel
    formal-bounded-reach: failed as expected on arm_not_run
    formal-bounded-short_gap: failed as expected on write_side_ahead
    formal-translation_range: passed
    formal-loop_reset_proof: passed
    formal-loop_reset_noreset: passed
    ...
    formal-flag_delay_short: failed as expected on stages_equal
    formal-edge_copy_copies: passed
    formal-edge_copy_raster: passed

A proof task ends as before, for example ``raster``::

    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

and a bounded task on its own assertion, for example ``reach``::

    engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 182. Time =   240.43 sec
    engine_0: ##   0:00:17  Assert failed in edge_copy: bounded.arm_not_run
    DONE (FAIL, rc=0)

The table sets the run beside the last one with recorded times, in
``edge_copy_proof.rst`` (89eb6fe, rule of one gap in 11, six tasks side by
side on a quiet machine). The RTL has gained the clock gates of release 1.3
since then, and the flag-delay tasks were added, so the times do not
compare like for like. Times are each task's wall time from its log. Every
result is the one of that run, at the same steps, and each task took 14 to
45% longer.

.. list-table::
   :header-rows: 1

   * - Task
     - Kind
     - Result
     - Before (s)
     - Now (s)
   * - ``raster``
     - k-induction, layer 1
     - pass
     - 209
     - 294
   * - ``short_lines``
     - k-induction, layer 1, group 1
     - pass
     - 35
     - 40
   * - ``within_0`` to ``within_9``
     - k-induction, layer 2
     - pass
     - 20 to 36 each
     - 24 to 45 each
   * - ``write_side``
     - k-induction, layer 3
     - pass
     - 17
     - 21
   * - ``read_side``
     - k-induction, layer 4
     - pass
     - 26
     - 35
   * - ``copies``
     - k-induction, layer 5
     - pass
     - 47
     - 60
   * - ``edge_copy_filter`` ``chroma``, ``luma``
     - k-induction, depth 2
     - pass
     - 22, 347
     - 32, 422
   * - ``reach``
     - bounded, must fail
     - fails on ``arm_not_run`` at step 182
     - 295
     - 352
   * - ``exposed``
     - bounded, must fail
     - fails on ``same_chroma_pixel`` at step 189
     - 277
     - 347
   * - ``short_gap``
     - bounded, must fail
     - fails on ``write_side_ahead`` at step 186
     - 295
     - 353
   * - ``loop_reset`` ``proof``, ``noreset``
     - k-induction; must fail
     - pass; fails in the base case on ``line_flags`` and ``reset_step``
     - about 1 each
     - 1, 0
   * - ``translation_range``
     - k-induction
     - pass
     - about 1
     - 0
   * - ``flag_delay`` ``proof``, ``short``
     - k-induction; bounded, must fail
     - pass; fails on ``stages_equal``
     - not in that run
     - 15, 10

RTL read
--------

The units that see ``de`` or what is derived from it were read for a
counter, memory or pointer sized by the gap rate, or for a margin that a
denser rate would eat. Nothing in the RTL depends on one gap in 11.

.. list-table::
   :header-rows: 1

   * - Unit
     - How it meets a gap
   * - ``input_capture``
     - Width and height count active pixels, not clocks. A line's first
       pixel is found by a zero count, so a line may also start with a gap.
       The boundary timer counts clocks of ``v``.
   * - ``flag_delay``, ``flag_segment``
     - Each gate's count is loaded on every change at its input, and
       ``flag_delay_proof`` proves the gated delay equal to the ungated one
       for free flags.
   * - ``decimator``
     - Groups of four are counted in pixels, so a gap at any place in a
       group only stretches it. The shared line-memory port needs groups
       at least four clocks apart, a lower bound that gaps only widen.
   * - ``matcher``
     - Steps come from decimated pixels (at least four clocks apart) or
       flush steps (two apart). Its hazard checks and the 16 or 32 clocks
       of its memory sequence rest on lower bounds of spacing only.
   * - ``winner``, ``statistics``, ``loop_unit``, ``settings``
     - No video flag reaches them. They take sums, winners, the measured
       width and the field boundary.
   * - ``resampler``
     - The write side writes one word per active pixel and counts them.
       The read side fetches at most one word per output pixel, following
       the delayed ``de``, and compares the position with the write side's
       count before it reads.
   * - ``polyphase_filter``
     - The settle count is loaded on every change, and a gap shows 0x040
       or 0x200 through the output's activity flag.

The one figure that moves with the gap rate is the resampler's look-ahead
within a line. The output runs 176 clocks behind the input, which carry at
least 140 pixels at one gap in 5 (140.8 on average, 160 at one in 11). The
fetch made for output pixel ``x`` reaches at most position ``x + 79`` (73.8
pixels of ``p0`` at the largest translation, 1,181, and 5 positions of the
10-tap window, one pixel ahead), so the write side stays ahead by a wide
margin and no underrun occurs. The buffer's 300-pixel bound and the
short-line rule of 182 clocks do not tighten, because gaps only shorten
the write side's lead and only add clocks to a line.

Survivors judged again
----------------------

Each survivor answered as unreachable, equivalent or harmless in
``doc/verification.rst`` was judged against the new rule. Every answer
stands. Survivor 1 needs ``de`` to change on 16 clocks in a row, which only
blanking allows under either rule. Survivors 30, 10, 98 and 102 rest on
``h`` and ``v``, on widths or on power, not on ``de``. The translation bit
(19) and the chroma edge copy (94 of so6, 95 of fnM) are proved again by
this run.

What was not checked
--------------------

* The look-ahead figure is derived from the RTL, not proved. The edge-copy
  proof covers the read side only on lines read with translation 0 and step
  65536.
* No run tried a weaker premise than three pixels in a line's first four
  clocks, so whether the edge-copy proof needs even that is not known.
* The testbench's cadence at one gap in 5 is not part of this run. The unit
  benches of the flag delay, input capture, resampler, resampler blanking
  and estimator were given it afterwards, with the first gap after each of
  the four pixels of a group, and all passed (``doc/verification.rst``,
  Unit benches at one gap in 5).

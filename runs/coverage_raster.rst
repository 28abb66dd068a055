Coverage: raster changes and lines under 256 pixels
===================================================

Sign-off's coverage of run so4 missed two kinds of input: a raster that
changes in mid-stream, and lines under 256 pixels. Both are legal inputs, so
the specification now gives what the frozen RTL does with them, the
reference model has them, and three of the twelve testbench runs drive
them. The RTL was not changed.

Before
------

``signoff run signoff/sinopia_dbc.toml --only bench,coverage --out
build/cov_before -j 4`` at 5d4a0ad passed with 1,172 of 1,182 lines and 565
of 574 branches. Among the points it listed:

.. code-block:: text

   rtl/loop_unit.sv:607  loop_unit  elsif      end else if (chosen > 17'(limit)) begin
   rtl/loop_unit.sv:609  loop_unit  if         end else if (chosen < 17'(limit_negative)) begin
   rtl/resampler.sv:270  resampler  cond_else  assign available = same_line ? write_count : previous_line ? write_previous : 12'd0;

The first two are the final clamp of a held or slewed translation, which
acts only when the width has shrunk since the translation was set. The
third is the resampler seeing the write side two lines ahead, which only a
line shorter than the flag delay's load tap (168 clocks) can cause.

What changed
------------

A case may now give ``raster`` again ahead of a field, and the fields from
there on follow the new raster. The model lays out the fields' clocks from
each field's own raster (``model/layout.py``), updates ``WIDTH`` and
``HEIGHT`` with each field's values, and measures each field at its own
width. The testbench keeps a raster for each field, switches to it at the
field's first blanking line, resamples each output field with its own
width, checks the clamp and step of an output field against the width of
the input field before it, and allows a move beyond the slew limit where
the raster has just changed.

Three runs were extended:

.. list-table::
   :header-rows: 1

   * - Run
     - Added
     - What it shows
   * - ``wide``
     - the 1920x32 fields made interlaced, then four 1280x48 progressive
       frames of a new shot in auto mode
     - the first frame resampled with -1181 and the step for 1920, its
       right eye reading past the line end; a cut deferred because ``f``
       falls from 1 to 0 (``STATUS`` 0x0F00); -1181 clamped to -787 without
       the sticky clamp bit; the jump to 304 one frame later; ``WIDTH`` and
       ``HEIGHT`` changing at the first line and field
   * - ``clamp_1280``
     - three 640x32 fields of the same shot in auto mode
     - the first one resampled with 787, the left eye reading past the line
       end; no cut, and the slew from 787 clamped to 393, then 390
   * - ``strips``
     - three 192x32 fields and two 64x32 fields
     - the first one resampled with -157; translation and zoom 0 in manual
       and in auto mode; ``TARGET`` -118 and the sticky clamp bit at 192
       pixels; two center winners a field at 192 pixels and none at 64

The shortest line
-----------------

The resampler needs the write side to be at most one line ahead of its
read, so the lower limit on lines is a matter of clocks, not of pixels. It
was found with probe cases outside the committed runs: two 256x32 fields,
then three fields of short lines at ``t`` = 0, with the case checks of the
model and the testbench relaxed in a scratch copy. A run fails on the
resampler's line-count assertion:

.. code-block:: text

   %Error: resampler.sv:429: Assertion failed in sinopia_dbc_tb.dut.u_resampler_l: 'assert' failed.

.. list-table::
   :header-rows: 1

   * - Active clocks
     - Horizontal blanking
     - Active + 2 blanking
     - Result
   * - 32
     - 64, 72, 73, 74
     - 160 to 180
     - assertion fails
   * - 32
     - 75, 76, 80, 84, 88
     - 182 to 208
     - BENCH PASS
   * - 70 (64 pixels, gaps on)
     - 55
     - 180
     - assertion fails
   * - 70 (64 pixels, gaps on)
     - 56
     - 182
     - BENCH PASS
   * - 128
     - 26
     - 180
     - assertion fails
   * - 128
     - 27
     - 182
     - BENCH PASS

The limit is a line's active clocks plus twice its blanking of at least
182 clocks, the same for all three widths. With the 64 clocks of blanking
that the specification requires, every width from 64 pixels meets it, and
32-pixel lines need 75 clocks. The specification now gives this rule, and
the model and the testbench refuse a case that breaks it. The 64x32 fields
of ``strips`` last 134 clocks a line, under the 168 of the load tap, so they
reach the resampler's third arm while meeting the rule.

After
-----

The same command with ``--out build/cov`` at 3a29810 passed, and
``--only mutants --out build/mut -j 4`` at 8a11374 passed as well:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 45 s
   PASS  coverage     3 of 3 items passed, 46 s
   lines     99.492 % (at least 90), 1176 of 1182 covered
   branches  98.955 % (at least 90), 568 of 574 covered
   PASS  mutants      2 of 2 items passed, 961 s

.. list-table::
   :header-rows: 1

   * - Figure
     - so4 and 5d4a0ad
     - 3a29810 (``cov``, ``mut``)
   * - lines covered
     - 1,172 of 1,182 (99.2%)
     - 1,176 of 1,182 (99.5%)
   * - branches covered
     - 565 of 574 (98.4%)
     - 568 of 574 (99.0%)
   * - simulation time of the twelve runs (sign-off's ``rtl_simulation_s``)
     - 15.2 s
     - 21.9 s
   * - ``make bench``, Verilator, one thread
     - 16.9 s
     - 17.8 s
   * - mutants caught, all and control
     - 86.7% and 95.0%
     - 86.7% and 95.0%, the same five survivors

The three points above are now covered. The six still missed are two
decimator branches that need ``v`` to fall in horizontal blanking or a gap
on a line's first clock, the loop unit's unused state codes, its status
registers clocked without ``finishing`` (only with ``scan_en``), a step
above 65536 at the resampler, and ``scan_mode`` at the reset synchronizer.

Each new check was seen to fail once. With field 4 of ``wide.expect``
changed to -1178 the run failed with 112,882 differing pixels in that
field, and with field 5 changed to -784 with 110,127 in field 5. The
model's self-tests gained a raster change and short lines, each caught on
its wrong input (29 of 29).

Widening, strip tag and interlace
---------------------------------

Three changes were still specified from reading the RTL only: a widening
change, a change from progressive to interlaced, and a change of the strip
tag. Two runs were extended to drive them, so the bench keeps its twelve:

.. list-table::
   :header-rows: 1

   * - Run
     - Added
     - What it shows
   * - ``clamp_1280``
     - one 1920x32 field of a new shot after the 640x32 fields, then one
       256x32 field of another shot
     - the 1920 field resampled with 387 and the step for 640 (63060), every
       source position inside the line; ``WIDTH`` 0x0280 on its first line
       and 0x0780 after it; a cut at its boundary, where both widths give a
       strip tag of 2, and the jump to 112; the 256 field shown with 112 and
       the step for 1920, its left eye reading past the line end; at its
       boundary the strip tag 1 against the reference's 2, so no cut test
       across the program switch (``TRANSLATION`` 0x0070, ``ZOOM`` 0x0700,
       ``CUTS`` 1, ``STATUS`` 0x0200 with the clamp bit clear)
   * - ``black_cut``
     - one more progressive field, then four 256x32 interlaced fields of two
       shots
     - a cut found in the first interlaced field (``f`` = 0) and taken at
       its boundary (``STATUS`` 0x0600) and, since the fix in the loop
       unit, withdrawn when the next field starts with ``f`` = 1 (``STATUS``
       0x0E00); ``STATUS`` 0x0300 after the first ``f`` = 1 field; the cut
       of the next ``f`` = 0 field deferred (0x0F00) and taken one field
       later (``CUTS`` 4, ``TRANSLATION`` -112)

The testbench gained a check of the latency across each raster change. It
measures the last ``v`` rise of the old raster and the first ``v`` fall and
active pixel of the new one on both eyes, fails unless each is 192 clocks,
and prints one line for each eye and change. Flags and blanking were
already compared with the input on every clock, and the status by the reads
above. From ``clamp_1280`` and ``black_cut``:

.. code-block:: text

   NOTE: raster change at field 7 (640x32p to 1920x32p), eye l latency v rise 192, v fall 192, first pixel 192
   NOTE: raster change at field 8 (1920x32p to 256x32p), eye r latency v rise 192, v fall 192, first pixel 192
   NOTE: raster change at field 8 (256x32p to 256x32i), eye l latency v rise 192, v fall 192, first pixel 192

Three exemptions of the testbench were narrowed. A source position past the
line end is now accepted only after a narrowing change. The slew rule
compares ``p(W-1)`` at the narrower of the two widths and excuses only the
field after a width change, so a change of interlace alone excuses nothing.

What failed
~~~~~~~~~~~

With the frame rule as it stood, ``black_cut`` failed with one error and no
differing pixel:

.. code-block:: text

   ERROR: output field 9: translation jumps between the two fields of a frame
   BENCH FAIL: 1 errors

The design and the model agree. The first interlaced field, field 8 with
``f`` = 0, follows a progressive frame with ``f`` = 0, so the loop unit's
``defer`` (``rtl/loop_unit.sv:580``) is 0 at the boundary of field 8
(112,036 clocks after the start of field 0). The jump to 128 is taken
there, and output field 9, the second field of that frame, shows it while
field 8 showed -64.
The specification's rule for interlaced formats gives exactly this, but its
sentence that both fields of every output frame share one translation does
not hold for this frame. A first field with ``f`` = 0 cannot be told from
one more progressive frame at its own boundary.

At first the specification gave this as an exception and the frame rule
accepted it for that frame. Since the plan requires both
fields of a frame to share one translation, the exception was taken out
again and the loop unit was fixed (Fix in the loop unit, below).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new or narrowed check was seen to fail once on a wrong input:

.. list-table::
   :header-rows: 1

   * - Wrong input
     - Result
   * - a stand-in design that adds one output stage once seven output
       fields of ``clamp_1280`` have ended
     - ``FIGURE latency_cycles 192``, then ``ERROR: raster change at field
       7, eye l: v fall latency 193 clocks, expected 192`` and the same for
       the first pixel, both eyes, and at field 8
   * - ``clamp_1280.expect`` field 7 with step 65536
     - ``ERROR: eye l field 7 line 0 pixel 1896: source position
       125841408/65536 lies outside the line``
   * - ``clamp_1280.expect`` field 7 at 380 with its step for 640
     - ``ERROR: output field 7: translation 390 -> 380 moves a source
       position by more than a quarter pixel within a shot``
   * - ``black_cut.expect`` field 9 without ``jump``
     - ``ERROR: output field 9: translation -64 -> 128 moves a source
       position by more than a quarter pixel within a shot``, the only error
   * - ``black_cut.expect`` field 11 with the deferred jump to -112
     - ``ERROR: output field 11: translation jumps between the two fields
       of a frame``

The model's self-tests gained a widening, a strip tag change and a change
to interlaced, each caught on its wrong input (``make model-check``: 36
tests, 34 of 34 wrong inputs caught).

Figures
~~~~~~~

The runs were ``signoff run signoff/sinopia_dbc.toml --only bench,coverage -j 4``
and ``--only mutants -j 4`` at 1804998 (``so_bench_before``,
``so_mut_before``) and at 5d7556b (``so_bench_after``, ``so_mut_after``).
All four passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 49 s
   PASS  coverage     3 of 3 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 1045 s

The machine carried other jobs, and the CPU time of the same twelve runs
varied from 13.7 s to 21.3 s between repeats, so the instructions of
each run were also counted with callgrind, which repeat exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1804998
     - 5d7556b
   * - clocks of the twelve runs
     - 2,429,043
     - 2,568,008 (``clamp_1280`` 327,944, ``black_cut`` 150,878)
   * - instructions of the twelve runs, Verilator build
     - 64.43 billion
     - 69.26 billion (+7.5%), of which ``clamp_1280`` +33.8% and
       ``black_cut`` +75.4%, and the other ten runs +1.2% to +1.5% for the
       new checks
   * - simulation time (sign-off's ``rtl_simulation_s``)
     - 17.3 s
     - 22.6 s, and 18.7 s and 16.0 s in two runs of ``--only bench`` that
       alternated with two at 1804998 (18.9 s and 20.6 s)
   * - ``bench`` and ``coverage`` together, wall
     - 40 s
     - 52 s
   * - ``mutants``, wall
     - 1,058 s
     - 1,045 s
   * - mutants caught, all and control
     - 96.7% and 95.0%
     - 96.7% and 95.0%, the same two survivors
   * - lines and branches covered
     - 1,178 of 1,182 and 569 of 574
     - the same

The added runs reach no new line or branch. ``make bench-sim`` in the
four-state simulator passed all twelve runs at 5d7556b as well.

Fix in the loop unit
--------------------

The cause is that a field with ``f`` = 0 after another with ``f`` = 0
looks the same at its boundary whether the next field is a progressive
frame or the second field of the first interlaced frame. Only the next
field's ``f`` tells them apart, and it is known when that field's ``v``
falls. The loop unit finishes 730 clocks after ``v`` rises and the next
``v`` fall comes at least 1,024 clocks after it, while the resamplers take
``t`` and ``s`` at least 165 clocks after the fall, so there is time to
act on it.

The loop unit now takes such a jump provisionally. At the same boundary it
keeps the value a deferral would have given (the old ``t`` clamped for the
current width), and the divider computes its step in the 24 clocks after
the loop finishes. When ``field_parity`` rises at the next ``v`` fall, the
jump is withdrawn: ``t`` and ``s`` take the kept values, the jump becomes
pending, ``CUTS`` drops by one and ``jump deferred`` is set. The boundary of
that ``f`` = 1 field then takes the pending jump as in any interlaced
stream. A field with ``f`` = 0 needs no action, so the loop unit needs no
new port, and progressive and steady interlaced streams see no change at
any clock. Only ``rtl/loop_unit.sv`` changed. The model does the same in
``LoopUnit.field_start``, which the simulation calls at every ``v`` fall.

The testbench's exception for the first interlaced frame was removed, so
the frame rule holds for every frame except the first after a reset.
``black_cut`` gained four reads on line 12 of field 9, after the
withdrawal. Regenerating every ``.expect`` changed only ``black_cut``:

.. code-block:: text

   -field 9 128 63488 jump
   -field 10 128 63488
   +field 9 -64 64512
   +field 10 128 63488 jump
   +read 9 12 0x20 0x0E00
   +read 9 12 0x2B 0x0002
   +read 9 12 0x23 0xFFC0
   +read 9 12 0x24 0x0400

With the loop unit as it stood and the testbench without its exception,
``black_cut`` still fails with the error above, the only one of the run,
in a scratch copy of d85c8e2. The model's self-tests gained a withdrawn
jump, a jump that stands when the next field has ``f`` = 0, and a
withdrawal after a narrowing, where the kept value is the clamped one, each
caught on its wrong input (``make model-check``: 39 tests, 37 of 37 wrong
inputs caught). The unit bench's vectors hold 9 withdrawals over its four
seeds, and its check that the resampler values move only when the loop
finishes now also allows the clock after ``field_parity`` rises.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (d85c8e2, without the frame exception for ``black_cut``)
     - after
   * - ``black_cut``
     - ``ERROR: output field 9: translation jumps between the two fields
       of a frame``, ``BENCH FAIL: 1 errors``
     - BENCH PASS
   * - output fields 8, 9 and 10 of ``black_cut``
     - -64, 128 (jump), 128
     - -64, -64, 128 (jump)
   * - twelve runs of ``scripts/run_bench.sh``
     - 11 passed, 1 failed
     - 12 passed
   * - lines covered (``so_bench2``)
     - 1,178 of 1,182
     - 1,201 of 1,205
   * - branches covered (``so_bench2``)
     - 569 of 574
     - 577 of 582
   * - mutants caught, all and control (``so_mut2``)
     - 96.7% and 95.0%
     - 96.7% (29 of 30) and 95.0% (19 of 20), the same two survivors

The first mutation run after the fix (``so_mut``) passed at 93.3% and 95.0%
with one new survivor in the withdrawal:

.. code-block:: text

   note: survivor 26 (all): rtl/loop_unit.sv:759: bit 1 of the value after 'end else if (withdraw) begin' inverted, in the logic of u_loop.zoom (Yosys's $mux, pin Y, bit 1 of 16)

It changes only the ``ZOOM`` register, which ``black_cut`` did not read
after the withdrawal. The fourth read above (``ZOOM`` 0x0400) catches it.
With that bit inverted by hand, the run fails with ``ERROR: 'read 9 12
0x24' read 0402, expected 0400``. The figures in the table are from
``so_mut2`` and ``so_bench2``, run after that read was added.

The figures before are those of ``so_bench_after`` and ``so_mut_after``
above, whose RTL and runs d85c8e2 keeps. The new lines and branches are all
reached. The five branches still missed are the same points as before, the
status registers' gated clock without ``finishing`` now showing as the
``else`` of the withdrawal.

Not run
-------

The gate-level runs of sign-off were not repeated for these cases. A
change of the strip tag was run only downwards (1920 to 256 pixels, 2 to
1), and the change to interlaced only with a first field of ``f`` = 0. Not
run are a raster change that meets an ``rst_n`` reset or a register write
near its boundary, a change of blanking or gaps alone, and a change from
lines under 256 pixels to wider lines. The withdrawal was run in the
testbench only at an unchanged width of 256. A withdrawal after a width
change or under 256 pixels, and an ``rst_n`` reset between the loop's
finish and the next ``v`` fall, were run only in the model's self-tests or
not at all. A first jump after a reset into interlaced fields that start
with ``f`` = 0 still lands on the second field of that frame, since the
field before it has no known ``f``, and the frame rule still excuses it.

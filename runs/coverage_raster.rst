Coverage: raster changes and lines under 256 pixels
===================================================

Sign-off's coverage of run so4 missed two kinds of input: a raster that
changes in mid-stream, and lines under 256 pixels. Both are legal inputs, so
we specified what the frozen RTL does with them, added them to the
reference model and drove them in three of the twelve testbench runs. The
RTL was not changed.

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
read, so the lower limit on lines is a matter of clocks, not of pixels. We
found it with probe cases outside the committed runs: two 256x32 fields,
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

Not run
-------

The simulator's bench runs (``make bench-sim``) and the gate-level runs
of sign-off were not repeated for these cases. The raster change was only
driven as a narrowing (1920 to 1280 and 1280 to 640 pixels) and as a
change to lines under 256 pixels. A widening change, a change from
progressive to interlaced, and a change of the strip tag (for example 1920
to 256 pixels) are specified from reading the RTL and have no run.

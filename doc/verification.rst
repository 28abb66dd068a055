=========================
Sinopia-DBC verification
=========================

Test pictures
=============

The testbench and the reference model draw the same test pictures from one
integer hash, so that the model can compute the estimator's histograms and
the loop's decisions for exactly the pixels the testbench drives. All
arithmetic is on unsigned 32-bit words.

``mix(v)``::

    v ^= v >> 16
    v *= 0x7FEB352D
    v ^= v >> 15
    v *= 0x846CA68B
    v ^= v >> 16

A textured picture with seed ``S`` (a 16-bit shot number) has, at position
``x`` of field line ``l``:

* ``T(x, l) = mix((S << 20) ^ (l << 11) ^ (x & 0x7FF))``, taken for ``x``
  from -256 to ``W + 255``, where a negative ``x`` wraps in its low 11 bits.
  ``l`` counts the field's active lines from 0, so blanking lines have no
  number here.
* left eye: ``y = 64 + (T(x, l) & 0x3FF) * 7 / 8`` (64 to 959) and ``c = 448
  + ((T(x, l) >> 16) & 0x7F)``;
* right eye: the same with ``T(x - d(x), l)``, where ``d(x)`` is the
  full-resolution disparity of the third of the line that ``x`` lies in
  (``3x < W``, ``3x < 2W``, else), three signed integers given per field
  within -256 to 256. The comparison is exact, so at ``W`` = 256 the first
  third is pixels 0 to 85.

A flat picture has ``y = 512`` and ``c = 512`` on every pixel of both eyes.

Test rasters
============

A line is an active part (``h`` = 0) of ``W`` pixel clocks, plus the gaps
when gaps are on, followed by ``HBLANK`` clocks with ``h`` = 1 and ``de`` =
0. A gap is one clock with ``de`` low. The gaps follow a cadence that each
run sets with two plusargs, ``+gap_cycle=N`` and ``+gap_first=K`` (11 and 10
when a run gives none): a gap comes after ``K`` pixels, and then after every
``N - 1`` pixels, up to and including the line's last pixel. A line with gaps
therefore has ``floor((W - K) / (N - 1)) + 1`` of them, and lasts ``W`` plus
that many plus ``HBLANK`` clocks. At 11 and 10 this is one clock in 11, the
81.675 MHz fabric's, with ``floor(W / 10)`` gaps, and at ``N`` = 5 one clock
in 5, the 92.8125 MHz fabric's. For example, a 256-pixel line has 25 gaps
at 11 and 10 (281 active clocks) and 64 at ``N`` = 5 for every ``K`` (320).
A blanking line has the same clocks with ``de`` low throughout. The cadence
applies to every raster of the run that has gaps on, and the specification
allows ``N`` down to 5. ``v`` and ``f`` change on
the first clock of a line's active part. A field is ``VBLANK`` lines with
``v`` = 1 followed by ``H`` lines with ``v`` = 0. In an interlaced raster
``f`` is the lowest bit of the field's number in the case, and otherwise 0.
The test starts with field 0, with both resets already released, and ends
after its last field and one more vertical blanking of the last raster. The
field boundary of field ``i`` therefore falls in the first blanking line of
field ``i + 1``, whose raster gives the clocks of that line.

A case can change the raster between two fields. Each field, with its
blanking lines ahead of it, follows the raster that was last given before
its ``field`` line. For example, two ``raster`` lines with four fields
after each give fields 0 to 3 in the first raster and fields 4 to 7, the
blanking of field 4 included, in the second. An interlaced raster that
starts at an odd field therefore starts with ``f`` = 1.

Two raster options, given as words after ``GAPS``, bend this timing within
the specification's rules. With ``de_in_blanking``, ``de`` stays high on
every clock of horizontal blanking while ``v`` is 0, and the data on those
clocks carries texture. None of them is a pixel, so the outputs must show
0x040 and 0x200 there. With ``early_v``, ``v`` falls at the start of the
horizontal blanking of a field's last blanking line, one blanking interval
before the field's first line, as a BT.1120 source that changes ``v`` in
the EAV does. The field still starts with that first line. Neither option
changes a pixel, a line or a boundary, so the model only reads them. Only
the two together give clocks with ``de`` high, ``h`` high and ``v`` low
before a field's first pixel, which a capture that ignores ``h`` counts as
an extra line.

Case files
==========

A case ``tests/cases/NAME.case`` is written by hand. Each line is a command;
``#`` starts a comment; numbers are decimal or 0x-prefixed. Field and line
indices count from 0, and the lines of a field include its blanking lines
first. A register or reset command starts on the first clock of that line's
active part.

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``raster W H HBLANK VBLANK INTERLACED GAPS [OPTION ...]``
     - the raster, first, and again ahead of the first field of each later
       raster. ``W`` is a multiple of 32 from 32 to 1920, ``H`` from 32 to
       1080, ``HBLANK`` at least 64, ``VBLANK`` lines at least 1,024 clocks,
       and a line's clocks plus ``HBLANK`` at least 182. ``GAPS`` turns the
       run's gap cadence on (1) or holds ``de`` high (0). The options
       ``de_in_blanking`` and ``early_v`` apply to that raster's fields
   * - ``field SEED D0 D1 D2 [flat] [mismatch]``
     - one line per field in order: shot seed, the three disparities, a flat
       picture, or a right-eye ``f`` inverted during the field's last
       blanking line
   * - ``write FIELD LINE ADDR VALUE``
     - register write
   * - ``read FIELD LINE ADDR``
     - register read, compared with the model's value
   * - ``read_any FIELD LINE ADDR``
     - register read whose value the model lists as a set
   * - ``reset_clk FIELD LINE CLOCKS``
     - ``rst_n`` low for that many ``clk`` cycles
   * - ``reset_reg FIELD LINE CYCLES``
     - ``reg_rst_n`` low for that many ``reg_clk`` cycles

A ``write``, ``read`` or ``read_any`` can end in ``before_reset=N``. Its
request is then held back until the first reset of either domain that starts
after the command's line is at most ``N`` ``reg_clk`` edges away, so that the
reset meets the access at the same cycle of its handshake at any clock ratio.
An access that its train reaches later than that is requested at once. The
``resets`` case marks the last access of each train that must meet its reset
with ``reg_ack`` high, which at 10.7744 ns no train length does.

The reference model reads a case with the cadence and ``clk`` period of its
run in a design file, and writes ``NAME.expect`` (generated, committed, with
a header naming its generator). The runs of ``design.json`` keep theirs in
``tests/cases``, and those of the speed grade's
``designs/sinopia_dbc_93.json`` in ``tests/cases/sinopia_dbc_93``, which the
grade's runs name with ``+expect_folder``. One committed file is not the
model's: the lock holds ``tests/cases/sinopia_dbc_93/wide.expect`` as the
result of the ``wide`` case before it gained its narrow fields after a
wide one, so the grade's ``wide`` run fails reading the case, and
``make model-check`` reports the file as a listed miss
(``tests/cases/sinopia_dbc_93/listed_misses.txt``) and fails once it
equals the model. Each line is one of:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``field J T S [jump]``
     - output field ``J`` is resampled with left-eye translation ``T``
       (1/32 pixel, signed) and step ``S``; the right eye uses ``-T``.
       ``jump`` marks a field whose values were taken as a jump in auto mode,
       where the slew limit does not apply
   * - ``read FIELD LINE ADDR VALUE``
     - expected read data
   * - ``read_any FIELD LINE ADDR V1 V2 ...``
     - the read data must be one of these

Output field ``J`` is the output of input field ``J``. An output field's
values are those that the resampler latched at the field's first active
line on its load tap, and a later reset does not change them. After an
``rst_n`` reset inside a field the testbench takes 0 and 65536 for the
rest of that field. A field that a reset reaches before its first active
pixel is output is listed with 0 and 65536, because none of it is shown
with the latched values.

The mismatch is placed on the last blanking line because that line lies
wholly between the previous field's boundary and the field's own, so
exactly this field is spoiled. It needs ``VBLANK`` of at least 2.

The first line of an ``.expect`` file is a ``#`` comment naming its
generator. Field lines come first, in order of ``J``, with ``T`` and ``S``
in decimal. Read lines follow in the order the accesses are made, with the
address and each 16-bit read value in 0x-prefixed hexadecimal.

Register timing
---------------

The model places register accesses on the ``clk`` clock so that it can tell
which field boundary a write precedes and which values a read can see.
Commands on one line form a train, made one after another in file order. A
transaction, from one request to the next, takes 10 to 20 ``reg_clk``
cycles, so access ``k`` (from 0) of a train is made between ``32 k`` and
``66 (k + 1)`` clocks after the line starts at 12.2436 ns, and between
``37 k`` and ``75 (k + 1)`` at 10.7744 ns. The model takes the ``clk``
period from the first clock of the design file. The testbench raises each
request within one ``reg_clk`` cycle of the previous acknowledge falling. An
access that would start during either reset is made after the release, and
one that meets the start of a reset may be made before it or again after
the release. A write that meets the start of a ``reg_rst_n`` reset may
also be lost. An access with ``before_reset=N`` is made no earlier than
``N`` ``reg_clk`` cycles, in whole clocks rounded up, before the reset that
holds it back, and the accesses after it in its train follow on from there.

A setting's active copy changes at the boundary, and the values that the
loop unit reports change at some clock within 600 clocks after it.
``WIDTH`` changes at the end of the first complete line after a reset, and
``HEIGHT`` when ``v`` rises after the first complete field. Where a write
may land on either side of such an event, the model follows every order it
can take. A ``read`` that can see more than one value is refused, and a
``read_any`` lists every value it can see. A case in which such a write
leaves an output field's translation open is refused too.


Reference model
===============

The model in ``model/`` is plain Python with NumPy. It computes each
field's histograms bit-exactly from the test pictures and runs the loop unit
at every boundary, so a 1920x540 field takes about 0.3 s.

.. list-table::
   :header-rows: 1

   * - Command
     - Use
   * - ``python3 -m model.expect [--design FILE] [CASE ...]``
     - writes the ``.expect`` file of each run of the design file
       (``design.json`` by default) into the run's folder, or of the cases
       named, with the ``clk`` period and each run's cadence from that
       file. ``--trace`` prints the loop unit's decision at every boundary
   * - ``python3 -m model.expect [--design FILE] --check``
     - regenerates the design file's ``.expect`` files in a temporary folder
       and fails on any difference from the committed ones (``make
       model-check`` checks ``design.json``'s, ``make model-check-grade`` the
       grade's)
   * - ``python3 -m model.design [--design FILE] period|runs|plusargs``
     - prints the ``clk`` period, the run names, or a run's plusargs, which
       the bench scripts pass on
   * - ``python3 -m model.line CASE FIELD LINE --eye l``
     - prints the expected luma and chroma of one output line
   * - ``python3 -m model.tests``
     - runs the model's self-tests, then runs them again once for every
       deliberately wrong input and fails unless each is caught


Mutation and coverage
=====================

Sign-off runs the twelve testbench runs on mutated copies of the RTL and on
the RTL with coverage. In run so4 the bench killed 86.7% of all mutants and
95.0% of the control group, and reached 99.2% of lines and 98.4% of
branches. After the ``registers`` case took both raster options, the
``bench,mutants`` run ``mut_check`` on commit ``96cb39c`` killed 90.0% of
all mutants (27 of 30) and 95.0% of the control group (19 of 20), and the
``coverage`` run ``cov`` on commit ``cbce95a`` reached 99.3% of lines and
98.6% of branches. Once the testbench checked the crossing's exact edges,
the ``bench,mutants`` run ``mut_check`` on commit ``139d0df`` of branch
verif2 killed 96.7% of all mutants (29 of 30) and 95.0% of the control
group (19 of 20). Two mutants survive, the translation bit and the chroma
edge copy, and ``make formal`` proves both equivalent at the outputs under
the input rules (Proofs below).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
     - Shown by
   * - ``rtl/input_capture.sv``: ``~cap_l_h`` stuck at 1 in the capture's
       active flag
     - Killed. The mutant counts the clocks with ``de`` high in the
       blanking before the first line as a line, so ``HEIGHT`` reads
       0x0021 instead of 0x0020. Either raster option alone leaves it
       alive.
     - ``registers`` in ``mut_check``
   * - ``rtl/sinopia_dbc.sv``: bit 11 of the right eye's negation input
       (``next_translation``) stuck at 1
     - Equivalent. The mutation is on the input of the negation, not on
       the right eye's translation. The loop unit clamps the translation to
       ``floor(8 W / 13)``, at most 1,181, and every value that ``decided``
       takes is a 12-bit limit or lies between the two, so bits 15 to 11
       always equal the sign. A
       negative translation already has bit 11 set, and a non-negative one
       gives the right eye a translation of 0 or less with or without the
       bit, which the resampler turns into start position 0.
     - ``make formal``
   * - ``rtl/sync_2ff.sv``: the first stage of the register request
       synchronizer never reset
     - Killed. The stage keeps sampling ``request`` during ``rst_n``, so a
       request held through that reset is taken one ``clk`` cycle earlier
       after the release. The register host checks the exact edge on which
       ``reg_ack`` then rises (``interface.rst``). In ``resets`` the read
       ``read 3 12 0x2A`` has a ``reg_clk`` edge between the mutant's done
       flag and the design's, and fails with ``reg_ack rose 2 reg_clk
       edges after the done flag``.
     - ``resets`` in ``mut_check`` at ``139d0df``
   * - ``rtl/clock_gate.sv``: the clock of ``CONFIDENCE_MIN``'s pending
       register gate inverted
     - Killed. The pending copy loads on the falling edge of the write's
       own clock instead of the next rising edge, so a write on the
       boundary clock takes effect at that boundary. The case command
       ``write_boundary`` makes the register host raise ``reg_req`` on the
       one ``reg_clk`` edge from which the write is taken on the boundary
       clock, and the model places it there. In ``registers`` the mutant's
       ``read 1 4 0x47`` returns 0x0046 instead of 0x0040.
     - ``registers`` in ``mut_check`` at ``139d0df``
   * - ``rtl/resampler.sv``: the select of the chroma edge copy for the
       second position past an odd-width line
     - Not killed; proved equivalent at the resampler's outputs under the
       specification's input rules (Proofs, Chroma edge copy). The branch
       runs only for a line of odd width, which only a line cut by the
       release of ``rst_n`` has, and that line is resampled with
       translation 0 and step 65536, where every output pixel takes its
       chroma from one tap (chroma phase 0 is 0, 256, 0, 0), and the arm's
       entry is never that tap. The bounded task ``reach`` shows the arm
       running with the two selects giving different values, and
       ``exposed`` shows that value reaching an output pixel once the reset
       translation rule is dropped. Sign-off's mutation check, which knows
       nothing of the proof, still counts it as survivor 94 of run so6.
     - ``cov``: both arms of the branch are covered, so the bench does
       reach the copy and the mutant stays unseen

The synchronizer mutant survives at the speed grade. Sign-off's mutation
check on ``signoff/sinopia_dbc_93.toml`` (output ``build/so_m20_grade``)
drew it as mutant 4 of the general draw, and all twelve runs passed on it.
The mutant shows at the ports only when a ``reg_clk`` edge falls between
``clk`` edges 5 and 6 after the release, and at 10.7744 ns no held request
of ``resets`` has one:

.. list-table::
   :header-rows: 1

   * - Held request in ``resets``
     - Block, 12.2436 ns
     - Grade, 10.7744 ns
   * - ``read 2 1 0x01`` (``reset_clk 2 1 30``)
     - next ``reg_clk`` edge 18.566 ns after edge 6
     - 0.640 ns after edge 6
   * - ``read 3 12 0x2A`` (``reset_clk 3 12 40``)
     - 0.334 ns before edge 6, killed
     - 3.748 ns after edge 6
   * - ``read 4 14 0x00`` and ``write 4 19 0x0D 77``
     - 21.526 and 20.626 ns after edge 6
     - not held, made before the reset

The register port bench now holds a request through ``rst_n`` 240 times,
released at phases spread over both clocks, and requires ``reg_ack`` on
exactly the third ``reg_clk`` edge after edge 6. A case whose release lies
within 0.05 ns of a ``clk`` edge, or with a ``reg_clk`` edge that close to
edge 6, is made but not timed.
``run_survivors.sh`` runs the bench at the grade's clocks
(``+clk_period=10.7744 +reg_phase=30.907``), where 63 of the 238 timed
cases have a ``reg_clk`` edge between edges 5 and 6. The copy from
``survivor_copies.py`` fails all 61 such cases of its own run with
``held request: reg_ack rose on reg_clk edge 2 after the done flag`` and
no other check. In the locked case, ``reset_clk 2 1 23`` in place of
``reset_clk 2 1 30`` would put a ``reg_clk`` edge 3.94 ns before edge 6 of
``read 2 1 0x01`` at the grade. With that line sign-off's mutated bench of
the grade fails on that read, and the design passes ``resets`` at the block,
the trial top and the grade with the ``.expect`` files unchanged. Until the
case changes, sign-off counts the mutant as a survivor of the grade.

Run so4 missed a width change in mid-stream and lines under 256 pixels.
The ``wide``, ``clamp_1280`` and ``strips`` runs now cover both, and
coverage rose to 99.5% of lines and 99.0% of branches in the coverage run
at 3a29810 (``runs/coverage_raster.rst``). The points still missed are a field start
while ``h`` is high, a line that starts with ``de`` low, the loop unit's
unused state codes and its status registers' gated clock without
``finishing``, a step above 65536 at the resampler, and ``scan_mode`` at the
reset synchronizers. The first two need ``v`` to fall in horizontal
blanking and a gap on the first clock of a line, which the specification
allows but the test rasters do not make. The others are not reached in
functional mode with ``scan_en`` at 0.

A widening change, a change from progressive to interlaced and a change of
the strip tag were specified from reading the RTL until ``clamp_1280`` and
``black_cut`` took them. ``clamp_1280`` widens from 640 to 1920 pixels and
then narrows to 256, where the strip tag falls from 2 to 1, and
``black_cut`` switches from progressive to interlaced fields. At every
raster change the testbench checks that the last ``v`` rise of the old
raster and the first ``v`` fall and active pixel of the new one take
exactly 192 clocks on both eyes, beside the flags and blanking of every
clock and the status reads. Both runs match the model.

With the RTL as it stood, ``black_cut`` failed the frame rule with
``ERROR: output field 9: translation jumps between the two fields of a
frame``. Its first interlaced field has ``f`` = 0 after a progressive frame,
so the loop unit did not defer the cut found in it, and the jump landed on
the second field of that frame. The loop unit now takes such a jump
provisionally and withdraws it when the next field starts with ``f`` = 1,
which the specification gives under Decision. The frame rule applies to
every frame again except the first after a reset, ``black_cut`` passes, and
progressive and steady interlaced runs are unchanged
(``runs/coverage_raster.rst``).

The trial top
=============

The same testbench runs the trial top with ``TRIAL_TOP`` and
``REGISTER_STAGES=1`` (``tb/README.rst``). In the top's sign-off run tso2
all twelve runs passed with a latency of 194 clocks, coverage of the RTL was
99.5% of lines and 98.8% of branches, and gate simulation passed 24 of 24.

The top's first whole run, tso1, drew its mutants over the block's RTL as
well. Six of the 30 in the general draw survived (80% against 85%), which
the unit benches of the survivors section below now kill. Six of the 20 in
the control draw survived too (70% bar met). Five of them change what their
unit does under legal inputs, two of them only in power, and are killed by
unit benches. Mutant 101 is equivalent to the design:

.. list-table::
   :header-rows: 1

   * - Mutant (tso1)
     - Place and change
     - What it changes, and the answer
   * - 92
     - ``rtl/decimator.sv:62``: the constant in ``in_line <= 1'b0`` inverted
     - ``in_line`` stays high from the first line start on, so ``line_end``
       is high on every clock of blanking after an odd line and ``busy``
       never falls. The matcher takes only the first ``line_end`` of a line,
       and ``busy`` feeds only the drain assertion. The decimated pixels
       change only where ``v`` falls in the middle of a line's active part,
       which no BT.1120 raster and no case has. Killed by
       ``run_decimator.sh``, which checks every decimated pixel against the
       specification's averages and exactly one ``line_end`` for each odd
       line, at cadences 5 (first gap after pixel 0 to 3) and 11 and across
       two resets in mid-line: ``line_end high where no odd line ends`` on
       30,600 clocks.
   * - 93
     - ``rtl/statistics.sv:43``: ``u_statistics.state`` never reset
     - A reset leaves the unit in its state. Released in ``FILL``, it fills
       bank 0 without clearing it, so the next good field counts on top of
       what that bank holds. Released in ``LOOP``, it drops every winner
       until the next loop ends. The ``resets`` case has at most four
       winners a field, under ``MIN_COUNT``, so no field there is valid and
       no bank reaches an output. Killed by ``run_loop.sh``, whose sequence
       resets in vertical blanking and then runs a good field, which the
       copy counts on top of the field before: ``winners is 1200, model
       500`` at field 54.
   * - 95
     - ``rtl/settings.sv:111``: ``acc_addr == ADDR_EDGE_NEAR`` stuck at 0
     - ``EDGE_NEAR`` keeps its reset value 0. The only case that writes it
       (``resets``, field 5) asserts ``rst_n`` before reading it back, which
       sets it to 0 anyway. Killed by the settings bench of
       ``run_port.sh``, which writes every setting and reads it back:
       ``active output of 0x0c is 0x0000``.
   * - 101
     - ``rtl/loop_unit.sv:618``: ``u_loop.jump_wanted`` inverted
     - Sign-off inverts the register's output, which its hold path also
       reads, so the register loads at step 5 of ``TARGET`` and then
       toggles on every clock of the loop. The decision takes it only at
       step 7 and in ``FINISH`` (step 33, after 25 clocks of ``DIVIDE``), and
       on odd steps it holds the design's value. Equivalent:
       ``tests/formal/jump_wanted.sby`` proves by k-induction, with every
       input free and the kit's clock gate model, that the copy's register
       equals the design's on both clocks.
   * - 109
     - ``rtl/resampler.sv:387``: ``odd_stage[2] != odd_stage[3]`` inverted
     - The left eye's filter flag is high while the chroma type holds, so
       both filter gates stay open on quiet clocks. Where the type changes
       with nothing else moving, the flag is low for one clock after a high
       one, and the settle count keeps the gate open. Power only. Killed by
       the gate check of ``run_resampler.sh``: ``a filter gate is open after
       4 quiet clocks``. The copy, run to the end, shows no other error, so
       no filter register and no output differs there.
   * - 111
     - ``rtl/flag_segment.sv:38``: ``h_stage[0]`` inverted in
       ``h_before != h_stage[0]`` of segment 8 of the right eye
     - The segment's timing gate opens on every clock on which ``h`` holds.
       A shift is lost only after ``h`` has changed on 16 clocks in a row,
       which lines of at least 256 pixels and horizontal blanking of at
       least 64 clocks rule out. Power only. Killed by the enable check of
       ``run_flag_delay.sh``: the copy has wrong enables and 0 clocks with
       wrong taps.

``make test-survivors`` (``mk/survivors.mk``) runs these answers in about
75 seconds. ``tests/unit/survivor_copies.py`` makes each copy from
``rtl/`` by exact text substitution and stops unless each text is found
once. ``run_decimator.sh`` and ``run_survivors.sh`` run each bench on the
RTL, where it must pass, and on its copy, where it must fail on the check
quoted above. The proof starts from ``rst_n`` low, leaves later resets free
and passes in about a second. Its task ``reads`` runs a copy whose hold path
is left as the design's from step 5 of ``TARGET`` and must fail on
``same_when_read``, which it does at the first read, step 7.

A run of sign-off's mutants check alone with the top's configuration as it
was before ``[[mutants.keep]]`` drew the same 50 mutants on the present RTL,
with the same verdicts. Its mutated netlist shows how each mutant is
applied, and the copies follow it. With the design's own assertions
removed, as sign-off removes them, all twelve testbench runs pass on every
copy. With the assertions in, the drain assertion fails on 92 in every run
and ``no_winner_while_closed`` on 93 in ``resets``. The copy of 111 changes
segment 8 of both eyes there. None of the answers rests on the raster rule
for ``de``. The unit benches are not among sign-off's twelve runs, so
sign-off still counts 92, 93, 95, 109 and 111 as survivors whenever a draw
falls on them.

The block's own sign-off run draws and judges the block's mutants with the
same twelve runs, so the top's draw now keeps the block as written
(``[[mutants.keep]]``) and falls on the top's own logic: in tso2 all 30 of
the general draw and all 20 of the control draw were caught. The eleven
killed mutants above remain weaknesses of the bench on the block's RTL that
the block's own draw did not happen to pick.

Winners after a reset (release 1.2)
===================================

The ``resets`` case releases ``rst_n`` in the middle of line 12 of field 3,
after a 40-clock reset. The specification counts no winner in that field,
so ``WINNERS`` must read 0 after its boundary. Releases 1.0 and 1.1 never
read it there. The patch ``eco/1_test_winners_read.patch`` adds ``read 4 4
0x25`` after the existing ``read 4 4 0x20``, with the expectation from the
model, and lets the testbench take its case folder from ``+cases=``, so that
sign-off and the bench can run the patched cases from the copy under
``build/eco``.

``make eco-tests`` runs the new read three ways:

* ``eco-test-old``: the test patch alone on the 1.1 RTL. The run must fail,
  and its only error must be ``ERROR: 'read 4 4 0x25' read 0002, expected
  0000``.
* ``eco-bench``: both patches, all twelve runs in Verilator. All must pass.
* ``eco-model-check``: the model's own tests and every expectation of the
  patched cases regenerated and compared.

The fix touches ``rtl/winner.sv``, ``rtl/estimator.sv`` and
``rtl/sinopia_dbc.sv``, none of which a task of ``make formal`` reads, so
the proofs below hold for the patched RTL unchanged. Sign-off's bench,
coverage and mutation checks ran on the patched RTL through the fix's own
configuration (``runs/release_1_2.rst``). From release 1.3 the fix is in
the RTL and the read in the locked ``resets`` case, so the mainline bench
runs it; commit 13e3e7a keeps the patches and ``make eco-tests``.

Clock gates (release 1.3)
=========================

Release 1.3 adds 64 clock gates for power
(``doc/specification.rst``, Clock gates). A gated register must hold
exactly what the free-running one would, so every gate has a check of its
own besides the twelve testbench runs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Check
     - Seen to fail on
   * - flag delays
     - ``make formal``: ``formal-flag_delay_proof`` proves the gated delay
       equal to the 1.2 one stage by stage from reset, and that each gate
       opens exactly when a shift would change its segment;
       ``tests/unit/run_flag_delay.sh`` against the 1.2 delay with random
       flags
     - a copy with the counts one short (``formal-flag_delay_short``
       fails on ``stages_equal``; the unit bench too)
   * - resampler window and filter pipelines
     - ``tests/unit/run_filter.sh`` and ``run_resampler.sh``, against a
       reference filter without the gate
     - a filter count one short; filters that miss the window shifts; the
       window gate tied open
   * - loop unit, divider, statistics
     - ``tests/unit/run_loop.sh``: each gate's enable checked against the
       unit's state, the divider never open while idle;
       ``tests/unit/run_divider.sh``: every divisor and 4,000 random
       divisions against the integer quotient
     - each enable forced to 1; the held divisor's bit 1 stuck at 0
   * - winner, matcher, decimator, capture
     - ``tests/unit/run_estimator.sh`` and ``run_port.sh`` with the gates'
       enables checked
     - each enable forced to 1

The proofs of the loop unit and of the chroma edge copy read the gated RTL
through ``tests/formal/clock_gate_open.v``, a gate model that passes every
edge. That is exact because each register behind those gates holds its
value whenever its gate's enable is low.

Sign-off's mutation check on the gated RTL (run fnM, at f17992b) killed
86.7% of all mutants (26 of 30, one proved equivalent, one set aside) and
85.0% of the control group (17 of 20), against its bars of 85% and 70%.
Lines reached 99.7% and branches 99.0%.

.. list-table::
   :header-rows: 1

   * - Survivor in fnM
     - Why the bench misses it
     - Killed by
   * - 1 and 30: ``de_entering`` of segment 2 of the left eye's flag
       delay, or the ``h`` and ``v`` part of ``timing_entering`` of
       segment 9 of the right eye's, inverted
     - No legal case reaches them. With the test inverted the count is
       loaded on every clock on which the segment's input equals its first
       stage, so the gate opens as before, and a shift is lost only once
       the input has differed on 16 clocks in a row and the count has run
       down to 0. A reset does not help, because the stages ahead of the
       segment hold their reset values on the first clock after the
       release, and that clock loads the count. Mutant 1 needs ``de`` to
       toggle on 16 clocks in a row, which the specification allows only
       outside active video and which the case files cannot express (the
       raster options are ``de_in_blanking`` and ``early_v``, and the
       model reads no other). Mutant 30 needs ``h`` or ``v`` to change on
       16 clocks in a row, which no legal raster has. A copy of the
       testbench at 6564fd5 that toggles ``de`` on every clock of
       horizontal blanking fails ``flat`` on mutant 1 with flag errors,
       passes on the design, and leaves mutant 30 alive. The ``resets``,
       ``registers`` and ``flat`` runs pass on both mutants, applied by
       hand to a copy of the RTL.
     - ``run_flag_delay.sh``, whose enable check sees the gate open on
       quiet clocks
   * - 98: ``f_before != f_stage[0]`` stuck at 1 in a timing gate's enable;
       102: ``filter_changed`` stuck at 1
     - Power only: the gate stays open and the registers load what they
       would anyway.
     - ``run_flag_delay.sh`` and ``run_filter.sh``, which check the
       enables themselves
   * - 10: bit 1 of the divider's held divisor stuck at 0
     - No legal case reaches it. The loop unit divides by 13 (binary
       1101) for the clamp and by the measured width for the step.
       ``WIDTH`` counts the active pixels of a complete line, which the
       raster rules make a multiple of 32, and is 0 before the first
       complete line after a reset. Bit 1 is clear in every divisor, so
       the stuck bit never changes the held value.
     - ``run_divider.sh``, which divides by every divisor
   * - 19 and 95: the translation bit and the chroma edge copy, as in 1.2
     - Equivalent at the outputs.
     - ``make formal`` (Proofs)

The input rule on ``de`` was widened from one gap in 11 clocks to one gap in
5, so that one RTL serves both fabrics, and each answer above that rests on
the input rules was judged again against it. ``make formal`` ran again
under the new rule, and all 25 tasks of that release gave their expected result
(``runs/formal_cadence.rst``).

.. list-table::
   :header-rows: 1

   * - Survivor
     - What the answer rests on
     - Under one gap in 5
   * - 1 (fnM)
     - ``de`` changing on 16 clocks in a row, which only blanking allows
     - Stands. In active video ``de`` can now change on two clocks of any
       five (low, then high again), so 16 changes in a row still need
       blanking.
   * - 30 (fnM)
     - ``h`` or ``v`` changing on 16 clocks in a row
     - Stands. The rule on ``de`` does not enter.
   * - 10 (fnM)
     - every divisor is 13 or a width that is a multiple of 32
     - Stands. A gap adds a clock but no pixel, so ``WIDTH`` is unchanged.
   * - 98 and 102 (fnM)
     - a gate held open, power only
     - Stands. No input rule enters.
   * - 19 (fnM), the translation bit
     - ``translation_range`` with every input free
     - Stands. The proof takes no raster, and it passed again.
   * - 95 (fnM) and 94 (so6), the chroma edge copy
     - the edge-copy proof, which takes from the rule only three pixels in
       a line's first four clocks
     - Stands. One gap in 5 allows at most one low ``de`` in any four
       clocks. Every proof task passed again, and ``reach``, ``exposed``
       and ``short_gap`` failed on their own assertions at steps 182, 189
       and 186, as before.

The first whole sign-off run of the trial top (tso1) drew its 30 mutants
from the block's RTL, and six of them survived the twelve testbench runs.
Each of the six changes an output of its own unit under inputs that the
specification allows, so none is redundant logic. Each now has a unit
bench in ``tests/unit`` whose script applies the mutant to a copy under
``build/unit/NAME`` with a small edit, and fails when the copy passes or
fails for a reason other than the expected one. ``make unit`` runs them
with the other unit benches and passed at 1f92045. These benches are not
among sign-off's twelve runs, so sign-off still counts the six as
survivors whenever a draw falls on them.

.. list-table::
   :header-rows: 1

   * - Survivor in tso1
     - What it changes, and why the testbench misses it
     - Killed by
   * - 1: ``loop_unit.sv:781``, bit 0 of the step loaded by a withdrawal
       inverted
     - From the ``v`` fall that withdraws a jump until the next boundary,
       ``s`` is one count off and no longer equals 65536 - ``ZOOM``.
       ``run_loop.sh`` checks the step only after each loop finish, which
       loads it again. At the outputs, one count moves the source position
       of pixel ``x`` by ``x / 65536`` pixel, which changes a pixel only
       where its phase crosses a 1/32 step.
     - ``run_loop_status.sh``: a provisional jump from -400 to 1040 is
       withdrawn when ``f`` rises, and three clocks later the bench expects
       ``t`` = -400 and ``s`` = 64683 (the copy gives 64682). It also holds
       ``s`` = 65536 - ``ZOOM`` on every clock.
   * - 2: ``polyphase_filter.sv:76``, bit 1 of the right eye's luma settle
       count stuck at 0
     - A load of 3 reads as 1, so the gate closes two clocks after the last
       change, before the pair sums and the level register take it. With
       ``input_changed`` high exactly on the clocks whose inputs moved, as
       the filter's own rule allows, the output repeats the old level when
       the inputs then hold for two clocks. In the resampler the filter's
       flag also carries the chroma-type terms. A run of the
       ``run_resampler.sh`` stimulus with a gated filter without the mutant
       beside the mutated luma filter saw no difference at ``out_y`` (at
       7df6f37, not kept as a test), so the resampler may well hide it. We
       have no proof either way.
     - ``run_filter_settle.sh``: the filter's output alone against the
       ungated filter, with the inputs held for 0 to 5 clocks after each
       burst of changes
   * - 3: ``winner.sv:119``, bit 1 of ``sad`` stuck at 1 where it loads the
       left neighbour
     - Synthesis places ``sad[2]`` in the lowest 16 bits of the array, so
       this is bit 1 of lane 2 (candidates 32 to 47). A left neighbour 2
       higher moves the offset only next to a threshold of the refinement
       rule, and the bin only when ``d`` then crosses a multiple of 3.
     - ``run_winner.sh``: 3,000 blocks against the specification's rules,
       with the far neighbour within 2 of a threshold, and a fixed block at
       candidate 39 with neighbours 200 and 268 (bin 51, the copy gives 52).
       The copy fails in each of the three lanes.
   * - 4: ``resampler.sv:188``, ``!read_v`` stuck at 1 in the read tap's
       line flag
     - The read tap takes a clock with ``de`` high and ``h`` low in vertical
       blanking as a pixel, so the output shows a filtered value there in
       place of 0x040 and 0x200. The specification counts only ``de`` = 1
       with ``h`` and ``v`` at 0 as a pixel and allows ``de`` elsewhere, but
       no case file can set ``de`` while ``v`` is 1 (``de_in_blanking``
       applies only while ``v`` is 0).
     - ``run_resampler_blanking.sh``: ``de`` high on about 7 of 8 clocks of every
       vertical blanking line's active part, ``t`` = 0 and ``s`` = 65536,
       and every output clock compared with the capture register 191 clocks
       earlier
   * - 8: ``matcher.sv:194``, bit 1 of ``current_left`` inverted in the
       ``a - b`` of one difference unit
     - The mutant list does not say which of the 24 units. It adds or takes
       2 from each difference of that unit's two candidates where the left
       pixel is the larger. The matching candidate has differences of 0 and
       keeps its SAD, so the winner seldom moves.
     - ``run_matcher.sh``: every final SAD and texture of seven block rows
       (widths 64 to 128, search starts 5 to -60) against the
       specification's sums. The copy is tried in each of the 24 units and
       fails in all of them.
   * - 25: ``loop_unit.sv:770``, ``target_status[2]`` stuck at 1 on the hold
       arm of ``TARGET``
     - A field that computes no target (auto mode, field not valid) sets bit
       2 of ``TARGET``, which must hold. ``run_loop.sh`` catches it too
       (``target is 4, model 0`` at its first field, on a copy at
       7df6f37), but no sign-off run includes that bench.
     - ``run_loop_status.sh``: ``TARGET`` read after three fields without a
       target, where the copy gives 4, 65140 and 1044 in place of 0, 65136
       and 1040

Unit benches at one gap in 5
============================

The unit benches that drive ``de`` with gaps take the cadence as the
testbench does (``+gap_cycle=N``, ``+gap_first=K``, 11 and 10 by default),
with the same count of gaps in a line. Each also runs at one gap in 5, the
most that the input rule allows, with the first gap after each of the four
pixels of a group:

.. list-table::
   :header-rows: 1

   * - Bench
     - At one gap in 5
   * - ``flag_delay``
     - K = 1 and 4 (the unit does not group pixels)
   * - ``input_capture``
     - four fields with K = 1 to 4, one with a 40-pixel last line and lines
       that end on a gap
   * - ``resampler`` (6, 8 and 10 taps)
     - K = 1 to 4 at each tap count, each through the reference-model check
   * - ``resampler_blanking``
     - four fields of 256, 1280, 512 and 1920 pixels with K = 1 to 4
   * - ``estimator``
     - the four cases with gaps, each at K = 1 to 4

All passed, and the runs at one gap in 11 keep their checks. A decimator
copy that adds the held pixel on gap clocks at odd positions passes every
run at one gap in 11 (whose gaps fall only after the second and fourth
pixel of a group) and the runs at K = 2 and 4, and fails at K = 1 and 3
with one to four histogram bins wrong a field. That copy was a one-off run
and is not part of ``make unit``. ``matcher_tb`` is unchanged, since it
feeds decimated pixels 4 to 6 clocks apart, which covers both cadences.

Register port resets and narrow lines
=====================================

Two benches and two cases check the register port's one acknowledge per
request and the resampler's preload past the end of a line. The locked
host lowers ``reg_req`` on the edge after ``reg_ack`` and drops its request
in ``reg_rst_n``, so the twelve sign-off runs do not reach the first. The
locked ``wide`` case ends with narrow lines after a wide field at
translation +1181 and -1181, so they reach the second.

.. list-table::
   :header-rows: 1

   * - Bench or case
     - What it drives and checks
     - Must fail on
   * - ``register_port_reset_tb`` (``make unit-port``)
     - A host that holds ``reg_req`` for 0 to 60 ``reg_clk`` cycles after
       each acknowledge, and 1,500 resets a run (``rst_n`` of 8 to 60
       ``clk`` cycles, ``reg_rst_n`` of 1 to 3 ``reg_clk`` periods) placed
       around the access, the done flag's crossing, the acknowledge and the
       request's fall, plus three directed sequences: a 9-cycle ``rst_n``
       as the done flag of a write enters the synchronizer, and ``rst_n``
       or ``reg_rst_n`` while an acknowledged read is held. Every access and
       every acknowledge must belong to the current request, read data must
       be its own, and no request may wait more than 24 cycles once both
       domains are out of reset. ``reg_clk`` at 25, 28.5, 32, 36 and 40 ns,
       ``clk`` at 12.2436 and 10.7744 ns, three seeds each.
     - a port without the served record (every ``reg_rst_n`` sequence) and
       one without the acknowledged flag in the ``clk`` side's start (every
       short ``rst_n`` and every held request)
   * - ``resampler_tb`` (``make unit-resampler``)
     - One 1920-pixel line, then 32- and 64-pixel lines with 75 clocks of
       blanking, the wide line's translation and step, and first preload
       positions from ``W - 4`` to ``W + 1`` and at ``t = 1181``, both
       signs, plus lines cut by a reset to 31 and 33 pixels, which the
       reset leaves at translation 0 and step 65536, as the block's loop
       unit does; every output
       pixel against the bench's reference and no underrun pulse, at 6, 8
       and 10 taps, without and with ``LUMA_LEVEL_STAGE``.
     - a resampler that preloads from the first position whatever the
       width (line 119, pixel 0 of 32)
   * - ``narrow_after_wide`` (``make bench-cases``)
     - The testbench at the block, the grade and the trial top: a 1920 x 32
       field at manual translation 1181, two 32 x 32 fields with 75 clocks
       of horizontal blanking, and the same at -1181, with reads of
       ``TRANSLATION``, ``ZOOM``, ``WIDTH`` and ``STATUS``. The locked
       ``wide`` case ends with the same sequence, so sign-off's twelve
       runs include it.
     - the same resampler (``make test-bench-cases``, 2,048 pixels wrong)

Sign-off's draw over the repaired RTL catches 26 of 30 at the block on
the design file's twelve runs (``signoff run signoff/sinopia_dbc.toml
--only mutants``, no extra bench). The survivor that release 2.0's draw
did not have, 10, inverts bit 3 of ``tail_position`` in the left eye's
resampler, which moves a preload past the end of a line by eight
positions; the locked ``wide`` case, which now ends with narrow lines
after a wide field at both signs, kills it. The record and a run with
``--release`` count the same runs. Control survivor 93 holds the acknowledged flag's
synchronizer at 0, which is the port without the acknowledged flag that
``run_port.sh`` must see fail.
The other survivors are the earlier draw's under new numbers: 11 is the
divider's bit (numbered 10 in the table above), 96 the chroma edge copy
(95), 99 and 103 the gate enables (98 and 102). The grade's draw did not
run in release 2.3, since the grade's ``wide`` run fails on the lock's
``.expect``; in release 2.2 it kept its survivors, 4 among them.

Proofs
======

``make formal`` runs the 47 tasks of ``tests/formal`` with SBY, Yosys,
Yices and ABC, side by side (``FORMAL_JOBS``, 6 by default); CI runs it in
a lane of its own. ``runs/edge_copy_proof.rst`` records a run. Every task
that reads the flag delay, the resampler or the filters runs twice, at the
block's setting and at ``LUMA_LEVEL_STAGE`` (tasks ending in ``_grade``,
``make formal-grade`` alone), and ``runs/formal_level_stage.rst`` records
both.

Translation range
-----------------

``tests/formal/translation_range.sby`` runs the loop unit alone with every input free, the clock gate's output
free, and ``rst_n`` low at power-up. It asserts that ``next_translation``
and the loop's ``decided`` stay within -2048 to 2047 (``decided`` only once
the loop has left ``TARGET``, because it has no reset), and that the right
eye's start position is the same with and without bit 11 forced. The
design's own assertions in the loop unit are removed, so that the inputs
are freer than the design's. It passes by k-induction in about a second::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.

Without the reset at power-up the same proof fails in its base case on
``translation_in_range`` and ``same_right_start``, and with bit 10 forced
instead of bit 11 its induction fails on ``same_right_start``.

Reset translation
-----------------

``tests/formal/loop_reset.sby`` runs the capture and loop units as the
block connects them, with every other input free (the statistics, the
settings, both eyes' video) and ``rst_n`` low on the first clock only.
Registers without a reset start free, which covers a later reset too. It
asserts that ``next_translation`` is 0 and ``next_step`` 65536 until 200
clocks after the first line start that the release did not cut (a line is
cut when it already runs on the first clock that the capture register shows
the pins). Only a measured line can move the translation: a width under 256
gives translation 0 and step 65536, and the capture unit measures no line
that the release cut. Eight supporting invariants (the capture's flags, a
measured line starts after the first uncut line start, the width that the
loop latches, its ``decided`` and ``held`` values and ``provisional``) make
it inductive, and it passes by k-induction at depth 3 in about two seconds::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.

Task ``noreset`` holds ``rst_n`` high, so that every register starts free,
and must fail: it does, in its base case (``reset_step``, ``line_flags``).

Chroma edge copy
----------------

``tests/formal/edge_copy.sv`` runs the resampler and a mutated copy side by
side, behind one capture register and flag delay as the block connects
them. ``tests/formal/strip_assertions.py --mutant`` makes the copy from
``rtl/resampler.sv``: the arm for the second position past an odd-width
line holds ``window_c[WINDOW-1]`` instead of taking ``window_c[WINDOW-3]``,
and the script fails unless it finds that arm exactly once. Both copies
read the same line-buffer words, whose values are free, and start from
one state at power-up with ``rst_n`` low on the first clock; ``rst_n`` is
free after that, so later resets are covered. The field settings' clock
gate becomes an enable. The design's own assertions are removed from both
copies, so that no step rests on them. The filters are replaced by their
ports, and a proof of their own covers them (below).

The inputs follow the specification's rules:

* every line, counted as the resampler counts lines (clocks with ``h``
  and ``v`` low), has at most 1,920 pixels and, except the line that runs
  when ``rst_n`` is released, an even number of at least 32;
* ``de`` is low at most once in any 5 clocks of a line, of which the proof
  takes only that three of a line's first four clocks carry pixels (one
  gap in 11 gives the same);
* horizontal blanking of at least 64 clocks;
* from the last clock of a line to the first clock of the line after
  next, at least 182 clocks: the short-line rule of the specification (a
  line's active clocks plus twice the horizontal blanking), written for
  rasters whose lines differ;
* the loop unit's translation and step keep their reset values until 200
  clocks after the first line start that the release did not cut, which
  ``loop_reset`` proves. The two proofs count from the left eye's and the
  resampler's own flags, which the input rules make equal.

One more free input guesses the first line's final width at its start, and
is assumed right at the line's end; every run has a guess that holds, so
this removes no run. Ghost registers travel beside the flag delay with each
clock's pixel count and line number since the release, so that the
invariants can tie what the load and read taps see to what the write side
counted. The invariants come in layers. Each task proves one layer by
k-induction at depth 1, with the layers below it assumed; in layer 2 each
group of stages assumes the other groups for the clock before only, so no
group rests on itself. Times are from a run of every task on the RTL of
``4201f3d``, six tasks side by side, with the block's tap stages and with
``LUMA_LEVEL_STAGE`` (the ``_grade`` twins):

.. list-table::
   :header-rows: 1

   * - Task
     - Layer
     - What it proves
     - Block
     - Grade
   * - ``raster``
     - 1
     - the flags of all 192 stages against the ghosts: pixel count and
       line number continue or start at every clock, 64 clocks of
       blanking ahead of every line start, stages before the release hold
       the reset values, the line count modulo 4, the first line's width
       and whether the release cut it, and the clocks since the first uncut
       line start
     - 258 s
     - 261 s
   * - ``short_lines``
     - 1 (group 1)
     - a line that ends at a stage has at most one line start within the
       182 stages after it; so while the load tap is in a line's preload or
       the read tap in its active clocks, at most one line start lies
       between the write side and the load tap
     - 44 s
     - 38 s
   * - ``within_0`` to ``within_9``
     - 2
     - the first line's pixel count stays within its final width, in ten
       groups of 19 stages
     - 22 to 38 s each
     - 23 to 35 s each
   * - ``write_side``
     - 3
     - the write side's flags, line count and pixel counts, the load and
       read taps' line number and flags, and an odd width only on the cut
       line
     - 19 s
     - 18 s
   * - ``read_side``
     - 4
     - the design's read side: the preload from every line start, with
       the first position and length that the design chose (10 positions
       from -4 on a line read with translation 0, up to 12 on a preload
       past the end of a line), one new position for every output pixel
       on a line read with translation 0 and step 65536, the first two
       positions read from the buffer, the arms for odd widths only on the
       cut line (the second one only on position ``W + 1``), and the
       resampler's own hazard check: a fetch reads the write side's line
       or the one before it
     - 43 s
     - 43 s
   * - ``copies``
     - 5
     - every register of the two copies agrees except chroma window
       entries that no shown pixel takes (left of a line's preload, or past
       ``W + 1`` on the cut line); the luma pixels, phases, activity and
       ``underrun`` agree, and the chroma filter's pixel agrees on every tap
       of nonzero coefficient of a shown output pixel
     - 57 s
     - 62 s

``tests/formal/edge_copy_filter.sv`` runs two copies of
``polyphase_filter`` with the same phase and activity and pixels that may
differ except on a tap of nonzero coefficient of a pixel that the output
will show, and proves their results equal (k-induction at depth 2, with
invariants on the coefficient, product, pair and level stages): task
``chroma`` in 22 s, ``luma`` in 347 s. That the filter proof's
rules are what layer 5 asserts (the filter's ``shown`` is
``active_stage[4]``, its phase the registered chroma phase, its
``output_active`` ``active_stage[7]``) is read from the code, not proved
by a run. Together, the mutant's ``out_y``, ``out_c`` and ``underrun`` are
the design's on every input within the rules.

The short-line rule was a premise until this proof: the resampler's own
line-count assertion stood in for it. Layer 4 now proves that assertion
from the rule, and the bounded task ``short_gap`` shows that the figure 182
is exact for this design.

Three bounded tasks run from reset with ABC's ``bmc3`` to depth 200, each
on a fixed raster with a single release after the first clock, so that the
search runs over the pixels, the translation and the step alone; the input
rules stay assumed, so a raster that broke them would leave no trace. Each
must fail, and its make target checks that the log names the expected
assertion (``make formal-bounded`` runs the three alone):

* ``reach``: a cut line of 3 pixels. The changed arm runs with the two
  selects giving different values (``arm_not_run``) at step 182, so
  the proof does not hold merely because the arm never runs.
* ``exposed``: the reset translation rule dropped, a cut line of 13 pixels.
  The trace loads start position 18, phase 8/16 and step 0, so the whole
  window lies past the line's end, and the changed value reaches a chroma
  tap of nonzero coefficient of a shown pixel (``same_chroma_pixel``) at
  step 189.
* ``short_gap``: the rule at 181 clocks instead of 182: a cut line of one
  clock, a second line of 52 pixels from clock 66, and a third line from
  clock 183 (64 + 52 + 65 = 181 clocks between the cut line's end and the
  third line's start). The write side's line count reaches 3 while a
  fetch reads line 1 (``write_side_ahead``) at step 186.

At ``LUMA_LEVEL_STAGE`` the read tap is one stage earlier, and ``short_gap``
at 181 clocks ran to depth 200 without failing, so its twin takes 180 clocks
(the third line from clock 182) and fails at step 185. The proofs at the
setting still assume the rule of 182 clocks; whether 181 would do there was
not proved.

In the run of the table above each took 312 to 345 s. Without the fixed
rasters the same searches had not passed step 175 after 15 minutes, and a
search with Yices from reset reached step 86 in 30 minutes.

The equivalence checker does not serve here: between the RTL and a netlist
of the mutant it pairs registers and compares their next-state functions
from any state, and it takes no reachable condition beyond constant inputs
(``tools/README.rst``).

Gate-level checks
=================

Two short simulations run on the gate netlists as well as on the RTL. Both
run in the four-state simulator. Netlists use the kit's functional cell
models without delays and the SRAM models of ``rtl/sram``, so they show
function only, and timing is left to sign-off.

Four-state reset
----------------

``tests/reset_x/reset_x_tb.sv`` starts with every flip-flop and SRAM word
unknown, drives the video data, ``scan_in`` and the register port's
address, data and direction as X, and holds ``reg_req`` low. Both resets
fall from X to 0 at time 0, ahead of the first clock edge, and rise together
after eight ``reg_clk`` cycles. For the next 2,000 ``clk`` cycles the
``de``, ``h``, ``v`` and ``f`` outputs of both eyes and ``reg_ack`` must
never be unknown.

``make reset-x`` runs it on the RTL, on ``build/synth/sinopia_dbc.v`` and on
the final netlist, after a run on the RTL with ``+skip_reset``, which holds
both resets high from time 0 and must fail.

Scan shift
----------

``tests/scan/scan_shift_tb.sv`` holds ``scan_mode`` and ``scan_en`` at 1,
both resets released and both clocks at 40 ns in phase, and shifts all nine
chains at once. ``scan_in`` changes and ``scan_out`` is sampled at the
falling edge. Into chain ``c`` it shifts 64 bits, then zeros:

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
   * - 0 to 15
     - 1, 0, 1, 0, ...
   * - 16 to 47
     - 0, except a 1 at bit ``16 + 3c``
   * - 48 to 63
     - 1, except a 0 at bit ``48 + c``

With ``L`` the chain's length in the scan chain description, bit ``n`` must
appear at ``scan_out[c]`` just before rising edge ``L + n``, counting the
first edge after bit 0 is driven as edge 0. Every one of the 64 bits must
match, and an X never matches. A chain one flop longer or shorter than
described, or fed from another chain, fails.

``make scan-sim`` reads the lengths from ``build/views/sinopia_dbc_scan.json``
and runs the bench on the final netlist. ``make scan-fault`` runs it on a
copy from ``tests/scan/break_chain.py`` in which the ``SCD`` connections of
the flip-flops at places 100 and 600 of chain 4 are swapped, which shortens
that chain by 500 and closes the flip-flops between them into a loop. It
passes only when the bench fails on chain 4 and on no other chain.

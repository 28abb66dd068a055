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

A line is an active part (``h`` = 0) of ``W`` pixel clocks, plus one clock
with ``de`` low after every 10th pixel when gaps are on, followed by
``HBLANK`` clocks with ``h`` = 1 and ``de`` = 0. The gap after the line's
last pixel is kept when ``W`` is a multiple of 10, so every line lasts ``W +
floor(W / 10) + HBLANK`` clocks with gaps and ``W + HBLANK`` without. A
blanking line has the same clocks with ``de`` low throughout. ``v`` and ``f`` change on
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
   * - ``raster W H HBLANK VBLANK INTERLACED GAPS``
     - the raster, first, and again ahead of the first field of each later
       raster. ``W`` is a multiple of 32 from 32 to 1920, ``H`` from 32 to
       1080, ``HBLANK`` at least 64, ``VBLANK`` lines at least 1,024 clocks,
       and a line's clocks plus ``HBLANK`` at least 182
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

The reference model reads a case and writes ``tests/cases/NAME.expect``
(generated, committed, with a header naming its generator). Each line is one
of:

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
``66 (k + 1)`` clocks after the line starts. The testbench raises each
request within one ``reg_clk`` cycle of the previous acknowledge falling. An
access that would start during either reset is made after the release, and
one that meets the start of a reset may be made before it or again after
the release. A write that meets the start of a ``reg_rst_n`` reset may
also be lost.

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
   * - ``python3 -m model.expect [CASE ...]``
     - writes ``NAME.expect`` beside each case (all of ``tests/cases`` by
       default), ``--trace`` prints the loop unit's decision at every boundary
   * - ``python3 -m model.expect --check``
     - regenerates every ``.expect`` in a temporary folder and fails on any
       difference from the committed files
   * - ``python3 -m model.line CASE FIELD LINE --eye l``
     - prints the expected luma and chroma of one output line
   * - ``python3 -m model.tests``
     - runs the model's self-tests, then runs them again once for every
       deliberately wrong input and fails unless each is caught


Mutation and coverage
=====================

Sign-off runs the twelve testbench runs on mutated copies of the netlist
and on the RTL with coverage. In run so4 the bench killed 86.7% of all
mutants and 95.0% of the control group, and reached 99.2% of lines and
98.4% of branches. Five mutants survive. None has a test that kills it yet,
and the reasons below come from reading the RTL, not from a run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``rtl/sync_2ff.sv``: the first stage of the register request
       synchronizer never reset
     - Likely equivalent. The clock runs through every reset of at least
       eight cycles, so the stage is flushed to the reset value of its input.
   * - ``rtl/input_capture.sv``: ``~cap_l_h`` stuck at 1 in the capture's
       active flag
     - No run drives ``de`` high while ``h`` is high. The specification
       defines that clock as no pixel, so a case is valid, but it needs a
       raster option in the case format, the video source and the model.
   * - ``rtl/clock_gate.sv``: a settings register's gated clock inverted
     - The pending setting's inputs are stable for many cycles around its
       load, so a zero-delay simulation cannot see the half-cycle shift.
       Timing sign-off covers that path.
   * - ``rtl/sinopia_dbc.sv``: bit 11 of the right eye's negated translation
       stuck at 1
     - Cause not found. ``clamp_1280`` drives the translation to -787, so
       the right eye gets +787, whose bit 11 is clear, and the mutant
       should move that eye's start position. Whether the monitor accepts
       either state in that field, or the mutation run ends that case
       early, is still to be looked at.
   * - ``rtl/resampler.sv``: the chroma window's edge copy held
     - The branch fills the chroma window past the end of a line of odd
       width, which only an ``rst_n`` that cuts a line makes. The first
       fields after a narrowing raster change in ``wide``, ``clamp_1280``
       and ``strips`` read past the end of many even-width lines, and a
       mutation run after they were added still left the mutant alive.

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

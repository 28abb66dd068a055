==========================
Sinopia-DBC specification
==========================

Sinopia-DBC is the stereo convergence and depth-budget controller of a live
3D broadcast processor. It sits between the dual-stream SDI receiver and the
output formatter. For every field it measures the disparity between the two
eyes, and it moves each eye horizontally, with a small zoom that hides the
exposed edge, so that the near and far disparities of the picture stay inside
a depth budget. Both eyes pass through in exactly 192 clocks at every setting.

The block is closed flat as one level, ``sinopia_dbc``, on sky130_fd_sc_hd
with the yield-approved cell list, at 81.675 MHz, with eight SRAM macros of
the kit. This document is the reference for the RTL, the reference model
(``model/``), the testbench and the layout flow. Ports and registers are specified in
``interface.rst``.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 81.675 MHz (12.2436 ns)
     - video path, estimator, statistics, loop unit, settings
   * - ``reg_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
     - register port front end

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low, asserted asynchronously and released through a
two-flop reset synchronizer. In ``scan_mode`` the synchronizers pass the port
reset straight through.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk`` period
     - ``reg_clk`` period
   * - func
     - 0
     - 0
     - 12.2436 ns
     - 40 ns
   * - shift
     - 1
     - 1
     - 40 ns
     - 40 ns
   * - capture
     - 1
     - 0
     - 12.2436 ns
     - 40 ns

Raster conventions
==================

Each eye arrives as 10-bit 4:2:2 YCbCr, one sample pair per clock under a
data-enable, with the BT.1120 flags ``h`` (horizontal blanking), ``v``
(vertical blanking) and ``f`` (field, 0 for the first field of a frame).
``c`` carries Cb on even and Cr on odd pixels of a line, counted from the
first active pixel.

* A clock carries an active pixel when ``de`` is 1 and ``h`` and ``v`` are 0.
* A line starts where ``h`` falls while ``v`` is 0; its pixels are numbered
  from 0 in the order of their active clocks. The width ``W`` of a line is
  its number of active pixels.
* A field starts where ``v`` falls and ends where ``v`` rises. Its lines are
  numbered from 0. The height ``H`` is its number of lines that carried at
  least one active pixel. The field's ``f`` is the value of ``f`` on the
  first clock with ``v = 0``. A change of ``f`` at any other time only
  passes to ``vout_E_f``.
* The left eye's flags time everything that both eyes share.

The block supports widths from 256 to 1920 that are multiples of 32, heights
from 32 to 1080 lines a field, and requires:

* every line of a field has the same width,
* in active video ``de`` is low at most once in any 5 clocks,
* horizontal blanking of at least 64 clocks,
* vertical blanking of at least 1,024 clocks,
* the two eyes' flags equal on every clock (a mismatch is detected, see
  below).

The rule on ``de`` serves both products that are built from this RTL. The
81.675 MHz video fabric runs at 11/10 of the 74.25 MHz pixel rate and holds
``de`` low for one clock in 11 of active video. The 92.8125 MHz grade runs at
5/4 of the pixel rate and holds it low for one clock in 5. Every figure below
that depends on the rule is worked at one gap in 5, the most that the rule
allows.

The raster may change in vertical blanking, for example from 1080i fields
to 720p frames at a program switch, with no reset and no register write
(see Raster changes). Lines narrower than 256 pixels pass through without
translation or zoom (see Lines under 256 pixels).

The capture registers reset to blanking (``de`` 0, ``h`` 1, ``v`` 1, ``f``
0). A line in progress when ``rst_n`` is released is therefore seen as
starting at its first active pixel after the release.

Video path
==========

Latency
-------

An input sampled on clock edge ``n`` appears at the outputs after edge
``n + 191``, so the receiver samples it on edge ``n + 192``. The path is 192
register stages long at every setting: the capture register at the west pins,
191 further stages, the last of which is the output register at the east pins.
``vout_E_de``, ``h``, ``v`` and ``f`` are the input flags delayed this way.
When the delayed clock is not an active pixel, ``vout_E_y`` is 0x040 and
``vout_E_c`` is 0x200. During reset the outputs show blanking (``de`` 0,
``h`` 1, ``v`` 1, ``f`` 0, ``y`` 0x040, ``c`` 0x200). The reset clears every
stage, so after the release the outputs show blanking until the first input
sampled after the release reaches them.

Resampling
----------

Each eye is resampled with a translation ``t`` and a step ``s``, latched by
that eye's resampler at the first active line of each output field. The left
eye uses ``t`` and the right eye ``-t``; both use the same step. Units:

* ``t``: signed, 1/32 pixel.
* ``s``: unsigned, 16 fraction bits (65536 is 1.0). ``s = 65536 -
  floor(4096 * |t| / W)``, which is ``1 - |t| / c`` with the line center
  ``c = W / 2``.

For output pixel ``x`` of a line of width ``W`` the source position in units
of 2^-16 pixel is

``P(x) = p0 + x * s``, with ``p0 = 2048 * (t_E + |t_E|)``

where ``t_E`` is the eye's own translation. Since ``p0`` is ``2 t`` for a
positive translation and 0 for a negative one, and ``s`` shrinks with
``|t|``, no source position falls left of pixel 0, and the right end stays
within a small fraction of a pixel of ``W - 1``. The hardware keeps ``P`` in
a phase accumulator that adds ``s`` once for every output pixel.

With ``n = P >> 16`` and the luma phase ``phi = (P >> 11) & 31``, the luma
output is

``Y = clip(4, 1019, (sum over k of CY[phi][k] * y[pos(n - T/2 + 1 + k)] + 128) >> 8)``

for ``k = 0 .. T-1``, ``T = LUMA_TAPS``, where ``pos`` clamps a position to
``0 .. W-1`` (the edge pixel repeats) and ``>>`` is an arithmetic shift.
The block is built with ``T = 10``.

The chroma output of pixel ``x`` is of the type of ``x`` (Cb for even ``x``,
Cr for odd). With ``m = (n ^ x) & 1``, the base position is ``b = n - m``,
which is the nearest position of the right type at or left of ``n``, and the
chroma phase is ``psi = (m << 4) | ((P >> 12) & 15)``. Then

``C = clip(4, 1019, (sum over j of CC[psi][j] * c[cpos(b - 2 + 2 j)] + 128) >> 8)``

for ``j = 0 .. 3``, where ``cpos`` maps a position left of the line to
``p & 1`` and a position right of it to ``W - 2 + (p & 1)``, so that a clamped
chroma tap keeps its type.

Coefficients are signed 10-bit integers, generated by
``scripts/coefficients.py`` into ``rtl/resampler_coefficients.sv`` and
``model/coefficients.json``: a Lanczos-windowed sinc (``a = T/2`` for luma
and 2 for chroma) sampled at ``(k - (T/2 - 1)) - phi/32`` (luma) and ``(j -
1) - psi/32`` (chroma), normalized to a sum of 1, scaled by 256 and
rounded half up, after which the largest tap of the phase (the lower one of a
tie) absorbs the rounding so that every phase sums to exactly 256. Phase 0 is a unit impulse
(256 on tap ``T/2 - 1``, respectively on chroma tap 1), so that ``t = 0`` and
``s = 65536`` reproduce every input pixel in the range 4 to 1019 exactly.

The widest window that any output pixel needs is ``n - 3 .. n + 4`` for 8
luma taps, which also holds the four chroma taps.

Line buffer
-----------

Each eye writes its active pixels, ``y`` in bits 9:0 and ``c`` in bits 19:10,
into a circular 512-word buffer (one ``sky130_sram_2kbyte_1rw1r_32x512_8``)
at consecutive addresses that run on across lines. The resampler reads one
word per clock at most, because ``s <= 1`` moves the window by at most one
pixel per output pixel. A read of a pixel of the current input line that has
not yet been written sets the eye's sticky underrun status bit; with the
input rules above this does not happen. A position past the end of the line
reads the line's own last pixel, which the write side has always completed
by then because the output runs 176 clocks behind the input.

Within a line the same clocks keep the write side ahead of the read side.
This look-ahead is 176 clocks at the block and 175 at the setting
``LUMA_LEVEL_STAGE``, whose read tap is one stage earlier (see Resampler
timing). Worked at one gap in 5:

.. list-table::
   :header-rows: 1

   * - Setting
     - Look-ahead
     - Pixels on average
     - Fewest pixels
   * - block
     - 176 clocks
     - 176 × 4/5 = 140.8
     - 140
   * - ``LUMA_LEVEL_STAGE`` (92.8125 MHz grade)
     - 175 clocks
     - 175 × 4/5 = 140
     - 140

At one gap in 11 the block's 176 clocks carry 160 pixels. The read side
needs about 80 at either setting. The translation is at most 1,181
(``floor(8 W / 13)`` at 1920 pixels), so ``p0`` is at most 73.8 pixels, and
with ``s <= 1`` output pixel ``x`` has ``n <= x + 73``. The window reaches
``n + 5`` with 10 luma taps, and the fetch made for pixel ``x`` already
brings in the newest position of pixel ``x + 1``, which is at most ``x +
79``.

Bits 29:20 of each word hold the luma of the pixel written before it. Word 1
of a line therefore carries the luma of pixel 0 beside the chroma of pixel 1,
and one read serves a position left of the line of either type. A word is
read only in a clock after its write has reached the memory, so the buffer
never reads and writes one address in the same clock. On an underrun the read
is skipped, the window takes the values it would take past the end of the
line, and the resampler's ``underrun`` output pulses for one clock for each
such position. The chroma clamp ``W - 2 + (p & 1)`` is applied as written also
to an odd width, which only a line cut by a reset can have.

The buffer holds every position that the read side needs as long as ``(W -
1) * (65536 - s) / 65536`` stays below 300 pixels, so a 1920-pixel line needs
``s >= 55300``. The loop unit's steps are never below 63016. A smaller step
reads words that the write side has already replaced. Gaps in ``de`` only
shorten the write side's lead, so this bound holds at every gap rate that
the input rules allow.

Resampler timing
----------------

The flag delay has two taps for the resampler, the load tap at stage 168 and
the read tap at stage 184. The read tap is 8 clocks ahead of the output
register, which covers the phase accumulator, the buffer read, the tap window,
two multiplier stages, the sum and the clip. At each line start on the load
tap, 16 clocks before the read tap sees it, the resampler preloads its tap
window with positions ``n(0) - 3 .. n(0) + 4`` (``n(0) - 4 .. n(0) + 5`` for
10 luma taps), one buffer read a clock.

A position past the end of a complete line is not read from the buffer. The
window takes the luma of its newest entry and the chroma of the entry two
back, which are ``y[W-1]`` and ``c[W-2 + (p & 1)]`` once positions ``W - 2``
and ``W - 1`` of the same line have entered it. When the first position of
the preload is at or past ``W - 1``, which 32- and 64-pixel lines after a
wide field can give, the preload starts instead at ``W - 3`` or ``W - 2``,
whichever has the parity of the first position, and reads two more
positions. Every position from ``W - 1`` on gives the same pixels as any
other of its parity, so the window ends with the contents of the positions
asked for. The longer preload ends 3 clocks before the read tap's line
start. A line of odd width, which only a line cut by a reset can have, is
read with ``t = 0``, so its preload always starts left of the line.

For the resampler a line starts on the first clock with ``h`` and ``v`` both
low after a clock on which either was high. For every raster that meets the
input rules this is the line start of the raster conventions.

Each resampler takes ``t`` and ``s`` at the first line start of every field
on its load tap, the first line start after a reset included. Until then a
reset leaves ``t = 0`` and ``s = 65536``. A step above 65536 is taken as
65536.

The 92.8125 MHz speed grade builds the same RTL with the setting
``LUMA_LEVEL_STAGE``, an RTL define that only the grade's design file gives.
It cuts the level adder of both eyes' luma filters in two: the rounding
constant with the first half of the pair sums, and the other half, are
registered, and the two parts are added in the next clock. The resampler is
then one clock longer from the read tap to its output register, and both taps
move one stage earlier, so every output keeps its 192 clocks. The chroma
result passes one more register in the resampler to stay level with the
luma, and the luma filter takes its output activity a clock later than
``active_stage[7]``. Without the define the RTL is the block's.

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - ``LUMA_LEVEL_STAGE``
   * - load tap
     - stage 168
     - stage 167
   * - read tap
     - stage 184
     - stage 183
   * - read tap to output register
     - 8 clocks
     - 9 clocks
   * - gated stages of the luma filter
     - 4
     - 5 (the level stage added)
   * - luma filter's settle count after a change
     - 3
     - 4
   * - latency, input pins to output pins
     - 192 clocks
     - 192 clocks

Disparity estimator
===================

Decimation
----------

A decimated pixel is made of four luma pixels of a line, ``e(x) = (y[4x] +
y[4x+1] + y[4x+2] + y[4x+3]) >> 4`` (8 bits), for ``x = 0 .. W/4 - 1``.
Decimated line ``k`` of a field averages field lines ``2k`` and ``2k+1``:
``D(x, k) = (e_2k(x) + e_2k+1(x) + 1) >> 1``. The even line is kept in the
1024x8 memory (left eye at addresses 0 to 511, right eye at 512 to 1023) and
averaged as the odd line arrives. ``Wd = W / 4`` is at most 480.

Blocks and candidates
---------------------

A block is 32 decimated pixels by 8 decimated lines of the left eye. Block
column ``bc`` runs from 0 to ``NB - 1`` with ``NB = Wd / 32`` (at most 15),
and block row ``r`` from 0 to ``NR - 1`` with ``NR = floor(H / 16)``. The
search start is ``smin``, the ``SEARCH_MIN`` setting clamped to -47 .. 0
decimated pixels. For candidate ``k = 0 .. 47``:

``SAD(k) = sum over the block of |DL(x, y) - DR(clamp(x + smin + k, 0, Wd - 1), y)|``

and the block's texture is

``TEX = sum over the block's 8 lines of sum for i = 1 .. 31 of |DL(x0 + i, y) - DL(x0 + i - 1, y)|``.

SAD and texture are at most 65,280 and fit 16 bits.

Winner, refinement and confidence
---------------------------------

* ``best`` is the lowest SAD and ``kb`` the lowest candidate that has it.
* ``second`` is the lowest SAD of the candidates with ``|k - kb| >= 2``.
* Refinement: for ``kb`` of 0 or 47 the offset ``q`` is 0. Otherwise, with
  ``a = SAD(kb - 1)``, ``c = SAD(kb + 1)``, ``den = a + c - 2 best`` and
  ``num = a - c``: ``q = 0`` if ``den = 0`` or ``4|num| < den``; ``q = 1`` if
  ``4|num| < 3 den``; else ``q = 2``; ``q`` takes the sign of ``num``.
* ``d = clamp(4 kb + q, 0, 191)`` full-resolution pixels from the search
  start, and the bin is ``d / 3`` (0 to 63).
* The winner is confident when ``TEX >= TEXTURE_MIN`` and ``second - best >=
  CONFIDENCE_MIN``. Only confident winners are binned.

A bin's disparity in full-resolution pixels is ``4 smin + 3 bin + 1``, where
``smin`` is the search start the field was measured with. Disparity is the
right eye's position minus the left eye's, so negative disparity is in front
of the screen.

Regions
-------

``strip = min(STRIP_BLOCKS, NB / 2)``. Block columns below ``strip`` are the
left strip (region 0), those at ``NB - strip`` and above the right strip
(region 2), and the rest the center (region 1), which can be empty.

Estimator timing
----------------

Field lines are counted from the fall of the left eye's ``v``. Only complete
block rows and complete block columns produce winners. The lines after the
last complete block row take no part, and the decimated pixels right of the
last complete block column serve only as right-eye pixels of the search. For
the regions, ``NB`` is taken from the measured width (``WIDTH``), which the
raster rules make equal to the width of every line of the field.

The estimator gives one winner at a time, in block column order and at least
64 clocks apart. The last winner of a field is binned at most 139 clocks after
``h`` rises at the end of the field's last active line, whatever the width.
The worst case is ``SEARCH_MIN`` = 0, where 47 positions are compared after
the line end at two clocks each (94 clocks). The rest is 4 clocks to compare
the last position, 32 memory reads (the final sums are read twice, once for
``best`` and once for ``second`` and the neighbours) and 9 clocks of line-end
detection and winner pipeline. An assertion reports any estimator activity
once ``v`` has been high for 256 clocks.

The estimator uses ``SEARCH_MIN``, ``STRIP_BLOCKS``, ``TEXTURE_MIN`` and
``CONFIDENCE_MIN`` as the active copies give them. Since these change only at
the boundary, after the drain and before the next field's first line, every
field is measured under one set.

Nothing that the memories hold after power-up is used. The first decimated
line of a block row writes its partial SADs without reading them, and an odd
field line reads only what the even line before it wrote.

Candidates 0 and 47 take no offset, so ``d`` is at most 188 and bin 63 is
never filled.

Statistics
----------

Each confident winner increments word ``64 * region + bin`` of the fill bank,
one of two 256x32 ping-pong banks. Both banks are cleared after every
``rst_n`` release, before the first winner of the first counted field. A
field is counted when its start was seen, so nothing is binned in the field
in which ``rst_n`` is released, and its ``WINNERS`` is 0. A field with an
eye mismatch is binned as usual.

Releases 1.0 and 1.1 bin that field. The decimator takes its reset state
for a field and line start, so the winner unit makes winners from the
first lines after the release, and the statistics unit accepts them. After
the release in the middle of field 3 of the ``resets`` case, ``WINNERS``
reads 2 at the next boundary instead of 0. The field is not good, so the
loop unit does not use the bank, and only the register is wrong. Release
1.2 fixes it in metal, on spare cells of the 1.1 layout: the winner unit
makes a winner only once the capture unit has seen a field start
(``field_started``, the flag behind a good field), as the patch
``eco/2_rtl_field_started.patch`` gives it in RTL.

A word keeps its count in bits 15:0 and bits 31:16 stay 0, because a field
has at most 1,005 blocks (15 columns of 67 rows). Winners for one word on
consecutive clocks each count. A winner that arrives from the boundary clock
until the next fill bank is clear is dropped, and the assertion reports it.
When the loop unit finishes, the bank to be filled next is cleared, one word
a clock over all 256 words, so clearing ends 731 clocks after the boundary.
After an ``rst_n`` release both banks are cleared in the first 256 clocks.

Field boundary
--------------

The field boundary is 256 clocks after the left eye's ``v`` rises. This is
longer than the estimator's worst drain, so every winner of a field is binned
before its boundary, which an assertion in the statistics unit checks. At the
boundary the pending settings become active and the loop unit starts.

A field is *good* when its start was seen after the last ``rst_n`` release
and no eye mismatch occurred between the previous boundary and this one.
A start is seen only when ``v`` falls after it was sampled high from the
pins since the release. The capture register's reset value does not count,
so the field in which ``rst_n`` is released is never good. A boundary
happens only when ``rst_n`` stays high from the rise of ``v`` to the
boundary. A reset in those 256 clocks loses that boundary, and ``FIELDS``
does not count it.

An eye mismatch is any clock out of reset on which the two eyes' ``de``,
``h``, ``v`` or ``f`` differ. It sets the sticky status bit on the ``clk``
edge after the one on which the capture registers take the differing flags,
and spoils the field whose boundary comes next.

The boundary is the 256th clock after the one on which the capture register
first holds ``v`` = 1. A further rise of ``v`` within those clocks starts the
count again. A mismatch on the boundary clock itself spoils the next field.

Loop unit
=========

The loop unit runs once per boundary, reads the new (just filled) bank and
the reference bank side by side, and finishes within 600 clocks. It uses the
settings that became active at this boundary, and the search start and strip
count that the new bank was filled under (its *tags*). The tags are the
values in use, ``smin`` after its clamp and ``strip`` after its clamp to
half the block columns, so two register values that clamp alike are the
same tags.

The loop unit starts reading 4 clocks after the boundary, when the last
increment of the field has reached its bank, and finishes 474 clocks after
the boundary at every setting. Its totals and running sums are 16 bits wide,
which holds every count a field can have.

Counts and validity
-------------------

``n0``, ``n1``, ``n2`` are the region totals of the new bank and ``N`` their
sum (reported as ``WINNERS``). With ``mc = max(MIN_COUNT, 1)``, the field is
*valid* when it is good and ``N >= mc``; a strip is valid when its total is at
least ``mc``.

Percentiles
-----------

For a histogram ``h`` with total ``n`` and a percentage ``p`` (0 to 255, in
units of 1/256), the percentile bin is the lowest ``b`` for which ``256 *
(h[0] + ... + h[b]) > n * p``. The field histogram is the sum of the three
regions.

* ``near = disparity(pbin(field, NEAR_PCT))``, ``far =
  disparity(pbin(field, FAR_PCT))``.
* ``near_left`` and ``near_right`` are the strips' near percentiles, for
  valid strips only.

Target
------

All in full-resolution pixels:

* ``lo = max(BUDGET_NEAR - near, EDGE_NEAR - near_left, EDGE_NEAR -
  near_right)``, leaving out terms of invalid strips.
* ``hi = BUDGET_FAR - far``.
* If ``lo <= hi``: ``delta = 0`` when ``lo <= 0 <= hi``, ``lo`` when ``lo >
  0``, ``hi`` when ``hi < 0``. Otherwise ``delta = (lo + hi) >> 1``.

Because the left eye moves by ``t`` and the right eye by ``-t``, disparity
grows by ``2 t``, so the target translation is ``t_target = 16 * delta`` in
1/32 pixel. In manual mode (``CONTROL.auto`` = 0) the target is
``MANUAL_TRANSLATION`` instead.

The target is clamped to ``+-tmax`` with ``tmax = floor(8 W / 13)``, the
translation that a zoom of 1.04 hides (36.9 pixels at 1920, 24.6 at 1280,
4.9 at 256), where ``W`` is the width measured at the boundary. A clamp sets
the sticky ``CLAMP`` status bit.

Cut detection
-------------

``diff`` is the sum of ``|new - reference|`` over all 192 words, and ``tot``
the sum of both banks. A cut is detected when ``256 * diff > CUT_THRESHOLD *
tot``.

Decision
--------

Let ``t`` be the translation currently in force.

1. Manual mode: ``t`` becomes the clamped target at once.
2. Auto mode, field not valid: ``t`` and ``s`` hold, and the cut test is
   skipped.
3. Auto mode, valid field, no valid reference bank (the first valid field
   after reset): a cut.
4. Auto mode, valid field, reference bank valid but filled under other tags
   (a settings change): ``t`` holds, and the cut test is skipped.
5. Auto mode, valid field, matching reference: the cut test decides.

On a cut ``t`` jumps to the clamped target. Without one it moves 3/32 pixel
towards the target, or onto it when it is nearer. With the rounding of ``s``, no source position
then moves more than 7/32 of a pixel per field, inside the quarter pixel that
the plan allows.

Interlaced formats: when the field just ended has ``f`` = 0 and the field
before it had ``f`` = 1, the next field is a second field. A jump is then
deferred: ``t`` holds for one field, and the jump is taken at the next
boundary with that field's own target, whether or not its own cut test
fires.

When the field just ended and the field before it both had ``f`` = 0, as
progressive frames have, the jump is taken at once but stays provisional
until the next field starts. If the next field has ``f`` = 1, it is the
second field of the first interlaced frame, and the jump is withdrawn when
its ``v`` falls. ``t`` and ``s`` then take the values that a deferral would
have given (the old ``t`` clamped for the current width), and the jump is
pending and taken at the next boundary as above. If the next field has
``f`` = 0, the jump stands, so progressive frames take every jump at once
as before. Both fields of every output frame therefore share one
translation across a cut, the first frame after progressive fields
included. Only the first jump after a reset can land on a second field,
because the field before it has no known ``f`` (see below).

The withdrawal comes in time for the resamplers. The loop unit finishes 730
clocks after ``v`` rises, and the next field's ``v`` falls at least 1,024
clocks after it, so the withdrawal comes at least 294 clocks after the loop
finishes. In those clocks the divider computes the step of the held
translation (24 clocks). ``t`` and ``s`` change two clocks after the
capture register holds the fall of ``v``, and the resamplers take them at
the first line start on the load tap, at least 165 clocks after that.

A deferred jump stays pending until a later valid field after which no
deferral applies; that field's target is then taken as a jump. Manual mode
never defers.

A pending jump is taken at such a field even when its tags differ from the
reference (rule 4), because the jump needs no comparison. Manual mode runs
no cut test and drops a pending jump. The ``f`` of a field is known only
when its start was seen, so deferral and the ``interlaced`` bit need both
fields' starts seen since the last ``rst_n`` release. The first boundary
after a reset therefore never defers a jump or sets the ``interlaced`` bit.
A field spoilt by an eye mismatch still has a known ``f`` when its start was
seen. When such a field with ``f`` = 1 is the first after a reset, the jump
found in the valid field with ``f`` = 0 that follows is deferred.

Whatever the decision, ``t`` is finally clamped to ``+-tmax`` of the current
width, and a width below 256 forces ``t`` to 0.

After the decision ``s`` is recomputed from the new ``t`` and the width, and
both are handed to the resamplers, which take them at the first active line of
their next output field.

Status
------

``FIELDS`` counts every boundary, the first partial field after reset too.
``CUTS`` counts jumps taken in auto mode, the first one after reset and
deferred ones included. A withdrawn jump is taken off again when it is
withdrawn and counted when it is taken later, so in the first interlaced
frame after progressive fields ``CUTS`` reads one more from the loop's
finish until the next ``v`` fall. ``TARGET`` is updated whenever a target
is computed (a valid field, or manual mode) and holds otherwise. The live
``interlaced`` bit is 1 when the last two fields had different ``f``.

The other live bits describe the last boundary: ``last field valid`` is the
field's validity, ``last field cut`` is 1 when a cut was found (rule 3, or
the cut test of rule 5), whether or not the jump was deferred, and ``jump
deferred`` is 1 while a jump is pending, which after a withdrawal is from
the ``v`` fall on. The sticky ``CLAMP`` bit is set when a computed target
lies beyond ``+-tmax``. The final clamp of ``t`` after a width change does
not set it. A write to ``STATUS`` clears its sticky bits
at once, not at the boundary.

``WIDTH`` and ``HEIGHT`` count only complete lines and fields. A line is
complete when its ``h`` fall was sampled after the release of ``rst_n``,
and a field when its start was seen. ``WIDTH`` is updated at the end of
each complete line and ``HEIGHT`` when ``v`` rises after each complete
field. ``WIDTH`` changes on the ``clk`` edge after the one on which the
capture register takes the rise of ``h``, and ``HEIGHT`` on the edge after
the one on which it takes the rise of ``v``. Until the first complete line after a reset ``WIDTH`` is 0, which
forces ``t`` to 0 and ``s`` to 65536.

Bank roles
----------

After a valid field, the new bank becomes the reference (with its tags) and
the old reference is cleared and filled next. After a field that is not
valid, the new bank is cleared and filled again, and the reference is kept,
so that the next cut test compares with the last valid field, even across a
black or mismatched field. Clearing finishes within 1,024 clocks of the
boundary.

Raster changes
==============

Every unit takes the raster from the flags as they arrive, so the block
needs no reset and no setting when the raster changes between two fields.
Each field must meet the input rules of its own raster, and the change must
fall in vertical blanking, so that every line of a field has the field's
width. Below, field ``k`` is the first field of the new raster and ``W_k``
its width.

Nothing in the flag delay depends on the raster. ``de``, ``h``, ``v`` and
``f`` reach the outputs exactly 192 clocks after the input across the
change, and every clock that is not an active pixel shows 0x040 and 0x200.

The loop unit computes each translation and step with the width measured in
the field that ended, and the resamplers apply them to the next field. Field
``k`` is therefore resampled with the ``t`` and ``s`` of the old width. When
``W_k`` is smaller, an eye with a positive own translation has source
positions past the end of its lines. They read the line's last pixel, as any
position past the end does, and the write side has completed the line by
then, so no underrun is reported. For example, after 1920-wide fields at
``t`` = -1181 (``s`` = 63017), the right eye starts 73.8 pixels into a
1280-wide line, and its pixels 1255 to 1279 all lie past the end. When
``W_k`` is larger, the zoom is slightly more than needed and every position
stays inside the line.

The estimator measures field ``k`` with its own width. The last winner of
the old raster is binned long before ``WIDTH`` changes at the end of the
first line of field ``k``, and the first winner of the new raster comes 16
lines later, so the block columns and the regions of every field belong to
that field. At the boundary of field ``k`` the loop unit runs as at any other
boundary, with ``tmax = floor(8 W_k / 13)``:

* The strip tag is ``min(STRIP_BLOCKS, floor(W_k / 256))``. When the clamp
  gives another value than the reference's, for example 1920 to 256 pixels
  with ``STRIP_BLOCKS`` = 2, the field counts as a settings change (rule 4)
  and ``t`` holds.
* Otherwise the cut test compares the new field with the last valid field
  of the old raster, and at a program switch it normally finds a cut.
* An interlaced field with ``f`` = 1 followed by a progressive frame
  (``f`` = 0) looks like the end of a frame. A jump found in the first
  progressive frame is therefore deferred and taken at the next boundary,
  and the ``interlaced`` bit reads 1 until that boundary.
* A progressive frame followed by an interlaced field with ``f`` = 0 looks
  like one more progressive frame at that field's boundary. A jump found in
  that field is taken provisionally and withdrawn when the next field
  starts with ``f`` = 1 (see Decision), so it lands on the first field of
  the next frame. The ``interlaced`` bit reads 0 until the boundary of the
  first field with ``f`` = 1. An interlaced raster that starts with ``f`` =
  1 takes a jump found in that field at once, and it lands on the first
  field of a frame.
* The final clamp then brings a held or slewed ``t`` inside ``+-tmax`` of
  ``W_k``. This can move ``t`` by more than the slew limit within one field.
  It is not a jump, so ``CUTS`` does not count it, and it does not set the
  sticky ``CLAMP`` bit. A later slew starts from the clamped value.
* ``s`` is recomputed for ``W_k``, so field ``k + 1`` is the first with the
  step of its own width.

For example, in the testbench's ``wide`` run the 1920-wide interlaced fields
end on ``f`` = 1 in manual mode at ``t`` = -1181, and 1280x48 progressive
frames of a new shot follow in auto mode. The boundary of the first frame
finds a cut, defers it, and clamps ``t`` to -787 (``s`` = 63018). The next
boundary takes the jump to the new target of 304.

In the ``clamp_1280`` run, 640-wide fields at ``t`` = 387 are followed by
one 1920-wide field of a new shot. It is resampled with ``s`` = 63060, the
step for 640, and its last left-eye position is 1870.7, inside the line.
Both widths give a strip tag of 2, so its boundary runs the cut test, finds
the cut and jumps to 112 (``s`` = 65298). A 256-wide field of another shot
follows, shown with those values (its left eye reads past the line end from
pixel 250 on), and at its boundary the strip tag is 1. The loop unit skips
the cut test and holds ``t`` at 112, inside the clamp of 157, with ``s`` =
63744, although the shot changed.

In the ``black_cut`` run, progressive frames at ``t`` = -64 are followed by
interlaced fields of a new shot, the first of them (field 8) with ``f`` =
0. Its boundary finds the cut and takes the jump to 128 (``CUTS`` 3,
``STATUS`` 0x0600). Field 9 starts with ``f`` = 1, so the jump is withdrawn
at its ``v`` fall (``TRANSLATION`` -64, ``CUTS`` 2, ``STATUS`` 0x0E00), and
the boundary of field 9 takes it with that field's target of 128. Output
fields 8 and 9 both show -64, and the jump lands on field 10. The next cut,
found in an ``f`` = 0 field after an ``f`` = 1 field, is deferred.

``WIDTH`` takes ``W_k`` at the end of the first active line of field ``k``,
and ``HEIGHT`` the new height when ``v`` rises after it. No status bit
marks the change. The reference bank, its tags and a pending jump are kept
across it.

Lines under 256 pixels
----------------------

Lines of 32 to 255 pixels, in multiples of 32, pass through the video path
as any other. At every boundary at which ``WIDTH`` is below 256 the loop
unit sets ``t`` to 0 and ``s`` to 65536, in manual mode too, so the eyes
pass through unchanged from the next output field on. The target is still
computed and clamped to ``+-floor(8 W / 13)`` (118 at 192 pixels), and a
target beyond it sets ``CLAMP``. ``TARGET``, the cut test, ``CUTS`` and the
bank roles work as at any width.

The estimator finds ``floor(W / 128)`` block columns. Lines of 128 to 255
pixels give one column, which lies in the center because the strips clamp
to ``floor(W / 256)`` = 0, so ``NEAR_LEFT`` and ``NEAR_RIGHT`` read 0x8000.
Lines under 128 pixels give no winner, so ``WINNERS`` is 0 and no field is
valid.

The line buffer limits short lines. The resampler reads a line until about
184 clocks plus the line's active clocks after the line started at the
input, and the write side must not start the line after next before then.
Runs at 32, 64 and 128 pixels show that a line's active clocks plus twice
the horizontal blanking must be at least 182 clocks. With less, the write
side runs two lines ahead, the resampler repeats its window edge instead of
reading the line, and its assertion on the line count fires. With the
minimum blanking of 64 clocks every width from 64 pixels works, and a
32-pixel line without gaps needs 75 clocks of blanking. Gaps add active
clocks, so they only help here. The rule is the same at the setting
``LUMA_LEVEL_STAGE``, whose read tap is one stage earlier and leaves one
clock to spare.

Settings and register port
==========================

Every setting has a pending copy, written through the register port, and an
active copy, which takes the pending value at each field boundary. A
setting stores only its defined bits (``CONTROL`` bit 0, ``NEAR_PCT``,
``FAR_PCT`` and ``CUT_THRESHOLD`` bits 7:0, every other setting 16 bits),
and the rest read 0. The active copies are read only. A write
that lands on the boundary clock takes effect one field later. Status
registers are 16 bits wide and each is read in one ``clk`` cycle, so a read
is always coherent. The register map and the handshake are in
``interface.rst``.

The register port registers every input in ``reg_clk`` flip-flops beside the
north pins. The registered request crosses to ``clk`` through a synchronizer,
the access is made there in one clock, and a done flag crosses back to raise
``reg_ack``; ``reg_rdata`` is driven from ``reg_clk`` flip-flops and is valid
while ``reg_ack`` is high. The held address and data are captured with the
request and are stable until the next request. Each reset reaches the other
domain only through a synchronizer there and acts as a synchronous clear of
that side's handshake, so no flip-flop of a running domain changes
asynchronously.

A write to ``STATUS`` clears the sticky bits written as 1, but an event on
the same clock sets its bit again, so no event is lost. ``STATUS`` bits 4 to
7 and 12 to 15 read 0. Inside the block the settings answer an access on the
``clk`` cycle after it with the read data, or 0 for a write, and hold that
value until the next access, which is what the register port carries back
to ``reg_clk``.

The port takes a request from its registered copy of ``reg_req`` once it is
idle, that is with no request outstanding, ``reg_ack`` low and the last
request's acknowledge record clear (below). Address, data
and direction are loaded on that edge, one ``reg_clk`` edge after the one
that first samples ``reg_req`` high. ``reg_ack`` follows the done flag, so it
rises at most 7 ``reg_clk`` edges after ``reg_req`` is first sampled high, and
falls about 5 cycles after ``reg_req`` falls, when the clk side has seen the
request withdrawn. A whole transfer, counted from the ``reg_clk`` edge after
which ``reg_req`` rises to the first edge that samples ``reg_ack`` low, takes
12 to 13 cycles at 40 ns and 12 to 14 cycles over 25 to 40 ns. A request
raised before
``reg_ack`` has fallen is taken once it falls. ``reg_rdata`` keeps its value
while ``reg_ack`` is low and is 0 after ``reg_rst_n``.

Each request is acknowledged once, across a reset of either side, by two
records of the acknowledge on the ``reg_clk`` side:

* The acknowledged flag rises on the edge on which ``reg_ack`` rises and
  falls one edge after the request flag, and it crosses to ``clk`` beside
  the request flag. The ``clk`` side starts an access only for a request
  flag that is high without it, so a ``clk`` side that leaves ``rst_n``
  with the request still high does not make the access again.
* The served flag is set on the edge on which the host first samples a new
  ``reg_ack`` high and cleared on the first edge that samples ``reg_req``
  low. It has no reset, so a request that the host still holds after
  ``reg_rst_n`` is not taken again. It powers up unknown and is
  cleared by the first edge that samples ``reg_req`` low, so the host must
  hold ``reg_req`` low on at least one ``reg_clk`` edge of the power-up
  reset (``interface.rst``, Register handshake).

The acknowledged flag rises at most two ``reg_clk`` edges after ``rst_n``
asserts (when the done flag was already in the synchronizer), at most 80 ns
at 40 ns. The ``clk`` side samples it again at least ten ``clk`` periods
after the assertion (the eight-cycle pulse and the release through the
reset synchronizer), 107.7 ns at the speed grade and 122.4 ns at the block.

The reset of the ``reg_clk`` side reaches the ``clk`` side only as the fall of
the request and acknowledged flags through their synchronizers, and the reset
of the ``clk`` side reaches the ``reg_clk`` side only as the fall of the done
flag through its synchronizer. This gives the following outcomes.

* An access made before ``rst_n`` asserted can still raise ``reg_ack`` on
  the first three ``reg_clk`` edges after the assertion, because its done
  flag was already in the synchronizer. After those edges ``reg_ack`` does not
  rise until the ``clk`` side is out of reset, and a high ``reg_ack`` falls
  within four ``reg_clk`` cycles of the assertion.
* A request that is still high when either reset ends, and for which the
  host has not sampled ``reg_ack`` high, is served as a new transfer with
  the address and data present then, and acknowledged once. One that the
  host has seen acknowledged is not made again, and the next request is
  taken once ``reg_req`` has been low on an edge.
* A write whose request reached the ``clk`` side before ``reg_rst_n``
  asserted is made in full with the held address and data, since the
  holding registers have no reset and load only when a request is taken.

These outcomes rely on two ``reg_clk`` periods being longer than four
``clk`` periods, so that after ``reg_rst_n`` the done synchronizer first
samples again when the ``clk`` side has cleared the done flag of a withdrawn
request. ``reg_clk`` may therefore run at periods down to 25 ns. ``rst_n``
must stay low for at least eight ``clk`` cycles, and ``reg_rst_n`` for at
least one ``reg_clk`` period. After a shorter ``rst_n`` pulse the ``clk``
side can sample a request before the acknowledged flag has risen, and
``reg_rdata`` could take read data that is changing.

RTL freeze
==========

The RTL was frozen at commit 102bf53, after the first full sign-off run and
the testbench's mutation and coverage runs. A later change to ``rtl/`` needs
a reason from a report, a review or a failing test, named in its commit.

Test
====

Every flip-flop is a scan flop. Chains 0 to 7 hold the ``clk`` flip-flops
and chain 8 the ``reg_clk`` ones. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``. The SRAMs are outside the chains. After scan the block
needs a reset.

Floorplan
=========

The block is a flat rectangle twice as wide as it is tall, and the video
flows along its long side from the west edge to the east edge. The outline,
the SRAM rows and the pins are set by ``flow/floorplan.tcl`` with the
settings in ``flow/settings/floorplan.tcl``. Measured figures in this and
the next two sections come from the layout of the full sign-off run at
commit 6dff6a7 (40,828 synthesized cells, 8,209 flip-flops, made by ``make
synth`` and ``make flow``). The outline follows the cell area, so a new
synthesis moves them slightly.

Outline and utilization
-----------------------

Utilization is the area of standard cells and macros over the core area,
and the target is 45%. The floorplan script reads the synthesized netlist,
measures both areas by query, and solves for the core:

* Synthesis gives 371,978 um² of standard cells. Each flip-flop is counted
  at the size of its scan twin, because the flops are swapped for scan
  flops right after the floorplan, which gives 424,446 um².
* The clock tree, timing repair, hold buffers and the scan enable tree come
  later, so the script plans for 25% more cell area (``CELL_GROWTH``):
  424,446 × 1.25 = 530,558 um².
* The eight SRAMs cover 2,007,391 um²: five 32x512 macros of 683.10 ×
  416.54 um, one 8x1024 of 455.30 × 446.46 um and two 32x256 of 479.78 ×
  397.50 um.
* Without taps the core would be (530,558 + 2,007,391) / 0.45 = 5.640 mm².
* Tap cells (0.46 um wide, 14 um apart in alternate rows) cover 0.46 / 28 =
  1.64% of the rows, and rows cover everything but the SRAMs. Counting them
  as cells gives (530,558 + 2,007,391 × (1 - 0.0164)) / (0.45 - 0.0164) =
  5.778 mm².

The die is 2:1. It has a margin of 46.24 um (17 rows) outside the core on
the north and south sides, which is the channel for the SRAM pin edges that
face the die edge, and 12.42 um (27 sites) on the west and east sides. With
``w + 24.84 = 2 (h + 92.48)`` and ``w h = 5.778 mm²``, rounded to whole rows
and sites, the core is 3,482.20 × 1,659.20 um and the die 3,507.04 ×
1,751.68 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - Standard cells
     - about 0.5 mm²
     - 0.372 mm² synthesized, 0.602 mm² routed (taps, tree, repair and hold
       buffers included, decap and fill excluded)
   * - Macros
     - 2.0 mm²
     - 2.007 mm²
   * - Core
     - about 3,300 × 1,650 um
     - 3,482.20 × 1,659.20 um (5.778 mm²)
   * - Die
     - 2:1
     - 3,507.04 × 1,751.68 um (2.002:1)
   * - Utilization
     - 45%
     - 41.18% at the floorplan, 45.17% routed

Of the 0.602 mm² of routed cells, 0.061 mm² are the 48,784 taps. The clock
tree, repair, hold and port buffers added 0.117 mm², which is 27.5% of the
0.424 mm² counted at the floorplan against the 25% allowed for, so
utilization landed just above the target. ``make check-floorplan`` holds
the placed design to 45 ± 2% and to an aspect ratio of 2.0 ± 0.1.

SRAM rows
---------

The SRAMs stand in two rows, flush with the north and south core edges,
and leave the band between them to the logic. Each is found by its master
and a pattern of its instance name.

.. list-table::
   :header-rows: 1

   * - Row
     - SRAM
     - Instance (flat name)
     - x (um)
     - Orientation
   * - north
     - DEC, 1024x8
     - ``u_estimator.u_decimator.u_line_memory.u_macro``
     - 52.44 to 507.74
     - MX
   * - north
     - HIST0, 256x32
     - ``u_statistics.u_bank0.u_macro``
     - 567.64 to 1,047.42
     - MX
   * - north
     - HIST1, 256x32
     - ``u_statistics.u_bank1.u_macro``
     - 1,107.68 to 1,587.46
     - MX
   * - north
     - LB_R, 512x32
     - ``u_resampler_r.u_line_buffer.u_macro``
     - 2,771.50 to 3,454.60
     - MX
   * - south
     - SAD0, 512x32
     - ``u_estimator.u_matcher.u_sad0.u_macro``
     - 162.38 to 845.48
     - R0
   * - south
     - SAD1, 512x32
     - ``u_estimator.u_matcher.u_sad1.u_macro``
     - 995.44 to 1,678.54
     - R0
   * - south
     - SAD2, 512x32
     - ``u_estimator.u_matcher.u_sad2.u_macro``
     - 1,828.50 to 2,511.60
     - R0
   * - south
     - LB_L, 512x32
     - ``u_resampler_l.u_line_buffer.u_macro``
     - 2,661.56 to 3,344.66
     - R0

The order follows the data. The estimator works on the incoming video, so
its memories take the western part of the die: the decimated line (DEC) in
the north-west corner, where both eyes arrive, and the three partial-SAD
memories along the south edge from the west. The histogram banks follow DEC
in the north row, beside the loop unit and the settings. The line buffers
belong to the resamplers, whose filters and output registers drive the east
pins, so they stand at the east end of each row, LB_L in the south on the
left eye's half of the die and LB_R in the north on the right eye's half.
Between the rows the band from y = 462.78 um to 1,258.98 um (796 um at its
narrowest, under DEC) carries both video buses across the die.

Every SRAM has its read port (``dout1``) on the north edge of its LEF view
and its write data (``din0``) on the south edge. The south row is placed R0
and the north row MX (flipped), so every read edge faces the centre of the
die, where the logic that takes the read data is placed. The write edges
face the die edge, and the 46.24 um die margin is their channel.

Channels and keep-outs
----------------------

* Every SRAM has a hard keep-out of 10 um (``MACRO_PLACE_HALO``). No row
  and no cell lies in it.
* Every SRAM has a soft blockage 40 um wide round it (``MACRO_PLACE_CHANNEL``),
  so that global placement leaves the pin escapes free. Buffers and
  repair may still use it.
* The south row shares out its free width evenly:
  (3,482.20 - 4 × 683.10) / 5 = 149.96 um between neighbours and at both
  ends.
* The north row packs DEC, HIST0 and HIST1 from the west with 60 um gaps
  (``MACRO_NORTH_GAP``), and puts LB_R at the east end. The end gaps are
  max(40, 14 + 2 × 10) = 40 um, a channel that also leaves room for a
  tapped row beside the keep-out. The room between HIST1 and LB_R,
  2,771.50 - 1,587.46 = 1,184.04 um, is kept for the register port. The
  floorplan stops if it is less than two channels.
* Any gap between neighbours up to three channels (120 um) is softly
  blocked as a whole, which covers the 60 um gaps of the north row.
* Rows are cut under the SRAMs and their keep-outs, and any row piece
  narrower than 14 um is removed, because it could not hold a tap at the
  14 um tap distance.

Spare cells
-----------

Once the chip's base layers are made, a fix to this block can only change
metal and vias, so it must be built from cells that are already placed.
The layout carries islands of spare cells for that, inserted after global
placement by ``flow/spares.tcl`` (stage ``2_3_spares``), so that detailed
placement legalizes the logic round them. The outline does not change.

Each island holds one of each of the cells below, two of the commonest, and
a tie cell. The kinds follow what synthesis builds this design from (41,168
cells from ``make synth``): two-input NAND is 17.4% of the cells, inverters
14.5%, OR-AND-invert 8.2%, XOR and XNOR 9.3%, NOR 5.0% and AND-OR-invert
3.6%. A fix usually adds an inverter or a gate to a decode or an enable, so
the spares are the simple gates at drive 2, which suits a longer wire than
a local net's. A buffer drives a long leg, a mux changes a select, and the
two kinds of flip-flop (4,334 without reset and 1,767 with) and a clock gate
cover a missing register stage or enable. Every kind is on the approved
list.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per island
     - Use in a fix
   * - ``inv_2``
     - 2
     - polarity, a missing inversion
   * - ``nand2_2``
     - 2
     - decode, gating a term
   * - ``nor2_2``, ``a21oi_2``, ``o21ai_2``
     - 1 each
     - decode and enable terms
   * - ``xor2_2``
     - 1
     - compare, parity, conditional inversion
   * - ``mux2_2``
     - 1
     - select
   * - ``buf_4``
     - 1
     - a leg longer than a spare gate drives
   * - ``dfxtp_1``, ``dfrtp_1``
     - 1 each
     - a register stage without and with reset
   * - ``dlclkp_1``
     - 1
     - a clock enable
   * - ``conb_1``
     - 1
     - ties the island's inputs

An island covers 145.2 um² in two rows about 28 um long.

The spacing comes from the first leg of a fix, the wire from the logic to
the spare. A gate that is already placed drives it and cannot be resized.
A ``nand2_1``, the commonest gate at drive 1, drives 0.0296 pF at ss within
the SDC's transition limit of 0.5 ns with its own input at that limit. One
``nand2_1`` pin takes 0.0023 pF, which leaves 0.0273 pF of wire. The long
nets of the extracted so5 layout (two-pin nets over 700 um) carry 0.13 to
0.15 fF/um, so the leg may be 182 um long, and the plan takes a reach of 180 um.
That leg adds about 0.5 ns and the spare itself about as much, which fits
in the worst setup slack of every layout so far (at least 1.8 ns at ss), so
the transition limit and not the period sets the reach.
``scripts/spare_plan.py`` derives it from the Liberty and the SDC into
``flow/settings/spare_plan.tcl``, and ``make check-spare-plan`` in CI
compares the two.

Points within a Manhattan distance d of an island form a diamond, and
diamonds tile the plane on a staggered grid: rows d apart, islands 2d apart
along a row, every other row shifted by d. The islands stand on such a grid
with d = 150 um, the reach less 30 um, because an island's cells lie up to
15 um from its centre and legalization moved them up to 8 um more. The
grid's step is 5 um less still, so that snapping to the rows leaves no
point just beyond d. Grid points on an SRAM are dropped. One island goes
beside each SRAM, in the rows next to its keep-out on the side nearer the
middle of the die, aimed at the end of its write edge. In the south row it
stays there. The north row's SRAMs have only 40 um rows between them at the
die edge, and legalization moved those four islands to the band's end of
the gaps, level with the read edges. Islands are then added where a row
point, every other row sampled every 10 um, is farther than d from every
island. The stage then legalizes the islands, measures the reach again
from where their cells landed (the distance to an island's centre plus the
spread of its cells), adds islands where that exceeds the reach, and fixes
the spares in place, so that later legalization cannot move them.

.. list-table::
   :header-rows: 1

   * - Islands
     - Count
   * - on the staggered grid (``spare_g<column>_<row>_``)
     - 102
   * - beside the SRAMs (``spare_s<n>_``, SRAMs in name order)
     - 8
   * - added where a row point was out of reach (``spare_f<n>_``)
     - 39
   * - in all, with 1,937 spare cells and 149 tie cells
     - 149

The spares cover 21,626 um², which is 4.4% of the standard-cell area
before the clock tree and 0.37% of the core, so routed utilization is
45.69% with them and 45.32% without. The count follows from the reach, and
the share is within the few percent of cell area that blocks commonly
keep as spares. It also stays inside the 2% utilization tolerance of the
floorplan. In the
routed layout of run so6 every point of the rows lies within 159.9 um of a
spare of each kind (``make spare-check``).

The spares are drawn so that they do nothing until a fix uses them:

* Every input is on the island's tie cell: the flip-flops' resets on its
  high output, everything else on its low output, so every output is
  steady. Spare outputs drive no net.
* The flip-flops are plain ``dfxtp`` and ``dfrtp``, so they are on no scan
  chain, and their clocks are tied, so they are not on the clock tree.
  ``make check-floorplan`` counts them apart from the scan flops.
* The logic spares, the tie cells and the tie nets are marked dont-touch,
  so repair, resizing and hold fixing leave them alone. The flip-flops are
  not, because the tree builder stops on a dont-touch flip-flop. With tied
  clocks they have no timing path to repair.
* Every instance name begins with ``spare_``, so a later ``[frozen]`` table
  can except ``spare_*``.

Pins
----

Pins are spread evenly over a stretch of their edge, on met3 on the west and
east edges and on met2 on the north and south edges. The video corridor is
the band between the SRAM rows less a channel on each side, from 462.78 + 40
= 502.78 um to 1,258.98 - 40 = 1,218.98 um. Its middle is the core's middle,
y = 875.84 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Stretch (um)
     - Pitch (um)
   * - west
     - ``clk``, ``rst_n``
     - y 855.84 to 895.84, within 20 um of the middle
     - 20
   * - west
     - ``vin_l_*`` (24 pins)
     - y 502.78 to 855.84, the southern half of the corridor
     - 14.71
   * - west
     - ``vin_r_*`` (24 pins)
     - y 895.84 to 1,218.98, the northern half
     - 13.46
   * - east
     - ``vout_l_*``, ``vout_r_*``
     - at the heights of the matching inputs
     - as the inputs
   * - north
     - ``reg_*`` (45 pins)
     - x 1,627.46 to 2,731.50, between HIST1 and LB_R with a channel clear
       of each
     - 24.53
   * - south
     - ``scan_en``, ``scan_mode``, then ``scan_in[c]`` beside
       ``scan_out[c]`` for c = 0 to 8
     - the five gaps of the south row, inside the keep-outs (5 × 129.96
       um)
     - 32.49

The scan pins go in chain order from the west because the chains are cut
from west to east. ``doc/integration.rst`` lists each pin's position in the
routed layout.

Power grid
==========

The supply nets are ``VDD`` and ``VSS``. The grid is built by
``flow/pdn.tcl`` with the widths and pitches of ``flow/settings/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch of one net (um)
     - Reaches
   * - met1
     - rails along the cell rows
     - 0.48
     - 2.72 (one row)
     - every row
   * - met4
     - vertical straps, offset 20 um into the core
     - 1.6
     - 90
     - the north and south die edges, where no SRAM is in the way
   * - met5
     - horizontal straps, offset 40 um into the core
     - 3.2
     - 180
     - the west and east die edges

Every SRAM has its supply pins on met4. The met5 straps pass over the SRAMs
and are joined to those pins by vias, and at least two straps of each net
cross every SRAM (two of each over the north row, two ``VDD`` and three
``VSS`` over the south row). Signals are routed on met1 to met4 only.

The grid is fed at the ends of its straps on the die edge: the met5 ends on
the west and east edges and the met4 ends on the north and south edges. In
the measured layout that is 40 points a net (18 met5 ends, and 22 met4 ends
of which 15 or 14 are on the north edge). The power grid stage writes them
to ``reports/power_sources.txt`` in its layout folder, in the form that
sign-off's configuration takes as the supply sources.

Static drop budget
------------------

The static drop limit is 2% of 1.8 V on each rail. A cell inside the block
sees the drop of the grid above it at the block's feed points as well as the
block's own, so the drops of the levels add, and the limit is shared out
between them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share of each rail
     - Locked in
   * - the block, from its feed points to every cell
     - 1.5% (27 mV on ``VDD`` and 27 mV on ``VSS`` separately)
     - ``ir_drop_pct`` of ``signoff/sinopia_dbc.limits.toml``
   * - the grid that feeds the block, the trial top's here
     - 0.5% (9 mV)
     - ``ir_drop_pct`` of ``signoff/sinopia_trial_top.limits.toml``

The following is an estimate of the block's own drop from the planned
power, which sign-off's measured figure at the end of this section
replaces.

The planned power is about 80 mW: 40 mW for the eight SRAMs at 5 mW each,
about 25 mW for the flip-flop clock pins before gating, and the rest for
the logic. That is 80 mW / 1.8 V = 44 mA, which the plan takes as 45 mA on each
net.

The met5 sheet resistance is 0.0285 ohm per square, with a minimum width of
1.6 um. Both are in the kit's technology LEF
(``$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef``,
``LAYER met5``, ``RESISTANCE RPERSQ`` and ``WIDTH``). The platform LEF that
the flow reads (``$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef``)
gives the same value, and so do OpenROAD's RC settings for the platform
(``setRC.tcl``, met5 at 1.781e-5 kohm per um of a 1.6 um wire).

Take the worst case in which met5 alone carries the current. A 180 um pitch
over the 1,659 um core gives 9 straps of each net, each 3,507 um long (the
die width), so each strap carries 45 mA / 9 = 5 mA, drawn evenly along it.
A strap of resistance ``R`` fed at both ends and loaded evenly with ``I``
drops ``I R / 8`` at its middle.

.. list-table::
   :header-rows: 1

   * - met5 strap
     - Resistance end to end
     - Drop at the middle
     - Against the block's 27 mV
   * - 1.6 um (minimum)
     - 0.0285 × 3,507 / 1.6 = 62.5 ohm
     - 5 mA × 62.5 / 8 = 39.0 mV
     - misses by 12 mV
   * - 3.2 um
     - 0.0285 × 3,507 / 3.2 = 31.2 ohm
     - 5 mA × 31.2 / 8 = 19.5 mV
     - meets it, 7.5 mV left

Minimum straps fed only from the west and east would therefore miss the
block's share in met5 alone. The 3.2 um straps leave 7.5 mV for the met4
straps, the vias and the met1 rails, and the met4 feed points on the north
and south edges carry part of the current, which the table does not count.
An earlier analysis of the grid by OpenROAD at ss, with 20% activity and
5 mW for each SRAM (90 mW in all), gave a worst drop of 0.62% on ``VDD`` and
0.78% on ``VSS`` (``runs/layout_closing.rst``).

Sign-off feeds each net at the sources that its configuration lists, or
else over the block's met5 pins along their whole length, which would hide
most of the drop computed here. ``signoff/power_sources.toml`` therefore
lists the 40 feed points of each net above. With them, sign-off's ``ir``
check gave 0.77% (13.9 mV) on ``VDD`` and 0.57% (10.3 mV) on ``VSS`` in run
so8 (release 1.3), with each SRAM at 5 mW, so the figure is an estimate.
Both rails are inside the block's 1.5%. Run so8 was judged against the
whole 2%, before the limit was shared out, and the block has not been
signed off against the 1.5% since.

Clocking
========

Clocks and trees
----------------

``clk`` enters in the middle of the west edge, beside ``rst_n`` and between
the two eyes' input buses, and ``reg_clk`` enters on the north edge with
the register port. ``reg_clk`` has 51 flip-flops beside its pins and gets a
small tree from the builder. The ``clk`` tree has 8,394 sinks (8,378
flip-flops and the 16 clock pins of the SRAMs) spread over the whole
logic band between the SRAM rows, 3,482 um wide and 796 um high, so it is
built in two parts by ``flow/cts.tcl`` with the settings of
``flow/settings/cts.tcl``:

* a trunk of sky130_fd_sc_hd__clkinv_8 placed by the script: a feed from
  the pin to the middle of the band and an H-tree from there to 16 taps,
  8 columns over the core width and 2 rows over the band,
* below each tap and each clock gate, the tree builder, which clusters the
  registers into leaves and buffers them up to the tap.

The trunk uses inverters because an inverter is the faster stage for a long
wire. At ss, clkinv_8 drives 150 fF (about 850 um of met3 or met4 with its
loads) in 0.35 ns, where clkbuf_8 needs 0.58 ns, and clkbuf_16 is not on the
cell list. The script checks that every path from the pin to a tap passes an
even number of inverters.

.. list-table::
   :header-rows: 1

   * - Trunk stage
     - Run (um)
     - Cells
   * - port buffer at the pin (clkbuf_8, since every port meets a buffer)
     - a few
     - 1
   * - feed, pin to the middle of the band (x = 1,753.5, y = 860.9)
     - 1,741, in two runs
     - 2
   * - level 1, to the middle of each half
     - 870
     - 2
   * - level 2, to the middle of each quarter
     - 435
     - 4
   * - level 3, to each column
     - 218
     - 8
   * - level 4, to each tap, 199 um above and below the band's middle
     - 199
     - 16

Every run is one inverter at its start, since no run is longer than the
1,000 um span allowed (``CLOCK_TRUNK_SPAN``). The H-tree is symmetric, so
the taps differ only by the loads that the builder hangs on them.

Slew target
~~~~~~~~~~~

Sign-off holds the slew at the register clock pins to 150 ps at the typical
corner, and the builder works at ss. ``scripts/clock_slew_target.py``
interpolates, for clkbuf_2, _4 and _8 and every input slew in their tables,
the load at which the tt output transition is 150 ps, and reads the ss
transition at that load, for input slews up to 0.3 ns. The lowest ss/tt
ratio is 1.549 (clkbuf_2, rising). With 15% kept back because the builder
estimates the wires before they are routed, the target at ss is
150 × 1.549 × 0.85 = 197 ps, and the builder is given 190 ps
(``CTS_MAX_SLEW``). The routed layout measured 116 ps at tt.

Latency and skew budget
~~~~~~~~~~~~~~~~~~~~~~~

A stage of the trunk costs about 0.2 ns on a short run and 0.45 ns on a
long one at ss: 0.27 for the port buffer with the input's driver, 0.3 and
0.45 for the feed, 0.45 for level 1, 0.37 for level 2 and about 0.2 for
each of levels 3 and 4, 2.24 ns to the taps, or 2.35 ns with the 5% late
derate. Balancing raises every tree to the latest one, so the mean
insertion delay is the trunk plus the deepest tree below a tap or a gate.
The builder's trees have three to five levels of about 0.35 ns, so the
deepest costs up to 1.75 ns, and the budget is 2.35 + 1.75 = 4.1 ns, just
over the 4.0 ns target. It was met because the deepest tree measured 1.4 ns
(below). Moving the pin to the north edge above the middle of the band would
save one feed stage, about 0.26 ns, so the pin stays on the west edge where
the plan has it.

The skew budget at ss is the sum of

* the trunk's own spread, about 0.05 ns where the taps differ only by the
  builder's loads, and up to 0.2 ns where the gate runs load a level-1 net
  (the balancing below measures and pads this with the rest),
* the spread inside one of the builder's trees, up to 0.15 ns,
* the balancing below, which leaves each tree up to 0.08 ns early against
  the latest one on the estimate it balances, and the difference between
  that estimate and the routed layout, which spread the trees' means by
  about 0.15 ns more.

This comes to 0.43 ns at most, just over the 0.4 ns target.

The trees below the taps and gates differ in depth with the number and
spread of their registers, by up to 1.4 ns. ``flow/clock_balance.tcl``
therefore measures the mean late arrival of each tree's registers and pads
the root of every early tree in two passes:

* Coarse: clkbuf_4 buffers, counted as 0.41 ns each (their delay into 20 fF
  at ss with the late derate), where a tree is early by at least three
  quarters of a step, one for each such step.
* Fine: on a fresh estimate, each tree still more than 0.08 ns early tries
  one more pad of clkbuf_1, clkbuf_2 and clkbuf_4 in turn, ahead of its
  coarse pads where it loads only their input, and keeps the one that
  brings its mean nearest the latest tree, up to three times.

The clock pins of the SRAMs are single sinks at the end of long legs and
came 0.3 to 0.6 ns before their trees' registers, so the fine pass pads
each early SRAM clock pin on its own leaf net in the same way. Both passes
run at the tree stage on the placement estimate, before hold repair.

The routed trees part from any estimate by tree: on the release 2.3
layout a tap's tree came 0.43 ns earlier than the tree stage had it while
the gates' trees kept within 0.07 ns, and the global route's estimate was
0.56 ns late at the taps' trees and 0.43 ns at the gates'. So global
routing pads nothing, and the timing ECO stage balances the trees again
on the routed layout's extraction, before it takes the timing misses:
each tree, and each SRAM clock pin, more than 0.08 ns from the
sink-weighted mean of the trees gets the one or two fine pads whose delay
comes nearest its lack, or loses the pad nearest its excess. A pad's delay
is the mean of the pads of its size already in the layout, and an SRAM
clock pin counts the shift that its tree is given. The new pads are placed
and routed with the ECO's other edits, and the layout is extracted again.

Measured
~~~~~~~~

From the routed layout of commit 6e8d9a5 (run so6, ct3 in
``runs/clock_tree.rst``), with ``make clock-report`` on the flow's extracted
ss parasitics (each register's arrival the middle of its early and late
rising arrival) and sign-off's ``slack``, ``clocks`` and ``electrical``
checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``clk``
   * - Mean insertion delay at ss
     - at most 4.0 ns
     - 3.90 ns (sign-off: 3.93 ns)
   * - Insertion delay at ss, earliest to latest sink
     -
     - 3.61 to 4.03 ns
   * - Skew over all sinks at ss
     - at most 0.4 ns
     - 0.43 ns (sign-off: 0.52 ns), missed
   * - Tree cells (buffers and inverters, trunk and pads included)
     - fewer than 1,000
     - 1,260, missed
   * - Slew at the register clock pins at tt
     - at most 150 ps
     - 112 ps
   * - Port registers from the mean arrival
     - at most 300 ps
     - 213 ps

The earliest sinks are three flip-flops and the line memory's ``clk0`` on
one leaf at the west end, at 3.61 ns; without that leaf the sinks span 3.69
to 4.03 ns. Balancing works on estimates, which put a tree's mean within
about 0.15 ns of the routed one, and on whole trees, so one early leaf stays
early. The cells are mostly the builder's: at a slew of 190 ps a leaf cell
drives 11 to 18 registers and the builder joins the leaves in levels of
three to six, about 1,080 cells, to which the trunk adds 45 and the pads
135. Sign-off's own skew figure is not measured the same way. It came out at
0.52 ns, higher than the 0.45 ns of release 1.0 and the 0.46 ns of the 1.0
tree on the same spares placement (``runs/clock_tree.rst``).

The port budgets in ``constraints/sinopia_dbc.sdc`` count from the mean
clock arrival at the registers, through sign-off's ``at_mean_arrival``
helper. Before the tree there is no arrival, and the budgets count from the
ideal clock edge. Right after building the tree, ``flow/cts.tcl`` marks the
tree as built and reads the SDC again with propagated clocks, so that each
port budget is referred to the register nearest the mean arrival. Every
later stage loads the constraints the same way.

Clock gates
-----------

Each clock gate is moved to the centre of the flip-flops that it gates
before the tree is built, and the builder puts a tree of its own behind it.
A gate hung on a tap like a register would get the clock at the leaves'
time and add its own cell and tree behind that, 0.6 to 1.5 ns late. So the
gates with more than 100 flip-flops, whose own trees are the deepest,
each take a run of their own from the node of the level-2 runs: one
inverter there starts the runs of that node, and each run has the
inverters that keep its clock at the taps' polarity, which the script
checks with the taps. A shared net with a builder's tree over such gates
had put three levels, 1 ns, ahead of the deepest trees. The small gates
take one more inverter at each column, level with the taps; with 86 gates
one inverter cannot drive a column's small gates within the slew limit,
so the builder puts a tree on each of these feed nets. The gates carry 7,646
of the 8,376 flip-flops, so their trees are the latest, and the flow makes
them shorter: the layout takes sdlclkp_4 for every gate, and the builder's
single-load root buffer is taken out wherever the driver above holds the
first level's slew within 0.25 ns (``CLOCK_ROOT_SLEW``).

The RTL has 86 clock gates, each a ``clock_gate`` wrapper around
sky130_fd_sc_hd__sdlclkp with its test enable on ``scan_en``. Release 1.3
added 64 of them for power, so that a register that loads on some clocks
only is clocked only then. Each gated register holds its value whenever its
gate is closed, as it would with the clock running, so the function does
not change. The flip-flop counts below are those of the final netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Flip-flops
     - Open while
   * - flag delays (each eye)
     - 24: a ``de`` gate and a timing gate for each of 12 segments of 16
       stages
     - 239 and 621
     - a flag edge is entering the segment or still inside it (a count from
       the segment's length to zero)
   * - resamplers (each eye)
     - 4: field, tap window, luma and chroma pipelines
     - 32, 190, 514, 214
     - a field boundary; the window shifts; the filter's phase or pixels
       changed in the last four clocks
   * - matcher
     - 6: difference, high, hold, low, window, sequence
     - 233, 316, 637, 312, 777, 197
     - a block step, a pass of the search, or a memory sequence runs
   * - loop unit
     - 3: loop, status, divider
     - 581, 196, 50
     - the loop is not idle or a field boundary comes; it finishes or
       withdraws; the divider starts or is busy
   * - winner
     - 2: pass, result
     - 90, 112
     - final sums arrive; a refinement stage is valid
   * - decimator
     - 3: group, even line, pixel
     - 30, 16, 20
     - the last pixel of a group of four; line-memory data return; an
       averaged pair is ready
   * - statistics
     - 1: increment
     - 80
     - a winner arrives, or the accept, fetch or add stage runs
   * - input capture
     - 1: measure
     - 42
     - an ``h`` rise, a ``v`` edge, a line's first pixel, the boundary
       timer, or reset
   * - settings
     - 14: the active copies, the 12 pending settings and the read data
     - 169, 8 to 16 each
     - a boundary takes the pending values; a register write; a read

The gates of the flag delays and of the filter pipelines also open while
the reset is asserted, so that every register there is clocked during
reset, those without a reset included.
The register port keeps its free clock: behind gates its ``reg_clk``
flip-flops lost their tree (run teI3 in ``runs/power_recovery.rst``).

Scan clocks
-----------

In shift both clocks run at 40 ns from their own pins through the same
trees. ``scan_en`` opens every clock gate, and ``scan_mode`` passes both
port resets straight through their synchronizers. Each chain stays on one
tree (1,047 or 1,048 flip-flops on each ``clk`` chain and 51 on the
``reg_clk`` chain in the measured layout), so the two trees need no
balancing against each other. In capture ``clk`` runs at speed
(12.2436 ns). The flow times func mode with ``scan_en`` and ``scan_mode``
left free, so that the shift paths through the scan inputs also get hold
repair.

Cycle budget at ss
------------------

The ``clk`` cycle is 12.2436 ns, timed at ss_100C_1v60 with 0.37 ns of
setup uncertainty and 5% on-chip variation (late delays × 1.05, early ×
0.95). Clock reconvergence pessimism is removed, so the variation costs
5% of the data path and about 10% of the part of the two clock paths that
they do not share.

Every flip-flop is a scan flop, and the scan multiplexer in front of ``D``
lengthens the setup time. At ss, with a falling data edge at mid-table
slews of the kit's Liberty:

.. list-table::
   :header-rows: 1

   * - Plain flop
     - Setup (ns)
     - Scan flop
     - Setup (ns)
     - Scan cost (ns)
   * - dfxtp_1
     - 0.59
     - sdfxtp_1
     - 0.71
     - 0.12
   * - edfxtp_1
     - 0.69
     - sedfxtp_1
     - 1.11
     - 0.42
   * - dfrtp_1
     - 0.60
     - sdfrtp_1
     - 1.05
     - 0.45

Clock-to-output at ss is 0.81 ns for sdfxtp_1 and 1.02 ns for sedfxtp_1.
Between two sdfxtp_1 flops this leaves
(12.244 - 0.37 - 0.71) / 1.05 - 0.81 = 9.82 ns of logic and wire at ss
before derating, and between two sedfxtp_1 flops (with enable)
(12.244 - 0.37 - 1.11) / 1.05 - 1.02 = 9.23 ns. Skew between the two
flops, up to 0.46 ns, comes on top.

The worst path of the measured layout (OpenSTA as above) runs from
``u_resampler_r.u_luma.pair_sum[2][9]`` to ``u_resampler_r.u_luma.level[11]``
in the luma filter's adder:

.. list-table::
   :header-rows: 1

   * - Part of the cycle
     - ns
   * - launch clock later than capture clock, after pessimism removal
     - 0.28
   * - clock to output (sdfxtp_1)
     - 0.79
   * - logic and wire, 31 cells
     - 8.75
   * - setup (sdfxtp_1)
     - 0.46
   * - uncertainty
     - 0.37
   * - slack
     - 1.59
   * - total
     - 12.24

SRAM reads
----------

The SRAMs register their address on the rising edge and give read data
after the falling edge, so a read has half a cycle. Their Liberty views are
typical only (tt, 1.8 V, 25 C). To cover slow silicon, the constraints
multiply their late delays and setup checks by 2.50 at ss
(``constraints/sram_derate.tcl``, generated by ``scripts/sram_derate.py``
from the 90th percentile of the standard cells' ss-to-tt delay ratio,
2.487, rounded up to 0.05). On the late side this takes the place of the
10% that the constraints give the typical-only views.

.. list-table::
   :header-rows: 1

   * - Read path
     - ns
   * - half cycle, to the falling edge
     - 6.12
   * - clock to ``dout1``, 0.34 to 0.53 ns typical × 2.50
     - 0.85 to 1.32
   * - setup of the capturing scan flop
     - 0.71 to 1.11
   * - uncertainty
     - 0.37
   * - left for wire and logic after ``dout1``, worst case, before the 5%
       derate and the clock skew
     - 12.24 - 6.12 - 1.32 - 1.11 - 0.37 = 3.32

The worst read of the measured layout, from HIST1 into
``u_statistics.read_count[6]``, has 0.75 ns of logic and 3.21 ns of slack.
Writes and addresses have a whole cycle, with a setup of 0.103 × 2.50 =
0.26 ns at the SRAM, and the worst (``din0`` of HIST1) has 3.61 ns of
slack.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, so what
remains inside the block is the cycle less the outside budget and the
uncertainty. The capture register at the west pins and the output register
at the east pins take all of it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside the block
     - Measured worst
   * - ``vin_*`` to the capture register
     - 4.9 ns
     - 12.244 - 4.9 - 0.37 = 6.97 ns for the input wire, the setup and the
       register's clock offset from the mean
     - ``vin_r_c[8]``: 3.24 ns of wire and buffers, 0.46 ns setup, the
       register's early clock 0.61 ns before the reference's late clock,
       2.67 ns slack
   * - output register to ``vout_*``
     - 5.5 ns
     - 12.244 - 5.5 - 0.37 = 6.37 ns for the clock offset, clock to output
       and the output wire
     - ``vout_r_c[7]``: 2.31 ns in all, 4.07 ns slack
   * - ``reg_*``, both ways on ``reg_clk``
     - 20 ns
     - 40 - 20 - 0.37 = 19.63 ns
     - 17.02 ns slack (``reg_rdata[8]``)
   * - every port in shift
     - 20 ns
     - 19.63 ns
     - not read here

Flat timing across a hierarchy
==============================

The block is closed as one flat level, ``sinopia_dbc``, with no hardened
partition inside it. Its netlist, parasitics and constraints already cover
every path, so sign-off's timing of the block is flat timing.

The trial top is the project's one hierarchy. Sign-off times it through the
block's timing models, which leave out every path inside the block, so the
boundary paths are also timed flat by the project's own script, with the
top's netlist and parasitics and the block's final netlist and parasitics
under ``u_dbc``, in every mode at every corner. A model slack more than
10 ps better than the flat one is a fault of the views. The static drop
limit is shared between the two levels (Power grid, Static drop budget).

Trial top
=========

``sinopia_trial_top`` places the block among one register stage of each of
its neighbours, so that the hand-off views (abstract, timing models per
corner, GDS, scan chain description and cell-list audit) are used in a
layout and a sign-off one level up. It is a test vehicle for the chip's
integration and not part of the product. The block is hardened inside it
from its own views, and the top's design file takes the block's RTL with no
parameter override and lists the eight SRAMs at both levels. The RTL is in
``rtl/trial_top/`` and the constraints in
``constraints/sinopia_trial_top.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 14 14

   * - Instance
     - Module
     - Function
     - Clock
     - Flip-flops
   * - ``u_receiver``
     - ``video_stage``
     - last register stage of the SDI receiver: ``y``, ``c``, ``de``,
       ``h``, ``v`` and ``f`` of both eyes, driving the block's ``vin_*``
       pins
     - ``clk``
     - 48
   * - ``u_dbc``
     - ``sinopia_dbc``
     - the block, hardened from its abstract, GDS and timing models
     - ``clk``, ``reg_clk``
     - 8,424 scan flip-flops in the release 1.3 layout (chains 0 to 8)
   * - ``u_formatter``
     - ``video_stage``
     - first register stage of the output formatter, both eyes, taking the
       block's ``vout_*`` pins
     - ``clk``
     - 48
   * - ``u_host``
     - ``host_stage``
     - register stage of the host: ``reg_req``, ``reg_we``, ``reg_addr`` and
       ``reg_wdata`` toward the block, ``reg_ack`` and ``reg_rdata`` back
     - ``reg_clk``
     - 43 (26 toward the block, 17 back)

The top's ports are the block's, with the same names, edges, order along
each edge, clocks, modes and port budgets, except that ``scan_in`` and
``scan_out`` have 11 bits (Scan chains at the top). The stages carry no
reset, as the neighbours' own registers would not, and no stage depends on
a setting or on the raster. The top uses the block's cell list, and its
netlist is audited against it, because the block's abstract hides the
block's cells.

Floorplan of the top
--------------------

The block sits at a fixed place in a ring of standard-cell rows, with the
top's pins on the die edges in front of the block's pins of the same names.
Each bus then runs straight from its pin through its stage to the block.
``u_receiver`` stands beside the block's ``vin_*`` pins (y 510 to 1,215 um
of the block), ``u_formatter`` beside its ``vout_*`` pins and ``u_host``
beside its ``reg_*`` pins. The die is 3,707.14 by 1,955.68 um.

The ring is 100.74 um wide at the west and east edges (219 sites) and
100.64 um at the south and north edges (37 rows). It is made up of what it
must hold:

.. list-table::
   :header-rows: 1

   * - Part, from the die edge inwards
     - West and east (um)
     - South and north (um)
   * - pins and the feed ends of the grid, up to the core
     - 10.12
     - 10.88
   * - rows, which must hold one ``VSS`` and one ``VDD`` strap of the
       block's lines for the rails to reach the grid
     - 86.02
     - 85.16
   * - hard keep-out round the block
     - 4.60
     - 4.60

The block's met4 lines repeat every 90 um with the two nets 45 um apart, so
rows 86 um wide always hold a strap of each net. The met5 lines repeat every
180 um, and at these widths a ``VDD`` strap falls inside the south and north
rows and both nets' straps run through the west and east rows, where they
meet the block's. The rows hold the 139 stage registers, their port
buffers and hold cells, and the ``clk`` way round the block to the
formatter, in under 1% of their area, so their width is set by the grid
and not by the cells. Each row is at least 14 um long, so every cell lies
within reach of a tap. The layout figures are given in the integration
notes.

Latency at the top
------------------

The video path of the top is 194 clocks long port to port: one stage in
``u_receiver``, the block's 192 and one stage in ``u_formatter``. An input
sampled by ``u_receiver`` on edge ``n`` is sampled by the block's capture
register on edge ``n + 1``, leaves the block after edge ``n + 192``, and
appears at the top's outputs after edge ``n + 193``, so the next register
samples it on edge ``n + 194``. ``vout_E_de``, ``h``, ``v`` and ``f`` are
the input flags delayed by 194 clocks, and every clock that is not an active
pixel still shows 0x040 and 0x200.

Register port at the top
------------------------

``u_host`` registers ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``
on their way to the block and ``reg_ack`` and ``reg_rdata`` on their way
back. The handshake of ``interface.rst`` is unchanged at the top's pins,
but each of its four edges takes one more ``reg_clk`` cycle. The block sees
the request, with its address and data, one ``reg_clk`` edge after the host
drives it, and the host sees ``reg_ack`` and ``reg_rdata`` one edge after
the block drives them. Request, address and data pass through the same
stage, so the host's rule to hold them until ``reg_ack`` is high still
keeps them steady at the block's pins while the block needs them.

The counts of ``interface.rst`` move as follows. Every outcome of a
transfer that meets a reset stays as the interface gives it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - At the block's pins
     - At the top's pins
   * - ``reg_ack`` rises, counted from the edge that first samples
       ``reg_req`` high
     - at most 7 ``reg_clk`` edges
     - at most 9 edges
   * - whole transfer, from the ``reg_clk`` edge after which ``reg_req``
       rises to the first edge that samples ``reg_ack`` low
     - 12 to 13 cycles at 40 ns, 12 to 14 over 25 to 40 ns
     - 16 to 17 cycles at 40 ns, 16 to 18 over 25 to 40 ns
   * - request flag, when the host raises ``reg_req`` on edge ``R``
     - rises on edge ``R + 2``
     - rises on edge ``R + 3``
   * - ``reg_ack``, after the done flag rises
     - on the third ``reg_clk`` edge
     - on the fourth edge
   * - first sample of a held ``reg_req`` for the fixed ``reg_ack`` timing
       after the ``rst_n`` release, at the latest
     - two ``reg_clk`` edges before ``clk`` edge 1
     - three edges before
   * - ``reg_ack`` of an access made before ``rst_n`` asserted can still
       rise
     - on the first three ``reg_clk`` edges after the assertion
     - on the first four edges
   * - a high ``reg_ack`` falls after ``rst_n`` asserts
     - within 4 cycles
     - within 5 cycles
   * - ``reg_ack`` low and ``reg_rdata`` 0 after ``reg_rst_n`` asserts
     - at once
     - from the first ``reg_clk`` edge after the assertion

A host that aims a write at a given ``clk`` edge, such as the boundary
clock of a field, must therefore raise ``reg_req`` one ``reg_clk`` period
earlier at the top than at the block.

Resets at the top
-----------------

``rst_n`` and ``reg_rst_n`` go from the top's pins straight to the block,
which synchronizes them as before. The stages have no reset, so the top adds
no reset path and no reset crossing, and a reset of either domain acts as
it does at the block, seen through the stages.

After ``rst_n`` falls, the block blanks its outputs at once, and
``u_formatter`` takes the blanking on the next ``clk`` edge. The top's
outputs therefore show the last output before the reset for one clock more
than the block's pins do, and show blanking from the first ``clk`` edge
after the fall. A monitor that samples the top's outputs sees blanking one
edge later than at the block. The video reaches the block one clock after
the top's pins, while ``rst_n`` reaches it directly, so a reset placed
against the video at the top's pins falls and ends one clock earlier in
the block's raster than the same reset at the block's pins.

Because the stages have no reset, their outputs are unknown after power-up
until the first edge of their clock. Both clocks must run during a reset
for the top's outputs to show blanking and ``reg_ack`` to be low. After a
scan test the top needs an ``rst_n`` reset, as the block does. The stages
need none, since they take new values on every edge.

Scan chains at the top
----------------------

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops
   * - 0 to 7
     - ``scan_in[0:7]`` to ``scan_out[0:7]``
     - ``clk``
     - the block's chains, passed through
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``reg_clk``
     - the block's chain, passed through
   * - 9
     - ``scan_in[9]`` to ``scan_out[9]``
     - ``clk``
     - 96, of ``u_receiver`` and ``u_formatter``
   * - 10
     - ``scan_in[10]`` to ``scan_out[10]``
     - ``reg_clk``
     - 43, of ``u_host``

The block's nine chains go between the top's pins and the block's with
nothing added. The stages' flip-flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement, as in
the block, so the RTL ties ``scan_out[10:9]`` low and chains 9 and 10 exist
only in the layout netlist. No chain crosses a clock domain. The 5% balance
applies to the block's chains 0 to 7 only. The modes and the shift clocks
are the block's.

Timing and power at the top
---------------------------

The top's pins keep the block's budgets, and the stage registers now meet
them. Between the stages and the block the block's own budgets apply, each
counted from the block's mean register arrival: 4.9 ns from ``u_receiver``
to the ``vin_*`` pins, 5.5 ns from the ``vout_*`` pins to ``u_formatter``,
and 20 ns each way between ``u_host`` and the ``reg_*`` pins. The top's
``clk`` tree therefore takes the block's ``clk`` pin as a sink with the
models' insertion delay at each corner and balances the receiver and
formatter registers against the block's mean register arrival, as the
integration notes prescribe, and ``reg_clk`` is treated the same way. The
constraints derate the block's instance by the same 5% as the top's own
cells, because its models carry no variation in their clock tree and
clock-to-output arcs. The boundary paths are also timed flat (Flat timing
across a hierarchy).

The top's ``VDD`` and ``VSS`` grid joins the block at the ends of its
straps and is fed at the top's own die edges. Its drop, from those feeds to
the block's feed points, has the 0.5% share of each rail, and the sum of
both levels must stay within 2% (Power grid, Static drop budget).

Testbench and sign-off
----------------------

The top is verified by the block's testbench with the number of register
stages on each side as a setting (``REGISTER_STAGES``, 0 at the block and 1
at the top). The setting moves the expected latency (192 or 194), the
host's expected ``reg_ack`` edges and request timing, and the blanking
window after ``rst_n`` by that count, and the same twelve cases run at
either level.

Sign-off runs the block whole first and then the top, whose ``levels``
check needs the block's PASS on the same GDS and RTL. The top's layout
needs the block's routed abstract, and its mutants take about as long as
the block's, so CI runs only the top's lock, design, bench and coverage
checks and the early check on its synthesized netlist. The top's mutants
and layout run in ``make signoff``.

What the top does not stand for
-------------------------------

The top stands for the chip only at the block's boundary. It has no pads,
since its pins are the block's ports brought out to its die edges, where
its grid is also fed. Each neighbour is a single register stage, without
the logic of the SDI receiver, the output formatter or the register host,
and the stages are clocked from the top's own ``clk`` and ``reg_clk`` pins
through the top's trees, not as the neighbours are clocked in the chip. Its
figures therefore show whether the views and the rules of the integration
notes hold one level up. They are not figures of the chip's timing, power
or drop.

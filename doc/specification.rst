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
(``model/``) and the testbench. Ports and registers are specified in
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
  least one active pixel. The field's ``f`` is the value of ``f`` when ``v``
  falls.
* The left eye's flags time everything that both eyes share.

The block supports widths from 256 to 1920 that are multiples of 32, heights
from 32 to 1080 lines a field, and requires:

* every line of a field has the same width,
* in active video ``de`` is low at most once in any 11 clocks,
* horizontal blanking of at least 64 clocks,
* vertical blanking of at least 1,024 clocks,
* the two eyes' flags equal on every clock (a mismatch is detected, see
  below).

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
``h`` 1, ``v`` 1, ``f`` 0, ``y`` 0x040, ``c`` 0x200).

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
reads words that the write side has already replaced.

Resampler timing
----------------

The flag delay has two taps for the resampler, the load tap at stage 168 and
the read tap at stage 184. The read tap is 8 clocks ahead of the output
register, which covers the phase accumulator, the buffer read, the tap window,
two multiplier stages, the sum and the clip. At each line start on the load
tap, 16 clocks before the read tap sees it, the resampler preloads its tap
window with positions ``n(0) - 3 .. n(0) + 4`` (``n(0) - 4 .. n(0) + 5`` for
10 luma taps), one buffer read a clock.

For the resampler a line starts on the first clock with ``h`` and ``v`` both
low after a clock on which either was high. For every raster that meets the
input rules this is the line start of the raster conventions.

Each resampler takes ``t`` and ``s`` at the first line start of every field
on its load tap, the first line start after a reset included. Until then a
reset leaves ``t = 0`` and ``s = 65536``. A step above 65536 is taken as
65536.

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
``h``, ``v`` or ``f`` differ. It sets the sticky status bit at once and
spoils the field whose boundary comes next.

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

On a cut ``t`` jumps to the clamped target. Without one it moves towards the
target by at most 3/32 pixel. With the rounding of ``s``, no source position
then moves more than 7/32 of a pixel per field, inside the quarter pixel that
the plan allows.

Interlaced formats: when the field just ended has ``f`` = 0 and the field
before it had ``f`` = 1, the next field is a second field. A jump is then
deferred: ``t`` holds for one field, and the jump is taken at the next
boundary with that field's own target, whether or not its own cut test
fires. Both fields of every output frame therefore share one translation
across a cut.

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
deferred ones included. ``TARGET`` is updated whenever a target is computed
(a valid field, or manual mode) and holds otherwise. The live ``interlaced``
bit is 1 when the last two fields had different ``f``.

The other live bits describe the last boundary: ``last field valid`` is the
field's validity, ``last field cut`` is 1 when a cut was found (rule 3, or
the cut test of rule 5), whether or not the jump was deferred, and ``jump
deferred`` is 1 while a jump is pending. The sticky ``CLAMP`` bit is set
when a computed target lies beyond ``+-tmax``. The final clamp of ``t`` after
a width change does not set it. A write to ``STATUS`` clears its sticky bits
at once, not at the boundary.

``WIDTH`` and ``HEIGHT`` count only complete lines and fields. A line is
complete when its ``h`` fall was sampled after the release of ``rst_n``,
and a field when its start was seen. ``WIDTH`` is updated at the end of
each complete line and ``HEIGHT`` when ``v`` rises after each complete
field. Until the first complete line after a reset ``WIDTH`` is 0, which
forces ``t`` to 0 and ``s`` to 65536.

Bank roles
----------

After a valid field, the new bank becomes the reference (with its tags) and
the old reference is cleared and filled next. After a field that is not
valid, the new bank is cleared and filled again, and the reference is kept,
so that the next cut test compares with the last valid field, even across a
black or mismatched field. Clearing finishes within 1,024 clocks of the
boundary.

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
idle, that is with no request outstanding and ``reg_ack`` low. Address, data
and direction are loaded on that edge, one ``reg_clk`` edge after the one
that first samples ``reg_req`` high. ``reg_ack`` follows the done flag, so it
rises at most 7 ``reg_clk`` edges after ``reg_req`` is first sampled high, and
falls about 5 cycles after ``reg_req`` falls, when the clk side has seen the
request withdrawn. A whole transfer, from raising ``reg_req`` to ``reg_ack``
falling, takes 12 to 13 ``reg_clk`` cycles. A request raised before
``reg_ack`` has fallen is taken once it falls. ``reg_rdata`` keeps its value
while ``reg_ack`` is low and is 0 after ``reg_rst_n``.

The reset of the ``reg_clk`` side reaches the ``clk`` side only as the fall of
the request flag through its synchronizer, and the reset of the ``clk`` side
reaches the ``reg_clk`` side only as the fall of the done flag through its
synchronizer. This gives the following outcomes.

* An access made before ``rst_n`` asserted can still raise ``reg_ack`` on
  the first three ``reg_clk`` edges after the assertion, because its done
  flag was already in the synchronizer. After those edges ``reg_ack`` does not
  rise until the ``clk`` side is out of reset, and a high ``reg_ack`` falls
  within four ``reg_clk`` cycles of the assertion.
* A request that is still high when either reset ends is served as a new
  transfer, with the address and data present then, and acknowledged once.
* A write whose request reached the ``clk`` side before ``reg_rst_n``
  asserted is made in full with the held address and data, since the
  holding registers have no reset and load only when a request is taken.

These outcomes rely on two ``reg_clk`` periods being longer than four
``clk`` periods, so that after ``reg_rst_n`` the done synchronizer first
samples again when the ``clk`` side has cleared the done flag of a withdrawn
request. ``reg_clk`` may therefore run at periods down to 25 ns. ``rst_n``
must stay low for at least eight ``clk`` cycles. After a shorter pulse a
request that is still high can be made again while the done flag of the
first access is still in the synchronizer, and ``reg_rdata`` could then take
read data that is changing.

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

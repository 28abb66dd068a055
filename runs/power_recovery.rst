Power recovery (release 1.3)
============================

Release 1.3 changes every layer, so it is where we take back the power that
the 1.2 layout spends for nothing. The target is on the logic alone: sign-off's
``power_mw - macro_power_mw`` at most 85% of the same figure on the 1.2
layout. Every figure below is sign-off's ``power`` check, run alone with its
own ``--out``, from the one ``[power]`` table of the project
(``mode = "func"``, no workload, window or corner key, so the whole
``workload`` run at sign-off's default corner, tt_025C_1v80), unless a row
says that it is the flow's estimate.

Baseline: the 1.2 layout
------------------------

Run pw0 rebuilt release 1.2 from a clean clone of 13e3e7a (``make eco``;
fixed DEF MD5 c10694bba84b950e1b4516f181d9612d, that of sign-off run so7)
and ran ``signoff run signoff/sinopia_dbc_eco.toml --only power --out
build/signoff_pw0``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 209 s
   figures: power_mw=123.79 internal_power_mw=62.805 switching_power_mw=20.865
            leakage_power_mw=0.119 clock_power_mw=13.503 sequential_power_mw=22.679
            combinational_power_mw=15.573 macro_power_mw=72.034 workload_ns=4574067.3

``macro_power_mw`` is 72.034 mW, not the 40 mW of the eight SRAMs at 5 mW
each: the SRAM rows of ``power/instances.tsv`` add 32.034 mW from the
macros' Liberty on top of the locked 5 mW each. The logic figure is
therefore 123.789 - 72.034 = 51.755 mW, and the target is 85% of it,
43.99 mW, which ``signoff/sinopia_dbc.toml`` holds as the goal
``logic_power_mw``. A second goal holds ``workload_ns`` at pw0's
4,574,067 ns, so that a shorter or windowed run cannot pass.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` sums ``power/instances.tsv`` by group and by
unit. It traces the clock network from ``clk`` and ``reg_clk`` through
buffers, inverters and clock gates, so a flip-flop counts as gated when a
clock gate lies on its clock path, and the tree cells are those of that
trace. Repair cells are the ones that repair named (``rebuffer``,
``load_slew``, ``remap``, ``hold``, ``max_cap``, ``wire``).

.. list-table:: pw0 by group
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - flip-flops, free-running
     - 5,396
     - 21.700
   * - flip-flops, gated
     - 2,826
     - 0.979
   * - ``clk`` and ``reg_clk`` trees (22 gates included)
     - 1,288
     - 13.503
   * - repair cells
     - 22,973
     - 9.735
   * - synthesized logic, drive 2 and below
     - 27,048
     - 5.398
   * - synthesized logic above drive 2
     - 603
     - 0.440
   * - spares, fill, taps, decap, diodes
     - 404,536
     - 0.001
   * - SRAMs (Liberty part)
     - 8
     - 32.034

The repair cells split into 11,308 ``rebuffer`` buffers (5.386 mW), 8,304
``load_slew`` buffers (3.372 mW), 2,484 ``remap`` cells (0.640 mW), 386
``rebuffer`` gates (0.301 mW) and 467 hold buffers (0.019 mW).

.. list-table:: pw0 flip-flops by unit
   :header-rows: 1

   * - Unit
     - Free-running
     - mW
     - Gated
     - mW
   * - ``u_flags_l``, ``u_flags_r`` (each)
     - 764
     - 2.767
     - 0
     - 0
   * - ``u_resampler_l``, ``_r`` (each, top)
     - 400
     - 2.06
     - 32
     - 0.000
   * - ``u_resampler_*.u_luma`` (each)
     - 522
     - 2.13
     - 0
     - 0
   * - ``u_resampler_*.u_chroma`` (each)
     - 222
     - 0.92
     - 0
     - 0
   * - ``u_loop``
     - 608
     - 2.189
     - 196
     - 0.000
   * - ``u_estimator.u_matcher``
     - 305
     - 1.197
     - 2,213
     - 0.979
   * - ``u_estimator.u_winner``
     - 207
     - 0.829
     - 0
     - 0
   * - ``u_estimator.u_decimator``
     - 116
     - 0.548
     - 0
     - 0
   * - ``u_capture``
     - 112
     - 0.471
     - 0
     - 0
   * - ``u_statistics``
     - 97
     - 0.324
     - 0
     - 0
   * - ``u_register_port``
     - 72
     - 0.165
     - 0
     - 0
   * - ``u_loop.u_divider``
     - 50
     - 0.181
     - 0
     - 0

Synthesis is flat, so the synthesized logic keeps no unit name and is
counted as one group. The 298 spare flip-flops have tied clocks and draw
nothing.

Causes, as read from the RTL and the netlists:

* The flag delays shift four flags through 191 stages of each eye on every
  clock (1,528 flip-flops with reset, 5.53 mW), while the flags change a few
  times a line.
* Registers that load on some clocks only are enabled flip-flops
  (``sedfxtp``, a mux inside, clocked every cycle): 956 of drive 1 and 241 of
  drive 2 (5.64 mW), in the resampler tops, the loop unit, the winner, the
  matcher, the decimator and the register port. The loop unit and the
  statistics work at field rate, the winner and matcher at block rate, and
  the decimated luma at a quarter rate across and half down.
* The free-running part of the ``clk`` tree drives those 5,396 flip-flops
  on every clock. Its 1,266 buffers and inverters draw 13.5 mW, and every
  flip-flop that moves behind a gate takes its load off that part.
* Timing-driven global placement keeps the buffers and sizes of its two
  repair passes (+19.4% of cell area by its own report in the 1.2 run),
  which are the ``rebuffer`` cells. Repair then keeps 40% of each slew limit
  in hand (``SLEW_MARGIN``), which found 6,666 slew misses at placement and
  added 5,904 ``load_slew`` buffers there and 2,832 at global route. Setup
  repair behind the tree sized 11,422 cells (7,856 up) for 247 endpoints,
  and the layout was signed off with 2.14 ns of setup slack at ss.

Repair settings at their cause
------------------------------

The first three attempts went at the repair cells through the flow's
settings, on the 1.2 RTL with the held 1.1 core. The mainline run (pw1, the
1.2 RTL through ``make flow`` at f74ee77) is their reference. Each was laid
out to the end and measured by sign-off's ``power`` check. Slack and slew
are sign-off's ``slack,electrical`` where the row says so, else the flow's
final report.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Logic mW
     - Comb. mW
     - Clock mW
     - Setup at ss (ns)
     - Slew
   * - pw1
     - none
     - 51.349
     - 15.274
     - 13.421
     - +1.633 (flow)
     - 0 over (flow)
   * - pwA
     - ``SLEW_MARGIN`` 15, ``CAP_MARGIN`` 10, setup repair of few cells
     - 50.271
     - 14.082
     - 13.215
     - +1.235 (flow)
     - 11 over (flow)
   * - pwB
     - as pwA, and global placement keeps no repair
     - 49.607
     - 12.686
     - 14.061
     - +0.949 (sign-off)
     - 23 pins over 0.5 ns (sign-off)
   * - pwC
     - global placement keeps no repair, ``SLEW_MARGIN`` 25, ``CAP_MARGIN`` 15, setup repair to +1.2 ns
     - 51.216
     - 14.310
     - 13.950
     - +2.512 (sign-off)
     - 8 clock pins over 0.5 ns (sign-off)

Without the placer's repair (pwB) the loop unit's search path
(``u_loop.new_search`` to ``u_loop.decided``) fell to +0.949 ns, under the
guard of +1.1 ns, and long scan data nets broke the slew limit. Repairing
setup to the guard instead (pwC) put back nearly every buffer that the
placer had kept (4,917 ``rebuffer`` cells), so the logic figure came back
to within 0.13 mW of pw1, and the tree moved enough to put eight clock
gate pins 19 ps over the limit. The repair cells are the price of the
guard, and none of the three settings was kept. The flow keeps the 1.2
settings, and the recovery goes to the registers and the tree, which draw
70% of the logic power.

Registers behind clock gates
----------------------------

The registers were then put behind explicit clock gates, unit by unit, each
change at the cause that the breakdown named. Every gate is a
``clock_gate`` wrapper with its test enable on ``scan_en``, and every
gated register holds its value whenever its gate is closed, so the function
does not change. The specification lists the 86 gates (Clock gates).

* Flag delays: the 191 stages of each eye are cut into 12 segments of 16,
  each with a gate for ``de`` and one for ``h``, ``v`` and ``f``. A
  segment's 4-bit count is loaded when the stage before it differs from its
  first stage and counts down until that edge has left the segment. At zero
  every stage holds the same value, so a closed gate leaves the segment as a
  shift would. ``make formal`` proves the gated delay equal to the 1.2 one
  stage by stage from reset (``formal-flag_delay_proof``), and a copy with
  the counts one short fails it (``formal-flag_delay_short``). Segments of
  16 suit two flag edges a line: longer segments stay open longer for each
  edge, shorter ones cost a gate and a count for fewer flip-flops.
* Loop unit, winner, matcher, decimator, statistics and input capture:
  registers that load at field, block or line rate, or on a quarter of the
  clocks, are behind gates opened by their load conditions (the loop not
  idle or a field boundary, final sums arriving, a memory sequence running,
  the last pixel of a group of four, a winner arriving, an ``h`` or ``v``
  edge). Each unit bench fails when a gate's enable is forced to 1.
* Resamplers: the tap window is behind a gate opened by its shifts, and
  each filter's pipeline behind a gate that closes four clocks after its
  phase and pixels last changed. On the workload, whose blanking is short,
  these save little (the luma filter of each eye from 2.14 to 1.98 mW).
* The register port's gates were taken out again: behind them its 48
  ``reg_clk`` flip-flops lost their tree (run teI3: 0.80 ns of slew at the
  gate pins and 1.62 ns of port skew on ``reg_clk``) for 0.13 mW.

Each row below is a layout of ``make flow`` measured by sign-off's
``power`` check; the first two columns name the run and the commit whose
RTL it built.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Logic mW
     - Clock mW
     - Flip-flops mW
     - Comb. mW
   * - pw1
     - f74ee77, the 1.2 RTL
     - 51.349
     - 13.421
     - 22.654
     - 15.274
   * - pwI1
     - f74ee77 with the loop unit, winner, matcher, decimator, statistics,
       capture and register port gates (b62eb80 to 29a10f9)
     - 44.711
     - 11.129
     - 17.813
     - 15.768
   * - pwI3
     - as pwI1, with the flag delays' gates (436f18e) and d6476a4
     - 38.022
     - 9.315
     - 12.597
     - 16.110
   * - pwM3
     - f8ecf1a: every gate but the register port's, the builder on the
       gates' feed nets, and the sizing stage
     - 37.788
     - 11.380
     - 12.172
     - 14.235

From pw1 to pwI3 the free-running flip-flops fell from 5,396 (21.7 mW) to
2,509 (11.1 mW). In pwI3 the gates' feed nets were single inverters, which
broke the slew limit at the gates (run teI3). With the builder's trees on
those nets (pwM3) the tree draws 2.1 mW more than in pwI3, and still less
than the 13.4 mW of pw1.

The tree
--------

Behind 86 gates the tree changed twice for this release
(``runs/clock_tree.rst``). The gates' feed nets got trees of the builder,
as single inverters broke the slew limit at the gates (pwM3), and the
gated trees, now the latest, were shortened (ct4: no single-load root
buffer where the driver holds the slew, gates at drive 4, leaf clusters of
up to 24 registers). Both layouts below build the RTL of 0964b27, the
first with the tree of 0964b27 (run c1), the second with ct4 (run m7, at
62a13cb), each measured by sign-off's ``slack,electrical,clocks,power``.

.. list-table::
   :header-rows: 1

   * - Run
     - Logic mW
     - Clock mW
     - ``clk`` latency / skew (sign-off, ns)
     - Setup at ss (ns)
   * - c1
     - 37.444
     - 11.314
     - 4.834 / 0.454
     - +1.391
   * - m7
     - 36.370
     - 10.336
     - 4.222 / 0.313
     - +1.206

Sizing on the routed layout
---------------------------

The stage ``4_3_recover`` (``runs/power_sizing.rst``) gives back the setup
slack that the routed layout no longer needs: ``repair_timing
-recover_power`` down to +1.20 ns on extracted wires, then the repeaters
that hold 2.5 ns of setup and 0.25 ns of hold with their driver and loads
within 60 um, each round routed again and judged. On the 1.2 RTL it took
1.76 mW off sign-off's figure (123.59 to 121.83 mW, runs so-pw0 and so-pw5
of that record). Two faults showed on the gated RTL and were fixed at their
cause. The stage judged slew on the router's own extraction, which reads
some nets up to 38% apart from sign-off's, so it passed a layout that
sign-off failed on three pins (run teM3); it now extracts in sign-off's
extractor and judges at the SDC's 0.5 ns. Its mend also took back, in the
next pass, a driver that it had just made larger, and looped on one net;
drivers that a mend grows now keep their size. In m7 the stage resized
10,803 cells and removed 4,683 repeaters in three rounds
(``build/flow/reports/4_3_recover.txt``), taking the flow's worst setup at
ss from +2.267 to +1.205 ns, and sign-off's worst setup at ss is
+1.206 ns, over the +1.1 ns guard.

The flow's estimate
-------------------

``make power-estimate`` (``runs/power_estimate.rst``) runs the workload on
a stage's netlist and reports power at tt with the placement estimate. At
the tree stage (``3_3_hold``) it read 51.38 mW of logic for the 1.2 RTL
(95bbf0a) and 39.09 mW for the gated RTL with the tree of 0964b27, against
sign-off's 51.35 and 37.44 mW on the routed layouts of the same commits
(pw1, c1). In these gate-level runs the testbench reports 80 errors, all in
register reads, where the register port's synchronizers race the bench in a
simulation without cell delays; the video checks, the latency and the
workload length agree with sign-off's run.

Result
------

On the release layout (sign-off run so8, below), logic power is 36.37 mW,
70.3% of the 1.2 layout's 51.755 mW, against the target of 85% (43.99 mW).

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 1.2 (pw0)
     - 1.3 (so8)
   * - ``power_mw``
     - 123.789
     - 108.404
   * - ``macro_power_mw``
     - 72.034
     - 72.034
   * - logic (``power_mw - macro_power_mw``)
     - 51.755
     - 36.370
   * - ``clock_power_mw``
     - 13.503
     - 10.336
   * - ``sequential_power_mw``
     - 22.679
     - 12.142
   * - ``combinational_power_mw``
     - 15.573
     - 13.893

By group (``scripts/power_breakdown.py`` on so8), the 762 free-running
flip-flops draw 3.23 mW and the 7,662 gated ones 8.91 mW, the tree's 1,803
cells (gates and ``reg_clk`` included) 10.34 mW, the 17,134 repair cells
6.92 mW (9.74 mW in pw0) and the synthesized logic 6.97 mW.

What was not done: the register port keeps its free clock, and the
resampler's per-line registers (25 flip-flops an eye), the decimator's sums
and the capture pins stay free-running, as each would save under 0.1 mW.
Glitch power is not counted, since sign-off's activity comes from a run
without cell delays.

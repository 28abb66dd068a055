Designed clk tree (runs ct1 to ct3)
===================================

The so4 layout built ``clk`` with one call of the tree builder. It passed
sign-off, but the tree had 2,121 cells (``make clock-report`` on the so4
layout, rebuilt from commit 5d4a0ad, which reproduces so4's sign-off
figures exactly), 4.46 to 5.16 ns of insertion delay at ss, 0.70 ns of skew
that nothing bounded, and clock gates that saw the clock up to 2.2 ns
before their flip-flops. Its slew aim was 150 ps at ss, where sign-off asks
150 ps at tt.

Cause and fix
-------------

A first trunk of clkbuf_8 (H-tree to 16 taps, the builder below) put the
taps 3.4 ns after the pin and the registers at 5.4 to 7.4 ns: every buffer
stage cost 0.4 to 0.5 ns at ss, the builder's trees below the taps were four
to seven levels deep, and the gates, hung on the taps like registers, added
their own trees behind the leaves. The changes that followed, each judged
on the tree stage's estimate:

* clkinv_8 for the trunk (0.35 ns for 150 fF against 0.58 ns for clkbuf_8)
  and runs of up to 1,000 um: taps at about 2.5 ns,
* inverters allowed in the builder's trees: 1.2 ns less below the taps,
* the large gates on a run of their own two inverters earlier, the small
  ones on an inverter level with the taps: gated registers within 0.4 ns of
  the rest, where they had been 0.6 to 1.5 ns late,
* padding at the roots of early trees, at the tree stage and again at
  global routing, where the placement estimate had left the small gated
  trees up to 0.5 ns early.

Three more changes were tried after the review of the new clocking section
(``doc/design_review.rst``, C1 and C6) and dropped:

* a pad at single early sinks after the trees were balanced: on the
  global-route estimate it padded 198 registers, which the routed layout
  did not need,
* rounds of 0.2 ns pads (clkbuf_2) with a new estimate after each, at the
  tree stage and at global routing: 101 and 76 pads, and the routed layout
  came out with a mean of 3.92 ns, 0.63 ns of skew and 1,204 cells,
* a 220 ps slew aim with those rounds: the builder's latest tree moved
  from 4.23 to 4.61 ns on the tree stage's estimate and its cells fell by
  only about 60, against 173 pads.

Figures
-------

Both layouts with ``make clock-report`` (ss, extracted by the flow, each
register's arrival the middle of its early and late rising arrival) and
sign-off's ``slack``, ``clocks``, ``electrical``, ``sdc`` and ``constrained``
checks (so4: the full run; ct1: run ``so_t1`` on the layout of 7e47ec0).
The clock power is the tree cells' share of sign-off's workload power.

.. list-table::
   :header-rows: 1

   * - Figure
     - so4 (4246454)
     - ct1 (7e47ec0)
   * - Tree cells on ``clk``
     - 2,121 buffers
     - 1,110 (32 trunk inverters, 13 gate-net inverters, port buffer, 81
       pads, 983 from the builder)
   * - Mean insertion delay at ss
     - 4.82 ns (sign-off 4.86)
     - 3.64 ns (sign-off 3.67)
   * - Earliest to latest sink at ss
     - 4.46 to 5.16 ns
     - 3.34 to 3.80 ns
   * - Skew at ss
     - 0.70 ns (sign-off 0.67)
     - 0.46 ns (sign-off 0.45)
   * - Worst skew inside one gated group
     - 0.17 ns
     - 0.05 ns
   * - Clock slew at tt (sign-off)
     - 99 ps
     - 116 ps
   * - Port registers from the mean arrival (sign-off)
     - 0.306 ns
     - 0.220 ns
   * - Setup slack, worst mode at ss (sign-off)
     - +1.884 ns
     - +2.161 ns
   * - Hold slack at ff (sign-off)
     - +0.086 ns
     - +0.056 ns
   * - Hold buffers added by the flow
     - 1,144
     - 790
   * - Tree cells' power at the workload
     - 14.2 mW of 124.0 (11.4%)
     - 13.1 mW of 122.8 (10.7%, so5)

What is still open
------------------

Two targets are missed: skew is 0.46 ns against 0.4, and the tree has
1,110 cells against fewer than 1,000. At the 190 ps slew aim a leaf drives
11 to 18 registers, the builder joins leaves in levels of three to six, and
its trees differ in depth by up to 1.4 ns, which the pads make up in steps
of 0.41 ns. The earliest sinks are the ``clk0`` pins of SAD0 and SAD2 on the
die-edge side of their macros. A finer padding step or a trunk that reaches
further down were not tried in this run.

``scripts/clock_report.tcl`` stops on a power file that lacks a tree cell;
run with the power file of so4 on the ct1 layout it failed with "1185 clock
cells missing", as it should.

Release 1.1: a deeper trunk and fine balancing (ct2, ct3)
---------------------------------------------------------

The spares changed the placement, and with the ct1 tree the first layout
with spares (sp1, commit f4e85e1) came out with 0.68 ns of skew, 1,199
tree cells and a mean insertion of 3.71 ns. Its arrivals showed where the
skew came from. The tree means still spread by 0.39 ns after the 0.41 ns
pads, the latest tree being a small gated one that a grt pad had pushed
past the rest, and four SRAM clock pins came 0.2 to 0.25 ns before the
earliest flip-flop (``u_sad2/clk1`` at 3.26 ns against 3.50 ns).

Two structural attempts followed, each routed from the same placement.

* ct2, a trunk that reaches further down: 16 columns by 4 rows of taps (64,
  of which 52 had sinks once the unused ones were removed), so that the
  builder's trees below were smaller. It needed 137 pads at the tree stage
  and 82 at global routing, because smaller trees differ more in depth
  with their sink counts, and routed with 0.58 ns of skew and 1,514 cells.
  Sign-off's ``slack``, ``clocks``, ``electrical`` and ``power`` passed
  on it (run ``so_ct2``).
* ct3, fine balancing on the ct1 trunk: the coarse pads as before, then
  on a fresh estimate a pad of clkbuf_1, clkbuf_2 or clkbuf_4 for each tree
  still more than 0.08 ns early, chosen by trying each, and pads of their
  own for early SRAM clock pins (``doc/specification.rst``, Latency and skew
  budget). Three routed runs on the sp1 placement gave 0.418, 0.499 (coarse
  pads rounded down) and 0.429 ns of skew (clock wires estimated at the
  extracted 0.168 fF/um instead of the signal average of 1.56), with
  1,201 to 1,276 cells and a mean insertion of 3.94 to 4.01 ns.

ct3 is kept, without the clock wire estimate, which raised the mean above
4.0 ns and did not reduce the cells. The table compares ct1 with ct3 on the
layout of the final run so6.

.. list-table::
   :header-rows: 1

   * - Figure
     - ct1 (so5, 7e47ec0)
     - sp1 with the ct1 tree (f4e85e1)
     - ct2 (sp1 placement)
     - ct3 (so6)
   * - Tree cells on ``clk``
     - 1,110
     - 1,199
     - 1,514
     - 1,260 (45 trunk, 39 coarse and 95 fine pads, 1 SRAM pin pad)
   * - Mean insertion delay at ss
     - 3.64 ns
     - 3.71 ns
     - 3.73 ns
     - 3.90 ns
   * - Earliest to latest sink at ss
     - 3.34 to 3.80 ns
     - 3.26 to 3.94 ns
     - 3.35 to 3.93 ns
     - 3.61 to 4.03 ns
   * - Skew at ss
     - 0.46 ns (sign-off 0.45)
     - 0.68 ns (sign-off 0.46)
     - 0.58 ns (sign-off 0.48)
     - 0.43 ns (sign-off 0.52)
   * - Mean insertion in sign-off
     - 3.67 ns
     - 3.74 ns
     - 3.75 ns
     - 3.93 ns
   * - Worst skew inside one gated group
     - 0.05 ns
     - 0.04 ns
     - not measured
     - 0.07 ns
   * - Hold slack at ff (sign-off)
     - +0.056 ns
     - +0.073 ns
     - +0.072 ns
     - +0.082 ns
   * - Tree cells' power at the workload
     - 13.1 mW of 122.8
     - 13.6 mW of 123.2 (sign-off's clock power)
     - 15.2 mW of 124.9
     - 13.5 mW of 123.8 (10.9%)

What is still open
~~~~~~~~~~~~~~~~~~

Both targets are still missed in so6, skew by 0.03 ns and the cell count by
260. Sign-off's own skew figure disagrees with ``make clock-report`` (the
middle of each sink's early and late arrival on the flow's extraction) and
even ranks the trees the other way: 0.46 ns for the ct1 tree on the sp1
placement, 0.48 ns for ct2 and 0.52 ns for ct3, against 0.68, 0.58 and
0.43 ns. The two measures were within 0.01 ns of each other in so5.
The specification's target is held to ``make clock-report``, on which ct3
is the best tree, and it was kept on that measure. On sign-off's measure it
is the worst of the three, and its 0.2 ns of extra insertion delay buys
nothing there. The earliest sinks are three flip-flops and the ``clk0`` pin of the
line memory on one leaf at the west end, at 3.61 ns. Without that leaf the
sinks span 3.69 to 4.03 ns, 0.35 ns. Fine balancing works on estimates,
which place a tree's mean within about 0.15 ns of the routed one, and
balances whole trees, not single leaves. A balancing pass on the routed
database, with extracted arrivals and an incremental route, would remove
both limits; it needs room for the pads among the fill cells and was not
tried. The cells are set by the builder: about 1,000 of the 1,260 are its
leaves and levels at the 190 ps slew aim, and the pads add what balancing
needs.

Sign-off's skew figure
^^^^^^^^^^^^^^^^^^^^^^

Run ck1 on the release 1.1 layout (DEF MD5
3e384673a55bc18273515a73279e9c13) is sign-off's ``clocks`` check alone on
the layout of so6. It passed all 24 items and gave so6's figures again:

.. code-block:: text

   pass tree/func: 8238 clock pins
   pass port_skew/func/ss_100C_1v60/clk: 0.2133 ns (at most 0.5), u_capture.cap_l_c[4]$_DFF_P_/CLK at 3.72, mean 3.933; 0 of 96 port registers over
   figures: ... clock_latency_ns=3.933 clock_skew_ns=0.5174 port_skew_ns=0.2133 clock_slew_ps=112.02

Sign-off extracts the layout itself at each corner, times it with
propagated clocks and on-chip variation, and lists one arrival for each sink
of each clock. Its sinks are the clock pins of the flip-flops that a clock
reaches, 8,174 on ``clk`` and 48 on ``reg_clk``. The 16 SRAM clock pins are
among the 8,238 pins of the tree item but are not sinks, and neither are the
clock gates or the 298 spare flip-flops, whose clocks are tied. A sink's
arrival is its rising arrival without the derate. On a tree of standard
cells this is exactly the middle of the early and late arrival, since in
the run's setup and hold paths every late clock arrival is 1.050 times the
listed one and every early arrival 0.950 times (``u_reset_clk.released``,
for example, at 4.140 ns late against 3.943 ns listed). No reconvergence
credit enters an arrival. ``clock_skew_ns`` is the latest sink of ``clk``
less the earliest at ss, and ``clock_latency_ns`` is their mean. Both are
the same in the three modes. The slew figure is taken at tt.

The arrival and the corner are therefore those of ``make clock-report``.
Two things differ: the clock report also counts the SRAM clock pins, and it
reads the flow's extraction. On sp1 the SRAM pins account for the gap. Four
of them came 0.2 to 0.25 ns before the earliest flip-flop and gave 0.68 ns,
while the flip-flops alone spread from 3.50 to 3.94 ns, 0.44 ns, against
sign-off's 0.46 ns. The earliest sink of ct2 was not recorded, so its gap is
not split. On the release 1.1 layout the SRAM pins lie inside the
flip-flops' range (3.61 to 3.91 ns), and the whole gap comes from the
extraction. The table compares the two on that layout.

.. list-table::
   :header-rows: 1

   * - ``clk`` at ss
     - ``make clock-report``
     - Sign-off, ck1
   * - Sinks
     - 8,174 flip-flops and 16 SRAM clock pins
     - 8,174 flip-flops
   * - Extraction
     - the flow's, with no resistance in the vias
     - its own, with the PDK's resistance for each via cut
   * - Earliest sink
     - 3.606 ns (``u_estimator.u_decimator.across_column[0]``)
     - 3.560 ns (the same flip-flop)
   * - Latest sink
     - 4.031 ns (``u_settings.u_pending_budget_far.q[11]``)
     - 4.077 ns (``u_resampler_r.u_chroma.coefficient[2][2]``)
   * - Mean insertion delay
     - 3.900 ns
     - 3.933 ns
   * - Skew
     - 0.425 ns
     - 0.517 ns

The technology LEF that the flow reads gives the via cuts no resistance.
Sign-off sets the PDK's values before it extracts, from 9.3 ohm for an mcon
cut down to 0.38 ohm for a via4 cut. Its clock nets carry 331 kohm in all
against 150 kohm on the flow's extraction, and the upper trunk nets of the
east half (``h1``, ``h10``, ``h11``) carry 8 to 10% more capacitance. Sink
by sink, sign-off's arrivals differ from the clock report's by -0.05 to
+0.12 ns. The ungated trees below the west taps move by -0.05 to
+0.02 ns, and those below the east taps come 0.02 to 0.11 ns later. The
change follows the east half of the trunk rather than the pad chains. The
three east taps with a single pad (``h1001``, ``h1100``, ``h1101``) move by +0.04 to
+0.11 ns, and ``h0001`` and ``h0011``, with four pads each, come earlier.
The balancing pass set ct3's pads on the flow's extraction, which leaves
these delays out, so fine balancing there does not carry over to
sign-off's measure.

On sign-off's measure the ct1 tree is the better one, at 0.45 ns on the
1.0 layout and 0.46 ns on the sp1 placement, against 0.48 ns for ct2 and
0.52 ns for ct3. On sp1 it also has 0.19 ns less mean insertion delay than
ct3 and 61 fewer cells. Sign-off leaves out the SRAM clock pins, which set
the ct1 tree's figure in ``make clock-report`` and which ct3 pads, and it
moves the east trees of ct3 later than the balance that the fine pads were
set to. On sp1 sign-off's figure was only 0.02 ns above the flip-flops'
spread on the flow's extraction. Neither tree meets 0.4 ns on sign-off's measure. The tree lies in
the base layers and cannot change in a metal-only release, so release 1.1
keeps ct3, and the choice of tree goes to the next release that changes the
base layers.

Not traced: why the upper east trunk nets carry more capacitance on
sign-off's extraction, and why the two measures agreed in so5, whose
layout was not measured again.

Release 1.3: gated trees first (ct4)
------------------------------------

With the flag delays' 48 gates the tree has 86 clock gates, and 7,646 of
the 8,376 flip-flops sit behind them. On ``clk`` the gated trees are now the
tree. Run I5 measured 4.53 ns of mean insertion and 1,880 tree cells. The
figures below are from the flow on this machine, from the tree stage's
placement estimate unless marked routed.

Where the time and the cells went
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On main (06818b8) the trunk reaches its taps at 2.27 ns. The gates' own
nets then take the builder three to four levels to spread over a column
(``clk_trunk_h01_large``, 10 gates, 1.81 to 3.19 ns; ``clk_trunk_h100_small``,
31 gates, 2.32 to 3.40 ns). The drive-1 gate adds 0.24 to 0.45 ns, and its
tree three to five levels more, even for 20 registers. Every one of these
trees, and the builder's trees below the taps, starts with a root buffer
that has a single load. The latest tree, ``u_difference_gate`` with 233
registers, reads as follows.

.. code-block:: text

   clk_trunk_h01_large_0/Y      1.810   two inverters above the taps
   clkbuf_leaf_4_..._large/Y    3.194   four levels over 10 gates
   u_difference_gate/GCLK       3.643   sdlclkp_1 into a clkbuf_8 root
   clkbuf_0__00490_/X           4.222   root buffer, 0.58 ns
   clkbuf_leaf_0__00490_/Y      5.051   three levels to the registers

Without balancing the ungated trees end at 2.81 to 3.76 ns and the gated
ones at 4.0 to 5.05 ns. Balancing brought all 102 trees up to the latest with
214 coarse and 261 fine pads at the tree stage (mean 5.04 ns, 2,050 cells)
and more at global routing. Of the 1,575 cells before the pads, 1,125 were
behind the gates.

Changes
~~~~~~~

* The builder's root buffer is taken out where its driver, a trunk
  inverter or a gate, then holds the first level within 0.25 ns (55 of 111
  trees).
* The gates are placed at drive 4 (``sdlclkp_4``), so that they drive
  their first level.
* Leaf clusters of up to 24 registers over 200 um instead of 30 over
  120 um.

At the tree stage the latest tree moved from 5.30 to 4.60 ns (late
arrival), the pads fell to 137 coarse and 166 fine, and the mean to
4.39 ns.

.. list-table::
   :header-rows: 1

   * - ``clk`` at ss
     - main, 06818b8
     - ct4, ff6149c
   * - Tree stage: mean insertion
     - 5.044 ns
     - 4.386 ns
   * - Tree stage: cells (behind the gates)
     - 2,050 (1,483)
     - 1,619 (1,202)
   * - Tree stage: pads
     - 475
     - 303
   * - Routed: mean insertion, flow / sign-off
     - 4.53 ns (I5)
     - 4.206 / 4.206 ns
   * - Routed: skew, flow / sign-off
     - 0.299 / 0.2987 ns (I5)
     - 0.383 (flip-flops 0.355) / 0.355 ns
   * - Routed: cells (behind the gates, outside them)
     - 1,880 (1,226, 654) (I5)
     - 1,706 (1,273, 433)
   * - Clock slew at tt (sign-off)
     - not measured
     - 135 ps
   * - Setup at ss, worst mode (sign-off)
     - +1.94 ns (I5)
     - +1.049 ns
   * - Hold at ff (sign-off)
     - not measured
     - +0.080 ns
   * - Tree cells' and gates' power at the workload
     - 9.3 mW (a run like I5)
     - 10.31 mW of 108.70 (sign-off ``clock_power_mw`` 10.35)

The ct4 column is sign-off run ``hclk2_1`` (``slack``, ``electrical`` and
``clocks``) and ``hclk2_2`` (``power``) with ``make clock-report`` on the
same layout (DEF MD5 5501f258b4f1c220235c1af1d882acf0). ``clocks`` and
``slack`` passed. ``electrical`` failed on the slew of 8 signal pins,
worst 0.62 ns at ``_41923_/Y`` (an ``o21ai_1`` driving an ``xor2_4``).
On main and on every layout of this run, power recovery stopped with slew
violations on signal nets (0.54 ns behind ``remap27001`` on main), so these
layouts were finished by running that stage again by hand and keeping its
database. The worst setup path is ``rst_n`` to the gate of
``u_resampler_l.u_luma.u_pipeline_gate`` in the scan modes, under the
1.1 ns guard. On a layout with the same tree and other fine pads, that path
had 1.76 ns and the flow's worst setup was 1.31 ns, so the figure moves with the
reset net's repeaters more than with the tree.

What failed
~~~~~~~~~~~

* Every gate on the large nets: those nets' trees grew to five levels
  (48 gates on ``h10_large``) and the latest tree came at 5.07 ns.
* A second builder call for the gates' nets with wider clusters: it traced
  through the gates that were already built (3,530 sinks on one net) and
  moved SRAM clock pins to 4.33 ns.
* ``-balance_levels``: no change. Small nets split by row: the same latest
  tree and 71 more pads. Roots taken out up to 0.30 ns: 81 out, the same
  latest tree and more pads. Clusters of 300 um: latest tree 4.82 ns.
* Clusters of 40 registers: one leaf drove 25 registers, over the fanout
  limit of 24, and power recovery stacked six ``buf_8`` ahead of it
  (5.15 ns at those registers).
* Fine pads kept from overshooting the latest tree by more than 0.02 ns:
  87 to 64 pads at global routing and 4.14 ns of mean, but the flip-flops spread over
  0.454 ns, since a tap tree was left 0.45 ns early. Not kept.

Still open: mean insertion (4.21 against 4.0 ns) and the cell count
(1,706 against fewer than 1,000). The latest trees now have different
causes. At the tree stage six trees end within 0.04 ns of each other:
two flag-delay timing gates, whose clock pins the builder reaches about
1.1 ns after the small nets' inverters, the two resampler window gates
(five levels), a field gate and the divider's gate. Each trunk stage costs 0.3 to 0.4 ns. The pads, 303 at the
tree stage and 87 at global routing, are the largest share that a
structural change could still remove. The drive-4 gates cost setup time at their
enable pins (0.264 against 0.207 ns at ss in the Liberty's first entry)
and probably part of the 1 mW of tree power over the earlier run, which
was not split by cell.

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

Release 1.3: one extraction for the flow and sign-off (ct4 to ct11)
-------------------------------------------------------------------

The runs below build the release 1.2 RTL with ``make flow``. Sign-off's
figures come from ``signoff run signoff/sinopia_dbc.toml --only clocks``
(ck2 to ck5) and ``--only power`` for the tree's power, each run with its
own ``--out`` folder. The flow's come from ``make clock-report`` (with
``CLOCK_POWER`` set to the power run's ``power/instances.tsv``) and
``make clock-compare CLOCK_SIGNOFF=`` the sign-off run's folder.

Cause of the difference
~~~~~~~~~~~~~~~~~~~~~~~

Run ck2 is sign-off's ``clocks`` check on the layout of 95bbf0a (the ct3
tree). Its SPEF and the flow's were compared net by net. Both extract the
same DEF with the same rules file (``rules.openrcx.sky130A.max.calibre`` at
ss, model 0), neither has metal fill, and sign-off keeps OpenRCX's default
coupling threshold of 0.1 fF. Three things differed.

* The finish stage extracted in the router, whose extraction is an engine
  of its own, not OpenRCX. With the same rules and cuts it gave the clk nets
  from 22% less to 38% more capacitance than sign-off, 13% more at the
  median. Leaves with many pin vias came out high and the long met3 runs of
  the trunk low, most of it in coupling: ``clk_trunk_h11_0_out`` had 71.0 fF
  with 27.0 fF of coupling against sign-off's 79.1 and 32.7 fF, and the
  other upper east trunk nets (``h1``, ``h10``, ``h110``, ``h1100``,
  ``h1111``) 2 to 14% less. Over all nets it gave 10% more (501.7 against
  455.8 pF).
* The router's extraction takes each metal layer's resistance from
  ``set_layer_rc``, which the flow sets from the LEF for its estimates,
  instead of from the rules: 149 kohm on the clk nets, 239 kohm without
  those settings.
* The flow's technology LEF gives the cuts no resistance. Sign-off sets the
  kit's nominal value for each cut before it extracts, at every corner.

Neither the threshold (``-coupling_threshold 0.1``), the context depth, the
coupling reach, reading the DEF instead of the database, nor the router's
older extraction engines brought its capacitance to sign-off's. With the cut
resistances and without the estimate's layer values the router's SPEF still
put the flip-flops' arrivals -0.043 to +0.077 ns from sign-off's.

Fix
~~~

Every stage reads the resistance of each cut layer from the kit's nominal
technology LEF (``sky130_fd_sc_hd__nom.tlef`` in ``libs.ref``: 9.30 ohm for
mcon, 4.50 for via, 3.41 for via2 and via3, 0.38 for via4), sets it in the
loaded technology and gives it to the estimates with ``set_layer_rc -via``.
The finish stage and the typical view write the DEF and extract it in
OpenROAD (``extract_layout`` in ``flow/common.tcl``; ``tools/README.rst``
gives the reason for the change of tool). The flow's ss and ff SPEF of the
routed layout are then byte for byte sign-off's, apart from the header, and
so is the typical view's SPEF (``make views``, checked on ct11).

``make clock-compare CLOCK_SIGNOFF=DIR`` runs the clock report on the
flow's ss SPEF and on the one in a sign-off run's folder, and lists every
flip-flop clock pin with both arrivals and their difference
(``build/flow/reports/clock_compare/table.txt``). It fails above 0.03 ns
(``CLOCK_COMPARE_LIMIT``). The clock report stops when a net of the clk
network has no parasitics in the SPEF or the file is missing.
``make test-clock-compare`` shows both stops and the comparison's refusal
of a listing with a line cut short. Given ck2's SPEF, which is of another
layout, with the ct11 layout the report stopped with "1127 clk nets without
parasitics", and with ``CLOCK_COMPARE_LIMIT=-0.001`` the
comparison failed as it should.

.. list-table::
   :header-rows: 1

   * - flip-flop clock pins at ss, sign-off less flow
     - before (95bbf0a, ck2)
     - after (8037e16, ck3)
   * - sinks compared
     - 8,174
     - 8,174
   * - difference
     - -0.027 to +0.091 ns
     - 0.0000 ns (largest +0.0000)
   * - skew, flow / sign-off
     - 0.417 / 0.406 ns
     - 0.384 / 0.384 ns
   * - mean insertion, flow / sign-off
     - 3.958 / 3.997 ns
     - 3.898 / 3.898 ns

The 1.2 layout of 95bbf0a reads 0.423 ns of skew in ``make clock-report``,
whose SRAM clock pins then lay 3.760 to 4.183 ns.

The tree on the agreed measure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one extraction, ``make clock-report`` and sign-off's
``clock_skew_ns`` differ only by the SRAM clock pins, which the clock report
counts and sign-off does not. Run ct4 is the ct3 tree on the flow of
8037e16. Run ct5 rebuilt the ct1 tree (no fine balancing, coarse pads
rounded to the nearest step) from the same commit. On the agreed measure
ct1 is now the worse tree: 0.521 ns against 0.384 ns. Its lead in ck1 came
from the router's extraction, not from the tree.

The trials after ct4 each changed one thing, judged on the arrivals of the
run before.

* ct6: a tap with fewer than 12 sinks hands them to the nearest tap with
  more. Three taps in the shadow of SRAMs had only an SRAM clock pin or
  three sinks, each behind three coarse and two to four fine pads. Trunk
  inverters that drive nothing (the gate inverters of nodes with no gate
  nearest) are removed too.
* ct7: the estimates' wire averages measured on the new extraction
  (0.169 fF/um and 2.17 ohm/um at ss, 0.142 fF/um and 1.64 ohm/um at ff,
  against 0.184 and 1.56, 0.148 and 1.07 from the router's extraction).
* ct8: the builder given inverters only, because a clkbuf_8 draws about
  3.6 times the internal power of a clkinv_8 (5.2 against 1.45 uW on
  average at the workload in ct7).
* ct9: ct8 without the hand-over of ct6; ct10: ct8 with no non-default
  rule on the clock nets (``-apply_ndr none``).
* ct11 (286c2b1): ct4 with only the removal of trunk cells that drive
  nothing (9 clkinv_8).

.. list-table::
   :header-rows: 1

   * - Run
     - Skew, flip-flops (sign-off's measure)
     - Skew with SRAM pins (clock report)
     - Mean insertion
     - Tree cells (behind gates)
     - Tree power
     - Setup ss / hold ff (flow)
   * - ct4 (8037e16)
     - 0.384 (sign-off 0.384, ck3)
     - 0.384
     - 3.898
     - 1,218 (448)
     - 13.503 mW of 123.45
     - +1.657 / +0.079
   * - ct5 (ct1 tree on 8037e16)
     - 0.521
     - 0.558
     - 3.701
     - 1,152 (403)
     - not measured
     - +1.795 / +0.080
   * - ct6
     - 0.388
     - 0.439
     - 3.817
     - 1,186 (442)
     - not measured
     - +1.906 / +0.080
   * - ct7
     - 0.351 (sign-off 0.351, ck4)
     - 0.351
     - 3.990
     - 1,345 (551)
     - 13.517 mW of 123.92
     - +1.851 / +0.062
   * - ct8
     - 0.427
     - 0.448
     - 3.733
     - 1,198 (432)
     - 13.272 mW of 122.93
     - +1.512 / +0.083
   * - ct9
     - 0.374
     - 0.470
     - 3.737
     - 1,199 (430)
     - 13.247 mW of 123.20
     - +1.933 / +0.082
   * - ct10
     - 0.392
     - 0.414
     - 3.716
     - 1,198 (432)
     - not measured
     - +1.453 / +0.084
   * - ct11 (286c2b1)
     - 0.324
     - 0.363
     - 3.802
     - 1,201 (439)
     - 13.436 mW of 123.40 (10.9%)
     - +2.183 / +0.078

Skew and insertion delay are at ss in ns, tree power at the workload from
sign-off's ``power`` check (``make clock-report CLOCK_POWER=...``). The
trials were built from c5848ed with the changes named, and only ct11 was
committed.

The spread of these runs, 0.32 to 0.52 ns on the flip-flops, is the error
of the estimates that the trees are balanced on. On the routed ct4 layout
the global-route estimate put each tree's mean late arrival 0.42 to 0.78 ns
above the extraction (standard deviation 0.086 ns over 38 trees), and the
placement estimate 0.06 to 0.47 ns above. The wire averages of ct7 moved
the global-route error to 0.26 to 0.59 ns but did not narrow it. The
estimate overrates most the compact trees west of the centre and the
single SRAM pins at the end of long legs, and least the small gated trees
of ``u_settings``, whose long leaf wires carry more resistance than the
estimate gives them (the extracted leaves average 2.9 ohm/um with their pin
vias). Taking the non-default rule off the clock nets (ct10) did not change
the picture. Each change of the tree therefore lands the tree means anywhere in
this band, and the SRAM pins alone on a tree (ct9) or handed to a tree
that came out early (ct6, ct8) set the clock report's figure. ct11 meets
both skew targets by where it landed, not by a margin that the balancing
controls. A balancing pass on the routed layout, with the extraction that
sign-off reads, would remove the band; it needs an incremental route of
the pads and was not tried.

The cell count is set by the builder's leaves. At the 190 ps slew aim a
leaf drives 9 to 13 flip-flops (``CTS-0016`` fanouts), so the 8,174
flip-flops need about 750 leaves and the builder about 1,030 cells, to
which the trunk adds 36 and balancing about 140 pads. A wider cluster
(200 um against 120 um, tree stage only) gave the builder 1,138 cells
instead of 1,032, and inverters alone (ct8) left the count where it was.
The gated subtrees hold 439 of ct11's 1,201 cells (762 without them). In
ct4 the small gates of ``u_settings`` took up to 9 cells each for 8 to 16
flip-flops spread over up to 600 um of wire. A higher slew aim is the remaining
lever: sign-off's clock slew at tt was 110 to 116 ps against its 150 ps
limit in these runs, but ct3's trial at 220 ps cut only about 60 cells and
added 0.38 ns of insertion delay. It was not tried again.

ct11 is kept. Sign-off's ``clocks`` and ``power`` checks on its layout
(run ck5) passed and gave:

.. code-block:: text

   figures: clock_latency_ns=3.802 clock_skew_ns=0.3242 port_skew_ns=0.1476 clock_slew_ps=113.12 power_mw=123.40

``make clock-compare`` on that run lists the 8,174 flip-flops from 3.628 to
3.953 ns on both extractions, with a largest difference of 0.0000 ns.

What failed or was left open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Fewer than 1,000 tree cells: missed in every run (1,152 to 1,345).
* Tree power below 13.5 mW: ct4 read 13.503 mW and ct7 13.517 mW; the
  inverter-only builder of ct8 and ct9 brought it to 13.25 to 13.27 mW but
  missed a skew target.
* Balancing on the routed layout: not tried.
* The metal-only fix stages of release 1.2 (``flow/eco_finish.tcl``) still
  extract in the router; they were not run in this series.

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

On the release 1.3 layout
~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-compare CLOCK_SIGNOFF=build/signoff/sinopia_dbc`` on the
layout of sign-off run so8 (53e2e9a) compared all 8,376 flip-flop clock
pins at ss: the largest difference between sign-off's arrival and the
flow's is +0.0000 ns (limit 0.03 ns), and both give a mean of 4.222 ns and
a skew of 0.313 ns. ``make clock-report``, which also counts the 16 SRAM
clock pins, reads 0.443 ns, since those pins come at 3.892 to 4.207 ns.
The tree has 1,710 buffers and inverters, 1,279 of them behind the 86
gates, and draws 10.34 mW (sign-off's ``clock_power_mw``).

Release 2.3: large gates on runs of their own, balancing on the routed layout (ct12 to ct15)
-------------------------------------------------------------------------------------------

Release 2.2's layouts, made from 4201f3d, had the ``clk`` tree at 4.567 ns
of mean insertion, flip-flops from 4.311 to 4.745 ns (skew 0.434 ns),
0.467 ns with the SRAM clock pins, and 1,851 buffers and inverters with
the 86 gates (``make clock-report``, flow's extraction at ss); the grade
4.28 ns and 0.558 ns. Every figure below is ``make clock-report`` (the
grade's ``make grade-clock-report``) on the flow's routed layout, and the
tree-stage figures are from the stage's log. The block's placement is the
same in every run.

Where the 0.5 ns came from
~~~~~~~~~~~~~~~~~~~~~~~~~~

At release 2.2's tree stage the latest trees were the matcher's sequence
gate (197 flip-flops, 4.861 ns) and the loop unit's gate (581, 4.725 ns),
then the matcher's low, high and hold gates (4.57 to 4.61 ns); the other
trees ended at 2.49 to 4.43 ns, so all of them, the 16 taps' trees among
them, were padded up to 4.861 ns: 229 coarse and 246 fine pads. All six
latest gates hung on the h01 large net, over which the builder had put
three levels for its eight gates spread across a quarter of the band; it
brought their clock pins to 2.92 to 3.00 ns, where the resampler gates
hung on the h10 large net alone got theirs at 1.88 ns. The gates' own
trees then took 1.2 to 1.5 ns.

The same flow on release 2.1's netlist (f6ce67c synthesized again, placed
and built to the tree stage with 2.2's scripts) gave that large net two
levels (clock pins at 2.46 to 2.53 ns) and a latest tree of 4.33 ns. So
the synthesis change moved the gates, and the shared tree over them turned
the move into half a nanosecond on every register.

The synthesis change itself: 2.2's RTL gives 42,539 instances against
39,564 for 2.1's, with the same 8,429 registers and 86 gates. Inverters go
from 2,556 to 6,148 and the other logic from 28,257 to 27,485 cells:
1,408 pairs of one inverter driving only another (174 in 2.1), 1,033 of
them with the second driving fewer than five pins, mostly behind weak
cells (``o21ai_0``, ``a21boi_0``, ``nor2_1``). The synthesis estimate's
area is 0.38% larger and the routed cell area within 0.2% of 2.1's. The
synthesis script and the cell list are unchanged, so these pairs are the
synthesis's own choice of drive on the changed RTL. No synthesis setting
was tried against them: with the tree no longer depending on where the
large gates fall, synthesis was left as it is.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree stage
     - Routed: mean, flip-flops, with SRAM pins, cells
   * - ct12 (0a48e88)
     - each gate of more than 100 flip-flops on a run of its own from one
       inverter at the node of its large net (a first try that fed the
       runs from the node's net itself loaded it with eight more inputs and
       made the whole trunk 0.36 ns slower)
     - latest tree 4.410 ns (sequence gate), 119 coarse and 162 fine pads
     - 4.220 ns; 3.796 to 4.449 ns (0.653 ns); 0.653 ns; 1,695 + 86
   * - ct13
     - the timing ECO stage balances the trees on the extraction first
     - as ct12
     - 4.216 ns; 4.076 to 4.330 ns (0.254 ns); 0.523 ns (one SRAM pin
       padded twice, once on its own and once with its tap's tree);
       1,722 + 86
   * - ct14
     - global routing pads nothing
     - as ct12
     - 4.006 ns; 3.860 to 4.107 ns (0.248 ns); 0.581 ns (two SRAM pins
       padded on top of their taps' trees); 1,596 + 86
   * - ct15 (8152815)
     - an SRAM pin counts the shift planned for its tree
     - as ct12
     - 4.005 ns; 3.860 to 4.107 ns (0.248 ns); 0.248 ns (SRAM pins 3.945
       to 4.106 ns); 1,589 + 86 = 1,675
   * - grade, 8152815
     - the same scripts
     - latest tree 4.638 ns, 162 coarse and 234 fine pads
     - 4.187 ns; 4.033 to 4.335 ns (0.301 ns with the SRAM pins,
       4.093 to 4.281 ns); 1,815 + 86

In ct12 the spread came from the estimates that the trees are balanced on.
Against the routed layout, the global route's estimate was late by
0.563 ns on the taps' trees and 0.425 ns on the gates' (spread 0.098 and
0.074 ns), and the tree stage's placement estimate by 0.123 ns on the
taps' (spread 0.135 ns) and 0.005 ns on the gates' (0.074 ns). The tap
h0011's tree came 0.43 ns earlier than the tree stage had it and two
settings gates 0.23 ns later than the mean. So global routing's 108 pads
followed an error larger than a fine pad, and ct13 to ct15 balance on the
extraction instead. In ct15 the ECO made 21 edits (nine pads at six
taps, one at each of two gates and of three SRAM pins, and one pad taken
out at each of ten gates). On the new extraction no endpoint was under
the setup guard or the hold margin, and the timing round took four clock
drivers one size up for slew (two of the new SRAM pads among them); the
router left 0 violations and 0 antenna nets.

Against release 2.0's figures (4.22 ns, skew 0.313 ns over the flip-flops
and 0.443 ns with the SRAM pins, 1,796 cells) ct15 is better on each; the
4.0 ns target is missed by 0.005 ns and the 1,000-cell target by 675. The
grade's 4.187 ns and 0.301 ns are within release 2.0's 4.30 and 0.488 ns.
Its latest tree at the tree stage is a flag segment's timing gate on the
h101 small net, whose builder tree put its root 390 um north of the
net's inverter and came back to the gate: clock pin at 3.57 ns, where the
other small gates have 3.0 to 3.2 ns. That was not changed.

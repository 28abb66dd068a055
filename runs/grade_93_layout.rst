==========================================
Speed grade 93: the grade laid out to GDS
==========================================

Release 2.0 lays the 92.8125 MHz grade out on the block's floorplan (the 1.1
die, SRAM places, pins, grid, spare islands and clock plan) with its own
netlist: the RTL with ``LUMA_LEVEL_STAGE``, synthesized at the grade's SDC.
``make grade-flow`` builds it in ``build/grade93/flow`` with three settings
that the block does not use: the reset tree stage ``3_1_reset``
(``runs/grade_reset_tree.rst``), setup repair aimed at the 1.1 ns guard
plus 0.2 ns (``GRADE_SETUP_MARGIN``), and the timing ECO stage ``4_4_eco`` on
the routed database. Every stage saves its database and runs again only
when the content of its inputs changes, as the block's do.

Synthesis
=========

The grade's netlist has 39,229 cells, 8,530 of them registers, and an area
of 2,386,789.5 um2, and meets synthesis's estimate of 10.7744 ns with 0.02 ns
to spare. ``make grade-stage-registers`` shows the stage by unit against the
block's netlist::

    unit                                  base  setting  added
    u_resampler_l                          433      444    +11
    u_resampler_l.u_chroma                 224      225     +1
    u_resampler_l.u_luma                   524      565    +41
    u_resampler_r                          433      444    +11
    u_resampler_r.u_chroma                 224      225     +1
    u_resampler_r.u_luma                   524      565    +41
    total                                 8424     8530   +106
    PASS: the level stage stands in both luma filters and nowhere else

The 41 of each luma filter are the two 20-bit parts of the level sum and one
more settle-count bit, the 11 of each resampler the chroma result register
and the late activity flag. ``make grade-equivalence`` proved the netlist
equal to the RTL at the setting (``EQUIVALENCE PASS``, 8,736 registers
paired, with the clock gates' latches).

Layouts
=======

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Setup at ss, func / shift / capture
     - Result
   * - t1
     - first stage (five pair sums registered), no reset tree, repair at
       1.3 ns
     - +0.567 / +1.092 / +0.567 at global route; 18 / 1 / 19 under the guard
     - the luma level adder unchanged: 28 cells, 9.32 ns of logic from
       the new register to ``level``. Power recovery stopped on a
       balancing pad over the slew limit, which it may not resize
   * - t2
     - the stage cuts the level adder, no reset tree
     - +1.435 / +1.448 / +1.435 at global route; none under the guard
     - every class over 1.3 ns at global route with sizing alone
   * - t2, tree
     - t2 with the first form of the reset tree, to GDS
     - sign-off +1.211 ns, hold +0.084 ns
     - ``slack`` and ``electrical`` passed
   * - f1, g1
     - the final reset tree, to GDS, and a whole sign-off run
     - +1.632 / +1.709 / +1.632 at global route, hold +0.110 ns; sign-off
       +1.211 ns
     - sign-off's ``clocks`` failed: 16 clock pins at 151.68 ps against
       150 ps at tt
   * - e1
     - the ECO stage taking clock slew too, on a copy of the folder's
       routed database (see below)
     - sign-off +1.203 / +1.204 / +1.203, hold +0.084 ns
     - ``slack``, ``electrical`` and ``clocks`` passed
   * - f2
     - ``make grade-flow`` again from repair on, with the ECO stage of e1
     - sign-off +1.247 ns, hold +0.081 ns
     - ``slack``, ``electrical`` and ``clocks`` passed; the layout that
       release 2.0 rebuilds

In t1 the luma level adder was still the worst path, because a register of
the five pair sums ahead of the adder leaves the adder whole. The stage was
changed to cut the adder in two (``rtl/polyphase_filter.sv``), which took
the luma class from +0.567 to +1.435 ns at global route. Power recovery
stopped twice in t1: it tried to resize a balancing pad that the tree marks
fixed (``ODB-0368``), and it held the layout to its 1.15 ns floor, which a
layout that comes in under it cannot meet. It now gives a balancing pad a
larger clock buffer where the pad's net breaks the slew limit, and a
layout that comes in under the floor may lose at most 50 ps.

g1 failed the clock slew at tt on the 16 scan flops behind one
``clkbuf_4`` pad of ``u_estimator.u_decimator.u_even_gate``, which repair
had made ``sedfxtp_4`` and so heavier on the clock::

    FAIL  clocks       21 of 24 items passed
            fail slew/func/tt_025C_1v80: 151.68 ps (at most 150), u_estimator.u_decimator.even_left[0]$_DFFE_PP_/CLK; 16 of 8530 pins over

The ECO stage now takes register clock pins over 0.215 ns at ss (150 ps at
tt times the 1.485 ratio that these leaves showed, less 3.5%) and gives
each such leaf's driver the next size of its kind. On a copy of the folder's routed
database it changed two pads to ``clkbuf_8`` and routed four nets again::

    eco: u_estimator.u_decimator.u_even_gate.u_cell_cts_pad324147 from sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkbuf_8
    eco: u_settings.u_read_data.u_clock_gate.u_cell_cts_pad124245 from sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkbuf_8
    cells_changed 2, nets_rerouted 4, router_violations 0, antenna_nets 0

and sign-off's ``slack``, ``electrical`` and ``clocks`` then passed (largest
clock slew at tt 131.47 ps).

While g1 ran on f1, a clock report was asked of the grade's folder without
the grade's settings on make's command line. Make then read the block's
stage list (no reset tree stage, repair at 0.05 ns, no ECO stage) and
rebuilt the folder's stages from repair on under g1. The checks of g1 that
read the layout after that point, and e1, whose routed database was copied
from the folder then, rest on that layout and not on f1. The DRC of g1 ran
on a copy of f1's GDS made before the rebuild. ``make grade-flow`` then
rebuilt every stage from repair on with the grade's settings (f2), and the
ECO stage changed three pads to ``clkbuf_8``. The release run rebuilt the
grade from a clean clone to the same DEF byte for byte (MD5
82e92535034bfbb86555e73b74809e50), and its whole sign-off is the grade's
record (``runs/release_2_0.rst``). ``make grade-clock-report`` now passes the
grade's settings, so a report cannot rebuild the folder. Run twice from the
same database, the repair stage gave the same DEF byte for byte.

Classes at global route (f2)
============================

From ``make grade-timing-only`` on f2's global route (the same figures as
measured on f1's) (the router's timer),
every named class in its worst mode:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Worst path
   * - resampler luma filter
     - +1.632
     - ``window_y[0][7]`` to ``u_luma.product_high[0][13]``
   * - resampler chroma filter
     - +1.838
     - ``u_chroma.product_low[1][1]`` to ``pair_sum[0][19]``
   * - matcher sums
     - +1.916
     - ``process_c`` to ``sums_high[16][12]``
   * - ``rst_n`` through the scan bypass (shift)
     - +1.709
     - ``rst_n`` to ``u_resampler_r.u_luma.u_pipeline_gate``
   * - ``reg_rst_n``
     - +8.910
     - ``reg_rst_n`` to ``reg_rdata[10]``
   * - SRAM read, half a cycle
     - +2.097
     - ``u_sad2.u_macro`` to ``stored2[12]``
   * - SRAM write
     - +2.103
     - ``forward_last`` to ``u_bank0.u_macro``
   * - ``vin_*`` at 4.31 ns
     - +2.064
     - ``vin_r_c[2]`` to ``cap_r_c[2]``
   * - ``vout_*`` at 4.85 ns
     - +2.803
     - ``de_stage[14]`` to ``vout_r_de``
   * - crossings, both ways
     - +8.041
     - ``hold_wdata[15]`` to ``acc_wdata[15]``

The reset tree's figures (``make grade-reset-report``): 2,845 recovery ends
at +2.038 ns, 70 clock gate enables at +1.709 ns, from 1.127 ns (nearest)
to 4.035 ns (farthest) after the pin, 3 to 12 stages, with 357
``clkinv_8``, 107 ``buf_8``, 70 ``nand2b_4`` and 70 ties.

Figures of the final layout
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Block (so9)
     - Grade
   * - cells after synthesis
     - 38,312
     - 39,229
   * - setup at ss, func / shift / capture (sign-off)
     - +1.206 ns worst
     - +1.247 / +2.588 / +1.247 ns (f2)
   * - hold at ff (sign-off)
     - +0.079 ns
     - +0.081 ns (f2)
   * - hold cells, share of cell area
     - 0.52%
     - 0.59% (178 cells)
   * - utilization (placed, floorplan check)
     - 45.44%
     - 45.52%
   * - ``clk`` mean insertion at ss, target 4.0 ns
     - 4.22 ns
     - 4.30 ns in sign-off and ``make grade-clock-report`` (missed)
   * - ``clk`` skew at ss, target 0.40 ns
     - 0.313 ns
     - 0.488 ns in sign-off and ``make grade-clock-report`` (missed)
   * - clock slew at tt, limit 150 ps
     - 136 ps
     - 120.04 ps (f2)
   * - spare reach, limit 180 um
     - 159.9 um
     - 159.9 um
   * - listed cells in the routed netlist
     - none
     - none (468,216 instances in the DEF)

The grade's skew comes from an ungated cluster around (1,350, 560 to
810 um), whose flops (``u_capture.cap_l_*``, the winner's valid flags) get
the clock from 3.94 ns (114 flip-flops before 4.05 ns) where the mean is
4.30 ns; the balancing pass evens out the trees' roots, not the leaves
within one tree. Sign-off's own clock checks pass (port skew 0.352 ns
against 0.5), and the project's targets of 4.0 ns and 0.40 ns stand missed
at both products.

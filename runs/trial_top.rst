============================
Trial top layout, tl1 to tl6
============================

The trial top ``sinopia_trial_top`` places the block from its hand-off views
(``build/views``: abstract, Liberty per corner, GDS) with one register stage
of each neighbour. Its layout flow is ``mk/top.mk`` with the stage scripts in
``flow/top/``. Each stage takes a second or two on the 954 cells of the top,
so the runs below were judged on the routed and extracted top, not at
placement. The block's layout was release 1.3's throughout (DEF MD5
09f8369f3a34a0704dccb92853a1bf8b).

Floorplan and grid (tl1)
========================

The die is the block plus a ring of 100.74 um (219 sites) west and east and
100.64 um (37 rows) south and north, 3,707.14 by 1,955.68 um. The block sits
at the ring's inner corner on the sites' and rows' grid, so the top's rows
and straps stay in step across it. Every top port stands on the die edge in
front of the block pin of its name, on the same layer, so each bus runs
straight through its stage.

The grid puts the top's met4 straps on the block's 90 um lines and its met5
straps on the block's 180 um lines. pdngen stops each strap short of the
block's obstruction, 0.6 um on met4 and 3.2 um on met5, so the first grid
left the block's supply pins cut off from the rest::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 1 block pins.
    The largest: (100.740, 100.640) - (3606.400, 1855.040) um, 0 cell and 1 block pins (first u_dbc/VDD).

``flow/top/pdn.tcl`` now reads the block's strap ends from the abstract and
puts a piece of each strap's own width from the block's edge to the top's
strap on its line. All 164 ends (9 met5 straps of each net at each side
edge, and the met4 ends) meet a top strap, and none had to run to the die
edge on its own. ``check_power_grid`` then finds both nets in one piece.

Clock trees (tl1 to tl3)
========================

The integration notes asked for a tree that takes the block's ``clk`` pin as
a sink with the models' insertion delay. The tree builder, given the pin and
the 96 stage registers, did not manage it: the formatter stage stands
beside the block's east edge, 5.4 mm round the block from the ``clk``
port, and the builder strung 31 levels of buffers without balancing them::

    [INFO CTS-0901]  Latency 5347.6 - 9649.9 ps, skew 4302.2 ps, largest slew at a register 180.1 ps
       3.18   10.13 latency (receiver to formatter), 6.96 skew

``flow/top/cts.tcl`` now builds the tree by groups. Each clock port gets a
``clkbuf_8`` that drives the block's pin, and each group of stage registers
(receiver, formatter, host) a root of its own with the builder's tree below
it. The formatter's root is fed by a way round the block's west and south
edges. Delay buffers at the roots, or ahead of the block's pin, then bring
every group's mean to the block's mean register arrival.

.. list-table::
   :header-rows: 1

   * - Way to the formatter
     - Formatter mean, placement estimate at ss
     - Aim (block)
     - Result
   * - ``clkbuf_8`` every 400 um (13 cells)
     - 7.35 ns
     - 4.64 ns
     - 2.7 ns late
   * - ``clkbuf_8`` every 1,000 um (5 cells)
     - 5.95 ns
     - 4.80 ns
     - 1.15 ns late, 0.49 ns slew on the way
   * - ``clkbuf_8`` every 800 um, all groups padded to the latest
     - 6.27 ns
     - 6.27 ns
     - balanced, but 6.3 ns of insertion and 298 hold cells
   * - ``clkinv_8`` every 600 um (10 cells)
     - 4.64 ns
     - 4.64 ns
     - balanced by the estimate

On the extracted layout the way of inverters was 0.9 ns faster than the
placement estimate, and the formatter's registers got the clock at 3.53 ns
against the receiver's 4.45 ns. Sign-off's ``--only`` run on that layout
(t1) failed output hold on all 48 ``vout_*`` ports by up to 0.80 ns at ss.
The balance is therefore done again on sign-off's extraction in stage
``4_3_eco`` (``flow/top/eco.tcl``): it extracts the routed top, adds pads
where a group is early, routes the changed nets, and extracts again.

Hold cells (tl4)
================

Every input of the top needs hold delay. The port budgets count from a
reference register near the mean of the top's registers, whose clock path
takes the early derate while the capturing register's takes the late one,
and no reconvergence credit is given for that reference. With the stage
registers about 4.6 ns behind the ``clk`` port at ss, each ``vin_*`` input
came out 0.14 ns short at ff, and each ``reg_*`` input 0.01 ns.

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Hold cells
     - Share of cell area (``make top-hold-share``)
   * - flow's margins (0.10 ns at placement, 0.03 at global route)
     - 311 (140 of them at global route)
     - 15.38%
   * - only true misses (``-hold_missed_only``), smallest buffers
     - 201
     - 8.81%
   * - as above, with ``buf_1`` port buffers
     - 160 (after the fix on the routed top: 179 and 23 in two stages)
     - 7.26% to 7.46%

The 140 cells at global route came from the repair's padding of ends that
already met hold (RSZ-9495, "padded for up to 0.6 % of the area"), a share
taken of the whole die with the block's area in it. The top's repair now
mends misses only. The input port buffers drive one register each, so the
smallest buffer serves, and its own delay counts toward the hold the input
needs.

Names and parasitics (tl5)
==========================

Sign-off's ``parasitics`` check found 9 clock nets of the way round the
block with no or partial parasitics. Each inverter and its output net had
been given the same name, and the SPEF's name map then holds one name for
two objects. The nets are now named ``..._net``.

Balance on midway arrivals (tl6)
================================

The fix stage first balanced on late arrivals (slow corner, late derate) and
the block's mean insertion from its notes (4.22 ns). Flat timing of the top
(``runs/flat_timing.rst``) put the receiver stage up to 0.329 ns before the
block's mean register arrival at ss. Sign-off takes each clock arrival
midway between early and late, and with both corners loaded the flow's
early arrival is the fast corner's, so the flow now takes the slow corner's
midway as its late arrival over the late derate. Flat timing also measured
the block's mean register arrival behind its pins with the top's drivers at
4.26 ns for ``clk`` (notes: 4.22) and 0.645 ns for ``reg_clk`` (models: 0.56
to 0.57), and the top now aims at those.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk``: worst stage register against the block's mean, ss
     - ``reg_clk``: the same
   * - late arrivals, notes' insertion
     - -0.329 ns
     - -0.074 ns
   * - midway arrivals, notes' insertion
     - -0.155 ns
     - -0.079 ns
   * - midway arrivals, flat-measured insertion
     - +0.022 ns
     - -0.079 ns

The limit is 0.40 ns (``make top-clock-spread``).

Results of tl6
==============

From ``build/top/flow/reports/sinopia_trial_top.txt`` (the flow's own
extraction, which is sign-off's)::

    wns_ss_ns 3.372
    hold_ss_ns 0.174
    wns_ff_ns 5.597
    hold_ff_ns 0.009
    slew_violations 0

Sign-off's ``--only`` run on the layout before tl6's balance change (t2)
passed placement, macros, grid, routing, antenna, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions. The whole runs
of both levels are recorded in ``runs/release_1_4.rst``.

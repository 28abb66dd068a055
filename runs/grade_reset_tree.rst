=====================================================
Speed grade 93: the scan-mode resets built as trees
=====================================================

In scan shift and capture, ``rst_n`` passes the bypass mux of ``u_reset_clk``
(``rst_out_n = scan_mode ? rst_in_n : released``), and the net behind the mux
reaches 2,845 asynchronous pins of registers and the enables of 70 of the 86
clock gates (``... || !rst_n``). The SDC bounds these paths to one ``clk``
period, and the port's budget counts from the mean ``clk`` arrival at ss
(5.10 ns), so a recovery check has about 6.0 ns from the pin and a clock gate
enable about 5.2 ns. Repair built the net as chains of ``buf_8`` from the
west pin: 4.9 ns to the farthest register, up to 17 stages. The grade asks
for 1.1 ns of slack on every reset path at sign-off, so we aim for 1.3 ns at
global route. ``reg_rst_n`` has more than 8 ns to spare and only comes along
because it has the same kind of mux.

The stage ``3_1_reset`` (``flow/reset_tree.tcl``, settings in
``flow/settings/reset_tree.tcl``) runs between the clock tree and repair
when make gets ``RESET_TREE=1``, which ``mk/grade.mk`` passes for the grade
(``GRADE_RESET_TREE``, 1 by default). The block's stages and stage hashes are
the same as before: ``build/flow/3_2_repair.sum`` and ``3_3_hold.sum``
recompute to their stored values with the new ``mk/flow.mk``.

How the tree is built
=====================

For each reset port, the stage finds the bypass mux by query (the load of the
port whose select comes from ``scan_mode``), takes out every buffer and
inverter between the port and the mux and behind the mux, and builds the
following, all placed, legalized, then held (``FIRM`` and
``set_dont_touch``) so that repair, hold fixing, routing repair and power
recovery leave it as built.

* The mux goes to the centre of its sinks' bounding box (1,830 um, 885 um
  for ``rst_n``) and takes the largest drive of its kind (``mux2i_4``).
* A feed from the pin to the mux: ``buf_8`` at the pin, then ``clkinv_8``
  every 600 um at most, kept at an even count.
* Behind the mux a root inverter, and a root buffer for sinks that take
  the mux's own polarity, then a tree for each kind of sink: the clock gate
  enables first, the registers after. A node splits its sinks
  into up to four groups at the median of the longer side, and starts a run
  of inverters to each group's centroid. A group of at most 16 sinks within
  500 um of half-perimeter is driven by the last cell of its run. Polarity
  is kept by the number of inverters, with a ``buf_8`` in place of an
  inverter where a run or leaf would otherwise end inverted. Nothing is
  padded for skew.
* The stage checks that every sink keeps its polarity, that no cell it uses
  is listed, and stops otherwise. Each check was seen to fail on a faulty
  copy of the script (a listed ``clkinv_16`` as stage cell, a leaf built with
  the wrong parity, ``nand2_4`` as the enable cell).

Before building we estimated from the ``clk`` trunk, which reaches its taps
2.35 ns after the pin with ``clkinv_8`` over the same die. The reset needs
the same distance (about 1,800 um to the centre and 2,500 um on to the far
corner) plus the mux and two fanout levels below the trunk, so about 3.7 ns
from the pin to the last register, against 4.9 ns for the chains. That
gives about 1.2 ns, enough for the recovery checks, but the clock gate
enables also carry the enable logic behind the reset (``or3`` and ``or4``
cells of 0.8 to 1.3 ns at ss), which the tree does not shorten.

Attempts
========

All attempts start from the same placement (``build/grade93/flow/2_4_place``
of the netlist synthesized at 20:46, before commit a8777bb), with repair aimed
at the guard (``GRADE_SETUP_MARGIN=1.1``), and are timed at global route with
``make grade-timing-only`` and ``make grade-reset-report``. Slack of the
reset classes is the same in shift and capture, as their bounds ignore clock
latency.

1. **Tree alone.** The recovery checks went from 1.078 ns to 2.165 ns. The
   enables only reached 0.973 ns, and the functional classes fell (luma
   level adder from 1.089 to 0.457 ns). The cause was the mux's select: the
   flow times the func mode with the test pins free, so the path from
   ``scan_mode`` (south-west corner) through a chain of 14 buffers to the moved
   mux and on to the gate enables became the design's worst end (0.155 ns),
   and repair, which goes by the worst end, stopped there::

       final | 612 | 7563 | 665 | 0 | 47 | +0.4% | 0.155 | 0.0 | 0 | u_resampler_r.u_chroma.u_pipeline_gate.u_cell/GATE

2. **Select rebuilt.** The stage also rebuilds the select from ``scan_mode``
   to both muxes (``buf_8`` at the pin and inverter runs), and the trees for
   sinks of either polarity hang on a buffer or inverter root of their own.
   No endpoint was under the guard in any mode, and the recovery checks had
   2.234 ns, but the worst enable stayed at 1.198 ns: the reset reaches the
   enable's logic at 2.7 ns, and a ``nand2_4`` and ``or3_4`` (0.83 ns) lead
   to the gate. Repair stops at its own margin, so that logic rests just above
   1.1 ns whatever the tree gives it.
3. **Reset term at the enable pin.** The next cause is the reset term's logic
   in the enables. Where the reset forces an enable on whatever its other
   inputs hold (checked by truth table from the cells' Liberty functions
   along the logic to the gate) and that logic has no other load, the
   stage ties the reset's pin in the logic to its released level and puts a
   ``nand2b_4`` at the gate's pin (enable on ``A_N``, ``rst_n`` on ``B``),
   fed from the enables' tree. The enable keeps its function (the
   equivalence check below). All 70 enables took the change. The first version used ``or2_2``, whose
   falling output takes 0.7 ns at ss (enables 1.484 ns here, 1.180 ns on the
   newer netlist); ``nand2b_4`` takes 0.3 ns and is the one kept.

.. list-table:: Global route, ss, the same placement
   :header-rows: 1

   * - Figure
     - before (chains)
     - 1: tree
     - 2: select rebuilt
     - 3: enable gate
   * - recovery checks, worst slack (ends under 1.3 / 1.1 ns)
     - 1.078 (139 / 1)
     - 2.165
     - 2.234 (0 / 0)
     - 2.177 (0 / 0)
   * - clock gate enables, worst slack (ends under 1.3 / 1.1 ns)
     - 0.899 (49 / 18)
     - 0.973
     - 1.198 (1 / 0)
     - 1.927 (0 / 0)
   * - pin to nearest / farthest register (ns)
     - 1.694 / 4.944
     - 3.717 farthest
     - 1.093 / 3.738
     - 1.094 / 3.726
   * - stages from the pin to a register
     - 5 to 17
     -
     - 3 to 12
     - 3 to 12
   * - ``reg_rst_n`` recovery, worst slack
     - 8.385
     - 8.943
     - 8.765
     - 8.775
   * - worst setup slack, func / shift / capture
     - 1.054 / 0.899 / 0.899
     - 0.457 / 0.973 / 0.457
     - 1.218 / 1.198 / 1.198
     - 1.526 / 1.927 / 1.526
   * - endpoints under the guard, func / shift / capture
     - 3 / 19 / 22
     - 30 / 1 / 31
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - hold at ff, every mode
     - 0.103
     - 0.097
     - 0.103
     - 0.099
   * - overflow at global route (tracks on edges)
     - 123 on 113
     - 158 on 143
     - 140 on 127
     - 176 on 160
   * - utilization after global route
     - 46.34%
     - 46.32%
     - 46.37%
     - 46.44%

The tree of attempt 3 holds 370 ``clkinv_8`` and 91 ``buf_8`` (feeds, select
and ``reg_rst_n`` included), 70 ``nand2b_4`` at the gates and 70 tie cells,
and the two muxes (``mux2i_4`` and ``mux2_8``); no cell has drive 12 or 16.
That is more than the plan's 100 to 150 cells, because 2,845 registers at 16
per leaf already take about 180 leaves.

The functional classes gained too (worst func 1.526 ns against 1.054 ns),
since repair no longer ends on a reset or select path. That gain depends on
repair's course and is not a property of the tree.

On the newer netlist
====================

Commit a8777bb changed the luma level stage, and the grade was synthesized and
placed again (``build/grade93/flow/2_4_place``). The final stage on that
placement, against the same flow without the stage:

.. list-table:: Global route, ss, netlist of a8777bb
   :header-rows: 1

   * - Figure
     - before (chains)
     - attempt 3
   * - recovery checks, worst slack (ends under 1.3 / 1.1 ns)
     - 0.830 (665 / 102)
     - 2.040 (0 / 0)
   * - clock gate enables, worst slack (ends under 1.3 / 1.1 ns)
     - 0.692 (51 / 45)
     - 1.717 (0 / 0)
   * - pin to nearest / farthest register (ns)
     - 1.517 / 5.112
     - 1.138 / 4.053
   * - worst setup slack, func / shift / capture
     - 0.861 / 0.692 / 0.692
     - 1.572 / 1.717 / 1.572
   * - endpoints under the guard, func / shift / capture
     - 3 / 147 / 150
     - 0 / 0 / 0
   * - hold at ff
     - 0.100
     - 0.114
   * - overflow, utilization
     - 80 on 80, 46.40%
     - 84 on 82, 46.33%

The equivalence checker passed this layout's global-route netlist against the
RTL (``EQUIVALENCE PASS``, 8,616 registers paired). Every cell and net that
``3_1_reset`` built is still in place and connected as built at global route
(607 nets compared between the two stages' DEFs).

Not checked
===========

* Detailed routing, power recovery, the timing ECO and sign-off's own slack
  were not run on these layouts; the figures are the router's timer on
  global-route estimates.
* ``scan_mode`` is a constant in every sign-off mode, so the rebuilt select
  only matters to the flow's own repair. Hold on the new paths is covered by
  the flow's ff figure alone.
* The clock's mean arrival at ss, which sets the reset budget as it sets the
  ports', was not changed; the aim was met without it.

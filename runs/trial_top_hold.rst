Trial top hold cells
====================

Release 2.1's trial top (t2, DEF 7edd56f4a5f821f6f7235c036ff6994d) failed
its own hold-cell share: 219 ``buf_1``, 10.75% of its cell area against
8%. Release 2.0's top had 160 (7.46%). Every hold cell stood on one of the
74 input ports, and the top's flow had not changed between the two, so the
growth came with the new block's views.

Cause
=====

Release 2.0's top was built again here from 5cdd652 (166 hold cells, 143
at placement and 23 in the routed ECO) and compared with t2 on the placed
database before hold repair (``3_2_repair``), at ff with the flow's
placement estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 top (5cdd652)
     - t2 (8dbef60)
   * - receiver register to its ``vin_*`` port, mean of 48
     - 71.0 um
     - 27.9 um
   * - port buffer stage on ``vin_r_y[4]`` at ff
     - 0.09 ns
     - 0.05 ns
   * - worst ``vin_*`` hold miss, ff / ss
     - -0.078 / -0.062 ns
     - -0.111 / -0.166 ns
   * - hold cells at placement + routed ECO
     - 143 + 23
     - 213 + 6

The block's pins and the top's clocks were the same in both (receivers at
4.62 and 4.48 ns at ss, 20 and 19 balancing pads). A register between an
input port and a block pin adds the same wire length anywhere on the
straight way between them, so global placement leaves it where weak pulls
put it, and with the new views the receivers moved towards the ports.
The shorter port wire took 0.04 ns off each input path at ff.

The repair then made it worse. ``repair_timing -hold`` put three ``buf_1``
before each ``vin_*`` register whatever the miss: with ``-max_iterations
1`` it fixed one end with three buffers at once. It counts a buffer's
delay without the wire that the buffer then drives, and each buffer gave
about 0.05 ns at ff, so the ends came out up to 0.12 ns over. No
``-hold_beyond`` value brought the count under 183.

Fix
===

``flow/top/global_place.tcl`` moves every register whose data comes from
an input port, with the buffers that timing-driven placement put behind
it, beside the block pin that it drives, so the port's own wire carries the
delay. ``repair_hold`` in ``flow/top/common.tcl`` first adds one buffer
before each input that misses, times again and repeats, and leaves the rest
to the resizer.

.. list-table::
   :header-rows: 1

   * - Top (block from 4201f3d)
     - ``vin_*`` miss before repair, ff / ss
     - Hold cells (placement, global route, ECO)
     - Share
   * - old placement and repair, aim 4.125 ns
     - worst over both corners -0.182 ns
     - 209 + 0 + 2
     - not measured
   * - input stages beside the block, resizer's repair
     - -0.033 / -0.003 ns
     - 144 + 0 + 7
     - 7.62%
   * - input stages beside the block, one buffer at a time
     - -0.033 / -0.003 ns
     - 48 + 48 + 18
     - 5.86%
   * - as above, aimed at the new block's arrival (4.604 ns)
     - as above
     - 48 + 48 + 14
     - 5.64%

The ``reg_*`` inputs meet hold without cells once their registers stand
beside the block. The last row is the top of 09a8fef: hold +0.005 ns at ff
on the flow's extraction and +0.0116 ns in sign-off's ``slack`` check,
setup +3.561 ns, ``electrical`` and ``clocks`` passed, and every own check
passed (``make -k top-own-checks-all``).

New block arrival
=================

The block laid out from 4201f3d has its registers 4.567 ns behind ``clk``
on its own extraction (``make clock-report``), against 4.085 ns in release
2.1: the tree stage's fine balancing padded all 16 trunk taps twice (the
grade's three times, 4.276 ns). Flat timing of the top, still aimed at
4.125 ns, put the block's registers 4.604 ns behind its ``clk`` pin and
the receivers 0.566 ns early, over the 0.40 ns limit of
``make top-clock-spread``. Aimed at flat timing's figures (4.604 ns behind
``clk``, 0.916 ns behind ``reg_clk``), the spread is -0.088 and -0.069 ns.

Layout: first sign-off of the routed block, wire estimates and clock tree
=========================================================================

The first full layout of the synthesized netlist (36,922 cells, 8,135
flops) routed with no router violation and met setup in the flow's own
extracted timing by 1.46 ns at ss. Sign-off's layout and timing groups
(``--only slack,clocks,electrical,placement,macros,grid,routing,antenna``)
then failed on four of them:

.. code-block:: text

   FAIL  antenna   fail nets: 3 nets break an antenna rule: net1874 on met4 at _56756_/B1
                   (ratio 2976.81, at most 2952.08), ...
   FAIL  electrical  fail slew/func/ss_100C_1v60: 3354 pins over; worst ANTENNA_70/DIODE
                   0.8472 ns (at most 0.5), u_loop.product[6]$_DFFE_PP_/SCD 0.8472 ns
                   fail capacitance/func/ss_100C_1v60: 6 pins over; worst
                   u_resampler_l.u_line_buffer.u_macro/dout1[8] 32.5 fF (at most 27.56)
   FAIL  clocks    fail slew/func/tt_025C_1v80: 194.1 ps (at most 150),
                   u_resampler_l.right_position[12]$_DFFE_PP0P_/CLK; 1570 of 8135 pins over

The hold and removal misses in shift mode of the same run were crossings
and resets that the constraints then bounded in every mode.

Cause and fix
-------------

Antennas. The flow read the kit's own cell LEF, in which the router saw
smaller ratios than sign-off, which reads the platform's copy. OpenROAD's
``check_antennas`` on the same DEF found nothing with the kit's LEF and the
same three nets with the platform's. The flow now reads the platform's LEFs.

Slew and load. The estimates before routing took each layer's capacitance
from the technology LEF, which comes to about 0.08 fF/um for a minimum
wire. Extraction of the routed design gave 478 pF of wire over 2.60 m of
signal routing at ss, or 0.184 fF/um (0.148 at ff with the min rules), so
repair had sized every net for less than half its real load. The estimates
now take the measured averages, and repair keeps 20% of the load limit and
30% of the slew limit in hand. The flow's own count of slew violations
after extraction went from 4,320 to 0.

Clock slew. The tree builder aimed at the library's limit at ss. It now
aims at 150 ps at the register pins at ss, which leaves the typical corner
well inside sign-off's 150 ps.

Clock tree depth
----------------

With the measured wire capacitance the tree was rebuilt. Bounded at
``-max_skew 0.25`` the builder delayed every branch to match those behind
the 22 clock gates:

.. code-block:: text

   CTS-0927 clk reaches a clock gate or divider 2158.3 ps before its last register.
   Path depth 27 - 33
   Latency 8386.7 - 8970.5 ps, skew 583.7 ps, largest slew at a register 152.1 ps

The resets' 12.24 ns bound counts from the mean clock arrival, so it left
2.7 ns to spread ``rst_n`` across the die, and ``u_flags_r.f_stage[145]``
missed recovery by 2.12 ns. Trials of the tree alone on the same placement,
with slack after the tree at ss:

=====================================  =========  ==============  =========
Tree options                           Depth      Latency (ns)    WNS (ns)
=====================================  =========  ==============  =========
skew 0.25, slew 0.15, clusters 30/60   27 to 33   8.39 to 8.97    -5.80
skew 0.4, slew 0.15, clusters 20/50    24 to 31   8.15 to 8.72    -5.55
slew 0.15, clusters 20/50              10 to 16   4.32 to 5.04    -1.61
slew 0.15, clusters 30/60              10 to 15   4.42 to 5.09    -1.72
=====================================  =========  ==============  =========

The flow leaves the skew unbounded. Timing repair closes the rest, and
sign-off's port skew (registers on port paths within 300 ps of the mean)
passes at 129 ps.

A later run also found three register-port inputs (``reg_wdata[1]`` to
``[3]``) wired straight to logic after repair had taken out their
synthesis buffers, and 16 SRAM ``din0`` pins 3 ps over the slew limit. The
placement and global-route stages now give any such port a buffer, which
is where the 30% slew margin above came from.

Result
------

=========================  ==================  ==================
Figure (sign-off)          First layout        After the fixes
=========================  ==================  ==================
antenna nets               3                   0
slew pins over, ss         3,354               0
load pins over, ss         6                   0
clock slew at tt           194.1 ps            96.4 ps
setup slack, ss            1.582 ns            1.967 ns
hold slack, worst mode      -3.392 ns (shift)   0.057 ns (ff)
port skew                  passed              0.129 ns
utilization (flow)         45.7%               45.3%
router violations          0                   0
=========================  ==================  ==================

All eight groups passed on the second layout.

DRC and LVS then ran on that layout. LVS passed (the SRAMs as black boxes).
DRC found only npc.2, 64 times:

.. code-block:: text

   fail rule/npc.2: 64 of 'npc.2 : min. npc spacing, should be manually merged if less
   than : 0.27um' at (2801.78, 1097.78) in sinopia_dbc, ...

Cells such as and2_0 stop their npc 0.16 um short of their edge, so an
abutting decap or o21ai_0 brings its own npc within 0.27 um. As the rule
asks, the GDS merge now closes each such gap with npc in the top cell, and
stops if a patch would come within 0.09 um of a diffusion contact. A spacing
check of npc on the new GDS finds no gap; the full deck has not been run on
it again.

A later layout showed 16 register inputs at 0.51 ns, all behind one tie
cell through a tree of inverters that timing-driven placement had built;
the flow's timing gave them 0.06 ns. The floorplan now gives each tie load
its own tie cell. Sign-off's electrical group has not been run on that
layout.

Not checked in these runs: power and static IR drop, which need the
workload's activity. An estimate by OpenROAD's grid analysis at ss, with 20% activity
and 5 mW for each SRAM (90 mW in all), gave a worst drop of 0.62% on VDD
and 0.78% on VSS from the feed points of ``reports/power_sources.txt``.

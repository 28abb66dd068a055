=============================
Sinopia-DBC integration notes
=============================

Sinopia-DBC is delivered as one hardened block, ``sinopia_dbc``, routed flat
on sky130_fd_sc_hd with eight kit SRAMs. The block is 3,505.66 by 1,754.40 um,
with video entering on the west edge and leaving on the east edge, the
register port on the north edge and the scan pins on the south edge. Signals
use met1 to met4. The supply grid uses met4 and met5, and its met5 straps run
the full width of the block.

Unless another command or release is named, every figure below was read
from one run of ``make views`` and ``make scan-description`` on the routed
layout of commit 53e2e9a (release 1.3), which is the layout that sign-off
run so8 judged. Releases 2.1, 2.2 and 2.3 are new layouts of the same
floorplan, whose main figures are in their sections below. The model arcs
and clock arrivals in Clocks and port budgets are release 2.3's. A different layout run can move the others slightly, so read them
again from the views you are given.

Views
=====

``make views`` builds the layout first if its database is out of date, then
writes the views into ``build/views`` and checks them. ``FLOW_DIR`` selects
another layout folder and ``VIEWS_DIR`` another output folder.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``sinopia_dbc.gds``
     - layout, a copy of the flow's final GDS, with every pin shape drawn on
       its metal as well as on the pin layer, so that a top wire ending on
       the pin meets metal
   * - ``sinopia_dbc.lef``
     - abstract, with every signal pin as routed and every layer blocked
       over the whole block
   * - ``sinopia_dbc__ss_100C_1v60.lib``,
       ``sinopia_dbc__tt_025C_1v80.lib``,
       ``sinopia_dbc__ff_n40C_1v95.lib``
     - timing model of the block at each corner, library names
       ``sinopia_dbc_<corner>``
   * - ``sinopia_dbc__ss_100C_1v60.spef``,
       ``sinopia_dbc__ff_n40C_1v95.spef``
     - parasitics extracted in OpenROAD with the kit's maximum and minimum
       RC rules and its via resistances, the same as sign-off's
   * - ``sinopia_dbc__tt_025C_1v80.spef``
     - parasitics with the kit's nominal RC rules, extracted for the typical
       model
   * - ``sinopia_dbc.v``
     - final netlist of the flow, without tap, decap and fill cells
   * - ``sinopia_dbc.func.sdc``, ``sinopia_dbc.shift.sdc``,
       ``sinopia_dbc.capture.sdc``
     - constraints of each mode
   * - ``sinopia_dbc_audit.txt``
     - cell-list audit of the netlist and of the routed DEF
   * - ``sinopia_dbc_arcs.txt``
     - range of each kind of port arc in the three models, from
       ``scripts/view_arcs.py``
   * - ``sinopia_dbc_scan.json``
     - scan chain description, written by ``make scan-description``
   * - ``sinopia_dbc_spares.txt``
     - spare-cell islands with their centres and cells, from
       ``scripts/spare_list.py``

Every input pin of the abstract carries its gate area and every output pin
its diffusion area, with the metal that the block's own wiring puts on the
pin's net, so the top's router can check antennas across the block's edge.

Each timing model is written in a session that loads only its own corner,
because with several corners loaded every model takes the slow corner's
clock-to-output and hides hold misses at the top. The models are written
from the func-mode constraints without the ``set_driving_cell`` line. The
model writer would otherwise count the buf_4 driver into every input arc,
and the top then counts its own driver a second time. Port arcs are
measured from the edge at the block's clock pin and include the block's
clock tree.

The mode SDCs are written from the routed database after the clock tree
was built. Each port budget therefore names its reference register (the
register nearest the mean clock arrival) by its flat instance name, and
the files need none of the project's scripts to be read. They keep the
driving cell and the 20 fF loads of the block's own sign-off.

``make check-views`` reads every Liberty model in OpenSTA and the abstract
in OpenROAD, and compares both with the ports of ``sinopia_dbc.v``. It fails
on a missing or extra port, on a wrong direction, on a port without a timing
arc (``scan_en`` and ``scan_mode`` excepted, since func mode holds them
constant), on a signal pin shape outside met1 to met4, and on a supply pin
without a met5 shape. It also reads each mode SDC alone against the netlist
and fails on any object that the file names and the netlist lacks. The
abstract is read into OpenROAD's database a second time, and the check
fails on an input pin without an antenna gate area or an output pin
without an antenna diffusion area. The abstract of the so8 layout carries
both on all 163 signal pins.

``make compare-views`` times the netlist flat in OpenSTA with each corner's
SPEF and the func constraints, then the same corner's model in a wrapper
under the same constraints, and fails where a port slack of the model is
more than 10 ps better than flat. ``make test-views`` removes ``reg_ack``
from a copy of the fast model and ``vin_l_y[3]`` from a copy of the
abstract, renames ``vout_l_y[2]`` in a copy of the func SDC, and cuts the
clock-to-output delays of another copy of the fast model by 10%. It also
strips the antenna areas from a copy of the abstract. It passes only when
the checks reject all five, the stripped abstract on each of its 163 signal
pins.

Pins
====

The positions are the pin centers in the routed DEF, measured along the
edge from the south-west corner of the block.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Position (um)
   * - west
     - met3
     - ``vin_l_y``, ``vin_l_c``, ``vin_l_de``, ``vin_l_h``, ``vin_l_v``,
       ``vin_l_f``
     - y 510.3 to 849.7
   * -
     -
     - ``clk``, ``rst_n``
     - y 867.3, 887.1
   * -
     -
     - ``vin_r_y``, ``vin_r_c``, ``vin_r_de``, ``vin_r_h``, ``vin_r_v``,
       ``vin_r_f``
     - y 904.1 to 1,214.8
   * - east
     - met3
     - ``vout_l_*`` in the order of ``vin_l_*``
     - y 510.3 to 849.7
   * -
     -
     - ``vout_r_*`` in the order of ``vin_r_*``
     - y 904.1 to 1,214.8
   * - north
     - met2
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - x 1,639.7 to 2,717.9
   * - south
     - met2
     - ``scan_en``, ``scan_mode``, ``scan_in[0:8]``, ``scan_out[0:8]``
     - x 38.4 to 3,467.2
   * - all
     - met4, met5
     - ``VDD``, ``VSS``
     - see `Power`_

Each output pin of an eye sits at the height of the matching input pin,
so the two video buses can run straight across the chip. Buses run from
bit 0 upward or eastward.

Video input
===========

The receiver must deliver a raster that meets the input rules of the
specification (``doc/specification.rst``, Raster conventions). The rule on
the data-enable allows ``vin_*_de`` low at most once in any 5 clocks of
active video, which takes in both fabrics that use this block. The
81.675 MHz fabric holds it low for one clock in 11, and the 92.8125 MHz
grade for one clock in 5. Denser gaps are outside the rules that the block
is verified against.

Clocks and port budgets
=======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in func and capture
     - Period in shift
   * - ``clk``
     - west
     - 12.2436 ns (81.675 MHz)
     - 40 ns
   * - ``reg_clk``
     - north
     - 40 ns (25 MHz)
     - 40 ns

The two clocks are asynchronous, and every crossing between them is inside
the block. Setup uncertainty is 0.37 ns and hold uncertainty 0.05 ns. The
block's constraints leave these port budgets to the top, each counted from
the mean arrival of the clock at the block's registers rather than from the
clock pin:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``vin_*``
     - input delay 4.9 ns (the SDI receiver)
   * - ``vout_*``
     - output delay 5.5 ns (the output formatter)
   * - ``reg_*``
     - 20 ns each way on ``reg_clk``
   * - every port in shift mode
     - 20 ns each way

Every input was timed with a sky130_fd_sc_hd__buf_4 driver and every output
with a 20 fF load. The top must keep its own share within these budgets.
The models describe the same ports by arcs from the block's clock pin.
Their setup and hold arcs include the 5% on-chip variation of the
constraints. Their clock tree paths and clock-to-output arcs do not, so the
top must derate the block's instance as the block's constraints do
(``set_timing_derate -early 0.95`` and ``-late 1.05``). OpenSTA applies such
a derate to the model's delays and leaves its setup and hold arcs alone.
The instance derate serves the models alone. In flat timing it reaches
every cell inside the block, outranks the SRAMs' own derates and adds 5% to
the block's register checks, so a flat run must keep the block's own
derates inside ``u_dbc`` (as ``make flat-timing`` does).
The table gives the arcs as the models hold them, over every pin of a
group at zero input transition and with the clock-to-output delay at 20 fF,
as ``sinopia_dbc_arcs.txt`` lists them. A negative setup time means that
the data may arrive after the clock edge at the pin.

.. list-table::
   :header-rows: 1

   * - Arc (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk`` insertion delay of the rising edge, early to late
     - 3.81 to 4.05
     - 2.11 to 2.28
     - 1.39 to 1.52
   * - ``vin_*`` setup to ``clk``
     - -2.65 to 0.08
     - -1.52 to -0.09
     - -1.02 to -0.11
   * - ``vin_*`` hold to ``clk``
     - 0.86 to 3.22
     - 0.56 to 1.82
     - 0.40 to 1.21
   * - ``clk`` to ``vout_*``
     - 5.02 to 6.35
     - 2.76 to 3.48
     - 1.83 to 2.28
   * - ``reg_clk`` insertion delay of the rising edge
     - 0.87 to 0.88
     - 0.49 to 0.49
     - 0.33 to 0.33
   * - ``reg_*`` inputs, setup to ``reg_clk``
     - -0.10 to 1.21
     - -0.13 to 0.56
     - -0.12 to 0.30
   * - ``reg_*`` inputs, hold to ``reg_clk``
     - -0.83 to 0.36
     - -0.37 to 0.22
     - -0.19 to 0.17
   * - ``reg_clk`` to ``reg_ack``, ``reg_rdata``
     - 2.61 to 3.54
     - 1.37 to 1.88
     - 0.90 to 1.23

The ``clk`` tree of the block is an inverter H-tree from the west pin to 16
taps with the tree builder's trees below them (``doc/specification.rst``,
Clocking). Its mean insertion delay is 4.005 ns at ss_100C_1v60 in the
release 2.3 sign-off, and the models give 3.81 to 4.05 ns at ss, 2.11 to
2.28 ns at tt and 1.39 to 1.52 ns at ff. Behind a pin driven as the trial top drives it (a
``clkbuf_8`` and its wire), flat timing put the block's mean register
arrival at the figures below, which a top should aim at rather than the
zero-transition arcs of the table above:

.. list-table::
   :header-rows: 1

   * - Mean register arrival behind the pin (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - 4.042
     - 2.244
     - 1.488
   * - ``reg_clk``
     - 0.914
     - 0.510
     - 0.345

These come from ``make flat-timing`` on the trial top of release 2.3, each
midway between early and late as sign-off
takes clock arrivals. The port budgets count from that mean arrival, not from
the pin. The top's clock tree must therefore take the block's ``clk`` pin
as a sink with this insertion delay at each corner, and balance the SDI
receiver's and the output formatter's registers against the block's
registers, not against its pin. A top that clocks the output formatter at
the time of the block's pin loses the whole insertion delay (about 4.0 ns
at ss) from the 5.5 ns output budget, and one that clocks the SDI
receiver early fails the ``vin_*`` hold arcs at ff. The spread of the
insertion between ss and ff (about 2.5 ns) is not a fixed offset, so the
top's tree must track it like its own, and the 5% on-chip variation on
the block's part of the path is the top's to count. The tree builder
alone did not manage this in the trial top. Given the block's pin as a sink
with its insertion delay, it spread the stage registers from 3.2 to
10.1 ns, because the output formatter's stage lies 5.4 mm round the block
from the west ``clk`` port. The trial top roots each group of registers
apart, reaches the formatter through a way of ``clkinv_8`` cells round the
block's west and south edges, and pads each group and the block's pin to
the latest of them on the extracted routed top, since the placement
estimate read that way about 0.9 ns slower than its wires
(``runs/trial_top.rst``).

Each input of such a top needs hold delay. Its port budget counts from a
reference register near the mean of the top's registers, and the check
takes that register's clock path early and the capturing register's late,
with no reconvergence credit. The trial top places each input register
beside the block pin that it drives, so that the port's own wire carries
most of that delay. Its ``vin_*`` inputs were then 0.03 ns short of hold
at ff before repair, and one ``buf_1`` at placement and one at global
routing mended each (``runs/trial_top_hold.rst``). The models also carry
the internal limit of each clock as a minimum period (``clk`` 11.11 ns at
ss_100C_1v60) and its pulse widths.

The insertion delays stand in the models as clock tree paths of the clock
pins. OpenSTA uses them in two ways. With ideal clocks it takes them out of
the block's arcs, as if the block's registers were clocked at the ideal
edge like the top's own registers before its tree is built. With
propagated clocks the arcs count from the clock pin as the table gives them.
Time the top with propagated clocks once its tree exists.

With the derate on, ``make compare-views`` passed at every corner: no port
slack of a model was more than 10 ps better than flat timing of the block.
Flat timing measures an output budget against a register inside the block,
whose clock shares most of the tree with the launching register, so it
removes the variation of that shared part, and the models' output slacks
are the lower ones. A top's capture registers share only the top's own tree
with the block, so the model's figure is the one that applies at the top.

Resets
======

``rst_n`` (west) resets the ``clk`` domain and ``reg_rst_n`` (north) the
``reg_clk`` domain. Both are active low and asserted asynchronously. Each is
released through a two-flop reset synchronizer (``reset_sync``) clocked by
its own domain, so the top can assert and release either reset at any
time. In ``scan_mode`` both synchronizers pass the port reset straight
through, which lets the tester control the resets. Inside the block the
path from each reset pin to its registers is bounded by a ``set_max_delay``
of one ``clk`` period (12.2436 ns, ``-ignore_clock_latency``) and is not
checked for hold. The models show this as a setup arc from ``rst_n`` to
``clk`` and from ``reg_rst_n`` to ``reg_clk``, which the top can treat as an
asynchronous input.

A reset of one domain leaves the other running. While ``rst_n`` is low the
outputs show blanking (``vout_*_de`` low, luma 0x040, chroma 0x200). An
access made before ``rst_n`` asserted can still raise ``reg_ack`` on the
first three ``reg_clk`` edges after the assertion. Apart from that, no
register transfer is acknowledged while either domain is in reset, and
every request is acknowledged exactly once. ``rst_n`` must stay low for at
least 8 ``clk`` cycles and ``reg_rst_n`` for at least one ``reg_clk``
period. The outcome of a transfer that meets either reset is given in
``interface.rst``. After a scan test the block needs an ``rst_n`` reset
before it carries video again.

A neighbour's register that takes ``reg_ack`` or the video outputs without
a reset of its own holds no defined value until it has been clocked once
while the block is in reset. At power-up the top must therefore run both
clocks during the reset, and judge the register port's handshake from the
second ``reg_clk`` edge of the reset onwards. The top must also hold
``reg_req`` low on at least one ``reg_clk`` edge of the power-up reset: the
port's served flag has no reset and is cleared only by an edge that samples
``reg_req`` low, so a request held high through the whole power-up reset
may never be acknowledged.

Scan
====

Every flip-flop is a scan flop but the 298 spare flip-flops (two in each
spare island, clock and data tied, see Spare cells), and the SRAMs are
outside the chains.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - as in operation
   * - shift
     - 1
     - 1
     - both at 40 ns
   * - capture
     - 1
     - 0
     - ``clk`` at 12.2436 ns, ``reg_clk`` at 40 ns

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 7 (``scan_in[0:7]`` to ``scan_out[0:7]``)
     - ``clk``
     - 1,047 or 1,048
   * - 8 (``scan_in[8]`` to ``scan_out[8]``)
     - ``reg_clk``
     - 51

No chain crosses a clock domain, so there are no lockup latches, and no
chain inverts. The chains are stitched by location after the first global
placement. The RTL ties ``scan_out`` low, so the chains exist only in the
layout netlist. The clock gates are sky130_fd_sc_hd__sdlclkp cells whose
test enable is ``scan_en`` (sdlclkp_4 in the layout), so all 86 gates are
open during shift.

The chain description for the tester comes from the routed layout.
``make scan-description`` traces every chain of the routed DEF, through the
buffers and inverters that repair added, into
``build/views/sinopia_dbc_scan.json``, and fails on a chain that is open,
forked or incomplete. The lengths above come from that command on the same
layout. The top must hold ``scan_mode`` and ``scan_en`` at 0 in operation.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``scan_enable``
     - the enable port and its active level (``scan_en``, ``high``)
   * - ``test_mode``
     - the port held during shift and capture and its value (``scan_mode``, 1)
   * - ``shift_period_ns``
     - the shift clock period of both clocks (40)
   * - ``chains[].clock``, ``shift_edge``
     - the clock port that shifts the chain and its active edge
   * - ``chains[].scan_in``, ``scan_out``, ``length``
     - the chain's ports and its number of flip-flops
   * - ``chains[].inverting``, ``inverted_cells``
     - whether ``scan_out`` gives the complement of what entered, and the
       places of flip-flops that hold the complement
   * - ``chains[].cells``
     - the flip-flops from ``scan_in`` to ``scan_out``, by instance name in
       the netlist without Verilog escapes

A bit shifted into a chain of length ``L`` appears at its ``scan_out`` after
``L`` rising edges. ``make scan-sim`` checks that on the final netlist.

Power
=====

The supply nets are ``VDD`` and ``VSS``. In the abstract each has two kinds
of pin shape:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - ``VDD``
     - ``VSS``
   * - met5
     - 3.2 um straps across the full width, 180 um apart
     - 9 straps, centered at y = 176.24 + 180 k um
     - 9 straps, centered at y = 86.24 + 180 k um
   * - met4
     - 1.6 um straps, 90 um apart, that reach the north or south edge where
       no SRAM stands in the way
     - 15 ends on the north edge, 7 on the south
     - 15 ends on the north edge, 7 on the south

Here k runs from 0 to 8. The block is fed at the ends of its straps on the
die edge: the met5 ends on the west and east edges and the met4 ends on the
north and south edges (40 points for each net). The
layout flow writes them to ``reports/power_sources.txt`` in its folder, in
the form of the supply sources of the sign-off configuration.

The PDK has no metal above met5, and the abstract blocks met5 over the whole
block. The top cannot drop vias onto the block's straps from above. It joins
the grid by continuing its own met5 straps in line with the block's at the
west and east edges, each at least 3.2 um wide, and its met4 straps in line
with the block's met4 ends at the north and south edges. A top that joins
only some of these ends sees more drop inside the block than the block's
sign-off reports.

pdngen does not draw these joins. It stops each strap of the top short of
the block's obstruction, by 0.6 um on met4 and 3.2 um on met5, so a grid on
the block's lines leaves every end open and the block's supply pins cut
off from the top's grid. The trial top draws a piece of each strap's own
width from every strap end on the block's edge to the top's strap on its
line (``flow/top/pdn.tcl``), 164 joins in all, and checks the grid after
them.

IR-drop budget
--------------

The static drop limit is 2% of the supply on each rail (36 mV at 1.80 V),
with each SRAM taken at 5 mW. The drops of the levels add, so the limit is
shared out between them, and each share stands in its level's locked
limits:

.. list-table::
   :header-rows: 1

   * - Level
     - Share of each rail
     - Measured from
   * - the block
     - 1.5% (27 mV)
     - the block's feed points to every cell
   * - the grid of the top that places it
     - 0.5% (9 mV)
     - the top's own feeds to the block's feed points

The block's sign-off reports its own static drop (the ``ir`` check in
``build/signoff/sinopia_dbc/report.json``). In run so8 it was 0.77%
(13.9 mV) on ``VDD`` and 0.57% (10.3 mV) on ``VSS`` at 108.4 mW, fed at the
40 points of each net listed above, inside the block's share. That run was
judged against the whole 2%, before the limit was shared out. Sign-off
judges each level against its own share and does not add the two, so the
sum for each rail is read from both levels' reports. The block's share
holds only where the top joins every feed point. A top that joins only some
of the ends sees more drop inside the block than the block's sign-off
reports.

SRAM views
==========

The kit's SRAM Liberty exists only at the typical corner (TT, 1.8 V, 25 C),
and every corner reads that view. Any timing or power figure that rests on
the SRAMs is therefore an estimate. To cover fast and slow silicon, the
constraints take the SRAMs' early delays at 0.60 of the typical view and
derate their late delays and setup checks by 2.50, in place of the 0.90 and
1.10 that a typical-only view would otherwise get
(``constraints/sram_derate.tcl``, generated by ``scripts/sram_derate.py``
from the standard cells' ff/tt and ss/tt delay ratios). With them, hold
into every SRAM input at ff_n40C_1v95 has at least 0.217 ns of slack, and
every path from an SRAM output at least 6.263 ns (``make sram-hold`` on the
release 1.3 layout; ``runs/sram_fast_derate.rst`` has
the derivation). The
SDC applies these derates at every corner, so setup into the SRAMs is
pessimistic at the typical and fast corners, and the mode SDCs carry them
too. No port arc of the timing models passes through an SRAM, because every
port is registered next to its pin, so the models do not depend on these
estimates.

Latency
=======

The video path is exactly 192 ``clk`` cycles long from the input pins to the
output pins, at every setting, and ``vout_*_de``, ``h``, ``v`` and ``f``
are the input flags delayed by the same amount. An input sampled on edge n
appears at the outputs after edge n + 191, so the output formatter samples
it on edge n + 192. The chip's audio delay is set against this figure, so
any register stage that the top adds on the video path must be added to the
audio delay too. Every testbench run that passes video prints ``FIGURE
latency_cycles``, and the bench fails if it is not 192.

Spare cells
===========

The block carries 149 islands of spare cells for metal-only fixes, inserted
after global placement (``doc/specification.rst``, Spare cells). Each
island holds two ``inv_2``, two ``nand2_2``, one each of ``nor2_2``,
``a21oi_2``, ``o21ai_2``, ``xor2_2``, ``mux2_2``, ``buf_4``, ``dfxtp_1``,
``dfrtp_1`` and ``dlclkp_1``, and a ``conb_1`` whose outputs tie every
spare input. Every instance name begins with ``spare_`` followed by the
island: ``g<column>_<row>`` on a staggered grid of 150 um over the logic,
``s<n>`` beside SRAM n, and ``f<n>`` where the grid left a row point out of
reach. Every point of the standard-cell rows lies within 180 um, Manhattan
distance, of a spare of each kind (159.9 um at most in the release
layout). ``sinopia_dbc_spares.txt`` in the hand-off set lists every island
with its centre and cells, and ``make spare-check`` measures that distance
on the routed layout.

The spares sit inside the block, so the abstract does not show them and the
top needs no keep-out or connection for them. Their leakage is in the
block's power figures.

A fix to the block after its base layers are made uses them as follows, as
an ECO script on the routed database:

#. Take the nearest island with a free spare of each kind the fix needs.
   Keep every new leg under 180 um, which a drive-1 gate of the block drives
   at ss within the 0.5 ns transition limit.
#. Disconnect the spare's inputs from its island's tie nets and connect
   them to the nets of the fix, and move the changed loads to the spare's
   output. A spare flip-flop also needs its ``CLK`` on the nearest leaf net
   of the ``clk`` tree and its ``RESET_B`` on the reset of the registers
   round it. A spare clock gate takes ``CLK`` from a leaf and drives the
   flip-flops that it gates.
#. Route the touched nets again and nothing else. The router moves wires
   that are in its way, so every other net is held as fixed shapes in a
   scratch session, and only the touched nets' wiring is copied back into
   the layout. Only metal and via layers change.
#. Sign the fix off with its own configuration, the same limits and a
   ``[frozen]`` table that holds the base layers and the untouched masks
   and excepts the spares and nets that the fix uses. A fix that adds a
   clock load must show hold at ff again.

``make eco`` does all of this by script. Its stages take the base layout
and netlist, the fix's test and RTL patches and its sign-off configuration
as inputs (``ECO_BASE_DIR``, ``ECO_BASE_NETLIST``, ``ECO_PATCH_TEST``,
``ECO_PATCH_RTL``, ``ECO_OLD_ERROR``, ``ECO_SIGNOFF_CONFIG``), so a fix on
release 1.3 starts from the release 1.3 layout. Release 1.2's fix, the
next section, was made with them from the 1.1 layout, and its commit
(13e3e7a) rebuilds it.

Release 1.2
===========

Release 1.2 is the release 1.1 layout with one metal-only fix. In releases
1.0 and 1.1 the statistics unit counts winners in the field in which
``rst_n`` is released, so ``WINNERS`` reads a count after the first
boundary where it should read 0 (``doc/specification.rst``, Statistics).
Nothing that leaves the block through the video ports changes, since the
loop unit never uses that field's bank. In 1.2 the winner unit gates its
``bin_valid`` with the capture unit's ``field_started``.

The gate is the ``mux2_2`` of island ``spare_g05_06_`` (``S`` on
``u_capture.start_seen``, ``A1`` on the old next state of
``u_estimator.u_winner.bin_valid``, ``A0`` left on the island's low tie),
and the island's ``buf_4`` drives the 269 um leg to the register. Every
other cell keeps its place, master and connections, the pins and the
outline are those of 1.1, and the abstract is unchanged pin for pin, so a
top built on the 1.1 views needs no change. The timing models rebuilt from
the fixed layout give no port a slack more than 0.01 ns better than flat
timing of that layout, at every corner (``make eco-views``).

.. list-table::
   :header-rows: 1

   * - Masks
     - In release 1.2
   * - li1, mcon, met1, via, met2, via2, met3
     - changed: the fix's wires lie on met1 to met3, and its pin contacts
       add mcon cuts with their li1 pads on the spares' and the register's
       pins
   * - via3, met4, via4, met5
     - those of release 1.1, the grid straps among them
   * - every base layer (wells, diffusion, poly, contacts)
     - those of release 1.1

Of the 1,937 spares, 2 are used and 1,935 are left. The island
``spare_g05_06_`` keeps its other 12 spares. Without its ``mux2_2`` and
``buf_4`` the farthest row point from a free spare of those two kinds is
287.3 um, at (1462.4, 994.2) um, so a later fix near that island must take
those kinds from a neighbouring island with a repeater. Every other kind is
still within 160 um of every row point (``make eco-test-spare-check``).

Release 1.3
===========

Release 1.3 changes every layer. It takes the 1.2 fix into the RTL and
adds 64 clock gates, so that logic power at the
workload falls from 51.76 to 36.37 mW (sign-off runs pw0 and so8,
``runs/power_recovery.rst``). The function, the latency of 192 clocks, the
register map and the ports are those of 1.2.

.. list-table::
   :header-rows: 1

   * - For the chip
     - Release 1.2
     - Release 1.3
   * - Die, pins, pin order, SRAM places
     - 3,505.66 x 1,754.40 um
     - unchanged; the abstract equals 1.1's pin for pin
       (``make check-abstract-pins``)
   * - Power at the workload, tt_025C_1v80 (one rail pair, ``VDD`` and
       ``VSS``)
     - 123.79 mW, of which the SRAMs 72.03 mW
     - 108.40 mW, of which the SRAMs 72.03 mW and the clock tree 10.34 mW
   * - Static drop, SRAMs at 5 mW
     - 0.82% on the worse rail
     - 0.77% on ``VDD``, 0.57% on ``VSS``
   * - ``clk`` insertion at ss, tt, ff (models, early to late)
     - 3.55 to 3.97, 1.96 to 2.18, 1.30 to 1.45 ns
     - 3.84 to 4.28, 2.12 to 2.37, 1.41 to 1.58 ns
   * - ``clk`` mean insertion and skew at ss (sign-off)
     - 3.93 and 0.52 ns
     - 4.22 and 0.31 ns
   * - Scan chains
     - 8 of 1,021 or 1,022 on ``clk``, 1 of 48 on ``reg_clk``
     - 8 of 1,047 on ``clk``, 1 of 48 on ``reg_clk``

The top's grid must carry the same supply pair, and its tree must take the
block's ``clk`` pin about 0.3 ns later at ss than for 1.2, from the 1.3
models. Nothing changes for the pins. The spare islands are placed again by
the same plan, all 1,937 spares are free, and every row point lies within
159.9 um of a spare of each kind.

Cell-list audit
===============

The yield-approved cell list is ``flow/dont_use.txt``, generated from the
installed Liberty by ``scripts/cell_list.py``. ``make views`` runs
``scripts/audit_cells.py`` on the hand-off netlist and on the routed DEF,
which also holds the tap, decap and fill cells, and writes
``sinopia_dbc_audit.txt``. It fails the build on any listed cell. The run
above found none among 57,495 instances of 165 masters in the netlist and
464,911 instances of 172 masters in the DEF. The top must audit its own
netlist against the same list, since the block's abstract hides its cells.

Trial top
=========

The views of this release were used in a trial top, ``sinopia_trial_top``
(``doc/specification.rst``, Trial top), as a chip would use them: the
abstract and GDS in its floorplan, grid, router, DRC and LVS, the models in
its timing, the scan description in its own, and the cell list in its
audit. The block is placed at a fixed place in a ring of rows, with the
top's pins in front of the block's and one register stage of each
neighbour beside its pins (``doc/images/trial_top.png``, the routed top
with the block drawn from its abstract). Both levels gave SIGNOFF PASS, the top with the
block's PASS on the same GDS and RTL (runs so9 and tso2,
``runs/release_1_4.rst``).

.. list-table::
   :header-rows: 1

   * - What the top used
     - Result (tso2 and the top's own checks)
   * - abstract: pins, blockages, supply straps
     - every top port faces its block pin and routes straight on the pin's
       layer; 0 router and 0 DRC markers; LVS 10 of 10 with the block's
       GDS inside; 164 strap ends joined
   * - abstract: antenna areas
     - the top's ``antenna`` check passes across the block's edge, with two
       diodes from the top's repair
   * - models, every mode at every corner
     - setup +3.832 ns, hold +0.009 ns; flat timing of every boundary pin no
       more than 6.4 ps worse than the model's
   * - insertion delays
     - the top's registers within +0.022 ns (``clk``) and -0.079 ns
       (``reg_clk``) of the block's mean register arrival at ss, with the
       flat figures given under Clocks and port budgets
   * - feed points and drop share
     - the top's grid drops 0.13% on ``VDD`` and 0.10% on ``VSS``; with the
       block's 0.77% and 0.57%, 0.90% and 0.67% per rail
   * - scan chain description
     - the top's description, traced through the block's, shifts all
       eleven chains of the top's final netlist with the block's inside
   * - cell list
     - no listed cell among the top's 954 instances

What the top found, and what changed in these notes and in the checks, is
in ``doc/design_review.rst``, What the trial top found: the grid joins,
the tree round the block, the insertion figures behind the pins, the
instance derate in flat timing, the hold each input of such a top needs,
a neighbour's register after power-up, and the antenna check of the
abstract. No view had to change.

Release 1.4
===========

The block's layout, netlist, pins and figures are those of release 1.3. For
the chip, this release adds the notes above and the checked antenna areas,
and shares the static drop out between the levels: the block is held to
1.5% per rail, and the top's grid to 0.5%.

Release 1.5
===========

The block's layout, netlist, pins, views and figures are again those of
release 1.3, and the views are rebuilt from the same database only when the
content of their inputs changes. For the chip, two things are new. The
input rule on ``vin_*_de`` is wider (at most one gap in any 5 clocks, see
Video input), so a receiver that runs either fabric meets it. The SDC takes
the video period and the ``vin_*``/``vout_*`` budgets as a setting that a
speed grade's SDC gives (``constraints/sinopia_dbc_93.sdc``), and every
one-period bound follows it. Without the setting the constraints are the
block's, and so are the mode SDCs in the views.

The 92.8125 MHz grade was not a product in this release. Its first timing
on the 1.5 RTL is in ``runs/grade_93_timing.rst``.

Release 2.0
===========

Release 2.0 delivered two products from one commit. The 81.675 MHz block
kept the layout, netlist, pins, views and figures of release 1.3. The
92.8125 MHz grade, ``sinopia_dbc`` at a 10.7744 ns ``clk``, is a layout of
its own on the same floorplan. Its abstract equals the block's in size,
pins and obstructions (``make grade-compare-abstract`` finds only the
antenna figures different, which follow each layout's own wiring), so a
chip can take either into the same hole.

A chip changes three things to take the grade:

* Constraints: the block's SDC with ``::video_grade`` set to
  ``{period 10.7744 input 4.31 output 4.85}``, as
  ``constraints/sinopia_dbc_93.sdc`` does. Every one-period bound follows
  the period, and the neighbours keep their 40% and 45% shares of the
  cycle.
* Views: the grade's own set from ``make grade-views`` in
  ``build/grade93/views``, built by the block's rules (abstract, timing
  models at the grade's period at each corner, netlist, SPEF, mode SDCs,
  scan description, spares and cell-list audit). The block's views do not
  serve the grade, because its netlist and clock tree differ.
* Input cadence: at 92.8125 MHz ``vin_*_de`` is low once in 5 clocks of
  active video, which the rule of Video input takes in.

The ports, registers, reset behaviour, scan ports and latency (192 clocks)
are the same. The grade's RTL setting (``LUMA_LEVEL_STAGE``) cuts the luma
filters' level adder with a register and moves the resampler's taps on the
flag delay one stage earlier, so the look-ahead within a line is 175 clocks
(140 pixels at one gap in 5) where the block has 176, still far above the
80 pixels that the read side needs. The input rules are therefore the same
for both products. The grade's scan chains keep the block's count and
clocks (eight of 1,060 or 1,061 flops on ``clk``, 51 on ``reg_clk``), and its description is in its own views.

The grade's clock and budgets are in Release 2.1 below, and its figures
at its period in Release 2.1 and Release 2.2, beside the block's.

The grade is not proven in a top of its own: the trial top was built and
signed off with the block's views only, so flat timing across the grade's
edge and the top's hold with the grade's models were not run.

Release 2.1
===========

Release 2.1 repairs two defects of the RTL that the block, the grade and
the trial top share, and lays the block and the grade out again on their
floorplans. Pins, abstract size, obstructions and the SDC are unchanged,
so a chip takes the new views into the same hole.

* Register port: every request is acknowledged exactly once, whichever
  domain is reset and however long the host holds ``reg_req`` after
  ``reg_ack``. A host must hold ``reg_req`` low on at least one ``reg_clk``
  edge between two requests, which the four-phase handshake already
  implies, and on at least one ``reg_clk`` edge of the power-up reset
  (Resets). After ``rst_n`` or ``reg_rst_n`` an acknowledged request is not
  made again; a request still waiting for its acknowledge is made afresh
  and acknowledged once (``interface.rst``, reset outcomes).
* Narrow lines: a field of lines under 256 pixels after a wide field now
  repeats each line's own last pixel where the translation puts a source
  position past its end.
* Views: the netlist, timing models, SPEF and scan description are new.
  The ``reg_clk`` chain has 51 flip-flops, and the ``clk`` chains 1,047
  or 1,048.

.. list-table:: Main figures of the release 2.1 layouts (sign-off)
   :header-rows: 1

   * - Figure
     - Block
     - Grade
   * - ``clk`` period
     - 12.2436 ns
     - 10.7744 ns
   * - ``vin_*`` / ``vout_*`` budgets
     - 4.9 / 5.5 ns
     - 4.31 / 4.85 ns
   * - setup slack at ss, worst mode
     - +1.276 ns
     - +1.429 ns
   * - hold slack at ff
     - +0.103 ns
     - +0.077 ns
   * - ``clk`` mean insertion and skew at ss
     - 4.08 and 0.515 ns
     - 4.16 and 0.490 ns
   * - port registers against the mean clock arrival
     - within 0.277 ns
     - within 0.283 ns
   * - static drop, SRAMs at 5 mW (grade 5.7 mW)
     - 0.77% on ``VDD``, 0.57% on ``VSS``
     - 0.88% on ``VDD``, 0.66% on ``VSS``
   * - power at tt on the workload
     - 107.71 mW, of which the SRAMs 72.03 mW and the clock tree 10.04 mW
     - 123.67 mW, of which the SRAMs 81.99 mW and the clock tree 11.62 mW

Release 2.2
===========

Release 2.2 takes out of the resampler a preload branch that no input
reaches, lays the block and the grade out again from synthesis, and
builds the trial top again. Pins, abstract size, obstructions, the SDC and
the function at the ports are unchanged, so a chip takes the new views into
the same hole. The block's ``clk`` tree was about 0.5 ns later than release
2.1's, and its trial top aimed its registers 4.605 ns behind the ``clk``
pin at ss (release 2.1's used 4.125 ns).

.. list-table:: Main figures of the release 2.2 layouts (sign-off)
   :header-rows: 1

   * - Figure
     - Block
     - Grade
   * - setup slack at ss, worst mode
     - +1.450 ns
     - +1.585 ns
   * - hold slack at ff
     - +0.101 ns
     - +0.073 ns
   * - ``clk`` mean insertion and skew at ss
     - 4.57 and 0.434 ns
     - 4.28 and 0.558 ns
   * - port registers against the mean clock arrival
     - within 0.257 ns
     - within 0.402 ns
   * - static drop, SRAMs at 5 mW (grade 5.7 mW)
     - 0.77% on ``VDD``, 0.57% on ``VSS``
     - 0.88% on ``VDD``, 0.65% on ``VSS``
   * - power at tt on the workload
     - 107.89 mW, of which the SRAMs 72.03 mW and the clock tree 10.09 mW
     - 124.38 mW, of which the SRAMs 81.99 mW and the clock tree 12.19 mW

Release 2.3
===========

Release 2.3 rebuilds the ``clk`` tree of the block and the grade: each
clock gate of more than 100 flip-flops takes a run of its own from the
trunk, and the trees are balanced again on the routed layout's
extraction. Pins, abstract size, obstructions, the SDC and the function at
the ports are unchanged, so a chip takes the new views into the same
hole. The block's registers now come 0.56 ns earlier behind ``clk`` than
in release 2.2, so a top must aim its registers at the arrivals in Clocks
and port budgets above (4.042 ns behind the ``clk`` pin at ss), and take
the new arcs: the ``vin_*`` hold arcs are up to 0.57 ns shorter and the
``clk`` to ``vout_*`` arcs up to 0.53 ns shorter at ss. The locked
``wide`` case now ends with narrow fields after a wide one. The lock holds
the grade's expected result for that case from before the change, so the
grade's ``wide`` run fails reading it and the grade is not signed off on
its function this release (its layout checks pass).

.. list-table:: Main figures of the release 2.3 layouts (sign-off)
   :header-rows: 1

   * - Figure
     - Block
     - Grade
   * - setup slack at ss, worst mode
     - +1.133 ns
     - +1.257 ns
   * - hold slack at ff
     - +0.102 ns
     - +0.070 ns
   * - ``clk`` mean insertion and skew at ss
     - 4.005 and 0.248 ns
     - 4.187 and 0.301 ns
   * - port registers against the mean clock arrival
     - within 0.102 ns
     - within 0.143 ns
   * - static drop, SRAMs at 5 mW (grade 5.7 mW)
     - 0.77% on ``VDD``, 0.57% on ``VSS``
     - 0.88% on ``VDD``, 0.65% on ``VSS``
   * - power at tt on the workload
     - 107.97 mW, of which the SRAMs 72.03 mW and the clock tree 10.17 mW
     - 124.52 mW, of which the SRAMs 81.99 mW and the clock tree 12.48 mW

What was not checked
====================

* The trial top stands for the chip's neighbours with one register stage
  each. It does not stand for pads, the neighbours' own logic or clocking,
  a chip-level grid fed from bumps, or a chip's own floorplan around the
  block. Its grid is fed at its die edges.
* Flat timing at the top covers the boundary paths. Paths inside the block
  are judged by the block's own sign-off, not again at the top.
* The models leave out the exceptions between the two clocks, which apply
  only to paths inside the block. They are written in func mode, and the
  top's shift and capture modes were timed through the same models.
* The GDS copy is checked by the block's sign-off (DRC and LVS), not by
  ``make views``.

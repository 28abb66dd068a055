Power recovery by sizing on the routed layout (run pw1)
======================================================

Release 1.3 asks for less logic power at the same clock. The routed layout
of ``make flow`` at 95bbf0a meets setup at ss with 1.66 ns to spare in
sign-off (1.61 ns in the flow's own timing), and that slack buys nothing.
We measured what repair left in the layout, then added a stage on the
routed database, ``4_3_recover`` (``flow/recover_power.tcl``, settings in
``flow/settings/recover.tcl``), which gives that slack back for power and
routes the changed nets again. It saves 1.8 mW of the cells' 52.1 mW at
the workload, 3.4% in sign-off's figures and 3.5% in ours. Sizing alone is far from the release goal (see the
end).

Power figures are at the typical corner on extracted wires. "Ours" is
``make power-report``: OpenROAD's ``report_power`` with the SAIF of the
``workload`` bench run on the routed netlist of 95bbf0a
(``make power-activity``), read for both layouts, so that both use the same
activity. It comes within 1% of sign-off's ``power`` check, which adds
5 mW for each SRAM (``power.macro_mw``) to the figures below.

What repair left in the layout
------------------------------

``scripts/power_cells.py`` follows each cell of the routed netlist back to
the stage that added it (from the stage netlists) and sums its power at the
workload (its own power and that of the net it drives). About 19,500 of the
61,881 cells are buffers that repair added, against 36,900 cells from
synthesis:

.. list-table::
   :header-rows: 1

   * - Added by
     - Buffers
     - Power (mW)
     - Most common
   * - Timing-driven global placement (``rebuffer``)
     - 9,122
     - 4.64
     - buf_1 2,391, inv_4 1,258, buf_2 1,173, inv_2 988
   * - ``repair_design`` at placement (``load_slew``), slew, load and fanout
     - 4,938
     - 2.33
     - buf_2 2,515, clkbuf_4 881, buf_1 552
   * - Repair on global routes (``load_slew``), slew, load and fanout
     - 2,866
     - 0.73
     - buf_1 2,112, buf_2 320
   * - ``repair_timing`` behind the tree (``rebuffer``)
     - 1,472
     - 0.65
     - buf_4 237, inv_4 220, inv_2 212
   * - ``repair_design`` behind the tree (``load_slew``, ``wire``, ``max_cap``)
     - 577
     - 0.19
     - buf_2 249, buf_1 171
   * - Hold repair (3_3 and 4_1)
     - 378
     - 0.02
     - clkbuf_1 331
   * - Port buffers
     - 117
     - 0.14
     - buf_4 95
   * - Clock tree (for comparison)
     - 1,227
     - 13.40
     - clkbuf_8 453, clkinv_8 452

``repair_timing`` behind the tree also rebuilt 1,959 cells of logic
(``remap``, 0.43 mW). Of the synthesis cells, 7,526 were sized up by repair
(862 of them past drive 2: inv 254, nand2 92, sdfxtp 91, and2 58, clkinv 57,
or2 53, sedfxtp 49); together they take 6.4 mW. Repair at 3_2 sized 11,396
cells (7,926 up) for 42 failing endpoints; its note RSZ-9969 says that most
were on paths that met.

On the extracted routed layout, ``repair_timing -recover_power`` took 8,370
cells down and 2,136 up before the worst setup slack in the flow reached
1.21 ns. Before sizing, 6,531 repeaters (buffers alone on their input net,
off the clock, port, hold and spare cells) had 2.5 ns of setup and 0.25 ns
of hold in hand; after it, 4,761 such repeaters also have driver and loads
within 60 um. These are the cells that the layout no longer needs for
slack.

Where the power is: at the workload the cells take 52.1 mW, of which the
flip-flops take 22.8 mW (21.6 of it internal, mostly at their clock pins),
the clock tree 13.5 mW and all combinational cells, buffers included,
15.9 mW. The SRAMs' Liberty adds 32.0 mW. Only the combinational share and
the flip-flops' drive are open to sizing.

The stage
---------

``make flow`` runs it between ``4_2_route`` and ``finish``; ``make recover``
runs it alone (67 s). Each corner is extracted with its own rules, as in
``finish``, and timed in the flow's func mode with the test pins free.

1. Sizing: ``repair_timing -recover_power 100 -setup_margin 1.20``. The
   resized cells then take the extracted values of their old wires again,
   which hold better than the estimates that sizing left on them.
2. Routing: new and resized cells are legalized with every other cell
   locked, decap and fill are taken out first and put back after, each net
   whose pins, masters or places changed loses its wires
   (``odb::dbWire_destroy``), and ``global_route -start_incremental`` /
   ``-end_incremental`` and ``detailed_route`` route them.
3. Round 2 takes out repeaters on the new extraction: 2.5 ns of setup and
   0.25 ns of hold through them, driver and loads within 60 um, only one
   of two neighbours in a chain.
4. Each round then mends on the extracted wires: resized cells go back to
   their old masters where a net of theirs breaks a limit or a path through
   them lies under the margin (1.20 ns setup, 0.05 ns hold), and drivers
   of nets still over a limit take the next drive that the cell list
   allows, or a buf_4 behind them where there is none. Slews are held to 0.475 ns there, 5% inside the SDC's limit.
5. Rounds go on, six at most, until setup at ss is at least 1.15 ns, hold
   is met and no slew, load or fanout limit is broken. The stage fails on
   any router violation or antenna net, on any of these, and on a listed
   cell among those it swapped in.

The cell list check, ``scripts/power_cell_check.py``, reads the stage's list
of changes (``recover_cells.txt``: resized, added, removed) against
``flow/dont_use.txt``. ``make test-recover-check`` passes the real list and
must see the check fail on a copy with ``sky130_fd_sc_hd__a2111o_1``, the
list's first cell, swapped in:

.. code-block:: text

   PASS 9857 swapped-in cells (9855 resized, 2 added), none on the cell list; 4761 removed
   FAIL listed cell swapped in: recover_fault sky130_fd_sc_hd__a2111o_1
   FAIL 1 of 9858 swapped-in cells are on the cell list

The two added cells are antenna diodes of the router. The whole routed
netlist also passes ``scripts/audit_cells.py``, and the equivalence checker proves it equal
to the RTL (``make equivalence-final``, 8,244 registers paired, as on the
layout before the stage).

Results
-------

Commands: ``make flow``; ``make power-activity POWER_STAGE=4_2_route``
once, then ``make power-report POWER_STAGE=4_2_route`` and
``make power-report``; ``signoff run signoff/sinopia_dbc.toml --only ...``
on each layout: ``power`` (so-pw0) and ``slack,electrical`` (so-pw4) on the
layout before, the first from ``finish`` run on ``4_2_route``;
``slack,electrical,power,routing,antenna`` (so-pw5) on the layout after.
The stage is that of 8d333e9; the commit after it only deletes its
extractions, and the DEF is byte for byte the same. The folder of so-pw4
held the new layout's GDS in place of the old one, which ``slack`` and
``electrical`` do not read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (95bbf0a)
     - After (8d333e9)
   * - Power at the workload, ours: total / cells
     - 84.16 / 52.13 mW
     - 82.40 / 50.37 mW
   * - Of it combinational / sequential / clock (ours)
     - 15.9 / 22.8 / 13.5 mW
     - 14.2 / 22.7 / 13.5 mW
   * - Sign-off power (with 40 mW for the SRAMs), runs so-pw0 and so-pw5
     - 123.59 mW
     - 121.83 mW
   * - Of it combinational / sequential / clock (sign-off)
     - 15.60 / 22.71 / 13.24 mW
     - 13.89 / 22.63 / 13.28 mW
   * - Setup at ss, flow (func, test pins free)
     - +1.608 ns
     - +1.220 ns
   * - Setup at ss, sign-off: func / shift / capture
     - +1.790 / +1.661 / +1.661 ns
     - +1.590 / +1.211 / +1.211 ns
   * - Hold at ff, flow / sign-off
     - +0.084 / +0.085 ns
     - +0.084 / +0.084 ns
   * - Slew, load, fanout (sign-off ``electrical``)
     - 28 of 28 passed
     - 28 of 28 passed
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0 (sign-off ``routing`` and ``antenna`` passed)
   * - Cells without tap, decap and fill
     - 61,881
     - 57,122 (9,855 resized, 4,761 removed, 2 added)
   * - Nets routed again
     -
     - 28,969 in 4 rounds
   * - Utilization
     - 45.83%
     - 45.17%

The worst path, in the flow and in sign-off's shift and capture modes, is
``rst_n`` through the reset bypass to the recovery check of
``u_resampler_l.read_enable``, under its 12.2436 ns bound. In func mode the
synchronizers stand in that path, and the worst slack there is larger.

What failed on the way
----------------------

These runs decided the stage's shape. All are flow runs on the same routed
database unless named.

- ``repair_timing -recover_power`` with ``-setup_margin 1.15`` sized 10,135
  cells, reached 1.149 ns and then took the whole repair back (RSZ-9930).
  It also took it all back when the routed estimates and the extracted
  values were mixed on the nets, and when the stage's slew limit of
  0.475 ns was set before it. It keeps all or nothing, so the stage gives
  it the SDC's limit and a margin of 1.20 ns.
- ``repair_design`` after sizing mended 25 slews on estimated wires, of
  which none was there on the extracted ones, and rebuffered the half-cycle
  path from ``u_sad2``'s ``dout1[11]`` to ``stored2[11]`` into a chain of
  eleven buffers: setup fell to -4.3 ns, and to -0.14 ns after routing. The
  stage never runs it; it takes its own changes back instead.
- Removing every repeater with 3 ns of setup in hand (11,008) broke setup
  to -29.3 ns and left 24,054 slew violations; ``repair_design`` then put
  back 4,362 buffers and left -2.66 ns. The 60 um span and the one-of-two
  rule came from this.
- Repeaters with 2.0 ns of setup in hand and a 60 to 100 um span: 5,627
  went, and the stage stopped after six rounds on ``_37072_``, a nor4_4
  at 0.51 ns with no larger drive. Such a driver now gets a buf_4 behind
  it. The stage then passed at 1.218 ns, but the drivers that had to grow
  ate the gain: 82.37 against 82.40 mW. The thresholds stayed at 2.5 ns
  and 60 um.
- ``detailed_placement`` failed (DPL-0036) on cells that grew back while
  decap filled the gaps: ``remove_fillers`` leaves the decap cells, so the
  stage removes both kinds itself.
- Sign-off on the layout of 48562ce (the stage without the slew margin)
  failed ``electrical`` (so-pw3): ``u_estimator.u_matcher.u_sad0.u_macro/din0[11]``
  at 0.5124 ns at ss in all three modes, where the flow read under
  0.5 ns. With the 0.475 ns limit in the mends the stage costs 0.07 mW
  more.
- In the gate-level workload run (Verilator, zero delay) the video checks
  pass over 373,576 clocks (latency 192, one pixel per clock), but 80
  register-port checks fail on ``reg_rdata`` around ``reg_ack``. The
  activity was used as it is; sign-off's own run of the same netlist gives
  a power within 1%. The run takes 22 minutes.

Not run: a whole sign-off (DRC, LVS, IR drop, the bench on the netlist),
and the hand-off views of the new layout.

What is left
------------

Sizing on the routed layout gives 3.4% of the cells' power. Sign-off's
total less the SRAMs' 40 mW falls from 83.59 to 81.83 mW, where the goal
of 85% is 71.2 mW; counted on the cells alone (51.56 to 49.80 mW, goal
43.8 mW) the stage does about a quarter of it. The flip-flops' clock pins and the clock
tree take 36 mW together, which clock gating and the tree can reach and
sizing cannot. Upstream, the timing-driven global placement's 9,122
buffers (4.6 mW with their nets) and the 7,926 cells that repair at 3_2
sized up on paths that met are where repair spends power before the layout
is routed; this stage takes back only part of it.

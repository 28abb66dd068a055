====
Runs
====

One row for each layout or sign-off run that decided something. Slack is
the worst at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), from the flow's
own extracted timing unless the row says sign-off. Overflow is global
routing's at its last iteration; DRC counts the router's markers and, where
a full sign-off ran, KLayout's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synthesis at 8 and 10 taps
     - 24825f9
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 337,511 / 365,960 um2 cells
     - ``synthesis_sizing.rst``
   * - so1: first full sign-off
     - 6e81cab
     - GDS, sign-off (stopped at DRC)
     - +1.978
     - 0
     - +0.083
     - 87 tracks
     - router 0, KLayout 32 (npc.2)
     - 45.69% of a 3,434.8 x 1,719.0 um die
     - ``signoff_first.rst``
   * - so2: second full sign-off
     - 6dff6a7
     - GDS, sign-off (every check)
     - +1.232 (sign-off, capture ss)
     - 0
     - +0.083 (sign-off, ff)
     - see ``layout_closing.rst``
     - router 0, KLayout 0
     - 45.17% of a 3,507.0 x 1,751.7 um die
     - ``signoff_second.rst``
   * - so3: scan buffers renamed, feed points given
     - 22e5d76
     - GDS, sign-off with ``--record``
     - +1.710 (flow)
     - 0
     - +0.080 (flow)
     -
     -
     - 45.35%
     - ``signoff_second.rst`` (cut off before DRC ended, no result kept)
   * - so4: fourth full sign-off, SIGNOFF PASS
     - 4246454
     - GDS, sign-off with ``--record``
     - +1.884 (sign-off, func and capture ss)
     - 0
     - +0.086 (sign-off, ff)
     - 0 (router 0 violations)
     - router 0, KLayout 0
     - 45.41% of a 3,507.0 x 1,751.7 um die
     - ``signoff_fourth.rst``
   * - ct0: clkbuf_8 H-tree to 16 taps, gates on the taps
     - a60c0dc (earlier drafts of ``flow/cts.tcl``)
     - tree stage, judged on the placement estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clock_tree.rst`` (mean insertion 6.0 ns, then 4.8 ns: rejected)
   * - ct1: clkinv_8 H-tree, gate nets, padding at the tree stage and at global routing
     - 7e47ec0
     - GDS; sign-off ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained`` (so_t1)
     - +2.161 (sign-off)
     - 0
     - +0.056 (sign-off, ff)
     - 96 tracks on 88 gcell edges
     - router 0
     - 45.33%
     - ``clock_tree.rst``, ``sram_fast_derate.rst``
   * - ct1 with a pad at every early sink (not kept)
     - 7e47ec0 and a draft of ``flow/global_route.tcl``
     - GDS
     - +1.897 (flow)
     - 0
     - +0.068 (flow, ff)
     - 
     - 
     - 
     - ``clock_tree.rst`` (198 pads: rejected)
   * - mut, mut_check: mutation check after the raster options and the exact crossing checks
     - ea27ba6, 96cb39c, 139d0df
     - sign-off ``bench``, ``mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst`` (86.7% to 96.7% of all mutants)
   * - cov: coverage after the raster change and short lines
     - 5d4a0ad, 3a29810
     - sign-off ``bench``, ``coverage``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``coverage_raster.rst`` (lines 99.2% to 99.5%, branches 98.4% to 99.0%)
   * - edge_copy_proof: the chroma edge-copy survivor proved equivalent under the input rules
     - 89eb6fe
     - ``make formal`` (proofs and bounded traces)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``edge_copy_proof.rst``
   * - formal_cadence: the proofs again under one gap in 5
     - 7cb1af4 and the new rule's comments
     - ``make formal`` (proofs and bounded traces)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``formal_cadence.rst``
   * - formal_level_stage: the proofs at ``LUMA_LEVEL_STAGE`` beside the block's, 47 tasks
     - fa0e866 and the proofs' twins
     - ``make formal`` (proofs and bounded traces, both settings)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``formal_level_stage.rst``
   * - gr1: speed grade 93, the present RTL at 10.7744 ns, repair to 0.05 ns
     - 161b082
     - global route (``make grade-timing``)
     - +0.576 (func, router's timer)
     - 0
     - +0.070
     - 114 tracks on 103 edges, 0 short
     - 
     - 46.06%, 41,385 cells synthesized
     - ``grade_93_timing.rst``
   * - gr2: speed grade 93, repair aimed at the 1.1 ns guard
     - 161b082
     - global route (``make grade-guard-timing``)
     - +0.459 (shift, router's timer)
     - 0
     - +0.071
     - 129 tracks on 122 edges, 0 short
     - 
     - 46.25%
     - ``grade_93_timing.rst``
   * - rtl_check: the RTL check alone, and the paired equivalence job
     - 5d4a0ad
     - sign-off ``rtl``; equivalence on the synthesized, stitched and routed netlists
     - 
     - 
     - 
     - 
     - 
     - 
     - ``rtl_proof.rst``
   * - so5: fifth full sign-off, SIGNOFF PASS, with the designed clk tree
     - layout 7e47ec0, judged at ac25ed5
     - GDS, sign-off with ``--record``
     - +2.161 (sign-off, func and capture ss)
     - 0
     - +0.056 (sign-off, ff)
     - 96 tracks on 88 gcell edges (router 0 violations)
     - router 0, KLayout 0
     - 45.33% of a 3,507.0 x 1,751.7 um die
     - ``signoff_fifth.rst``
   * - release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - ac25ed5
     - synthesis to GDS, views, sign-off ``--release``, own checks
     - +2.161 (sign-off)
     - 0
     - +0.056 (sign-off, ff)
     - as so5 (same DEF)
     - router 0, KLayout 0
     - 45.33%
     - ``release_1_0.rst``
   * - sp1: first layout with spare cells (121 islands)
     - f4e85e1
     - GDS, sign-off ``--only`` 14 groups (run ``so_sp1``)
     - +2.181 (sign-off)
     - 0
     - +0.073 (sign-off, ff)
     - 
     - router 0
     - 
     - ``spare_cells.rst`` (reach 185.4 um after legalization: failed)
   * - ct2: trunk of 16 by 4 taps (not kept)
     - ct2 on f4e85e1
     - GDS, sign-off ``slack``, ``clocks``, ``electrical``, ``power``
     - +2.175 (sign-off)
     - 0
     - +0.072 (sign-off, ff)
     - 
     - router 0
     - 
     - ``clock_tree.rst`` (skew 0.58 ns, 1,514 cells)
   * - ct3a to ct3c: fine balancing on the sp1 placement
     - ct3 on 61ed281
     - GDS
     - +1.570 to +1.673 (flow)
     - 0
     - +0.078 to +0.083 (flow, ff)
     - 
     - router 0
     - 
     - ``clock_tree.rst`` (skew 0.418 to 0.499 ns)
   * - sp2: spares legalized and fixed in their stage, fine balancing
     - 1624bcc
     - GDS
     - +1.789 (flow)
     - 0
     - +0.073 (flow, ff)
     - 
     - router 0
     - 45.70%
     - ``spare_cells.rst`` (reach 174.2 um)
   * - so6: sixth full sign-off, SIGNOFF PASS, with spares and the loop unit fix
     - layout 6e8d9a5, recorded at ad6e82c
     - GDS, sign-off with ``--record``
     - +2.139 (sign-off)
     - 0
     - +0.082 (sign-off, ff)
     - 118 tracks on 105 gcell edges (router 0 violations)
     - router 0, KLayout 0
     - 45.69% of a 3,505.7 x 1,754.4 um die
     - ``signoff_sixth.rst``
   * - release 1.1: ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - ad6e82c
     - synthesis to GDS, views, sign-off ``--release``, own checks
     - +2.139 (sign-off)
     - 0
     - +0.082 (sign-off, ff)
     - as so6 (same DEF)
     - router 0, KLayout 0
     - 45.69%
     - ``release_1_1.rst``
   * - eco1: metal-only fix of ``WINNERS`` on the 1.1 layout (``make eco``)
     - 8f11690
     - patched synthesis, ECO stages on the so6 DEF, GDS
     - +1.894 (flow); +8.436 on the new legs
     - 0
     - +0.082 (flow, ff); +0.386 on the new legs
     - 
     - router 0 (5 nets, 538 um, 63 vias)
     - 45.69%, no cell added, moved or resized
     - ``eco_winners.rst``
   * - ck1: sign-off's ``clocks`` check alone on the 1.1 layout
     - 1830045 (layout of so6)
     - sign-off ``--only clocks``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clock_tree.rst`` (skew 0.517 ns: flip-flop sinks only, own extraction)
   * - so7: sign-off of the fixed layout, SIGNOFF PASS
     - layout e49ad05, recorded at the next commit
     - ECO layout, sign-off with ``--record`` (``sinopia_dbc_eco.toml``)
     - +2.139 (sign-off)
     - 0
     - +0.082 (sign-off, ff)
     - as so6 (5 nets routed again)
     - router 0, KLayout 0
     - 45.69%, 0 cells added, moved or resized
     - ``eco_winners.rst``
   * - release 1.2: ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - 13e3e7a
     - synthesis to GDS, the fix, both sets of views, sign-off ``--release`` of the fixed layout, own checks
     - +2.139 (sign-off)
     - 0
     - +0.082 (sign-off, ff)
     - as so7 (same DEF)
     - router 0, KLayout 0
     - 45.69%, 0 cells added, moved or resized
     - ``release_1_2.rst``
   * - pw0: sign-off's ``power`` alone on the 1.2 layout, the baseline
     - 13e3e7a (layout of so7)
     - ``make eco``, sign-off ``--only power``
     - 
     - 
     - 
     - 
     - 
     - logic 51.755 mW
     - ``power_recovery.rst``
   * - pw1, pwA, pwB, pwC: the 1.2 RTL on the held core, and three repair settings
     - f74ee77 and trials of it
     - GDS, sign-off ``--only power`` (pwB, pwC also ``slack,electrical``)
     - +1.633 (flow), +0.949 (pwB, sign-off), +2.512 (pwC, sign-off)
     - 0
     - 
     - 
     - router 0
     - logic 51.349, 50.271, 49.607, 51.216 mW; none kept
     - ``power_recovery.rst``
   * - pwI1, pwI3, teI3 to teI5: unit gates, then the flag delays' gates, then trees on the gates' feed nets
     - b62eb80 to 29a10f9, 436f18e, d6476a4, 25f721a
     - GDS, sign-off ``--only power`` and ``slack,electrical,clocks``
     - +2.093, +1.942 (sign-off)
     - 0
     - +0.051, +0.090 (sign-off)
     - 
     - router 0
     - logic 44.711, 38.022 mW; teI3 failed slew and ``reg_clk`` port skew, teI4 slew, teI5 passed
     - ``power_recovery.rst``
   * - pwM3, teM3, teM5: every gate but the register port's, and the sizing stage
     - f8ecf1a, 527ff4b
     - GDS, sign-off ``--only power,slack,electrical,clocks``
     - +1.195 (sign-off, teM5)
     - 0
     - +0.079 (sign-off)
     - 
     - router 0
     - logic 37.788, 37.571 mW; teM3 failed slew on 3 pins (recovery on the router's extraction)
     - ``power_recovery.rst``
   * - c1 and m7: the tree of 0964b27 and ct4 on the gated RTL
     - 0964b27, 62a13cb
     - GDS, sign-off ``--only slack,electrical,clocks,power``
     - +1.391, +1.206 (sign-off)
     - 0
     - +0.079, +0.080 (sign-off)
     - 
     - router 0
     - logic 37.444, 36.370 mW; ``clk`` 4.834 / 0.454 and 4.222 / 0.313 ns latency / skew
     - ``power_recovery.rst``, ``clock_tree.rst``
   * - so8: whole sign-off of release 1.3, SIGNOFF PASS
     - layout 53e2e9a (DEF MD5 09f8369f3a34a0704dccb92853a1bf8b), recorded there
     - GDS, views, sign-off with ``--record``, own checks
     - +1.206 (sign-off)
     - 0
     - +0.079 (sign-off, ff)
     - 
     - router 0, KLayout 0
     - 45.30% of the 1.1 die; logic 36.37 mW
     - ``power_recovery.rst``, ``release_1_3.rst``
   * - release 1.3: ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - 53e2e9a
     - synthesis to GDS, views, sign-off ``--release``, own checks
     - +1.206 (sign-off)
     - 0
     - +0.079 (sign-off, ff)
     - as so8 (same DEF)
     - router 0, KLayout 0
     - 45.30%; logic 36.37 mW
     - ``release_1_3.rst``
   * - so9: whole sign-off of the block for release 1.4, SIGNOFF PASS
     - 7df6f37 (layout of so8, DEF MD5 09f8369f3a34a0704dccb92853a1bf8b)
     - sign-off, whole, against the 1.5% drop share
     - +1.206 (sign-off)
     - 0
     - +0.079 (sign-off, ff)
     -
     - router 0, KLayout 0
     - as so8; drop 0.77% ``VDD``, 0.57% ``VSS``
     - ``release_1_4.rst``
   * - tl1 to tl6: trial top layouts
     - 493ae19 to 9a6adaf
     - GDS, flat timing, ``--only`` sign-off runs t1 to t4
     - +3.372 (tl6, flow)
     - 0
     - +0.009 (tl6, ff)
     -
     - router 0
     - 3,707.14 x 1,955.68 um die; 160 hold cells (7.46%)
     - ``trial_top.rst``, ``flat_timing.rst``
   * - tso2: whole sign-off of the trial top, with ``--record``
     - 1a16f3d (tso1 at 9a6adaf failed mutants alone)
     - sign-off, whole, SIGNOFF PASS
     - +3.832 (sign-off)
     - 0
     - +0.009 (sign-off, ff)
     -
     - router 0, KLayout 0
     - drop 0.13% ``VDD``, 0.10% ``VSS`` at the top
     - ``release_1_4.rst``
   * - release 1.4: ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, both levels
     - 6d06cd9 (a first attempt at f1ae853 stopped on the top's LVS)
     - synthesis to GDS of both levels, views, sign-off ``--release`` of both, own checks
     - +1.206 block, +3.832 top (sign-off)
     - 0
     - +0.079 block, +0.009 top (sign-off, ff)
     -
     - router 0, KLayout 0 at both levels
     - DEFs byte for byte so8's and tso2's; drop 0.90% / 0.67% per rail for both levels
     - ``release_1_4.rst``
   * - so11, so12: the block's function checks on the cadence testbench
     - b778c29, f3bafeb
     - ``--only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - mutants 86.7% / 85.0%, as so9
     - ``release_1_5.rst``
   * - release 1.5: ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, both levels
     - 1525207
     - synthesis to GDS of both levels, views, sign-off ``--release`` of both, own checks
     - +1.206 block, +3.832 top (sign-off)
     - 0
     - +0.079 block, +0.009 top (sign-off, ff)
     - 
     - router 0, KLayout 0 at both levels
     - DEFs byte for byte so8's and tso2's, block GDS 1.4's
     - ``release_1_5.rst``
   * - g0, m20: the grade's function checks on the 1.5 RTL and after the level stage, and the block's after it
     - 21a32cb, 1692db1
     - ``--only design,bench,gatesim,coverage,mutants`` (grade), ``--only design,bench,coverage,mutants``
     -
     -
     -
     -
     -
     - grade mutants 83.3% / 85.0% both times (survivor 4); block 86.7% / 85.0%, its 1.5 draw
     - ``grade_function_checks.rst``
   * - grade reset trees: three attempts at global route
     - 5057029
     - global route
     - +1.572 / +1.717 / +1.572 (func / shift / capture, router's timer)
     - 0
     - +0.114
     - 84 tracks on 82 edges
     -
     - 46.33% after global route
     - ``grade_reset_tree.rst``
   * - t1: grade, five pair sums registered, no reset tree
     - a8777bb (RTL of 1692db1)
     - power recovery (stopped)
     - +0.567 at global route (luma level adder)
     - 0
     - +0.103
     -
     - router 0
     -
     - ``grade_93_layout.rst``
   * - t2: grade, level adder cut, to GDS
     - a8777bb
     - GDS, sign-off ``--only slack,electrical``
     - +1.211 (sign-off)
     - 0
     - +0.084 (sign-off)
     -
     - router 0
     -
     - ``grade_93_layout.rst``
   * - f1, g1: grade with the final reset tree, whole sign-off
     - 062be93
     - GDS, every sign-off check
     - +1.211 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 81 tracks on 78 edges
     - router 0
     - 45.52% placed; clock slew 151.68 ps at tt on 16 pins (failed); its later checks read a rebuild of the folder with the block's stage list
     - ``grade_93_layout.rst``
   * - e1: grade, timing ECO with clock slew on a copy of the folder's routed database
     - a8ed403
     - GDS, sign-off ``--only slack,electrical,clocks``
     - +1.203 (sign-off)
     - 0
     - +0.084 (sign-off)
     -
     - router 0
     - clock slew 131.47 ps at tt; two pads to ``clkbuf_8``
     - ``grade_93_layout.rst``
   * - f2: grade rebuilt from repair on with its settings and the clock-slew ECO
     - a8ed403
     - GDS, sign-off ``--only slack,electrical,clocks``
     - +1.247 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 81 tracks on 78 edges
     - router 0
     - DEF 82e92535034bfbb86555e73b74809e50; three pads to ``clkbuf_8``; clock slew 120 ps at tt
     - ``grade_93_layout.rst``
   * - release 2.0: ``make signoff SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--record`` from a clean clone, three levels
     - e5dd967
     - synthesis to GDS of the block, the grade and the top, views, sign-off, own checks
     - +1.206 block, +1.247 grade, +3.832 top (sign-off)
     - 0
     - +0.079 block, +0.081 grade, +0.009 top (sign-off, ff)
     -
     - KLayout 0 at every level
     - block and top PASS with release bars; grade OPEN (mutants row), 28 passed; DEFs so8's, f2's, tso2's
     - ``release_2_0.rst``
   * - l1: block on the repaired RTL
     - 46fde83
     - power recovery (stopped on two slew violations of one clock net)
     - +1.222 (flow)
     - 0
     - +0.099
     - 118 tracks
     - router 0
     - a ``clkbuf_1`` delay buffer of the tree stage drove a ``clkinv_8`` 41 um away at 0.54 ns slew
     - ``function_repairs_2_1.rst``
   * - l2: block, recovery may enlarge the tree stage's delay buffers
     - fc75c2f
     - GDS
     - +1.216 (flow)
     - 0
     - +0.103
     - 118 tracks
     - router 0
     - 45.37% utilization; DEF 836870f10cd315e69ced6b89d53a5cbc
     - ``function_repairs_2_1.rst``
   * - r1: ``make signoff SIGNOFF_FLAGS=--record GRADE_SIGNOFF_FLAGS=--record`` from a clean clone of af41e33 (stopped after the block)
     - af41e33
     - block sign-off: FAIL on clocks and crossings, OPEN on mutants, 26 groups passed
     - sign-off slack passed
     -
     - sign-off slack passed
     - 118 tracks
     - KLayout 0
     - clock slew 153.91 ps at tt on 8 of 8,429 clock pins (limit 150 ps); the acknowledged flag's crossing not listed; DEF byte for byte l2's
     - ``function_repairs_2_1.rst``
   * - l3: block with the timing ECO stage
     - f6ce67c
     - GDS; sign-off ``--only crossings,clocks,slack,electrical`` passed
     - +1.214 (flow)
     - 0
     - +0.103
     - 118 tracks
     - router 0
     - four balancing pads behind gates to ``clkbuf_8``; DEF 8e9764eef15732358c76188886b1f3e1
     - ``function_repairs_2_1.rst``
   * - g1: grade on the repaired RTL
     - fc75c2f
     - GDS
     - +1.428 (flow)
     - 0
     - +0.077
     - 94 tracks
     - router 0
     - timing ECO 3 cells; DEF df2410d6387342167ec365da1d54116b
     - ``function_repairs_2_1.rst``
   * - t1 (2.1): trial top with the l2 block
     - fc75c2f
     - GDS
     - +3.837 (flow)
     - 0
     - +0.013
     -
     - router 0
     - DEF 568aedfd4076e979270674b20a09e4a7
     - ``function_repairs_2_1.rst``
   * - release 2.1: ``make signoff SIGNOFF_FLAGS=--record GRADE_SIGNOFF_FLAGS=--record`` from a clean clone, three levels
     - f6ce67c
     - synthesis to GDS of the block, the grade and the top, views, sign-off, own checks (stopped in the top's on its hold share)
     - +1.276 block, +1.429 grade, +3.851 top (sign-off)
     - 0
     - +0.103 block, +0.077 grade, +0.014 top (sign-off, ff)
     -
     - KLayout 0 at every level
     - block OPEN (mutants), 28 passed; grade OPEN (mutants), 28 passed; top OPEN (levels), 29 passed; top hold cells 10.93%; DEFs l3's and g1's
     - ``release_2_1.rst``
   * - t2 (2.1): trial top aimed at the new block's register arrival, ``make signoff-top SIGNOFF_FLAGS=--record`` in the same clone
     - 8dbef60
     - GDS, sign-off, own checks with ``-k``
     - +4.080 (sign-off)
     - 0
     - +0.014 (sign-off, ff)
     -
     - KLayout 0
     - OPEN (levels), 29 passed; hold cells 219, 10.75% of cell area (limit 8%); flat timing and clock spread passed; DEF 7edd56f4a5f821f6f7235c036ff6994d
     - ``release_2_1.rst``
   * - t0 (2.2): release 2.0's trial top built again, for comparison
     - 5cdd652
     - GDS
     -
     -
     -
     -
     - router 0
     - 166 hold cells (143 at placement, 23 in the ECO); receivers 71.0 um from their ports
     - ``trial_top_hold.rst``
   * - l4: block on the RTL without the odd-width branch
     - 4201f3d
     - GDS; sign-off ``--only slack,electrical`` and ``--only mutants`` passed (26 of 30 with the extra bench)
     - +1.448 (flow), +1.450 (sign-off)
     - 0
     - +0.101
     -
     - router 0
     - 45.38% utilization; ``clk`` insertion 4.567 ns; DEF c4ea1fbb1a708d47a5579b42faf9ca7d
     - ``release_2_2.rst``
   * - g2: grade on the same RTL
     - 4201f3d
     - GDS; sign-off ``--only mutants`` OPEN as in 2.1 (survivor 4)
     - +1.583 (flow)
     - 0
     - +0.073
     -
     - router 0
     - 2 slew misses on the flow's extraction after the timing ECO, not judged then; DEF 117a9778a3f4da1caf7a086e73b022ec
     - ``release_2_2.rst``
   * - t3 to t5 (2.2): trial top with the l4 block
     - 4201f3d to 09a8fef
     - GDS, own checks
     - +3.560 (flow), +3.561 (sign-off ``--only slack``, t5)
     - 0
     - +0.005 (flow), +0.0116 (sign-off, t5)
     -
     - router 0
     - hold cells 211 (t3), 114 (t4: input stages beside the block, one buffer at a time), 110 (t5: aimed at 4.604 ns, 5.64%)
     - ``trial_top_hold.rst``
   * - r2: ``make signoff SIGNOFF_FLAGS=--record GRADE_SIGNOFF_FLAGS=--record`` from a clean clone of 09a8fef (stopped after the grade)
     - 09a8fef
     - block sign-off PASS (29 passed) and own checks; grade sign-off FAIL on electrical, OPEN on mutants, 27 passed
     - +1.450 block (sign-off)
     - 0
     - +0.101 block (sign-off)
     -
     - KLayout 0 at the block
     - grade slew 0.5039 ns at ss on one net (limit 0.5) after its ECO; DEFs l4's and g2's
     - ``release_2_2.rst``
   * - g3: grade with the ECO's second round for slew
     - 560e602
     - GDS; sign-off ``--only slack,electrical`` passed
     - +1.583 (flow), +1.586 (sign-off)
     - 0
     - +0.073
     -
     - router 0
     - ECO 90 cells, 207 nets routed again; DEF ade0e137dfbcf0b425fa576c0ced161b
     - ``release_2_2.rst``
   * - release 2.2: ``make signoff SIGNOFF_FLAGS=--record GRADE_SIGNOFF_FLAGS=--record`` from a clean clone, three levels
     - 560e602
     - synthesis to GDS of the block, the grade and the top, views, sign-off, own checks, exit 0 in 6,458 s
     - +1.450 block, +1.585 grade, +3.561 top (sign-off)
     - 0
     - +0.101 block, +0.073 grade, +0.012 top (sign-off, ff)
     -
     - KLayout 0 at every level
     - block PASS, 29 passed; grade OPEN (mutants), 28 passed; top PASS, 30 passed; top hold cells 5.64%; DEFs l4's, g3's and t5's
     - ``release_2_2.rst``
   * - ct12 to ct15: block with large gates on runs of their own and balancing on the routed extraction
     - 0a48e88 to 8152815
     - GDS; ``make clock-report``; sign-off ``--only slack,electrical,clocks`` passed (ct15)
     - +1.131 (flow), +1.133 (sign-off, ct15)
     - 0
     - +0.103
     -
     - router 0
     - ``clk`` 4.005 ns, flip-flops 0.248 ns, with SRAM pins 0.248 ns, 1,675 tree cells (ct15); DEF 838ed97cdfb1dbb96886678d74a95b89
     - ``clock_tree.rst``
   * - g4: grade with the same scripts
     - 8152815
     - GDS; sign-off ``--only slack,electrical,clocks`` passed
     - +1.256 (flow), +1.257 (sign-off)
     - 0
     - +0.070
     -
     - router 0
     - ``clk`` 4.187 ns, skew 0.301 ns with the SRAM pins; DEF f7fbebb9b4dbcc382c9603f143c34d3f
     - ``clock_tree.rst``
   * - t6: trial top aimed at 4.042 ns
     - a31f1c2
     - GDS, own checks; sign-off ``--only slack,electrical,clocks`` passed
     - +2.547 (flow), +4.129 (sign-off)
     - 0
     - +0.006
     -
     - router 0
     - hold cells 4.84%; clock spread ``clk`` +0.022 ns, ``reg_clk`` -0.076 ns; DEF 3eed1731711a309e84d8df3ff7f82af8
     - ``release_2_3.rst``
   * - release 2.3: ``make signoff SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--record TOP_SIGNOFF_FLAGS=--record`` from a clean clone, then the top with ``--release``
     - 9fedfc2
     - synthesis to GDS of the block, the grade and the top, views, sign-off, own checks, exit 0 in 5,792 s; top ``--release`` 409 s
     - +1.133 block, +1.257 grade, +4.129 top (sign-off)
     - 0
     - +0.102 block, +0.070 grade, +0.006 top (sign-off, ff)
     -
     - KLayout 0 at every level
     - block PASS at the release bars, 30 passed; grade OPEN (bench, coverage, mutants, gatesim on the lock's old ``wide.expect``), 25 passed; top PASS at the release bars, 31 passed; DEFs ct15's, g4's and t6's
     - ``release_2_3.rst``

=================
Plan review table
=================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below was worked
through with a concrete case, and the plan was changed where it was wrong.
The second group came from a later reading of the plan against the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - A translation of up to 96 pixels per eye, with a centered 4% zoom that
       hides only ``c (1 - 1/1.04)`` (36.9 pixels at 1920, 24.6 at 1280): at
       ``t`` = 60 on a 1080i line the last 23 output columns repeat the edge
       pixel.
     - high
     - The translation is clamped to ``floor(8 W / 13)`` in 1/32 pixel, the
       step is ``1 - |t| / c``, and a sticky status bit reports a budget that
       needs more.
     - Bench runs ``wide`` (1920), ``clamp_1280`` (1280) and ``strips``
       (256): manual translation at and beyond both clamps, every output
       pixel compared with the bench's own resampling.
   * - 2
     - 720p (45 block rows) and 256x32 (2 rows) end their last block row on
       the last active line, so winners were still being binned when ``v``
       rose and the banks swapped; one block in four was lost in the test
       field.
     - high
     - The field boundary is 256 clocks after ``v`` rises, longer than the
       estimator's worst drain, and an assertion in the statistics unit fails
       on a winner that arrives after it.
     - Bench runs ``tall`` (one 720-line field) and ``strips`` (256x32
       fields), whose histograms decide the translation that the model
       predicts, and the assertion in ``rtl/statistics.sv``.
   * - 3
     - After power-up, an ``rst_n`` reset or scan, the histogram banks hold
       random data; the first boundary compares junk with junk and jumps. A
       ``search_min`` change or a discarded field gives the same false cut.
     - high
     - Both banks are cleared after every ``rst_n`` release. Each bank
       carries a valid flag and the settings it was filled under; the cut
       test needs a valid reference with the same settings, and the first
       valid field after reset is a cut.
     - Bench runs ``resets`` (``rst_n`` in mid-field) and
       ``settings_change`` (``search_min`` changed within a shot). Sign-off's
       gate simulation repeats every run on the netlists from random start
       states.
   * - 4
     - ``rst_n`` alone during a read, with the done flag half through its
       synchronizer, raised ``reg_ack`` with reset read data; ``reg_rst_n``
       alone during a write let the core side write reset address and data.
     - high
     - The holding registers have no reset, each reset reaches the other
       domain through a synchronizer there, and ``interface.rst`` states the
       outcome of a transfer that meets each reset.
     - Bench run ``resets``: each reset alone during a read and during a
       write, and an access in the first cycle after each reset ends.
   * - 5
     - The register bus crossed into ``clk`` unregistered, so a path with a
       20 ns input delay met a 12.24 ns crossing bound with -7.8 ns of slack;
       ``reg_rdata`` failed the same way.
     - high
     - Port inputs are registered in ``reg_clk`` flip-flops, and ``reg_ack``
       and ``reg_rdata`` come from ``reg_clk`` flip-flops.
     - Sign-off's ``slack`` check in every mode at ss_100C_1v60 with the
       crossing bound, and its ``crossings`` check.
   * - 6
     - A 1080i cut is detected in field 1 of the new shot and applied at
       output field 2, so the first frame of every shot weaves two
       translations that differ by the whole jump.
     - medium
     - In interlaced formats a jump waits for the first field of a frame.
     - Bench run ``cut_interlaced``: cuts in a first and in a second field;
       the bench checks that both fields of each output frame share a
       translation. Bench run ``black_cut`` adds the first interlaced frame
       after progressive ones, where the block cannot tell a first field
       from one more progressive frame: it failed that check until the loop
       unit withdrew such a jump once the next field's ``f`` rose
       (``runs/coverage_raster.rst``).
   * - 7
     - With the scale tracking the translation, a slew of 1/4 pixel moves the
       left edge by 1/2 pixel in one field.
     - medium
     - The translation moves at most 3/32 pixel a field, so with the
       rounding of the step no source position moves more than 7/32 pixel.
     - Bench assertion (``tb/sinopia_dbc_tb_pkg.sv``) on the change of
       ``p(0)`` and ``p(W-1)`` from field to field within a shot, in every
       run.
   * - 8
     - A 256x32 field has two block columns, so the center is empty or the
       strips overlap; a flat field has no confident winners, and a
       percentile search on zero counts stops at bin 0.
     - medium
     - The strip count is clamped to half the block columns, a region below
       ``MIN_COUNT`` winners has no percentile, and a field that is not valid
       holds the values and skips the cut test.
     - Bench runs ``strips`` (each ``STRIP_BLOCKS`` extreme) and ``flat``.
   * - 9
     - About 80 mW (45 mA) fed only at the west and east ends of 3,300 um
       met5 straps of minimum width at 180 um pitch drops 37 mV in met5 alone,
       over the 36 mV of 2%.
     - medium
     - The grid is fed on all four edges, with met5 straps of at least 3.2
       um at 180 um pitch, and is sized again from the measured power.
     - Sign-off's ``ir`` check in ``make signoff``. The feed points are
       written to ``reports/power_sources.txt`` by the power grid stage, and
       are not yet listed as sources in ``signoff/sinopia_dbc.toml``.
   * - 10
     - Chain 8 holds only the ``reg_clk`` flip-flops, about 45, so it cannot
       be within 5% of chains of about 940.
     - low
     - The 5% balance applies to chains 0 to 7.
     - ``make check-floorplan`` in CI (``scripts/check_floorplan.tcl``).
   * - 11
     - A reset of one domain cleared the other domain's crossing flip-flops
       asynchronously. With ``reg_rst_n`` falling while the synchronized
       request enables a write, some bits of a pending setting load and
       others do not (0x0FFF over 0x0000 gives 0x0F3C), and ``rst_n`` can
       make ``reg_ack`` go metastable at the port.
     - high
     - Each reset is brought into the other domain through a synchronizer
       and used there as a synchronous clear of the handshake. The held
       address and data do not change until a new request is captured.
     - Bench run ``resets``: ``reg_rst_n`` asserted during writes, the
       setting read back whole; sign-off's ``crossings`` check.
   * - 12
     - A request held high through an ``rst_n`` reset (the host is not
       reset) was either executed after the release or left the port hung,
       depending on how the request is read.
     - medium
     - A request still high after an ``rst_n`` reset is executed afresh with
       the held address and data and acknowledged once.
     - Bench run ``resets``: ``rst_n`` pulsed during a pending write; the
       write is made once and acknowledged.
   * - 13
     - Shot A, one black field, then shot B: the black field is not valid,
       so the older bank (shot A) was cleared and no valid comparison was
       left for B, which then slewed for 160 fields.
     - high
     - After a field that is not valid, that field's bank is cleared and
       refilled, and the last valid bank stays the reference for the next
       cut test.
     - Bench run ``black_cut``: the jump comes at the first field of shot B.
   * - 14
     - The SRAM views are typical-only and sign-off adds 10%, but the
       standard cells slow down far more between tt at 1.80 V and ss at 1.60
       V and 100 C. A half-cycle read that closes with zero slack would fail
       in slow silicon.
     - medium
     - The SRAMs' slow-corner derate is taken from the standard cells'
       ss-to-tt delay ratio. It is applied to the macros in implementation
       and in a timing check of the project's own, besides sign-off's 10%.
     - Every timing run at ss, in the flow and in sign-off's ``slack``
       check, since ``constraints/sinopia_dbc.sdc`` applies
       ``constraints/sram_derate.tcl``. ``make check-sram-derate`` derives
       the factor again from the Liberty and fails on a difference.
   * - 15
     - Found by a reading of the release 1.1 RTL against the specification.
       In the ``resets`` case ``rst_n`` is released 40 clocks into line 12
       of field 3. The decimator resets its previous ``h`` and ``v`` to 1,
       so the first clock after the release counts as a field and line
       start, and the statistics unit accepts the winners of the next
       lines. ``read 4 4 0x25`` gives 0002 where the specification gives
       0000.
     - low (only the status register is wrong, since the field is not good
       and the loop unit does not use its bank)
     - Release 1.2: the winner unit makes a winner only once the capture
       unit's ``field_started`` is set, as a metal-only fix on one
       ``mux2_2`` and one ``buf_4`` spare of the 1.1 layout.
     - The locked bench's ``resets`` case (``read 4 4 0x25``), which failed
       on the 1.1 RTL on that read alone and passes with the fix
       (``make eco-tests`` at 13e3e7a); sign-off of the fixed layout
       (``runs/release_1_2.rst``). From release 1.3 the fix is in the RTL.
   * - 16
     - Found in run ck1 on the 1.1 layout. The flow's extraction gave the
       via cuts no resistance (149 kohm on the ``clk`` nets against
       sign-off's 329 kohm) and the router's own extractor put up to 38%
       more or 22% less capacitance on clock nets, so the flow's ``clk``
       arrivals at ss lay -0.05 to +0.12 ns from sign-off's and balancing
       on them did not carry over.
     - medium
     - Every stage sets each cut's resistance from the kit's nominal
       technology LEF at run time, and the finish stage, the views and the
       power-recovery stage extract in the extractor that sign-off uses.
       The flow's ss and ff SPEF are then sign-off's.
     - ``make clock-compare`` (largest sink difference 0.0000 ns on run
       ck3, limit 0.03 ns) and ``make test-clock-compare``
       (``runs/clock_tree.rst``)

Clock structure review
======================

The clocking section was rewritten for the designed ``clk`` tree (run ct1,
``runs/clock_tree.rst``) and reviewed in the same way, by a reviewer with
only the requirements and the new section, who recomputed its figures from
the kit's Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - The skew budget counts half a balancing step, but rounding to the
       nearest step leaves each tree within half a step of the latest on
       either side, so two trees can end a whole step (0.41 ns) apart. The
       budget is then 0.05 + 0.15 + 0.41 = 0.61 ns, and the pad's own delay
       with a light load is nearer 0.24 to 0.29 ns than 0.41.
     - high
     - The budget in the specification now counts the whole step. Rounds
       of smaller pads (clkbuf_2, 0.2 ns) with a new estimate after each
       were tried. They balanced the placement estimate but routed worse
       (0.63 ns of skew, 1,204 cells), so the one-pass 0.41 ns step stays
       and the 0.4 ns skew target stays missed at 0.46 ns.
     - ``make clock-report`` on ct1 and on the round-based trial
       (``runs/clock_tree.rst``)
   * - C2
     - Hold at ff between the earliest and the latest tree: with 0.41 ns of
       skew at ss (about 0.17 ns at ff), a direct flop-to-flop path across
       two trees misses hold by about 0.1 ns, and without delay cells or
       lockup latches each such path needs buffers.
     - medium
     - The flow's hold repair at ff covers these paths. The hold buffers
       fell from 1,144 (so4, 0.70 ns of skew) to 790 and take 0.56% of
       cell area, against the 8% limit.
     - sign-off ``slack`` (hold +0.056 ns at ff in so_t1), ``make
       hold-share``
   * - C3
     - The latency budget's stage figures add up to 2.24 ns, not 2.5, and
       balancing raises every tree to the latest, so the mean is the trunk
       plus the deepest tree: 2.5 + 1.75 = 4.25 ns by the section's own
       figures, over 4.0.
     - low
     - The budget is restated as trunk, deepest tree and the gate cell. The
       measured mean is 3.64 ns.
     - ``make clock-report`` (ct1)
   * - C4
     - The trunk is not symmetric where the gate runs hang: the large-gate
       inverters load the level-1 nets and the small-gate inverters the
       level-3 nets, so a half with the matcher's gates gets its taps about
       0.2 ns later.
     - medium
     - The specification says so. The balancing pass measures each tree
       after the trunk, so the load difference is padded out with the rest.
       Every path from the pin to a tap is checked for an even number of
       inverters; the gate nets take their polarity from the same runs.
     - ``make clock-report`` (trunk arrivals), the parity check in
       ``flow/cts.tcl``
   * - C5
     - The clock-gate argument has the depths the wrong way round: a tap's
       tree with 400 to 800 registers is deeper than a gate's with 150, and
       the gate cell adds 0.32 to 0.44 ns, so a gated tree hung two
       inverters early lands early and needs pads.
     - medium
     - The text now gives the measured placement: gated trees land within
       the spread of the taps' trees before padding, and the 81 pads cover
       both.
     - ``make clock-report`` (gated groups), sign-off ``slack``
   * - C6
     - The lowest ss/tt transition ratio is 1.549 once input slews up to
       0.28 ns are counted, not 1.557, and the routed layout left the 15%
       wire reserve unused (116 ps at tt), so a 225 ps aim would save about
       18% of the leaves.
     - medium
     - ``scripts/clock_slew_target.py`` now counts input slews up to 0.3 ns
       (1.549, target 0.197 ns). A 0.22 ns aim was tried at the tree stage:
       the builder's latest tree came 0.38 ns later and its cells fell by
       only about 60, so the 190 ps aim stays.
     - tree-stage trials recorded in ``runs/clock_tree.rst``
   * - C7
     - Nothing in the balancing holds the port registers within 300 ps of
       the mean arrival; a west-edge register on a tree left 0.4 ns early
       would be 0.39 ns from the mean.
     - medium
     - Sign-off's ``clocks`` check measures it on every layout. ct1 has
       0.22 ns.
     - sign-off ``clocks`` (so_t1, so5)
   * - C8
     - The section never says what the chip top must do with 3.67 ns of
       insertion at ss and about 1.4 ns at ff: a top that clocks the output
       formatter at the block's pin edge fails the 5.5 ns output budget by
       about 3.3 ns at ss.
     - high
     - The integration notes give the insertion delay at each corner from
       the timing models and say that the top's tree must take ``clk`` as a
       sink with that delay and balance the SDI receiver and the output
       formatter against the mean arrival.
     - ``make views`` (``sinopia_dbc_arcs.txt``), ``doc/integration.rst``

Release 1.3 plan review
-----------------------

The plan of release 1.3 (power recovery in a new base-layer release) was
read against the requirements before work began. Each finding has a fix in
the plan and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - Recovery could spend the setup slack down to a few tens of ps, but a
       metal-only fix on the spares costs about 1.0 ns of it (0.94 to
       1.0 ns in release 1.2) and cannot resize its way back.
     - high
     - The recovery keeps the worst setup slack at ss at +1.1 ns or more in
       every mode. The sizing stage stops under +1.15 ns on the flow's
       extraction, which is sign-off's.
     - Worst ss setup slack of sign-off run so8 (``runs/signoff.csv``)
   * - P2
     - ``--release`` allows nothing pending, so a target that three
       attempts miss would stop the release; and the locked bench holds
       twelve runs, so a new test has no room there.
     - medium
     - Two release paths: ``--release`` when nothing is pending, else the
       same clean-clone run without it (SIGNOFF OPEN with that row alone).
       New mutants get tests in the unit benches and proofs.
     - ``runs/release_1_3.rst`` (``--release`` taken, nothing pending);
       ``make unit``, ``make formal``
   * - P3
     - A ``[power]`` table with a window, a shorter workload or a corner
       key could shrink the power figure without a change in the design.
     - high
     - One ``[power]`` table, the one of 1.2 (``mode = "func"`` alone), and
       goals that hold ``workload_ns`` at the baseline's 4,574,067 ns and
       logic power at 85% of 1.2's.
     - Sign-off's ``goals`` in so8; baseline pw0
       (``runs/power_recovery.rst``)
   * - P4
     - The floorplan solved the core from the cell area, which the fix and
       the recovery change, so the die, the SRAM places and the pins would
       move and the top's views with them.
     - high
     - The core of 1.1 is held as fixed values (``CORE_SIZE``), from which
       the SRAMs and pins are placed as before, and the abstract is compared
       with 1.1's pin by pin.
     - ``scripts/compare_lef.py`` on the 1.3 and 1.1 abstracts; floorplan
       check
   * - P5
     - The gap between the flow's clock arrivals and sign-off's was put
       down to via resistance alone, while the upper east trunk nets also
       carried 8 to 10% more capacitance on sign-off's extraction.
     - medium
     - The capacitance was traced to the router's own extractor (row 16)
       and the arrivals measured sink by sink against sign-off's.
     - ``make clock-compare`` (``runs/clock_tree.rst``)


Trial top plan review
=====================

The plan of the trial top, ``sinopia_trial_top`` (the block hardened from
its hand-off views, with one register stage of each neighbour, signed off
one level up and timed flat against the models), was read against the
requirements, the locked limits, the integration notes, the abstract, the
testbench and sign-off's rules for hardened blocks. Each finding was checked
against the project's files, and the plan was fixed before work on the top
began. The last column names the test or run that is to cover each finding
on the trial top.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - T1
     - The ``resets`` case keeps a read (``read 3 12 0x2A``) pending across
       an ``rst_n`` pulse (``reset_clk 3 12 40``), and the bench's host
       requires ``reg_ack`` on exactly the third ``reg_clk`` edge after the
       done flag (``HELD_ACK_EDGES = 3``). Behind ``u_host`` it reaches the
       top's pin one edge later, so the bench fails at the top, and
       coverage, mutants and gate simulation fail with it. The request
       timing (``REQUEST_REG_EDGES = 2``) is one edge short as well, and
       the write aimed at the boundary clock misses it.
     - high
     - The bench takes the number of register stages on each side as a
       setting (0 at the block, 1 at the top), which moves the expected
       latency, the held-acknowledge count and the request timing. The
       held-request check must fail at both settings on a design that is
       one stage off, and the timing of the ``resets`` case is worked out
       again for the top.
     - ``make test-bench-stages`` (designs one stage off, at both
       settings), and the twelve bench runs of the top
   * - T2
     - The monitor expects blanking from the first ``clk`` edge after
       ``rst_n`` falls. The block blanks its outputs asynchronously, but a
       plain ``u_formatter`` passes the last pixel before the reset for one
       more clock, so ``resets`` fails at the top. A formatter reset to 0
       fails too, because blanking is ``h`` and ``v`` high with ``y`` 0x040
       and ``c`` 0x200.
     - high
     - The neighbours' stages have no reset, so the top adds no reset
       crossing, and the bench's stage setting delays the expected blanking
       by one clock at the top.
     - The ``resets`` run of the top
   * - T3
     - The top's mutation check reruns the twelve runs on the block's RTL,
       about 1,000 s on top of the block's 984 to 1,058 s, and the top's
       flow through placement needs the block's abstract, which only a
       routed block gives. CI would run well past 20 minutes and route the
       block on every landing.
     - medium
     - CI runs the top's lock, design, bench and coverage checks and the
       early check on the top's synthesized netlist. The top's mutants and
       layout run in ``make signoff``.
     - CI's top lane (lock, design, bench, coverage, and the early check on
       the synthesized netlist), and the top's mutants and layout in
       ``make signoff``
   * - T4
     - Only the top's share of the static drop had a limit (1.2%), and the
       block kept the whole 2%. A relaid block at 1.0% would pass at both
       levels while the rail reached 2.2%, which nothing but a sum in the
       README would show.
     - medium
     - The 2% per rail is shared out in the locked limits: 1.5% for the
       block (``ir_drop_pct`` in its limits, against 0.77% on ``VDD`` and
       0.57% on ``VSS`` in run so8) and 0.5% for the top's grid.
     - The ``ir`` checks of both levels in the release run, with their sum
       for each rail
   * - T5
     - The antenna step relied on a stricter deck named in sign-off's
       closing notes, which belongs to another kit. The sky130A decks hold
       no antenna rules, so the step could not run, or would pass without
       checking anything.
     - low
     - The abstract gives each input pin its gate area and each output pin
       its diffusion area, so the top's router and sign-off's antenna check
       at the top see both ends of a net that crosses the block's edge.
       ``make check-views`` fails on a signal pin without them, which must
       be seen once on a stripped copy of the abstract.
     - ``make test-views`` with the stripped abstract, and the ``antenna``
       check of the top

What the trial top found
========================

The trial top used the block's hand-off views as a chip would. Each fault
or gap that it showed in the views or the integration notes is listed with
the run that found it and what now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Found by, and test or run
   * - F1
     - pdngen stops a top's met4 straps 0.6 um and its met5 straps 3.2 um
       short of the block's obstruction, so a grid built on the block's
       strap lines leaves all 164 strap ends on the block's edges open and
       the block's supply pins cut off. The notes asked for straps in line
       with the block's but did not say that the join must be drawn.
     - high
     - The top's grid stage draws a piece of each strap's width from every
       strap end to the top's strap on its line (``flow/top/pdn.tcl``). The
       notes describe the gap and the joins.
     - tl1 (``runs/trial_top.rst``); the top's ``grid`` and ``ir`` checks,
       and the stage's count of joined ends
   * - F2
     - The notes asked the top to take the block's ``clk`` pin as a sink
       with the models' insertion delay. The tree builder, given that pin,
       spread the stage registers from 3.18 to 10.13 ns, because the
       formatter stage lies 5.4 mm round the block from the ``clk`` port.
     - high
     - The top roots each group of stage registers apart, feeds the far
       one through a way of inverters round the block, and balances every
       group against the block's mean register arrival on sign-off's
       extraction. The notes describe this.
     - tl1 to tl3; ``make top-clock-spread`` (0.40 ns at ss) on the flat
       timing
   * - F3
     - The notes gave the block's mean ``clk`` insertion as 4.22 ns and the
       models ``reg_clk`` 0.56 to 0.57 ns at ss. Behind pins driven as the
       top drives them, flat timing put the block's mean register arrival
       at 4.26 and 0.645 ns. A top balanced to the notes' figures clocked
       its stages up to 0.155 ns and 0.079 ns early.
     - medium
     - The notes give the block's mean register arrival behind each pin at
       every corner as flat timing at the top measured it, and the top
       balances on those figures.
     - flat timing (``runs/flat_timing.rst``); ``make top-clock-spread``
   * - F4
     - The notes asked the top to derate the block's instance by 0.95 and
       1.05. In flat timing of the top that derate reaches every cell inside
       the block, overrides the SRAMs' own derates (a SAD read at 1.05 in
       place of 2.5) and adds 5% to the block's register checks: 16 of the
       26 register-port inputs then missed setup by up to 16 ps.
     - medium
     - The notes say that the instance derate serves the models alone, and
       flat timing keeps the block's own derates inside it.
     - the first flat run (``runs/flat_timing.rst``); ``make flat-timing``
   * - F5
     - OpenSTA 3.1.0, given the block's SPEF under ``read_spef -path``,
       leaves out the block's half of every boundary net.
     - medium
     - Flat timing runs in the router's timer, whose annotation is checked
       on both halves of each boundary net. The notes say so.
     - the first flat run; ``make flat-timing`` fails on a boundary net
       without parasitics
   * - F6
     - Each input of a top that clocks its registers with the block's
       insertion needs hold delay: the port budget's reference register
       takes the early derate and the capturing register the late one with
       no reconvergence credit, 0.14 ns short at ff. The first top put 311
       hold cells, 15.4% of its cell area, 140 of them from the repair's
       padding of ends that met hold.
     - medium
     - The top repairs hold misses alone with the smallest buffers, and
       its input port buffers are ``buf_1``. The notes give the hold that
       each input of a top needs.
     - tl4; ``make top-hold-share`` (7.46%, limit 8%)
   * - F7
     - From a random start the top's host stage, which has no reset,
       passes the block's pre-reset ``reg_ack`` for one ``reg_clk`` edge,
       and the bench's host rules judged it: the top's gate simulation
       failed all twelve runs from two of the three random starts.
     - medium
     - The bench's handshake rules start once the first reset has reached
       ``reg_ack`` through the stages. The notes say that a neighbour's
       register behind ``reg_ack`` holds no defined value until it has been
       clocked once in reset.
     - the top's ``gatesim`` check (``--only`` run t3); ``make
       test-bench-stages`` still fails on designs one stage off
   * - F8
     - The abstract carried gate and diffusion areas on all 163 signal
       pins, but nothing checked that it did.
     - low
     - ``make check-views`` fails on a signal pin without its antenna area.
     - ``make test-views`` on a stripped copy; the top's ``antenna`` check

Release 1.5 plan review
=======================

The plan of release 1.5 (the fabric's cadence in the testbench, the
configuration of a 92.8125 MHz grade, the present RTL timed at that grade,
the open survivors) and the grade's section of the specification's plan
were read against the requirements, the locked limits of both clocks, the
1.4 testbench, cases, constraints and design file, and sign-off's rules for
the bench. Each finding was checked against the project's files, and the
plan was fixed before work began.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - Sign-off runs the bench with ``+period_ns`` from the design file's
       first clock and its twelve plusargs, and the bench, model and power
       rules took 12.2436 ns, so the grade's ``bench``, ``coverage`` and
       power on the block's design file would rerun the block's runs at
       81.675 MHz and pass under the grade's name.
     - high
     - The grade has its own design file, ``designs/sinopia_dbc_93.json``
       (the same RTL, ``clk`` at 10.7744 ns, one gap in 5 with a first gap
       in each run), and the bench, the model (``python3 -m model.design``)
       and the power rules take the period from the design file they run.
     - ``make signoff-ci-93`` (the grade's ``lock``, ``design``, ``bench``
       and ``coverage``) in CI; ``make model-check`` checks both sets of
       expected results; the grade's power estimate at 10.7744 ns
   * - G2
     - Only the period and port budgets were to become a setting, so the
       SDC's five one-period ``set_max_delay`` bounds (resets, both
       crossings, idle scan pins) would stay at 12.2436 ns, and the reset
       path from ``rst_n`` through the scan bypass would pass at the grade
       under the block's bound.
     - high
     - Every one-period bound follows the period (``video_timing`` in
       ``constraints/sinopia_dbc.sdc``, set by
       ``constraints/sinopia_dbc_93.sdc``), and the grade's locked limits
       hold the longest ``set_max_delay`` to 10.7744 ns.
     - ``make signoff-early-93`` in CI (``sdc`` passed, ``max_delays_ns``
       10.774); the reset class in ``runs/grade_93_timing.rst``
   * - G3
     - A first gap moved to reach the decimator's other positions breaks
       lines whose width is not a multiple of ``N - 1``: a 256-pixel line
       at ``N`` = 11 with its first gap after pixel 1 holds 26 gaps in 281
       clocks and carries 255 pixels.
     - high
     - A line has ``floor((W - k) / (N - 1)) + 1`` gaps, a gap after the
       last pixel included, from one definition that the source, the
       raster check, the case timing and the model share, and ``k`` is a
       setting of each run.
     - The bench's count of gaps and pixels on every active line, and
       ``make test-bench-cadence`` (the 1.4 source at ``N`` = 5, a source
       that ignores ``k``, and ``N`` = 4, each failing with its own message)
   * - G4
     - The specification allowed ``de`` low at most once in any 11 clocks,
       so the grade's bench would drive illegal input, and the proofs and
       the answers of unreachable survivors would rest on the wrong rule.
     - high
     - The rule is at most once in any 5 clocks, which takes in one in 11
       and relaxes nothing. The look-ahead is restated (140.8 pixels against
       about 80 needed), and ``make formal`` and the survivors' answers were
       judged again under it.
     - ``make formal`` (``runs/formal_cadence.rst``); the survivors' table
       in ``doc/verification.rst``; the unit benches at one gap in 5
   * - G5
     - The host lands the ``registers`` case's boundary write only from a
       ``reg_clk`` edge that puts it on the boundary clock, and a
       384-clock line at one gap in 5 gives none with the 1.4 phase. The
       ``resets`` case's trains are sized for about 106 ``reg_clk`` cycles
       a line, where the grade has 103.4.
     - medium
     - The ``reg_clk`` phase follows the cadence and the period as it
       follows the register stages. At the grade's ratio of the clocks two
       of the ``resets`` case's three-line trains ended before their
       resets, so an access may now wait for its reset (``before_reset=``),
       which holds nothing back at the block and the top.
     - ``make bench-boundary-write`` (the boundary write requested at
       both cadences and every first gap used); the grade's ``resets`` log
       (every reset meets its access in the state its note names, except
       the write held through ``rst_n``, made before the reset at the
       grade); ``make test-bench-reset-rise``
   * - G6
     - The plan offered a smaller spare-fix guard as a way to close the
       grade, which relaxes the 1.1 ns guard: at the 1.2 sizing only 0.7 ns
       would fit, under the 1.0 ns that a spare fix costs.
     - medium
     - The grade keeps the 1.1 ns guard, so its paths must come to
       9.30 ns, and the exploration gives each class's shortfall against it.
     - ``runs/grade_93_timing.rst``; the grade's sign-off in release 2.0

Release 2.0 plan review
=======================

The plan of release 2.0 (the grade closed by a luma stage setting, scan-mode
reset trees and setup repair at the guard, laid out and signed off beside
the block) was read against the requirements, the grade's locked limits,
the 1.5 timing record, the RTL of the resampler, filters, flag delay and
reset synchronizers, the design files and sign-off's rules. Each finding was
checked against the project's files, and the plan was fixed before work
began.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The stage would edit existing expressions (the flag delay's
       ``READ_STAGE``, the filter's settle count, the resampler's stage
       taps). Sign-off draws mutants from each expression's text, the block
       stands exactly at 26 of 30 and the bench is locked, so one new
       survivor fails the block and the top. A fifth register under the
       2-bit settle count of 3 also loses the last pixel before every quiet
       spell.
     - high
     - New code only in branches that the block's setting leaves out, with
       every existing expression's text kept, and a 3-bit settle count in
       the new code. The block's and the grade's mutant checks ran right
       after the change. A survivor that only the locked bench could catch
       gets a unit bench and a pending row.
     - The block's draw after the change (the same mutants and verdicts as
       1.5) and the grade's (the same survivors as on the 1.5 RTL), in
       ``runs/grade_function_checks.rst``; the filter settle bench at the
       setting, failing on a copy whose count loads 3
   * - H2
     - A parameter beside ``LUMA_TAPS`` cannot be set by the grade's design
       file, so the grade's bench, coverage, mutants and gate runs would run
       the block's setting under the grade's name, and the ``rtl`` check
       would compare a staged netlist with unstaged RTL.
     - high
     - The setting is the define ``LUMA_LEVEL_STAGE``, given once in
       ``designs/sinopia_dbc_93.json``, which the bench script, synthesis and
       the equivalence reference read too.
     - The grade's ``rtl`` and ``equiv`` checks in its sign-off; ``make
       grade-stage-registers`` (40 stage registers in each luma filter,
       nothing changed outside the resamplers), failing on the block's
       netlist
   * - H3
     - A reset tree balanced for skew from the centre cannot beat the chains
       by the 0.5 to 0.7 ns needed: the ``clk`` trunk takes 2.35 ns to its
       taps, five levels of ``buf_16`` counted stage delay alone with a
       listed cell, and balancing pads the near gate enables.
     - high
     - Trees for the latest arrival from the bypass muxes, of ``clkinv_8``
       and ``buf_8``, with the clock gates' reset term on an early branch
       and the muxes placed for the trees, held through repair and hold
       fixing.
     - ``runs/grade_reset_tree.rst`` (three attempts, each reset class before
       and after); the reset classes in the grade's sign-off
   * - H4
     - The draft named this section as the home of its findings before it
       was written.
     - low
     - This section.
     - These rows

The first grade layout showed that the stage as planned, a register of the
five pair sums ahead of the level adder, leaves the adder whole: the path
from the new register to ``level`` held 28 cells and 9.32 ns of logic
(+0.567 ns at global route). The stage now cuts the adder instead, with the
rounding and the first three pair sums in one register and the last two in
another (40 flops per eye in place of 100), and the same clock taken out of
the flag delay's taps. The checks of H1 and H2 were run again on this form.

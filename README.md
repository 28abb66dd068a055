# Sinopia-DBC

Sinopia-DBC is the stereo convergence and depth-budget controller of a live
3D broadcast processor. It takes both eyes of a 1080i or 720p program as
10-bit 4:2:2 video with BT.1120 flags, measures the disparity between the
eyes in every field, and shifts each eye horizontally, with a zoom of up to
4% that hides the exposed edge, so that the near and far disparities stay
inside a depth budget. Video passes through in exactly 192 clocks. The block
is one flat level, `sinopia_dbc`, on sky130_fd_sc_hd with the yield-approved
cell list and eight kit SRAM macros, at 81.675 MHz.

![Routed layout](doc/images/layout.png)

**Status: release 2.0, two products from one commit.** The 81.675 MHz
block and the trial top keep the layouts of release 1.4 (block DEF MD5
09f8369f3a34a0704dccb92853a1bf8b, trial top
333f503a53a5f0db1daf773f7e852115) and are signed off with the release bars.
The new 92.8125 MHz speed grade is the same RTL with one setting, laid out
on the block's floorplan in the same hole, and every sign-off check of it
passes but one: its mutant draw catches 25 of 30 against a bar of 26, and
the one mutant more than the block's survivors can only be reached by a
case of the locked testbench (below). It is therefore released with
SIGNOFF OPEN on that one pending row, by `make signoff` without
`--release`. `make signoff SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--record`
from a clean clone of e5dd967 with an empty build folder gave SIGNOFF PASS
with the release bars for the block (30 groups, record 18 of 18) and the
trial top (31 groups, record 17 of 17), both DEFs byte for byte so8's and
tso2's, and SIGNOFF OPEN for the grade with 28 groups passed and only its
mutant row open; every level's own checks passed, in 6,863 s
(`runs/release_2_0.rst`).

Earlier releases rebuild from their own commits with `make signoff`:
release 1.5 from 1525207, 1.4 from 6d06cd9, 1.3 from 53e2e9a, 1.2 (the 1.1
layout with the metal-only `WINNERS` fix) from 13e3e7a, 1.1 from ad6e82c and
1.0 from ac25ed5. Releases 1.0 to 1.3 were signed off against the lock of
their day, in which the block held the whole 2% static drop per rail and
there was no top, so their `lock` check fails against today's locked
limits. Releases 1.4 to 2.0 are signed off against the current lock (the
block at 1.5% per rail, the top's grid at 0.5%).

## What changed from release 1.5

- The luma level stage as an RTL setting: the define `LUMA_LEVEL_STAGE`,
  given only in `designs/sinopia_dbc_93.json`, cuts the level adder of both
  eyes' luma filters with a register (the rounding and three pair sums,
  and the other two), delays the chroma result and the output activity by
  one register and moves the flag delay's taps one stage earlier, so every
  output keeps 192 clocks. New code stands only in branches that the
  block leaves out: the block's netlist and DEF are byte for byte those of
  1.5, and its mutant draw is the same. The first form, a register of the
  five pair sums ahead of the adder, left the adder whole and was replaced
  after the first grade layout (`runs/grade_93_layout.rst`).
- Synthesis, the equivalence reference and the bench script take the
  design file's defines; `make grade-stage-registers` shows the stage by
  unit in the grade's netlist (40 registers in each luma filter, nothing
  changed outside the resamplers).
- Reset trees: at the grade a flow stage rebuilds the nets behind the scan
  bypass muxes of `rst_n` and `reg_rst_n` as inverter trees for the latest
  arrival, with the clock gates' reset term at their enable pins, held
  through repair, hold fixing and recovery (`runs/grade_reset_tree.rst`).
- The grade's flow: setup repair aimed at the 1.1 ns guard plus 0.2 ns, a
  timing ECO stage on the routed database (setup, hold and clock slew),
  its views, own checks and sign-off (`make grade-flow`, `grade-views`,
  `grade-own-checks`, `signoff-93`), and its abstract held to the block's.
- Proofs at the setting: every proof that reads the flag delay, the
  resampler or the filters runs at both settings, 47 tasks
  (`runs/formal_level_stage.rst`); the look-ahead is 175 clocks (140
  pixels at one gap in 5) at the setting. The unit benches of the filter,
  resampler and flag delay run at both settings.
- The grade's survivor 4 is killed by a register port bench at the grade's
  clocks, and `signoff/pending` gives the case line that the locked bench
  would need (`runs/grade_function_checks.rst`).

For the chip: `doc/integration.rst`, Release 2.0.

## Speed grade 93

The grade is the block at 92.8125 MHz (10.7744 ns, `vin_*` at 4.31 ns and
`vout_*` at 4.85 ns) in the same hole, with the same ports, registers and
latency. It costs 917 cells more than the block after synthesis
(39,229, of them 106 registers for the stage), the reset trees' 534 cells
and 0.08 points of utilization, and 6.65 mW more logic power at its faster
clock. Figures from the release run on DEF
82e92535034bfbb86555e73b74809e50 and the grade's own checks:

![Grade layout](doc/images/grade93.png)

| target | grade's limit | measured | status |
|---|---|---|---|
| setup at ss, 5% OCV, 0.37 ns uncertainty, every mode | 10.7744 ns, and the 1.1 ns spare guard | +1.247 ns (func, capture), +2.588 ns (shift) | met |
| hold at ff | >= 0 | +0.081 ns | met |
| static drop, SRAMs at 5.7 mW | 1.5% per rail | 0.885% `VDD`, 0.657% `VSS` | met (estimate) |
| logic power at tt, workload at 10.7744 ns | reported against the block's 36.37 mW | 43.02 mW (125.01 mW in all) | recorded |
| utilization on the block's die | about 46.5% | 45.64% (sign-off) | met |
| hold cells | under 8% of cell area | 0.59% | met |
| `clk` insertion / skew at ss | the block's own 4.0 ns / 0.40 ns | 4.30 ns / 0.488 ns | missed |
| clock slew at tt | 150 ps | 120 ps | met |
| spare reach | 180 um | 159.9 um | met |
| listed cells | none | none | met |
| abstract | the block's size, pins and obstructions | equal, antenna figures aside | met |
| DRC, LVS | clean | 0 markers; LVS 12 of 12 | met |
| function | the block's bars | bench 16 of 16, lines 99.7%, branches 99.0%, mutants 83.3% (bar 85%) and 85.0% | open (pending row) |

## Trial top

| figure | limit | measured (tso2 and its own checks) |
|---|---|---|
| setup slack, ss, every mode | >= 0 | +3.832 ns |
| hold slack, every corner | >= 0 | +0.009 ns (ff) |
| boundary paths, model slack against flat | model not more than 10 ps better | worst +6.4 ps (register-port input hold, ss), 2,502 pin checks, three modes, three corners |
| top registers against the block's mean register arrival, ss | within 0.40 ns | `clk` +0.022 ns, `reg_clk` -0.079 ns |
| static drop of the top's grid | 0.5% per rail | 0.13% `VDD`, 0.10% `VSS`; with the block's (so9) 0.90% and 0.67% |
| hold buffers | under 8% of the top's cell area | 7.46% (160 cells) |
| DRC, LVS with the block's GDS inside | clean | 0 markers; LVS 10 of 10 |
| antenna across the block's edge | clean | `antenna` passes; abstract areas on all 163 pins |
| listed cells in the top's netlist | none | none (954 instances, audit) |
| latency at the top | 194 clocks | 194 in all twelve runs |
| scan | every chain shifts | eleven chains (8 x 1,047, 48, 96, 43) shift through the final netlists |

## Targets and results

Block figures are from sign-off run so9 on the so8 layout (the same DEF),
whose figures equal so8's and those of the release 2.0 run, and from the project's own checks and
`make clock-report`, `make sram-hold` and `make spare-check` on that layout.
`runs/signoff.csv` holds the recorded figures of both levels (the
`sinopia_dbc_eco` rows are release 1.2's), and `runs/` records each run.

| target | specification | measured (so9) | status |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | 81.675 MHz (12.2436 ns) | setup slack +1.206 ns worst over func, capture and shift | met |
| setup guard for a spare-cell fix | at least +1.1 ns at ss in every mode | +1.206 ns | met |
| hold at ff_n40C_1v95 (and every corner), 0.05 ns | >= 0 | +0.079 ns | met |
| logic power at the workload (`power_mw - macro_power_mw`) | at most 85% of 1.2's 51.755 mW (43.99 mW) | 36.37 mW (70.3%); 108.40 mW in all, SRAMs 72.03 mW | met |
| workload of the power figure | that of 1.2, 4,574,067 ns | 4,574,067 ns | met |
| `clk` mean insertion delay at ss | at most 4.0 ns | 4.22 ns (sign-off and flow) | missed |
| `clk` skew at ss | at most 0.40 ns, sign-off and `make clock-report` | 0.313 ns in sign-off (flip-flops); 0.443 ns in `make clock-report` with the SRAM clock pins, which come at 3.89 ns | met in sign-off, missed with the SRAM pins |
| `clk` tree cells | fewer than 1,000 | 1,796 (1,710 buffers and inverters, 1,279 of them behind the gates, and 86 gates); 431 buffers outside the gated trees | missed |
| `clk` tree power | less than 1.2's 13.5 mW | 10.34 mW | met |
| clock slew at tt | at most 150 ps | 136 ps | met |
| port budgets | 4.9 ns in (west), 5.5 ns out (east), 20 ns register port | in the SDC at the mean clock arrival (port registers within 0.196 ns of it); sdc, constrained and exceptions pass | met |
| latency, every run | exactly 192 clocks | 192 in all twelve runs | met |
| throughput | 1 pixel per eye per clock | 1.0 | met |
| size | about 39,000 instances | 38,304 synthesized (`build/synth/cell_counts.txt`) | met |
| outline | 1.1's die, core, SRAM places and pins | 3,505.66 x 1,754.40 um die; abstract equal to 1.1's pin for pin; 45.30% routed | met |
| spare cells | islands within reach of every row point | 149 islands, 1,937 spares; every row point within 159.9 um of each kind, limit 180 um | met |
| static IR drop, SRAMs at 5 mW | 2% per rail, the block's share 1.5% | block 0.77% (13.9 mV) on `VDD`, 0.57% on `VSS`; with the trial top's grid 0.90% and 0.67% | met (estimate) |
| SRAM hold at ff with the 0.60 early derate | >= 0 | +0.217 ns into an SRAM, +6.263 ns from one | met (estimate) |
| cell list | no listed cell in the routed netlist | audit: 464,911 instances in the DEF, none listed | met |
| hold buffers | under 8% of cell area | 0.52% | met |
| DRC, LVS | clean | 0 markers (236 rules); LVS 12 of 12 | met |
| function | testbench, coverage, mutants, gate simulation | 16 of 16 bench items; lines 99.7%, branches 99.0%; mutants 86.7% and 85.0% (bars 85% and 70%); gate simulation 24 of 24 | met, with survivors (below) |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv 6 of 6; rtl 7 of 7, with 24 of 8,424 register next states resting on random cycles there; `make equivalence` pairs all 8,510 registers | met |

## Closed and open

Closed: the RTL with the 1.2 fix and 86 clock gates, and the level stage
as the grade's setting, the testbench at both register-stage settings and
both fabric cadences, with the reference model at both clocks, the unit
benches and proofs of every gate at both settings, synthesis with the cell
list, the block's layout to GDS on the held 1.1 outline with nine scan
chains, the designed `clk` tree, 149 spare islands and the recovery stage,
sign-off of the block in every mode and corner, the hand-off views with
their checks, the trial top with its layout, sign-off and own checks, the
speed grade's layout on the same floorplan with its reset trees, timing
ECO, views and own checks, and an answer to every survivor of every draw
so far.

Open or limited:

- The `clk` tree misses its insertion target (4.22 against 4.0 ns) and its
  cell target (1,796 against fewer than 1,000), and skew with the SRAM
  clock pins is 0.443 ns in `make clock-report` (0.313 ns on the
  flip-flops, which sign-off counts). Behind 86 gates the gated trees are
  the latest and set the insertion (`runs/clock_tree.rst`). The block's
  layout was kept for this release, so these stand as in 1.3.
- The grade's mutant draw catches 25 of 30 against the bar of 26.
  Survivor 4 (the request synchronizer's first stage without its reset)
  shows only when a `reg_clk` edge falls between two given `clk` edges
  after `rst_n` is released with a request held, which at the grade's
  clock ratio no case of the locked testbench gives. A unit bench at the
  grade's clocks kills it, and `signoff/pending` names the case line that
  the bench would need (`reset_clk 2 1 23` in place of `reset_clk 2 1 30`,
  checked on a scratch copy, not by sign-off). The grade is therefore
  SIGNOFF OPEN on that row and is released without `--release`.
- The grade's `clk` tree misses the block's own targets as the block's
  does: mean insertion 4.30 ns in sign-off (target 4.0) and skew 0.488 ns
  (target 0.40), from one ungated cluster at about (1,350, 560 to 810) um that
  gets the clock from 3.94 ns. Sign-off's clock checks pass (port skew
  0.352 ns against 0.5).
- The grade is not proven in a top of its own; the trial top holds the
  block. At the grade the `resets` run makes the write held through
  `rst_n` before the reset meets it, so that case is exercised only by
  reads there.
- The grade's reset tree (534 cells with the enable gates and ties) is
  larger than the 100 to 150 cells planned, because 2,845 reset pins at 16
  a leaf take about 180 leaves (`runs/grade_reset_tree.rst`).
- Mutants: sign-off's draw over the block counts seven survivors (1, 30,
  98, 102, 10, 19, 95); unit benches kill 1, 30, 98, 102 and 10, and `make
  formal` proves 19 and 95 equivalent. No legal case of the twelve runs
  reaches 1, 30 or 10. The trial top's first draw over the block's RTL left
  six in its general draw and six in its control draw: unit benches kill
  eleven and a proof shows 101 equivalent (`doc/verification.rst`). Unit
  benches do not count in sign-off, so a later draw that lands on one of
  them still reports it.
- The trial top's hold at ff is +0.009 ns after the fix stage, and its hold
  cells take 7.46% of its cell area against 8%: every input of a top that
  clocks its registers with the block's 4.6 ns insertion needs hold delay.
- Sign-off's RTL check leaves 24 register next states to random cycles;
  the project's equivalence check proves every register
  (`make equivalence`).
- The SRAM timing and power rest on typical-only views, so every figure
  that involves an SRAM is an estimate, and DRC and LVS treat the SRAMs as
  black boxes. The trial top's timing through the block's models agrees
  with flat timing, whose SRAM figures are estimates too.
- `make power-estimate` on the routed layout gives 36.74 mW of logic power
  against sign-off's 36.37 mW (+1.0%), mostly combinational switching, not
  traced further. The older activity run of `make power-activity` still
  uses the kit's cell models and shows the register-read errors, so
  `make power-estimate` replaces it.
- The four-state simulator's gate runs (`reset-x`, `scan-sim`) use the
  kit's cell models; they pass, but were not examined for the race that
  the two-state power run showed.
- The register port keeps its free clock: behind gates its `reg_clk` tree
  broke slew and port skew for 0.13 mW.

## Building and testing

The test command, which CI runs, is

    make test

It checks the generated tables, the cell list and its audit, the spare
plan and the reference model, runs `signoff run signoff/sinopia_dbc.toml --only lock,design,bench,coverage,mutants`
and the trial top's `--only lock,design,bench,coverage` with the bench at
both stage settings beside the layout steps, synthesizes, lays the design out through global
placement, proves the netlist equal to the RTL, places the spare islands
and legalizes, runs the early sign-off check on the placed design, holds
the placement to the floorplan, scan and spare targets, runs the
four-state reset simulation and the proofs of `make formal`, and tests the
fix stages' netlist comparison against one changed gate and the spare
check against faulty lists of used spares. It ends with the trial top's
synthesis with the block a black box and its early sign-off check, the
speed grade's `--only lock,design,bench,coverage`, its synthesis and its
early sign-off check, the bench's cadence faults, boundary-write and
reset-rise runs, the survivors' benches and proof, the views' hash test,
and the grade's level stage by unit and its equivalence with the RTL at
the setting. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis with the cell list, to `build/synth/` |
| `make flow` | floorplan to GDS, to `build/flow/`, with the layout picture |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, scan description, cell-list audit |
| `make signoff` | every level: the block's layout and views, its whole sign-off run and `make own-checks`, then the grade's (`make signoff-93`), then the trial top's layout, its whole sign-off run and its own checks; `SIGNOFF_FLAGS=--release` for the release bars (`GRADE_SIGNOFF_FLAGS` for the grade, by default the same), `--record` to refresh `runs/signoff.csv` |
| `make grade-flow` | the speed grade from its synthesis (`LUMA_LEVEL_STAGE`, the grade's SDC) to GDS on the block's floorplan, with the reset tree stage, repair at the guard plus 0.2 ns and the timing ECO stage, to `build/grade93/flow/` |
| `make grade-views`, `make grade-own-checks` | the grade's hand-off views in `build/grade93/views/`, and its own checks with the abstract held to the block's (`make grade-compare-abstract`) |
| `make grade-stage-registers` | the level stage's registers by unit in the grade's netlist against the block's; `make test-grade-stage-registers` shows it failing on the block's netlist |
| `make top-flow` | the trial top from its synthesis to GDS and picture, to `build/top/flow/`, with the block from `build/views` |
| `make flat-timing` | every boundary pin of the trial top timed flat and through the block's models in each mode and corner; `make test-flat-timing` shows it failing on a model with clock-to-output arcs cut by 10% |
| `make top-own-checks-all` | the trial top's scan description and shift, four-state reset, audit, hold share, feed points, flat timing and clock spread, with their fault runs |
| `make test-bench-stages` | the testbench on designs one register stage off at both settings, which must fail the latency check and the held-request rule |
| `make eco` | a metal-only fix on a routed base layout (`ECO_BASE_DIR`, `ECO_BASE_NETLIST`, `ECO_PATCH_TEST`, `ECO_PATCH_RTL`, `ECO_SIGNOFF_CONFIG`): patched sources, their synthesis, the changed registers and their spares, edit, route, splice and check stages, to `build/eco/` |
| `make power-estimate` | the workload on a stage's netlist (`POWER_STAGE`, by default the routed `sinopia_dbc`) with cell models from Liberty, and the flow's power at tt with that activity; the period and run come from `DESIGN_JSON` |
| `make grade-timing` | the speed grade to global route, each mode timed and the paths under the guard sorted by class; `make grade-reset-report` the reset paths by kind of end with the tree's cells and delays |
| `make test-bench-cadence` | the bench on sources that ignore the cadence or break the rule, which must fail the gap count; `make bench-boundary-write` the boundary write at every first gap used |
| `make test-survivors` | the survivors' unit benches on the RTL and on hand-applied copies, and the proof of survivor 101 |
| `make clock-compare` | the `clk` arrival of every flip-flop on the flow's SPEF and on a sign-off run's (`CLOCK_SIGNOFF`), failing above 0.03 ns |
| `make clock-report` | insertion delay, skew, cells and power of the `clk` tree |
| `make sram-hold` | hold at ff into every SRAM and from its outputs |
| `make equivalence` | the synthesized netlist proved equal to the RTL, register by register |
| `make formal` | the proofs of `tests/formal`: translation range, reset translation, and the chroma edge copy against a mutated resampler, with the gated flag delay against the 1.2 one, with four runs that must fail on a named assertion (the changed copy reached, its value shown without the reset translation rule, the write side two lines ahead with 181 clocks instead of 182, a flag count one short); each that reads the flag delay, resampler or filters again at `LUMA_LEVEL_STAGE`; 47 tasks side by side |
| `make own-checks` | scan shift and a broken chain, four-state reset, hold share, floorplan and scan targets, spare check and its faults, the abstract against 1.1's pins, cell-list audit |
| `make spare-check` | the spare islands of the routed layout: mix, ties, reach; `make test-spare-check` feeds it eight faulty copies (the own checks use the placed layout's) |
| `make bench` | the testbench runs in Verilator |
| `make unit` | the unit benches |
| `make scan-sim` | scan shift through every chain of the final netlist |

The hand-off set for chip integration is built by `make views` into
`build/views` (GDS, LEF abstract, Liberty at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, netlist, SPEF, the SDC of each mode, the scan chain
description, the spare islands and the cell-list audit), and `doc/integration.rst` describes
it.

`build/` may be a link to a cache folder; every result in it is rebuilt
from committed files, and a layout stage runs again only when the content
of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking
- `doc/interface.rst`: ports, handshake and registers
- `doc/verification.rst`: test pictures, cases and what the testbench checks
- `doc/design_review.rst`: the plan review and the test or run of each finding
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The project needs the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), a synthesis tool, a place-and-route tool,
a four-state simulator and an equivalence checker, named with their versions
and the step each runs in `tools/README.rst`, plus OpenROAD, KLayout,
Verilator, Yosys with SBY, ABC and Yices for the proofs, Python 3 with
NumPy, and the sky130A PDK with its SRAM macros under `$PDK_ROOT`.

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

**Status: release 2.3, signed off at the release bars at the block and the trial top; the grade is not signed off.**
Release 2.3 is release 2.2 with the locked `wide` case, which now ends
with narrow fields after a wide one at translation +1181 and -1181, and
with the `clk` tree rebuilt: each large clock gate takes a run of its own
from the trunk, and the trees are balanced again on the routed layout's
extraction rather than on the global route's estimate. The block and the
92.8125 MHz speed grade were laid out again from synthesis on their own
floorplans, and the trial top was built again around the new block.
`make signoff SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--record
TOP_SIGNOFF_FLAGS=--record` from a clean clone of 9fedfc2 with an empty
build folder ran every level in 5,792 s, and the trial top was then
signed off again with `--release` in the same clone
(`runs/release_2_3.rst`): SIGNOFF PASS at the block with `--release`
(30 passed) and at the trial top with `--release` (31 passed), SIGNOFF
OPEN at the grade (25 passed) on its listed rows, and every level's own
checks passed. The grade's rows are all one cause: the lock holds the
grade's `wide.expect` for the `wide` case before its change, so the
grade's `wide` run fails reading the case in the bench and in both gate
simulations, and coverage and the mutant draw, which need every run to
pass, did not run at the grade. The model's result for the locked case
passes the run, but a copy of it fails the lock at every level.

Earlier releases rebuild from their own commits with `make signoff`:
release 2.2 from 560e602, 2.1 from f6ce67c (its trial top from 8dbef60),
2.0 from 5cdd652, 1.5 from 1525207, 1.4 from 6d06cd9, 1.3 from 53e2e9a,
1.2 (the 1.1 layout with the metal-only `WINNERS` fix) from 13e3e7a, 1.1
from ad6e82c and 1.0 from ac25ed5. Releases 1.0 to 1.3 were signed off
against the lock of their day, in which the block held the whole 2% static
drop per rail and there was no top, so their `lock` check fails against
today's locked limits; releases 1.4 to 2.2 fail it on the changed `wide`
case.

## What changed from release 2.2

- Tests: the locked `wide` case and the block's `wide.expect` are the
  lock's new ones. The case kills the survivor in the resampler's
  `tail_position` that only narrow lines after a wide field show, so the
  block's sign-off no longer runs `narrow_after_wide` as an extra bench,
  and the record and a release count the same twelve runs (general draw
  26 of 30, control draw 16 of 20). The lock still holds the grade's
  `wide.expect` for the old case, so the grade's `wide` run fails reading
  it (see Closed and open).
- Clock tree: each clock gate of more than 100 flip-flops takes a run of
  its own from one inverter at its trunk node, in place of a builder's
  tree shared by the gates of a quarter of the band, which had put three
  levels, about 1 ns, ahead of the deepest gated trees and so, through
  the balancing, ahead of every register. Global routing no longer pads
  the trees; the timing ECO stage balances them, and the SRAM clock pins,
  on the routed layout's extraction before it takes the timing misses
  (`runs/clock_tree.rst`, ct12 to ct15).
- Trial top: its registers aim at the new block's arrival, 4.042 ns
  behind `clk` at ss.
- Model check: `make model-check` reports the grade's `wide.expect` as a
  listed miss against the model, and fails once it equals the model.

For the chip: `doc/integration.rst`, Release 2.3, and the arcs and
arrivals in its Clocks and port budgets.

## What changed from release 2.1

- Resampler: the branch that started a preload past the end of a line of
  odd width at `W - 2` with three more entries is out. Only a line cut by
  an `rst_n` release has an odd width, and the release leaves translation
  0, so that line's preload starts left of it. A preload past the end of
  a complete line still starts at `W - 3` or `W - 2` and fetches two more
  entries. The resampler bench's lines cut by a reset now take
  translation 0, as the block gives them.
- Trial top: global placement puts each register fed by an input port
  beside the block pin it drives, so the port's own wire carries the
  delay that input hold needs, and hold repair adds one buffer at a time
  on the inputs that miss before the resizer takes the rest. Hold cells
  fell from 219 (10.75%) to 110 (5.64%). Its registers aim at the new block's
  register arrival as flat timing measures it (`runs/trial_top_hold.rst`).
- Flow: when the timing ECO's routing takes a data net over the slew
  limit, a second round repairs it on the extracted wires (the grade's
  first release run failed sign-off's `electrical` on one such net at
  0.5039 ns).
- Documents: the host must hold `reg_req` low on at least one `reg_clk`
  edge of the power-up reset, since the register port's served flag has
  no reset.

## What changed from release 2.0

- Register port: each request is acknowledged exactly once, whichever
  domain is reset and however long the host holds `reg_req` after
  `reg_ack`. An acknowledged flag rises with `reg_ack` and crosses to `clk`
  beside the request flag, so a `clk` side that leaves `rst_n` with the
  request still high does not make the access again, and a served flag
  without reset keeps a request that is held through `reg_rst_n` from
  being taken again. A request still waiting for its acknowledge is made
  afresh after the reset, as before. `reg_req` must be low on at least one
  `reg_clk` edge between requests and on at least one edge of the power-up
  reset.
- Resampler: a preload whose first position lies at or past the last
  pixel of a complete line starts at `W - 3` or `W - 2` and fetches two
  more entries, so that the window holds the line's last pixels before it
  repeats them.
- Tests: the register port's reset bench, the resampler bench's narrow
  lines and the case `narrow_after_wide` at all three levels fail on the
  code without the repairs and pass with them (`make unit-port`,
  `make unit-resampler`, `make bench-cases`, `make test-bench-cases`, all
  in CI). The edge-copy proof takes the preload's start and length from
  the design (`runs/function_repairs_2_1.rst`).
- Flow: the block takes the timing ECO stage that the grade runs, whose
  clock-slew rule enlarged four balancing pads behind gates, and power
  recovery may enlarge the clock tree stage's delay buffers.
- Documents: the interface, specification and integration notes state the
  new reset outcomes, the whole transfer's count between named edges, the
  block's tap count, and when `WIDTH`, `HEIGHT`, the mismatch bit and the
  field's `f` are taken.

For the chip: `doc/integration.rst`, Releases 2.2 and 2.1.

## Speed grade 93

The grade is the block at 92.8125 MHz (10.7744 ns, `vin_*` at 4.31 ns and
`vout_*` at 4.85 ns) in the same hole, with the same ports, registers and
latency. Sign-off counts 39,960 synthesized cells at the grade and 42,531
at the block (`synth_cells` in `runs/signoff.csv`): the grade's 106 stage
registers do not show in the totals, since synthesis of the two settings
differs across the netlist by more than that. Its reset trees add 539
cells, and its logic power is 6.60 mW above the block's at its faster
clock. Figures from the release 2.3 run on DEF
f7fbebb9b4dbcc382c9603f143c34d3f and the grade's own checks:

![Grade layout](doc/images/grade93.png)

| target | grade's limit | measured | status |
|---|---|---|---|
| setup at ss, 5% OCV, 0.37 ns uncertainty, every mode | 10.7744 ns, and the 1.1 ns spare guard | +1.257 ns | met |
| hold at ff | >= 0 | +0.070 ns | met |
| static drop, SRAMs at 5.7 mW | 1.5% per rail | 0.882% `VDD`, 0.654% `VSS` | met (estimate) |
| logic power at tt, workload at 10.7744 ns | reported against the block's 35.93 mW | 42.53 mW (124.52 mW in all) | recorded |
| utilization on the block's die | about 46.5% | 45.66% (sign-off) | met |
| hold cells | under 8% of cell area | 0.94% | met |
| `clk` insertion / skew at ss | the block's own 4.0 ns / 0.40 ns; release 2.0's 4.30 / 0.488 ns | 4.187 ns / 0.301 ns | skew met, insertion missed (better than 2.0) |
| clock slew at tt | 150 ps | 130 ps | met |
| spare reach | 180 um | 159.9 um | met |
| listed cells | none | none | met |
| abstract | the block's size, pins and obstructions | equal, antenna figures aside | met |
| DRC, LVS | clean | 0 markers; LVS 12 of 12 | met |
| function | the block's bars | bench 15 of 16: the `wide` run fails reading the lock's old `wide.expect`, and with it both gate simulations; coverage and mutants not run | open (pending rows) |

## Trial top

| figure | limit | measured (release 2.3 run, DEF 3eed1731711a309e84d8df3ff7f82af8, and its own checks) |
|---|---|---|
| setup slack, ss, every mode | >= 0 | +4.129 ns |
| hold slack, every corner | >= 0 | +0.006 ns (ff) |
| boundary paths, model slack against flat | model not more than 10 ps better | none more than 10 ps better, 2,502 pin checks, three modes, three corners |
| top registers against the block's mean register arrival, ss | within 0.40 ns | `clk` +0.022 ns, `reg_clk` -0.076 ns |
| static drop of the top's grid | 0.5% per rail | 0.12% `VDD`, 0.10% `VSS` |
| hold buffers | under 8% of the top's cell area | 4.84% |
| DRC, LVS with the block's GDS inside | clean | 0 markers; LVS 10 of 10 |
| antenna across the block's edge | clean | `antenna` passes |
| listed cells in the top's netlist | none | none (940 instances, audit) |
| latency at the top | 194 clocks | 194 in all twelve runs and in `narrow_after_wide` |
| scan | every chain shifts | eleven chains shift through the final netlists |

## Targets and results

Block figures are from the release 2.3 run's sign-off of the block with
the release bars (`runs/release_2_3.rst`, DEF
838ed97cdfb1dbb96886678d74a95b89) and from the project's own checks in
that run; `make clock-report` and `make sram-hold` ran on the same DEF.
`runs/signoff.csv` holds the recorded figures of every level (the
`sinopia_dbc_eco` rows are release 1.2's), and `runs/` records each run.

| target | specification | measured (release 2.3 run) | status |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | 81.675 MHz (12.2436 ns) | setup slack +1.133 ns worst over func, capture and shift | met |
| setup guard for a spare-cell fix | at least +1.1 ns at ss in every mode | +1.133 ns | met |
| hold at ff_n40C_1v95 (and every corner), 0.05 ns | >= 0 | +0.102 ns | met |
| logic power at the workload (`power_mw - macro_power_mw`) | at most 85% of 1.2's 51.755 mW (43.99 mW) | 35.93 mW (69.4%); 107.97 mW in all, SRAMs 72.03 mW | met |
| workload of the power figure | that of 1.2, 4,574,067 ns | 4,574,067 ns | met |
| `clk` mean insertion delay at ss | at most 4.0 ns | 4.005 ns (sign-off and `make clock-report`) | missed by 0.005 ns |
| `clk` skew at ss | at most 0.40 ns | 0.248 ns over the flip-flops in sign-off and in `make clock-report` (3.860 to 4.107 ns), 0.248 ns with the 16 SRAM clock pins (3.945 to 4.106 ns) | met |
| `clk` tree cells | fewer than 1,000 | 1,675 (1,589 buffers and inverters, 1,206 of them behind the gates, and 86 gates) | missed |
| `clk` tree power | less than 1.2's 13.5 mW | 10.17 mW | met |
| clock slew at tt | at most 150 ps | 134 ps | met |
| port budgets | 4.9 ns in (west), 5.5 ns out (east), 20 ns register port | in the SDC at the mean clock arrival (port registers within 0.102 ns of it); sdc, constrained and exceptions pass | met |
| latency, every run | exactly 192 clocks | 192 in all twelve runs, and in `narrow_after_wide` | met |
| throughput | 1 pixel per eye per clock | 1.0 | met |
| size | about 39,000 instances | 42,531 synthesized (sign-off's `synth_cells`) | met |
| outline | 1.1's die, core, SRAM places and pins | 3,505.66 x 1,754.40 um die; abstract equal to 1.1's pin for pin; 45.37% routed | met |
| spare cells | islands within reach of every row point | every row point within 159.9 um of each kind, limit 180 um | met |
| static IR drop, SRAMs at 5 mW | 2% per rail, the block's share 1.5% | 0.77% (13.8 mV) on `VDD`, 0.57% on `VSS` | met (estimate) |
| SRAM hold at ff with the 0.60 early derate | >= 0 | +0.230 ns into an SRAM, +6.318 ns from one | met (estimate) |
| cell list | no listed cell in the routed netlist | audit: 466,402 instances in the DEF, none listed | met |
| hold buffers | under 8% of cell area | 0.62% | met |
| DRC, LVS | clean | 0 markers (236 rules); LVS 12 of 12 | met |
| function | testbench, coverage, mutants, gate simulation | 16 of 16 bench items; lines 99.7%, branches 99.0%; mutants 86.7% and 80.0% (bars 85% and 70%) on the design file's twelve runs; gate simulation 24 of 24 | met |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv 6 of 6; rtl 6 of 6, every one of the 8,429 registers' next states proved; `make equivalence` pairs every register | met |

## Closed and open

Closed: the RTL with the 1.2 fix, 86 clock gates, the register port's one
acknowledge per request across resets and the resampler's preload past the
end of a line, and the level stage as the grade's setting; the testbench
at both register-stage settings and both fabric cadences, with the
reference model at both clocks, the unit benches and proofs of every gate
at both settings, and the benches and case of both repairs; synthesis
with the cell list, the block's layout to GDS on the held 1.1 outline with
nine scan chains, the designed `clk` tree with its large gates on runs of
their own and its balancing on the routed extraction, 149 spare islands,
the recovery stage and the timing ECO stage with its second round for
slew; SIGNOFF PASS of the block and of the trial top at the release bars,
in every mode and corner; the hand-off views with their checks; the trial
top with its layout and own checks, its hold cells under the limit; the
speed grade's layout on the same floorplan with its reset trees, timing
ECO, views and own checks; and a unit bench, a proof or a locked case for
every survivor of the block's draws.

Open or limited:

- The grade is not signed off. The lock holds
  `tests/cases/sinopia_dbc_93/wide.expect` as the grade's result for the
  `wide` case before the case gained its narrow fields after a wide one,
  while the locked `wide.case` has them. On that file the grade's `wide`
  run fails reading the case, in the bench and in both gate simulations,
  and coverage and the mutant draw, which need every run to pass, do not
  run at the grade; `signoff/pending` lists the five items. The model's
  result for the locked case (`python3 -m model.expect --design
  designs/sinopia_dbc_93.json`) passes the run (sign-off's design and bench
  checks with it in place: 16 of 16), but a copy of it fails the lock
  check at every level, which sign-off does not let a pending row hold
  open. `make model-check` reports the file as a listed miss. The grade's
  general mutant draw, when it last ran (release 2.2), caught 25 of 30
  (bar 26); its listed survivor 4 (the request synchronizer's first stage
  without its reset) is killed by a unit bench at the grade's clocks
  (`make test-survivors`), and `signoff/pending` keeps that row. The grade's
  reset tree (539 cells) is larger than the 100 to 150 planned, since
  2,915 reset pins at 16 a leaf take about 180 leaves
  (`runs/grade_reset_tree.rst`). The grade is not proven in a top of its
  own, and at the grade the `resets` run makes the write held through
  `rst_n` before the reset meets it, so that case is exercised only by
  reads there.
- The `clk` tree misses two of its targets: mean insertion 4.005 against
  4.0 ns, and 1,675 cells against fewer than 1,000 (the skew target is
  met). Both are better than release 2.0's listed figures (4.22 ns,
  1,796 cells). The latest trees at the tree stage, which set the level
  that the others are padded to, are now the matcher's sequence gate and
  the loop unit's gate on their own runs (1.4 to 1.5 ns below the gate),
  and the builder's trees are most of the count (about 1,240 cells named
  by the builder, 283 balancing pads and 75 trunk cells in the netlist)
  (`runs/clock_tree.rst`, ct12 to ct15). At the grade the tree is at
  4.187 ns and 0.301 ns; its latest tree at the tree stage is a flag
  segment's gate whose small net's builder tree starts 390 um north of its
  inverter and comes back to the gate.
- The trial top's hold at ff is +0.006 ns in sign-off, with a margin of
  0.005 ns in its flow's last repair. Its cell area (8,459 um2) and wire
  (103,157 um) grew against release 2.2's top (7,322 um2, 64,935 um), with
  more repair buffers after its placement moved; not traced.
- Synthesis gives 42,531 cells for the RTL of release 2.2 and 2.3,
  2,975 more than for release 2.1's and 4,227 more than for release
  2.0's, with the same script: 1,408 pairs of an inverter driving only
  another (174 for release 2.1's), most behind weak cells, with 772 fewer
  other logic cells and the same registers. The synthesis estimate's area
  is 0.38% larger and the routed cell area within 0.2% of release 2.1's.
  No synthesis setting was tried against the pairs, and synthesis was left
  as it is (`runs/clock_tree.rst`).
- The SRAM timing and power rest on typical-only views, so every figure
  that involves an SRAM is an estimate, and DRC and LVS treat the SRAMs as
  black boxes. The trial top's timing through the block's models agrees
  with flat timing, whose SRAM figures are estimates too.
- `make power-estimate` and the older `make power-activity` were not run
  on the layouts of releases 2.1 to 2.3. The older activity run uses the
  kit's cell models and shows the register-read errors, so
  `make power-estimate` replaces it.
- The four-state simulator's gate runs (`reset-x`, `scan-sim`) use the
  kit's cell models; they pass, but were not examined for the race that
  the two-state power run showed.
- The register port keeps its free clock: behind gates its `reg_clk` tree
  broke slew and port skew for 0.13 mW.
- Sign-off's early run of the grade on its synthesized netlist, whose scan
  chains are not stitched yet, fails the four scan-pin exceptions as
  matching no path; `signoff/pending` keeps the row with its reason
  starting 'tool:', and the early run on the grade's placed design passes
  them (tried again for this release, with the same result).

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
the grade's level stage by unit and its equivalence with the RTL at the
setting, and the register port's and the resampler's benches with the
case `narrow_after_wide`, each with its run that must fail. Other
targets:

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
| `make clock-report` | insertion delay, skew, cells and power of the `clk` tree, held to release 2.0's listed figures (`make grade-clock-report` the grade's, to 4.30 ns and 0.488 ns); `make test-clock-bounds` shows the bounds failing on release 2.2's figures |
| `make sram-hold` | hold at ff into every SRAM and from its outputs |
| `make equivalence` | the synthesized netlist proved equal to the RTL, register by register |
| `make formal` | the proofs of `tests/formal`: translation range, reset translation, and the chroma edge copy against a mutated resampler, with the gated flag delay against the 1.2 one, with four runs that must fail on a named assertion (the changed copy reached, its value shown without the reset translation rule, the write side two lines ahead with 181 clocks instead of 182, a flag count one short); each that reads the flag delay, resampler or filters again at `LUMA_LEVEL_STAGE`; 47 tasks side by side |
| `make own-checks` | scan shift and a broken chain, four-state reset, hold share, floorplan and scan targets, spare check and its faults, the abstract against 1.1's pins, cell-list audit |
| `make spare-check` | the spare islands of the routed layout: mix, ties, reach; `make test-spare-check` feeds it eight faulty copies (the own checks use the placed layout's) |
| `make bench` | the testbench runs in Verilator |
| `make bench-cases` | cases beyond the twelve runs (`narrow_after_wide`) at the block, the grade and the trial top, with their `.expect` files checked against the model; `make test-bench-cases` shows the case failing on a resampler that preloads from the first position |
| `make unit-port`, `make unit-resampler` | the register port's benches, the reset bench at five `reg_clk` periods and both `clk` periods among them, and the resampler's, each with copies without the repair that must fail |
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

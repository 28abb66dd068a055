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

**Status: release 1.1, signed off.** `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit ad6e82c rebuilt the block to GDS with its
spare cells and hand-off views and gave SIGNOFF PASS with the release bars
(30 groups passed, none waived, nothing pending, the recorded figures
matched), and the project's own checks passed on the same layout
(`runs/release_1_1.rst`). Its layout is byte for byte the one of the full
sign-off run so6, whose figures the table gives.

Since the release, only the proofs of `tests/formal` and the documents
changed; the RTL, constraints and layout scripts are those of ad6e82c.

Release 1.0 is commit ac25ed5. Building that commit still gives the 1.0
layout: `make flow` in a clean checkout of it wrote a DEF byte-identical to
that of its sign-off run so5 (`runs/release_1_0.rst`).

## What changed from release 1.0

- Spare cells for metal-only fixes: 149 islands of 13 spare cells and a tie
  cell, placed after global placement on a grid derived from the wire that
  a drive-1 gate can add at ss, legalized and fixed, and checked by
  `make spare-check` (`doc/specification.rst`, Spare cells;
  `doc/integration.rst`, Spare cells; `runs/spare_cells.rst`).
- RTL: a cut found in the first interlaced field after progressive frames
  made the two fields of that frame differ. The loop unit now withdraws
  such a jump when the next field's `f` rises and takes it at the next
  boundary, as in any interlaced stream (`rtl/loop_unit.sv`; the failing
  run and the fix are in `runs/coverage_raster.rst`).
- The three raster changes that 1.0 specified from reading only (a
  widening, progressive to interlaced, a change of the strip tag) are
  driven in the `clamp_1280` and `black_cut` runs, with latency checked
  across each change.
- The `clk` tree is balanced in two passes, coarse pads and then measured
  fine pads, with the SRAM clock pins padded on their own
  (`runs/clock_tree.rst`). A deeper trunk was tried and not kept.
- CI runs the bench, coverage and mutant checks beside the layout steps.

## Targets and results

Figures are from the full sign-off run so6 (`signoff run --record` on the
layout made by `make synth` and `make flow` at commit 6e8d9a5, with
the RTL of 2e9d25e), from the project's own checks on that layout
(`make own-checks`), and from `make clock-report`, `make sram-hold` and
`make spare-check` on it. `runs/signoff.csv` holds the run's recorded
figures and `runs/` records each run.

| target | specification | measured (so6) | status |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | 81.675 MHz (12.2436 ns) | setup slack +2.139 ns worst over func, capture and shift | met |
| hold at ff_n40C_1v95 (and every corner), 0.05 ns | >= 0 | +0.082 ns | met |
| register clock, scan shift | 25 MHz | timed in func, capture and shift | met |
| port budgets | 4.9 ns in (west), 5.5 ns out (east), 20 ns register port | in the SDC at the mean clock arrival (port registers within 0.213 ns of it); sdc, constrained and exceptions pass | met |
| `clk` mean insertion delay at ss | at most 4.0 ns | 3.90 ns (sign-off 3.93 ns), 3.64 ns (3.67) in 1.0 | met |
| `clk` skew at ss, registers and SRAM clock pins | at most 0.4 ns | 0.43 ns (sign-off 0.52 ns), 0.46 ns (0.45) in 1.0 | missed |
| `clk` tree cells | fewer than 1,000 | 1,260, 1,110 in 1.0 | missed |
| clock slew at tt | at most 150 ps | 112 ps | met |
| latency, every run | exactly 192 clocks | 192 in all twelve runs, and across each of the seven raster changes on both eyes | met |
| throughput | 1 pixel per eye per clock | 1.0 | met |
| size | about 39,000 instances | 41,168 synthesized at LUMA_TAPS = 10 (`build/synth/cell_counts.txt`, written by `scripts/cell_counts.py` in `make synth`) | met |
| outline | about 2:1 at 45% utilization | 3,505.7 x 1,754.4 um die (6,150,330 um2, 2.00:1), 45.69% routed, 45.32% without the spares | met |
| spare cells | islands within reach of every row point | 149 islands, 1,937 spares (4.4% of cell area); every row point within 159.9 um of each kind, limit 180 um | met |
| pins | video west and east, register port north | floorplan check passes | met |
| routing layers | signals met1 to met4, grid met4 and met5 | routing check and floorplan check pass | met |
| static IR drop, SRAMs at 5 mW | within 2% per rail | 0.82% (14.7 mV) worst, 123.8 mW in all, of which the clock tree cells 13.5 mW | met (estimate) |
| SRAM hold at ff with the 0.60 early derate | >= 0 | +0.223 ns into an SRAM, +6.198 ns from one | met (estimate) |
| cell list | no listed cell in the routed netlist | audit: 464,678 instances in the DEF, none listed | met |
| hold buffers | under 8% of cell area | 0.33% | met |
| DRC, LVS | clean | 0 markers; LVS 12 of 12 | met |
| function | testbench, coverage, mutants, gate simulation | 16 of 16 runs; lines 99.7%, branches 99.1%; mutants 96.7% and 95.0%; gate simulation 24 of 24 | met, with two survivors, both proved equivalent by `make formal` (`doc/verification.rst`) |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv 6 of 6; rtl 7 of 7, with 63 of 25,174 compare points resting on 20,000 random cycles there and proved register by register by the project's equivalence check on the synthesized netlist (CI) | met |

## Closed and open

Closed: the RTL (changed once since 1.0, at 2e9d25e, for the first
interlaced frame), the testbench and reference model, synthesis with the
cell list, the full layout to GDS with nine scan chains, a designed `clk`
tree and 149 spare-cell islands, and sign-off in every mode and corner,
with the project's own scan shift, four-state reset, floorplan, hold-share,
spare and cell-list checks passing on the same layout.

Open or limited:

- The `clk` tree misses two of its own targets: skew is 0.43 ns against
  0.4 ns, and it has 1,260 cells against fewer than 1,000. The earliest
  sinks, three flip-flops and the line memory's `clk0` on one leaf, come
  at 3.61 ns; without that leaf the sinks span 0.35 ns. Balancing works on
  estimates and on whole trees, and the builder's leaves at the 190 ps slew
  aim take about 1,000 cells (`runs/clock_tree.rst`). Sign-off's own skew
  figure disagrees with that measure: it reads 0.52 ns for this tree and
  0.46 ns for the 1.0 tree on the same spares placement, so on sign-off's
  figure the fine balancing made skew worse, and it costs 0.26 ns of mean
  insertion delay.
- The SRAM timing and power rest on typical-only views, with derates of
  0.60 (early) and 2.50 (late) on timing and 5 mW for each macro, so every
  figure that involves an SRAM is an estimate. DRC and LVS treat the SRAMs
  as black boxes, and DRC did not check density.
- Sign-off's RTL check leaves 63 compare points, product and pair-sum
  bits in the resampler filters, to 20,000 random cycles, because its SAT
  sweep stops at a fixed conflict limit. The project's equivalence check
  proves those points register by register (`runs/rtl_proof.rst`).
- Two mutants survive sign-off's mutation check, and `make formal`
  proves both equivalent at the outputs: the translation bit
  (`rtl/sinopia_dbc.sv:227`) over all inputs, and the chroma edge copy
  (`rtl/resampler.sv:343`) under the specification's input rules, in
  layers of invariants against a mutated copy of the resampler. No test
  kills either, and sign-off still counts them. The edge-copy proof's
  last step, that the filters' agreement rules are what its top layer
  asserts, is read from the code rather than proved by a run
  (`doc/verification.rst`, Proofs; `runs/edge_copy_proof.rst`).
- An interlaced stream that starts with `f` = 0 right after a reset takes
  its first jump on a second field, because the field before it has no
  known `f`. The specification states it and the testbench excuses it.
- No metal-only fix has been made with the spares, so the procedure in
  `doc/integration.rst` has not been run.

## Building and testing

The test command, which CI runs, is

    make test

It checks the generated tables, the cell list and its audit, the spare
plan and the reference model, runs `signoff run signoff/sinopia_dbc.toml --only lock,design,bench,coverage,mutants`
beside the layout steps, synthesizes, lays the design out through global
placement, proves the netlist equal to the RTL, places the spare islands
and legalizes, runs the early sign-off check on the placed design, holds
the placement to the floorplan, scan and spare targets, runs the
four-state reset simulation and the proofs of `make formal`. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis with the cell list, to `build/synth/` |
| `make flow` | floorplan to GDS, to `build/flow/`, with the layout picture |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, scan description, cell-list audit |
| `make signoff` | the layout, the hand-off views and the whole sign-off run, then `make own-checks`; `SIGNOFF_FLAGS=--release` for the release bars |
| `make clock-report` | insertion delay, skew, cells and power of the `clk` tree |
| `make sram-hold` | hold at ff into every SRAM and from its outputs |
| `make equivalence` | the synthesized netlist proved equal to the RTL, register by register |
| `make formal` | the proofs of `tests/formal`: translation range, reset translation, and the chroma edge copy against a mutated resampler, with three bounded runs that must fail on a named assertion (the changed copy reached, its value shown without the reset translation rule, the write side two lines ahead with 181 clocks instead of 182); 23 tasks side by side in about 6 minutes |
| `make own-checks` | scan shift and a broken chain, four-state reset, hold share, floorplan and scan targets, spare check and its faults, cell-list audit |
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

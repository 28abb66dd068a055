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

**Status: release 1.2, signed off.** Release 1.2 is the release 1.1
layout with one metal-only fix on two spare cells. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 13e3e7a rebuilt
the 1.1 layout, the fix and both sets of hand-off views and gave SIGNOFF
PASS on the fixed layout with the release bars (31 groups passed,
`[frozen]` and the recorded figures included, nothing pending), and the
project's own checks passed on the same layout (`runs/release_1_2.rst`).
Its layout is byte for byte the one of sign-off run so7
(`runs/eco_winners.rst`), whose figures the table gives.

Release 1.1 is commit ad6e82c. `make flow` at the current commit still
builds the 1.1 layout byte for byte (DEF MD5
3e384673a55bc18273515a73279e9c13, that of its sign-off run so6), since the
fix is a patch and a script on that layout. Release 1.0 is commit ac25ed5.

## What changed from release 1.1

- The field in which `rst_n` is released no longer counts winners, so
  `WINNERS` reads 0 after its boundary, as the specification says. In 1.1
  it read 2 in the `resets` case. Only that register was wrong
  (`doc/specification.rst`, Statistics; `doc/design_review.rst`, row 15).
- The fix gates the winner unit's `bin_valid` with the capture unit's
  `field_started`. It is a patch of the RTL and the test in `eco/`, applied
  to a copy, and a metal-only change of the 1.1 routed layout by script
  (`make eco`): one `mux2_2` and one `buf_4` of spare island
  `spare_g05_06_`, five nets routed again on met1 to met3, no cell added,
  moved or resized. `doc/images/eco_fix.png` shows the fix's wires alone,
  between the island and the register.
- Masks: li1, mcon, met1, via, met2, via2 and met3 change (7), via3, met4,
  via4 and met5 and every base layer are those of 1.1. The abstract is
  unchanged pin for pin, and 1,935 of the 1,937 spares are left
  (`doc/integration.rst`, Release 1.2).

## What changed from release 1.0 to 1.1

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

Figures are from the full sign-off run so7 (`signoff run
signoff/sinopia_dbc_eco.toml --record` on the layout of `make eco` at
e49ad05), from the project's own checks on that layout (`make
eco-own-checks`), and, where the fix cannot change them, from run so6 and
`make clock-report`, `make sram-hold` and `make spare-check` on the 1.1
layout. `runs/signoff.csv` holds both runs' recorded figures and `runs/`
records each run.

| target | specification | measured (so7) | status |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | 81.675 MHz (12.2436 ns) | setup slack +2.139 ns worst over func, capture and shift | met |
| hold at ff_n40C_1v95 (and every corner), 0.05 ns | >= 0 | +0.082 ns | met |
| register clock, scan shift | 25 MHz | timed in func, capture and shift | met |
| port budgets | 4.9 ns in (west), 5.5 ns out (east), 20 ns register port | in the SDC at the mean clock arrival (port registers within 0.213 ns of it); sdc, constrained and exceptions pass | met |
| `clk` mean insertion delay at ss | at most 4.0 ns | 3.90 ns (sign-off 3.93 ns in so6 and so7; the fix leaves the tree alone), 3.64 ns (3.67) in 1.0 | met |
| `clk` skew at ss, registers and SRAM clock pins | at most 0.4 ns | 0.43 ns (sign-off 0.52 ns), 0.46 ns (0.45) in 1.0 | missed |
| `clk` tree cells | fewer than 1,000 | 1,260, 1,110 in 1.0 | missed |
| clock slew at tt | at most 150 ps | 112 ps | met |
| latency, every run | exactly 192 clocks | 192 in all twelve runs, and across each of the seven raster changes on both eyes | met |
| throughput | 1 pixel per eye per clock | 1.0 | met |
| size | about 39,000 instances | 41,168 synthesized at LUMA_TAPS = 10 for the layout (`build/synth/cell_counts.txt`, written by `scripts/cell_counts.py` in `make synth`); the patched RTL synthesizes to 39,728 (`build/eco/synth`) | met |
| outline | about 2:1 at 45% utilization | 3,505.7 x 1,754.4 um die (6,150,330 um2, 2.00:1), 45.69% routed, 45.32% without the spares | met |
| spare cells | islands within reach of every row point | 149 islands, 1,937 spares (4.4% of cell area); every row point within 159.9 um of each kind, limit 180 um; 2 used by the 1.2 fix, and the spares left reach 287.3 um for `mux2_2` and `buf_4` near that island | met |
| pins | video west and east, register port north | floorplan check passes | met |
| routing layers | signals met1 to met4, grid met4 and met5 | routing check and floorplan check pass | met |
| static IR drop, SRAMs at 5 mW | within 2% per rail | 0.82% (14.7 mV) worst, 123.8 mW in all, of which the clock tree cells 13.5 mW | met (estimate) |
| SRAM hold at ff with the 0.60 early derate | >= 0 | +0.223 ns into an SRAM, +6.198 ns from one | met (estimate) |
| cell list | no listed cell in the routed netlist | audit: 464,678 instances in the DEF, none listed | met |
| metal-only fix | no cell added, moved or resized; base layers, pins and outline of 1.1 | `[frozen]` 15 of 15: 0 cells added, removed, resized or moved, 5 nets routed again, via3 to met5 unchanged | met |
| hold buffers | under 8% of cell area | 0.33% | met |
| DRC, LVS | clean | 0 markers; LVS 12 of 12 | met |
| function | testbench, coverage, mutants, gate simulation | 16 of 16 runs on the patched RTL, the new `WINNERS` read included; lines 99.7%, branches 99.1%; mutants 96.7% and 95.0%; gate simulation 24 of 24 | met, with two survivors, both proved equivalent by `make formal` (`doc/verification.rst`) |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv 6 of 6 against the patched synthesis; rtl 7 of 7, with 71 of 25,174 compare points resting on 20,000 random cycles there, and the fixed netlist proved equal to the patched RTL register by register by the project's own check (`make eco-equivalence`) | met |

## Closed and open

Closed: the RTL (changed once since 1.0, at 2e9d25e, for the first
interlaced frame, and in 1.2 by the patch in `eco/`), the testbench and
reference model, synthesis with the cell list, the full layout to GDS with
nine scan chains, a designed `clk` tree and 149 spare-cell islands, the
metal-only fix of 1.2 by script on the 1.1 layout with its views, and
sign-off in every mode and corner, with the project's own scan shift,
four-state reset, floorplan, hold-share, spare and cell-list checks passing
on the same layout.

Open or limited:

- The `clk` tree misses two of its own targets: skew is 0.43 ns against
  0.4 ns, and it has 1,260 cells against fewer than 1,000. The earliest
  sinks, three flip-flops and the line memory's `clk0` on one leaf, come
  at 3.61 ns; without that leaf the sinks span 0.35 ns. Balancing works on
  estimates and on whole trees, and the builder's leaves at the 190 ps slew
  aim take about 1,000 cells (`runs/clock_tree.rst`). Sign-off's own skew
  figure reads 0.52 ns for this tree and 0.46 ns for the 1.0 tree on the
  same spares placement. It counts flip-flop clock pins only, not the SRAM
  pins that the fine balancing padded, and its own extraction, with via
  resistance, makes the east trees later than the flow's. On that basis
  the 1.0 tree is the better one. The tree is in the base layers, so that
  choice goes to the next release that changes them.
- The SRAM timing and power rest on typical-only views, with derates of
  0.60 (early) and 2.50 (late) on timing and 5 mW for each macro, so every
  figure that involves an SRAM is an estimate. DRC and LVS treat the SRAMs
  as black boxes, and DRC did not check density.
- Sign-off's RTL check leaves 71 compare points of the patched RTL (63 in
  1.1), product and pair-sum bits in the resampler filters, to 20,000
  random cycles, because its SAT sweep stops at a fixed conflict limit. The
  project's equivalence check proves the fixed netlist equal to the patched
  RTL register by register (`make eco-equivalence`; `runs/rtl_proof.rst`).
- The 1.2 fix took the `mux2_2` and `buf_4` of island `spare_g05_06_`, so
  the nearest free spares of those two kinds are up to 287.3 um from the
  rows there, beyond the 180 um reach; a later fix near it needs a
  repeater. The other candidate place of the fix (the statistics unit's
  acceptance) was measured from a hand-made entry of the mapper, not from
  its synthesis (`runs/eco_winners.rst`).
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

## Building and testing

The test command, which CI runs, is

    make test

It checks the generated tables, the cell list and its audit, the spare
plan and the reference model, runs `signoff run signoff/sinopia_dbc.toml --only lock,design,bench,coverage,mutants`
beside the layout steps, synthesizes, lays the design out through global
placement, proves the netlist equal to the RTL, places the spare islands
and legalizes, runs the early sign-off check on the placed design, holds
the placement to the floorplan, scan and spare targets, runs the
four-state reset simulation and the proofs of `make formal`. For release
1.2 it also runs the new `WINNERS` read on the 1.1 RTL (which must fail on
it) and with the fix, sign-off's `lock`, `design` and `bench` checks on the
patched RTL, the whole `make eco` from the 1.1 layout, the netlist
comparison against a netlist with one gate changed, and the spare check on
the fixed layout with its two faulty lists. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis with the cell list, to `build/synth/` |
| `make flow` | floorplan to GDS, to `build/flow/`, with the layout picture |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, scan description, cell-list audit |
| `make signoff` | release 1.2: the 1.1 layout and views, the fix and its views, the whole sign-off run of `signoff/sinopia_dbc_eco.toml`, then `make eco-own-checks`; `SIGNOFF_FLAGS=--release` for the release bars (`make signoff-1.1` signs off the 1.1 layout) |
| `make eco` | the metal-only fix on the 1.1 routed layout: the patched sources, their synthesis, the changed registers and their spares, the edit, route, splice and check stages, GDS and pictures, to `build/eco/` |
| `make eco-tests` | the new `WINNERS` read: it must fail on the 1.1 RTL on that read alone, and every run must pass with the fix |
| `make eco-views`, `make eco-own-checks`, `make eco-equivalence` | the hand-off views of the fixed layout (abstract compared with 1.1's), the own checks on it, and its netlist proved equal to the patched RTL |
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

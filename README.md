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

**Status: release 1.3, signed off.** Release 1.3 is a new base-layer
release: the 1.2 fix is in the RTL, registers that load on some clocks only
sit behind clock gates, repair's spare slack is given back on the routed
layout, and the flow's extraction is sign-off's. `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit 53e2e9a with an empty
build folder gave SIGNOFF PASS with the release bars (30 groups passed, the
recorded figures included, nothing pending), and the project's own checks
passed on the same layout (`runs/release_1_3.rst`). Its DEF is byte for
byte that of the whole sign-off run so8 (MD5
09f8369f3a34a0704dccb92853a1bf8b), whose figures the table gives. Logic
power at the workload fell from 51.76 to 36.37 mW (70.3%, target at most
85%).

Earlier releases rebuild from their own commits: release 1.2 (the 1.1
layout with the metal-only `WINNERS` fix) from 13e3e7a, release 1.1 from
ad6e82c and release 1.0 from ac25ed5, each with `make signoff`.

## What changed from release 1.2

- RTL: the winner unit's `bin_valid` is gated by the capture unit's
  `field_started` in the RTL itself (the 1.2 fix), and the testbench and
  cases are the locked 1.2 ones with the `WINNERS` read in `resets`.
- Power: 64 more clock gates (86 in all), each a `clock_gate` wrapper with
  its test enable on `scan_en`: the flag delays in segments of 16 stages,
  the loop unit, winner, matcher, decimator, statistics, input capture and
  the resampler's window and filter pipelines (`doc/specification.rst`,
  Clock gates). Free-running flip-flops fell from 5,396 to 762.
- Sizing: stage `4_3_recover` gives the routed layout's spare setup slack
  back (cells sized down, repeaters out) down to a guard of +1.2 ns in the
  flow, with the changed nets routed again (`runs/power_sizing.rst`).
- Extraction: every stage sets the kit's via resistance, and the finish,
  recovery and view stages extract in sign-off's extractor, so the flow's
  `clk` arrivals equal sign-off's sink by sink (`make clock-compare`,
  `runs/clock_tree.rst`).
- Tree: the builder also buffers the nets that feed the gates, the gates are
  placed at drive 4, and single-load root buffers are taken out where the
  slew allows.
- Floorplan: the core of 1.1 is held (`CORE_SIZE`), so die, SRAM places and
  pins are unchanged and the abstract equals 1.1's pin for pin
  (`make check-abstract-pins`). Utilization is 45.30% routed (45.69% in
  1.1).
- The metal-only fix stages (`make eco`) now take their base layout,
  netlist, patches and sign-off configuration as inputs.

For the chip: `doc/integration.rst`, Release 1.3 (power per rail, `clk`
insertion per corner, nothing for the pins).

## Targets and results

Figures are from sign-off run so8 and from the project's own checks and
`make clock-report`, `make sram-hold` and `make spare-check` on its layout.
`runs/signoff.csv` holds so8's recorded figures (the `sinopia_dbc_eco`
rows are release 1.2's), and `runs/` records each run.

| target | specification | measured (so8) | status |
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
| static IR drop, SRAMs at 5 mW | within 2% per rail | 0.77% (13.9 mV) on `VDD`, 0.57% on `VSS` | met (estimate) |
| SRAM hold at ff with the 0.60 early derate | >= 0 | +0.217 ns into an SRAM, +6.263 ns from one | met (estimate) |
| cell list | no listed cell in the routed netlist | audit: 464,911 instances in the DEF, none listed | met |
| hold buffers | under 8% of cell area | 0.52% | met |
| DRC, LVS | clean | 0 markers (236 rules); LVS 12 of 12 | met |
| function | testbench, coverage, mutants, gate simulation | 16 of 16 bench items; lines 99.7%, branches 99.0%; mutants 86.7% and 85.0% (bars 85% and 70%); gate simulation 24 of 24 | met, with survivors (below) |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv 6 of 6; rtl 7 of 7, with 24 of 8,424 register next states resting on random cycles there; `make equivalence` pairs all 8,510 registers | met |

## Closed and open

Closed: the RTL with the 1.2 fix and 86 clock gates, the locked testbench
and reference model, the unit benches and proofs of every gate, synthesis
with the cell list, the layout to GDS on the held 1.1 outline with nine
scan chains, the designed `clk` tree, 149 spare islands and the recovery
stage, sign-off in every mode and corner (so8), the hand-off views, and the
project's own scan shift, four-state reset, floorplan, hold-share, spare,
abstract and cell-list checks on the same layout.

Open or limited:

- The `clk` tree misses its insertion target (4.22 against 4.0 ns) and its
  cell target (1,796 against fewer than 1,000), and skew with the SRAM
  clock pins is 0.443 ns in `make clock-report` (0.313 ns on the
  flip-flops, which sign-off counts). Behind 86 gates the gated trees are
  the latest and set the insertion; the builder's leaves at the 190 ps slew
  aim and the balancing pads take the cells. Eleven trees on the 1.2 RTL
  and nine trials on the gated RTL are recorded in `runs/clock_tree.rst`.
  A balancing pass on the routed, extracted layout, which would also pad
  the early SRAM clock pins, was not tried.
- Sign-off's mutation check counts seven survivors: two flag-segment edge
  tests inverted (1, 30), two gate enables stuck open (98, 102), the
  divider's held divisor bit 1 (10), and the translation bit and chroma
  edge copy of 1.2 (19, 95). The unit benches kill the first five
  (`tests/unit/run_flag_delay.sh`, `run_filter.sh`, `run_divider.sh`) and
  `make formal` proves the last two equivalent; the locked twelve runs
  reach none of them (`doc/verification.rst`).
- Sign-off's RTL check leaves 24 register next states to random cycles;
  the project's equivalence check proves every register
  (`make equivalence`).
- The SRAM timing and power rest on typical-only views, so every figure
  that involves an SRAM is an estimate, and DRC and LVS treat the SRAMs as
  black boxes.
- In the gate-level runs of `make power-estimate` the testbench reports 80
  register-read errors, races of the register port's synchronizers in a
  simulation without cell delays; the power figures still agree with
  sign-off's within 1% (`runs/power_estimate.rst`).
- The register port keeps its free clock: behind gates its `reg_clk` tree
  broke slew and port skew for 0.13 mW.

## Building and testing

The test command, which CI runs, is

    make test

It checks the generated tables, the cell list and its audit, the spare
plan and the reference model, runs `signoff run signoff/sinopia_dbc.toml --only lock,design,bench,coverage,mutants`
beside the layout steps, synthesizes, lays the design out through global
placement, proves the netlist equal to the RTL, places the spare islands
and legalizes, runs the early sign-off check on the placed design, holds
the placement to the floorplan, scan and spare targets, runs the
four-state reset simulation and the proofs of `make formal`, and tests the
fix stages' netlist comparison against one changed gate and the spare
check against faulty lists of used spares. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis with the cell list, to `build/synth/` |
| `make flow` | floorplan to GDS, to `build/flow/`, with the layout picture |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, scan description, cell-list audit |
| `make signoff` | the layout and views, the whole sign-off run, then `make own-checks`; `SIGNOFF_FLAGS=--release` for the release bars, `--record` to refresh `runs/signoff.csv` |
| `make eco` | a metal-only fix on a routed base layout (`ECO_BASE_DIR`, `ECO_BASE_NETLIST`, `ECO_PATCH_TEST`, `ECO_PATCH_RTL`, `ECO_SIGNOFF_CONFIG`): patched sources, their synthesis, the changed registers and their spares, edit, route, splice and check stages, to `build/eco/` |
| `make power-estimate` | the workload on a stage's netlist (`POWER_STAGE`, default `3_3_hold`) and the flow's power at tt with that activity |
| `make clock-compare` | the `clk` arrival of every flip-flop on the flow's SPEF and on a sign-off run's (`CLOCK_SIGNOFF`), failing above 0.03 ns |
| `make clock-report` | insertion delay, skew, cells and power of the `clk` tree |
| `make sram-hold` | hold at ff into every SRAM and from its outputs |
| `make equivalence` | the synthesized netlist proved equal to the RTL, register by register |
| `make formal` | the proofs of `tests/formal`: translation range, reset translation, and the chroma edge copy against a mutated resampler, with the gated flag delay against the 1.2 one, with four runs that must fail on a named assertion (the changed copy reached, its value shown without the reset translation rule, the write side two lines ahead with 181 clocks instead of 182, a flag count one short); 25 tasks side by side |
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

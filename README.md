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

**Status: not signed off.** The last full sign-off run did not give SIGNOFF
PASS; the open items are listed below and in `signoff/pending`.

## Targets and results

Figures are from the full sign-off run so2 (`signoff run` on the layout
made by `make synth` and `make flow` at commit 6dff6a7, with the RTL frozen
at 102bf53), and from the project's own checks on that layout. `runs/`
records each run.

| target | specification | measured (so2) | status |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | 81.675 MHz (12.2436 ns) | setup slack +1.232 ns worst over func, capture and shift | met |
| hold at ff_n40C_1v95 (and every corner), 0.05 ns | >= 0 | +0.083 ns | met |
| register clock, scan shift | 25 MHz | timed in func, capture and shift | met |
| port budgets | 4.9 ns in (west), 5.5 ns out (east), 20 ns register port | in the SDC at the mean clock arrival; sign-off sdc, constrained, exceptions pass | met |
| latency, every run | exactly 192 clocks | 192 in all twelve runs | met |
| throughput | 1 pixel per eye per clock | 1.0 | met |
| size | about 39,000 instances | 40,820 synthesized at LUMA_TAPS = 10 | met |
| outline | about 2:1 at 45% utilization | 3,507.0 x 1,751.7 um die (2.00:1), 45.17% routed | met |
| pins | video west and east, register port north | floorplan check passes | met |
| routing layers | signals met1 to met4, grid met4 and met5 | routing check and floorplan check pass | met |
| static IR drop, SRAMs at 5 mW | within 2% per rail | not measured: the power check could not match the scan buffers' names in so2 | open |
| cell list | no listed cell in the routed netlist | audit: 59,077 instances, none listed | met |
| hold buffers | under 8% of cell area | 0.88% | met |
| DRC, LVS | clean | 0 markers; LVS 12 of 12 | met |
| function | testbench, coverage, mutants, gate simulation | 16 of 16 runs; lines 99.2%, branches 98.4%; mutants 86.7% and 95%; gate simulation 24 of 24 | met |
| equivalence | final netlist equal to the synthesized one and the RTL | equiv passes; the rtl check was killed by a lack of memory in so2 | open |

## Closed and open

Closed: the RTL (frozen at 102bf53), the testbench and reference model,
synthesis with the cell list, the full layout to GDS with nine scan chains,
and sign-off in every mode and corner for timing, clocks, electrical
limits, placement, routing, antennas, grid, DRC and LVS, with the project's
own scan shift, four-state reset, floorplan, hold-share and cell-list
checks passing.

Open (listed in `signoff/pending`): the static IR drop and power, which
sign-off could not compute on so2 because two scan port buffers had
bracketed names (renamed since, at 22e5d76); the RTL-to-netlist check,
which was killed by a lack of memory while other runs shared the machine;
and the runs record, which needs a full run with `--record`. The locked
planned size is also listed: it is twice the specification's. The SRAM
timing rests on typical-only views with a 2.5 slow derate, so every figure
that involves an SRAM is an estimate.

## Building and testing

The test command, which CI runs, is

    make test

It checks the generated tables, the cell list and its audit, the reference
model, runs `signoff run signoff/sinopia_dbc.toml --only lock,design,bench,mutants`,
synthesizes, lays the design out through global placement, proves the
netlist equal to the RTL, runs the early sign-off check on the placed
design, holds the placement to the floorplan and scan targets, and runs the
four-state reset simulation. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis with the cell list, to `build/synth/` |
| `make flow` | floorplan to GDS, to `build/flow/`, with the layout picture |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, scan description, cell-list audit |
| `make signoff` | the whole sign-off run on the last layout |
| `make bench` | the testbench runs in Verilator |
| `make unit` | the unit benches |
| `make scan-sim` | scan shift through every chain of the final netlist |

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
Verilator, Yosys, Python 3 with NumPy, and the sky130A PDK with its SRAM
macros under `$PDK_ROOT`.

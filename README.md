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

FIGURES_TABLE

## Closed and open

STATUS_TEXT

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

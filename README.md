# Weka-VMU

Weka-VMU is the vector memory unit of one vector core of an automotive ADAS SoC.
It takes unit-stride, strided and segment load and store commands from the
control core, moves 256-bit blocks between the vector lanes and a four-bank
64 KB cache at one block per cycle, and fetches missing 64-byte lines over one
AXI4 port. A refill-ahead unit runs the queued loads ahead of the access unit so
that the access unit mostly hits. It is built on ASAP7 at 800 MHz in two levels:
the bank partition `vmu_bank`, hardened once and placed four times, and the
L-shaped top `vmu_top`.

![vmu_top placed](runs/images/vmu_top.png)

**Status: not signed off.** No level has a SIGNOFF PASS yet. Every open item is
listed in `signoff/pending` with its figure.

## Targets and results

Each figure names the run that made it (the run table is `runs/README.rst`) and
the commit it was made on. Memory timing rests on the kit's typical-only SRAM
views scaled to the corners, so every slack that a memory path sets is an
estimate.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sustained load throughput, round trip 128 cycles | at least 25,600 MB/s | see below | |

## Building and testing

The test command is `make ci`. It needs the installed sign-off command
`signoff`, OpenROAD-flow-scripts and OpenROAD, Verilator, KLayout and the four
tools named in `tools/README.rst` (synthesis, layout, simulation and
equivalence). `.ci/run` installs what else it uses and calls `make ci`.

| Target | What it does |
|---|---|
| `make ci` | lock, design and bench checks of both levels, model self-tests, the bank's flow through global placement with its floorplan check, equivalence of that netlist, `signoff run --early` on both levels, and the project's own quick checks |
| `make model` | the bank protocol models (outside CI) |
| `make bench` | every testbench run on the RTL |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off and the project's own checks |

Build results go to `build/`, which is not committed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, ports and registers, design review, bank protocol models, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `model/` | Python reference model |
| `protocol/` | protocol models of the bank |
| `tests/` | testbench, model self-tests, own test inputs in `tests/cases/` |
| `constraints/` | SDC of each level, by clock and interface |
| `scripts/` | grade set-up, floorplan check, own checks |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts and settings |
| `signoff/` | sign-off configuration and limits of each level, open items |
| `runs/` | run table and run records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

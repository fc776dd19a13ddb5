# Weka-VMU

Weka-VMU is the vector memory unit of one vector core of an automotive ADAS SoC.
It takes unit-stride, strided and segment load and store commands from the
control core, moves 256-bit blocks between the vector lanes and a four-bank
64 KB cache at one block per cycle, and fetches missing 64-byte lines over one
AXI4 port. A refill-ahead unit runs the queued loads ahead of the access unit so
that the access unit mostly hits. It is built on ASAP7 at 800 MHz in two levels:
the bank partition `vmu_bank`, hardened once and placed four times, and the
L-shaped top `vmu_top`.

![The routed top vmu_top with its four banks](runs/images/vmu_top.png)

**Status: signed off at both levels.** In a fresh clone of 5873375, `make signoff` rebuilt both levels to GDS, the top's ECO stage included, and the sign-off gave SIGNOFF PASS for `vmu_bank` and for `vmu_top` with its four banks (`signoff-clean-1`). Its run of the project's own checks had not ended when this was written; the same checks pass on the identical layouts (`check-*-3`). The figures below come from the level-by-level runs `signoff-bank-2` and `signoff-top-3` on those layouts. The open items in `signoff/pending` are the locked size limits, which are looser than the specification, and the segment load rate.

## Targets and results

Each figure names its run in the run table (`runs/README.rst`) and the commit
that the run was made on. Memory timing rests on the kit's typical-only SRAM
views scaled to the corners, so every slack that a memory path sets is an
estimate.

| Target | Limit | `vmu_bank` | `vmu_top` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (`signoff-bank-2`) | PASS (`signoff-top-3`) |
| Setup slack, SS with OCV, aging and 40 ps uncertainty | at least 0 | +45.2 ps (`signoff-bank-2`) | +43.3 ps with the bank's views (`signoff-top-3`); +27.3 ps flat across both levels (`check-flat-3`) |
| Hold slack, FF with OCV, aging and 10 ps uncertainty | at least 0 | +9.4 ps (`signoff-bank-2`) | +8.9 ps with the bank's views (`signoff-top-3`); +10.2 ps flat (`check-flat-3`) |
| Sustained load throughput, 128-cycle round trip | at least 25,600 MB/s | 25,600 MB/s, also at 129 to 131 cycles (`signoff-bank-2`, the top's bench) | 25,600 MB/s (`signoff-top-3`) |
| Clock insertion, port to every clock pin, flat at SS | at most 590 ps | 272.6 ps alone (`check-insertion-2`) | 501.1 ps flat (`check-insertion-3`) |
| Clock skew, flat at SS | at most 100 ps | 51.0 ps alone (`check-insertion-2`) | 82.2 ps flat (`check-insertion-3`) |
| Clock slew at the registers, TT | at most 60 ps (sign-off's ASAP7 bar) | 36.4 ps (`signoff-bank-2`) | 37.2 ps (`signoff-top-3`) |
| Clock wire above the leaf buffers on the trunk layers | at least 90% (M5-M6 bank, M6-M7 top) | 95.7% (`check-layers-3`) | 95.6% (`check-layers-3`) |
| SLVT share of cells | at most 25% | 1.2% of the final netlist (`check-slvt-3`) | 1.9% (`check-slvt-3`) |
| Starting utilization | 54% | 53.95% (`check-floorplan-2`) | |
| Channel between the banks of an arm | at most 12 um | | 10.39 um (`check-floorplan-2`) |
| Static IR drop per rail | 1.0% per level | 0.78% (`signoff-bank-2`) | 0.73% VDD, 0.59% VSS (`signoff-top-3`) |
| Size (logic cells at synthesis) | 25,000 and 18,000 planned | 14,609 (`signoff-bank-2`) | 41,277 (`synth-top-3`) |
| Mutants caught (all, control) | sign-off's bars | 28 of 30, 18 of 20 (`signoff-bank-2`) | 29 of 30, 20 of 20 (`signoff-top-3`) |
| Scan shift through every chain | every chain | 2 of 2 (`check-scan-3`, routed) | 12 of 12 (`check-scan-3`, routed) |
| No control output unknown after reset | none | | 0 unknown (`check-reset-x-3`) |

The die outline that the floorplan uses is a box of 538.272 x 359.100 um with
its northeast quarter notched for the lane array, 144,966 um2 inside the L. The
bank's die is 128.712 x 127.980 um.

The runs behind the figures were made on these commits (the run table gives
each run's record):

| Run | Commit |
|---|---|
| `signoff-clean-1` | 5873375, `make signoff` in a fresh clone |
| `signoff-bank-2` | ee68262, on the layout of route-bank-5 |
| `signoff-top-3` | e84ce4c, on the layout of eco-top-1 (b626c7f), with the bank of `signoff-bank-2` |
| `check-flat-3`, `check-insertion-3`, `check-layers-3`, `check-slvt-3`, `check-floorplan-2` | b626c7f |
| `check-scan-3`, `check-reset-x-3` | 55170eb, 5f7ace1 |
| `check-insertion-2` (the bank alone) | c1ff4b4 |
| `synth-top-3` | 48a5067 |

## Known shortfalls

- Segment loads reach the lane port at one element per cycle, not one block
  per cycle, because the corner turn reads the load data queue element by
  element. Unit-stride and strided loads are not affected.
- A full-block store stream runs at about 12,800 MB/s, since the AXI master
  issues one write every two cycles with at most 8 outstanding.
- The top maps to about 41,300 cells against the plan's 18,000, most of it in
  flops of the queues, the far-bank links and the write-through queue; the
  bank maps to about 14,600 against 25,000.
- Mutants that no port can show survive: the reset term of one write-through
  queue entry's clock gate at the top, and four in the bank
  (`runs/mutants_top.rst`, `runs/mutants_bank.rst`).
- At power-up the outputs are undefined for the two or three clock cycles
  before the synchronizers have taken the resets, so the interconnect port, the
  control core and the lanes must be in reset then (integration notes).
- The locked size limits (50,000 cells per bank, 36,000 at the top) are twice
  the specification's estimates, so the sign-off's size check is looser than
  the specification.

## Building and testing

The test command is `make ci`. It needs the installed sign-off command
`signoff`, OpenROAD-flow-scripts and OpenROAD, Verilator, KLayout and the four
tools named in `tools/README.rst` (synthesis, layout, simulation and
equivalence). `.ci/run` installs what else it uses and calls `make ci`.

| Target | What it does |
|---|---|
| `make ci` | lock, design, bench and mutant checks of both levels, model self-tests, the bank's flow through global placement with its floorplan check, equivalence of that netlist, `signoff run --early` on both levels, and the project's own quick checks |
| `make model` | the bank protocol models (outside CI) |
| `make bench` | every testbench run on the RTL |
| `make signoff` | every level from a clean checkout to GDS, the top's ECO stage, then the whole sign-off of each level and the project's own checks |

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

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

**Status: not signed off.** The bank partition `vmu_bank` gave SIGNOFF PASS
(run `signoff-bank-1`); the top `vmu_top` has not, so the design as a whole is
not signed off. Every open item is listed in `signoff/pending` with its figure.

## Targets and results

Each figure names its run in the run table (`runs/README.rst`) and the commit
that the run was made on. Memory timing rests on the kit's typical-only SRAM
views scaled to the corners, so every slack that a memory path sets is an
estimate.

| Target | Limit | `vmu_bank` | `vmu_top` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (`signoff-bank-1`) | not signed off (`signoff-top-2`): electrical fails on 2 pins and static drop on both rails; 23 checks pass; DRC, mutants, levels, goals and record had not reported when this table was written |
| Setup slack, SS with OCV, aging and 40 ps uncertainty | at least 0 | +45.2 ps (`signoff-bank-1`) | +29.4 ps flat across both levels (`check-flat-2`); slack check passes (`signoff-top-2`) |
| Hold slack, FF with OCV, aging and 10 ps uncertainty | at least 0 | +9.4 ps (`signoff-bank-1`) | +9.4 ps flat (`check-flat-2`) |
| Sustained load throughput, 128-cycle round trip | at least 25,600 MB/s | 25,600 MB/s, also at 129 to 131 cycles (`signoff-bank-1`, the top's bench) | same run |
| Clock insertion, port to every clock pin, flat at SS | at most 590 ps | 272.6 ps alone (`check-insertion-2`) | 485.4 ps flat (`check-insertion-2`) |
| Clock skew, flat at SS | at most 100 ps | 51.0 ps alone (`check-insertion-2`) | 86.5 ps flat (`check-insertion-2`) |
| Clock slew at the registers, TT | at most 60 ps (sign-off's ASAP7 bar) | 36.4 ps (`signoff-bank-1`) | clocks check passes (`signoff-top-2`) |
| Clock wire above the leaf buffers on the trunk layers | at least 90% (M5-M6 bank, M6-M7 top) | 95.7% (`check-layers-2`) | **89.8%, missed** (`check-layers-2`) |
| SLVT share of cells | at most 25% | 1.2% of the final netlist (`check-slvt-2`) | 1.9% (`check-slvt-2`) |
| Starting utilization | 54% | 53.95% (`check-floorplan-1`) | |
| Channel between the banks of an arm | at most 12 um | | 10.39 um (`check-floorplan-1`) |
| Static IR drop per rail | 1.0% per level | 0.78% (`signoff-bank-1`) | **1.39% VDD, 1.56% VSS, missed** (`signoff-top-2`) |
| Size (logic cells at synthesis) | 25,000 and 18,000 planned | 14,609 (`signoff-bank-1`) | about 42,100 (`synth-top-2`) |
| Scan shift through every chain | every chain | 2 of 2 (`check-scan-1`, placed) | 12 of 12 (`check-scan-1`, placed) |
| No control output unknown after reset | none | | 0 unknown (`check-reset-x-2`) |

The die outline that the floorplan uses is a box of 538.272 x 359.100 um with
its northeast quarter notched for the lane array, 144,966 um2 inside the L. The
bank's die is 128.712 x 127.980 um.

The runs behind the figures were made on these commits (the run table gives
each run's record):

| Run | Commit |
|---|---|
| `signoff-bank-1` | 69d6a99 |
| `signoff-top-2` | 6305d75 (layout), with the bank of `signoff-bank-1` |
| `check-flat-2`, `check-insertion-2`, `check-layers-2`, `check-slvt-2`, `check-reset-x-2` | c1ff4b4 |
| `check-floorplan-1`, `check-scan-1` | 004ef0c, cf90a4e |
| `synth-top-2` | eb934e1 |

## Known shortfalls

- Segment loads reach the lane port at one element per cycle, not one block
  per cycle, because the corner turn reads the load data queue element by
  element. Unit-stride and strided loads are not affected.
- A full-block store stream runs at about 12,800 MB/s, since the AXI master
  issues one write every two cycles with at most 8 outstanding.
- The top maps to about 41,200 cells against the plan's 18,000, most of it in
  flops of the queues, the far-bank links and the write-through queue; the
  bank maps to about 14,600 against 25,000.
- 89.8% of the top's clock wire above the leaf buffers lies on M6-M7, against
  the 90% target.
- The top's static drop is 1.39% on VDD and 1.56% on VSS against its 1.0%
  share, worst over the banks, and two nets at the top are 7 ps over the
  150 ps slew limit at SS.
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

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

**Status: not signed off as a whole; both levels' sign-off runs are listed below.** The RTL is frozen with store streams and segment loads at one block per cycle. The bank's whole sign-off on its new layout gave SIGNOFF PASS (`signoff-bank-3`). The top's whole sign-off on its new layout (`signoff-top-4`) passed 28 checks, drc included, and failed only the goals check, on two rows of `signoff/pending` that still listed the throughput goals when the run started; the run met both goals (25,600 MB/s each) and the rows were removed during it. The top therefore has no SIGNOFF PASS of the frozen RTL yet. The project's own clock-net slew check fails at the top: two clock nets read 77.9 and 75.1 ps at SS against 75 ps (`signoff/pending`). No `make signoff` of the frozen RTL has been run in a fresh clone yet; the last one (`signoff-clean-1`, 5873375) was of the RTL before the freeze.

## Targets and results

Each figure names its run in the run table (`runs/README.rst`) and the commit
that the run was made on. Memory timing rests on the kit's typical-only SRAM
views scaled to the corners, so every slack that a memory path sets is an
estimate.

| Target | Limit | `vmu_bank` | `vmu_top` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (`signoff-bank-3`) | FAIL on stale pending rows only, every target met (`signoff-top-4`) |
| Setup slack, SS with OCV, aging and 40 ps uncertainty | at least 0 | +46.8 ps (`signoff-bank-3`) | +10.4 ps with the bank's views (`signoff-top-4`); +4.2 ps flat across both levels (`check-flat-5`) |
| Hold slack, FF with OCV, aging and 10 ps uncertainty | at least 0 | +6.6 ps (`signoff-bank-3`) | +7.3 ps with the bank's views (`signoff-top-4`); +7.1 ps flat (`check-flat-5`) |
| Sustained load throughput, 128-cycle round trip | at least 25,600 MB/s | 25,600 MB/s, also at 129 to 131 cycles (`signoff-bank-3`, the top's bench) | 25,600 MB/s (`signoff-top-4`, bench passed) |
| Sustained store throughput, full blocks, 128-cycle write round trip | at least 25,600 MB/s | 25,600 MB/s (`signoff-bank-3`) | 25,600 MB/s (`signoff-top-4`, bench passed) |
| Segment load throughput, lowest of the 32 formats, 128-cycle round trip | at least 25,600 MB/s | 25,600 MB/s (`signoff-bank-3`) | 25,600 MB/s (`signoff-top-4`, bench passed) |
| Segment store throughput, lowest of 8 formats | no target (known shortfall) | 749 MB/s (`signoff-bank-3`) | 749 MB/s (`signoff-top-4`, bench passed) |
| Clock insertion, port to every clock pin, flat at SS | at most 590 ps | 281.0 ps alone (`check-insertion-5`) | 521.9 ps flat (`check-insertion-5`) |
| Clock skew, flat at SS | at most 100 ps | 64.1 ps alone (`check-insertion-5`) | 99.9 ps flat (`check-insertion-5`) |
| Clock-net transition at SS, every clock net, the sign-off's extraction | at most 75 ps | 59.1 ps (`check-clock-slew-1`) | 77.9 ps, fails on 2 nets (`check-clock-slew-1`) |
| Clock slew at the registers, TT | at most 60 ps (sign-off's ASAP7 bar) | 36.9 ps (`signoff-bank-3`) | 46.6 ps (`signoff-top-4`) |
| Clock wire above the leaf buffers on the trunk layers | at least 90% (M5-M6 bank, M6-M7 top) | 94.9% (`check-layers-5`) | 94.4% (`check-layers-5`) |
| SLVT share of cells | at most 25% | 1.2% of the final netlist (`check-slvt-4`) | 2.2% (`check-slvt-4`) |
| Starting utilization | 54% | 53.95% (`check-floorplan-3`) | |
| Channel between the banks of an arm | at most 12 um | | 10.39 um (`check-floorplan-3`) |
| Die area (outline at RTL freeze) | at most 16,473 and 193,294 um2 | 16,473 um2 (`signoff-bank-3`) | 193,293 um2 (`signoff-top-4`) |
| Static IR drop per rail | 1.0% per level | 0.74% VDD, 0.78% VSS (`signoff-bank-3`) | 0.73% VDD, 0.60% VSS (`signoff-top-4`) |
| Size (cells at synthesis) | 25,000 and 18,000 estimated; check at 75,000 and 54,000 | 14,609 (`synth-bank-3`) | 51,072 (`synth-top-5`) |
| Mutants caught (all, control) | sign-off's bars | 28 of 30, 18 of 20 (`signoff-bank-3`) | 29 of 30, 18 of 20 (`signoff-top-4`) |
| Coverage of lines and branches, all runs | at least 90% | passed (`signoff-bank-3`) | 100% of lines and branches (`signoff-top-4`) |
| Scan shift through every chain | every chain | 2 of 2 (`check-scan-4`, routed) | 12 of 12 (`check-scan-4`, routed) |
| No control output unknown after reset | none | | 0 unknown (`check-reset-x-4`) |

The die outline is a box of 538.272 x 359.100 um with its northeast quarter
notched for the lane array, 144,966 um2 inside the L. The bank's die is
128.712 x 127.980 um.

The runs behind the figures were made on these commits (the run table gives
each run's record):

| Run | Commit |
|---|---|
| `signoff-bank-3` | 2e91adc, on the layout of route-bank-6 |
| `signoff-top-4` | 51a04fd, on the layout of eco-top-7, with the bank of `signoff-bank-3` |
| `check-flat-5`, `check-insertion-5`, `check-layers-5`, `check-slvt-4`, `check-scan-4`, `check-reset-x-4`, `check-floorplan-3` | 51a04fd |
| `check-clock-slew-1` | 51a04fd, on the parasitics of `signoff-bank-3` and `signoff-top-4` |
| `synth-bank-3`, `synth-top-5` | f304fbe |

## Known shortfalls

- Two clock nets at the top exceed 75 ps at SS by the sign-off's extraction:
  the trunk to `u_bank3` (77.9 ps at `clkbuf_leaf_3_clk/A`) and a leaf net
  that feeds two further buffers (75.1 ps). Their drivers are already of the
  largest size (`runs/freeze_closure.rst`).
- The flat clock skew is 99.9 ps against 100 ps, with no margin.
- The top carries 21,282 hold buffers, 15,125 of them on scan shift paths,
  about twice as many as before the corner-turn buffer (`runs/hold_buffers.rst`).
- Segment stores are assembled one element per cycle at the store data
  queue's read port, so a segment store stream writes between 749 MB/s (four
  fields of 8 bits) and 3,564 MB/s, against 25,600 MB/s for full blocks. The
  load corner-turn buffer cannot serve them (specification, "Segment buffer").
- A memory that accepts a write's data only before its address gets 10 writes
  every 11 cycles.
- The top synthesizes to 51,072 cells against the estimate of 18,000, most of
  it in flip-flops of the queues, the corner-turn buffer, the far-bank links and
  the write-through queue; the bank to 14,609 against 25,000 (specification,
  "Size at RTL freeze").
- Mutants survive: four in the bank (`runs/mutants_bank.rst`), three at the
  top, two of which need directed cases that are not written yet: the
  segment store fix's wait, and the APB reset's test-mode bypass
  (`runs/mutants_top.rst`).
- At power-up the outputs are undefined for the two or three clock cycles
  before the synchronizers have taken the resets, so the interconnect port, the
  control core and the lanes must be in reset then (integration notes).

## Building and testing

The test command is `make ci`. It needs the installed sign-off command
`signoff`, OpenROAD-flow-scripts and OpenROAD, Verilator, KLayout and the four
tools named in `tools/README.rst` (synthesis, layout, simulation and
equivalence). `.ci/run` installs what else it uses and calls `make ci`.

| Target | What it does |
|---|---|
| `make ci` | lock, design, bench, coverage and mutant checks of both levels, model self-tests, the bank's flow through global placement with its floorplan check, equivalence of that netlist, `signoff run --early` on both levels, and the project's own quick checks |
| `make model` | the bank protocol models (outside CI) |
| `make bench` | every testbench run on the RTL |
| `make signoff` | every level from a clean checkout to GDS, the top's ECO stage, then the whole sign-off of each level and the project's own checks |
| `make handoff` | the hand-off views of both levels into `build/handoff/`, with a manifest (`runs/handoff_manifest.txt`) |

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

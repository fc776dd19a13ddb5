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

## Release 1.1

Release 1.1 is the frozen RTL laid out as route-bank-6 and eco-top-13: the bank
of release 1.0, and the top with its clock tree built again with its buffers at
most 70 um apart (`runs/top_clock_tree.rst`). Its sign-off run is `make signoff`
in a fresh clone of commit 262315a, with an empty build folder
(`signoff-clean-3`, `runs/release_1_1.rst`). The tag `v1.1` marks the last commit
that records these runs, whose build inputs equal 262315a's.

- **Signed off:** `make signoff` in the fresh clone gave SIGNOFF PASS for
  `vmu_bank` (27 passed) and `vmu_top` (28 passed), every goal met, and all 19
  of its own checks passed to the end of the run. The clone's final DEF and
  netlists equal the project build's byte for byte. `signoff run --release`
  on the top in the same clone then gave SIGNOFF PASS, 29 passed, every figure
  matching the record (`release-top-2`); the bank's layout is release 1.0's,
  which passed it as `release-bank-2`.
- **Closed since release 1.0:** every clock net of the top now stays at 65.8 ps
  or less at SS (77.9 ps before), and the flat skew is 80.8 ps (99.9 ps before).
  `signoff/pending` is empty.
- **Open:** the top's 19,651 hold buffers, 15,377 of them on scan shift paths;
  segment stores at 749 MB/s; the bank's mutants
  of another draw (`release-bank-1`), for five of whose six survivors cases
  were added after release 1.0.
- **Figures:** each figure below names its run, and the run table
  (`runs/README.rst`) gives each run's commit and record.

Release 1.0 (tag `v1.0`, route-bank-6 and eco-top-7) is recorded in
`runs/release_1_0.rst`.

## Targets and results

Each figure names its run in the run table (`runs/README.rst`) and the commit
that the run was made on. Memory timing rests on the kit's typical-only SRAM
views scaled to the corners, so every slack that a memory path sets is an
estimate.

| Target | Limit | `vmu_bank` | `vmu_top` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (`signoff-clean-3`, `release-bank-2`) | PASS (`signoff-clean-3`, `release-top-2`) |
| Setup slack, SS with OCV, aging and 40 ps uncertainty | at least 0 | +46.8 ps (`signoff-clean-3`) | +43.6 ps with the bank's views; +39.0 ps flat across both levels (`signoff-clean-3`) |
| Hold slack, FF with OCV, aging and 10 ps uncertainty | at least 0 | +6.6 ps (`signoff-clean-3`) | +3.8 ps with the bank's views; +6.0 ps flat (`signoff-clean-3`) |
| Sustained load throughput, 128-cycle round trip | at least 25,600 MB/s | 25,600 MB/s, also at 129 to 131 cycles (`signoff-clean-3`, the top's bench) | 25,600 MB/s (`signoff-clean-3`) |
| Sustained store throughput, full blocks, 128-cycle write round trip | at least 25,600 MB/s | 25,600 MB/s (`signoff-clean-3`) | 25,600 MB/s (`signoff-clean-3`) |
| Segment load throughput, lowest of the 32 formats, 128-cycle round trip | at least 25,600 MB/s | 25,600 MB/s (`signoff-clean-3`) | 25,600 MB/s (`signoff-clean-3`) |
| Segment store throughput, lowest of 8 formats | no target (known shortfall) | 749 MB/s (`signoff-clean-3`) | 749 MB/s (`signoff-clean-3`) |
| Clock insertion, port to every clock pin, flat at SS | at most 590 ps | 281.0 ps alone (`check-insertion-5`) | 568.3 ps flat (`signoff-clean-3`) |
| Clock skew, flat at SS | at most 100 ps | 64.1 ps alone (`check-insertion-5`) | 80.8 ps flat (`signoff-clean-3`) |
| Clock-net transition at SS, every clock net, the sign-off's extraction | at most 75 ps | 59.1 ps (`signoff-clean-3`) | 65.8 ps (`signoff-clean-3`) |
| Clock slew at the registers, TT | at most 60 ps (sign-off's ASAP7 bar) | 36.9 ps (`signoff-clean-3`) | 41.9 ps (`signoff-clean-3`) |
| Clock wire above the leaf buffers on the trunk layers | at least 90% (M5-M6 bank, M6-M7 top) | 94.9% (`signoff-clean-3`) | 94.8% (`signoff-clean-3`) |
| SLVT share of cells | at most 25% | 1.2% of the final netlist (`signoff-clean-3`) | 4.1% (`signoff-clean-3`) |
| Starting utilization | 54% | 53.95% (`signoff-clean-3`) | |
| Channel between the banks of an arm | at most 12 um | | 10.39 um (`signoff-clean-3`) |
| Die area (outline at RTL freeze) | at most 16,473 and 193,294 um2 | 16,473 um2 (`signoff-clean-3`) | 193,293 um2 (`signoff-clean-3`) |
| Static IR drop per rail | 1.0% per level | 0.74% VDD, 0.78% VSS (`signoff-clean-3`) | 0.73% VDD, 0.60% VSS (`signoff-clean-3`) |
| Size (cells at synthesis) | 25,000 and 18,000 estimated; check at 75,000 and 54,000 | 14,609 (`synth-bank-3`) | 51,072 (`synth-top-5`) |
| Mutants caught (all, control) | sign-off's bars | 28 of 30, 18 of 20 (`signoff-clean-3`); 25 of 30 in another draw before its new cases (`release-bank-1`) | 30 of 30, 19 of 20 (`signoff-clean-3`) |
| Coverage of lines and branches, all runs | at least 90% | 100% of lines and branches (`signoff-clean-3`) | 100% of lines and branches (`signoff-clean-3`) |
| Scan shift through every chain | every chain | 2 of 2 (`signoff-clean-3`, routed) | 12 of 12 (`signoff-clean-3`, routed) |
| No control output unknown after reset | none | | 0 unknown (`signoff-clean-3`) |
| drc windows checked | sign-off's draw | 36 of 169 in each of two draws (`signoff-clean-3`, `drc-seed2-bank`) | 389 of 1,944 (`signoff-clean-3`); a second draw in `drc-seed2-top` |

The die outline is a box of 538.272 x 359.100 um with its northeast quarter
notched for the lane array, 144,966 um2 inside the L. The bank's die is
128.712 x 127.980 um.

The runs behind the figures were made on these commits (the run table gives
each run's record):

| Run | Commit |
|---|---|
| `release-top-2` | 206079c, whose build inputs are 262315a's, in the clone of `signoff-clean-3` |
| `signoff-clean-3` | 262315a, in a fresh clone, on route-bank-6 and eco-top-13 rebuilt there, with the own checks of `make signoff` |
| `drc-seed2-top` | 262315a, project build, on eco-top-13 |
| `release-bank-2`, `release-bank-1` | da22862, in fresh clones, on route-bank-6 (release 1.0) |
| `drc-seed2-bank` | 5af5c22, on route-bank-6 |
| `check-insertion-5` | 51a04fd, the bank alone on route-bank-6 |
| `synth-bank-3`, `synth-top-5` | f304fbe |

## Known shortfalls

- The top carries 19,651 hold buffers, 15,377 of them on scan shift paths
  (`runs/top_clock_tree.rst`, `runs/hold_buffers.rst`).
- The top's hold slack with the bank's views is +3.8 ps at FF, on the port
  path from `axi_bresp[0]` (`signoff-clean-3`); the flow's hold repair reads
  the banks from their models and keeps less than its 10 ps margin at some
  port inputs, up to 8 ps less than the flat check finds
  (`runs/top_clock_tree.rst`).
- The top's clock tree takes 246 to 258 ps nominal from the `clk` port to the
  banks' clock pins, over the 240 ps that the specification plans for that
  share; the whole insertion is 568.3 ps against 590 ps.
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
- Mutants survive: four in the bank's default draw (`runs/mutants_bank.rst`),
  three of which change no port behaviour and one of which can only hold the
  refill-ahead unit back by one line, and one at the top that changes no port
  behaviour (`runs/mutants_top.rst`). Another draw of the bank's mutants (`--seed 2`) caught 25 of 30,
  under the bar; cases for five of its six survivors follow release 1.0,
  and the sixth changes no port behaviour.
- The top's drc has run on two draws of 389 of its 1,944 windows, the default
  one and that of `--seed 2` (`drc-seed2-top`), whose overlap is not known; the
  bank's on two draws of 36 of its 169 windows.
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
| `make signoff` | every level from a clean checkout to GDS, the top's ECO stage, then the whole sign-off of each level and the project's own checks; `SIGNOFF_ARGS=--release` applies the release bars |
| `make handoff` | the hand-off views of both levels into `build/handoff/`, with a manifest (`runs/handoff_manifest.txt`) |

Build results go to `build/`, which is not committed. The top's whole
sign-off reached 16 to 19 GB of memory and took 80 minutes at 14 threads
(`release-top-1`). Two of them side by side on a machine of 47 GB ran out of
memory, and the kernel stopped one (`runs/release_1_0.rst`). `make signoff
THREADS=10` took 2 hours 18 minutes from an empty build folder, the top's
sign-off 103 minutes of it, and left 14 GB in the build folder
(`signoff-clean-3`). A full disk stops every running layout and sign-off.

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

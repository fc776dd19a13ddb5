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

## Release 1.2

Release 1.2 is the frozen RTL laid out as route-bank-7 and eco-top-14. Both
levels stitch their scan chains a second time once the clock tree is built,
along the tree and before the first hold repair, and refer the port budgets to
a register picked at each corner; the top's clock tree bounds its leaf
clusters at 60 um across (`runs/scan_order.rst`). Its layouts are built by
commit 23c6733. Its sign-off run is `make signoff` in a fresh clone of 9096191,
whose build inputs equal 23c6733's, with an empty build folder
(`signoff-clean-5`, `runs/release_1_2.rst`). Later commits add flow settings
for the memory tap trials, off unless given on make's command line; without
them the flow of f3cffae and the ECO stage of 67c3761 rebuilt both layouts
byte for byte (`rebuild-3`).

- **Signed off:** `make signoff` in the fresh clone gave SIGNOFF PASS for
  `vmu_bank` (27 passed) and `vmu_top` (28 passed), every goal met, and all 20
  of its own checks passed to the end of the run. The clone's final DEFs and
  netlists equal the project build's byte for byte. `signoff run --release`
  gave SIGNOFF PASS for the bank in that clone (28 passed, every recorded figure
  matched, `release-bank-3`) and again in a fresh clone of 17c1e39
  (`release-bank-4`), and then for the top there (29 passed, levels passed, all
  31 recorded figures matched, `release-top-4`). A first top run in that clone,
  made before any run of the bank there, failed `levels` and `record` on that
  alone (`release-top-3`).
- **Gained:** hold buffers on scan shift paths fell from 844 to 18 in the
  bank and from 15,377 to 172 at the top (97.9% and 98.9%, against the 80%
  asked for), and all hold buffers from 2,449 to 1,871 and from 19,651 to
  5,553. The top has 84,970 cells where it had 96,985, and 81,841.5 um2 of cell
  area where it had 82,837.1; the bank 20,734 cells and 9,194.0 um2 where it had
  21,346 and 9,233.8. Hold at FF rose to +9.6 ps in the bank and +9.8 ps at the
  top with the bank's views. Power stayed at 47.7 mW and rose from 257.4 to
  257.8 mW (see Known shortfalls).
- **Open:** the top's other hold buffer classes (2,548 on its own
  paths, 1,549 on port inputs, 790 on the bank boundary and far-bank link, 494
  into the memories), whose causes are traced but not removed: the trials of
  the memory taps and of global routing's hold repair beat release 1.2 at one
  level only (`runs/memory_taps.rst`); segment stores at 749 MB/s; drc on a
  part of the windows.
- **Figures:** each figure below names its run, and the run table
  (`runs/README.rst`) gives each run's commit and record.

Release 1.1 (route-bank-6 and eco-top-13) was signed off by `make signoff` in a
fresh clone of 262315a (`signoff-clean-3`, `release-top-2`,
`runs/release_1_1.rst`), and its record is kept at commit 70152d5. It still
builds from its commit: `git clone` this repository, `git checkout 262315a`,
and run `make signoff` with an empty build folder; `SIGNOFF_ARGS=--release`
compares its figures with the record of that commit. Release 1.0 (route-bank-6
and eco-top-7, commit da22862) is recorded in `runs/release_1_0.rst`.

## Targets and results

Each figure names its run in the run table (`runs/README.rst`) and the commit
that the run was made on. Memory timing rests on the kit's typical-only SRAM
views scaled to the corners, so every slack that a memory path sets is an
estimate.

| Target | Limit | `vmu_bank` | `vmu_top` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (`signoff-clean-5`, `release-bank-3`, `release-bank-4`) | PASS (`signoff-clean-5`, `release-top-4`) |
| Setup slack, SS with OCV, aging and 40 ps uncertainty | at least 0 | +50.6 ps (`signoff-clean-5`) | +41.0 ps with the bank's views; +23.1 ps flat across both levels (`signoff-clean-5`) |
| Hold slack, FF with OCV, aging and 10 ps uncertainty | at least 0 | +9.6 ps (`signoff-clean-5`) | +9.8 ps with the bank's views; +10.1 ps flat (`signoff-clean-5`) |
| Sustained load throughput, 128-cycle round trip | at least 25,600 MB/s | 25,600 MB/s, also at 129 to 131 cycles (`signoff-clean-5`, the top's bench) | 25,600 MB/s (`signoff-clean-5`) |
| Sustained store throughput, full blocks, 128-cycle write round trip | at least 25,600 MB/s | 25,600 MB/s (`signoff-clean-5`) | 25,600 MB/s (`signoff-clean-5`) |
| Segment load throughput, lowest of the 32 formats, 128-cycle round trip | at least 25,600 MB/s | 25,600 MB/s (`signoff-clean-5`) | 25,600 MB/s (`signoff-clean-5`) |
| Segment store throughput, lowest of 8 formats | no target (known shortfall) | 749 MB/s (`signoff-clean-5`) | 749 MB/s (`signoff-clean-5`) |
| Clock insertion, port to every clock pin, flat at SS | at most 590 ps | 282.2 ps alone (`check-insertion-8`) | 565.4 ps flat (`signoff-clean-5`) |
| Clock skew, flat at SS | at most 100 ps | 63.2 ps alone (`check-insertion-8`) | 91.1 ps flat (`signoff-clean-5`) |
| Clock-net transition at SS, every clock net, the sign-off's extraction | at most 75 ps | 58.9 ps (`signoff-clean-5`) | 63.8 ps (`signoff-clean-5`) |
| Clock slew at the registers, TT | at most 60 ps (sign-off's ASAP7 bar) | 36.7 ps (`signoff-clean-5`) | 38.9 ps (`signoff-clean-5`) |
| Clock wire above the leaf buffers on the trunk layers | at least 90% (M5-M6 bank, M6-M7 top) | 94.6% (`signoff-clean-5`) | 95.1% (`signoff-clean-5`) |
| SLVT share of cells | at most 25% | 1.3% of the final netlist (`signoff-clean-5`) | 2.9% (`signoff-clean-5`) |
| Starting utilization | 54% | 53.95% (`signoff-clean-5`) | |
| Channel between the banks of an arm | at most 12 um | | 10.39 um (`signoff-clean-5`) |
| Die area (outline at RTL freeze) | at most 16,473 and 193,294 um2 | 16,473 um2 (`signoff-clean-5`) | 193,293 um2 (`signoff-clean-5`) |
| Static IR drop per rail | 1.0% per level | 0.74% VDD, 0.78% VSS (`signoff-clean-5`) | 0.73% VDD, 0.60% VSS (`signoff-clean-5`) |
| Size (cells at synthesis) | 25,000 and 18,000 estimated; check at 75,000 and 54,000 | 14,609 (`synth-bank-3`) | 51,072 (`synth-top-5`) |
| Mutants caught (all, control) | sign-off's bars | 28 of 30, 18 of 20 (`signoff-clean-5`); 29 of 30, 20 of 20 in the draw of `--seed 2` (`mutants-seed2-1`) | 30 of 30, 19 of 20 (`signoff-clean-5`) |
| Coverage of lines and branches, all runs | at least 90% | 100% of lines and branches (`signoff-clean-5`) | 100% of lines and branches (`signoff-clean-5`) |
| Scan shift through every chain | every chain | 2 of 2 (`signoff-clean-5`, routed) | 12 of 12 (`signoff-clean-5`, routed) |
| Hold buffers on scan shift paths (release 1.2) | at least 80% fewer than release 1.1: at most 168 and 3,075 | 18, from 844 (`figures-1-2`) | 172, from 15,377 (`figures-1-2`) |
| Hold at FF by the lower of the views' and the flat reading, each path class (own check) | at least 0 | | +10.22 ps, on a scan hop (`signoff-clean-5`) |
| No control output unknown after reset | none | | 0 unknown (`signoff-clean-5`) |
| drc windows checked | sign-off's draw | 36 of 169 (`signoff-clean-5`); another draw in `drc-seed2-bank`, on release 1.0's bank | 389 of 1,944 (`signoff-clean-5`); another draw in `drc-seed2-top`, on release 1.1's top |

The die outline is a box of 538.272 x 359.100 um with its northeast quarter
notched for the lane array, 144,966 um2 inside the L. The bank's die is
128.712 x 127.980 um.

The runs behind the figures were made on these commits (the run table gives
each run's record):

| Run | Commit |
|---|---|
| `signoff-clean-5` | 9096191, whose build inputs are 23c6733's, in a fresh clone, on route-bank-7 and eco-top-14 rebuilt there, with the own checks of `make signoff` |
| `release-bank-3` | 9096191 with the record of `signoff-clean-5`, in its clone |
| `release-bank-4`, `release-top-3`, `release-top-4` | 17c1e39, whose record is that of `signoff-clean-5`, in the fresh clone of `handoff-5` |
| `ci-1-2` | 47fae85, `.ci/run` in a fresh clone with an empty HOME |
| `mutants-seed2-1`, `figures-1-2`, `check-insertion-8`, `check-flat-8`, `handoff-4` | 9096191 to 17c1e39, project build, whose final DEFs equal the clone's |
| `handoff-5`, `power-1-2` | 17c1e39 in a fresh clone with an empty build folder, whose final DEFs and netlists equal those of `signoff-clean-5` |
| `power-1-1`, `rebuild-2` | 262315a (release 1.1) rebuilt in a work tree, whose final netlists equal release 1.1's |
| `taps-2`, `rebuild-3` | f3cffae, the trial in a fresh clone and the release layouts in the project build (`runs/memory_taps.rst`) |
| `drc-seed2-top` | 262315a, project build, on eco-top-13 (release 1.1) |
| `drc-seed2-bank` | 5af5c22, on route-bank-6 (releases 1.0 and 1.1) |
| `synth-bank-3`, `synth-top-5` | f304fbe |

## Known shortfalls

- The top carries 5,553 hold buffers and the bank 1,871 (`figures-1-2`). At the
  top, 2,548 sit on the top's other paths, most of them between the corner
  turn's fill and copy rows, whose clock gates stand on different leaf nets;
  1,549 on port inputs, whose budgets refer to a register on another branch of
  the tree; 587 on the far-bank link and 203 at the bank boundary, most of them
  added at global routing on paths that met the margin already; 494 into the
  queue memories, which ask for 50 ps of hold. In the bank, 1,284 go into the
  memories and 569 onto port inputs. Two fixes were replayed on release 1.1 and
  laid out as trials after the release (`runs/memory_taps.rst`): memory clock
  taps aimed 20 ps earlier and up to three nets up the tree, and a hold repair
  at global routing that keeps nothing in hand beyond the margin. Together they
  took the hold buffers to 392 in the bank and 2,797 at the top, but the top
  then missed hold by 7.5 ps at two ends (`taps-2`), and repairing those on the
  detailed routes to the same margin brought it back to 6,815 (`taps-eco-1`).
  The taps alone gave the bank 562 and the top 7,159 (`taps-3`). No trial beats
  release 1.2 at both levels, and none is signed off.
- Power does not fall with the hold buffers: the 14,098 that left the top
  drew only 0.106 mW at the workload's activity, while the top's clock tree,
  whose leaf clusters are now bounded at 60 um across, grew by 729 cells and
  0.358 mW; the top's own cells draw 0.337 mW more and each bank 0.010 mW more
  (`power-1-1`, `power-1-2`, `runs/release_1_2.rst`).
- The top's clock tree takes 234.6 to 259.1 ps nominal from the `clk` port to
  the banks' clock pins, partly over the 240 ps that the specification plans for
  that share; the whole insertion is 565.4 ps against 590 ps, and the skew
  91.1 ps against 100 ps (`check-insertion-7`, `signoff-clean-5`).
- Segment stores are assembled one element per cycle at the store data
  queue's read port, so a segment store stream writes between 749 MB/s (four
  fields of 8 bits) and 3,564 MB/s, against 25,600 MB/s for full blocks. The
  load corner-turn buffer cannot serve them (specification, "Segment buffer").
- A memory that accepts each write's address no earlier than the cycle after
  its data gets 10 writes every 11 cycles.
- The top synthesizes to 51,072 cells against the estimate of 18,000, most of
  it in flip-flops of the queues, the corner-turn buffer, the far-bank links and
  the write-through queue; the bank to 14,609 against 25,000 (specification,
  "Size at RTL freeze").
- Mutants survive: four in the bank's default draws (28 of 30 and 18 of 20
  caught, `signoff-clean-5`), three of which change no port behaviour and one
  of which can only hold the refill-ahead unit back by one line
  (`runs/mutants_bank.rst`); one in the bank's draw of `--seed 2` (29 of 30 and
  20 of 20, `mutants-seed2-1`), which resets a pending entry's way register to a
  value that no port can see; one at the top that changes no port behaviour
  (`runs/mutants_top.rst`).
- The top's drc has run on two draws of 389 of its 1,944 windows, the default
  one on release 1.2 and that of `--seed 2` on release 1.1 (`drc-seed2-top`),
  whose overlap is not known; the bank's on two draws of 36 of its 169 windows,
  the second on release 1.0's bank.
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
THREADS=8` took 2 hours 34 minutes from an empty build folder, the top's
sign-off about 115 minutes of it and the bank's 18, and the layouts of both
levels about 20 minutes (`signoff-clean-5`). The top's sign-off counts each
bank's power and judges its GDS from a passing run of the bank in the same
`build/signoff`, so the bank's run comes first: `make signoff
SIGNOFF_ARGS=--release` keeps that order, and a top run alone in a folder with
no bank run fails `levels` and reads its power without the banks
(`release-top-3`). A full disk stops every running layout and sign-off.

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

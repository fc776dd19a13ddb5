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

## Release 1.3

Release 1.3 mends three RTL defects of release 1.2 (`runs/rtl_defects.rst`).
Refill-ahead probes that wait for their grant count their lead down and are
dropped once the access unit reaches their line, beyond the distance, or once
the unit stops. The segment buffer holds 128 load commands, so that load issue
stops only at the 128 load data queue slots. The read paths take a memory's
output only in the cycle after its read, as the kit's register file model
defines it, and the project's memory models now give unknown data after a cycle
without a read. Both levels were laid out again as route-bank-10 and eco-top-17
(built by commit 8af31cf), with the bank's core kept at its RTL-freeze size, each
scan chain's port buffer at its port, the corner turn's fill and copy rows of
each index on one clock net, and two clock repairs at the top's ECO stage
(`runs/release_1_3.rst`). Its sign-off is `make signoff` in a fresh clone of
0617dd7 with an empty build folder (`signoff-clean-9`), and the release bars
ran on both levels (`release-bank-5`, `release-top-5`).

- **Signed off:** `vmu_bank`: SIGNOFF PASS, 28 passed; `vmu_top`: SIGNOFF
  PASS, 29 passed (`signoff-clean-9`). All 20 own checks pass. The release bars
  gave SIGNOFF PASS on both levels, 29 passed in the bank (`release-bank-5`)
  and 30 passed at the top (`release-top-5`), each matching its record.
- **Size:** the top has 58,829 logic cells at synthesis, within the 60,000 that
  its size check allows; each bank has 15,352, within 75,000. The whole unit
  has 120,624 cells at synthesis, about the requirements' 118,000, which fix
  only the total; the top's ceiling allows for a load command held for every
  load data queue slot.
- **Changed:** the top has 94,673 cells and 5,626 hold buffers where release
  1.2 had 84,970 and 5,553, draws 258.4 mW where it drew 257.8, and meets setup
  by 30.1 ps and hold by 9.3 ps with the bank's views (24.9 ps and 9.9 ps flat).
  The bank has 21,373 cells and 1,813 hold buffers, 47.7 mW, +78.3 ps and
  +10.0 ps. Every throughput goal is met as before.
- **Figures:** each figure below names its run, and the run table
  (`runs/README.rst`) gives each run's commit and record.

Release 1.2 (route-bank-7 and eco-top-14) was signed off by `make signoff` in a
fresh clone of 9096191 (`signoff-clean-5`, `release-top-4`,
`runs/release_1_2.rst`); its record is kept at commit 339ba32 and it builds from
commit 23c6733.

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
| Sign-off verdict | SIGNOFF PASS | PASS (`signoff-clean-9`); release bars PASS (`release-bank-5`) | PASS (`signoff-clean-9`); release bars PASS (`release-top-5`) |
| Setup slack, SS with OCV, aging and 40 ps uncertainty | at least 0 | +78.3 ps (`signoff-clean-9`) | +30.1 ps with the bank's views; +24.9 ps flat across both levels (`signoff-clean-9`) |
| Hold slack, FF with OCV, aging and 10 ps uncertainty | at least 0 | +10.0 ps (`signoff-clean-9`) | +9.3 ps with the bank's views; +9.9 ps flat (`signoff-clean-9`) |
| Sustained load throughput, 128-cycle round trip | at least 25,600 MB/s | 25,600 MB/s, also at 129 to 131 cycles (`signoff-clean-9`, the top's bench) | 25,600 MB/s (`signoff-clean-9`) |
| Sustained store throughput, full blocks, 128-cycle write round trip | at least 25,600 MB/s | 25,600 MB/s (`signoff-clean-9`) | 25,600 MB/s (`signoff-clean-9`) |
| Segment load throughput, lowest of the 32 formats, 128-cycle round trip | at least 25,600 MB/s | 25,600 MB/s (`signoff-clean-9`) | 25,600 MB/s (`signoff-clean-9`) |
| Segment store throughput, lowest of 8 formats | no target (known shortfall) | 749 MB/s (`signoff-clean-9`) | 749 MB/s (`signoff-clean-9`) |
| Clock insertion, port to every clock pin, flat at SS | at most 590 ps | 260.3 ps alone (`check-insertion-9`) | 586.1 ps flat (`signoff-clean-9`) |
| Clock skew, flat at SS | at most 100 ps | 48.9 ps alone (`check-insertion-9`) | 82.2 ps flat (`signoff-clean-9`) |
| Clock-net transition at SS, every clock net, the sign-off's extraction | at most 75 ps | 58.7 ps (`signoff-clean-9`) | 63.9 ps (`signoff-clean-9`) |
| Clock slew at the registers, TT | at most 60 ps (sign-off's ASAP7 bar) | 38.2 ps (`signoff-clean-9`) | 34.8 ps (`signoff-clean-9`) |
| Clock wire above the leaf buffers on the trunk layers | at least 90% (M5-M6 bank, M6-M7 top) | 94.2% (`signoff-clean-9`) | 96.6% (`signoff-clean-9`) |
| SLVT share of cells | at most 25% | 1.1% of the final netlist (`signoff-clean-9`) | 2.9% (`signoff-clean-9`) |
| Starting utilization | 54% | 54.18% at the core frozen with the RTL (`signoff-clean-9`) | |
| Channel between the banks of an arm | at most 12 um | | 10.39 um (`signoff-clean-9`) |
| Die area (outline at RTL freeze) | at most 16,473 and 193,294 um2 | 16,473 um2 (`signoff-clean-9`) | 193,293 um2 (`signoff-clean-9`) |
| Static IR drop per rail | 1.0% per level | 0.74% VDD, 0.78% VSS (`signoff-clean-9`) | 0.73% VDD, 0.60% VSS (`signoff-clean-9`) |
| Size (cells at synthesis) | 25,000 and 18,000 estimated, about 118,000 in all; check at 75,000 and 60,000 logic cells | 15,356, 15,352 logic cells (`synth-bank-4`, `signoff-clean-9`) | 59,200, 58,829 logic cells (`synth-top-6`, `signoff-clean-9`); 120,624 for the whole unit |
| Mutants caught (all, control) | sign-off's bars | 28 of 30, 18 of 20 (`signoff-clean-9`) | 29 of 30, 18 of 20 (`signoff-clean-9`) |
| Coverage of lines and branches, all runs | at least 90% | 100% of lines and branches (`signoff-clean-9`) | 100% of lines and branches (`signoff-clean-9`) |
| Scan shift through every chain | every chain | 2 of 2 (`signoff-clean-9`, routed) | 12 of 12 (`signoff-clean-9`, routed) |
| Hold buffers on scan shift paths (release 1.2's target) | at least 80% fewer than release 1.1: at most 168 and 3,075 | 18 (`figures-1-3`) | 185 (`figures-1-3`) |
| Hold at FF by the lower of the views' and the flat reading, each path class (own check) | at least 0 | | +9.88 ps, on a scan hop (`signoff-clean-9`) |
| No control output unknown after reset | none | | 0 unknown (`signoff-clean-9`) |
| drc windows checked | sign-off's draw | 36 of 169 (`signoff-clean-9`) | 389 of 1,944 (`signoff-clean-9`) |

The die outline is a box of 538.272 x 359.100 um with its northeast quarter
notched for the lane array, 144,966 um2 inside the L. The bank's die is
128.712 x 127.980 um.

The runs behind the figures were made on these commits (the run table gives
each run's record):

| Run | Commit |
|---|---|
| `signoff-clean-9` | a fresh clone of 0617dd7 with an empty build folder: `make signoff THREADS=8`, both levels' sign-off on route-bank-10 and eco-top-17 and the own checks |
| `release-bank-5`, `release-top-5` | 0617dd7, a second fresh clone (that of `signoff-clean-8`, made at e09435e), `make signoff-<level> SIGNOFF_ARGS=--release` |
| `figures-1-3`, `handoff-7` | 8af31cf, project build |
| `check-insertion-9` | 34548d4, project build, on route-bank-10 |
| `ci-1-4` | 8782c5f, `.ci/run` in a fresh clone with an empty HOME |
| `synth-bank-4`, `synth-top-6` | f89bc44 and later, whose RTL and synthesis inputs are unchanged up to 6d0b6cd |

## Known shortfalls

- The top has 59,200 cells at synthesis against the 18,000 estimated for it,
  mostly flip-flop queues beside its macros, the corner-turn buffer and the
  segment buffer's 128 load commands of 39 bits, which add 4,699 flip-flops and
  120 clock gates so that load issue stops only at the 128 load data queue
  slots (ports and registers, "Lane load port"; specification, "Size at RTL
  freeze"). Its 58,829 logic cells pass the size check, which allows 60,000,
  and the whole unit has 120,624 cells (`signoff-clean-9`).
- The top's clock tree takes 268.0 to 289.8 ps nominal from the `clk` port to
  the banks' clock pins, over the 240 ps that the specification plans for that
  share, since it grew with the segment buffer's 4,699 flip-flops; the whole
  insertion is 586.1 ps against 590 ps and the skew 82.2 ps against 100 ps
  (`signoff-clean-9`). The tree stage had hung five queue memory clock pins on
  one leaf net 41 ps after the register mean, and the ECO stage sizes their pin
  buffers up (`runs/release_1_3.rst`).
- Load commands shorter than 5 lane blocks do not hide a 128-cycle round trip,
  since the refill-ahead unit reads only the command queue's 8 commands: 24,363
  MB/s at 4 lane blocks and 21,098 MB/s at 1 (`runs/rtl_defects.rst`, ports and
  registers, "Throughput").
- The top carries 5,626 hold buffers and the bank 1,813 (`figures-1-3`). At the
  top, 1,776 sit on port inputs, whose budgets refer to a register on another
  branch of the tree; 1,748 on the top's other paths; 1,182 into the queue
  memories, which ask for 50 ps of hold, on a tree whose memory taps stand up to
  41 ps after the register mean; 634 on the far-bank link and 101 at the bank
  boundary; 185 on scan shift paths. In the bank, 1,308 go into the memories
  and 487 onto port inputs. The memory tap trials of release 1.2
  (`runs/memory_taps.rst`) were not repeated on release 1.3.
- Segment stores are assembled one element per cycle at the store data
  queue's read port, so a segment store stream writes between 749 MB/s (four
  fields of 8 bits) and 3,564 MB/s, against 25,600 MB/s for full blocks. The
  load corner-turn buffer cannot serve them (specification, "Segment buffer").
- A memory that accepts each write's address no earlier than the cycle after
  its data gets 10 writes every 11 cycles, 23,271 MB/s (`signoff-clean-9`).
- Mutants survive: four in the bank (28 of 30 and 18 of 20 caught,
  `signoff-clean-9`), three of which change no port behaviour and one of which
  can only hold the refill-ahead unit back by one line
  (`runs/mutants_bank.rst`); three at the top (29 of 30 and 18 of 20,
  `signoff-clean-9`): one that no input can reach, one that changes no port
  behaviour, and the lookup's new wait after a tag write turned off, which the
  bench's own build catches but the sign-off's runs, whose unknowns are random,
  do not (`runs/mutants_top.rst`).
- drc ran on the default draw of windows only on release 1.3: 36 of the
  bank's 169 and 389 of the top's 1,944.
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
levels about 20 minutes (`signoff-clean-5`); on release 1.3 it took 80 minutes,
the top's sign-off 61 of them and the bank's 9 (`signoff-clean-9`). The top's sign-off counts each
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

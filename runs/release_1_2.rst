Release 1.2
===========

Release 1.2 is the frozen RTL laid out as route-bank-7 and eco-top-14, with the
scan chains stitched again along the clock tree before the first hold repair
(``scan_order.rst``). It is an area and power release: the RTL, the testbench,
the constraints, the floorplans, the pins and every signed-off target are those
of release 1.1. The layouts differ from release 1.1's in the order of the flops
in each chain, the per-corner reference register of the port budgets, the hold
buffers that follow from both, and the top's clock tree, whose leaf clusters
are bounded at 60 um across (``CTS_ARGS``), since the bank's new views gave
the top another timing-driven placement.

The layouts are built by commit 23c6733. The commits after it up to 17c1e39
change run records, documents, the sign-off record and the hand-off manifest,
and nothing else that a build reads. Later commits add the settings of the
memory tap trials, which are off unless given on make's command line; without
them the release layouts rebuild byte for byte (rebuild-3, ``memory_taps.rst``). Its sign-off run is ``make signoff THREADS=8`` in a
fresh clone of 9096191, whose build folder began empty (``signoff-clean-5``).
The clone rebuilt the grade set-up, synthesis, both flows and the top's ECO
stage.

Runs
----

==================  ==============================================  ================================================
Run                 What ran                                        Result
==================  ==============================================  ================================================
signoff-clean-5     ``make signoff THREADS=8`` in a fresh clone     SIGNOFF PASS for vmu_bank (27 passed) and for
                    of 9096191, 09:39 to 12:13 UTC                  vmu_top (28 passed), then the 20 own checks of
                                                                    ``make signoff``, every one passing
release-bank-3      ``signoff run --release -j 4`` on the bank,     SIGNOFF PASS, 28 passed; ``record`` matched 30
                    in the clone of signoff-clean-5, 10:02 to       of 30 figures
                    10:35 UTC
release-top-3       ``signoff run --release -j 8`` on the top in    SIGNOFF FAIL: 27 passed; levels and record fail,
                    the clone of handoff-5, 13:37 to 15:25 UTC      since no run of the bank had judged its GDS in
                                                                    that clone, so that the top's power counted no
                                                                    bank (67.091 mW against 257.82 recorded)
release-bank-4      ``signoff run --release -j 8`` on the bank in   SIGNOFF PASS, 28 passed; ``record`` matched 30
                    the same clone, 15:37 to 15:54 UTC              of 30 figures
release-top-4       ``signoff run --release -j 14`` on the top in   SIGNOFF PASS, 29 passed; ``levels`` passed on
                    the same clone, 15:54 to 17:25 UTC              release-bank-4, ``record`` matched 31 of 31
ci-1-2              ``.ci/run`` with an empty HOME in a fresh       exit 0: every step of ``make ci`` passed
                    clone of 47fae85, 15:11 to 15:32 UTC
mutants-seed2-1     ``signoff run --only mutants --seed 2 -j 2``    PASS: 29 of 30 caught (96.7%), control 20 of
                    on the bank, project build at 9096191, 09:58    20; survivor 32; 5, 7 and 24 set aside by the
                    to 10:07 UTC                                    sign-off's rule
handoff-4           ``make handoff``, project build at 9096191      145 views; 118 equal to release 1.1's, 27
                                                                    changed (below)
handoff-5           ``make handoff THREADS=4`` in a fresh clone     145 views; with dates left out 143 equal to
                    of 17c1e39, 12:43 to 13:36 UTC                  handoff-4's, the two ``grade.mk`` differ
check-insertion-8   ``make check-clock-insertion-vmu_bank``,        282.2 ps, skew 63.2 ps over 3,874 clock pins
                    project build                                   of the bank alone
figures-1-2         ``make flow-<level>-figures`` and               the figures and hold-buffer classes of the
                    ``flow-<level>-hold-classes`` (final, tree      before-and-after table
                    stage and global routing), project build
power-1-1           ``signoff run --only power`` on both levels     bank 47.672 mW, top 66.754 mW without its
                    of release 1.1 rebuilt from 262315a, 12:55      banks; final netlists equal release 1.1's
                    to 13:12 UTC
power-1-2           ``signoff run --only power`` on both levels     bank 47.682 mW, top 67.091 mW without its
                    in the clone of handoff-5, 13:02 to 13:31 UTC   banks
==================  ==============================================  ================================================

The closing lines of signoff-clean-5::

    SIGNOFF PASS vmu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vmu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The closing lines of the release runs in the clone of handoff-5::

    release-bank-4:
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS vmu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    release-top-3:
    PASS  drc          3 of 3 items passed, 6456 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail vmu_bank: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       30 of 31 items passed, 0 s
            fail power_mw: 67.091, recorded as 257.82 (within 5.16)
    SIGNOFF FAIL vmu_top (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
    release-top-4:
    PASS  drc          3 of 3 items passed, 5450 s
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS vmu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

release-top-3 failed because it was started in a clone where no run of the
bank had been made: the top's sign-off takes each bank's power and the verdict
on its GDS from a passing run of the bank in the same ``build/signoff``, so it
counted the banks' power as nothing and judged no bank GDS. Every other check
passed. release-bank-4 then ran the bank in that folder, and release-top-4
passed with the same layout and the same record. The lock check found nothing to
compare in the clone and did not apply, as in signoff-clean-5.

The own checks, in the order that ``make signoff`` ran them::

    CHECK slvt_vmu_bank PASS 1.3% SLVT (278 of 20,725 cells, limit 25%)
    CHECK slvt_vmu_top PASS 2.9% SLVT (2,435 of 84,958 cells, limit 25%)
    CHECK reset_x PASS 0 unknown of 29664 samples (24 control outputs, 1236 cycles, simulator status 0)
    CHECK scan_shift_vmu_bank PASS 2 of 2 chains shift at their length (1932, 1933 flops)
    CHECK scan_shift_vmu_top PASS 12 of 12 chains shift at their length (6730, 6730, 6731, 83, 1932, 1933, 1932, 1933, 1932, 1933, 1932, 1933 flops)
    CHECK clock_layers_vmu_bank PASS 94.6% of 2947 um above the leaf buffers on M5 and M6
    CHECK clock_layers_vmu_top PASS 95.1% of 24603 um above the leaf buffers on M6 and M7
    CHECK floorplan_targets_utilization PASS starting utilization 53.95% (8589 um2 of instances over 15919 um2 of core, target 54% within 0.5)
    CHECK floorplan_targets_channels PASS channels 10.39 um (north arm) and 10.39 um (east arm), limit 12 um
    CHECK flat_timing_pins PASS 3688 of 3688 bank pins met by the top's wires in 4 instances
    CHECK flat_timing_func_SS PASS setup WNS 23.1 ps, TNS 0.000 ns, worst across a bank boundary 95.8 ps
    CHECK flat_timing_shift_SS PASS setup WNS 994.5 ps, TNS 0.000 ns, worst across a bank boundary 4186.7 ps
    CHECK flat_timing_func_FF PASS hold WNS 10.1 ps, TNS 0.000 ns, worst across a bank boundary 28.4 ps
    CHECK flat_timing_shift_FF PASS hold WNS 10.1 ps, TNS 0.000 ns, worst across a bank boundary 28.4 ps
    CHECK clock_insertion_pins PASS 3688 of 3688 bank pins met by the top's wires in 4 instances
    CHECK clock_insertion PASS insertion 565.4 ps, skew 91.1 ps over 35695 clock pins
    CHECK clock_slew_vmu_bank PASS worst clock-net transition 58.9 ps, 0 pins over the limit, 0 over 65 ps
    CHECK clock_slew_vmu_top PASS worst clock-net transition 63.8 ps, 0 pins over the limit, 0 over 65 ps
    CHECK hold_gap_func PASS 44428 endpoints, lowest hold 10.22 ps (scan), gap -7.22 to +3.88 ps, median +0.00 ps
    CHECK hold_gap_shift PASS 44442 endpoints, lowest hold 10.22 ps (scan), gap -7.22 to +3.88 ps, median +0.00 ps

Before and after
----------------

Release 1.1 is route-bank-6 and eco-top-13 as signed off by
``signoff-clean-3``; release 1.2 is route-bank-7 and eco-top-14 as signed off
by ``signoff-clean-5``. Hold buffers are counted by ``make
flow-<level>-hold-classes`` (the class of the paths that each buffer delays),
cells and cell area by ``make flow-<level>-figures`` without fill, tap and
decap cells, and the top's figures include its four banks. Power is the
sign-off's figure at TT (``power_mw`` in ``signoff.csv``). The scan wiring is
the routed length of the nets from each flop's output to the next scan input,
and the hop length their sum of placement distances.

=============================================  ==========  ==========  ==========  ==========
Figure                                         bank 1.1    bank 1.2    top 1.1     top 1.2
=============================================  ==========  ==========  ==========  ==========
Hold buffers, scan                             844         18          15,377      172
Hold buffers, memories                         1,226       1,284       529         494
Hold buffers, port inputs                      379         569         1,235       1,549
Hold buffers, bank boundary                    \-          \-          128         203
Hold buffers, far-bank link                    \-          \-          311         587
Hold buffers, rest                             0           0           2,071       2,548
Hold buffers, all                              2,449       1,871       19,651      5,553
Hold buffers at the tree stage, all            1,667       1,196       13,179      2,441
Hold buffers at the tree stage, scan           472         8           11,101      78
Cells of the final layout                      21,346      20,734      96,985      84,970
Cell area of the final layout, um2             9,233.8     9,194.0     82,837.1    81,841.5
Standard-cell area by the sign-off, um2        3,162.65    3,122.77    14,887      13,891.3
Power at TT, mW                                47.672      47.682      257.440     257.819
Scan nets, routed, um                          21,006      20,792      128,429     123,061
Scan hops, sum of pin distances, um            6,328       11,869      33,018      82,076
Wire by the sign-off, um                       199,861     205,267     1,254,370   1,316,213
Setup at SS with the bank's views, ps          +46.8       +50.6       +43.6       +41.0
Setup at SS, flat (own check), ps              +39.0       +45.1       +39.0       +23.1
Hold at FF with the bank's views, ps           +6.6        +9.6        +3.8        +9.8
Hold at FF, flat (own check), ps               +7.1        +10.1       +6.0        +10.1
Clock insertion at SS, flat, ps                281.0       282.2       568.3       565.4
Clock skew at SS, flat, ps                     64.1        63.2        80.8        91.1
Clock slew at the registers, TT, ps            36.9        36.7        41.9        38.9
Worst clock-net transition at SS, ps           59.1        58.9        65.8        63.8
SLVT share of the final netlist                1.2%        1.3%        4.1%        2.9%
=============================================  ==========  ==========  ==========  ==========

The bank's column under "with the bank's views" is its own sign-off, and its
flat figures and its insertion and skew are those of the bank alone
(``check-flat-5`` and ``check-insertion-5`` on route-bank-6;
``make check-flat-timing-vmu_bank``, ``check-flat-8``, and ``check-insertion-8``
on route-bank-7). Release 1.1's hold buffers, cells, cell area and scan wiring
were counted in the clone of ``signoff-clean-3`` with the same targets
(``scan_order.rst``); release 1.2's in the project build (``figures-1-2``),
whose final DEFs equal the clone's byte for byte. Every other figure of release
1.1 is ``signoff-clean-3``'s and of release 1.2 ``signoff-clean-5``'s.

The scan class fell by 97.9% in the bank (844 to 18) and by 98.9% at the top
(15,377 to 172), against the 80% asked for (at most 168 and 3,075). All hold
buffers fell by 23.6% in the bank and by 71.7% at the top. The hop length rose,
since a chain now follows the tree rather than the shortest path, while the
routed scan wiring fell by 1.0% and 4.2%, because the hold buffers' detours are
gone. The top's setup with the bank's views fell by 2.6 ps and flat by
15.9 ps, on the top's new placement and tree (``scan_order.rst``, "The top's
clock tree"); both still meet 0. Hold rose at both levels and in both readings.


Power
-----

The sign-off's power at TT rose from 257.440 to 257.819 mW at the top and from
47.672 to 47.682 mW in the bank. ``scripts/power_classes.py`` splits the
sign-off's table of power by instance into kinds of cell. It was run on
``signoff run --only power`` of both levels of both releases: power-1-1 on
release 1.1 rebuilt from 262315a, whose final netlists equal release 1.1's
byte for byte, and power-1-2 in the clone of handoff-5. Run alone, the top's
power check leaves out its four banks (66.754 and 67.091 mW), which the whole
sign-off adds from the bank's run. The sign-off adds to the table's sum a part
that is the same in both releases, 22.000 mW in the bank and 16.000 mW at the
top, so the table's differences are those of the sign-off's figure.

==========================  ===============  ===============  ===============  ===============
Cells, mW at TT             bank 1.1         bank 1.2         top 1.1          top 1.2
==========================  ===============  ===============  ===============  ===============
hold buffers                2,449  0.058     1,871  0.066     19,651  0.385    5,553  0.279
clock tree                  272  0.895       272  0.896       1,258  3.084     1,987  3.443
registers and clock gates   3,921  1.419     3,921  1.424     20,478  5.473    20,478  5.519
other logic                 14,695  0.589    14,661  0.586    55,586  6.149    56,940  6.185
memories                    9  22.711        9  22.711        8  35.662        8  35.664
total                       21,346  25.672   20,734  25.682   96,981  50.754   84,966  51.091
==========================  ===============  ===============  ===============  ===============

The top's columns leave out its banks; its cell counts leave out fill, tap and
decap cells, as the figures above do, and count 4 cells fewer than ``make
flow-vmu_top-figures``, which also counts the four bank instances.

The hold buffers are the smallest cells, and at the workload's activity each
draws about 20 nW at the top and 24 to 35 nW in the bank. The 14,098 that left
the top saved 0.106 mW. In the bank the 578 fewer buffers drew 0.008 mW more,
since those that remain sit on the memories' and the port inputs' paths, which
switch more often than the scan hops did. The top's clock tree, whose leaf
clusters release 1.2 bounds at 60 um across, has 729 more cells and draws
0.358 mW more, which outweighs the hold buffers; the registers draw 0.046 mW
more and the other logic, with 1,354 more cells from the new placement's
repairs, 0.036 mW more. The top's own cells thus draw 0.337 mW more and each
bank 0.010 mW more, which makes up the rise of 0.379 mW to within rounding.
The removal of the hold buffers is a gain in cells and cell area, not in power:
at the top they were 0.15% of its power in release 1.1.

Hand-off
--------

``make handoff`` wrote 145 views in the project build (handoff-4) and again in
a fresh clone of 17c1e39 with an empty build folder (handoff-5).
``runs/handoff_manifest.txt`` is the clone's. Compared view by view with the
date fields left out, 143 are equal. The two that differ are the levels'
``grade/grade.mk``, which carry the path of the checkout that wrote them. With
dates left in, 80 more differ: the grade set-up's Liberty files, which carry
their date and the folder's name, and each level's GDS and SPEF, which carry
their date.

Against release 1.1's manifest (handoff-3), 118 views of handoff-4 are equal
with dates left out and 27 differ, each because the layout changed: the bank's
and the top's clock wire report, GDS, netlist, three SPEF and six SDC files,
and the bank's three Liberty views. The SDC files differ because the port
budgets count from the register nearest the mean clock arrival, which the
written constraints find anew on each layout's extracted parasitics. The
bank's LEF and the grade set-up are unchanged.

Not run
-------

- The sign-off's drc ran on its default draw of windows at both levels (36 of
  169 in the bank, 389 of 1,944 at the top). No other draw ran on release 1.2;
  those of ``--seed 2`` date from release 1.0's bank and release 1.1's top.
- The top's mutants ran in the default draw only (``signoff-clean-5``); the
  draw of ``--seed 2`` ran on the bank alone (``mutants-seed2-1``).
- No lock-up latches were used: the scan class at the tree stage (8 in the
  bank, 78 at the top) left nothing for them to pay for, so the items of review
  case S1 that concern latches have nothing to apply to.
- The project build's layouts were compared with the clone's byte for byte,
  not signed off again.
- The memory tap trial (``memory_taps.rst``) ran the sign-off's slack,
  electrical and power checks only; it is not part of this release.
- Release 1.1's power by kind of cell was measured on its rebuilt layouts
  (``power-1-1``), whose final netlists equal release 1.1's, not in the clone
  of ``signoff-clean-3``.

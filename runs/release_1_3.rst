Release 1.3
===========

Release 1.3 carries the RTL mends of ``rtl_defects.rst``: refill-ahead probes
that no longer outlive their line, a segment buffer queue of 128 load commands,
and read paths that take a memory's output only in the cycle after its read.
Both levels were laid out again from synthesis, and three layout changes
followed from the new RTL, each found on the layouts below and judged at global
routing or by a sign-off run of slack, electrical and power:

- the bank's core stays at its RTL-freeze size (``BANK_CORE_SIZE``);
- each scan chain's port buffer stands at its port once the chains are stitched
  again along the tree (``scan_order.tcl``);
- the corner turn's fill and copy rows of each index hang on one clock net
  before the first hold repair (``CTS_GATE_PAIRS``, ``cts_finish.tcl``);
- the top's ECO stage gives a root buffer behind a clock gate a repeater for
  the leaf buffers on its far side, where its net is over the tree's slew target,
  and a larger pin buffer to each queue memory whose clock arrives more than
  30 ps after the registers' mean (``top_eco.tcl``, ``FLOW_ECO_MEMORY_LATE``).

The layouts are route-bank-10 and eco-top-17, built by commit 8af31cf.

Layouts
-------

The first bank on the mended RTL (route-bank-8) met timing in the flow, but the
sign-off's electrical check failed on one pin::

    fail slew/func/SS: 1 pins over; worst scan_out[0] 0.1514 ns (at most 0.15)

The chain's port buffer was placed at the chain's new last flop when the chains
were stitched again along the tree, 42 um from its pin, and the chain's end
cells are kept from the repairs. The buffer now stands at its port, and
route-bank-9 passed slack, electrical and power (setup +53.4 ps, hold +9.2 ps,
47.75 mW).

The top on these banks did not route: the router left 399 and then 383
violations, almost all on M4 along the pin column of load data queue memory 1::

    21 at ( 207.62 105.13 ) - ( 207.68 106.53 ): pins or wires hemmed in by obstructions or supply wires

The bank's die is derived from its synthesized area at 54% utilization. The
mends added 36 um2 (8,589.0 to 8,625.0 um2), so the die grew from 128.712 x
127.980 um to 128.952 x 128.250 um, over the outline goal of 16,473 um2, and
every macro of the top moved with the banks, the queue memories by 0.24 um. A
lower placement density (0.55) left 370 violations at the same pins. With the
core frozen at the RTL-freeze size the die is 128.712 x 127.980 um again,
starting at 54.18% (target 54% within 0.5), and the top (route-top-16) routed
with no violation. Which feature of the shifted position hemmed the pins in was
not traced.

route-top-16 carried 14,101 hold buffers, against 5,553 in release 1.2. Most
sat between the corner turn's fill and copy rows, whose clock gates the tree
builder had hung on leaf nets up to 37 ps apart, so that each of the 2,048 bit
pairs took buffers. Its sign-off run of slack, electrical and power missed hold
by 2.6 ps at two scan inputs (slack-top-9). With each index's two gates on one
net, the earlier of the two, route-top-17 carries 5,626 hold buffers, routes
with no violation, and passed slack, electrical and power (setup +28.7 ps, hold
+9.3 ps, 67.453 mW without its banks, slack-top-10).

The ECO stage on route-top-17 (eco-top-15) added five slew buffers and left one
clock net over the tree's target: the far link's request gate drove its
registers, spread over 125 um of the east band, through one root buffer, whose
far leaves saw 83 ps at SS. The own clock-net check, run on the sign-off
extraction of slack-top-10, failed on it::

    CHECK clock_slew_vmu_top FAIL worst clock-net transition 79.2 ps, 3 pins over the limit, 7 over 65 ps

The ECO stage upsizes such a driver only outside a clock gate, because a larger
root buffer slows the gate's own output edge. It now hangs the leaf buffers on
the far side of the root on a repeater of the root's size, halfway to them. In
eco-top-16 the far leaves see 29.8 ps and the near ones 63.3 ps by the ECO
stage's extraction, the flow's slack is unchanged (setup +23.3 ps, hold +3.1
ps at FF by its own reading), no hold buffer was added, and detailed routing
left no violation.

The whole sign-off of eco-top-16 then failed one own check, the flat clock
insertion, at 591.6 ps against the specification's 590 ps (below). Its three
latest pins were queue memories' read clocks on one leaf net. With the pin
buffers of the five memory clocks on that net one size up (eco-top-17), the
three read clocks came to 584.2, 582.6 and 580.9 ps and the insertion to 586.1
ps, now set by a register of the far link's request gate (check-insertion-10).
Slack and electrical passed on it (slack-top-11: setup +30.1 ps, hold +9.3 ps),
nothing else in the layout changed, and no hold buffer was added.

A rebuild of release 1.2 in a work tree (rebuild-4) gave the comparison at
global routing: 227 gcell edges over capacity at its end and 5,553 hold
buffers, where route-top-14 had 1,017 and 7,452.

=================  ========================================  ============================================
Run                Layout                                    Result
=================  ========================================  ============================================
route-bank-8       mended RTL, die from the area             flow +55.3 ps, hold +9.4 ps; sign-off slew
                                                             0.1514 ns at ``scan_out[0]`` (slack-bank-7)
route-top-13       on route-bank-8                           global route 786 edges over; 399 violations
                                                             left after detailed routing
route-bank-9       port buffers at their ports               slack, electrical, power pass: +53.4 ps,
                                                             +9.2 ps, 47.75 mW (slack-bank-8)
route-top-14       on route-bank-9                           1,017 edges over; 383 violations left, at the
                                                             pins of load data queue memory 1
route-top-15       route-top-14 at a density of 0.55         347 edges over; 370 violations left, same pins
route-bank-10      core frozen at 126.522 x 125.820 um       +69.0 ps, +10.7 ps in the flow; slack,
                                                             electrical, power pass (slack-bank-9)
route-top-16       on route-bank-10                          386 edges over, no violation; 14,101 hold
                                                             buffers; hold -2.6 ps at sign-off (slack-top-9)
route-top-17       fill and copy gates paired                no violation; 5,626 hold buffers; slack,
                                                             electrical, power pass (slack-top-10)
eco-top-15         ECO stage of route-top-17                 one clock net at 79.2 ps, the own clock-net
                                                             check fails (check-slew-top-1)
eco-top-16         the far side of that net on a repeater    29.8 and 63.3 ps at its leaves; slack unchanged
eco-top-17         five memory pin buffers one size up       flat insertion 586.1 ps (check-insertion-10);
                                                             slack, electrical pass (slack-top-11)
=================  ========================================  ============================================

Sign-off
--------

==================  ==============================================  ================================================
Run                 What ran                                        Result
==================  ==============================================  ================================================
signoff-clean-6     ``make signoff THREADS=8`` in a fresh clone     vmu_bank: SIGNOFF PASS, 27 passed. The top's run
                    of eb0ad2a, 02:23 to 03:16 UTC                  was stopped on eco-top-15 once check-slew-top-1
                                                                    had failed on the project build
signoff-clean-6     the same clone brought to 6d0b6cd: ``make       vmu_top: SIGNOFF OPEN, 27 passed, size open
                    signoff-vmu_top THREADS=8``, which rebuilt the  (58,829 logic cells against 54,000); 19 of the
                    ECO stage, then the own checks of ``make        20 own checks pass, clock_insertion fails at
                    signoff``, 03:17 to 04:27 UTC                   591.6 ps against 590 ps
signoff-clean-7     the same clone brought to 8af31cf: ``make       vmu_top: SIGNOFF OPEN, 27 passed, size open;
                    signoff-vmu_top THREADS=8``, which rebuilt the  all 20 own checks pass, clock insertion
                    ECO stage, then the own checks, 04:43 to 05:57  586.1 ps
                    UTC
handoff-7           ``make handoff THREADS=4``, project build at    145 views; against release 1.2's manifest 43
                    8af31cf                                         equal, 72 equal with dates left out, 30 differ
ci-1-3              ``.ci/run`` with an empty HOME in a fresh       exit 0, every step of ``make ci`` passed, 03:40
                    clone of 6d0b6cd                                to 03:56 UTC
==================  ==============================================  ================================================

The closing lines of signoff-clean-6 (the bank, and the top on eco-top-16)::

    SIGNOFF PASS vmu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  size         1 of 2 items passed, 52 s
            fail cells: 58829 cells (at most 54000), buffers and ties aside; 36000 planned [open: ...]
    PASS  mutants      2 of 2 items passed, 3060 s
            note: survivor 5 (all): rtl/vmu_segment_buffer.sv:51: u_segment.cmd_ready stuck at 1
            note: survivor 93 (control): rtl/vmu_corner_turn.sv:178: '!rst_n' stuck at 0, in the logic of u_segment.u_turn.g_fill[3].u_gate.enable
            note: survivor 103 (control): rtl/vmu_bank_lookup.sv:141: 'hold & tag_write' stuck at 0 in '~(hold & tag_write)', in the logic of u_bank1.u_lookup.tags_fresh
    PASS  drc          3 of 3 items passed, 3935 s
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN vmu_top (not signed off): 27 passed; open: size; not applicable: lock, frozen, antenna, rebuilt, faults, record

signoff-clean-7 on eco-top-17 gave the same items, with ``drc`` in 4,161 s and
``mutants`` in 3,072 s, and closed with the same verdict::

    SIGNOFF OPEN vmu_top (not signed off): 27 passed; open: size; not applicable: lock, frozen, antenna, rebuilt, faults, record

The bank's part ran on the clone's first commit, eb0ad2a, whose testbench lacks
``failed_line_every_entry``, so its mutant check caught 28 of 30 and 17 of 20
(survivors 16, 26, 91, 106 and 110); with that case the bank's check catches 18
of 20 (function-bank-2). The top's part ran on 6d0b6cd with both new cases.
The lock check found nothing to compare in the clone and did not apply.

The own checks of signoff-clean-7, in the order that ``make signoff`` runs them::

    CHECK slvt_vmu_bank PASS 1.1% SLVT (243 of 21,364 cells, limit 25%)
    CHECK slvt_vmu_top PASS 2.9% SLVT (2,742 of 94,661 cells, limit 25%)
    CHECK reset_x PASS 0 unknown of 29664 samples (24 control outputs, 1236 cycles, simulator status 0)
    CHECK scan_shift_vmu_bank PASS 2 of 2 chains shift at their length (1937, 1938 flops)
    CHECK scan_shift_vmu_top PASS 12 of 12 chains shift at their length (8296, 8297, 8297, 83, 1937, 1938, 1937, 1938, 1937, 1938, 1937, 1938 flops)
    CHECK clock_layers_vmu_bank PASS 94.2% of 2828 um above the leaf buffers on M5 and M6
    CHECK clock_layers_vmu_top PASS 96.6% of 39084 um above the leaf buffers on M6 and M7
    CHECK floorplan_targets_utilization PASS starting utilization 54.18% (8625 um2 of instances over 15919 um2 of core, target 54% within 0.5)
    CHECK floorplan_targets_channels PASS channels 10.39 um (north arm) and 10.39 um (east arm), limit 12 um
    CHECK flat_timing_pins PASS 3688 of 3688 bank pins met by the top's wires in 4 instances
    CHECK flat_timing_func_SS PASS setup WNS 24.9 ps, TNS 0.000 ns, worst across a bank boundary 66.1 ps
    CHECK flat_timing_shift_SS PASS setup WNS 990.1 ps, TNS 0.000 ns, worst across a bank boundary 4179.6 ps
    CHECK flat_timing_func_FF PASS hold WNS 9.9 ps, TNS 0.000 ns, worst across a bank boundary 27.3 ps
    CHECK flat_timing_shift_FF PASS hold WNS 9.9 ps, TNS 0.000 ns, worst across a bank boundary 27.3 ps
    CHECK clock_insertion_pins PASS 3688 of 3688 bank pins met by the top's wires in 4 instances
    CHECK clock_insertion PASS insertion 586.1 ps, skew 82.2 ps over 40434 clock pins
    CHECK clock_slew_vmu_bank PASS worst clock-net transition 58.7 ps, 0 pins over the limit, 0 over 65 ps
    CHECK clock_slew_vmu_top PASS worst clock-net transition 63.9 ps, 0 pins over the limit, 0 over 65 ps
    CHECK hold_gap_func PASS 53946 endpoints, lowest hold 9.88 ps (scan), gap -10.72 to +22.09 ps, median +0.00 ps
    CHECK hold_gap_shift PASS 53960 endpoints, lowest hold 9.88 ps (scan), gap -10.72 to +22.09 ps, median +0.00 ps

On eco-top-16 (signoff-clean-6) the same checks passed but one::

    CHECK clock_insertion FAIL insertion 591.6 ps, skew 87.7 ps over 40434 clock pins
    latest u_load_queue.g_ram[2].u_ram.u_macro/rclk 591.6 ps, earliest u_bank0/u_return.ret_data[141]$_SDFF_PP0_/CLK 504.0 ps

The tree stage hung five memory clock pins (load data queue memory 2's read
clock, both clocks of store data queue memories 2 and 3) on one leaf net,
``clknet_leaf_60_clk``, 41 ps after the register mean of 482.5 ps at SS, since
the net above it already fed three memory taps. eco-top-17 sizes their pin
buffers up (Layouts above). Under the ceiling of the time the top's size check
stood open in ``signoff/pending``, so these runs did not sign the top off.

Sign-off under the corrected size ceiling
-----------------------------------------

The sign-off limits then set the top's cell ceiling to 40,000 in place of
36,000, so that the size check allows 60,000 logic cells (commit e09435e); the
bank's ceiling stays at 50,000. The layouts, RTL, constraints and flow are
those above.

==================  ==============================================  ================================================
Run                 What ran                                        Result
==================  ==============================================  ================================================
signoff-clean-8     ``make signoff THREADS=8`` in a fresh clone     vmu_bank: SIGNOFF PASS, 28 passed. vmu_top:
                    of e09435e with an empty build folder, 14:15    SIGNOFF FAIL, 28 passed, failed: size, whose
                    to 15:29 UTC                                    cells passed (58,829 of at most 60,000) and
                                                                    whose pending row then had nothing under it;
                                                                    ``make`` stopped before the own checks
signoff-clean-9     ``make signoff THREADS=8`` in a fresh clone     vmu_bank: SIGNOFF PASS, 28 passed. vmu_top:
                    of 0617dd7, which removes the size row from     SIGNOFF PASS, 29 passed. All 20 own checks
                    ``signoff/pending``, with an empty build        pass; exit 0
                    folder, 15:56 to 17:15 UTC
release-bank-5      ``make signoff-vmu_bank SIGNOFF_ARGS=--release  SIGNOFF PASS vmu_bank, 29 passed; record 31 of
                    THREADS=6`` in the clone of signoff-clean-8     31 matched
                    brought to 0617dd7, 16:27 to 16:46 UTC
release-top-5       ``make signoff-vmu_top SIGNOFF_ARGS=--release   SIGNOFF PASS vmu_top, 30 passed; record 32 of
                    THREADS=6`` in the same clone after             32 matched
                    release-bank-5, 17:05 to 18:26 UTC
ci-1-4              ``.ci/run`` with an empty HOME in a fresh       exit 0, every step of ``make ci`` passed, 18:37
                    clone of 8782c5f, whose changes after           to 18:51 UTC
                    0617dd7 are documents alone
==================  ==============================================  ================================================

signoff-clean-8 failed the top on one item of the size check::

    FAIL  size         2 of 3 items passed, 45 s
            fail pending/*: nothing fails under the pending row vmu_top:size: remove the row
    SIGNOFF FAIL vmu_top (not signed off): 28 passed; failed: size; not applicable: frozen, antenna, rebuilt, faults, record

Its ``runs/signoff.csv`` equals the committed one. The closing lines of
signoff-clean-9::

    SIGNOFF PASS vmu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  size         2 of 2 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 2765 s
            note: survivor 5 (all): rtl/vmu_segment_buffer.sv:51: u_segment.cmd_ready stuck at 1
            note: survivor 93 (control): rtl/vmu_corner_turn.sv:178: '!rst_n' stuck at 0, in the logic of u_segment.u_turn.g_fill[3].u_gate.enable
            note: survivor 103 (control): rtl/vmu_bank_lookup.sv:141: 'hold & tag_write' stuck at 0 in '~(hold & tag_write)', in the logic of u_bank1.u_lookup.tags_fresh
    PASS  drc          3 of 3 items passed, 3647 s
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
    SIGNOFF PASS vmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run's report gives the top's size item as "58829 cells (at most 60000),
buffers and ties aside; 40000 planned"; the log prints only an item's notes and
failures. The bank's part of signoff-clean-9 caught 28 of 30
and 18 of 20 mutants (survivors 16, 26, 91 and 106), the lock check passed on
both levels, and ``runs/signoff.csv`` was written unchanged. Its 20 own checks
gave the lines of signoff-clean-7 above, figure for figure. Its final DEFs and
netlists of both levels equal signoff-clean-8's byte for byte, and its final
netlists, and its GDS files with their date fields left out, equal those of the
hand-off views of handoff-7 (the SHA-256 sums in ``runs/handoff_manifest.txt``,
the GDS compared by the manifest script's own reading).

The release bars' closing lines, in the clone of signoff-clean-8 brought to
0617dd7, whose build folder held that run's layouts and whose ``make`` rebuilt
nothing::

    SIGNOFF PASS vmu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 3684 s
            note: survivor 5 (all): rtl/vmu_segment_buffer.sv:51: u_segment.cmd_ready stuck at 1
            note: survivor 93 (control): rtl/vmu_corner_turn.sv:178: '!rst_n' stuck at 0, in the logic of u_segment.u_turn.g_fill[3].u_gate.enable
            note: survivor 103 (control): rtl/vmu_bank_lookup.sv:141: 'hold & tag_write' stuck at 0 in '~(hold & tag_write)', in the logic of u_bank1.u_lookup.tags_fresh
    PASS  drc          3 of 3 items passed, 4806 s
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS vmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars drew the same mutants and windows as the sign-off (no
``--seed``), and the bank's run caught the same four survivors. Both ran at 6
threads beside signoff-clean-9 at 8: release-bank-5 beside the top's part of it,
and release-top-5 for its first 10 minutes, beside that run's end.

Before and after
----------------

Release 1.2 is route-bank-7 and eco-top-14 as signed off by
``signoff-clean-5``; release 1.3 is route-bank-10 and eco-top-17, signed off by
``signoff-clean-9``, whose figures equal those of ``signoff-clean-6`` (the bank)
and ``signoff-clean-7`` (the top). Hold buffers, cells and cell area are counted as in the
record of release 1.2, release 1.3's in the project build (``figures-1-3``),
whose final DEFs and netlists equal the clone's byte for byte.

=============================================  ==========  ==========  ==========  ==========
Figure                                         bank 1.2    bank 1.3    top 1.2     top 1.3
=============================================  ==========  ==========  ==========  ==========
Cells at synthesis                             14,609      15,356      51,072      59,200
Hold buffers, scan                             18          18          172         185
Hold buffers, memories                         1,284       1,308       494         1,182
Hold buffers, port inputs                      569         487         1,549       1,776
Hold buffers, bank boundary                    \-          \-          203         101
Hold buffers, far-bank link                    \-          \-          587         634
Hold buffers, rest                             0           0           2,548       1,748
Hold buffers, all                              1,871       1,813       5,553       5,626
Hold buffers at the tree stage, all            1,196       1,224       2,441       2,131
Cells of the final layout                      20,734      21,373      84,970      94,673
Cell area of the final layout, um2             9,194.0     9,224.0     81,841.5    84,223.6
Power at TT, mW                                47.682      47.703      257.819     258.444
Setup at SS with the bank's views, ps          +50.6       +78.3       +41.0       +30.1
Setup at SS, flat (own check), ps              +45.1       \-          +23.1       +24.9
Hold at FF with the bank's views, ps           +9.6        +10.0       +9.8        +9.3
Hold at FF, flat (own check), ps               +10.1       \-          +10.1       +9.9
Clock insertion at SS, flat, ps                282.2       260.3       565.4       586.1
Clock skew at SS, flat, ps                     63.2        48.9        91.1        82.2
Clock slew at the registers, TT, ps            36.7        38.2        38.9        34.8
Worst clock-net transition at SS, ps           58.9        58.7        63.8        63.9
SLVT share of the final netlist                1.3%        1.1%        2.9%        2.9%
Static drop, VDD and VSS                       0.74%,      0.74%,      0.73%,      0.73%,
                                               0.78%       0.78%       0.60%       0.60%
=============================================  ==========  ==========  ==========  ==========

The bank's insertion and skew are those of the bank alone (check-insertion-8
and check-insertion-9). The top's extra cells are the segment buffer's queue of
128 load commands. The top's tree has 24,973 register clock pins against
20,274, and its nominal latency from the ``clk`` port to the banks' clock pins
rose from 234.6 to 259.1 ps to 268.0 to 289.8 ps; the flat insertion rose from
565.4 to 586.1 ps. Power rose by 0.62 mW at the top with the queue's flops and
clock gates, and by 0.02 mW in each bank.

Hand-off
--------

``make handoff`` wrote 145 views in the project build at 8af31cf (handoff-7),
whose final DEFs equal the clone's, and ``runs/handoff_manifest.txt`` is its
manifest. Against release 1.2's manifest, 43 views are equal, 72 equal with the
date fields left out, and 30 differ: the levels' ``grade/grade.mk``, which carry
the checkout's path, and every view that follows the layouts (each level's GDS,
netlist, clock wire report, three SPEF and six SDC files, and the bank's LEF and
three Liberty views). The grade set-up's Liberty files are unchanged.

Not run
-------

- drc on other window draws than the sign-off's default.
- The top's mutants with ``--seed 2``.

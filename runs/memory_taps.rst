Memory clock taps and the hold repair of global routing: a laid-out trial
=========================================================================

Release 1.2 removed the hold buffers of the scan hops and traced the other
classes to their causes (``scan_order.rst``, "Hold buffers by class"). Two of
those causes lie in the flow: each memory's clock tap is aimed at the
registers' mean clock arrival at SS, so that at FF many memories clock later
than the registers that feed them, and the hold repair of global routing pads
ends that already meet the margin. Both fixes were replayed on release 1.1
and not laid out. This trial lays both out on both levels from the flow of
release 1.2. It is a trial, not a release: the layouts are not signed off,
and release 1.2 stays as built by 23c6733.

Settings
--------

``flow/scripts/cts_finish.tcl`` takes two settings for the memory taps:
``CTS_MEMORY_LEAD``, how far before the registers' mean arrival at SS a tap is
aimed, and ``CTS_MEMORY_LEVELS``, how many nets from the leaf up the tap's
driver is tried on. The release layouts take 0 and 2; the trial 20 ps and 4,
so that a tap may hang three nets above its leaf. ``GRT_HOLD_MISSED_ONLY=1``
has the hold repair of global routing keep nothing in hand at ends that meet
the margin (``tools/README.rst``). The margins stay the specification's, 9 ps
in the bank and 10 ps at the top, and the uncertainty 10 ps.

The trial is built by::

    make flow-vmu_bank-views flow-vmu_top-eco CTS_MEMORY_LEAD=20 CTS_MEMORY_LEVELS=4 GRT_HOLD_MISSED_ONLY=1

Runs
----

==============  ================================================  ==============================================
Run             What ran                                          Result
==============  ================================================  ==============================================
rebuild-3       ``make flow-vmu_bank-views`` and                  final DEFs and netlists of both levels equal
                ``flow-vmu_top-eco`` without the settings, at     release 1.2's (handoff-5's clone) byte for
                f3cffae, project build, 13:23 to 13:42 UTC        byte
taps-1          the command above in a work tree of 64d2599       both levels routed, 0 routing violations
                with the same code, 12:53 to 13:07 UTC
taps-2          the command above in a fresh clone of f3cffae,    final DEFs and netlists equal taps-1's byte
                13:25 to 13:44 UTC                                for byte
taps-figures-1  ``make flow-<level>-figures`` and                 the figures below
                ``flow-<level>-hold-classes`` (final, tree stage
                and global routing) on taps-2
taps-slack-1    ``signoff run --only slack,electrical,power -j    bank: all three pass; top: electrical and power
                4`` on both levels of taps-2, 13:45 to 14:09 UTC  pass, slack fails on hold at 2 of 43,764 ends
==============  ================================================  ==============================================

Figures
-------

Release 1.2's columns are figures-1-2 and signoff-clean-5 (``release_1_2.rst``);
its counts at the tree stage and global routing were taken again in the
project build of rebuild-3. The trial's flow figures are taps-figures-1 and
its sign-off figures taps-slack-1.

==============================================  ==========  ==========  ==========  ==========
Figure                                          bank 1.2    bank trial  top 1.2     top trial
==============================================  ==========  ==========  ==========  ==========
Hold buffers at the tree stage                  1,196       388         2,441       2,500
Hold buffers after global routing               1,871       392         5,553       2,797
Hold buffers, final: all                        1,871       392         5,553       2,797
Hold buffers, final: scan                       18          10          172         85
Hold buffers, final: memories                   1,284       112         494         91
Hold buffers, final: port inputs                569         270         1,549       904
Hold buffers, final: bank boundary              \-          \-          203         0
Hold buffers, final: far-bank link              \-          \-          587         1
Hold buffers, final: rest                       0           0           2,548       1,716
Cells of the final layout                       20,734      19,212      84,970      82,005
Cell area of the final layout, um2              9,194.0     9,064.6     81,841.5    81,547.4
Setup at SS, the flow's final report, ps        +45.1       +68.5       +23.1       +60.9
Hold at FF, the flow's final report, ps         +10.1       +4.6        +10.2       -4.6
Setup at SS by the sign-off, ps                 +50.6       +79.3       +41.0       +66.6
Hold at FF by the sign-off, ps                  +9.6        +4.5        +9.8        -7.5
Power at TT by the sign-off, mW                 47.682      47.642      257.819     257.197
==============================================  ==========  ==========  ==========  ==========

The top's sign-off power of the trial is its own cells' 66.629 mW with the
trial bank's 47.642 mW four times, as the whole sign-off adds them; run alone,
the power check leaves the banks out. Against release 1.2 the top's own cells
draw 0.462 mW less (``scripts/power_classes.py``): the hold buffers 0.180 mW
less and the clock tree, with 412 fewer cells, 0.323 mW less. With each bank
0.040 mW lower, the trial's 257.197 mW is 0.622 mW under release 1.2's and
0.243 mW under release 1.1's.

Memory taps
-----------

In release 1.2 the bank's tags 1 to 3 hang on an upper net of the tree at
256 to 261 ps, 43 to 48 ps after the registers' mean of 213 ps at SS, and most
of the bank's 1,284 memory hold buffers sit in front of them. In the trial each
of the ten memory clock pins of the bank lands between 181 and 212 ps, 2 to
32 ps before the mean, and the top's sixteen between 419 and 444 ps against a
mean of 444 ps. The memory class fell from 1,284 to 112 in the bank and from
494 to 91 at the top. The worst setup rose at both levels, in the bank from
+50.6 to +79.3 ps by the sign-off.

Hold repair of global routing
-----------------------------

With the option, global routing added 4 hold buffers in the bank where
release 1.2's added 675, and 297 at the top where it added 3,112; the bank
boundary and the far-bank link, whose buffers release 1.2 added at global
routing on paths that met the margin, fell from 203 and 587 to 0 and 1.

What the trial leaves open
--------------------------

The hold that the repairs kept in hand was what absorbed the change from the
global routes to the detailed routes. Without it, the flow's final report
reads +4.6 ps in the bank, under its 9 ps margin, and -4.6 ps on one end at
the top, whose ECO stage read -0.1 ps at its end. The sign-off reads +4.5 ps
in the bank and fails the top's hold at 2 of 43,764 ends, worst -7.5 ps at FF
and -4.8 ps at SS on ``scan_in[0]`` to the scan input of
``u_refill_ahead.f_line[3][1][26]``, a port input. Its electrical check passed
at both levels, though the ECO stage had left five clock buffer inputs of the
top at 65.7 to 69.5 ps by its own reading. A layout to be signed off needs a
hold repair on the detailed routes of the ends that routing took under the
margin, with the same margin; that was not written or run. The trial's
drc, lvs, IR drop, scan shift, flat timing and the whole sign-off were not
run.

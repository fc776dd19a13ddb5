Memory clock taps and the hold repair of global routing: laid-out trials
========================================================================

Release 1.2 removed the hold buffers of the scan hops and traced the other
classes to their causes (``scan_order.rst``, "Hold buffers by class"). Two of
those causes lie in the flow: each memory's clock tap is aimed at the
registers' mean clock arrival at SS, so that at FF many memories clock later
than the registers that feed them, and the hold repair of global routing pads
ends that already meet the margin. Both fixes were replayed on release 1.1
and not laid out. These trials lay them out on both levels from the flow of
release 1.2, together and apart. They are trials, not a release: their layouts
are not signed off, and release 1.2 stays as built by 23c6733.

Settings
--------

``flow/scripts/cts_finish.tcl`` takes two settings for the memory taps:
``CTS_MEMORY_LEAD``, how far before the registers' mean arrival at SS a tap is
aimed, and ``CTS_MEMORY_LEVELS``, how many nets from the leaf up the tap's
driver is tried on. The release layouts take 0 and 2, the trials 20 ps and 4,
so that a tap may hang three nets above its leaf. ``GRT_HOLD_MISSED_ONLY=1``
has the hold repair of global routing keep nothing in hand at ends that meet
the margin (``tools/README.rst``). ``FLOW_ECO_HOLD_MARGIN`` has the top's ECO
stage repair hold on the detailed routes to that margin at every end that
misses it (``flow/scripts/top_eco.tcl``); the release layouts take ``off``.
The margins stay the specification's, 9 ps in the bank and 10 ps at the top,
and the uncertainty 10 ps. The trials are built by::

    # taps-2: taps and the repair option of global routing
    make flow-vmu_bank-views flow-vmu_top-eco CTS_MEMORY_LEAD=20 CTS_MEMORY_LEVELS=4 GRT_HOLD_MISSED_ONLY=1
    # taps-eco-1: the same, with hold repaired on the top's detailed routes to 10 ps
    make flow-vmu_top-eco CTS_MEMORY_LEAD=20 CTS_MEMORY_LEVELS=4 GRT_HOLD_MISSED_ONLY=1 FLOW_ECO_HOLD_MARGIN=10
    # taps-3: the taps alone
    make flow-vmu_bank-views flow-vmu_top-eco CTS_MEMORY_LEAD=20 CTS_MEMORY_LEVELS=4

Runs
----

==============  ================================================  ==============================================
Run             What ran                                          Result
==============  ================================================  ==============================================
rebuild-3       ``make flow-vmu_bank-views`` and                  final DEFs and netlists of both levels equal
                ``flow-vmu_top-eco`` without the settings, at     release 1.2's (handoff-5's clone) byte for
                f3cffae, project build, 13:23 to 13:42 UTC; the   byte, at both commits
                ECO stage again at 67c3761, 14:25 to 14:29 UTC
taps-1          taps-2's command in a work tree of 64d2599 with   both levels routed, 0 routing violations
                the same changes uncommitted, 12:53 to 13:07 UTC
taps-2          its command in a fresh clone of f3cffae, 13:25    final DEFs and netlists equal taps-1's byte
                to 13:44 UTC                                      for byte
taps-slack-1    ``signoff run --only slack,electrical,power -j    bank: all three pass; top: electrical and power
                4`` on both levels of taps-2, 13:45 to 14:09 UTC  pass, slack fails on hold at 2 of 43,764 ends
taps-eco-1      its command in the clone of taps-2 at 67c3761,    the ECO stage alone ran again; 0 routing
                14:16 to 14:19 UTC                                violations
taps-slack-2    the same checks on the top of taps-eco-1, 14:21   all three pass
                to 14:38 UTC
taps-3          its command in a fresh clone of 67c3761, 14:20    both levels routed, 0 routing violations
                to 14:39 UTC
taps-slack-3    the same checks on both levels of taps-3, 14:44   all three pass at both levels
                to 15:09 UTC
==============  ================================================  ==============================================

The figures of each layout are ``make flow-<level>-figures`` and
``flow-<level>-hold-classes`` (final, tree stage and global routing) in the
trial's own build folder, with the trial's settings.

Figures
-------

Release 1.2's columns are figures-1-2 and signoff-clean-5 (``release_1_2.rst``);
its counts at the tree stage and global routing were taken again in the
project build of rebuild-3. The top of taps-eco-1 stands on the bank of taps-2.

===========================================  ==========  ==========  ==========
The bank                                     1.2         taps-2      taps-3
===========================================  ==========  ==========  ==========
Hold buffers at the tree stage               1,196       388         388
Hold buffers after global routing            1,871       392         562
Hold buffers, final: all                     1,871       392         562
Hold buffers, final: scan                    18          10          21
Hold buffers, final: memories                1,284       112         186
Hold buffers, final: port inputs             569         270         355
Cells of the final layout                    20,734      19,212      19,382
Cell area of the final layout, um2           9,194.0     9,064.6     9,078.0
Setup at SS, the flow's final report, ps     +45.1       +68.5       +66.5
Hold at FF, the flow's final report, ps      +10.1       +4.6        +9.2
Setup at SS by the sign-off, ps              +50.6       +79.3       +74.5
Hold at FF by the sign-off, ps               +9.6        +4.5        +7.5
Power at TT by the sign-off, mW              47.682      47.642      47.648
===========================================  ==========  ==========  ==========

===========================================  ==========  ==========  ==========  ==========
The top                                      1.2         taps-2      taps-eco-1  taps-3
===========================================  ==========  ==========  ==========  ==========
Hold buffers at the tree stage               2,441       2,500       2,500       2,620
Hold buffers after global routing            5,553       2,797       2,797       6,728
Hold buffers, final: all                     5,553       2,797       6,815       7,159
Hold buffers, final: scan                    172         85          257         158
Hold buffers, final: memories                494         91          528         796
Hold buffers, final: port inputs             1,549       904         1,350       2,135
Hold buffers, final: bank boundary           203         0           14          308
Hold buffers, final: far-bank link           587         1           181         375
Hold buffers, final: rest                    2,548       1,716       4,485       3,387
Cells of the final layout                    84,970      82,005      86,023      85,072
Cell area of the final layout, um2           81,841.5    81,547.4    81,867.4    81,869.4
Setup at SS, the flow's final report, ps     +23.1       +60.9       +61.5       +18.5
Hold at FF, the flow's final report, ps      +10.2       -4.6        +12.5       +10.2
Setup at SS by the sign-off, ps              +41.0       +66.6       +64.0       +24.6
Hold at FF by the sign-off, ps               +9.8        -7.5        +12.0       +10.2
Power at TT by the sign-off, mW              257.819     257.197     257.297     257.559
===========================================  ==========  ==========  ==========  ==========

Run alone, the top's power check leaves its banks out; the top's power above is
its own cells' (67.091, 66.629, 66.729 and 66.967 mW) with its own trial's
bank four times, as the whole sign-off adds them. Against release 1.2 the top's
own cells of taps-2 draw 0.462 mW less (``scripts/power_classes.py``): the hold
buffers 0.180 mW less and the clock tree, with 412 fewer cells, 0.323 mW less.

Memory taps
-----------

In release 1.2 the bank's tags 1 to 3 hang on an upper net of the tree at
256 to 261 ps, 43 to 48 ps after the registers' mean of 213 ps at SS, and most
of the bank's 1,284 memory hold buffers sit in front of them. With the taps
aimed 20 ps early, each of the ten memory clock pins of the bank lands between
181 and 212 ps, 2 to 32 ps before the mean, and the top's sixteen between 419
and 444 ps against a mean of 444 ps. At the tree stage the bank's count fell
from 1,196 to 388 and its memory class from 936 to 112; the top's count rose
from 2,441 to 2,500 and 2,620 (taps-2, taps-3), while its memory class fell
from 339 to 91 and 195. In the bank
the taps alone (taps-3) hold their gain to the end: 562 hold buffers where
release 1.2 has 1,871, 1,352 fewer cells and 116.0 um2 less cell area. At the
top they do not: global routing added 4,108 buffers where release 1.2's added
3,112, on a placement that the bank's new views changed, and the top ended
with 7,159.

Hold repair of global routing
-----------------------------

With the option (taps-2), global routing added 4 hold buffers in the bank where
release 1.2's added 675, and 297 at the top where it added 3,112; the bank
boundary and the far-bank link, whose buffers release 1.2 added at global
routing on paths that met the margin, fell from 203 and 587 to 0 and 1. But
the hold that the repair kept in hand was what absorbed the change from the
global routes to the detailed routes. Without it the sign-off reads +4.5 ps in
the bank, under its 9 ps margin, and fails the top's hold at 2 of 43,764 ends,
worst -7.5 ps at FF and -4.8 ps at SS on ``scan_in[0]`` to the scan input of
``u_refill_ahead.f_line[3][1][26]``, a port input; the ECO stage had read
-0.1 ps at its end. Repairing hold on the detailed routes to the same 10 ps
margin (taps-eco-1) meets hold at +12.0 ps by the sign-off, but adds 4,018
buffers and ends with 6,815, more than release 1.2. The padding of global
routing thus buys the detailed routes' drift at about the price of repairing
it afterwards, and is not waste.

What the trials leave open
--------------------------

- No trial beats release 1.2 at both levels. The bank gains with the taps
  alone (taps-3) and with both changes (taps-2), and meets hold by the
  sign-off in both; the top gains only with the repair option, which fails
  hold, and loses with the taps alone. taps-3 passes the sign-off's slack,
  electrical and power checks at both levels, with the top's setup at
  +24.6 ps, and its power is 0.260 mW under release 1.2's, mostly in the top's
  clock tree (149 fewer cells, 0.165 mW less), while its 1,606 more hold
  buffers at the top draw 0.083 mW more.
- The top's count follows the bank's views through its timing-driven
  placement, as release 1.2 showed too (``scan_order.rst``); a top laid out
  on release 1.2's bank views with the top's taps aimed early was not run.
- taps-2's ECO stage left five clock buffer inputs of the top at 65.7 to
  69.5 ps by its own reading; the sign-off's electrical check passed on every
  trial that ran it.
- The trials' drc, lvs, IR drop, scan shift, flat timing and whole sign-off
  were not run.

Runs
====

One row per run that decided something. Slack figures are at SS with the
grade set-up's derates. Memory timing rests on the scaled typical-only views,
so every slack that a memory path sets is an estimate. Synthesis slack is the
synthesis estimate with wires, a clock tree and port buffers. The top's area
includes its four banks. A dash marks a figure that the stage does not produce
or that the run did not keep. Where nothing fails, the WNS column gives the
worst setup slack with its sign. Hold is the worst hold slack at FF in ps, and
overflow counts the gcell edges over capacity at the end of global routing.

=====================  ========  ============  ========  ========  ========  ========  =====  ======  =========  ==========================
Run                    Level     Stage         WNS (ps)  TNS (ns)  Hold      Overflow  DRC    Cells   Area um2   Record
=====================  ========  ============  ========  ========  ========  ========  =====  ======  =========  ==========================
synth-bank-1           vmu_bank  synthesis     -92       -13.8     \-        \-        \-     13,171  7,887      ``synth_bank_first.rst``
synth-bank-2           vmu_bank  synthesis     -95       -2.8      \-        \-        \-     14,781  8,127      ``synth_bank_first.rst``
synth-top-1            vmu_top   synthesis     -210      -64.6     \-        \-        \-     46,812  44,096     ``synth_top_first.rst``
place-top-1            vmu_top   placement     -123      -0.52     \-        271       \-     \-      79,656     ``place_top_band.rst``
place-top-2            vmu_top   placement     -49       -0.05     \-        47        \-     \-      \-         ``place_top_band.rst``
cts-bank-1             vmu_bank  clock tree    +15       0.00      -99       \-        \-     \-      \-         ``bank_clock_tree.rst``
grt-bank-1             vmu_bank  global route  +23       0.00      +10       13        \-     24,976  9,370      ``bank_route.rst``
grt-bank-2             vmu_bank  global route  +33       0.00      +10       18        \-     24,706  \-         ``bank_route.rst``
route-bank-1           vmu_bank  final         +53       0.00      +6        2         3      \-      \-         ``bank_route.rst``
route-bank-2           vmu_bank  final         +42       0.00      +10       2         0      24,741  9,377      ``bank_clock_tree.rst``
route-bank-3           vmu_bank  sign-off      +74       0.00      +10       1         0      \-      \-         ``bank_signoff.rst``
route-bank-4           vmu_bank  sign-off      +54       0.00      +8        0         0      25,643  9,433      ``bank_signoff.rst``
route-bank-5           vmu_bank  sign-off      +45       0.00      +9        0         0      25,671  9,452      ``bank_signoff.rst``
route-top-1            vmu_top   final         +55       0.00      +7        0         0      81,720  80,216     ``top_route.rst``
route-top-2            vmu_top   final         +17       0.00      +11       0         0      87,397  80,680     ``top_route.rst``
route-top-3            vmu_top   final         +32       0.00      +8        0         0      83,485  80,348     ``top_route.rst``
synth-top-3            vmu_top   synthesis     +3        \-        \-        \-        \-     41,277  44,219     ``top_relayout.rst``
route-top-4            vmu_top   final         +30       0.00      +12       0         0      \-      \-         ``top_relayout.rst``
route-top-5            vmu_top   final         +29       0.00      +8        0         0      82,982  80,354     ``top_relayout.rst``
eco-top-1              vmu_top   ECO           +29       0.00      +8        0         0      82,984  80,354     ``top_eco.rst``
synth-top-4            vmu_top   synthesis     +6        \-        \-        \-        \-     52,261  46,270     ``segment_buffer_layouts.rst``
synth-bank-3           vmu_bank  synthesis     +0        \-        \-        \-        \-     14,609  8,123      ``rtl_changes.rst``
synth-top-5            vmu_top   synthesis     +5        \-        \-        \-        \-     51,072  46,191     ``rtl_changes.rst``
route-bank-6           vmu_bank  final         +39       0.00      +7        0         0      23,684  9,302      ``hold_buffers.rst``
route-top-6            vmu_top   final         +15       0.00      +3        0         \-     \-      \-         ``clock_nets_ss.rst``
eco-top-2              vmu_top   ECO           +18       0.00      +9        0         0      \-      \-         ``clock_nets_ss.rst``
route-top-7            vmu_top   final         -7        -0.01     +9        0         \-     \-      \-         ``clock_nets_ss.rst``
route-top-8            vmu_top   final         +33       0.00      +8        0         0      75,359  \-         ``hold_buffers.rst``
eco-top-3              vmu_top   ECO           +33       0.00      +8        0         0      75,360  79,700     ``clock_nets_ss.rst``
route-top-9            vmu_top   ECO           +25       0.00      +9        0         0      \-      \-         ``freeze_closure.rst``
route-top-10           vmu_top   final         +16       0.00      +9        0         0      \-      \-         ``freeze_closure.rst``
eco-top-5              vmu_top   ECO           +20       0.00      +10       0         0      \-      \-         ``freeze_closure.rst``
route-top-11           vmu_top   ECO           -34       \-        +4        0         0      \-      \-         ``freeze_closure.rst``
eco-top-6              vmu_top   ECO           +20       0.00      +8        0         0      \-      \-         ``freeze_closure.rst``
eco-top-7              vmu_top   ECO           +20       0.00      +8        0         0      98,565  83,120     ``freeze_closure.rst``
eco-top-8              vmu_top   ECO           +19       0.00      +8        \-        0      \-      \-         ``clock_nets_top.rst``
eco-top-9              vmu_top   ECO           +0        0.00      -0.3      \-        0      \-      \-         ``clock_nets_top.rst``
eco-top-10             vmu_top   ECO           +4        0.00      -13       \-        0      \-      \-         ``clock_nets_top.rst``
eco-top-11             vmu_top   ECO           +13       0.00      +8        \-        0      \-      \-         ``clock_nets_top.rst``
eco-top-12             vmu_top   ECO           +15       0.00      +8        \-        0      \-      \-         ``clock_nets_top.rst``
tree-top-1             vmu_top   ECO           +33       0.00      +4        \-        0      \-      \-         ``top_clock_tree.rst``
tree-top-2             vmu_top   ECO           +46       0.00      +0        \-        0      \-      \-         ``top_clock_tree.rst``
tree-top-3             vmu_top   ECO           +41       0.00      +1        \-        0      \-      \-         ``top_clock_tree.rst``
tree-top-4             vmu_top   ECO           +25       0.00      +1        \-        0      \-      \-         ``top_clock_tree.rst``
route-top-12           vmu_top   final         +25       0.00      +7        0         0      96,981  83,043     ``top_clock_tree.rst``
eco-top-13             vmu_top   ECO           +25       0.00      +7        0         0      96,985  83,042     ``top_clock_tree.rst``
route-bank-7           vmu_bank  final         +45       0.00      +10       \-        0      20,734  9,194      ``scan_order.rst``
order-top-1            vmu_top   ECO           +6        0.00      +10       \-        0      \-      \-         ``scan_order.rst``
order-top-2            vmu_top   ECO           -44       -0.04     +11       \-        0      \-      \-         ``scan_order.rst``
order-top-3            vmu_top   ECO           +21       0.00      +10       \-        0      \-      \-         ``scan_order.rst``
order-top-4            vmu_top   ECO           +25       0.00      +10       \-        0      \-      \-         ``scan_order.rst``
order-top-5            vmu_top   ECO           +23       0.00      +10       \-        0      84,970  81,842     ``scan_order.rst``
eco-top-14             vmu_top   ECO           +23       0.00      +10       \-        0      84,970  81,842     ``release_1_2.rst``
taps-2                 vmu_bank  final         +68       0.00      +5        \-        0      19,212  9,065      ``memory_taps.rst``
taps-2                 vmu_top   ECO           +61       0.00      -5        \-        0      82,005  81,547     ``memory_taps.rst``
taps-eco-1             vmu_top   ECO           +62       0.00      +13       \-        0      86,023  81,867     ``memory_taps.rst``
taps-3                 vmu_bank  final         +67       0.00      +9        \-        0      19,382  9,078      ``memory_taps.rst``
taps-3                 vmu_top   ECO           +19       0.00      +10       \-        0      85,072  81,869     ``memory_taps.rst``
synth-bank-4           vmu_bank  synthesis     \-        \-        \-        \-        \-     15,356  \-         ``rtl_defects.rst``
synth-top-6            vmu_top   synthesis     \-        \-        \-        \-        \-     59,200  \-         ``rtl_defects.rst``
route-bank-8           vmu_bank  final         +55       0.00      +9        \-        0      \-      \-         ``release_1_3.rst``
route-top-13           vmu_top   detailed      \-        \-        \-        786       399    \-      \-         ``release_1_3.rst``
route-bank-9           vmu_bank  final         \-        \-        \-        \-        0      \-      \-         ``release_1_3.rst``
route-top-14           vmu_top   detailed      \-        \-        \-        1,017     383    \-      \-         ``release_1_3.rst``
route-top-15           vmu_top   detailed      \-        \-        \-        347       370    \-      \-         ``release_1_3.rst``
route-bank-10          vmu_bank  final         +69       0.00      +11       \-        0      21,373  9,224      ``release_1_3.rst``
route-top-16           vmu_top   ECO           +37       0.00      -2        386       0      \-      \-         ``release_1_3.rst``
route-top-17           vmu_top   final         +26       0.00      +10       457       0      \-      \-         ``release_1_3.rst``
eco-top-15             vmu_top   ECO           +27       0.00      +10       457       0      94,672  84,223     ``release_1_3.rst``
eco-top-16             vmu_top   ECO           +28       0.00      +10       457       0      94,673  84,223     ``release_1_3.rst``
eco-top-17             vmu_top   ECO           +24       0.00      +10       457       0      94,673  84,224     ``release_1_3.rst``
=====================  ========  ============  ========  ========  ========  ========  =====  ======  =========  ==========================

From route-bank-6 and route-top-6 on, the flow times hold at FF with the FF
derates, in a mode of its own, where the earlier runs applied the SS derates at
both corners.

The tree-top and order-top trials and eco-top-14 give the ECO stage's own
figures at its end, from its report, and the trials' build folders are gone;
the other rows give the flow's final report. The cells and area of
route-bank-7, order-top-5 and eco-top-14 leave out fill, taps and decaps
(``make flow-<level>-figures``). eco-top-14 is order-top-5 built again from
commit 23c6733, with the same final DEF and netlist. The rows of taps-2,
taps-eco-1 and taps-3, the memory tap trials, give the flow's final report at
both levels, with the cells and area of ``make flow-<level>-figures``.
route-top-13 to route-top-15 stopped at detailed routing with the violations
given, route-bank-9 was judged by a sign-off run of slack, electrical and power,
and route-top-16's row gives its ECO stage's report. The cells and area of
route-bank-10 and eco-top-15 to eco-top-17 leave out fill, taps and decaps.
eco-top-15, eco-top-16 and eco-top-17 are the ECO stage on route-top-17 at
commits eb0ad2a, 6d0b6cd and 8af31cf; route-bank-10 and eco-top-17 are the
layouts of release 1.3.

The picture of the routed bank, ``images/vmu_bank.png``, is drawn from its
final DEF by ``make flow-vmu_bank-picture``. ``signoff.csv`` holds the main
figures of the last whole sign-off run of each level, written by that run
with ``--record``.

Sign-off and check runs
-----------------------

Figures from whole sign-off runs and from the project's own checks. The commit
is the one that the run's inputs were built from.

==================  ========  ==========================================  ====================================================  =======  ==================================
Run                 Level     What was run                                Result                                                Commit   Record
==================  ========  ==========================================  ====================================================  =======  ==================================
synth-top-2         vmu_top   synthesis with 4 return credits             41,219 cells, 15,759 flops, 1.2% SLVT                 eb934e1  ``top_signoff.rst``
signoff-bank-1      vmu_bank  whole sign-off of route-bank-5              SIGNOFF PASS, 28 passed, 6 not applicable             69d6a99  ``bank_signoff.rst``
signoff-bank-2      vmu_bank  whole sign-off of route-bank-5, new bench   SIGNOFF PASS, 27 passed, 7 not applicable             ee68262  ``bank_signoff.rst``
signoff-top-1       vmu_top   whole sign-off of the top routed at 02:36   stopped after slack: slack, equiv, crossings pass;    5ab2bba  ``top_signoff.rst``
                                                                          electrical and structure fail
signoff-top-2       vmu_top   whole sign-off of route-top-3               23 checks pass; electrical (2 pins at 157 ps) and     6305d75  ``top_signoff.rst``
                                                                          ir (1.39% and 1.56%) fail; drc, mutants later
signoff-top-3       vmu_top   whole sign-off of eco-top-1                 SIGNOFF PASS, 29 passed, 5 not applicable             e84ce4c  ``top_signoff.rst``
rebuild-1           both      clean clone: make flow-vmu_bank-views,      top netlist and final DEF of the ECO stage identical  5873375  ``top_signoff.rst``
                              then make flow-vmu_top-eco                  to eco-top-1, bank views identical
signoff-clean-1     both      make signoff in a fresh clone               SIGNOFF PASS at both levels                           5873375  ``top_signoff.rst``
check-scan-1        both      scan shift through every chain, placed      bank 2 of 2 chains, top 12 of 12                      cf90a4e  ``check_scan_first.rst``
check-floorplan-1   both      starting utilization and arm channels       bank 53.95%, channels 10.39 um                        004ef0c  ``check_floorplan_targets_first.rst``
check-slvt-2        both      SLVT share of the final netlists            bank 1.2%, top 1.9%                                   c1ff4b4  ``check_slvt_first.rst``
check-reset-x-2     vmu_top   four-state reset run of the RTL             0 unknown of 29,664 samples                           c1ff4b4  ``check_reset_x_first.rst``
check-insertion-2   both      flat insertion and skew at SS               bank alone 272.6 ps, 51.0 ps; flat 485.4 ps, 86.5 ps  c1ff4b4  ``top_signoff.rst``
signoff-bank-3      vmu_bank  whole sign-off of route-bank-6              SIGNOFF PASS, 28 passed, 6 not applicable             2e91adc  ``freeze_closure.rst``
signoff-top-4       vmu_top   whole sign-off of eco-top-7                 FAIL: goals, on 2 stale pending rows; 28 passed       51a04fd  ``freeze_closure.rst``
check-flat-5        both      flat timing, SS and FF, both modes          top +4.2 ps setup, +7.1 ps hold; bank +39.0, +7.1     51a04fd  ``freeze_closure.rst``
check-insertion-5   both      flat insertion and skew at SS               bank alone 281.0 ps, 64.1 ps; flat 521.9 ps, 99.9 ps  51a04fd  ``freeze_closure.rst``
check-layers-5      both      clock wire above the leaves on trunks       bank 94.9%, top 94.4%                                 51a04fd  ``freeze_closure.rst``
check-slvt-4        both      SLVT share of the final netlists            bank 1.2%, top 2.2%                                   51a04fd  ``freeze_closure.rst``
check-scan-4        both      scan shift through every chain, routed      bank 2 of 2 chains, top 12 of 12                      51a04fd  ``freeze_closure.rst``
check-reset-x-4     vmu_top   four-state reset run of the RTL             0 unknown of 29,664 samples                           51a04fd  ``freeze_closure.rst``
check-floorplan-3   both      starting utilization and arm channels       bank 53.95%, channels 10.39 um                        51a04fd  ``freeze_closure.rst``
check-clock-slew-1  both      every clock net at SS, sign-off parasitics  bank 59.1 ps; top 77.9 ps, fails on 2 nets            51a04fd  ``freeze_closure.rst``
signoff-clean-2     both      make signoff in a fresh clone               bank SIGNOFF PASS, 27 passed; top's sign-off killed   da22862  ``release_1_0.rst``
                                                                          by the out-of-memory killer
release-bank-1      vmu_bank  signoff run --release --seed 2, clone       FAIL: mutants 25 of 30 in another draw                da22862  ``release_1_0.rst``
release-bank-2      vmu_bank  signoff run --release, fresh clone          SIGNOFF PASS, 28 passed, 6 not applicable             da22862  ``release_1_0.rst``
release-top-1       vmu_top   signoff run --release, fresh clone          SIGNOFF PASS, 29 passed, 5 not applicable             da22862  ``release_1_0.rst``
checks-release      both      make signoff's own checks, fresh clone      18 pass; top clock-net transition fails, 77.9 ps      da22862  ``release_1_0.rst``
drc-seed2-bank      vmu_bank  drc of route-bank-6 with --seed 2           PASS, another 36 of 169 windows                       5af5c22  ``release_1_0.rst``
handoff-2           both      make handoff, project build                 145 views and their manifest                          495dfb3  ``handoff.rst``
check-flat-6        vmu_top   flat timing of eco-top-13, SS and FF        setup +39.0 ps, hold +6.0 ps, all bank pins met       262315a  ``top_clock_tree.rst``
check-insertion-6   vmu_top   flat insertion and skew at SS               568.3 ps, 80.8 ps over 35,695 clock pins              262315a  ``top_clock_tree.rst``
signoff-clean-3     both      make signoff in a fresh clone               SIGNOFF PASS at both levels, 27 and 28 passed;        262315a  ``release_1_1.rst``
                                                                          19 of 19 own checks pass
drc-seed2-top       vmu_top   drc of eco-top-13 with --seed 2             PASS on the 389 windows of that draw                  262315a  ``release_1_1.rst``
handoff-3           both      make handoff, project build                 145 views and their manifest                          85d8e87  ``release_1_1.rst``
release-top-2       vmu_top   signoff run --release, clone of             SIGNOFF PASS, 29 passed, record matched               206079c  ``release_1_1.rst``
                              signoff-clean-3
check-flat-2        vmu_top   flat timing, func and shift, SS and FF      setup +29.4 ps, hold +9.4 ps, all bank pins met       c1ff4b4  ``top_signoff.rst``
check-layers-2      both      clock wire above the leaf buffers           bank 95.7% on M5-M6, top 89.8% on M6-M7               c1ff4b4  ``top_signoff.rst``
check-flat-3        vmu_top   flat timing of eco-top-1 with route-bank-5  setup +27.3 ps, hold +10.2 ps, all bank pins met      b626c7f  ``top_relayout.rst``
check-insertion-3   vmu_top   flat insertion and skew at SS               501.1 ps, 82.2 ps over 31,179 clock pins              b626c7f  ``top_relayout.rst``
check-layers-3      both      clock wire above the leaf buffers           bank 95.7% on M5-M6, top 95.6% on M6-M7               b626c7f  ``top_relayout.rst``
check-slvt-3        both      SLVT share of the final netlists            bank 1.2%, top 1.9%                                   b626c7f  ``top_relayout.rst``
check-scan-3        both      scan shift through every chain, routed      bank 2 of 2 chains, top 12 of 12                      55170eb  ``top_relayout.rst``
check-reset-x-3     vmu_top   four-state reset run of the RTL             0 unknown of 29,664 samples                           5f7ace1  ``top_relayout.rst``
check-floorplan-2   both      starting utilization and arm channels       bank 53.95%, channels 10.39 um                        b626c7f  ``top_relayout.rst``
slack-bank-6        vmu_bank  sign-off slack and electrical of            both pass; setup +46.8 ps, hold +6.6 ps               \-       ``hold_buffers.rst``
                              route-bank-6
slack-top-6         vmu_top   sign-off slack and electrical of            slack passes (setup +3.6 ps, hold +7.1 ps);           \-       ``clock_nets_ss.rst``
                              route-top-6                                 electrical fails a gate copy at 60.3 ps at TT
slack-top-8         vmu_top   sign-off slack and electrical of            both pass; setup +34.6 ps, hold +6.5 ps               \-       ``hold_buffers.rst``
                              eco-top-3 with route-bank-6
check-flat-4        vmu_top   flat timing of eco-top-3 with route-bank-6  setup +27.0 ps, hold +7.1 ps, all bank pins met       \-       ``hold_buffers.rst``
check-insertion-4   vmu_top   flat insertion and skew at SS               507.2 ps, 76.7 ps over 31,179 clock pins              \-       ``clock_nets_ss.rst``
check-layers-4      both      clock wire above the leaf buffers           bank 94.9% on M5-M6, top 95.8% on M6-M7               \-       ``clock_nets_ss.rst``
check-gap-1         vmu_top   hold at FF by class, the views against      lowest +4.29 ps at the port inputs, where the views   262315a  ``scan_order.rst``
                              flat, on eco-top-13                         read 1.69 ps under the flat session
check-flat-7        vmu_top   flat timing of order-top-5, SS and FF       setup +23.1 ps, hold +10.1 ps, all bank pins met      23c6733  ``scan_order.rst``
check-insertion-7   vmu_top   flat insertion and skew at SS               565.4 ps, 91.1 ps over 35,695 clock pins              23c6733  ``scan_order.rst``
check-gap-2         vmu_top   hold at FF by class, the views against      both modes pass; lowest +10.22 ps (scan), gap         23c6733  ``scan_order.rst``
                              flat, on order-top-5                        -7.22 to +3.88 ps
signoff-clean-5     both      make signoff in a fresh clone               SIGNOFF PASS at both levels, 27 and 28 passed;        9096191  ``release_1_2.rst``
                                                                          20 of 20 own checks pass
release-bank-3      vmu_bank  signoff run --release, clone of             SIGNOFF PASS, 28 passed, record matched 30 of 30      9096191  ``release_1_2.rst``
                              signoff-clean-5
release-top-3       vmu_top   signoff run --release, fresh clone, with    FAIL: levels and record (power without the banks);    17c1e39  ``release_1_2.rst``
                              no run of the bank in its folder            27 passed
release-bank-4      vmu_bank  signoff run --release, the same clone       SIGNOFF PASS, 28 passed, record matched 30 of 30      17c1e39  ``release_1_2.rst``
release-top-4       vmu_top   signoff run --release, the same clone       SIGNOFF PASS, 29 passed, record matched 31 of 31      17c1e39  ``release_1_2.rst``
ci-1-2              both      .ci/run with an empty HOME, fresh clone     exit 0, every step of make ci passed                  47fae85  ``release_1_2.rst``
mutants-seed2-1     vmu_bank  sign-off mutants with --seed 2, project     PASS, 29 of 30 caught, control 20 of 20;              9096191  ``release_1_2.rst``
                                                                          survivor 32
check-flat-8        vmu_bank  flat timing of route-bank-7 alone           setup +45.1 ps, hold +10.1 ps in both modes           9096191  ``release_1_2.rst``
check-insertion-8   vmu_bank  flat insertion and skew at SS, bank alone   282.2 ps, 63.2 ps over 3,874 clock pins               9096191  ``release_1_2.rst``
figures-1-2         both      cells, area, scan wiring, hold buffers by   bank 1,871 hold buffers (scan 18), top 5,553 (172)    9096191  ``release_1_2.rst``
                              class of the release 1.2 layouts
handoff-4           both      make handoff, project build                 145 views; 27 differ from release 1.1's               9096191  ``release_1_2.rst``
handoff-5           both      make handoff, fresh clone                   145 views; 143 equal to handoff-4's with dates        17c1e39  ``release_1_2.rst``
                                                                          left out, the two grade.mk carry the path
rebuild-2           both      release 1.1 rebuilt from its commit         final netlists equal release 1.1's byte for byte      262315a  ``release_1_2.rst``
power-1-1           both      sign-off power by kind of cell, release     bank 47.672 mW, top 66.754 mW without its banks       262315a  ``release_1_2.rst``
                              1.1 rebuilt
power-1-2           both      sign-off power by kind of cell, release     bank 47.682 mW, top 67.091 mW without its banks       17c1e39  ``release_1_2.rst``
                              1.2, clone of handoff-5
rebuild-3           both      both layouts from f3cffae without the       final DEFs and netlists equal release 1.2's           f3cffae  ``memory_taps.rst``
                              trial settings, project build
taps-2              both      memory tap trial in a fresh clone of        hold buffers bank 392, top 2,797; final DEFs equal    f3cffae  ``memory_taps.rst``
                              f3cffae                                     those of taps-1
taps-slack-1        both      sign-off slack, electrical and power of     bank passes, hold +4.5 ps; top fails hold on 2 ends,  f3cffae  ``memory_taps.rst``
                              taps-2                                      -7.5 ps at FF
taps-eco-1          vmu_top   taps-2 with hold repaired on the detailed   6,815 hold buffers                                    67c3761  ``memory_taps.rst``
                              routes to 10 ps
taps-slack-2        vmu_top   sign-off slack, electrical and power of     all pass; setup +64.0 ps, hold +12.0 ps               67c3761  ``memory_taps.rst``
                              taps-eco-1
taps-3              both      the memory taps alone, in a fresh clone     hold buffers bank 562, top 7,159                      67c3761  ``memory_taps.rst``
taps-slack-3        both      sign-off slack, electrical and power of     all pass; bank hold +7.5 ps, top setup +24.6 ps,      67c3761  ``memory_taps.rst``
                              taps-3                                      hold +10.2 ps
bench-1-3           vmu_top   the testbench's new cases on release 1.2    release 1.2 fails each new case; the mended RTL       9352e7b  ``rtl_defects.rst``
                              and on the mended RTL                       passes all 12 runs, also four-state
function-bank-1     vmu_bank  sign-off lock, design, bench, coverage      PASS; mutants 28 of 30, control 17 of 20,             9352e7b  ``mutants_bank.rst``
                              and mutants on the mended RTL               survivors 16, 26, 91, 106, 110
function-top-1      vmu_top   the same at the top                         PASS; mutants 29 of 30, control 18 of 20,             9352e7b  ``mutants_top.rst``
                                                                          survivors 5, 93, 103
function-bank-2     vmu_bank  the same with the new error case            PASS; 28 of 30, 18 of 20, survivors 16, 26, 91, 106   af6efb0  ``mutants_bank.rst``
function-top-2      vmu_top   the same with the new lookup case           PASS; 29 of 30, 18 of 20, survivors 5, 93, 103        af6efb0  ``mutants_top.rst``
slack-bank-7        vmu_bank  sign-off slack, electrical and power of     electrical fails, ``scan_out[0]`` at 0.1514 ns;       1b5bbc6  ``release_1_3.rst``
                              route-bank-8                                setup +58.2 ps, hold +9.2 ps
slack-bank-8        vmu_bank  the same on route-bank-9                    all pass; setup +53.4 ps, hold +9.2 ps, 47.75 mW      7710f4e  ``release_1_3.rst``
slack-bank-9        vmu_bank  the same on route-bank-10                   all pass; setup +78.3 ps, hold +10.0 ps, 47.711 mW    f89bc44  ``release_1_3.rst``
slack-top-9         vmu_top   the same on route-top-16 (its ECO stage)    hold fails at 2 ends, -2.6 ps; setup +44.5 ps,        f89bc44  ``release_1_3.rst``
                                                                          67.733 mW without the banks
slack-top-10        vmu_top   the same on eco-top-15                      all pass; setup +28.7 ps, hold +9.3 ps, 67.453 mW     eb0ad2a  ``release_1_3.rst``
                                                                          without the banks
check-slew-top-1    vmu_top   own clock-net check on the extraction of    FAIL, 79.2 ps on the far link's request gate tree     eb0ad2a  ``release_1_3.rst``
                              slack-top-10
rebuild-4           vmu_top   release 1.2 rebuilt to global routing in a  227 edges over, 5,553 hold buffers; routes with no    339ba32  ``release_1_3.rst``
                              work tree                                   violation
check-insertion-9   vmu_bank  flat insertion and skew at SS, bank alone   260.3 ps, 48.9 ps over 3,884 clock pins               34548d4  ``release_1_3.rst``
figures-1-3         both      cells, area, scan wiring, hold buffers by   bank 1,813 hold buffers (scan 18), top 5,626 (185)    6d0b6cd  ``release_1_3.rst``
                              class of the release 1.3 layouts
signoff-clean-6     both      make signoff in a fresh clone of eb0ad2a,   bank SIGNOFF PASS, 27 passed; top SIGNOFF OPEN, 27    6d0b6cd  ``release_1_3.rst``
                              the top's part and the own checks at        passed, size open; 19 of 20 own checks pass,
                              6d0b6cd                                     clock insertion 591.6 ps fails
handoff-6           both      make handoff, project build                 145 views; 30 differ from release 1.2's               6d0b6cd  ``release_1_3.rst``
ci-1-3              both      .ci/run with an empty HOME, fresh clone     exit 0, every step of make ci passed                  6d0b6cd  ``release_1_3.rst``
slack-top-11        vmu_top   sign-off slack and electrical of            both pass; setup +30.1 ps, hold +9.3 ps               8af31cf  ``release_1_3.rst``
                              eco-top-17
check-insertion-10  vmu_top   flat insertion and skew at SS, eco-top-17   586.1 ps, 82.1 ps over 40,434 clock pins              8af31cf  ``release_1_3.rst``
signoff-clean-7     vmu_top   the clone of signoff-clean-6 brought to     top SIGNOFF OPEN, 27 passed, size open; 20 of 20      8af31cf  ``release_1_3.rst``
                              8af31cf, the top's sign-off and the own     own checks pass
                              checks
handoff-7           both      make handoff, project build                 145 views; 30 differ from release 1.2's               8af31cf  ``release_1_3.rst``
signoff-clean-8     both      make signoff in a fresh clone of e09435e,   bank SIGNOFF PASS, 28 passed; top SIGNOFF FAIL on     e09435e  ``release_1_3.rst``
                              the top's size ceiling at 40,000            size alone: 58,829 cells pass, nothing under the
                                                                          pending row
signoff-clean-9     both      make signoff in a fresh clone of 0617dd7,   bank SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 29    0617dd7  ``release_1_3.rst``
                              size row removed from signoff/pending       passed; 20 of 20 own checks pass
release-bank-5      vmu_bank  signoff run --release, clone of             SIGNOFF PASS, 29 passed, record 31 of 31              0617dd7  ``release_1_3.rst``
                              signoff-clean-8 brought to 0617dd7
release-top-5       vmu_top   the same after release-bank-5               SIGNOFF PASS, 30 passed, record 32 of 32              0617dd7  ``release_1_3.rst``
ci-1-4              both      .ci/run with an empty HOME, fresh clone     exit 0, every step of make ci passed                  8782c5f  ``release_1_3.rst``
==================  ========  ==========================================  ====================================================  =======  ==================================

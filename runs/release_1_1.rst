Release 1.1
===========

Release 1.1 is the frozen RTL laid out as route-bank-6 and eco-top-13: the bank
of release 1.0 and the top with its clock tree built again, its buffers at most
70 um apart (``top_clock_tree.rst``). The RTL, the constraints, the bank's flow
and the top's floorplan, placement and scan chains are those of release 1.0;
the top's placement and pins are byte for byte equal to release 1.0's.

Its sign-off run is ``make signoff THREADS=10`` in a fresh clone of 262315a,
whose build folder began empty. The clone rebuilt the grade set-up, synthesis,
both flows and the top's ECO stage; the final DEF and netlist of each level
equal those of the project's build byte for byte, and the bank's final DEF
equals release 1.0's. The commits after 262315a change run records, documents,
the sign-off record, the open list and the hand-off manifest, and nothing else
that a build reads.

Runs
----

==================  ==============================================  ================================================
Run                 What ran                                        Result
==================  ==============================================  ================================================
signoff-clean-3     ``make signoff THREADS=10`` in a fresh clone    SIGNOFF PASS for vmu_bank (27 passed) and for
                    of 262315a, 00:43 to 03:01 UTC                  vmu_top (28 passed), then the 19 own checks of
                                                                    ``make signoff``, every one passing
drc-seed2-top       drc of eco-top-13 with ``--seed 2``, project    PASS, 389 windows of another draw of the die's
                    build at 262315a, 00:43 to 03:27 UTC at 4       1,944
                    threads
handoff-3           ``make handoff``, project build at 85d8e87      145 views, ``handoff_manifest.txt``
release-top-2       ``signoff run --release -j 11`` on the top,     SIGNOFF PASS, 29 passed; ``record`` matched 31
                    in the clone of signoff-clean-3 brought to      of 31 figures
                    206079c, 03:21 to 04:55 UTC
==================  ==============================================  ================================================

The closing lines of signoff-clean-3::

    SIGNOFF PASS vmu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vmu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The closing line of release-top-2, which compares its figures with the record
that signoff-clean-3 wrote::

    SIGNOFF PASS vmu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The closing lines of drc-seed2-top::

    PASS  drc          3 of 3 items passed, 9811 s
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
            note: 549760 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL vmu_top (not signed off): 1 passed; not run: lock, design, bench, ...

The sign-off draws its drc windows from the seed and does not list them, so the
overlap between the two draws of the top was not measured: the top's drc has
run on two draws of 389 windows each, at most 778 of its 1,944.

The lock check has nothing to compare outside the project's own folder, and
``record`` wrote the figures to the clone's ``runs/signoff.csv``, which the
project then took (206079c). Against the earlier record only these changed:
the top's setup slack (+10.4 to +43.6 ps), hold slack (+7.3 to +3.8 ps), cell
area, wire length and power (257.455 to 257.440 mW), and the bank's power in
its fourth decimal.

The own checks, in the order that ``make signoff`` ran them::

    CHECK slvt_vmu_bank PASS 1.2% SLVT (249 of 21,337 cells, limit 25%)
    CHECK slvt_vmu_top PASS 4.1% SLVT (4,009 of 96,973 cells, limit 25%)
    CHECK reset_x PASS 0 unknown of 29664 samples (24 control outputs, 1236 cycles, simulator status 0)
    CHECK scan_shift_vmu_bank PASS 2 of 2 chains shift at their length (1932, 1933 flops)
    CHECK scan_shift_vmu_top PASS 12 of 12 chains shift at their length (6730, 6730, 6731, 83, 1932, 1933, 1932, 1933, 1932, 1933, 1932, 1933 flops)
    CHECK clock_layers_vmu_bank PASS 94.9% of 2926 um above the leaf buffers on M5 and M6
    CHECK clock_layers_vmu_top PASS 94.8% of 16929 um above the leaf buffers on M6 and M7
    CHECK floorplan_targets_utilization PASS starting utilization 53.95% (8589 um2 of instances over 15919 um2 of core, target 54% within 0.5)
    CHECK floorplan_targets_channels PASS channels 10.39 um (north arm) and 10.39 um (east arm), limit 12 um
    CHECK flat_timing_pins PASS 3688 of 3688 bank pins met by the top's wires in 4 instances
    CHECK flat_timing_func_SS PASS setup WNS 39.0 ps, TNS 0.000 ns, worst across a bank boundary 124.0 ps
    CHECK flat_timing_shift_SS PASS setup WNS 987.2 ps, TNS 0.000 ns, worst across a bank boundary 4217.1 ps
    CHECK flat_timing_func_FF PASS hold WNS 6.0 ps, TNS 0.000 ns, worst across a bank boundary 29.1 ps
    CHECK flat_timing_shift_FF PASS hold WNS 6.0 ps, TNS 0.000 ns, worst across a bank boundary 29.1 ps
    CHECK clock_insertion_pins PASS 3688 of 3688 bank pins met by the top's wires in 4 instances
    CHECK clock_insertion PASS insertion 568.3 ps, skew 80.8 ps over 35695 clock pins
    CHECK clock_slew_vmu_bank PASS worst clock-net transition 59.1 ps, 0 pins over the limit, 0 over 65 ps
    CHECK clock_slew_vmu_top PASS worst clock-net transition 65.8 ps, 0 pins over the limit, 5 over 65 ps

Figures against the README
--------------------------

The bank's figures equal release 1.0's (release-bank-2, signoff-clean-2):
setup +46.8 ps, hold +6.6 ps, drop 0.74% and 0.78% on its two rails, 47.7 mW at TT, mutants 28 of 30 and 18 of 20,
coverage 100% of lines and branches, drc clean on 36 of 169 windows.

The top's, from ``build/signoff/vmu_top/report.json`` of the clone:

===========================================  =====================  =====================
Figure                                       release 1.0            release 1.1
===========================================  =====================  =====================
Setup slack, SS, with the bank's views       +10.4 ps               +43.6 ps
Hold slack, FF, with the bank's views        +7.3 ps                +3.8 ps
Static drop, VDD and VSS                     0.73%, 0.60%           0.73%, 0.60%
Power at TT                                  257.5 mW               257.4 mW
Clock slew at the registers, TT              46.6 ps                41.9 ps
Mutants caught, all and control              30 of 30, 19 of 20     30 of 30, 19 of 20
Coverage of lines and branches               100%, 100%             100%, 100%
drc, default draw                            clean, 389 windows     clean, 389 windows
Flat setup and hold (own check)              +4.2 ps, +7.1 ps       +39.0 ps, +6.0 ps
Flat insertion and skew (own check)          521.9 ps, 99.9 ps      568.3 ps, 80.8 ps
Worst clock net at SS (own check)            77.9 ps, failing       65.8 ps
SLVT share of the top (own check)            2.2%                   4.1%
===========================================  =====================  =====================

The top's worst hold path with the bank's views runs from the port
``axi_bresp[0]`` to ``u_axi.b_resp[0]``, 3.8 ps at FF, where release 1.0 had
7.3 ps. The flat check, which times the banks by their netlists, gives 6.0 ps.
The SLVT share rose because the flow's timing repair gave the SLVT threshold to
2,269 cells of the synthesized logic, against 611 in eco-top-7, while its own
buffers in SLVT stayed near 1,100 (counted by name in the final netlists); it
stays far under the 25% limit.

Not run
-------

- A rebuild of the hand-off views in a fresh clone for release 1.1; the
  manifest is of the project's build, whose final DEF and netlists equal the
  clone's.

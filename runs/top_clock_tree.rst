The top's clock tree with a bound on buffer distance
====================================================

The own check of clock-net transition failed at the top on eco-top-7, at 77.9 ps
on the trunk to ``u_bank3`` and 75.1 ps on a leaf net, against the
specification's 75 ps at SS. Five ECO trials could not fix it without breaking
the flat skew or setup (``clock_nets_top.rst``): the trunk's last net ran 114 um
between two buffers of the largest size, and any added stage made ``u_bank3``
later than the skew allowed. This record rebuilds the tree instead.

Cause and change
----------------

The tree builder places its buffers by its own estimate of wire and cell delay
and, without a bound, lets one net span the 114 um from the arm's junction to
the buffer at ``u_bank3``'s pin. Its option ``-distance_between_buffers`` bounds
the longest way between two cells of the tree. A bounded tree has more stages
on the long trunks, which the builder balances from the start, so the far bank
gets its repeaters without arriving later than the rest.

The tree balances the top's registers against each bank's clock pin plus the
latency inside the bank, read from a copy of the bank's timing models whose
inside latency is lowered by ``CTS_BANK_LATENCY_CORRECTION``. That correction
(53 ps) had been measured on the unbounded tree, whose routed trunks came out
faster than the builder's estimate. On a bounded tree the trunks are short and
the estimate closer, so the correction was measured again.

Trials
------

Each trial was a full layout of the top from the netlist of 3107741 in a build
folder of its own, at four threads, with the bank's routed views of
route-bank-6, then the ECO stage, then the flat timing and insertion checks
(``make check-flat-timing check-clock-insertion`` with the trial's results).
Clock-net transition was measured, where noted, with the sign-off's extraction
(``signoff run --only parasitics`` on the trial's layout) and the own check.
The ECO stage of these trials still made the early leaves' drivers smaller
(``FLOW_ECO_SKEW_EARLY = 14``).

===========  ========  ==========  ==========  =========  =========  ========  ===========
Run          Distance  Correction  Flat setup  Flat hold  Insertion  Skew      Clock nets
===========  ========  ==========  ==========  =========  =========  ========  ===========
eco-top-7    none      53 ps       +4.2 ps     +7.1 ps    521.9 ps   99.9 ps   77.9 ps
tree-top-1   60 um     53 ps       +14.3 ps    +3.7 ps    601.4 ps   95.8 ps   68.0 ps
tree-top-2   80 um     53 ps       +38.2 ps    +4.0 ps    561.1 ps   98.6 ps   69.6 ps
tree-top-3   80 um     35 ps       +39.0 ps    -7.8 ps    561.4 ps   79.2 ps   not run
tree-top-4   70 um     35 ps       +39.0 ps    -2.4 ps    568.3 ps   80.8 ps   65.7 ps
===========  ========  ==========  ==========  =========  =========  ========  ===========

Clock nets give the worst clock-net transition at SS by the sign-off's
extraction; tree-top-4's is that of its layout before the ECO stage, which
changed no clock cell but the leaf drivers named below.

tree-top-1
  Every clock net under 75 ps, but the stages that 60 um adds took the latest
  flop of ``u_bank2`` to 601.4 ps, over the 590 ps limit on insertion.

tree-top-2
  Every figure met, with the skew at 98.6 ps: the banks' flops now stood about
  15 ps after the top's registers (``u_bank3``'s latest at 561.1 ps, the top's
  latest at 545.1 ps), so the correction of 53 ps was too large for this tree.

tree-top-3
  With a correction of 35 ps the skew fell to 79.2 ps. Flat hold failed by
  7.8 ps at FF on the scan input ``scan_in[1]`` into the first flop of its chain,
  ``u_axi.axi_wdata[183]``, whose clock arrives 49 ps after the register that
  sets the port's mean clock arrival. The layout before the ECO stage failed
  the same way (-7.9 ps): the flow's hold repair had left the path at 0.5 ps by
  its own timing, which reads the bank's inside latency from its model.

tree-top-4
  At 70 um and 35 ps the skew was 80.8 ps and every clock net 65.7 ps or less,
  but the ECO stage made 130 leaf drivers smaller, and the flat hold fell from
  +5.7 ps (the layout before the ECO stage) to -2.4 ps, while the skew stayed at
  80.8 ps. On this tree the skew is set by ``u_bank0``'s earliest flop (487.4 ps)
  against the latest queue memory at the top (568.3 ps), and the smaller
  drivers only moved the top's earliest registers from 491.5 to 495.9 ps.

A fifth trial, 80 um with a correction of 44 ps, stopped in detailed routing
when the machine's disk filled, and was not repeated.

Run of record
-------------

262315a builds the tree at 70 um with a correction of 35 ps, and turns the
ECO's leaf-driver trimming off (``FLOW_ECO_SKEW_EARLY = off``). Its layout
before the ECO stage, route-top-12, equals tree-top-4's byte for byte in its
final DEF. The ECO stage, eco-top-13, changed no clock cell; it repaired the
slew of data nets with four buffers and routed 14 nets again, with no routing
violation.

Figures of eco-top-13 from the project's build at 262315a:

==========================================  ==============  ==============
Figure                                      eco-top-7       eco-top-13
==========================================  ==============  ==============
Flat setup, SS (check-flat-6)               +4.2 ps         +39.0 ps
Flat hold, FF (check-flat-6)                +7.1 ps         +6.0 ps
Flat insertion, SS (check-insertion-6)      521.9 ps        568.3 ps
Flat skew, SS (check-insertion-6)           99.9 ps         80.8 ps
Clock buffers of the tree                   1,166           1,226
Clock wire above the leaf buffers           16,749 um       16,736 um
Share of it on M6 and M7                    94.4%           94.8%
Hold buffers                                21,282          19,651
Hold buffers on scan shift paths            15,125          15,377
Cells, without fill and tap cells           98,565          96,985
Flow's setup and hold at the end            +19.6, +7.1 ps  +24.6, +6.7 ps
==========================================  ==============  ==============

The clock wire is that of both clocks in the flow's clock wire report of the
layout before the ECO stage, and the hold buffers are counted by ``make
flow-vmu_top-hold-classes``. The flat insertion rose by 46 ps, because the bounded tree has one or two
stages more on every path; the nominal insertion from the ``clk`` port to the
banks' clock pins is 246 to 258 ps, over the 240 ps that the specification
plans for it, while the whole stays at 568.3 ps against 590 ps. The flat
skew's 19 ps of margin come from the correction, which now leaves each side's
earliest and latest flops within 6 ps of the other's.

The hold buffers by class (``build/flow/vmu_top/hold_classes.rpt``)::

  hold buffers in 6_final: 19651
    bank boundary       128
    far-bank link       311
    memories            529
    port inputs        1235
    rest               2071
    scan              15377

The clock-net transition of eco-top-13 by the sign-off's extraction, and the
rest of the own checks, come from the whole sign-off in a fresh clone
(``release_1_1.rst``).

Not done
--------

- The trials' figures before the ECO stage were measured for tree-top-3 and
  tree-top-4 only.
- The hold margin that the flow's repair keeps at the scan inputs is smaller
  than the flat check's reading by up to 8 ps (tree-top-3), since the flow
  times the banks by their models. eco-top-13 passes the flat check with
  6.0 ps; the difference is not corrected in the flow.

Clock nets over 75 ps at the top: ECO trials
============================================

The own check of clock-net transition fails at the top on two nets of eco-top-7
(``check-clock-slew-1``, sign-off parasitics at SS)::

    worst 77.9 ps at clkbuf_leaf_3_clk/A (BUFx12f_ASAP7_75t_L) on net clknet_3_2__f_clk
    FAIL clkbuf_leaf_178_clk/A (BUFx4_ASAP7_75t_L) on clknet_leaf_57_clk at 75.1 ps over 75 ps

The clock enters at the west edge. The trunk to ``u_bank3`` runs through four
buffers of about 100 um spacing, and its last net, ``clknet_3_2__f_clk``, runs
114 um from a BUFx16f at (284.6, 141.5) um to the BUFx12f that drives the clock
pin of ``u_bank3``, which lies a further 56 um east at (455.0, 129.1) um.
``clknet_leaf_57_clk`` drives a clock gate, the queue memory driver and nine leaf
buffers over 176 um of wire from a BUFx16f. Both drivers are of the largest
size in the ECO's list. The flat skew of eco-top-7 is 99.9 ps, set by
``u_bank3``'s latest flops (521.9 ps) against the top's earliest register
(421.9 ps), so any fix must leave the trunk to ``u_bank3`` no slower.

Trials
------

Five variants of the ECO stage were run from route-top-10 as a variant of
their own, each judged by the flat timing and insertion checks and, where
noted, by the clock-net slew check on the sign-off's extraction. The variant
scripts were working copies of ``flow/scripts/top_eco.tcl`` and were not
committed.

eco-top-8, wider wires
  The six clock nets over 65 ps by the flow's extraction got a non-default rule
  of double width and spacing on M4 to M7. The router drew every segment of
  those nets at default width (as tapers) and took M2 and M3 for part of the
  way: 54 um of M2 on ``clknet_3_1__f_clk``, whose resistance by the flow's
  extraction rose from 2,617 to 5,023 ohm. The kit's rules allow no M6 or M7
  wire of an even multiple of the minimum width (M6.W.3), and its width table
  starts 32, 160, 288 nm. ``u_bank2`` arrived 23.6 ps later and ``u_bank3``
  10.5 ps later. Slew not measured.

eco-top-9, repeaters
  The loads beyond 50 um of the driver of each net over 65 ps took a BUFx12f
  of their own, halfway to their centre (five nets). Every clock net then
  passed, the worst at 69.1 ps, but ``u_bank3`` arrived 28.8 ps later, since
  the added stage costs more at SS than it saves in wire.

eco-top-10, trunk buffers moved
  The buffers that drive the clock pins of ``u_bank2`` and ``u_bank3`` were
  moved halfway from their drivers to the pins, so that the existing stages
  share the wire, and ``clknet_leaf_57_clk`` took a repeater. The router took
  46 um of the new ``u_bank3`` net on M2, the flow's final report read
  96.3 ps at ``u_bank3/clk`` and the ECO's own hold slack at FF fell to
  -12.8 ps. Not judged further.

eco-top-11, SLVT driver
  The sizing went on past BUFx16f to the same size in SLVT, whose input
  capacitance is that of the LVT cell. Only the trunk driver took it. The
  trunk fell to 75.9 ps and the skew to 95.3 ps, but the leaf net stayed at
  75.1 ps, and the flat setup slack fell to -2.8 ps on a port path
  (``axi_rvalid`` to ``u_axi.beat_data[0]``) whose register is clocked from the
  same trunk driver, 5.5 ps earlier than before.

eco-top-12, named swaps
  The buffer at ``u_bank3``'s pin became a BUFx10, with half the input
  capacitance of the BUFx12f, and the leaf net's driver a BUFx16f in SLVT.
  The BUFx10 drives the bank's pin more slowly: ``u_bank3`` arrived 15.2 ps
  later.

=============  ============  ==========  ==========  ==========  ===================
Run            Flat setup    Flat hold   Insertion   Skew        Worst clock net
=============  ============  ==========  ==========  ==========  ===================
eco-top-7      +4.2 ps       +7.1 ps     521.9 ps    99.9 ps     77.9 ps
eco-top-8      -2.4 ps       +7.1 ps     540.6 ps    119.0 ps    not measured
eco-top-9      -18.5 ps      -0.3 ps     550.7 ps    129.7 ps    69.1 ps
eco-top-10     not run       not run     not run     not run     96.3 ps (flow's)
eco-top-11     -2.8 ps       +7.1 ps     517.2 ps    95.3 ps     75.9 ps
eco-top-12     -4.5 ps       +7.1 ps     537.1 ps    115.1 ps    not measured
=============  ============  ==========  ==========  ==========  ===================

Outcome
-------

eco-top-7 stays the top's layout, and the check stays open in
``signoff/pending`` at 77.9 ps. The trials show that the trunk's slew and the
flat skew are bound together in the ECO: the only variant that met 75 ps on
every net added a stage to the latest bank's trunk and broke the skew and
setup. The fix belongs to the clock tree stage, with the trunk to ``u_bank3``
buffered at about 60 um spacing from the start and the top's registers
balanced against it, which needs the top laid out again and closed anew. That
was not done.

The tree was then built again with its buffers at most 70 um apart
(``top_clock_tree.rst``): every clock net stays at 65.7 ps or less, and the
flat skew falls to 80.8 ps.

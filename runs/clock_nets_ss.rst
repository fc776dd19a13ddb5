Clock nets at SS
================

The specification limits clock nets to 75 ps at SS, and the constraints set that
limit on the clock path. The sign-off's electrical check holds the clock pins of
registers and clock gates to it, but passed inputs of the tree's own buffers at
up to 81.4 ps. The flow now builds the tree and repairs the routed top against
65 ps, nets behind clock gates included, and copies the bank's clock gates that
drive more than 64 registers. The constraints keep 75 ps.

Measuring
---------

The final report gave the slowest edge on any pin that the timer marks as a clock
pin: 50.4 ps in the bank and 69.2 ps at the top. The timer marks no pin behind a
clock gate and not every input of the tree's buffers, so the report missed the
slowest nets of both levels. It now traces the clock nets from each clock's
source through buffers, inverters and clock gates, and gives the slowest edge at
SS with the count of nets over 65 and 75 ps::

    clock slew at most 65.3 ps on any clock input pin (clkbuf_leaf_2__04546_/A)
    clock nets over 65 ps: 1, over 75 ps: 0, of 304

That is the bank of route-bank-5, behind ``u_return.u_data_gate``: one BUFx12f
at the gate drove nine leaf buffers over 66 um and 22.6 fF of wire. At the top
(route-top-5) the slowest nets were:

=============================  =======  ==========================================================
Pin                            SS       Cause
=============================  =======  ==========================================================
clkbuf_leaf_3_clk/A            76.9 ps  the trunk to ``u_bank3``: one BUFx12f over 112 um
clkbuf_leaf_57_clk/A           72.2 ps  a leaf net of 14 loads, three of them memory drivers
clkbuf_leaf_0__17646_/A        68.1 ps  behind a return FIFO gate: one BUFx12f to nine leaves over
                                        48 by 63 um
clkbuf_0__17592_/A             66.5 ps  an ICGx1 output to the root buffer of its tree, 10 um away
=============================  =======  ==========================================================

Changes
-------

The clock tree hooks set ``set_max_transition 65 -clock_path`` before the tree
(``CTS_CLOCK_SLEW``), which the tree builder takes as its aim, and again in each
mode once the constraints are read with the tree built, so that the later repairs
and the written constraints keep it. The leaves then aim at 50 ps at the
registers, against 57.8 ps before::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 50.0 ps at the registers

In the bank, a clock gate with more registers than ``CTS_GATE_REGISTERS`` (64) is
copied before the tree, and its registers are shared among the copies by
location, each copy amid its own share (``flow/scripts/clock_gate_copies.tcl``).
Its 5 gates of 256 and 271 registers became 22 gates. The limit sits in the flow
because synthesis leaves clock nets to the layout, so ``tools/synth.tcl`` is
unchanged.

The top's ECO stage sizes up the driver of a clock net over 65 ps along the tree's
buffers (BUFx4, BUFx6f, BUFx12f) and BUFx16f, except a driver behind a clock gate.

Top runs
--------

route-top-6 copied 46 of the top's gates into 196. The nets behind the gates stayed
at 65.2 to 65.6 ps, and the trunk to ``u_bank3`` rose to 80.7 ps. The sign-off then
failed one pin at TT, where clock pins are held to 60 ps::

    fail slew/func/TT: 1 pins over; worst u_link3.u_gate_wdata.u_icg_copy3/CLK 0.06029 ns (at most 0.06)

That copy stood 82 um from the leaf buffer that fed it, which also fed a gate 81 um
the other way. The sign-off's setup slack fell to +3.6 ps, on the AXI read data
inputs, behind five hold buffers each (two before).

route-top-7 added ``-distance_between_buffers 80`` to the tree. The long nets went,
and the slowest was a gated root net at 68.9 ps, but the tree's latency rose from
203 to 417 ps to 255 to 461 ps, and the flow's setup missed by 7.4 ps at
``u_axi.beat_data[161]``, again behind five hold buffers.

The ECO stage on route-top-6 (eco-top-2) sized the trunk's driver and the gate
copy's leaf driver up to BUFx16f. The trunk is bound by its wire and came to
79.2 ps, the rerouted leaf net put the copy at 67.3 ps, and the faster branches
broke hold, which the stage mended with 691 buffers. Sizing up a root buffer
behind a gate (route-top-7) moved the slow edge to the gate's output, from 68.9 to
72.2 ps, so such drivers keep their size.

route-top-8 therefore copies no gate at the top and keeps the 65 ps aim and the
ECO stage. Its tree came out without the long branches: the trunk to
``u_bank3`` is no longer among the slow nets, and the two nets over 65 ps are
root nets behind gates (66.7 and 65.4 ps), whose drivers the ECO stage leaves.
The sign-off's slack and electrical checks pass on it.

Results
-------

From the flow's final report at SS (the ECO stage's for the top), with the
extraction of the flow:

=============================================  ============  ============  ============  ============
Figure                                         bank before   route-bank-6  top before    route-top-8
=============================================  ============  ============  ============  ============
slowest clock edge                             65.3 ps       54.8 ps       76.9 ps       66.7 ps
clock nets over 65 ps                          1             0             7             2
clock nets over 75 ps                          0             0             1             0
clock nets                                     304           329           978           1,003
slowest clock edge, sign-off's extraction      65.8 ps       55.8 ps       \-            66.2 ps
clock nets over 65 ps, sign-off's extraction   1             0             \-            3
tree latency, tree builder's figure (ps)       200 to 218    200 to 221    209 to 413    210 to 421
tree skew, tree builder's figure               17.7 ps       21.1 ps       26.7 ps       23.8 ps
flat insertion delay, SS                       \-            \-            501.1 ps      507.2 ps
flat skew, SS                                  \-            \-            82.2 ps       76.7 ps
trunk wire on the trunk layers                 95.7%         94.9%         95.6%         95.8%
=============================================  ============  ============  ============  ============

The top's figures come from its ECO stage's final report. The flat figures are
those of ``make check-clock-insertion`` (check-insertion-3 before), against the
specification's 590 and 100 ps.

Unchecked
---------

The project's own check of every clock net at SS against 75 ps does not exist yet.
The sign-off's extraction was read by the flow's timer on the sign-off's
parasitics, for the bank before and after and for the top after; the top before
had no sign-off extraction of its own layout to hand. The tree's figures for the
top include the banks' pins with the latency inside them.

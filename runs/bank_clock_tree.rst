Clock tree of the bank
======================

The bank's flow was taken from its placement (setup +77 ps) through the clock
tree, with the SS and FF corners timed together and the memories' scaled views
at each. The tree is built on LVT buffers (BUFx4, BUFx6f, BUFx12f) with a skew
bound of 30 ps. The memories' clock pins are taken off the clock before the
tree is built and put back on it afterwards, and the constraints are then read
again, so that the port budgets follow the tree, before timing is repaired.
All runs place the 24-entry netlist of commit 8ebe655. Memory timing rests on
the scaled typical-only views, so every memory figure is an estimate.

Memories on the register tree
-----------------------------

In cts-bank-1 each memory clock pin was joined to the register leaf net whose
driver stood nearest it. Hold then missed by 108 ps at the data macros'
inputs, and 4,220 hold buffers left 3,452 endpoints failing. The clock pins of
the memories carry 25 fF and stand up to 100 um from the nearest leaf buffer,
at the top of the macros, so the leaf net took 96 ps of wire and a 219 ps edge
to reach them::

    34   84.0   61.3   30.2  141.3 ^ clkbuf_leaf_50_clk/Y (BUFx6f_ASAP7_75t_L)
               218.6   95.7  237.0 ^ u_data.g_pair[0].g_half[1].u_data.u_macro/clk (fakeram_256x128)
                       50.0  290.8   library hold time
                            -99.1   slack (VIOLATED)

A buffer at each memory's pin, fed from the net above the nearest leaf
buffer, put the memories within 30 ps of the registers' mean arrival. Leaf
buffers that drive only clock gates were first taken for register leaves,
which made two memories 30 to 50 ps early, and are now passed over. After
detailed routing, though, the long branches on the trunk nets gave edges of
up to 146 ps at the memory buffers and 129 ps at level-3 tree buffers, against
the 75 ps limit on clock nets. Each memory now has a driver beside a register
leaf buffer, on that buffer's own net or one level up, whichever brings the
memory nearer the mean, and a buffer at its pin, with the long wire between
them. With all ten drivers on one net, after the bank was built again with
four return credits, that net's two clock gates saw 76 ps edges at SS and
60 ps at TT, where the limit on clock pins is 60 ps, so a net now takes three
drivers at most, on BUFx6f.

==================================  ==============  ==================  ==================
Figure (SS unless noted)            cts-bank-1      buffer at pin       driver and buffer
==================================  ==============  ==================  ==================
memory clock arrival against mean   up to +120 ps   -30 to +21 ps       +8 to +39 ps
slowest clock edge                  219 ps          146 ps (routed)     50 ps (routed)
hold WNS at FF after repair         -99 ps          +10 ps              +10 ps
hold buffers at the tree            4,220           3,184               3,351
==================================  ==============  ==================  ==================

Hold
----

The hold margin was 15 ps at first. 2,428 of the ends that it repaired met hold
without it, most of them scan inputs fed straight from the previous flop's
output, so it was set to 10 ps: the top reads hold inside the bank 4 to 6 ps
worse in flat timing, and the margin keeps that and a few picoseconds for
routing. Global routing repairs hold again, with another 800 buffers or so.

Scan enable tree
----------------

The scan enable tree is built when the chains are stitched, after the first
global placement. Its 24-pin leaf nets spread over up to 65 x 58 um once the
full placement had moved the flops, and the sign-off found 311 scan enable
pins with edges of up to 225 ps at SS. The tree is now taken out and built
again from the legal placement before the clock tree, its leaves on BUFx6f
(BUFx4 left 28 pins 3 ps over the limit) and six buffers a net above them.

Clock tree figures of the last run
----------------------------------

From the final report of route-bank-5, with the extracted parasitics read for
each corner::

    slow: setup WNS 41.8 ps, TNS 0.000 ns (0 ends); hold WNS 31.3 ps, TNS 0.000 ns (0 ends)
    fast: setup WNS 278.3 ps, TNS 0.000 ns (0 ends); hold WNS 8.8 ps, TNS 0.000 ns (0 ends)
    clock slew at most 50.4 ps on any clock input pin

The tree builder reports 200 to 218 ps of latency at the registers, 18 ps of
skew and 52 ps edges at their pins, without derates, inside the 270 ps that
the bank may spend. With the derates the latency at SS reaches 273 ps at the
tag memories' pins. The trunks keep 96% of their wire on M5 and M6
(``make flow-vmu_bank-views`` writes the clock wire by layer to
``build/flow/vmu_bank/clock_wire.rpt``).

Not checked
-----------

The clock latency and skew across both levels are for flat timing of the top,
which was not run here.

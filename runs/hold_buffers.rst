Hold buffers by path class
==========================

The flow read the constraints once with ``CORNER = WC``, so the constraints
sourced the SS derates for both corners, and hold at FF was repaired with late
clock derates of 1.1235 on cells and 1.05 on nets, where the sign-off's FF set-up
has 1.0815 on both. The top carried 16,701 hold buffers, 20% of its cells and 40%
as many as its synthesized logic, and the bank 4,136.

From the clock tree on, each corner now has a mode of its own in the flow's
session (``flow/scripts/corner_modes.tcl``). The constraints that the session
holds are copied into a hold mode, whose derates are replaced by the grade
set-up's FF file, and into a setup mode, which keeps the SS ones. The hold mode
takes over the fast corner and the setup mode gets a slow corner of its own, so
one repair sees setup at SS and hold at FF, each with the derates that the
sign-off gives it. On the clock tree of route-bank-5 the capture clock of one
endpoint read, with the SS derates and then in the hold mode::

     13.9   16.6 ^ clkbuf_0_clk/Y (BUFx6f_ASAP7_75t_L)
      1.6  130.9 ^ u_pending.words[9][4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    -24.9  116.0   clock reconvergence pessimism

     13.4   16.2 ^ clkbuf_0_clk/Y (BUFx6f_ASAP7_75t_L)
      1.7  127.3 ^ u_pending.words[9][4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    -21.3  116.0   clock reconvergence pessimism

while setup at SS stayed at +14.5 ps. The hold margins came down to those that
the specification derives (section "Timing set-up"): 9 ps in the bank, from 10,
and 10 ps at the top, from 15.

``make flow-vmu_bank-hold-classes`` and ``make flow-vmu_top-hold-classes`` count
the hold buffers of the final layouts by the class of the worst hold path through
the buffer's last loads: a scan input, a memory pin at either end, an input port
at the start, a bank pin at the top, a far-bank link register, or the rest (the
bank's internal paths).

Results
-------

The before figures come from rebuilds of route-bank-5 and route-top-5 with its
ECO stage (eco-top-1) at the current commit, which gave the recorded layouts
again. route-bank-6 and route-top-8 are the layouts after the change, with the
clock changes of ``clock_nets_ss.rst``. The top's ECO stage added no hold buffer
in either.

==================  ============  ============  ============  ============
Class               bank before   route-bank-6  top before    route-top-8
==================  ============  ============  ============  ============
scan                1,506         844           13,574        8,671
memories            2,340         1,226         608           523
port inputs         286           379           1,023         740
bank boundary       \-            \-            0             173
far-bank link       \-            \-            251           0
internal or rest    4             0             1,245         352
total               4,136         2,449         16,701        10,459
at the tree         3,351         1,667         12,049        6,884
at global route     785           782           4,652         3,575
==================  ============  ============  ============  ============

========================================  ============  ============  ============  ============
Figure                                    bank before   route-bank-6  top before    route-top-8
========================================  ============  ============  ============  ============
hold at FF, final report, SS derates      +8.8 ps       \-            +8.1 ps       \-
hold at FF, final report, FF derates      +10.2 ps      +7.1 ps       +11.5 ps      +8.0 ps
setup at SS, final report                 +41.8 ps      +39.0 ps      +29.0 ps      +33.0 ps
sign-off hold, FF                         +9.4 ps       +6.6 ps       +8.9 ps       +6.5 ps
sign-off setup, SS                        +45.2 ps      +46.8 ps      +43.3 ps      +34.6 ps
flat timing hold, FF                      \-            \-            +10.2 ps      +7.1 ps
flat timing setup, SS                     \-            \-            +27.3 ps      +27.0 ps
========================================  ============  ============  ============  ============

The sign-off figures before are those of ``signoff-bank-2`` and
``signoff-top-3``, and the flat ones those of check-flat-3, on the same layouts.
route-top-6, with copied clock gates at the top, had 12,614 hold buffers, 1,421 of
them at memories and 1,329 at port inputs, and the sign-off's setup slack fell to
+3.6 ps on the AXI read data behind five hold buffers each.

Scan shift paths
----------------

The scan inputs are the largest class at the top and the second in the bank. A
chain, stitched by location, runs from a register's output straight into the
next one's scan input with no logic between, and the next register often sits
behind another clock gate, whose branch of the tree ends later. Before the
change, at the top::

    216.7 ^ u_segment.t2_data[67]$_DFF_P_/CLK
    264.8 v u_segment.t2_data[67]$_DFF_P_/QN
    289.1 v u_return.g_fifo[2].g_entry[2].value[14]$_DFF_P_/SI    (after hold25191, 24.3 ps)
    255.6 ^ u_return.g_fifo[2].g_entry[2].value[14]$_DFF_P_/CLK
     10.0   clock uncertainty
    -11.6   clock reconvergence pessimism
      9.0   library hold time

The capture clock arrives 39 ps after the launch clock, and the two branches part
at the tree's third level. Without the buffer the path would have met hold by
1.8 ps, under the margin of 15 ps. The FF derates take about 4% of the clock path
below the shared part off such a gap, and the lower margin takes 5 ps more:
together they removed 36% of these buffers at the top and 44% in the bank.

Memories
--------

The memories are the largest class in the bank. Their views keep the typical hold
checks at FF, 50 ps on every input pin, and each memory's clock comes through two
buffers of its own. Before the change::

    101.6 ^ u_data.g_beat[0].data[196]$_SDFF_PP0_/CLK
    177.1 ^ _18932_/Y (AO332x1_ASAP7_75t_R)                 then hold5435 and hold5436
    231.4 ^ u_data.g_pair[1].g_half[1].u_data.u_macro/wd_in[68]
    153.7 ^ u_data.g_pair[1].g_half[1].u_data.u_macro/clk
     10.0   clock uncertainty
     -5.8   clock reconvergence pessimism
     50.0   library hold time

The memory's clock arrives 52 ps after its data register's, and the 50 ps of hold
time then ask for more than the register and one gate give. The FF derates and
the margin halved this class too.

Port inputs
-----------

The port inputs grew in the bank, from 286 to 379, and the bank boundary at the
top took 173 buffers where the far-bank link registers had 251. Neither change
was traced. An input's hold is timed from its reference register, which the
constraints pick at the mean clock arrival of the port registers. The flow picks
it once, from all corners of the session, and copies it into both modes, while
the sign-off picks one at each corner.

Margin
------

The margin covers what the sign-off reads below the flow's repair at global
routing. Of 5,610 ends under 40 ps in route-bank-5 and 18,848 in route-top-5, the
ends that the repair had left near its margin lost up to 1.6 ps and 7.6 ps
through detailed routing. The worst hold then came out 1.9 ps under the margin on
route-bank-6 and 2.0 ps under it on route-top-8, and the sign-off's extraction
read it a further 0.5 ps (route-bank-6; 0.8 ps on route-bank-5) and 1.5 ps
(route-top-8) lower than the flow's. The allowance for flat timing was not used:
flat timing read +7.1 ps at the top, the worst inside ``u_bank2``, against +6.6 ps
for the bank alone.

Unchecked
---------

The classes rest on the timer's worst path through each buffer after repair,
which may differ from the path that the repair mended. The flat timing of the
bank alone was not run. The reference register of the input ports is still picked
once for both modes.

After the RTL freeze
--------------------

The frozen RTL's top (route-top-10, and eco-top-7 after its ECO stage,
``freeze_closure.rst``) carries far more hold buffers than route-top-8, counted
with ``make flow-vmu_top-hold-classes`` on eco-top-7:

==================  ============  ============
Class               route-top-8   eco-top-7
==================  ============  ============
scan shift          8,671         15,125
memories            523           1,098
port inputs         740           1,768
bank boundary       173           54
far-bank link       0             404
rest                352           2,833
total               10,459        21,282
==================  ============  ============

route-top-10 had 20,473 before the ECO stage. The ECO's skew trim moved the
registers of 34 leaf nets 10 to 20 ps later, so paths into them lost that much
hold slack, and its hold repair added the other 809. The scan class grew with the
corner-turn buffer's 5,400 flip-flops, which sit in rows behind clock gates of
their own and are stitched into the chains by location, so a chain often steps
from one gated group into another whose branch ends later. One such path, into a
register whose leaf the trim had slowed::

    210.2 ^ u_store_queue.t1_src[4]$_DFF_P_/CLK
    288.1 v u_axi.axi_wdata[197]$_DFF_P_/SI      (after hold24953, hold24954)
    256.9 ^ u_axi.axi_wdata[197]$_DFF_P_/CLK      (behind u_axi.u_gate_w, leaf trimmed to BUFx4)

This is a regression against the round's aim and is listed as open. Stitching
each chain within the registers of one clock gate before it moves on, and
trimming the skew before hold repair rather than after it, are the next steps.

First synthesis of the top
==========================

The top was synthesized from commit 8ebe655 in functional mode, with the four
banks as black boxes timed by the bank's view from its placement and the load
and store queue memories by their scaled SS views. The count leaves out the
banks.

=================================  ===========
Figure                             Value
=================================  ===========
cells                              46,812
cells without buffers and ties     46,761
flip-flops                         19,242
clock gates                        125
LVT / RVT / SLVT share             1.8% / 96.4% / 1.9%
estimated WNS, TNS                 -210 ps, -64.6 ns
=================================  ===========

The specification estimates 18,000 cells at the top. This netlist has 2.6
times that, and the flip-flops alone exceed the estimate. They sit in a few
units:

==========================  ==========
Unit                        Flip-flops
==========================  ==========
``u_return``                8,494
``u_write_queue``           2,614
``u_axi``                   1,423
``u_cmd_queue``             1,172
``u_segment``               1,033
``u_refill_ahead``          988
``u_link0``, ``u_link3``    873 each
``u_store_queue``           811
``u_access``                582
==========================  ==========

The return arbiter's flops are its four return FIFOs of eight entries, each
entry holding a 256-bit block with its slot and error bit. Since the top is
no partition with a fixed outline, the count does not break a floorplan by
itself, but the corner quadrant and the north strip were sized from 18,000
cells.

The worst estimated paths are inside the top, between registers, at about 27
gate levels: from the segment buffer's ``e_segment`` register to the access
unit's ``used`` counters, and from the return arbiter's ``next_first`` to the
load queue's ``filled`` flags::

    Endpoint u_access.used[6]$_SDFF_PP0_/D, slack -209.6410
    Startpoint u_segment.e_segment$_DFFE_PP_/CLK, rising edge of clk
    Endpoint u_load_queue.filled[61]$_SDFFE_PP0P_/D, slack -202.1635
    Startpoint u_return.next_first[0]$_SDFFE_PP0P_/CLK, rising edge of clk

Not checked: equivalence of the top's netlist, scan, placement and the clock
tree. The bank's view comes from its placed database, before the clock tree.

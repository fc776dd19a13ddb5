Sign-off of the routed bank
===========================

The routed bank was signed off with ``signoff run signoff/vmu_bank.toml``,
first with ``--only slack,electrical`` (about two minutes) after each layout,
then whole, with ``-j 4``. Every run read ``6_final.def`` and ``6_final.gds`` of
the bank's flow. Memory timing rests on the scaled typical-only views, so
every slack that a memory path sets is an estimate.

Scan outputs
------------

The first quick run (route-bank-3) met timing but failed one electrical item::

    FAIL  electrical   12 of 13 items passed, 110 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    PASS  slack        36 of 36 items passed, 111 s

The AND2 that holds each scan output at 0 in functional mode drove its port
directly. A buffer of its own now drives each scan output behind the gate.

Names and parasitics
--------------------

The first whole run, on route-bank-3, stopped in eight checks at the netlist::

    ERROR rtl          0 of 1 items passed, 9 s
            error run: yosys exited with 1: .../layout/final.v:69009: ERROR: Cannot add cell
            `\clock_memory_pin_0' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 236 s
            fail SS: 207 of 23821 loaded nets have no or partial parasitics (unrouted or open?):
            clock_memory_pin_0, clock_memory_pin_1, ... and 202 more

The memory clock buffers and the scan enable buffers had the names of the nets
that they drive, 207 of them, so the netlist reader stopped and those nets had
no parasitics. Their buffers and nets are now named apart. With parasitics on
the scan enable tree, the next quick run found its leaves too slow::

    fail slew/func/SS: 311 pins over; worst u_lookup.valid_q[54][0]$_SDFF_PP0_/SE 0.2255 ns (at most 0.15)

The tree is now built again from the legal placement before the clock tree
(see the record of the clock tree). The repairs after the tree then took out
the input buffer of ``req_wdata[100]``, which the port check found, so each
port's buffer is now kept through the repairs.

Whole run
---------

The whole run of route-bank-4 (recorded in ``runs/signoff.csv``) took 29
minutes::

    PASS  slack        36 of 36 items passed, 532 s
    PASS  clocks       10 of 10 items passed, 1324 s
    PASS  drc          3 of 3 items passed, 1713 s
    FAIL  structure    5 of 6 items passed, 56 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    ERROR mutants      0 of 1 items passed, 1478 s
            error run: with no mutant on, run test=basic of vmu_tb does not pass on the RTL as Yosys reads it
    SIGNOFF FAIL vmu_bank (not signed off): 25 passed; failed: mutants, structure

The bank has no reset synchronizer, so nothing in it reads ``test_mode``, which
enters as one of the scan ports of every level. The configuration now lists it
as an unread input with that reason, and ``--only structure`` then passed. The
mutant run failed on the testbench's basic run of the whole design, before any
mutant, which the testbench has since mended.

The bank was then built again with four return credits (route-bank-5). Its
quick runs found the clock gates of one tree net at 60 ps at TT and one input
port without a buffer, which the clock tree's last steps now mend (see the
record of the clock tree). The whole run on route-bank-5 passed::

    PASS  slack        36 of 36 items passed, 742 s
    PASS  drc          3 of 3 items passed, 1728 s
    PASS  clocks       10 of 10 items passed, 1732 s
    PASS  mutants      2 of 2 items passed, 1950 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS vmu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

===================  ==============  ==============  ==============
Figure               route-bank-4    route-bank-5    limit
===================  ==============  ==============  ==============
setup slack          +54.5 ps        +45.2 ps        0
hold slack           +8.5 ps         +9.4 ps         0
clock latency        \-              206 ps          \-
clock skew           \-              18 ps           \-
clock slew           \-              36 ps (TT)      60 ps (TT)
IR drop              \-              0.78%           1.0%
power                48.6 mW         48.5 mW         (figure)
router markers       0               0               0
cell area            3,294 um2       3,313 um2       \-
===================  ==============  ==============  ==============

Not checked
-----------

Flat timing with the top, where hold inside the bank reads 4 to 6 ps worse,
was not run: the bank keeps 9.4 ps. The top's early sign-off was run with the
placement's views of the bank and passed its constraint checks. No run of the
top has read the routed views yet.

Second whole run
----------------

The top's RTL and the testbench changed after ``signoff-bank-1``: both resets
are synchronized on assertion, the AXI request registers outlive a core reset,
and the bench holds the interconnect in reset at power-up. The bank's RTL and
layout did not change. The first whole run on the new bench failed its
gate-level runs in every run and seed, because the flops' random power-up
values put an AR and a write on AXI before the synchronizers had taken the
reset, and the bench's memory took them::

    FAIL  gatesim      0 of 24 items passed
          fail synth/test=basic: ... case power-up: write to 68d8ccd0e0 strobes f3a7c988 from before a core reset, with no store outstanding then

The ports and registers document now has the interconnect port held in reset
at power-up, as AXI's reset rule has it, and the bench does so for the first 4
``pclk`` cycles. ``signoff-bank-2`` (ee68262, layout of route-bank-5) then
passed::

    PASS  gatesim      24 of 24 items passed, 1493 s
    PASS  drc          3 of 3 items passed, 1503 s
    PASS  mutants      2 of 2 items passed, 1658 s
    SIGNOFF PASS vmu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of ``signoff-bank-1``: setup +45.2 ps, hold +9.4 ps,
0.78% drop, 48.5 mW, 36.4 ps clock slew, mutants 28 of 30 and 18 of 20 with the
survivors 15, 25, 91 and 106 of ``mutants_bank.rst``.

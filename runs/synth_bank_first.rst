First synthesis of the bank
===========================

The bank partition was synthesized from commit 5328f30 (the first commit of
``vmu_bank``) with ``PENDING_LINES`` at its planned 16, in functional mode,
against the grade set-up's SS Liberty of all three threshold flavours and the
memories' scaled SS views. Registers were kept by name and polarity, and scan
flops were barred, so the count is that of the netlist that the flow takes
before scan is swapped in. Slack is the synthesis estimate, which adds wires,
a clock tree and port buffers to ideal clocks. OpenSTA on the same netlist with
ideal clocks and no wires found no failing endpoint.

Results
-------

=================================  ===========
Figure                             Value
=================================  ===========
cells                              13,171
cells without buffers and ties     13,167
flip-flops                         3,498
clock gates                        31
memories                           9
LVT / RVT / SLVT share             4.3% / 89.9% / 5.8%
area, memories included            7,887 um2
estimated WNS, TNS                 -92 ps, -13.8 ns
=================================  ===========

The count is about half the specification's estimate of 25,000 cells per
partition. The floorplan's bank outline, which was sized from that estimate
(about 3,250 um2 of standard cells beside 6,071 um2 of memories), is therefore
larger than 54% starting utilization needs: the standard cells take about
1,800 um2.

Sizing parameter
----------------

The same commit was synthesized with the package's ``PENDING_LINES`` set to 8
and 24 in a scratch copy, to see how far the parameter moves the count.

=============  =======  ===========  =========  ==========
PENDING_LINES  Cells    Flip-flops   WNS (ps)   SLVT share
=============  =======  ===========  =========  ==========
8              12,037   3,130        -15        5.2%
16             13,171   3,498        -92        5.8%
24             14,781   3,866        -95        2.9%
=============  =======  ===========  =========  ==========

Each entry costs about 170 cells. No value in the accepted range of 8 to 24
comes near 25,000 cells, so 24 comes nearest. It is also above the 16 entries
that cover a round trip of 128 cycles without overhead, so it leaves room for
the entry's own overhead (allocation to AR, landing, and the drain of merged
loads), which the workload run must still show. The package was then set to
24, and the synthesis of commit 8ebe655 gave the 24-entry row exactly
(synth-bank-2 in the table of runs), with 2.9% SLVT cells and the same reset
paths as the worst ones.

Failing paths
-------------

All five estimated failures start at the bank's ``rst_n`` port, which the
constraints give 500 ps outside the bank. The synchronous reset then fans out
to 3,498 flops through three inverter stages before it reaches the logic::

    Endpoint u_replay.head_entry[0]$_SDFFE_PP0P_/D, slack -92.3989
    Startpoint rst_n, rising edge of clk
      500.0000   500.0000   input delay and latency
       65.6775   565.6775 ^     21    19.8435   145.3637  rst_n (port) rst_n
      107.2834   755.1752 ^    131   111.1755   169.7639  _15848_/A -> Y (INVx8_ASAP7_75t_SL) _06197_
      ...
                1273.0521   arrival at u_replay.head_entry[0]$_SDFFE_PP0P_/D

A reset register inside the bank, with the port budget then applying to a
single flop, would remove these paths at the cost of one cycle of reset
latency, which the four-cycle minimum reset covers.

Equivalence
-----------

``make equiv-bank`` proved this netlist equal to the RTL, with the nine
memories compared at their pins. The same job on a copy of the netlist with
one AND2 gate changed to an OR2 ended NOT-EQUIVALENT (exit 1), so the target
is seen to fail on a wrong netlist.

Not checked
-----------

Scan insertion, placement and the clock tree were not run here. The memory
figures are estimates.

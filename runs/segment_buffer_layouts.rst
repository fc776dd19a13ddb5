Segment buffer layouts
======================

Segment loads had left the lane port once every E cycles, because the read side
corner-turned them element by element from the load data queue. The requirements
ask for a corner turn in flops at one 256-bit block per cycle. With 8 fields of
8-bit elements a group holds 2,048 bits, all of which must be in before lane
block 0 can leave, so a buffer that fills the next group while it drains the
current one holds 4,096 flops whatever its layout. The layouts differ in their
multiplexers, so four of them were counted over all 32 formats (F = 1 to 8,
w = 1, 2, 4 and 8 bytes) before the RTL was written. A choice among n distinct
sources counts as n - 1 two-input multiplexers per bit.

Layouts counted
---------------

Direct multiplexer
  The drain bank keeps the group in memory order, and each lane byte picks its
  byte of the group by format and field.

Element shift
  The drain bank shifts down by one element for each lane block, and each lane
  byte takes every F-th element, so it picks by format alone. Every drain bit
  then picks among the fill bank and shifts of 1, 2, 4 and 8 bytes.

Skewed columns and crossbar
  Memory block m of a group is written rotated by floor(m / R) elements, with
  R = F / gcd(E, F), which puts the E elements of each field in E different byte
  columns. Each byte column picks one of 8 rows, and a 32 by 32 byte crossbar
  picks by format and field.

Skewed columns, rotation and gather
  As before, but the crossbar is split into a rotation by f elements and a gather
  that depends on the format alone.

=================================  ===================  =====================  ============  ==========
Layout                             Sources per lane     Stored and column      Multiplexers  Data flops
                                   byte, mean and most  bits that pick         (mux2)
=================================  ===================  =====================  ============  ==========
direct multiplexer                 58.1, 74             none                   14,608        4,096
element shift                      15.7, 28             2,048 of up to 5       11,832        4,096
skewed columns and crossbar        26.2, 30             fill rotation, 8 rows  9,520         4,096
skewed columns, rotation, gather   10.1, 16             fill rotation, 8 rows  6,688         4,096
=================================  ===================  =====================  ============  ==========

The two rotations take 5 stages of 256 multiplexers each (1,280), because their
amounts (0 to 7 bytes, even amounts to 14, multiples of 4 to 28) use all five
bits, and the row choice takes 7 per bit (1,792). The last layout has the
fewest multiplexers and was chosen. Its row choice for each lane block comes
from a table of the format for lane block 0 and a one-element step for the
next, held in 96 flops, so the read starts from registers. A model of the
layout was checked against the plain definition of every format, for every
group length and each failed block.

Synthesis of the buffer alone
-----------------------------

The chosen layout and the direct multiplexer were both written as the
corner-turn module and synthesized alone at SS, with 400 ps outside each port.

=================================  ==========  ==========  ======
Layout                             Cells       Flops       Gates
=================================  ==========  ==========  ======
direct multiplexer                 14,397      4,141       16
skewed columns, rotation, gather   11,935      4,244       17
=================================  ==========  ==========  ======

Both figures are with the drain bank holding the complement of the fill bank.
The kit's flops have only an inverted output, so a plain copy puts an inverter
on every copied bit, and the same two layouts came to 18,525 and 14,470 cells
that way. Taking out one part of the chosen layout at a time gave its share: 1,726
cells for the fill rotation, 1,331 for the output rotation and 1,567 for the
gather. The module as committed, whose failed flags sit outside the row clock
gates so that no gate drives more than 256 flops, synthesizes to 11,985 cells.

The top
-------

The top was synthesized at 2f7c9c4, which gives the netlist count of
synth-top-3, and with the new buffer (synth-top-4), both against the view of the
placed bank (``make synth-top``)::

  before                           after
  cells            41277           cells            52261
  flip-flops       15758           flip-flops       19977
  clock gates        121           clock gates        138

The estimate meets the 1,250 ps clock with 3 ps to spare before and 6 ps after,
and the SLVT share is 1.2% before and 0.9% after. The count by unit comes from a
second synthesis that keeps each unit as a module but optimizes across the
borders. Its totals equal those of ``make synth-top``.

=============================  ============  ===========  ============  ===========
Unit                           Cells before  Cells after  Flops before  Flops after
=============================  ============  ===========  ============  ===========
``u_segment``                  4,089         15,553       1,224         5,443
``u_axi``                      8,739         8,641        1,422         1,422
``u_return``                   4,966         4,969        4,261         4,261
``u_refill_ahead``             4,626         4,617        1,225         1,225
``u_load_queue``               3,464         3,516        265           265
``u_write_queue``              3,096         3,081        2,690         2,690
``u_store_queue``              2,441         2,339        811           811
``u_access``                   2,409         2,383        665           665
``u_cmd_queue``                1,931         1,926        1,322         1,322
``u_link0`` and ``u_link3``    1,866         1,867        1,746         1,746
``u_apb``                      311           309          115           115
own logic and wrappers         3,339         3,060        12            12
total                          41,277        52,261       15,758        19,977
=============================  ============  ===========  ============  ===========

The buffer adds 10,984 cells to the top. The lane block register now keeps the
complement of its data as well, so that the port is driven from the flops' own
outputs, which saved about 670 cells in ``u_segment``. The RTL of the other units
did not change, and their counts move by up to 280 cells from one synthesis to
the next. The top stays 1,739 cells below the size check's 54,000, before the
store path's change, which the plan puts at 2,000 to 4,000 cells.

Rate
----

A testbench of its own, outside the repository, ran the top with the bench's
memory model and scoreboard. Every format loaded from lines that hit leaves at
one lane block per cycle from its first lane block to its last. Streamed from
memory at a 128-cycle round trip with the refill-ahead unit, every format gave
25,600 MB/s over two commands in the middle of four. In 160 segment loads of
random formats and lengths on hitting lines, 157 of the 159 command boundaries
cost exactly the wait of the new group's first lane block for its memory blocks.
The other two came right after the start, before the blocks from the banks
arrived at one per cycle, and cost 2 and 3 cycles more. With the lanes stalled,
the access unit issued up to block k + 2F + 128 of a segment load, and exactly
that when lane block k was the last of its group. Segment stores, which this
change leaves as they are, wrote 740 MB/s with 8-bit elements and 3,700 MB/s
with 64-bit ones. The same testbench, run on a copy of the buffer whose row step
never moved to the next row, reported wrong lane blocks in the first format that
needs the step.

The bench passes all 12 of its runs (``make bench``), with the workload still at
25,600 MB/s, and the four-state reset run (``make check-reset-x``) reads 0
unknown of 29,664 samples.

Not checked
-----------

Placement, the clock tree and the clock-net slew behind the 17 new gates, the
equivalence of the new netlist and the sign-off were not run on this change.
The rotation before the fill rows was also tried ahead of the data register,
on the load data queue's output, which saved about 320 cells, but was left out
because queue outputs are registered before such logic.

Scan chains ordered along the clock tree
========================================

Release 1.1 stitched each scan chain by location after the first global
placement, before the clock tree existed. A hop from one flop's output to the
next flop's scan input has no logic, so wherever the next flop hangs on a branch
of the tree that ends later, the hop misses hold at FF by the skew between the
branches and the repair fills it with buffers. These buffers sit on the flops'
outputs and switch with them in functional operation too. On release 1.1, 14,475
of the top's 20,270 hops and 2,237 of the bank's 3,863 joined two different leaf
nets, and 15,377 of the top's 19,651 hold buffers and 844 of the bank's 2,449
served scan hops.

The chains are now stitched again at the clock tree stage, once the memories
hang on the tree and before the first hold repair
(``flow/scripts/scan_order.tcl`` and ``scan_order.py``, from
``cts_finish.tcl``). Chain count, lengths, ports, clocks and end cells stay as
released. Each clock domain's flops are split again by location on the legal
placement into its chains, with the same split as the first stitch. Each chain's
flops are then hung on the tree by their clock nets and taken depth first, so
that the flops of one leaf net follow each other and neighbouring leaves share
most of their clock path. At each net of the tree the branches are taken latest
clock first at FF. Of the branches within the stated skew
(``SCAN_ORDER_SKEW``, 2 ps) of the latest one left, the nearest is taken, unless
it lies beyond the hop bound (``SCAN_ORDER_HOP``, 100 um) and another one lies
within it. No chain starts or ends on a flop whose data come from the other
clock domain, or on a synchronizer's first stage (``SCAN_ORDER_AVOID``,
``*sync.stage1*``). The first top layout started its ``pclk`` chain on
``u_preset_sync.stage1``, whose data come from a pin, which the timing trace of
crossings does not mark, so the name rule was added. The repeaters that only
served the old hops are removed (16 in the bank, 18 at the top). The tree
stage's log carries the chain report that the scan shift check reads, and the
order is checked again just before the first hold repair.

No lock-up latch is used. At the tree stage the ordered chains took 8 hold
buffers in the bank and 78 at the top, so a latch, whose clock pin switches
every cycle, would not pay for itself anywhere.

Stated skew and drift
---------------------

``make flow-<level>-figures`` measures each hop's clock skew at FF on the routed
layout against the tree stage's estimate, from which the order was made, and the
hold slack that the hops without a hold buffer keep with the skew added back.
On release 1.1 the other-leaf hops drifted by -3.9 to +3.9 ps at the top and
-1.8 to +1.8 ps in the bank (5% to 95%), and by -7.5 to +7.5 ps and -3.0 to
+2.8 ps (1% to 99%). On the ordered layouts (ps, other leaf nets only):

==========================================  ============  ===========
Figure                                      route-bank-7  order-top-5
==========================================  ============  ===========
hops between leaf nets                      218           1,483
drift, 5% to 95%                            -2.4 to +2.2  -1.4 to +1.5
drift, 1% to 99%                            -3.9 to +4.7  -3.4 to +3.8
hold slack plus skew, 5% of unbuffered      14.0          16.4
hold slack plus skew, median of unbuffered  21.9          23.6
hops over 2 ps after the launch, routed     34            146
==========================================  ============  ===========

A hop between leaves keeps its hold margin while its routed skew stays under the
slack plus skew that it would have at no skew, less the margin. Taking the 5th
percentile of that slack, the margin (9 ps in the bank, 10 ps at the top) and the
95th percentile of the drift gives 14.0 - 9 - 2.2 = 2.8 ps in the bank and
16.4 - 10 - 1.5 = 4.9 ps at the top. The stated skew of 2 ps lies under both.
These figures come from the layouts that the 2 ps setting made. Hops within one
leaf net drift by less than 0.9 ps (1% to 99%) and keep at least 19.5 ps of
slack plus skew (1%).

The top's ECO stage sizes up no leaf driver on these layouts. If it sizes one,
it now repairs hold to the flow's margin instead of to zero
(``flow/scripts/top_eco.tcl``), since a sized-up leaf makes its registers'
clocks earlier and can take the lead of an unbuffered hop.

The top's clock tree
--------------------

The bank's new views changed its scan pins' timing and its port inputs' hold
arcs, and the top's timing-driven placement came out different: 50,763 of its
74,293 placed cells stand elsewhere than in release 1.1. On that placement the
tree builder's own leaf clusters made a deeper tree, and each trial below was
laid out from the same placement to the ECO stage. order-top-1 to -5 carry the
scan order and the per-corner port reference (below).

============  ==============================  =======  =====  ========  =========  ========  ======
Layout        Tree                            Buffers  Depth  Setup ps  Insertion  Slew ps   Hold
                                                                        ps         (flow)    buffers
============  ==============================  =======  =====  ========  =========  ========  ======
order-top-1   as released                     1,858    10-19  +5.7      659.9      75.0      9,848
order-top-2   leaves of at most 20 sinks      1,980    9-18   -44.5     573.6      74.4      7,408
order-top-3   buffers at most 75 um apart     1,832    8-17   +20.6     573.8      66.5      5,721
order-top-4   skew limit 73 ps                1,363    8-18   +25.4     575.9      89.5      \-
order-top-5   leaf clusters at most 60 um     1,947    8-17   +23.4     547.0      66.0      5,553
============  ==============================  =======  =====  ========  =========  ========  ======

Setup, insertion and clock slew are the flow's final figures at SS after the ECO
stage, the insertion here to the banks' clock pins and the queue memories'. In
order-top-1 the builder reported a deep tree and joined far cells in twos to
fours, and the queue memories' taps landed on nets 16 levels down. order-top-2
capped the leaves at 20 pins where the builder's own clusters held up to 64, and
a chain of leaf buffers put 100 ps between the launch and capture clocks of
``u_segment.u_turn.d_field[1]`` to ``d_error``. order-top-4 left a leaf net at
89.5 ps. order-top-5 is kept (``CTS_ARGS`` with
``-sink_clustering_max_diameter 60``, commit 23c6733). Rebuilt from that commit in
the project build, as eco-top-14, it gave the same final DEF, netlist and bank
views byte for byte. Its flat checks (``check-flat-7``,
``check-insertion-7``): setup +23.1 ps, hold +10.1 ps in both modes, insertion
565.4 ps and skew 91.1 ps over 35,695 clock pins, the banks' clock pins 234.6 to
259.1 ps nominal from the port. Its clock nets reach 63.8 ps at SS by the
sign-off's extraction.

Hold buffers by class
---------------------

``make flow-<level>-hold-classes`` and the new ``-hold-classes-4_cts`` and
``-hold-classes-5_1_grt`` targets count the hold buffers by the class of the
paths that they delay, on the final layout and where the order is judged, before
detailed routing.

======================  ========  ============  =======  ===========
Class                   bank 1.1  route-bank-7  top 1.1  order-top-5
======================  ========  ============  =======  ===========
scan                    844       18            15,377   172
memories                1,226     1,284         529      494
port inputs             379       569           1,235    1,549
bank boundary           \-        \-            128      203
far-bank link           \-        \-            311      587
rest or internal        0         0             2,071    2,548
total                   2,449     1,871         19,651   5,553
at the tree stage       1,667     1,196         13,179   2,441
scan at the tree stage  472       8             11,101   78
======================  ========  ============  =======  ===========

The bank of release 1.1 is route-bank-6 and its top eco-top-13, counted in
the clone of ``signoff-clean-3``. route-bank-7 carries the scan order and the
per-corner port reference below, and order-top-5 is laid out on its views.

The scan class fell by 97.9% in the bank and by 98.9% at the top, against the
80% asked for (at most 168 and 3,075).

The other classes were traced on release 1.1 by replaying its tree stage and its
global routing stage in the flow's tool, which gave the flow's counts again, and
by the worst paths of each class at FF:

- **Memories.** The memories' views ask for 50 ps of hold on every input at FF,
  and each memory's clock comes through two buffers of its own, hung where its
  arrival comes nearest the registers' mean at SS. In the bank the tags 1 to 3
  hang below a 35 ps buffer and arrive 24 ps after their data registers at FF,
  and ``g_pair[0].g_half[0]`` 11.9 ps after, behind 742 buffers. A replay that
  aims each tap 20 ps before the mean and looks three nets up took the bank's
  tree-stage count from 984 to 120 and the top's from 526 to 218, with setup
  into the memories at 28 ps or more. It was not laid out.
- **Port inputs.** The input delay of 0 is timed from the reference register's
  early clock to the capture register's late clock with no common path, about
  22 ps at FF in the bank and 36 ps at the top. The capture registers' lateness
  against the mean adds only 1.9 and 0.8 ps. The flow's reference register at
  the top arrived 9.9 ps after the FF mean, where the sign-off's sat on it, so
  the flow read input hold 10 ps more kindly than the sign-off. The flow now
  picks the register nearest the mean at each corner with that corner's
  derates (``flow/scripts/corner_modes.tcl``): in the bank
  ``u_pending.g_entry[20].line_q[26]`` at FF and ``u_input.g_entry[7].word[32]``
  at SS. That is the main reason why this class grew.
- **Bank boundary and far-bank link.** Every one of the 128 bank boundary
  buffers of release 1.1 was added at global routing on paths from
  ``u_bank1/ret_data`` to ``u_return.g_fifo[1]`` that met the margin with 11 to
  15 ps without them. The link registers' clocks agree within 1.4 ps, and the
  tree parts them at its fourth level, which leaves 13 ps of common-path credit.
- **The top's rest.** 1,679 of release 1.1's 2,071 buffers sit between the
  corner turn's fill and copy rows (``u_segment.u_turn.g_fill[k]`` to
  ``g_copy[k]``), two gated rows whose clock gates stand 1 to 5 um apart on
  different leaf nets, so that about 25 ps of early and late spread remains
  after the common-path credit. The corner turn and the store stream were merged
  after route-top-8, which explains the growth from 352.
- **Padding at global routing.** The hold repair of global routing adds buffers
  on paths that already meet the margin. Replayed with the repair's option to
  keep nothing in hand beyond the margin, the top's global routing stage added
  874 buffers instead of 6,474 and the bank's 149 instead of 782, with the
  worst hold unchanged at +10.0 ps. This is a setting of the repair, not a
  smaller margin, but it was not laid out or signed off.

Gap between the views and the flat reading
------------------------------------------

``make check-hold-gap`` times the routed top at FF with the banks as their routed
views and again flat, joins both readings by endpoint and judges each class by
the lower one (``check-hold-gap-bad`` shows it failing). On release 1.1
(``check-gap-1``) the lowest reading was +4.29 ps at the port inputs, where the
views read 1.69 ps below the flat session, because the mean clock arrival that
the port budgets refer to differs between the two readings. On order-top-5
(``check-gap-2``) both modes pass with the lowest reading at +10.22 ps, on a
scan hop, and the gap by endpoint between -7.22 and +3.88 ps. The flow keeps
timing the banks by their views, as the sign-off does.

Not done
--------

The memory taps and the repair option of global routing were replayed, not laid
out. The top's tree trials were judged by the flow's figures and, for the one
kept, by the flat checks and the sign-off's extraction of its clock nets. The
scan order on the tree stage's estimate is judged against the routed layout
only by the drift above.

Routing of the bank
===================

These runs took the bank from its clock tree through global routing, detailed
routing, fill and the GDS. Detailed routing was started only once global
routing ended with no gcell edge over capacity and timing within its repair
margins. The kit has no antenna rules, so the antenna steps found nothing to
repair.

Pin access
----------

The first global route stopped before routing: the router found no access
point on 1,434 memory pins::

    [ERROR DRT-0073] No access point for u_replay.u_words.u_macro/rdata_out[0] (fakeregfile_32x46).
    1434 pins have none ... 1434 pins of blocks lie on no track of their layer

The macros had been placed on row boundaries, and every memory pin lies on M4
at a whole number of track pitches from the macro's origin, 12 nm off the
tracks there. Each macro now goes down to the nearest height that puts its
pins on the M4 tracks.

Data channels
-------------

grt-bank-1 left 12,248 tracks over capacity on its first routes and 13 after
repair, on M6 along the east edge of the middle macros. The nets there were
read data of pair 0 bound for the return mux east of the middle macros, and
write data bound west::

    net _04325_: u_data.g_pair\[0\].g_half\[1\].u_data.u_macro/rd_out[28] (47.6 42.6)
                 _20325_/B1 AO32x1_ASAP7_75t_R (104.2 41.0)
    _20325_ inputs: g_pair[0].g_half[1] rd_out[28] and g_pair[1].g_half[1] rd_out[28]

A read returns one block from one pair, so the mux of each bit takes the same
half of both pairs, and write data go to the same half of both pairs. With
each pair facing a channel of its own, every mux had one input in each
channel. The two macros of each half now face one channel (half 0 west, half 1
east). In grt-bank-2 the first routes left 4,232 tracks over, and the wire
fell from 267 to 242 mm.

Replay queue and M6
-------------------

The remaining overflow, one track on 8 to 14 gcell edges, lay over the replay
queue, which then stood under the east end of the macro west of the east
channel. Wires between the channels crossed it on M6, the one layer over a
macro, where the global router kept 75% of the tracks. The queue moved under
the west end of that macro and then 4.32 um below it, so that those wires
pass above it on every layer, and M6 keeps 90% of its tracks, since no cell
needs access to them over the memories. Global routing then ended with no
edge over capacity, also after the timing repairs.

Repairs at global routing
-------------------------

Global routing repairs setup and hold on its own estimates, and the
incremental routes of the cells that these repairs add left one or two gcell
edges a track over capacity in most runs, in the densest logic under the
middle macros, although the first routes had none::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

A full route of the repaired placement cleared them each time it was tried,
so the stage now ends with one. The detailed router closed with no marker in
every run since, with or without that last route.

Detailed routing
----------------

route-bank-1 ended with three M4 spacing markers, one at each seam of the
stacked tag macros, between the wire into the top pin of a tag and the
obstruction of the tag above::

    violation type: Metal Spacing
        srcs: net:_04425_ inst:u_lookup.g_tag\[0\].u_tag.u_macro
        bbox = (112.9460, 24.6240) - (112.9820, 24.6720) on Layer M4

The tags now stand ten M4 tracks (0.48 um) apart, and every later route ended
with no marker.

============  ============  ============  ========  ========  =====  ======
Run           Stage         Overflow      WNS (ps)  Hold      DRC    Cells
============  ============  ============  ========  ========  =====  ======
grt-bank-1    global route  70, then 13   +22.7     +10.5     \-     24,976
grt-bank-2    global route  14, then 18   +32.6     +10.3     \-     24,706
route-bank-1  final         2 (free)      +53.4     +5.8      3      \-
route-bank-4  final         0             +48.7     +7.6      0      25,643
route-bank-5  final         0             +41.8     +8.8      0      25,671
============  ============  ============  ========  ========  =====  ======

Overflow is in gcell edges over capacity after the congestion iterations and
after the repairs; "free" marks edges over the adjusted capacity that still
had free tracks. Slack is the flow's, at SS for setup and FF for hold, from
global routing estimates at global route and from extraction at the final
report. route-bank-5 places the bank built again with four return credits. Its
layout holds 25,671 cells on 9,452 um2, 59.4% of the core, of which 4,136 are
hold buffers (3,351 after the tree and 785 at global routing), and 32,908 fill
cells.

Stream
------

The GDS merges the cells' layouts into the routed DEF, with the memories as
empty cells, since the kit has no layout for them. The flow writes the pin
shapes on the pin datatype (251), which the sign-off reads, so no copy of them
to another datatype was needed: DRC and LVS passed on the stream as written.

Not checked
-----------

The top's wires into the bank's pins, and the bank's abstract in the top's
routing, were not tried here.

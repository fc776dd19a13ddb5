Top after the reset and AXI changes
===================================

The core reset no longer withdraws an offered AXI transfer, and both resets are
synchronized on assertion as well as release (5249ee7). The top was synthesized
again and laid out twice, first with the settings of the slew and trunk fixes
(``top_eco.rst``) and then also with the strengthened power grid
(``top_power_grid.rst``). The bank's RTL did not change, its synthesis gave a
netlist identical to the one of route-bank-5, and its flow rebuilt the same
layout: its LEF and Liberty views are identical, and ``strmcmp`` finds no
difference in its GDS, whose bytes differ only in the stream's time stamps.

Synthesis
---------

synth-top-3 (48a5067) maps the top to 41,277 cells, 15,758 of them flops, with
3 ps to spare by the synthesis estimate, 58 cells more than synth-top-2. A new
fetch now also waits while the AR head still holds its ID from before a core
reset, and the write withdrawal and the zero-strobe completion are gone.

Layout
------

====================================  ===============  ===============
Figure                                route-top-4      route-top-5
====================================  ===============  ===============
change                                new netlist,     and the denser
                                      trunk and slew   power grid
                                      settings
setup WNS, SS, final report           +30.4 ps         +29.0 ps
hold WNS, FF, final report            +12.2 ps         +8.1 ps
setup WNS at global route             \-               -115.8 ps
edges over the tracks                 0                0
detailed route faults                 0                0
clock trunks on M6 and M7             95.4%            95.6%
cells (no fill, decap or tap)         \-               82,982
====================================  ===============  ===============

The global route's setup figure is read with ``scan_en`` free, so it includes
the scan output paths at the core period, which the sign-off times only in
shift at 10 ns. Routing recovered them, as before. The ECO stage on route-top-5
(eco-top-1) found one clock pin at 76.9 ps by the flow's extraction, which it
leaves to the tree, and on the data nets it added two buffers and resized two
cells within its 10% margin, with the slack unchanged.

Own checks on eco-top-1
-----------------------

========================================  ====================================
Check                                     Result
========================================  ====================================
flat timing, SS func (check-flat-3)       setup +27.3 ps, all 3,688 bank pins
flat timing, FF func and shift            hold +10.2 ps
clock insertion and skew, flat at SS      501.1 ps, 82.2 ps over 31,179 pins
clock wire on the trunk layers            top 95.6%, bank 95.7%
SLVT share of the final netlists          top 1.9%, bank 1.2%
scan shift on the routed layouts          top 12 of 12 chains, bank 2 of 2
four-state reset run (RTL)                0 unknown of 29,664 samples
starting utilization, arm channels        bank 53.95%, channels 10.39 um
========================================  ====================================

The first scan run on the routed top failed the eight bank chains: their
patterns left the top after 1,932 and 1,933 shifts, as the bank's report gives,
but the check did not trace the top's scan inputs through the AND with
``scan_en`` that the top puts ahead of each bank's scan input since check-scan-1.
It now follows an AND whose other input comes from ``scan_en`` through buffers,
and a copy of the routed netlist with that input moved to another net loses the
chain.

The sign-off of this layout is recorded in ``top_signoff.rst``.

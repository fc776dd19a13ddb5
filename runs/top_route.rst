Clock tree and routing of the top
=================================

The top was taken from placement through the clock tree, global and detailed
routing, fill and the final report, with the SS and FF corners timed together,
and streamed with the bank's GDS. The runs below place the top's synthesis of
commit eb934e1 (four return credits a bank, a reset register beside each bank,
the banks' scan ports gated by ``scan_en``) and take the views that the bank's
flow wrote from its routed layout. Memory timing rests on the scaled
typical-only views, so every memory figure is an estimate.

Queue memory pins
-----------------

The first global route found no access to 1,411 pins of the queue memories,
which lay off the M4 tracks. Lowered onto them, the memories routed with 571
spacing faults, all at the load queue's pins: where an M5 track crossed a pin,
the router dropped a via onto it, 24 nm from the memory's own M4 supply
stripes. Each memory now also moves left until its pin column lies midway
between two M5 tracks, and the router enters the pins along M4. That left six
faults between the middle memories of each row, which the shifts had left 8 nm
apart, so the two pairs of a row now stand 0.48 um apart. Detailed routing has
been clean since.

Clock tree
----------

The tree balances the top's registers against each bank's clock pin plus the
latency inside the bank that its model gives. With ``clk`` low on the west
edge, the trunk ran 140 um south of the sinks before it turned to them, and the
bank pins arrived at 305 to 330 ps (late, derated) at global routing. With
``clk`` at the top of the corner quadrant's west edge they arrived at 232 to
251 ps.

Flat timing of the first routed top then measured the insertion at every clock
pin of both levels::

    part        sinks  earliest ps  latest ps  nominal latest
    vmu_top     15684        519.9      588.6           529.0
    u_bank2      3874        457.8      508.8           459.3
    FAIL skew 130.9 ps over 100 ps

The tree had seen the two sides level. Routed, the trunks to the bank pins came
out faster than its estimate and the top's leaf nets, which the router lays on
M2 to M4, slower, so the top's registers stood 53 ps (nominal) after the banks'
flops. Pricing the clock wires on M3 and M4 changed nothing, because the
estimate prices clock nets by their routing layers. The tree is now built
against a copy of the bank's models whose latency inside is 53 ps lower, and
the banks take their own models back before timing is repaired. This also
shortened the trunks, so the bank pins now arrive 183 to 197 ps after the port
(nominal).

Electrical
----------

The quick sign-off of the first routed top passed slack and failed slew on 152
pins, none of which the flow's timer sees, since their nets are constant: 40
tied AXI outputs hung on one port buffer at 2.8 ns, the scan enable tree and
the banks' ``scan_en`` pins up to 447 ps, and the scan outputs up to 1.4 ns.
Each tied output now gets a tie cell and a buffer of its own at its pin, and
the scan enable's case analysis is lifted through the repairs of global
routing, so that they buffer the scan nets like any other and the shift paths
get their hold repair.

Results
-------

=====================================  ===============  ===============  ===============
Figure                                 route-top-1      route-top-2      route-top-3
=====================================  ===============  ===============  ===============
change                                 first routed     tie cells, scan  tree against
                                                        nets repaired    the banks
setup WNS, SS, final report            +54.7 ps         +17.3 ps         +32.2 ps
hold WNS, FF, final report             +7.0 ps          +10.7 ps         +7.5 ps
edges over the router's reserve        44               73               63
edges over the tracks                  0                0                0
detailed route faults                  0                0                0
flat setup / hold WNS                  \-               \-               +29.4 / +9.4 ps
flat insertion / skew                  588.6 / 130.9    \-               485.4 / 86.5 ps
port to bank pins, nominal             218 to 230 ps    \-               183 to 197 ps
clock trunks on M6 and M7              93.5%            \-               89.8%
quick sign-off slack                   pass             pass             not finished
quick sign-off electrical              152 pins fail    pass             not finished
cells (no fill, decap or tap)          81,720           87,397           83,485
area with the banks                    80,216 um2       80,680 um2       80,348 um2
=====================================  ===============  ===============  ===============

The flat check of route-top-2 could not use its session: two port buffers
drove a net that still bore another port's name, so their nets had no
parasitics. The last port of a tied net now moves to a net of its own too.

Not done
--------

The clock wire above the leaf buffers lies 89.8% on M6 and M7 in route-top-3,
under the 90% that the specification asks. The shallower tree after the
correction has 12.8 mm of trunk wire, against 17.3 mm before, while the short
pieces at the buffers' pins on M2 to M5 stayed at about 1.3 mm. The flow
applies the SS derates at the FF corner too, which makes hold at FF about
4% of the clock latency more pessimistic than the sign-off's FF set-up; the
repairs of route-top-3 placed 16,888 hold buffers. The quick sign-off of
route-top-3 stopped without a verdict and was not repeated, and no whole
sign-off of the top was run for this record.

Top slew ECO and clock trunk layers
===================================

The second sign-off run of the routed top failed slew at SS in both modes on two pins of one net,
``load_slew38322/A`` at 157.4 ps and ``load_slew35483/A`` at 156.5 ps against the 150 ps data limit.
The project's clock layer check gave 89.8% of the top's trunk wire on M6 and M7, against at least
90%. Both were traced on a copy of the routed top, and fixed by an ECO stage on the routed database
and by flow settings for the next top run.

Slew
----

The net (``net35302``) is a leg of the ``test_mode`` buffer tree, driven by a BUFx2 over 18 fF of
wire. The constraints hold ``test_mode`` constant in both modes, so the timer of the flow sees no slew
on its nets and no repair of global routing reached them. The sign-off measures their slew all the
same. With the case analysis lifted, the two pins read as follows.

===============================================  ===================  ===================
Source                                           load_slew38322/A     load_slew35483/A
===============================================  ===================  ===================
placement estimate                               113.8 ps             113.1 ps
global route estimate                            163.2 ps             162.4 ps
extraction by the flow's rules                   169.8 ps             169.0 ps
sign-off (its own extraction)                    157.4 ps             156.5 ps
===============================================  ===================  ===================

Extraction reads 4% above the estimate of global routing, and the sign-off lies between the two.
The top's repairs therefore keep a margin of 10% of the slew and capacitance limits (``SLEW_MARGIN``
and ``CAP_MARGIN``), and the hook before global routing repairs the nets of every constant port on a
first global route with their case analysis lifted for that repair alone. Lifted through timing repair
too, it would open the reset bypass paths.

The routed top itself is mended by the ECO stage (``make flow-vmu_top-eco``), which reads the base
variant's ``6_final.odb``, extracts it with the flow's rules and reads the parasitics for each corner,
repairs slew and capacitance at SS with the same margins and the constant ports' case analysis lifted,
and repairs hold at FF only where that breaks it. Unchanged cells are locked through legalisation, the
wires of the nets whose pins changed or moved are destroyed, and those nets are routed again
incrementally. The stage writes the ``eco`` variant, whose final report, stream and ``eco.rpt`` come
from the flow's own steps. On a copy of the routed top it added two buffers (``load_slew44224``,
``load_slew44225``), resized ``load_slew35482`` and ``rebuffer11930`` and routed six nets again.

========================================  ===========  ===========
Figure (flow's extraction)                Before       After ECO
========================================  ===========  ===========
load_slew38322/A                          169.8 ps     51.1 ps
load_slew35483/A                          169.0 ps     89.5 ps
load_slew35482/Y                          157.4 ps     81.1 ps
setup WNS, SS                             +32.2 ps     +32.3 ps
hold WNS, SS                              +37.2 ps     +37.1 ps
setup WNS, FF                             +178.8 ps    +179.1 ps
hold WNS, FF                              +7.5 ps      +7.5 ps
router violations                         0            0
========================================  ===========  ===========

Run on its own output, the stage found nothing to repair and wrote the database unchanged.

Clock trunk layers
------------------

Of the 1,307 um of trunk wire below M6, 730 um lay on the nets between the buffers behind the clock
gates and 358 um on the nets that feed the clock gates. Their global routes kept to M6 and M7, but
the router took M4 and M5 along the rows of buffers. The tree gave every trunk net a non-default rule
of double spacing, which beside the straps of M6 and M7 left the trunks few tracks there. With the
rule taken off and the trunk nets routed again on the routed top, 95.2% of the trunk wire lay on M6
and M7. The tree is therefore built with ``-apply_ndr none``.

The nets that feed the clock gates keep most of their low wire, because the router's clock layer
range does not cover nets that reach a register's clock pin, and a clock gate's is one.

A copy of the top was run again from the clock tree to detailed routing with both changes, and a
second copy through global routing with the rule taken off alone.

========================================  ==============  ==============  ==============
Figure                                    Base            No rule         Both changes
========================================  ==============  ==============  ==============
trunk wire on M6 and M7 (routed)          89.8%           \-              95.2%
trunk wire below M6                       1,307 um        \-              595 um
edges short of tracks, global route       0               0               0
setup WNS, global route                   -79.7 ps        -80.8 ps        -158.3 ps
hold WNS, global route                    +15.0 ps        +15.0 ps        +15.0 ps
router violations                         0               \-              0
========================================  ==============  ==============  ==============

The rule costs nothing in timing at global route. The worst setup paths there end at ``scan_out``
and are timed at the core period with the case analysis of ``scan_en`` lifted, while the sign-off
times them in shift at 100 MHz. The margins and the repair of the constant ports' nets made them
78 ps worse at global route, which the routed slack was not measured for.

Unchecked
---------

The ECO's figures are by the flow's extraction and timer. The sign-off's slack and electrical checks
on the ``eco`` variant had not finished when this record was written. The rebuilt tree was taken to
detailed routing only, so its final slack and the sign-off's layer check are unmeasured. The flow's extraction puts three clock buffer inputs behind the
clock gates at 75.7 to 81.4 ps against the 75 ps clock limit, which the sign-off passed, and which the
ECO leaves to the clock tree.

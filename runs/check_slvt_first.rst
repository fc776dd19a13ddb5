First SLVT share of both levels
===============================

``make check-slvt-vmu_bank check-slvt-vmu_top`` was run at commit 47597a7 on the
synthesized netlist of each level in the build folder. The script reads the
Verilog netlist and counts standard cells by threshold flavour, from the suffix
of each cell's name. Memories and the bank instances at the top are left out,
and tap, fill and decap cells are counted apart from the share. The limit is
the specification's 25% of the cells of each level.

Results
-------

========  =======  =====  ======  =====  ===========  ==============  ======
Level     Cells    LVT    RVT     SLVT   SLVT share   Tap and fill    Result
========  =======  =====  ======  =====  ===========  ==============  ======
vmu_bank  14,742   530    13,598  614    4.2%         0               PASS
vmu_top   45,873   1,232  43,298  1,343  2.9%         0               PASS
========  =======  =====  ======  =====  ===========  ==============  ======

Both levels' figures equal the synthesis report's own count. The synthesized
netlists hold no tap or fill cells, which the flow adds later. The netlists of
the placed DEFs, converted for the scan check, gave 3.1% SLVT in the bank (564
of 18,315 cells) and 2.6% at the top (1,681 of 65,263), also without tap cells,
which that conversion leaves out.

Bad input
---------

``make check-slvt-bad`` runs the script on a small netlist of 8 logic cells, 3
of them SLVT, with two tap cells and one memory. It failed::

  CHECK slvt_bad FAIL 37.5% SLVT (3 of 8 cells, limit 25%)
  tap, fill and decap cells: 2, not in the share (30.0% SLVT if they were counted)
  excluded macro or block: fakeram7_64x28 x1

Not checked
-----------

The routed netlists, after the clock tree and the last timing repair, are not
checked yet. They are given to the targets as
``CHECKS_SLVT_NETLIST_vmu_bank`` and ``CHECKS_SLVT_NETLIST_vmu_top``.

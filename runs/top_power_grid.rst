Top power grid
==============

The whole sign-off run signoff-top-2 failed the top's static drop on both
rails: 1.39% on VDD (9.72 mV, worst at ``u_bank3``) and 1.56% on VSS
(10.9 mV, worst at ``u_bank1``), against the 1.0% that the specification gives
the top from its M9 pins. The grid was then changed and judged by an estimate
of the same drop, without a new sign-off run.

Cause
-----

The drop solver draws each bank's 48.5 mW at the bank's M6 supply pins, split
over its 29 pins of each net at the bank's center line, and feeds each net over
the top's M9 straps. The bank's current therefore runs along each pin to the
nearest M7 strap (pitch 8.64 um over the whole top, 2.06 um and 6.58 um from
the center line of ``u_bank3``), through a six-cut V6 array, along the M7 strap
to the next M8 strap (pitch 12.8 um) and up to M9. Lines of the sign-off's
VDD current file at the worst pin of ``u_bank3``::

   M6,470.5440,66.1320,M6,472.6080,66.1320,1.345e-03
   M6,470.5440,66.1320,M7,470.5440,66.1320,9.654e-04
   M7,470.5440,66.1320,M7,470.5440,70.4200,7.712e-04

Of the bank's 69.3 mA, the two M7 straps beside the center line took 54 mA
(36.0 and 18.1 mA), and the other 13 straps over the bank took the rest. To
share the drop out, the estimate below was repeated on the old grid with the
resistance of one group of layers set near zero. The groups overlap, and the
worst node moves, so the shares do not add up to the total.

=============================  ===============  ======================
Resistance removed             VDD worst drop   Share of the 9.72 mV
=============================  ===============  ======================
none                           9.72 mV          \-
M6 (bank pins and top straps)  3.98 mV          5.74 mV
M7 straps                      7.44 mV          2.28 mV
V6 (M6 to M7)                  8.41 mV          1.31 mV
M8, M9, V7 and V8              8.34 mV          1.38 mV
=============================  ===============  ======================

Fix
---

The grid script was changed in three places:

- M8 and M9 straps at 6.4 um pitch instead of 12.8 um, each still 1.6 um wide.
  They carry only power, so the denser mesh takes no signal track.
- A macro grid over the banks adds M7 straps of 0.544 um at 2.16 um pitch,
  four times the core's density, with M6 to M7 vias at a cut pitch of
  0.34 by 0.08 um and M7 to M8 vias. Its straps replace the core's M7 straps
  over the banks only, so the east band and the north strip keep their M7
  tracks. The routed top had no signal wire on M7 over a bank.
- With the first two changes, the store queue's memories became the worst
  points (5.9 mV on VDD), so their macro grid adds M6 straps at 2.16 um and M7
  straps at 4.32 um over each memory and its 2 um halo.

The flow's floorplan power grid step was run again in a separate build folder
on the floorplan database, and the grid check (``check_grid.tcl``) passed on
both nets. The step warns 16 times (PDN-0110) that no M5 to M6 via fits where
a core M5 strap overlaps the end of a memory grid's M6 strap by 16 nm. Both
nets are connected without those vias.

Results
-------

The estimate is ``flow/scripts/top_ir_estimate.tcl``, which runs OpenROAD's
``analyze_power_grid``. It draws each instance's power from signoff-top-2's
power report, 48.5 mW at each bank and 2 mW more at each queue memory (the
top's sign-off limits), with the platform's wire and via resistances turned into
sheet values and 0.4 ohm a square on M8 and M9. The solver reads sheet values
from the technology, and ``set_layer_rc`` alone gave 17% on the old grid. Each
grid was built by ``pdngen`` on a copy of signoff-top-2's routed database,
with the core area set back to the floorplan's and the signal wires removed,
and the solver fed the nets at their M9 pins. The old grid rebuilt this way gave
the sign-off's figures exactly. The script stops when the power report names
instances that the database lacks, as it did on the placed database.

=====================================  ==================  ==================  ==========================
Grid                                   VDD                 VSS                 Worst point
=====================================  ==================  ==================  ==========================
old, sign-off signoff-top-2            1.39% (9.72 mV)     1.56% (10.9 mV)     ``u_bank3``, ``u_bank1``
old, estimate on the routed database   1.39% (9.72 mV)     1.56% (10.9 mV)     ``u_bank3``, ``u_bank1``
old, estimate on the rebuilt grid      1.39% (9.72 mV)     1.56% (10.9 mV)     ``u_bank3``, ``u_bank1``
mesh at 6.4 um and bank M7 straps      0.84% (5.91 mV)     0.83% (5.80 mV)     store queue memory
new, estimate                          0.77% (5.37 mV)     0.66% (4.65 mV)     store and load queue
=====================================  ==================  ==================  ==========================

On the new grid the worst VDD point is the store queue memory
``u_store_queue.g_ram[2]``, and the worst VSS point is a row of cells beside
the load queue's memories. The banks read at most 3.97 mV on VDD and 4.46 mV
on VSS.

Global routing on the same copy (M2 to M7, capacity adjusted by 0.25 on each
layer) left no edge without a free track on either grid. The edges over the
adjusted capacity rose from 54 (56 tracks) to 140 (142 tracks), at the banks'
pin edges and at the inner corner. A grid with only the denser mesh gave 54,
and one with the bank straps at 4.32 um gave about as many as at 2.16 um.

Not checked
-----------

No sign-off run, placement, detailed routing or DRC has been run on the new
grid, so the V6 and V7 arrays of the two macro grids are unchecked against the
deck, and the rise in global routing demand is unchecked in detailed routing.
The estimate used the old netlist's power, and the banks' own drop below their
M6 pins is the bank's share of the specification's limit, not counted here.

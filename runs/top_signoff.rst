Top sign-off
============

The top was signed off twice on kept copies of its routed layout, each with the
bank views of route-bank-5 (the layout of ``signoff-bank-1``). The copies are
needed because the flow rewrites its results folder on every run.

First run
---------

``signoff-top-1`` ran on the top routed at 02:36 and was stopped once slack had
passed, because a newer layout already mended what it had found. Slack passed
in both modes at every corner, and so did equivalence, crossings, placement,
grid, parasitics, coverage and LVS. Two checks failed:

::

   FAIL  structure    4 of 6 items passed
         fail constant_output: 45 constant outputs not listed ... axi_araddr[0] ...
         fail unread_input: 65 unread inputs not listed ... apb_paddr[0] ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 152 pins over; worst axi_awlen[6] 2.814 ns (at most 0.15)

The constant outputs are the AXI fields that the interface fixes (line-aligned
read addresses, two-beat INCR reads, single-beat writes with ID 0), and the
unread inputs are the bits that it ignores (byte address bits of APB, data bits
above the registers' width, the command's reserved fields, and BID). Each group
is now listed under ``[[allow]]`` with the interface rule behind it. The slew
came from one buffer that drove 40 tied AXI ports. A tied net is constant, so
the flow's repair never saw its slew. Each output port on a tied net now gets
a tie cell and a buffer of its own.

Second run
----------

``signoff-top-2`` ran on route-top-3, the top routed at 03:23, in which each
tied output port has its own tie cell and buffer. Structure, slack, clocks,
equivalence, the RTL comparison, crossings, gate-level simulation, coverage,
LVS, routing, power and the rest passed. Two checks failed:

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst load_slew38322/A 0.1574 ns (at most 0.15)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.3894 % (at most 1), 9.73 mV at u_bank3 (472.608, 66.116)
         fail drop/VSS: 1.5627 % (at most 1), 10.9 mV at u_bank1 (204.741, 292.329)

The two slew misses are buffers that the repair inserted, each 7 ps over, and
want an ECO on the routed database that resizes their drivers. The drop peaks
over the banks, whose current reaches their M6 straps through the top's M7 vias
from the M8-M9 mesh, so the mesh over the banks needs more straps or wider
ones. The DRC and mutant checks had not reported when this record was written; the mutant check of the top passed on its own in the CI rehearsal (30 of 30 and 20 of 20 drawn).

Flat timing, insertion and clock layers
---------------------------------------

The project's own checks ran on the top routed at 03:23 with the bank of
route-bank-5 in all four instances (every one of the 3,688 bank pins met by the
top's wires).

=======================================  ===========  ==========
Figure                                   Result       Limit
=======================================  ===========  ==========
setup, func, SS                          +29.4 ps     0
setup, shift, SS                         +968.0 ps    0
hold, func and shift, FF                 +9.4 ps      0
insertion, port to every clock pin, SS   485.4 ps     590 ps
skew, SS                                 86.5 ps      100 ps
clock wire on M6-M7 above the leaves     89.8%        90%
=======================================  ===========  ==========

The tree was first balanced against bank views whose internal latency was
53 ps shorter than the routed bank's. Balancing it against the routed bank took
the flat skew from 130.9 to 86.5 ps and the insertion from 588.6 to 485.4 ps.
The clock wire share misses its limit by 0.2 points. The wire that lies off
M6-M7 is spread over the nets between the buffers behind the clock gates, most
of it on M4 and M5, and is not yet mended.

Third run
---------

``signoff-top-3`` ran on eco-top-1 (the ECO stage on route-top-5, layout of
b626c7f, RTL with the synchronized reset assertion and the AXI request
registers that outlive a core reset) with the bank of ``signoff-bank-2``, from
commit e84ce4c. Every check passed::

    PASS  electrical   13 of 13 items passed, 773 s
    PASS  slack        36 of 36 items passed, 786 s
    PASS  mutants      2 of 2 items passed, 967 s
    PASS  ir           2 of 2 items passed, 2045 s
    PASS  routing      6 of 6 items passed, 3168 s
    PASS  drc          3 of 3 items passed, 4332 s
          note: the deck ran on 389 of the die's 1944 windows; --seed draws others
          note: 549779 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS vmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===============================  ==============  ==============  ==========
Figure                           signoff-top-2   signoff-top-3   limit
===============================  ==============  ==============  ==========
setup slack, SS                  pass            +43.3 ps        0
hold slack, FF                   pass            +8.9 ps         0
slew over 150 ps at SS           2 pins          none            none
static drop VDD                  1.39%           0.73%           1.0%
static drop VSS                  1.56%           0.59%           1.0%
clock slew at the registers      pass            37.2 ps (TT)    60 ps
DRC markers beyond stock rules   not run         0               0
mutants caught                   30 of 30 (CI)   29 of 30,       bars 26
                                                 20 of 20        and 14
power at TT, with the banks      \-              264.0 mW        (figure)
===============================  ==============  ==============  ==========

The slew came from the ``test_mode`` tree, which the flow's timer saw no slew
on, and the ECO stage mends such nets on the routed database (``top_eco.rst``).
The drop fell with the M7 straps over the banks at a quarter of the core's
pitch and the M8 and M9 mesh at half of it (``top_power_grid.rst``). The
surviving mutant is the reset term of a write-through queue entry's clock
gate, which no port can show (``mutants_top.rst``).

The first DRC runs on the top, on route-top-3 and on eco-top-1, left markers of
rules outside the stock list (``GCUT.AUX.1``, ``M4.W.5``, ``V1.M2.EN.2`` and a few
more) in their windows' files. By the windows' extents read from their cut
V1 shapes, all of them lay in the 0.6 um margins around the windows, and the
check counted none of them (0 violations).

The own checks on the same layouts are recorded in ``top_relayout.rst``.

Rebuild from a clean checkout
-----------------------------

A first ``make signoff`` in a fresh clone synthesized the top without the
bank's timing view: the Makefile took the placed bank's Liberty only where the
file already existed when make started, and in a clean build it did not. The
top then laid out another netlist, and its sign-off failed clock slew at TT on
one clock gate pin (61.7 ps against 60 ps). The view is now a declared input of
the top's synthesis, and synthesis runs at a fixed thread count. In a fresh
clone of 5873375 (rebuild-1), ``make flow-vmu_bank-views`` and then
``make flow-vmu_top-eco`` gave the bank's views and the top's netlist and final
DEF of the ECO stage byte for byte equal to those that ``signoff-bank-2`` and
``signoff-top-3`` judged.

The whole ``make signoff THREADS=14`` then ran in a fresh clone of 5873375
(``signoff-clean-1``), from an empty build folder through synthesis, both
flows, the top's ECO stage and the sign-off of each level::

    SIGNOFF PASS vmu_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vmu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has nothing to compare in a clone outside the project's own
folder. The run of the project's own checks that ends ``make signoff`` had not
finished when this record was written.

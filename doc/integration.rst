Integration notes
=================

Weka-VMU is delivered as one hard macro, ``vmu_top``, for each vector core of the
SoC. It contains four instances of the hardened bank partition ``vmu_bank`` and
the top level's own logic and queue macros, and the SoC sees only ``vmu_top``.
Every port, register and reset outcome is defined in the Weka-VMU ports and
registers document, and the internal design in the Weka-VMU specification. These
notes cover what the chip integration needs beyond them.

Outline
-------

The macro is an L: a 3:2 box whose northeast quarter is left open as a notch for
the vector lane array, which consumes the load data and supplies the store data.
The floorplan scripts derive the box from the bank's synthesized size. The box is
538.272 by 359.100 um, so the notch is 269.160 by 179.550 um with its inner
corner at the box's centre, and the L covers 144,966 um2. The LEF of each release
gives the outline as built. The lane array should fill the notch so that its
ports meet the lane pins near the inner corner.

Pins
----

=================================  ====================================================
Ports                              Edge
=================================  ====================================================
``lane_ld_*``                      notch's west edge, within 50 um of the inner
                                   corner, on M4, handshakes nearest the corner
``lane_st_*``                      notch's west edge, within 50 um of the inner
                                   corner, on M6, beside the load pins
``axi_*``                          south edge, below the southwest quadrant, with
                                   the handshakes within 12 um of the southwest
                                   corner
``cmd_*``, ``apb_*``, clocks,      west edge, with the resets and the command and
resets, scan                       APB handshakes 60 to 80 um from the south edge
=================================  ====================================================

Signals are routed on M1 to M7 inside the macro, and M8 and M9 carry its power
mesh, so no SoC routing over the macro is planned.

Clocks
------

``clk`` runs at 800 MHz and is the LPDDR5-6400 command clock, the same clock as the
AXI4 port of the interconnect, so the macro has no crossing on AXI4. ``pclk`` runs
at 100 MHz and is asynchronous to ``clk``. The port budgets are counted from the
mean clock arrival at the macro's port registers, and the clock latency inside the
macro, up to 590 ps at SS with derates, is in its timing models. In scan shift
both clocks run at 100 MHz.

Resets
------

Both resets are active low and pass through two-flop synchronizers inside the
macro on assertion and on release, so they need no timing relation to the clocks.
A reset takes effect two or three cycles of its domain's clock after the pin
falls, so the clock must run while it is asserted.

==========================  ========================================================
Step                        Requirement
==========================  ========================================================
power-up                    assert ``rst_n`` and ``preset_n`` together for at least 4
                            ``pclk`` cycles with both clocks running, and hold the
                            AXI interconnect port in reset until the first of them
                            is released
reset of both domains       as at power-up
release                     in either order
core reset alone            at least 4 ``clk`` cycles; allowed at any time, with the
                            interconnect running
APB reset alone             at least 4 ``pclk`` cycles; allowed at any time
==========================  ========================================================

A core reset alone is safe while the interconnect, shared with the other cores,
keeps running. An AR, AW or W that the macro has presented stays valid with its
payload until the interconnect accepts it, also while ``rst_n`` is asserted, so
no transfer is withdrawn and a write always leaves with its own address, data and
strobes. ``axi_rready`` and ``axi_bready`` are low while the core is in reset, and
after the reset the macro accepts and drops the responses of every transaction
issued before or during it. A reset of both domains together clears the macro's
record of outstanding transactions and its AXI request registers, so it must
come with a reset of the interconnect port. At power-up the macro's outputs are
undefined until its synchronizers have captured the resets, two or three cycles
of each clock, so the control core, the lanes and the APB master must be in
reset too, and the interconnect port must not leave its reset before the macro's
resets are released.

AXI4 port
---------

The port has a 40-bit address, 256-bit data and 7-bit IDs. Each of the four banks
can have one read outstanding per pending-line entry, 96 reads with 24 entries,
each a two-beat line, and the interconnect must deliver ``axi_rlast`` on the
second beat only. Writes are single beats with ID 0, at most 255 outstanding.
Address and data travel on their own channels, each able to transfer in every
cycle, and the interconnect may accept them in either order. Either channel may
run up to 9 writes ahead of the other, and neither channel waits for the other,
so the interconnect may hold either ready low until it has the other half. A
store stream keeps one write per cycle only if the interconnect accepts each
address and each write's data in the cycle in which it is first presented. The port has no lock, cache, protection, QoS,
region or user signals, so the interconnect ties them to its defaults for normal,
non-secure data accesses, and it widens the IDs to tell the eight cores apart.

Scan
----

``scan_en``, ``test_mode``, ``scan_in[11:0]`` and ``scan_out[11:0]`` are at the
top level. Bits 0 to 3 carry the top level's own chains and bits 4 to 11 the
banks' chains, two per bank. In shift both ``scan_en`` and ``test_mode`` are high
and the reset pins are held high. ``test_mode`` then releases the resets straight
from the pins, and every clock gate is open. In functional operation both are
held low, ``scan_out`` then reads 0 and ``scan_in`` is ignored. Chain lengths are
given with the netlist of each release.

Power
-----

The macro's supply pins are its M9 straps, on VDD and VSS. The SoC grid connects
to them from above. Inside, the top's M8 and M9 mesh reaches each bank's M6
straps through M7 vias. The static drop inside the macro is limited to 2% per
rail, measured from the M9 pins, shared as 1.0% in the banks and 1.0% at the top.
The SoC grid's drop down to the M9 pins is outside that limit. The macros alone
draw about 104 mW, and the workload run's power report gives the whole figure.

Hand-off
--------

========================  ============================================================
View                      Contents
========================  ============================================================
GDS                       the merged layout of ``vmu_top`` with the four banks and
                          every SRAM
LEF                       the abstract of ``vmu_top``: outline, pins and obstructions
Liberty                   timing models of ``vmu_top`` at SS (setup), FF (hold) and
                          TT (power)
netlist                   the routed, scan-inserted Verilog netlist of both levels
SPEF                      parasitics of both levels, extracted for each corner
SDC                       constraints of ``vmu_top`` for the functional and shift modes
========================  ============================================================

The Makefile builds every view from the signed-off databases. The SRAM timing in
the Liberty models rests on the SRAMs' typical views, scaled to each corner, and is
an estimate.

APB programming
---------------

The refill-ahead unit is off after reset, and the macro executes commands
correctly without any programming. To enable it:

#. After any reset, poll STATUS until ``config_landed`` (bit 0) reads 1.
#. Read ID and check 0x564D5531.
#. Write RA_RESERVE, if a value other than 2 is wanted.
#. Write RA_DISTANCE with at least (R + 8) / 2 lines for a memory round trip of
   R ``clk`` cycles. The workload run uses 128 lines for R = 128.
#. Write 1 to CTRL to set ``ra_enable``.

The settings may be changed at any time, also during traffic. A change affects
only how far the refill-ahead unit runs ahead, never the data. When a lane block
arrives with ``lane_ld_error``, ERROR tells which response caused it. Write 1 to
each bit that was read as set to clear it.

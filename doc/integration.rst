Integration notes
=================

Weka-VMU is delivered as one hard macro, ``vmu_top``, for each vector core of the
SoC. It contains four instances of the hardened bank partition ``vmu_bank`` and
the top level's logic and queue memories, and the SoC sees only ``vmu_top``.
The ports, registers and reset outcomes are defined in the Weka-VMU ports and
registers document, and the internal design in the Weka-VMU specification. These
notes give what chip integration needs beyond them. They describe release 1.3,
signed off at both levels by ``make signoff`` in a fresh clone of 0617dd7
(``signoff-clean-9``). Each figure below names the
run that gave it, as listed in the run table ("Runs"), or the document and
section that state it.

Outline
-------

The macro is an L: a 3:2 box whose northeast quarter is left open as a notch for
the vector lane array, which consumes the load data and supplies the store data.
The box is 538.272 by 359.100 um. The inner corner of the notch lies at
(269.112, 179.550) um from the box's southwest corner, so the notch is 269.160 by
179.550 um and the L covers 144,966 um2 (Weka-VMU specification, section
"Floorplan"). The top's logic fills the southwest quadrant, a north strip of
50.22 um between that quadrant and the north-arm banks, and an east band of
50.49 um along the notch's south edge. The unit has no rows, cells or wires in the
notch. Its routing obstructions begin 0.2 um inside the notch on every layer, so
that the lane pins can sit on the notch's edge.

Pins
----

The floorplan scripts give each group of ports its edge, region and layer, and
the pin placer orders the pins inside a region by the placement of the cells
that they connect. The positions below are measured in the final DEF of
eco-top-17, the layout of release 1.3. Its pins lie on the same edges, layers and
regions as release 1.2's, but the new RTL placed the top's cells elsewhere, so
the pins that the pin placer orders moved within their regions. Pins do not move
after placement, and the final DEF of each hand-off layout gives their exact
places. Distances along the west and south edges are counted from the box's
southwest corner.

======================  ==================  ======  ============================  ===============================
Ports                   Edge                Layer   Position                      Order
======================  ==================  ======  ============================  ===============================
``lane_ld_*``, 260      notch's west edge   M4      1.0 to 38.3 um above the      ``lane_ld_ready`` and
                        (x = 269.112 um)            inner corner                  ``lane_ld_valid`` nearest the
                                                                                  corner, data bit 0 upward,
                                                                                  ``lane_ld_error`` and
                                                                                  ``lane_ld_last`` farthest
``lane_st_*``, 258      notch's west edge   M6      1.0 to 33.9 um above the      ``lane_st_ready`` and
                                                    inner corner                  ``lane_st_valid`` nearest the
                                                                                  corner, data bit 0 upward
AXI valids and          south edge          M5      11.05 to 11.92 um             pairs of W, R, B, AW and AR
readies, 10                                                                       from the west
other ``axi_*``, 684    south edge          M5      12.0 to 267.1 um              pin placer (R data at 176.8
                                                                                  to 266.7 um, W data at 156.5
                                                                                  to 254.2 um)
``rst_n``,              west edge           M4      79.4 to 80.0 um               ``rst_n``, ``preset_n``,
``preset_n``, command                                                             ``cmd_valid``, ``cmd_ready``,
and APB handshakes                                                                ``apb_psel``, ``apb_pready``,
                                                                                  ``apb_penable`` from the south
``clk``                 west edge           M4      169.64 um                     within 10 um below the inner
                                                                                  corner's height
``cmd_data``, 128       west edge           M4      12.0 to 174.1 um              pin placer
other ``apb_*``, 78     west edge           M4      104.3 to 176.5 um             pin placer
``pclk``,               west edge           M4      112.81 um, 127.60 um and      pin placer
``test_mode``,                                      29.5 to 177.5 um
``scan_*``, 25
======================  ==================  ======  ============================  ===============================

No pin lies on the north or east edge or on the notch's south edge. The lane
store pins were kept off the notch's south edge, because their nets would have
run through the mouth of the east band, which the east-arm banks' nets already
fill.

Clocks
------

==========  ==============================  =============  ==============================================
Clock       Functional mode                 Shift mode     Source
==========  ==============================  =============  ==============================================
``clk``     800 MHz (1.25 ns)               100 MHz        the LPDDR5-6400 command clock, also the clock
                                                           of the AXI4 interconnect port, so AXI4 crosses
                                                           no clock domain
``pclk``    100 MHz (10 ns), asynchronous   100 MHz        the SoC's APB clock
            to ``clk``
==========  ==============================  =============  ==============================================

The constraints put each clock's source at its pin, with no source latency, and
assume a ``BUFx2_ASAP7_75t_R`` driver on both clock pins, as on the timed
inputs. Both clocks carry 40 ps of setup and 10 ps of hold uncertainty (Weka-VMU
specification, section "Timing set-up"). The SoC's clock jitter, and its skew
between the partner registers of a port, must fit within that uncertainty.

The unit's insertion delay from the ``clk`` pin to every clock pin of both
levels is 586.1 ps flat at SS with the late derates, and its skew 82.2 ps
(``signoff-clean-9``), against the specification's 590 ps and 100 ps. The port
budgets count from the mean clock arrival at the unit's port registers, not from
the ``clk`` pin, so the SoC must clock the partner registers of each port at that
mean arrival, balancing its tree against the unit's latency. The run records do
not give the mean arrival itself. The constraints take it from the layout, since
after the clock tree every port delay refers to the register whose arrival is
nearest the mean, and the sign-off holds the port registers within the kit's
port-skew window of it.

``pclk`` has no phase or frequency relation to ``clk``. Configuration and status
cross between the domains by request-acknowledge handshakes through two-flop
synchronizers, each path bounded to 1.25 ns (Weka-VMU specification, section
"Clocks and clock-domain crossing"). Each clock must run while the reset of its
domain is asserted.

Port timing
-----------

The budgets below are outside the unit and are counted from the mean clock
arrival at its port registers. Each applies to inputs and to outputs alike, and
the minimum outside delay is 0 ps. They assume a
``BUFx2_ASAP7_75t_R`` driver on each input and a 10 fF load on each output
(Weka-VMU ports and registers, section "Timing at the ports").

===============================  ==========  ========================================================
Ports                            Clock       Outside delay
===============================  ==========  ========================================================
``lane_*``                       ``clk``     440 ps
``cmd_*``                        ``clk``     560 ps
``axi_*``                        ``clk``     625 ps
``apb_*``                        ``pclk``    5 ns
``scan_in``, ``scan_out``,       ``clk``     half the period (625 ps), bit 3 against ``pclk`` (5 ns)
functional mode
``rst_n``, ``preset_n``          its domain  asynchronous, given an arrival of 0 to 250 ps, with the
                                             path to the first synchronizer flop bounded to 1.25 ns
                                             and no hold check
every port, shift mode           its clock   5 ns, half the 10 ns period
===============================  ==========  ========================================================

``scan_en`` and ``test_mode`` are held constant in functional mode and are not
timed there.

Resets and power-up
-------------------

``rst_n`` resets the core domain and ``preset_n`` the APB domain. Both are active
low and asynchronous to both clocks. Each passes a two-flop synchronizer in its
own domain on assertion and on release, so the pins need no timing relation to
the clocks. Let edge e be the first edge of the domain's clock at which the
synchronizer captures the pin low, and edge r the first at which it captures it
high again. The forced outputs go low after edge e + 1 and the logic takes its
reset values at edge e + 2. After release the logic runs from edge r + 2, and the
forced outputs are low at every edge up to r + 2. A reset pulse must last at
least 4 cycles of its domain's clock, 5 ns for ``rst_n`` and 40 ns for
``preset_n``, with that clock running (Weka-VMU ports and registers, section
"Resets").

================================  ==========================================  ======================================
Outputs                           While the reset is asserted                 After release
================================  ==========================================  ======================================
``cmd_ready``, ``lane_st_ready``  low from edge e + 2 of ``clk``              high no later than 8 ``clk`` cycles
                                                                              after ``rst_n`` rises
``lane_ld_valid``                 low from edge e + 2, and a presented        blocks of new commands only
                                  block is withdrawn
``axi_rready``, ``axi_bready``    low from edge e + 2                         after a core reset alone, stale
                                                                              beats and responses are accepted
                                                                              and dropped
``axi_arvalid``,                  never forced low. A core reset alone        a held transfer completes first
``axi_awvalid``, ``axi_wvalid``   holds a presented transfer with its
                                  payload until its handshake and raises
                                  no new one. A reset of both domains
                                  clears them.
``apb_pready``                    low from edge e + 2 of ``pclk``             low at every edge up to r + 2, so
                                                                              an access that starts at once
                                                                              completes at edge r + 3 at the
                                                                              earliest
``scan_out``                      0 in functional mode                        0 in functional mode
================================  ==========================================  ======================================

At power-up every flop starts at an unknown value, and the outputs are undefined
until each synchronizer has captured its asserted pin, up to edge e + 1 of each
clock. The SoC must therefore follow this sequence.

#. Start both clocks with ``rst_n`` and ``preset_n`` asserted. Hold the AXI
   interconnect port in its own reset from no later than the assertion of the
   unit's resets, and keep the control core, the vector lanes and the APB master
   in reset, so that nothing takes the undefined outputs as transfers.
#. Keep both resets asserted together for at least 4 ``pclk`` cycles. The AXI
   master's record of outstanding transactions and its AR, AW and W registers are
   cleared at most 3 ``pclk`` and 3 ``clk`` cycles after the later pin falls,
   which those 4 cycles cover.
#. Release the two resets in either order. The interconnect port must not leave
   its reset before the first of them is released.
#. Poll STATUS until ``config_landed`` reads 1, at most 16 ``pclk`` cycles after
   the later reset ends, then program the APB registers.

A later reset of both domains together clears the record again, so it must come
with a reset of the interconnect port in the same way.

A core reset alone is allowed at any time, with transactions outstanding, while
the interconnect, shared with the other cores, keeps running. The unit never
withdraws an AR, AW or W that it has presented, and it raises no new one from
edge e + 2 until the reset ends. After the reset it accepts and drops the beats
and responses of the reads and writes raised up to edge e + 1, keeps their IDs
out of use until they have returned, and sets no ERROR bit for them. A write
raised by edge e + 1 completes with its own address, data and strobes, and a
store not yet raised by then is discarded. Commands, queued store data and pending
loads are discarded too, so the control core and the lanes must take each
command accepted up to edge e + 1 as lost (Weka-VMU ports and registers, section
"Core reset alone").

An APB reset alone returns the registers to their reset values while traffic
continues. Refill-ahead is then off until the APB registers are programmed again.

Lane array at the notch
-----------------------

The lane array fills the notch and meets the lane pins on the notch's west edge
(see Pins), all in the ``clk`` domain with the 440 ps budget. To take one block
per cycle the lanes must hold ``lane_ld_ready`` high.

Load port
^^^^^^^^^

The unit raises ``lane_ld_valid`` with a block and holds it and the
data until ``lane_ld_ready`` takes it. A core reset is the only exception, as it
withdraws the block. The lanes may hold ``lane_ld_ready`` low for any time.
Blocks arrive in command order and, within a command, in lane block order.
``lane_ld_last`` marks the last block of a load command, and a load of length 0
sends no block. A block with ``lane_ld_error`` high carries zero data, because a
refill of its line failed, and the ERROR register tells which response it was.

Store port
^^^^^^^^^^

``lane_st_ready`` depends only on room in the 64-block store data
queue, so a store's blocks may arrive before, with or after its command. The
blocks are matched to store commands in command order, each command taking
exactly its number of lane blocks. A store command issues only once its data
are in the queue, and commands issue in order, so the lanes must deliver a
store's data without waiting for the load data of any later command. The port
rules are given in full in the Weka-VMU ports and registers document (sections
"Lane load port" and "Lane store port").

AXI4 port
---------

The port has a 40-bit address, 256-bit data and 7-bit IDs (``{bank, entry}``).
Reads are two-beat INCR bursts of one line. With 24 pending-line entries per bank
at most 96 reads are outstanding (Weka-VMU ports and registers, section "Reads"),
and the interconnect must return ``axi_rlast`` low on the first beat and high on
the second. Writes are single
beats with ID 0, so their B responses return in order, and ``axi_bid`` is not
read. How many writes may be outstanding, and how AW and W are presented, are
given in the Weka-VMU ports and registers document (section "Writes"). The port
has no lock, cache, protection, QoS, region or user signals, so the interconnect
drives its defaults for them, and it widens the IDs to tell the eight cores
apart.

APB programming
---------------

The refill-ahead unit is off after reset, and the unit executes commands
correctly without any programming. To enable it:

#. After any reset, poll STATUS until ``config_landed`` (bit 0) reads 1.
#. Read ID and check 0x564D5531.
#. Write RA_RESERVE, if a value other than 2 is wanted.
#. Write RA_DISTANCE with at least (R + 8) / 2 lines for a memory round trip of
   R ``clk`` cycles, where 8 cycles is the unit's estimated overhead
   (Weka-VMU specification, section "Sizing and throughput"). The workload run
   uses 128 lines for R = 128.
#. Write 1 to CTRL to set ``ra_enable``.

The settings may be changed at any time, also during traffic. A change affects
only how far the refill-ahead unit runs ahead, never the data. When a lane block
arrives with ``lane_ld_error``, ERROR tells which response caused it. Write 1 to
each bit that was read as set to clear it.

Power
-----

The unit has one supply, VDD, with its ground VSS. Its supply pins are the M9
straps of its M8 and M9 mesh, 1.6 um wide, with a strap of each net every 6.4 um
and the two nets 3.2 um apart, over the whole L and nowhere over the notch. The
SoC's grid connects to them from above. Inside, the mesh reaches each bank's M6
supply pins through M7 straps and feeds the top's cells through a grid like
the bank's (Weka-VMU specification, section "Power").

=====================================  =============  ====================================
Consumer                               Power at TT    Source
=====================================  =============  ====================================
``vmu_top`` with its four banks        258.4 mW       ``signoff-clean-9``
each ``vmu_bank``                      47.7 mW        ``signoff-clean-9``
memories, within the figures above     104 mW         the specification's assumed macro
                                                      power
=====================================  =============  ====================================

The sign-off takes the power at TT from the workload run's activity on the final
netlist. VSS returns the whole VDD current, about 369 mA at the TT corner's
0.7 V, derived from the 258.4 mW. Of the top's own cells, the clock tree draws
3.7 mW, the registers and clock gates 5.5 mW and the other logic 6.8 mW, and
leakage is 1.1 mW of the whole (``signoff-clean-9``, the sign-off's power
report). Release 1.2 drew 257.8 mW; the segment buffer's queue of 128 load
commands takes the rest.

Static drop is limited to 2% per rail from the SoC's supply to the cells, and
the drops of the levels add. The specification gives the bank 1.0% below its M6
pins and the top 1.0% below its M9 pins (Weka-VMU specification, section
"Power"). The unit's measured drops are smaller, and the SoC's grid may take the
rest of the 2% down to the M9 pins.

======  ====================  ====================  ===========  ========================
Rail    Bank, from its M6     Top, from its M9      Unit         Left to the SoC's grid
        pins                  pins
======  ====================  ====================  ===========  ========================
VDD     0.74%                 0.73%                 1.47%        0.53% (3.7 mV at 0.7 V)
VSS     0.78%                 0.60%                 1.38%        0.62% (4.3 mV at 0.7 V)
======  ====================  ====================  ===========  ========================

The figures come from ``signoff-clean-9`` and equal those of releases 1.0 to
1.2. Adding the two worst points,
which lie at different places, overstates the unit's drop, so the SoC's share is
on the safe side. The share follows the layouts of those runs and is taken again
from each signed-off run.

Routing layers
--------------

==============  =============  ============  ================================================
Level           Signals        Clock trunks  Power
==============  =============  ============  ================================================
``vmu_bank``    M2 to M6       M5, M6        M1 and M2 rails, M5 straps, M6 straps that are
                                             its supply pins
``vmu_top``     M2 to M7       M6, M7        M1 and M2 rails, M5, M6 and M7 straps, M8 and
                                             M9 mesh with its supply pins on M9
==============  =============  ============  ================================================

M1 carries only cell pins and rails at both levels. A bank blocks M1 to M6 over
its area, and the top crosses it on M7 and above. The unit takes all layers up
to M9 over the whole L. M8 and M9 hold only its power mesh, but the gaps between
the straps are not offered to SoC signals, because the unit's extraction, timing
and DRC saw no other wire there. SoC signals may cross the L only above M9, and
the notch is free on every layer.

Scan
----

Both levels have full scan. ``vmu_top`` brings its 4 chains and the 2 chains
of each bank out on ``scan_in[11:0]`` and ``scan_out[11:0]``.

=========================  ==========================  ======  =========
Scan port bits             Chain                       Clock   Flops
=========================  ==========================  ======  =========
0, 1 and 2                 the top's chains 0 to 2     clk     8,296, 8,297, 8,297
3                          the top's chain 3           pclk    83
4 + 2b                     chain 0 of bank b           clk     1,937
5 + 2b                     chain 1 of bank b           clk     1,938
=========================  ==========================  ======  =========

The lengths are those that ``signoff-clean-9`` shifted on the routed layouts of
release 1.3, so the top's four chains hold its 24,973 flops. Chains are
stitched after placement and again along the clock tree before the first hold
repair, so the order of the flops in a chain differs from release to release
and each netlist gives its own. No chain uses a lock-up latch, and none
starts or ends on a synchronizer's first stage.

In shift, ``scan_en`` and ``test_mode`` are held high, both reset pins are held
high, and ``clk`` and ``pclk`` both run at 100 MHz. ``test_mode`` releases the
resets straight from the pins, past the synchronizers, and ``scan_en`` opens every
clock gate. Each chain shifted its pattern through at exactly its length and not
inverted on the routed layouts of both levels (``signoff-clean-9``). In functional
operation ``scan_en`` and ``test_mode`` are held low, each ``scan_out`` bit
reads 0, because each chain ends in an AND with ``scan_en``, and ``scan_in`` is
ignored.

Bank views
----------

The bank is hardened once, and the top places its views four times.

=====================  ===============  ============================================  =============================================
View                   Corners          Written from                                  Read at the top by
=====================  ===============  ============================================  =============================================
``vmu_bank.lef``       one              the routed layout, an abstract with its       the floorplan, placement and routing, and
                                        occupied layers blocked whole                 the sign-off
``vmu_bank_SS.lib``,   SS, TT and FF    the routed layout with its parasitics, one    the flow at SS (setup) and FF (hold), and the
``_TT.lib``,                            session a corner with only that corner's      sign-off at all three corners (TT for power)
``_FF.lib``                             libraries loaded
``vmu_bank.gds``       none             the bank's final layout                       the stream-out, which merges it into the
                                                                                      top's GDS
=====================  ===============  ============================================  =============================================

The timing models come from the bank's constraints without port drivers,
since a model would otherwise count the driver into every arc. They include the
clock latency inside the bank, so the top gives only the latency up to the
bank's ``clk`` pin, and they leave ``scan_en`` free, so that they hold the scan
arcs for the top's shift mode. The top's synthesis times paths into the bank by
the SS model of the bank's placement. The memory arcs in the models rest on the
kit's typical-only memory views scaled to the corner (by 1.49 at SS and 0.71 at
FF, Weka-VMU specification, section "Timing set-up"), so they are estimates.

Hand-off views
--------------

``make handoff`` builds the bank's routed views first and then the top through
its ECO stage, by the flow's rules, and collects the views of each level in
``build/handoff/vmu_bank/`` and ``build/handoff/vmu_top/``.

=================================  ===========================  =========================================
View                               Levels                       Contents
=================================  ===========================  =========================================
GDS                                both                         the final layout, the top's from its ECO
                                                                stage with the four banks merged in
netlist                            both                         the final Verilog netlist, with scan
SPEF                               both                         the sign-off's extraction of the final
                                                                layout at SS, TT and FF
SDC                                both                         the constraints of the ``func`` and
                                                                ``shift`` modes at each corner, flattened
                                                                as the sign-off reads them
LEF and Liberty                    ``vmu_bank``                 the bank views above, Liberty at SS, TT
                                                                and FF
grade set-up                       both                         the tightened cell Liberty and scaled
                                                                memory views of each corner, the derates
                                                                of each corner, the layer parasitics and
                                                                the clock trunk layers, as the build
                                                                derives them from the installed kit
clock wire by layer                both                         the clock wire of each layer, above the
                                                                leaf buffers and at the leaves, with the
                                                                trunk layers' share against 90%
manifest                           one for both                 every view with its path, size, SHA-256
                                                                and the commit it was built from
=================================  ===========================  =========================================

No abstract or timing model of ``vmu_top`` itself is among the views. The SoC
takes the outline and pins from the top's final DEF or GDS, and times the ports
from the netlist, the SPEF and the SDC.

Known shortfalls
----------------

The lane ports are specified for one 256-bit block per cycle, 25,600 MB/s, for
unit-stride and segment loads (Weka-VMU ports and registers, section
"Throughput"), and the sign-off limits set the same goal for a sustained stream
of full-block stores. The table gives the figure that stands today for each
stream with its source, and is updated with each signed-off run.

=============================  ============  ==========================================  ==================================
Stream                         Goal          Figure today                                Source
=============================  ============  ==========================================  ==================================
unit-stride loads, read        25,600 MB/s   25,600 MB/s, measured by the workload       ``signoff-clean-9``
round trip of 128 cycles                     run
segment loads, read round      25,600 MB/s   25,600 MB/s, the lowest of the 32           ``signoff-clean-9``
trip of 128 cycles                           formats, measured by the workload run
full-block store stream,       25,600 MB/s   25,600 MB/s, measured by the workload       ``signoff-clean-9``
write round trip of 128                      run; 10 writes every 11 cycles where the
cycles                                       memory accepts each write's address no
                                             earlier than the cycle after its data
segment stores                 none set      749 MB/s for four fields of 8 bits, the     ``signoff-clean-9``
                                             lowest of eight formats, since the
                                             assembly takes one element per cycle
=============================  ============  ==========================================  ==================================

The other shortfalls are these.

=================================  ==========================================  ===================================
Shortfall                          Figure                                      Source
=================================  ==========================================  ===================================
size of the top                    59,200 cells against the estimated 18,000;  ``synth-top-6``, ``signoff-clean-9``
                                   58,829 without buffers and ties, within
                                   the 60,000 that the size check allows
size of the bank                   15,356 cells against the estimated 25,000   ``synth-bank-4``
surviving mutants                  three at the top (29 of 30 and 18 of 20     ``signoff-clean-9``
                                   caught), four in the bank (28 of 30 and
                                   18 of 20)
outputs at power-up                undefined up to edge e + 1 of each clock,   Weka-VMU ports and registers,
                                   two or three cycles                         "Resets"
memory timing                      each memory arc is an estimate, scaled      Weka-VMU specification, "Timing
                                   from typical-only views                     set-up"
memory layouts                     the kit's memories have no layout, so the   the flow settings of both levels
                                   GDS holds them as empty cells
clock insertion, port to the       268.0 to 289.8 ps nominal against the       ``signoff-clean-9``
banks' clock pins                  240 ps that the specification plans;
                                   586.1 ps in all against 590 ps
hold slack of the top with the     +9.3 ps at FF                               ``signoff-clean-9``
bank's views
hold buffers                       5,626 at the top and 1,813 in each bank,    ``figures-1-3``
                                   185 and 18 of them on scan shift paths
DRC coverage of the top            the deck ran on 389 of the die's 1,944      ``signoff-clean-9``
                                   windows in the default draw
scan capture                       not simulated, shift only                   "First scan shift of the placed
                                                                               levels", "Not checked"
mean clock arrival at the port     not recorded in the run records             Clocks above
registers
abstract and timing model of the   not built                                   Hand-off views above
top
=================================  ==========================================  ===================================

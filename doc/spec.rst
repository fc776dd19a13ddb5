Weka-VMU specification
======================

Weka-VMU is the vector memory unit of one vector core of an automotive ADAS SoC.
It takes unit-stride, strided and segment loads and stores from the control core,
moves 256-bit blocks between a four-bank 64 KB cache and the vector lanes at one
block per cycle, and fetches missing 64-byte lines over one AXI4 port. A
refill-ahead unit executes the queued loads ahead of the access unit, so that the
access unit mostly hits. The unit is built on ASAP7 for 800 MHz in two levels:
the bank partition ``vmu_bank``, hardened once and placed four times, and the top
``vmu_top``, which holds everything else.

The port behaviour, the command encoding, the register map and every ordering
outcome are defined in the Weka-VMU ports and registers document, which this
specification does not repeat. The decoupling of refill from access follows
"Cache Refill/Access Decoupling for Vector Machines" (sections "Vector Memory
Refill Unit" and "Vector Segment Accesses"), and the queues between the command
stream and the data follow "Decoupled Vector Architectures: a First Look"
(section 5 for the decoupled organization, and section 7, "Queue Length").

Data flow
---------

A command enters the command queue. The access unit splits it into 256-bit
memory accesses, reserves a load data queue slot for each load access and issues
at most one access per cycle through the request crossbar to the bank selected by
address bits [7:6]. A bank looks the access up in its tags and its pending-line
table. A load hit reads the data array and returns the block, with its slot, to
the return arbiter, which writes it into the load data queue. The read side of
the queue delivers blocks to the lanes in slot order, through the segment buffer,
which packs strided elements and corner-turns segment fields.

A load miss allocates a pending-line entry and a victim way, and the bank sends a
line fetch to the AXI master, which issues the read. The two R beats are routed
back to the bank by ID and written into the reserved way. The miss and every load
merged into the entry wait in the bank's replay queue and are replayed from the
data array once the line has landed.

A store takes its blocks from the store data queue, which the lanes fill. The
access unit formats each memory block (data in memory position and strobes),
sends it to its bank with the data on a bus shared by all banks, and places it in
the write-through queue. The bank updates or invalidates a cached copy. Once the
bank has finished the store, the write-through queue hands it to the AXI master
in issue order as one AXI write.

The refill-ahead unit reads the command queue ahead of the access unit, walks the
load commands line by line and sends line probes to the banks. A probe that misses
allocates an entry and fetches the line, but returns no data. The access unit then
finds the line in the cache.

Names
-----

==============================  ================================================================
Item                            Name
==============================  ================================================================
levels                          ``vmu_bank`` and ``vmu_top``, each with its own sign-off
                                configuration
bank instances                  ``u_bank0`` to ``u_bank3``, bank index equal to address bits
                                [7:6]
clocks                          ``clk`` (core, 1.25 ns) and ``pclk`` (APB, 10 ns, asynchronous)
resets                          ``rst_n`` (core) and ``preset_n`` (APB)
modes                           ``func``, and ``shift`` (scan shift, every clock at 10 ns)
sizing parameter                ``PENDING_LINES`` in package ``vmu_pkg``, 16, range 8 to 24
==============================  ================================================================

The banks are instantiated without parameter overrides, because the sign-off
treats them as one hardened block. Anything that differs between banks comes in
on ports.

Cache organization
------------------

Byte address bits [4:0] select the byte in a block, bit 5 the block in a line,
bits [7:6] the bank, bits [13:8] the set, and bits [39:14] form the 26-bit tag.
Each bank holds 64 sets of four ways of 64-byte lines, 16 KB.

The data array is four 256x128 macros. Row ``{set, way}`` of each macro holds a
quarter of a line. Macros 0 and 1 hold block 0 and macros 2 and 3 hold block 1,
so a hit reads a whole block from one macro pair in one cycle while the other
pair can take a refill beat. There is one tag macro (64x28) per way. A tag word is
``{state[1:0], tag[25:0]}``. The two state bits are written as zero and are not
read, because the valid, reserved, not-yet-read and replacement state live in
flops, where a lookup reads them in the same cycle without waiting for the tag
port.

Units
-----

=========  ======================  ==========================================================
Level      Unit                    Function
=========  ======================  ==========================================================
top        command queue           holds accepted commands, read in order by the access unit
                                   and, ahead of it, by the refill-ahead unit
top        access unit             splits each command into memory accesses, reserves load
                                   data queue slots, takes store blocks from the store data
                                   queue and formats them, and issues at most one access per
                                   cycle, to a bank only with a request credit
top        refill-ahead unit       walks the queued loads by line and sends probes, held back
                                   by the run-ahead distance and the reserve
top        request crossbar        steers accesses and probes to the banks, the access unit
                                   first, with store data and refill data on buses shared by
                                   all banks
top        return arbiter          merges the four return streams, hits and replays, onto the
                                   single 256-bit load data queue write port
top        load data queue         four 128x64 1R1W macros, 128 slots of 256 bits, written by
                                   slot and read in slot order
top        segment buffer          flops on the read side of the load data queue that pack
                                   strided elements and corner-turn segment fields
top        store data queue        four 64x64 1R1W macros, 64 blocks of 256 bits
top        write-through queue     formatted store blocks from issue until their W transfer,
                                   in issue order
top        AXI master              arbitrates the banks' line fetches, issues the write-through
                                   stores and routes R beats to banks by ID
top        APB registers           CTRL, RA_DISTANCE, RA_RESERVE, STATUS, ERROR and ID, with
                                   the handshake into the ``clk`` domain
bank       input buffer            ``REQ_CREDITS`` requests, bypassed when empty
bank       lookup stage            reads the four tag macros, compares, looks up and allocates
                                   pending-line entries, and chooses victims
bank       pending-line table      ``PENDING_LINES`` entries in flops
bank       replay queue            one 32x46 1R1W macro of merged loads
bank       data array              four 256x128 macros
bank       refill and store write  ``REFILL_CREDITS`` beat registers and ``ST_CREDITS`` store
                                   data registers, written into the data array when a macro
                                   pair is free
bank       return register         the bank's return stream, sent only with a return credit
=========  ======================  ==========================================================

The command queue holds 8 commands, enough for the refill-ahead unit to work two
or more commands ahead of the access unit with the command lengths of the
workload.

Bank ports
^^^^^^^^^^

Every output of the bank comes from a flop. The top adds one register on every
path to and from the far banks.

===================  ====  =====  ==============================================================
Port                 Dir   Width  Function
===================  ====  =====  ==============================================================
``clk``, ``rst_n``   in    1      ``rst_n`` is the top's synchronized core reset, used
                                  synchronously
``scan_en``          in    1
``test_mode``        in    1
``scan_in``          in    2      chain inputs
``scan_out``         out   2      chain outputs, stitched after placement
``req_valid``        in    1      one request, only with a request credit
``req_op``           in    2      0 load, 1 store, 2 probe
``req_addr``         in    35     block address [39:5]; bits [7:6] are the bank and ignored
``req_slot``         in    7      load data queue slot of a load
``req_strb``         in    32     store strobes
``req_wdata``        in    256    store data in the cycle of a store request (shared bus)
``req_credit``       out   1      pulse, a request left the input buffer
``st_credit``        out   1      pulse, a store data register is free and its store is done
``probe_done``       out   1      pulse, a probe finished its lookup
``probe_retry``      out   1      with ``probe_done``, the probe found no entry or no way
``free_entries``     out   5      registered count of free pending-line entries
``ret_valid``        out   1      a returned block, only with a return credit
``ret_slot``         out   7
``ret_data``         out   256
``ret_error``        out   1      the block's line had a failed refill (data zero)
``ret_credit``       in    1      pulse, one return FIFO entry at the top freed
``fetch_valid``      out   1      a line fetch, held until ``fetch_ready``
``fetch_ready``      in    1      from a flop in the AXI master
``fetch_line``       out   34     line address [39:6]
``fetch_entry``      out   5      pending-line index, the low bits of the AXI ID
``refill_valid``     in    1      a refill beat for this bank
``refill_credit``    out   1      pulse, a beat register is free
``refill_entry``     in    5      shared bus
``refill_beat``      in    1      0 for block 0, 1 for block 1 (the last); shared bus
``refill_data``      in    256    shared bus
``refill_error``     in    1      the beat's RRESP was an error; shared bus
===================  ====  =====  ==============================================================

Pipeline and fixed latencies
----------------------------

=====  ===========================================  =====================================
Cycle  Near bank (``u_bank1``, ``u_bank2``)         Far bank (``u_bank0``, ``u_bank3``)
=====  ===========================================  =====================================
0      access in the access unit's issue register   same
1      crossbar and wire, tag macros sample the     retiming register in the top
       address
2      tag compare, pending-line lookup and         tag macros sample the address
       allocation, data macros sample the row
3      data read, bank return register              tag compare, lookup and allocation
4      wire to the top, return FIFO register        data read, bank return register
5      return arbiter, load data queue write        retiming register in the top
6                                                   return FIFO register
7                                                   return arbiter, load data queue write
=====  ===========================================  =====================================

A hit therefore reaches the load data queue write port 5 cycles after issue in a
near bank and 7 in a far bank, without contention. The bank's input buffer is
bypassed when it is empty, so it adds no cycle. A new miss is looked up and
allocated in a single cycle, and the entry is visible to a request to the same
line in the next cycle, which merges into it. The far banks sit about two
partition widths from the inner corner, which is why their paths are registered
once more in the top (see Floorplan).

The data macros feed the bank return register directly. The tag macros feed the
compare, the pending-line lookup and the allocation decision in the same cycle,
which is the tightest path of the bank because it starts at the SRAMs' estimated
clock-to-output at SS (see Timing set-up).

Bank operation
--------------

Pending-line table
^^^^^^^^^^^^^^^^^^

Each of the ``PENDING_LINES`` entries holds its line address, its reserved victim
way, whether a probe allocated it, the number of beats landed and an error flag.
The entry index is the low five bits of the AXI ID. An entry passes through these
states: allocated, fetch sent, first beat written, landed. It is released when the
line has landed and the last load merged into it has been replayed, and only then
are its way's reserved bit and its ID free again. Until the release every lookup
of the line finds the entry, so every merged load is replayed, and the landed line
cannot be evicted before its merged loads have read it.

The lookup stage allocates a new entry for a load miss only when a free entry, an
eligible victim way, a free fetch output and a replay word are all available.
Otherwise the load stays in the lookup stage and the bank's input stalls, which
stops its request credits. The wait ends when a refill releases an entry, and no
access is lost, because every request in the bank is covered by a credit. A
probe never stalls the bank: without a free entry or an eligible way it completes
with ``probe_retry``, and it waits only for the fetch output.

An allocation writes the new tag into the victim way's tag macro at the end of
the lookup cycle, so the next request enters the lookup one cycle later and waits
in the input buffer meanwhile. The lookups after it find the new entry in the
pending-line table, which is checked together with the tags. The line
becomes valid when the refill writes its last beat without an error. A refill
with an error on either beat leaves the line invalid, sets the entry's error flag
and replays its merged loads with ``ret_error`` and zero data.

Replay queue
^^^^^^^^^^^^

The replay queue is one 32x46 1R1W macro per bank. A word holds the load data
queue slot and the block within the line of one load that missed or merged. The
pending-line index of each word is also kept in flops, so that the drain finds the
next word of a landed line in one cycle. Merged loads of one line drain in any
order, because each carries its own slot. The remaining bits of the word are
written as zero.

A replay reads the data array at the entry's way and returns the block like a
hit. The data array serves a lookup first, then a refill beat, then a replay.
Replays cannot starve, because the access unit stops issuing once the 128 load
data queue slots are taken, and the oldest slot is the one the lanes wait for.
Thirty-two words cover two merged loads (the two blocks of a line) for each of 16
entries, so a unit-stride stream of demand misses never runs out of replay words.

Victim choice and line state
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each set keeps four valid bits, four not-yet-read bits and three bits of
tree pseudo-LRU state in flops. The reserved bits come from the pending-line
table. Victim choice skips reserved ways. A probe also skips not-yet-read ways,
and a demand miss uses a not-yet-read way only when no other unreserved way is
left. Among the eligible ways an invalid way is taken first, else the pseudo-LRU
way. With every way reserved, a demand miss waits in the lookup stage and a probe
completes with ``probe_retry``.

================================  ==================================================
Event                             Line state
================================  ==================================================
allocation                        victim loses valid and not-yet-read, is reserved,
                                  and becomes most recently used
refill landed without error       valid, and not-yet-read if a probe allocated it
load hit                          not-yet-read cleared, most recently used
probe hit                         not-yet-read set
store hit, 32 strobes             data written, state unchanged
store hit, fewer strobes          valid and not-yet-read cleared
release                           reserved cleared
================================  ==================================================

Stores
^^^^^^

A store that finds its line pending waits in the lookup stage until the entry is
released, and the bank's input stalls behind it, so later requests to the bank
keep command order. It then proceeds as a hit or a miss. A hit with all 32
strobes is written into the data array through a store data register, a hit with
fewer strobes invalidates the line, and a miss changes nothing. The bank then
pulses ``st_credit``, which frees the store data register and marks the store
done.

The write-through queue holds each issued store block until its W transfer and
hands stores to the AXI master in issue order, each only after its bank has
marked it done. Its 8 entries equal the four banks' store credits and cover the
round trip from issue to the W transfer, about 9 cycles, at close to one store
per cycle.

Credits
-------

Every flow between the top and a bank is credit-controlled, so no block is lost
and nothing waits on a combinational ready across the partition boundary.

==================  =====  ==================  =========================================
Credit              Count  Held by             Returned when
==================  =====  ==================  =========================================
request             8      access unit and     a request leaves the bank's input buffer
                           refill-ahead unit,  (``req_credit``)
                           per bank
store               2      access unit,        the store is done in the bank
                           per bank            (``st_credit``)
return              8      bank                the return arbiter moves an entry of the
                                               bank's return FIFO into the load data
                                               queue (``ret_credit``)
refill              2      AXI master,         a beat register has been written into the
                           per bank            data array (``refill_credit``)
==================  =====  ==================  =========================================

The counts follow from the loop delays. A request credit goes round in about 5
cycles for a near bank (issue, crossbar, lookup, credit flop, credit register)
and 7 for a far bank, so 8 credits let a bank take one request per cycle without
a gap. The return loop is as long, and 8 credits let one bank return a block
every cycle. A bank receives a line's two beats back to back, so it has two beat
registers. The store loop is longer, but a unit-stride store stream sends a bank
two blocks every eight cycles, which two store data registers cover. The far
banks' credits pass the same extra registers as their data, so no side assumes a
fixed latency.

Refill-ahead unit
-----------------

The refill-ahead unit reads the command queue from the access unit's current
command onward, skips stores, and walks each load command with its own address
generator at line granularity, one probe per cycle at most. The distance rule,
the reserve rule and their settings are given in the ports and registers
document (section "Refill-ahead"). A probe to bank b is sent only with a request
credit and only while the bank's ``free_entries``, less the probes to that bank
still in flight, exceeds RA_RESERVE. A probe that completes with ``probe_retry``
is sent again for the same line. Once the access unit has reached that line the
walk moves on. The unit starts after a reset only when the configuration image
has landed.

The access unit has priority at the crossbar, so probes use only the cycles and
credits that the access unit leaves.

Segment buffer
--------------

The load data queue holds one memory block per slot. For unit-stride loads a slot
is a lane block. For strided loads each element has its own slot, and the read
side gathers E slots into one lane block, taking each element from its offset in
its slot. For segment loads the read side collects the F slots of a group, which
are F consecutive memory blocks, and sends field f of the E segments as lane
block f. The read side learns each command's layout from its own copy of the load
commands in flight, so no per-slot information passes through the banks.

The buffer therefore holds up to eight blocks (F at most 8), 2,048 bits of flops.
Segment stores are corner-turned the other way by an equal buffer in the access
unit, which collects a group's F lane blocks before it issues the group's memory
blocks.

AXI master
----------

The AXI master takes line fetches from a one-entry fetch buffer per bank, chosen
round-robin, and issues them on AR with ID ``{bank, entry}``. It takes stores from
the write-through queue in order and issues each as AW and then W. R beats are
routed to the bank named by ``axi_rid[6:5]``, and a beat is accepted only when
that bank has a refill credit.

A fetch is held while its line matches a store that a bank has finished and
whose B response has not arrived, whether it still waits in the write-through
queue or is outstanding on AXI. Starting the check at the bank's ``st_credit``
rather than at the AW transfer closes the gap in which a later load to the line
could miss and fetch while the store waits behind older stores. At most 16 writes
are outstanding.

The record of outstanding transactions consists of one busy bit and one stale
bit per read ID (64 IDs), the count and line addresses of outstanding writes, and
one flag for an address accepted without its data. It is reset only while both
resets are asserted (``record_rst_n``), so after a core reset alone the master can
drop stale responses, keep stale IDs out of use and finish an orphaned write with
a zero-strobe W. The port-level rules are given in the ports and registers
document (section "Resets").

Clocks and clock-domain crossing
--------------------------------

``clk`` is the only clock of the banks and of the data path. It is also the
LPDDR5-6400 command clock, so refills cross no domain. ``pclk`` clocks only the
APB registers.

The configuration image (CTRL, RA_DISTANCE and RA_RESERVE, 14 bits) crosses into
``clk`` through a request-acknowledge handshake. The ``pclk`` side holds the image
in a source register, raises a request level, and changes the register only after
the acknowledge has returned. Both control levels pass through two-flop
synchronizers (``vmu_sync``). STATUS and the four error events cross back the same
way, with events collected in the ``clk`` domain until their transfer. Every
crossing path carries a ``set_max_delay`` of at most 1.25 ns, one ``clk`` period,
so the data are stable at the destination before the synchronized control
arrives. No data bit crosses through a synchronizer of its own.

When either reset ends, the ``clk`` side requests the whole image, and the
refill-ahead unit stays stopped until it has landed. The source register is not
cleared by ``preset_n`` while a transfer is open, so no torn value is captured.

Resets
------

Each domain has a reset synchronizer (``vmu_reset_sync``) with asynchronous
assertion and synchronous release. Every flop outside the synchronizers uses a
synchronous reset, because the kit's scan flops have no asynchronous reset. Every
valid and ready output is forced low by an AND gate on the domain's raw reset pin,
so no handshake completes on the edge at which the reset is seen. Every clock gate
wrapper receives an enable that includes the reset, so gated flops are reset too.
The minimum pulse of 4 cycles of the domain's own clock covers the two-flop
synchronizer and one reset edge for every flop behind it, with one cycle to spare.

The core reset alone leaves the AXI master's record intact, and the APB reset
alone returns the registers to their defaults, after which the core runs with the
default image. The outcomes at the ports are given in the ports and registers
document (section "Resets").

Modes and design for test
-------------------------

=======  ==================================  ===============================================
Mode     Clocks                              Use
=======  ==================================  ===============================================
func     ``clk`` 1.25 ns, ``pclk`` 10 ns     operation; ``scan_en`` and ``test_mode`` low
shift    every clock 10 ns                   scan shift; ``scan_en`` and ``test_mode`` high
=======  ==================================  ===============================================

Both levels have full scan. Each bank has 2 chains and the top has 4 of its own,
and the top brings all 12 out on ``scan_in[11:0]`` and ``scan_out[11:0]``. Chains
are stitched by location after the first global placement. In shift,
``test_mode`` bypasses the reset synchronizers, so every reset comes straight from
its pin, and ``scan_en`` opens every clock gate through the gate's scan enable
pin. SRAMs, clock gates and synchronizers sit behind wrapper modules
(``vmu_data_ram``, ``vmu_tag_ram``, ``vmu_replay_ram``, ``vmu_ldq_ram``,
``vmu_sdq_ram``, ``vmu_clock_gate``, ``vmu_sync`` and ``vmu_reset_sync``).

Floorplan
---------

The top is an L: a 3:2 box of W by H whose northeast quarter is the notch for the
vector lane array, which consumes the load data. The inner corner lies at
(W/2, H/2). Each arm holds two banks, and the top's logic fills the southwest
corner quadrant, a strip of height t between the corner quadrant and the
north-arm banks, and a band of height t along the notch's south edge.

============================  ===============================================  ============
Region                        Contents                                         Orientation
============================  ===============================================  ============
north arm, west               ``u_bank0`` (far), at the north edge             R0
north arm, east               ``u_bank1`` (near), at the north edge            R0
east arm, west                ``u_bank2`` (near), at the south edge            R180
east arm, east                ``u_bank3`` (far), at the south edge             R180
corner quadrant               command queue, access and refill-ahead units,
                              AXI master along the south edge, APB and
                              command logic along the west edge, load and
                              store data queue macros at the inner corner
north strip                   return arbiter and load data queue write port
                              at the inner corner, segment buffer, lane load
                              port logic
east band                     the east-arm banks' request, return, refill and
                              store nets, lane store port logic
============================  ===============================================  ============

Every bank has its pins on one edge, grouped toward the end that faces the inner
corner. The R0 banks have them on the south edge and the R180 banks on the north
edge, so all four lead toward the load data queue write port.

Bank outline
^^^^^^^^^^^^

The bank's core follows from 54% starting utilization, counted as the area of
every instance of the scan-inserted netlist, macros included, over the core area.

=========================  ======  ==================  ===========
Instances                  Count   Size (um)           Area (um2)
=========================  ======  ==================  ===========
data macros, 256x128       4       16.72 x 84.0        5,617.9
tag macros, 64x28          4       14.63 x 6.0         351.1
replay macro, 32x46        1       6.08 x 16.8         102.1
standard cells             25,000  about 0.13 each     3,250
total                                                  9,321
=========================  ======  ==================  ===========

The core is 9,321 / 0.54 = 17,260 um2. The data macros stand as two back-to-back
pairs whose pins face a shared channel, and the tag and replay macros sit beside
the lookup logic near the pin edge. The cell count and the bank's pin count are
the plan's estimates, and the first synthesis of the scan-inserted netlist
replaces them.

East band
^^^^^^^^^

Every net of ``u_bank2`` and ``u_bank3`` reaches the corner quadrant through the
east band, because the banks block M1 to M6 below them and M7 runs vertically.
From the bank ports, each bank has about 395 nets of its own (request 77, credits
and status 9, return 266, fetch 41, refill control 2) and the two share about 520
broadcast nets (store data 256, refill data 256 and refill control 7), so the band
carries about 2 x 395 + 520 = 1,310 nets. ASAP7 routes M4 at a 48 nm pitch and M6
at 64 nm, which gives 20.8 + 15.6 = 36.4 horizontal tracks per um, of which about
27 per um are usable after straps, pins and detours. The band must therefore be
1,310 / 27 = 49 um high, and t is 50 um. The north strip takes the same height,
because both arms are H/2 high.

L box
^^^^^

Each arm is W/2 wide and H/2 high, and holds two banks of P by Q with a channel of
10 um between them, above or below a strip or band of height t. The arm fit is
therefore 2P + 10 = W/2 and Q + t = H/2, and the 3:2 box gives W/2 = 1.5 H/2, so
2P + 10 = 1.5 (Q + t). With P Q = 17,260 and t = 50, P = 0.75 Q + 32.5 and
0.75 Q\ :sup:`2` + 32.5 Q - 17,260 = 0, so Q = 131.7 um and P = 131.3 um. The box
is then W = 2 (2 x 131.3 + 10) = 545 um by H = 2 (131.7 + 50) = 363 um, and the L
covers three quarters of it, about 148,600 um2. The top's own instances, 18,000
cells at about 0.13 um2 and eight queue macros of 2,060 um2, take about 4,400 um2
of the roughly 77,000 um2 left to the top, so the top's size is set by the banks
and the band, not by its own logic. These figures are replaced by those from the
first synthesis and the bank's real pin count.

The far banks' pin groups lie one bank width and the channel, about 140 um,
farther from the inner corner than the near banks', which is why their request,
refill and return paths take one more register in the top. The channel between
the two banks of an arm is 10 um, within the limit of 12 um.
The load data queue macros (8.36 by 33.6 um) and store data queue macros (8.36 by
28 um) are taller than would fit beside the band's routing, so they are placed in
the corner quadrant at the inner corner.

Pin sides
^^^^^^^^^

===========================  ===================================================
Ports                        Edge
===========================  ===================================================
lane load port               notch's west edge, within the north strip's 50 um
lane store port              notch's south edge, within the east band, near the
                             inner corner
AXI4                         south edge of the corner quadrant
command, APB, clocks,        west edge of the corner quadrant
resets and scan
===========================  ===================================================

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power.

Clock tree
----------

Trunks run on M5 and M6 in the bank and on M6 and M7 at the top, and at least 90%
of the clock wire above the leaf buffers lies there at each level. Insertion delay
from the ``clk`` port to any register or macro, across both levels, is at most
590 ps, and skew at most 100 ps, at SS with the late derates. The derates multiply
late delays by 1.05 for OCV and 1.07 for aging, together 1.1235, so the nominal
budget is 590 / 1.1235 = 525 ps. Of this, 270 ps are allowed inside the bank and
240 ps from the port to the banks' clock pins. The remaining 15 ps cover the
difference in wire from the top's tree to the near and the far banks. The top's
own registers are delayed to match the banks' internal latency. The transition
limits are 150 ps on data nets and 75 ps on clock nets at SS.

The port budgets count from the mean clock arrival at the port registers. Counted
from an ideal edge at the ``clk`` port, an AXI output would have 1,250 - 625 =
625 ps for insertion delay, clock-to-output and the wire to the pin, of which the
insertion delay alone takes up to 590 ps. Counting from the port registers takes
the latency out of the budget, and in exchange the port registers must sit within
the kit's port-skew window of their mean, which the sign-off checks. The budgets
themselves are given in the ports and registers document (section "Timing at the
ports").

Timing set-up
-------------

==========================  ===========================================================
Item                        Setting
==========================  ===========================================================
setup corner                ASAP7 SS, 0.63 V, 100 C
hold corner                 ASAP7 FF
power corner                ASAP7 TT
OCV                         5% on cells and nets, early and late
aging, setup                late cell delays at SS multiplied by a further 1.07
aging, hold                 late clock-path delays at FF multiplied by a further 1.03
uncertainty                 40 ps setup, 10 ps hold
transition                  150 ps data, 75 ps clock, at SS
SRAM views                  typical only, scaled to the corners by the kit's own
                            TT-to-corner ratio of its flops
==========================  ===========================================================

A build-time grade script derives these set-ups from the installed kit, tightens
the Liberty transition limits and confines the clock trunks. It only tightens, so
the kit's decks apply unchanged.

The kit's flops are about 1.45 times slower at SS than at TT. Scaling the SRAMs'
typical views by the same ratio turns the 218 ps clock-to-output of the 256x128
macro into about 316 ps at SS, which is more than the sign-off's minimum margin of
10% (240 ps). Every SRAM timing figure is therefore an estimate. A cycle leaves
1,250 - 40 = 1,210 ps after uncertainty, or 1,210 / 1.1235 = 1,077 ps of nominal
delay, which is about 20 to 25 gate levels between flops. All the kit's SRAM views give
218 ps at TT, so 1,077 - 316 = 761 ps of nominal delay remain after an SRAM
output, and SRAM outputs are registered before heavy logic.

SLVT cells are at most 25% of the cells of each level, and LVT cells are not
restricted.

Power
-----

The bank's grid ends in M6 straps, which are its supply pins. The top's M8 and
M9 mesh reaches them through M7 vias and feeds the top's own cells through a grid
like the bank's. The top's supply pins are its M9 straps.

Static IR drop is limited to 2% per rail. Because the drops of the two levels add,
the limit is shared as 1.0% in the bank, measured from its M6 pins, and 1.0% at
the top, measured from its M9 pins. At the TT corner's 0.7 V each share is 7 mV.

==============================  =====  ========  ========
Macro                           Count  Each      Total
==============================  =====  ========  ========
256x128 data, per bank          4      4 mW      16 mW
64x28 tag, per bank             4      1 mW      4 mW
32x46 replay, per bank          1      2 mW      2 mW
128x64 load data queue, top     4      2 mW      8 mW
64x64 store data queue, top     4      2 mW      8 mW
==============================  =====  ========  ========

The macros take 22 mW per bank and 16 mW at the top, 104 mW in all. The cells'
power is taken at TT from the workload run's activity.

Sizing and throughput
---------------------

One 256-bit block per cycle is 32 bytes at 800 MHz, or 25.6 GB/s, one
LPDDR5-6400 x32 channel. A unit-stride stream touches half a line per cycle,
spread evenly over the four banks. With a memory round trip of R cycles, from the
AR transfer to the last R beat, the stream keeps R / 2 lines in flight. Each
pending-line entry is held for R plus the unit's own overhead o (allocation to the
AR transfer, the last beat to the landing, and the drain of merged loads), so the
design needs ``4 * PENDING_LINES >= (R + o) / 2``, plus the entries that the
reserve keeps from the refill-ahead unit when it alone fetches.

With 16 entries and no overhead this covers exactly R = 128. The overhead is
estimated at about 8 cycles, which asks for 136 / 8 = 17 entries per bank, and 19
with the reserve of 2 held back from the refill-ahead unit. With 16 entries the
bound is 64 lines x 64 bytes per 136 cycles, 30.1 bytes per cycle or about
24,100 MB/s. Without the refill-ahead unit, the 128 load data queue slots would
have to cover R + o plus the hit path, about 145 cycles, and the stream would
reach about 88% of the goal. This is the reason for refill/access decoupling
("Cache Refill/Access Decoupling for Vector Machines", section "Required Queuing
Resources").

The first synthesis counts cells at 16 entries. ``PENDING_LINES`` is then set
within 8 to 24 to come nearest 25,000 cells per bank, but never below the value
that sustains one block per cycle at R = 128, which the workload run proves. The
ID field has room for 32 entries, so no port changes within the range. The
workload run programs a run-ahead distance of 128 lines, which is more than the
(R + o) / 2 = 68 lines in flight and, at 32 lines per bank, far below the 256
lines a bank holds, so the refill-ahead unit never needs to evict a line it has
yet to deliver.

Figures from the first synthesis
--------------------------------

=============================  ==================  ==================================
Figure                         Plan's estimate     Replaced by
=============================  ==================  ==================================
cells per bank                 25,000              first synthesis, scan inserted
cells at the top               18,000              first synthesis, scan inserted
bank core                      17,260 um2          synthesized instance area / 0.54
bank outline                   131 x 132 um        the arm fit with the real core
box                            545 x 363 um        the arm fit with the real core
east band nets                 1,310               the bank's real pin count
overhead o                     8 cycles            the workload run
PENDING_LINES                  16                  the workload run and the cell count
=============================  ==================  ==================================

Protocol decisions
------------------

The pending-line, replay and refill protocol is model-checked at the message level
and, cycle by cycle, at the level of the bank pipeline. The decisions taken while
writing the models, what each model leaves out and the counterexamples that became
testbench cases are given in the document "Bank protocol models".

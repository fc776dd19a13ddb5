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
which packs strided elements and corner-turns segment loads.

A load miss allocates a pending-line entry and a victim way, and the bank sends a
line fetch to the AXI master, which issues the read. The two R beats are routed
back to the bank by ID and written into the reserved way. The miss and every load
merged into the entry wait in the bank's replay queue and are replayed from the
data array once the line has landed.

A store takes its blocks from the store data queue, which the lanes fill. The
access unit formats each memory block (data in memory position and strobes),
sends it to its bank with the data on a bus shared by all banks, and places it in
the write-through queue. The bank updates or invalidates a cached copy. Once the
bank has finished the store, the write-through queue offers its address to the
AXI master, and its data with the address or later, in issue order, and the master
writes it as one AXI write.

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
sizing parameter                ``PENDING_LINES`` in package ``vmu_pkg``, range 8 to 24, set as
                                derived under Sizing and throughput
queue and credit sizes          ``REQ_CREDITS``, ``ST_CREDITS``, ``RET_CREDITS`` and
                                ``REFILL_CREDITS`` in package ``vmu_pkg`` (see Credits)
write sizes                     ``WRITE_ENTRIES`` and ``WRITES_OUTSTANDING`` in package
                                ``vmu_pkg`` (see Write-through queue and AXI master)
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
top        command queue           decodes commands over two register stages and holds up
                                   to 8, read in order by the access unit and, ahead of it,
                                   by the refill-ahead unit
top        access unit             splits each command into memory accesses, reserves load
                                   data queue slots, takes store blocks from the store data
                                   queue and formats them, and issues at most one access per
                                   cycle, to a bank only with a request credit
top        refill-ahead unit       walks the queued loads by line and sends probes, held back
                                   by the run-ahead distance and the reserve
top        request crossbar        steers accesses and probes to the banks, the access unit
                                   first, with store data and refill data on buses shared by
                                   all banks
top        far links               one register each way on the paths to and from
                                   ``u_bank0`` and ``u_bank3``
top        return arbiter          four return FIFOs of ``RET_CREDITS`` entries, merged
                                   round-robin onto the single 256-bit load data queue write
                                   port
top        load data queue         four 128x64 1R1W macros, 128 slots of 256 bits, written by
                                   slot and read in slot order
top        segment buffer          the read side of the load data queue, which packs strided
                                   elements into the lane block register and corner-turns
                                   segment loads in a buffer of two 2,048-bit flop banks
top        store data queue        four 64x64 1R1W macros, 64 blocks of 256 bits, with the
                                   assembly register of segment stores
top        write-through queue     8 formatted store blocks, from issue until the AXI master
                                   has taken their data, in issue order
top        AXI master              arbitrates the banks' line fetches, issues the write-through
                                   stores on AW and W, holds fetches behind outstanding writes
                                   and routes R beats to banks by ID
top        APB registers           CTRL, RA_DISTANCE, RA_RESERVE, STATUS, ERROR and ID, with
                                   the handshake into the ``clk`` domain
bank       input buffer            ``REQ_CREDITS`` requests, bypassed when empty
bank       lookup stage            reads the four tag macros, compares, looks up and allocates
                                   pending-line entries, and chooses victims
bank       pending-line table      ``PENDING_LINES`` entries in flops, and the fetch register
bank       replay queue            one 32x46 1R1W macro of merged loads
bank       data array              four 256x128 macros
bank       refill and store write  ``REFILL_CREDITS`` beat registers and ``ST_CREDITS`` store
                                   data registers, written into the data array when a macro
                                   pair is free
bank       return register         the bank's return stream, sent only with a return credit
=========  ======================  ==========================================================

The command queue's 8 commands, which include the two in its decode stages, let
the refill-ahead unit work two or more commands ahead of the access unit with the
command lengths of the workload. The segment buffer's queue of 128 load commands
matches the 128 slots, since every load command that reaches it holds at least
one slot, so load issue stops at the slots and never at the commands.

Bank ports
^^^^^^^^^^

Every output of the bank comes from a flop. The top's far links add one register
on every path to and from the far banks, except the fetch handshake, whose valid
and ready meet at the bank pins in one cycle, and the copy of ``st_credit`` that
the write-through queue takes.

===================  ====  =====  ==============================================================
Port                 Dir   Width  Function
===================  ====  =====  ==============================================================
``clk``, ``rst_n``   in    1      ``rst_n`` is the top's synchronized core reset, delayed
                                  by one register beside the bank (see Resets), used
                                  synchronously
``scan_en``          in    1
``test_mode``        in    1
``scan_in``          in    2      chain inputs
``scan_out``         out   2      chain outputs, stitched after placement, each ANDed
                                  with ``scan_en`` at its end
``req_valid``        in    1      one request, only with a request credit
``req_op``           in    2      0 load, 1 store, 2 probe
``req_addr``         in    35     block address [39:5]; bits [7:6] are the bank and ignored
``req_slot``         in    7      load data queue slot of a load
``req_strb``         in    32     store strobes
``req_wdata``        in    256    store data in the cycle of a store request (shared bus)
``req_credit``       out   1      pulse, a request left the input buffer
``st_credit``        out   1      pulse, a store is done in the bank and its store data
                                  register is free; stores finish in their issue order
``probe_done``       out   1      pulse, a probe finished its lookup
``probe_retry``      out   1      with ``probe_done``, the probe found no entry or no way
``free_entries``     out   5      registered count of free pending-line entries
``ret_valid``        out   1      a returned block, only with a return credit
``ret_slot``         out   7
``ret_data``         out   256
``ret_error``        out   1      the block's line had a failed refill (data zero)
``ret_credit``       in    1      pulse, one return FIFO entry at the top freed
``fetch_valid``      out   1      a line fetch, held until ``fetch_ready``
``fetch_ready``      in    1      the AXI master's fetch buffer for the bank is free, a flop
                                  of the master
``fetch_line``       out   34     line address [39:6]
``fetch_entry``      out   5      pending-line index, the low bits of the AXI ID
``refill_valid``     in    1      a refill beat for this bank
``refill_credit``    out   1      pulse, a beat register has been written into the array
``refill_entry``     in    5      shared bus
``refill_beat``      in    1      0 for block 0, 1 for block 1; shared bus
``refill_data``      in    256    shared bus
``refill_error``     in    1      the beat's RRESP was an error; shared bus
===================  ====  =====  ==============================================================

Pipeline and fixed latencies
----------------------------

Cycle 0 is the cycle in which an access stands in the access unit's issue
register. The access unit decides the issue three cycles earlier and passes the
access through two registers, so that a store's formatted data, read from the
store data queue, reaches the issue register in the same cycle.

=====  ===========================================  =====================================
Cycle  Near bank (``u_bank1``, ``u_bank2``)         Far bank (``u_bank0``, ``u_bank3``)
=====  ===========================================  =====================================
0      issue register, crossbar and wire to the     issue register, far link register
       bank, tag macros sample the address          samples the access
1      tag compare, pending-line lookup and         wire to the bank, tag macros sample
       allocation, data macros sample the row       the address
2      data read, bank return register samples      tag compare, lookup and allocation
3      wire to the top, return FIFO samples         data read, bank return register
                                                    samples
4      return arbiter, load data queue write        far link register samples the return
5                                                   return FIFO samples
6                                                   return arbiter, load data queue write
=====  ===========================================  =====================================

A hit therefore reaches the load data queue write port in cycle 4 in a near bank
and in cycle 6 in a far bank, without contention, within the 7 cycles allowed. The
bank's input buffer is bypassed when it is empty, so the tag macros take the
address from the bank pins and the buffer adds no cycle. A new miss is looked up
and allocated in a single cycle, and the entry is visible to a request to the
same line in the next cycle, which merges into it.

The allocation's tag is written in the cycle after the allocation, and no
request enters the tag read in that cycle, so the second request after an
allocating one is delayed by one cycle. The far banks sit about
two partition widths from the inner corner, which is why their paths are
registered once more in the top (see Floorplan).

The data macros feed the bank return register directly. The tag macros feed the
compare, the pending-line lookup and the allocation decision in the same cycle,
which is the tightest path of the bank because it starts at the SRAMs' estimated
clock-to-output at SS (see Timing set-up).

Bank operation
--------------

Pending-line table
^^^^^^^^^^^^^^^^^^

Each of the ``PENDING_LINES`` entries holds its line address, its reserved victim
way, whether a probe allocated it, whether a demand load allocated it or merged
into it, whether a beat has been written, whether the line has landed, an error
flag and the number of its words in the replay queue. The entry index is the low
five bits of the AXI ID. A new entry takes the lowest free index. The reserved
ways of a set are derived from the live entries of that set.

An allocation loads the bank's fetch register with the line and the entry index.
The register drives ``fetch_valid`` until ``fetch_ready`` takes it, and a new
allocation needs it free. In the next cycle the register also supplies the tag
that is written into the victim way's tag macro.

The lookup stage allocates a new entry for a load miss only when a free entry, an
eligible victim way, a free fetch register and a replay word are all available.
Otherwise the load stays in the lookup stage and the bank's input stalls, which
stops its request credits. The wait ends when a refill releases an entry, a
replay frees a word or the AXI master takes the fetch register, and no access is
lost, because every request in the bank is
covered by a credit. While a request waits in the lookup stage it reads its set's
tags again in every cycle in which no tag is written, so it never compares a tag
read from before the last tag write. A tag macro's output is defined only in the
cycle after a read, so a request that waits through a tag write decides nothing
in the next cycle and waits for its own read. A probe never waits for an entry or a way.
Without a free entry or an eligible way it completes with ``probe_retry``, and it
waits only for the fetch register.

The table counts a written refill beat in the cycle after its array write. The
line lands in the cycle in which its second beat is counted, in either order of
the beats. At the end of that cycle the way's valid flop is set, unless either
beat carried an error, and the entry's merged loads become ready to drain. A
refill with an error on either beat leaves the line invalid, sets the entry's
error flag and replays its merged loads with ``ret_error`` and zero data.

An entry is released in the cycle after its last replay word has left, and never
in a cycle in which the lookup merges a load into it. Until the release every
lookup of the line finds the entry, so every merged load is replayed, and the
landed line cannot be evicted before its merged loads have read it. Only then are
its way's reserved bit and its ID free again. An entry that a probe allocated and
no load merged into is released in the cycle after it lands.

Replay queue
^^^^^^^^^^^^

The replay queue is one 32x46 1R1W macro per bank. A word holds the load data
queue slot and the block within the line of one load that missed or merged. The
owning entry of each word and a ready flag, set when its line lands, are kept in
flops, so that the drain finds the lowest ready word in one cycle. Merged loads of
one line therefore drain in any order, which is allowed because each carries its
own slot. The remaining bits of the word are written as zero. A word is free once
it has been read. The macro's output is defined only in the cycle after a read,
so the head word is taken into flops in that cycle and drives the replay from
there while it waits.

A replay reads the data array at the entry's way and returns the block like a
hit. A replay needs two return credits in hand, so that the last credit is left to
a load entering the lookup. Replays cannot starve, because the access unit stops
issuing once the 128 load data queue slots are taken, and the oldest slot is the
one the lanes wait for. The 32 words equal the slots that a bank receives when a
unit-stride stream spreads the 128 slots evenly over the four banks.

Victim choice and line state
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each set keeps four valid bits, four not-yet-read bits and three bits of tree
pseudo-LRU state in flops. The reserved bits come from the pending-line table.
Victim choice skips reserved ways. A probe also skips not-yet-read ways, and a
demand miss takes a not-yet-read way only when no other unreserved way is left.
Among the eligible ways the lowest invalid way is taken first, else the way that
the pseudo-LRU bits point to. With every way reserved, a demand miss waits in the
lookup stage and a probe completes with ``probe_retry``.

================================  ==================================================
Event                             Line state
================================  ==================================================
allocation                        victim loses valid and not-yet-read, is reserved,
                                  and becomes most recently used
refill landed without error       valid, and not-yet-read if a probe allocated it and
                                  no demand load merged into it
load hit                          not-yet-read cleared, most recently used
probe hit                         not-yet-read set
store hit, 32 strobes             data written, state unchanged
store hit, fewer strobes          valid and not-yet-read cleared
release                           reserved cleared
================================  ==================================================

Data array and refill beats
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each macro pair takes one access per cycle. A hit read or a full store write of
the lookup stage comes first, then one replay read, then one refill beat write. A
replay read is taken only in a cycle without a hit read, because both use the
return register. A replay of a failed line reads no macro.

A line's two R beats arrive back to back, so each bank has ``REFILL_CREDITS`` (2)
beat registers, and the AXI master sends a beat to a bank only with a refill
credit. A beat register is written into the array when its pair is free, one beat
per cycle, the older first, and each write returns one credit (``refill_credit``).
A beat that waits for its pair holds its credit. Once both registers of a bank
are full, the AXI master keeps the next beat for that bank in its own register,
with ``axi_rready`` low.

Stores
^^^^^^

Every store takes a store data register in order, and a store with all 32
strobes loads its data into it. A store that finds its line pending waits in the
lookup stage until the entry is released, and the bank's input stalls behind it,
so later requests to the bank keep command order. It then proceeds as a hit or a
miss. A hit with all 32 strobes is written into the data array from its store
data register, a hit with fewer strobes invalidates the line, and a miss changes
nothing. The bank then pulses ``st_credit``, which frees the store data register
and marks the store done.

Credits
-------

Every flow between the top and a bank is credit-controlled, so no block is lost
and nothing waits on a combinational ready across the partition boundary.

==================  =====  ==================  =========================================
Credit              Count  Held by             Returned when
==================  =====  ==================  =========================================
request             8      access unit, per    a request leaves the bank's input buffer
                           bank, shared with   (``req_credit``)
                           the refill-ahead
                           unit
store               2      access unit, per    the store is done in the bank
                           bank                (``st_credit``)
return              4      bank                the return arbiter moves an entry of the
                                               bank's return FIFO into the load data
                                               queue (``ret_credit``)
refill              2      AXI master, per     a beat register has been written into the
                           bank                data array (``refill_credit``)
==================  =====  ==================  =========================================

The counts follow from the loop delays. A request credit goes round in 5 cycles
for a near bank (the issue decision, two access unit registers, the tag read, the
credit flop) and 7 for a far bank, so 8 credits let a bank take one request per
cycle without a gap. A load takes its return credit as it enters the tag read,
and gives it back in the lookup cycle unless it hits, so the lookup never waits
for a credit. The return loop takes 6 cycles for a near bank (the tag read, the
lookup, the data read, the return register, the return FIFO and the credit flop)
and 8 for a far one, so 4 credits let a near bank return two blocks every three
cycles and a far bank one block every two cycles. A unit-stride stream sends each
bank two blocks every eight cycles, and with 4 credits the workload run sustains
25,600 MB/s at round trips of 128 to 131 cycles. The count must be a power of two,
because the return FIFOs' pointers wrap at their width. A store credit goes round
in 6 cycles for a near bank and 8 for a far one, and a unit-stride store stream
sends a bank two blocks every eight cycles, which two store data registers
cover. A refill credit goes round in 3 cycles for a near
bank and 5 for a far one, and the two credits cover a line's two beats. The far
banks' credits pass the same extra registers as their data, so no side assumes a
fixed latency.

Entries and replay words are not credited. A bank that runs out of either stalls
its input, as described under Pending-line table, and the access unit sees the
stall as a bank that keeps its request credits.

Refill-ahead unit
-----------------

The refill-ahead unit reads the command queue from the access unit's current
command onward, skips stores, and walks each load command with its own address
generator at line granularity, one probe per cycle at most. The distance rule,
the reserve rule and their settings are given in the ports and registers
document (section "Refill-ahead"). The unit counts its lead over the access unit
in lines, from the line events that the access unit reports when it issues a load
on a new line.

A probe to bank b is sent only while the bank's ``free_entries``, less the probes
to that bank still in flight, exceeds RA_RESERVE, and while fewer than four probes
are in flight to that bank. It also needs a request credit of that bank, and it is
never sent to the bank of the access unit's next access. A probe waits for that
grant in two registers, which count its lead down on every line event. A probe that
completes with ``probe_retry`` is kept, one per bank, and sent again after 15
cycles. A waiting or retried probe is dropped once the access unit has reached its
line, once its lead is no longer below RA_DISTANCE, and once ``ra_enable`` is 0 or
no image has landed. The unit starts after a reset only when the configuration
image has landed.

The access unit has priority at the crossbar, so probes use only the cycles and
credits that the access unit leaves. The probes pass the same two registers as
the accesses, and the crossbar may send an access and a probe to two different
banks in one cycle.

Segment buffer
--------------

The load data queue holds one memory block per slot. The read side keeps its own
queue of 128 load commands in flight and walks the current command, reading one
slot per cycle, and only a slot that the access unit has reserved and the return
arbiter has filled. Each read passes the queue's output register and a data
register. The output is defined only in the cycle after a read, so a read that
cannot move on into the data register reads its slot again in every cycle that
it waits. A unit-stride block then goes whole into the lane block register, with
the bytes past the command's end set to zero. A strided load reads one slot per
element and writes each element into the lane block register at its byte lanes,
E elements to a lane block. A segment load reads the touched memory blocks of
each group in address order, one slot each, into the corner-turn buffer, which
sends the group's F lane blocks to the lane block register. The lane block
register drives the lane load port directly, and a block sent with
``lane_ld_error`` holds zero data in it.

Corner-turn buffer
^^^^^^^^^^^^^^^^^^

A group of E segments is an E by F matrix of elements, stored row by row in F
memory blocks, and lane block f is its column f. The buffer has two banks of
eight 256-bit rows in flops. Memory block m of a group is written into row m of
the fill bank. When the group's last touched block has been written, the fill
bank is copied into the drain bank in the cycle in which the drain bank's last
lane block goes to the lane block register, or at once if the drain bank is
empty, and the next group fills behind it.

Row m is written rotated by floor(m / R) elements toward the higher byte lanes,
where R = F / gcd(E, F) is the number of memory blocks after which a segment
starts on a block boundary again. The rotation puts the E elements of each field
in E different byte columns, so lane block f is read in one cycle:

#. each byte column takes the row that holds its element of field f,
#. the columns are rotated by f elements toward the lower byte lanes,
#. each lane byte takes the rotated byte at a position that depends only on F
   and w.

The rows that the columns take for lane block 0 are a fixed table of the format.
For the next lane block each column takes the row of the column one element
below it, or the row after that where that element was the last of its row. The
rows are registered for each lane block, so the read starts from flops.

Lanes of the segments that a short last group lacks are sent as zero. Each fill
row keeps the failed flag of its slot. A lane block is sent with
``lane_ld_error`` and zero data when one of its elements lies in a row whose slot
came from a failed refill. With 8-byte elements and more than four fields, a
field skips rows, and only the rows that hold its elements count.

==========================================================  =========
Event                                                       Cycle
==========================================================  =========
last memory block of the group in the data register,        0
written into its fill row at the end of the cycle
fill bank copied into the drain bank                        1
lane block f on the lane load port                          3 + f
==========================================================  =========

A unit-stride block in the data register in cycle 0 is on the port in cycle 1,
so a group's first lane block leaves two cycles later than a unit-stride block
read in the same cycle as the group's last memory block. The table assumes that
the drain bank is free by cycle 1 and that the lanes take every block.

The drain bank sends one lane block per cycle while the fill bank takes one
memory block per cycle, so a stream of groups of one format leaves at one lane
block per cycle. Where the format changes, the port waits only as long as the
new group's first lane block waits for its memory blocks (ports and registers
document, section "Throughput"). A unit-stride block that arrives while the
buffer holds a group enters it as a group of one field of 1-byte elements, so
that it waits there and not ahead of the next group. A strided element that
follows a segment load waits in the data register until the buffer has sent
every lane block before it.

A slot whose block is written into the fill bank is free from then on. A slot
whose block goes straight to the lane block register is free once the lanes
have taken that lane block, and the slots of a strided lane block are freed
together when the lanes take it. The access unit sees a freed slot one cycle
later. While the lanes stall with lane block k of a segment load in the lane
block register, the drain bank holds the rest of k's group, or the next group
if k is the last of its group, and the fill bank holds the group after that,
all with their slots free. The access unit can therefore run up to 2F + 1
memory blocks further ahead of the lanes than the 128 slots allow, which gives
the bound in the ports and registers document (section "Lane load port").

The core reset clears the buffer's fill and drain state, so a group in the
middle of its fill or its drain is discarded, and the buffer takes a new group
in the first cycle after the reset. The rows have no reset, because no row is
read before it is written. The buffer holds 4,096 bits in flops and synthesizes
alone to about 12,000 cells. Its layout was chosen by its cell count (run record
"Segment buffer layouts").

Segment stores
^^^^^^^^^^^^^^

Segment stores are corner-turned the other way in the access unit. For each
memory block of a group it reads the block's elements one per cycle from the
store data queue, where field f of the group's segments stands in lane block f,
and deposits them in an assembly register beside the queue's read port. The
assembled block is then issued as one store, and the group's store data queue
blocks are released after its last element. A memory block therefore takes E
cycles and about two more, so a segment store stream writes about 740 MB/s with
8-bit elements, 1,360 MB/s with 16-bit, 2,350 MB/s with 32-bit and 3,700 MB/s
with 64-bit elements, with the lane store port and the B responses never
holding it back.

This is a known shortfall against the one block per cycle of the requirements.
The corner-turn buffer cannot serve stores, because it stands behind the load
data queue in the north strip, while the store data queue's read port lies in
the corner quadrant. A store's lane blocks may also arrive before its command,
so the turn cannot move to the store data queue's write side either.

The assembly reads ahead of the issue decision and finds a group's lane blocks
at the store data queue's read pointer. A unit-stride or strided store moves
that pointer only when its block issues and reads its own lane block. The
access unit keeps its next two accesses in two candidate registers ahead of the
issue decision, and the assembly reads no element while either of them holds a
block of an earlier store that has not read its lane block. Such a block can
wait there as long as the lanes stall, behind a load that has no load data
queue slot.

Write-through queue and AXI master
----------------------------------

The write-through queue holds ``WRITE_ENTRIES`` (8) stores, each with its
address, strobes and data. An entry is reserved at the access unit's issue
decision and filled from the issue register. A bank's ``st_credit`` marks that
bank's oldest open entry done, straight from the bank pins also for the far banks.
The queue has two heads, one for the addresses and one for the data, both in
issue order. Each head offers its entry to the AXI master once the store is done,
independently of the other, and the entry is released when the master has taken
both its address and its data.

The AXI master takes line fetches into a one-entry fetch buffer per bank and
grants them round-robin into a two-entry read address queue, whose head drives AR
with ID ``{bank, entry}``. A fetch reaches AR two cycles after its handshake, or
three while stores are under way (see Write hold), and AR can issue every cycle. A
fetch waits in its buffer while its ID is still outstanding from before a core
reset or held by a stale AR head, or while the write hold below holds it.
``fetch_ready`` is the master's own flop, high while the bank's buffer is free.

R beats pass one register on the way to the banks and are routed by
``axi_rid[6:5]``. A beat is sent only with a refill credit of its bank, and
``axi_rready`` is low while the register holds a beat that cannot leave.
``axi_rlast`` gives the beat's block within the line and ends the read, which
frees its ID. ``axi_rresp[1]`` is passed on as the beat's ``refill_error``, and
the bank combines the two beats of a line.

Write channels
^^^^^^^^^^^^^^

AW and W have a register each. Each register takes its head of the queue in a
cycle in which it is empty or transfers, and holds it until its own transfer, so
both channels can transfer in every cycle. The address is taken while fewer than
``WRITES_OUTSTANDING`` (255) writes are outstanding. Either channel can lead the
other by up to 9 writes: the 8 entries that the leading channel has taken and the
lagging one has not, and the write that waits in the lagging channel's register.
With AWREADY low and WREADY high, W can therefore transfer 9 writes, one per
cycle as their stores are done, and then stops, and the mirror case holds with
WREADY low. All writes use ID 0, so B responses return in AW order.

The data of a write is offered only once its store is done, as its address is.
Nothing is lost by this, because both halves become ready in the same cycle, and
it keeps two rules simple. A store that finds its line pending waits in its bank
until the refill has landed, so when it is done no fetch of its line by the bank
is outstanding, and the write hold below keeps later fetches of the line off AR
until the write's B response. This holds for either half, also for a write that
is completed after a core reset. And a store that a core reset discards in its
bank has sent nothing on either channel.

The master numbers the addresses it takes, modulo 256, and counts the
outstanding writes from the take of the address to the cycle after the B
response. The count enters the room flag at once and its own register a cycle
later, because the take comes late in the cycle from AWREADY. The derivation of
the queue depth and of the outstanding count is given under Sizing and
throughput.

Write hold
^^^^^^^^^^

A write counts as outstanding, for the fetches of its line, from its bank's
``st_credit`` until its B response, and no fetch of the line is issued on AR in
that time. The hold acts at the master's AR decision, so no path runs from a
bank's outputs through the top back into the bank's inputs. It has two parts.

The write-through queue compares the lines of the master's four fetch buffers
with its done entries whose address the master has not taken yet, and holds
every buffer that matches. It compares line bits [9:0], which include the bank
bits, so a match may be false but never reaches across banks.

From the take of its address on, the write is held by two hold tables in the
master, of 32 buckets each. The line table is indexed by line bits [4:0], which
include the bank bits. The region table is indexed by the line's 2 KB region,
line bits [33:5] folded by XOR in groups of five. Each bucket has a mark and the
number of the last write that marked it. In the cycle after the take, the write
marks its bucket in each table with its number. A counted B response clears every
mark that carries its number. A fetch waits while both of its buckets are marked.

The tables are looked up into a register, together with the queue's hold of the
same cycle and a compare with the write that is about to mark the tables, and the
AR decision reads only this register, so it starts from flops. A fetch in the
first cycle after its handshake has no such register yet. It then goes ahead only
if no done store waits in the queue for its address to be taken and every address
that the master has taken has had its B response, and otherwise waits one cycle
more.

The hold does not miss an outstanding write to the fetch's line:

#. A store whose ``st_credit`` leaves its bank in cycle s is done in the queue
   from s + 1. A fetch of its line allocated after it is presented at the bank
   pins in s + 1 at the earliest and is buffered from s + 2. In that first cycle
   the done store holds it, and from s + 3 the register holds the queue's compare
   of the cycle before. A fetch allocated before the store does not match,
   because the store then waits in its bank until the fetch's refill lands.
#. The master takes the address in cycle t. The register covers the write in
   cycle t + 1 with the queue's compare of cycle t, and in cycle t + 2 with the
   compare against the write about to mark the tables.
#. The write marks both buckets of its line at the end of cycle t + 1, and the
   register shows the marks from cycle t + 3. A later write that marks one of the
   buckets replaces the number with its own, and its B response comes later,
   because B returns in AW order. The mark therefore stays at least until the
   write's B response.
#. At most 255 writes are outstanding, fewer than the 256 numbers, so the numbers
   of outstanding writes differ and a B response clears only the marks of writes
   that it answers. After the counters wrap around, a number still stands for one
   write only, and no mark outlives the B response of its last write.
#. The marks, the numbers, the count of writes and the count of B responses
   belong to the record and are kept through a core reset (see Record and core
   reset), so B responses after the reset clear the marks of writes from before
   it.

The hold is conservative the other way. A fetch may wait for writes to other
lines that mark both of its buckets, but only until those writes have their B
responses, and this cannot deadlock. A write in the tables has its address taken
and its store done, so its data follows on W with nothing to wait for but the
interconnect. The queue's compare holds a fetch only for done stores of the
fetch's bank. A bank finishes its stores in
issue order, so every done store of a bank is older than the oldest store of that
bank that is not done, which may wait in the bank for the refill of a pending
line. Take the oldest store in the queue that is not done. Every older store is
done, so their addresses are taken in turn, and the fetches of its bank, among
them the one that it may wait for, are released.

Record and core reset
^^^^^^^^^^^^^^^^^^^^^

The record of outstanding transactions consists of a busy bit and a stale bit
for each of the 128 values of the 7-bit read ID, the valid and stale flags of
the AR queue's head, the AW and W valids, the write numbering, the count of
outstanding writes, the room flag, the registered B handshake, the count of B
responses still owed to writes from before a core reset, the marks of the hold
tables, and the write-through queue's pointers, reservation count and the
waiting, done and data-taken flags of its entries. It is reset only while both
resets are asserted (``record_rst_n``), and a core reset alone changes only the
queue's part of it, to drop the entries of which nothing was taken. The payload
registers of the AR head, of AW and W, of the queue's entries and of the
buckets' numbers have no reset, and their clock gates leave out the core reset.

A core reset alone never withdraws a transfer that the master presents. The AR
head, AW and W keep their valids and payloads through the reset and after it
until their own handshakes. While the reset is asserted the master loads no new
AR head and takes neither addresses nor data, and the fetch buffers and the AR
queue's second entry are reset with the rest of the core. In every cycle of the
reset the master marks stale each busy ID and the ID of an AR accepted in that
cycle. An AR head still waiting when the reset ends keeps a stale flag, its ID is
marked stale when it is accepted, and a fetch of the same ID waits in its buffer
until then. A beat held in the R register is dropped. After the reset the master
drops stale beats, keeps stale IDs out of use and raises no error event for them.
An arriving beat skips the stale lookup only while no ID is stale, no stale head
waits and the reset has ended.

On the write side, the reset keeps every write that the master has taken on
either channel. The AW and W registers keep theirs. The queue keeps the entries
between its two heads, up to 8, which one channel has taken and the other has
not, each with the half still to be sent: the address of a write whose data has
been taken, or the data and strobes of a write whose address has been taken. It
drops every entry of which neither half has been taken, with its store, and sets
its reservation count to the number of kept entries. After the reset the kept
halves leave first, addresses on AW or data on W, in issue order, so each such
write completes with its own address, data and strobes ahead of any new write.
The master sets the count of B responses owed to the old core to the number of
outstanding writes plus the kept writes whose address is still in the queue, up
to 263, drops that many B responses after the reset without an error event, and
keeps the hold tables.

The lines of all kept writes stay held until their B responses. A kept entry
whose data has been taken and whose address has not keeps its done and waiting
flags, so the queue's compare holds its line through the reset and after it
until the master takes its address, and the hold tables from then on. Its store
was done before its data was taken, so its line has been held since its
``st_credit``. A write whose address has been taken is in the hold tables, which
the reset keeps. Each entry has a flag that is set when its data is taken, and a
core reset clears the waiting flag of every entry without it, so that a dropped
store holds no fetch.

Error events are pulses to the APB registers, one per beat sent to a bank with
RRESP SLVERR or DECERR and one per live B response with BRESP SLVERR or DECERR.
The master reports idle only when no transaction is outstanding, stale ones
included. The port-level rules are given in the ports and registers document
(section "Resets").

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
Error events collected in the ``clk`` domain and not yet sent are dropped when
either reset is asserted. The status handshake restarts only when both domains
are in reset, so a reset of one domain never changes a source under a pending
capture.

Resets
------

Each domain has a reset synchronizer (``vmu_reset_sync``) of two plain flops,
which synchronizes both the assertion and the release of its pin. In func mode
the pin reaches nothing but the first flop, and every register, clock-gate
enable and forced output of the domain takes the synchronized reset. A reset
therefore changes only at an edge of its own clock, and every path from it is
timed as an ordinary path. No flop has an asynchronous reset, because the kit's
scan flops have none, so the synchronizer flops are scan flops like the others.

Let edge e be the first edge at which the first flop captures the pin low. The
synchronized reset falls after edge e + 1, and the registers take their reset
values at edge e + 2. The valid and ready outputs of the domain (``cmd_ready``,
``lane_ld_valid``, ``lane_st_ready``, ``axi_rready`` and ``axi_bready`` in the
core domain, ``apb_pready`` in the APB domain) are ANDed with the synchronized
reset, because the registers behind them clear only at edge e + 2. No transfer
therefore completes on them at an edge at which the logic behind them is in
reset. ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are not forced low
(see Write-through queue and AXI master). Every clock gate wrapper receives an
enable that includes the synchronized reset, so gated flops are reset too.
Release takes the same two edges. When the first flop captures the pin high at
edge r, the synchronized reset rises after edge r + 1, and the registers behind
the forced outputs load their first value out of reset at edge r + 2, so those
outputs are low at every edge up to r + 2. The minimum pulse of 4 cycles of the
domain's own clock keeps the synchronized reset low for at least 3 edges, even
when both edges of the pin land in the first flop's setup window, so every flop
behind it sees at least one reset edge.

Each bank takes ``rst_n`` from a register of the top that loads the synchronized
core reset, has no reset of its own and is placed beside the bank. The
synchronizer's output cannot reach the far banks' reset pins within the bank
view's setup time of 561 ps. The banks therefore enter and leave reset one cycle
after the rest of the core domain, with a pulse of the same length. On entry the
top is already in reset during the cycle that the banks still run, so whatever a
bank sends in that cycle is discarded. On release the top runs one cycle while the
banks are still held, and every valid and credit output of the top to a bank is a
register that still holds its reset value in that cycle, so a bank misses no
transfer.

In test mode the bypass releases the synchronizer's output straight from the pin,
while assertion still passes the two flops, and the banks' reset registers follow
one cycle later. The bypass is built from two kit cells, an AND of the pin with
``test_mode`` and an OR of that with the synchronizer's second flop, rather than
from an inferred multiplexer. With ``test_mode`` held at 0 the AND's output is
constant, so case analysis removes the pin's direct path to every flop behind the
synchronizer, and the pin reaches only the first flop. An inferred multiplexer is
merged by synthesis into one complex gate whose pin arcs case analysis cannot block.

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

Both levels have full scan. Each bank has 2 chains and the top has 4 of its own, and
the top brings all 12 out on ``scan_in[11:0]`` and ``scan_out[11:0]``. Chains are
stitched by location after the first global placement and again once the clock tree
is built and the memories hang on it, before the first hold repair. The second
stitch keeps each chain's length, ports, clock and end cells, and splits each clock
domain's flops again by location. It then orders each chain along the tree: the
flops of one leaf clock net follow each other, and a hop between leaves runs from
the later clock at FF to the earlier one, or to one at most 2 ps later by the tree
stage's estimate, over at most 100 um where the order allows. The 2 ps lie under
the slack that such a hop keeps at no skew, less the hold margin and the drift
of the skew from the tree stage to the routed layout (2.8 ps in the bank and
4.9 ps at the top). No chain starts or ends on a synchronizer's first stage or on a
flop whose data come from the other clock domain. No lock-up latch is used. In
shift, both reset pins are
held high and ``test_mode`` passes that level past the reset synchronizers, so no
reset is asserted while their flops shift, and ``scan_en`` opens every clock gate
through the gate's scan enable pin. The banks' resets are synchronous and sit behind
the scan multiplexers of their flops, so the value of the banks' reset registers
does not matter in shift. SRAMs, clock gates and synchronizers sit behind wrapper
modules (``vmu_data_ram``, ``vmu_tag_ram``, ``vmu_replay_ram``, ``vmu_ldq_ram``,
``vmu_sdq_ram``, ``vmu_clock_gate``, ``vmu_sync`` and ``vmu_reset_sync``).

In func mode the scan ports carry constants. The stitching ends every chain of
either level in an AND with ``scan_en`` ahead of its scan output. The top also
ANDs ``scan_in[11:4]`` with ``scan_en`` before the banks' ``scan_in`` pins, and
the banks' ``scan_out`` pins with ``scan_en`` before ``scan_out[11:4]``. With
``scan_en`` held at 0, every ``scan_out`` bit is 0 and no path runs across the die
between a scan port and a bank.

Floorplan
---------

The top is an L: a 3:2 box of W by H whose northeast quarter is the notch for the
vector lane array, which consumes the load data and supplies the store data. The
inner corner lies at (W/2, H/2). Each arm holds two banks, and the top's logic
fills the southwest corner quadrant, a strip of height t between the corner
quadrant and the north-arm banks, and a band of height t along the notch's south
edge.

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
                              store data queue macros by the inner corner
north strip                   return arbiter and load data queue write port
                              at the inner corner, segment buffer, lane load
                              and store port logic
east band                     the east-arm banks' request, return, refill and
                              store nets
============================  ===============================================  ============

Every bank has its pins on its south edge, grouped toward the east end, which
faces the inner corner in both R0 and R180. From that end the groups are the
return port, the credits and status, the fetch and refill control, the request,
the clock, reset and scan pins, the store data and the refill data. The R180 banks
therefore have their pins on their north edge, and all four lead toward the load
data queue write port.

Bank outline
^^^^^^^^^^^^

The bank's core follows from 54% starting utilization, counted as the area of
every instance of the scan-inserted netlist, macros included, over the core area.
The floorplan script counts each plain flop of the netlist at the area of its scan
twin.

=========================  ======  ==================  ===========
Instances                  Count   Size (um)           Area (um2)
=========================  ======  ==================  ===========
data macros, 256x128       4       16.72 x 84.0        5,617.9
tag macros, 64x28          4       14.63 x 6.0         351.1
replay macro, 32x46        1       6.08 x 16.8         102.1
standard cells             14,742  0.17 on average     2,515.5
total                      14,751                      8,586.6
=========================  ======  ==================  ===========

The core is 8,586.6 / 0.54 = 15,901 um2. With the arm fit below, the script sizes
it to 126.522 by 125.820 um (15,919 um2, 53.9%) on the site and row grid. The die
adds a 1.08 um margin on every side and is widened by 0.03 um on the east so that
its width is an odd number of half M5 pitches, which keeps the pins of the R180
copies on the top's M5 tracks. The die is 128.712 by 127.980 um.

The data macros stand in one row along the north side of the core. The two macros
of each half of the data word (one of each block) face a channel of their own,
which carries that half's read multiplexer and write data, and the two halves
stand back to back. The four tag macros hang in a column under the easternmost
data macro, and the replay macro, mirrored, under the third, so that their pins
face each other across the lookup logic near the pin edge.

East band
^^^^^^^^^

Every net of ``u_bank2`` and ``u_bank3`` reaches the corner quadrant through the
east band, because the banks block M1 to M6 below them and M7 runs vertically.
The bank has 922 signal pins. Each bank has 356 nets of its own: the request
valid, operation and address (38), the credits and status (9), the return port
with its credit (266), the fetch port (41), and the refill valid and credit (2).
Both east banks take 558 shared nets: the slot and strobes of the issue register
(39), the store data (256) and the refill beat (263). With 8 clock, reset, scan
and test pins per bank, the band carries 2 x 356 + 558 + 2 x 8 = 1,286 nets.

ASAP7 routes M4 at a 48 nm pitch and M6 at 64 nm, which gives 20.8 + 15.6 = 36.4
horizontal tracks per um, of which about 27 per um are usable after straps, pins
and detours. The band must therefore be 1,286 / 27 = 47.6 um high, and t stays
at 50 um (``BAND_HEIGHT``). The north strip takes the same height, because both
arms are H/2 high. M2 adds horizontal tracks that this count leaves as margin. In
the placed top, 1,563 nets cross the band's west end, the ports' nets and those
between the top's own cells on either side of it, and they take 615 of 1,309
tracks on M2, 589 of 1,052 on M4 and 359 of 789 on M6.

L box
^^^^^

Each arm is W/2 wide and H/2 high, and holds two bank dies of P by Q with a
channel c between them, above or below a strip or band of height t. The arm fit
is therefore 2P + c = W/2 and Q + t = H/2, and the 3:2 box gives
W/2 = 1.5 H/2, so 2P + c = 1.5 (Q + t). In core dimensions, with the 1.08 um
margins and c = 10 um, this gives P = 0.75 Q + 32.2. With P Q = 15,901 um2 the
core comes out at Q = 125.7 um and P = 126.5 um, which snap to the figures above.

The banks' origins sit on a 0.432 um step, the common multiple of the site width
and the M5 pitch, so each arm's channel is 10.392 um, within the limit of 12 um.
The inner corner lies at x = 269.112 um, so W = 538.272 um, and H is W / 1.5
rounded up to whole rows, 359.100 um. The north strip is 50.22 um high and the
east band 50.49 um. The L covers three quarters of the box, 144,966 um2. The
four bank dies take 65,890 um2 of it. At placement the top's own cells and its
eight queue macros (2,060 um2) take about 12,000 um2, so the top's size is set by
the banks and the band, not by its own logic.

The far banks' pin groups lie one bank width and the channel, about 140 um,
farther from the inner corner than the near banks', which is why their request,
refill and return paths take one more register in the top. The load data queue
macros (8.36 by 33.6 um) and store data queue macros (8.36 by 28 um) are taller
than would fit beside the band's routing, so they are placed in the corner
quadrant, 20 um west of the inner corner. The load data queue macros stand in a
row whose top is level with the east banks' pin edge, 2 um below it, and the store
data queue macros in a row 16.2 um under them. In each row two pairs face
channels of their own. The east band's nets thus enter the corner quadrant over
free rows. The mouth of the band, from 10 um inside the corner quadrant to the
east end of ``u_bank2``'s return pins, carries a soft placement blockage, because
every net of the east arm turns into the corner quadrant there and cells placed
there take the M2 to M4 tracks that those nets need.

Pin sides
^^^^^^^^^

===========================  ===================================================
Ports                        Edge
===========================  ===================================================
lane load port               notch's west edge, across the north strip, on M4,
                             handshakes nearest the inner corner
lane store port              notch's west edge, across the north strip, on M6,
                             beside the lane load port
AXI4                         south edge of the corner quadrant, with the
                             handshakes within 12 um of the southwest corner
command, APB, clocks,        west edge of the corner quadrant, with the resets
resets and scan              and the command and APB handshakes 60 to 80 um up
===========================  ===================================================

Each reset pin feeds only the first flop of its domain's reset synchronizer, so its
place on the west edge carries no timing relation to the handshakes.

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
own registers are delayed to match the banks' internal latency. No two cells of
the top's tree stand more than 70 um apart, so that no clock net at the top
spans the arm from its junction to the far bank in one piece, and no leaf
cluster of the top spans more than 60 um. The added stages take the port-to-pin
share to 235 to 259 ps nominal while the bank's own share stays under 250 ps, so
the whole remains within 525 ps. The transition
limits are 150 ps on data nets and 75 ps on clock nets at SS.

The layout flow builds the tree and repairs the routed top against 65 ps on clock
nets at SS, nets behind clock gates included, and the constraints that the
sign-off reads keep the 75 ps limit. The 10 ps cover the difference between the
flow's extraction and the sign-off's, and the clock pins' 60 ps limit at TT,
which a clock pin meets up to about 65 ps at SS. In the bank no clock gate drives
more than 64 registers: a gate with more is copied, and its registers are shared
among the copies by location, so that the tree behind each copy stays within a
small area. The top's gates are not copied, because copies spread over the arms
left gates far from the tree's buffers and cost the input ports setup slack.

The top's ECO stage sizes up the driver of a clock net that its extraction reads
over 65 ps, unless a clock gate drives that net. Where such a driver clocks
registers, the stage then repairs hold to the flow's margin, because the earlier
clock can take the lead of a scan hop that the order left unbuffered (section
"Modes and design for test"). The stage can also trim the skew on the routed layout: a leaf buffer whose
registers all arrive a set time before the median of the top's registers, at SS
with the derates, takes the next smaller size, where its net stays under 70 ps
and the paths that those registers launch keep 25 ps of setup slack. On the tree
of bounded buffer distance the trim is off: the flat skew is set by the banks'
earliest flops against the top's latest registers, which the trim does not move,
and the smaller drivers cost hold slack at FF.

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
                            TT-to-corner ratio of its flops, with an early derate of
                            0.9 in place of 0.95
==========================  ===========================================================

A build-time grade script derives these set-ups from the installed kit, tightens
the Liberty transition limits and confines the clock trunks. It only tightens, so
the kit's decks apply unchanged.

The layout flow repairs setup at SS and hold at FF in one session. Each corner
has a mode of its own, which holds the constraints with that corner's derates as
the sign-off reads them. Beyond the 10 ps of hold uncertainty, the hold repair
keeps a margin for what the sign-off reads below the flow's repair at global
routing:

- Detailed routing lowered the hold slack of the ends that the repair had left
  near its margin by up to 1.9 ps in the bank and 7.6 ps at the top.
- The sign-off's extraction read the worst hold of the same layout up to 0.8 ps
  below the flow's in the bank and 1.5 ps at the top.
- Hold inside a block can read 4 to 6 ps worse when the hierarchy is timed flat,
  which only the bank must allow for.

The hold margin (``HOLD_SLACK_MARGIN``) is therefore 1.9 + 0.8 + 6 = 8.7 ps,
rounded up to 9 ps, in the bank and 7.6 + 1.5 = 9.1 ps, rounded up to 10 ps, at
the top. With the slow corner's derates at FF and margins of 10 and 15 ps, the
sign-off had left +9.4 ps in the bank, +8.9 ps at the top and +10.2 ps in flat
timing.

The grade script takes the median clock-to-output ratio of the kit's flops for
each threshold flavour and scales the SRAM views by the slowest at SS (1.49, RVT)
and the fastest at FF (0.71, RVT). This turns the 218 ps clock-to-output of the
256x128 macro's typical view into an estimated 325 ps at SS, which is more than
the sign-off's minimum margin of 10% (240 ps). Every SRAM timing figure, and every
slack on a path that starts or ends at an SRAM, is therefore an estimate. A cycle
leaves 1,250 - 40 = 1,210 ps after uncertainty, or 1,210 / 1.1235 = 1,077 ps of
nominal delay, which is about 20 to 25 gate levels between flops. After an SRAM
output about 1,077 - 325 = 752 ps of nominal delay remain, so SRAM outputs are
registered before heavy logic.

SLVT cells are at most 25% of the cells of each level, and LVT cells are not
restricted.

Power
-----

The bank's grid ends in M6 straps, which are its supply pins. The top's M8 and
M9 mesh reaches them through M7 vias and feeds the top's own cells through a grid
like the bank's. The top's supply pins are its M9 straps.

=====================  ===============================  =================================
Layer                  Top, over its own cells          Over the banks and queue memories
=====================  ===============================  =================================
M8, M9                 1.6 um straps, 6.4 um pitch      the same
M7                     0.544 um straps, 8.64 um pitch   0.544 um straps, 2.16 um pitch
                                                        over the banks, 4.32 um over the
                                                        memories
M6                     0.288 um straps, 4.32 um pitch   the banks' pins; 2.16 um pitch
                                                        over the memories
=====================  ===============================  =================================

Each bank draws its whole current, 48.5 mW at TT by its own sign-off run, at its
29 M6 pins. On a grid with the M7 straps and the mesh at the pitch of the top's
own cells, most of it ran sideways along those pins to the two M7 straps nearest
each bank's middle, and the top's share of the drop came to 1.4% and 1.6%. The
M7 straps over the banks at a quarter of that pitch and the mesh at half of it
bring it under the 1.0% share.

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

Sixteen entries with no overhead cover exactly R = 128. The overhead is estimated
at about 8 cycles, which asks for 136 / 8 = 17 entries per bank, and 19 with the
reserve of 2 held back from the refill-ahead unit. Without the refill-ahead unit,
the 128 load data queue slots would have to cover R + o plus the hit path, about
145 cycles, and the stream would reach about 88% of the goal. This is the reason
for refill/access decoupling ("Cache Refill/Access Decoupling for Vector
Machines", section "Required Queuing Resources").

The first synthesis counted the bank at each end of the range and at the middle.

=============  =======  ===========
PENDING_LINES  Cells    Flip-flops
=============  =======  ===========
8              12,037   3,130
16             13,171   3,498
24             14,781   3,866
=============  =======  ===========

Each entry costs about 170 cells, so no value in the range reaches the
estimated 25,000 cells per bank, and 24 comes nearest. ``PENDING_LINES`` is
therefore 24. With the reserve of 2, the refill-ahead unit may hold 4 x 22 = 88
lines, which covers R + o up to 176 cycles. The ID field has room for 32 entries,
so no port changes within the range. The workload run measures the sustained
rate at R = 128, and its result is kept with the run records. It programs a
run-ahead distance of 128 lines, which is more than the (R + o) / 2 = 68 lines in
flight and, at 32 lines per bank, far below the 256 lines a bank holds, so the
refill-ahead unit never needs to evict a line it has yet to deliver.

A store stream of full blocks also moves one block per cycle, and three sizes
carry it. The store credits go round in 6 cycles for a near bank and 8 for a far
one (see Credits), and a unit-stride stream sends each bank two blocks every
eight cycles, so ``ST_CREDITS`` = 2 covers the far banks with no cycle to spare.
An entry of the write-through queue is reserved at the issue decision, in cycle
-3. A far bank's store is looked up in cycle 2 and its ``st_credit`` reaches the
queue in cycle 3, so the master takes the address and the data in cycle 4, and the
entry can be reserved again in cycle 5. Each entry is thus held for 8 cycles, and
the 8 entries sustain one store per cycle while each AW and W is accepted in the
cycle in which it is first presented. Every cycle that either waits holds an entry
one cycle longer. A memory that accepts each write's address no earlier than the
cycle after its data gets 10 writes every 11 cycles. The master's AW register
then takes each address a cycle after the store is done, and the entries are
held a cycle longer. The workload run measures the store stream against such a
memory too::

    FIGURE store_mbps_address_after_data N

where N was 23,271 MB/s in the sign-off run ``signoff-clean-9``.

With a write round trip of R cycles from the AW transfer to the B response, a
write holds one of the ``WRITES_OUTSTANDING`` places for R + o cycles. The
master's own overhead o is 3 cycles: the cycle in which it takes the address, the
register of the B response, and the cycle in which the room flag takes the freed
place. At R = 128 a stream needs 131 places, and the 255 places keep AW
transferring every cycle up to R = 252. Beyond that a stream gets 255 writes every
R + 3 cycles.

Figures from the first synthesis
--------------------------------

===============================  ==================  ==================================
Figure                           Plan's estimate     First synthesis and floorplan
===============================  ==================  ==================================
PENDING_LINES                    16                  24
cells per bank                   25,000              14,781
cells at the top, banks          18,000              46,812
excluded
bank core                        17,260 um2          126.522 x 125.820 um, 15,919 um2
bank die                         131 x 132 um        128.712 x 127.980 um
box                              545 x 363 um        538.272 x 359.100 um
L area                           148,600 um2         144,966 um2
east band nets                   1,310               1,286 from the ports
overhead o                       8 cycles            not yet measured
===============================  ==================  ==================================

The top's count is 2.6 times the estimate. Of its 19,242 flip-flops, 8,494 were in
the four return FIFOs of 8 entries, whose entries each hold a 256-bit block with
its slot and error bit. With ``RET_CREDITS`` reduced to 4 (see Credits), synthesis
gives the top about 42,100 cells and 15,800 flip-flops. The top is no partition
with a fixed outline, and the L leaves it about 77,000 um2 beside the banks and
queue macros, so the count does not break the floorplan.

Size at RTL freeze
------------------

The requirements estimate 25,000 cells per bank and 18,000 at the top, about
118,000 in all. Synthesis of the RTL at ``PENDING_LINES = 24`` gives the
following (runs ``synth-bank-4`` and ``synth-top-6`` in the run table).

==============  ==========  =========  ===========
Level           Estimate    Cells      Flip-flops
==============  ==========  =========  ===========
bank, each      25,000      15,356     3,875
top             18,000      59,200     24,973
whole unit      118,000     120,624
==============  ==========  =========  ===========

The bank stays below its estimate because its pending-line entries are the only
part that grows with ``PENDING_LINES``, at about 170 cells each, and 24 entries
is the top of the accepted range. The top is 3.3 times its estimate, for four
reasons. Every queue between the banks and the ports is built from flip-flops
beside its macros: the four return FIFOs, the far-bank link registers and the
write-through queue hold about 8,700 flip-flops. The corner-turn buffer of
segment loads holds two 2,048-bit banks of flip-flops and its lane block register,
about 5,400 flip-flops and 15,500 cells (``segment_buffer_layouts.rst``), which the
estimate did not foresee. The store path holds 255 outstanding writes, whose hold
tables and channel registers take about 1,200 cells. The segment buffer's queue of
128 load commands of 39 bits takes about 4,700 flip-flops and 120 clock gates. The top is no partition with
a fixed outline, and its L leaves room for the count beside the banks and queue
macros, so the count does not break the floorplan. The requirements fix only
the whole unit's size; the sign-off's cell ceilings are 50,000 per bank, twice its
estimate, and 40,000 at the top, since the top holds a load command for every
load data queue slot. The size check allows 1.5 times the ceiling, cells without
buffers and ties: 75,000 per bank and 60,000 at the top, whose 58,829 pass.

Protocol decisions
------------------

The pending-line, replay and refill protocol is model-checked at the message level
and, cycle by cycle, at the level of the bank pipeline. The models, what each
leaves out, the counterexamples that became testbench cases, and the reasons for
each rule are given in the document "Bank protocol models". The bank follows these
rules:

#. The tag of an allocation is written in the next cycle, and no request enters
   the tag read in that cycle.
#. A request that cannot proceed (a store to a pending line, or a load without an
   entry, an eligible way, the fetch register or a replay word) waits in the
   lookup stage, stalls the bank's input, and reads its set's tags again in every
   cycle in which no tag is written.
#. A load takes its return credit as it enters the tag read, and gives it back
   unless it hits.
#. Each macro pair serves a hit read or store write, then a replay read, then a
   refill beat write.
#. A line lands in the cycle after its second beat is written, and its valid flop
   is set at the end of that cycle unless either beat failed.
#. The not-yet-read bit is set at landing only when a probe allocated the entry
   and no demand load merged into it, and set by a probe that hits.
#. Each bank has two refill beat registers, because the R channel delivers a
   line's two beats back to back.
#. A demand miss takes the lowest invalid eligible way, then the pseudo-LRU way
   among valid ways that have been read, then the pseudo-LRU way among
   not-yet-read ways. A probe takes only the first two kinds.
#. An entry is released in the cycle after its last replay has left, never in a
   cycle that merges a load into it.
#. A write counts as outstanding for the fetches of its line from the bank's
   ``st_credit`` until its B response. A fetch may also wait for writes to other
   lines.

Ports and registers
===================

Weka-VMU moves 256-bit blocks between the vector lanes of one vector core and
memory. The control core sends load and store commands on the command port. Load
data leaves on the lane load port and store data arrives on the lane store port,
both in command order and at up to one block per cycle. Lines that the cache
does not hold are fetched over one AXI4 master port, and every store is written
through to memory on the same port. An APB slave port holds the refill-ahead
settings, a status word and sticky error flags.

This document defines what the unit does as seen at its ports. The cache, its
banks and its queues are visible only through the AXI traffic they produce and
through throughput. The internal structure is given in the Weka-VMU
specification.

Conventions
-----------

Every port is synchronous to ``clk`` except the APB ports, which are synchronous
to ``pclk``, and the reset and scan control inputs. A valid/ready transfer takes
place at a rising clock edge at which both valid and ready are high. A sender
that raises valid keeps it and its data unchanged until the transfer, and the
unit does the same on its outputs, except that a core reset withdraws
``lane_ld_valid`` (see Resets). Ready may depend on valid.
Byte lane ``j`` of a 256-bit data bus is bits ``[8j+7:8j]``, and memory is little
endian, so the byte at address ``A`` of a block travels on byte lane
``A mod 32``.

Addresses are 40-bit byte addresses and wrap modulo 2\ :sup:`40`. A block is 32
bytes aligned to 32, and a line is 64 bytes aligned to 64, so a line holds two
blocks. ``PENDING_LINES`` is the number of misses that each bank can track and is
24 in this release (package ``vmu_pkg``).

Clocks and resets
-----------------

=============  ====  =====  ==========================================================
Port           Dir   Width  Function
=============  ====  =====  ==========================================================
``clk``        in    1      core clock, 800 MHz (1.25 ns), also the memory command
                            clock, so AXI4 crosses no clock domain
``pclk``       in    1      APB clock, 100 MHz, asynchronous to ``clk``
``rst_n``      in    1      core-domain reset, active low
``preset_n``   in    1      APB-domain reset, active low
=============  ====  =====  ==========================================================

Each reset pin is asynchronous to both clocks. Its assertion and its release are
both synchronized in its own domain, so neither edge needs a timing relation to
either clock. A reset pulse must last at least 4 cycles of its own domain's
clock, and that clock must run while the reset is asserted. The reset rules,
including each reset alone, are given under Resets below.

Scan
----

=============  ====  =====  ==========================================================
Port           Dir   Width  Function
=============  ====  =====  ==========================================================
``scan_en``    in    1      shift enable, also opens every clock gate
``test_mode``  in    1      releases every reset straight from its pin, past the
                            reset synchronizers
``scan_in``    in    12     scan chain inputs
``scan_out``   out   12     scan chain outputs
=============  ====  =====  ==========================================================

Both ``scan_en`` and ``test_mode`` are held low in functional operation, in
which ``scan_out`` reads 0 and ``scan_in`` is ignored. In shift, ``clk`` and
``pclk`` both run at 100 MHz. The chains are assigned to scan port bits as
follows.

==============  ================================
Bits            Chains
==============  ================================
0 to 3          the top level's own four chains
4, 5            ``u_bank0`` chains 0 and 1
6, 7            ``u_bank1`` chains 0 and 1
8, 9            ``u_bank2`` chains 0 and 1
10, 11          ``u_bank3`` chains 0 and 1
==============  ================================

Bit ``4 + 2b + k`` carries chain ``k`` of bank ``b``. Chain lengths follow from the
scan-inserted netlists.

Command port
------------

================  ====  =====  ===================================================
Port              Dir   Width  Function
================  ====  =====  ===================================================
``cmd_valid``     in    1      a command is presented
``cmd_ready``     out   1      the command queue has room
``cmd_data``      in    128    the command, encoded as below
================  ====  =====  ===================================================

One command is taken per transfer. Commands are executed in the order of their
transfers, and that order is called command order below.

=============  ===========  ==================================================================
Bits           Field        Meaning
=============  ===========  ==================================================================
[0]            op           0 load, 1 store
[2:1]          mode         0 unit-stride, 1 strided, 2 segment, 3 reserved (executed as
                            unit-stride)
[4:3]          ew           element width: 0 for 8, 1 for 16, 2 for 32 and 3 for 64 bits
[7:5]          nf           number of fields minus one, segment mode only (1 to 8 fields)
[15:8]         (reserved)   ignored
[31:16]        length       number of elements, or of segments in segment mode; 0 is legal
[71:32]        base         byte address of the first element
[103:72]       stride       signed byte stride between elements, strided mode only
[127:104]      (reserved)   ignored
=============  ===========  ==================================================================

Below, ``w`` is the element width in bytes (1, 2, 4 or 8), ``E = 32 / w`` is the
number of elements in a block, ``N`` is the length and ``F = nf + 1`` is the number
of fields. In unit-stride and segment mode the low five bits of ``base`` are
ignored, so these commands start on a block boundary. In strided mode the bits of
``base`` and ``stride`` below ``w`` are ignored, so every element is aligned to
its width and never crosses a block.

Blocks at the lane ports
------------------------

A command produces a sequence of lane blocks, the same for a load and a store of
equal fields. A load sends them on the lane load port and a store takes them from
the lane store port. Each mode also defines which memory blocks the command
touches. A memory block is touched only if it holds at least one byte of the
command's elements.

=============  ========================  ===================================================
Mode           Lane blocks               Placement
=============  ========================  ===================================================
unit-stride    ceil(N w / 32)            lane block k is memory block ``base + 32k``, bytes
                                         in memory order
strided        ceil(N / E)               element i (at ``base + i stride``) goes to lane
                                         block ``i div E``, byte lanes from ``(i mod E) w``
segment        ceil(N / E) F             lane block ``gF + f`` holds field f of segments
                                         ``gE`` to ``gE + E - 1``, segment s at byte lanes
                                         from ``(s mod E) w``
=============  ========================  ===================================================

In segment mode, field f of segment s lies at ``base + (sF + f) w``. Segments are
taken in groups of E, and group g occupies the F memory blocks from
``base + 32gF`` upward, which are read or written unit-stride. The unit
corner-turns between the memory order and the lane order.

Bytes of a lane block that no element fills are zero on loads and are ignored on
stores. This covers the tail of the last unit-stride block, the unused lanes of
the last strided block and the absent segments of the last segment group.

A command of length 0 is accepted and produces no lane block and no memory
access. In particular a load of length 0 sends no block with ``lane_ld_last``.

Memory accesses
^^^^^^^^^^^^^^^

A unit-stride or segment load reads each touched memory block once. A strided
load reads the block of each element once per element, so two elements in one
block cost two accesses. A load that misses fetches the whole line.

A unit-stride or segment store writes each touched memory block once, in
ascending address order from base, modulo 2\ :sup:`40`, with one AXI write whose
strobes cover exactly the command's bytes in that block. A strided store writes
each element with its own AXI write of one block, in element order, with ``w``
strobes set at the element's offset in its block. If two elements of one strided
store fall on the same bytes, the later element is written later, so it wins.
Data bytes whose strobe is low have no defined value.

Lane load port
--------------

=================  ====  =====  ==================================================
Port               Dir   Width  Function
=================  ====  =====  ==================================================
``lane_ld_valid``  out   1      a load block is presented
``lane_ld_ready``  in    1      the lanes take the block
``lane_ld_data``   out   256    block data
``lane_ld_last``   out   1      the block is the last of its load command
``lane_ld_error``  out   1      the block's data came from a failed refill
=================  ====  =====  ==================================================

Blocks leave in command order and, within a command, in lane block order,
whatever the order in which the banks produce them. ``lane_ld_error`` is high on
a block when any byte of it would come from a line whose refill ended with an
error response, and the block's data are then all zero. The lanes may hold
``lane_ld_ready`` low for any time. A slot of the 128-slot load data queue holds
one memory block read, so a unit-stride lane block takes one slot, a segment
group takes one slot for each memory block that it touches, and a strided lane
block takes one slot per element. Loads continue to issue while fewer than 128
slots are taken. Behind the queue the unit holds up to two segment groups, whose
slots are already free again. A unit-stride or strided lane block keeps its slots
until the lanes take it, unless it waits in the corner-turn buffer as a group of
one (see Throughput). Let the lanes take k lane blocks of a load and then stall,
and number the load's memory blocks from 0 in address order. No block beyond
block k + 130 of a unit-stride load is then issued, and none beyond block
k + 2F + 128 of a segment load.

Lane store port
---------------

=================  ====  =====  ==================================================
Port               Dir   Width  Function
=================  ====  =====  ==================================================
``lane_st_valid``  in    1      a store block is presented
``lane_st_ready``  out   1      the store data queue has room
``lane_st_data``   in    256    block data
=================  ====  =====  ==================================================

Store blocks are taken in order into a 64-block store data queue and are matched
to store commands in command order, each command taking exactly its number of
lane blocks. ``lane_st_ready`` depends only on room in the queue, so a block may
arrive before, with or after its command is accepted. A store command issues its
blocks to the cache only when its data are in the queue, and commands issue in
order, so the lanes must deliver a store's data without waiting for the load
data of any later command.

AXI4 master
-----------

=================  ====  =====  ==================================================
Port               Dir   Width  Function
=================  ====  =====  ==================================================
``axi_arvalid``    out   1      read address channel
``axi_arready``    in    1
``axi_araddr``     out   40     line address, bits [5:0] zero
``axi_arid``       out   7      ``{bank, entry}``
``axi_arlen``      out   8      always 1 (two beats)
``axi_arsize``     out   3      always 5 (32 bytes)
``axi_arburst``    out   2      always 1 (INCR)
``axi_rvalid``     in    1      read data channel
``axi_rready``     out   1
``axi_rdata``      in    256
``axi_rid``        in    7
``axi_rresp``      in    2
``axi_rlast``      in    1      low on the first beat, high on the second
``axi_awvalid``    out   1      write address channel
``axi_awready``    in    1
``axi_awaddr``     out   40     block address, bits [4:0] zero
``axi_awid``       out   7      always 0
``axi_awlen``      out   8      always 0 (one beat)
``axi_awsize``     out   3      always 5 (32 bytes)
``axi_awburst``    out   2      always 1 (INCR)
``axi_wvalid``     out   1      write data channel
``axi_wready``     in    1
``axi_wdata``      out   256
``axi_wstrb``      out   32
``axi_wlast``      out   1      always 1
``axi_bvalid``     in    1      write response channel
``axi_bready``     out   1
``axi_bid``        in    7      expected 0, not checked
``axi_bresp``      in    2
=================  ====  =====  ==================================================

The port has no lock, cache, protection, QoS, region or user signals. The
interconnect drives its own defaults for them.

Reads
^^^^^

Every read fetches one line as a two-beat burst from the line's base address.
Beat 0 carries the block at the line address and beat 1 the block 32 bytes
above it. ``axi_arid[6:5]`` equals address bits [7:6], the bank that holds the
line, and ``axi_arid[4:0]`` is the index of the bank's pending-line entry, below
``PENDING_LINES``. An ID is never used for a second read before both beats of
its earlier read have been accepted, so at most ``4 * PENDING_LINES`` reads are
outstanding. At most one read of a line is outstanding at a time, apart from
reads left over from before a core reset, and a line is fetched again only after
it has left the cache. Reads may be issued in any order across lines and banks.

The memory may return the beats of different IDs in any order and interleaved,
as AXI4 allows. The two beats of one ID arrive in order, with ``axi_rlast`` low
on the first and high on the second. The unit takes ``axi_rlast`` as the beat's
block within the line and as the end of the read, which frees the ID.
``axi_rready`` may be low for any number of cycles.

Writes
^^^^^^

Every write carries one block: ``axi_awaddr`` is the block address, and
``axi_wstrb`` marks the bytes of the store in that block. All writes use ID 0,
so the memory completes them in order and returns B responses in order.
Writes leave in command order, and within a command in the order given under
Memory accesses, on both channels. AW and W are independent, each valid is held
with its payload until its own transfer, and each channel can transfer in every
cycle. The memory may accept the address and the data of a write in either order
or in the same cycle, and either channel may run ahead of the other. W can be
accepted for up to 9 writes whose AW has not been accepted, and AW for up to 9
writes whose W has not been accepted. A channel that has reached its bound
presents nothing more until the other channel catches up. At most 255 writes are
outstanding, counted from the AW transfer to the B response. ``axi_bready`` is
high except during a core reset (see Resets).

A read and a write of the same line are never outstanding together. A read is
outstanding from its address transfer until its second beat, and a write from
its address transfer until its B response. Transactions left over from before a
core reset are exempt from this rule (see Resets).

Error responses
^^^^^^^^^^^^^^^

``axi_rresp`` and ``axi_bresp`` of 2 (SLVERR) or 3 (DECERR) are errors, and 0
(OKAY) and 1 (EXOKAY) are not. The memory must not return a beat or response
without an outstanding transaction of its ID. The unit's behaviour is then not
specified.

=================  ===================================================================
Response           Outcome
=================  ===================================================================
read error on      The refill of the line has failed. Every load block with bytes
either beat        from this refill, including loads merged into it, is sent with
                   ``lane_ld_error`` high and zero data. The line is not kept in the
                   cache, so the next load of it fetches it again. ERROR bit 0
                   (SLVERR) or bit 1 (DECERR) is set, and both are set if the two
                   beats carry different errors. A failed fetch that no load has
                   used yet (a refill-ahead fetch) sets the bit all the same.
write error        ERROR bit 2 (SLVERR) or bit 3 (DECERR) is set. Nothing else
                   changes. The store counts as done, and a cached copy that it
                   updated keeps the new data.
error after a      Responses that belong to transactions issued before a core reset
core reset         are dropped and set no ERROR bit.
error around a     An error response whose event has not reached the APB domain
reset              when either reset is asserted is lost and sets no ERROR bit.
=================  ===================================================================

Because a failed line is never kept, a memory that fails every read of an
address range gives errors on every load block that touches the range, whatever
the timing. A memory that fails a read only once gives an error to exactly the
loads served by that refill.

APB slave
---------

================  ====  =====  ===================================================
Port              Dir   Width  Function
================  ====  =====  ===================================================
``apb_psel``      in    1
``apb_penable``   in    1
``apb_pwrite``    in    1
``apb_paddr``     in    12     byte address, bits [1:0] ignored
``apb_pwdata``    in    32
``apb_prdata``    out   32
``apb_pready``    out   1
``apb_pslverr``   out   1
================  ====  =====  ===================================================

The port follows the APB protocol without byte strobes. ``apb_pready`` is high in
the access phase, so a transfer has no wait states, except right after
``preset_n`` (see Resets). An access to an unmapped address reads 0, ignores a
write and ends with ``apb_pslverr`` high. Every other access ends with
``apb_pslverr`` low. Unused bits read 0 and ignore writes.

==========  ===============  ======  ==============  ======================================
Offset      Register         Access  Reset value     Bits
==========  ===============  ======  ==============  ======================================
0x00        CTRL             RW      0x0000_0000     [0] ``ra_enable``, refill-ahead enable
0x04        RA_DISTANCE      RW      0x0000_0040     [7:0] run-ahead distance in lines
0x08        RA_RESERVE       RW      0x0000_0002     [4:0] pending-line entries per bank
                                                     kept free of refill-ahead fetches
0x0C        STATUS           RO      0x0000_0000     [0] ``config_landed``, [1] ``idle``
0x10        ERROR            RW1C    0x0000_0000     [0] read SLVERR, [1] read DECERR,
                                                     [2] write SLVERR, [3] write DECERR
0x14        ID               RO      0x564D_5531     constant
==========  ===============  ======  ==============  ======================================

Writes to STATUS and ID are ignored without an error. An ERROR bit is set by the
event and stays set until a write of 1 to it. If an event and a clearing write
meet in one cycle, the bit stays set.

Configuration path
^^^^^^^^^^^^^^^^^^

The core domain uses a copy of CTRL, RA_DISTANCE and RA_RESERVE, the image. Every
completed APB write to one of them sends the whole image to the core domain
through a request-acknowledge handshake. The new image takes effect in the core
once the handshake lands, at most 16 ``pclk`` cycles after the write's access
phase. Each image that the core takes is a whole image, never a mix of two
writes' halves.

A new image changes only how far the refill-ahead unit runs ahead. Commands in
flight are not affected beyond that, and no load data, store effect or order at
the ports depends on when an APB write lands. Fetches already issued complete
normally after ``ra_enable`` is cleared or the distance is lowered. A fetch is
issued once its probe has been sent to its bank.

``STATUS.config_landed`` reads 1 once the core has taken the image after the
last reset of either domain, at most 16 ``pclk`` cycles after the later of the two
resets ends. It reads 0 from an APB reset until then. After a core reset alone it
reads 0 from the moment the core's request for the image reaches the APB domain,
which is at most 16 ``pclk`` cycles after ``rst_n`` rises, until the image has
landed. ``STATUS.idle`` is 1 when the core holds no command, no store data and
no block in flight, and has no AXI transaction outstanding, including
transactions issued before a core reset. STATUS and the ERROR events cross to
the APB domain through the same kind of handshake, so STATUS shows the core's
state of at most 16 ``pclk`` cycles before, and an error response sets its ERROR
bit at most 16 ``pclk`` cycles after its transfer.

Refill-ahead
^^^^^^^^^^^^

The refill-ahead unit walks the queued load commands ahead of the access unit
and fetches the lines they will touch. It numbers the lines of the load stream in
command order, counting a line once for each run of consecutive accesses to it.
It fetches line n only while n is less than ``a + RA_DISTANCE``, where a is the
number of lines that the access unit has reached (issued a load block of), and
only while ``ra_enable`` is 1 and the core holds a landed image. It skips the
lines that the access unit has already reached, so an RA_DISTANCE of 0 holds it.
Stores are not walked and never fetch.

In each bank the refill-ahead unit leaves ``RA_RESERVE`` pending-line entries
free for misses of the access unit, counting its own fetches in flight to that
bank. With RA_RESERVE at or above ``PENDING_LINES`` it never fetches. A fetched
line that no load has read yet is never chosen as a victim by another
refill-ahead fetch, so the unit does not evict lines it has yet to deliver.

Two consequences can be checked at the ports. In a unit-stride load stream from
a line-aligned base, number the blocks and lines of the stream from 0, and let
the lanes have taken k blocks and then hold ``lane_ld_ready`` low. The access
unit then issues no block beyond block k + 130 (see Lane load port) and reaches
no line beyond line (k + 130) div 2, so no line beyond line
(k + 130) div 2 + RA_DISTANCE is fetched, with RA_DISTANCE taken as 0 while
``ra_enable`` is 0. In a stream of segment loads of F fields the same holds
with k + 2F + 128 in place of k + 130. In a bank whose entries are all taken by
refill-ahead fetches, at most ``PENDING_LINES - RA_RESERVE`` reads with that
bank's ``axi_arid[6:5]`` are outstanding.

Cache policy
------------

The cache holds 64 KB in four banks, selected by address bits [7:6]. Each bank
has 64 sets, selected by address bits [13:8], of four ways. Its policy is visible
only through the AXI traffic.

================================  =================================================
Access                            Effect on the cache and on AXI
================================  =================================================
load hit                          no AXI traffic
load miss                         one read of the line, which is then kept (loads
                                  allocate)
load of a line being fetched      merges with the fetch, no second read
store hit, all 32 strobes         the block in the cache is updated, and the store
                                  is written through
store hit, fewer strobes          the line is invalidated, and the store is written
                                  through
store miss                        written through, nothing is allocated
================================  =================================================

A strided store element always has fewer than 32 strobes, so a strided store that
hits invalidates the line. The victim of a miss is a way of the set that holds no
line in the middle of a fetch. Which line is evicted is otherwise not part of the
interface, so a test that counts reads must keep at most four lines of one set
and bank in use.

Ordering
--------

Requests that meet on one address are served in command order, so every load
returns the memory contents as left by all stores before it in command order and
by none after it. Where two requests can meet on one address or resource, the
outcome is as follows.

============================================  ========================================================
Case                                          Outcome
============================================  ========================================================
store after a load, same bytes                the load returns the old data, even when its line is
                                              still being fetched
load after a store, same bytes                the load returns the store's data, from the cache if
                                              the store updated it, else from memory, read after the
                                              write's B response
store after a store, same bytes               the later store's data remain, because writes leave
                                              in command order on one ID
loads of a line that is being fetched         all merge into the one fetch, and each returns the
                                              line's data in its own command position
more loads on one line than can be queued     loads issue as room frees, and the line is still
behind its fetch                              fetched once
store to a line that is being fetched         the store's write leaves only after the read's second
                                              beat, and loads before it return the fetched data
load fetch of a line that an earlier store    the read of a load miss is issued only after the B
writes                                        response of that store's write, also while the write
                                              still waits to be issued. A refill-ahead fetch may
                                              read the line before the store has been issued to its
                                              bank. The store then updates or invalidates the
                                              fetched line.
refill-ahead fetch and a load miss on one     a refill-ahead fetch never evicts a line that a load
set                                           has not read, and waits while no way is free of such
                                              lines. A load miss may evict such a line, and waits
                                              only while every way of the set is being fetched.
                                              Both complete, and no load waits forever.
a line landing while a load of it looks up    the load either merges or hits, and the line is
                                              fetched once
a landed line with loads still queued         the line stays until those loads have read it
behind it
blocks of different banks                     returned to the lanes in command order, whatever
                                              order the banks finish in
reads of different lines                      issue order and return order are free
a read and a write of different lines         their relative order is free
R beats of different IDs                      any order and interleaving is accepted
an APB write during traffic                   lands at a free point, and affects only the
                                              refill-ahead distance and reserve
============================================  ========================================================

Resets
------

Each domain has its own reset, and either may be asserted alone at any time. No
port accepts a transfer while the logic behind it is in reset. Each reset pin is
captured by a two-flop synchronizer in its own domain. Let edge e be the first
rising edge of the domain's clock at which the synchronizer captures the pin
low. This is the first edge after the pin falls, or the next one when the fall
lands in the first flop's setup and hold window. The outputs below go low after
edge e + 1 and stay low at every edge from e + 2 until the reset has ended. A
transfer can therefore still complete at edges e and e + 1, and the reset then
removes its effect like that of any earlier transfer. The logic behind each port
takes its reset values at edge e + 2.

=======================================================  ==========================
Output                                                   Forced low
=======================================================  ==========================
``cmd_ready``, ``lane_ld_valid``, ``lane_st_ready``,     by the core reset
``axi_rready``, ``axi_bready``
``apb_pready``                                           by the APB reset
``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``         never
=======================================================  ==========================

When the pin rises and is captured high at edge r, the logic runs from edge r + 2,
and the forced outputs above are low at every edge up to r + 2. A valid is raised
at edge x when it is high from just after edge x.

The minimum reset pulse is 4 cycles of the domain's own clock (5 ns for
``rst_n`` and 40 ns for ``preset_n``), with the clock running. The unit keeps a
record of its outstanding AXI transactions and its AR, AW and W registers through
a core reset alone. They are cleared only while both resets are asserted
together.

Power-up and reset of both domains
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At power-up every flop of the unit starts at an unknown value, and its outputs
are undefined until the synchronizers have captured the asserted pins, that is
up to edge e + 1 of each clock. Both resets are asserted together for at least 4
``pclk`` cycles, with both clocks running, and may then be released in any
order. The partners of the unit are in reset meanwhile. The AXI interconnect
port is held in its own reset, as AXI's reset rule has it, from no later than the
assertion of the unit's resets until the first of them is released, so it
accepts nothing and ignores the unit's valids. The control
core and the vector lanes ignore ``cmd_ready``, ``lane_ld_valid`` and
``lane_st_ready`` while ``rst_n`` is asserted at power-up, and the APB master
starts no access while ``preset_n`` is asserted.

A later reset of both domains together clears the record, so it must come with a
reset of the interconnect port in the same way. Every output is defined from
edge e + 2 of its clock, when the table above applies. The record and the AR, AW
and W registers are cleared once the APB reset, synchronized in ``pclk``, has also
passed the two-flop synchronizer into ``clk``, at most 3 ``pclk`` and 3 ``clk``
cycles after the later of the two pins falls, which the 4 ``pclk`` cycles of a
reset of both domains cover.

Core reset alone
^^^^^^^^^^^^^^^^

``rst_n`` clears every core-domain state except the record of outstanding AXI
transactions. Commands, queued store data, pending loads and the cache contents
are discarded, and no lane block of a command accepted at or before edge e + 1
appears afterwards. The APB registers keep their values.

The AXI interconnect is shared with other cores and is not reset, so the unit
never withdraws an AR, AW or W that it has presented. Its valid and payload stay
unchanged through the reset, and after it, until its own transfer. No new AR, AW
or W is raised from edge e + 2 until the reset has ended. ``axi_rready`` and
``axi_bready`` are low over the same edges, so no R beat or B response is
accepted during the reset. The unit finishes its own transactions as follows.

* Every read whose AR was raised at or before edge e + 1 is stale, whether the
  AR was accepted before the reset, during it or after it.
  Its beats are accepted after ``rst_n`` rises and dropped, and its ID is not
  used again until both beats have been accepted.
* A write raised on AW or on W at or before edge e + 1 completes with its own
  address, data and strobes, whether its halves are accepted before, during or
  after the reset. A half that was not raised by then is raised after the reset,
  up to 9 addresses of writes whose data went first, or up to 9 data beats of
  writes whose address went first.
* After the reset these remaining halves come first on their channel, in the
  order of the writes, and no half of a new write is raised on that channel
  before them. The memory therefore pairs every address with its own data.
* B responses of those writes are accepted after the reset and dropped. The
  lines of those writes are not fetched until the responses arrive.
* None of these responses sets an ERROR bit.

A store whose write was raised on neither channel by edge e + 1 is discarded and
never written, and nothing of it appears on AW or W. Every store accepted before
the reset is therefore either written in full by its own AXI write or not at all.
After the reset the core requests the image from the APB domain, and the
refill-ahead unit stays stopped until it lands. Loads and stores run normally
before that.

``cmd_ready`` and ``lane_st_ready`` rise no later than 8 ``clk`` cycles after
``rst_n`` rises. A command held valid from the release on is accepted in the
first cycle in which ``cmd_ready`` is high, and executes normally.

APB reset alone
^^^^^^^^^^^^^^^

``preset_n`` returns every APB register to its reset value, so STATUS and ERROR
read 0 and error events that arrive while it is asserted are lost. An image
transfer that was open when it was asserted completes with the old values. When
``preset_n`` rises, the APB domain sends the default image, and the core runs
with it from the moment it lands. Refill-ahead is then disabled, because
``ra_enable`` resets to 0. Traffic continues throughout, and only its speed
changes.

An access that completes at edge e or e + 1 of ``pclk`` completes normally, and a
register that it writes is then returned to its reset value. An APB access may
start in the first ``pclk`` cycle after ``preset_n`` rises. ``apb_pready`` is low
at every edge up to r + 2, so such an access completes at edge r + 3 at the
earliest, and it is otherwise served normally. With ``test_mode`` high the
synchronizer is bypassed, so such an access has no wait state.

Timing at the ports
-------------------

Input and output delays are budgets outside the unit, in the functional mode,
counted from the mean clock arrival at the port registers. Clock insertion delay
therefore does not reduce them.

==============================  ================  =====================================
Ports                           Clock             Outside delay, input and output
==============================  ================  =====================================
``lane_*``                      ``clk``           440 ps
``cmd_*``                       ``clk``           560 ps
``axi_*``                       ``clk``           625 ps
``apb_*``                       ``pclk``          5 ns
every port, in shift            its clock         5 ns (half the 10 ns period)
==============================  ================  =====================================

The budgets assume a ``BUFx2`` driver and a 10 fF load on every port. The reset
inputs are asynchronous, and ``scan_en`` and ``test_mode`` are constant in the
functional mode.

Throughput
----------

The lane load port delivers one block per cycle, which is 32 bytes at 800 MHz or
25,600 MB/s, for unit-stride and segment loads. It does so for lines that hit
and, with the refill-ahead unit enabled, for a stream from memory whose round
trip is up to 128 cycles in load commands of at least 5 lane blocks each. The
command queue holds 8 commands, and the refill-ahead unit reads only those, so
shorter commands leave it too few lines ahead of the access unit to cover the
round trip. A strided load issues at most one element per cycle,
so its lane blocks come at most once every E cycles. Strided loads, and the lane
block after a strided one, have no other stated rate. A command with no block
costs no issue cycle. Stores issue at up to one block or element per cycle. A
unit-stride store stream of full blocks runs at one memory block per cycle,
25,600 MB/s at the lane store port, while the memory accepts each AW and W in the
cycle in which it is first presented and returns B responses within 252 cycles of
the AW transfer.
With a longer write round trip of R cycles the stream gets 255 writes every R + 3
cycles. A memory that accepts each write's address no earlier than the cycle
after its data gets 10 writes every 11 cycles.

Segment loads keep this rate for every element width and field count, and from
one command to the next. The first lane block of a segment group can leave only
once all memory blocks of the group have been read. Where a group that touches B
memory blocks follows a group of L lane blocks and B is larger than L, the port
is therefore idle for B - L cycles before the new group, when the group's memory
blocks are read at one per cycle. A unit-stride lane block that waits in the
corner-turn buffer counts as a group of one here. It waits there when it arrives
while the buffer holds a group. After one that goes straight to the port, the
port is idle for B + 1 cycles before the group.

The workload run measures the load figure. It streams unit-stride loads of 64-bit
elements, 8,192 blocks (256 KB) over four commands of 2,048 blocks, so no line
hits in the cache. It programs CTRL to 1 and RA_DISTANCE to 128 and leaves
RA_RESERVE at its reset value, and the lanes hold ``lane_ld_ready`` high. Its
memory model accepts one read address per cycle and returns the two beats of
each line in consecutive cycles, the second no earlier than 128 cycles after the
read's address transfer. It returns lines in the order of their reads, at most
one beat per cycle. The run prints::

    FIGURE sustained_load_mbps N

where N is the bytes taken at the lane load port from the transfer of block
2,048 to that of block 6,144, divided by that time, in MB/s. The goal is 25,600.

The same run then measures a store stream. It streams unit-stride stores of
64-bit elements, 8,192 full blocks (256 KB) over four commands of 2,048 blocks,
to lines that the cache does not hold, and the lanes offer a store block in
every cycle. Its memory model accepts one write address and one write data
transfer per cycle, independently of each other, and returns the B responses in
order, at most one per cycle, each no earlier than 128 cycles after its write's
address transfer. The run prints::

    FIGURE sustained_store_mbps N

where N is the bytes taken at the lane store port from the transfer of block
2,048 to that of block 6,144, divided by that time, in MB/s. The goal is 25,600.

Segment loads are measured with the load stream's settings and read round trip,
one command for each of the 32 formats (every field count from 1 to 8 at every
element width). Each command covers whole groups, at least 768 lane blocks, in
lines that the cache does not hold. A format's rate is the bytes taken at the
lane load port from the transfer of its lane block 256 to that of its last lane
block, divided by that time. The run prints each format's rate and then::

    FIGURE segment_load_mbps N

where N is the lowest of the 32 rates, in MB/s. The goal is 25,600.

Segment stores are measured in eight formats, one for each field count from 1 to
8, with elements of 64, 32, 16 and 8 bits for 1 to 4 fields and again for 5 to 8
fields, so every field count and every element width is measured. They run at
the store stream's write round trip, with at least 256 lane blocks in each
command. A format's rate is the bytes taken at the lane store port from the
transfer of its lane block 128, after the 64-block store data queue has filled,
to that of its last lane block. The run prints each format's rate and then::

    FIGURE segment_store_mbps N

where N is the lowest of the eight rates, in MB/s. Segment stores are assembled
one element per cycle, so this figure falls short of 25,600 and is a known
shortfall.

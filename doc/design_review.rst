Design review
=============

The plan was reviewed before design work against the requirements alone. The
review worked concrete cases through the plan step by step, recomputed its
budgets and kept only the faults that it could show with a failing case. The
findings fall into ordinary operation (O), limits, errors and mode changes (L),
and budgets (B). Every change made to the architecture later (C) was reviewed
the same way, by working a concrete case through the changed design. Every fix
below is part of the Weka-VMU specification, and each finding has a test or run
that covers it. A second review of the plan, again from the requirements and the
plan alone, gave C10 to C15. Where the specification had already closed a case,
the table says so and names the run that shows it. The changes at RTL freeze
(store streams and segment loads at one block per cycle) were reviewed the same
way, against the requirements, the plan and the specification, and gave C16 to
C19. The plan for the scan order after release 1.1 was read against the released
project and gave S1 to S3.

Bench runs are selected with ``+test=NAME``, and the case names in parentheses
are the testbench cases within the run. ``make model`` runs the message model and
the pipeline model of the bank protocol, and ``make model-faults`` shows each fix
of the models to be needed. The flow and check targets are those of the
Makefile. The results of these tests are kept with the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - The last beat of line L lands while a block of L is in its tag read. The
       tag write slips behind the read, the lookup finds neither the tag nor the
       entry, which has just been released, and L is fetched again into a second
       way.
     - serious
     - The tag is written into the reserved way at allocation. Valid, reserved
       and not-yet-read state are flops read at lookup, and the entry is released
       only after its merged loads have drained.
     - ``make model`` (pipeline model); ``+test=ordering``
       (``landing_race``), a block of one line in every cycle from two before
       to two after its landing, one read per line
   * - O2
     - Load A misses on L and its read leaves, then store S to L writes through.
       The memory serves the write first, and A is replayed with S's data.
     - serious
     - A store to a pending line waits until the refill has landed and the loads
       merged before it have drained, then proceeds as a hit. No write to a line
       leaves while its fetch is outstanding.
     - ``make model`` (message model); ``+test=ordering``
       (``store_after_pending_load``, ``writes_ahead_of_older_reads``), with a
       memory that serves writes ahead of older reads
   * - O3
     - Rows at a 1 KB pitch all map to bank 0. After every entry is taken, issue
       goes on, and the next miss has nowhere to go, so its slot is never
       written. More than 32 loads merged on one line overflow the replay queue
       the same way.
     - serious
     - Requests enter a bank only with a request credit. A load that finds no
       free entry or replay word waits in the lookup stage and stops the bank's
       credits (C3). The refill-ahead unit counts its probes in flight against
       the reserve.
     - ``+test=capacity`` (``every_block_in_one_bank``,
       ``forty_loads_one_pending_line``), checking data and completion
   * - O4
     - Rows at a 4 KB pitch put four pending lines in set 0. From a cold cache two
       of them take the same invalid way, the later refill overwrites the earlier
       line unread, and a hit in flight reads the wrong data.
     - serious
     - The victim way is reserved at allocation, and victim choice skips reserved
       ways.
     - ``make model`` (both models); ``+test=capacity``
       (``victim_reserved``, ``reserved_set_wait``), five pending lines in one
       set
   * - O5
     - In a steady stream, one phase in eight puts both beats of a refill on the
       macro pair that a hit is reading, and RREADY drops for a cycle.
     - minor
     - Each bank has refill beat registers behind refill credits (C2), and a
       refill write yields to hit reads, store writes and replay reads.
     - ``+test=workload`` (``sustained_unit_stride_stream``,
       ``stream_at_shifted_round_trips``), at a round trip of 128 cycles and at
       round trips that shift the phase
   * - L1
     - ``rst_n`` falls between edges with ``cmd_valid`` high and ``cmd_ready`` held
       in a flop. At the next edge the control core sees a completed handshake
       while the queue clears, so the command is lost, and AXI valids stay high
       into reset. A flop behind a closed clock gate is never reset.
     - serious
     - Valid and ready outputs are forced low by the domain's synchronized
       reset (C14), and AXI AR, AW and W are never withdrawn (C12). The clock
       gate enable includes reset. The minimum reset pulse is 4 cycles of the
       domain's clock.
     - ``+test=core_reset`` and ``+test=apb_reset``, every reset asserted
       between edges and the forced outputs checked; ``make check-reset-x``,
       the four-state reset simulation
   * - L2
     - A read of line P is outstanding when ``rst_n`` pulses. After the reset line
       Q reuses P's ID, and P's beats are installed as Q. A stale B response, an
       address accepted without its data and data accepted without their
       address fail the same way.
     - serious
     - The AXI master's record of outstanding transactions is cleared only while
       both resets are asserted. Stale responses are dropped and outstanding IDs
       are not reused. An address or data owed across the reset are completed
       from the AXI request registers, which the core reset does not clear
       (C12).
     - ``+test=core_reset`` (``core_reset_with_reads_and_writes_outstanding``,
       ``core_reset_every_later_load``, ``core_reset_in_stream``), with the
       memory running through the reset, and ``w_first_core_reset``, which
       resets the core while an address is owed to accepted data.
   * - L3
     - After ``preset_n`` alone the registers read back their defaults while the
       core keeps the old distance, and after ``rst_n`` alone the opposite. A
       reset during a transfer can leave a torn value.
     - serious
     - After either reset the core requests the whole register image, and the
       refill-ahead unit waits for it. The source register is held while a
       transfer is open.
     - ``+test=apb_reset`` (``apb_reset_mid_traffic``,
       ``apb_reset_during_register_write``,
       ``apb_reset_during_image_transfer``); ``+test=core_reset``;
       ``+test=apb_traffic`` (``apb_writes_in_traffic``)
   * - L4
     - A demand line X and four prefetched lines share one set. The prefetches
       land first, X may not evict them, its slot is never written and no command
       can advance.
     - serious
     - Victims are reserved at allocation. A probe with no eligible way is not
       allocated and retries, and a demand miss may take a not-yet-read way.
     - ``make model`` (message model, deadlock); ``+test=ordering``
       (``prefetch_set_full``), a 16 KB stride after a pending demand miss
   * - L5
     - X lands with two merged loads queued behind a busy return arbiter. Y's
       refill to the same set evicts X, and X's replays deliver Y's bytes.
     - serious
     - The entry, its way and its ID are released only after the last replay has
       drained.
     - ``make model`` (both models); ``+test=ordering``
       (``evict_before_drain``, ``replays_with_lanes_stalled``)
   * - B1
     - Output delays counted from an ideal edge at the ``clk`` port would leave
       the AXI outputs about 120 ps short.
     - none
     - No fault. The port budgets count from the mean clock arrival at the port
       registers, which must sit within the kit's port-skew window of their mean.
     - ``make signoff``, the sign-off's port budgets and port-register skew at
       the top
   * - B2
     - At a band height of 30 um the east band offers about 820 usable
       horizontal tracks for about 1,300 nets from the east-arm banks, and the
       queue macros do not fit in it.
     - serious
     - The band is 50 um high, and the queue macros are placed in the corner
       quadrant. With the bank's 922 pins the band carries 1,286 nets, which
       need 47.6 um at 27 usable tracks per um. The floorplan scripts size the
       bank die (128.7 by 128.0 um) and the box (538.3 by 359.1 um) from the
       synthesized bank.
     - ``make flow-vmu_top-report``, global-route overflow of the placed top by
       region (none in the east band); ``make check-floorplan-vmu_top``, band
       heights
   * - B3
     - A split of 300 ps in the bank and 250 ps at the top becomes about 615 ps
       with 5% OCV and 7% aging, over the 590 ps limit.
     - serious
     - The nominal budget is 525 ps, 270 ps in the bank and 240 ps at the top.
     - ``make signoff``, timing of both levels at SS with the derates. The
       insertion delay across both levels is not yet measured by a script of
       the project.
   * - B4
     - A 10% margin on the SRAMs' typical views gives 240 ps of clock-to-output
       at SS, where the kit's own flops slow by about 1.49, which gives 325 ps.
     - minor
     - The SRAM views are scaled by the kit's own ratio, and their figures are
       marked as estimates.
     - ``make grade``, whose ratio report gives the scale factors; the
       sign-off's timing and sdc checks
   * - B5
     - A band along the notch's west edge does not fit beside the north-arm
       banks.
     - minor
     - The north strip lies between the corner quadrant and the north-arm banks,
       and lane ports on the notch's west edge stay within its 50 um.
     - ``make check-floorplan-vmu_top``, pin sides of the placed top;
       ``make flow-ci`` for the bank's pin side
   * - C1
     - ``PENDING_LINES`` at the planned 16. A unit-stride stream at a round trip
       of 128 cycles holds each entry for about 136 cycles with the overhead.
       With the reserve of 2 the refill-ahead unit has 4 x 14 = 56 lines in
       flight, 56 x 64 bytes per 136 cycles, about 21,100 MB/s against 25,600.
     - serious
     - ``PENDING_LINES`` is 24, nearest the estimated 25,000 cells per bank
       (14,781 cells), which gives the refill-ahead unit 88 lines.
     - ``+test=workload`` (``sustained_unit_stride_stream``)
   * - C2
     - One refill beat register per bank. Beat 0 of a line is sent to the bank
       and beat 1 follows in the next cycle. Beat 1 waits in the AXI master's R
       register for the credit, which returns three cycles after beat 0 was
       sent (five for a far bank), with RREADY low. Each line then holds the R
       channel for four cycles or more, and a refill stream runs at half rate or
       less.
     - serious
     - Two beat registers per bank (``REFILL_CREDITS`` = 2), written one per
       cycle, the older first. A line's two beats go back to back, and in a
       unit-stride stream the next line goes to another bank, so the R channel
       does not stall.
     - ``+test=workload`` (``sustained_unit_stride_stream``,
       ``stream_at_shifted_round_trips``)
   * - C3
     - The bank stalls in place of entry and replay credits in the access unit.
       Forty loads of one pending line meet 32 replay words. The 33rd waits in
       the lookup stage, the bank's input fills, its request credits stop, and
       the access unit, which issues in order, stops. The line lands, its words
       drain with the return credits that the waiting load leaves (it holds one
       of 4), the waiting load then merges or hits, and the bank resumes.
       A 25th miss in one bank waits the same way for a landing and release.
     - none
     - No fault. The wait depends only on the refill and the return path, never
       on the lanes or on a later request, so it cannot deadlock, and no block
       is lost. Credits in the access unit would need to know at issue whether a
       load hits, merges or allocates, which only the bank's lookup knows.
     - ``+test=capacity`` (``every_block_in_one_bank``,
       ``forty_loads_one_pending_line``, ``load_queue_full``)
   * - C4
     - Store S to line L, which is not cached, finishes in its bank
       (``st_credit``) but waits in the write-through queue behind an older
       store whose bank is still busy. A load of L misses, and with the fetch
       held only from the AW transfer its read leaves first. The memory serves
       the read before the write, and the load returns old data.
     - serious
     - A write counts as outstanding from ``st_credit`` until its B response.
       Both holds act on the fetch in the AXI master's buffer, at the AR
       decision. The write-through queue holds it while a finished store to its
       line waits there, and the master's write list from then until B. If S's
       ``st_credit`` leaves the bank in cycle s, the queue has S done from
       s + 1, and a fetch allocated after S is buffered, and first considered
       for AR, from s + 2.
     - ``make model`` (message model, ``FIX_WF``); ``+test=ordering``
       (``fetch_after_store``, ``writes_ahead_of_older_reads``);
       ``+test=random``, half of its phases with a memory that applies a write
       only with its B response
   * - C5
     - A request that cannot proceed waits in the lookup stage in place of
       returning to the input head. Store S to L reads its tags in the cycle
       of L's allocation, before the tag write, finds the entry pending and
       waits. L lands and the entry is released. Compared with the old tag read,
       S would miss the valid line, write through without updating it, and leave
       stale data for later hits.
     - none
     - No fault. The waiting request reads its set's tags again in every cycle
       without a tag write, so S's compare after the release uses a read made
       after the tag write, hits L and updates or invalidates it. This gives
       every try the fresh tag read that the models' return to the input head
       gives.
     - ``make model`` (pipeline model, ``FIX_O1``); ``+test=ordering``
       (``landing_race``, with a full store at five latencies around the
       landing; ``store_after_pending_load``)
   * - C6
     - The lane store pins on the notch's south edge, in the east band. On the
       first top netlist (45,484 cells) global route after placement overflowed
       5,349 gcell edges, almost all at the mouth of the east band, and
       ``lane_st_data`` nets took part in 2,492 of them: 258 store nets crossed
       the mouth to the store data queue across the east arm's nets.
     - serious
     - The store lane pins are on the notch's west edge on M6, beside the load
       lane pins on M4, within the north strip's 50 um. The queue macros have
       their tops level with the east banks' pin edge, so the band's nets enter
       the corner quadrant over free rows. Overflow fell to 223 edges, 159 in
       the east band.
     - ``make flow-vmu_top-report``, global-route overflow by region;
       ``make check-floorplan-vmu_top``, pin sides
   * - C7
     - Cells drawn into the mouth of the east band. The placer put cells where
       every net of the east arm turns into the corner quadrant, and they took
       the M2 to M4 tracks that those nets need: 271 overflowed gcell edges, the
       mouth 244 tracks over capacity.
     - serious
     - A soft placement blockage covers the mouth, from 10 um inside the corner
       quadrant to the east end of ``u_bank2``'s return pins. Overflow fell to
       47 edges, the mouth's to 13 tracks, and the east band has none.
     - ``make flow-vmu_top-report``, global-route overflow by region and the
       mouth on its own
   * - C8
     - The reset pins at the southwest corner. ``rst_n`` forces
       ``lane_ld_valid`` low through a gate at the inner corner, about 480 um
       away, and that path missed its budget by 42.5 ps.
     - serious
     - The resets and the command and APB handshakes are placed on the west
       edge 60 to 80 um up, between the AXI handshakes at the southwest corner
       and the lane handshakes at the inner corner. The path met its budget,
       and since C14 the pins reach only their synchronizers.
     - ``make flow-vmu_top-report``, the worst paths of the placed top;
       ``make check-floorplan-vmu_top``, pin sides
   * - C9
     - The AXI master raised WVALID only after the AW transfer. A slave that
       waits for WVALID before it raises AWREADY, as AXI4 allows, never
       accepts the address, and the unit deadlocks with its first store.
     - serious
     - AW and W are raised together from the taken store, and each is held
       until its own transfer, also through a core reset (C12). Writes now
       leave at most one every two cycles instead of three.
     - ``+test=basic`` (``stalls_and_gaps``, AWREADY and WREADY each high in
       about half the cycles, independently) and ``+test=core_reset``, with a
       memory model that accepts W ahead of AW and pairs them in order, also
       across a core reset. ``w_first_stall`` in ``+test=core_reset`` holds
       AWREADY low until WVALID has been accepted.
   * - C10
     - Way 2 of a set holds line A. A probe for X misses, takes way 2 and queues
       its tag write, while a strided store stream keeps the single tag port
       busy with one lookup per cycle. X lands, way 2 becomes valid and the
       entry is released, but the tag macro still holds A. A load of A in the
       next cycle finds a valid way, a matching tag and no entry, and returns
       X's data.
     - serious
     - Already handled by the specification. The tag write is made in the cycle
       after the allocation and takes the tag port ahead of every lookup, so it
       is done before the earliest landing, even at a round trip of one cycle.
     - ``+test=victim_race`` (``tag_write_race_stores``,
       ``tag_write_race_hits``, ``tag_write_race_probe``), with checks bound
       into every bank in ``make bench`` that no way is set valid and no entry
       released before its tag write
   * - C11
     - Lines A to E at a 16 KB stride fall into one set. Probes for A to D take
       all four ways, not yet read, and the probe for E finds none. If it waits
       in the lookup stage, the load of A behind it never clears A's bit and the
       bank hangs. If it is retried late, it hits a line already read and leaves
       a not-yet-read bit that no load clears, and four such bits block every
       later probe to the set.
     - serious
     - Already handled by the specification. A probe that finds no way
       completes its lookup and answers with a retry, so the lookup stage never
       holds for a probe. The refill-ahead unit retries it and drops it once
       the access unit has reached its line.
     - ``+test=victim_race`` (``probe_without_way``), in every bank, checking
       that no way is left not yet read once the loads are read and that a
       later walk of the set is probed again; ``+test=ordering``
       (``prefetch_set_full``)
   * - C12
     - A store presents AW and W. The interconnect accepts W first, and
       ``rst_n`` alone forces AWVALID low, against AXI, which keeps VALID until
       READY. After the reset the interconnect pairs the next AW with the old
       W, and every later store writes its predecessor's data. A stalled AR is
       withdrawn the same way.
     - serious
     - The AR, AW and W valid and payload registers are cleared only with the
       record of outstanding transactions, by a reset of both domains, and are
       not forced low at the port. An offered transfer completes during and
       after a core reset, an AR accepted before the reset ends is marked
       stale, and a write leaves with its own address, data and strobes.
     - ``+test=reset_axi_hold`` (``reset_with_address_owed``,
       ``reset_with_write_owed``, ``reset_with_read_address_owed``) and
       ``+test=core_reset``, with a memory model that rejects a withdrawn valid
       or a changed payload and checks each write against its own store
   * - C13
     - A store's AW and W are accepted and its B is outstanding when ``rst_n``
       pulses. With only a write count kept, the first load after the reset
       misses on the same line and its AR leaves. The memory serves the read
       first, the cache takes the old data and keeps them until the line is
       evicted.
     - serious
     - Already handled by the specification. The record keeps the write list
       with each write's line address until its B response, and the core reset
       does not clear it, so the fetch hold at the AR decision covers writes
       from before the reset.
     - ``+test=reset_write_order``, with a memory that applies a write only
       when it sends B
   * - C14
     - ``rst_n`` falls 50 ps before an edge at which ARVALID and ARREADY are
       high. The interconnect still sees the transfer, but the record's input
       has already changed, and the record is not cleared by the reset, so ID 5
       counts as free and its stale beats are later taken as a new line. Static
       timing does not time the asynchronous assertion, and clock-gate enables
       see the same edge.
     - serious
     - Both resets pass through their synchronizers on assertion as well as
       on release. Only the synchronized reset reaches state, the forced
       outputs and the clock-gate enables, as ordinary timed paths. The pins
       reach only the synchronizers' first flops.
     - ``+test=reset_axi_hold`` (``reset_at_read_handshake``,
       ``reset_at_write_handshake``); every reset run checks that no output
       moves when a reset pin falls; the sign-off's crossings check, with each
       pin listed as a synchronized input
   * - C15
     - The top's drop budget runs from its M9 pins to the banks' M6 pins, but
       power is given only for memories, and the top's limits list only its two
       queue memories. Without the banks' current, about 85% of the macro
       power is missing from the top's analysis and it passes by default.
     - serious
     - Already handled by the sign-off set-up. The top's analysis draws each
       bank copy's own sign-off power at its pins (48.5 mW per bank in
       ``signoff-bank-1``, 44.7 mW of it in memories), and the top's levels
       check fails without a passing bank run on the same layout.
     - ``make signoff``, the top's ir and levels checks
   * - C16
     - With AW and W on channels of their own, the interconnect holds AWREADY
       low while it takes W of writes k and k + 1. A core reset then drops the
       addresses of those writes. After the reset the slave pairs the first new
       AW with W of k + 1, so every later write lands with the data of the one
       before, and k + 1 never gets a B, so the hold on its line never ends.
     - serious
     - Either channel runs at most 9 writes ahead of the other. Every write that
       has been sent on one channel only is part of the record that survives a
       core reset, with the half that it still needs, and its other half is sent
       after the reset ahead of any new write. The fetch hold of such a write
       lasts from its store's completion in the bank to its B, across the reset.
       The hold tables and the count of B responses owed are cleared only with
       both resets. This replaces the write list that C13 rested on.
     - ``+test=reset_axi_hold`` (``reset_with_9_w_ahead_of_aw``,
       ``reset_with_9_aw_ahead_of_w``, ``reset_with_4_aw_ahead_of_w``), each
       checking every write's data at its own address and the loads of those
       lines after the reset; ``+test=reset_write_order``
       (``reset_with_writes_outstanding``); ``+test=capacity``
       (``w_ahead_of_address_bound``, ``address_ahead_of_w_bound``,
       ``write_limit_then_address_held``); ``make model``
   * - C17
     - For eight fields of 8-bit elements the corner turn must hold a whole
       group of 2,048 bits before its first lane block can leave, and 4,096 bits
       while the next group fills. A direct multiplexer gives each lane byte
       about 100 sources over the formats, about 17,000 cells with the storage
       near 21,000, against a margin of 12,700 cells below the top's size check
       as it then stood, 54,000, before the store path's additions.
     - serious
     - Four layouts were counted before the RTL was written, and the cheapest
       was built: rows rotated at fill, a row per byte column at drain, a
       rotation by field and a fixed gather by format, 6,688 multiplexer
       equivalents against 14,608 for the direct multiplexer. The top
       synthesizes to 51,072 cells with both changes (``synth-top-5``).
     - ``runs/segment_buffer_layouts.rst``; ``synth-top-4`` and ``synth-top-5``;
       the sign-off's size check
   * - C18
     - The flow's extraction put three clock buffer inputs behind the top's
       clock gates at 75.7 to 81.4 ps at SS, over the 75 ps limit on clock nets,
       and the sign-off's one slew limit for every net does not show it. The
       corner-turn buffer adds more gated groups.
     - serious
     - The tree and the top's ECO stage aim at 65 ps on every clock net, nets
       behind clock gates included, and the bank's clock gates with more than
       64 registers are copied. The project's own check measures every clock
       net of each level at SS with the sign-off's extraction against 75 ps.
     - ``make checks`` (``check-clock-slew-vmu_bank``,
       ``check-clock-slew-vmu_top``); ``runs/clock_nets_ss.rst``
   * - C19
     - The load corner-turn buffer stands behind the load data queue, and
       segment stores are assembled at the store data queue's read port, where a
       lane block may arrive before its command. The turn cannot serve them, so
       segment stores of 8-bit fields stay near 750 MB/s.
     - minor
     - None in the RTL: the requirements name the flop corner turn for segment
       loads only. The workload measures segment stores, and the specification
       and the README state their rate as a known shortfall.
     - ``+test=workload`` (``FIGURE segment_store_mbps``)
   * - S1
     - A lock-up latch on ``clk`` would be a falling-edge sink that the flat
       insertion check cannot time, a latch in the final netlist that the
       sign-off fails without an allow entry, a load whose hold buffers fall into
       the wrong class, and a cell that the scan shift check must pass through,
       while the floorplan check traces the chains on the placed layout, before
       any stitch at the tree stage.
     - serious
     - No latch is used: at the tree stage the ordered chains took 8 hold
       buffers in the bank and 78 at the top, so a latch, whose clock pin
       switches every cycle, pays nowhere. The scan shift check reads the chain
       report of the tree stage and shifts the routed netlists. The floorplan
       check's trace covers the placed chains only.
     - ``make checks`` (``check-scan-vmu_bank``, ``check-scan-vmu_top``,
       ``check-clock-insertion``); the sign-off's structure check;
       ``runs/scan_order.rst``
   * - S2
     - The flow and the sign-off both time the banks by their routed views,
       and only the flat check reads their netlists. The two readings differ in
       both directions, and at the top's port inputs the flow's reference
       register arrived 9.9 ps after the FF mean, where the sign-off's sat on it.
     - serious
     - The flow stays on the views. Each corner's mode refers the port budgets
       to the register nearest the mean at that corner, with that corner's
       derates. The hold gap check joins both readings by endpoint and judges
       every class by the lower one: on the re-stitched top the lowest is
       +10.22 ps, with gaps from -7.22 to +3.88 ps.
     - ``make checks`` (``check-hold-gap``, ``check-flat-timing``);
       ``make checks-bad`` (``check-hold-gap-bad``); the sign-off's timing;
       ``runs/scan_order.rst``
   * - S3
     - The order rests on which leaf arrives later at the tree stage, but the
       routed leaves and the ECO stage move the arrivals by several ps, and a
       hop left unbuffered can lose its lead with nothing to restore it.
     - serious
     - The stated skew of 2 ps lies under what the measured drift leaves
       (2.8 ps in the bank and 4.9 ps at the top), the order is checked again
       just before the first hold repair, and the top's ECO stage repairs hold
       to the flow's margin once it sizes up a leaf driver.
     - ``make checks`` (``check-flat-timing``, shift mode at FF);
       ``make check-flat-timing-vmu_bank``; the sign-off's hold in shift mode;
       ``make flow-vmu_top-figures``; ``runs/scan_order.rst``

Design review
=============

The plan was reviewed before design work against the requirements alone. The
review worked concrete cases through the plan step by step, recomputed its
budgets and kept only the faults that it could show with a failing case. The
findings fall into ordinary operation (O), limits, errors and mode changes (L),
and budgets (B). Every fix below is part of the Weka-VMU specification, and each
finding has a test or run that covers it.

Bench runs are selected with ``+test=NAME``. ``make model`` runs the message model
and the pipeline model of the bank protocol. The table names the covering test of
each finding, and the results of those tests are kept with the run records.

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
     - ``make model`` (pipeline model); ``+test=ordering``, a block of one line in
       every cycle from two before to two after its landing, one read per line
   * - O2
     - Load A misses on L and its read leaves, then store S to L writes through.
       The memory serves the write first, and A is replayed with S's data.
     - serious
     - A store to a pending line waits until the refill has landed and the loads
       merged before it have drained, then proceeds as a hit. No write to a line
       leaves while its fetch is outstanding.
     - ``make model`` (message model); ``+test=ordering``, with a memory that
       serves writes ahead of older reads
   * - O3
     - Rows at a 1 KB pitch all map to bank 0. After 16 misses every entry is
       taken, issue goes on, and the next miss has nowhere to go, so its slot is
       never written. More than 32 loads merged on one line overflow the replay
       queue the same way.
     - serious
     - Requests enter a bank only with a request credit. A load that finds no
       free entry or replay word waits in the lookup stage and stops the bank's
       credits. The refill-ahead unit counts its probes in flight against the
       reserve.
     - ``+test=capacity``, every block in one bank from a cold cache, and 40
       loads of one pending line, checking data and completion
   * - O4
     - Rows at a 4 KB pitch put four pending lines in set 0. From a cold cache two
       of them take the same invalid way, the later refill overwrites the earlier
       line unread, and a hit in flight reads the wrong data.
     - serious
     - The victim way is reserved at allocation, and victim choice skips reserved
       ways.
     - ``make model`` (pipeline model); ``+test=capacity``, five or more pending
       lines in one set
   * - O5
     - In a steady stream, one phase in eight puts both beats of a refill on the
       macro pair that a hit is reading, and RREADY drops for a cycle.
     - minor
     - Each bank has two refill beat registers behind refill credits, and a
       refill write yields to hit reads and store writes.
     - ``+test=workload`` at a round trip of 128 cycles and at round trips that
       shift the phase
   * - L1
     - ``rst_n`` falls between edges with ``cmd_valid`` high and ``cmd_ready`` held
       in a flop. At the next edge the control core sees a completed handshake
       while the queue clears, so the command is lost, and AXI valids stay high
       into reset. A flop behind a closed clock gate is never reset.
     - serious
     - Valid and ready outputs are forced low by the raw reset pin. The clock
       gate enable includes reset. The minimum reset pulse is 4 cycles of the
       domain's clock.
     - ``+test=core_reset`` and ``+test=apb_reset``, each reset asserted between
       edges with a handshake pending; the four-state reset simulation
   * - L2
     - A read of line P is outstanding when ``rst_n`` pulses. After the reset line
       Q reuses P's ID, and P's beats are installed as Q. A stale B response and
       an address accepted without its data fail the same way.
     - serious
     - The AXI master's record of outstanding transactions is cleared only while
       both resets are asserted. Stale responses are dropped, outstanding IDs are
       not reused, and an orphaned address gets a W with zero strobes.
     - ``+test=core_reset``, reset with reads and a write outstanding while the
       memory keeps running, then every later load checked
   * - L3
     - After ``preset_n`` alone the registers read back their defaults while the
       core keeps the old distance, and after ``rst_n`` alone the opposite. A
       reset during a transfer can leave a torn value.
     - serious
     - After either reset the core requests the whole register image, and the
       refill-ahead unit waits for it. The source register is held while a
       transfer is open.
     - ``+test=apb_reset`` and ``+test=core_reset``, each domain reset alone in
       mid-traffic with every register read back, and a reset during a register
       write; ``+test=apb_traffic``
   * - L4
     - A demand line X and four prefetched lines share one set. The prefetches
       land first, X may not evict them, its slot is never written and no command
       can advance.
     - serious
     - Victims are reserved at allocation. A probe with no eligible way is not
       allocated and retries, and a demand miss may take a not-yet-read way.
     - ``make model`` (message model, deadlock); ``+test=ordering``, a 16 KB
       stride after a pending demand miss
   * - L5
     - X lands with two merged loads queued behind a busy return arbiter. Y's
       refill to the same set evicts X, and X's replays deliver Y's bytes.
     - serious
     - The entry, its way and its ID are released only after the last replay has
       drained.
     - ``make model`` (pipeline model); ``+test=ordering``, lanes stalled while
       replays are pending
   * - B1
     - Output delays counted from an ideal edge at the ``clk`` port would leave
       the AXI outputs about 120 ps short.
     - none
     - No fault. The port budgets count from the mean clock arrival at the port
       registers, which must sit within the kit's port-skew window of their mean.
     - the sign-off's timing checks at the top
   * - B2
     - At a band height of 30 um the east band offers about 820 usable
       horizontal tracks for about 1,300 nets from the east-arm banks, and the
       queue macros do not fit in it.
     - serious
     - The band is 50 um high, the bank and box are refitted (131 by 132 um and
       545 by 363 um), and the queue macros are placed in the corner quadrant.
     - global-route overflow of the first top placement, per region
   * - B3
     - A split of 300 ps in the bank and 250 ps at the top becomes about 615 ps
       with 5% OCV and 7% aging, over the 590 ps limit.
     - serious
     - The nominal budget is 525 ps, 270 ps in the bank and 240 ps at the top.
     - the insertion and skew script, on flat timing at SS with derates
   * - B4
     - A 10% margin on the SRAMs' typical views gives 240 ps of clock-to-output
       at SS, where the kit's own flops slow by about 1.45, which gives 316 ps.
     - minor
     - The SRAM views are scaled by the kit's own ratio, and their figures are
       marked as estimates.
     - the constraints, and the sign-off's timing and sdc checks
   * - B5
     - A band along the notch's west edge does not fit beside the north-arm
       banks.
     - minor
     - The north strip lies between the corner quadrant and the north-arm banks,
       and lane ports on the notch's west edge stay within its 50 um.
     - the floorplan and pin-side check in CI

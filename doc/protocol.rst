Bank protocol models
====================

The pending-line, replay and refill protocol of a bank is checked with two
Murphi models before the bank's RTL is written. The message model
(``protocol/message.m``) follows the messages between the bank, its pending-line
table, the replay queue and an AXI interconnect that may reorder them. The
pipeline model (``protocol/pipeline.m``) follows a near bank clock by clock, with
the tag macro, the state flops, the pending-line table, the replay queue and the
refill beat registers. Both are explored exhaustively by the rumur model checker
at the smallest size at which requests collide.

Each fix of the design review that the models cover is a Boolean constant
(``FIX_O4 : true``). ``make model`` runs both models with every fix on and passes
only if neither finds an error. ``make model-faults`` turns each fix off in turn,
in a copy under ``build/protocol/faults/``, and passes only if every such variant
ends in a counterexample. A run longer than 300 s counts as a failure.

Message model
-------------

The model holds one bank with one set of two ways and three lines that map to
that set. Loads, stores and refill-ahead probes enter the bank in command order
through one input register, which stalls while its request cannot proceed.

=====================  =====================================================
Item                   Size or behaviour
=====================  =====================================================
ways, lines            2 ways, 3 lines of the same set
pending-line entries   2, of which 1 is kept free for demand misses
replay slots           2
commands               4 loads, 2 stores (full or partial strobes), 2 probes,
                       to any line in any order
AXI reads              one per entry (the ID), served in any order against
                       each other and against writes, each with or without an
                       error response
AXI writes             one ID, so served and answered in issue order
fetch hold             exact, or in a second start state coarse, holding
                       every fetch while any write is outstanding
refill                 two beats per line; the value is taken when memory
                       serves the read
data                   a line holds a small integer, the number of the latest
                       store to it
=====================  =====================================================

A load hits a valid line, merges into the live entry of its line, or allocates
an entry and a victim way. A store waits while its line has a live entry, then
updates a valid line (full strobes) or invalidates it (partial strobes), and
leaves as an AXI write. A probe that hits sets the line's not-yet-read bit, a
probe that finds its line pending does nothing, and a probe that misses
allocates only when more entries than the reserve are free and a way is neither
reserved nor not-yet-read. Otherwise the probe is dropped, to be sent again by
the refill-ahead unit. A fetch leaves only when no write to its line is
outstanding. The hold in the design may also hold a fetch for writes to other
lines, so the model starts once with the exact hold and once with its coarsest
form, in which a fetch waits while any write is outstanding. Beat 0 is written
into the reserved way, beat 1 lands the line, the merged loads drain from the
replay queue in any order, and the entry is released after the last of them.

The model leaves out the access unit's credits (a full table or replay queue
stalls the input instead), the LRU state (the victim is any eligible way), the
return arbiter and load data queue, the other banks and sets, and every
handshake's timing. With one bank it cannot show a hold across banks, which the
design excludes by comparing the bank bits (see the specification, section
"Write-through queue and AXI master"), and of the partial hashes between the
exact and the coarsest hold it checks none. A model with every partition of the
three lines into buckets ran past the 300 s limit (15.8 million states before its
liveness proof), so it was cut down to these two forms. Resets, and the writes
kept across a core reset, are not modelled.

Pipeline model
--------------

The model is a near bank, and one rule firing is one clock edge. The request,
the victim way and the return credit of each cycle are chosen freely, and the
AXI side (fetch accepted, read served, beat delivered to a beat register, write
served, write response) moves between edges.

=====================  =====================================================
Stage or table         Contents
=====================  =====================================================
tag read               the request whose address the tag macro samples
lookup                 tag compare against the flops, pending-line lookup
                       and allocation in one cycle; a hit reads the data
                       array at the end of the cycle
tag macro              one port, read by the tag read stage or written
valid, reserved, NYR   flops, read in the lookup stage
pending-line table     2 entries with line, way, probe and merged flags;
                       an allocation is visible to the next cycle's lookup
replay queue           merged loads with their entry and way
refill beat registers  2, written into the data array only in a cycle with
                       no hit read, store write or replay read
=====================  =====================================================

The checked size is 2 ways, 3 lines of one set, 2 entries with a reserve of 1,
2 loads, 1 store and 1 probe. The same model with 3 loads and 1 probe took
283 s (3,181,786 states), too near the limit, and with 3 loads and no probe
336,244 states in 24 s. Both passed. The model leaves out errored refills
(covered by the message model), the far banks' retiming registers, the stages
after the data read (they change no protocol state), the replay queue's read
latency, and the split of the data array into two macro pairs, so a beat
yields to every data array access rather than only to those on its own pair.

Properties
----------

Both models check the same four properties.

========== ===============================================================
Property   Check
========== ===============================================================
ownership  a line is valid in one way at most; every live entry owns a
           reserved way that no other live entry holds; one live entry per
           line; a pending line is held in no way but its reserved one; the
           pipeline model also stops on a fetch of a line that is present
data       every load returns the value of the latest earlier store to its
           line in command order, unless its refill failed; every valid way
           holds that value
order      with no write outstanding, memory holds the latest store of every
           line in command order
deadlock   from every reachable state, a state is reachable in which every
           issued load has completed (a rumur liveness property); the message
           model also reports a state with no enabled rule as a deadlock
========== ===============================================================

A message that its receiver does not expect stops the run as an error: a refill
beat for an entry that is not fetching, a fetch whose ID is still outstanding,
and a replay that reads a way which no longer holds its line.

Results
-------

Both models pass with every fix on. The command was ``make model`` (rumur
2025.02.02, verifier compiled with ``cc -O2 -mcx16``, 4 threads, deadlock
detection ``stuck``). The times are the verifier's own and include the
liveness proof. The whole target took 134 s with compilation.

========  ==========  ============  ======
Model     States      Rules fired   Time
========  ==========  ============  ======
message   3,159,690   11,848,579    91 s
pipeline  559,402     4,681,690     35 s
========  ==========  ============  ======

``make model-faults`` took 70 s, and every variant ended in a counterexample.
The first error that a variant reports depends on the order in which the
threads explore, and differs between runs.

========  ==================  =================================================
Model     Fix turned off      First error reported
========  ==================  =================================================
message   ``FIX_O2``          a valid way holds the latest store
message   ``FIX_WF``          a valid way holds the latest store
message   ``FIX_L4``          deadlock
message   ``FIX_O4``          a live entry owns its reserved way
message   ``FIX_L5``          replay reads a way that no longer holds its line
pipeline  ``FIX_O1``          second fetch of a line that is present
pipeline  ``FIX_O4``          a live entry owns its reserved way
pipeline  ``FIX_L5``          replay reads a way that no longer holds its line
========  ==================  =================================================

Counterexamples
---------------

``FIX_O2``, a store to a pending line waits (message model)
   Load A of line L allocates and load B of L merges. A partial store S to L
   does not wait. It finds no valid copy and its write leaves while the fetch
   of L is outstanding. Memory serves the read first, and L lands valid with
   the value from before S, so every later load of L hits stale data. With
   the write served first, A and B would return S's value instead.

``FIX_WF``, a fetch waits for a write to its line (message model)
   A store to line L, which is not cached, writes through. A load of L misses
   and its fetch leaves while the write is outstanding. Memory serves the read
   first, and L lands without the store. With the fix off the fetch ignores
   writes in both forms of the hold.

``FIX_L4``, a demand miss may take a not-yet-read way (message model)
   Line L1 is loaded and read, and a probe hit then marks it not yet read. A
   probe of L0 takes the other way and lands unread. A demand load of L2
   finds no way it may take and stalls the bank input, and the loads that
   would read L0 and L1 are behind it. No rule is enabled.

``FIX_O4``, victim choice skips reserved ways (both models)
   From a cold cache, loads of two lines of one set miss in consecutive
   cycles. The second lookup still sees both valid flops clear and takes the
   way that the first has just reserved. The later refill would overwrite the
   earlier line unread.

``FIX_L5``, the entry is released after its last replay (both models)
   Loads of L1 and L2 take both ways, and L1 lands with its load waiting in
   the replay queue for a return credit. Its entry and reservation are
   released at landing, so a partial store to L1 no longer waits and
   invalidates the way. The replay reads a way that no longer holds L1. A
   refill of another line into the freed way fails the same way.

``FIX_O1``, the tag is written at allocation (pipeline model)
   With the fix off the tag is written at landing and yields to tag reads.
   Load A of L allocates, load B merges, and a store to L goes round the
   input while L is pending. L lands and the entry is released after A and B
   drain, but the store's own retries keep the tag port busy, so the tag write
   has not happened. The store's lookup finds neither the tag nor an entry,
   and it writes through without updating the valid line. A load in the
   store's place would fetch L a second time.

Decisions
---------

The following rules were not fixed by the plan. They were chosen while the
models were written, and both models hold them.

#. The tag is written into the victim way when the entry is allocated. The
   write takes the tag port in the next cycle, and no request enters the tag
   read in that cycle. A hit needs the valid flop as well as the tag, and the
   valid flop is cleared at allocation and set at landing, so a tag read on
   either side of the write is harmless.
#. A store that finds its line pending, and a demand miss that finds every
   way reserved, wait, and the bank input issues nothing else until they
   proceed. Each try must compare a tag read made after the last tag write. A
   request that compared the tag read before the allocation's tag write could
   miss the line after it has landed. The models send the waiting request back
   to the head of the bank input, so that it passes the tag read again on every
   try. The bank keeps it in the lookup stage instead and reads its set's tags
   again in every cycle in which no tag is written. Both forms give every try a
   fresh tag read, so the models cover the bank's form. The bank holds a demand
   miss the same way when it finds no free entry, no free fetch register or no
   replay word.
#. A load leaves the bank input only with a return credit in hand, so the
   lookup stage never stalls for a return credit. The bank takes the credit as
   the load enters the tag read and gives it back in the lookup cycle unless
   the load hits.
#. The entry is released in the cycle after its last merged load has drained,
   and never in a cycle in which the lookup stage merges a load into it.
   Because the valid flop is set at landing, only a line whose refill failed
   can take such a merge.
#. An entry may be released while a store to its line waits. The store's next
   lookup then hits the landed line, or misses it if the refill failed.
#. The not-yet-read bit is set at landing when a probe allocated the entry and
   no demand load merged into it, and set by a probe that hits a valid line.
   It is cleared by a demand load that hits, and by allocation or
   invalidation of the way.
#. A probe that finds its line pending, before or after landing, does nothing
   and reports done without a retry. A probe that hits a landed line whose
   merged loads are still draining sets its not-yet-read bit.
#. A refill that fails on either beat never makes the line valid. Its merged
   loads, and loads that merge before the entry is released, return zero data
   with ``ret_error``. The way is left invalid when the entry is released, so a
   waiting store then misses and only writes through, and a later load fetches
   the line again.
#. Among eligible ways, a demand miss takes the lowest invalid way, then the
   way that the set's tree pseudo-LRU bits point to among the valid ways that
   have been read, then the one they point to among the not-yet-read ways. A
   probe takes only the first two kinds. The models take any eligible way, so
   every order is covered.
#. A write counts as outstanding from the cycle in which the bank completes
   the store (``st_credit``) until its B response. A fetch whose line matches
   a counted write waits in the AXI master's fetch buffer, where AR is
   decided. Until the master takes the write's address, the top's
   write-through queue holds the buffer, and from then until the B response
   the master's hold tables hold it. Both may also hold a fetch for a write to
   another line, the queue only within the fetch's bank, and a fetch held so
   waits at most until that write's B response.
#. The data array serves, in order of priority, a hit read or store write,
   one replay read, and one refill beat write per cycle.
#. A line lands in the cycle after its second beat is written into the data
   array, in either order of the beats. Its valid flop is set at the end of
   that cycle unless either beat carried an error, and its merged loads become
   ready to drain. A load that merges in the landing cycle is ready at once.
#. Each bank has two refill beat registers, each freed by a credit when its
   beat is written, because the R channel delivers a line's two beats back to
   back. The older beat is written first, one beat per cycle.

The models leave out the timing of the last two rules. In both models a beat is
written into its way at some later step, and the line lands with its second
beat.

Testbench cases
---------------

Addresses are given by line. Lines of one set and bank lie 16 KB apart.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Stimulus at the top-level ports
   * - ``landing_race``
     - A load of line L, then single-block loads and a full store
       to L issued every cycle from two cycles before to two cycles
       after L's last R beat, with a fixed memory latency that is
       stepped by one cycle over five runs. Exactly one AR per line,
       and the loads after the store return its data.
   * - ``victim_reserved``
     - From a cold cache, loads of five lines of one set back to
       back, with memory answering the reads in reverse order. One
       AR per line, correct data, every load completes.
   * - ``store_after_pending_load``
     - Load of L (miss), full store to L, load of L. The memory
       model serves any write ahead of older reads. The first
       load returns the old data, the last the new data, and AW for
       L leaves only after L's last R beat. Repeated with a partial
       store.
   * - ``fetch_after_store``
     - Store to L, which is not cached, then a load of L. The memory
       model delays B and would serve a read ahead of the write.
       AR for L leaves only after the B response, and the load
       returns the store's data.
   * - ``prefetch_set_full``
     - Refill-ahead on with a large distance. A demand load of X
       with a long memory latency, followed by loads of four lines
       at a 16 KB stride from X, so that their probes land first.
       Every load completes with correct data.
   * - ``evict_before_drain``
     - Two loads of L (both blocks) while ``lane_ld_ready`` is held
       low, so their replays wait. Then a load of another line of
       L's set and a partial store to L. After ``lane_ld_ready``
       rises, both loads return L's old data.
   * - ``probe_pending_line``
     - Refill-ahead on. A demand miss to L is outstanding when the
       probe of L arrives. Exactly one AR for L.
   * - ``refill_error_store``
     - Two loads of L and then a full store to L, with RRESP SLVERR
       on beat 1 of L's refill. Both loads return zero data with
       ``lane_ld_error``, the store writes through, and a later
       load of L issues a second AR and returns the store's data.
   * - ``partial_store_hit``
     - Load of L, then a partial store to L, then a load of L. The
       second load issues a new AR and returns the merged bytes.
   * - ``reserved_set_wait``
     - Loads of five lines of one set with a long memory latency,
       so the fifth finds every way reserved. It completes after
       the first landing drains, with correct data.

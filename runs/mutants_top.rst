Mutant check of the top
=======================

``signoff run signoff/vmu_top.toml --only mutants -j 4`` draws 30 mutants over
all of the top's RTL and 20 more in control logic, and runs the nine runs of the
top-level testbench on each. The bars are 26 of 30 and 14 of 20 caught.

Results
-------

=========================================  ===========  ============  ===============================
Run                                        All          Control       Survivors
=========================================  ===========  ============  ===============================
before these cases (RTL of 00:47)          25 of 30     14 of 20      11, listed below
first three cases (0769c03, RTL 2f9159a)   29 of 30     20 of 20      write-through queue gate enable
all cases (344977e)                        30 of 30     20 of 20      none
store registers case (69d6a99)             30 of 30     20 of 20      none, 12 of them by a hang
stall watchdog (b2a8f47)                   30 of 30     20 of 20      none, no hang
reset and AXI changes (5f7ace1)            29 of 30     20 of 20      11, 98
slot error case (df52edd)                  29 of 30     20 of 20      11
cases for 109 and 20 (frozen RTL)          30 of 30     19 of 20      93
=========================================  ===========  ============  ===============================

From 344977e on, the write-through queue's clock gate mutant was set aside by
rule and drawn again, and two control mutants on the reset of ``valid_q`` in
``u_bank3`` were proved equivalent from a start of zeros and replaced. The RTL
did not change between 344977e and b2a8f47. At 69d6a99 the check ran the APB
traffic run first, and 12 mutants that stop the unit were counted as hangs
there: that run waits on a full command queue, so it went on until the
simulator's 11 s limit. The testbench now ends a run after 10,000 cycles in
which work is outstanding and no port transfers, and at its 40th failure, and
the same mutants then fail in about a second. The last report's lines::

  PASS  mutants      2 of 2 items passed, 583 s
          note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The draw follows each expression's text, so the RTL changes of 94316b2 moved
some draws (the refill-ahead age bit and the pending word count bit 5 of the
first draw are not drawn in the later ones). Both were checked against the
first draw's mutated netlist or a copy of the RTL with the fault put in, as
noted below.

Survivors of the first draw
---------------------------

=====  ==============================================  ============================================
No.    Mutant                                          Outcome
=====  ==============================================  ============================================
0      ``u_bank2`` entry 18 ``push_here`` stuck at 0   caught by ``every_pending_entry``: the full
                                                       store overtakes the entry's merged loads
4      ``u_bank3`` ``way_lru[1]`` stuck at 0           caught by ``victim_order``
12     refill-ahead ``f_age`` bit 4 of bank 3,         caught by ``probe_retry_resend`` on a copy
       table slot 0                                    of the RTL of 94316b2 with the fault put in,
                                                       not on the first draw's older netlist; not
                                                       drawn again
13     write-through queue entry 6 gate enable,        not observable: the entry's flops are read
       reset term                                      only by a take, which needs the entry live
                                                       and done, so after a load has clocked them;
                                                       set aside by rule in the final draw
29     ``u_bank1`` pending words of entry 13, bit 5    caught by ``victim_order`` on the first
       stuck at 1                                      draw's netlist (the entry is never released
                                                       and keeps its way reserved); not drawn again
94     refill-ahead resend of bank 0                   caught by ``probe_retry_resend``: the lines
                                                       behind the retried line are not fetched
98     ``u_bank3`` entry 21 word count increment       caught by ``every_pending_entry``
99     ``u_bank1`` entry 20 ``pop_here``               caught by ``victim_order`` and by the hang
                                                       of ``every_pending_entry``'s stores
104    ``u_bank3`` set 3 LRU bit 1 update              caught by ``victim_order``
107    ``u_bank2`` failed flag read of entry 17        caught by ``every_pending_entry``
108    ``u_bank2`` ``probe_retry`` inverted            caught by ``probe_retry_resend``
=====  ==============================================  ============================================

Cases added
-----------

``victim_order`` (capacity run) fills every set of every bank, the sets of even
and odd bit count apart, and in four rounds makes each way in turn both the least
recently used and the way that the tree pseudo-LRU bits point at, so that a new
line must evict exactly that way's line. Every line must be read once.

``every_pending_entry`` (capacity run) misses on 24 lines of each bank at once
into an empty pending-line table, so the AXI ID must name entry k for line k.
In twelve rounds every entry gets four merged loads followed by a full store
that must wait for the release, and a failed refill in a row where no other bank
fails, because a failed line of another bank in the same lane block hid the
first version's error. A partial store to every line waits for each release.

``tag_bits`` (capacity run) loads four lines into one set of each bank with tags
of all ones and all zeros but two bits, and loading them again must hit.

``probe_retry_resend`` (ordering run) holds the access unit with withheld store
data while line 24 of the walk finds its set full of unread prefetched lines.
The line must not be fetched until the access unit has read that set, and it and
the four lines behind it must be fetched before the access unit moves on.

``run_ahead_reserve`` (ordering run) now walks each bank alone at reserves 0 to
22, in steps that put the last free entry in each group of four, and requires
exactly 24 less the reserve reads outstanding, and no fetch of the next line of
the set that holds the last four unread prefetched lines.

``core_reset_store_registers`` (core reset run) loads, stores in full and loads
again one block of each bank after each of two resets, and the second round must
fetch the lines again, because the reset discards the cache.

The pseudo-LRU bits and the pending word counts cannot show a core reset that
they missed. After a reset, a victim choice among valid ways reads only the bits
that the fills of those ways have written, and an entry's word count is loaded
at its allocation.

Each new check was seen to fail on a bad input: on the mutants above, and on
copies of the RTL with a reversed free-entry choice (the ID check), with the
not-yet-read bit ignored by probes (the check of the unread set), with one more
entry kept back in bank 1 (the exact reserve) and with valid bits kept through a
core reset (the fetch after the reset). The nine runs take about 6 s together,
against 4.6 s before.

Draw after the reset and AXI changes
------------------------------------

The synchronized reset assertion and the AXI request registers that outlive a
core reset (5249ee7) moved the draw. The run of 5f7ace1 left two survivors::

  PASS  mutants      2 of 2 items passed, 690 s
          note: survivor 11 (all): rtl/vmu_write_queue.sv:63: '!rst_n' stuck at 0, in the logic of u_write_queue.g_entry[6].u_gate.enable
          note: survivor 98 (control): rtl/vmu_load_queue.sv:75: 'marked_slot == SLOT_W'(i)' stuck at 0, in the logic of u_load_queue.failed

Mutant 98 never writes the failed flag of load data queue slot 103, so a block
from a failed refill that is read through that slot leaves with
``lane_ld_error`` low. The error cases were too short to reach that slot. The
new case ``read_error_in_every_slot`` (axi_errors run) loads 130 blocks in a
row from a range that fails every read, so every slot delivers a failed block,
each with ``lane_ld_error`` high and zero data, and the ERROR register must show
the SLVERR. On a copy of the RTL with the mutant put in, the run fails with::

  FAIL t=2709.375 ns, case read_error_in_every_slot: lane load block 25 of command 17: expected last 0 error 1 data 0000…0000, seen last 0 error 0 data 0000…0000

and it passes on the RTL. The check of df52edd caught mutant 98.

Mutant 11 is the same reset term of the write-through queue's entry 6 gate that
the first draw set aside (mutant 13 there), and it stays a survivor. Its three
registers (``value``, ``bank``, ``order``) have no reset of their own, every
reader needs ``live[6]``, the reset clears ``live[6]``, and only a load sets it
again, which opens the gate and loads the registers on the same edge. What the
registers hold between a reset and the next load therefore reaches no port. A
copy of the RTL with the mutant put in passes all twelve runs. The sign-off's
equivalence search gave no verdict on a design of this size, so the mutant is
counted as a survivor rather than replaced.


Run at RTL freeze
-----------------

The whole sign-off of the frozen RTL (``signoff-top-4``, 51a04fd) caught 29 of 30
and 18 of 20, with one mutant proved equivalent and replaced. Three survived::

  20,all,survived,,rtl/vmu_reset_sync.sv:22: u_preset_sync.rst_pin_n stuck at 0 at pin A of u_preset_sync.u_bypass
  93,control,survived,,"rtl/vmu_corner_turn.sv:178: '!rst_n' stuck at 0, in the logic of u_segment.u_turn.g_fill[3].u_gate.enable"
  109,control,survived,,"rtl/vmu_access_unit.sv:148: '!spare_assemble' inverted, in the logic of u_access.spare_reads"

Mutant 109 removes the segment store assembly's wait for a store block held in
the spare candidate register (8837e6c). Only the random run with seeds 5 and 20
reached that case when 8837e6c was made, and the bench runs seed 1, so no run
showed it. The case ``segment_store_behind_waiting_store`` (ordering run) stalls
the lanes and sends a unit-stride load of 129 blocks, whose last block then
waits for one of the 128 load data queue slots, a one-block unit-stride store
behind it and a segment store of 40 segments of eight 16-bit fields. The lanes
resume after 400 cycles. The scoreboard compares every strobed byte of every AXI
write with the stores' lane data, and the lines of both stores are loaded
afterwards. Rounds with loads of 128 and 130 blocks around it put the store
block in the other candidate register and still in the address generator, with
segment stores of three 8-bit and two 64-bit fields.

On a copy of the RTL with the mutant put in (``!spare_assemble`` written as
``spare_assemble``), the ordering run fails in the round of 129 blocks::

  FAIL t=5078.125 ns, case segment_store_behind_waiting_store: AXI write of command 449 to 0100029060: byte 0 expected 2f, seen 2d
  FAIL t=5641.875 ns, case segment_store_behind_waiting_store: lane load block 3 of command 450: expected ... seen ...

and it passes on the RTL. On the same copy the random runs with seeds 5 and 20
of today's bench pass, so they no longer reach the case.

Mutant 20 takes the APB domain's reset off its test-mode bypass, so that in test
mode the APB reset comes through the synchronizer, two ``pclk`` edges late. The
bench reset the core in test mode but not the APB domain. In test mode the
bypass releases the synchronizer's output straight from the pin, so the wait
states that the ports and registers document allows for the first APB access
after ``preset_n`` (section "Resets") do not arise there. The case
``apb_reset_in_test_mode`` (apb_reset run) sets ``test_mode``, writes
RA_DISTANCE and RA_RESERVE, holds ``preset_n`` low for five ``pclk`` cycles and
starts an access in the first ``pclk`` cycle after the pin rises, which must
complete with no wait state. The first round reads RA_DISTANCE, which must show
its reset value, and the second writes it and reads it back. Both rounds then
read RA_RESERVE at its reset value and wait for the image to land, and the APB
domain is reset once more after ``test_mode`` falls.

The copy with the mutant put in ties pin A of the bypass gate to 0 in the reset
synchronizer module, so it also removes the core domain's bypass. The apb_reset
run asserts ``rst_n`` only at power-up, with ``test_mode`` low, so only the APB
domain's bypass is exercised. The accesses return the right data on that copy,
two wait states late::

  FAIL t=9675.370 ns, case apb_reset_in_test_mode: APB access (write 0) of 004 took 2 wait states, at most 0 allowed
  FAIL t=9925.370 ns, case apb_reset_in_test_mode: APB access (write 1) of 004 took 2 wait states, at most 0 allowed

The run passes on the RTL. The core reset run passes on that copy too, because
``core_reset_in_test_mode`` does not check when the ports open after the
release, so the same mutant on the core domain's synchronizer would not be
caught.

With both cases in the bench, the mutant check on the frozen RTL caught 30 of
30 and 19 of 20, with one control mutant proved equivalent and replaced, and
lists 20 as caught by the apb_reset run and 109 by the ordering run::

  PASS  mutants      2 of 2 items passed, 509 s
          note: survivor 93 (control): rtl/vmu_corner_turn.sv:178: '!rst_n' stuck at 0, in the logic of u_segment.u_turn.g_fill[3].u_gate.enable

Mutant 93 is the reset term of the corner turn's fill row 3 gate, the pattern of
mutant 11 of the earlier draw: the row's registers have no reset, and no row is
read before a fill writes it, so what the registers hold after a reset reaches no
port.

Release 1.3 RTL
---------------

On the mended RTL of release 1.3 (``rtl_defects.rst``) the check caught 29 of 30
and 18 of 20, with one control mutant proved equivalent and replaced, both
before the new cases of f82b10a and af6efb0 (function-top-1, commit 9352e7b) and with
them (function-top-2, commit af6efb0)::

  PASS  mutants      2 of 2 items passed, 819 s
          note: survivor 5 (all): rtl/vmu_segment_buffer.sv:51: u_segment.cmd_ready stuck at 1
          note: survivor 93 (control): rtl/vmu_corner_turn.sv:178: '!rst_n' stuck at 0, in the logic of u_segment.u_turn.g_fill[3].u_gate.enable
          note: survivor 103 (control): rtl/vmu_bank_lookup.sv:141: 'hold & tag_write' stuck at 0 in '~(hold & tag_write)', in the logic of u_bank1.u_lookup.tags_fresh

Mutant 93 is the one described above. Mutant 5 holds the segment buffer's
``cmd_ready`` at 1. The queue behind it holds 128 load commands, and a command
reaches it only with its first access, after which it holds a load data queue
slot until the read side has walked it. The commands in the queue and in the
two staging registers behind it therefore hold at least one slot each, and the
access unit stops at 128 slots, so the queue never holds more than 127 and
``cmd_ready`` is 1 in every reachable state. No test can catch it.

Mutant 103 turns off the lookup's wait for its own tag read after a tag write.
A request that waits in the lookup through a tag write then decides on tags that
the other ways did not read. In the bench's own build an unread tag macro reads
as zeros, and ``held_through_tag_write`` (victim_race run) fails on a copy of the
RTL with the mutation made by hand, since its load to a line of tag 0 hits in
every valid way::

  FAIL t=9016.875 ns, case held_through_tag_write: lane load block 0 of command 198: expected last 1 error 0 data 0000...57f92eab7f76e00dd7b5c4afda0670ff, seen last 1 error 0 data 0000...b31a75c05c76ad8cd7b5c4afda0670ff

The sign-off's mutant runs start from random values and give unknowns random
values, so the unread tags almost never equal the request's tag. A request that
waits in the lookup is a miss, a merge or a store to a pending line, which a
compare that finds no way decides in the same way, so no port shows the mutant
there.

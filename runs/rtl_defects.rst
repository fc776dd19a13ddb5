Refill-ahead probes, the load command limit and held memory outputs
===================================================================

Release 1.2 had three RTL defects. The RTL changes are in commit 1b5bbc6, the
memory models in 0d5e9b7, and the testbench cases in 9352e7b, f82b10a and
af6efb0. The layouts and sign-off that follow from them are recorded in
``release_1_3.rst``.

Refill-ahead probes that outlive their line
-------------------------------------------

The refill-ahead unit held a probe in its two registers toward the access
unit until the access unit granted it. The grant needs a request credit of the
probe's bank that the access unit leaves free, so under a stream into that
bank a probe waited without limit. While it waited its lead was not counted
down on line events, it was not compared with the access unit's progress, and
``probe_valid`` did not depend on ``ra_enable``. A late grant then read a line
that the access unit had already fetched and delivered, beyond the distance,
or after ``ra_enable`` = 0 had landed, and the stale lead passed on into the
flight table and the retry register.

Both registers now count the lead down on every line event and drop a probe
once the access unit reaches its line, once the lead is no longer below
RA_DISTANCE, and once the unit stops. The retry register also drops a probe
beyond the distance, the walk tests its lead with the cycle's own line event,
and a dropped probe leaves the per-bank count of probes in flight.

Load issue capped at 11 to 14 commands
--------------------------------------

The segment buffer's read side kept its own queue of 8 load commands. The
access unit takes a load command into its generator only with room in that
queue, so at most 8 + 2 + 1 + 3 = 14 one-block commands were in flight, far
below the 128 slots. The queue now holds 128 commands. Every load command that
reaches it holds at least one slot, so load issue stops at the slots. At
synthesis the top has 24,973 flops and 324 clock gates against 20,274 and 204,
and 59,200 cells against 51,072 (``synth-top-6``).

Read paths that relied on a held memory output
----------------------------------------------

The kit's register file model gives unknown read data after every cycle
without a read. The project's memory models held their output instead, so no
simulation saw two read paths that relied on it: the segment buffer took the
load data queue's output into its data register only when the first read stage
moved on, and the replay queue used the macro's output as the head word for as
long as the head waited. The models now give unknown data after any cycle
without a read. The segment buffer reads a waiting slot again in every cycle
that the stage holds it, and the replay queue takes the head word into flops
in the cycle after its read.

With the new models the four-state simulator then hung in 6 of the 12 runs on
a third path of the same kind. A bank request that waits in the lookup stage
through a tag write compared, in the next cycle, tags that the other ways had
not read in the write cycle. It now waits one more cycle for its own read.

Tests
-----

Each new case was run on the release 1.2 RTL (339ba32) and seen to fail there,
first with the holding memory models, so that only the new cases could fail:

=============================  =============  =====================================================================
Case                           Run            First failure on release 1.2
=============================  =============  =====================================================================
probe_outlives_line            ordering       8 reads that no load needs, the first of line 84895e13c0 at
                                              42,889 ns with 13 lane blocks taken
probe_long_wait                ordering       1 read that no load needs
probe_waiting_when_disabled,   ordering       a line read once after CTRL = 0 or RA_DISTANCE = 0 had landed,
..._distance_zero                             expected 0
probe_waiting_when_apb_reset   apb_reset      a line read once after a ``preset_n`` pulse, expected 0
load_issue_up_to_slots         capacity       14 of 60 reads issued with every R beat held (then 22 of 60
                                              for 4-block loads and 44 of 64 for 8-block loads)
lanes_stall_in_read_pipeline   basic          with the new load data queue model: lane block 5 of command 2
                                              returns zero data
replay_head_waits              basic          with the new replay queue model: not drained after 3,000 cycles
=============================  =============  =====================================================================

With all the new models every one of the 12 runs fails on release 1.2 in
Verilator. On the mended RTL all 12 pass in Verilator and in the four-state
simulator.

The first sign-off mutant check on the mended RTL (function-bank-1, function-top-1) left
three new survivors:

- Mutant 110 of the bank's control draw drops entry 3's failed flag when a beat
  is written. ``failed_line_every_entry`` (axi_errors run), with errors on the
  first beat alone, catches it: on a copy of the RTL with the mutation made by
  hand it fails, and the sign-off's next check (function-bank-2) lists it as caught.
- Mutant 103 of the top's control draw turns the lookup's new wait off.
  ``held_through_tag_write`` (victim_race run) catches it on a copy with the
  mutation made by hand, in the bench's own build, where an unread tag macro
  reads as zeros: a load to a line of tag 0 that waits through the tag write
  then hits in every valid way. The sign-off's mutant runs give unknowns random
  values, so the unread tags almost never match, and a request that waits in
  the lookup is a miss either way, so the outcome at the ports does not change
  and 103 stays a survivor there (function-top-2).
- Mutant 5 of the top's draw holds the segment buffer's ``cmd_ready`` at 1,
  which no input can observe: each command in the queue or in the two staging
  registers holds a slot, so the queue holds at most 127 commands.

Throughput by command length
----------------------------

``+command_blocks=N`` cuts the workload run's load stream into commands of N
lane blocks. The refill-ahead unit still reads only the command queue's 8
commands, so short commands leave it too few lines ahead:

===================  ==============  ==============
Lane blocks          Release 1.2     Mended RTL
===================  ==============  ==============
1                    3,532 MB/s      21,098 MB/s
4                    11,970 MB/s     24,363 MB/s
5                    14,584 MB/s     25,600 MB/s
8                    22,358 MB/s     25,600 MB/s
16                   25,600 MB/s     25,600 MB/s
===================  ==============  ==============

The release 1.2 column was measured with the same testbench on the release 1.2
RTL (339ba32) and its holding memory models. The workload run now also measures the store stream against a
memory that accepts each write's address no earlier than the cycle after its
data: 23,271 MB/s (``store_mbps_address_after_data``).

Not run
-------

The probe watch of the new refill-ahead cases accepts unit-stride and strided
loads only. No case sends a probe beyond ``a + RA_DISTANCE`` with the distance
unchanged, which a waiting probe cannot reach, since its line only comes
nearer to the access unit.

Mutant check of the bank
========================

``signoff run signoff/vmu_bank.toml --only mutants -j 4`` draws 30 mutants over
the bank's RTL and 20 more in its control logic, puts them into ``dut.u_bank1``
and runs the nine runs of the top-level testbench on each. The bars are 26 of 30
and 14 of 20 caught.

Results
-------

==============================================  ===========  ============  ======================
Run                                             All          Control       Survivors
==============================================  ===========  ============  ======================
6058399 without the write channel change        25 of 30     18 of 20      6, 15, 18, 19, 25,
(export of the tree, bank RTL unchanged)                                   91, 106
344977e, RTL of eb934e1                         28 of 30     17 of 20      15, 25, 91, 100, 106
69d6a99, RTL of eb934e1                         28 of 30     18 of 20      15, 25, 91, 106
66c779c, RTL of eb934e1                         28 of 30     18 of 20      15, 25, 91, 106
==============================================  ===========  ============  ======================

The first run on the shared tree at 6058399 stopped before any mutant: with no
mutant on, the basic run failed with ``W presented before its address was
accepted``. The AXI master of 1bbc183 raises the write address and data
together, while the ports document and the testbench's memory model still had
the data follow the address. The documents (372d570) and the memory model
(5ffe046) have since been changed to the new write channel, and every run passes
again. The first row was therefore measured on an export of 6058399 with only
that change of the AXI master taken out. In every row one mutant of the draw of
30 and two of the control draw were proved equivalent and replaced. The last
run's report::

  PASS  mutants      2 of 2 items passed, 277 s
          note: survivor 15 (all): rtl/vmu_bank_return.sv:90: u_return.u_data_gate.enable stuck at 1
          note: survivor 25 (all): rtl/vmu_bank_pending.sv:269: bit 0 of '$countones(~busy)' stuck at 0 ...
          note: survivor 91 (control): rtl/vmu_bank_pending.sv:173: '~rst_n' stuck at 0, in the logic of u_pending.g_entry[3].entry_enable
          note: survivor 106 (control): rtl/vmu_bank_pending.sv:195: u_data.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_pending.failed

Survivors
---------

=====  ==============================================  ============================================
No.    Mutant                                          Outcome
=====  ==============================================  ============================================
6      tag write data bit 19 of way 0 stuck at 0       caught by ``tag_bits``
18     set 7's fill compare takes set 6                caught by ``victim_order``, whose sets of
                                                       even and odd bit count are filled apart;
                                                       filled together they moved in step and hid it
19     entry 11's merged flag always set               caught by ``run_ahead_reserve`` at reserve
                                                       10: the line lands as read and the next
                                                       probe to its set evicts it
100    store data register write pointer not reset     caught by ``core_reset_store_registers``
15     return data register clock gate always open     not observable at the top's ports: the
                                                       register then loads in every cycle, but it
                                                       holds the same data while ``ret_valid`` is
                                                       high, and the return FIFO takes the data only
                                                       then
91     entry 3's gate enable, reset term               not observable: an entry's line and way
                                                       registers are read only while it is busy and
                                                       are loaded at its allocation
106    failed flags not reset                          not observable: the flag is cleared at
                                                       allocation and read only for a busy entry
25     free entry count, low bit of one four-entry     not caught: the count is one low only while
       partial sum                                     that group has an odd number of free entries,
                                                       which no reserve decision met, also in a
                                                       sweep of all 24 reserves in two banks that
                                                       was tried and not kept. It can only hold the
                                                       refill-ahead unit back by one line.
=====  ==============================================  ============================================

Cases added
-----------

The cases of the top's record serve the bank too, since every case runs in
each of the four banks. ``tag_bits``, the split fill of ``victim_order``, the
reserve steps of ``run_ahead_reserve`` and ``core_reset_store_registers`` came
from this level's survivors. Each was first run against the mutated netlist of
the draw above, built with the new testbench, before the sign-off run. The nine
runs take about 6 s together.

Second draw
-----------

``signoff run signoff/vmu_bank.toml --release --seed 2`` draws another 30 and
20 mutants. With the bench of the first draw it caught 25 of 30, under the bar,
and left one survivor in the control draw. The survivors and their outcome with
today's bench:

=====  ==============================================  ============================================
No.    Mutant                                          Outcome
=====  ==============================================  ============================================
12     set 54 clears way 3's not-yet-read bit at       caught by ``probe_without_way_every_set``
       every lookup of the set                         (victim race run)
14     entry 20's word count rises in every cycle      caught by ``replays_behind_hits``
       without a push or pop                           (capacity run)
19     a beat in beat register 0 waits for register    caught by ``refill_beats_split`` (basic run)
       1 whenever register 1 holds the older beat
27     entry 15's pop inverted, so its word count      caught by ``replays_behind_hits``
       falls in every idle cycle                       (capacity run)
32     entry 3's way register resets to 2              not observable, see below
98     return credits reset to 5                       caught by ``one_bank_hit_rate``
                                                       (workload run)
=====  ==============================================  ============================================

Mutant 12 changes one set only, so ``probe_without_way`` (set 40 + bank) missed
it. ``probe_without_way_every_set`` holds the access unit with a store that
waits for its data, lets the refill-ahead unit walk five lines of one set in
banks 1 to 3, and repeats this for all 64 sets. The fifth line must not be
fetched while the access unit is held, because the four fetched lines are unread
and a refill-ahead fetch never evicts an unread line. Bank 0 is left out because
the held store's bank gets no probes.

Mutants 14 and 27 release an entry up to 64 cycles early or late, whenever the
broken count passes zero after the line lands. ``every_pending_entry`` drains its
few merged words within some ten cycles of the landing, so an early release
seldom fell before them. ``replays_behind_hits`` allocates all 24 entries of one
bank, then sends 100 loads that hit in that bank, which keep its return credits
below the two that a replay needs for about 150 cycles while the lines land, and
then four misses to new lines. With the count broken, the entry is released
during the hits, the first new miss takes it and its line and way, and its
waiting replay reads the new row. Each bank in turn.

Mutant 19 delays a beat until register 1 is written, and then until the next
beat arrives. It only hangs when the last beat of a bank lands in register 0
behind an older beat that waits for its macro pair. ``refill_beats_split`` makes
that order: the memory model returns k0 x0 x1 k1 l0 l1, where k and l are lines
of one bank and x of the next, while 40 loads hit block 0 of the bank in two
cycles of every three. The due cycles are swept over four offsets against the
hits. A new function of the memory model, ``schedule_read``, sets the due cycle
and the pick order of an outstanding read. Only the near banks meet the order,
because a far bank's hits leave every second cycle free.

Mutant 98 gives the bank a fifth return credit. The return FIFO at the top does
not overflow, because the round robin serves a bank at least every fourth cycle
and a returned credit takes at least four cycles to come back as a new entry, so
only the rate changes. ``one_bank_hit_rate`` times 96 hits in bank 1 and then in
bank 0 and expects the rates that the specification derives from the credit loop
(section "Credits"): 64 blocks in 96 cycles in a near bank and in 128 in a far
bank, within 3 cycles. The RTL gives exactly 96.0 and 128.0.

Mutant 32 resets the way register of entry 3 to 2 instead of 0. The register is
loaded at every allocation of the entry, and read only for a busy entry, for a
refill beat of the entry's live fetch and for a replay word of it. The AXI master
drops the R beats of reads from before a core reset, so no read of the register
comes between a reset and the entry's next allocation, and no port changes. This
is the pattern of mutants 91 and 106.

Each case was run on a copy of the RTL with the one line broken, built and run
without the bank's white-box checks, as the sign-off runs it:

=====  ========================================================  ===========  ================================================
No.    Line as broken                                            Run          First failure
=====  ========================================================  ===========  ================================================
12     ``vmu_bank_lookup.sv:306``, ``nyr_clear | ((s == 54) ?    victim_race  ``set 54 bank 1, access unit held: line
       4'b1000 : 4'b0000)``                                                   01001a3640 read 1 times, expected 0``
14     ``vmu_bank_pending.sv:225``, for ``e == 20`` the          capacity     ``replays_behind_hits: lane load block 5 of
       increment taken when neither push alone nor pop alone                  command 622: expected ... seen ...``
19     ``vmu_bank_data.sv:112``, ``~ready[1]`` as ``~1'b1``      basic        ``refill_beats_split bank 1 offset 1: not
                                                                              drained after 2000 cycles``
27     ``vmu_bank_pending.sv:164``, ``(e == 15) ^ (...)``        capacity     ``replays_behind_hits: lane load block 3 of
                                                                              command 622: expected ... seen ...``
98     ``vmu_bank_return.sv:66``, ``CREDIT_W'(RET_CREDITS) ^     workload     ``one_bank_hit_rate bank 1: 64 hits took
       CREDIT_W'(1)``                                                         77.0 cycles, expected 96.0``
=====  ========================================================  ===========  ================================================

Every run passes on the RTL, with the white-box checks bound, and the figures
are unchanged. The whole bench now takes about 17 s, up from 15 s.

With the four cases in the bench, the check of the second draw
(``signoff run signoff/vmu_bank.toml --only mutants --seed 2 -j 2``) caught 29
of 30 and 20 of 20, with one mutant of each draw proved equivalent and replaced
and three set aside by rule, and lists 12 as caught by the victim race run, 14
and 27 by the capacity run, 19 by the basic run and 98 by the workload run::

  PASS  mutants      2 of 2 items passed, 532 s
          note: survivor 32 (all): rtl/vmu_bank_pending.sv:183: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_pending.g_entry[3].way_q (Yosys's $mux, pin A, bit 1 of 2)

That check ran on the bench before one unused variable was removed from
``one_bank_hit_rate``; the default draw below and ``make bench`` ran on the final
file.

The default draw (``--only mutants -j 2``) still passes as in the last row of the
table above: 28 of 30 and 18 of 20, with survivors 15, 25, 91 and 106, in 570 s.
Neither check ran on a netlist, and the bench's runs in the four-state simulator,
coverage and the gate-level runs were not repeated with the new cases.

Release 1.3 RTL
---------------

The RTL mends of release 1.3 (``rtl_defects.rst``) moved the draw by one place
in each list, so release 1.2's survivors 15 and 25 are 16 and 26 here. The
first run on the mended RTL (function-bank-1, commit 9352e7b) caught 28 of 30 and 17
of 20, one control mutant proved equivalent and replaced::

          note: survivor 110 (control): rtl/vmu_bank_pending.sv:223: u_pending.failed[3] stuck at 0 in 'failed[e] | written_error', in the logic of u_pending.failed

Mutant 110 drops entry 3's failed flag when a refill beat is written, so a line
whose first beat failed and whose second beat did not lands as good. No run
refilled entry 3 with an error on the first beat alone. ``failed_line_every_entry``
(axi_errors run) keeps ten misses of each bank in flight, each with an error on
its first beat only. On a copy of the RTL with the mutation made by hand it
fails at once::

  FAIL t=8193.125 ns, case failed_line_every_entry: lane load block 0 of command 72: expected last 1 error 1 data 0000...0000, seen last 1 error 0 data ea07...9c71

With it (function-bank-2, commit af6efb0) the check caught 28 of 30 and 18 of 20, and
the survivors are release 1.2's four, each described above::

          note: survivor 16 (all): rtl/vmu_bank_return.sv:90: u_return.u_data_gate.enable stuck at 1
          note: survivor 26 (all): rtl/vmu_bank_pending.sv:269: bit 0 of '$countones(~busy)' stuck at 0 in '$countones(~busy)', in the logic of u_pending.free_entries (Yosys's $add, pin B, bit 0 of 3)
          note: survivor 91 (control): rtl/vmu_bank_pending.sv:173: '~rst_n' stuck at 0, in the logic of u_pending.g_entry[3].entry_enable
          note: survivor 106 (control): rtl/vmu_bank_pending.sv:195: u_data.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_pending.failed

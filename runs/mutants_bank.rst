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

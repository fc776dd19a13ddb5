RTL changes after the first layouts
===================================

Each change below was called for by a report, a review finding or a failing
test. The commit named with each holds the change.

==========  ==================================================  ==========================================================
Commit      Change                                              Reason
==========  ==================================================  ==========================================================
af152d2     ``PENDING_LINES`` set to 24                         first synthesis: 13,171 cells per bank at 16, 14,781 at 24,
                                                                so 24 comes nearest the planned 25,000
757c160     probes blocked only in a cycle in which the         workload run: 22,915 MB/s against the goal of 25,600; a
            access unit issues to the same bank                 stalled candidate held the refill-ahead unit 3 lines ahead
757c160     write-through queue marks stores finished at the    bench: an AR and an AW of one line outstanding together in
            bank's ``st_credit``                                ``basic``, ``ordering`` and ``random``
723cc8f     lane load port's last and error flags reset         four-state reset check: ``lane_ld_last`` and
                                                                ``lane_ld_error`` unknown after reset
94316b2,    control paths of the top pipelined; late            top synthesis: 236 ps short, paths of 27 to 35 logic
c52f814     decisions taken off wide enables and adders         levels (refill-ahead lead, segment buffer, return FIFOs)
6b4ff8f     reset synchronizer's test-mode bypass built         top placement: ``rst_n`` reached the bank pins through one
            from kit cells                                      complex gate that case analysis cannot block (-123 ps)
1bbc183     AXI write address and data presented together       AXI4 forbids a master to wait for AWREADY before WVALID;
                                                                the old master deadlocked with such a slave
513041d     fetch hold moved to the AXI master's AR decision    the hold had made each bank's ``fetch_ready`` a compare
                                                                across two partition widths within one cycle
c18c1fb     each bank's reset from a register beside it         top placement: 561 ps setup on the bank's ``rst_n`` pin,
                                                                far banks missed by up to 123 ps
6058399     banks' scan ports gated with ``scan_en``            top placement: scan paths across the die timed in
                                                                functional mode (-45 ps)
6f9bec5     4 return credits per bank instead of 8              top size: the return FIFOs held 8,494 of 19,991 flops; the
                                                                workload stays at 25,600 MB/s with 4
5249ee7     AXI AR, AW and W registers cleared only with the    review case C12: a core reset withdrew an offered AXI
            record, never forced low at the port                transfer, and W taken before AW shifted every later
                                                                write's data by one store (``reset_axi_hold`` failed)
5249ee7     both resets synchronized on assertion too, and      review case C14: the raw pin raced the clock into the
            only the synchronized reset used                    record, the forced outputs and the clock-gate enables
                                                                (``reset_axi_hold``, reset 50 ps before an edge, failed)
6505370     segment loads corner-turned a group at a time in    the requirements' corner turn in flops at one block per
            a flop buffer of two 2,048-bit banks, one lane      cycle, where segment loads had left once every E cycles;
            block per cycle; a group's slots free once the      layout chosen by its count against three others (review
            buffer holds them                                   finding R2, ``segment_buffer_layouts.rst``)
6505370     lane block register keeps the complement of its     the lane port's 440 ps outside budget; about 670 cells
            data and zeroes a failed block as it is written     fewer than a plain register with an inverter at each pin
8837e6c     segment store assembly held while the spare         bench: ``random`` with seeds 5 and 20 wrote the first
            candidate register holds an earlier store's         memory block of a segment store with wrong bytes. Its
            block, which has not yet read its lane block        assembly read at the store data queue's read pointer while
                                                                a unit-stride store's block, not yet read, waited behind
                                                                a load that had no load data queue slot
618c508     AW and W from registers of their own, each able     requirements: one 256-bit block per cycle through round
            to transfer every cycle, 255 writes outstanding     trips up to 128 cycles, stores included. The old master
            instead of 8, and the write list replaced by two    sent one write every two cycles and kept 8 outstanding,
            hold tables of line and region buckets              about 1,600 MB/s at a write round trip of 128 cycles
618c508     writes whose address the master has taken kept      review finding R1: with independent channels a core
            through a core reset with the record, and their     reset could discard writes taken on one channel only,
            data sent ahead of any new write                    and the slave then paired new addresses with old data
618c508     W offered once its store is done, independently     plan: either channel may run ahead of the other by a
            of AW, so either channel leads by up to 9 writes;   bounded number of writes, and review finding R1's case of
            a core reset keeps every write taken on one         several W accepted under a low AWREADY. W had waited for
            channel only and sends its other half first         its address, so a slave that raises AWREADY after W got
                                                                one write every two cycles (23,271 MB/s now)
1b5bbc6     refill-ahead probes waiting for their grant count   release 1.2: probes read lines that the
            their lead down and are dropped once reached,       access unit had delivered, beyond the distance and after
            beyond the distance or with the unit stopped        ``ra_enable`` = 0 (``rtl_defects.rst``)
1b5bbc6     segment buffer's read-side queue of 128 load        release 1.2: load issue stopped at 11 to 14 commands,
            commands instead of 8                               not at the 128 slots
1b5bbc6     a read held in the segment buffer's first stage     the kit's register file model: read data undefined after a
            reads its slot again; the replay head word kept     cycle without a read, so lane blocks came out wrong and
            in flops; a lookup held through a tag write waits   replays hung with such a model (four-state simulator)
            for its own tag read
==========  ==================================================  ==========================================================

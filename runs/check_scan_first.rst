First scan shift of the placed levels
=====================================

``make check-scan-vmu_bank check-scan-vmu_top`` was run at commit 0ef9f49 on the
placed DEF of each level as the flow had last written it, the bank with 24
pending-line entries. OpenROAD wrote each DEF as a Verilog netlist without tap
cells, and the simulator ran it in four states with the kit's cell models, the
project's memory models and its clock-gate model, with ``scan_en`` and
``test_mode`` high and every clock at 10 ns. The kit's cell models are RVT only,
so a copy of each netlist gave LVT and SLVT cells their RVT twins' models. The
top's run takes the bank's netlist for its four bank instances, so chains 4 to 11
run through the banks' own chains and the top's port buffers.

Every chain shifted alternating bits, a walking one and a walking zero, placed
differently in each chain. The check finds the number of shifts after which the
whole pattern leaves ``scan_out`` and compares it with the chain length in the
stitching report. Every scan flop of a level must also lie on a reported chain.

Results
-------

========  ======  =====================================  ==============  =========  ======
Level     Chains  Flops per chain                        Flops on chain  Result     Run
========  ======  =====================================  ==============  =========  ======
vmu_bank  2       1,933 and 1,933                        3,866 of 3,866  PASS       1.4 s
vmu_top   12      6,385, 6,386, 6,386 and 81 (own),      19,238 of       PASS       12 s
                  1,933 in each of the 8 bank chains     19,238
========  ======  =====================================  ==============  =========  ======

The run column gives the simulator's own time. Every pattern left its chain after exactly the chain length and not inverted,
as the stitching intends (a chain of an odd number of flops ends in an
inverter). Before that, each output was unknown, because the flops start
unknown in four states. After it, no output bit was unknown. Lines from the top's
run::

  19238 scan flops in vmu_top, 19238 on its 4 reported chains
  chain 3: vmu_top chain 3, clock pclk, 81 flops, not inverted, pattern out after exactly 81 shifts
  chain 4: u_bank0 (vmu_bank) chain 0, clock clk, 1933 flops, not inverted, pattern out after exactly 1933 shifts
  CHECK scan_shift_vmu_top PASS 12 of 12 chains shift at their length (6385, 6386, 6386, 81, 1933, 1933, 1933, 1933, 1933, 1933, 1933, 1933 flops)

A trial of the script before that run read a bank netlist converted before the
flow placed the 24-entry bank again, against the new stitching report. It
found 3,498 scan flops against 3,866 on the reported chains and failed, as a
netlist that does not match its report must.

Bad input
---------

``make check-scan-bad`` runs the check on a small netlist with four chains and
a report that lists 3, 3, 4 and 3 flops. Chain 0 is stitched as reported, behind
a clock gate. Chain 1 leaves out its last flop, chain 2 ends in an inverter
where the report names a buffer, chain 3 holds a flop whose scan enable is tied
low, and one more scan flop is on no chain. The check failed it on each::

  chain 0: scan_bad chain 0, clock clk, 3 flops, not inverted, pattern out after exactly 3 shifts
  FAIL 1 scan flops of scan_bad are on no reported chain
  FAIL chain 1: scan_bad chain 1, clock clk, 3 flops expected, not inverted; pattern seen after 2 shifts
  FAIL chain 2: scan_bad chain 2, clock clk, 4 flops expected, not inverted; pattern seen inverted after 4 shifts
  FAIL chain 3: scan_bad chain 3, clock clk, 3 flops expected, not inverted; pattern seen never
  CHECK scan_shift_bad FAIL 1 of 4 chains shift at their length (3, 3, 4, 3 flops)

Not checked
-----------

The run shifts only. Capture with ``scan_en`` low is not simulated, and shift
timing is left to the sign-off's ``shift`` mode. The placed netlists have no
clock tree and no hold buffers yet, so the check must be repeated on the routed
layouts (``CHECKS_SCAN_DEF_vmu_bank`` and ``CHECKS_SCAN_DEF_vmu_top``).

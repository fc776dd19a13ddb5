First flat timing of the routed top
===================================

``make check-flat-timing`` was run at commit 372d570 on the top and the bank as
both flows had routed them at 02:07, the top against the views of the bank's
previous routing, whose pins stand where the new bank's do. The session links the
top's final netlist with the bank's final netlist in each of ``u_bank0`` to
``u_bank3``, reads the bank's parasitics into each instance and then the top's
own, and reads the top's constraints with the clocks propagated. Cells take the
grade set-up's Liberty of the corner, the memories its scaled views, and the
derates are the grade set-up's for both levels. Each corner and mode is a
session of its own, and each took about 12 s for some 196,000 instances on four
threads.

Every loaded driver had parasitics. The 263 drivers without any are memory
outputs that drive nothing.

The two levels do not match at the bank's boundary, so the check fails as a
whole. The bank's rerouting at 02:07 moved 623 of its 922 signal pins, by up to
24 um (``req_wdata[143]``), while the top was routed against the pins of the
bank's previous routing. A check of the pins, added to the target after this
run, found the top's wires on 1,196 of the 3,688 bank pins of the four
instances, and on all 3,688 against the previous LEF. The figures below are
therefore estimates for every path that crosses a moved pin. The bank's clock
pin did not move.

::

  CHECK flat_timing_pins FAIL 1196 of 3688 bank pins met by the top's wires in 4 instances

Results
-------

=====  ======  ======  ==========  ========  =====================  ======
Mode   Corner  Kind    WNS (ps)    TNS (ns)  Worst across a bank    Result
=====  ======  ======  ==========  ========  =====================  ======
func   SS      setup   42.9        0         63.4 (``u_bank2``)     PASS
shift  SS      setup   3,648.1     0         3,648.1 (``u_bank3``)  PASS
func   FF      hold    9.9         0         22.1 (``u_bank1``)     PASS
shift  FF      hold    -189.8      -2.661    22.1 (``u_bank1``)     FAIL
=====  ======  ======  ==========  ========  =====================  ======

The top's own final report, which times the banks by their Liberty views, gave
a worst setup slack of 38.0 ps at SS, against 42.9 ps here. The worst functional
setup path is the reset input into the core reset synchronizer. The worst
crossing paths at SS run from the top into the banks' tag memory address pins
(63.4 ps in ``u_bank2``, 127.7 ps in ``u_bank3``) and into the data and credit
registers of ``u_bank0`` and ``u_bank1``. At FF the tightest crossing is a return
path out of ``u_bank1`` into the top's return queue, with 22.1 ps. Lines from the
check::

  func SS setup worst path through u_bank2's boundary: 63.4 ps, to u_bank2/u_lookup.g_tag[0].u_tag.u_macro/addr_in[1]
  CHECK flat_timing_func_SS PASS setup WNS 42.9 ps, TNS 0.000 ns, worst across a bank boundary 63.4 ps
  func FF worst hold path: u_bank1/u_pending.fetch_line[9]$_SDFF_PP0_ to u_bank1/u_pending.g_entry[18].line_q[27]$_SDFF_PP0_
  CHECK flat_timing_func_FF PASS hold WNS 9.9 ps, TNS 0.000 ns, worst across a bank boundary 22.1 ps
  shift FF worst hold path: u_apb.status_ack$_DFF_P_ to u_apb.u_status_ack_sync.stage1$_DFF_P_
  FAIL shift FF: hold worst slack -189.8 ps under 0 ps

Shift mode at FF
----------------

Seventeen endpoints miss hold in shift mode. Sixteen are the data inputs of
``u_apb`` registers that take a value from the other clock: the two handshake
synchronizers' first stages and the run-ahead distance, reserve and enable
registers. The constraints give the crossings between ``clk`` and ``pclk`` their
bounds and hold exceptions in functional mode only, so in shift mode, with both
clocks at 10 ns, each such path is timed for hold between a ``pclk`` tree of about
50 ps and a ``clk`` tree of about 270 ps. The seventeenth is the output
``scan_out[3]`` (-119.4 ps), which is timed against ``clk`` while chain 3 is
clocked by ``pclk``. No scan input pin misses hold. These paths lie wholly in
the top, so the top's own sign-off in shift mode will see them too. The fix
belongs in the top's constraints and is not made here.

Bad input
---------

``make check-flat-timing-bad`` runs the bank alone, first with parasitics for
only its first 2,000 nets, and then with its full parasitics against a setup
limit of 1 ns. Both failed. With the cut parasitics the setup slack reads
better than with the full ones, which is why a missing annotation fails the
check rather than being left to the slack. The first version of the script
counted 22,236 drivers there, because it also excused the drivers of nets that
reach only a port. Only a driver whose net holds no other pin and no port is
now excused::

  FAIL func SS: 23338 loaded drivers without parasitics, first ['clk', 'fetch_ready', 'refill_beat']
  CHECK flat_timing_bad_func_SS FAIL setup WNS 120.4 ps, TNS 0.000 ns
  FAIL func SS: setup worst slack 56.4 ps under 1000 ps
  CHECK flat_timing_bad_limit_func_SS FAIL setup WNS 56.4 ps, TNS 0.000 ns

The bank alone, by ``make check-flat-timing-vmu_bank``, gave 56.4 ps of setup
slack at SS and 9.9 ps of hold slack at FF in both modes.

Not checked
-----------

The run must be repeated once the top is routed against the bank's present
views.

Only the worst path of each kind and the ten worst endpoints through each
bank's boundary are written out (``paths.rpt`` and ``worst.rpt`` in each
session's folder). Hold at SS and setup at FF are computed but not judged.

First clock wire by layer of both levels
========================================

``make check-clock-layers-vmu_bank check-clock-layers-vmu_top`` was run at commit
372d570 on each level's routed DEF as the flows had written them at 02:07. The
script follows each clock from its port through buffers, inverters and clock
gates. A net that reaches a register's or a memory's clock pin is a leaf net,
and every other net of the tree, the nets into the banks' clock pins included,
lies above the leaf buffers. Its wire is summed by layer from the routed
segments. The report is the hand-off's clock-wire-by-layer report and stands in
``build/checks/LEVEL/clock_layers.rpt``.

Results
-------

========  ==========  ===========  ================  ======  ======
Level     Trunk nets  Wire above   On trunk layers   Share   Result
                      leaves (um)  (um)
========  ==========  ===========  ================  ======  ======
vmu_bank  111         3,213.9      3,068.7 (M5-M6)   95.5%   PASS
vmu_top   490         19,748.1     17,381.5 (M6-M7)  88.0%   FAIL
========  ==========  ===========  ================  ======  ======

The top's table::

  layer    above leaves um   share  leaf nets um
  M2                 182.6    0.9%        3878.9
  M3                 418.9    2.1%       10775.7
  M4                 817.3    4.1%       12273.3
  M5                 947.8    4.8%        9176.6
  M6                9361.9   47.4%       11370.6
  M7                8019.6   40.6%        7055.7
  total            19748.1  100.0%       54530.7

  clk: 87.9% of 19588.2 um above the leaf buffers on M6 and M7
  pclk: 97.6% of 159.9 um above the leaf buffers on M6 and M7
  CHECK clock_layers_vmu_top FAIL 88.0% of 19748 um above the leaf buffers on M6 and M7

The top misses by 2.0 points, or about 400 um of its 2,366 um below M6. That
wire is spread over all 490 nets, each of which climbs from its driver's and
loads' pins on M1 and M2. The largest shares lie on the upper nets of the gated
subtrees (those of the return queue's entries, for example), between the buffers
behind a clock gate, which run most of their 80 to 110 um on M4 and M5
(``clknet_0__021878_``, 67 um of 79 um). The clock tree's layer setting for those
nets is where a fix would start.
The flow's own clock wire report gives the same figures for both levels, by its
own reading of the nets that the router marks as clock nets.

A trial on the top's earlier routing (5_route, before the last rerun) gave
89.6%.

Bad input
---------

``make check-clock-layers-bad`` runs the script on a small DEF written for it
(``scripts/checks_cases/clock_layers_bad.def``): a root buffer drives two leaf
buffers over a net on M2, M3 and M6, and one leaf net also reaches a NAND gate's
input. It failed on both::

  FAIL 1 clock loads that are neither repeater, clock gate, register, memory nor block, first ['leaf_net_1: gate (NAND2xp5_ASAP7_75t_R) pin A']
  FAIL 31.0% on M5 and M6, under 90%
  CHECK clock_layers_bad FAIL 31.0% of 58 um above the leaf buffers on M5 and M6

Not checked
-----------

Vias count no length. Patches (``RECT``) on a route count no length either.

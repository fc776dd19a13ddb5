First utilization and channel check
===================================

``make check-floorplan-targets`` was run at commit 372d570. The figures are those
of the floorplan check, which CI already runs on the placed levels: the target
calls its measures and prints them as checks of their own. The bank's starting
utilization is read from the floorplan DEF of the bank routed at 02:07, which
holds every instance of the scan-inserted netlist and no tap cells yet, over the
core of its rows. The channels between the two banks of each arm are read from
the top's routed DEF of the same time.

Results
-------

====================  ======================================  ===============  ======
Target                Measured                                Limit            Result
====================  ======================================  ===============  ======
bank utilization      53.95% (8,589 of 15,919 um2)            54%, within 0.5  PASS
north arm channel     10.39 um (``u_bank0`` to ``u_bank1``)   at most 12 um    PASS
east arm channel      10.39 um (``u_bank2`` to ``u_bank3``)   at most 12 um    PASS
====================  ======================================  ===============  ======

::

  CHECK floorplan_targets_utilization PASS starting utilization 53.95% (8589 um2 of instances over 15919 um2 of core, target 54% within 0.5)
  CHECK floorplan_targets_channels PASS channels 10.39 um (north arm) and 10.39 um (east arm), limit 12 um

An earlier run on the bank routed at 01:27 and the top's placed DEF gave 53.94%
and the same channels.

Bad input
---------

``make check-floorplan-targets-bad`` gives the target the floorplan check's own
bad bank and holds the top's channels to 10 um. Both failed::

  FAIL utilization: 32.79% against 54.0%
  CHECK floorplan_targets_bad_utilization FAIL starting utilization 32.79% (6072 um2 of instances over 18517 um2 of core, target 54% within 0.5)
  FAIL channel of 10.39 um over 10 um
  CHECK floorplan_targets_bad_channels FAIL channels 10.39 um (north arm) and 10.39 um (east arm), limit 10 um

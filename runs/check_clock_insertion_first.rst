First clock insertion and skew across both levels
=================================================

``make check-clock-insertion`` was run at commit 372d570 on the flat SS session
in functional mode of the flat timing check (see its record), with the top and
the bank as both flows had routed them at 02:07. The session reads the late
arrival of ``clk`` at every register and memory clock pin of both levels with the
grade set-up's derates, then sets every derate to 1 and reads them again for the
nominal split. Insertion is the latest late arrival, counted from the edge at the
``clk`` port, and skew is the spread of the late arrivals over all those pins.
The nominal split is taken at the first cell behind each bank's clock pin.

Results
-------

=========  ======  ============  ==========  ================
Part       Pins    Earliest ps   Latest ps   Nominal latest
=========  ======  ============  ==========  ================
top        19,920  444.0         486.1       437.9
u_bank0    3,874   432.8         473.7       428.5
u_bank1    3,874   430.7         471.7       426.6
u_bank2    3,874   441.5         482.5       435.8
u_bank3    3,874   440.1         481.1       435.4
=========  ======  ============  ==========  ================

==========  ============  ========  =====================  ======
Bank        Port to pin   Inside    Budget (port, inside)  Result
==========  ============  ========  =====================  ======
u_bank0     193.4 ps      235.2 ps  240 ps, 270 ps         met
u_bank1     191.7 ps      234.9 ps  240 ps, 270 ps         met
u_bank2     198.3 ps      237.5 ps  240 ps, 270 ps         met
u_bank3     199.8 ps      235.7 ps  240 ps, 270 ps         met
==========  ============  ========  =====================  ======

The split is nominal and given for information. The latest pin is the read clock
of a load data queue memory (486.1 ps), and the earliest a data register of
``u_bank1`` (430.7 ps)::

  CHECK clock_insertion PASS insertion 486.1 ps, skew 55.4 ps over 35416 clock pins

Both figures are within the specification's 590 ps and 100 ps. The target still
failed, because its pin check found the top routed against the pins of the
bank's previous routing (see the flat timing record). The bank's clock pin did
not move, so the insertion figures stand, but the run must be repeated on a
matching pair.

The bank alone (``make check-clock-insertion-vmu_bank``), held to its nominal
270 ps, gave 263.9 ps of late insertion, 41.0 ps of skew and 233.0 ps nominal
over its 3,874 clock pins, and passed. A trial of the script on a preview of the
top, extracted from an earlier routing that still had shorts, gave 518.9 ps of
insertion and 98.5 ps of skew. Those figures were not kept as a result.

Bad input
---------

``make check-clock-insertion-bad`` runs the bank alone with its constraints read
as before the clock tree, so that the clock stays ideal and every insertion reads
zero. The check failed it rather than pass a skew of zero::

  FAIL clocks not propagated: clk
  CHECK clock_insertion_bad FAIL session unusable

Not checked
-----------

The insertion figures leave out the clock tree inside the memories, which their
views do not give. Skew between pairs of registers joined by a path is not
judged here, since the spread over all pins bounds it.

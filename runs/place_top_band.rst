East band of the top at placement
=================================

The top's first placement (place-top-1) missed setup by 122.6 ps and left 271
gcell edges over capacity at global routing. This record covers the floorplan
changes that followed (place-top-2). Both runs place the same netlist, from
the top's synthesis of commit 7948834, with the bank's abstract from its
placement.

Overflow
--------

Nearly all of the overflow lay in the first 40 um of the east band, where
every net of ``u_bank2`` and ``u_bank3`` turns into the corner quadrant. The
router's gcell grid, read by region and layer, showed the band's mouth full on
all three horizontal layers, with blockages and the router's reserve
counted::

    use of each layer by region (per cent of capacity; tracks over capacity)
                              M2           M3           M4           M5           M6
      east band mouth      92.1%    55  69.6%     2  91.9%   136  66.0%     3  95.5%    38
      east band            59.1%     1  43.3%     0  56.8%     7  47.4%     0  64.9%     0

The picture showed why: the placer had packed the cells that take the band's
nets (return buffers, the far-link registers, repeaters) into the mouth itself,
where their pins and local wires took the M2 to M4 tracks that the through
nets needed.

Band height
-----------

The band was sized again from the counted nets and the measured supply. 1,309
nets cross the band's west end. Past the east end of ``u_bank2``'s return pins
1,044 remain. In a band column with no nets, the router's grid gives, per um of
band height, after the M5 straps' via stacks, the M6 straps and its own 25%
reserve:

=======  ===================  ==================================
Layer    Tracks per um        Note
=======  ===================  ==================================
M4       11.4                 in the columns of the M5 straps
M6       8.5
M2       15.8                 5.7 where cells stand (their wiring
                              takes about 64%)
=======  ===================  ==================================

With M2 free of cells at the mouth, 1,309 nets need 36.7 um there, and past the
return pins, among cells, 1,044 nets need 40.8 um. With a fifth in reserve that
is 46 and 51 um, so the band stays at 50.5 um and the box at 538.3 by 359.1 um.
The band is therefore kept clear of cells at its mouth rather than widened.

Fixes
-----

- A soft placement blockage covers the mouth, from 10 um inside the corner
  quadrant to 2 um past the east end of ``u_bank2``'s return pins (43.4 by
  50.5 um). The return pins are found on the bank instance, so the blockage
  follows the bank's pin plan.
- The resets and the command and APB handshakes moved from the southwest
  corner to 60 to 80 um up the west edge, and the lane handshakes to the low
  end of the notch's west edge. The reset forces ``lane_ld_valid`` low, and
  from the southwest corner that path ran about 480 um and missed by 42.5 ps.
  The AXI handshakes stay at the southwest corner, about 70 um from the reset.

Two further changes were placed and dropped. A placement density of 0.50 in
place of 0.60 spread the corner's cells toward the band and raised the
overflow to 284 edges. Starting the lane pins 4 um rather than 1 um above the
inner corner gave 85 edges in place of 47. The store lane pins therefore stay
on the notch's west edge beside the load pins, where they keep their 256 nets
out of the band's mouth.

Broadcast store and refill data already run once through the band: each bit of
``u_bank2``'s ``req_wdata`` and ``refill_data`` also feeds the far-link
register of ``u_bank3``, which the placer puts near that bank. The queue
memories stay at the inner corner, because no overflow lay beside them. The
bank's pin order along its edge was left as it is, since the overflow sat at
the mouth and not where the buses meet the bank.

Results
-------

=================================  ============  ============
Figure                             place-top-1   place-top-2
=================================  ============  ============
setup WNS                          -122.6 ps     -49.4 ps
setup TNS                          -0.517 ns     -0.054 ns
gcell edges over capacity          271           47
  of them on M2, M3, M4            60, 7, 148    4, 16, 5
  of them on M5, M6, M7            9, 40, 7      10, 2, 10
band mouth, tracks over            244           13
band mouth use of M2, M4, M6       92, 92, 96%   81, 81, 85%
nets over the mouth on M2/M4/M6    680/758/460   615/589/359
=================================  ============  ============

The 47 edges left lie at the mouth's two corners: where the band's southbound
nets pass the northwest corner of ``u_bank2`` (x 254 to 269 um, y 128 um) and
at the notch's inner corner (x 265 to 270 um, y 180 to 182 um).

The worst paths after the change::

    -49.4  11  rst_n -> u_bank3/rst_n
     -5.0   9  u_bank3/scan_out[1] -> scan_out[11]
      6.3  22  u_cmd_queue.s1_mode[0]$_DFF_P_/QN -> u_cmd_queue.s2_product[17]$_DFF_P_/D
     14.1  36  u_bank2/free_entries[0] -> u_refill_ahead.lead[17]$_SDFF_PP0_/D

The first two wait for the RTL: a reset register near each bank, and the
banks' scan ports gated by ``scan_en``. The path of 36 gate levels into the
refill-ahead unit's ``lead`` register is the second of that depth, beside
``f_count`` to ``lead`` at 35.

The placed databases of both runs were overwritten before their cell counts
were read, so the table of runs gives only the first run's area (79,656 um2,
the banks included). Not checked: the clock tree, routing and anything after
placement.

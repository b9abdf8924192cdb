First synthesis and the lane count
==================================

Both levels were synthesized at full size from the first RTL, at SS with the
LVT, RVT and SLVT libraries, every xp33 cell and every SLVT flop barred, and
registers kept as written. The partition's units were kept as modules and
written flat with their paths in the cell names, so that cells can be counted
by unit.

.. list-table:: Partition cells after synthesis and after placement
   :header-rows: 1

   * - Unit
     - Synthesis
     - Placement
   * - ``lane_hash``
     - 5,331
     - 5,240
   * - ``lane_bloom`` (and 8 SRAMs)
     - 4,372
     - 4,166
   * - ``lane_ingress``
     - 2,448
     - 2,378
   * - ``lane_keys``
     - 2,063
     - 1,595
   * - ``lane_config``
     - 1,777
     - 1,533
   * - ``lane_align``
     - 1,468
     - 1,384
   * - ``lane_minmax``
     - 1,363
     - 1,093
   * - ``lane_result``
     - 907
     - 898
   * - port, repair and hold buffers
     -
     - 2,957
   * - taps and end caps
     -
     - 2,342
   * - total
     - 19,742 (4,630 registers)
     - 23,586

The synthesis report reads ``19742 cells, 4630 of them registers, area
8101.8; the clock of 938 ps is met with 1 ps to spare``. The top's own logic
is 5,512 cells with 1,870 registers. Its estimate misses by 4 ps on a path from
a lane's result port to the top's port, which runs through a black box with no
timing and means nothing until the lane's view is read.

Placement added 459 port buffers, 612 hold buffers (most at the SRAM inputs,
whose hold is 50 ps, and on shift paths), 36 electrical repair buffers and a
net loss of 26 buffers in setup repair. The hash is the largest unit, as
planned, at 5,331 cells against the plan's estimate of 6,500.

Lane count
----------

With eight lanes the placed count is 8 x 23,586 + 11,603 top cells + about
10,500 top taps, about 211,000 instances, against 220,000 planned. With six it
would be about 164,000. ``LANES`` is therefore 8, and the top is written for
eight lanes. The clock tree and routing repair will add a few percent at each
level.

Wells and M4 spacing
====================

Run 6's top failed two physical checks that the partition's own run passed:
the wells item of LVS and DRC rule M4.S.2. Both were fixed at commits
``02d9661`` and ``ae76b39``.

Wells
-----

.. code-block:: text

   fail wells: 4048 n-wells reach no tap (fill every row): 244.368,135.03 um ... and 4043 more

The 4,048 n-wells were the partitions' own, 506 in each. The partition taps its
rows with ``TAPCELL_ASAP7_75t_L`` and the top used ``TAPCELL_ASAP7_75t_R``, and
the wells item of the top takes as taps only the cells of masters that the
top's own database uses. The top now places the partition's master. The top's
LVS on the rebuilt layout then read ``PASS lvs 7 of 8 items passed`` with only
the stale pending row left over (``signoff run --only lvs``, 316 s).

M4 spacing
----------

.. code-block:: text

   fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm' at (168.68, 108.45) in mrtf_top

The markers lie at the same local x in every partition, the east edge of
SRAM column 0. They come from the partition's grid, not from its wiring.
Where the VSS M5 strap at x = 43.50 um crosses the SRAM's pin edge, pdngen
joins it to the SRAM's M4 supply stripe with a VIA45 whose M4 end stands 36 nm
from the signal pin beside it:

.. list-table::
   :header-rows: 1

   * - Shape
     - Layer
     - Box (um, partition)
     - Net
   * - VIA45 at (43.475, 101.208), its M4 end
     - M4
     - 43.452 to 43.498 x 101.196 to 101.220
     - VSS
   * - wire on pin ``rd_out[8]`` of ``u_bloom.u_sram4.u_ram``
     - M4
     - 43.534 to 44.328 x 101.184 to 101.208
     - ``u_bloom._1217_``

The via pitch and the pin pitch line up every 2.304 um, which gives 18 such
pairs on ``u_sram0`` and ``u_sram4``. The router takes the pin and the grid
as fixed shapes and does not check them against each other, and the
partition's own DRC draws the SRAM's LEF shapes over the via, so only the
top's GDS, where the SRAM cell is empty, showed them.

The routing stage now removes every supply via whose M4 end comes within
40 nm of an SRAM signal pin that it overlaps along the edge. It works from the
pin positions in the database, so it covers all eight SRAMs in any
orientation and strap position; with the SRAM block moved 4.428 um west in a
trial floorplan, it removed the 18 vias that then stood at column 1's pins.
Each stripe keeps its vias to the other straps.

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - Before
     - After
   * - The kit's deck, M4 rules, whole partition GDS
     - M4.S.2 36
     - M4.S.2 0
   * - The kit's deck, every rule, whole partition GDS in 16 tiles
     - M4.S.2 36 in one tile column
     - no rule that stock blocks do not break
   * - ``signoff run --only drc`` on the partition, seeds 1 to 3
     - PASS, 0 judged
     - PASS, 0 judged
   * - Router markers; final setup and hold of the partition
     - 0; 35.3 and 11.3 ps
     - 0; unchanged
   * - Top wells
     - 4,048 n-wells without a tap
     - PASS

The partition edges were checked on the top's GDS: the top's M4 ends at least
0.089 um from a partition's west or east edge except where it meets the east
pins, and no M4.S.2 marker lies in the top's own cell. The top's whole DRC
on the new layouts is part of the release run.

Partition placement
===================

The partition was placed on the designed floorplan: a core of 113.2 x
104.76 um derived from the synthesized area (with scan growth and 10% for
buffers and taps) at 52% over the core less the SRAMs, 364 south pins on M5 at
0.172 um, the SRAMs in two rows of four in the north-east, pairs of columns
facing a shared 9.72 um pin channel, taps and the M1/M2/M5/M6 grid.

Fault found by the placement checks
-----------------------------------

The first run of the placement checks failed:

.. code-block:: text

   check: FAIL 9260 supply pins are on no net

Every one of the 4,630 scan flops had both supply pins open. The scan swap
destroys each flop and creates its scan twin under the same name, and the new
instance was never connected to the supplies. ``check_power_grid`` had passed,
because it follows only the cells already on the grid. Each stage now runs
``global_connect`` before it saves its database, and the check reads:

.. code-block:: text

   check: PASS every supply pin is on a net
   lane checks at 5_place: 0 failed

Results
-------

.. code-block:: text

   report: func slow setup 44.8 ps, hold 30.0 ps
   report: func fast setup 235.9 ps, hold 8.2 ps
   report: SLVT share 12.0% of 21244 cells without taps
   report: core 11857.2 um2, SRAMs 5617.9 um2, cells with taps 3152.4 um2, utilization 50.5%

The worst setup path is the hash's last stage, ``u_hash.state4`` to
``u_hash.out_step``: two chained half rounds and the four-word xor. Shift
mode meets with 7.7 ns to spare. Utilization is 50.5% against 52%, since the
10% allowance for buffers and taps was about 2.4 points more than this run
needed. The outline is kept until the clock tree shows its own growth.

The early sign-off run on the placed DEF passes lock, taps, exceptions,
constrained and sdc. Equivalence of the synthesized and of the placed netlist
with the RTL (scan_en held at 0, scan outputs removed) is proved.

Not checked yet: clock tree, routing, extraction and everything after them.

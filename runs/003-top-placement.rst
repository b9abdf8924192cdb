Top placement
=============

The top was placed with the partition's abstract and timing views written
from its placed database, one corner a session. The die is 576.18 x 261.90 um
(2.200:1), the partitions stand in two rows with 11.984 um channels between
them and 11.976 um between the rows, and 2,982 south pins lie under their own
partitions, on M5 for the front row and M7 for the back row.

Misses and fixes
----------------

The scan chain ends first had the func budget of 400 ps at both levels. The
top's paths from the west-edge scan pins to the lanes' east edges missed by
330 ps, since the two levels' budgets and the wire across the die add up to
more than the period. In func ``scan_en`` is 0 and no SI pin is selected, so
the func setup check on the chain ends was dropped at the top, with its reason
in the constraints, and hold is still checked.

The floorplan check failed on the first top DEF:

.. code-block:: text

   check pin_edges: FAIL 3123 of 3123 pins stop short of the die edge, by up to 0.074 um (clk first)

The pins were placed 0.1 um inside the edge. They are now centred on the edge
with an explicit size, and the check reads ``PASS 3123 signal pins reach the
die edge``.

The early sign-off run then failed ``sdc`` in shift, where the functional ports
keep their func budgets but no port entry of the limits covered the mode.
Entries for shift with the same budgets were added to the top's sign-off
configuration.

Results
-------

.. code-block:: text

   core_clk: worst setup slack 9.7, worst hold slack 39.5          (placed, ideal clock)
   core_clk: worst setup slack -33.6, worst hold slack 39.6        (global route estimate)
   Overflow: 2 tracks on 2 gcell edges
   check channels: PASS between partitions 11.984 to 11.984 um, between rows 11.976 um

Global routing of the top's own nets (the clock, still one ideal net, left
out) leaves two gcell edges short of one track each. The flow's table of
overflow by region counts none, since the router wrote no congestion report
for its last iteration, so where they lie is not known yet. The setup miss of
34 ps at global route was not analysed; it is to be repaired after the clock
tree.

Not checked yet: the top's clock tree (it is balanced to the partition's clock
pins once the partition has its own tree), routing and sign-off.

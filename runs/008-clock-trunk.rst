Clock trunk, budget split and shift hold
========================================

Run 5's flat timing missed setup by 33.2 ps on lane input ports, and run 6's
top missed hold by 2.5 ps on two lane inputs in shift at FF. This run, on the
outlines of run 7 (commits ``147d58d`` to ``b4df3a2``), rebuilt the top's
clock distribution, the split of the lane port budgets, and the hold repair.

Cause
-----

The top's tree builder clocked the partitions' pins through 15 levels, 338
to 359 ps at SS. The top's own timing of the lane inputs then missed, since
the partition's 500 ps budget left the top 80 ps for a port buffer, up to
117 um of M7, a repeater and the hold buffers that the same ports needed in
shift. The flow delayed each partition's clock pin by two to six buffers
until those inputs met, which put the pins at 401 to 462 ps. Flat, the
partitions' port registers were then clocked up to 84 ps apart against the
flat mean arrival that the top's budgets count from:

.. code-block:: text

   flat func SS: setup WNS -33.2 ps TNS -1758.8 ps, hold WNS 22.5 ps TNS 0.0 ps: FAIL
   Startpoint: lane7_col3_valid (input port clocked by core_clk)
     615.9  clock network delay (propagated)      (launch, the flat mean)
     532.3  clock network delay (propagated)      (capture, u_lane7 ingress register)

The 8 ps of extra hold that the flow asked of every lane input to cover shift
gave 6,921 hold buffers at the top, and still left two ports 2.5 ps short.

Fix
---

- The clock mux stands between the ``clk`` and ``scan_clk`` pins at the west
  end and keeps its size. The partitions' clock pins leave the register
  tree's net before the tree is built.
- A trunk of five BUFx12f runs from the mux along the channel between the
  rows and splits at the centre of its four last nodes. Each last node stands
  3 um into the channel east of a front partition, at the point of equal
  rectilinear distance to that partition's clock pin and to the clock pin of
  the back partition beside it, and drives both.
- BUFx2 cells ahead of the earlier side's root bring the top's register mean
  within 6 ps of the partitions' register mean, each partition's pin arrival
  plus the insertion delay of its timing view. Five went on the top's side.
- The partition's port budgets are the top's plus 160 ps (580 ps for column
  and selection ports, 535 ps for result outputs, 630 ps for ``res_ready``).
- Hold is repaired with the shift constraints alone on the routed top, in a
  stage of its own after routing, in place of the 8 ps margin.

.. code-block:: text

   clock: SS partition registers at 554.4 ps (pins plus 221.1 ps), top registers at 559.6 ps
   clock: FF partition registers at 353.8 ps (pins plus 132.3 ps), top registers at 362.6 ps
   flat: clock core_clk all      38974 registers, latency 326.7 to 361.6 ps, mean 339.4 ps, skew 34.9 ps
   flat: clock core_clk top       1870 registers, latency 326.7 to 339.8 ps, mean 333.4 ps, skew 13.0 ps
   flat: clock core_clk u_lane4   4638 registers, latency 335.3 to 361.6 ps, mean 341.7 ps, skew 26.3 ps

The first two lines are the flow's placement estimate, the others flat timing
at FF in func on the extracted layouts. The partitions' register means differ
by 5.7 ps at FF.

Results
-------

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Runs 5 and 6
     - This run
   * - Partition clock pins, SS (flow estimate)
     - 400.9 to 462.3 ps
     - 332.8 to 333.9 ps
   * - Top, sign-off timing groups
     - setup met, hold -2.5 ps (shift, FF)
     - setup +54.0 ps, hold +5.6 ps, all pass
   * - Partition, sign-off timing groups
     - setup +27.3 ps, hold +9.8 ps
     - setup +46.8 ps, hold +11.0 ps, all pass
   * - Flat, func SS setup / hold
     - -33.2 ps / +22.5 ps
     - +47.0 ps / +21.3 ps
   * - Flat, FF hold, func and shift
     - not recorded
     - +6.7 ps and +6.7 ps
   * - Flat, shift SS setup / hold
     - not recorded
     - +403.0 ps / +21.3 ps
   * - Top instances by function (logic, port buffers, repeaters, hold
       buffers, clock)
     - 5,501, 3,067, 4,965, 6,921, 240 (20,694)
     - 5,502, 3,056, 5,342, 2,447, 196 (16,543)

The sign-off figures come from ``make lane-timing`` and ``make top-timing``
(the timing groups alone), and the flat ones from ``make flat-timing`` on
those runs' netlists and parasitics. The counts before come from run 6's
commit ``7decfc9``, rebuilt and counted with the same rules as the top's final
stage now uses.

Not checked here: the whole sign-off runs, which are recorded with the
release run. The balance is set at SS on placement estimates. The latency
floor is the trunk plus the partition's own insertion delay (221 ps at SS),
and the top's register tree from the west end is as long, so both sides stand
near 555 ps at SS.

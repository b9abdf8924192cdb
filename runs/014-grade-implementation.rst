1.2 GHz grade on the updated kit
================================

Run 13 left release 1.0's layouts 56.6 ps short at 833.3 ps, every failing
class inside one level. This run built the grade from the RTL with its own
constraints on the updated kit (``make GRADE=1200``), first at commit
``7ae0ac0`` and then, with the partition's outline and port budgets fixed, at
commit ``c1aa740``. Each level was timed with ``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions`` and flat with ``make
GRADE=1200 flat-timing``.

Cause
-----

Release 1.0 was synthesized and repaired for 937.5 ps, and its layouts kept
46 to 58 ps of setup there. Nothing in the hash, the alignment credits, the
key compare or the SRAM read needs more than one cycle of 833.3 ps once
synthesis and repair aim at that clock: synthesis estimated the partition
49 ps short before any repair, and placement, the tree and repair on extracted
wires closed it with SLVT at 13.4% of the partition's cells. No RTL change and
no skew on purpose were needed.

The first build showed two faults of the grade's own setup:

- The partition's floorplan sizes its core from its own netlist, which gave
  113.2 x 104.22 um, not release 1.0's 103.68 um. The grade's sign-off run
  failed ``frozen`` (outline) and the die-area goal (11,798 against 11,737
  um2). The grade now keeps release 1.0's core height.
- The partition's budgets were the top's plus release 1.0's 160 ps. The
  top's share, measured at the top with the partition's views, was up to
  156 ps on inputs and up to 258 ps on outputs, so the partition's output
  budgets understated it. Most of an output's share is hold buffers, which
  the top adds to meet the outputs' hold bound at FF and which are about three
  times slower at SS.

.. code-block:: text

   Startpoint: u_lane5 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: lane5_res_offset[12] (output port clocked by core_clk)
                  318.0   clock network delay (propagated)
     371.1  689.1 v u_lane5/res_offset[12] (mrtf_lane)
      59.1  748.2 v hold10860/Y (HB2xp67_ASAP7_75t_R)
      31.1  779.2 v u_lane5_res_offset_12_repeater/Y (BUFx6f_ASAP7_75t_L)
      52.1  831.4 v output2984/Y (HB1xp67_ASAP7_75t_R)
      77.9  909.3 v hold10155/Y (HB3xp67_ASAP7_75t_R)
      46.7  956.0 v load_slew7667/Y (BUFx2_ASAP7_75t_R)

Fix
---

- The grade's partition floorplan keeps release 1.0's core height of 103.68
  um (``mk/grade.mk``); the placed utilization is 52.4%.
- The partition's budgets are the top's plus 170 ps on inputs and 260 ps on
  outputs: 544 ps for column and selection inputs, 634 ps for their
  ``ready`` outputs, 594 ps for result outputs and 589 ps for ``res_ready``.

Result
------

.. list-table:: Setup and hold at sign-off, SS setup and FF hold
   :header-rows: 1

   * - Check
     - Release 1.0 at 833.3 ps (run 13)
     - First build (``7ae0ac0``)
     - Final build (``c1aa740``)
   * - Partition setup, hold
     - -56.6, +11.2 ps
     - +9.5, +10.1 ps
     - +13.2, +9.6 ps
   * - Top setup, hold
     - -41.2, +6.4 ps
     - +4.2, +8.9 ps
     - +11.0, +8.9 ps
   * - Flat setup (SS), hold (FF)
     - -56.6, +6.4 ps
     - +4.3, +8.9 ps
     - +7.9, +8.9 ps
   * - Partition outline
     - 113.2 x 103.68 um
     - 113.2 x 104.22 um
     - 113.2 x 103.68 um
   * - SLVT share, partition and top
     - 7.9%, 13.9%
     - 15.2%, 22.2%
     - 13.4%, 21.5%

.. list-table:: Setup endpoints by class, flat, SS
   :header-rows: 1

   * - Class
     - Run 13: failing, worst
     - Final build: below 20 ps, worst
   * - Hash, last stage
     - 2,216, -56.6 ps
     - none
   * - Alignment credits
     - 360, -49.1 ps
     - none
   * - Key compare
     - 16, -44.7 ps
     - none
   * - SRAM read, group select, mask compare
     - 240, -39.0 ps
     - none
   * - Page pruning compare
     - 7, -41.2 ps
     - 1, +9.4 ps (``skip_ready`` input)
   * - Broadcast bus
     - 1, -3.9 ps
     - none
   * - Lane inputs and scan inputs across the boundary
     - 4, -39.2 ps
     - none
   * - Page-statistics inputs
     - none
     - 47, +7.9 ps (``pstat_data[12]`` to ``u_pstat.head_data[12]``)

The top's shares on the final build are 133.0 ps (column inputs), 132.3 ps
(selection inputs), 121.9 ps (``res_ready``), 259.6 ps (``ready`` outputs)
and 291.1 ps (result outputs). The output shares grew with the budgets,
because a faster partition output needs more hold delay at the top. They stay
covered: the partition keeps 49.8 ps on ``ready`` outputs and 58.6 ps on
result outputs against its budgets, and the top's own timing and flat timing
hold the whole path.

Flat, the register latency is 525.2 to 592.2 ps at SS (mean 536.6 ps, top
533.0 ps) and 325.1 to 373.6 ps at FF (mean 343.4 ps, top 335.1 ps).

Not judged in this run: the whole sign-off runs, which run 15 makes from a
clean checkout, and any SRAM timing beyond its typical-only view.

Release 1.1: sign-off of the 1.2 GHz grade
==========================================

``make signoff-1200 SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean
checkout of commit ``79e138e`` with an empty build folder, and took 64
minutes. It built release 1.0's start databases, checked the updated kit,
built both levels of the grade from the RTL to GDS on the updated kit, ran the
sign-off command on ``mrtf_lane_1200`` and ``mrtf_top_1200``, one at a time,
and every own check on the grade's layouts. Every step passed:

.. code-block:: text

   SIGNOFF PASS mrtf_lane_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrtf_top_1200: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat timing: 4 passed, 0 failed
   chains: 68 passed, 0 failed              (scan shift)
   19 passed, 0 failed                      (four-state reset check)
   floorplan check: 12 passed, 0 failed     (partition), 13 passed, 0 failed (top)
   banned cells: build/g1200/flow/mrtf_lane/8_final/8_final.v: total 0
   banned cells: build/g1200/flow-top/11_final.v: total 0
   kit self-test: 14 passed, 0 failed
   signoff-1200 failures:
   15 passed, 0 failed

The figures were recorded into ``runs/signoff.csv`` by that run and
committed with this record. ``make release-1200 THREADS=8`` then ran the
release bars on both configurations in the same checkout (41 minutes):

.. code-block:: text

   SIGNOFF PASS mrtf_lane_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mrtf_top_1200: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       20 of 20 items passed       (mrtf_lane_1200, against the recorded figures)
   PASS  record       21 of 21 items passed       (mrtf_top_1200)

.. list-table:: Sign-off figures of the grade
   :header-rows: 1

   * - Figure
     - ``mrtf_lane_1200``
     - ``mrtf_top_1200``
   * - Setup slack, SS, func and shift
     - +13.2 ps
     - +11.0 ps
   * - Hold slack, FF
     - +9.6 ps
     - +8.9 ps
   * - Static drop, worst rail
     - 0.64% (limit 1.0%)
     - 1.72% (limit 2.0%)
   * - Power at the workload
     - 33.1 mW, of it 27.0 mW in the eight SRAMs (3.37 mW each)
     - 272.0 mW, each partition at 33.1 mW
   * - DRC markers judged, router markers
     - 0, 0
     - 0, 0 (297 of 1,482 windows)
   * - Clock slew at TT, skew
     - 28.2 ps, 25.0 ps
     - 30.4 ps, 16.8 ps
   * - Outline
     - 113.2 x 103.68 um (11,737 um2)
     - 563.328 x 256.23 um (144,342 um2)
   * - Frozen against release 1.0 (ports, pins, pin order, outline)
     - 4 of 4
     - 4 of 4
   * - Placed instances without taps
     - 26,946
     - 18,436 of its own
   * - Mutants, all and control; coverage
     - 100%, 100%; 100%
     - 96.7% (29 of 30, the equivalent survivor of release 1.0), 100%; 100%
   * - Rows per cycle, row latency, page latency
     - 1.000, 8, 4 cycles
     - 1.000, 8, 4 cycles

.. list-table:: Own checks on the grade's layouts
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func SS setup / hold
     - +7.9 / +24.5 ps
   * - Flat timing, FF hold, func and shift
     - +8.9, +8.9 ps
   * - Flat timing, shift SS setup
     - +310.7 ps
   * - Clock latency over all 38,974 registers, SS (skew)
     - 525.2 to 592.2 ps (67.0 ps), mean 536.6 ps, top 533.0 ps
   * - Clock latency over all registers, FF (skew)
     - 325.1 to 373.6 ps (48.5 ps), mean 343.4 ps, top 335.1 ps
   * - Partition utilization, placed
     - 52.4%
   * - Channels
     - 11.984 um between partitions, 11.904 um between rows
   * - SLVT share (floorplan check, taps left out)
     - 19.9% partition, 20.9% top
   * - Banned instances
     - 0 at both levels

The flat check's worst setup paths are the top's page-statistics inputs
(``pstat_data[12]`` to ``u_pstat.head_data[12]``, +7.9 ps) and ``skip_ready``
(+9.4 ps). No class of run 13 comes within 20 ps of the limit.

Not run in this release: the kit's DRC deck on every window of the top (the
sign-off command ran it on 297 of 1,482 windows), and any timing of the SRAM
beyond its typical-only view, derated by 10%, so every SRAM figure is an
estimate.

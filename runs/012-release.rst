Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` ran on a clean checkout of
commit ``1b473e7`` with an empty build folder, and took 111 minutes. It
rebuilt both levels from the RTL to GDS, took them through the kit update
ECO, ran the sign-off command on all four configurations one at a time, and
ran every own check on the layouts before and after the ECO. Every step
passed:

.. code-block:: text

   SIGNOFF PASS mrtf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mrtf_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrtf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat timing: 4 passed, 0 failed          (before the ECO, and again after it)
   chains: 68 passed, 0 failed              (scan shift, before and after)
   19 passed, 0 failed                      (four-state reset check, before and after)
   floorplan check: 13 passed, 0 failed     (top, before and after)
   banned cells: build/flow-top/11_final.v: total 0
   kit self-test: 14 passed, 0 failed
   signoff failures:
   20 passed, 0 failed

The recorded figures were committed as ``a1e1730``. ``make release`` then ran (42 minutes)
the release bars on both post-ECO configurations of that commit:

.. code-block:: text

   SIGNOFF PASS mrtf_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mrtf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       20 of 20 items passed       (mrtf_lane_eco, against the recorded figures)
   PASS  record       21 of 21 items passed       (mrtf_top_eco)

.. list-table:: Own checks on the final layouts
   :header-rows: 1

   * - Check
     - Before the ECO
     - After the ECO
   * - Flat timing, func SS setup / hold
     - +47.0 / +24.3 ps
     - +46.5 / +17.5 ps
   * - Flat timing, FF hold, func and shift
     - +8.5, +8.5 ps
     - +6.4, +6.4 ps
   * - Flat timing, shift SS setup
     - +402.1 ps
     - +399.2 ps
   * - Clock latency over all 38,974 registers, SS (skew)
     - 487.4 to 572.5 ps (85.1 ps)
     - 497.3 to 584.9 ps (87.6 ps)
   * - Clock latency over all registers, FF (skew)
     - 304.8 to 361.7 ps (56.9 ps)
     - 311.3 to 369.9 ps (58.6 ps)
   * - Top registers' mean, partition 0's registers' mean, SS
     - 522.5, 529.7 ps
     - 532.3 ps, not read
   * - Scan shift, four-state reset check
     - 68 chains, 19 outputs
     - 68 chains, 19 outputs
   * - Partition utilization (floorplan check)
     - 51.7% placed
     - 57.5% routed, the start's 57.5% +- 1
   * - Banned instances
     - 0
     - 0

The flat clock skew is over every register of both levels and both modes'
clock paths. Within one partition it is 43.2 ps at SS and 26.3 ps at FF, and
among the top's registers 42.0 ps and 29.1 ps. The clock latency figures are
the flat check's, measured as the port budgets measure them.

Not run in this release: the kit's DRC deck on every window of the top (the
sign-off command ran it on 297 of 1,482 windows; the partition's whole GDS
was checked in tiles in run 9), and any timing of the SRAM beyond its
typical-only view, derated by 10%, so every SRAM figure is an estimate.

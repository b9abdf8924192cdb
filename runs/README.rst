Runs
====

One row for each run that decided something. Slack is in ps at SS with 5%
on-chip variation and the uncertainty of the constraints (ideal clocks before
the clock tree). Hold is the worse of SS and FF. Overflow is the global
router's count of gcell edges short of tracks. Area is the standard-cell area
with taps, without the SRAMs or partitions. Every run was made from the commit
named in its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - lane
     - synthesis
     - +1 (estimate)
     - 0
     -
     -
     -
     - 2,598
     - `first synthesis <001-first-synthesis.rst>`_
   * - 1
     - top
     - synthesis, lanes as black boxes
     - -4 (estimate, through a black box)
     -
     -
     -
     -
     - 785
     - `first synthesis <001-first-synthesis.rst>`_
   * - 2
     - lane
     - detailed placement
     - +44.8
     - 0
     - +8.2 (FF)
     - not routed
     - not run
     - 3,152
     - `partition placement <002-lane-placement.rst>`_
   * - 3
     - top
     - detailed placement, global route
     - +9.7 (placed), -33.6 (global route)
     - 0, -68.9
     - +39.5
     - 2
     - not run
     - 1,764 (movable)
     - `top placement <003-top-placement.rst>`_
   * - 4
     - lane
     - routed, GDS, sign-off
     - +27.3 (sign-off)
     - 0
     - +9.8 (FF)
     - 0
     - 0 (sign-off passed)
     - 3,542
     - `partition routing <004-lane-route.rst>`_
   * - 5
     - top
     - routed, GDS, sign-off (whole run on the layout before its last fixes)
     - -13.7 (sign-off, SS)
     - -13.9
     - +6.9 (shift, FF)
     - 0
     - 0 router markers; DRC 913 M7.W.2 before the stack fix, 26 M4.S.2 inside the partition
     - 2,461
     - `top routing <005-top-route.rst>`_
   * - 6
     - top
     - routed, GDS, whole sign-off
     - met (sign-off)
     - 0
     - -2.5 (shift, FF)
     - 0
     - 0 router markers; DRC 30 M4.S.2 inside a partition
     - 2,605
     - `top closing round <006-top-closing.rst>`_
   * - 7
     - both
     - outlines at their goals, placed to routed
     - +35.3 (partition, flow)
     - 0
     - +11.3 (FF, flow)
     - 0
     - not run
     - 3,516 (partition), 2,200 (top)
     - `outlines <007-outlines.rst>`_
   * - 8
     - both
     - clock trunk, budgets, shift hold; timing groups and flat timing
     - +46.8 partition, +54.0 top, +47.0 flat (sign-off, SS)
     - 0
     - +11.0, +5.6, +6.7 flat (FF)
     - 0
     - not run
     - 2,200 (top)
     - `clock trunk <008-clock-trunk.rst>`_
   * - 9
     - both
     - wells and M4 spacing
     - unchanged
     - 0
     - unchanged
     - 0
     - 0 M4.S.2 (kit deck, whole partition)
     - 3,516 (partition)
     - `physical verification <009-physical-verification.rst>`_
   * - 10
     - top
     - power grid; drop analysis
     - +42.4 (flow)
     - 0
     - +8.9 (FF, flow)
     - 0
     - sampled, 0 judged
     - 2,259
     - `power grid <010-power-grid.rst>`_
   * - 11
     - both
     - kit update ECO, whole sign-off on the updated kit
     - +42.3 partition, +55.4 top (sign-off, SS)
     - 0
     - +11.2, +6.4 (FF)
     - 0
     - 0 judged
     - 3,517 (partition), 2,259 (top)
     - `kit update ECO <011-kit-update-eco.rst>`_
   * - 12
     - both
     - release: make signoff from a clean checkout, make release
     - +46.8, +58.6 before the ECO; +42.3, +55.4 after (sign-off, SS)
     - 0
     - +11.0, +8.5 before; +11.2, +6.4 after (FF)
     - 0
     - 0 judged at every level
     - 3,516 (partition), 2,259 (top)
     - `release 1.0 <012-release.rst>`_
   * - 13
     - both
     - release 1.0 after the ECO, timed at 833.3 ps with the grade's constraints
     - -56.6 partition, -41.2 top, -56.6 flat (sign-off and flat, SS)
     - -9.2 ns partition, -0.21 ns top, -72.3 ns flat
     - +11.2, +6.4 (FF)
     - not routed anew
     - not run
     - 3,517 (partition), 2,259 (top)
     - `release 1.0 at 1.2 GHz <013-grade-measurement.rst>`_
   * - 14
     - both
     - 1.2 GHz grade on the updated kit, to routing; outline and budget split fixed
     - +13.2 partition, +11.0 top, +7.9 flat (sign-off and flat, SS)
     - 0
     - +9.6, +8.9, +8.9 flat (FF)
     - 0
     - not run
     - 3,573 (partition), 2,447 (top)
     - `1.2 GHz grade <014-grade-implementation.rst>`_
   * - 15
     - both
     - release 1.1: make signoff-1200 from a clean checkout, make release-1200
     - +13.2 partition, +11.0 top, +7.9 flat (sign-off and flat, SS)
     - 0
     - +9.6, +8.9, +8.9 flat (FF)
     - 0
     - 0 judged at both levels
     - 3,573 (partition), 2,447 (top)
     - `release 1.1 <015-grade-signoff.rst>`_
   * - 16
     - both
     - release 1.0's make signoff-1066 from a clean checkout of the release 1.1 commit
     - +46.8, +58.6 before the ECO; +42.3, +55.4 after (sign-off, SS)
     - 0
     - +11.0, +8.5 before; +11.2, +6.4 after (FF)
     - 0
     - 0 judged at every level
     - 3,516 (partition), 2,259 (top)
     - `release 1.0 on 1.1 <016-release-1.0-on-1.1.rst>`_
   * - 17
     - both
     - release 1.2's make signoff-str8 from a clean checkout: the STRING8 ECO on release 1.1's final databases
     - +14.4 (partition), +13.2 (top) (sign-off, SS)
     - 0
     - +9.1, +8.8 (FF)
     - 0
     - 0 judged at every level
     - 3,540 (partition), 2,182 (top)
     - `STRING8 by ECO <017-string8-eco.rst>`_
   * - 18
     - both
     - release 1.1's make signoff-1200 from a clean checkout of the release 1.2 commit
     - +13.2 (partition), +11.0 (top) (sign-off, SS)
     - 0
     - +9.6, +8.9 (FF)
     - 0
     - 0 judged at every level
     - as run 15
     - `release 1.1 on 1.2 <018-release-1.1-on-1.2.rst>`_
   * - 19
     - both
     - release 1.3's make signoff-spare from a clean checkout: spare islands on release 1.2's final databases
     - +14.4 (partition), +13.2 (top) (sign-off, SS)
     - 0
     - +9.2, +8.8 (FF)
     - 0
     - 0 judged at every level
     - 3,590 (partition), 2,217 (top)
     - `spare cells <019-spare-cells.rst>`_
   * - 20
     - both
     - release 1.2's make signoff-str8 from a clean checkout of the release 1.3 commit
     - +14.4 (partition), +13.2 (top) (sign-off, SS)
     - 0
     - +9.1, +8.8 (FF)
     - 0
     - 0 judged at every level
     - as run 17
     - `release 1.2 on 1.3 <020-release-1.2-on-1.3.rst>`_
   * - 21
     - both
     - release 1.1's make signoff-1200 from a clean checkout of the release 1.3 commit
     - +13.2 (partition), +11.0 (top) (sign-off, SS)
     - 0
     - +9.6, +8.9 (FF)
     - 0
     - 0 judged at every level
     - as run 15
     - `release 1.1 on 1.3 <021-release-1.1-on-1.3.rst>`_
   * - 22
     - both
     - release 1.4's make signoff-keybits from a clean checkout: the bits-per-key clamp from spares on release 1.3's final partition; the top's frozen check refused (its layout is its start)
     - +14.4 (partition), +13.2 (top) (sign-off, SS)
     - 0
     - +9.2, +8.8 (FF)
     - 0
     - 0 judged at every level
     - 3,590 (partition), 2,217 (top)
     - `keybits first run <022-keybits-first-run.rst>`_
   * - 23
     - both
     - release 1.4's make signoff-keybits from a clean checkout, the top's frozen items pending as a tool limit
     - +14.4 (partition), +13.2 (top) (sign-off, SS)
     - 0
     - +9.2, +8.8 (FF)
     - 0
     - 0 judged at every level
     - 3,590 (partition), 2,217 (top)
     - `bits per key <023-bits-per-key.rst>`_
   * - 24
     - both
     - release 1.0's make signoff-1066 from a clean checkout of the release 1.4 commit
     - +42.3 (partition), +55.4 (top) after the ECO (sign-off, SS)
     - 0
     - +11.2, +6.4 (FF)
     - 0
     - 0 judged at every level
     - as run 12
     - `release 1.0 on 1.4 <024-release-1.0-on-1.4.rst>`_
   * - 25
     - both
     - release 1.1's make signoff-1200 from a clean checkout of the release 1.4 commit
     - +13.2 (partition), +11.0 (top) (sign-off, SS)
     - 0
     - +9.6, +8.9 (FF)
     - 0
     - 0 judged at every level
     - as run 15
     - `release 1.1 on 1.4 <025-release-1.1-on-1.4.rst>`_
   * - 26
     - both
     - release 1.2's make signoff-str8 from a clean checkout of the release 1.4 commit
     - +14.4 (partition), +13.2 (top) (sign-off, SS)
     - 0
     - +9.1, +8.8 (FF)
     - 0
     - 0 judged at every level
     - as run 17
     - `release 1.2 on 1.4 <026-release-1.2-on-1.4.rst>`_
   * - 27
     - both
     - release 1.5's development builds: each change's power saving, the clock tree latency matched to release 1.4's, the top kept
     - +19.1 (partition), +13.2 (top) (sign-off, SS)
     - 0
     - +8.5, +3.9 (FF)
     - 0
     - 0 judged at every level
     - 3,567 (partition), 2,217 (top)
     - `low-power development <027-low-power-development.rst>`_
   * - 28
     - both
     - release 1.5's make signoff-lp from a clean checkout; the top's full-rate drop configuration too heavy
     - +19.1 (partition), +13.2 (top) (sign-off, SS)
     - 0
     - +8.5, +3.9 (FF)
     - 0
     - 0 judged at every level
     - 3,567 (partition), 2,217 (top)
     - `low-power first run <028-low-power-first-run.rst>`_
   * - 29
     - both
     - release 1.5's make signoff-lp from a clean checkout: gated SRAM clocks, 16.84 mW a lane, 141.9 mW the block
     - +19.1 (partition), +13.2 (top) (sign-off, SS)
     - 0
     - +8.5, +3.9 (FF)
     - 0
     - 0 judged at every level
     - 3,567 (partition), 2,217 (top)
     - `low-power version <029-low-power.rst>`_
   * - 30 to 35
     - both
     - release 1.5.1's first starts on 534ab2e and 1ba2f10, stopped (script faults, lock not beside the checkouts, memory)
     - not recorded
     -
     -
     -
     -
     -
     - `release 1.5.1 first starts <030-release-1.5.1-first-starts.rst>`_
   * - 36, 36b
     - both
     - release 1.3's make signoff-spare and release bars from a clean checkout of 9825ffb; the top's sign-off run again after the kernel killed it
     - +14.4 (partition), +13.2 (top) (sign-off, SS)
     - 0
     - +9.2, +8.8 (FF)
     - 0
     - 0 judged at every level
     - as run 19
     - `release 1.3 on 1.5.1 <036-release-1.3-on-1.5.1.rst>`_
   * - 37
     - both
     - release 1.5's make signoff-lp and release bars from a clean checkout of 9825ffb, the top's frozen items compared
     - +19.1 (partition), +13.2 (top) (sign-off, SS)
     - 0
     - +8.5, +3.9 (FF)
     - 0
     - 0 judged at every level
     - as run 29
     - `release 1.5 on 1.5.1 <037-release-1.5-on-1.5.1.rst>`_
   * - 38
     - both
     - release 1.4's make signoff-keybits and release bars from a clean checkout of 9825ffb, the top's frozen items compared
     - +14.4 (partition), +13.2 (top) (sign-off, SS)
     - 0
     - +9.2, +8.8 (FF)
     - 0
     - 0 judged at every level
     - as run 23
     - `release 1.4 on 1.5.1 <038-release-1.4-on-1.5.1.rst>`_
   * - 39
     - both
     - release 1.0's make signoff-1066 from a clean checkout of 9825ffb, stopped before the ECO's runs
     - +46.8 (partition), +58.6 (top) (sign-off, SS, before the ECO)
     - 0
     - +11.0, +8.5 (FF)
     - 0
     - 0 judged at every level
     - as run 24
     - `release 1.0 on 1.5.1 <039-release-1.0-on-1.5.1.rst>`_
   * - 40
     - both
     - release 1.1's make signoff-1200 and release bars from a clean checkout of 9825ffb
     - +13.2 (partition), +11.0 (top) (sign-off, SS)
     - 0
     - +9.6, +8.9 (FF)
     - 0
     - 0 judged at every level
     - as run 25
     - `release 1.1 on 1.5.1 <040-release-1.1-on-1.5.1.rst>`_
   * - 41
     - both
     - the bench's own cases on release 1.5 (54c2eb0, 0 of 3), then release 1.5.2's make signoff-lp on 2f6ba02; the port's spare entry found unreachable
     - +15.9 (partition), +9.8 (top) (sign-off, SS)
     - 0
     - +8.4, +9.4 (FF)
     - 0
     - 0 judged at every level
     - 3,575 (partition), 2,002 (top)
     - `repair first run <041-repair-first-run.rst>`_
   * - 42
     - both
     - release 1.5.2's make signoff-lp on a7ea8ac: both levels PASS, flat timing 1.2 ps short of hold at FF
     - +15.9 (partition), +3.2 (top) (sign-off, SS)
     - 0
     - +8.4, +8.8 (FF); flat -1.2
     - 0
     - 0 judged at every level
     - 3,575 (partition), 2,081 (top)
     - `repair flat hold <042-repair-flat-hold.rst>`_
   * - 43
     - both
     - release 1.5.2's make signoff-lp, release bars and hand-off from a clean checkout of 2840b98
     - +15.9 (partition), +20.2 (top) (sign-off, SS)
     - 0
     - +8.4, +9.1 (FF); flat +8.4
     - 0
     - 0 judged at every level
     - 3,575 (partition), 2,197 (top)
     - `release 1.5.2 <043-release-1.5.2.rst>`_
   * - 44
     - both
     - release 1.5.2's make signoff-lp, release bars and hand-off from a clean checkout of 08c8fd2 (repair patch without the top's rename; layouts run 43's byte for byte)
     - +15.9 (partition), +20.2 (top) (sign-off, SS)
     - 0
     - +8.4, +9.1 (FF); flat +8.4
     - 0
     - 0 judged at every level
     - 3,575 (partition), 2,197 (top)
     - `release 1.5.2 at six lanes <044-release-1.5.2-six-lanes.rst>`_

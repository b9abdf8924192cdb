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

Release 1.1 on the release 1.3 commit
=====================================

Release 1.1 must stay buildable from main, so its own target ran once from a
clean checkout of the release 1.3 commit ``e7ca5b4``, with an empty build
folder: ``make signoff-1200 THREADS=8``, in 57 minutes. It built release
1.0's start databases, checked the updated kit, built both levels of the
grade to GDS, ran the sign-off command on ``mrtf_lane_1200`` and
``mrtf_top_1200`` one at a time, each comparing its figures with those
recorded for release 1.1 (the ``record`` check), and every own check on the
grade's layouts. Every step passed:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrtf_lane_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mrtf_top_1200: 31 passed; not applicable: antenna, rebuilt, faults
   flat func SS: setup WNS 7.9 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.9 ps TNS 0.0 ps: PASS
   flat shift SS: setup WNS 310.7 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat shift FF: setup not judged, hold WNS 8.9 ps TNS 0.0 ps: PASS
   signoff-1200 failures:
   15 passed, 0 failed

.. list-table:: Release 1.1's figures on the release 1.3 commit
   :header-rows: 1

   * - Figure
     - Run 15 (``79e138e``)
     - This run (``e7ca5b4``)
   * - Setup, hold: partition
     - +13.2 / +9.6 ps
     - +13.2 / +9.6 ps
   * - Setup, hold: top
     - +11.0 / +8.9 ps
     - +11.0 / +8.9 ps
   * - Flat setup at SS, hold at FF
     - +7.9 / +8.9 ps
     - +7.9 / +8.9 ps
   * - Static drop, partition and top
     - 0.64%, 1.72%
     - 0.64%, 1.72%
   * - Power, partition and top
     - 33.1 mW, 272.0 mW
     - 33.1 mW, 272.0 mW

Releases 1.2 and 1.3 change none of release 1.1's inputs: their RTL and bench
changes are patches applied to a copy, and their stages start from release
1.1's and 1.2's final databases. Release 1.3's two changed own checks leave
spare flops out of the chain count, and release 1.1's layouts hold none.

Not run: release 1.0's target (``make signoff-1066``) on the release 1.3
commit, which is left to a session of its own.

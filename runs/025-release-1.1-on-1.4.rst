Release 1.1 on the release 1.4 commit
=====================================

Release 1.1 must stay buildable from main, so its own target ran once from a
clean checkout of the release 1.4 commit ``895fc32``, with an empty build
folder: ``make signoff-1200 THREADS=8``, in 57 minutes, beside run 26 (each
run's sign-off command at eight threads). It built release 1.0's start
databases, checked the updated kit, built both levels of the grade to GDS,
ran the sign-off command on ``mrtf_lane_1200`` and ``mrtf_top_1200`` one at a
time, each comparing its figures with those recorded for release 1.1 (the
``record`` check), and every own check on the grade's layouts. Every step
passed:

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

.. list-table:: Release 1.1's figures on the release 1.4 commit
   :header-rows: 1

   * - Figure
     - Run 15 (``79e138e``)
     - This run (``895fc32``)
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

Release 1.4 changes none of release 1.1's inputs. Its RTL and bench changes
are patches applied to a copy, its stage starts from release 1.3's final
partition, the floorplan check's new ``spare_flops`` check finds no spare
flop in release 1.1's layouts, and the router hook that it added is called
only by its own stage.

Release 1.0 on the release 1.4 commit
=====================================

Release 1.0 must stay buildable from main, so its own target ran once from a
clean checkout of the release 1.4 commit ``895fc32``, with an empty build
folder: ``make signoff-1066 THREADS=8``, in 91 minutes. It shared the
machine with run 23 for its first 45 minutes and with run 25, release 1.4's
release bars and a CI run later. It rebuilt both levels on the installed
kit, took them through the kit update ECO, ran the sign-off command on all
four configurations one at a time, compared each run's figures with those
recorded for release 1.0, and ran every own check before and after the ECO.
Every step passed:

.. code-block:: text

   SIGNOFF PASS mrtf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mrtf_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mrtf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       20 of 20 items passed     (each partition run)
   PASS  record       21 of 21 items passed     (each top run)
   flat func SS: setup WNS 47.0 ps TNS 0.0 ps, hold WNS 24.3 ps TNS 0.0 ps: PASS   (before the ECO)
   flat func SS: setup WNS 46.5 ps TNS 0.0 ps, hold WNS 17.5 ps TNS 0.0 ps: PASS   (after the ECO)
   signoff failures:
   20 passed, 0 failed

.. list-table:: Release 1.0's figures on the release 1.4 commit
   :header-rows: 1

   * - Figure
     - Run 12 (``1b473e7``)
     - This run (``895fc32``)
   * - Setup, hold: partition, top (before the ECO)
     - +46.8 / +11.0, +58.6 / +8.5 ps
     - +46.8 / +11.0, +58.6 / +8.5 ps
   * - Setup, hold: partition, top (after the ECO)
     - +42.3 / +11.2, +55.4 / +6.4 ps
     - +42.3 / +11.2, +55.4 / +6.4 ps
   * - Flat setup at SS, hold at FF (before, after)
     - +47.0 / +8.5, +46.5 / +6.4 ps
     - +47.0 / +8.5, +46.5 / +6.4 ps
   * - Static drop, partition and top
     - 0.58%, 1.53%
     - 0.58%, 1.53%

The floorplan check's new ``spare_flops`` check passes on release 1.0's
layouts with no spare flops, and the router hook that release 1.4 added is
not called by release 1.0's stages, whose layouts this run rebuilt with the
same figures as run 12.

Release 1.2 on the release 1.4 commit
=====================================

Release 1.2 must stay buildable from main, so its own target ran once from a
clean checkout of the release 1.4 commit ``895fc32``, with an empty build
folder: ``make signoff-str8 THREADS=8``, in 64 minutes, beside run 25. It
built release 1.1's databases, checked the updated kit, ran the model tests
and the faults of the change, made the STRING8 ECO on both levels and proved
it, ran the sign-off command on ``mrtf_lane_str8`` and ``mrtf_top_str8`` one
at a time, each comparing its figures with those recorded for release 1.2
(the ``record`` check), and every own check on the ECO layouts. Every step
passed:

.. code-block:: text

   str8 mutants: 9 of 9 caught
   str8-equiv: lane eco: equivalent (exit 0, EQUIVALENT) in 6 s, pass
   str8-equiv: top eco: equivalent (exit 0, EQUIVALENT) in 1 s, pass
   str8-equiv-selftest: lane base: not equivalent (exit 1, NOT-EQUIVALENT) in 21 s, pass
   str8-equiv-selftest: top base: not equivalent (exit 1, NOT-EQUIVALENT) in 6 s, pass
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrtf_lane_str8: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mrtf_top_str8: 31 passed; not applicable: antenna, rebuilt, faults
   flat func SS: setup WNS 7.2 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.8 ps TNS 0.0 ps: PASS
   signoff-str8 failures:
   19 passed, 0 failed

.. list-table:: Release 1.2's figures on the release 1.4 commit
   :header-rows: 1

   * - Figure
     - Run 17 (``a9cb8bd``)
     - This run (``895fc32``)
   * - Setup, hold: partition
     - +14.4 / +9.1 ps
     - +14.4 / +9.1 ps
   * - Setup, hold: top
     - +13.2 / +8.8 ps
     - +13.2 / +8.8 ps
   * - Flat setup at SS, hold at FF
     - +7.2 / +8.8 ps
     - +7.2 / +8.8 ps
   * - Static drop, partition and top
     - 0.64%, 1.72%
     - 0.64%, 1.72%
   * - Power, partition and top
     - 33.2 mW, 272.8 mW
     - 33.2 mW, 272.8 mW

The floorplan check's new ``spare_flops`` check finds no spare flop in
release 1.2's layouts, and every own check passed here as before.

Not run: release 1.3's target (``make signoff-spare``) on the release 1.4
commit, which is left to a later session.

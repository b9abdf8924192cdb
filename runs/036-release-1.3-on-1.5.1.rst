Release 1.3 on the release 1.5.1 commit
=======================================

Release 1.3's target had never run on a later commit, so it ran first.
``make signoff-spare SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean
checkout of commit ``9825ffb`` with an empty build folder, beside runs 37 and
38. It took 90 minutes and left a build folder of 13 GB; the disk check
printed 64 GB free before the first step. 23 of its 24 steps passed. The top's
whole sign-off run was stopped by the kernel after 35 minutes, with its
checks up to the drop passed, when the three runs and their timing sessions
ran the machine out of memory:

.. code-block:: text

   disk: 64 GB free, the build folder holds 1 GB; signoff-spare needs about 20 GB and 5 GB of margin
   spare check: PASS 405 spares in 27 islands, every register within 20 um (worst 19.88 um), ties and wiring clean
   spare check: PASS 285 spares in 19 islands, every register within 20 um (worst 19.58 um), ties and wiring clean
   spare-equiv: lane spare: equivalent (exit 0, EQUIVALENT) in 7 s, pass
   spare-equiv: top spare: equivalent (exit 0, EQUIVALENT) in 1 s, pass
   SIGNOFF PASS mrtf_lane_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 1946 s
   make[1]: *** [mk/spare.mk:101: spare-top-signoff] Killed
   signoff-spare failures: top_signoff
   23 passed, 1 failed
   disk: signoff-spare took 90 minutes, the build folder holds 13 GB, 32 GB free

Run 36b
-------

The top's sign-off and the three steps after it (flat timing, its self-test
and the table of worst paths) then ran again in the same checkout by the
same make targets and commands that ``scripts/signoff_spare.sh`` runs, once
runs 37 and 38 had finished their top sign-off. From then on whole sign-off
runs on the machine were started at most two at a time: the make command
line of runs 36b, 39 and 40 and of every release bar named as the sign-off
command a short script outside the project that waits for one of two free
slots and then runs the command with its arguments unchanged.

.. code-block:: text

   SIGNOFF PASS mrtf_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat func SS: setup WNS 7.8 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.8 ps TNS 0.0 ps: PASS
   flat shift SS: setup WNS 310.7 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat shift FF: setup not judged, hold WNS 8.8 ps TNS 0.0 ps: PASS
   flat timing self-test: PASS, the 600 ps clock failed the check
   spare paths: flat shift hold FF: worst slack change +0.0 ps, within 3 ps

The four steps of run 36b took 66 minutes beside the other runs.

Figures against release 1.3's record
------------------------------------

``--record`` wrote every figure of ``mrtf_lane_spare`` and
``mrtf_top_spare`` into ``runs/signoff.csv`` again, and the file came out
unchanged: each figure is the one run 19 recorded (partition setup
+14.4 ps, hold +9.2 ps; top setup +13.2 ps, hold +8.8 ps, 272.76 mW; cells
added 405 and 285; flat func SS setup +7.8 ps as in run 19).

Release bars
------------

``make release-spare THREADS=8`` then ran both levels' release bars in the
same checkout (47 minutes; the build folder then held 18 GB). Both
pass, the record check included.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrtf_lane_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mrtf_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

The checkout's build folder was removed once this record was committed.

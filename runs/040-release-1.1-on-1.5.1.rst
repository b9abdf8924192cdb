Release 1.1 on the release 1.5.1 commit
=======================================

``make signoff-1200 SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean
checkout of commit ``9825ffb`` with an empty build folder, beside the release
bars of runs 36 to 38, with whole sign-off runs started at most two at a time
on the machine. The disk check printed 52 GB free against the 16 GB and 5 GB
of margin that the target needs. All 15 steps passed in 91 minutes, and the
build folder held 8 GB.

.. code-block:: text

   disk: 52 GB free, the build folder holds 1 GB; signoff-1200 needs about 16 GB and 5 GB of margin
   SIGNOFF PASS mrtf_lane_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrtf_top_1200: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat func SS: setup WNS 7.9 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.9 ps TNS 0.0 ps: PASS
   signoff-1200 failures:
   15 passed, 0 failed
   disk: signoff-1200 took 91 minutes, the build folder holds 8 GB, 45 GB free

``--record`` wrote every figure of ``mrtf_lane_1200`` and ``mrtf_top_1200``
into ``runs/signoff.csv`` again, and the file came out unchanged: each figure
is the one recorded for release 1.1 (partition setup +13.2 ps, hold +9.6 ps,
33.13 mW; top setup +11.0 ps, hold +8.9 ps, 272.01 mW).

Release bars
------------

``make release-1200 THREADS=8`` then ran both levels' release bars in the
same checkout (48 minutes with the wait for a free slot; the build folder
then held 12 GB). Both pass, the record check included.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrtf_lane_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mrtf_top_1200: 31 passed; not applicable: antenna, rebuilt, faults

The checkout's build folder was removed once this record was committed.

Release 1.0 on the release 1.5.1 commit (stopped)
=================================================

``make signoff-1066 SIGNOFF_FLAGS=--record THREADS=8`` started from a clean
checkout of commit ``9825ffb`` with an empty build folder once run 36's
target had ended, with whole sign-off runs started at most two at a time on
the machine. The disk check printed 39 GB free against the 24 GB and 5 GB of
margin that the target needs. It was stopped after 58 minutes, before the
kit update ECO's two sign-off runs, so that runs 36 to 38 could finish their
release bars within the session. Its steps up to then passed, and the two
whole runs it made recorded release 1.0's figures unchanged (setup +46.8 ps
and hold +11.0 ps in the partition, +58.6 and +8.5 ps at the top, as in
``runs/signoff.csv`` since run 24):

.. code-block:: text

   disk: 39 GB free, the build folder holds 1 GB; signoff-1066 needs about 24 GB and 5 GB of margin
   SIGNOFF PASS mrtf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS lane_checks, kit_test, floorplan, kit_selftest, banned_selftest, scan_shift, xcheck, own_selftest, banned_before

Not run: the flat timing before the ECO, the ECO's two sign-off runs
(``mrtf_lane_eco``, ``mrtf_top_eco``) and the checks after them, and the
release bars (``make release-1066``). Release 1.0's target therefore still
stands on run 24, on the release 1.4 commit.

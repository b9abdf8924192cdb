Release 1.4 on the release 1.5.1 commit
=======================================

``make signoff-keybits SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean
checkout of commit ``9825ffb`` with an empty build folder, beside runs 36
and 37, and then ``make release-keybits THREADS=8`` in the same checkout. The
target took 112 minutes and left a build folder of 16 GB; the disk check
printed 44 GB free before the first step. Its 29 steps all passed. With the
top's ``[frozen]`` items now compared, both levels of release 1.4 are
``SIGNOFF PASS``; in run 23 the top was ``SIGNOFF OPEN`` on them.

.. code-block:: text

   disk: 44 GB free, the build folder holds 1 GB; signoff-keybits needs about 22 GB and 5 GB of margin
   keybits faults: 4 of 4 caught, 0 could not be checked
   keybits splice cases: 6 passed, 0 failed
   keybits: the top's DEF and netlist are release 1.3's byte for byte
   keybits-equiv: lane keybits: equivalent (exit 0, EQUIVALENT) in 9 s, pass
   keybits-equiv: top keybits: equivalent (exit 0, EQUIVALENT) in 2 s, pass
   SIGNOFF PASS mrtf_lane_keybits: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   keybits: the top's frozen database writes back the final DEF byte for byte
   PASS  frozen       25 of 25 items passed, 353 s
   SIGNOFF PASS mrtf_top_keybits: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat func SS: setup WNS 8.8 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.8 ps TNS 0.0 ps: PASS
   signoff-keybits failures:
   29 passed, 0 failed
   disk: signoff-keybits took 112 minutes, the build folder holds 16 GB, 41 GB free

The top self-test also showed the frozen database's own comparison failing:
a database written from a copy of the final DEF with one wire moved writes
back a DEF that differs from the final one.

What the frozen comparison compared
-----------------------------------

The command compared release 1.3's final top DEF (``frozen.start``) with the
database that ``make keybits-top-odb`` wrote from release 1.4's final top DEF
(``files.odb``): ports, pins, pin order, outline, netlist, placement, base
layers, clock tree and every layer from M1 to M9, 25 items with 0 changes,
and the five size goals at 0. Run 23 had left these items as ``tool:`` rows,
because the DEFs are the same bytes and the command would not compare a
layout with itself.

Figures against release 1.4's record
------------------------------------

``--record`` wrote every figure of ``mrtf_lane_keybits`` and
``mrtf_top_keybits`` into ``runs/signoff.csv`` again, and the file came out
unchanged: each figure is the one run 23 recorded (partition setup +14.4 ps,
hold +9.2 ps, 33.21 mW; top setup +13.2 ps, hold +8.8 ps, 272.76 mW; 13 nets
rerouted in the partition and none at the top; mutants 30 of 30 and 29 of
30).

Release bars
------------

``make release-keybits THREADS=8`` then ran both levels' release bars in the
same checkout (43 minutes; the build folder then held 21 GB). Both pass,
the record check included; in run 23 the top's bars had failed on its two
``tool:`` rows.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrtf_lane_keybits: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mrtf_top_keybits: 31 passed; not applicable: antenna, rebuilt, faults

The checkout's build folder was removed once this record was committed.

Release 1.5 on the release 1.5.1 commit
=======================================

``make signoff-lp SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean
checkout of commit ``9825ffb`` with an empty build folder, beside runs 36
and 38, and then ``make release-lp THREADS=8`` in the same checkout. It took
127 minutes and left a build folder of 20 GB; the disk check printed 55 GB
free before the first step. Every one of its 33 steps passed, the top's
``[frozen]`` comparison included, so both levels of release 1.5 are now
``SIGNOFF PASS``.

.. code-block:: text

   disk: 55 GB free, the build folder holds 1 GB; signoff-lp needs about 24 GB and 5 GB of margin
   clock bench rtl: 12 of 12 runs pass, 10 s
   lp faults: 4 of 4 caught, 0 could not be checked
   clock table: PASS the registers' mean latency is within 2.0 ps of release 1.4's at SS and FF
   lp-equiv: lane/final: equivalent (exit 0, EQUIVALENT) in 11 s, pass
   lp-equiv-rtl: rtl/bloom: no answer (exit 2, INCONCLUSIVE) in 1571 s, pass
   SIGNOFF PASS mrtf_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   lp: the top's frozen database writes back the final DEF byte for byte
   PASS  frozen       25 of 25 items passed, 406 s
   SIGNOFF PASS mrtf_top_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat func SS: setup WNS 7.6 ps TNS 0.0 ps, hold WNS 28.0 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.5 ps TNS 0.0 ps: PASS
   signoff-lp failures:
   33 passed, 0 failed
   disk: signoff-lp took 127 minutes, the build folder holds 20 GB, 38 GB free

What the frozen comparison compared
-----------------------------------

``make lp-top-odb`` wrote the final top layout as a database with the
sign-off command's own layout tool, from the final DEF and the LEFs of the
configuration, and checked that the database writes back that DEF byte for
byte. The command then compared release 1.4's final top DEF
(``frozen.start``) with this database (``files.odb``): ports, pins, pin
order, outline, netlist, placement, base layers, clock tree and every layer
from M1 to M9, 25 items, each with 0 changes. The five size goals drawn from
the comparison (cells added, removed, resized and moved, nets rerouted) read
0 against a limit of 0. These are the items that stood as ``tool:`` rows in
release 1.5 (run 29).

Figures against release 1.5's record
------------------------------------

``--record`` wrote every figure of ``mrtf_lane_lp`` and ``mrtf_top_lp`` into
``runs/signoff.csv`` again, and the file came out unchanged: each figure is
the one run 29 recorded. Among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 (``fc40a19``)
     - This run (``9825ffb``)
   * - Partition power at lane 7's activity
     - 16.84 mW
     - 16.84 mW
   * - Block power
     - 141.85 mW
     - 141.85 mW
   * - Setup, hold: partition
     - +19.1 / +8.5 ps
     - +19.1 / +8.5 ps
   * - Setup, hold: top
     - +13.2 / +3.9 ps
     - +13.2 / +3.9 ps
   * - Drop with each SRAM at 3.37 mW: partition, top
     - 0.81%, 1.85%
     - 0.81%, 1.85%
   * - Registers' mean latency against release 1.4, SS and FF
     - -0.9, -1.7 ps
     - -0.9, -1.7 ps
   * - Mutants caught: partition, top
     - 30 of 30, 28 of 30
     - 30 of 30, 28 of 30

The top's draw leaves the same two survivors, 22 and 26. Survivor 22 is
caught by the SRAM clock bench and ``make lp-faults`` (``position7_at_k7``),
survivor 26's argument is now checked in every RTL run of that bench (2,204
to 7,939 edges a run, none failing). The command's own bench cannot carry
either check: its design check refuses a bench file that binds into the
design (``bench/inside``, tried on both configurations), and its mutant runs
simulate one flattened netlist in which the registers that the checks read
keep no name.

Release bars
------------

``make release-lp THREADS=8`` then ran both levels' release bars in the same
checkout (63 minutes with the wait for a free slot; the build folder then
held 25 GB). Both pass, the record check included, so release 1.5's top
passes its release bars for the first time.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrtf_lane_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mrtf_top_lp: 31 passed; not applicable: antenna, rebuilt, faults

The checkout's build folder was removed once this record was committed.

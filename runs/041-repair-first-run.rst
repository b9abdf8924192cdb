Repair of release 1.5: the cases on release 1.5 and the first whole run
=======================================================================

The bench's own cases of the three defects were first played on release 1.5
as it stands, from a clean checkout of commit ``54c2eb0`` (the cases and the
bench patch without the RTL repair). ``make lp-repair-cases`` plays each run
alone, and each failed for the reported reason:

.. code-block:: text

   repair bench, run owed_beats: FAIL (BENCH FAIL watchdog, exit 0), 0 s
   ERROR cycle 3326: no progress in segment 1 (phase 2)
   repair bench, run held_rows: FAIL (BENCH FAIL 6 errors, exit 0), 1 s
   ERROR cycle 2257 segment 1: lane 0 row 16 offset 16: pass 1 expected, 0 seen (load header taken at 2201, last beat at 2201, last key beat at 2120)
   ERROR cycle 2769 segment 5: lane 0 row 16 offset 16: pass 0 expected, 1 seen (load header taken at 2713, last beat at 2717, last key beat at 2632)
   repair bench, run page_latency: FAIL (BENCH FAIL 11 errors, exit 0), 0 s
   ERROR cycle 18 segment 0: statistics header taken with 4 page decisions owed and a skip FIFO of 4
   ERROR cycle 25 segment 0: page 4 took 7 cycles from its last statistics beat to its decision
   ERROR cycle 73 segment 1: page 0 took 7 cycles from its last statistics beat to its decision
   0 passed, 3 failed

The bench labels every packet's header "load header", the enable (segment 1)
and configuration (segment 5) packets included. In the same checkout the
sign-off command's bench check of ``mrtf_lane_lp`` and ``mrtf_top_lp`` read
``OPEN`` on two runs, under the locked row of ``tb/pending``: ``stall``, on
the skip FIFO check (13 errors, first at cycle 645), and the last entry, whose
``owed_beats`` run hung (watchdog at cycle 7425) before ``held_rows`` and
``page_latency`` could play.

With the repair (commit ``1d0c462``) the three runs and the twelve earlier
ones pass: bench 16 of 16 at the top, row and page latency 9 and 5 cycles,
rows per cycle 1.000.

Whole run on 2f6ba02
--------------------

``make signoff-lp SIGNOFF_FLAGS=--record THREADS=8`` then ran from a clean
checkout of commit ``2f6ba02`` with an empty build folder. It took 101
minutes and left a build folder of 14 GB, and every one of its 26 steps
passed:

.. code-block:: text

   disk: 102 GB free, the build folder holds 1 GB; signoff-lp needs about 24 GB and 5 GB of margin
   SIGNOFF PASS mrtf_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrtf_top_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat func SS: setup WNS 21.2 ps TNS 0.0 ps, hold WNS 25.2 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.4 ps TNS 0.0 ps: PASS
   flat timing: 4 passed, 0 failed
   signoff-lp failures:
   26 passed, 0 failed
   disk: signoff-lp took 101 minutes, the build folder holds 14 GB, 77 GB free

The top's coverage found the three branches of the page-statistics port's
spare entry never taken (``top_pstat.v`` lines 110, 118 and 119, 280 of 283
branches): with the port closed while the parser holds a beat and a skip
entry reserved at each header, every beat reaches the parser in the cycle
after it is accepted, so the spare entry can never fill. Commit ``c4f822b``
removes it, and the figures of this run are therefore not the release's
(runs 42 and 43 follow).

The SRAM input paths of this run's partition, read afterwards with
``scripts/sram_paths.sh`` on its netlist, parasitics and Liberty, gave 173.93
ps setup and 148.58 ps hold slack at SS and 484.00 and 41.89 ps at FF, with
55.00 ps checks. The same netlist with the constraints' ``-cell_check`` lines
removed reads 50.00 ps checks and 5 ps more slack on each.

CI (``.ci/run`` with an empty home folder) passed 37 of 37 steps on a clean
clone of ``2f6ba02`` in 36 minutes, beside this run.

Release 1.5.2: the repair of release 1.5 signed off
===================================================

``make signoff-lp SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean
checkout of commit ``2840b98`` with an empty build folder. It took 105
minutes and left a build folder of 19 GB; the disk check printed
70 GB free before the first step. CI ran on a clean clone of the same
commit during its first 30 minutes. Every one of its 28 steps passed:

.. code-block:: text

   disk: 70 GB free, the build folder holds 1 GB; signoff-lp needs about 24 GB and 5 GB of margin
   repair bench: 3 passed, 0 failed (owed_beats, held_rows, page_latency)
   clock bench netlist: 12 of 12 runs pass, 22 s
   sram paths SS: PASS 600 pins, setup slack 173.93 ps (check 55.00 ps), hold slack 148.58 ps (check 55.00 ps)
   sram paths FF: PASS 600 pins, setup slack 484.00 ps (check 55.00 ps), hold slack 41.89 ps (check 55.00 ps)
   SIGNOFF PASS mrtf_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrtf_top_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat func SS: setup WNS 21.8 ps TNS 0.0 ps, hold WNS 25.2 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.4 ps TNS 0.0 ps: PASS
   flat shift SS: setup WNS 408.1 ps TNS 0.0 ps, hold WNS 25.2 ps TNS 0.0 ps: PASS
   flat shift FF: setup not judged, hold WNS 8.4 ps TNS 0.0 ps: PASS
   flat timing: 4 passed, 0 failed
   signoff-lp failures:
   28 passed, 0 failed
   disk: signoff-lp took 105 minutes, the build folder holds 19 GB, 51 GB free

Each level's release bars then ran in the same checkout as soon as its whole
run had recorded its figures, beside the rest of the run (``signoff run
signoff/mrtf_lane_lp.toml --release`` and the same for ``mrtf_top_lp``, the
two commands of ``make release-lp``):

.. code-block:: text

   SIGNOFF PASS mrtf_lane_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults   (470 s)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS mrtf_top_lp: 31 passed; not applicable: antenna, rebuilt, faults            (2076 s)
   PASS  record       21 of 21 items passed

``make handoff-lp`` then wrote the views of both levels in the same
checkout:

.. code-block:: text

   handoff mrtf_lane: 14 passed, 0 failed
   handoff mrtf_top: 14 passed, 0 failed

The partition is run 41's and 42's byte for byte. The top was built from
synthesis with the layout margins of ``constraints/lp/mrtf_top_layout.sdc``
(run 42) and the port register loaded whenever the port is ready.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, func and shift (SS)
     - +15.9 ps, +7,701.9 ps
     - +20.2 ps, +408.1 ps
   * - Hold slack (FF)
     - +8.4 ps
     - +9.1 ps
   * - Flat timing, func SS setup / FF hold
     -
     - +21.8 / +8.4 ps
   * - SRAM input paths: setup, hold (SS; FF), checks 55 ps
     - +173.9, +148.6 ps; +484.0, +41.9 ps
     -
   * - Power at lane 7's activity
     - 17.09 mW
     - 143.4 mW
   * - Static drop at the workload, and with each SRAM at least 3.37 mW
     - 0.71%, 0.72%
     - 1.05%, 1.85%
   * - SLVT share of the final layout (taps left out)
     - 16.9%
     - 19.4%
   * - Mutants caught; lines and branches covered
     - 30 of 30; 100%, 100%
     - 28 of 30; 100%, 100%
   * - Row, page latency; rows per cycle
     - 9, 5 cycles; 1.000
     - 9, 5 cycles; 1.000

The top's draw leaves survivors 22 and 26, the two of release 1.5 (see
release 1.5's record, run 37). ``--record`` wrote the figures of both
configurations into ``runs/signoff.csv``, which is committed with this
record; the latencies move from release 1.5's 8 and 4 to 9 and 5 with the
requirement's count.

Pictures
--------

``make lp-picture lp-top-picture small-picture`` drew both levels from this
run's build (SRAMs green, SRAM clock gates red, spares magenta; the top with
its spare islands numbered):

.. figure:: ../doc/images/mrtf_lane_lp_repair.png

   Release 1.5.2's partition.

.. figure:: ../doc/images/mrtf_top_lp_repair.png

   Release 1.5.2's top with its eight partitions and spare islands.

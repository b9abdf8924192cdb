Release 1.5: the low-power version
==================================

``make signoff-lp SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean
checkout of commit ``fc40a19`` with an empty build folder. It built release
1.4's databases as release 1.4's target builds them (the partition's final
DEF and the top's are the same bytes as in run 23), read release 1.4's slack,
flat timing and power on lane 7's activity again, ran the SRAM clock bench
and the faults of the change, built release 1.5 from synthesis with its spare
islands, ran the clock report against release 1.4, the spare check, the
proofs, both levels' sign-off and drop runs, every own check, flat timing
and the tables.

About 45 minutes in, while the top's sign-off ran, the machine's disk
filled: run 28's build folder and a CI clone were still on it. The top's
sign-off had written its report and ended (``SIGNOFF OPEN``, below), but the
steps after it could not write their logs or results: the top's drop run,
the own checks on the layouts (floorplan, scan shift, four-state reset,
banned cells and their self-tests), flat timing, its self-test and the
tables. Once the old folders were removed, those steps ran again in the same
checkout and build folder, by the same make targets and commands that
``scripts/signoff_lp.sh`` runs (run 29b below). Every other step's log is
the whole run's.

.. code-block:: text

   SIGNOFF PASS mrtf_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mrtf_top_lp (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PARTIAL mrtf_lane_lp_drop: 2 passed (power, ir)
   lp faults: 4 of 4 caught, 0 could not be checked
   clock bench rtl: 12 of 12 runs pass, 11 s
   clock bench netlist: 12 of 12 runs pass, 16 s
   self-test enable_low: the bench fails, 2745 failures of check 1, at SRAM 5 alone, passed
   self-test bypass_rtl: the bench fails, 98065 failures of check 3, passed
   self-test bypass_netlist: the bench fails, 12160 failures of check 3, at SRAM 3 alone, passed
   clock table: PASS the registers' mean latency is within 2.0 ps of release 1.4's at SS and FF
   lp clock report self-test: PASS clock table: FAIL SS mean latency moved +2.1 ps, against 2.0 ps
   spare check: PASS 405 spares in 27 islands, every register within 20 um (worst 19.50 um), ties and wiring clean
   spare check: PASS 285 spares in 19 islands, every register within 20 um (worst 19.58 um), ties and wiring clean
   lp-equiv: lane/final: equivalent (exit 0, EQUIVALENT) in 7 s, pass
   lp-equiv: lane/synth: equivalent (exit 0, EQUIVALENT) in 6 s, pass
   lp-equiv-rtl: rtl/pins: not equivalent (exit 1, NOT-EQUIVALENT) in 20 s, pass
   lp-equiv-rtl: rtl/align: equivalent (exit 0, EQUIVALENT) in 1 s, pass
   lp-equiv-rtl: rtl/result: equivalent (exit 0, EQUIVALENT) in 2 s, pass
   lp-equiv-rtl: rtl/bloom: no answer (exit 2, INCONCLUSIVE) in 1433 s, pass
   lp-equiv-selftest: lane/selftest: not equivalent (exit 1, NOT-EQUIVALENT) in 19 s, pass

The top's verdict is ``SIGNOFF OPEN``: its only failed items are its
``[frozen]`` table and the four size goals drawn from it, the rows of
``signoff/pending`` (run 27). Its power (141.85 mW), bench and area goals
pass. The first difference that ``rtl/pins`` finds between release 1.4's and
release 1.5's RTL is at ``u_bloom.u_sram1.u_ram.clk``; the Bloom unit with
the SRAM model gets no answer within its budget, so the lane's outputs rest
on the testbench, the SRAM clock bench and each netlist's proof against
release 1.5's own RTL. The figures were recorded into ``runs/signoff.csv``
by this run and committed with this record.

Run 29b
-------

The steps that the full disk stopped ran again in the same checkout, by the
targets and commands of ``scripts/signoff_lp.sh`` (17 minutes, 10 of 10
steps):

.. code-block:: text

   SIGNOFF PARTIAL mrtf_top_lp_drop: 2 passed (power 292.28 mW, ir 1.846%)
   floorplan check: 13 passed, 0 failed (partition), 14 passed, 0 failed (top)
   floorplan check self-test: 11 passed, 0 failed
   chains: 8 passed, 0 failed (partition), chains: 68 passed, 0 failed (top)
   19 passed, 0 failed (four-state reset check)
   banned cells: PASS, 0 banned instances in 2 netlists
   flat func SS: setup WNS 7.6 ps TNS 0.0 ps, hold WNS 28.0 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.5 ps TNS 0.0 ps: PASS
   flat shift SS: setup WNS 310.7 ps TNS 0.0 ps, hold WNS 28.0 ps TNS 0.0 ps: PASS
   flat shift FF: setup not judged, hold WNS 8.5 ps TNS 0.0 ps: PASS
   flat timing self-test: PASS, the 600 ps clock failed the check
   power table: each lane draws 35.648 mW in the top's drop run, against 35.162 mW for release 1.5's partition with its SRAMs at 3.37 mW

The partition's release bars then ran in the same checkout (``signoff run
signoff/mrtf_lane_lp.toml --release``, 6 minutes): ``SIGNOFF PASS
mrtf_lane_lp: 30 passed``, the record check 20 of 20. The top's release bars
were not run; they allow no open item, so they can only fail on the top's
two pending rows, as release 1.4's did (run 23).

Tables
------

``make lp-tables`` wrote these tables; release 1.4 is measured on lane 7's
activity in this run, and its timing is run 23's read again.

Partition power on lane 7's activity (mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Change
   * - power
     - 35.65
     - 16.84
     - -18.80
   * - clock
     - 1.84
     - 1.70
     - -0.14
   * - sequential
     - 3.80
     - 3.43
     - -0.37
   * - combinational
     - 3.01
     - 3.07
     - +0.06
   * - macro
     - 26.99
     - 8.64
     - -18.35
   * - internal
     - 30.83
     - 12.03
     - -18.79
   * - switching
     - 3.75
     - 3.73
     - -0.02
   * - leakage
     - 1.08
     - 1.08
     - +0.00

Block power on lane 7's activity, eight partitions and the top's own logic (mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Change
   * - power
     - 292.30
     - 141.85
     - -150.45
   * - clock
     - 1.25
     - 1.24
     - -0.01
   * - sequential
     - 1.21
     - 1.21
     - +0.00
   * - combinational
     - 4.66
     - 4.65
     - -0.01
   * - macro
     - 285.18
     - 134.75
     - -150.43
   * - internal
     - 3.71
     - 3.71
     - +0.00
   * - switching
     - 3.28
     - 3.27
     - -0.02
   * - leakage
     - 0.12
     - 0.12
     - +0.00

Static drop (%):

.. list-table::
   :header-rows: 1

   * - Level
     - Workload
     - Each SRAM at least 3.37 mW
   * - partition
     - 0.798
     - 0.805
   * - top
     - 1.047
     - 1.846

Timing (ps), setup at SS and hold at FF, both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Change
   * - partition setup slack
     - 14.4
     - 19.1
     - +4.7
   * - partition hold slack
     - 9.2
     - 8.5
     - -0.7
   * - top setup slack
     - 13.2
     - 13.2
     - +0.0
   * - top hold slack
     - 8.8
     - 3.9
     - -4.9
   * - flat func SS setup
     - 8.8
     - 7.6
     - -1.2
   * - flat shift SS setup
     - 310.7
     - 310.7
     - +0.0
   * - flat func FF hold
     - 8.8
     - 8.5
     - -0.3
   * - flat shift FF hold
     - 8.8
     - 8.5
     - -0.3
   * - flat func SS mean register latency
     - 536.7
     - 537.2
     - +0.5
   * - flat func FF mean register latency
     - 343.5
     - 342.3
     - -1.2


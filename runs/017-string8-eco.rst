Release 1.2: the STRING8 key type by ECO
========================================

``make signoff-str8 SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean
checkout of commit ``a9cb8bd`` with an empty build folder, and took 72
minutes. It built release
1.1's databases (byte for byte those of run 15), checked the updated kit, ran
the model tests and the mutation check of the change, made the ECO on both
levels, proved its netlists against the patched RTL, ran the sign-off command
on ``mrtf_lane_str8`` and ``mrtf_top_str8`` one at a time, and every own check
on the ECO layouts:

.. code-block:: text

   SIGNOFF PASS mrtf_lane_str8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrtf_top_str8: 30 passed; not applicable: antenna, rebuilt, faults, record
   str8-equiv: lane eco: equivalent (exit 0, EQUIVALENT) in 6 s, pass
   str8-equiv: lane synth: equivalent (exit 0, EQUIVALENT) in 7 s, pass
   str8-equiv: top eco: equivalent (exit 0, EQUIVALENT) in 1 s, pass
   str8-equiv: top synth: equivalent (exit 0, EQUIVALENT) in 2 s, pass
   str8-equiv-selftest: lane base: not equivalent (exit 1, NOT-EQUIVALENT) in 24 s, pass
   str8-equiv-selftest: top base: not equivalent (exit 1, NOT-EQUIVALENT) in 9 s, pass
   str8 mutants: 9 of 9 caught
   chains: 68 passed, 0 failed              (scan shift)
   19 passed, 0 failed                      (four-state reset check)
   floorplan check: 12 passed, 0 failed     (partition), 13 passed, 0 failed (top)
   banned cells: build/str8/eco/mrtf_lane/mrtf_lane.v: total 0
   banned cells: build/str8/eco/mrtf_top/mrtf_top.v: total 0
   flat func SS: setup WNS 7.2 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.8 ps TNS 0.0 ps: PASS
   flat shift SS: setup WNS 310.7 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat shift FF: setup not judged, hold WNS 8.8 ps TNS 0.0 ps: PASS
   signoff-str8 failures:
   19 passed, 0 failed

The figures were recorded into ``runs/signoff.csv`` by that run and
committed with this record. ``make release-str8 THREADS=8`` then ran the
release bars on both configurations in the same checkout (39 minutes):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrtf_lane_str8: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mrtf_top_str8: 31 passed; not applicable: antenna, rebuilt, faults

Slack at the changed registers
------------------------------

Release 1.1's SS setup slack at the registers behind the normalizers was
read first (``make str8-endpoints`` on run 15's sign-off netlists and
parasitics). Every one had more than the 40 ps under which the plan folds
the ``STRING8`` term into the normalizer's last selection level, so the
change is a selection in front of each register: its own old input, or the
old input of the register that holds the mirrored byte, chosen by a decode of
code 14. Codes 14 and 15 both gave the raw value before the change, so that
selection is exactly the new function, and the proofs above confirm it.

.. list-table:: SS setup slack on the sign-off command's extraction (``make str8-endpoints``)
   :header-rows: 1

   * - Registers
     - Release 1.1 (run 15)
     - Release 1.2 (this run)
   * - ``u_keys.out_words`` (256 a lane)
     - 56.7 ps
     - 25.0 ps (63 under 40 ps)
   * - ``u_prune.page_min`` (64)
     - 139.1 ps
     - 41.6 ps
   * - ``u_prune.page_max`` (64)
     - 141.7 ps
     - 60.3 ps
   * - ``u_broadcast.source_data`` (64)
     - 104.4 ps
     - 24.2 ps (15 under 40 ps)
   * - ``u_pstat.low_type`` (4)
     - 335.2 ps
     - 353.4 ps
   * - worst of the partition, of the top
     - 12.0 ps, 12.9 ps
     - 14.1 ps, 11.3 ps

The worst slack in the last row is the script's own reading of each level
alone in sta, without the sign-off command's reconvergence credit. Flat
timing across the hierarchy reads +7.2 ps at SS against release 1.1's +7.9
ps, on the same paths as before (``pstat_data[12]`` to
``u_pstat.head_data[12]``, then ``skip_ready`` at +9.2 ps), which the ECO
did not edit. The cause of the 0.7 ps was not traced. Hold at FF reads
+8.8 ps against +8.9 ps.

The key registers lost 31.7 ps and the broadcast registers 80.2 ps. On the
worst key path the selection itself takes 62 ps at SS, and the driver of
the old input, an ``OAI221xp5``, takes 117 ps since it now also drives the
mirror's selection across the key bank (path read on a trial build of the
same edit, repaired to 10 ps).
The select nets fan out to 64 cells each, and the timer does not know that
the key types are static.

ECO stages
----------

Each level ran three stages on release 1.1's final database, each saving a
database: the edit with placement and incremental routing (``1_edit`` to
``3_route``), the repair on extracted parasitics (``4_repair``) and the fill
(``5_final``). The repair keeps the level's worst setup slack on the stages'
own extraction, as release 1.1 had it, and the routing stage's hold margin,
and every cell that it does not resize stays locked.

.. list-table:: The stages' own extraction, SS setup and FF hold in func
   :header-rows: 1

   * - Level
     - Release 1.1
     - After the edit
     - After the repair
     - Cells added, removed, moved (sign-off's count)
   * - ``mrtf_lane``
     - +9.1, +9.8 ps
     - -60.5 ps (256 slew and 2 capacitance violations)
     - +9.2, +9.3 ps
     - 272, 0, 4 (268 of the edit and 4 buffers)
   * - ``mrtf_top``
     - -1.4, +9.3 ps
     - -286.6 ps (259 slew and 4 capacitance violations)
     - -1.0, +9.2 ps
     - 233, 2, 11

The stages' own extraction reads the top 12 to 14 ps worse than the sign-off
command's (release 1.1: -1.4 against +11.0 ps), so the repair keeps the
top's -1.4 ps there and sign-off reads +13.2 ps.

The first build showed two faults, both fixed before this run. The
reference synthesis of the patched RTL restructured the partition's ingress
unit, and the sign-off command's equivalence left 20 registers undecided
between it and the routed netlist; the reference is now built with the
choices of release 1.1's build, which it first reproduces byte for byte,
and the check passes in 18 s. The top's raw-type register
``u_pstat.low_type[0]`` kept its release 1.1 name, which says that it resets
to 0, and the proof against the patched RTL gave no answer after 346 s; the
edit renames it, the frozen clock tree check lists the two names under
``except``, and the proof takes 1 s.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mrtf_lane_1200`` (run 15)
     - ``mrtf_lane_str8``
     - ``mrtf_top_1200`` (run 15)
     - ``mrtf_top_str8``
   * - Setup, hold
     - +13.2, +9.6 ps
     - +14.4, +9.1 ps
     - +11.0, +8.9 ps
     - +13.2, +8.8 ps
   * - Static drop
     - 0.64%
     - 0.64%
     - 1.72%
     - 1.72%
   * - Power at the workload
     - 33.1 mW
     - 33.2 mW (SRAMs 3.37 mW each)
     - 272.0 mW
     - 272.8 mW
   * - Mutants, control, coverage
     - 30/30, 20/20, 100%
     - 30/30, 20/20, 100%
     - 29/30, 20/20, 100%
     - 29/30, 20/20, 100%
   * - Row and page latency, rows per cycle
     -
     -
     - 8, 4 cycles, 1.000
     - 8, 4 cycles, 1.000
   * - Clock slew at TT, skew
     - 28.2, 25.0 ps
     - 28.2, 25.0 ps
     - 30.4, 16.8 ps
     - 30.5, 17.3 ps

Frozen passed at both levels: ports, pins, pin order, outline and clock tree
equal release 1.1's final DEF (with the renamed register excepted at the
top). The floorplan check reads the partition's routed utilization as 59.0%
against release 1.1's 58.4% (the ECO's 36 um2), SLVT at 13.4% of the
partition's cells and 21.4% of the top's, and the channels unchanged. The
top's surviving mutant is release 1.1's equivalent one in ``lane_align``.
The sign-off command's draw put no mutant on the changed lines, which is
why ``scripts/str8_mutants.sh`` applies nine faults of the change itself.

Not run: release 1.1's and release 1.0's targets on this commit, the kit's
DRC deck on every window of the top (297 of 1,482 windows), and any timing of
the SRAM beyond its typical-only view.

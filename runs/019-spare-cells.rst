Release 1.3: spare cell islands by ECO
======================================

``make signoff-spare SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean
checkout of commit ``21a83f7`` with an empty build folder, and took
55 minutes. It built release 1.2's databases, views and reference
netlists as release 1.2's target builds them, checked the updated kit, ran the
splice cases, read release 1.2's slack again with the sign-off command
(``--only slack``) and its flat timing, made the spares on both levels,
proved the spare netlists against the patched RTL, ran the spare check and its
self-test, the sign-off command on ``mrtf_lane_spare`` and ``mrtf_top_spare``
one at a time, every own check on the spare layouts, and the table of worst
paths before and after:

.. code-block:: text

   SIGNOFF PASS mrtf_lane_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrtf_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   spare check: PASS 405 spares in 27 islands, every register within 20 um (worst 19.88 um), ties and wiring clean
   spare check: PASS 285 spares in 19 islands, every register within 20 um (worst 19.58 um), ties and wiring clean
   spare check self-test: 3 passed, 0 failed
   splice cases: 4 passed, 0 failed
   spare-equiv: lane spare: equivalent (exit 0, EQUIVALENT) in 7 s, pass
   spare-equiv: top spare: equivalent (exit 0, EQUIVALENT) in 2 s, pass
   str8-equiv-selftest: lane base: not equivalent (exit 1, NOT-EQUIVALENT) in 22 s, pass
   str8-equiv-selftest: top base: not equivalent (exit 1, NOT-EQUIVALENT) in 8 s, pass
   trace: 54 spare flops, tied and out of the chains           (partition)
   trace: 38 spare flops, tied and out of the chains           (top)
   chains: 68 passed, 0 failed                                 (scan shift)
   19 passed, 0 failed                                         (four-state reset check)
   floorplan check: 12 passed, 0 failed (partition), 13 passed, 0 failed (top)
   banned cells: PASS, 0 banned instances in 2 netlists
   flat func SS: setup WNS 7.8 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.8 ps TNS 0.0 ps: PASS
   flat shift SS: setup WNS 310.7 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat shift FF: setup not judged, hold WNS 8.8 ps TNS 0.0 ps: PASS
   signoff-spare failures:
   24 passed, 0 failed

The figures were recorded into ``runs/signoff.csv`` by that run and
committed with this record. ``make release-spare THREADS=8`` then ran the
release bars on both configurations in the same checkout (29 minutes):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrtf_lane_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mrtf_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

Free runs of release 1.2
------------------------

The stage's first step queries every row of release 1.2's final database for
the sites that hold no cell but fill, outside the SRAMs and partitions, their
halos and the pin strips (``free_runs.rpt`` of each level). A spare must also
stand clear of M1 and M2 signal wiring, with two sites of margin, because its
M1 pins need a free M2 track for the tie net's via and the flop's own M2 pin
shapes must not touch a wire. A first trial without that rule placed spares
under the wiring that had run over the fill: the router's check of the tie
route then found 66 markers (shorts and spacing between the flops' M2 pins
and old wires, and tie vias on covered pins).

.. list-table:: Free runs (sites of 0.054 um)
   :header-rows: 1

   * - Level
     - Runs of fill
     - Sites of fill
     - Median run
     - Runs clear of M1 and M2 wiring
     - Sites clear
     - Median run
     - Registers with one 127-site run within 20 um
   * - ``mrtf_lane``
     - 11,683
     - 113,976 (1,662 um2)
     - 5
     - 2,996
     - 39,194 (571 um2)
     - 9
     - 604 of 4,630
   * - ``mrtf_top``
     - 10,956
     - 2,934,014 (42,778 um2)
     - 177
     - 7,350
     - 2,744,745 (40,018 um2)
     - 190
     - 1,582 of 1,870

An island needs 127 sites, 25 of them in one piece for each flop. In the
partition only 604 registers have a single run that long within 20 um, so an
island must be spread over the gaps of a box. A 5 x 5 um box holds about 18
rows, and the planner tries 6 and 7 um boxes only where no 5 um box near an
uncovered register holds the whole mix. The partition's registers weighted by
how few boxes can serve them are covered first: 21 islands cover all 4,630,
and 6 more bring the count to 1.5% of its 27,218 own instances. The top needs
13 for its 1,870 registers and gets 19 for its 18,667 instances. The top's two
hardest registers, ``u_pstat.low_type[1]`` and ``[2]`` in the dense top logic
beside the south strip, are served by its only 7 um box; a first plan that
took candidates in order of coverage alone left them uncovered.

.. list-table:: Islands (``make spare``, spare check)
   :header-rows: 1

   * - Level
     - Islands
     - Spares
     - Boxes
     - Registers
     - Worst register to island
     - Fill cells removed, put back
   * - ``mrtf_lane``
     - 27
     - 405
     - 26 of 5 um, 1 of 6 um
     - 4,630
     - 19.88 um
     - 1,828, 224
   * - ``mrtf_top``
     - 19
     - 285
     - 18 of 5 um, 1 of 7 um
     - 1,870
     - 19.58 um
     - 1,262, 111

Stage
-----

Each level ran four steps on release 1.2's final database, each saving a
database or DEF: the islands with the spares, their tie nets, ``global_connect``
and the DEF of the spares (``1_spares``); the tie nets routed on M2 and M3 in a
scratch session read from that DEF, in which every other routed net was made
special with each of its shapes as a special shape (``2_tie_route.def``;
28,331 nets held in the partition, 21,783 at the top); the tie nets' entries
spliced into the DEF of the spares (``3_splice``); and the fill put back with
``global_connect`` again (``4_final`` and the level's ``.odb``, ``.def`` and
``.v``). The router's check of the scratch session found no marker at either
level. The supply pins are moved after the signal pins in the spliced DEF,
since the partition's abstract lists pins in database order and must stay byte
for byte the one that the routed top holds (``make spare-top-views`` compares
them).

.. list-table:: Goals and the frozen table (sign-off command)
   :header-rows: 1

   * - Figure
     - Goal
     - ``mrtf_lane_spare``
     - ``mrtf_top_spare``
   * - cells added
     - 300 to 600, 200 to 500
     - 405
     - 285
   * - cells removed, resized, moved
     - 0
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted
     - two an island
     - 54
     - 38
   * - ports, pins, pin order, outline, placement
     - unchanged
     - unchanged
     - unchanged
   * - clock tree
     - unchanged but the spare flops
     - 54 spare flops excepted
     - 38 spare flops excepted
   * - layers V3 and M4 to M9
     - unchanged
     - unchanged
     - unchanged

The sign-off command counts no tied-clock spare flop as an unclocked or
unconstrained register: ``clocks`` and ``constrained`` pass at both levels
with the flops' clocks tied low, so they were not hung on leaf nets. The
clock-tree comparison of ``[frozen]`` counts every new flop as added, and the
configurations list ``spare_*_dff*`` under its ``except`` with that reason.

Worst paths before and after
----------------------------

Release 1.2's slack was read again in this run by the sign-off command
(``--only slack`` on ``mrtf_lane_str8`` and ``mrtf_top_str8``, then flat
timing on those runs), so both sides of the table come from one build and
one tool. ``make spare-paths`` writes the full table (``build/spare/paths.rst``).

.. list-table:: Worst slack before (release 1.2, read again) and after (release 1.3), ps
   :header-rows: 1

   * - View
     - Partition
     - Top
     - Flat
   * - func setup SS
     - 14.4, 14.4
     - 13.2, 13.2
     - 7.2, 7.8
   * - func hold FF
     - 9.1, 9.2
     - 8.8, 8.8
     - 8.8, 8.8
   * - shift setup SS
     - 7714.3, 7714.3
     - 310.7, 310.7
     - not judged
   * - shift hold FF
     - 9.1, 9.2
     - 8.8, 8.8
     - 8.8, 8.8

At each level the worst five paths of every view are the same paths before
and after, within 0.1 ps (``u_result.credit_return`` from ``res_ready`` in
the partition, ``u_config.keys[30]`` to ``u_align.row_values[126]`` for its
hold). Release 1.2's figures read again equal run 17's.

Flat setup at SS rose by 0.6 ps on each of its five worst paths, all from the
top's input ports (``pstat_data[12]`` to ``u_pstat.head_data[12]`` first).
Their data delays and capture clocks are unchanged to 0.1 ps, and the whole
change is in the input delay's reference. The budgets count from the register
whose clock arrival, midway between early and late, lies nearest the mean
arrival of all 38,974 registers. A session that read the top's SDC on each
side's flat netlists and parasitics found that register to be
``u_lane3/u_hash.state3[191]`` before (late arrival 576.2 ps, early 497.3 ps)
and ``u_lane0/u_align.row_values[192]`` after (575.6 ps, 497.9 ps), both
536.7 ps at their midpoint. The tie wiring on M2 and M3 beside the
partition's leaf clock nets moved some lane arrivals by up to 0.1 ps (the
partition's clock skew went from 24.96 to 25.04 ps), enough to change the
nearest register, and the new one has 0.6 ps less spread between its late and
early arrival. The paths and the wires from M4 up are those of release 1.2.
The reference is picked anew in every layout, so the same mechanism may lie
behind run 17's untraced 0.7 ps; that was not checked.

Own checks on the spare layouts
-------------------------------

The scan trace and the floorplan check now leave the spare flops out of the
chain count and fail on one with an input off its island's low tie net. The
floorplan check holds the partition's utilization to release 1.2's 59.0% +-
1.0 (59.8% with the spares). The four-state reset check and the banned-cell
count needed no change.

What was not checked
--------------------

- The floorplan check's spare-flop rule has no bad-input case of its own.
  The scan trace's rule, which is the same test on the netlist, is shown
  failing by ``make selftest-own``.
- ``scripts/spare_paths.py`` is a report: it fails only on a missing or
  unparsed report, not on a change over 3 ps.
- The top's DRC still judges sampled windows only, as in release 1.2. The
  islands are not known to lie in the sampled windows.
- The spare table's ungated leaf nets are traced through the top's clock
  mux, which the check takes as a plain cell.

Release 1.4: bits per key from 1, by a metal-only ECO
=====================================================

``make signoff-keybits SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean
checkout of commit ``895fc32`` with an empty build folder, and took
70 minutes. It built release 1.3's databases, views and reference
netlists as release 1.3's target builds them, checked the updated kit, ran
the patched model's tests and the change's faults in the bench, read release
1.3's slack again with the sign-off command (``--only slack``) and its flat
timing, ran the splice cases and the keybits stage, compared both partition
GDS files layer by layer, read the changed endpoints before and after, ran
the spare check with the list of used spares and the self-tests of the
stage's own checks, proved the new netlists against the patched RTL and
release 1.3's partition netlist different from it, ran the sign-off command
on ``mrtf_lane_keybits`` and ``mrtf_top_keybits`` one at a time, every own
check on the new layouts, and the table of worst paths before and after:

.. code-block:: text

   SIGNOFF PASS mrtf_lane_keybits: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mrtf_top_keybits (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   keybits faults: 4 of 4 caught, 0 could not be checked
   keybits splice cases: 6 passed, 0 failed
   keybits masks self-test: PASS mask diff: FAIL layers outside ['M1'] changed: [...]
   keybits top self-test: PASS the comparison fails on a copy with a moved wire (...)
   keybits: the top's DEF and netlist are release 1.3's byte for byte
   spare check: PASS 405 spares (4 used) in 27 islands, every register within 20 um (worst 19.88 um), ties and wiring clean
   spare check: PASS 285 spares in 19 islands, every register within 20 um (worst 19.58 um), ties and wiring clean
   keybits check self-test: PASS the check fails with spare_09_aoi0 left off the list
   keybits-equiv: lane keybits: equivalent (exit 0, EQUIVALENT) in 7 s, pass
   keybits-equiv: lane synth: equivalent (exit 0, EQUIVALENT) in 6 s, pass
   keybits-equiv: top keybits: equivalent (exit 0, EQUIVALENT) in 2 s, pass
   keybits-equiv-selftest: lane spare: not equivalent (exit 1, NOT-EQUIVALENT) in 1303 s, pass
   trace: 54 spare flops, tied and out of the chains           (partition)
   trace: 38 spare flops, tied and out of the chains           (top)
   chains: 68 passed, 0 failed                                 (scan shift)
   19 passed, 0 failed                                         (four-state reset check)
   floorplan check: 13 passed, 0 failed (partition), 14 passed, 0 failed (top)
   floorplan check self-test: 11 passed, 0 failed
   banned cells: PASS, 0 banned instances in 2 netlists
   flat func SS: setup WNS 8.8 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat func FF: setup not judged, hold WNS 8.8 ps TNS 0.0 ps: PASS
   flat shift SS: setup WNS 310.7 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps: PASS
   flat shift FF: setup not judged, hold WNS 8.8 ps TNS 0.0 ps: PASS
   signoff-keybits failures:
   29 passed, 0 failed

The top's verdict is ``SIGNOFF OPEN``: its only failed items are the two
rows of ``signoff/pending`` (see run 22 and below). The figures were recorded
into ``runs/signoff.csv`` by this run and committed with this record.
``make release-keybits THREADS=8`` then ran the release bars in the same
checkout (37 minutes). The partition passes them, and the top fails them
only on its two pending rows, since the release bars allow no open item:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mrtf_lane_keybits: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ERROR frozen       0 of 1 items passed, 31 s
           error run: frozen.start is the final layout itself [open: tool: release 1.4 changes only the partition, ...]
   ERROR goals        4 of 9 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ... [open: tool: the goals' figures ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL mrtf_top_keybits (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

``make handoff-keybits THREADS=4`` in the same checkout then wrote both
levels' release 1.4 views (14 of 14 parts passing at each level) and their
spare tables. The partition's table marks ``spare_09_nor0``,
``spare_09_nor1``, ``spare_09_nand0`` and ``spare_09_aoi0`` as ``used`` and
the other 401 as ``free``.

The change
----------

The ``KEYS`` field ``bits_per_key`` (bits 5 to 2, ``f3`` to ``f0``) went
through a clamp of four gates into the key stage's ``k`` register. Release
1.3's netlist gave ``k0 = NOR2(f0N, f3 | f2N)``, ``k1`` alike with ``f1N``,
``k2`` on a hold buffer of ``f3N`` and ``k3`` on a hold buffer of ``f3``
(``fN`` is the ``QN`` net of the field's register bit ``N``). Release 1.4's
clamp needs ``k0 = !f3 & f0``, ``k1 = !f3 & f1`` and ``k2 = !f3 & (f2 |
!(f1 | f0))``; ``k3`` is unchanged.

The stage found the eight registers by name and took island 09, 9.0 um from
their centre (the next, island 07, lies 15.3 um away). It used four of the
island's spares and moved the ``D`` pins of ``k`` bits 0 to 2 onto them:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
     - Replaces
   * - ``spare_09_nor0`` (``NOR2x1``)
     - ``f3``, ``f0N``
     - ``keybits_k0``
     - ``u_config._1636_`` (``NOR2xp67``), output now open
   * - ``spare_09_nor1`` (``NOR2x1``)
     - ``f3``, ``f1N``
     - ``keybits_k1``
     - ``u_config._1637_`` (``NOR2xp67``), output now open
   * - ``spare_09_nand0`` (``NAND2x1``)
     - ``f1N``, ``f0N``
     - ``keybits_low_set``
     - new
   * - ``spare_09_aoi0`` (``AOI22xp5``)
     - ``f3``, ``f3``, ``f2N``, ``keybits_low_set``
     - ``keybits_k2``
     - ``hold7018`` (``HB1xp67``), which keeps its scan input load

The layers of every touched net in release 1.3's database
(``touched_layers.tsv``):

.. list-table::
   :header-rows: 1

   * - Net
     - Role
     - Layers in release 1.3
   * - ``u_config._0003_``
     - ``f0N``, gains two loads
     - M1 to M4
   * - ``u_config._0004_``, ``u_config._0005_``
     - ``f1N``, ``f2N``, gain loads
     - M1 to M3
   * - ``_1320_``
     - ``f3``, gains four loads
     - M1, V1, M2
   * - ``_1321_``, ``_1322_``
     - old ``k0`` and ``k1`` nets, removed
     - M1 to M3; M1 to M4
   * - ``net6295``
     - old ``k2`` net, loses a load
     - M1 to M4
   * - ``spare_09_hi``, ``spare_09_lo``
     - the island's tie nets, lose 10 pins
     - M1 to M3

The 11 changed nets (4 new, 4 field nets, ``net6295`` and the two tie nets)
routed clean on M2 and M3 at the first try, in a session that held the other
28,376 nets as special wiring. The router's check of the changed nets:

.. code-block:: text

   [INFO DRT-9905] check_wiring: 0 faults.
   [INFO DRT-0199]   Number of violations = 0.
   keybits: router's check of the changed nets on M2 to M3: 0 wiring faults
   keybits: spliced the wiring of 11 changed nets into build/keybits/mrtf_lane/3_splice.def, 0 vias added

Masks
-----

The comparison of release 1.3's and release 1.4's partition GDS, layer by
layer, over the flattened layout (``mask_diff.tsv``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Polygons of difference
     - Area (um2)
   * - V1
     - 38
     - 0.012
   * - M2
     - 212
     - 1.064
   * - V2
     - 129
     - 0.042
   * - M3
     - 206
     - 0.679
   * - V3
     - 6
     - 0.003
   * - M4
     - 9
     - 0.062

The other 33 layers compared, M1 and every cell layer among them, are
unchanged. V3 and M4 change only where the old wiring of ``u_config._0003_``,
``_1322_`` and ``net6295`` is taken away, since the new wiring stays on M2
and M3, so six masks change. The sign-off command's ``[frozen]`` table holds
``base_layers`` and V6 and M7 to M9.

The changed wiring (149 wire shapes) lies wholly inside two of the 36
windows that the sign-off command's DRC sampled in the partition, those at
(46.6 to 57.2, 8.8 to 19.4) um and (56.0 to 66.6, 8.8 to 19.4) um, so every
changed shape was judged by the kit's deck, with 0 markers. The top's
sampled windows hold copies of the partition, which the top's DRC read as
its GDS.

Timing
------

Hold and setup at the changed endpoints, release 1.3's final database and
release 1.4's, timed by the stage on the router's extraction
(``make keybits-endpoints``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold FF, 1.3
     - Hold FF, 1.4
     - Setup SS, 1.3
     - Setup SS, 1.4
   * - ``k`` bit 0, ``D``
     - +17.6
     - +32.2
     - +611.1
     - +562.3
   * - ``k`` bit 1, ``D``
     - +17.1
     - +35.1
     - +611.5
     - +562.4
   * - ``k`` bit 2, ``D``
     - +21.9
     - +29.1
     - +643.5
     - +539.0
   * - ``KEYS`` bit 5, ``SI``
     - +16.1
     - +26.8
     - +716.0
     - +680.6
   * - ``KEYS`` bit 3, ``SI``
     - +15.4
     - +21.8
     - +717.1
     - +699.0
   * - ``k`` bit 0, ``SI``
     - +21.3
     - +19.4
     - +650.3
     - +656.5

Slack in ps, func mode; shift gives the same hold. The new arcs run through
the island about 9 um away, so hold improves on every new arc and no spare
buffer was needed. The partition's worst hold path is still ``KEYS`` bit 30
to ``u_align.row_values[126]``, at +9.2 ps.

The worst five paths of every view at each level, release 1.3 read again
in the same run and release 1.4 (``build/keybits/paths.rst``):

.. code-block:: text

   partition func setup SS: worst slack change +0.0 ps, within 3 ps
   partition func hold FF: worst slack change +0.0 ps, within 3 ps
   partition shift setup SS: worst slack change -0.1 ps, within 3 ps
   partition shift hold FF: worst slack change +0.0 ps, within 3 ps
   top func setup SS: worst slack change +0.0 ps, within 3 ps
   top func hold FF: worst slack change +0.0 ps, within 3 ps
   top shift setup SS: worst slack change +0.0 ps, within 3 ps
   top shift hold FF: worst slack change +0.0 ps, within 3 ps
   flat func setup SS: worst slack change +1.0 ps, within 3 ps
   flat func hold FF: worst slack change +0.0 ps, within 3 ps
   flat shift hold FF: worst slack change +0.0 ps, within 3 ps

.. list-table:: Worst slack (ps), release 1.3 and release 1.4
   :header-rows: 1

   * - View
     - Partition, 1.3
     - Partition, 1.4
     - Top, 1.3
     - Top, 1.4
     - Flat, 1.3
     - Flat, 1.4
   * - func setup SS
     - +14.4
     - +14.4
     - +13.2
     - +13.2
     - +7.8
     - +8.8
   * - func hold FF
     - +9.2
     - +9.2
     - +8.8
     - +8.8
     - +8.8
     - +8.8

The partition's worst paths are the same paths as release 1.3's
(``res_ready`` to ``u_result.credit_return`` for setup, ``KEYS`` bit 30 to
``u_align.row_values[126]`` for hold), and the changed endpoints are far from
them.

Flat setup at SS rose by 1.0 ps on the same worst path (``pstat_data[12]``
to ``u_pstat.head_data[12]``, +7.8 to +8.8 ps). Its data delay (278.30 ps),
capture clock (491.46 ps), uncertainty and library setup are the same to
0.0001 ps in both layouts. The change is in the input budgets' reference
register, the one nearest the mean clock arrival of all 38,974 registers.
The new wiring beside the clamp raised the arrival of 349 registers in each
lane copy by up to 0.148 ps (leaf nets ``clknet_leaf_9_u_keys__0287_`` and
``clknet_leaf_2_u_config__0824_`` most), which moved the mean by 0.0007 ps.
That swapped the nearest register from ``u_lane0/u_align.row_values[192]``
(late 575.55 ps, early 497.95 ps) to ``u_lane4/u_bloom.entry_data1[135]``
(late 574.52 ps, early 498.98 ps). The input delay therefore starts 1.03 ps
earlier, which is the whole change. Hold across the boundary gains the same
1.0 ps, and the flat hold WNS stays +8.8 ps.

Run 17's untraced 0.7 ps
------------------------

Release 1.2's flat setup (run 17) read +7.2 ps against release 1.1's
+7.9 ps, untraced until now. Timed again on the two releases' final layouts,
the budgets count from ``u_lane5/u_keys.out_words[253]`` in release 1.1
(late 575.25 ps, early 497.87 ps) and from ``u_lane3/u_hash.state3[191]`` in
release 1.2 (late 576.17 ps, early 497.30 ps), whose own arrivals are the
same in both layouts. The ECO's key-bank wiring coupled onto the ``u_keys``
clock nets and moved the old reference 1.74 ps later. The input delay
therefore starts 0.92 ps later. A capture clock 0.54 ps later gives some of
it back, and 0.010 to 0.015 fF more on three data nets costs 0.35 ps, for
-0.71 ps in all. So the reference explains more than the whole change, and
two small coupling effects partly cancel it.

Own checks
----------

Every own check ran on the new layouts, with the partition's netlist of
the stage and release 1.3's top. The scan trace found every one of the
38,910 scan flops of the whole design on a chain and the spare flops tied and
off the chains. The floorplan check held the partition's utilization to
release 1.3's 59.8% within one point (59.8%), with the new ``spare_flops``
check passing at both levels, and its self-test (11 of 11) now includes the
three spare-flop faults. The four-state reset check, the banned-cell count
and flat timing in both modes at SS and FF passed, each with its self-test.

Not checked
-----------

- The sign-off command's ``[frozen]`` comparison and goals of the top (see
  ``signoff/pending``). The top's stage writes its DEF and netlist from
  release 1.3's database and make compares them with release 1.3's byte for
  byte.
- The spare check's rule against tie wiring above M3 would fail if the
  stage ever had to route the tie nets higher; it did not.
- The equivalence job without a named reset ends with no answer on release
  1.3's netlist (437 s in a trial), so the self-test's job holds the reset
  for two ticks, and the proofs of the new netlists run without it.

Release 1.0 at 1.2 GHz
======================

Before any work on the 1.2 GHz grade, release 1.0's layouts after the kit
update ECO were timed at 833.3 ps with the grade's constraints, on the updated
kit, to see which paths the new clock breaks and by how much. The layouts were
rebuilt from commit ``cc75c64`` and equal those of run 12 bit for bit; the
timing used the grade's configurations of commit ``7ae0ac0``.

The commands were ``signoff run signoff/mrtf_lane_1200.toml --only
slack,electrical,clocks,sdc,constrained,exceptions`` (and the same on
``mrtf_top_1200``) with ``-D`` naming release 1.0's post-ECO netlist, DEF, GDS
and partition views, then ``make flat-timing`` on those two runs with
``FLAT_SDC_DIR=constraints/1200`` and the updated kit's Liberty, and
``scripts/level_classes.tcl`` on each level. The grade's top budgets are
release 1.0's shares of the period (374, 419 and 334 ps), and the partition's
the top's plus release 1.0's 160 ps allowance (534, 579 and 494 ps).

Result
------

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.056589 ns, u_keys.out_words[0]$_DFF_P_/QN to u_hash.state3[106]$_DFF_P_/D;
                377 of 9890 endpoints miss, by 9.129 ns in all                       (partition)
   FAIL  slack  setup/func/SS: -0.04118 ns, u_prune.bound_max[1]$_DFF_P_/QN to u_prune.below_max[3]$_DFFE_PP_/D;
                10 of 7175 endpoints miss                                             (top)
   flat func SS: setup WNS -56.6 ps TNS -72281.4 ps, hold WNS 17.5 ps: FAIL (negative setup slack)
   flat func FF: hold WNS 6.4 ps: PASS
   flat shift SS: setup WNS 399.2 ps, hold WNS 17.5 ps: PASS

Hold, the electrical limits, the clocks and the constraints checks passed at
both levels; only setup in func fails. Every failing class sits inside one
level. The partition's register-to-register paths make up 2,832 of the 2,844
failing flat endpoints, 354 in each of the eight partitions.

.. list-table:: Failing setup endpoints by class, SS, func
   :header-rows: 1

   * - Class
     - Partition alone
     - Top alone
     - Flat
     - Worst flat path (launch and capture clock, ps)
   * - Hash, last stage (``u_keys`` and ``u_hash.state3`` into ``u_hash``)
     - 277, -56.6 ps
     -
     - 2,216, -56.6 ps
     - ``u_lane5/u_keys.out_words[0]`` to ``u_lane5/u_hash.state3[106]``
       (539.4, 543.2)
   * - Alignment credits (``u_align.position`` to ``u_align.credits``)
     - 57, -49.1 ps
     -
     - 360, -49.1 ps
     - ``u_lane3/u_align.position[1]`` to ``u_lane3/u_align.credits[4]``
       (553.1, 542.0)
   * - Key compare (``u_keys`` into ``u_minmax``)
     - 2, -44.7 ps
     -
     - 16, -44.7 ps
     - ``u_lane4/u_keys.out_words[65]`` to
       ``u_lane4/u_minmax.above_min_low3[1]`` (543.4, 549.0)
   * - SRAM read, group select, mask compare (``u_bloom``)
     - 30, -39.0 ps
     -
     - 240, -39.0 ps
     - ``u_lane0/u_bloom.start6[3]`` to ``u_lane0/u_bloom.mask7[251]``
       (536.5, 540.2)
   * - Page pruning compare (``u_prune``)
     -
     - 7, -41.2 ps
     - 7, -41.2 ps
     - ``u_prune.bound_max[1]`` to ``u_prune.below_max[3]`` (538.4, 529.1)
   * - Broadcast bus (``u_broadcast``)
     -
     - 1, -3.9 ps
     - 1, -3.9 ps
     - ``u_broadcast.source_data[61]`` to
       ``u_broadcast.g_lane[0].copy_data[61]`` (535.7, 526.4)
   * - Scan input across the boundary in func
     -
     - 1, -27.8 ps
     - 1, -39.2 ps
     - ``scan_in[48]`` to ``u_lane6/u_ingress.gen_column[0].u_buffer.slot0[4]/SI``
   * - Lane inputs across the boundary
     - ``res_ready``: 22, -9.8 ps
     - 1, -2.7 ps
     - 3, -11.7 ps
     - ``lane6_col2_valid`` to ``u_lane6/u_ingress.gen_column[2]`` clock gate
   * - Result outputs, top's back-row wires and port buffers
     - 0
     - 0
     - 0
     -

The partition's worst input path of run 12, ``res_ready`` into
``u_result.read_slot[2]``, misses by 9.8 ps at the partition once its budget
is 579 ps. Flat, the lane inputs miss by at most 11.7 ps: the top's share of
them measured 140.1 ps for column inputs, 132.8 ps for selection inputs and
97.1 ps for ``res_ready`` at SS, from the top port to the partition pin.

Clock is most of each boundary path. The flat register latency is 487 to 585
ps at SS, the input delay counts from the top's mean arrival, and launch and
capture share little of the tree, so the 5% derates read the launch clock late
and the capture clock early. On the worst lane input above the launch clock
reads 582.8 ps and the capture clock 504.8 ps.

Frozen start
------------

The grade's ``[frozen]`` tables compare ports, pins, pin order and outline
with release 1.0's partition floorplan and top placement, which take minutes
to build. Both were shown equal to release 1.0's final layouts after the ECO
in those four:

.. code-block:: text

   PASS  frozen       4 of 4 items passed    (partition: post-ECO DEF against 1_floorplan.def)
   PASS  frozen       4 of 4 items passed    (top: post-ECO DEF against 7_place.def)

Not run here: hold and setup of the SRAM beyond its typical-only view, which
is derated by 10%, so the SRAM class figures are estimates.

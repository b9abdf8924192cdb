Top routing
===========

The top was taken from its placement through the clock tree, routing and the
final stage to a merged GDS and the sign-off command, on the partition's final
abstract and timing views (run 4). The views are copied into the top's build
folder by ``top-views``, so that one set serves a whole run of the top while the
partition is rebuilt. Each make target is a stage of ``scripts/stage.sh``:
``top-cts``, ``top-route``, ``top-final``, ``top-gds``, ``top-timing``,
``top-signoff`` and ``top-route-picture``. From the floorplan to the final
database the top takes under a minute (clock tree 10 s, routing 20 s, final
8 s), the GDS 30 s and the picture 17 s.

.. figure:: ../doc/images/mrtf_top.png

   The routed top on M4 to M7: the partitions in two rows, the back row's
   lane wires on M7 over the front partitions, the channels and the south pin
   strip.

Faults and fixes
----------------

The scan stitch left a ``TIELO`` and four ``HB1`` buffers that had driven
``scan_out[64..67]`` before the chains took those ports over, and that then drove
nothing. The stitch now removes every cell whose outputs have no load, and
drives each chain's port through a port buffer beside its last flop. Those
buffers were first named after their ports (``scan_out[66]_buffer``), and the
sign-off extraction escaped the brackets apart from the netlist: 8 nets had no
parasitics, and power and drop stopped with ``instance scan_out\[66\]_buffer:A
not found``. They are now ``scan_out_66_buffer`` and so on.

On the final views the back row's outputs reached 540 ps of slew against the
limit of 320 (92 drivers), since each partition output is sized for 4 fF and
drove about 117 um of M7 to its port buffer. Every back-row lane port now has a
repeater (1,456 in all) in the channel between the rows, under its partition
pin. Only the wire from the repeater over the front partition to the port buffer
is kept whole. The repeaters also moved the change from M7 to the partition's M5
pins from the pins, 0.172 um apart, to cells, where the router can spread the
vias.

The first detailed route ended with 4,836 markers. The back row's M7 pins at
the die edge were off the M7 tracks (``RightWayOnGridOnly``) and half outside the
die, and the M6 landings of neighbouring pins collided. Every south pin now
stands on M5, on the partition pin's track, wholly inside the die, as the
specification's derived sizes have it. The next route left 2,959 markers, 2,912
of them M6 shorts, one at every partition pin:

.. code-block:: text

   violation type: Short
       srcs: net:net66 inst:u_lane0
       bbox = (0.0530, 6.3360) - (0.1310, 6.3680) on Layer M6

The partition's abstract has its M5 obstruction reach 0.023 um below the south
edge, over the pins' ends, so the router found no way into a pin from outside
and dropped a via onto it through the M6 obstruction. ``top-views`` writes a copy
of the abstract whose obstructions on the south pins' layer stop at the edge
(``flow/top/clip_abstract.py``); the rails and straps that do reach past the edge
keep theirs. The layout and sign-off both read that copy. The last 12 markers
were six west pins on M4 against the via stacks of the first M5 straps; each west
pin now stands on the M4 track nearest the middle of its row. The route then has
no marker.

The two gcell edges that overflowed at placement lay on M6 over ``u_lane0``, at
(100.9, 30.8) to (101.5, 31.9) um, on nets to a back-row lane. With the final
views the same kind of edge moved to (205.8, 90.1) um over ``u_lane2`` (nets to
``u_lane3/col1_data[40]`` and ``[41]``), and after repair to (338.6, 35.3) um over
``u_lane4``. Each such net's M7 track lay under an M9 strap, where the grid's
stacked vias land on M7 every 5.4 um, 1.3 um wide. The global router saw only
some gcells blocked and jogged on M6 over the partition, which has no M6. The
router now loses M7 over the partitions wherever an M9 strap runs above (169
columns), and plans those jogs in the strip and the channel. Global routing has
no overflow at placement, after the tree and after repair. A cut of 0.10 on M4
to M7 had overflowed 544 edges on M7, and an incremental route after repair 324,
so those layers keep every track and the repaired design is routed afresh.

After the tree the lane inputs missed setup at SS by up to 62 ps (back row
``col*_valid``). These ports have 80 ps between the two levels' budgets, the back
row spends 60 ps of it on the port buffer, the wire and the repeater, and the 5%
derates on a clock latency of 500 to 600 ps take another 45 ps. Each partition's
clock pin is now delayed by ``BUFx2`` cells (two for the front row, four for the
back row) until its inputs meet with 20 ps to spare at SS by the
estimates, because sign-off's extraction took up to 20 ps more. The partitions
drive no top register, so this costs only their outputs (over 150 ps to spare)
and hold on their inputs, which repair pads. The tree builder had also cloned the
clock mux, which put the partitions' pins at 480 ps and the top's registers at
720 ps; with ``-no_gate_clones`` they stand at about 310 and 560 ps by the
estimates.

Hold on the same inputs is the other side of that delay. Shift times the
functional ports with the scan clock, whose way to the clock mux is longer, and
the first sign-off timing found hold in shift at FF 6.1 ps short on
``lane4_col0_valid``, where func had 3.5 ps. The flow, which times func alone, now
asks 8 ps more hold of the lane inputs. With ``BUFx4`` delay cells (about 24 ps
each) the front row then still missed hold in shift by 3.1 ps while its setup had
30 to 47 ps, and the back row had 3.7 ps of setup. The ``BUFx2`` steps of about
15 ps leave both sides met.

The first whole sign-off run found 913 markers of ``M7.W.2`` (M7 at most
0.64 um wide): the stacks from the M9 straps down to M6 landed on M7 1.39 um
wide, as wide as the strap above less its enclosure. The stacks now take two
columns of cuts (``-max_columns 2``), which gives 0.628 um on M7. The deck run
on two windows over such stacks then finds only the rules that stock blocks
break too.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Dead cells after the stitch
     - 5 (``TIELO``, 4 ``HB1``)
     - 0
   * - Back-row output slew, SS
     - 540 ps (92 drivers over 320)
     - no violation
   * - Router markers
     - 4,836, then 2,959, then 12
     - 0
   * - Global route overflow
     - 2 edges (placement), 544 (M4-M7 at 0.10), 2 (after repair)
     - 0 at every global route
   * - Lane input setup after the tree, SS
     - -62 ps
     - +20 ps or more by the estimates
   * - Clock latency, partition pins and top registers, SS
     - 480 and 720 ps (mux cloned)
     - 310 and 560 ps
   * - Nets without parasitics at sign-off
     - 8 (bracketed names)
     - 0
   * - M7 landings of the grid's stacked vias
     - 1.39 um (913 ``M7.W.2`` markers)
     - 0.628 um
   * - Sign-off setup SS and hold in shift FF
     - -11.5 and +1.9 ps, then +3.7 and -3.1 ps
     - -13.7 and +6.9 ps (final layout)

Results
-------

.. list-table:: Slack by stage (ps, the layout's own timing)
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
   * - Placed (ideal clock)
     - +60.5
     - +39.3
     - +14.8
   * - Clock tree, before repair
     - -50.5
     - -45.2
     - -37.6
   * - Clock tree, repaired
     - +0.2
     - +19.2
     - +5.2
   * - Global route, repaired
     - -3.2
     - +22.0
     - +7.3
   * - Routed, repaired on extracted wires
     - +10.2
     - +23.3
     - +4.0
   * - Final, extracted
     - +9.6
     - +23.2
     - +6.4

TNS is 0 at the final stage, and was -3.2 ps at global route before the routed
repair. The layout's hold at FF is measured against the 8 ps that the flow adds
on the lane inputs. The tree has 228 buffers (LVT ``BUFx4`` to ``BUFx12f``, wires
estimated on M5) and 15 levels, and the partitions' clocks 24 ``BUFx2`` delay
cells.

.. list-table:: Clock at the final stage (extracted)
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Top registers (1,870), latency
     - 478 to 523 ps, mean 498
     - 301 to 338 ps, mean 316
   * - Partition clock pins
     - 314 to 358 ps
     -
   * - Top register clock-pin slew
     - at most 49 ps
     -

The partitions' registers stand about 40 to 90 ps after the top's mean at SS
(each pin plus the 200 to 255 ps of insertion delay that its view gives), as the
port timing above needs.

.. code-block:: text

   final: cells logic 20343, taps 10610, partitions 8, fill 1739483
   final: cells lane_repeaters 1456, clock_buffers 252, hold_buffers 5782
   final: SLVT share 8.6% of 20343 cells without taps
   final: core 150901.5 um2, partitions 94870.7 um2, cells with taps 2460.7 um2
   Total  11613148  657677  5.66%  0 / 0 / 0   (global route after repair)
   Total wire length = 368671 um, vias 150371 (signal nets)

Most of the 5,782 hold buffers pad the lane inputs and the scan paths between
the top's flops. The GDS is streamed from the final DEF by KLayout with the LEF
paths in full. Every via that the DEF names comes through as an instance, and the
partition's GDS takes the place of its abstract with its 466 pin labels and its
pins on the M5 drawing and pin layers, where the top's wires meet them.

Power feed
----------

The top is fed at its M9 straps under the chip's bumps. Each rail's bumps stand
on a 50 um grid, VSS half a pitch off VDD in both directions, and each bump is a
16 um pad, fed at three points along every strap of its net under it (240 points
for VDD, 255 for VSS). ``flow/top/bump_sources.py`` writes them from the final
DEF. Each partition counts with the power of its own sign-off run.

Sign-off
--------

A whole run (``top-signoff``) was made on the layout before the last three
fixes (the buffers' names, the ``BUFx2`` steps and the two-column stacks). It
took 53 minutes, 50 of them in DRC on 314 of the die's 1,566 windows, and ended
``SIGNOFF FAIL`` with 22 checks passed, among them routing (0 markers), grid,
placement, macros, clocks, sdc, constrained, exceptions, electrical, equiv and
levels.

.. list-table:: Items that failed in the whole run
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack ``hold/shift/FF``
     - -3.1 ps, 3 endpoints (``lane0_col3_valid`` first)
     - the front row's clock delay in 24 ps steps; mended by the ``BUFx2`` steps
   * - parasitics, power, ir
     - 8 nets without parasitics; power and ir stopped
     - bracketed buffer names; mended
   * - drc ``rule/M7.W.2``
     - 913 markers
     - 1.39 um M7 landings of the grid's stacks; mended by two columns
   * - drc ``rule/M4.S.2``
     - 26 markers, all inside ``mrtf_lane`` (its ``VIA45`` 36 nm from its M4)
     - the partition's layout, in windows that its own run did not draw
   * - lvs ``wells``
     - 4,048 n-wells reach no tap
     - the partitions' n-wells (508 each), whose taps the check does not see
       inside the macro; the partition's own run passes wells
   * - crossings ``unlisted/func``
     - 64 crossings, ``scan_in[8L+k]`` to ``u_laneL.scan_in[k]``
     - the partitions' scan inputs need a ``[[crossing]]`` entry
   * - record
     - no row for ``mrtf_top`` in ``runs/signoff.csv``
     - no run with ``--record`` yet

A run of slack, parasitics, electrical, routing, power, ir and clocks on the
layout with the names and ``BUFx2`` steps but the wide stacks passed slack (setup
+5.0 ps at SS in func, hold +0.5 ps at FF in shift), parasitics, electrical and
routing. The same run on the final layout gave:

.. list-table:: Sign-off of the final layout (slack, parasitics, electrical, power, ir)
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack ``setup/func/SS``
     - -13.7 ps, 2 endpoints (``lane7_col0_valid``, then ``lane1_col3_valid`` at
       -0.2 ps), -13.9 ps in all
     - hold repair made the ``lane7_col0_valid`` repeater an ``HB2xp67`` (88 ps)
       for the 8 ps that the flow adds on the lane inputs
   * - ir, VDD
     - worst 1.37 V (195%), average 9.4 mV (1.3%); 7,737 nodes under 0.6 V
     - all on the bottom row's VDD rail at y = 0.27 um, from x = 0 to 502 um,
       which reaches no strap: the grid left the 6 um south strip without M6
       (PDN-0178, remaining channel on M6)

Hold passed in both modes at every corner (+6.9 ps in shift at FF), and
parasitics, electrical and power passed (each partition counted with the
29.49 mW of its own run). Routing and clocks had not reported when this record
was written.


The deck was run by hand on two windows of the final GDS over the stacks (460 to
480 by 120 to 140 um and 500 to 520 by 5 to 25 um), away from their clipped
edges, and found no ``M7.W.2`` or other marker outside the rules that stock blocks
break too. A whole run on the final layout is still to be made.


Not checked
-----------

The final layout has had no whole sign-off run, so its DRC, LVS and the other
groups stand as measured on the layout before. Still open: the two setup misses
above, the bottom row's supply, the ``wells`` item of LVS, the partitions' scan
crossings and the record row. Flat timing across both levels was not run, and
the top is timed by the partition's views as given. The floorplan check's ``pin_edges`` item still takes
``lane0_col0_valid`` (0.108 um from the west edge) for a west pin and fails on
it, as in the partition's run.

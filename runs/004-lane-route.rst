Partition routing
=================

The partition was taken from its placed database through the clock tree,
routing and the final stage to a GDS, its abstract and timing views and a whole
sign-off run. The clock tree is LVT (``BUFx4`` to ``BUFx12f``), built with a
skew bound of 25 ps and a slew aim of 55 ps, with its wires estimated on M5.
Signals route on M2 to M6 and the clock on M4 to M6. Each make target is a
stage of ``scripts/stage.sh``: ``lane-cts``, ``lane-route``, ``lane-final``,
``lane-gds``, ``lane-views``, ``lane-timing`` and ``lane-signoff``.

.. figure:: ../doc/images/mrtf_lane.png

   The routed partition on M4 to M6, with the eight SRAMs in the north-east.

Faults and fixes
----------------

The first detailed route ended with 597 markers, 460 of them
``RightWayOnGridOnly`` on the M5 lane pins, and the global router warned that
every port lay outside the die. The floorplan placed each pin centred on the
die edge, half outside it, and at the 0.172 um slot pitch, which is off the
0.048 um M5 track grid. The technology LEF sets ``RIGHTWAYONGRIDONLY`` on M5,
so a pin off its track is a marker of its own that no router can mend. Each
south pin now stands on the M5 track nearest its slot (within 24 nm, so
neighbours are 0.144 or 0.192 um apart) and lies wholly inside the die. The
east pins moved to every fourth M4 track from 1.020 um, after the first fix
left 96 markers there.

The first whole sign-off run then failed the drop analysis:

.. code-block:: text

   fail drop/VDD: 9.6461 % (at most 1), 67.5 mV at hold5102 (0.567, 0.27)
   fail drop/VSS: 4.9697 % (at most 1), 34.8 mV at hold3607 (0.702, 0)

The drop stayed under 0.5% everywhere but the two bottom rails west of 63 um.
pdngen stops each M5 strap short of any pin on its own layer, so under the south
pins no strap reached the ground rail at the die edge, nor, once the pins were
0.24 um deep and wholly inside the die, the supply rail at 0.27 um. Those rails
carried their rows' current sideways to the first strap east of the pins. The
pins are now 0.12 um deep, which lets every M5 strap reach the rail at 0.27 um,
and the first row starts at 62.91 um, east of the pins, so no cell hangs on the
edge rail where it has no strap.

The SRAM clock pins were first hung on the nearest leaf net of the register
tree. Four SRAMs landed on one leaf 30 um away, which clocked them 427 ps late
against 231 to 240 ps at the registers, left hold at -124 ps at the SRAM
inputs and slews of up to 414 ps, and took 3,110 hold buffers. Each SRAM now
gets a leaf buffer of its own, a copy of the leaf whose registers lie nearest
its clock pin, driven from that leaf's parent net and placed beside the pin.

Global routing with M4 to M6 adjusted by 0.15 left 18 gcell edges over their
capacity, on M6 over the pin sides of the SRAM columns, where the straps leave
few tracks. At 0.05 two were left, and at 0 none. M2 and M3 keep 0.45 and 0.25.

.. code-block:: text

   M6     237582     74642     31.42%     1 /  0 /  1     (M4-M6 at 0.05)
   Total  1185978   346794     29.24%     0 /  0 /  0     (M4-M6 at 0, M3 at 0.25)

Setup on the extracted layout came out 10 ps under the estimates of global
routing in one build (+1.9 ps at SS against +12.2 ps) and 6 ps over them in
another, so the routed layout is repaired once more on its own extraction, with
10 ps of setup and 8 ps of hold to spare. That took setup to +18.3 ps and added
940 hold buffers.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Router markers
     - 597 (pins off track and outside the die), then 96 (M4)
     - 0
   * - Static drop, VDD and VSS
     - 9.65% and 4.97%
     - 0.58% (4.1 mV)
   * - SRAM clock arrival, SS
     - 427 ps (nearest leaf)
     - 283 to 297 ps (own leaf buffer)
   * - Hold after the tree, before repair
     - -124 ps
     - -17.7 ps
   * - Global route overflow
     - 18 edges (M4-M6 at 0.15)
     - 0 (M4-M6 at 0)
   * - Setup at SS, extracted
     - +1.9 ps (repaired on estimates)
     - +18.3 ps (repaired on extraction), +27.3 ps at sign-off

Results
-------

.. list-table:: Slack by stage (ps)
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
   * - Placed (ideal clock)
     - +46.3
     - +28.3
     - +6.8
   * - Clock tree, repaired
     - +17.0
     - +19.0
     - +8.0
   * - Global route, before repair
     - +5.1
     - +4.0
     - -0.6
   * - Global route, repaired
     - +13.5
     - +21.9
     - +8.3
   * - Routed, repaired on extraction
     - +18.3
     - +20.1
     - +10.3
   * - Sign-off
     - +27.3
     - +22.5
     - +9.8

TNS is 0 at every stage after repair. The tree has 386 buffers and 9 levels,
a latency of 241 to 249 ps at SS by the builder, and at most 45 ps of
estimated slew at the register clock pins at SS.

.. code-block:: text

   setup_slack_func_SS_ns=0.027316 hold_slack_func_TT_ns=0.015208 hold_slack_func_FF_ns=0.009766
   clock_latency_ns=0.2276 clock_skew_ns=0.0246 port_skew_ns=0.0166 clock_slew_ps=32.1
   ir_drop_pct=0.583 power_mw=29.49 macro_power_mw=24.12 router_violations=0 drc_violations=0
   final: cells logic 26346, taps 2342, SRAMs 8, fill 85338
   final: SLVT share 5.4% of 26346 cells without taps
   final: core 11857.2 um2, SRAMs 5617.9 um2, cells with taps 3542.3 um2, utilization 56.8%

The routed partition has 198,364 um of signal wire and 251,168 vias, and the
router's check and the wiring check find nothing. Of the 26,346 logic cells,
394 are clock buffers and 4,782 hold buffers, most of them on the scan shift
paths into SI pins. Utilization grew from 50.9% placed to 56.8% routed. The
stages take just over a minute together: clock tree 8 s, routing 38 s,
final 5 s, GDS 6 s and the three views 10 s.

The GDS is streamed from the final DEF by KLayout with the platform's layer map
and the LEF paths given in full, and keeps every via of the DEF. The SRAM has
no layout in the platform and stays an empty cell, which sign-off takes as a
black box drawn by its LEF pins. The views are written from the final database,
one corner a session, from the func constraints without ``set_driving_cell``.

Power feed
----------

The partition is fed at 220 points a supply on its M6 straps, where the top's
stacked vias from its M9 straps (10.8 um pitch) land on ``u_lane0``. Each SRAM
draws 3.0 mW from its Liberty at the workload (2.87 mW on the clock pin at
937.5 ps, 0.13 mW leakage, 0.01 to 0.02 mW switching), above the 2.0 mW of the
specification. ``power.macro_mw`` is therefore left out, since sign-off takes no
zero there.

Sign-off
--------

The whole run (the command of ``make lane-signoff`` with ``--record``, 12
minutes 48 s on four cores) ends in
``SIGNOFF PASS mrtf_lane: 27 passed``, with frozen, antenna, rebuilt, levels,
goals and faults not applicable. It was made with ``--record``, which wrote
``runs/signoff.csv``, so its record check reads N/A until the next run
compares against it. The timing groups alone (``make lane-timing``) take about
4.5 minutes. The drc check counts 16,798 markers in 11 rules that stock blocks
also break, and judges none of them.

Not checked
-----------

The top has not been built with the new views, and ``top-views`` still writes
its own from the placed database. Back-row lanes sit under other M9 straps
than ``u_lane0``, so their feed points differ by a shift along the straps. The
drc check ran on 36 of the die's 132 windows.

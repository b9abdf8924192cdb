Top closing round
=================

This round took the top from run 5 to a second whole sign-off run, on the
partition of run 4.

Faults and fixes
----------------

The drop analysis of run 5's final layout read 195% on VDD: every node under
0.6 V lay on the bottom row's VDD rail at y = 0.27 um. The grid's M5 straps stop
short of any pin on M5, and the whole south edge carries M5 pins 0.24 um deep,
so neither edge rail of the first row reached a strap. As in the partition, the
pins are now 0.12 um deep, and the rows start one row above the south edge, so
every strap reaches the rail at 0.27 um.

The setup false path on ``scan_in`` in func made it an asynchronous input, and
the whole run of run 5 failed ``crossings`` with 64 unlisted crossings into the
lanes' chains. The chain ends now carry a nominal 50 ps budget in func, stated
in the sign-off configuration, and stay synchronous; the partial run then read
``PASS crossings 3 of 3 items passed``.

The top's back-end stages named the router's own commands directly. They now
reach them through the hooks file that the partition's stages use.

The hold margin that the flow asks of the lane inputs was tried at 5 ps in
place of 8. Hold repair then left -14.4 ps at FF, since the router's repair
gave up hold where it would cost setup, and the margin went back to 8 ps.

.. list-table:: Before and after (flow's own timing of the final layout)
   :header-rows: 1

   * - Item
     - Run 5
     - This round
   * - Setup, SS
     - -13.7 ps (sign-off)
     - +10.0 ps (flow)
   * - Hold, FF
     - +6.9 ps (sign-off, shift)
     - +0.6 ps (flow, with 8 ps asked of the lane inputs)
   * - Crossings
     - 64 unlisted
     - none
   * - Router markers, overflow
     - 0, 0
     - 0, 0

Whole sign-off run
------------------

The top's whole run took 48 minutes and ended ``SIGNOFF FAIL mrtf_top: 25
passed; failed: ir, drc, lvs, slack``:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 7.7041 % (at most 2), 53.9 mV at input8 (3.024, 0.54)
           fail drop/VSS: 12.657 % (at most 2), 88.6 mV at hold6984 (3.132, 5.13)
   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.00254 ns (at least 0), lane4_col0_valid to u_lane4/col0_valid
   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm' at (168.68, 108.45) in mrtf_top
   FAIL  lvs          6 of 7 items passed
           fail wells: 4048 n-wells reach no tap (fill every row)

Crossings, parasitics, power, electrical, clocks, sdc, routing, structure,
equivalence and the gate-level bench pass. Setup passes in every mode and
corner. The drop sits at the west end of the south strip and was not analysed
further in this round. The 4,048 n-wells are the partitions' own (506 in
each), which the partition's own run passes on the same GDS. The M4 markers lie
inside lane 2's outline, where the partition's sampled DRC did not look. Each
miss stands in the pending list.

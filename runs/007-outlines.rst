Outlines at their area goals
============================

The limits now bound ``die_area_um2`` at 11,737 um2 for the partition and
144,500 um2 for the top. Run 4's partition was 113.2 x 104.76 um (11,859 um2)
and the top of run 6 was 576.2 x 261.9 um (150,900 um2), so both outlines
were remade at commit ``02d9661`` and measured on the build of commit
``b020d99``.

Cause and fix
-------------

The partition's core height came from the synthesized and scan area plus an
estimated 10% of growth, while run 4 measured 8.2% (3,176 um2 placed with taps
from 2,936 um2). With the measured growth, 52% over the core less the SRAMs
gives 192 row pairs, 103.68 um. The SRAM rows follow the new height, so group
1 ends 0.12 um under the north edge as before.

The top kept a 75 um east region beside lane 7 for the top logic, although
the back row's stagger leaves room east of lane 6. The top's width is now
seven lane spans, lane 7's partition and one channel, snapped down to the
site grid, and the height follows from the 2.2:1 aspect. The top logic is
placed in the front row's east region above the page-statistics and skip
pins.

The top's taps now use the partition's master (``TAPCELL_ASAP7_75t_L``). The
wells item of the top's LVS takes as taps only cells of masters that the top
itself places, so with ``TAPCELL_ASAP7_75t_R`` at the top it had read the
partitions' 4,048 n-wells as untapped.

.. code-block:: text

   placed: core 11734.9 um2, SRAMs 5617.9 um2, cells with taps 3164.0 um2, utilization 51.7%
   clock tree: core 11734.9 um2, SRAMs 5617.9 um2, cells with taps 3384.1 um2, utilization 55.3%
   final: core 11734.9 um2, SRAMs 5617.9 um2, cells with taps 3516.2 um2, utilization 57.5%
   die 563.328 x 256.230 um, aspect 2.199, 2982 south pins
   channels 11.984 um between partitions, 11.904 um between rows

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Runs 4 and 6
     - This run
   * - Partition outline
     - 113.2 x 104.76 um, 11,859 um2
     - 113.2 x 103.68 um, 11,737 um2
   * - Partition utilization, placed / clock tree / routed
     - 50.9% / not measured / 56.8%
     - 51.7% / 55.3% / 57.5%
   * - Top outline
     - 576.2 x 261.9 um, 150,900 um2
     - 563.328 x 256.23 um, 144,340 um2
   * - Channels, east gap
     - 11.984 and 11.976 um, 24.8 um
     - 11.984 and 11.904 um, 11.98 um
   * - Top LVS, wells
     - 4,048 n-wells without a tap
     - passes (``signoff run --only lvs``, 316 s)

The whole sign-off runs that judge both goals are recorded with the release
run. The placed utilization is read before the hold buffers of the later
stages, so the routed figure is 5.8 points higher, as in run 4.

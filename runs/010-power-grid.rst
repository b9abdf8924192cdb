Top power grid
==============

Run 6's top read a static drop of 7.70% on VDD and 12.66% on VSS against
2.0%. This run found the cause and redesigned the top's M8 and M9 at commit
``1b473e7``, on the outlines of run 7.

Cause
-----

Every worst node sat in the south strip, the 6 um band of port and hold
buffers under the front partitions, at its west end. The core M8 strap lay
0.2 um above the strip's only M6 pair, so pdngen made no M6 to M9 stack in the
strip at all: 0 there, against 4,299 elsewhere. The strip's 3.8 mA a rail came
down the M5 straps of the channels and along a 0.288 um M6 rail, 110 um from
the west end's nearest feed. VSS read worse because the strip lies 45 to
50 um from the first VSS bump row. Over the partitions the old M8 did not
run, and only one or two of every five M9 straps lay under a bump.

Fix
---

The grid was derived from a current budget of 241 mW at 0.7 V, 344 mA: eight
partitions at their own run's 29.5 mW, 2.7 mW of port and hold buffers in the
strip and 2.2 mW of other top cells. That is 6.3 mA a bump on average and
9.0 mA for a bump over a partition.

- M8 straps, 2.0 um wide and 10.8 um apart on each rail, lie in the gaps
  between M6 pairs, more than 1.0 um from every stack landing, so a stack
  lands on the strip's M6 under every M9 strap. One VSS M8 strap runs along
  the strip.
- The partitions' grid gets the same M8, placed from each partition's
  origin and joined to the M9 above.
- M9 straps are 2.0 um wide and 10 um apart on each rail, so two straps of a
  rail pass under every 16 um pad.

The bump plan (50 um a rail, VSS offset by half a pitch) is unchanged and now
stands in the integration notes with its reason. The partition's feed points
are written from the top's DEF where the stacks land on its M6
(``bump_sources.py --landing``).

.. list-table:: Drop with the partitions at their own run's power (sign-off command)
   :header-rows: 1

   * - Rail
     - Before
     - After
   * - VDD, top
     - 7.42%, 51.9 mV at (2.97, 4.86) um, south strip
     - 1.53%, 10.7 mV at a supply pin of ``u_lane0``
   * - VSS, top
     - 12.27%, 85.9 mV at (3.13, 5.13) um, south strip
     - 1.43%, 10.0 mV in the channel between lanes 0 and 2
   * - VDD and VSS, partition
     - 0.53%, 0.60%
     - 0.53%, 0.58%

These figures come from ``--only power,ir`` runs on a copy of the top's
configuration that counts each partition at 29.485 mW, as a whole run does;
the release run gives the whole-run figures. M7 over a partition keeps 9.4
tracks a um against the 5.8 that a back-row lane needs, global routing kept 0
overflow and detailed routing 0 markers. The top's flow read 42.4 ps setup and
8.9 ps hold on the new grid (47.2 and 6.7 ps before), with 2,979 hold buffers
in place of 2,447.

Unchecked here: a whole DRC of the new grid; a sampled run (297 of 1,482
windows) and a full-die check of M7 to M9 widths, spacings and V6 to V8
spacing found nothing.

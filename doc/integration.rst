Integration notes
=================

These notes are for you if you place ``mrtf_top`` in the scan cluster. The
function and the port tables are in *Marialite-RTF specification* and
*Marialite-RTF interface*.

Connecting the block
--------------------

* Drive ``clk`` with the scan cluster's core clock (937.5 ps) and
  ``scan_clk`` with the test clock (10 ns). Hold ``scan_mode`` and
  ``scan_en`` at 0 in functional operation.
* ``rst_n`` may be asynchronous to ``clk``. Hold it low for at least 4 cycles
  of ``clk``. Ports keep running for up to 3 cycles after it falls, and every
  ``ready`` rises 3 to 8 cycles after it rises.
* Before the filter is valid every row passes and every page is kept. Load
  a filter as one configuration packet, the load packets of all 512 blocks,
  and one enable packet. Rows see the new filter from 24 cycles after the
  enable packet's last beat.
* Send exactly ``sel_rows`` beats on a dense column and one beat for every
  selected row on a compacted column. The lane does not detect a wrong
  count, and rows of that lane stay misaligned until the next reset.
* Results come in row order for every selected row. Latency counts the
  rising edges of ``clk`` from the one that accepts the last beat to the first
  at which the result or decision can be taken. With ``res_ready`` held high
  a row's result can be taken 9 cycles after its last key beat (up to 12 for
  a row behind a group boundary and empty groups), and with ``skip_ready``
  held high a page decision 5 cycles after its last statistics beat.

Pins
----

Every lane, page-statistics and skip pin is on the south edge in the order
of the specification's pin table, lane 0 at the west end. Clock, reset, test
and scan pins are on the west edge. The hand-off views carry the exact pin
positions, and ``mrtf_top_pins.txt`` lists them in order (see `Pin order`_).

Timing
------

The budgets of the specification's timing tables are met at the ports,
counted from the mean clock arrival at the port registers. The block's
Liberty views give the clock latency to those registers.

Scan
----

The top has ``8*LANES+4`` chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Chains ``8L`` to ``8L+7`` are inside lane ``L`` and the last
four are the top's own. Every scan flop has an inverting output, so a chain
inverts the data once for every flop. Shift with ``scan_mode`` and
``scan_en`` at 1 and ``scan_clk`` at up to 100 MHz.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on M9 straps. The block's share
of the static drop is 2.0% (14 mV at 0.7 V) at the top and 1.0% in each
partition. These shares hold only if you feed the M9 straps from bumps at
least as dense as the plan below.

Bump plan
~~~~~~~~~

The grid is designed for the bumps of the chip that places the block, and the
drop analysis feeds the block at those bumps and nowhere else. Each rail's
bumps stand on a 50 um grid, and the ``VSS`` grid is offset from the ``VDD``
grid by half a pitch in both directions. The rails then interleave, each
rail's bump standing at the centre of the other rail's 50 um cell, and the
16 um pads of the two rails keep 9 um apart in x and in y. Inside each array
no point is more than 35 um from a bump of the rail, but the south strip lies
45 to 50 um below the first ``VSS`` row, and the die's west end 25 um and more
from the first column of either rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - First bump (x, y)
     - Pitch
     - Pad
     - Bumps over the die
   * - ``VDD``
     - 25 um, 25 um
     - 50 um
     - 16 um
     - 55 (11 x 5)
   * - ``VSS``
     - 50 um, 50 um
     - 50 um
     - 16 um
     - 55 (11 x 5)

A pad connects every M9 strap of its rail that passes under it. The analysis
models this as three points 5.3 um apart along each such strap.

Current budget
~~~~~~~~~~~~~~

Each partition counts with the power of its own sign-off run at the workload,
and the top's cells with the top's workload at TT.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 0.7 V
   * - Eight partitions at 29.5 mW
     - 235.9 mW
     - 337 mA
   * - Port and hold buffers in the south strip
     - 2.7 mW
     - 3.9 mA
   * - Top logic, clock, repeaters and hold buffers elsewhere
     - 2.2 mW
     - 3.2 mA
   * - Total
     - 241 mW
     - 344 mA

Each bump carries 6.3 mA on average. A bump whose 50 x 50 um cell lies over a
partition carries 9.0 mA, since a partition draws 42 mA from 11,740 um2.

Straps
~~~~~~

M9 carries a bump's current along y and M8 along x. Both are 2.0 um wide, the
widest that the deck allows on either layer.

The M9 straps alternate between the rails every 5 um, and each rail's straps
are 10 um apart (``VSS`` at 5 um, ``VDD`` at 10 um, and so on). With this
pitch two straps of a rail pass under every pad of that rail, 5 um either side
of its centre, so each bump feeds two straps. The M9 sheet of one rail is
0.401 x 10 / 2.0 = 2.0 ohm a square along y. Over a partition the router
loses M7 under every strap column, 40% of the tracks, which leaves 9.4 tracks
a um where a back-row lane needs 5.8 (364 wires over its 62.6 um span).

M8 can only lie between the M6 pairs. A stacked via from M9 lands on every M6
strap that an M9 strap of its rail crosses, and an M8 strap must stay 1.0 um
from the stacks' M8 landings. The 4.7 um gap between two pairs leaves room for
one 2.0 um strap, so the M8 straps alternate between the rails every 5.4 um,
10.8 um apart on each rail. The M8 sheet of one rail is 2.2 ohm a square
along x. Over the partitions the M8 straps are placed from each partition's
origin, and elsewhere from the core's.

For a bump cell over a partition (9.0 mA) this gives:

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - M9, the five straps of the cell carrying 1.8 mA each over 25 um
     - 2.3 mV
   * - M8, the three straps not under the pad fed over up to 15 um
     - 1.8 mV
   * - Stacked vias, 220 a rail under a partition at 3.1 ohm each
     - 0.6 mV
   * - Total
     - 4.7 mV (0.7%)

The sign-off analysis, with its crowding at the feed points and the die
edges, reads 10.7 mV (1.53%) on ``VDD`` and 10.0 mV (1.43%) on ``VSS``. The
worst nodes are at the partitions' supply pins and in the channels.

The south strip under the front partitions has one M6 pair, at 0.8 and 1.2 um,
and a stacked via from every M9 strap lands on it. One ``VSS`` M8 strap runs
along the strip, 1.0 um clear of the partitions' halo.

The partition's own analysis is fed where the stacks land on its M6 straps.
``flow/top/bump_sources.py --landing u_lane0`` writes these points from the
top's final DEF, and ``flow/top/bump_sources.py`` the bump feed points of the
top. Write both again whenever the M9 pitch or the floorplan changes.

Hand-off views
--------------

Both levels are handed over as one set of views for each state of the
layout. ``make handoff`` writes the views of ``mrtf_lane`` and ``mrtf_top``
before the kit update ECO into ``build/handoff/pre/LEVEL/``, after it into
``build/handoff/post/LEVEL/``, and those of the 1.2 GHz grade into
``build/handoff/1200/LEVEL/``. Each view is written from the final routed
database of its level. The top is timed with the partition's views of the same
set, so the two levels of one set agree. A level's folder is moved into place
only once all its parts and the constraints check have passed, and a missing
input stops the run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Source
   * - ``LEVEL.odb``, ``LEVEL.def``
     - the routed database and its DEF
     - copied from the final stage (``8_final``, ``11_final``) or from the ECO
   * - ``LEVEL.gds``
     - the merged layout, the partitions and the kit's cells included
     - copied from ``make lane-gds`` and ``make top-gds``, or their ECO
       counterparts
   * - ``LEVEL.lef``
     - the abstract
     - ``write_abstract_lef -bloat_occupied_layers``, as in ``make lane-views``
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views of mode ``func``
     - ``write_timing_model``, one corner a session
   * - ``LEVEL.v``
     - the netlist without supply pins, fill and taps
     - ``write_verilog``
   * - ``LEVEL_pg.v``
     - the netlist with ``VDD`` and ``VSS`` on each cell, taps included,
       fill left out
     - ``write_verilog -include_pwr_gnd``
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the routed wires, the same in all three
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints that read without the sign-off command
     - ``write_sdc`` after the budgets are resolved on the layout
   * - ``LEVEL_pins.txt``
     - the pin order
     - the routed database
   * - ``sources.txt``, ``SHA1SUMS``
     - the database, kit, constraints and commit that the set came from, and
       a checksum of each file
     - the hand-off run

Use ``LEVEL.v`` with the Liberty views and SPEF for timing, simulation and
equivalence. Use ``LEVEL_pg.v`` for LVS and power-aware simulation. It keeps the
taps, because they tie the wells, and leaves out the fill cells, which hold no
device.

The timing views are made from the stand-alone ``func`` constraints without
``set_driving_cell``, because ``write_timing_model`` counts a port's driving cell
into each arc. Each corner is written in a separate session, because with
several corners loaded all views take the slow corner's clock-to-output.
The top's views contain the partitions as Liberty cells. Mode ``shift`` has no
timing view. Time it with the netlist, the SPEF and ``LEVEL_shift.sdc``.

The kit has one set of extraction rules for all corners. The layout is
therefore extracted once, and the three SPEF files hold the same parasitics,
as a comment below the header of each file says. The sign-off command times
all corners with the same rules.

Pin order
~~~~~~~~~

``LEVEL_pins.txt`` lists each signal port in the order in which it stands
along the die edge, with its edge, its index along that edge, its direction,
its layer and the centre of its pin in um. The index counts from the west end
of the south and north edges and from the south end of the west and east edges.
The supplies follow as comments, with their layers and the number of their
shapes. The file is written from the routed database, so it is the order that
the layout has, not the one that was asked for.

.. list-table::
   :header-rows: 1

   * - Level
     - South edge
     - East edge
     - West edge
   * - ``mrtf_lane``
     - 364 lane pins on M5
     - 96 pins on M4 (``cfg_``, clock, reset and scan)
     -
   * - ``mrtf_top``
     - 2,982 pins on M5, lane 0 at index 0 to lane 7 at index 2,911, then the
       page-statistics and skip ports
     -
     - 141 pins on M4 (clocks, reset, test and scan)

Constraints
~~~~~~~~~~~

The project's constraints count the port budgets from the mean clock arrival at
the registers, which a helper of the sign-off command measures when the SDC is
read. ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` carry the same budgets
resolved on the final layout. The layout is read at SS, TT and FF at once, its
wires are extracted, and the clocks are propagated. All input and output
delays are then written with ``-reference_pin`` on the clock pin of one
register, which lies within 1.1 ps of the mean arrival at every corner. The
SDC sets ``set_propagated_clock``, so you must time it with the routed clock
tree and parasitics.

The reference register is chosen among the registers with no clock gate on
their clock path. An STA that holds a gate's test enable at 1, as mode
``shift`` does, passes no clock edge through the gate, and it silently drops
the budgets that count from a register behind one. For the partition, the
sign-off command's helper once picked ``u_config.gen_summary[0].minimum[12]``,
which is such a register.

.. list-table:: Reference registers (layouts of commit ``1b473e7``)
   :header-rows: 1

   * - Level
     - Mode
     - Reference register
     - Mean arrival at SS, TT, FF
   * - ``mrtf_lane``
     - ``func``, ``shift``
     - ``u_bloom.entry_age2[0]``
     - 221.8, 164.5, 132.5 ps (225.0, 166.7, 134.2 ps after the ECO)
   * - ``mrtf_top``
     - ``func``
     - ``u_pstat.low_value[51]``
     - 502.2, 381.0, 312.0 ps
   * - ``mrtf_top``
     - ``shift``
     - ``u_pstat.low_value[51]``
     - 504.8, 381.2, 310.6 ps

Each SDC is checked in a new STA session that reads the hand-off netlist,
Liberty and SPEF of one corner, for SS, TT and FF in turn, and loads nothing
of the sign-off command. The check fails on any error or warning while the
netlist, the SDC or the SPEF is read, on any name of the sign-off command in
the SDC, and on a reference pin that no clock edge reaches.
``make handoff-selftest`` shows it failing on three bad inputs: an SDC that
names a port the netlist lacks, the project's ``func`` SDC, which still calls
the helper, and a ``shift`` SDC whose reference register is behind a clock
gate.

Clock entry and latency
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters the top on the west edge (M4, index 0, 123.80 um from the
south-west corner), and ``scan_clk`` beside it (index 1, 124.62 um). The clock
mux stands between them, and a trunk from its output reaches the eight
partitions' ``clk`` pins, which stand on each partition's east edge (M4, index
78, 16.00 um above its south-east corner). The top's own registers hang on a
separate tree from the same mux output, balanced to the partitions'
registers.

The latency below counts from the ``clk`` port to the clock pins of the
level's registers, with no driving cell at the port. Each register counts
midway between its early and late arrival. The figures were measured by
``make handoff`` on the layouts of commit ``1b473e7``, before and after the ECO.

.. list-table:: Clock latency from the clk port
   :header-rows: 1

   * - Level
     - Corner
     - Registers
     - Least, mean, most before the ECO
     - After the ECO
   * - ``mrtf_lane``
     - SS
     - 4,630
     - 200.4, 207.1, 221.7 ps
     - 203.8, 210.2, 225.2 ps
   * - ``mrtf_lane``
     - FF
     - 4,630
     - 120.1, 125.6, 135.1 ps
     - 121.7, 127.3, 136.9 ps
   * - ``mrtf_top``
     - SS
     - 1,870
     - 455.6, 488.6, 496.2 ps
     - 464.7, 497.6, 505.1 ps
   * - ``mrtf_top``
     - FF
     - 1,870
     - 282.5, 305.5, 311.1 ps
     - 288.0, 311.2, 316.6 ps

At the top the partitions' ``clk`` pins are reached at 276.1 to 278.2 ps (SS)
and 177.9 to 180.0 ps (FF), 283.1 to 285.4 ps and 182.2 to 184.6 ps after the
ECO. The partition's own latency adds to that, so its registers stand within a
few ps of the top's registers. The mean arrival of the budgets is 15 to 19 ps
later than the mean in the table, because the constraints drive ``clk`` with
``BUFx2_ASAP7_75t_R``.

The 1.2 GHz grade
-----------------

The grade drops into the same place in the chip as release 1.0: its outlines,
partition placements, pins, pin order, supply pins, bump plan and scan chains
are the same, and its RTL is release 1.0's. The sign-off configurations
``mrtf_lane_1200`` and ``mrtf_top_1200`` hold ports, pins, pin order and
outline against release 1.0's layouts. What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (after the ECO)
     - 1.2 GHz grade
   * - ``core_clk``
     - 937.5 ps
     - 833.3 ps
   * - Top budgets
     - 420, 470 and 375 ps
     - 374, 419 and 334 ps, the same shares of the period
   * - Partition budgets
     - the top's plus 160 ps
     - the top's plus 170 ps (inputs) and 260 ps (outputs)
   * - Kit
     - installed kit, moved to the updated kit by ECO
     - updated kit from synthesis on
   * - Constraints
     - ``constraints/``
     - ``constraints/1200/``
   * - Build folders
     - ``build/flow``, ``build/flow-top``, ``build/eco``
     - ``build/g1200/flow``, ``build/g1200/flow-top``
   * - Hand-off views
     - ``build/handoff/post/``
     - ``build/handoff/1200/``

Every cell, net and placement inside the outlines may differ between the
grades, so use each grade's own views together and never mix a partition of
one grade with the top of the other. The grade's power at its workload is
higher with the clock; the drop figures of each grade are in the README.

Release 1.2: the STRING8 key type
---------------------------------

Release 1.2 is the 1.2 GHz grade with one more key type, ``STRING8`` (code
14), made by an ECO on release 1.1's routed layouts. Its outlines, pins, pin
order, partition places, supply pins, bump plan, clock tree and scan chains
are release 1.1's, and so are the constraints and budgets.

Type codes by release
~~~~~~~~~~~~~~~~~~~~~

The block has no readable version, and parts of releases 1.0 and 1.1 read
code 14 as ``RAW64``. A ``STRING8`` filter sent to such a part hashes the
unreversed keys and compares the raw port values, in which the eighth byte
weighs most (``b`` then orders below ``ab``). It rejects matching rows and
skips pages that hold them, with no error. Software must therefore follow this table:

.. list-table::
   :header-rows: 1

   * - Code
     - Releases 1.0 and 1.1
     - Release 1.2 and later
     - Software use
   * - 0 to 13
     - as specified
     - as specified
     - on every part
   * - 14
     - ``RAW64``
     - ``STRING8``
     - only on a part whose chip identifies it as release 1.2 or later
   * - 15
     - ``RAW64``
     - ``RAW64``
     - for ``RAW64`` on every part

The ``KEYS`` reset value names code 14 in every position. The filter is not
valid after reset and every configuration packet writes the key types, so
the reset types never decide a row on any release.

Choosing STRING8
~~~~~~~~~~~~~~~~

A ``STRING8`` key is the first eight bytes of the string, so strings that
share those bytes normalize to one value. Where the build side's keys share
their first eight bytes (URLs that start with ``https://``, identifiers with a
fixed prefix), the Bloom probe, the min-max check and page pruning pass every
row. No matching row is lost, but the filter does no work. Choose ``STRING8``
only where the build side's 8-byte prefixes are selective. Send summaries and
page bounds as the raw prefixes of the minimum and maximum strings, byte 0 in
bits 7 to 0, never already reversed.

What differs from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Code 14
     - ``RAW64``
     - ``STRING8``
   * - RTL and bench
     - ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``
     - the same with the patches of ``eco/str8/`` applied, in
       ``build/str8/src/``
   * - Layouts
     - ``build/g1200/flow``, ``build/g1200/flow-top``
     - ``build/str8/eco/mrtf_lane``, ``build/str8/eco/mrtf_top``
   * - Sign-off configurations
     - ``mrtf_lane_1200``, ``mrtf_top_1200``
     - ``mrtf_lane_str8``, ``mrtf_top_str8``
   * - Hand-off views
     - ``build/handoff/1200/``
     - ``build/handoff/str8/``

Ports, pins, pin order, outline and the clock tree are the same in both
releases, which each configuration's ``[frozen]`` table checks. Inside the
outlines the ECO adds cells beside the key registers of each lane and beside
the top's page-bound and broadcast registers, and the timing views of the
partition change by the repair around them. Use release 1.2's partition
views with release 1.2's top only.

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.2 with islands of spare cells added to both levels
by an ECO on release 1.2's final databases, so that a later logic fix can be
made in the metal and via layers alone. Nothing else changes. The function,
footprint, pins, pin order, supply pins, clock tree and scan chains are
release 1.2's, and so are the RTL, constraints and budgets. The spares drive
and load no existing net. In run 19, setup and hold at either level were
within 0.1 ps of release 1.2's, and flat setup was 0.6 ps higher because the
budgets' reference register changed. The islands, their cells and their tie nets are described
in the specification's section "Spare cells".

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - Spare cells
     - none
     - 27 islands (405 spares) in the partition, 19 islands (285 spares) at
       the top
   * - Layouts
     - ``build/str8/eco/LEVEL``
     - ``build/spare/LEVEL``
   * - Sign-off configurations
     - ``mrtf_lane_str8``, ``mrtf_top_str8``
     - ``mrtf_lane_spare``, ``mrtf_top_spare``
   * - Hand-off views
     - ``build/handoff/str8/``
     - ``build/handoff/spare/``

The top's layout is made with the partition's views of release 1.3. Use
release 1.3's partition views with release 1.3's top only.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make signoff-spare``
     - makes the spares of both levels on release 1.2's final databases, runs
       the spare check and signs off both levels
   * - ``make release-spare``
     - the release bars of both spare configurations, once release 1.3's
       figures are recorded
   * - ``make handoff``
     - the hand-off views of every release, release 1.3's in
       ``build/handoff/spare/LEVEL/``

The spare table
~~~~~~~~~~~~~~~

Release 1.3's hand-off views of each level include the spare table,
``build/handoff/spare/LEVEL/LEVEL_spares.tsv``. The spare check writes it from
the level's final database. It has one line for each spare, with its
instance name, cell, island, location (the lower-left corner in um) and the
ungated leaf net of the clock tree nearest to its island. The nearest leaf is
the one with a register clock pin closest to the island's centre.

Using a spare in a fix
~~~~~~~~~~~~~~~~~~~~~~

Take the spares from an island near the logic that your fix changes. For each
input that the fix uses, cut the branch of the island's tie net that reaches
the input, and connect the input by metal and vias only. Connect the spare's
output the same way. Every input that the fix leaves unused stays on its tie
net.

A spare flop's clock pin is on the tie net too. Clock the flop from the leaf
net of the registers that its logic joins.
The table's nearest ungated leaf is right only when those registers are
ungated. A leaf that you choose by distance alone may be gated by another
enable (the configuration registers, for example, are clocked only on
configuration writes), and a flop on it then updates in the wrong cycles.
Leave the flop's scan enable and scan input on the tie net. The flop stays out
of the scan chains, so count it against scan coverage in the fix's record.

What a metal-only fix must keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix keeps every cell of release 1.3 in its place, fill included,
and changes only metal and via shapes. Its sign-off configuration checks this
with ``base_layers`` in its ``[frozen]`` table, against release 1.3's final
database.

Release 1.4: bits per key from 1
--------------------------------

Release 1.4 is release 1.3 with the ``bits_per_key`` field taken as written
from 1 to 8. Field 0 stays 4 and every value above 8 stays 8, so only 1, 2
and 3 change meaning. On a large build side fewer bits per key give fewer
false positives. From about 25,000 keys ``k`` = 3 beats ``k`` = 4, and at
45,000 keys ``k`` = 2 is best (see the specification's section "Bits per
key"). The change is a
metal-only ECO on release 1.3's final partition, made with four of its spare
cells, and the top's layout is release 1.3's. The footprint, pins, pin order,
supply pins, clock tree, scan chains, constraints, budgets, latency and
throughput are release 1.3's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - ``bits_per_key`` of 1 to 3
     - ``k`` = 4
     - ``k`` = 1 to 3
   * - Spare cells used
     - none
     - 4, in the partition's island 09
   * - RTL and bench
     - release 1.2's, in ``build/str8/src/``
     - the same with the patches of ``eco/keybits/`` applied, in
       ``build/keybits/src/``
   * - Layouts
     - ``build/spare/LEVEL``
     - ``build/keybits/LEVEL``, the top's being release 1.3's layout
   * - Sign-off configurations
     - ``mrtf_lane_spare``, ``mrtf_top_spare``
     - ``mrtf_lane_keybits``, ``mrtf_top_keybits``

The partition's abstract, as the top reads it, is release 1.3's, which the
flow checks, but its timing views and GDS are its own. Use release 1.4's
partition views with release 1.4's top only.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make signoff-keybits``
     - builds release 1.3's databases, makes the clamp from spares in the
       partition, lists the changed masks, runs the spare check with the list
       of used spares, the proofs and the bench faults of the change, and
       signs off both levels
   * - ``make release-keybits``
     - the release bars of both configurations, once release 1.4's figures
       are recorded

Bits per key by release
~~~~~~~~~~~~~~~~~~~~~~~

Use a field of 1 to 3 only on a part known to be release 1.4 or later. Releases 1.0
to 1.3 take 1 to 3 as 4 and test four positions of each key. A filter built
with ``k`` = 2 sets only positions 0 and 1 of each key, so such a part also
tests positions 2 and 3, which the builder never set, and rejects matching
rows with no error. Fields 0 and 4 to 15 give the same ``k`` on every
release.

Telling a part of release 1.4 or later
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has no readable version, but you can tell a part of release 1.4 or
later from
its behaviour. Load a small filter with ``bits_per_key`` = 1 whose one key
has only its first position set in its block, probe that key, and read
whether the row passes.

The example uses key value 1 as ``RAW64`` (code 15) on column port 0. Its
hash (the specification's section "Hash", with ``w0`` = 1 and the other
words 0) is 0x8835a0db1adb752e. The key's block is therefore 302 (``h[8:0]``),
with ``a`` = 219 and ``b`` = 27, and its first position, block bit 219, is bit
27 of slice 3.

1. Send these three packets on the page-statistics port, with
   ``pstat_last`` on the last beat of each.

   .. list-table::
      :header-rows: 1

      * - Packet
        - Beat
        - ``pstat_data``
      * - configuration
        - header: type 2, one key position, ``bits_per_key`` = 1, not
          null-aware, code 15 in position 0, key 0 from port 0
        - 0x2000000000000f04
      * -
        - summary minimum and maximum of position 0
        - 0x0000000000000001, twice
      * -
        - flags, ``has_value`` set
        - 0x0000000000000001
      * - load
        - header, first block 302
        - 0x300000000000012e
      * -
        - slices 0, 1 and 2
        - 0, three times
      * -
        - slice 3, block bit 219 set
        - 0x0000000008000000
      * - enable
        - header
        - 0x4000000000000000

2. Wait at least 24 cycles after the enable packet's last beat.
3. On any lane, send one selection beat with ``sel_rows`` = 1,
   ``sel_mask`` = 1, ``sel_dense`` = 0 and ``sel_first`` = 1, and one beat on
   column port 0 with data 1 and null 0.
4. Read ``res_pass`` of the row's result. A part of release 1.4 or later tests position
   219 alone and passes the row (1). Releases 1.0 to 1.3 take the field as 4,
   also test positions 246, 17 and 44, which are clear, and reject it (0).
   The min-max check accepts the key on every release.

Then load the filter that you need, starting with its configuration packet
as usual.

A release 1.3 driver on release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A driver written for release 1.3 that writes 1 to 3 got ``k`` = 4 there. On
release 1.4 the probe tests only the first 1 to 3 positions, which raises
false positives but never loses a row, as long as the builder used the same
field value, because the builder sets at least the positions that the probe
tests. If the builder set four positions because the driver took the field
as 4, every matching row still passes, but a filter built at ``k`` = 4 and
probed at ``k`` = 2 passes about 0.56 of non-matching rows at 45,000 keys,
against 0.316 when probed at 4 (0.21 against 0.047 at 20,000 keys). Have
such a driver write 4.

Spares and masks
~~~~~~~~~~~~~~~~

The clamp takes ``spare_09_nor0``, ``spare_09_nor1``, ``spare_09_nand0`` and
``spare_09_aoi0`` of the partition's island 09 (see the specification's
section "Bits per key from spares"). 401 spares remain in the partition.
Island 09 keeps 11 of its 15, both spare flops among them, but no free NOR2
or AOI22, so a later fix near the configuration registers takes those from
another island. The top's 285 spares are all free.

The masks that change are the partition's V1, M2, V2, M3, V3 and M4. Its cell
layers, M1, and V4 and M5 up are release 1.3's, and so is the top's own
layout.

Release 1.4's spare table
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's spare table in the hand-off marks the used spares. The spare
check writes it from the ECO layout and the stage's list of used spares. It
has release 1.3's columns and one more, ``use``, which is ``used`` for the
four spares of the clamp and ``free`` for every other spare. Take the spares of a later fix from those marked ``free``. The
spare check exempts only the listed spares from the tied-input and
open-output rules, so a fix that uses more spares adds them to the list.

Release 1.5: the low-power version
----------------------------------

Release 1.5 is release 1.4's function at the 1.2 GHz grade with the SRAM
clocks gated. An SRAM is clocked only in a cycle that reads one of the row's
positions from it or writes a block into its group (see the specification's
section "Power at the workload"), and two register banks that were clocked in
every cycle now have clock gates. The function, pins, pin order, footprint,
supply pins, constraints, budgets, latency and throughput are release 1.4's,
and a driver written for release 1.4 runs unchanged. The partition is built
anew from synthesis, with spare islands by release 1.3's stage, and the top's
layout is release 1.4's byte for byte.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - Partition power, lane 7's activity
     - 35.65 mW
     - 16.84 mW
   * - Block power at the workload
     - 292.3 mW
     - 141.9 mW
   * - SRAM clock
     - every cycle
     - in the cycles that read or write it
   * - RTL
     - ``build/keybits/src/``
     - the same with ``eco/lp/rtl.patch``, in ``build/lp/src/``
   * - Layouts
     - ``build/keybits/LEVEL``
     - ``build/lp/spare/mrtf_lane``, ``build/lp/mrtf_top``
   * - Sign-off configurations
     - ``mrtf_lane_keybits``, ``mrtf_top_keybits``
     - ``mrtf_lane_lp``, ``mrtf_top_lp``, and ``mrtf_lane_lp_drop`` and
       ``mrtf_top_lp_drop`` for the drop at full probe rate

Power and traffic
~~~~~~~~~~~~~~~~~

A lane's power now follows its traffic. The figures above are those of the
workload (run 29), whose lanes 6 and 7 have compacted columns and probe in
about 1,180 of its 1,925 cycles, and whose other lanes probe in about 670.
On lane 7 each SRAM is clocked in 26 to 33% of the cycles, and on the dense
lanes in 15 to 19%. An idle lane draws the SRAMs' leakage (about 1.0 mW) and
its logic's. A lane that probes in every cycle reads the slices of its
group that hold a position, on average 3.6 of the four at ``k`` = 8 and 2.7
at ``k`` = 4 for positions spread evenly over the block. Plan
the supply for the drop at full probe rate: with each SRAM drawing at least
release 1.4's ungated 3.37 mW, the drop stays within its limits at both
levels (0.81% in the partition and 1.85% at the top, run 29), against 0.80%
and 1.05% at the workload.

Scan and test
~~~~~~~~~~~~~

In ``shift`` the gates' test enable (``scan_en``) opens every SRAM clock, as
in release 1.4. SRAM contents are not kept across a scan test, so reload the
filter after one.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make signoff-lp`` (on release 1.5's commit)
     - builds release 1.4's layouts, builds release 1.5 from synthesis,
       runs the SRAM clock bench, the faults of the change, the clock report
       against release 1.4, the spare check and the proofs, signs off both
       levels and the drop configurations, and writes the power and timing
       tables against release 1.4
   * - ``make release-lp``
     - the release bars of both configurations, once release 1.5's figures
       are recorded
   * - ``make handoff-lp``
     - release 1.5's views of both levels, with the spare tables

Release 1.5.2: the repair of release 1.5
----------------------------------------

Release 1.5.2 replaces release 1.5 with the same function, pins, pin order,
footprint, supply pins and budgets, and a driver written for release 1.5
runs unchanged. Three things behave differently at the ports:

* A lane takes column beats only while its result FIFO has four free entries.
  With ``res_ready`` low the lane stops taking beats a little earlier than
  release 1.5 did, and every row whose beats it took is decided with the state
  of the cycles after its last key beat.
* The page-statistics port stops at every packet header, not only a
  statistics header, while the skip FIFO has no free entry, and it drops
  ``pstat_ready`` for one cycle after a configuration header and two after each
  flags beat. A scan cluster that holds ``skip_ready`` low can therefore hold
  up a configuration packet until it takes a decision.
* A column port can be owed 256 beats (four queued groups of 64 rows), where
  release 1.5 hung.

The hand-off constraints are ``constraints/lp``, which derate the SRAM's
setup and hold checks by 10% as well as its delays.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make signoff-lp``
     - builds release 1.1's layouts for the footprint comparison, builds both
       levels of release 1.5.2 from synthesis with their spare islands, runs
       the SRAM clock bench, the faults of the gating, the bench's own cases,
       the spare check and the proofs, signs off both levels and the drop
       configurations, reports the SRAM input paths, and runs the own checks
       and flat timing
   * - ``make release-lp``
     - the release bars of both configurations, once the figures are recorded
   * - ``make handoff-lp``
     - the views of both levels, with the spare tables

Release 1.6: the wide-memory version
------------------------------------

Release 1.6 is release 1.5 with each lane's eight ``fakeram_256x64`` SRAMs
replaced by two ``fakeram7_256x256``, one for each group of the filter, so the
block holds 16 macros instead of 64. A row reads its whole block from one
macro, and a block write writes one macro with all 256 bits (see the
specification's section "Wide memories (release 1.6)"). The function, pins,
pin order, footprint, supply pins, the top's constraints and budgets, latency
and throughput are release 1.5's, and a driver written for release 1.5 runs
unchanged. The partition is built anew from synthesis in release 1.5's
outline. The top's own RTL is unchanged, and it keeps release 1.5's layout
where its own timing and the flat timing hold with the new partition, or takes
an ECO from release 1.5's top layout where they do not.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - SRAMs a lane, in the block
     - 8 ``fakeram_256x64``, 64
     - 2 ``fakeram7_256x256``, 16
   * - SRAM clock
     - the slices of the row's group that hold a position, or the four
       slices of a written group
     - the macro of the row's group, or the macro of a written group
   * - Partition power, lane 7's activity
     - 16.84 mW
     - about 10.6 mW, estimate (goal 12.0 mW)
   * - Block power at the workload
     - 141.9 mW
     - about 92 mW, estimate (goal 104 mW)
   * - RTL
     - ``build/lp/src/``
     - the same with ``eco/wide/rtl.patch``, in ``build/wide/src/``
   * - Layouts
     - ``build/lp/spare/mrtf_lane``, ``build/lp/mrtf_top``
     - ``build/wide/spare/mrtf_lane``, ``build/wide/mrtf_top``
   * - Sign-off configurations
     - ``mrtf_lane_lp``, ``mrtf_top_lp`` and their drop configurations
     - ``mrtf_lane_wide``, ``mrtf_top_wide`` and a drop-only configuration
       of each level

Power and drop of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power figures of release 1.6 are estimates on the macro's generated
model, which charges a 256-bit access what it charges a 64-bit one. The
measured figures will follow in the release notes. A lane's power still
follows its traffic. An idle lane draws the two macros' leakage (about
0.26 mW) and its logic's.

Plan the supply for the drop at full probe rate. Each macro then draws
3.36 mW, more than the 2.25 mW that the drop analysis assumes for an SRAM at
the least, so the drop is read with each macro clocked in every cycle. It
must stay within 1.0% in the partition and 2.0% at the top. The bump plan and
current budget above count 29.5 mW a partition, well above release 1.6's
estimate.

What a compiled memory must confirm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If you replace the generated macro with a compiled memory, check its views
against the figures that release 1.6 rests on.

.. list-table::
   :header-rows: 1

   * - Item
     - Generated view
     - What the compiled memory must show
   * - Energy of an access
     - 1.345 pJ on each clock edge, as for the 64-bit macro
     - a 256-bit access under 1.65 times a 64-bit access of the same memory
       family, or the lane passes its 12.0 mW goal
   * - Leakage
     - 128.9 uW a macro
     - near that figure, since four times as much adds about 0.8 mW a lane
   * - Clock pin
     - 25 fF
     - a load that the ``ICGx5`` gate beside the pin drives within the 60 ps
       clock slew limit at TT (release 1.5 measured 34.4 to 35.9 ps on
       25 fF)
   * - Setup, hold and clock to output
     - 50 ps, 50 ps and 0.218 ns at the typical corner only, derated by 10%
     - values at SS, TT and FF, within the derated ones or with the timing
       closed again
   * - Pin edge and pitch
     - 523 signal pins on the M4 west edge, 0.144 um apart, read data to
       the south, then write data, address and controls
     - the same edge, order and pitch, or a new floorplan of the macros and
       their channel
   * - Write mask
     - none
     - a whole-word write, or a mask tied to write every bit

Scan and test of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` the test enable (``scan_en``) opens both macro clocks, as in
release 1.5. SRAM contents are not kept across a scan test, so reload the
filter after one.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make wide-src``
     - release 1.5's patched copy with ``eco/wide/rtl.patch``, in
       ``build/wide/src/``
   * - ``make wide-clock-bench-rtl``
     - the SRAM clock bench of both macros in all eight lanes on the RTL,
       and its two RTL self-tests
   * - ``make wide-clock-bench``
     - the same bench on the partition's netlist, and its self-test
   * - ``make wide-faults``
     - the faults of the change, each played through every run of the
       bench

Kit update
----------

The block is moved to an update of the ASAP7 kit by an ECO on the routed
layouts of both levels. The update bans every xp33 cell at all three
thresholds and every SLVT flop, and raises the wire capacitance per unit length
by 10% on M1 to M3 and by 6% on M4 to M7. Resistance, the SRAM's views and the
cells' GDS are unchanged.

The updated kit
~~~~~~~~~~~~~~~

``make kit`` writes the updated kit into ``build/kit/`` from the installed
platform. It has the layout of the platform folder, so the layout scripts read
it as ``PLATFORM_DIR``. It is never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Change from the installed kit
   * - ``lib/NLDM/``
     - the Liberty of every cell group, threshold and corner without the
       banned cells, so that repair can't choose them and a netlist that holds
       one can't be linked
   * - ``lef/``
     - the cell LEFs without the banned macros, and the technology LEF as
       installed, since it holds no capacitance
   * - ``setRC.tcl``
     - each layer's ``set_layer_rc`` capacitance times its factor, and both
       ``set_wire_rc`` estimates times 1.10
   * - ``rcx_patterns.rules``
     - the coupling and fringe columns of the tables of M1 to M7 times the
       layer's factor, every resistance as installed
   * - ``banned_cells.txt``
     - the 107 banned masters, one a line

``make kit-test`` compares the written kit with the installed one, layer by
layer and cell by cell, and fails on any difference, an unparsed line or a
missing file. ``make kit-selftest`` damages a copy of the kit in each of the
ways listed in ``tests/cases/kit/faults.txt`` and expects the check to fail on
each. ``make banned-count`` counts banned instances in the netlists, and
``make banned-count-selftest`` shows it failing on a netlist that holds one.

The ECO
~~~~~~~

``make lane-eco`` and ``make top-eco`` run the ECO on the routed databases
that the make targets rebuild from the frozen RTL and scripts. Each stage
counts and swaps banned instances (none were found at either level), then
times the layout twice: on the installed kit's extraction rules, and on the
updated ones. It repairs, in place and in func and shift at once, until setup
at the new capacitance is back to the slack the layout had before the update,
and hold keeps the routing stage's margin (8 ps in the partition, 3 ps at the
top). Repair only sizes cells and adds buffers. The changed nets are routed
again incrementally, and the stage stops with an error if a banned cell is
left, or if the outline, a pin, an SRAM or a partition has moved. The top's ECO
reads the partition's views after its ECO (``make top-eco-views``), and stops
if the partition's abstract changed.

.. list-table:: ECO on the layouts of commit ``1b473e7`` (the stages' own extraction)
   :header-rows: 1

   * - Level
     - Setup at SS before the update
     - At the new capacitance
     - After the ECO
     - Hold at FF after
     - Changes
   * - ``mrtf_lane``
     - 37.4 ps
     - 29.0 ps
     - 37.7 ps
     - 11.5 ps
     - 21 cells resized, 5 moved, 45 nets routed again
   * - ``mrtf_top``
     - 42.4 ps
     - 31.9 ps
     - 44.4 ps
     - 6.5 ps
     - 2 cells resized, 9 nets routed again

Each level's ECO is signed off by its own configuration
(``signoff/mrtf_lane_eco.toml``, ``signoff/mrtf_top_eco.toml``). It includes the
level's locked limits and the settings that it shares with the pre-ECO
configuration, takes the updated kit's LEFs, Liberty and extraction rules,
holds ports, pins, pin order, outline, logic and the clock tree to the pre-ECO
DEF, and allows no removed cell and at most 1,000 added or moved cells.

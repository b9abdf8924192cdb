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
* Results come in row order for every selected row. With ``res_ready`` held
  high a row's result arrives eight to ten cycles after its last key beat, and a
  page decision four cycles after its last statistics beat.

Pins
----

Every lane, page-statistics and skip pin is on the south edge in the order
of the specification's pin table, lane 0 at the west end. Clock, reset, test
and scan pins are on the west edge. The hand-off views carry the exact pin
positions.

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
of the static drop is 2.0% at the top and 1.0% in each partition.

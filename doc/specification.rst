Marialite-RTF specification
===========================

Marialite-RTF is the runtime join filter that sits beside one scan cluster of
the data-warehouse accelerator. Every cycle it takes up to one row in each of
its probe lanes, builds a composite key of up to four columns for the row, and
passes or rejects the row by a blocked Bloom filter and a min-max range check.
It also decides from a page's statistics, before the page is decoded, whether
the page can hold any matching row. The filter is loaded in-band on the
page-statistics port and broadcast to identical replicas in every lane.

The design has two levels. The partition ``mrtf_lane`` holds one probe lane
with its own replica of the filter in eight 256x64 SRAMs. The top
``mrtf_top`` holds ``LANES`` copies of it (``u_lane0`` and up), the
page-statistics parser, the configuration and broadcast logic, page pruning,
and the clock, reset and scan entry. Port and register tables are in the
interface description (*Marialite-RTF interface*). This document gives the
function, timing, clocking, reset, floorplan, power and scan plan.

Operation
---------

Rows
~~~~

A lane receives the columns of its rows on four column ports and one
selection port. Rows are grouped into groups of up to 64 rows, and a page is
a run of groups whose first group has ``sel_first`` set. For every group the
scan cluster sends one selection beat, which carries:

* ``sel_rows``: the number of row positions in the group (1 to 63, and 0
  for 64). Only the last group of a page can be short.
* ``sel_mask``: bit ``i`` set when row position ``i`` is selected. Bits at
  positions ``sel_rows`` and above are ignored.
* ``sel_dense[K]``: column port ``K`` is dense for this group. A dense
  column sends exactly ``sel_rows`` beats for the group, one for every row
  position. A compacted column sends one beat for every selected row only.
* ``sel_first``: the group starts a page.

Each column beat holds a 64-bit value and a null bit. The lane takes beats
only from the ports that the key map uses (see `Configuration`_), and the
ready of an unused port stays low. The set of used ports is taken with each
selection beat, so a port that a new key map drops still takes the beats
that groups accepted before the change owe it.

For every selected row the lane gives exactly one result, in row order, on
the result port: ``res_pass`` and ``res_offset``, the row's position in its
page. The offset is 0 for position 0 of the group that has ``sel_first``
set, counts every row position of every group of the page, selected or not,
and wraps from 65,535 to 0 on pages longer than 65,536 rows. Unselected row
positions give no result. After a reset, offsets count from 0 as if the first
group had ``sel_first`` set.

Admission of column beats
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane keeps a count of the beats owed on each used column port. Accepting
a selection beat adds ``sel_rows`` (64 for 0) to the count of every port that
the beat marks dense, and the number of selected positions below
``sel_rows`` to the count of every other used port. A column port is ready
only while its count, less the beats that it holds, is above zero, and while
the result FIFO has room for the rows that its beats can complete (see
`Back-pressure`_). A column beat is therefore never accepted before the
selection beat of its group, so a slow selection port delays no row whose key
beats have been taken, and empty groups between such a row and the group ahead
delay it by one cycle each, two at most, because the lane queues four groups.
With four groups queued a port can be owed 256 beats.

The lane has no check that a compacted column's beat count agrees with its
mask. A sender that sends too few or too many beats shifts the rows of that
column against the others until the next reset.

Alignment
~~~~~~~~~

Alignment joins the four columns into rows. When any used column of the
group is dense, alignment walks one row position a cycle, takes one beat
from every dense column, takes a beat from every compacted column only at a
selected position, and passes a row only at a selected position. When every
used column is compacted, alignment takes one selected row a cycle, and a
group with no selected row costs one cycle. Rows taken per cycle therefore
count row positions when any column is dense, and selected rows otherwise.

Keys
~~~~

Key position ``j`` (0 to 3) takes its value and null bit from the column port
named by ``key_map[j]``. Positions at and above ``key_count`` are unused, and
their words are zero. Every used key word is normalized by its type to a
64-bit value whose unsigned order is the order of the type. A null key word
is zero.

.. list-table:: Key types
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Type
     - Normalized value of port value ``v``
   * - 0, 1, 2, 3
     - INT8, INT16, INT32, INT64
     - low 8, 16, 32 or 64 bits of ``v`` sign-extended to 64 bits, with
       bit 63 inverted
   * - 4, 5, 6, 7
     - UINT8, UINT16, UINT32, UINT64
     - low 8, 16, 32 or 64 bits of ``v``, zero-extended
   * - 8
     - DATE32 (days)
     - as INT32
   * - 9
     - DECIMAL32 (scaled)
     - as INT32
   * - 10
     - DECIMAL64 (scaled)
     - as INT64
   * - 11
     - TIMESTAMP64
     - as INT64
   * - 12
     - FLOAT32
     - ``f = v[31:0]``, made canonical, then ``~f`` if ``f[31]`` is set,
       else ``f`` with bit 31 inverted, zero-extended to 64 bits
   * - 13
     - FLOAT64
     - ``f = v``, made canonical, then ``~f`` if ``f[63]`` is set, else
       ``f`` with bit 63 inverted
   * - 14
     - STRING8 (release 1.2 and later); RAW64 in releases 1.0 and 1.1
     - ``v`` with its eight bytes reversed: byte 0 (bits 7:0) of ``v``
       becomes bits 63:56
   * - 15
     - RAW64
     - ``v``

A STRING8 port value holds the first eight bytes of a string in binary
collation, byte 0 in bits 7:0, with zero bytes after a string shorter than
eight bytes. Reversing the bytes makes unsigned order of the normalized
values the byte-wise lexicographic order of the 8-byte prefixes, so ``ab``
(0x6261) orders below ``b`` (0x62) and a prefix orders below every longer
string that starts with it. Strings that share their first eight bytes
normalize to one value. Their summaries and page bounds are the prefixes of
the minimum and maximum strings, which keeps the range check and page
pruning conservative, and such keys hash alike, which raises the false
positive rate but never rejects a matching row.

Code 14 reads as RAW64 on parts of releases 1.0 and 1.1, and the block has no
readable version. Use code 15 for RAW64 on every part, and code 14 only on a
part known to be release 1.2 or later (see *Integration notes*).

A float is made canonical before it is ordered: both zeros become +0 (every
bit 0), and every NaN (exponent all ones, fraction not zero) becomes the
positive quiet NaN ``0x7fc00000`` or ``0x7ff8000000000000``. NaN therefore
orders above every other value, infinity included.

Hash
~~~~

One fixed 64-bit hash of the four key words ``w0`` to ``w3`` gives the
Bloom block and the bit positions. It is six add-rotate-xor half rounds on
four 64-bit words, all arithmetic modulo 2^64 and ``rotl`` a left rotation:

.. code-block:: text

   v0 = w0 ^ 0x736f6d6570736575
   v1 = w1 ^ 0x646f72616e646f6d
   v2 = w2 ^ 0x6c7967656e657261
   v3 = w3 ^ 0x7465646279746573

   half round A:  v0 += v1;  v2 += v3;
                  v1 = rotl(v1, 13) ^ v0;  v3 = rotl(v3, 16) ^ v2;
                  v0 = rotl(v0, 32)
   half round B:  v2 += v1;  v0 += v3;
                  v1 = rotl(v1, 17) ^ v2;  v3 = rotl(v3, 21) ^ v0;
                  v2 = rotl(v2, 32)

   A, B, A, B, A, B
   h = v0 ^ v1 ^ v2 ^ v3

In each half round the two additions use the values from before the half
round, and each xor uses the sum just formed. The key is hashed whatever its
key count, with unused and null words at zero.

Bloom probe
~~~~~~~~~~~

The filter has 512 blocks of 256 bits. The block index is ``h[8:0]``. Bit 8
selects the group (0 or 1) and ``h[7:0]`` is the address in the group's four
SRAMs. Block bit ``p`` (0 to 255) is bit ``p[5:0]`` of the word at that
address in SRAM ``4*group + p[7:6]``.

With ``k`` bits per key, ``a = h[23:16]`` and ``b = h[31:24] | 1``, the bit
positions are ``(a + i*b) mod 256`` for ``i`` from 0 to ``k-1``. As ``b`` is
odd, the ``k`` positions are distinct. The probe hits when every one of the
``k`` bits is set in the block. The filter's builder sets the same bits for
every key of the build side, with the same rules for unused and null words.
``k`` is 4 to 8 in releases 1.0 to 1.3, and release 1.4 and later take 1 to 8
(see `Bits per key`_).

Bits per key
~~~~~~~~~~~~

The ``bits_per_key`` field of the ``KEYS`` register (bits 5 to 2) gives
``k``. The configuration unit clamps the field into the key stage's ``k``
register (``u_keys.out_bits_per_key``), and every row carries its own ``k``
down the pipeline to the probe. The probe's mask decode uses position ``i``
when ``i < k``, so it decodes every value, and only the clamp differs between
releases. Page pruning does not read ``k``.

.. list-table:: ``k`` by field value and release
   :header-rows: 1

   * - Field
     - Releases 1.0 to 1.3
     - Release 1.4 and later
   * - 0
     - 4
     - 4
   * - 1 to 3
     - 4
     - as written
   * - 4 to 8
     - as written
     - as written
   * - 9 to 15
     - 8
     - 8

The reset value keeps ``k`` = 8. Field 0 stays at 4 in release 1.4 and later, so that
software which leaves the field at 0 gets the same ``k`` on every release.

A large build side gets fewer false positives with fewer bits per key. The
classic estimate for ``n`` keys in ``m`` bits is ``(1 - e^(-kn/m))^k``, with
``m`` = 131,072 for the lane's filter. The blocked filter departs from it a little, and its own rate is derived as
follows. Each key picks one of the 512 blocks by its hash and sets ``k``
distinct bits of that block's 256. The number ``j`` of build keys in the
probed block is binomial, with ``n`` trials of probability 1/512. If each
key's positions are taken as a uniformly random set of ``k`` bits, a given
bit of the block is still clear with probability ``(1 - k/256)^j``. A probe
tests ``k`` distinct bits of its block, and the table below takes them as
independent:

.. code-block:: text

   FP(n, k) = sum over j of P(j) * (1 - (1 - k/256)^j)^k

The tested bits are not quite independent. The exact rate for random sets of
``k`` bits, by inclusion and exclusion over the tested bits, lies up to
0.002 below the table. A simulation of the blocked filter with the probe's
own positions (random ``a``, random odd ``b``) agreed with the table within
0.0015 at 45,000 keys for ``k`` = 1 to 4 (800,000 probes over eight builds
each), and within 0.0025 at every other point from 26,000 keys up (400,000
probes each). At 20,000 keys it gave up to 0.004 more for ``k`` of 6 to 8.

.. list-table:: False-positive rate of the blocked filter (512 blocks of 256 bits)
   :header-rows: 1

   * - Keys
     - k = 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - 20,000
     - 0.142
     - 0.070
     - 0.052
     - 0.047
     - 0.048
     - 0.053
     - 0.061
     - 0.072
   * - 26,000
     - 0.180
     - 0.109
     - 0.093
     - 0.095
     - 0.105
     - 0.123
     - 0.146
     - 0.175
   * - 30,000
     - 0.205
     - 0.136
     - 0.126
     - 0.134
     - 0.154
     - 0.183
     - 0.219
     - 0.262
   * - 45,000
     - 0.291
     - 0.248
     - 0.269
     - 0.316
     - 0.377
     - 0.448
     - 0.522
     - 0.595
   * - 45,000, classic estimate
     - 0.291
     - 0.247
     - 0.266
     - 0.311
     - 0.371
     - 0.441
     - 0.515
     - 0.588
   * - 60,000
     - 0.367
     - 0.361
     - 0.419
     - 0.500
     - 0.589
     - 0.675
     - 0.751
     - 0.814

From about 25,000 keys, ``k`` = 3 gives fewer false positives than ``k`` = 4
(the simulation puts the crossing between 24,000 and 25,000 keys, the classic
estimate near 26,000). ``k`` = 2 beats ``k`` = 3 from about 36,000 keys, and
``k`` = 1 beats ``k`` = 2 only from about 63,000. At 45,000 keys ``k`` = 2 is
best, at 0.248 against 0.316 for ``k`` = 4, the least that releases 1.0 to
1.3 allow. Below about 20,000 keys the table understates the rate for large
``k``, because two keys of one block with the same ``b``, a few steps of ``b``
apart, share most of their positions. At 10,000 keys the simulation gave
0.0055 to 0.0069 for ``k`` = 4 to 8, against 0.0035 to 0.0059 by the
formula.

Min-max check
~~~~~~~~~~~~~

Each used key position ``j`` has a summary of the build side: ``min[j]`` and
``max[j]`` (normalized), ``has_value[j]`` (the build side holds a non-null
value in this column) and ``has_null[j]``. A key is accepted when:

* it is not null, ``has_value[j]`` is set, and ``min[j] <= key <= max[j]``
  in unsigned order; or
* it is null, the join is null-aware, and ``has_null[j]`` is set.

A null key in a join that is not null-aware is never accepted.

Row decision
~~~~~~~~~~~~

While the filter is valid, a row passes when the Bloom probe hits and every
used key position is accepted. While the filter is not valid, every row
passes. The filter-valid bit that decides a row is the one seen when the row
leaves alignment, so a row never mixes an old and a new configuration (see
`Configuration changes against rows in flight`_).

Page pruning
~~~~~~~~~~~~

A page-statistics packet gives, for every used key position ``j``, the
page's minimum and maximum of that column (in the column's own type), its row
count and its null count. The top normalizes the minimum and maximum as the
lanes normalize keys, and finds for each position:

* ``value_possible = null_count < row_count and has_value[j] and
  page_min <= max[j] and page_max >= min[j]``
* ``null_possible = 0 < null_count and 0 < row_count and null_aware and
  has_null[j]``

The page is skipped (``skip_page`` = 1) when the filter is valid and at least
one used position has neither. Otherwise it is kept. A page whose row count
is zero is skipped while the filter is valid. A position whose three beats
did not all arrive before ``pstat_last`` counts as possible. Minimum and
maximum are taken in the order of the normalized key, so a float column that
holds NaN has NaN as its maximum.

Every statistics packet gives exactly one decision on the skip port, in
packet order.

Configuration
~~~~~~~~~~~~~

Packets on the page-statistics port are framed by ``pstat_last`` on their
last beat. The first beat is a header whose bits 63 to 60 give the packet
type. The formats are in *Marialite-RTF interface*. In brief:

* A configuration packet (type 2) carries the key count, bits per key, the
  null-aware flag, the key types and the key map, and then the summaries of
  the used positions as raw column values, each minimum and maximum taken in
  the order of the normalized key. It clears the filter-valid bit at
  its header, before any of its settings is changed. A STRING8 summary is
  sent as the port value of its prefix (byte 0 in bits 7:0), never already
  reversed, since the top normalizes it like a key.
* A load packet (type 3) carries a first block index and then the blocks, four
  64-bit beats a block, slice 0 first. Blocks follow each other in index
  order, modulo 512.
* An enable packet (type 4) sets the filter-valid bit.
* A statistics packet (type 1) asks for a page decision.
* A packet of any other type is taken and has no effect.

The top keeps the global settings, normalizes the summaries with its two
normalization units, and broadcasts register writes and block beats to every
lane on the ``cfg_`` bus, one beat a cycle, in packet order. Each lane
assembles a block from its four beats and writes it to the two SRAM groups'
single ports (see `Block writes`_).

A load may run with the filter valid. Each block then changes atomically,
since all four SRAMs of its group are written in one cycle, and a row sees
either the whole old block or the whole new one.

Block writes
~~~~~~~~~~~~

A lane holds assembled blocks in a write buffer of three entries. A block is
written in the first cycle in which the row at the probe stage (cycle 6 of
the pipeline) reads the other group or no row is there. When a block has waited four cycles without
such a cycle, alignment inserts one empty cycle, which reaches the probe
stage five cycles later and lets the block be written. A block is therefore
written at most 12 cycles after its last beat reaches the lane, even when
every row reads the same group. The enable write takes effect in the
lane only when every earlier block has been written. A configuration write of
``CONTROL`` = 0 cancels an enable that is still waiting. The cfg bus carries
at most one beat a cycle, so blocks arrive at most one every four cycles, and
the buffer cannot overflow.

Configuration changes against rows in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted in cycles of ``clk`` at the top's ports, with ``c`` the cycle in
which a packet's last beat is accepted and ``r`` the cycle in which a row's
last key-column beat is accepted:

* Rows with ``r <= h``, where ``h`` is the cycle in which the packet's first
  beat is accepted, are decided with the state from before the packet.
* Rows with ``r >= c + 24`` are decided with the state after it: the
  configuration, each block of a load, or the filter-valid bit.
* Rows in between see either.
* Statistics packets are decided in packet order with the state left by every
  earlier packet.

A selection beat accepted at or before the header takes the old used ports,
and one accepted 24 or more cycles after the packet's last beat the new ones.
When the used ports change, send no selection beat in between, and have the
last key beat of every row of earlier groups accepted at or before the enable
packet's header.

The configuration packet clears the filter-valid bit first, so while
settings and summaries change every row passes and every page is kept. A
row therefore never sees a filter that is valid but incomplete. The
software that loads the filter must send a configuration packet, the load
packets and then the enable packet.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency counts the rising edges of ``clk`` from the one that accepts the last
beat to the first at which the result or decision can be taken.

Without back-pressure on the result port, a row's result can be taken 9
cycles after its last key-column beat in steady traffic, and up to 12 cycles
after it when the row waits in alignment behind a group boundary and empty
groups. Without back-pressure on the skip port, a page's decision can be taken
5 cycles after the last beat of its statistics packet. The bounds that the
scan cluster relies on, 14 and 6 cycles, count the same way.

With every port offered a beat every cycle and ``res_ready`` high, every lane
takes one row a cycle. Block loads at the full rate reduce that only when
rows keep reading the group being written.

Back-pressure
~~~~~~~~~~~~~

A lane's results wait in a result FIFO of 16 entries, the result port's
register among them. Alignment passes a row only while the FIFO has a free
entry for it and for every row in flight, so the pipeline never stalls and
the SRAM read is never held. The column ports take beats only while four
entries are free, because the skid buffers can hold two complete rows and two
rows can leave before a beat is taken. A row whose key beats are taken is
therefore passed as it would be without back-pressure and is decided with the
state that `Configuration changes against rows in flight`_ gives, however long
``res_ready`` stays low. With ``res_ready`` low the lane stops taking column
beats once the FIFO is nearly full.

The skip port has a FIFO of 4 decisions, and a decision's entry is reserved
when its statistics header is accepted. The page-statistics port stops at
every packet header while no entry is free, since its ready is registered
before the header's type is seen. It also closes for one cycle after taking a
configuration header and for two after a configuration flags beat (every
third body beat), while the parser writes their registers, so every beat
reaches the parser in the cycle after it is accepted.

Pipeline
--------

Cycle 0 ends with the edge that accepts a row's last key-column beat or a
statistics packet's last beat, as in `Reset`_. The result or decision is in
its port register in the last cycle of each table and can be taken at the edge
that ends it.

.. list-table:: Lane pipeline
   :header-rows: 1
   :widths: 10 25 65

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``lane_ingress``
     - skid buffer on each column port and on the selection port, owed-beat
       counts, registered ready
   * - 1
     - ``lane_align``
     - walks the selection mask, joins the columns into a row with its nulls
       and offset, inserts write cycles, holds result credits
   * - 2
     - ``lane_keys``
     - key map, four ``key_normalize``, null and unused words zeroed
   * - 3 to 5
     - ``lane_hash``
     - two half rounds a cycle
   * - 3 to 4
     - ``lane_minmax``
     - range and null checks, one bit a position
   * - 6
     - ``lane_bloom``
     - block address into the SRAM address registers, write buffer
   * - 7
     - ``lane_bloom``
     - SRAM read, 256-bit mask registered
   * - 8
     - ``lane_bloom``, ``lane_result``
     - slice compares beside each SRAM, group select, row decision into the
       result FIFO
   * - 9
     - ``lane_result``
     - result port register

.. list-table:: Top pipeline for a statistics packet
   :header-rows: 1
   :widths: 10 25 65

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``top_pstat``
     - last beat accepted into the port register
   * - 1
     - ``top_pstat``
     - beat parsed, position and field decoded
   * - 2
     - ``top_prune``
     - minimum and maximum normalized, summary selected, operands registered
   * - 3
     - ``top_prune``
     - compared with the summaries, positions collected
   * - 4
     - ``top_prune``
     - page decision formed, into the skip queue
   * - 5
     - ``top_prune``
     - page decision in the skip port register

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``core_clk``
     - ``clk``
     - 937.5 ps (8,533 MT/s over 8)
     - ``func``
   * - ``scan_clk``
     - ``scan_clk`` at the top, ``clk`` at the partition
     - 10 ns
     - ``shift``

Both clocks enter on the west edge. In the top a clock mux behind the
``clock_mux`` wrapper selects ``scan_clk`` when ``scan_mode`` is 1, and its
output clocks the top and every partition. The two clocks are never active
together, and each mode times one of them: ``func`` holds ``scan_mode`` and
``scan_en`` at 0, ``shift`` holds both at 1. Every register of both levels is
on the rising edge of this one clock, so there is no clock-domain crossing
other than the reset input.

Clock distribution
~~~~~~~~~~~~~~~~~~

The clock mux stands at the west end of the back row, between the ``clk`` and
``scan_clk`` pins. From its output a trunk of LVT buffers (BUFx12f) runs east
along the channel between the rows to the centre of its four last nodes
(x = 303.9 um), splits there into two halves, and each half splits into two
last nodes. A partition's clock pin lies on its east edge 16 um above its
south edge, so each last node can stand in the channel east of a front
partition (x 3 um into the channel, y = 108.2 um) at the point whose
rectilinear distance to that partition's clock pin equals its distance to the
clock pin of the back partition beside it, and drives both pins. Every
partition clock pin is therefore behind the same five buffers and the same
wire length.

The top's own registers hang on a separate tree from the same mux output,
built by the tree builder with the partitions' clock pins taken off its net.
A partition's registers are clocked at its pin's arrival plus the insertion
delay of its timing view, the mean of the view's shortest and longest clock
tree paths (221 ps at SS and 132 ps at FF for the current view). Small buffers
are placed ahead of the earlier side's root until the top's register mean
lies within 6 ps of the partitions' register mean at SS. Both levels'
registers then share one mean arrival, which is what the port budgets of both
levels count from, and a partition's port registers are clocked at the flat
mean. No partition is clocked apart on purpose.

.. list-table:: Clock arrival after the tree, placement estimate (run 7)
   :header-rows: 1

   * - Corner
     - Partition pins
     - Partition registers
     - Top registers
   * - SS
     - 332.8 to 333.9 ps
     - 554.4 ps
     - 559.6 ps
   * - FF
     - 220.9 to 222.0 ps
     - 353.8 ps
     - 362.6 ps

The balance is set at SS. At FF the top's registers are 8.8 ps later than
the partitions', which the hold repair of both modes covers. The latency
floor of this structure is the trunk plus the partition's own insertion
delay. The top's register tree from the west end is about as long, so the
two are balanced with five small buffers rather than a deeper trunk, and 5%
on-chip variation then costs a boundary path about 28 ps at SS on each side.

Clock gates stand behind the ``clock_gate`` wrapper (an ASAP7 ICG cell whose
test enable is ``scan_en``). They gate the configuration and summary
registers, the write buffer entries and the wide pipeline registers of the
lane.

Reset
-----

``rst_n`` is active low and asynchronous at the top. It is synchronized by
two stages behind the ``reset_sync`` wrapper and registered once more for
each lane, so every partition sees a synchronous reset on its own ``rst_n``.
Only control state is reset: valid bits, counters, state, credits, the
filter-valid bit and the key settings. Data registers, summaries and the
SRAMs are not. Inside each level every ``ready`` register is reset by the
incoming reset or its copy one cycle later, and the rest by the later copy, so
a port never accepts a transfer while the logic behind it is in reset, at
entry or at release.

The minimum reset is ``rst_n`` low for 4 cycles of ``clk``. A shorter pulse
may be missed. There is one clock domain, so this reset is the only one.

Cycles are counted as in the pipeline tables: cycle 0 is the cycle that ends
with the first rising edge of ``clk`` at which ``rst_n`` is seen at its new
level.

.. list-table:: Ports around a reset (cycles of ``clk`` at the top)
   :header-rows: 1
   :widths: 35 65

   * - Interval
     - Behaviour
   * - Cycles 0 to 3 after ``rst_n`` falls
     - Ports run as before. Beats accepted here, and every row or packet in
       flight, may be lost.
   * - From cycle 4 after ``rst_n`` falls to cycle 2 after it rises
     - Every ``ready`` and ``valid`` output is low.
   * - Cycles 3 to 8 after ``rst_n`` rises
     - ``sel_ready`` and ``pstat_ready`` rise, and each column port's
       ``ready`` rises once a selection beat owes it beats. A beat offered in
       the first cycle after the reset is accepted when ``ready`` rises and
       handled normally.

After a reset the filter is not valid, the key settings are their reset
values (four key positions, key ``j`` from column port ``j``, type code 14, 8
bits per key, not null-aware), every row passes and every page is kept until
the next enable packet. A reset in the middle of a load leaves the SRAMs with
some old and some new blocks, which the filter-valid bit hides.

Floorplan
---------

The floorplan follows the data flow. Every wide interface enters on the south
edge, and each lane stands directly above its own pins, so no lane's wires
cross another's.

South edge pin order
~~~~~~~~~~~~~~~~~~~~

From west to east: lane 0 to lane ``LANES-1``, then the page-statistics and
skip ports. Within a lane: column ports 0 to 3, the selection port, the result
port. Within a port: ``valid``, the data bits from 0 up, the remaining
inputs, then ``ready``. A lane has 364 south pins:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins in order
     - Count
   * - Column K (0 to 3)
     - ``valid``, ``data[0..63]``, ``null``, ``ready``
     - 4 x 67
   * - Selection
     - ``valid``, ``mask[0..63]``, ``dense[0..3]``, ``rows[0..5]``,
       ``first``, ``ready``
     - 77
   * - Result
     - ``valid``, ``pass``, ``offset[0..15]``, ``ready``
     - 19

The page-statistics port (``pstat_valid``, ``pstat_data[0..63]``,
``pstat_last``, ``pstat_ready``) and the skip port (``skip_valid``,
``skip_page``, ``skip_ready``) follow east of the last lane. ``clk``,
``scan_clk``, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in`` and
``scan_out`` are on the west edge.

Derived sizes
~~~~~~~~~~~~~

With eight lanes the south edge holds 8 x 364 + 70 = 2,982 signal pins. Their
slots are 0.172 um apart, so a lane's pins span 62.6 um. Each pin stands on
the M5 track (0.048 um pitch) nearest its slot, since the router takes no pin
off its track, so neighbouring pins are three or four tracks apart (0.144 or
0.192 um). A column of the
floorplan is two lanes wide, 125.2 um, and holds one partition of 113.2 um
and one channel of 12 um. Partition corners stand on a 0.192 um grid, a
common multiple of the M4 to M7 track pitches, so the lane span is 62.592 um,
the rows start at y = 6.144 um and 121.728 um, and every partition pin lies
on a top track.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - Partition
     - 113.2 x 103.68 um, the height from 52% utilization
     - one lane
   * - Channels
     - 12 um
     - broadcast trunk and taps, clock, reset and scan, repeaters
   * - South strip
     - 6 um
     - port buffers
   * - Front row, east end
     - 74.6 x 103.7 um
     - top logic above the page-statistics and skip pins
   * - East edge
     - 12 um beside lane 7
     - grid and top wires
   * - North band
     - 30.9 um over the back row
     - scan and reset wires; the 2.2:1 aspect sets it
   * - Back row, west end
     - about 50 um wide
     - clock mux, reset synchronizer, scan entry

The front row holds lanes 0, 2, 4 and 6 from the west edge. The back row holds
lanes 1, 3, 5 and 7, shifted east by one lane span (62.6 um), so that each
back-row lane's pins lie under the east half of the front partition beside
it. Those signals rise to M7 over the front partition and enter the back
partition's south edge from the channel between the rows. The die is a
rectangle of 2.2:1 with the long side south, seven lane spans plus lane 7's
partition and one channel wide (563.3 x 256.2 um, 144,340 um2). The top logic
stands in the front row's east region beside lane 6, over the page-statistics
and skip pins. The floorplan script derives the outline from ``LANES``, the
partition outline and that aspect.

The partition's height follows from its measured placement. Run 4 placed
3,176 um2 of standard cells with taps from 2,936 um2 of synthesized cells
and scan growth, a growth of 1.082. At 52% over the core less the SRAMs this
gives 103.68 um (192 row pairs), so the outline is 11,737 um2.

Inside the partition the lane pins occupy the west part of the south edge in
the order above (on M5). ``cfg_``, ``clk``, ``rst_n``, ``scan_en`` and the
scan pins are on the east edge (on M4 and M6), reached from the channel east
of every partition. The eight SRAMs stand in the north-east, group 0 and group
1 in two rows, with their pin edges facing the probe logic. Ingress,
alignment, keys and hash lie between the lane pins and the SRAMs.

Partition utilization is the standard-cell area (with taps, without fill or
decap) over the core area less the SRAMs, measured after placement with scan
flops and before the clock tree. The target is 52%, and the floorplan check
holds it to 52 +- 3%.

Layers
~~~~~~

Partition signals use M1 to M6 and the top's M1 to M7. M8 and M9 carry power
only.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation
and 28 ps (setup) and 8 ps (hold) of uncertainty. Every port is driven by
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table:: Top budgets (mode ``func``)
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - Column and selection inputs
     - 0 to 420 ps
     -
   * - Column and selection ``ready``
     -
     - 0 to 420 ps
   * - Result valid, pass, offset
     -
     - 0 to 375 ps
   * - Result ``ready``
     - 0 to 470 ps
     -
   * - Page-statistics data, valid, last
     - 0 to 470 ps
     -
   * - Page-statistics ``ready``
     -
     - 0 to 420 ps
   * - Skip valid and page
     -
     - 0 to 420 ps
   * - Skip ``ready``
     - 0 to 470 ps
     -

The lane ports of the top pass through one port buffer and the wire to the
partition, with no register. The partition's budgets are the top's plus an
allowance of 160 ps for that path. The flat timing of run 5 measured up to
139 ps from a top input port to a back-row partition pin at SS: the port
buffer (about 20 to 30 ps), the repeater and wire over the front partition
(35 to 80 ps), and up to 75 ps of hold buffers that the top needs on some
inputs. An allowance of 80 ps left the top short by up to 60 ps, so 160 ps is
taken. The partition's own input paths, a hold buffer and up to six gates to
the ingress registers (about 220 ps), still meet at 580 ps.

.. list-table:: Partition budgets (mode ``func``)
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``col*`` and ``sel*`` inputs
     - 0 to 580 ps
     -
   * - ``col*_ready``, ``sel_ready``
     -
     - 0 to 580 ps
   * - ``res_valid``, ``res_pass``, ``res_offset``
     -
     - 0 to 535 ps
   * - ``res_ready``
     - 0 to 630 ps
     -
   * - ``cfg_*``, ``rst_n``
     - 0 to 400 ps
     -

The ``cfg_`` bus and the lane resets leave registers in the top's channels,
so 400 ps covers a register's clock-to-output and the channel wire. In
``shift`` the scan inputs and outputs are given 2 ns of the 10 ns period at
both levels.

Cells and thresholds
~~~~~~~~~~~~~~~~~~~~

Flops and the clock tree are LVT. Synthesis and every repair bar every xp33
cell and every SLVT flop, so that the kit update that bans them needs no
logic change. RVT and SLVT cells are used where slack allows or demands, and
SLVT is at most 35% of the instances at each level.

1.2 GHz grade
-------------

Release 1.1 adds a grade for LPDDR5X-9600, whose controller clock is 1.2 GHz
(833.3 ps). It has the RTL, pins, pin order and outlines of release 1.0 and is
built on the updated kit from synthesis on, so it has no xp33 cell and no
SLVT flop at any level. Everything in this specification holds for it but the
clock period and the port budgets below. Row latency (at most 14 cycles) and
page latency (at most 6 cycles) count cycles of the 833.3 ps clock.

The top's budgets keep release 1.0's share of the cycle, because the
neighbouring decode stage and result buffer run on the same clock.

.. list-table:: Top budgets of the 1.2 GHz grade (mode ``func``)
   :header-rows: 1

   * - Ports
     - Share of the period
     - Input or output delay
   * - Column and selection inputs and ``ready`` outputs
     - 44.8%
     - 0 to 374 ps
   * - Result valid, pass, offset
     - 40.0%
     - 0 to 334 ps
   * - Result ``ready``, page-statistics inputs, skip ``ready``
     - 50.2%
     - 0 to 419 ps
   * - Page-statistics ``ready``, skip valid and page
     - 44.8%
     - 0 to 374 ps

The partition's budgets are the top's plus the top's share of the path, as
measured at SS on the grade's first layouts (run 14): up to 156 ps on column
inputs, 136 ps on selection inputs and 124 ps on ``res_ready``, and up to
235 ps on ``ready`` outputs and 258 ps on result outputs of back-row lanes,
whose wires cross the front row and carry hold buffers. The allowances are
170 ps on inputs and 260 ps on outputs.

.. list-table:: Partition budgets of the 1.2 GHz grade (mode ``func``)
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``col*`` and ``sel*`` inputs
     - 0 to 544 ps
     -
   * - ``col*_ready``, ``sel_ready``
     -
     - 0 to 634 ps
   * - ``res_valid``, ``res_pass``, ``res_offset``
     -
     - 0 to 594 ps
   * - ``res_ready``
     - 0 to 589 ps
     -
   * - ``cfg_*``, ``rst_n``
     - 0 to 400 ps
     -

Every SRAM draws at least 2.25 mW in the grade's drop analysis (2.0 mW scaled
to the clock).

Memories
--------

Each lane has eight ``fakeram_256x64`` macros of the ASAP7 platform behind the
``bloom_sram`` wrapper. The macro has a typical view only (0.218 ns clock to
output, 0.05 ns setup and hold), so every SRAM timing figure is an estimate.
Only the addressed group is enabled (in release 1.5 only the slices of it
that the row needs), and the output of a memory that is not enabled is
unknown, so the group select never uses it. The project's
simulation model of the macro writes plainly (the platform's model ORs the
new word into the old) and gives X on its output when it is not enabled.

Power
-----

The partition grid has M1 and M2 rails, and M5 and M6 straps, and its supply
pins are on M6. The SRAMs' M4 supply stripes are crossed by M5 straps. The
top has M8 and M9 straps over the die, which reach the partitions' M6
through stacked vias between the M7 signal tracks. The static drop limit of
3% is shared as 2.0% for the top and 1.0% for the partition. The partition is
fed at the points where the top's vias land on its M6 straps. The top is fed
at its M9 straps where the chip's bumps connect them. Every SRAM draws at
least 2.0 mW in the drop analysis.

Power at the workload (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM's Liberty charges its clock pin 1.345 pJ on every rising edge,
enabled or not, which is 3.23 mW at 833.3 ps. In releases 1.0 to 1.4 the
SRAM clocks run every cycle, and the eight SRAMs of a lane draw 27.0 mW of
its 35.6 mW on lane 7's activity. Release 1.5 clocks an SRAM only in a cycle
that reads or writes it.

Each SRAM has a clock gate of its own, the low-Vt ``ICGx5`` in the wrapper
``sram_clock_gate`` inside ``bloom_sram``. The SRAM's clock pin (25 fF) is too
large a load for the 1x gate of ``clock_gate``, which every other gate keeps.
The gate is enabled by ``sram_enable[J]``, the register that drives SRAM
``J``'s ``ce_in``, so the enable has nearly a cycle. The gate's test enable is
``scan_en``, as for every clock gate, so in ``shift`` the SRAM clock pins see
the scan clock as in release 1.4. The gate stands beside its SRAM's clock pin
in the place of release 1.4's leaf buffer, driven from that leaf's parent net,
so the gate adds no level to the tree.

.. list-table:: SRAM enable of release 1.5, registered with the block address
   :header-rows: 1

   * - Cycle
     - SRAMs enabled
   * - A row probes group ``g``
     - the slices of group ``g`` that hold one of the row's positions
   * - A block is written to group ``g``
     - all four slices of group ``g``
   * - Neither
     - none

Position ``i`` of a row (``i`` below ``k``) lies at bit
``(start + i * (2 * step + 1)) mod 256`` of the block, and its bits 7 and 6
name the slice. The slice enables are decoded from the positions' top two
bits beside the block address, with eight 2-to-4 decodes and an OR under
``k``, and are registered with the address, so no stage and no latency are
added. A slice that holds none of the row's positions has an all-zero mask,
so its compare passes whatever the SRAM's output holds, and an unread slice
cannot change a result. With a stopped clock the SRAM's output keeps the
word of its last access (the simulation model gives X after an edge without
``ce_in``, which the gate now never passes), and its contents are kept. SRAM
contents are not kept across a scan test, as before.

Release 1.5 also gates the two register banks that were clocked in every
cycle without need: the fifteen slots of the result FIFO (one gate a slot,
enabled in the cycle that writes it) and the alignment's remaining-rows
register (enabled when it changes).

.. list-table:: Power of release 1.5 (run 29)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Limit
   * - Partition, lane 7's activity
     - 35.65 mW
     - 16.84 mW
     - 18.0 mW
   * - Block, eight partitions and the top's own logic
     - 292.3 mW
     - 141.9 mW
     - 152 mW
   * - Static drop, partition, at the workload
     - 0.64%
     - 0.80%
     - 1.0%
   * - Static drop, partition, each SRAM at least 3.37 mW
     -
     - 0.81%
     - 1.0%
   * - Static drop, top, at the workload
     - 1.72%
     - 1.05%
     - 2.0%
   * - Static drop, top, each SRAM at least 3.37 mW
     -
     - 1.85%
     - 2.0%

Power is the sign-off command's: the workload run of the testbench over the
whole run (1,925 cycles), at 833.3 ps and the typical corner, on the final
netlist with its extracted parasitics. With gated SRAM clocks a lane's power
follows its traffic, so the partition's power is taken from the bench
instance of the lane that probes most, lane 7 (1,177 rows, against about 670
for the dense lanes), and the top counts it in each of its eight lanes. The
workload's average understates the current of a stretch in which every lane
probes each cycle, so the drop is also read with each SRAM drawing at least
release 1.4's ungated 3.37 mW. In the partition (``mrtf_lane_lp_drop``) each
SRAM draws 3.37 mW on top of its own power. At the top
(``mrtf_top_lp_drop``) each lane draws release 1.4's partition power on lane
7's activity (35.65 mW), whose SRAMs draw 3.37 mW each and whose logic draws
more than release 1.5's. The rule that every SRAM
draws at least 2.25 mW applies to that drop analysis and not to the power
figure.

Wide memories (release 1.6)
---------------------------

Release 1.6 holds each lane's filter in two ``fakeram7_256x256`` macros, one a
group, in place of release 1.5's eight ``fakeram_256x64``. A row reads its
whole block from one macro and a block write writes one macro, so a lane
clocks one macro for each access where release 1.5 clocked up to four
slices. The function, pins, pin order, outline, latency and throughput are
release 1.5's, and so are the gated SRAM clocks, the write buffer and its
rules. The change is one patch on release 1.5's patched copy
(``eco/wide/rtl.patch``, applied by ``make wide-src``), and the top's own RTL
is unchanged.

The area, timing and power figures of this section are estimates of the plan,
derived from the macro's generated views and release 1.5's measured figures.
The release notes will record the measured ones.

The wide macro
~~~~~~~~~~~~~~

Both macros are generated views of the ASAP7 platform. Per macro, their
Liberty is the same apart from the word width and the area.

.. list-table:: Views of the two macros
   :header-rows: 1

   * - Property
     - ``fakeram_256x64`` (releases 1.0 to 1.5)
     - ``fakeram7_256x256`` (release 1.6)
   * - Outline in the LEF
     - 16.72 x 42.0 um, 702 um2
     - 33.25 x 84.0 um, 2,793 um2
   * - Area in the Liberty
     - 688.0 um2
     - 2,751.9 um2
   * - Signal pins
     - 139 on M4 at the west edge, 0.288 um apart
     - 523 on M4 at the west edge, 0.144 um apart
   * - Supply
     - 55 ``VDD`` and 55 ``VSS`` stripes on M4
     - 109 ``VDD`` and 110 ``VSS`` stripes on M4
   * - Obstructions
     - M1 to M4 over the whole macro
     - M1 to M4 over the whole macro
   * - Clock to output
     - 0.218 ns
     - 0.218 ns
   * - Setup and hold of every input
     - 50 ps
     - 50 ps
   * - Clock pin
     - 25 fF, 1.345 pJ on each rising and each falling edge
     - 25 fF, 1.345 pJ on each rising and each falling edge
   * - Other inputs
     - 5 fF, 0.013 pJ a transition
     - 5 fF, 0.013 pJ a transition
   * - Leakage
     - 128.9 uW
     - 128.9 uW
   * - Corners
     - typical only (0.7 V, 25 C)
     - typical only (0.7 V, 25 C)
   * - Write mask
     - none
     - none

The floorplan uses the LEF outline. From the south, each macro's signal pins
are the read data, the write data, the address, and then ``we_in``, ``ce_in``
and ``clk``, with a gap of 2.976 um between the groups. The project's
simulation model (``sim/fakeram7_256x256.v``) writes the whole word and gives
X on its output after an edge without ``ce_in``.

Bit mapping and enables
~~~~~~~~~~~~~~~~~~~~~~~

Block bit ``p`` (0 to 255) of group ``g`` is bit ``p`` of the word at
address ``h[7:0]`` in SRAM ``g``, and ``g`` is ``h[8]``. The bit positions,
the mask and the block of a load are release 1.5's. Only their place in the
memories changes.

.. list-table:: Connections of the two macros in ``lane_bloom``
   :header-rows: 1

   * - Macro pin
     - ``u_bloom.u_sram0.u_ram`` (group 0)
     - ``u_bloom.u_sram1.u_ram`` (group 1)
   * - ``clk``
     - the lane clock through ``u_bloom.u_sram0.u_gate``
     - the lane clock through ``u_bloom.u_sram1.u_gate``
   * - ``ce_in`` and the gate's enable
     - ``sram_enable[0]``
     - ``sram_enable[1]``
   * - ``we_in``
     - ``sram_write[0]``
     - ``sram_write[1]``
   * - ``addr_in[7:0]``
     - ``sram_address0``
     - ``sram_address1``
   * - ``wd_in[255:0]``
     - ``entry_data0``, the head of the write buffer
     - ``entry_data0``
   * - ``rd_out[255:0]``
     - ``read0``, compared into ``group_hit[0]``
     - ``read1``, compared into ``group_hit[1]``

.. list-table:: SRAM enable of release 1.6, registered with the block address
   :header-rows: 1

   * - Cycle
     - SRAMs enabled
   * - A row probes group ``g``
     - SRAM ``g``
   * - A block is written to group ``g``
     - SRAM ``g``, with all 256 bits written
   * - Neither
     - none

A cycle can read one macro and write the other. Each chip enable comes
straight from its register, which is loaded in cycle 6 with the block address
and also enables the macro's own ``ICGx5`` gate in ``sram_clock_gate``, so the
gate's enable has nearly a cycle, as in release 1.5. Release 1.5's slice
enables and their decode are removed.

An unenabled macro gets no clock edge, and its output is treated as unknown.
The group select takes only the row's group (``group7``), whose macro the row
read, so it never selects that output. Each group's 256-bit masked compare
(``group_hit[g]``, every bit of ``rd_out`` or not ``mask7``) stands beside
its macro's read pins, and the group select follows it. Read, compare and
select therefore stay in cycles 7 and 8 of the lane pipeline, where cycle 8
now holds one compare a group in place of four slice compares, and the
latency is release 1.5's.

Macro placement
~~~~~~~~~~~~~~~

The partition keeps release 1.5's outline (113.2 x 103.68 um), pins, pin
order and grid plan. The two macros stand in the north-east as a mirrored pair
flush with the east edge. ``u_sram0`` (group 0) is turned MY with its pins
east, and stands west of ``u_sram1`` (group 1), which is placed R0 with its
pins west. Both pin edges face one shared channel of 19.44 um, the width of
release 1.5's two channels together. The macros and the channel are 85.94 um
wide, against release 1.5's 86.32 um, so the logic region west of them and the
strip south of them keep their sizes.

Mirroring keeps each pin's height, so the same pin of both macros stands at
one height across the channel.

.. list-table:: The shared channel, from south to north
   :header-rows: 1

   * - Height above the macros' south edge
     - Pins of each macro
     - In the channel
   * - 0.05 to 36.77 um
     - ``rd_out[0]`` to ``rd_out[255]``
     - both compares, with ``rd_out[i]`` of both groups and mask bit ``i``
       at one height
   * - 39.74 to 76.46 um
     - ``wd_in[0]`` to ``wd_in[255]``
     - ``entry_data0[i]`` on one straight wire across the channel to
       ``wd_in[i]`` of both macros, with its hold buffers
   * - 79.44 to 83.71 um
     - ``addr_in[7:0]``, ``we_in``, ``ce_in``, ``clk``
     - the address and enable nets and both clock gates

.. list-table:: Sizes of the partition
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - SRAM area
     - 8 x 702.2 = 5,618 um2
     - 2 x 2,793 = 5,586 um2
   * - Core less the SRAMs
     - 6,119 um2
     - 6,151 um2
   * - Placed standard cells at 52 +- 3%
     - 2,998 to 3,365 um2
     - 3,014 to 3,383 um2 (3,198 um2 at 52%)
   * - Channels beside the SRAM pin edges
     - two of 9.72 um
     - one of 19.44 um
   * - Channel width outside the halos (0.54 um) and keep-outs (2.16 um)
     - 4.32 um each
     - 14.04 um
   * - Signal pins facing a channel
     - 556 (four macros of 139)
     - 1,046 (two macros of 523)
   * - Pins along 84 um of SRAM edge
     - 278 (two stacked macros), 0.288 um apart
     - 523, 0.144 um apart

The pins are 1.88 times as dense along the edge as release 1.5's, with one pin
every three M4 tracks. The floorplan check holds the placed standard-cell area
within 52 +- 3% of the core less the SRAMs, as in release 1.5. The first
placement is judged on its global route overflow at adjustment 0 along both
pin edges on M4 and M6 and in the channel. If the shared channel overflows,
the macros take two channels of 9.72 um instead, both with their pins west,
and each group gets its own copy of the write data.

Timing of release 1.6
~~~~~~~~~~~~~~~~~~~~~

The 10% SRAM derate applies to the new macro's arcs, so its clock to output
counts 239.8 ps at SS. Before the logic was placed, the read, compare and
select path was estimated at about +200 ps of slack at SS.

The partition's input budgets are the grade's. Its output budgets take the
top's share of the output paths measured on the grade's final layouts,
291 ps, where release 1.1 allowed 260 ps.

.. list-table:: Partition output budgets of release 1.6 (mode ``func``)
   :header-rows: 1

   * - Ports
     - Releases 1.1 to 1.5
     - Release 1.6
   * - ``col*_ready``, ``sel_ready``
     - 0 to 634 ps
     - 0 to 665 ps
   * - ``res_valid``, ``res_pass``, ``res_offset``
     - 0 to 594 ps
     - 0 to 625 ps

The top keeps release 1.5's layout where its own setup, hold and slew in both
modes and the flat timing hold with release 1.6's partition. Where they do
not, it is repaired by an ECO from release 1.5's top DEF. Release 1.5's
rebuilt partition took the top's own hold from +8.8 to +3.9 ps, because its
views ask up to 24 ps more hold at some inputs. The new partition's hold
needs are therefore compared with release 1.5's input by input.

Power at the workload (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generated Liberty charges each macro's clock pin 1.345 pJ on each rising
and each falling edge, whatever the word width, which is 3.23 mW for a macro
clocked in every cycle at 833.3 ps. Release 1.6 saves power by clocking fewer
macros. The workload runs ``k`` = 8, and lane 7, the lane that probes most,
makes 1,177 probes and 64 block writes in 1,925 cycles. Release 1.5 clocks on
average 3.56 slices for a read and four for a write, 2.31 slice-cycles a
cycle. Release 1.6 clocks one macro for each access, 0.645 accesses a cycle.
The SRAM clock bench counts the same activity on the RTL, with lane 7's
macros clocked in 34.8% and 29.8% of its cycles (*Wide SRAM clock bench*,
"Workload result").

.. list-table:: Power of release 1.6, lane 7's activity
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 29)
     - Release 1.6 (estimate)
     - Goal
   * - SRAM clock pins, leakage, other pins
     - 8.64 mW in all
     - 2.08, 0.26 and about 0.1 mW, about 2.4 mW in all
     -
   * - Rest of the partition
     - 8.20 mW
     - 8.20 mW, release 1.5's
     -
   * - Partition
     - 16.84 mW
     - about 10.6 mW
     - 12.0 mW
   * - Block, eight partitions and 7.2 mW of the top's own logic
     - 141.9 mW
     - about 92 mW
     - 104 mW

The saving rests on the generated model, which charges the same energy for a
clocked cycle whatever the width. A compiled memory would spend more on a
256-bit access than on a 64-bit one, and only the 2.08 mW on the clock pins
scales with it. The lane's estimate, 10.64 mW before rounding, reaches the
12.0 mW goal when that part grows by 1.36 mW. The estimate therefore holds
while a 256-bit access costs less than 1.65 times a 64-bit one (the
break-even). If a 256-bit access cost as much as four 64-bit ones, and a
macro leaked as much as four 256x64 macros, the lane would draw about
17.7 mW. Every power figure of release 1.6 is an estimate on this model, and a
compiled memory's views must confirm it (see *Integration notes*, "Release
1.6: the wide-memory version").

At full rate each macro draws 3.36 mW, its clock pin's 3.23 mW and its
leakage, which is above the drop analysis's rule of at least 2.0 mW an SRAM
(2.25 mW at the grade's clock). A drop-only configuration of each level
therefore reads the static drop with each macro clocked in every cycle,
against the limits of 1.0% in the partition and 2.0% at the top.

Scan
----

Every flop is a scan flop (ASAP7 ``SDFH``, which has only an inverted output,
so each chain inverts at every stage). Flops are swapped after the
floorplan and stitched by location after the first global placement. Each
partition has eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) and the
top four. At the top, lane ``L``'s chains use ``scan_in[8L+7:8L]`` and the
top's own chains ``scan_in[8*LANES+3:8*LANES]``, so no chain crosses a level.
No chain ends on a synchronizer's first stage. In ``shift`` every clock gate
is open through its test enable.

Spare cells
-----------

Release 1.3 adds spare cells to both levels of release 1.2, so that a later
logic fix can be made in the metal and via layers alone. They are added by an
ECO on release 1.2's final databases and stand in free sites only. No existing
cell is moved, resized or removed, and the function, pins, outline, clock tree
and scan chains are release 1.2's.

Islands
~~~~~~~

Spares are placed in islands of 15 cells. Each island has its own tie cells,
which drive its two tie nets, ``spare_<island>_hi`` and ``spare_<island>_lo``.
Every input of a spare is on one of them, as listed below, and every output is
left open.

.. list-table:: Cells of an island
   :header-rows: 1

   * - Cell
     - Count
     - Name
     - Inputs on
   * - ``INVx4_ASAP7_75t_L``
     - 2
     - ``inv``
     - ``lo``
   * - ``BUFx4_ASAP7_75t_L``
     - 2
     - ``buf``
     - ``lo``
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - ``nand``
     - ``hi``
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - ``nor``
     - ``lo``
   * - ``AOI22xp5_ASAP7_75t_L``
     - 1
     - ``aoi``
     - ``lo``
   * - ``OAI22xp5_ASAP7_75t_L``
     - 1
     - ``oai``
     - ``hi``
   * - ``XOR2xp5_ASAP7_75t_L``
     - 1
     - ``xor``
     - ``lo``
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - ``dff``
     - ``lo`` (``CLK``, ``D``, ``SE`` and ``SI``)
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - ``tiehi``
     - drives ``hi``
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ``tielo``
     - drives ``lo``

An island's cells take 127 sites (6.86 um of row), 50 of them for the two
flops. A spare is named ``spare_<island>_<name><n>`` with ``n`` from 0
(``spare_07_nand1``). Islands are numbered from ``00`` by the height of their
centre and then from west to east, with at least two digits. One script
places and names every spare, and it finds the free sites by querying the
database. The spares and the tie nets are ``dont_touch``, so that no repair
uses, moves or resizes them.

Every spare is LVT, the flavour of the flops and the clock tree. A metal-only
fix cannot change a cell's threshold, and the RVT ``SDFHx1`` is 18 to 23 ps
slower from clock to output at SS, more than the partition's worst setup slack
in release 1.2 (+14.4 ps). LVT spares add nothing to the SLVT share and hold
no banned cell.

A spare flop has its clock, data, scan input and scan enable on the island's
``lo`` net. It holds no state that anything reads, it is not on the clock
tree, and it is left out of the scan chains, which keep release 1.2's order
and length. The clock-tree comparison of the sign-off command counts every
new flop, so the spare configurations exempt the spare flops
(``spare_*_dff*``) from it.

Count and placement
~~~~~~~~~~~~~~~~~~~

Every register of a level (flops and latches, the top's channel registers
included) must have an island within 20 um, measured Manhattan from the
register's centre to the island's centre. An island's centre is the mean of
its cells' centres. Islands are first added until every register is
covered. More are then added, each where it shortens the registers' distances
the most, until the spares reach about 1.5% of the level's own instances
(without fill, taps, SRAMs and partitions) at 15 cells an island.

An island's cells take free gaps of any length within a box of 5 x 5 um,
each cell in the gap nearest the box's centre that holds it. Where no 5 um box
near an uncovered register can hold an island, a box of 6 um and then one of
7 um is tried. Boxes never overlap, and every cell of an island lies inside
its box. Fill counts as free, because it is
removed only under the spares and put back around them. Islands may stand in
open rows, beside the SRAM pin edges and in the channels. These places are
never used:

* Under an SRAM or a partition, or in its halo (0.54 um around an SRAM,
  1.08 um east and west and 0.54 um north and south of a partition).
* In a pin strip. The partition's pin strips are the 2.16 um keep-outs in
  front of the SRAM pin edges, which hold the SRAMs' hold buffers. The top's
  pin strip is the south strip under the front row of partitions, which
  holds the port buffers.
* Under M1 or M2 signal wiring or a via on it, or within two sites of such a
  shape.
  A spare's M1 pins need a free M2 track above them for the tie net's via,
  and the flop's own M2 pin shapes must stay clear of existing wires.

.. list-table:: Islands of release 1.3 (run 19)
   :header-rows: 1

   * - Level
     - Own instances
     - Islands
     - Spares
     - Boxes used
     - Farthest register
   * - ``mrtf_lane``
     - 27,218
     - 27
     - 405
     - 26 of 5 um, 1 of 6 um
     - 19.88 um
   * - ``mrtf_top``
     - 18,667
     - 19
     - 285
     - 18 of 5 um, 1 of 7 um
     - 19.58 um

Spare stage
~~~~~~~~~~~

Each level's stage runs on release 1.2's final database, the partition
first. The top reads the partition's views rebuilt from its spare database.
Fill is removed under the planned cells, the spares are created, and
``global_connect`` ties their supply pins. The router moves neighbouring
wires, clock trunks included, even when they are marked fixed. The tie nets
are therefore routed in a separate session in which every other net is held as
special wiring, and only the tie nets' wiring is spliced into the database.
Tie wiring is on M1 to M3 inside each island, so every wire and via from M4
up is release 1.2's. The fill is then put back, ``global_connect`` runs again
for the new fill, and the GDS is written.

The sign-off configurations ``mrtf_lane_spare`` and ``mrtf_top_spare`` take
the 1.2 GHz grade's locked limits and hold ports, pins, pin order, outline,
placement, the clock tree and the layers V3 and M4 to M9 to release 1.2's
final databases. Their goals allow no moved, resized or removed cell and at
most two rerouted nets an island, and 300 to 600 added cells in the
partition and 200 to 500 at the top. Setup and hold at each level and flat
are expected within 3 ps of release 1.2's, and a larger change is traced to
its path before release.

The spare check reads each level's final database and writes the spare table
of the hand-off (see *Integration notes*). It fails on any of these:

* an input of a spare that is not on its island's tie net
* an output of a spare that is connected
* a spare or a tie net without ``dont_touch``
* tie wiring above M3 or more than 1.0 um outside its island's cells, or a
  tie net with no wiring
* a supply pin of a spare off its net (``VDD`` or ``VSS``)
* a spare that is not LVT
* an island that lacks a cell of the table above
* a register farther than 20 um from every island

Bits per key from spares
------------------------

Release 1.4 takes the ``bits_per_key`` field from 1 (see `Bits per key`_).
The change is a metal-only ECO on release 1.3's final partition, built from
release 1.3's spare cells. Only the clamp between the ``KEYS`` register and
the ``k`` register changes. The top forwards bits 31 to 0 of the
configuration header to the lanes as the ``KEYS`` write without clamping
them, and page pruning does not read ``k``, so the top's layout is release
1.3's. Hash, bit positions, block layout, summaries, page pruning, latency
and throughput are release 1.3's.

Clamp
~~~~~

``f3`` to ``f0`` are the field's bits (``KEYS`` bits 5 to 2), and ``fN`` is
the ``QN`` output of the register bit that holds field bit ``N``. ``f3`` is
the output of the inverter that already stands on ``f3N``. The clamp of
release 1.4 is:

.. code-block:: text

   k0 = !f3 & f0
   k1 = !f3 & f1
   k2 = !f3 & (f2 | !(f1 | f0))
   k3 = f3

``k3`` is the field's bit 3 in both releases and keeps its old driver. The
other three bits are built from four spares of island 09, the island nearest
the ``KEYS`` register and the ``k`` register (about 9 um from their centre).

.. list-table:: Spares of the clamp
   :header-rows: 1

   * - Spare
     - Cell
     - Function
     - Output net
     - Load
   * - ``spare_09_nor0``
     - ``NOR2x1_ASAP7_75t_L``
     - ``NOR2(f3, f0N)``
     - ``keybits_k0``
     - ``k`` bit 0
   * - ``spare_09_nor1``
     - ``NOR2x1_ASAP7_75t_L``
     - ``NOR2(f3, f1N)``
     - ``keybits_k1``
     - ``k`` bit 1
   * - ``spare_09_nand0``
     - ``NAND2x1_ASAP7_75t_L``
     - ``NAND2(f1N, f0N)``, which is ``f1 | f0``
     - ``keybits_low_set``
     - ``B2`` of the AOI22
   * - ``spare_09_aoi0``
     - ``AOI22xp5_ASAP7_75t_L``
     - ``AOI22(f3, f3, f2N, f1 | f0)`` on ``A1``, ``A2``, ``B1``, ``B2``,
       which is ``!f3 & (f2 | !(f1 | f0))``
     - ``keybits_k2``
     - ``k`` bit 2

The two NOR2 gates of release 1.3 that drove ``k`` bits 0 and 1 keep their
places and inputs, with their outputs left open. The hold buffer that drove
``k`` bit 2 keeps its other load, a scan input.

Keybits stage
~~~~~~~~~~~~~

The stage runs on release 1.3's final partition database. It finds the
cells of the field and of the ``k`` register by name, takes the island
nearest their centre, and lists every net that the change touches with its
layers in release 1.3 (``touched_layers.tsv``). Those nets use M1 to M4.
Spares and tie nets are ``dont_touch``, and the database refuses to edit
them, so the stage clears the flag on the four spares and island 09's tie
nets for the edit only and sets it again afterwards. It writes the list of
used spares (``used_spares.tsv``) for the spare check.

The changed nets are routed in a separate session in which every other net
is held as special wiring, as in the spare stage. Each changed layer is a new
mask, so they are routed on M2 and M3 first, and one layer more at a time up
to M6 only while the router leaves a fault. Only their wiring is spliced into
the database, and the stage stops if a changed net is left without wiring.

.. list-table:: The ECO in the partition
   :header-rows: 1

   * - Figure
     - Result
   * - Spares used
     - 4, all in island 09
   * - Cells added, removed, moved, resized
     - none, and the fill is untouched
   * - Nets rerouted
     - 11: the four new nets, the four field nets that gain loads, the old
       net of ``k`` bit 2 and island 09's two tie nets
   * - Nets removed
     - 2, the old nets of ``k`` bits 0 and 1
   * - Layers of the changed wiring
     - M2 and M3, with the M1 pins reached by V1
   * - Masks changed
     - V1, M2, V2, M3, V3 and M4 (V3 and M4 only where the old wiring of
       three rerouted or removed nets is taken away)
   * - Masks unchanged
     - the cell layers, M1, and V4 and M5 up
   * - Spares left
     - 401 in the partition (11 of 15 in island 09, both flops among them),
       all 285 at the top

.. list-table:: Slack at the ``D`` pins of the ``k`` register
   :header-rows: 1

   * - Pin
     - Hold at FF, release 1.3
     - Hold at FF, release 1.4
   * - ``k`` bit 0
     - +17.6 ps
     - +32.2 ps
   * - ``k`` bit 1
     - +17.1 ps
     - +35.1 ps
   * - ``k`` bit 2
     - +21.9 ps
     - +29.1 ps

Hold at FF improves on every new arc, so no spare buffer is needed for hold.
Setup at SS stays above 530 ps on all three pins.

The sign-off configuration ``mrtf_lane_keybits`` holds ports, pins, pin
order, outline, placement, the cell layers and the clock tree to release
1.3's final database, and the layers V6 and M7 to M9, which hold only the
grid. Its goals allow no added, removed, resized or moved cell and at most
13 rerouted nets, the change's own count (the 11 above and the 2 removed).
``mrtf_top_keybits`` holds the top's netlist and every one of its own layers
to release 1.3's, and its goals allow no change. The top's stage reads
release 1.3's top database with the partition's new abstract and writes the
top's DEF and netlist again, and they must equal release 1.3's byte for byte.
The sign-off command does not compare a layout with a start that is the same
file, so the top's ``[frozen]`` table and goals stand in the pending list
with that byte comparison in their place. The netlists of both levels are
checked for equivalence with the patched RTL.

The spare check reads the ECO layout with the stage's list of used spares. It
keeps ``dont_touch`` on every spare and tie net, the used spares included,
and holds every unused spare to release 1.3's rules for tied inputs and open
outputs. It fails on a used spare with an open signal pin or no output on a
net, and on a listed spare that does not exist. The spare table gains the
column ``use``, with ``used`` or ``free`` for every spare.

RTL freeze
----------

The RTL of both levels is frozen at commit ``5f20dd3``, the first whose
partition passed the whole sign-off run. A later change to ``rtl/`` needs a
reason from a sign-off report, a review finding or a failing test, named in
its commit.

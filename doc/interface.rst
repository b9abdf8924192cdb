Marialite-RTF interface
=======================

This is what you see at the ports of ``mrtf_top`` and ``mrtf_lane`` and in
their registers. Function and timing are in *Marialite-RTF specification*.

Handshakes
----------

Every stream port is valid/ready. A beat is transferred in a cycle in which
both ``valid`` and ``ready`` are high at the rising edge of ``clk``. Once
``valid`` is high the sender holds it and the beat until the transfer.
``ready`` may rise and fall at any time, and never waits for ``valid``.
Every ``ready`` and every ``valid`` output comes straight from a register.
A reset ends no transfer at the inputs. The sender may drop ``valid`` during a
reset, and a beat still offered when ``ready`` rises is taken as the first of
the new traffic.

Top ports
---------

``L`` is the lane (0 to ``LANES-1``) and ``K`` the column port (0 to 3).

.. list-table::
   :header-rows: 1
   :widths: 35 8 8 49

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lane<L>_col<K>_valid``
     - in
     - 1
     - column beat offered
   * - ``lane<L>_col<K>_data``
     - in
     - 64
     - column value, narrow types in the low bits
   * - ``lane<L>_col<K>_null``
     - in
     - 1
     - the value is null
   * - ``lane<L>_col<K>_ready``
     - out
     - 1
     - beat accepted when valid is high
   * - ``lane<L>_sel_valid``
     - in
     - 1
     - selection beat offered, one for each group of up to 64 rows
   * - ``lane<L>_sel_mask``
     - in
     - 64
     - bit ``i`` selects row position ``i``
   * - ``lane<L>_sel_dense``
     - in
     - 4
     - bit ``K`` marks column ``K`` dense for this group
   * - ``lane<L>_sel_rows``
     - in
     - 6
     - row positions in the group, 0 for 64
   * - ``lane<L>_sel_first``
     - in
     - 1
     - the group is the first of a page
   * - ``lane<L>_sel_ready``
     - out
     - 1
     - selection beat accepted
   * - ``lane<L>_res_valid``
     - out
     - 1
     - result offered
   * - ``lane<L>_res_pass``
     - out
     - 1
     - the row passes the filter
   * - ``lane<L>_res_offset``
     - out
     - 16
     - the row's position in its page, modulo 65,536
   * - ``lane<L>_res_ready``
     - in
     - 1
     - result taken
   * - ``pstat_valid``
     - in
     - 1
     - packet beat offered
   * - ``pstat_data``
     - in
     - 64
     - packet beat
   * - ``pstat_last``
     - in
     - 1
     - last beat of a packet
   * - ``pstat_ready``
     - out
     - 1
     - packet beat accepted
   * - ``skip_valid``
     - out
     - 1
     - page decision offered
   * - ``skip_page``
     - out
     - 1
     - 1 to skip the page, 0 to keep it
   * - ``skip_ready``
     - in
     - 1
     - decision taken
   * - ``clk``
     - in
     - 1
     - functional clock, 937.5 ps
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 10 ns
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous
   * - ``scan_mode``
     - in
     - 1
     - static; 1 selects ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8 x ``LANES`` + 4
     - chain inputs
   * - ``scan_out``
     - out
     - 8 x ``LANES`` + 4
     - chain outputs

Partition ports
---------------

``mrtf_lane`` has the lane ports above without the ``lane<L>_`` prefix, and:

.. list-table::
   :header-rows: 1
   :widths: 35 8 8 49

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_valid``
     - in
     - 1
     - broadcast beat, one a cycle at most, no ready
   * - ``cfg_block``
     - in
     - 1
     - 1 for a block beat, 0 for a register write
   * - ``cfg_addr``
     - in
     - 11
     - register address, or block index (bits 10 to 2) and slice (bits 1
       and 0)
   * - ``cfg_data``
     - in
     - 64
     - register value or block slice
   * - ``clk``
     - in
     - 1
     - the top's muxed clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - chains

Packets on the page-statistics port
-----------------------------------

Bits 63 to 60 of a packet's first beat give its type. Beats after those that
a type defines are taken and ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Type
     - Packet
     - Beats
   * - 1
     - statistics
     - header, then for each used key position ``j`` from 0: page minimum,
       page maximum, counts (``row_count`` in bits 63 to 32,
       ``null_count`` in bits 31 to 0)
   * - 2
     - configuration
     - header with the key settings in bits 31 to 0 (the ``KEYS`` layout
       below), then for each used position ``j``: summary minimum and
       maximum as raw column values, and flags (bit 0 ``has_value``, bit 1
       ``has_null``)
   * - 3
     - load
     - header with the first block index in bits 8 to 0, then four beats a
       block (slice 0 to 3, slice ``s`` holding block bits ``64s+63`` to
       ``64s``), blocks in index order modulo 512
   * - 4
     - enable
     - header only
   * - other
     - none
     - taken and ignored

Header bits that the table does not name are ignored.

Page minimum and maximum, and summary minimum and maximum, are raw column
values in the port's byte order for every key type. For a STRING8 position
they hold the 8-byte prefix of the page's or the build side's minimum and
maximum string, byte 0 in bits 7 to 0, and the top reverses them as it
normalizes them. The counts beat is never normalized.

A configuration packet clears the filter-valid bit when its header is taken.
Its key settings apply from the header, and its summaries as their beats
arrive. A position whose three summary beats do not all arrive keeps its old
summary. An enable packet sets the filter-valid bit. A statistics packet
gives one decision on the skip port.

Key settings (``KEYS``)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``key_count``
     - used key positions less one (0 for one position, 3 for four)
   * - 5:2
     - ``bits_per_key``
     - ``k``. Release 1.4 and later take 1 to 8 as written and 0 as 4. Releases
       1.0 to 1.3 take every value below 4 as 4. Every release takes values
       above 8 as 8.
   * - 6
     - ``null_aware``
     - the join is null-aware
   * - 7
     - reserved
     - ignored
   * - 23:8
     - ``key_type``
     - four bits for each position ``j`` at bits ``8+4j`` up (codes in the
       specification)
   * - 31:24
     - ``key_map``
     - two bits for each position ``j`` at bits ``24+2j`` up: the column
       port of key ``j``

The reset value is 0xe4eeee23: four positions, ``k`` = 8, not null-aware,
type code 14 everywhere (RAW64 in releases 1.0 and 1.1, STRING8 in release
1.2 and later), key ``j`` from port ``j``. The filter is not valid after reset, and a
configuration packet writes every field before the filter can be enabled,
so the reset types never decide a row. Two positions may name the same
port. The used ports are those that positions ``0`` to ``key_count`` name.
A ``bits_per_key`` field of 1 to 3 gives ``k`` = 4 on releases 1.0 to 1.3,
so write it only to a part known to be release 1.4 or later (see
*Integration notes*).

Lane registers on the ``cfg_`` bus
----------------------------------

With ``cfg_block`` = 0 a beat writes the register at ``cfg_addr``. Addresses
not listed are ignored. No register can be read.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Address
     - Register
     - Meaning
   * - 0x000
     - ``CONTROL``
     - bit 0 ``filter_valid``. Writing 1 takes effect once every earlier
       block has been written. Writing 0 takes effect at once.
   * - 0x001
     - ``KEYS``
     - key settings, as above
   * - 0x010 + 4j
     - ``SUM_MIN[j]``
     - summary minimum of position ``j``, normalized
   * - 0x011 + 4j
     - ``SUM_MAX[j]``
     - summary maximum of position ``j``, normalized
   * - 0x012 + 4j
     - ``SUM_FLAGS[j]``
     - bit 0 ``has_value``, bit 1 ``has_null``

With ``cfg_block`` = 1 the beat is slice ``cfg_addr[1:0]`` of block
``cfg_addr[10:2]``. The lane writes the block when slice 3 arrives, with the
slices last received for 0, 1 and 2.

The top writes a configuration packet to the lanes as ``CONTROL`` = 0,
``KEYS``, then the three summary registers of each position with the
normalized values. It forwards each load beat as a block beat, and an enable
packet as ``CONTROL`` = 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Block write and a probe of the same group in one cycle
     - The write waits. A block is written in a cycle whose row reads the
       other group or is empty, and at most 12 cycles after its last beat
       reaches the lane, by an inserted empty cycle if need be.
   * - Block write and a probe of the same block
     - Rows whose last key beat is accepted at or before the load packet's
       first beat see the old block, and rows whose last key beat is accepted
       24 or more cycles after the load packet's last beat the new one. In
       between the order is free, but a row sees one whole block.
   * - Two writes to one block in one load
     - The later one stands.
   * - Configuration packet against rows in flight
     - The filter-valid bit clears first, so rows in flight pass. Rows see
       the new settings and summaries once the enable packet has taken
       effect (24 cycles as above).
   * - Enable against earlier blocks
     - The enable takes effect in a lane only after every earlier block is
       written there.
   * - Statistics packet against a configuration or enable packet
     - Packets act in their order on the port.
   * - Reset against a load
     - The load stops. Blocks already written stay, the filter is not
       valid, and every row passes and every page is kept until the next
       enable.
   * - Reset against rows and pages in flight
     - They are lost. No result or decision appears for them.
   * - Selection beat against column beats
     - A column beat waits for the selection beat of its group.

Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan and the requirements added cases S1 to S4. Each row gives the
failing case, its severity, the fix, and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` plusarg in
*Marialite-RTF testbench*.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A dense column could not end a group short of 64 rows. A page of 100
       rows sends 36 dense beats in its last group, alignment walks 64
       positions and takes 28 beats of the next page, and every later row
       of the lane is keyed from two rows.
     - high
     - Each selection beat carries ``sel_rows`` (0 for 64), and a dense
       column sends exactly that many beats. A lane has 364 south pins.
     - bench ``pages``: pages of 1, 63, 64, 65 and 100 rows, dense and
       compacted mixed, against the model
   * - R2
     - A 256-bit broadcast does not fit the middle channel. The cut east of
       lane 0's channel needs about 396 top wires on 328 usable M4 and M6
       tracks.
     - high
     - Loads are broadcast as 64-bit beats, and each lane assembles the
       block. The partition has 460 pins.
     - top global route with no channel overflow (not run yet)
   * - R3
     - Page statistics compared with unnormalized summaries. An INT32 key
       with summary [-10, 10] and a page of [-5, 5] is skipped, yet its
       rows with key 0 pass.
     - medium
     - The top normalizes the page minimum and maximum with two
       ``key_normalize`` units, and normalizes the summaries the same way.
       The decision leaves in cycle 4, within the bound of 6.
     - bench ``prune``: statistics straddling zero for signed integers,
       dates, decimals and floats with -0 and NaN
   * - R4
     - Every block load costs each lane a row slot, so a 512-block load
       during traffic gives 0.75 rows a cycle.
     - medium
     - A block is written in a cycle whose row reads the other group or is
       empty. An empty cycle is inserted only for a block that has waited
       four cycles.
     - bench ``loads``: loads at full rate during full-rate traffic, rows a
       cycle printed
   * - R5
     - A beat was accepted in the first cycle of the internal reset, while
       the skid buffer was cleared, and lost.
     - medium
     - Each ``ready`` register is reset by the incoming reset or its
       delayed copy, the datapath by the delayed copy.
     - bench ``reset_offsets``: reset asserted and released at every cycle
       offset of a transfer on every port
   * - R6
     - Six lanes kept figures that hold only for eight: empty top chains and
       a 1.73:1 die.
     - medium
     - Top chains are numbered from ``8*LANES`` and the scan ports are
       sized by ``LANES``. The outline is derived from ``LANES``.
     - first synthesis records the cell count and the choice of ``LANES``
       in runs/
   * - R7
     - The placed-cell allowance left out SRAM hold buffers, shift-mode
       hold buffers and the hash, so a lane places 28,000 to 31,000 cells.
     - medium
     - The estimate has its own lines, SRAM clock pins hang on the
       register tree, and the write-data hold delay is added before the net
       branches.
     - first synthesis and placement, cells by unit and buffer class in
       runs/
   * - R8
     - The ECO could not swap most xp33 cells, since 18 of the 30 xp33
       functions have no other drive strength.
     - medium
     - The first build bars every xp33 cell and every SLVT flop.
     - banned-instance count at every level (synthesis now, ECO later)
   * - R9
     - The clock was about 0.5 ps longer than the chip's.
     - medium
     - The SDC period is 937.5 ps.
     - sign-off ``sdc`` check in every run
   * - R10
     - At a partition width of 113 um the channel is 12.3 um, over the
       limit.
     - low
     - The partition width is the lane span less 12 um, 113.2 um.
     - floorplan check in CI
   * - S1
     - Rows sorted on one key read group 0 every cycle. The last block of a
       load, for group 0, waits for as long as the run of equal keys lasts,
       and blocks arriving back to back overflow a buffer that inserts a
       bubble only when full.
     - high
     - A block that has waited four cycles gets one inserted empty cycle,
       so every block is written within 12 cycles of its last beat, and
       three entries never fill.
     - bench ``loads``: group-0 rows with back-to-back group-0 blocks
   * - S2
     - A null-aware join hashed the leftover data of a null key column, so
       a row with a null key matching a null on the build side was
       rejected.
     - high
     - A null key's word is zero before the hash, for the filter's builder
       too, and its range check is the null-presence check.
     - bench ``nulls``: null keys with non-zero port data
   * - S3
     - After a reset during a load, or after power-up, rows and pages were
       judged by a filter that was incomplete or never written.
     - high
     - A filter-valid bit in the top and in each lane, cleared by reset and
       by a configuration packet, set by an enable packet once every
       earlier block is written. While it is clear every row passes and
       every page is kept.
     - bench ``filter_valid``
   * - S4
     - With every column compacted, a run of empty groups delayed a row
       whose key beats were already taken, past the 14-cycle bound.
     - medium
     - A column beat is accepted only while its port is owed beats by an
       accepted selection beat.
     - bench ``empty_groups``

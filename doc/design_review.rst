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
     - top global route with no channel overflow: run 5 (at placement,
       after the tree and after repair) and run 10 (on the final grid)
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

Review of the changed floorplan and clock plan
----------------------------------------------

The outlines at their area goals and the clock trunk changed the floorplan and
the clock plan, so the specification's sections on clocks, floorplan, timing
budgets and power were reviewed again, with the requirements alone, by a
reviewer who had no part in them. Rows C1 to C8 are the faults that the
reviewer showed. Where the fault lay in the text rather than in the scripts,
the fix names the corrected text.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At a column pitch of 125.2 um and a shift of 62.6 um, six of the
       eight partition origins fall off the top's M5 tracks, and 2,184 south
       pins with them.
     - high
     - None needed in the scripts, which snap the corners to a 0.192 um grid
       (lane span 62.592 um, rows at 6.144 and 121.728 um). The
       specification now gives those figures.
     - floorplan check (``lane_rows``, ``pins_under_lanes``); 0 router
       markers at the top
   * - C2
     - Split at the die's middle (281.65 um), the trunk gives lanes 4 to 7
       50.7 um more wire than lanes 0 to 3. The text also gave each half
       four last nodes where two are needed.
     - medium
     - The trunk splits at the centre of its last nodes (303.9 um), as the
       script computes it; the text now says so and gives two last nodes
       a half.
     - clock-tree stage report: the eight pins within 1.1 ps at SS (run 8)
   * - C3
     - A last node at equal distance to a front and a back clock pin exists
       only if the clock pin is at most 38.5 um above the partition's south
       edge.
     - medium
     - The clock pin stands 16 um above the south edge; the specification
       now states its height and the nodes' place (y = 108.2 um).
     - clock-tree stage report (run 8)
   * - C4
     - The register means of both levels are balanced at SS only. Scaled to
       FF, the top's registers may sit 11 to 22 ps off the partitions'.
     - medium
     - Both corners' means are stated. The placement estimate puts the top
       8.8 ps late at FF; extracted, flat, the top's mean is 333.4 ps and
       the partitions' 336.0 to 341.7 ps. Hold is repaired in both modes on
       the routed top.
     - flat timing, hold at FF in func and shift, before and after the ECO
   * - C5
     - The 5% on-chip variation on the whole latency of a boundary path was
       not budgeted, and the kit update's capacitance takes more of the
       top's 160 ps allowance.
     - medium
     - The specification gives the cost (about 28 ps a side at SS). The
       allowance was set from the measured flat paths, and flat timing is
       run on the final layouts before and after the ECO.
     - flat timing: setup +47.0 ps at SS before the ECO (run 8); the
       post-ECO flat run of the release
   * - C6
     - ``scan_en`` is held constant in both sign-off modes, so its change
       between shift and capture is never timed across the die.
     - low
     - None. ``scan_en`` changes only between scan shifts, with the scan
       clock at 10 ns, and the layout buffers it to the slew and
       capacitance limits like any signal. Its delay across the die is not
       timed. The scan shift simulation toggles it between shift and
       capture, without delays.
     - scan shift run through all 68 chains
   * - C7
     - The text's sizes disagreed: 563.3 um wide at 2.2:1 is 256.05 um, and
       the 30.7 um band north of the back row was not listed.
     - low
     - The specification gives the snapped figures (563.328 x 256.23 um,
       144,340 um2) and lists the north band.
     - floorplan check (``die_aspect``, ``channels``); the goals of the
       sign-off runs
   * - C8
     - 192 row pairs give exactly 52.0% from one run's growth, so any growth
       moves the partition over 52%.
     - low
     - The floorplan check holds placed utilization to 52 +- 3%; the
       current build places at 51.7%.
     - floorplan check in CI

Review of the 1.2 GHz grade plan
--------------------------------

The plan for the 1.2 GHz grade (833.3 ps, on the updated kit, in release
1.0's footprint) was reviewed against the requirements by reading, before it
was taken up. Rows G1 to G5 are the cases that the reading showed. No RTL change
was needed for the grade, so its plan had no further review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port budgets kept in ps do not fit 833.3 ps. From a column input,
       833.3 - 420 - 28 (uncertainty) - about 28 (5% on the capture clock)
       leaves 357 ps for the top's share (up to 139 ps) and the partition's
       input path (about 220 ps).
     - high
     - The top's budgets are release 1.0's shares of the period (374, 419
       and 334 ps). The partition's are the top's plus the top's measured
       share, 170 ps on inputs and 260 ps on outputs.
     - the grade's sdc and slack checks; flat timing by class (runs 14 and
       15)
   * - G2
     - Skew on purpose at port registers cost hold in shift at FF and
       thousands of hold buffers in runs 5 and 6.
     - medium
     - No skew on purpose at port registers. The grade needed none
       anywhere: the top's registers stay balanced to the partitions'
       register mean, as in release 1.0.
     - flat hold at FF in func and shift (runs 14 and 15)
   * - G3
     - The partition's measured worst path, the hash's last stage, was
       missing from the path classes.
     - medium
     - Hash class added, with the RTL option of splitting the half rounds
       kept in reserve.
     - the first timing run, sorted by class (run 13)
   * - G4
     - Six configurations in one run leave little of a session for
       closure.
     - high
     - ``make signoff-1200`` signs off the grade alone, and
       ``make signoff-1066`` is release 1.0's run; ``make signoff`` runs
       both.
     - run 15
   * - G5
     - A parameter override cannot keep release 1.0's RTL, since the
       partition is instantiated at the top without one.
     - medium
     - The grade has its own constraints, design descriptions and
       configurations; an RTL change would go into ``defines`` of its own
       design descriptions. The grade kept release 1.0's RTL.
     - release 1.0's clean run on the release 1.1 commit (run 16)

Review of the string key ECO plan
---------------------------------

The plan for the ``STRING8`` key type by ECO (release 1.2) was read against
the requirements, with the whole plan, by one reader who had no part in it.
Rows E1 to E5 are its findings. Bench runs of release 1.2 are named by their
``+test`` plusarg in the patched bench, which takes several case folders in
one run (``+test=keys,strings``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Parts of releases 1.0 and 1.1 read code 14 as ``RAW64``, and the
       block has no readable version. A ``STRING8`` filter sent to such a
       part hashes unreversed keys and compares raw bounds, so matching
       rows are rejected and pages skipped with no error.
     - high
     - The integration notes give each code's meaning by release. Software
       uses code 15 for ``RAW64`` on every part and code 14 only on a part
       that identifies itself as release 1.2.
     - code 15 as ``RAW64`` in ``strings`` and ``string_pages`` on the
       patched RTL and in the sign-off command's gate-level runs of both ECO
       netlists (run 17); release 1.1's bench, unchanged, in CI on the
       unpatched RTL
   * - E2
     - A 20 to 30 ps multiplexer in series exceeds every recorded worst
       slack (+13.2, +11.0, +7.9 ps), and the byte reversal's wires cross
       the datapath, while the frozen clock tree and the move goal rule out
       skew and re-placement.
     - medium
     - The ECO starts from release 1.1's SS slack at the changed registers.
       It was 56.7 ps or more at every one of them, above the 40 ps bound, so
       the selection follows the normalizer, and the repair restores the
       level's worst slack on the ECO's own extraction.
     - ``make str8-endpoints`` and the ECO stages' reports, before and after
       (run 17)
   * - E3
     - The plan called ``STRING8`` summaries 8-byte prefixes without their
       byte order. Sent already reversed and then normalized again, the
       range ``ab`` to ``b`` would reject both keys.
     - medium
     - Not a fault of the design, whose top normalizes summaries as it
       normalizes page bounds. The specification and the interface say that
       summaries and page bounds are raw column values in port byte order.
     - ``STRING8`` summaries loaded by configuration packets in ``strings``
       and ``string_pages``
   * - E4
     - Proving the ECO netlist only against a synthesis of the patched RTL
       is close to circular, since the change is derived from that RTL.
     - medium
     - Each ECO netlist is also proved against the patched RTL itself. The
       edit is written by hand from register names, not copied from the
       reference synthesis, which serves only as the second reference.
     - the sign-off command's ``rtl`` and ``equiv`` checks, and
       ``make str8-equiv`` (four proofs, with release 1.1's netlists proved
       different as the self-test)
   * - E5
     - Keys that share their first eight bytes (``https://`` URLs,
       fixed-prefix identifiers) normalize to one value, so the Bloom probe,
       the min-max check and page pruning pass everything.
     - low
     - No wrong result. The integration notes tell the planner to choose
       ``STRING8`` only where the build side's prefixes are selective.
     - shared 8-byte prefixes in ``strings``

Review of the spare cell plan
-----------------------------

The plan for spare cells by ECO (release 1.3) was read against the
requirements, with the whole plan, by one reader who had no part in it. Rows
SP1 to SP5 are its findings. The spare check is the project's own check of
the spares on each level's final database (see the specification's section
"Spare cells").

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - An island placed as one run of 127 sites (6.86 um, 50 of them for the
       two ``SDFHx1``) finds no room beside the SRAM pin edges or in the
       channels between SRAM columns. Many registers stand there, the free
       gaps average about six sites at 60% routed density, and no cell may
       move, so those registers get no island within 20 um.
     - high
     - An island's cells take free gaps of any length within a box of about
       5 x 5 um, with 6 and 7 um boxes where no 5 um box fits, and islands
       may stand in the channels outside the halo. The free runs of release
       1.2's databases are measured before the islands are planned.
     - the free-run measurement in run 19 and the spare check (20 um rule)
   * - SP2
     - Routing the tie nets moves neighbouring wires, clock trunks included,
       even when they are marked fixed. A top island's tie net beside a
       lane's clock trunk in the channel shifts that lane's arrival by a few
       ps, against +7.2 ps flat setup and +8.8 ps flat hold, and the frozen
       clock tree, which compares cells, places and sinks, does not see it.
     - medium
     - The tie nets are routed with every other net held as special wiring,
       and only their wiring is spliced into the database. Tie wiring stays
       on M1 to M3 inside each island. The ``[frozen]`` table keeps the
       layers V3 and M4 to M9, and a goal allows at most two rerouted nets
       an island.
     - the ``[frozen]`` layers and ``nets_rerouted`` goal of both spare
       configurations; setup and hold against release 1.2 in run 19
   * - SP3
     - Spares of the level's most used flavour could be RVT. The RVT
       ``SDFHx1`` is 18 to 23 ps slower from clock to output at SS, more than
       the partition's worst setup slack (+14.4 ps), and a metal-only fix
       cannot change a threshold. SLVT spares would instead press the 35% cap.
     - medium
     - Every spare is LVT, the flavour of the flops and the clock tree.
     - the spare check (LVT) and the SLVT share and banned count of run 19
   * - SP4
     - A fix that clocks a spare flop from the nearest leaf net may land
       behind a clock gate that is enabled only on configuration writes, so a
       bit meant to change every cycle changes only during loads.
     - low
     - The spare table gives each island's nearest ungated leaf net. The
       integration notes tell a fix to clock its flop from the leaf net of
       the registers that its logic joins.
     - the spare table of the hand-off; a later fix's bench
   * - SP5
     - The plan's stage never connected the new cells' supply pins, so the
       grid check would fail and the drop analysis would leave the spares
       out. Removing all fill to make room re-creates thousands of fill
       cells.
     - low
     - Fill is removed only under the spares, and ``global_connect`` runs
       after the spares are created and again after the fill is put back.
     - the sign-off command's grid and drop checks in run 19; the spare check
       (supply pins)

Review of the bits-per-key ECO plan
-----------------------------------

The plan for bits per key from 1 by a metal-only ECO with release 1.3's spare
cells (release 1.4) was read against the requirements, with the whole plan,
by one reader who had no part in it. Rows K1 to K4 are its findings. Bench
runs of release 1.4 are named by their ``+test`` plusarg in the patched
bench, and the change's faults by their names in ``make keybits-faults``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The fault "above 8 not lowered" cannot be caught at the ports. With
       the field at 12 the probe's mask decode marks all eight positions for
       every ``k`` from 8 to 15, so the rows pass and fail as at ``k`` = 8.
     - medium
     - The fault is left off the bench's fault list. The upper clamp is
       covered by the proofs that compare the ``k`` register, the ECO
       netlist against the patched RTL.
     - the sign-off command's ``rtl`` and ``equiv`` checks, and
       ``make keybits-equiv``
   * - K2
     - The routing rule contradicted the frozen layers. The wiring of the
       net of ``k`` bit 2 and of the old nets of bits 0 and 1 is replaced or
       taken away in full, and freezing V4 and M5 up would fail if release
       1.3 had routed any of them there.
     - medium
     - Only V6 and M7 up, which hold only the grid, are frozen in the
       partition. The stage first lists the layers of every touched net in
       release 1.3's database (M1 to M4), routes the changed nets on as few
       layers as route clean (M2 and M3), lists the masks that changed, and
       fails when a changed net is left open.
     - the ``[frozen]`` layers of ``mrtf_lane_keybits``; the stage's
       ``touched_layers.tsv`` and ``make keybits-masks``
   * - K3
     - Spares and tie nets are ``dont_touch``, so the database refuses the
       edit, and clearing the flag for good would fail the spare check on
       the tie nets.
     - low
     - The stage clears ``dont_touch`` on the used spares and their
       island's tie nets for the edit only and sets it again afterwards.
       The spare check reads the list of used spares and holds only the
       unused ones to the tied-input and open-output rules.
     - the spare check on the ECO layout (``make keybits-check``) and its
       self-test, which fails when a used spare is left off the list
   * - K4
     - Taking the field as written would change the meaning of 0. A driver
       written to release 1.3's interface that leaves the field at 0 gets
       ``k`` = 4 there but would get ``k`` = 1 on release 1.4, which raises
       false positives at 20,000 keys from about 0.05 to 0.14 with nothing
       to flag it.
     - low
     - 0 keeps its meaning (``k`` = 4), as every value above 8 does, so
       only 1 to 3 change.
     - bench ``bits_sweep`` and ``low_bits`` at a field of 0, expecting
       ``k`` = 4; the fault ``zero_as_one`` (0 taken as 1)

Review of the low-power plan
----------------------------

The plan for the low-power version with gated SRAM clocks (release 1.5) was
read against the requirements, with the whole plan, release 1.4's sources,
the SRAM's Liberty and the sign-off command's description of power and drop,
by one reader who had no part in it. Rows L1 to L3 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Release 1.4's clock tree step takes every SRAM clock pin off the
       clock and hangs it on a new leaf buffer. On release 1.5's netlist it
       would leave the eight gates driving nothing and clock every SRAM in
       every cycle. The testbench still passes, because an extra edge only
       makes a slice with an all-zero mask unknown, and the power stays near
       33 mW.
     - high
     - Release 1.5 has a clock tree step of its own (``flow/lp/cts.tcl``),
       chosen by the grade's settings, which keeps each SRAM on its gate and
       hangs the gate where release 1.4's leaf copy hung. Release 1.4's step
       is unchanged. The step stops when an SRAM's clock pin is not driven by
       a gate of its own.
     - the SRAM clock bench on the final netlist and its self-test on a
       netlist whose SRAM bypasses its gate; ``power_mw`` of
       ``mrtf_lane_lp``; the ``equiv`` check of the final netlist against the
       release 1.5 RTL
   * - L2
     - The 1x gate of ``clock_gate`` driving an SRAM clock pin (25 fF) gives
       about 190 ps of slew at TT and 146 ps of delay at SS, against the
       60 ps clock slew limit. Placed after the leaf it would also clock the
       SRAMs some 120 ps later, which fails the SRAM read path and adds hold
       need at the SRAM inputs.
     - high
     - The SRAMs get a wrapper of their own (``sram_clock_gate``) with the
       low-Vt ``ICGx5``, which stands beside the SRAM's clock pin in the
       place of release 1.4's leaf copy, so no level is added. The step
       reports each SRAM clock pin's slew and arrival.
     - the ``clocks`` and ``slack`` checks of ``mrtf_lane_lp``;
       ``make lp-clock-report`` (SRAM pin slew and arrival at SS, TT and FF
       against release 1.4's)
   * - L3
     - Flat timing counts the port budgets from the mean clock arrival of
       all registers, 96% of them in the lanes. A rebuilt lane whose
       registers are clocked 10 ps later moves the flat worst path
       (``pstat_data[12]`` to ``u_pstat.head_data[12]``, +8.8 ps) to about
       -1 ps, while the top's own sign-off still passes.
     - medium
     - The clock tree step clears the rows beside the clock port so that
       the root sits at the port, builds a tree that comes out earlier than
       release 1.4's, and delays the root by the buffer that brings the
       registers' mean latency nearest release 1.4's. The decision on the top
       is taken from its own sign-off and the flat timing together.
     - ``make lp-clock-report`` (the mean latency within 2 ps of release
       1.4's at SS and FF, which fails otherwise); the flat timing of
       ``make signoff-lp``

Review of the wide-memory plan
------------------------------

The plan for the wide-memory version with two ``fakeram7_256x256`` macros a
lane (release 1.6) was reviewed before its layout was built. Rows W1 to W4 are
the findings. The floorplan check and the clock report are the project's own
checks of the partition's layout, beside the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Release 1.5's files find the SRAM by its old name,
       ``fakeram_256x64``: the SRAM derate of the constraints, the grid's
       vias to the macro's stripes, the kit's views, the clock report and the
       floorplan check. On release 1.6's netlist they match no macro. With
       the derate on the wrong cell, the new macro's clock to output at SS
       reads 228.9 ps instead of 239.8 ps, 10.9 ps optimistic against
       release 1.5's +19.1 ps of partition setup slack.
     - medium
     - Release 1.6 has its own constraints, setup, floorplan and checks,
       chosen by the release. They find the macros by querying the
       database, and stop unless they find exactly two.
     - the sign-off command's timing checks of ``mrtf_lane_wide`` with the
       derate on the new macro's arcs; the clock report's count of two SRAM
       clock pins; the grid and supply checks of ``mrtf_lane_wide``; the
       floorplan check and its self-test
   * - W2
     - The saving rests on the generated model, which charges 1.345 pJ on
       each clock edge whatever the width. If a 256-bit access costs 1.65
       times a 64-bit one or more, the lane exceeds its 12.0 mW goal, and at
       four times, with four times the leakage, it draws about 17.7 mW,
       while the sign-off power check on the generated view still passes.
     - medium
     - Every power figure of release 1.6 is marked as an estimate on the
       generated model, with the break-even of 1.65. The integration notes
       list what a compiled memory's views must confirm.
     - the sign-off command's power check against the goals of 12.0 and
       104 mW, reported as estimates
   * - W3
     - An unchanged top cannot meet the rule that it keeps its layout where
       its own sign-off holds, while that sign-off stands OPEN on the frozen
       rows. This has since been fixed by release 1.5.1, whose frozen
       comparison through a database of the final layout now runs. The
       partition's hold shift may still leave about -1 ps at the top, since
       release 1.5's rebuilt partition took the top's own hold from +8.8 to
       +3.9 ps.
     - low
     - The condition is the top's own setup, hold and slew in both modes
       and the flat timing. Where they fail, the top is repaired by an ECO
       from release 1.5's top DEF. The partition's input hold needs are
       compared with release 1.5's input by input.
     - the top's sign-off and the flat timing on release 1.6's layouts; the
       input comparison in the run record
   * - W4
     - The channel's pin figures were misstated, and the plan had no
       routing margin. The shared channel faces 1,046 signal pins, 523 on
       each 84 um edge at 0.144 um, 1.88 times as dense along the edge as
       release 1.5's stacked SRAMs, with about 14 um for cells between the
       keep-outs.
     - low
     - The figures are corrected in the specification. The first placement
       is judged on its global route overflow at adjustment 0 along the pin
       edges on M4 and M6 and in the channel. If it overflows, the macros
       take two channels of 9.72 um, with pins west on both and a copy of
       the write data for each group.
     - the global route congestion report and picture of the first
       placement, in the run record

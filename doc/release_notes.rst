Marialite-RTF release notes
===========================

Every release of Marialite-RTF keeps release 1.0's footprint and pins: the
partition ``mrtf_lane`` with its eight 256x64 SRAMs, placed eight times under
the top ``mrtf_top`` in ASAP7. The newest release comes first. Each release
names its commit, the make target that rebuilds and signs it off from a clean
checkout, and the runs whose records hold its figures. In every table, setup
slack is read at SS and hold slack at FF, with 5% on-chip variation, in both
modes. A limit written as two figures (18.0 / 152 mW) is the partition's and
the top's.

Only ``SIGNOFF PASS`` from the sign-off command ``signoff`` is signed off. A
level that is ``SIGNOFF OPEN`` has items that the command did not judge, and
these stand in `tb/pending <../tb/pending>`__ with their reason (in
``signoff/pending`` up to release 1.5.1).

Release 1.6: the wide-memory version (in progress)
--------------------------------------------------

Release 1.6 replaces each lane's eight ``fakeram_256x64`` by two
``fakeram7_256x256``, one for each group of the filter, in release 1.5's
footprint and pins (the specification's section "Wide memories (release
1.6)"). It is not signed off: its RTL, SRAM clock bench, faults, flow to the
final layouts of both levels and its own checks have landed, and its whole
target ``make signoff-wide`` has not run. Its first figures come from the
sign-off command's checks run alone and from the project's own checks, on
layouts built from commit ``24bfcc2`` and checked with ``37e890b``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 37)
     - Release 1.6 (first build)
   * - Global route of the first placement
     - 13,927 tracks short on 4,835 edges before repair, 0 after
     - 722 tracks short on 581 edges before repair, 0 after
   * - Partition setup, hold
     - +19.1 / +8.5 ps
     - +15.0 / +9.0 ps
   * - Top setup, hold with the partition's views
     - +13.2 / +3.9 ps
     - +13.2 / +7.2 ps
   * - Flat timing, func SS setup / FF hold
     - +7.6 / +8.5 ps
     - +7.2 / +8.8 ps
   * - Registers' mean latency at SS, FF
     - 210.9, 125.0 ps
     - 209.9, 124.0 ps
   * - Partition power at lane 7's activity (estimate on the generated SRAM model)
     - 16.84 mW
     - 10.32 mW (goal 12.0)
   * - Drop with each SRAM clocked every cycle: partition, top
     - 0.81%, 1.85%
     - 0.61%, 1.05%

Release 1.6's RTL is built on release 1.5's patched copy, so it carries release
1.5.2's repair, and its constraints derate the SRAM's checks as release
1.5.2's do. The figures above come from layouts built before the repair, and
release 1.6's top is now release 1.5.2's. Neither has been built or run
again since.

Release 1.5.2: the repair of release 1.5
----------------------------------------

Release 1.5.2 is release 1.5 with three defects of its RTL mended and its
SRAM checks derated, both levels built again from synthesis. It keeps release
1.5's function, footprint, pins and pin order, and replaces release 1.5 in the
chip. Its design and flow are commit ``e8d2fae``. You build and sign it off
with ``make signoff-lp`` (or ``make signoff``), check its release bars with
``make release-lp`` and write its hand-off views with ``make handoff-lp``.

Changes
~~~~~~~

* Each column port's owed-beat count has 9 bits, since four queued groups of
  64 rows owe a port 256 beats. Release 1.5's 8-bit count wrapped to 0 and
  hung the lane (bench run ``owed_beats``).
* The column ports take beats only while four result entries are free, so
  every row whose key beats are taken leaves alignment at once and is decided
  with the state that the specification's rule gives, however long
  ``res_ready`` stays low. Release 1.5 decided a row held behind a full result
  FIFO with the state of the cycle in which back-pressure let it go
  (``held_rows``).
* The page-statistics port reserves a skip entry at each statistics header,
  stops at any header while none is free, and closes for one cycle after a
  configuration header and two after a flags beat, so every beat reaches the
  parser in the cycle after it is accepted and a decision can be taken 5
  cycles after its last beat. Release 1.5 held beats behind those writes and
  took headers with the skip FIFO full, so decisions came 7 cycles after their
  beat (``page_latency``).
* The SRAM's setup and hold checks are derated by 10% (``-cell_check``), as
  its delays are, in both modes and at both levels (``constraints/lp``).
* Latency counts the edges from the one that accepts the last beat to the
  first that can take the result, as the requirement counts. The locked
  testbench counts so, and gives 9 cycles for a row and 5 for a page.
* The top's own RTL changed, so the top is built from synthesis on the
  repaired partition's views, with spare islands by release 1.3's stage, in
  release 1.1's footprint and pins. Its layout repairs to margins beyond
  sign-off's (``constraints/lp/mrtf_top_layout.sdc``), because flat timing
  reads the port paths up to 14 ps worse than the top's own analysis on the
  lanes' views (run 42). The build no longer runs the ECO stages of releases
  1.0 and 1.2 to 1.4.
* CI builds the delivered release: its partition through placement with its
  checks and proof, its top through placement, the sign-off command's early
  checks on both, the bench's own cases, and coverage and mutants of both
  configurations.
* It builds at six lanes as at eight: no patch changes the top that
  ``scripts/gen_mrtf_top.py`` writes, and ``make lp-six-lanes`` (in CI) makes
  the patched copies of releases 1.5.2 and 1.6 at both counts and elaborates
  each top.

.. figure:: images/mrtf_lane_lp_repair.png

   Release 1.5.2's partition from run 43, with the SRAMs green, the SRAM clock
   gates red and the spares magenta.

.. figure:: images/mrtf_top_lp_repair.png

   Release 1.5.2's top from run 43, with its spare islands.

Defects of earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.5 keep the three RTL defects above, since their lane
ingress, alignment, packet parser and skip queue are release 1.0's. On any of
them a port owed 256 beats hangs the lane until a reset, a row held behind a
full result FIFO may be decided with a later packet's state, and a page
decision may come 7 cycles after its last statistics beat, with a statistics
header taken while the skip FIFO is full. Their constraints derate the SRAM's
delays but not its setup and hold checks. Their recorded latencies (8 and 4
cycles) count one edge short of the requirement's count, by which they are 9
and 5.

Sign-off
~~~~~~~~

Run 44 is the release's run: ``make signoff-lp SIGNOFF_FLAGS=--record
THREADS=8`` from a clean checkout of ``08c8fd2`` with an empty build folder,
and ``make release-lp``'s two release bars and ``make handoff-lp`` in the same
checkout. Its layouts and figures are run 43's byte for byte. Runs 41 and
42 came first: run 41's top left the page-statistics port's spare entry
uncovered, which the repair had made unreachable, and run 42's top passed its
own sign-off but read 1.2 ps short of hold in flat timing at FF, which the
top's layout margins now cover (see their records).

.. list-table:: Release 1.5.2 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 37)
     - Release 1.5.2 (run 44)
   * - Partition setup, hold
     - +19.1 / +8.5 ps
     - +15.9 / +8.4 ps
   * - Top setup, hold
     - +13.2 / +3.9 ps
     - +20.2 / +9.1 ps
   * - Flat timing, func SS setup / FF hold
     - +7.6 / +8.5 ps
     - +21.8 / +8.4 ps
   * - SRAM input paths, SS setup / FF hold
     - not reported, 50 ps checks
     - +173.9 / +41.9 ps, 55 ps checks
   * - Partition power at lane 7's activity
     - 16.84 mW
     - 17.09 mW
   * - Block power at the workload
     - 141.9 mW
     - 143.4 mW
   * - Static drop at the workload: partition, top
     - 0.80%, 1.05%
     - 0.71%, 1.05%
   * - Drop with each SRAM at least 3.37 mW: partition, top
     - 0.81%, 1.85%
     - 0.72%, 1.85%
   * - Row and page latency (requirement's count)
     - 9, 5 cycles (recorded as 8, 4)
     - 9, 5 cycles
   * - Mutants caught: partition, top
     - 30 of 30, 28 of 30
     - 30 of 30, 28 of 30
   * - Lines and branches covered: partition, top
     - 100%, 100%
     - 100%, 100%

Open items
~~~~~~~~~~

* The top's mutant draw leaves survivors 22 and 26, as in release 1.5 (see
  there): 22 is caught by the SRAM clock bench and ``make lp-faults``, and 26
  rests on a check in every RTL run of that bench.
* Release 1.5.2's RTL is not compared with release 1.5's by the checker,
  since the repair changes the ingress, alignment and page path on purpose.
  Its netlists are proved against its own RTL.
* The top's layout margins rest on run 42's gap between flat timing and the
  top's own analysis, 14 ps at most. A later top with a different clock tree
  can part the two by more, and flat timing is the check that says so.

Release 1.5.1: every release on one commit
------------------------------------------

Release 1.5.1 is commit ``9825ffb``. It changes no design. It gives the tops
of releases 1.4 and 1.5 a database of their final layout, written by the
sign-off command's own layout tool and shown to write back the final DEF byte
for byte, so that the command compares the predecessor's layout with it; the
four ``tool:`` rows of those tops are gone and both tops are
``SIGNOFF PASS``. Each whole release run now checks the free disk first.
Release 1.5's top mutant 26 rests on a check in every RTL run of the SRAM
clock bench. Every release's target was then to run with its release bars
from clean checkouts of this one commit:

.. list-table::
   :header-rows: 1

   * - Release
     - Target
     - Verdicts, partition and top
     - Release bars
     - Time, build folder
     - Run
   * - 1.5
     - ``make signoff-lp``
     - ``SIGNOFF PASS``, ``SIGNOFF PASS``
     - pass, pass
     - 127 + 63 minutes, 25 GB
     - `37 <../runs/037-release-1.5-on-1.5.1.rst>`__
   * - 1.4
     - ``make signoff-keybits``
     - ``SIGNOFF PASS``, ``SIGNOFF PASS``
     - pass, pass
     - 112 + 43 minutes, 21 GB
     - `38 <../runs/038-release-1.4-on-1.5.1.rst>`__
   * - 1.3
     - ``make signoff-spare``
     - ``SIGNOFF PASS``, ``SIGNOFF PASS`` (the top in run 36b)
     - pass, pass
     - 90 + 66 + 47 minutes, 18 GB
     - `36 <../runs/036-release-1.3-on-1.5.1.rst>`__
   * - 1.2
     - ``make signoff-str8``
     - not run
     - not run
     -
     -
   * - 1.1
     - ``make signoff-1200``
     - ``SIGNOFF PASS``, ``SIGNOFF PASS``
     - pass, pass
     - 91 + 48 minutes, 12 GB
     - `40 <../runs/040-release-1.1-on-1.5.1.rst>`__
   * - 1.0
     - ``make signoff-1066``
     - ``SIGNOFF PASS``, ``SIGNOFF PASS`` before the ECO; stopped before the ECO's runs
     - not run
     - 58 minutes when stopped
     - `39 <../runs/039-release-1.0-on-1.5.1.rst>`__

Every ``--record`` left ``runs/signoff.csv`` unchanged, so each figure of
these runs is the release's recorded one. Whole sign-off runs were started at
most two at a time from run 36b on, after the machine ran out of memory with
three top sign-off runs side by side. Releases 1.0 and 1.2 still stand on
runs 24 and 26, on the release 1.4 commit.

The earlier starts on ``534ab2e`` and ``1ba2f10`` (runs 30 to 35) stopped on
two faults of this job's own scripts and on the machine's memory
(`record <../runs/030-release-1.5.1-first-starts.rst>`__).

Release 1.5: the low-power version
----------------------------------

Release 1.5 is commit ``fc40a19``. It keeps release 1.4's function at the
1.2 GHz grade and clocks each SRAM only in the cycles that read or write it.
The partition is built anew from synthesis, and the top keeps release 1.4's
layout. You build and sign it off with ``make signoff-lp`` on its commit.

This release keeps the three RTL defects that release 1.5.2 repairs, and its
constraints do not derate the SRAM's setup and hold checks (see `Defects of
earlier releases`_).

.. figure:: images/mrtf_lane_lp.png
   :alt: Release 1.5's partition: the whole placed layout with its eight SRAMs, the clock tree's buffers and gates outlined, the SRAM gates in red with a line to each SRAM clock pin, and the spares in magenta

   Release 1.5's partition from run 29 (commit ``fc40a19``), drawn by
   ``flow/lp/picture.tcl`` (``make lp-picture``). Standard cells are dark,
   free sites black and the SRAMs green. The clock tree's buffers and clock
   gates are outlined in yellow and the spares are magenta. Each SRAM's own
   gate is red, with a green line to the SRAM's clock pin.

.. figure:: images/mrtf_lane_lp_zoom.png
   :alt: Close-up of release 1.5's SRAM clock gates beside the SRAM clock pins

   The eight SRAM clock gates beside the SRAM clock pins in the two channels.

Changes
~~~~~~~

Each SRAM is clocked through a low-Vt gate of its own (``ICGx5`` in the
wrapper ``sram_clock_gate``), enabled by the register that drives its chip
enable (``ce_in``). A read enables only the slices of the row's group that
hold one of its positions, decoded beside the block address, and a write
enables its group's four slices. The result FIFO's slots and the alignment's
remaining-rows register gain clock gates. The saving of each change was
measured on its own in `run 27 <../runs/027-low-power-development.rst>`__.

The RTL change is one patch (`eco/lp <../eco/lp>`__) on release 1.4's patched
copy. The partition is built from synthesis on the updated kit in release
1.4's outline, pins, SRAM places and constraints, with release 1.3's spare
islands held to the spare check. Its own clock tree step
(`flow/lp/cts.tcl <../flow/lp/cts.tcl>`__) keeps each SRAM on its gate in the
place of release 1.4's leaf copy, and holds the registers' mean latency within
2 ps of release 1.4's at SS and FF (-0.9 and -1.7 ps). The top keeps release
1.4's layout, because its own sign-off and the flat timing both hold with the
new partition. The specification's section "Power at the workload (release
1.5)" and the integration notes' release 1.5 section give the details, and
the design review adds cases L1 to L3. The hand-off gains release 1.5's views
(``make handoff-lp``), and CI runs the low-power configurations, the SRAM
clock bench and the faults of the change.

Sign-off
~~~~~~~~

The figures are those of `run 29 <../runs/029-low-power.rst>`__, one
``make signoff-lp`` from a clean checkout of commit ``fc40a19``. The disk
filled while the top's sign-off ran, so the steps after it ran again in the
same checkout (run 29b, in the same record). The results are:

* ``SIGNOFF PASS`` for ``mrtf_lane_lp`` at 16.84 mW on the workload (goal
  18.0 mW).
* ``SIGNOFF OPEN`` for ``mrtf_top_lp`` at 141.9 mW (goal 152 mW). Its only
  failed items are its ``[frozen]`` table and the four size goals drawn from
  it. As in release 1.4, the top's layout is its predecessor's byte for byte,
  and the sign-off command refuses to compare a layout with itself. Those
  items therefore stand in ``signoff/pending`` with a ``tool:`` reason, and
  the byte comparison of the top's DEF and netlist in ``make lp-top`` takes
  their place. The top's power, bench and area goals are judged and met.
* The drop configurations, with each SRAM drawing at least release 1.4's
  ungated 3.37 mW, stay within their limits (0.81% in the partition, 1.85% at
  the top).
* Every own check passes: the SRAM clock bench on the RTL and the final
  netlist with its self-tests, the four faults of the change, the clock
  report, the spare check and the proofs of the final netlists in run 29, and
  the checks on the layouts and flat timing in run 29b.
* The partition's release bars pass in the same checkout (``SIGNOFF PASS``,
  the record check included, run 29b). The top's were not run, because they
  allow no open item and can only fail on its two pending rows, as release
  1.4's did.

Targets and results
~~~~~~~~~~~~~~~~~~~

The release 1.5 figures come from run 29, and the top's flat timing and its
drop with each SRAM at 3.37 mW from run 29b. The release 1.4 figures come from
`run 23 <../runs/023-bits-per-key.rst>`__, except in the rows that name lane 7.
Those were read again in run 29 on release 1.4's layouts, since release 1.4
took its power from lane 0.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition, 1.4
     - Partition, 1.5
     - Top, 1.4
     - Top, 1.5
   * - Power at the workload, lane 7's activity
     - 18.0 / 152 mW
     - 35.65 mW
     - 16.84 mW
     - 292.3 mW
     - 141.9 mW
   * - Power by group: clock, sequential, combinational, SRAMs
     -
     - 1.84, 3.80, 3.01, 26.99 mW
     - 1.70, 3.43, 3.07, 8.64 mW
     - top's own 1.25, 1.21, 4.66 mW
     - top's own 1.24, 1.21, 4.65 mW
   * - Power by kind: internal, switching, leakage
     -
     - 30.83, 3.75, 1.08 mW
     - 12.03, 3.73, 1.08 mW
     -
     -
   * - Share of cycles each SRAM is clocked, lane 7 (0 to 7)
     -
     - 100%
     - 30.7, 32.7, 31.6, 30.3, 26.8, 27.4, 26.4, 26.4%
     -
     -
   * - Clock period
     - 0.834 ns
     - 833.3 ps
     - 833.3 ps
     - 833.3 ps
     - 833.3 ps
   * - Setup slack, both modes
     - 0
     - +14.4 ps
     - +19.1 ps
     - +13.2 ps
     - +13.2 ps
   * - Hold slack, both modes
     - 0
     - +9.2 ps
     - +8.5 ps
     - +8.8 ps
     - +3.9 ps
   * - Flat timing, func SS setup / FF hold
     - 0
     -
     -
     - +8.8 / +8.8 ps
     - +7.6 / +8.5 ps
   * - Registers' mean clock latency, SS / FF (clock report, port driven as in the block)
     - within 2 ps of 1.4
     - 211.8 / 126.7 ps
     - 210.9 / 125.0 ps
     -
     -
   * - SRAM clock pin slew at TT, arrival at SS
     - below 60 ps
     - 42.1 to 43.0 ps, 276.7 to 281.6 ps
     - 34.4 to 35.9 ps, 293.4 to 297.2 ps
     -
     -
   * - Static IR drop, workload / each SRAM at least 3.37 mW
     - 1.0% / 2.0%
     - 0.64%
     - 0.80% / 0.81%
     - 1.72%
     - 1.05% / 1.85%
   * - Router markers, DRC markers judged
     - 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - LVS, routing, grid, placement, macros
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Crossings, structure, gate-level bench
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Equivalence with the release's RTL (``rtl``, ``equiv``, ``make lp-equiv``)
     - pass
     - pass
     - pass
     - pass
     - pass (top netlist release 1.4's)
   * - Release 1.5's RTL against release 1.4's (``make lp-equiv-rtl``)
     -
     -
     - different at SRAM 1's clock pin; alignment and result FIFO equivalent; Bloom unit no answer
     -
     -
   * - Ports, pins, pin order, outline
     - unchanged
     -
     - unchanged (``[frozen]``)
     -
     - byte for byte release 1.4's DEF and netlist (own check; the command's ``[frozen]`` is a ``tool:`` row)
   * - SRAM clock bench: RTL, final netlist, self-tests
     - every run
     -
     - 12, 12 of 12; 3 of 3
     -
     -
   * - Faults of the change caught
     - every one
     -
     - 4 of 4
     -
     -
   * - Spare check
     - every spare
     - 405 (4 used)
     - 405, worst register 19.50 um
     - 285
     - 285
   * - Clock slew at TT, skew
     - 60 ps slew
     - 28.2 ps, 25.0 ps
     - 30.9 ps, 37.6 ps
     - 30.5 ps, 17.3 ps
     - 30.5 ps, 17.3 ps
   * - Outline (die area goal)
     - 11,737 / 144,500 um2
     - 11,737 um2
     - 11,737 um2
     - 144,342 um2
     - 144,342 um2
   * - Utilization, routed
     -
     - 59.8%
     - 58.6%
     -
     -
   * - SLVT share (taps left out)
     - at most 35%
     - 13.2%
     - 16.2%
     - 21.0%
     - 21.0%
   * - Banned instances (xp33, SLVT flops)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Scan chains, four-state reset check
     - 68 chains
     - 8 chains
     - 8 chains, spares off them
     - 68 chains, 19 outputs
     - 68 chains, 19 outputs
   * - Rows per cycle, row latency, page latency
     - 0.99; 14, 6 cycles
     -
     -
     - 1.000; 8, 4
     - 1.000; 8, 4
   * - Mutants caught, all and control; coverage
     - 85%, 70%; lines and branches
     - 30/30, 20/20; 100%
     - 30/30, 20/20; 100%
     - 29/30, 20/20; 100%
     - 28/30, 20/20; 100%

Open items
~~~~~~~~~~

* Releases 1.0 to 1.4's targets have not yet been run from a clean checkout
  of the release 1.5 commit. Run 29 rebuilt release 1.4's layouts (and so
  those of releases 1.1 to 1.3) with their own stages, and release 1.4's
  final partition and top DEF were the same byte for byte as in run 23's
  build. Release 1.5 changes ``mk/grade.mk`` (a new grade setting) and the
  tools include (the partition's RTL list may come from the grade), and both
  leave the earlier releases' commands as they were.
* The checker proves release 1.5's alignment and result FIFO equivalent to
  release 1.4's, and finds the lane different at an SRAM clock pin, as it
  must be. The Bloom unit with the SRAM model gets no answer within 1,800 s.
  The lane's outputs therefore rest on the testbench, the SRAM clock bench
  and the proofs of each netlist against release 1.5's own RTL.
* The top's own hold fell from +8.8 to +3.9 ps, because the new partition's
  views ask up to 24 ps more hold at some inputs. Flat timing, which times the
  real wires, reads +8.5 ps (run 29b).
* Run 29's steps after the top's sign-off could not write their results when
  the disk filled, and ran again in the same checkout (run 29b). A whole run
  of ``make signoff-lp`` without that break is
  `run 28 <../runs/028-low-power-first-run.rst>`__, on the commit before the
  drop fix, and run 29 repeats its other figures.
* The partition's full-rate drop configuration adds 3.37 mW to each SRAM's
  own power, which is more than the requirement asks. The top's gives each
  lane release 1.4's partition power. Run 28 first gave the top each lane's
  partition drop figure (43.9 mW) and failed at 2.27%.
* The top's mutant draw left two survivors on release 1.5's lines, and the
  top catches 28 of 30. One survivor is caught by the SRAM clock bench and
  stands as a fault of the change. The other is equivalent by the argument in
  run 27's record.

Release 1.4: bits per key from 1
--------------------------------

Release 1.4 is commit ``895fc32``. It is release 1.3 with the
``bits_per_key`` field taken as written from 1 to 8 (values 1 to 3 gave 4
before), made by a metal-only ECO with four of release 1.3's spare cells in
the partition. You build and sign it off with ``make signoff-keybits`` on its commit.

This release keeps the three RTL defects that release 1.5.2 repairs, and its
constraints do not derate the SRAM's setup and hold checks (see `Defects of
earlier releases`_).

.. figure:: images/mrtf_lane_keybits.png
   :alt: Release 1.4's change in the partition: the whole placed layout with its eight SRAMs, the spares in magenta, and the change outlined in yellow below SRAM 1

   Release 1.4's partition from run 23 (commit ``895fc32``), drawn by
   ``flow/keybits/picture.tcl`` (``make keybits-picture``). Standard cells
   are dark, free sites black and the SRAMs green. The unused spares are
   magenta and the change is outlined in yellow.

.. figure:: images/mrtf_lane_keybits_zoom.png
   :alt: Close-up of release 1.4's change: the KEYS field and k registers outlined, the four used spares and the changed nets

   The eight registers of the ``KEYS`` field and the ``k`` register outlined
   in yellow, the four used spares of island 09 in red and the 11 changed nets
   in green.

Changes
~~~~~~~

Release 1.4 changes the clamp between the ``KEYS`` register's
``bits_per_key`` field and the key stage's ``k`` register. Values 1 to 8 are
taken as written, and 0 and 9 to 15 keep their meaning (4 and 8). At 45,000
keys a filter then passes 0.248 of non-matching rows at ``k`` = 2, against
0.316 at ``k`` = 4 (see the specification's section "Bits per key").

The clamp is rebuilt from four spares of island 09 (two NOR2, a NAND2 and an
AOI22) on release 1.3's final partition, with every cell and fill cell in its
place. The stage (`flow/keybits <../flow/keybits>`__) lists the touched nets'
layers first and routes the 11 changed nets on M2 and M3 with every other net
held as special wiring. It then splices only their wiring back and compares
both GDS files layer by layer. Hold at the changed endpoints is +29.1 ps or
more at FF.

The specification gains bits per key by release, with the blocked filter's
false-positive figures and the clamp from spares. The interface gains the
field by release. The integration notes' release 1.4 section covers using
``k`` below 4, telling a release 1.4 part by a test filter, a release 1.3
driver on release 1.4, the spares used and left, and the masks. The design
review adds cases K1 to K4. The RTL, model, case and bench patches add two
bench runs, which fail on release 1.3's logic, and each of the change's four
faults is caught. The floorplan check's spare-flop rule has a check
(``spare_flops``) and three bad-input cases of its own in the self-test that
CI runs. CI also runs the patched model, both keybits configurations' lock,
design and bench parts, the change's faults and the splice cases.

Sign-off
~~~~~~~~

The figures are those of run 23, one ``make signoff-keybits`` from a clean
checkout of commit ``895fc32`` (70 minutes). The results are:

* ``SIGNOFF PASS`` for ``mrtf_lane_keybits``, with every own check passing,
  the spare check with the list of used spares, the proofs of both levels'
  netlists against the patched RTL, the proof that release 1.3's partition
  netlist differs, and the worst paths within 3 ps of release 1.3's.
* ``SIGNOFF OPEN`` for ``mrtf_top_keybits``, whose only failed items are its
  ``[frozen]`` table and goals. The top's layout is release 1.3's byte for
  byte, and the sign-off command refuses a ``[frozen]`` start that is the
  final layout itself. Both items stand in ``signoff/pending`` with a
  ``tool:`` reason (`run 22 <../runs/022-keybits-first-run.rst>`__ found it).
  In their place the keybits stage writes the top's DEF and netlist from
  release 1.3's database with the new partition abstract and compares them
  with release 1.3's byte for byte. ``make keybits-top-selftest`` shows that
  comparison failing on a copy with one wire moved.
* The stage's goals are met. No cell is added, removed, resized or moved, 13
  nets are rerouted, and six masks change (V1, M2, V2, M3, V3, M4).
* ``make release-keybits`` in the same checkout passes the partition's
  release bars (the record check included) and fails the top's on its two
  pending rows only.
* ``make handoff-keybits`` there wrote both levels' views (14 parts, each
  passing) with their spare tables, the four used spares marked.
* Releases 1.0, 1.1 and 1.2's targets (``make signoff-1066``,
  ``make signoff-1200`` and ``make signoff-str8``), each from a clean checkout
  of commit ``895fc32``, still give ``SIGNOFF PASS`` with their recorded
  figures and every own check passing
  (`run 24 <../runs/024-release-1.0-on-1.4.rst>`__,
  `run 25 <../runs/025-release-1.1-on-1.4.rst>`__ and
  `run 26 <../runs/026-release-1.2-on-1.4.rst>`__).

Targets and results
~~~~~~~~~~~~~~~~~~~

The release 1.4 figures come from run 23, and the release 1.3 figures from
run 19. Run 23 reproduced release 1.3's figures where it read them again
(``--only slack`` and flat timing on release 1.3's layouts).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition, 1.3
     - Partition, 1.4
     - Top, 1.3
     - Top, 1.4
   * - ``bits_per_key`` 0, 1 to 3, 4 to 8, 9 to 15
     -
     - k = 4, 4, as written, 8
     - k = 4, as written, as written, 8
     -
     -
   * - Clock period
     - 0.834 ns
     - 833.3 ps
     - 833.3 ps
     - 833.3 ps
     - 833.3 ps
   * - Setup slack, both modes
     - 0
     - +14.4 ps
     - +14.4 ps
     - +13.2 ps
     - +13.2 ps
   * - Hold slack, both modes
     - 0
     - +9.2 ps
     - +9.2 ps
     - +8.8 ps
     - +8.8 ps
   * - Flat timing, func SS setup / FF hold
     - 0
     -
     -
     - +7.8 / +8.8 ps
     - +8.8 / +8.8 ps
   * - Worst paths against release 1.3
     - within 3 ps
     -
     - +0.0 to -0.1 ps
     -
     - +0.0 ps; flat +1.0 ps
   * - Changed endpoints (``k`` bits 0 to 2), hold at FF
     -
     - +17.1 to +21.9 ps
     - +29.1 to +35.1 ps
     -
     -
   * - Static IR drop, worst rail
     - 1.0% / 2.0%
     - 0.64%
     - 0.64%
     - 1.72%
     - 1.72%
   * - Router markers, DRC markers judged
     - 0
     - 0, 0
     - 0, 0 (the changed wiring inside judged windows)
     - 0, 0
     - 0, 0
   * - LVS, routing, grid, placement, macros
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Crossings, structure, gate-level bench
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Equivalence with the patched RTL (``rtl``, ``equiv``, ``make keybits-equiv``)
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Release 1.3's partition netlist against release 1.4's RTL
     - not equivalent
     -
     - not equivalent (``res_pass``)
     -
     -
   * - Ports, pins, pin order, outline, placement, ``base_layers``, clock tree; layers
     - unchanged
     -
     - unchanged; V6, M7 to M9 unchanged
     -
     - byte for byte release 1.3's DEF and netlist (own check; the command's ``[frozen]`` is a ``tool:`` row)
   * - Cells added, removed, resized, moved
     - 0
     -
     - 0, 0, 0, 0
     -
     - 0 (own check)
   * - Nets rerouted
     - 13 / 0
     -
     - 13
     -
     - 0 (own check)
   * - Masks changed
     - as few as route
     -
     - V1, M2, V2, M3, V3, M4
     -
     - none of the top's own
   * - Spares used, left
     -
     - 0, 405
     - 4, 401
     - 0, 285
     - 0, 285
   * - Spare check (unused spares tied, every spare and tie net ``dont_touch``)
     - every one
     - 405
     - 405, 4 used
     - 285
     - 285
   * - Bench: new runs, the change's faults caught
     -
     -
     - ``low_bits``, ``bits_sweep``; 4 of 4
     -
     -
   * - Clock slew at TT, skew
     - 60 ps slew
     - 28.2 ps, 25.0 ps
     - 28.2 ps, 25.0 ps
     - 30.5 ps, 17.3 ps
     - 30.5 ps, 17.3 ps
   * - Outline (die area goal)
     - 11,737 / 144,500 um2
     - 11,737 um2
     - 11,737 um2
     - 144,342 um2
     - 144,342 um2
   * - Utilization, routed
     -
     - 59.8%
     - 59.8%
     -
     -
   * - Channels between partitions
     - at most 12 um
     -
     -
     - 11.984 um, 11.904 um
     - unchanged
   * - SLVT share (taps left out)
     - at most 35%
     - 13.2%
     - 13.2%
     - 21.0%
     - 21.0%
   * - Banned instances (xp33, SLVT flops)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Scan chains, four-state reset check
     - 68 chains
     - 8 chains, spares off them
     - 8 chains, spares off them
     - 68 chains, 19 outputs
     - 68 chains, 19 outputs
   * - Rows per cycle, slowest lane
     - at least 0.99
     -
     -
     - 1.000
     - 1.000
   * - Row latency, page decision latency
     - at most 14, 6 cycles
     -
     -
     - 8, 4
     - 8, 4
   * - Mutants caught, all and control; coverage
     - 85%, 70%; lines and branches
     - 30/30, 20/20; 100%
     - 30/30, 20/20; 100%
     - 29/30, 20/20; 100%
     - 29/30, 20/20; 100%
   * - Power at the workload
     -
     - 33.2 mW
     - 33.2 mW
     - 272.8 mW
     - 272.8 mW

The flat setup slack rose by 1.0 ps on the same worst path, whose delays are
unchanged. The budgets' reference register, the one nearest the mean clock
arrival of all 38,974 registers, is another one after the change, with
1.03 ps less late arrival. Run 23's record traces this, and traces run 17's
untraced 0.7 ps of flat setup to the same reference register and two small
coupling changes.

Open items
~~~~~~~~~~

* ``mrtf_top_keybits`` stays ``SIGNOFF OPEN`` on its two ``tool:`` rows, and
  ``make release-keybits`` fails the top's release bars on those rows only.
  Release 1.4's review finding on these items was tried in run 27. With
  release 1.3's top database as the start, the command stops on reading it,
  because the layout tool writes a newer database schema. The ``tool:`` rows
  therefore stay, with that result in their reason.
* Release 1.3's target (``make signoff-spare``, about an hour) has not yet
  been recorded from a clean checkout of the release 1.4 commit. Run 23
  rebuilt release 1.3's layouts with release 1.3's stage and read their slack
  and flat timing again, with release 1.3's figures. Release 1.4 adds its own
  files, a ``use`` column to the spare check's table that appears only with a
  list of used spares, and the ``spare_flops`` check to the floorplan check,
  which passes on release 1.3's layouts.
* The sign-off command's mutant draw put no mutant on release 1.4's clamp
  (run 23). The four faults of ``scripts/keybits_faults.sh`` stand in for
  such mutants. The fault "above 8 not lowered" gives the same mask at the
  ports and is left to the register-level proofs (design review K1).

Release 1.3: spare cells
------------------------

Release 1.3 is commit ``e7ca5b4``. It is release 1.2 with islands of spare
cells at both levels for metal-only fixes, made by an ECO on release 1.2's
routed layouts. You build and sign it off with ``make signoff-spare`` on its commit.

This release keeps the three RTL defects that release 1.5.2 repairs, and its
constraints do not derate the SRAM's setup and hold checks (see `Defects of
earlier releases`_).

.. figure:: images/mrtf_lane_spare.png
   :alt: Release 1.3's spare islands in the partition: the whole placed layout with its eight SRAMs, the pin strips hatched and the 27 islands outlined and numbered

   Release 1.3's partition from run 19 (commit ``21a83f7``), drawn by
   ``make spare-pictures``. Standard cells are dark, free sites black, and
   the SRAMs green with their pin strips hatched. Each island's spares are
   magenta, with its outline and number. Islands 12, 16, 19, 23 and 24 stand
   in the channels between the SRAM columns. The top's 19 islands are in
   `mrtf_top_spare.png <images/mrtf_top_spare.png>`__.

Changes
~~~~~~~

Release 1.3 adds islands of 15 LVT spare cells to both levels of release 1.2,
with no change of function, timing, footprint or pins. An island holds two
inverters and two buffers of drive 4, two NAND2, two NOR2, an AOI22, an
OAI22, an XOR2, two ``SDFHx1`` and the island's own tie cells. The free runs
of release 1.2 were measured first. The stage (`flow/spare <../flow/spare>`__)
finds free sites by query and places every cell of an island in the free gaps
of a 5 um box (6 or 7 um where none fits). It routes the tie nets on M2 and M3
with every other net held as special wiring, and splices only their wiring
back. No cell is moved, resized or removed, the wires from M4 up are
unchanged, and only the tie nets are rerouted. The partition has 27 islands
(405 spares) and the top 19 (285), with every register within 20 um of an
island.

The specification's section "Spare cells" gives the mix, count, placement
rule and flop clocking. The integration notes give the spare table, using a
spare in a fix, and what a metal-only fix must keep. The design review adds
cases SP1 to SP5. The hand-off gains release 1.3's views and spare tables,
and CI runs the splice cases and the lock and design parts of both spare
configurations.

Sign-off
~~~~~~~~

`Run 19 <../runs/019-spare-cells.rst>`__ gave ``SIGNOFF PASS`` for
``mrtf_lane_spare`` and ``mrtf_top_spare``, with every own check passing. This
includes the spare check and its self-test, equivalence with the patched RTL
with the spares present, and the worst paths traced against release 1.2.
Releases 1.1 and 1.2's targets pass on the release 1.3 commit with their
recorded figures (`run 21 <../runs/021-release-1.1-on-1.3.rst>`__ and
`run 20 <../runs/020-release-1.2-on-1.3.rst>`__).

Targets and results
~~~~~~~~~~~~~~~~~~~

The release 1.3 figures come from run 19, and the release 1.2 figures from
run 17. Run 19 reproduced release 1.2's figures where it read them again.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition, 1.2
     - Partition, 1.3
     - Top, 1.2
     - Top, 1.3
   * - Clock period
     - 0.834 ns
     - 833.3 ps
     - 833.3 ps
     - 833.3 ps
     - 833.3 ps
   * - Setup slack, both modes
     - 0
     - +14.4 ps
     - +14.4 ps
     - +13.2 ps
     - +13.2 ps
   * - Hold slack, both modes
     - 0
     - +9.1 ps
     - +9.2 ps
     - +8.8 ps
     - +8.8 ps
   * - Flat timing, func SS setup / FF hold
     - 0
     -
     -
     - +7.2 / +8.8 ps
     - +7.8 / +8.8 ps
   * - Worst paths against release 1.2
     - within 3 ps
     -
     - +0.0 to +0.1 ps
     -
     - +0.0 ps; flat +0.6 ps
   * - Static IR drop, worst rail
     - 1.0% / 2.0%
     - 0.64%
     - 0.64%
     - 1.72%
     - 1.72%
   * - SRAM power in the drop analysis
     - at least 2.25 mW
     - 3.37 mW each
     - 3.37 mW each
     -
     -
   * - Router markers, DRC markers judged
     - 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - LVS, routing, grid, placement, macros
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Crossings, structure, gate-level bench
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Equivalence with the patched RTL (``rtl``, ``equiv``, ``make spare-equiv``)
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Ports, pins, pin order, outline, placement, clock tree, layers V3 and M4 to M9, against release 1.2
     - unchanged
     -
     - unchanged, 54 spare flops excepted
     -
     - unchanged, 38 spare flops excepted
   * - Cells added; removed, resized, moved
     - 300 to 600 / 200 to 500; 0
     -
     - 405; 0, 0, 0
     -
     - 285; 0, 0, 0
   * - Nets rerouted
     - two an island
     -
     - 54
     -
     - 38
   * - Spare islands, spares
     - about 25 / 18
     -
     - 27, 405
     -
     - 19, 285
   * - Worst register to its nearest island
     - at most 20 um
     -
     - 19.88 um (4,630 registers)
     -
     - 19.58 um (1,870 registers)
   * - Spares that are LVT, tied, ``dont_touch`` (spare check)
     - every one
     -
     - 405
     -
     - 285
   * - Clock slew at TT, skew
     - 60 ps slew
     - 28.2 ps, 25.0 ps
     - 28.2 ps, 25.0 ps
     - 30.5 ps, 17.3 ps
     - 30.5 ps, 17.3 ps
   * - Outline (die area goal)
     - 11,737 / 144,500 um2
     - 11,737 um2
     - 11,737 um2
     - 144,342 um2
     - 144,342 um2
   * - Utilization, routed
     -
     - 59.0%
     - 59.8%
     -
     -
   * - Channels between partitions
     - at most 12 um
     -
     -
     - 11.984 um, 11.904 um
     - unchanged
   * - SLVT share (taps left out)
     - at most 35%
     - 13.4%
     - 13.2%
     - 21.4%
     - 21.0%
   * - Banned instances (xp33, SLVT flops)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Scan chains, four-state reset check
     - 68 chains
     -
     - 8 chains, spares off them
     - 68 chains, 19 outputs
     - 68 chains, 19 outputs
   * - Rows per cycle, slowest lane
     - at least 0.99
     -
     -
     - 1.000
     - 1.000
   * - Row latency, page decision latency
     - at most 14, 6 cycles
     -
     -
     - 8, 4
     - 8, 4
   * - Mutants caught, all and control; coverage
     - 85%, 70%; lines and branches
     - 30/30, 20/20; 100%
     - 30/30, 20/20; 100%
     - 29/30, 20/20; 100%
     - 29/30, 20/20; 100%
   * - Power at the workload
     -
     - 33.2 mW
     - 33.2 mW
     - 272.8 mW
     - 272.8 mW

The flat setup slack rose by 0.6 ps on each of its five worst paths, all from
the top's input ports, and their delays are unchanged. The budgets' reference
register, the one nearest the mean clock arrival of all 38,974 registers, is
another one after the spares, with 0.6 ps less late arrival (traced in run
19's record).

Open items
~~~~~~~~~~

* The spare islands' coverage rests on the 20 um rule from each island's
  centre. The worst registers lie at 19.88 um (partition) and 19.58 um (top).
* The spare table's ungated leaf nets at the top are traced through the clock
  mux, which the check takes as a plain cell.

Release 1.2: the STRING8 key type
---------------------------------

Release 1.2 is commit ``ebfb57e``. It is the 1.2 GHz grade with the
``STRING8`` key type (code 14), made by an ECO on release 1.1's routed
layouts. You build and sign it off with ``make signoff-str8`` on its commit.

This release keeps the three RTL defects that release 1.5.2 repairs, and its
constraints do not derate the SRAM's setup and hold checks (see `Defects of
earlier releases`_).

Changes
~~~~~~~

Key type code 14, ``STRING8``, takes the first eight bytes of a string,
normalized by reversing their bytes so that unsigned order is byte-wise
lexicographic order (see the key types in the specification's section
"Keys"). Release 1.1's RTL, bench and scripts stay as they are. The RTL,
model, case generator and bench changes are patches in
`eco/str8 <../eco/str8>`__, which make applies to a copy in
``build/str8/src``, and they add two bench runs. The change is
three scripted ECO stages on release 1.1's final databases
(`flow/str8 <../flow/str8>`__), each level within its goals.

The specification, the interface, the integration notes (type codes by
release, choosing ``STRING8``) and the design review (E1 to E5) cover the
change. CI applies the patches and runs the model tests and the bench checks
of both release 1.2 configurations, and the 1.2 GHz grade's early runs.

Sign-off
~~~~~~~~

`Run 17 <../runs/017-string8-eco.rst>`__ gave ``SIGNOFF PASS`` for
``mrtf_lane_str8`` and ``mrtf_top_str8``, with every own check passing,
including four equivalence proofs against the patched RTL, and passed the
release bars. Release 1.1's ``make signoff-1200`` passes on the release 1.2
commit with its recorded figures
(`run 18 <../runs/018-release-1.1-on-1.2.rst>`__).

Targets and results
~~~~~~~~~~~~~~~~~~~

The release 1.2 figures come from run 17, and the release 1.1 figures from
run 15.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition, 1.1
     - Partition, 1.2
     - Top, 1.1
     - Top, 1.2
   * - Clock period
     - 0.834 ns
     - 833.3 ps
     - 833.3 ps
     - 833.3 ps
     - 833.3 ps
   * - Setup slack, both modes
     - 0
     - +13.2 ps
     - +14.4 ps
     - +11.0 ps
     - +13.2 ps
   * - Hold slack, both modes
     - 0
     - +9.6 ps
     - +9.1 ps
     - +8.9 ps
     - +8.8 ps
   * - Flat timing, func SS setup / FF hold
     - 0
     -
     -
     - +7.9 / +8.9 ps
     - +7.2 / +8.8 ps
   * - Setup at the changed registers (sign-off's extraction)
     - plan: fold below 40 ps
     - 56.7 ps
     - 25.0 ps
     - 104.4 ps and more
     - 24.2 ps and more
   * - Static IR drop, worst rail
     - 1.0% / 2.0%
     - 0.64%
     - 0.64%
     - 1.72%
     - 1.72%
   * - SRAM power in the drop analysis
     - at least 2.25 mW
     - 3.37 mW each
     - 3.37 mW each
     -
     -
   * - Router markers, DRC markers judged
     - 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - LVS, routing, grid, placement, macros
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Crossings, structure, gate-level bench
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Equivalence with the patched RTL (``rtl``, ``equiv``, ``make str8-equiv``)
     - pass
     -
     - pass
     -
     - pass
   * - Ports, pins, pin order, outline, clock tree against release 1.1
     - unchanged
     -
     - unchanged
     -
     - unchanged, one sink renamed
   * - ECO cells added, removed, moved
     - at most 1,500, 500, 1,000
     -
     - 272, 0, 4
     -
     - 233, 2, 11
   * - Clock slew at TT, skew
     - 60 ps slew
     - 28.2 ps, 25.0 ps
     - 28.2 ps, 25.0 ps
     - 30.4 ps, 16.8 ps
     - 30.5 ps, 17.3 ps
   * - Outline (die area goal)
     - 11,737 / 144,500 um2
     - 11,737 um2
     - 11,737 um2
     - 144,342 um2
     - 144,342 um2
   * - Utilization
     - 52% placed
     - 52.4% placed, 58.4% routed
     - 59.0% routed (no new placement)
     -
     -
   * - Channels between partitions
     - at most 12 um
     -
     -
     - 11.984 um, 11.904 um
     - unchanged
   * - SLVT share (taps left out)
     - at most 35%
     - 19.9% placed, 13.4% routed
     - 13.4%
     - 20.9% placed
     - 21.4%
   * - Banned instances (xp33, SLVT flops)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Rows per cycle, slowest lane
     - at least 0.99
     -
     -
     - 1.000
     - 1.000
   * - Row latency, page decision latency
     - at most 14, 6 cycles
     -
     -
     - 8, 4
     - 8, 4
   * - Mutants caught, all and control; coverage
     - 85%, 70%; lines and branches
     - 30/30, 20/20; 100%
     - 30/30, 20/20; 100%
     - 29/30, 20/20; 100%
     - 29/30, 20/20; 100%
   * - Faults of the change caught (``scripts/str8_mutants.sh``)
     - every one
     -
     - 9 of 9
     -
     -
   * - Scan shift through every chain, four-state reset check
     - pass
     -
     -
     - 68 chains, 19 outputs
     - 68 chains, 19 outputs
   * - Power at the workload
     -
     - 33.1 mW
     - 33.2 mW
     - 272.0 mW
     - 272.8 mW

The top's surviving mutant is the equivalent one of release 1.1. Utilization
and SLVT share of the release 1.1 columns at placement come from run 15. The
routed partition's 58.4% and 13.4% are the floorplan check's reading of
release 1.1's final layout in run 17.

Open items
~~~~~~~~~~

* The sign-off command's mutant draw put no mutant on release 1.2's changed
  lines. The nine faults of ``scripts/str8_mutants.sh`` stand in for such
  mutants.
* After the ECO, 63 of the partition's 256 key registers and 15 of the top's
  64 broadcast registers have under 40 ps of setup slack (worst 25.0 and
  24.2 ps, against 56.7 and 104.4 ps in release 1.1). Each level's worst path
  lies elsewhere (run 17).

Release 1.1: the 1.2 GHz grade
------------------------------

Release 1.1 is commit ``e753f2f``. It is the 1.2 GHz grade (833.3 ps, for
LPDDR5X-9600), built on the updated kit from synthesis on. You build and sign
it off with ``make signoff-1200`` on its commit.

This release keeps the three RTL defects that release 1.5.2 repairs, and its
constraints do not derate the SRAM's setup and hold checks (see `Defects of
earlier releases`_).

Changes
~~~~~~~

Release 1.0's RTL is closed at 833.3 ps on the updated kit, with no RTL
change and no skew on purpose, in release 1.0's footprint
(`run 13 <../runs/013-grade-measurement.rst>`__ and
`run 14 <../runs/014-grade-implementation.rst>`__). The design review adds
cases G1 to G5 for the grade. The integration notes give the grade's hand-off
views (``make handoff``) and what differs between the grades.

Sign-off
~~~~~~~~

`Run 15 <../runs/015-grade-signoff.rst>`__ gave ``SIGNOFF PASS`` for
``mrtf_lane_1200`` and ``mrtf_top_1200`` in one ``make signoff-1200`` from a
clean checkout of commit ``79e138e``. Every own check passes: flat timing in
both modes at SS and FF, scan shift through all 68 chains, the four-state
reset check, the floorplan, utilization, channel and SLVT checks, and the
banned-cell count.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure comes from run 15, the whole sign-off run of each configuration
on the updated kit and the project's own checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition (``mrtf_lane_1200``)
     - Top (``mrtf_top_1200``)
   * - Clock period
     - 0.834 ns
     - 833.3 ps
     - 833.3 ps
   * - Setup slack, both modes
     - 0
     - +13.2 ps
     - +11.0 ps
   * - Hold slack, both modes
     - 0
     - +9.6 ps
     - +8.9 ps
   * - Flat timing across the hierarchy, setup / hold
     - 0
     -
     - +7.9 / +8.9 ps
   * - Static IR drop, worst rail
     - 1.0% / 2.0%
     - 0.64%
     - 1.72%
   * - SRAM power in the drop analysis
     - at least 2.25 mW
     - 3.37 mW each
     - each partition at 33.1 mW
   * - Router markers, DRC markers judged
     - 0
     - 0, 0
     - 0, 0
   * - LVS, routing, grid, placement, macros
     - pass
     - pass
     - pass
   * - Crossings, structure, equivalence, gate-level bench
     - pass
     - pass
     - pass
   * - Ports, pins, pin order, outline against release 1.0
     - unchanged
     - unchanged
     - unchanged
   * - Clock slew at TT, skew
     - 60 ps slew
     - 28.2 ps, 25.0 ps
     - 30.4 ps, 16.8 ps
   * - Outline (die area goal)
     - 11,737 / 144,500 um2
     - 11,737 um2
     - 144,342 um2
   * - Utilization, placed
     - 52%
     - 52.4%
     -
   * - Channels between partitions
     - at most 12 um
     -
     - 11.984 um, 11.904 um between rows
   * - SLVT share (taps left out)
     - at most 35%
     - 19.9%
     - 20.9%
   * - Banned instances (xp33, SLVT flops)
     - 0
     - 0
     - 0
   * - Rows per cycle, slowest lane
     - at least 0.99
     -
     - 1.000
   * - Row latency, page decision latency
     - at most 14, 6 cycles
     -
     - 8, 4
   * - Mutants caught, all and control; coverage
     - 85%, 70%; lines and branches
     - 30/30, 20/20; 100%
     - 29/30 (the survivor is equivalent), 20/20; 100%
   * - Scan shift through every chain, four-state reset check
     - pass
     -
     - 68 chains, 19 outputs
   * - Power at the workload
     -
     - 33.1 mW
     - 272.0 mW
   * - Placed instances without taps
     - about 220,000
     - 26,946
     - 18,436 of its own

Open items
~~~~~~~~~~

* The top's share of the partition's output paths is mostly hold buffers, and
  grew to 291 ps on the grade's final layouts, against the 260 ps that the
  partition's output budgets allow. The partition keeps 49.8 to 58.6 ps on
  those outputs, and the top's timing and the flat timing hold the whole paths
  (run 14).

Release 1.0: the 1.066 GHz grade
--------------------------------

Release 1.0 is commit ``1b473e7``. It is the 1.066 GHz grade (937.5 ps, for
LPDDR5X-8533), built on the installed kit and moved to the updated kit by an
ECO. You build and sign it off with ``make signoff-1066`` on its commit.

This release keeps the three RTL defects that release 1.5.2 repairs, and its
constraints do not derate the SRAM's setup and hold checks (see `Defects of
earlier releases`_).

Design
~~~~~~

The RTL of both levels is at full size with eight lanes, frozen at commit
``5f20dd3``. The specification, the interface and the design review (cases
R1 to R10 and S1 to S4, and C1 to C8 for the changed floorplan and clock plan)
come with the reference model and a self-checking testbench of twelve runs.
Both levels meet their area goals, with the top's clock trunk, the port
budget split, hold repaired in both modes, the top's grid fed from its own
straps, and no M4 spacing fault at the SRAM pins (runs 7 to 10). The kit
update ECO leaves no banned instance at any level and brings setup back to
its pre-update slack, with ports, pins, pin order, outline, logic and clock
tree unchanged (`run 11 <../runs/011-kit-update-eco.rst>`__). The
integration notes describe the hand-off views of both levels before and after
the ECO (``make handoff``).

Sign-off
~~~~~~~~

``SIGNOFF PASS`` for ``mrtf_lane``, ``mrtf_top``, ``mrtf_lane_eco`` and
``mrtf_top_eco`` came in one whole run from a clean checkout of commit
``1b473e7`` (`run 12 <../runs/012-release.rst>`__), and again from the release
1.1 commit ``e753f2f`` (`run 16 <../runs/016-release-1.0-on-1.1.rst>`__).
Every own check passes before and after the ECO: flat timing in both modes at
SS and FF, scan shift through all 68 chains, the four-state reset check, the
floorplan, utilization, channel and SLVT checks, and the banned-cell count.
Release 1.0's target was not recorded on the release 1.2 or 1.3 commits. It
passed on release 1.1's (run 16) and release 1.4's (run 24).

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure comes from the release run of commit ``1b473e7`` (runs 11 and
12), and run 16 gave the same figures on the release 1.1 commit. The figures
are those of the whole sign-off run of each configuration, before the ECO on
the installed kit and after it on the updated kit, and of the project's own
checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Partition
     - Partition after ECO
     - Top
     - Top after ECO
   * - Clock period
     - 0.938 ns
     - 937.5 ps
     - 937.5 ps
     - 937.5 ps
     - 937.5 ps
   * - Setup slack, both modes
     - 0
     - +46.8 ps
     - +42.3 ps
     - +58.6 ps
     - +55.4 ps
   * - Hold slack, both modes
     - 0
     - +11.0 ps
     - +11.2 ps
     - +8.5 ps
     - +6.4 ps
   * - Flat timing across the hierarchy, setup / hold
     - 0
     -
     -
     - +47.0 / +8.5 ps
     - +46.5 / +6.4 ps
   * - Static IR drop, worst rail
     - 1.0% / 2.0%
     - 0.58%
     - 0.58%
     - 1.53%
     - 1.53%
   * - Router markers, DRC markers judged
     - 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - LVS, routing, grid, placement, macros
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Crossings, structure, equivalence, gate-level bench
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Clock slew at TT, skew
     - 60 ps slew
     - 36.8 ps, 21.4 ps
     - 37.8 ps, 21.7 ps
     - 35.3 ps, 42.0 ps
     - 35.9 ps, 42.1 ps
   * - Outline (die area goal)
     - 11,737 / 144,500 um2
     - 11,737 um2
     - 11,737 um2
     - 144,342 um2
     - 144,342 um2
   * - Utilization, placed / after the tree / routed
     - 52%
     - 51.7% / 55.3% / 57.5%
     - 57.5% routed
     -
     -
   * - Channels between partitions
     - at most 12 um
     -
     -
     - 11.984 um, 11.904 um between rows
     - unchanged
   * - SLVT share
     - at most 35%
     - 7.9%
     - 7.9%
     - 13.9%
     - 13.9%
   * - Banned instances (xp33, SLVT flops)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Rows per cycle, slowest lane
     - at least 0.99
     -
     -
     - 1.000
     - 1.000
   * - Row latency, page decision latency
     - at most 14, 6 cycles
     -
     -
     - 8, 4
     - 8, 4
   * - Mutants caught, all and control; coverage
     - 85%, 70%; lines and branches
     - 30/30, 20/20; 100%
     - 30/30, 20/20; 100%
     - 29/30 (the survivor is equivalent), 20/20; 100%
     - the same
   * - Scan shift through every chain, four-state reset check
     - pass
     -
     -
     - 68 chains, 19 outputs
     - 68 chains, 19 outputs
   * - Power at the workload
     -
     - 29.6 mW
     - 29.6 mW
     - 241.8 mW
     - 242.4 mW
   * - Placed instances without taps
     - about 220,000
     - 26,206
     - 26,206
     - 226,540 with the eight partitions
     - 226,540

What every release's figures rest on
------------------------------------

* Every SRAM timing figure rests on the macro's typical-only view, derated by
  10%, and is an estimate.
* The sign-off command's DRC judges sampled windows (36 of 132 in the
  partition, 297 of 1,482 at the top). The kit's deck ran on the whole
  partition GDS once, in tiles
  (`run 9 <../runs/009-physical-verification.rst>`__), and never on every
  window of the top.
* The top's equivalence proof runs with its control rule off (two clocks), so
  glitches and crossings at the top are left to the sign-off command's
  crossings check.
* The top's one surviving mutant in releases 1.0 to 1.4 is equivalent. The
  argument stands in the testbench's notes
  (`tb/README.rst <../tb/README.rst>`__), and the top catches 29 of 30.
* The balance between the top's and the partitions' registers is set at SS.
  Hold at FF keeps 6.4 ps at release 1.0's top after the ECO and in flat
  timing, and 8.9 ps in the 1.2 GHz grade.
* The constraints set no ``set_max_transition -clock_path``, so the project
  needs no clock-path slew check of its own. The sign-off command holds the
  clock-pin slew at TT.

Time of each target
-------------------

Each target rebuilds what it signs off from a clean checkout. The times are
those of the named runs at ``THREADS=8``, each alone on the machine except
release 1.4's. Run 23 shared the machine with run 24 for its last 45
minutes, and its release bars with runs 24 and 25 and a CI run. Run 29 shared
it only with the writing of the README. ``make signoff`` runs all six targets
in turn (about six and a half hours), so you can plan one target or several.
From release 1.5.2 on, ``make signoff`` is the delivered release's target
alone, and the earlier targets run on their own commits.

.. list-table::
   :header-rows: 1

   * - Target
     - Release
     - Time
     - Run
   * - ``make signoff-1066``
     - 1.0
     - 92 minutes
     - 16
   * - ``make signoff-1200``
     - 1.1
     - 57 minutes
     - 21
   * - ``make signoff-str8``
     - 1.2
     - 59 minutes
     - 20
   * - ``make signoff-spare``
     - 1.3
     - 55 minutes
     - 19
   * - ``make signoff-keybits``
     - 1.4
     - 70 minutes
     - 23
   * - ``make signoff-lp``
     - 1.5
     - 77 minutes
     - 28
   * - ``make signoff-lp``
     - 1.5.2
     - 105 minutes, beside CI and its own release bars
     - 43
   * - ``make release-str8``, ``make release-spare``, ``make release-keybits``
     - 1.2, 1.3, 1.4
     - 39 minutes, 29 minutes, 37 minutes
     - 17, 19, 23

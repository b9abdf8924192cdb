# Marialite-RTF

Marialite-RTF is the runtime join filter beside one scan cluster of a
data-warehouse accelerator. Each of its eight probe lanes builds a key of up
to four columns for one row a cycle, and passes or rejects the row by a
blocked Bloom filter and a min-max range check. The top also prunes whole
pages from their statistics before they are decoded. It is built in ASAP7 as
one partition, `mrtf_lane` with eight 256x64 SRAMs, placed eight times under
the top `mrtf_top`, and every release keeps the same footprint and pins.

The delivered release is 1.5.2: release 1.5, the low-power version at 1.2
GHz, with three defects of its RTL repaired and its SRAM checks derated, both
levels built from synthesis. Its design and flow are commit `e8d2fae`, its
target is `make signoff-lp` (or `make signoff`), and every figure below is
from [run 44](runs/044-release-1.5.2-six-lanes.rst), a clean checkout of
commit `08c8fd2`.

- Release 1.6, the wide-memory version with two 256x256 SRAMs a lane, carries the repair in its RTL and is not signed off.
- Release 1.5.2 repairs the lane's owed-beat count, the admission of rows against the result FIFO and the page path's latency, and derates the SRAM's checks.
- Release 1.5.1 signed every release off again on one commit, with the tops' frozen comparison.
- Release 1.5, the low-power version, clocks each SRAM only in the cycles that read or write it.
- Release 1.4 takes the `bits_per_key` field as written from 1 to 8, by a metal-only ECO on spare cells.
- Release 1.3 adds islands of spare cells at both levels for metal-only fixes.
- Release 1.2 adds the `STRING8` key type (code 14) by an ECO on release 1.1's routed layouts.
- Release 1.1 is the 1.2 GHz grade (833.3 ps, for LPDDR5X-9600), built on the updated kit from synthesis on.
- Release 1.0 is the 1.066 GHz grade (937.5 ps, for LPDDR5X-8533), moved to the updated kit by an ECO.

Releases 1.0 to 1.5 keep the three RTL defects that release 1.5.2 repairs
(see the [release notes](doc/release_notes.rst)).

![Release 1.5.2's partition: the placed layout with its eight SRAMs, the SRAM clock gates in red and the spares in magenta](doc/images/mrtf_lane_lp_repair_small.png)

*Release 1.5.2's partition from run 43 (commit `2840b98`; run 44's is byte
for byte the same), reduced by `make
small-picture`, with the SRAMs green, the SRAM clock gates red and the spares
magenta. The full pictures of both levels are in the release notes.*

## Release 1.5.2 against its targets

Setup slack is read at SS and hold slack at FF, with 5% on-chip variation, in
both modes. Every figure is from [run 44](runs/044-release-1.5.2-six-lanes.rst),
a clean checkout of commit `08c8fd2`.

| Target | Limit, partition / top | Partition (`mrtf_lane_lp`) | Top (`mrtf_top_lp`) |
|---|---|---|---|
| Power at the workload, lane 7's activity | 18.0 / 152 mW | 17.09 mW | 143.4 mW |
| Setup slack, both modes | 0 | +15.9 ps | +20.2 ps |
| Hold slack, both modes | 0 | +8.4 ps | +9.1 ps |
| Flat timing, func SS setup / FF hold | 0 | | +21.8 / +8.4 ps |
| SRAM input paths, SS setup / FF hold, checks 55 ps | 0 | +173.9 / +41.9 ps | |
| Static IR drop at the workload | 1.0% / 2.0% | 0.71% | 1.05% |
| Static IR drop, each SRAM at least 3.37 mW | 1.0% / 2.0% | 0.72% | 1.85% |
| Outline (die area goal) | 11,737 / 144,500 um2 | 11,737 um2 | 144,342 um2 |
| SLVT share (taps left out) | at most 35% | 16.9% | 19.4% |
| Rows per cycle, slowest lane | at least 0.99 | | 1.000 |
| Row latency, page decision latency | at most 14, 6 cycles | | 9, 5 cycles |
| Footprint kept from release 1.1 (`[frozen]`) | ports, pins, pin order, outline | 0 changes | 0 changes |
| Mutants caught, lines and branches covered | 85%, 90% | 30 of 30, 100% | 28 of 30, 100% |
| Verdict | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |
| Release bars | pass | pass (record 20 of 20) | pass (record 21 of 21) |

The latency counts the edges from the one that accepts the last beat to the
first that can take the result, as the requirement counts; release 1.5's
recorded 8 and 4 cycles counted one edge short.

## Releases

Only `SIGNOFF PASS` from the sign-off command is signed off. Run each
release's target from a clean checkout of its own commit. Later commits keep
the scripts and patches of the earlier releases' ECOs in the tree, but only the
delivered release's target is kept up and run in CI.

| Release | Commit | What it is | Target | Partition | Top | Runs |
|---|---|---|---|---|---|---|
| 1.5.2 | `e8d2fae` | repair of release 1.5, both levels from synthesis | `make signoff-lp` | PASS | PASS | [41](runs/041-repair-first-run.rst), [42](runs/042-repair-flat-hold.rst), [43](runs/043-release-1.5.2.rst), [44](runs/044-release-1.5.2-six-lanes.rst) |
| 1.5.1 | `9825ffb` | every release signed off again on one commit | each release's | | | [36](runs/036-release-1.3-on-1.5.1.rst) to [40](runs/040-release-1.1-on-1.5.1.rst) |
| 1.5 | `fc40a19` | low-power version, gated SRAM clocks | `make signoff-lp` | PASS | PASS | [29](runs/029-low-power.rst), [37](runs/037-release-1.5-on-1.5.1.rst) |
| 1.4 | `895fc32` | bits per key from 1, metal-only ECO | `make signoff-keybits` | PASS | PASS | [23](runs/023-bits-per-key.rst), [38](runs/038-release-1.4-on-1.5.1.rst) |
| 1.3 | `e7ca5b4` | spare cells for metal-only fixes | `make signoff-spare` | PASS | PASS | [19](runs/019-spare-cells.rst), [36](runs/036-release-1.3-on-1.5.1.rst) |
| 1.2 | `ebfb57e` | `STRING8` key type by ECO | `make signoff-str8` | PASS | PASS | [17](runs/017-string8-eco.rst), [26](runs/026-release-1.2-on-1.4.rst) |
| 1.1 | `e753f2f` | 1.2 GHz grade on the updated kit | `make signoff-1200` | PASS | PASS | [15](runs/015-grade-signoff.rst), [40](runs/040-release-1.1-on-1.5.1.rst) |
| 1.0 | `1b473e7` | 1.066 GHz grade, kit update ECO | `make signoff-1066` | PASS | PASS | [11](runs/011-kit-update-eco.rst), [12](runs/012-release.rst), [24](runs/024-release-1.0-on-1.4.rst) |

Releases 1.1, 1.3, 1.4 and 1.5 also passed their targets and release bars on
commit `9825ffb` (release 1.5.1, runs 36 to 40); releases 1.0 and 1.2 stand on
runs 24 and 26, on release 1.4's commit.

## Status

Closed:

- Release 1.5.2 is signed off at both levels from one clean run (run 44):
  `SIGNOFF PASS`, flat timing, and every own check, 28 of 28 steps; its
  release bars pass and its hand-off views are written. CI passed on commit
  `08c8fd2` (38 of 38 steps, 34 minutes, empty home folder).
- Release 1.5.2 and release 1.6 build at six lanes as at eight: no patch
  changes the top that `scripts/gen_mrtf_top.py` writes, and
  `make lp-six-lanes` (in CI) makes and elaborates both lane counts.
- The three RTL defects of release 1.5 are repaired, each with a bench run
  that fails on release 1.5 and passes now (`make lp-repair-cases`,
  [tests/repair](tests/repair/README.rst)); the SRAM's checks are derated and
  every SRAM input path is timed again at SS, TT and FF (`make lp-sram-paths`).
- [tb/pending](tb/pending) is empty.

Open:

- Releases 1.0 to 1.5 keep the three RTL defects, and their constraints do
  not derate the SRAM's setup and hold checks; their release notes say so.
- The top's mutant draw leaves release 1.5's survivors 22 and 26 (28 of 30).
  Survivor 22 is caught by the SRAM clock bench and `make lp-faults`; the
  command's draw cannot reach it, because the mutant changes no output, the
  command refuses a bench that binds into the design, and its mutant runs keep
  no register names. Survivor 26 rests on a check in every RTL run of the
  SRAM clock bench.
- Release 1.6 (`make signoff-wide`) carries the repair in its RTL and
  constraints, but its layouts predate the repair and its whole sign-off runs,
  release bars and tables have not run.
- Release 1.5's RTL is proved against release 1.4's only in part (the Bloom
  unit with the SRAM model gets no answer); release 1.5.2's RTL, which changes
  the ingress, alignment and page path on purpose, is not compared with
  release 1.5's, only proved against its own netlists.

Each release's changes, full tables, pictures, open items and build time are
in the [release notes](doc/release_notes.rst).

## Using the repository

You need the sign-off command `signoff`, the open tools (OpenROAD, OpenSTA,
KLayout, Verilator, Python 3) and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. The build folder `build/` may be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration set, as `.ci/run` calls it |
| `make model` | unit tests of the reference model |
| `make cases` | regenerates the test cases in `tests/cases/` |
| `make bench` | lock, design and bench checks of the sign-off command at both levels |
| `make mutants` | coverage and mutants of the sign-off command |
| `make lane-place`, `make top-place` | synthesis and layout of each level through placement |
| `make lane-checks` | constraints, macros and supplies of the placed partition, with a self-test |
| `make lane-equiv` | equivalence of the partition's netlists with the RTL |
| `make early` | early sign-off of both levels on their placed DEF |
| `make check-floorplan` | floorplan and scan targets of both levels, with a self-test |
| `make lane-signoff`, `make top-signoff` | routing, GDS, views and the whole sign-off run of each level |
| `make own-checks`, `make flat-timing` | scan shift, four-state reset check, flat timing across the hierarchy |
| `make kit`, `make kit-test` | the updated kit in `build/kit`, and its check against the installed kit |
| `make lane-eco`, `make top-eco` | the kit update ECO on each level's routed database |
| `make lane-eco-signoff`, `make top-eco-signoff` | the whole sign-off run of each level after the ECO |
| `make signoff-lp`, `make signoff` | the delivered release 1.5.2: release 1.1's layouts for the footprint comparison, both levels from synthesis with their spare islands, the SRAM clock bench, the faults of the gating and the bench's own cases, the spare check and proofs, the two sign-off runs and drop runs, the SRAM input paths, every own check and flat timing (`SIGNOFF_FLAGS=--record` records the figures) |
| `make release-lp`, `make release` | the delivered release's release bars at both levels, once its figures are recorded |
| `make handoff-lp` | the delivered release's hand-off views of both levels with their spare tables |
| `make lp-repair-cases`, `make lp-sram-paths` | the bench's own cases of the three repaired defects; the SRAM input paths of the partition's whole run, with its self-test `make lp-sram-paths-selftest` |
| `make lp-six-lanes` | the patched copies of releases 1.5.2 and 1.6 with the top written at six and at eight lanes, each top elaborated |
| `make lp-picture`, `make lp-top-picture`, `make small-picture` | the pictures of both levels, and the reduced partition picture at the top of this README |
| `make handoff` | the hand-off views of every release, as each release's commit writes them |
| `make signoff-1066`, `make signoff-1200`, `make signoff-str8`, `make signoff-spare`, `make signoff-keybits` | releases 1.0 to 1.4, each on its own commit: release 1.0 before and after the kit update ECO, the 1.2 GHz grade, the STRING8 ECO, the spare stage and the keybits stage, each with its sign-off runs and own checks |
| `make release-1066`, `make release-1200`, `make release-str8`, `make release-spare`, `make release-keybits` | the release bars of releases 1.0 to 1.4, on their own commits |
| `make str8-src`, `make str8-model`, `make str8-bench` | release 1.2's patched copy with its cases, its model tests, and its bench checks |
| `make str8-eco`, `make str8-equiv`, `make str8-endpoints`, `make str8-pictures` | release 1.2's ECO to GDS, its proofs, the slack at the changed registers, and its pictures |
| `make spare`, `make spare-check`, `make spare-equiv`, `make spare-paths`, `make spare-pictures` | release 1.3's spare stage to GDS, its spare check, proofs, table of worst paths and pictures |
| `make keybits-src`, `make keybits-model`, `make keybits-bench`, `make keybits-faults` | release 1.4's patched copy with its cases, its model tests, its bench checks and the change's faults |
| `make keybits`, `make keybits-check`, `make keybits-equiv`, `make keybits-endpoints`, `make keybits-paths`, `make keybits-picture` | release 1.4's stage to GDS with its mask comparison, the spare check with the used spares, proofs, changed endpoints, table of worst paths and picture |
| `make lp-src`, `make lp-clock-bench`, `make lp-faults` | the delivered release's patched copy with the bench's own cases, the SRAM clock bench on the RTL and the final netlist with its self-tests, and the faults of the gating |
| `make lp`, `make lp-check`, `make lp-equiv` | the delivered release to GDS at both levels, the spare check and the proofs of the netlists; `make lp-clock-report`, `make lp-equiv-rtl` and `make lp-tables` compare release 1.5 with release 1.4 on release 1.5's commit |
| `make lp-lane-drop`, `make lp-top-drop` | the drop of each level with each SRAM at least 3.37 mW |
| `make wide-src`, `make wide-clock-bench-rtl`, `make wide-clock-bench`, `make wide-faults` | release 1.6's patched copy, the SRAM clock bench of two macros on the RTL and the final netlist with its self-tests, and the faults of the change |
| `make GRADE=wide lane-final`, `make wide-judge`, `make wide-lane`, `make wide-top`, `make wide-check`, `make wide-clock-report` | release 1.6's partition from synthesis to its final layout, the judgement of its first placement (global route probe and congestion picture), spare islands, the top with release 1.6's views, the spare check and the clock report against release 1.5 |
| `make wide-equiv`, `make wide-equiv-rtl` | release 1.6's netlists against its RTL, and its RTL against release 1.5's |
| `make signoff-wide`, `make release-wide`, `make handoff-wide` | release 1.6's whole target, release bars and hand-off views (not yet run) |
| `make GRADE=1200 TARGET` | any build or check target above on the 1.2 GHz grade, in `build/g1200` |

Each layout stage saves a database and is skipped when the content of its
inputs has not changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes, and their pictures in `doc/images/` |
| `rtl/`, `sim/` | RTL of both levels; the project's model of the SRAM |
| `model/`, `tests/`, `tb/` | reference model, generated cases in `tests/cases/`, testbench and its list of open items; scan, reset and SRAM clock benches in `tests/scan/`, `tests/xcheck/`, `tests/lp/` and `tests/wide/`, the bench's own cases of the repair in `tests/repair/` |
| `constraints/` | SDC by level and mode; `constraints/1200/` for the 1.2 GHz grade, `constraints/lp/` for the delivered release, `constraints/wide/` for release 1.6 |
| `flow/` | layout, ECO and hand-off scripts of both levels; `flow/str8/` for release 1.2's ECO, `flow/spare/` for release 1.3's spare stage, `flow/keybits/` for release 1.4's, `flow/lp/` for release 1.5's clock tree step, clock report and picture, `flow/wide/` for release 1.6's setup, floorplan, clock tree and stage runners, `flow/frozen/` for the tops' frozen databases |
| `eco/` | the patches to the RTL, model, case generator and bench: `eco/str8/` for release 1.2, `eco/keybits/` for release 1.4 on top of them, `eco/lp/` for release 1.5 and its repair on top of those, `eco/wide/` for release 1.6 on top of release 1.5.2 |
| `tools/` | tool commands, synthesis scripts and tool notes |
| `signoff/`, `designs/` | sign-off configurations, limits and design descriptions |
| `scripts/`, `mk/` | the project's own checks, the kit update and build helpers |
| `runs/` | table and records of the runs |

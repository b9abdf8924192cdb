# Marialite-RTF

Marialite-RTF is the runtime join filter beside one scan cluster of a
data-warehouse accelerator. Each of its eight probe lanes builds a key of up
to four columns for one row a cycle, and passes or rejects the row by a
blocked Bloom filter and a min-max range check. The top also prunes whole
pages from their statistics before they are decoded. It is built in ASAP7 as
one partition, `mrtf_lane` with eight 256x64 SRAMs, placed eight times under
the top `mrtf_top`, and every release keeps the same footprint and pins:

- Release 1.6, the wide-memory version with two 256x256 SRAMs a lane, is being built and is not signed off yet.
- Release 1.5.1 signs every release off again on one commit, with the tops' frozen comparison.
- Release 1.5, the low-power version, clocks each SRAM only in the cycles that read or write it.
- Release 1.4 takes the `bits_per_key` field as written from 1 to 8, by a metal-only ECO on spare cells.
- Release 1.3 adds islands of spare cells at both levels for metal-only fixes.
- Release 1.2 adds the `STRING8` key type (code 14) by an ECO on release 1.1's routed layouts.
- Release 1.1 is the 1.2 GHz grade (833.3 ps, for LPDDR5X-9600), built on the updated kit from synthesis on.
- Release 1.0 is the 1.066 GHz grade (937.5 ps, for LPDDR5X-8533), moved to the updated kit by an ECO.

![Release 1.5's partition: the placed layout with its eight SRAMs, the SRAM clock gates in red and the spares in magenta](doc/images/mrtf_lane_lp_small.png)

*Release 1.5's partition from run 29 (commit `fc40a19`), reduced by `make
small-picture`, with the SRAMs green, the SRAM clock gates red and the spares
magenta.*

## Release 1.5 against its targets

Setup slack is read at SS and hold slack at FF, with 5% on-chip variation, in
both modes. Every figure is from [run 37](runs/037-release-1.5-on-1.5.1.rst),
release 1.5's target on the release 1.5.1 commit, which recorded the same
figures as release 1.5's own run 29.

| Target | Limit, partition / top | Partition (`mrtf_lane_lp`) | Top (`mrtf_top_lp`) |
|---|---|---|---|
| Power at the workload, lane 7's activity | 18.0 / 152 mW | 16.84 mW | 141.9 mW |
| Setup slack, both modes | 0 | +19.1 ps | +13.2 ps |
| Hold slack, both modes | 0 | +8.5 ps | +3.9 ps |
| Flat timing, func SS setup / FF hold | 0 | | +7.6 / +8.5 ps |
| Static IR drop at the workload | 1.0% / 2.0% | 0.80% | 1.05% |
| Static IR drop, each SRAM at least 3.37 mW | 1.0% / 2.0% | 0.81% | 1.85% |
| Outline (die area goal) | 11,737 / 144,500 um2 | 11,737 um2 | 144,342 um2 |
| SLVT share (taps left out) | at most 35% | 16.2% | 21.0% |
| Rows per cycle, slowest lane | at least 0.99 | | 1.000 |
| Row latency, page decision latency | at most 14, 6 cycles | | 8, 4 cycles |
| Layout kept from the predecessor (`[frozen]`) | ports, pins, outline / all of the top | 0 changes | 0 changes in 25 items |
| Verdict | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |
| Release bars | pass | pass (record 20 of 20) | pass (record 21 of 21) |

## Releases

Only `SIGNOFF PASS` from the sign-off command is signed off. Release 1.5.1
(commit `9825ffb`) changes no design: it runs every release's target and
release bars again from clean checkouts of that one commit, and it gives the
tops of releases 1.4 and 1.5 a database of their final layout for the
command's `[frozen]` comparison, which they lacked.

| Release | Commit | What it is | Target | Partition | Top | Run | On `9825ffb` |
|---|---|---|---|---|---|---|---|
| 1.5 | `fc40a19` | low-power version, gated SRAM clocks | `make signoff-lp` | PASS | PASS | [29](runs/029-low-power.rst), [37](runs/037-release-1.5-on-1.5.1.rst) | both PASS, bars pass (run 37) |
| 1.4 | `895fc32` | bits per key from 1, metal-only ECO | `make signoff-keybits` | PASS | PASS | [23](runs/023-bits-per-key.rst), [38](runs/038-release-1.4-on-1.5.1.rst) | both PASS, bars pass (run 38) |
| 1.3 | `e7ca5b4` | spare cells for metal-only fixes | `make signoff-spare` | PASS | PASS | [19](runs/019-spare-cells.rst), [36](runs/036-release-1.3-on-1.5.1.rst) | both PASS, bars pass (runs 36, 36b) |
| 1.2 | `ebfb57e` | `STRING8` key type by ECO | `make signoff-str8` | PASS | PASS | [17](runs/017-string8-eco.rst) | not run |
| 1.1 | `e753f2f` | 1.2 GHz grade on the updated kit | `make signoff-1200` | PASS | PASS | [15](runs/015-grade-signoff.rst), [40](runs/040-release-1.1-on-1.5.1.rst) | both PASS, bars pass (run 40) |
| 1.0 | `1b473e7` | 1.066 GHz grade, kit update ECO | `make signoff-1066` | PASS | PASS | [11](runs/011-kit-update-eco.rst), [12](runs/012-release.rst), [39](runs/039-release-1.0-on-1.5.1.rst) | both PASS before the ECO; stopped before the ECO's runs and the bars (run 39) |

The verdicts of releases 1.4 and 1.5's tops are from runs 38 and 37, where
the `[frozen]` items were compared for the first time; runs 23 and 29 had
left them `SIGNOFF OPEN` on `tool:` rows. Release 1.6, the wide-memory
version with two 256x256 SRAMs a lane, is built to its final layouts but not
yet signed off (see Status).

## Status

Closed:

- Releases 1.0 to 1.5 are signed off at both levels (release 1.4 and 1.5's
  tops since runs 38 and 37), and [signoff/pending](signoff/pending) is
  empty.
- On commit `9825ffb`, each from a clean checkout: releases 1.3, 1.4 and 1.5's
  targets and release bars (runs 36 to 38) and release 1.1's target and
  bars (run 40) pass, every recorded figure unchanged.
- Release 1.5's surviving mutant 26 rests on a check in every RTL run of the
  SRAM clock bench; survivor 22 is caught by that bench and `make lp-faults`.
- Before each whole release run, its script prints the free disk and stops
  when the disk cannot hold the target's build (`scripts/run_space.sh`).

Open:

- Releases 1.0 and 1.2 have not run on commit `9825ffb`: release 1.0's
  target was stopped after its first two sign-off runs passed (run 39), and
  release 1.2's was not started, since the runs could not share the
  machine's memory three at a time and the session had no time left for
  them. Both still stand on runs 24 and 26, on the release 1.4 commit.
- Run 36's top sign-off was killed for memory and ran again in the same
  checkout (run 36b), so release 1.3's target is not one uninterrupted run.
- The sign-off command's mutant draw cannot catch release 1.5's survivor 22:
  the mutant changes no output, the command refuses a bench that binds into
  the design, and its mutant runs keep no register names. The top's draw
  stays at 28 of 30.
- Release 1.5's RTL is proved against release 1.4's only in part, because the
  Bloom unit with the SRAM model gets no answer; release 1.6's likewise
  against release 1.5's.
- Release 1.6 (`make signoff-wide`): RTL, SRAM clock bench, faults, flow to
  the final layouts of both levels and its own checks have landed, with the
  partition at 10.32 mW at lane 7's activity (goal 12.0, an estimate on the
  generated SRAM model) from the command's power check alone; its whole
  sign-off runs, release bars and tables have not run.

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
| `make handoff` | the hand-off views of both levels in `build/handoff`: release 1.0 before and after the ECO, the 1.2 GHz grade, release 1.2, and releases 1.3 to 1.5 with their spare tables |
| `make handoff-lp` | release 1.5's hand-off views of both levels with their spare tables |
| `make signoff-1066` | release 1.0: both levels to GDS before and after the ECO, the four sign-off runs and every own check |
| `make signoff-1200` | the 1.2 GHz grade: release 1.0's start databases, both levels to GDS on the updated kit, the two sign-off runs and every own check |
| `make signoff-str8` | release 1.2: release 1.1's databases, the ECO of both levels, its proofs, the two sign-off runs and every own check |
| `make signoff-spare` | release 1.3: release 1.2's databases, the spare stage of both levels, the spare check, the proofs, the two sign-off runs, every own check and the table of worst paths before and after |
| `make signoff-keybits` | release 1.4: release 1.3's databases, the keybits stage (the clamp from spares), its mask comparison, changed endpoints and spare check, the bench faults of the change, the proofs, the two sign-off runs, every own check and the table of worst paths before and after |
| `make signoff-lp` | release 1.5: release 1.4's databases and figures, the SRAM clock bench and faults, the partition from synthesis with its spare islands, the clock report, spare check and proofs, the two sign-off runs and drop runs, every own check, flat timing and the tables |
| `make signoff` | all six of the above, one after the other (`SIGNOFF_FLAGS=--record` records their figures) |
| `make release-1066`, `make release-1200`, `make release-str8`, `make release-spare`, `make release-keybits`, `make release` | the release bars of each release, or all, once their figures are recorded |
| `make release-lp` | release 1.5's release bars at both levels, once its figures are recorded |
| `make str8-src`, `make str8-model`, `make str8-bench` | release 1.2's patched copy with its cases, its model tests, and its bench checks |
| `make str8-eco`, `make str8-equiv`, `make str8-endpoints`, `make str8-pictures` | release 1.2's ECO to GDS, its proofs, the slack at the changed registers, and its pictures |
| `make spare`, `make spare-check`, `make spare-equiv`, `make spare-paths`, `make spare-pictures` | release 1.3's spare stage to GDS, its spare check, proofs, table of worst paths and pictures |
| `make keybits-src`, `make keybits-model`, `make keybits-bench`, `make keybits-faults` | release 1.4's patched copy with its cases, its model tests, its bench checks and the change's faults |
| `make keybits`, `make keybits-check`, `make keybits-equiv`, `make keybits-endpoints`, `make keybits-paths`, `make keybits-picture` | release 1.4's stage to GDS with its mask comparison, the spare check with the used spares, proofs, changed endpoints, table of worst paths and picture |
| `make lp-src`, `make lp-clock-bench`, `make lp-faults` | release 1.5's patched copy, the SRAM clock bench on the RTL and the final netlist with its self-tests, and the faults of the gating |
| `make lp`, `make lp-check`, `make lp-clock-report`, `make lp-equiv`, `make lp-equiv-rtl` | release 1.5 to GDS at both levels, the spare check, the clock report against release 1.4, the proofs of the netlists, and release 1.5's RTL against release 1.4's |
| `make lp-lane-drop`, `make lp-top-drop`, `make lp-tables`, `make lp-picture` | the drop of each level with each SRAM at least 3.37 mW, the power and timing tables against release 1.4, and the partition's picture |
| `make wide-src`, `make wide-clock-bench-rtl`, `make wide-clock-bench`, `make wide-faults` | release 1.6's patched copy, the SRAM clock bench of two macros on the RTL and the final netlist with its self-tests, and the faults of the change |
| `make GRADE=wide lane-final`, `make wide-judge`, `make wide-lane`, `make wide-top`, `make wide-check`, `make wide-clock-report` | release 1.6's partition from synthesis to its final layout, the judgement of its first placement (global route probe and congestion picture), spare islands, the top with release 1.6's views, the spare check and the clock report against release 1.5 |
| `make wide-equiv`, `make wide-equiv-rtl` | release 1.6's netlists against its RTL, and its RTL against release 1.5's |
| `make signoff-wide`, `make release-wide`, `make handoff-wide` | release 1.6's whole target, release bars and hand-off views (not yet run) |
| `make small-picture` | the reduced copy of release 1.5's partition picture at the top of this README |
| `make GRADE=1200 TARGET` | any build or check target above on the 1.2 GHz grade, in `build/g1200` |

Each layout stage saves a database and is skipped when the content of its
inputs has not changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes, and their pictures in `doc/images/` |
| `rtl/`, `sim/` | RTL of both levels; the project's model of the SRAM |
| `model/`, `tests/`, `tb/` | reference model, generated cases in `tests/cases/`, testbench; scan, reset and SRAM clock benches in `tests/scan/`, `tests/xcheck/`, `tests/lp/` and `tests/wide/` |
| `constraints/` | SDC by level and mode; `constraints/1200/` for the 1.2 GHz grade, `constraints/wide/` for release 1.6 |
| `flow/` | layout, ECO and hand-off scripts of both levels; `flow/str8/` for release 1.2's ECO, `flow/spare/` for release 1.3's spare stage, `flow/keybits/` for release 1.4's, `flow/lp/` for release 1.5's clock tree step, clock report and picture, `flow/wide/` for release 1.6's setup, floorplan, clock tree and stage runners, `flow/frozen/` for the tops' frozen databases |
| `eco/` | the patches to the RTL, model, case generator and bench: `eco/str8/` for release 1.2, `eco/keybits/` for release 1.4 on top of them, `eco/lp/` for release 1.5 on top of those, `eco/wide/` for release 1.6 on top of release 1.5 |
| `tools/` | tool commands, synthesis scripts and tool notes |
| `signoff/`, `designs/` | sign-off configurations, limits and design descriptions |
| `scripts/`, `mk/` | the project's own checks, the kit update and build helpers |
| `runs/` | table and records of the runs |

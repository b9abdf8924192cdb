# Marialite-RTF

Marialite-RTF is the runtime join filter beside one scan cluster of a
data-warehouse accelerator. Each of its eight probe lanes takes one row a
cycle, builds a composite key of up to four columns, and passes or rejects the
row by a blocked Bloom filter and a min-max range check. The top also prunes
whole pages from their statistics before they are decoded. It is built in
ASAP7 at 1.066 GHz (937.5 ps) as one partition, `mrtf_lane` with eight
256x64 SRAMs, placed eight times under the top `mrtf_top`.

The design is **not signed off**: the partition passes the whole sign-off run;
the top is routed and has a GDS, and misses drop, one DRC rule, one LVS item
and 2.5 ps of hold (see [Status](#status)).

![Routed top: eight partitions in two staggered rows, the back row's lane wires on M7 over the front row](doc/images/mrtf_top.png)

*The routed top (run 5 floorplan), drawn by `make top-route-picture`: lanes 0,
2, 4 and 6 in the front row, 1, 3, 5 and 7 in the back row, the pin strip
along the south edge.*

## Targets and results

Partition figures come from its whole sign-off run (run 4, commit `1359de9`),
top figures from the top's whole sign-off run of run 6 (commit `745a909`).
Runs are recorded in [runs/](runs/). Slack is at SS (setup) and FF (hold) with
5% on-chip variation, in both modes.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Clock period | 0.938 ns | 937.5 ps | 937.5 ps | 4, 6 |
| Setup slack | 0 | +27.3 ps | met | 4, 6 |
| Hold slack | 0 | +9.8 ps | -2.5 ps (shift, FF, 2 ports) | 4, 6 |
| Static IR drop | 1.0% / 2.0% | 0.58% | 7.70% VDD, 12.66% VSS | 4, 6 |
| Router markers, DRC | 0 | 0, 0 | 0 markers; 30 M4.S.2 markers inside a partition | 4, 6 |
| LVS | clean | clean | wells item fails | 4, 6 |
| Crossings, structure, equivalence, gate-level bench | pass | pass | pass | 4, 6 |
| Clock skew, clock slew at TT | 60 ps slew | 24.6 ps, 32.1 ps | pass | 4, 6 |
| Utilization, placed / routed | 52% | 50.9% / 56.8% | | 4 |
| Channels between partitions | at most 12 um | | 11.984 um, 11.976 um between rows | 3 |
| SLVT share | at most 35% | 5.4% | 9.8% | 4, 6 |
| Rows per cycle, slowest lane | at least 0.99 | | 1.000 | bench `workload` |
| Row latency | at most 14 cycles | | 8 (workload), 10 at most | bench |
| Page decision latency | at most 6 cycles | | 4 | bench |
| Mutants caught, coverage | 26/30, 14/20, 90% | 29/30, 20/20, 100% | 29/30, 20/20, 100% | bench runs 4, 6 |
| Flat timing across the hierarchy | 0 | | -33.2 ps setup (run 5 layout) | `make flat-timing` |
| Placed instances | about 220,000 | 26,346 and 2,342 taps | 231,462 with the eight partitions, 260,793 with taps | 4, 6 |

## Status

Closed:

- Specification, interface and design review, the reference model, and a
  self-checking bench of twelve runs that passes on the RTL and the netlists
  and catches 29 of 30 drawn mutants at each level.
- RTL of both levels at full size, eight lanes, frozen at commit `5f20dd3`.
- Constraints by mode, synthesis, both levels placed on the designed floorplan
  with scan chains stitched, early sign-off clean at both levels.
- The partition routed, with its GDS, abstract and timing views, and
  `SIGNOFF PASS` in its whole sign-off run.
- The top routed with no router marker and no overflow, merged into one GDS.
- The project's own checks: placement checks, floorplan and scan targets,
  scan shift through all 68 chains, the four-state reset check, and flat
  timing, each seen to fail on a bad input.

Open, each in [signoff/pending](signoff/pending):

- Top drop: 7.7% (VDD) and 12.7% (VSS) against 2%, at the west end of the south
  strip.
- Top LVS wells: the partitions' n-wells read as untapped at the top.
- Top hold: -2.5 ps on two lane inputs in shift at FF.
- Top DRC: 30 M4 spacing markers inside a partition's outline.
- Flat timing: -33.2 ps of setup on lane input ports.
- The kit update ECO and the post-ECO hand-off.

The constraints set no `set_max_transition -clock_path`, so no clock-path
slew check of the project's own is needed; the sign-off command holds the
clock-pin slew at TT.

## Using the repository

You need the sign-off command `signoff`, the open tools (OpenROAD, KLayout,
Verilator, Python 3) and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst). The build folder
`build/` may be a link to a cache folder.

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
| `make signoff` | every level to GDS, the sign-off command at each, and the project's own checks |

Each layout stage saves a database and is skipped when the content of its
inputs has not changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `sim/` | RTL of both levels; the project's model of the SRAM |
| `model/`, `tests/cases/`, `tb/` | reference model, generated cases, testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts of both levels |
| `tools/` | tool commands, synthesis scripts and tool notes |
| `signoff/`, `designs/` | sign-off configurations, limits and design descriptions |
| `scripts/` | the project's own checks and build helpers |
| `runs/` | table and records of the runs |

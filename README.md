# Marialite-RTF

Marialite-RTF is the runtime join filter beside one scan cluster of a
data-warehouse accelerator. Each of its eight probe lanes takes one row a
cycle, builds a composite key of up to four columns, and passes or rejects the
row by a blocked Bloom filter and a min-max range check. The top also prunes
whole pages from their statistics before they are decoded. It is built in
ASAP7 as one partition, `mrtf_lane` with eight 256x64 SRAMs, placed eight
times under the top `mrtf_top`, in six releases with the same footprint
and pins:

- release 1.5, the low-power version: release 1.4's function at the 1.2 GHz
  grade with each SRAM clocked only in the cycles that read or write it,
  built anew from synthesis, with release 1.4's top layout;
- release 1.4, release 1.3 with the `bits_per_key` field taken as written
  from 1 to 8 (values 1 to 3 gave 4 before), made by a metal-only ECO with
  four of release 1.3's spare cells in the partition;
- release 1.3, release 1.2 with islands of spare cells at both levels for
  metal-only fixes, made by an ECO on release 1.2's routed layouts;
- release 1.2, the 1.2 GHz grade with the `STRING8` key type (code 14), made
  by an ECO on release 1.1's routed layouts;
- release 1.1, the 1.2 GHz grade (833.3 ps, for LPDDR5X-9600), built on the
  updated kit from synthesis on;
- release 1.0, the 1.066 GHz grade (937.5 ps, for LPDDR5X-8533), built on the
  installed kit and moved to the updated kit by an ECO.

**Release 1.5** is commit `fc40a19`, and its figures are those of run 29,
one `make signoff-lp` from a clean checkout of it, whose steps after the
top's sign-off ran again in the same checkout after the disk filled (run 29b):
`SIGNOFF PASS` for `mrtf_lane_lp` at 16.84 mW on the workload (goal
18.0 mW), and `SIGNOFF OPEN` for `mrtf_top_lp` at 141.9 mW (goal
152 mW), whose only failed items are its `[frozen]` table and the four
size goals that come from it. As in release 1.4, the top's layout is its
predecessor's byte for byte and the sign-off command refuses to compare a
layout with itself, so those items stand in
[signoff/pending](signoff/pending) with a `tool:` reason and a byte
comparison of the top's DEF and netlist in their place. The drop
configurations, with each SRAM drawing at least release 1.4's ungated
3.37 mW, stay within their limits (0.81% in the partition, 1.85% at
the top). Every own check passes (the clock bench, faults, clock report, spare check and proofs in run 29, the checks on the layouts and flat timing in run 29b). The partition's release bars pass in the same checkout (`SIGNOFF
PASS`, the record check included); the top's were not run, since they allow
no open item and can only fail on its two pending rows, as release 1.4's
did. Release 1.4 is commit
`895fc32` (run 23), release 1.3 is commit `e7ca5b4` (run 19), release 1.2 is
commit `ebfb57e` (run 17), release 1.1 is commit `e753f2f` (run 15), and
release 1.0 is commit `1b473e7` (runs 11 and 12).

![Release 1.5's partition: the whole placed layout with its eight SRAMs, the clock tree's buffers and gates outlined, the SRAM gates in red with a line to each SRAM clock pin, and the spares in magenta](doc/images/mrtf_lane_lp.png)

*Release 1.5's partition from run 29 (commit `fc40a19`), drawn by `flow/lp/picture.tcl` (`make lp-picture`): standard cells dark, free
sites black, the SRAMs green, the clock tree's buffers and clock gates
outlined in yellow, the spares in magenta, and each SRAM's own gate in red
with a green line to the SRAM's clock pin. The close-up below shows the
eight gates beside the SRAM clock pins in the two channels.*

![Close-up of release 1.5's SRAM clock gates beside the SRAM clock pins](doc/images/mrtf_lane_lp_zoom.png)


**Release 1.4** is commit `895fc32`, and its figures are those of run 23,
one `make signoff-keybits` from a clean checkout of it (70 minutes):
`SIGNOFF PASS` for `mrtf_lane_keybits`, and `SIGNOFF OPEN` for
`mrtf_top_keybits`, whose only failed items are its `[frozen]` table and
goals. The top's layout is release 1.3's byte for byte, and the sign-off
command refuses to compare a layout with itself, so both items stand in
[signoff/pending](signoff/pending) with a `tool:` reason and the stage's byte
comparison of the top's DEF and netlist in their place (run 22 found it).
Every own check passes, the stage's goals are met (no cell added, removed,
resized or moved, 13 nets rerouted), and six masks change (V1, M2, V2, M3,
V3, M4). `make release-keybits` in the same checkout passes the partition's
release bars (the record check included) and fails the top's on those two
rows only. `make handoff-keybits` there wrote both levels' views (14 parts
each passing) with their spare tables, the four used spares marked. Releases
1.0, 1.1 and 1.2's targets (`make signoff-1066`, `make signoff-1200` and
`make signoff-str8`, runs 24 to 26), each from a clean checkout of commit
`895fc32`, still give `SIGNOFF PASS` with their recorded figures and every
own check passing; release 1.3's target has not yet been recorded on it (see
Status). **Release 1.3** is commit `e7ca5b4` (run 19),
release 1.2 is commit `ebfb57e` (run 17), release 1.1 is commit `e753f2f`
(run 15), and release 1.0 is commit `1b473e7` (runs 11 and 12).

![Release 1.4's change in the partition: the whole placed layout with its eight SRAMs, the spares in magenta, and the change outlined in yellow below SRAM 1](doc/images/mrtf_lane_keybits.png)

*Release 1.4's partition from run 23 (commit `895fc32`), drawn by
`flow/keybits/picture.tcl` (`make keybits-picture`): standard cells dark,
free sites black, the SRAMs green, the unused spares in magenta and the
change outlined in yellow. The close-up below shows the eight registers of
the `KEYS` field and the `k` register outlined in yellow, the four used
spares of island 09 in red and the 11 changed nets in green.*

![Close-up of release 1.4's change: the KEYS field and k registers outlined, the four used spares and the changed nets](doc/images/mrtf_lane_keybits_zoom.png)

## Targets and results of release 1.5

Release 1.5 clocks each SRAM through a low-Vt gate of its own (`ICGx5` in
the wrapper `sram_clock_gate`), enabled by the register that drives its chip
enable. A read enables only the slices of the row's group that hold one of
its positions, decoded beside the block address, and a write enables its
group's four slices. The result FIFO's slots and the alignment's
remaining-rows register gain clock gates. The RTL change is one patch
([eco/lp](eco/lp)) on release 1.4's patched copy, and the partition is built
anew from synthesis on the updated kit in release 1.4's outline, pins, SRAM
places and constraints, with its own clock tree step
([flow/lp/cts.tcl](flow/lp/cts.tcl)) and release 1.3's spare islands. The top
keeps release 1.4's layout, since its own sign-off and the flat timing both
hold with the new partition (see the specification's power at the workload
and the integration notes' release 1.5 section). The release 1.5 figures come
from run 29 and the release 1.4 figures from run 23, except where a row says
lane 7: those were read again in run 29 on release 1.4's layouts, since
release 1.4 took its power from lane 0. Slack is at SS (setup) and FF (hold)
with 5% on-chip variation, in both modes.

| Target | Limit | Partition, 1.4 | Partition, 1.5 | Top, 1.4 | Top, 1.5 |
|---|---|---|---|---|---|
| Power at the workload, lane 7's activity | 18.0 / 152 mW | 35.65 mW | 16.84 mW | 292.3 mW | 141.9 mW |
| Power by group: clock, sequential, combinational, SRAMs | | 1.84, 3.80, 3.01, 26.99 mW | 1.70, 3.43, 3.07, 8.64 mW | top's own 1.25, 1.21, 4.66 mW | top's own 1.24, 1.21, 4.65 mW |
| Power by kind: internal, switching, leakage | | 30.83, 3.75, 1.08 mW | 12.03, 3.73, 1.08 mW | | |
| Share of cycles each SRAM is clocked, lane 7 (0 to 7) | | 100% | 30.7, 32.7, 31.6, 30.3, 26.8, 27.4, 26.4, 26.4% | | |
| Clock period | 0.834 ns | 833.3 ps | 833.3 ps | 833.3 ps | 833.3 ps |
| Setup slack, both modes | 0 | +14.4 ps | +19.1 ps | +13.2 ps | +13.2 ps |
| Hold slack, both modes | 0 | +9.2 ps | +8.5 ps | +8.8 ps | +3.9 ps |
| Flat timing, func SS setup / FF hold | 0 | | | +8.8 / +8.8 ps | +7.6 / +8.5 ps |
| Registers' mean clock latency, SS / FF (clock report, port driven as in the block) | within 2 ps of 1.4 | 211.8 / 126.7 ps | 210.9 / 125.0 ps | | |
| SRAM clock pin slew at TT, arrival at SS | below 60 ps | 42.1 to 43.0 ps, 276.7 to 281.6 ps | 34.4 to 35.9 ps, 293.4 to 297.2 ps | | |
| Static IR drop, workload / each SRAM at least 3.37 mW | 1.0% / 2.0% | 0.64% | 0.80% / 0.81% | 1.72% | 1.05% / 1.85% |
| Router markers, DRC markers judged | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| LVS, routing, grid, placement, macros | pass | pass | pass | pass | pass |
| Crossings, structure, gate-level bench | pass | pass | pass | pass | pass |
| Equivalence with the release's RTL (`rtl`, `equiv`, `make lp-equiv`) | pass | pass | pass | pass | pass (top netlist release 1.4's) |
| Release 1.5's RTL against release 1.4's (`make lp-equiv-rtl`) | | | different at SRAM 1's clock pin; alignment and result FIFO equivalent; Bloom unit no answer | | |
| Ports, pins, pin order, outline | unchanged | | unchanged (`[frozen]`) | | byte for byte release 1.4's DEF and netlist (own check; the command's `[frozen]` is a `tool:` row) |
| SRAM clock bench: RTL, final netlist, self-tests | every run | | 12, 12 of 12; 3 of 3 | | |
| Faults of the change caught | every one | | 4 of 4 | | |
| Spare check | every spare | 405 (4 used) | 405, worst register 19.50 um | 285 | 285 |
| Clock slew at TT, skew | 60 ps slew | 28.2 ps, 25.0 ps | 30.9 ps, 37.6 ps | 30.5 ps, 17.3 ps | 30.5 ps, 17.3 ps |
| Outline (die area goal) | 11,737 / 144,500 um2 | 11,737 um2 | 11,737 um2 | 144,342 um2 | 144,342 um2 |
| Utilization, routed | | 59.8% | 58.6% | | |
| SLVT share (taps left out) | at most 35% | 13.2% | 16.2% | 21.0% | 21.0% |
| Banned instances (xp33, SLVT flops) | 0 | 0 | 0 | 0 | 0 |
| Scan chains, four-state reset check | 68 chains | 8 chains | 8 chains, spares off them | 68 chains, 19 outputs | 68 chains, 19 outputs |
| Rows per cycle, row latency, page latency | 0.99; 14, 6 cycles | | | 1.000; 8, 4 | 1.000; 8, 4 |
| Mutants caught, all and control; coverage | 85%, 70%; lines and branches | 30/30, 20/20; 100% | 30/30, 20/20; 100% | 29/30, 20/20; 100% | 28/30, 20/20; 100% |

## Targets and results of release 1.4

Release 1.4 changes the clamp between the `KEYS` register's `bits_per_key`
field and the key stage's `k` register, so that 1 to 8 are taken as written
and 0 and 9 to 15 keep their meaning (4 and 8). At 45,000 keys a filter then
passes 0.248 of non-matching rows at `k` = 2 against 0.316 at `k` = 4 (see
the specification's bits per key). The clamp is rebuilt from four spares of
island 09 (two NOR2, a NAND2 and an AOI22) on release 1.3's final partition,
with every cell and fill cell in its place. The stage
([flow/keybits](flow/keybits)) lists the touched nets' layers first, routes
the 11 changed nets on M2 and M3 with every other net held as special wiring,
splices only their wiring back, and compares both GDS files layer by layer.
The release 1.4 figures come from run 23 in [runs/](runs/), and the release
1.3 figures from run 19, which run 23 reproduced where it read them again
(`--only slack` and flat timing on release 1.3's layouts). Slack is at SS
(setup) and FF (hold) with 5% on-chip variation, in both modes.

| Target | Limit | Partition, 1.3 | Partition, 1.4 | Top, 1.3 | Top, 1.4 |
|---|---|---|---|---|---|
| `bits_per_key` 0, 1 to 3, 4 to 8, 9 to 15 | | k = 4, 4, as written, 8 | k = 4, as written, as written, 8 | | |
| Clock period | 0.834 ns | 833.3 ps | 833.3 ps | 833.3 ps | 833.3 ps |
| Setup slack, both modes | 0 | +14.4 ps | +14.4 ps | +13.2 ps | +13.2 ps |
| Hold slack, both modes | 0 | +9.2 ps | +9.2 ps | +8.8 ps | +8.8 ps |
| Flat timing, func SS setup / FF hold | 0 | | | +7.8 / +8.8 ps | +8.8 / +8.8 ps |
| Worst paths against release 1.3 | within 3 ps | | +0.0 to -0.1 ps | | +0.0 ps; flat +1.0 ps |
| Changed endpoints (`k` bits 0 to 2), hold at FF | | +17.1 to +21.9 ps | +29.1 to +35.1 ps | | |
| Static IR drop, worst rail | 1.0% / 2.0% | 0.64% | 0.64% | 1.72% | 1.72% |
| Router markers, DRC markers judged | 0 | 0, 0 | 0, 0 (the changed wiring inside judged windows) | 0, 0 | 0, 0 |
| LVS, routing, grid, placement, macros | pass | pass | pass | pass | pass |
| Crossings, structure, gate-level bench | pass | pass | pass | pass | pass |
| Equivalence with the patched RTL (`rtl`, `equiv`, `make keybits-equiv`) | pass | pass | pass | pass | pass |
| Release 1.3's partition netlist against release 1.4's RTL | not equivalent | | not equivalent (`res_pass`) | | |
| Ports, pins, pin order, outline, placement, `base_layers`, clock tree; layers | unchanged | | unchanged; V6, M7 to M9 unchanged | | byte for byte release 1.3's DEF and netlist (own check; the command's `[frozen]` is a `tool:` row) |
| Cells added, removed, resized, moved | 0 | | 0, 0, 0, 0 | | 0 (own check) |
| Nets rerouted | 13 / 0 | | 13 | | 0 (own check) |
| Masks changed | as few as route | | V1, M2, V2, M3, V3, M4 | | none of the top's own |
| Spares used, left | | 0, 405 | 4, 401 | 0, 285 | 0, 285 |
| Spare check (unused spares tied, every spare and tie net `dont_touch`) | every one | 405 | 405, 4 used | 285 | 285 |
| Bench: new runs, the change's faults caught | | | `low_bits`, `bits_sweep`; 4 of 4 | | |
| Clock slew at TT, skew | 60 ps slew | 28.2 ps, 25.0 ps | 28.2 ps, 25.0 ps | 30.5 ps, 17.3 ps | 30.5 ps, 17.3 ps |
| Outline (die area goal) | 11,737 / 144,500 um2 | 11,737 um2 | 11,737 um2 | 144,342 um2 | 144,342 um2 |
| Utilization, routed | | 59.8% | 59.8% | | |
| Channels between partitions | at most 12 um | | | 11.984 um, 11.904 um | unchanged |
| SLVT share (taps left out) | at most 35% | 13.2% | 13.2% | 21.0% | 21.0% |
| Banned instances (xp33, SLVT flops) | 0 | 0 | 0 | 0 | 0 |
| Scan chains, four-state reset check | 68 chains | 8 chains, spares off them | 8 chains, spares off them | 68 chains, 19 outputs | 68 chains, 19 outputs |
| Rows per cycle, slowest lane | at least 0.99 | | | 1.000 | 1.000 |
| Row latency, page decision latency | at most 14, 6 cycles | | | 8, 4 | 8, 4 |
| Mutants caught, all and control; coverage | 85%, 70%; lines and branches | 30/30, 20/20; 100% | 30/30, 20/20; 100% | 29/30, 20/20; 100% | 29/30, 20/20; 100% |
| Power at the workload | | 33.2 mW | 33.2 mW | 272.8 mW | 272.8 mW |

The flat setup slack rose by 1.0 ps on the same worst path. Its delays are
unchanged; the budgets' reference register, the one nearest the mean clock
arrival of all 38,974 registers, is another one after the change, with
1.03 ps less late arrival (traced in run 23's record, which also traces run
17's 0.7 ps to the same mechanism).

## Targets and results of release 1.3

![Release 1.3's spare islands in the partition: the whole placed layout with its eight SRAMs, the pin strips hatched and the 27 islands outlined and numbered](doc/images/mrtf_lane_spare.png)

*Release 1.3's partition from run 19 (commit `21a83f7`), drawn by `make
spare-pictures`: standard cells dark, free sites black, the SRAMs green with
their pin strips hatched, and each island's spares in magenta with its outline
and number. Islands 12, 16, 19, 23 and 24 stand in the channels between the
SRAM columns. The top's 19 islands are in
[doc/images/mrtf_top_spare.png](doc/images/mrtf_top_spare.png).*

Release 1.3 adds islands of 15 LVT spare cells (two inverters and two buffers
of drive 4, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, two `SDFHx1`
and the island's own tie cells) to both levels of release 1.2, with no change
of function, timing, footprint or pins. The stage ([flow/spare](flow/spare))
finds free sites by query, places every cell of an island in the free gaps of
a 5 um box (6 or 7 um where none fits), routes the tie nets on M2 and M3 with
every other net held as special wiring, and splices only their wiring back
(see the specification's spare cells and the integration notes). The release
1.3 figures come from run 19 in [runs/](runs/), and the release 1.2 figures
from run 17, which run 19 reproduced where it read them again. Slack is at SS
(setup) and FF (hold) with 5% on-chip variation, in both modes.

| Target | Limit | Partition, 1.2 | Partition, 1.3 | Top, 1.2 | Top, 1.3 |
|---|---|---|---|---|---|
| Clock period | 0.834 ns | 833.3 ps | 833.3 ps | 833.3 ps | 833.3 ps |
| Setup slack, both modes | 0 | +14.4 ps | +14.4 ps | +13.2 ps | +13.2 ps |
| Hold slack, both modes | 0 | +9.1 ps | +9.2 ps | +8.8 ps | +8.8 ps |
| Flat timing, func SS setup / FF hold | 0 | | | +7.2 / +8.8 ps | +7.8 / +8.8 ps |
| Worst paths against release 1.2 | within 3 ps | | +0.0 to +0.1 ps | | +0.0 ps; flat +0.6 ps |
| Static IR drop, worst rail | 1.0% / 2.0% | 0.64% | 0.64% | 1.72% | 1.72% |
| SRAM power in the drop analysis | at least 2.25 mW | 3.37 mW each | 3.37 mW each | | |
| Router markers, DRC markers judged | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| LVS, routing, grid, placement, macros | pass | pass | pass | pass | pass |
| Crossings, structure, gate-level bench | pass | pass | pass | pass | pass |
| Equivalence with the patched RTL (`rtl`, `equiv`, `make spare-equiv`) | pass | pass | pass | pass | pass |
| Ports, pins, pin order, outline, placement, clock tree, layers V3 and M4 to M9, against release 1.2 | unchanged | | unchanged, 54 spare flops excepted | | unchanged, 38 spare flops excepted |
| Cells added; removed, resized, moved | 300 to 600 / 200 to 500; 0 | | 405; 0, 0, 0 | | 285; 0, 0, 0 |
| Nets rerouted | two an island | | 54 | | 38 |
| Spare islands, spares | about 25 / 18 | | 27, 405 | | 19, 285 |
| Worst register to its nearest island | at most 20 um | | 19.88 um (4,630 registers) | | 19.58 um (1,870 registers) |
| Spares that are LVT, tied, `dont_touch` (spare check) | every one | | 405 | | 285 |
| Clock slew at TT, skew | 60 ps slew | 28.2 ps, 25.0 ps | 28.2 ps, 25.0 ps | 30.5 ps, 17.3 ps | 30.5 ps, 17.3 ps |
| Outline (die area goal) | 11,737 / 144,500 um2 | 11,737 um2 | 11,737 um2 | 144,342 um2 | 144,342 um2 |
| Utilization, routed | | 59.0% | 59.8% | | |
| Channels between partitions | at most 12 um | | | 11.984 um, 11.904 um | unchanged |
| SLVT share (taps left out) | at most 35% | 13.4% | 13.2% | 21.4% | 21.0% |
| Banned instances (xp33, SLVT flops) | 0 | 0 | 0 | 0 | 0 |
| Scan chains, four-state reset check | 68 chains | | 8 chains, spares off them | 68 chains, 19 outputs | 68 chains, 19 outputs |
| Rows per cycle, slowest lane | at least 0.99 | | | 1.000 | 1.000 |
| Row latency, page decision latency | at most 14, 6 cycles | | | 8, 4 | 8, 4 |
| Mutants caught, all and control; coverage | 85%, 70%; lines and branches | 30/30, 20/20; 100% | 30/30, 20/20; 100% | 29/30, 20/20; 100% | 29/30, 20/20; 100% |
| Power at the workload | | 33.2 mW | 33.2 mW | 272.8 mW | 272.8 mW |

The flat setup slack rose by 0.6 ps on each of its five worst paths, all from
the top's input ports. Their delays are unchanged; the budgets' reference
register, the one nearest the mean clock arrival of all 38,974 registers, is
another one after the spares, with 0.6 ps less late arrival (traced in run
19's record).

## Time of each target

Each target rebuilds what it signs off from a clean checkout. The times are
those of the named runs at `THREADS=8`, each alone on the machine except
release 1.4's: run 23 shared it with run 24 for its last 45 minutes, and its
release bars with runs 24 and 25 and a CI run. Run 29 shared the machine
with the writing of this README only. `make signoff` runs all six in turn
(about six and a half hours), so a session can plan one target or several.

| Target | Release | Time | Run |
|---|---|---|---|
| `make signoff-1066` | 1.0 | 92 minutes | 16 |
| `make signoff-1200` | 1.1 | 57 minutes | 21 |
| `make signoff-str8` | 1.2 | 59 minutes | 20 |
| `make signoff-spare` | 1.3 | 55 minutes | 19 |
| `make signoff-keybits` | 1.4 | 70 minutes | 23 |
| `make signoff-lp` | 1.5 | 77 minutes | 28 |
| `make release-str8`, `make release-spare`, `make release-keybits` | 1.2, 1.3, 1.4 | 39 minutes, 29 minutes, 37 minutes | 17, 19, 23 |

## Targets and results of release 1.2

Release 1.2 adds key type code 14, `STRING8`: the first eight bytes of a
string, normalized by reversing their bytes so that unsigned order is
byte-wise lexicographic order (see the specification's key types). Release
1.1's RTL, bench and scripts stay as they are; the RTL, model, case
generator and bench changes are patches in [eco/str8](eco/str8) that make
applies to a copy in `build/str8/src`, and the change is three scripted ECO
stages on release 1.1's final databases ([flow/str8](flow/str8)). The
release 1.2 figures come from run 17 in [runs/](runs/), the release 1.1
figures from run 15. Slack is at SS (setup) and FF (hold) with 5% on-chip
variation, in both modes.

| Target | Limit | Partition, 1.1 | Partition, 1.2 | Top, 1.1 | Top, 1.2 |
|---|---|---|---|---|---|
| Clock period | 0.834 ns | 833.3 ps | 833.3 ps | 833.3 ps | 833.3 ps |
| Setup slack, both modes | 0 | +13.2 ps | +14.4 ps | +11.0 ps | +13.2 ps |
| Hold slack, both modes | 0 | +9.6 ps | +9.1 ps | +8.9 ps | +8.8 ps |
| Flat timing, func SS setup / FF hold | 0 | | | +7.9 / +8.9 ps | +7.2 / +8.8 ps |
| Setup at the changed registers (sign-off's extraction) | plan: fold below 40 ps | 56.7 ps | 25.0 ps | 104.4 ps and more | 24.2 ps and more |
| Static IR drop, worst rail | 1.0% / 2.0% | 0.64% | 0.64% | 1.72% | 1.72% |
| SRAM power in the drop analysis | at least 2.25 mW | 3.37 mW each | 3.37 mW each | | |
| Router markers, DRC markers judged | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| LVS, routing, grid, placement, macros | pass | pass | pass | pass | pass |
| Crossings, structure, gate-level bench | pass | pass | pass | pass | pass |
| Equivalence with the patched RTL (`rtl`, `equiv`, `make str8-equiv`) | pass | | pass | | pass |
| Ports, pins, pin order, outline, clock tree against release 1.1 | unchanged | | unchanged | | unchanged, one sink renamed |
| ECO cells added, removed, moved | at most 1,500, 500, 1,000 | | 272, 0, 4 | | 233, 2, 11 |
| Clock slew at TT, skew | 60 ps slew | 28.2 ps, 25.0 ps | 28.2 ps, 25.0 ps | 30.4 ps, 16.8 ps | 30.5 ps, 17.3 ps |
| Outline (die area goal) | 11,737 / 144,500 um2 | 11,737 um2 | 11,737 um2 | 144,342 um2 | 144,342 um2 |
| Utilization | 52% placed | 52.4% placed, 58.4% routed | 59.0% routed (no new placement) | | |
| Channels between partitions | at most 12 um | | | 11.984 um, 11.904 um | unchanged |
| SLVT share (taps left out) | at most 35% | 19.9% placed, 13.4% routed | 13.4% | 20.9% placed | 21.4% |
| Banned instances (xp33, SLVT flops) | 0 | 0 | 0 | 0 | 0 |
| Rows per cycle, slowest lane | at least 0.99 | | | 1.000 | 1.000 |
| Row latency, page decision latency | at most 14, 6 cycles | | | 8, 4 | 8, 4 |
| Mutants caught, all and control; coverage | 85%, 70%; lines and branches | 30/30, 20/20; 100% | 30/30, 20/20; 100% | 29/30, 20/20; 100% | 29/30, 20/20; 100% |
| Faults of the change caught (`scripts/str8_mutants.sh`) | every one | | 9 of 9 | | |
| Scan shift through every chain, four-state reset check | pass | | | 68 chains, 19 outputs | 68 chains, 19 outputs |
| Power at the workload | | 33.1 mW | 33.2 mW | 272.0 mW | 272.8 mW |

The top's surviving mutant is the equivalent one of release 1.1. Utilization
and SLVT of the release 1.1 columns at placement come from run 15; the routed
partition's 58.4% and 13.4% are the floorplan check's reading of release
1.1's final layout in run 17.

## Targets and results of release 1.1, the 1.2 GHz grade

Every figure comes from run 15 in [runs/](runs/), the whole sign-off run of
each configuration on the updated kit and the project's own checks on the
same layouts, from a clean checkout of commit `79e138e`. Slack is at SS
(setup) and FF (hold) with 5% on-chip variation, in both modes.

| Target | Limit | Partition (`mrtf_lane_1200`) | Top (`mrtf_top_1200`) |
|---|---|---|---|
| Clock period | 0.834 ns | 833.3 ps | 833.3 ps |
| Setup slack, both modes | 0 | +13.2 ps | +11.0 ps |
| Hold slack, both modes | 0 | +9.6 ps | +8.9 ps |
| Flat timing across the hierarchy, setup / hold | 0 | | +7.9 / +8.9 ps |
| Static IR drop, worst rail | 1.0% / 2.0% | 0.64% | 1.72% |
| SRAM power in the drop analysis | at least 2.25 mW | 3.37 mW each | each partition at 33.1 mW |
| Router markers, DRC markers judged | 0 | 0, 0 | 0, 0 |
| LVS, routing, grid, placement, macros | pass | pass | pass |
| Crossings, structure, equivalence, gate-level bench | pass | pass | pass |
| Ports, pins, pin order, outline against release 1.0 | unchanged | unchanged | unchanged |
| Clock slew at TT, skew | 60 ps slew | 28.2 ps, 25.0 ps | 30.4 ps, 16.8 ps |
| Outline (die area goal) | 11,737 / 144,500 um2 | 11,737 um2 | 144,342 um2 |
| Utilization, placed | 52% | 52.4% | |
| Channels between partitions | at most 12 um | | 11.984 um, 11.904 um between rows |
| SLVT share (taps left out) | at most 35% | 19.9% | 20.9% |
| Banned instances (xp33, SLVT flops) | 0 | 0 | 0 |
| Rows per cycle, slowest lane | at least 0.99 | | 1.000 |
| Row latency, page decision latency | at most 14, 6 cycles | | 8, 4 |
| Mutants caught, all and control; coverage | 85%, 70%; lines and branches | 30/30, 20/20; 100% | 29/30 (the survivor is equivalent), 20/20; 100% |
| Scan shift through every chain, four-state reset check | pass | | 68 chains, 19 outputs |
| Power at the workload | | 33.1 mW | 272.0 mW |
| Placed instances without taps | about 220,000 | 26,946 | 18,436 of its own |

## Targets and results of release 1.0

Every figure comes from the release run of commit `1b473e7` (runs 11 and 12
in [runs/](runs/)), and run 16 gave the same figures on the release 1.1
commit: the whole sign-off run of each configuration, before the ECO on the
installed kit and after it on the updated kit, and the project's own checks
on the same layouts. Slack is at SS (setup) and FF (hold) with 5%
on-chip variation, in both modes.

| Target | Limit | Partition | Partition after ECO | Top | Top after ECO |
|---|---|---|---|---|---|
| Clock period | 0.938 ns | 937.5 ps | 937.5 ps | 937.5 ps | 937.5 ps |
| Setup slack, both modes | 0 | +46.8 ps | +42.3 ps | +58.6 ps | +55.4 ps |
| Hold slack, both modes | 0 | +11.0 ps | +11.2 ps | +8.5 ps | +6.4 ps |
| Flat timing across the hierarchy, setup / hold | 0 | | | +47.0 / +8.5 ps | +46.5 / +6.4 ps |
| Static IR drop, worst rail | 1.0% / 2.0% | 0.58% | 0.58% | 1.53% | 1.53% |
| Router markers, DRC markers judged | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| LVS, routing, grid, placement, macros | pass | pass | pass | pass | pass |
| Crossings, structure, equivalence, gate-level bench | pass | pass | pass | pass | pass |
| Clock slew at TT, skew | 60 ps slew | 36.8 ps, 21.4 ps | 37.8 ps, 21.7 ps | 35.3 ps, 42.0 ps | 35.9 ps, 42.1 ps |
| Outline (die area goal) | 11,737 / 144,500 um2 | 11,737 um2 | 11,737 um2 | 144,342 um2 | 144,342 um2 |
| Utilization, placed / after the tree / routed | 52% | 51.7% / 55.3% / 57.5% | 57.5% routed | | |
| Channels between partitions | at most 12 um | | | 11.984 um, 11.904 um between rows | unchanged |
| SLVT share | at most 35% | 7.9% | 7.9% | 13.9% | 13.9% |
| Banned instances (xp33, SLVT flops) | 0 | 0 | 0 | 0 | 0 |
| Rows per cycle, slowest lane | at least 0.99 | | | 1.000 | 1.000 |
| Row latency, page decision latency | at most 14, 6 cycles | | | 8, 4 | 8, 4 |
| Mutants caught, all and control; coverage | 85%, 70%; lines and branches | 30/30, 20/20; 100% | 30/30, 20/20; 100% | 29/30 (the survivor is equivalent), 20/20; 100% | the same |
| Scan shift through every chain, four-state reset check | pass | | | 68 chains, 19 outputs | 68 chains, 19 outputs |
| Power at the workload | | 29.6 mW | 29.6 mW | 241.8 mW | 242.4 mW |
| Placed instances without taps | about 220,000 | 26,206 | 26,206 | 226,540 with the eight partitions | 226,540 |

## Status

Closed:

- Release 1.5, the low-power version: an SRAM clock gate of its own for
  each SRAM (`ICGx5` in `sram_clock_gate`) enabled by the register of its
  `ce_in`, slice enables decoded beside the block address, and clock gates
  on the result FIFO's slots and the remaining-rows register, each change
  with its measured saving (run 27); the partition built from synthesis in
  release 1.4's footprint with a clock tree step of its own that keeps each
  SRAM on its gate in the place of release 1.4's leaf copy and holds the
  registers' mean latency within 2 ps of release 1.4's at SS and FF (-0.9
  and -1.7 ps); release 1.3's spare islands held to the spare check;
  `SIGNOFF PASS` for `mrtf_lane_lp` at 16.84 mW, 141.9 mW for the block,
  both drop configurations within their limits, every own check passing,
  the SRAM clock bench on the RTL and the final netlist with its self-tests,
  the four faults of the change caught, the proofs of the final netlists and
  of release 1.5's RTL against release 1.4's as far as the checker decides
  (run 29); the specification's power at the workload, the integration
  notes' release 1.5 section, the design review's L1 to L3, release 1.5's
  hand-off target, and CI's low-power configurations, SRAM clock bench and
  faults.
- Release 1.4's review finding on its top's `[frozen]` items was tried:
  release 1.3's top database as the start stops the command on reading it
  (the layout tool writes a newer database schema), so the `tool:` rows
  stay, with that result in their reason (run 27).
- Release 1.4, bits per key from 1 by a metal-only ECO: the specification's
  bits per key by release with the blocked filter's false-positive figures
  and the clamp from spares, the interface's field by release, the
  integration notes' release 1.4 section (using `k` below 4, telling a
  release 1.4 part by a test filter, a release 1.3 driver on release 1.4,
  the spares used and left, the masks), the design review's K1 to K4; the
  RTL, model, case and bench patches with two new runs, each of the change's
  four faults caught and the new runs failing on release 1.3's logic; the
  keybits stage on release 1.3's final partition (four spares of island 09,
  no cell added, moved, resized or removed, 13 nets rerouted on M2 and M3,
  six masks changed, hold at the changed endpoints +29.1 ps or more at FF);
  `SIGNOFF PASS` for `mrtf_lane_keybits` with every own check passing, the
  spare check with the list of used spares, the proofs of both levels'
  netlists against the patched RTL and of release 1.3's partition netlist as
  different, and the worst paths within 3 ps of release 1.3's (run 23).
  The hand-off gains release 1.4's views and spare tables, and CI runs the
  patched model, both keybits configurations' lock, design and bench parts,
  the change's faults and the splice cases.
- The floorplan check's spare-flop rule has a check (`spare_flops`) and
  three bad-input cases of its own in the self-test that CI runs.
- Run 17's untraced 0.7 ps of flat setup is traced to the input budgets'
  reference register and two small coupling changes (run 23's record).
- Release 1.3, spare cells for metal-only fixes: the specification's spare
  cells (mix, count, placement rule, flop clocking), the integration notes
  (the spare table, using a spare in a fix, what a metal-only fix must
  keep), the design review's SP1 to SP5; the free runs of release 1.2
  measured; 27 islands (405 spares) in the partition and 19 (285) at the top,
  every register within 20 um of an island; the tie nets routed with every
  other net held as special wiring and only their wiring spliced in; no cell
  moved, resized or removed, the wires from M4 up unchanged, and only the tie
  nets rerouted; `SIGNOFF PASS` for `mrtf_lane_spare` and `mrtf_top_spare`
  with every own check passing, the spare check and its self-test included,
  equivalence with the patched RTL with the spares present, and the worst
  paths traced against release 1.2 (run 19). Releases 1.1 and 1.2's
  targets pass on the release 1.3 commit with their recorded figures (runs
  21 and 20). The hand-off gains release
  1.3's views and spare tables, and CI runs the splice cases and the lock and
  design parts of both spare configurations.
- Release 1.2, the `STRING8` key type by ECO: the specification, interface,
  integration notes (type codes by release, choosing `STRING8`) and design
  review (E1 to E5); the RTL, model, case and bench patches with two new
  runs; the ECO of both levels within its goals; `SIGNOFF PASS` for
  `mrtf_lane_str8` and `mrtf_top_str8` with every own check passing,
  including four equivalence proofs against the patched RTL, and the release
  bars (run 17). Release 1.1's `make signoff-1200` passes on the release
  1.2 commit with its recorded figures (run 18). CI applies the patches and runs the model tests and the
  bench checks of both release 1.2 configurations, and the 1.2 GHz grade's
  early runs.
- Specification, interface and design review (cases R1 to R10, S1 to S4,
  C1 to C8 for the changed floorplan and clock plan, and G1 to G5 for the
  1.2 GHz grade), the reference model, and a self-checking testbench of
  twelve runs.
- The 1.2 GHz grade: release 1.0's RTL closed at 833.3 ps on the updated kit
  with no RTL change and no skew on purpose, in release 1.0's footprint
  (runs 13 and 14). `SIGNOFF PASS` for `mrtf_lane_1200` and `mrtf_top_1200`
  in one `make signoff-1200` from a clean checkout of commit `79e138e`, with
  every own check passing: flat timing in both modes at SS and FF, scan shift
  through all 68 chains, the four-state reset check, the floorplan,
  utilization, channel and SLVT checks, and the banned-cell count (run 15).
- The grade's hand-off views (`make handoff`), and what differs between the
  grades, in the integration notes.
- RTL of both levels at full size, eight lanes, frozen at commit `5f20dd3`.
- Both levels at their area goals, with the top's clock trunk, the port
  budget split, hold repaired in both modes, the top's grid fed from its own
  straps, and no M4 spacing fault at the SRAM pins (runs 7 to 10).
- Release 1.0: `SIGNOFF PASS` for `mrtf_lane`, `mrtf_top`, `mrtf_lane_eco`
  and `mrtf_top_eco` in one whole run from a clean checkout of commit
  `1b473e7` (run 12) and again of the release 1.1 commit `e753f2f` (run
  16), with every own check passing before and after the ECO: flat
  timing in both modes at SS and FF, scan shift through all 68 chains, the
  four-state reset check, the floorplan, utilization, channel and SLVT checks,
  and the banned-cell count.
- The kit update ECO: no banned instance at any level, setup back to its
  pre-update slack, ports, pins, pin order, outline, logic and clock tree
  unchanged (run 11).
- The hand-off views of both levels before and after the ECO
  (`make handoff`), described in the integration notes.
- [signoff/pending](signoff/pending) holds only the `tool:` rows of
  `mrtf_top_keybits` and `mrtf_top_lp` (see below); every other
  configuration has no open item.

Open, and what the figures rest on:

- `mrtf_top_lp` is `SIGNOFF OPEN` for the same reason as `mrtf_top_keybits`
  below: its layout is release 1.4's byte for byte, and its `[frozen]` table
  and the four size goals stand in [signoff/pending](signoff/pending) with a
  `tool:` reason and the byte comparison of `make lp-top` in their place.
  Its power, bench and area goals are judged and met. The partition's
  release bars pass (run 29b); the top's would fail on those rows, and were
  not run.
- Releases 1.0 to 1.4's targets have not yet been run from a clean checkout
  of the release 1.5 commit; release 1.3's has not been run on the release
  1.4 commit either. Run 29 rebuilt release 1.4's layouts (and so releases
  1.1 to 1.3's) with their own stages, and release 1.4's final partition and
  top DEF were the same byte for byte as in run 23's build. Release 1.5
  changes `mk/grade.mk` (a new grade setting) and the tools include (the
  partition's RTL list may come from the grade), which leave the earlier
  releases' commands as they were.
- Release 1.5's RTL against release 1.4's: the checker proves the
  alignment and the result FIFO equivalent and finds the lane different at an
  SRAM clock pin, as it must be; the Bloom unit with the SRAM model gets no
  answer within 1,800 s, so the lane's outputs rest on the testbench, the
  SRAM clock bench and the proofs of each netlist against release 1.5's own
  RTL.
- The top's own hold fell from +8.8 to +3.9 ps, because the new partition's
  views ask up to 24 ps more hold at some inputs; flat timing, which times
  the real wires, reads +8.5 ps (run 29b).
- Run 29's steps after the top's sign-off could not write their results
  when the disk filled, and ran again in the same checkout (run 29b); a
  whole run of `make signoff-lp` without that break is run 28 on the commit
  before the drop fix, whose other figures run 29 repeats.
- The partition's full-rate drop configuration adds 3.37 mW to each SRAM's
  own power, more than the requirement asks; the top's gives each lane
  release 1.4's partition power (run 28 first gave the top each lane's
  partition drop figure, 43.9 mW, and failed at 2.27%).
- The top's mutant draw left two survivors on release 1.5's lines: one is
  caught by the SRAM clock bench and stands as a fault of the change, and the
  other is equivalent by the argument in run 27's record (28 of 30 caught).

- `mrtf_top_keybits` is `SIGNOFF OPEN`: the top's layout is release 1.3's
  byte for byte, and the sign-off command refuses a `[frozen]` start that is
  the final layout itself, so the top's `[frozen]` table and goals are not
  judged by it. Both stand in [signoff/pending](signoff/pending) with a
  `tool:` reason; the keybits stage writes the top's DEF and netlist from
  release 1.3's database with the new partition abstract and compares them
  with release 1.3's byte for byte, and `make keybits-top-selftest` shows that
  comparison failing on a copy with one wire moved. For the same reason
  `make release-keybits` fails the top's release bars on those two rows only.
- Release 1.3's target (`make signoff-spare`, about an hour) has not yet
  been recorded from a clean checkout of the release 1.4 commit; releases
  1.0, 1.1 and 1.2's passed on it (runs 24 to 26). Run 23 itself rebuilt
  release 1.3's layouts with release 1.3's stage and read their slack and
  flat timing again, with release 1.3's figures. Release
  1.4 adds its own files, a `use` column to the spare check's table that
  appears only with a list of used spares, and the `spare_flops` check to the
  floorplan check, which passes on release 1.3's layouts.
- Release 1.0's target was not recorded on the release 1.2 or 1.3 commits;
  it passed on release 1.1's (run 16) and release 1.4's (run 24).
- The spare islands' coverage rests on the 20 um rule from each island's
  centre; the worst registers lie at 19.88 um (partition) and 19.58 um (top).
  The spare table's ungated leaf nets at the top are traced through the clock
  mux, which the check takes as a plain cell.
- The sign-off command's mutant draw put no mutant on release 1.2's changed
  lines, nor on release 1.4's clamp (run 23); the nine faults of
  `scripts/str8_mutants.sh` and the four of `scripts/keybits_faults.sh` stand
  in for them. The fault "above 8 not lowered" gives the same mask at the
  ports and is left to the register-level proofs (design review K1).
- After the ECO, 63 of the partition's 256 key registers and 15 of the
  top's 64 broadcast registers have under 40 ps of setup slack (worst 25.0
  and 24.2 ps, against 56.7 and 104.4 ps in release 1.1). Each level's worst
  path lies elsewhere (run 17).
- The top's equivalence proof runs with its control rule off (two clocks),
  so glitches and crossings at the top are left to the sign-off command's
  crossings check.
- The top's one surviving mutant is equivalent; the argument stands in
  [tb/README.rst](tb/README.rst), and the top catches 29 of 30.
- Every SRAM timing figure rests on the macro's typical-only view, derated
  by 10%, and is an estimate.
- The sign-off command's DRC judges sampled windows (36 of 132 in the
  partition, 297 of 1,482 at the top). The kit's deck ran on the whole
  partition GDS once, in tiles (run 9), and never on every window of the top.
- The balance between the top's and the partitions' registers is set at SS.
  Hold at FF keeps 6.4 ps at release 1.0's top after the ECO and in flat
  timing, and 8.9 ps in the 1.2 GHz grade.
- The top's share of the partition's output paths is mostly hold buffers,
  and grew to 291 ps on the grade's final layouts against the 260 ps that the
  partition's output budgets allow. The partition keeps 49.8 to 58.6 ps on
  those outputs, and the top's and the flat timing hold the whole paths (run
  14).

The constraints set no `set_max_transition -clock_path`, so no clock-path
slew check of the project's own is needed; the sign-off command holds the
clock-pin slew at TT.

## Using the repository

You need the sign-off command `signoff`, the open tools (OpenROAD, OpenSTA,
KLayout, Verilator, Python 3) and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst). The build
folder `build/` may be a link to a cache folder.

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
| `make handoff` | the hand-off views of both levels: release 1.0 before and after the ECO, the 1.2 GHz grade, release 1.2, and releases 1.3 and 1.4 with their spare tables, in `build/handoff` |
| `make signoff-1066` | release 1.0: both levels to GDS before and after the ECO, the four sign-off runs and every own check |
| `make signoff-1200` | the 1.2 GHz grade: release 1.0's start databases, both levels to GDS on the updated kit, the two sign-off runs and every own check |
| `make signoff-str8` | release 1.2: release 1.1's databases, the ECO of both levels, its proofs, the two sign-off runs and every own check |
| `make signoff-spare` | release 1.3: release 1.2's databases, the spare stage of both levels, the spare check, the proofs, the two sign-off runs, every own check and the table of worst paths before and after |
| `make signoff-keybits` | release 1.4: release 1.3's databases, the keybits stage (the clamp from spares), its mask comparison, changed endpoints and spare check, the bench faults of the change, the proofs, the two sign-off runs, every own check and the table of worst paths before and after |
| `make signoff` | all five of the above, one after the other (`SIGNOFF_FLAGS=--record` records their figures) |
| `make release-1066`, `make release-1200`, `make release-str8`, `make release-spare`, `make release-keybits`, `make release` | the release bars of each release, or all, once their figures are recorded |
| `make str8-src`, `make str8-model`, `make str8-bench` | release 1.2's patched copy with its cases, its model tests, and its bench checks |
| `make str8-eco`, `make str8-equiv`, `make str8-endpoints`, `make str8-pictures` | release 1.2's ECO to GDS, its proofs, the slack at the changed registers, and its pictures |
| `make spare`, `make spare-check`, `make spare-equiv`, `make spare-paths`, `make spare-pictures` | release 1.3's spare stage to GDS, its spare check, proofs, table of worst paths and pictures |
| `make keybits-src`, `make keybits-model`, `make keybits-bench`, `make keybits-faults` | release 1.4's patched copy with its cases, its model tests, its bench checks and the change's faults |
| `make keybits`, `make keybits-check`, `make keybits-equiv`, `make keybits-endpoints`, `make keybits-paths`, `make keybits-picture` | release 1.4's stage to GDS with its mask comparison, the spare check with the used spares, proofs, changed endpoints, table of worst paths and picture |
| `make GRADE=1200 TARGET` | any build or check target above on the 1.2 GHz grade, in `build/g1200` |

Each layout stage saves a database and is skipped when the content of its
inputs has not changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `sim/` | RTL of both levels; the project's model of the SRAM |
| `model/`, `tests/cases/`, `tb/` | reference model, generated cases, testbench |
| `constraints/` | SDC by level and mode; `constraints/1200/` for the 1.2 GHz grade |
| `flow/` | layout, ECO and hand-off scripts of both levels; `flow/str8/` for release 1.2's ECO, `flow/spare/` for release 1.3's spare stage, `flow/keybits/` for release 1.4's |
| `eco/` | the patches to the RTL, model, case generator and bench: `eco/str8/` for release 1.2, `eco/keybits/` for release 1.4 on top of them |
| `tools/` | tool commands, synthesis scripts and tool notes |
| `signoff/`, `designs/` | sign-off configurations, limits and design descriptions |
| `scripts/`, `mk/` | the project's own checks, the kit update and build helpers |
| `runs/` | table and records of the runs |

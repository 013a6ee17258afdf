# Jewelweed-LSF

Jewelweed-LSF is the low-signal projection filter of one detector sector of a
multislice CT data-acquisition concentrator. It takes 256 channels by 64 rows
per view as four 20-bit counts per beat, filters every sample over a
neighborhood chosen from its estimated noise (the sample, its 3x3 window, or
the window and the previous view's center), converts the result to
-ln(I/I0) and sends four 16-bit values per beat. It is built in IHP SG13G2
for 128 MHz as a top level (`lsf_top`) with four identical hardened
partitions (`lsf_part`) and 16 SRAMs.

![Top level as routed](runs/lsf_top_small.png)

Release 1.3 is in progress and not signed off. It moves SAT_COUNT (register
0x0006, the number of values of 0xFFFF sent since the last VIEW;
specification, section 9; interface, sections 4 and 5) from the ECO patch of
release 1.2 into the RTL, bench, cases and model, and rebuilds both levels
with the clock structure of the plan: the partition's clock pin at the
middle of its spine edge with one input buffer, a bank branch and a tree
balanced on its routed wires, and at the top a buffered feed to the die's
centre, two equal arms that end between the partition pins, and local trees
aimed at the partitions' mean flop arrival (`doc/implementation.rst`,
section 5; review rows DR-20 to DR-22). Run respin-1 built the new sources
with the release 1.2 scripts and ran one `make signoff`: every own check
passed, and sign-off failed only on the new clock-power goals and the run
table (`runs/respin_1.rst`). The clock work is recorded in runs clock-7,
clock-8, clock-top-1, clock-top-2 and clock-top-3. Both levels with the new
structure were built together in run integrate-1 but have not been signed
off. The spread of flop arrivals stays over the plan's 150 ps at both levels
(`signoff/pending`).

Release 1.2 is commit 04d67d2, of 2026-12-24 (run release-4). It added
SAT_COUNT as a functional ECO on the top's routed database of release 1.1,
with a sign-off level of its own, `lsf_top_eco`. Release 1.1 is commit
fd39197, of 2026-12-23 (run release-3). Each builds from its own commit
with `make` (release 1.2's ECO with `make lsf_top_eco-gds` after
`make eco-src`), and its README gives its figures and targets.

## Targets and results

The table below compares the targets of the specification with the figures
of run release-3 (release 1.1, commit fd39197) and run release-4 (release
1.2, commit 04d67d2), from `runs/README.rst`, `runs/release_3.rst`,
`runs/release_4.rst`, `runs/own_checks.txt` and `runs/power_figures.txt`.
"Same" marks a figure that release 1.2 leaves unchanged. Figures of release
1.3 so far are given below the table.

| Target | Limit | Release 1.1 (release-3) | Release 1.2 (release-4) |
|---|---|---|---|
| Power at the workload, partition | goal 22.4 mW | 20.09 mW | same |
| Power at the workload, in all | goal 114.0 mW | 105.66 mW | 105.80 mW |
| Clock power (sign-off's clock group) | a quarter off (plan) | 5.05 mW partition, 3.79 mW top | 5.05 mW partition, 3.83 mW top |
| Core clock 128 MHz, setup at the slow corner | >= 0 | +0.217 ns partition, +0.355 ns top | +0.217 ns partition, +0.145 ns top |
| Hold at the fast corner | >= 0 | +0.094 ns partition, +0.069 ns top | same |
| Flat timing across the hierarchy | >= 0, every mode, slow and fast | +0.215 ns setup, +0.069 ns hold | same |
| Slack with metal fill (own check) | >= 0 | +0.087 ns partition, +0.189 ns top | +0.087 ns partition, +0.067 ns top |
| View throughput | <= 4,200 cycles | 4,128 cycles | same |
| Window-to-output latency | <= 28 cycles | 23 cycles | same |
| Cells added by the ECO | goal 800 (1.2) | none | 517 added, 189 removed, none moved or resized, 1,443 nets rerouted |
| Partition cells | 54,000 (estimate 27,000) | 26,020 synthesized, 34,308 placed | same |
| Top cells | 48,000 (estimate 24,000) | 13,984 synthesized, 19,454 placed | 14,062 synthesized, 19,807 placed |
| Partition utilization | 58% at sizing | 56.9% of the frozen rows, 64.2% final | same |
| Channels between partitions | <= 50 um | 40.32 um | same |
| Die outline | 4:3, frozen at RTL freeze | 3451.20 x 2589.30 um; partition 1644.96 x 1035.72 um | same, with ports, pins and placement held by sign-off's frozen check |
| Router DRC, antennas | 0 | 0 and 0 at both levels | same at all three |
| DRC, density and LVS | clean | pass at both levels, density at the top | same at all three |
| Static IR drop at workload | 0.6% partition, 1.0% top | 0.019% / 0.015% partition, 0.259% / 0.252% top (VDD / VSS) | 0.260% / 0.252% top |
| Static IR drop at 1.25 times peak, both levels | <= 2% per rail | 0.347% VDD, 0.334% VSS | 0.349% VDD, 0.334% VSS |
| Current density at 1.25 times peak | < 70% of DC limit | 31.3% worst wire (top Metal1), 8.1% worst via (TopVia1) | 31.4% wire, 8.1% via |
| Tap currents at peak | reported | 11.65 to 23.20 mA a tap, 88.05 mA a rail | 11.66 to 23.23 mA a tap, 88.17 mA a rail |
| Coverage, lines and branches | >= 90% | 100% / 99.5% partition, 99.2% / 98.8% top | 99.2% / 98.9% on the patched top |
| Mutants caught | 85% all, 70% control | 27/30 and 18/20 partition, 27/30 and 19/20 top | 27/30 and 19/20 on the patched top |
| Scan chains | <= 2,500 flops, all flops on chains | 16 chains, all 28,774 flops | 16 chains, all 28,795 flops, chain 13 at 1,362 |
| Memory BIST on the final netlists | all 16 SRAMs pass | signatures 0x3F6FF118 a partition, 0x91DE3D48 the tables | same |
| Control outputs after reset | never unknown | 0 unknown samples | same |
| Hand-off views | load and time as sign-off | all 6 mode and corner runs of the top within 0.1 ps | all 6 mode and corner runs of the ECO's top within 0.1 ps |
| Clock spread within a level | < 150 ps (plan) | 0.331 ns partition, 0.303 ns top (pending) | 0.331 ns partition, 0.296 ns top (pending) |
| Sign-off | SIGNOFF PASS, `--release` | PASS at both levels, `--release` and lock pass | PASS at all three levels, `--release` of the ECO level and lock pass |

The table below gives the clock figures of release 1.3 from the runs that
made them. Run integrate-1 built both levels with the new structure from a
clean clone of commit 3584ed4 and ran only the clock-tree check on them
(`runs/integrate_1.rst`). Run clock-top-2 rebuilt the top of that build with
its registers balanced again on their routed wires (`runs/clock_top_2.rst`),
and run clock-top-3 rebuilt the top of a clean build of commit 3d0b8ea with
fewer delay chains and smaller tree cells (`runs/clock_top_3.rst`).

| Figure | Target (plan) | Release 1.2 | Release 1.3 so far |
|---|---|---|---|
| Spread of flop arrivals, slow | <= 0.150 ns | 0.331 ns partition, 0.296 ns top | 0.249 ns partition (integrate-1), 0.139 ns top (clock-top-2), 0.212 ns top (clock-top-3, pending) |
| Insertion delay to flops, slow | lower | 2.71 to 3.04 ns partition, 4.37 to 4.68 ns top | 1.89 to 2.14 ns partition (integrate-1), 3.14 to 3.35 ns top (clock-top-3) |
| Four partition pins' arrivals | within 0.030 ns | not measured | 0.004 ns slow, 0.004 ns fast (clock-top-3) |
| Partitions' flops against the top's, mean | within 0.050 ns | -0.018 ns slow, +0.011 ns fast | -0.012 ns slow, +0.029 ns fast in flat timing (clock-top-3) |
| Partition clk pin, slow view | <= 0.10 pF | 0.542 pF | 0.023 pF (clock-7) |
| Clock power, power at the workload, partition | no higher | 5.05 mW, 20.09 mW | 4.94 mW, 19.97 mW (clock-7, partition sign-off PASS) |
| Clock power of the top | no higher | 3.83 mW | 3.76 mW (clock-top-3) |
| Hold cells | only at ends under the margin | 1,086 partition | 176 partition (clock-7), 374 top (clock-top-3) |

## Status

Closed in release 1.3 so far:

* SAT_COUNT is part of the RTL, bench, cases, model, specification and
  interface, and `signoff lock` passes. The ECO level, its patches and its
  steps have left the build, and CI runs without them.
* A case (`sat_carry`) reads the count after every bit has carried, and
  catches all 81 adder faults tried, bit 9 included. Sign-off's mutants on
  the new RTL leave no survivor in the count's logic (`runs/bench_13.rst`).
* The partition's pins are placed by a written rule, the clock pin at the
  middle of the spine edge, and the floorplan check holds it there.
* The partition's clock input buffer, bank branch, clock layers and balance
  on routed wires, and hold repair only at ends under the margin at both
  levels (runs clock-7, clock-8, clock-top-1).
* The top's registers balanced again on their routed wires and trimmed on
  the repaired ones, against the partitions' mean flop with the stub's
  slew counted, so the top's spread and the flat offset met the plan
  (run clock-top-2).
* The top's clock power within release 1.2's 3.83 mW: 3.76 mW, with one
  delay chain for the ungated registers of each tap and tree cells at the
  smallest size within the slew aim, and larger ones only on late branches
  (run clock-top-3).
* The top's clock feed, arms, stubs above Metal4 over the log tables
  (`scripts/check_trunk.py`), and local trees aimed at the partitions'
  mean arrival, with a picture of the tree (`runs/lsf_top_clock.png`).
* The clock-tree check measures the plan's figures and fails above its
  targets, and each figure fails on a spoiled input (`make
  clock-tree-spoiled`; verification plan, section 9.1). A miss with a row
  in `signoff/pending` is reported as open.
* Review rows DR-20 to DR-22 (`doc/design_review.rst`, section 8).

Open:

* Release 1.3 is not signed off. Both levels with the new clock structure
  were built together once (run integrate-1), with positive slack in the
  flow's final reports, but no sign-off run, `--release` run, hand-off check
  or single `make signoff` of release 1.3 has been run.
* The spread of flop arrivals is 0.249 ns in the partition against 150 ps
  (`signoff/pending`, `clock_skew`). The top's was 0.139 ns in run
  clock-top-2, but 0.323 ns on a clean build of commit 3d0b8ea and
  0.212 ns in run clock-top-3, where the deepest gated trees arrive after
  the routed balance's window. The flat offset is within 0.050 ns at both
  corners (run clock-top-3).
* The integration notes do not yet give the new clk pin capacitance and the
  top's insertion at its port registers of a release 1.3 build.
* Further recovery priced in run breakdown-1 was not made (sorter, variance
  and window flops outside the gated groups).
* No input can produce 0xFFFF by rounding overflow, and the flags and sum in
  the drain cannot be told apart at the ports (review row DR-17).
* Mutant survivors of release 1.1 stay listed with their reasons
  (verification plan).
* The fill-timing check grounds the fill, and the kit's stricter antenna deck
  missed a planted violation (`runs/antenna.rst`).

## Building and testing

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under
`$PDK_ROOT` and the tools named in `tools/README.rst`, which also says which
tool runs each step. `build/` holds every result and can be a link to a
cache folder.

* Test command (CI): `.ci/run`. It runs `make ci`: the lock, design, bench,
  coverage and mutant checks at both levels, the flow of both levels
  through routing and GDS, the early sign-off on each placed level, the
  equivalence check of both final netlists, the floorplan check, and the
  slack and router checks.
* `make signoff`: every level to GDS, the sign-off command on each (the
  partition first), then the own checks `scan-shift`, `reset-xcheck`,
  `gate-mbist`, `flat-timing`, `clock-tree`, `clock-tree-spoiled`,
  `floorplan-figures`, `power-figures` and `fill-timing`. It runs outside
  CI.
* `make lsf_part`, `make lsf_top`: one level through placement, its picture
  and its early sign-off. Stages: `LEVEL-synth`, `-floorplan`, `-scan`,
  `-place`, `-clock`, `-global`, `-route`, `-eco`, `-final`, `-gds`,
  `-image`, `-picture`, `-early`, `-equiv`; `lsf_part-views` writes the
  partition's abstract and timing views.
* `make handoff`: the hand-off views of both levels from their final
  layouts, under `build/handoff-1.3/LEVEL/` (`runs/handoff.rst`). For each level it writes
  `LEVEL.gds`, the abstract `LEVEL.lef`, the netlists `LEVEL.v` and
  `LEVEL.pg.v` (with supply pins), `LEVEL_slow.lib`, `_typ.lib` and
  `_fast.lib`, `LEVEL_slow.spef`, `_typ.spef` and `_fast.spef` at sign-off's
  extraction corners, and stand-alone constraints `LEVEL.MODE.CORNER.sdc`
  for func, shift and mbist at each corner. `MANIFEST.txt` gives the
  commit, tree state and run name (`HANDOFF_RUN`) and the hash of every
  file.
* `make check-handoff`: the top's views timed afresh in every mode at slow
  and fast, within 10 ps of a sign-off run of the same layout: the one that
  `HANDOFF_SIGNOFF` names, else the whole run under `build/signoff/` or an
  earlier slack run whose input hashes match, else a new slack run.
* `make density-figures`: the density of every counted layer of both
  filled GDS (`runs/density.rst`).
* `make power-breakdown`: power of both levels by cell kind and unit, with
  the planned gating and clock tree priced, from `build/signoff` or the
  folder that `SIGNOFF_DIR` names (`runs/power_breakdown.rst`).
* `make fill-timing`: slack of both levels in every mode at slow and fast,
  extracted with and without their metal fill (`runs/fill_timing.rst`).
* Negative runs of the own checks: `make scan-shift-broken
  scan-shift-gate-broken reset-xcheck-broken gate-mbist-fault
  power-figures-bad check-handoff-spoiled density-figures-bad
  power-breakdown-bad fill-timing-spoiled`. The last fails by design,
  since one of its spoiled inputs is not caught.
* `make unit`: the unit benches under `tb/unit/`.
* `make planted-fault`: memory BIST on the top with a stuck bit planted in
  one bank, which must be reported.
* `python3 model/gen_cases.py`: writes the test cases again.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench, unit benches, planted-fault, scan and netlist benches |
| `model/` | reference model and case generator |
| `tests/cases/` | generated stimulus and expected output |
| `constraints/` | SDCs by mode for both levels |
| `flow/` | floorplan, grid, scan, placement, clock, routing and ECO scripts |
| `scripts/` | the own checks, the floorplan check and the sorter generator |
| `mk/` | make rules of the own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tools/` | tool command lines, synthesis script, hooks, versions |
| `doc/` | specification, interface, review, verification, implementation |
| `runs/` | run table, run records and pictures |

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

Release 1.2 is commit 04d67d2, of 2026-12-24. It adds one read-only
register, SAT_COUNT at 0x0006, the number of values of 0xFFFF sent since the
last VIEW (specification, section 9; interface, sections 4 and 5), as a
functional ECO on the top's routed database of release 1.1. The released
RTL, constraints and layout scripts are unchanged, so make still builds
release 1.1 exactly. The change stands as patches in `eco/`, and the ECO is
a chain of scripted layout stages from a copy of the top's 1.1 final
database, with a sign-off configuration of its own, `lsf_top_eco`, whose
frozen table holds ports, pins, outline and the placement of every start
cell (`doc/implementation.rst`, section 13; `runs/eco_1.rst`). The
partition is that of release 1.1. Run release-4 built every level from a
clean checkout and ran sign-off and every own check on all three levels
(`runs/release_4.rst`). It gave SIGNOFF PASS for the partition (30
checks), the top of release 1.1 (31) and the ECO level (32), all 18 steps of
`make signoff` passed, the own checks of both releases included, in two
make sessions side by side that split the steps of the two releases, and no
stage was made again behind them (`runs/rebuild_1.rst`). `signoff run
signoff/lsf_top_eco.toml --release`, `make handoff check-handoff
RELEASE=1.2` and `signoff lock` passed on the same build.
Commits after 04d67d2 change the early sign-off rule of the ECO level in
CI, add its pictures, and hold documents and records; none changes a layout
source.

Release 1.1 is commit fd39197, of 2026-12-23 (run release-3). It draws 26%
less power at the peak workload than release 1.0 (commit 10e56cb), with
clock gates on the register groups that hold their value and clock trees
built again from their sinks (`runs/gating_1.rst`, `runs/clock_4.rst` to
`clock_6.rst`, `runs/power_breakdown.rst`). The spread of clock arrivals
within a level stays over the plan's 150 ps and is listed in
`signoff/pending`.

## Targets and results

The table below compares the targets of the specification with the figures
of run release-3 (release 1.1, commit fd39197) and run release-4 (release
1.2, commit 04d67d2), from `runs/README.rst`, `runs/release_3.rst`,
`runs/release_4.rst`, `runs/own_checks.txt` and `runs/power_figures.txt`.
"Same" marks a figure that release 1.2 leaves unchanged. The partition is the
same layout in both. Bench figures come from the workload run of the
top-level testbench in the same sign-off runs.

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

## Status

Closed in release 1.2:

* SAT_COUNT at 0x0006 as a functional ECO of the top, specified in the
  specification (sections 7 and 9) and the interface (sections 4 and 5),
  with review rows DR-16 to DR-19 (`doc/design_review.rst`, section 7). Its
  flags and sum run on the free-running clock and join the drain, and the
  count has a gate of its own.
* The ECO as a scripted chain of layout stages on a copy of the top's 1.1
  database (`flow/lsf_top_eco/`, `runs/eco_1.rst`): only the changed cones
  are synthesized and tied to existing nets, fill comes out where the new
  cells go, every start cell stays locked, new leaf buffers sit on ungated
  branches with no leaf over 8 sinks, the 21 new flops join chain 13, and
  routing, repair, antennas, fill and extraction follow. The final netlist
  is proved equal to the patched RTL, and sign-off's frozen check holds
  ports, pins, pin order, outline and the placement of every start cell.
* Tests of SAT_COUNT in the patched testbench, each seen to fail on a
  spoiled copy of the patched RTL, and coverage and mutants on the patched
  RTL (verification plan, section 10; `runs/bench_eco.rst`).
* A build that repeats: after a full build, `make -n` of every sign-off,
  own-check and hand-off target lists no synthesis or layout stage, and
  `make signoff` redid none (`runs/rebuild_1.rst`). The partition's slow
  view no longer writes and moves aside the LEF that the top reads, which
  left it missing after any rerun of the views and laid the top out again in
  the next make session.
* `make check-handoff` finds the sign-off run that it compares with, by the
  input hashes in its report, or runs one, and `RELEASE=1.2` builds and
  checks the views of release 1.2 (`runs/handoff_2.rst`).
* The cause of the partition's clk pin capacitance (0.542 pF at slow in
  release 1.1's view) is given in the integration notes, section 5
  (`runs/clk_pin_cap.rst`).

Closed in releases 1.0 and 1.1 and kept: the specification, interface
datasheet, review table, verification plan, implementation and integration
notes; the reference model and test cases; the full RTL; the top-level
testbench; clock gates for every register group that holds its value; both
levels to GDS with fill; the power grid; timing with the metal fill; flat
timing across the hierarchy; the hand-off views; and the own checks, each
seen to fail on a spoiled input.

Open:

* The spread of clock arrivals within a level is 0.331 ns (partition), 0.303
  ns (top of release 1.1) and 0.296 ns (top of release 1.2) against the
  plan's 150 ps (`signoff/pending`). Sign-off's clock and slack checks pass.
* The partition's hold repair still pads ends that meet the margin. Its
  delay cells were not examined, and release 1.2 leaves the partition as
  released.
* Further recovery priced in run breakdown-1 was not made: flops that never
  change at the workload outside the gated groups still take 3.28 mW in a
  partition's sorter, 2.03 mW in its variance unit and 0.94 mW in its window
  unit.
* No input can produce 0xFFFF by rounding overflow, so SAT_COUNT is tested
  with zero segments only. The flags and sum in the drain cannot be told
  apart at the ports from a drain without them, because the drain also
  waits for the output queue, and the mutant that removes them survives
  (review row DR-17, verification plan, section 10).
* Mutants lsf_top 14 and lsf_part 90 change only how long a drain or
  `flt_idle` lasts, which the specification does not bound, and lsf_top 10
  and lsf_part 24 survive the gating (verification plan).
* The ECO's frozen exceptions name the 189 released gates that this patch
  replaces, so a change of synthesis or of the flow changes the list. The
  ECO adds 182 repeaters on the new nets and copies 310 gates, and its
  repair reads the routed stage without metal fill, where the released
  top's repair reads it with fill (`runs/eco_1.rst`, section 5).
* The fill-timing check grounds the fill and cannot tell fill that overlaps
  a signal wire from fill that keeps its space (`make fill-timing-spoiled`
  fails on that case). The kit's stricter antenna deck missed a violation
  planted in a test layout (`runs/antenna.rst`).

## Building and testing

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under
`$PDK_ROOT` and the tools named in `tools/README.rst`, which also says which
tool runs each step. `build/` holds every result and can be a link to a
cache folder.

* Test command (CI): `.ci/run`. It runs `make ci`: the lock, design, bench,
  coverage and mutant checks at both released levels and the lock, design
  and bench checks of release 1.2, the flow of both levels through routing
  and GDS and the ECO through its route and final database, the early
  sign-off on each placed level, the equivalence check of the three final
  netlists, the floorplan check, and the slack and router checks.
* `make signoff`: every level to GDS, the ECO included, the sign-off command
  on each (the partition first), then the own checks `scan-shift`,
  `reset-xcheck`, `gate-mbist`, `flat-timing`, `clock-tree`,
  `floorplan-figures`, `power-figures` and `fill-timing`, and each of them
  but `floorplan-figures` again on the ECO level (`CHECK-eco`). It runs
  outside CI.
* `make eco-src`: the copy of the sources with the patches of `eco/`
  applied, under `build/eco/src`, whose cases the patched model writes
  again. `make lsf_top_eco-gds` runs the ECO's stages (`lsf_top_eco-synth`,
  `-final`, `-gds`, `-picture`, `-early`, `-equiv`) from the top's 1.1 final
  database into `build/lsf_top_eco/`.
* `make lsf_part`, `make lsf_top`: one level through placement, its picture
  and its early sign-off. Stages: `LEVEL-synth`, `-floorplan`, `-scan`,
  `-place`, `-clock`, `-global`, `-route`, `-eco`, `-final`, `-gds`,
  `-image`, `-picture`, `-early`, `-equiv`; `lsf_part-views` writes the
  partition's abstract and timing views.
* `make handoff`: the hand-off views of both levels from their final
  layouts, under `build/handoff/LEVEL/`, or with `RELEASE=1.2` those of the
  ECO's top and the 1.1 partition under `build/handoff-1.2/`
  (`runs/handoff.rst`, `runs/handoff_2.rst`). For each level it writes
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
* Negative runs of the own checks (each also as `-eco`): `make scan-shift-broken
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
| `rtl/` | SystemVerilog of both levels as released in 1.1, one module per file |
| `eco/` | release 1.2 as patches of the RTL, model, cases and testbench |
| `tb/` | top-level testbench, unit benches, planted-fault, scan and netlist benches |
| `model/` | reference model and case generator |
| `tests/cases/` | generated stimulus and expected output |
| `constraints/` | SDCs by mode for both levels |
| `flow/` | floorplan, grid, scan, placement, clock, routing and ECO scripts, and the stages of the release 1.2 ECO |
| `scripts/` | the own checks, the floorplan check and the sorter generator |
| `mk/` | make rules of the own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tools/` | tool command lines, synthesis script, hooks, versions |
| `doc/` | specification, interface, review, verification, implementation |
| `runs/` | run table, run records and pictures |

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

Release 1.3 is commit 4217e77, of 2026-12-24 (run release-5), signed off
at both levels: one `make signoff` on a clean clone passed all 11 steps
with SIGNOFF PASS for `lsf_part` and `lsf_top`, `signoff run --release`
passed at both levels, and `make handoff check-handoff` and `signoff lock`
passed (`runs/release_5.rst`). Its layout sources are those of commit
2c25c57, where the release build was made; later commits change only the
pending list, records, pictures and documents. Release 1.3 moves SAT_COUNT
(register 0x0006, the number of values of 0xFFFF sent since the last VIEW;
specification, section 9; interface, sections 4 and 5) from the ECO patch
of release 1.2 into the RTL, bench, cases and model, and rebuilds both
levels with the clock structure of the plan: the partition's clock pin at
the middle of its spine edge with one input buffer, a bank branch and a
tree balanced on its routed wires, and at the top a buffered feed to the
die's centre, two equal arms that end between the partition pins, and
local trees aimed at the partitions' mean flop arrival
(`doc/implementation.rst`, sections 5 and 14; review rows DR-20 to DR-22).
The figures below come from run release-5 unless another run is named.

Release 1.2 is commit 04d67d2, of 2026-12-24 (run release-4). It added
SAT_COUNT as a functional ECO on the top's routed database of release 1.1,
with a sign-off level of its own, `lsf_top_eco`. Release 1.1 is commit
fd39197, of 2026-12-23 (run release-3). Each builds from its own commit
with `make` (release 1.2's ECO with `make lsf_top_eco-gds` after
`make eco-src`), and its README gives its figures and targets.

## Targets and results

The table below compares the targets of the specification and the plan
with the figures of run release-4 (release 1.2, commit 04d67d2) and run
release-5 (release 1.3, commit 4217e77), from `runs/README.rst`,
`runs/release_4.rst`, `runs/release_5.rst`, `runs/own_checks.txt` and
`runs/power_figures.txt`. "Same" marks a figure that release 1.3 leaves
unchanged.

| Target | Limit | Release 1.2 (release-4) | Release 1.3 (release-5) |
|---|---|---|---|
| Power at the workload, partition | goal 22.4 mW; 1.3: no higher than 1.2 | 20.09 mW | 19.81 mW |
| Power at the workload, in all | goal 114.0 mW; 1.3: no higher than 1.2 | 105.80 mW | 104.06 mW |
| Clock power (sign-off's clock group) | 1.3: no higher than 1.2 | 5.05 mW partition, 3.83 mW top | 4.78 mW partition, 3.76 mW top |
| Core clock 128 MHz, setup at the slow corner | >= 0 | +0.217 ns partition, +0.145 ns top | +0.231 ns partition, +0.186 ns top |
| Hold at the fast corner | >= 0 | +0.094 ns partition, +0.069 ns top | +0.070 ns partition, +0.053 ns top |
| Flat timing across the hierarchy | >= 0, every mode, slow and fast | +0.215 ns setup, +0.069 ns hold | +0.197 ns setup, +0.053 ns hold |
| Slack with metal fill (own check) | >= 0 | +0.087 ns partition, +0.067 ns top | +0.114 ns partition, +0.021 ns top |
| Spread of flop arrivals within a level, slow | <= 0.150 ns (plan) | 0.331 ns partition, 0.296 ns top | 0.166 ns partition, 0.212 ns top (pending) |
| Four partition pins' arrivals, slow and fast | within 0.030 ns | not measured | 0.004 ns and 0.004 ns |
| Partitions' flops against the top's, mean | within 0.050 ns | -0.018 ns slow, +0.011 ns fast | -0.012 ns slow, +0.029 ns fast |
| Insertion delay to flops, slow | lower than 1.2 | 2.71 to 3.04 ns partition, 4.37 to 4.68 ns top | 1.86 to 2.03 ns partition, 3.14 to 3.35 ns top |
| Partition clk pin, slow view | <= 0.10 pF | 0.542 pF | 0.023 pF |
| Hold cells | only at ends under the margin | 1,038 partition, 325 top (respin-1) | 176 partition, 374 top |
| View throughput | <= 4,200 cycles | 4,128 cycles | same |
| Window-to-output latency | <= 28 cycles | 23 cycles | same |
| Partition cells | 54,000 (estimate 27,000) | 26,020 synthesized, 34,308 placed | 26,020 synthesized, 33,245 placed |
| Top cells | 48,000 (estimate 24,000) | 14,062 synthesized, 19,807 placed | 14,082 synthesized, 20,040 placed |
| Partition utilization | 58% at sizing | 56.9% of the frozen rows, 64.2% final | 56.9%, 63.3% final |
| Channels between partitions | <= 50 um | 40.32 um | 39.84 um |
| Die outline | 4:3, frozen at RTL freeze | 3451.20 x 2589.30 um; partition 1644.96 x 1035.72 um | same |
| Router DRC, antennas | 0 | 0 and 0 at all three levels | 0 and 0 at both levels |
| DRC, density and LVS | clean | pass at all three levels | pass at both levels |
| Static IR drop at workload, top | 1.0% | 0.260% / 0.252% (VDD / VSS) | 0.237% / 0.181% |
| Static IR drop at 1.25 times peak, both levels | <= 2% per rail | 0.349% VDD, 0.334% VSS | 0.323% VDD, 0.251% VSS |
| Current density at 1.25 times peak | < 70% of DC limit | 31.4% wire, 8.1% via | 22.7% wire (top Metal1), 4.7% via (TopVia1) |
| Tap currents at peak | reported | 11.66 to 23.23 mA a tap, 88.17 mA a rail | 11.47 to 22.85 mA a tap, 86.71 mA a rail |
| Coverage, lines and branches | >= 90% | 99.2% / 98.9% on the patched top | 100% / 99.5% partition, 99.2% / 98.9% top |
| Mutants caught | 85% all, 70% control | 27/30 and 19/20 on the patched top | 27/30 and 18/20 partition, 27/30 and 19/20 top |
| Scan chains | <= 2,500 flops, all flops on chains | 16 chains, all 28,795 flops | same, longest top chain 1,349 |
| Memory BIST on the final netlists | all 16 SRAMs pass | signatures 0x3F6FF118 a partition, 0x91DE3D48 the tables | same |
| Control outputs after reset | never unknown | 0 unknown samples | same |
| Hand-off views | load and time as sign-off | all 6 runs of the ECO's top within 0.1 ps | all 6 runs of the top within 0.1 ps |
| Sign-off | SIGNOFF PASS, `--release` | PASS at all three levels, `--release` of the ECO level and lock pass | PASS at both levels in one `make signoff`, `--release` at both and lock pass |

The hold cells of release 1.2 are those of run respin-1, the same RTL laid
out with the 1.2 scripts. The clock work is recorded in runs clock-7 to
clock-9 and clock-top-1 to clock-top-3, and the pictures of each level's
clock tree are `runs/lsf_part_clock.png` and `runs/lsf_top_clock.png`.

## Status

Closed in release 1.3:

* SAT_COUNT is part of the RTL, bench, cases, model, specification and
  interface, and `signoff lock` passes. The ECO level, its patches and its
  steps have left the build, and CI runs without them.
* One `make signoff` on a clean clone gives SIGNOFF PASS at both levels
  with every own check passing, `--release` passes at both levels, and the
  hand-off views of release 1.3 pass their check (run release-5).
* CI (`.ci/run`) passed on a clean clone of commit 85f9379 with an empty
  HOME: 8 steps, 0 failed, 23 minutes, without the ECO steps. Later
  commits change only records and documents.
* A case (`sat_carry`) reads the count after every bit has carried, and
  catches all 81 adder faults tried, bit 9 included. Sign-off's mutants on
  the new RTL leave no survivor in the count's logic (`runs/bench_13.rst`).
* The partition's pins are placed by a written rule, the clock pin at the
  middle of the spine edge, and the floorplan check holds it there. The
  pin drives one input buffer, and the view gives it 0.023 pF.
* The partition's tree is balanced on its routed wires by delay buffers
  legalized and sized where they stand (run clock-9); the top's feed, arms,
  stubs above Metal4 over the log tables (`scripts/check_trunk.py`) and
  local trees are balanced on the routed wires and trimmed on the repaired
  ones (runs clock-top-1 to clock-top-3).
* The four partition pins arrive within 0.004 ns, the partitions' flops
  within 0.029 ns of the top's, insertion is lower at both levels, and the
  clock power and power of both levels are below release 1.2's.
* Hold repair adds delay only at ends under the margin, at both levels.
* The clock-tree check measures the plan's figures and fails above its
  targets, each figure fails on a spoiled input (`make
  clock-tree-spoiled`; verification plan, section 9.1), and a miss with a
  row in `signoff/pending` is reported as open.
* The integration notes give the clk pin figures of both levels and the
  mean clock arrival at the top's registers that the port budgets count
  from (DR-20), with the relaid top's pin positions.
* Review rows DR-20 to DR-22 (`doc/design_review.rst`, section 8).

Open:

* The spread of flop arrivals is 0.166 ns in the partition and 0.212 ns at
  the top against the plan's 150 ps, after five attempts in the partition
  and three at the top (`signoff/pending`, `clock_skew`, with causes). The
  top's deepest gated trees arrive after its routed balance's window.
* The top's setup slack with metal fill is +0.021 ns at the slow corner,
  and its hold at the fast corner +0.053 ns: both pass with little margin.
* Further recovery priced in run breakdown-1 was not made (sorter, variance
  and window flops outside the gated groups).
* No input can produce 0xFFFF by rounding overflow, and the flags and sum in
  the drain cannot be told apart at the ports (review row DR-17).
* Mutant survivors stay listed with their reasons (verification plan).
* The fill-timing check grounds the fill, and the kit's stricter antenna
  deck missed a planted violation (`runs/antenna.rst`); it was not run on
  the release 1.3 GDS.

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
  `-place`, `-clock`, `-global`, `-route`, `-eco` (and `lsf_top-trim`), `-final`, `-gds`,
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
* `make lsf_part-clock-picture lsf_top-clock-picture`: each level's clock
  tree alone over its outline and macros (`build/LEVEL/clock.png`).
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
| `flow/` | floorplan, grid, scan, placement, clock, routing and repair scripts |
| `scripts/` | the own checks, the floorplan check and the sorter generator |
| `mk/` | make rules of the own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tools/` | tool command lines, synthesis script, hooks, versions |
| `doc/` | specification, interface, review, verification, implementation |
| `runs/` | run table, run records and pictures |

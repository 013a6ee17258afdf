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

Release 1.0 is commit 10e56cb, of 2026-12-23. Run release-1 built both levels
from a clean checkout of that commit with `make signoff` and gave SIGNOFF
PASS for the partition (30 checks) and for the top (31 checks, the kit's
density rules and the partition's report included). `signoff run --release`
passed at both levels on the same build, and so did every own check
(`runs/release_1.rst`). The figures below come from that run. The RTL was
frozen at commit f66f76c and changed once since, at commit d6b1ed3, with a
review row as its reason (`doc/implementation.rst`, section 11). One target
of the plan is missed and listed in `signoff/pending`: the spread of clock
arrivals within a level.

## Targets and results

The table below compares the targets of the specification with the measured
figures of run release-1 on commit 10e56cb (`runs/README.rst`,
`runs/release_1.rst`, `runs/own_checks.txt`, `runs/power_figures.txt`,
`runs/density.rst`). Bench figures come from the workload run of the
top-level testbench in the same sign-off runs.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock 128 MHz, setup at the slow corner | >= 0 | +0.067 ns partition, +0.484 ns top | release-1 sign-off |
| Hold at the fast corner | >= 0 | +0.103 ns partition, +0.095 ns top | release-1 sign-off |
| Flat timing across the hierarchy | >= 0, every mode, slow and fast | +0.066 ns setup, +0.095 ns hold (func); shift and mbist also positive | release-1, `flat-timing` |
| Flow against sign-off, same database | within 50 ps | within 2 ps at both levels | correlation-4 |
| View throughput | <= 4,200 cycles | 4,128 cycles | release-1 bench |
| Window-to-output latency | <= 28 cycles | 23 cycles | release-1 bench |
| Partition cells | 54,000 (estimate 27,000) | 27,478 synthesized, 34,695 routed | release-1 |
| Top cells | 48,000 (estimate 24,000) | 14,265 synthesized, 20,334 routed | release-1 |
| Partition utilization | 58% at sizing | 58.0% sized, 61.0% placed, 65.9% final | release-1, `floorplan-figures` |
| Channels between partitions | <= 50 um | 40.32 um | release-1, `floorplan-figures` |
| Die outline | 4:3, frozen at RTL freeze | 3451.20 x 2589.30 um, 8,936,192 um2; partition 1644.96 x 1035.72 um | release-1 sign-off goals |
| Router DRC, antennas | 0 | 0 and 0 at both levels | release-1 |
| DRC, density and LVS | clean | pass at both levels, density at the top | release-1 sign-off |
| Layer density after fill (top) | kit's limits | 35.65% to 66.11% global, every layer within limits | density-1, `density-figures` |
| Static IR drop at workload | 0.6% partition, 1.0% top | 0.034% / 0.021% partition, 0.318% / 0.223% top (VDD / VSS) | release-1 sign-off |
| Static IR drop at 1.25 times peak, both levels | <= 2% per rail | 0.439% VDD, 0.304% VSS (top 0.397% / 0.278%, partition 0.042% / 0.026%) | release-1, `power-figures` |
| Current density at 1.25 times peak | < 70% of DC limit | 24.4% worst wire (Metal1), 5.2% worst via (TopVia1) | release-1, `power-figures` |
| Tap currents at peak | reported | 15.7 to 31.2 mA a tap at the workload, 118.6 mA a rail (table in `doc/integration.rst`, section 3) | release-1, `power-figures` |
| Power at the workload | none | 28.02 mW a partition, 142.33 mW in all | release-1 sign-off |
| Coverage, lines and branches | >= 90% | 100% / 99.5% partition, 99.2% / 98.9% top | release-1 sign-off |
| Mutants caught | 85% all, 70% control | 27/30 and 17/20 partition, 27/30 and 19/20 top | release-1 sign-off |
| Scan chains | <= 2,500 flops, all flops on chains | 16 chains, 182 to 2,048 flops, all 28,774 flops | release-1, `scan-shift` |
| Memory BIST on the final netlists | all 16 SRAMs pass | 16 SRAMs, signatures 0x3F6FF118 a partition, 0x91DE3D48 the tables | release-1, `gate-mbist` |
| Control outputs after reset | never unknown | 0 unknown samples, RTL and netlists | release-1, `reset-xcheck` |
| Hand-off views | load and time as sign-off | all 6 mode and corner runs of the top equal sign-off within 0.1 ps | release-1, `check-handoff` |
| Clock spread within a level | < 150 ps (plan) | 0.236 ns partition, 0.219 ns top flops | release-1, `clock-tree` (pending) |
| Sign-off | SIGNOFF PASS, `--release` | PASS at both levels, `--release` passes | release-1 |

## Status

Closed:

* Specification (`doc/spec.rst`), interface datasheet (`doc/interface.rst`),
  review table (`doc/design_review.rst`), verification plan
  (`doc/verification.rst`), implementation notes (`doc/implementation.rst`)
  and integration notes (`doc/integration.rst`).
* Bit-exact reference model (`model/`) and the generated test cases
  (`tests/cases/`).
* Full RTL of both levels (`rtl/`), WIDE_SAMPLES set to 10 from synthesis
  (`runs/sizing.rst`).
* Top-level testbench with twelve runs, coverage and mutant checks passing
  at both levels. Each surviving mutant and each branch that no run reaches
  has its reason in the verification plan, sections 6 and 7.
* Both levels synthesized, floorplanned, scan-stitched, placed, clock-tree
  built, routed, filled and streamed to GDS, equal to the RTL by the
  equivalence check, and signed off with `--release` (run release-1).
* Fill of every layer that the kit's density rules count, at both levels
  (`runs/density.rst`).
* The partition's LEF carries antenna values measured on its routed
  database, which the top's check reads (`runs/antenna.rst`).
* The flow times each corner as sign-off does and agrees with it within
  2 ps on the same database, and the route stages repair to margins set
  from that agreement (`runs/correlation.rst`).
* The top's power grid against the plan's power section. The spine needs
  no Metal5 straps, because its via stacks stay under 6% of their DC limit
  and its Metal5 tracks serve the buses (`runs/grid.rst`).
* Hand-off views of both levels (`make handoff`), which reproduce the top's
  sign-off slack in a fresh timing session (`runs/handoff.rst`).
* The project's own checks: scan shift through every chain, the four-state
  reset check, memory BIST on the assembled final netlists, flat timing,
  clock insertion and spread, utilization and channels, density, and current
  density, tap currents and drop over both levels. Each was seen to fail on
  a spoiled input. Timing with the metal fill (`make fill-timing`) failed on
  fill moved closer to the wires and on the stream before fill, but not on
  fill that overlaps the wires (`runs/fill_timing.rst`).

Open:

* The spread of clock arrivals within a level is 0.236 ns (partition) and 0.219 ns (top) against the
  plan's 150 ps after three attempts (`signoff/pending`, runs clock-1 to
  clock-3). Sign-off's clock and slack checks pass.
* Sign-off extracts the DEF, which holds no fill. With the metal fill
  extracted as a grounded net (`make fill-timing`, `runs/fill_timing.rst`),
  the partition's setup slack at the slow corner falls from +0.067 ns to
  -0.260 ns and the top's from +0.484 ns to +0.141 ns. Grounded fill bounds
  floating fill from above, and the fix is still open (`signoff/pending`).
* The kit's stricter antenna deck, run once on the top's GDS, also missed a
  violation planted in a test layout, so it is no evidence either way
  (`runs/antenna.rst`).
* Two mutants (lsf_top 14, lsf_part 90) change only how long a drain or
  `flt_idle` lasts, which the specification does not bound.

## Building and testing

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under
`$PDK_ROOT` and the tools named in `tools/README.rst`, which also says which
tool runs each step. `build/` holds every result and can be a link to a
cache folder.

* Test command (CI): `.ci/run`. It runs `make ci`: the lock, design, bench,
  coverage and mutant checks at both levels, the flow of both levels through
  routing and GDS, the early sign-off on each placed level, the equivalence
  check of the final netlists, the floorplan check, and the slack and router
  checks.
* `make signoff`: both levels to GDS, the sign-off command on each (the
  partition first), then the own checks `scan-shift`, `reset-xcheck`,
  `gate-mbist`, `flat-timing`, `clock-tree`, `floorplan-figures` and
  `power-figures`. It runs outside CI. In run release-1 it took 2 hours
  50 minutes, most of it the two levels' DRC (47 and 57 minutes).
* `make lsf_part`, `make lsf_top`: one level through placement, its picture
  and its early sign-off. Stages: `LEVEL-synth`, `-floorplan`, `-scan`,
  `-place`, `-clock`, `-global`, `-route`, `-eco`, `-final`, `-gds`,
  `-image`, `-picture`, `-early`, `-equiv`; `lsf_part-views` writes the
  partition's abstract and timing views.
* `make handoff`: the hand-off views of both levels from their final
  layouts, under `build/handoff/LEVEL/` (`runs/handoff.rst`). For each
  level it writes `LEVEL.gds`, the abstract `LEVEL.lef`, the netlists
  `LEVEL.v` and `LEVEL.pg.v` (with supply pins), `LEVEL_slow.lib`,
  `_typ.lib` and `_fast.lib`, `LEVEL_slow.spef`, `_typ.spef` and
  `_fast.spef` at sign-off's extraction corners, and stand-alone
  constraints `LEVEL.MODE.CORNER.sdc` for func, shift and mbist at each
  corner. `build/handoff/MANIFEST.txt` gives the commit, tree state and run
  name (`HANDOFF_RUN`) and the hash of every file.
* `make check-handoff`: the top's views timed afresh in every mode at slow
  and fast, against the slack of `signoff run signoff/lsf_top.toml --only
  slack --out build/so-slack-top` on the same build (or the run that
  `HANDOFF_SIGNOFF` names), within 10 ps.
* `make density-figures`: the density of every counted layer of both
  filled GDS (`runs/density.rst`).
* `make power-breakdown`: power of both levels by cell kind and unit, with
  the planned gating and clock tree priced, from `build/signoff` or the
  folder that `SIGNOFF_DIR` names (`runs/power_breakdown.rst`).
* Negative runs of the own checks: `make scan-shift-broken
  reset-xcheck-broken gate-mbist-fault power-figures-bad
  check-handoff-spoiled density-figures-bad power-breakdown-bad`.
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

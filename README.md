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

Both levels are **signed off**: run signoff-3 gives SIGNOFF PASS for the
partition (29 checks) and for the top (30 checks, the partition's report
included), on the layout of commit ad1a004 with the bench of commit
9115ba3. The project's own checks pass on the same build. `make signoff` on a clean
clone of commit dc75961 rebuilt both levels to GDS and repeated all of it
with the same figures (run signoff-4). The RTL is frozen
at commit f66f76c (`doc/implementation.rst`, section 11). One target of the
plan is missed and listed in `signoff/pending`: the spread of clock arrivals
within a level.

## Targets and results

The table below compares the targets of the specification with the measured
figures of runs route-2 and signoff-3 (`runs/README.rst`, `runs/signoff_2.rst`,
`runs/own_checks.txt`, `runs/power_figures.txt`). Bench figures come from the
workload run of the top-level testbench in the same sign-off runs.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock 128 MHz, setup at the slow corner | >= 0 | +0.192 ns partition, +0.500 ns top | signoff-3 |
| Hold at the fast corner | >= 0 | +0.108 ns partition, +0.089 ns top | signoff-3 |
| Flat timing across the hierarchy | >= 0, every mode, slow and fast | +0.508 ns setup, +0.097 ns hold (func); shift and mbist also positive | route-2, `flat-timing` |
| View throughput | <= 4,200 cycles | 4,128 cycles | signoff-3 bench |
| Window-to-output latency | <= 28 cycles | 23 cycles | signoff-3 bench |
| Partition cells | 54,000 (estimate 27,000) | 27,478 synthesized, 35,262 routed | signoff-3, route-2 |
| Top cells | 48,000 (estimate 24,000) | 14,198 synthesized, 21,197 routed | signoff-3, route-2 |
| Partition utilization | 58% at sizing | 58.0% sized, 61.2% placed, 66.4% final | route-2, `floorplan-figures` |
| Channels between partitions | <= 50 um | 40.32 um | route-2, `floorplan-figures` |
| Die outline | 4:3 | 3451.20 x 2589.30 um, 8,936,192 um2 | route-2 |
| Router DRC, antennas | 0 | 0 and 0 at both levels | route-2 |
| DRC and LVS | clean | pass at both levels | signoff-3 |
| Static IR drop at workload | 0.6% partition, 1.0% top | 0.037% / 0.029% partition, 0.322% / 0.240% top (VDD / VSS) | signoff-3 |
| Static IR drop at 1.25 times peak, both levels | <= 2% per rail | 0.448% VDD, 0.337% VSS | `power-figures` |
| Current density at 1.25 times peak | < 70% of DC limit | 28.2% worst wire (Metal1), 5.8% worst via | `power-figures` |
| Tap currents at peak | reported | 15.5 to 30.8 mA a tap at the workload (table in `doc/implementation.rst`, section 6) | `power-figures` |
| Power at the workload | none | 27.53 mW a partition, 140.27 mW in all | signoff-3 |
| Coverage, lines and branches | >= 90% | 100% / 99.5% partition, 99.2% / 98.9% top | signoff-3 |
| Mutants caught | 85% all, 70% control | 27/30 and 17/20 partition, 27/30 and 19/20 top | signoff-3 |
| Scan chains | <= 2,500 flops, all flops on chains | 16 chains, 182 to 2,048 flops, all 28,774 flops | route-2, `scan-shift` |
| Memory BIST on the final netlists | all 16 SRAMs pass | 16 SRAMs, expected signatures | route-2, `gate-mbist` |
| Control outputs after reset | never unknown | 0 unknown samples, RTL and netlists | route-2, `reset-xcheck` |
| Clock spread within a level | < 150 ps (plan) | 0.244 ns partition, 0.237 ns top flops | route-2, `clock-tree` (pending) |
| Sign-off | SIGNOFF PASS | PASS at both levels | signoff-3 |

## Status

Closed:

* Specification (`doc/spec.rst`), interface datasheet (`doc/interface.rst`),
  review table (`doc/design_review.rst`), verification plan
  (`doc/verification.rst`) and implementation notes (`doc/implementation.rst`).
* Bit-exact reference model (`model/`) and the generated test cases
  (`tests/cases/`).
* Full RTL of both levels (`rtl/`), WIDE_SAMPLES set to 10 from synthesis
  (`runs/sizing.rst`), frozen at commit f66f76c.
* Top-level testbench with twelve runs, coverage and mutant checks passing
  at both levels.
* Both levels synthesized, floorplanned, scan-stitched, placed, clock-tree
  built, routed and streamed to GDS, equal to the RTL by the equivalence
  check, and signed off (run signoff-3).
* The top's power grid as section 6 of the implementation notes gives it.
  The spine carries no Metal5 straps, because its via stacks stay under 6%
  of their DC limit and its Metal5 tracks serve the buses. A trial with
  straps gained 0.15 mV of drop for 18% of the free Metal5 tracks of the
  spine's fullest column (run grid-1).
* The project's own checks: scan shift through every chain, the four-state
  reset check, memory BIST on the assembled final netlists, flat timing,
  clock insertion and spread, utilization and channels, and current density,
  tap currents and drop over both levels. Each was seen to fail on a spoiled
  input.

Open:

* The spread of clock arrivals within a level is 0.24 ns against the plan's
  150 ps (`signoff/pending`). Sign-off's clock and slack checks pass.
* The top's antenna check does not see the partitions' inputs, whose
  abstract carries no antenna values; the partition puts diodes at its own
  inputs, and the kit's stricter antenna deck has not been run on the top.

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
  `power-figures`. It runs outside CI; the two sign-off runs of run
  signoff-3 took 37 and 16 minutes.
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
  slack --out build/so-slack-top` on the same build, within 10 ps.
* Negative runs of the own checks: `make scan-shift-broken
  reset-xcheck-broken gate-mbist-fault power-figures-bad
  check-handoff-spoiled`.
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

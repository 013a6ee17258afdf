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

Release 1.1 is commit fd39197, of 2026-12-23. It keeps the function, ports,
outline and limits of release 1.0 (commit 10e56cb) and draws 26% less power
at the peak workload (28% in a partition): the register groups that hold
their value sit behind clock gates of their own, and both clock trees are
built again from their sinks (`runs/gating_1.rst`, `runs/clock_4.rst` to
`clock_6.rst`, `runs/power_breakdown.rst`). Run release-3 built both levels
from a clean checkout and ran `make signoff` on that commit. It gave SIGNOFF
PASS for the partition (30 checks) and for the top (31 checks), with the
power goals and the renewed record, and all eight own checks passed, flat
timing across the hierarchy included. `signoff run --release`, `make handoff
check-handoff` and `signoff lock` passed on the same build
(`runs/release_3.rst`). An earlier candidate, commit ee796f9 (run
release-2), missed flat timing by 0.096 ns at the top's outputs, where hold
repair had padded paths that met hold already (`runs/hold_1.rst`). The
spread of clock arrivals within a level stays over the plan's 150 ps and is
listed in `signoff/pending`. Commits after fd39197 hold records, documents,
tool log excerpts and a change to how the Makefile compares the synthesis
key, which changes no result.

## Targets and results

The table below compares the targets of the specification with the figures
of run release-3 on commit fd39197 (`runs/README.rst`, `runs/release_3.rst`,
`runs/own_checks.txt`, `runs/power_figures.txt`) and, where they differ, of
run release-1 on commit 10e56cb. Bench figures come from the workload run of
the top-level testbench in the same sign-off runs.

| Target | Limit | Release 1.0 (release-1) | Release 1.1 (release-3) |
|---|---|---|---|
| Power at the workload, partition | goal 22.4 mW (1.1) | 28.02 mW | 20.09 mW |
| Power at the workload, in all | goal 114.0 mW (1.1) | 142.33 mW | 105.66 mW |
| Clock power (sign-off's clock group) | a quarter off (plan) | 8.46 mW partition, 6.29 mW top | 5.05 mW partition, 3.79 mW top |
| Core clock 128 MHz, setup at the slow corner | >= 0 | +0.067 ns partition, +0.484 ns top | +0.217 ns partition, +0.355 ns top |
| Hold at the fast corner | >= 0 | +0.103 ns partition, +0.095 ns top | +0.094 ns partition, +0.069 ns top |
| Flat timing across the hierarchy | >= 0, every mode, slow and fast | +0.066 ns setup, +0.095 ns hold | +0.215 ns setup, +0.069 ns hold |
| Slack with metal fill (own check) | >= 0 | -0.260 ns partition, +0.141 ns top | +0.087 ns partition, +0.189 ns top |
| View throughput | <= 4,200 cycles | 4,128 cycles | same |
| Window-to-output latency | <= 28 cycles | 23 cycles | same |
| Partition cells | 54,000 (estimate 27,000) | 27,478 synthesized | 26,020 synthesized, 34,308 placed |
| Top cells | 48,000 (estimate 24,000) | 14,265 synthesized | 13,984 synthesized, 19,454 placed |
| Partition utilization | 58% at sizing | 58.0% sized, 65.9% final | 56.9% of the frozen rows, 64.2% final |
| Channels between partitions | <= 50 um | 40.32 um | same |
| Die outline | 4:3, frozen at RTL freeze | 3451.20 x 2589.30 um; partition 1644.96 x 1035.72 um | same |
| Router DRC, antennas | 0 | 0 and 0 at both levels | same |
| DRC, density and LVS | clean | pass at both levels, density at the top | same |
| Static IR drop at workload | 0.6% partition, 1.0% top | 0.034% / 0.021% partition, 0.318% / 0.223% top | 0.019% / 0.015% partition, 0.259% / 0.252% top (VDD / VSS) |
| Static IR drop at 1.25 times peak, both levels | <= 2% per rail | 0.439% VDD, 0.304% VSS | 0.347% VDD, 0.334% VSS |
| Current density at 1.25 times peak | < 70% of DC limit | 24.4% wire, 5.2% via | 31.3% worst wire (top Metal1), 8.1% worst via (TopVia1) |
| Tap currents at peak | reported | 15.7 to 31.2 mA a tap, 118.6 mA a rail | 11.65 to 23.20 mA a tap, 88.05 mA a rail |
| Coverage, lines and branches | >= 90% | 100% / 99.5% partition, 99.2% / 98.9% top | 100% / 99.5% partition, 99.2% / 98.8% top |
| Mutants caught | 85% all, 70% control | 27/30 and 17/20 partition, 27/30 and 19/20 top | 27/30 and 18/20 partition, 27/30 and 19/20 top |
| Scan chains | <= 2,500 flops, all flops on chains | 16 chains, all 28,774 flops | same, also with every gate's own enable low |
| Memory BIST on the final netlists | all 16 SRAMs pass | signatures 0x3F6FF118 a partition, 0x91DE3D48 the tables | same |
| Control outputs after reset | never unknown | 0 unknown samples | same |
| Hand-off views | load and time as sign-off | 6 runs within 0.1 ps | all 6 mode and corner runs of the top within 0.1 ps |
| Clock spread within a level | < 150 ps (plan) | 0.236 ns partition, 0.219 ns top | 0.331 ns partition, 0.303 ns top (pending) |
| Sign-off | SIGNOFF PASS, `--release` | PASS at both levels | PASS at both levels, `--release` and lock pass |

## Status

Closed in release 1.1:

* Clock gates for every register group that holds its value: the
  partition's row constants, thresholds and read response and its BIST
  results, and the top's command fields, counters, REF, `tables_stale` and
  BIST results (specification, section 9; review rows DR-11 to DR-15).
  824 flops a partition and 550 at the top sit behind 48 new gates.
* Clock trees built from their sinks, with leaves at a 150 ps slew over
  120 um and smaller cells; each level's clock power fell by 40%.
* Tests of the gated groups at the ports of the top and the partition, each
  seen to fail on a copy with a faulty gate, and a scan shift with every
  gate's own enable low (verification plan, sections 3.5 and 3.6).
* Timing with the metal fill (`make fill-timing`): both levels keep positive
  slack with their fill extracted as a grounded net, because the repair on
  extracted wires now reads the routed stage with its fill
  (`runs/fill_timing.rst`).
* One cell Liberty revision (the platform's 0.1.3) at every step, synthesis
  included (`doc/implementation.rst`, section 8).
* The partition's outline stays as frozen, although the gated RTL
  synthesizes smaller.
* Power by cell kind and unit before and after (`make power-breakdown`,
  `runs/power_breakdown.rst`).
* Flat timing across the hierarchy: the top's repair on extracted wires
  delays only the ends under its hold margin, and the 250 delay cells that
  the router's hold repair had put on the `out_data` paths are gone
  (`runs/hold_1.rst`). Flat setup is +0.215 ns, inside the partitions.
* The order of a WRITE and a READ of one register on a partition's `cfg_`
  bus is specified (specification, section 11; interface, section 5) and
  tested in the partition testbench (verification plan, section 3.7).

Closed in release 1.0 and kept: the specification, interface datasheet,
review table, verification plan, implementation and integration notes; the
reference model and test cases; the full RTL; the top-level testbench;
both levels to GDS with fill; antenna values in the partition's LEF; flow
and sign-off slack within 2 ps; the power grid; the hand-off views; and the
own checks, each seen to fail on a spoiled input.

Open:

* The spread of clock arrivals within a level is 0.331 ns (partition) and
  0.303 ns (top) against the plan's 150 ps. The trees were built for clock
  power, and the gated groups were not placed together behind their gates
  (`signoff/pending`). Sign-off's clock and slack checks pass.
* Further recovery priced in run breakdown-1 was not made. Flops that never
  change at the workload outside the gated groups still take 3.28 mW in a
  partition's sorter, 2.03 mW in its variance unit and 0.94 mW in its
  window unit, and each would need an enable of its own.
* The fill-timing check grounds the fill, which bounds floating fill from
  above, and cannot tell fill that overlaps a signal wire from fill that
  keeps its space (`make fill-timing-spoiled` fails on that case).
* The kit's stricter antenna deck also missed a violation planted in a test
  layout, so it is no evidence either way (`runs/antenna.rst`).
* Mutants lsf_top 14 and lsf_part 90 change only how long a drain or
  `flt_idle` lasts, which the specification does not bound. Two more
  survive the gating (lsf_top 10, lsf_part 24, verification plan).
* In a `make` session that follows another, steps can synthesize and lay
  out the top again although no source changed. The results are the same
  files (hashes checked in run release-3), but the cause was not found
  (`runs/release_3.rst`, section 3). Give `make` the final files with `-o`
  when only checks must run.
* The partition's repair still pads hold ends that meet the margin. Its
  delay cells were not examined.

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
  `gate-mbist`, `flat-timing`, `clock-tree`, `floorplan-figures`,
  `power-figures` and `fill-timing`. It runs outside CI. In run release-3
  it took 1 hour 13 minutes on a build whose flow had just run, most of it
  the two levels' DRC.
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
  corner. `build/handoff/MANIFEST.txt` gives the release, commit, tree
  state and run name (`HANDOFF_RUN`) and the hash of every file. With
  `RELEASE=1.2` the views of release 1.2 (the partition of release 1.1 and
  the top after its ECO, from `build/lsf_top_eco/`) go to
  `build/handoff-1.2/` under the same names (`runs/handoff_2.rst`).
* `make check-handoff`: the top's views timed afresh in every mode at slow
  and fast, against sign-off's slack on the same files, within 10 ps. The
  sign-off run is the one that `HANDOFF_SIGNOFF` names, else the first of
  the top's whole run (`build/signoff/lsf_top`, or `lsf_top_eco`) and the
  slack run `build/so-slack-top` (or `so-slack-top-eco`) whose recorded
  input hashes hold the top's final DEF, the partition's views and the
  top's constraints. When neither does, the slack run is made again. The
  check fails when the run that it takes read other files.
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

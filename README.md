# Jewelweed-LSF

Jewelweed-LSF is the low-signal projection filter of one detector sector of a
multislice CT data-acquisition concentrator. It takes 256 channels by 64 rows
per view as four 20-bit counts per beat, filters every sample over a
neighborhood chosen from its estimated noise (the sample, its 3x3 window, or
the window and the previous view's center), converts the result to
-ln(I/I0) and sends four 16-bit values per beat. It is built in IHP SG13G2
for 128 MHz as a top level (`lsf_top`) with four identical hardened
partitions (`lsf_part`) and 16 SRAMs.

![Top level as placed](runs/lsf_top_small.png)

The design is **not signed off**. Both levels are placed, clock-tree built,
routed with no router markers or antenna violations and written to GDS at
full size, with positive slack. The partition's sign-off run passes 25
checks and fails coverage, mutants and gate simulation, which are listed in
`signoff/pending`. The top's full sign-off has not run.

## Targets and results

The table below compares the targets of the specification with the measured
figures. Layout figures come from runs place-1 (commit e3e5a11), route-1
and signoff-1 (commit b60f153), see `runs/README.rst`. Bench figures come
from the workload run of the top-level testbench at commit 1d0e2e2
(`runs/bench.rst`).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, slow corner | 7.8125 ns | partition sign-off slack +0.192 ns; top +0.502 ns after repair on extracted wires (flow's own timing) | signoff-1, route-1 |
| Hold, fast corner | >= 0 | partition sign-off +0.108 ns; top +0.100 ns (flow) | signoff-1, route-1 |
| Placed WNS, slow corner | within 5% of the period | +0.559 ns (partition), +0.473 ns (top) | place-1 |
| View throughput | <= 4,200 cycles | 4,128 cycles | bench workload |
| Window-to-output latency | <= 28 cycles | 23 cycles | bench workload |
| Partition cells | 54,000 (estimate 27,000) | 27,481 synthesized, 35,149 routed | place-1, route-1 |
| Top cells | 48,000 (estimate 24,000) | 14,253 synthesized, 20,691 routed | place-1, route-1 |
| Partition utilization | 58% at sizing | 58.0% sized, 61.2% placed | place-1 |
| Die outline | 4:3 | 3451.20 x 2589.30 um | place-1 |
| Router DRC, antennas | 0 | 0 and 0 at both levels | route-1 |
| Partition DRC, LVS | clean | pass | signoff-1 |
| Static IR drop | 0.6% partition, 1.0% top | 0.037% partition (27.5 mW, sign-off's own analysis); top not run | signoff-1 |
| Sign-off | SIGNOFF PASS | partition FAIL (coverage, mutants, gate simulation); top not run | signoff-1 |

## Status

Closed:

* Specification (`doc/spec.rst`), interface datasheet (`doc/interface.rst`),
  review table (`doc/design_review.rst`), verification plan
  (`doc/verification.rst`) and implementation notes (`doc/implementation.rst`).
* Bit-exact reference model (`model/`) and the generated test cases
  (`tests/cases/`).
* Full RTL of both levels (`rtl/`), WIDE_SAMPLES set to 10 from synthesis
  (`runs/sizing.rst`).
* Top-level testbench: eleven runs pass, and the mutant check passes on the
  top (survivors listed in `doc/verification.rst`).
* Both levels synthesized, floorplanned, scan-swapped, placed, clock-tree
  built, routed and streamed to GDS, equal to the RTL by the equivalence
  check.

Open:

* Sign-off of the partition: coverage, mutants and gate simulation were
  judged with the workload run alone, because the partition's design file
  listed only that run; it now lists all eleven, and the run has not been
  repeated (`signoff/pending`).
* Sign-off of the top, flat timing across the hierarchy, scan chain
  stitching and its simulation, the four-state reset check, and current
  density and tap currents at the peak workload.
* The partition's timing views are written from its clock-tree database.
* The top's spine carries no Metal5 straps (`runs/placement.rst`).
* RTL freeze and the die outline for the locked limits have not been
  declared.

## Building and testing

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under
`$PDK_ROOT` and the tools named in `tools/README.rst`, which also says which
tool runs each step. `build/` holds every result and can be a link to a
cache folder.

* Test command (CI): `.ci/run`. It runs `make ci`: the lock, design, bench
  and mutant checks, the flow of both levels through routing and GDS, the
  early sign-off on each placed level, the equivalence check of the final
  netlists, the floorplan check, and the slack and router checks.
* `make lsf_part`, `make lsf_top`: one level through placement, its picture
  and its early sign-off. Stages: `LEVEL-synth`, `-floorplan`, `-scan`,
  `-place`, `-clock`, `-global`, `-route`, `-eco`, `-final`, `-gds`,
  `-image`, `-early`, `-equiv`.
* `signoff run signoff/lsf_part.toml`, then `signoff/lsf_top.toml`: the
  sign-off of each level (about 50 minutes for the partition).
* `make unit`: the unit benches under `tb/unit/`.
* `make planted-fault`: memory BIST on the top with a stuck bit planted in
  one bank, which must be reported.
* `python3 model/gen_cases.py`: writes the test cases again.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench, unit benches, planted-fault bench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated stimulus and expected output |
| `constraints/` | SDCs by mode for both levels |
| `flow/` | floorplan, grid, scan, placement, clock, routing and ECO scripts |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tools/` | tool command lines, synthesis script, hooks, versions |
| `doc/` | specification, interface, review, verification, implementation |
| `runs/` | run table, run records and pictures |

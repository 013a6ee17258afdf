# Jewelweed-LSF

Jewelweed-LSF is the low-signal projection filter of one detector sector of a
multislice CT data-acquisition concentrator. It takes 256 channels by 64 rows
per view as four 20-bit counts per beat, filters every sample over a
neighborhood chosen from its estimated noise (the sample, its 3x3 window, or
the window and the previous view's center), converts the result to
-ln(I/I0) and sends four 16-bit values per beat. It is built in IHP SG13G2
as a top level (`lsf_top`) with four identical hardened partitions
(`lsf_part`) and 16 SRAMs, for a core clock of 144 MHz (release 2.0) or
128 MHz (release 1.3).

![Top level as routed](runs/lsf_top_small.png)

Release 2.0 is commit c8e0721, of 2026-12-25 (run release-6), the same
function at a core clock of 144 MHz (6.944 ns) in `func` and `mbist`,
signed off at both levels: one `make signoff` on a clean clone passed all
11 steps with SIGNOFF PASS for `lsf_part` and `lsf_top`, `signoff run
--release` passed at both levels, and `make handoff check-handoff` for
release 2.0 and `signoff lock` passed (`runs/release_6.rst`). The spread of
flop arrivals stays open against the plan's 150 ps at both levels. Its
layout sources are those of commit 40c942f, where the release build was
made; later commits change only records, the pending list, pictures and
documents. The figures below come from run release-6 unless another run
is named.

Release 2.0 changes the RTL at the memories and the ports, each change
named by the failing path class of run grade-1 that it fixes
(`runs/grade_1.rst`; specification, section 8; implementation notes,
sections 15 and 16):

* Every bank and log table input comes from a register of its own macro
  with no logic after it, except one `test_mode` gate on `A_MEN`,
  `A_BIST_MEN` and `A_BIST_EN`, and every `A_DOUT` bit goes straight into a
  capture register. Write-data registers load only on the write strobe.
  `A_BIST_CLK` of every macro is on the net of its `A_CLK`.
* The log tables' read data is captured directly, and the interpolation
  moves to the next stage.
* The link transmitter's registers drive `out_valid`, `out_ctrl`,
  `out_keep` and `out_data` directly, and the `in_*` inputs are registered
  at the pins. The output queue's threshold and `in_ready` cover the added
  stages, and an assertion in the queue checks that it is never written
  when full.
* Latency from window to output is 25 cycles at `WIDE_SAMPLES` 10 and 27
  at 18, within 28 (two stages added). A view takes 4,131 cycles.

The layout keeps the outline, partition outline, macro placement, power
grid, taps, data pins and clock structure of release 1.3, with two
exceptions, which are stated here plainly. The top's link pins are spread
over the spine's height, and the log tables stand 30 um further west, so
that every port register can lie within 100 um of its pin (the rows begin
60.48 um inside the die edge; implementation notes, section 16.2). The
interface registers are placed by written rules that find them by their
connections, and the floorplan check fails a register beyond its reach.

The power goals of releases 1.1 and 1.3 were set at 128 MHz and leave with
that reason. The goals of release 2.0 replace them: release 1.3's figure
times 144/128 (the same energy per view), plus 0.6 mW a partition and
1.0 mW at the top of clock power for the registers added for the grade
(review row DR-23).

Release 1.3 is commit 4217e77, of 2026-12-24 (run release-5), signed off
at both levels at 128 MHz. It builds from its own commit: `git checkout
4217e77`, then `make` and `make signoff`; its layout sources are those of
commit 2c25c57, and its README gives its figures and targets. Release 1.2
is commit 04d67d2 (run release-4) and release 1.1 commit fd39197 (run
release-3), each built with `make` from its own commit (release 1.2's ECO
with `make lsf_top_eco-gds` after `make eco-src`).

## Targets and results

The table below compares the targets of the specification and the plan
with the figures of run release-5 (release 1.3, 128 MHz, commit 4217e77)
and run release-6 (release 2.0, 144 MHz, commit c8e0721), from
`runs/README.rst`, `runs/release_5.rst`, `runs/release_6.rst`,
`runs/own_checks.txt` and `runs/power_figures.txt`. Where a limit changed
with release 2.0, the 2.0 limit is given. "Same" marks a figure that
release 2.0 leaves unchanged.

| Target | Limit | Release 1.3 (release-5) | Release 2.0 (release-6) |
|---|---|---|---|
| Core clock in func and mbist | 1.3: 7.8125 ns; 2.0: 6.944 ns | 128 MHz | 144 MHz |
| Power at the workload, partition | 2.0: at most 22.9 mW | 19.81 mW | 21.84 mW |
| Power at the workload, in all | 2.0: at most 120.5 mW | 104.06 mW | 114.59 mW |
| Clock power, partition | 2.0: at most 6.0 mW | 4.78 mW | 5.58 mW |
| Clock power, top | 2.0: at most 5.2 mW | 3.76 mW | 4.55 mW |
| Setup at the slow corner | >= 0 | +0.231 ns partition, +0.186 ns top | +0.154 ns partition, +0.196 ns top |
| Hold at the fast corner | >= 0 | +0.070 ns partition, +0.053 ns top | +0.057 ns partition, +0.071 ns top |
| Flat timing across the hierarchy | >= 0, every mode, slow and fast | +0.197 ns setup, +0.053 ns hold | +0.209 ns setup, +0.047 ns hold |
| Slack with metal fill (own check) | >= 0 | +0.114 ns partition, +0.021 ns top | +0.048 ns partition, +0.041 ns top |
| Spread of flop arrivals within a level, slow | <= 0.150 ns (plan) | 0.166 ns partition, 0.212 ns top (pending) | 0.196 ns partition, 0.203 ns top (pending) |
| Four partition pins' arrivals, slow and fast | within 0.030 ns | 0.004 ns and 0.004 ns | 0.006 ns and 0.002 ns |
| Partitions' flops against the top's, mean | within 0.050 ns | -0.012 ns slow, +0.029 ns fast | -0.015 ns slow, +0.033 ns fast |
| Insertion delay to flops, slow | reported | 1.86 to 2.03 ns partition, 3.14 to 3.35 ns top | 1.85 to 2.05 ns partition, 3.07 to 3.27 ns top |
| Partition clk pin, slow view | <= 0.10 pF | 0.023 pF | 0.021 pF |
| Hold cells | only at ends under the margin | 176 partition, 374 top | 266 partition, 773 top |
| View throughput | <= 4,200 cycles | 4,128 cycles | 4,131 cycles |
| Window-to-output latency | <= 28 cycles | 23 cycles | 25 cycles (27 at `WIDE_SAMPLES` 18) |
| Interface registers within reach (own check) | 100 um; partition launch 150 um | no rule | all within reach; worst 147.2 um partition launch, 85.4 um capture, 75.5 um at the ports |
| Partition cells | 54,000 (estimate 27,000) | 26,020 synthesized, 33,245 placed | 26,475 synthesized, 33,388 placed |
| Top cells | 48,000 (estimate 24,000) | 14,082 synthesized, 20,040 placed | 14,750 synthesized, 21,466 placed |
| Partition utilization | 58% at sizing | 56.9%, 63.3% final | 58.6%, 64.8% final |
| Die outline | 4:3, frozen at RTL freeze | 3451.20 x 2589.30 um; partition 1644.96 x 1035.72 um | same |
| Router DRC, antennas | 0 | 0 and 0 at both levels | 0 and 0 at both levels |
| DRC, density and LVS | clean | pass at both levels | pass at both levels |
| Static IR drop at 1.25 times the workload, both levels | <= 2% per rail | 0.323% VDD, 0.251% VSS | 0.333% VDD, 0.256% VSS |
| Current density at 1.25 times the workload | < 70% of DC limit | 22.7% wire (top Metal1), 4.7% via (TopVia1) | 22.9% wire (partition Metal1), 4.8% via (top TopVia1) |
| Tap currents at the workload | reported | 11.47 to 22.85 mA a tap | 12.63 to 25.17 mA a tap |
| Coverage, lines and branches | >= 90% | 100% / 99.5% partition, 99.2% / 98.9% top | 100% / 99.5% partition, 99.3% / 98.9% top |
| Mutants caught, top-level testbench | 85% all, 70% control | 27/30 and 18/20 partition, 27/30 and 19/20 top | 26/30 and 19/20 partition (29/30 with the partition testbench), 26/30 and 20/20 top |
| Scan chains | <= 2,500 flops, all flops on chains | 16 chains, all 28,795 flops, longest top chain 1,349 | 16 chains, all 30,264 flops, longest top chain 1,494 |
| Memory BIST on the final netlists | all 16 SRAMs pass | signatures 0x3F6FF118 a partition, 0x91DE3D48 the tables | same signatures |
| Control outputs after reset | never unknown | 0 unknown samples | 0 unknown samples |
| Hand-off views | load and time as sign-off | all 6 runs of the top within 0.1 ps | all 6 runs of the top within 0.1 ps |
| Sign-off | SIGNOFF PASS, `--release` | PASS at both levels in one `make signoff`, `--release` at both and lock pass | PASS at both levels in one `make signoff`, `--release` at both and lock pass |

The power goals of release 2.0 are release 1.3's figures times 144/128
with the allowance for the added registers. The clock work of release 2.0
is recorded in runs closure-1 and reach-1, and the pictures of each level's
clock tree are `runs/lsf_part_clock.png` and `runs/lsf_top_clock.png`.

## Status

Closed in release 2.0:

* Both levels are signed off at 144 MHz in one `make signoff` on a clean
  clone (run release-6), with every own check passing, `--release` at both
  levels, the hand-off views of release 2.0 and `signoff lock`.
* Every bank and log table input comes from a register of its own macro,
  with one `test_mode` gate on `A_MEN`, `A_BIST_MEN` and `A_BIST_EN` (review
  row DR-25), every `A_DOUT` bit goes straight into a capture register, and
  `A_BIST_CLK` of every macro is on the net of its `A_CLK` (DR-24). The
  clock-tree check lists both nets for all 16 macros and fails on a copy
  with one moved, and the scan shift check holds all 48 macro enables low
  through shift and fails with one gate opened.
* The log tables' read data is captured directly, the link's outputs come
  straight from registers and its inputs go straight into registers. The
  output queue's threshold covers the added stages, and its assertion
  (never written when full) runs under every case of the locked bench and
  fires on a threshold too small. The latency is 25 cycles at
  `WIDE_SAMPLES` 10 and 27 at 18 (DR-26).
* The interface registers are placed by written rules that find them by
  their connections, and the floorplan check holds every rule at both
  levels and fails each on a moved register (runs interface-1 and reach-1).
* The power goals of release 2.0 replace those of releases 1.1 and 1.3,
  which were set at 128 MHz, and all four are met (DR-23).
* The own fill-timing check passes at both levels: the top's repair on
  extracted wires keeps a margin of 0.25 ns for the fill (runs closure-1
  and reach-1).
* The balance, tree and route procedures of the flow have one definition
  each.
* The 2.0 mutant draws at both levels are explained survivor by survivor
  in the verification plan, section 7. The partition testbench now catches
  two partition survivors that the locked top-level testbench cannot
  reach.
* CI (`.ci/run`) passed on a clean clone of commit 40c942f with an empty
  HOME: 8 steps, 0 failed, 24 minutes. Later commits change only records,
  the pending list and documents.

Open:

* The spread of flop arrivals is 0.196 ns in the partition and 0.203 ns at
  the top against the plan's 150 ps (`signoff/pending`, `clock_skew`). The
  partition met it at 0.140 ns in run closure-1 and widened with the
  placement rules of run reach-1, which was not traced to its branches.
* The top's setup slack after its clock tree stage is -0.002 ns on
  estimated wires (`signoff/pending`, `lsf_top_clock_slack`); routing and
  repair give +0.196 ns.
* The floorplan deviates from release 1.3 in two points, stated above: the
  link pins are spread over the spine's height and the log tables stand
  30 um further west.
* The partition's launch registers lie up to 147 um from their bank pins,
  so their reach is 150 um, not the 100 um first planned: the middle of the
  channel between banks 0 and 1 cannot hold the capture, address and enable
  registers of both banks within 100 um (implementation notes, section
  16.1). Capture registers keep 100 um.
* Margins are thin in places: the partition with fill +0.048 ns at the
  slow corner, flat hold +0.047 ns at the fast corner.
* The top's hold cells rise from 374 to 773, mostly at the log tables'
  inputs and at the link's input pin registers (`runs/release_6.rst`).
* Top mutant 15 (the drain settling count) changes the ports in a run that
  the specification allows, a data word offered just after an MBIST_START
  update, but the locked testbench makes no such run (verification plan,
  section 7.2). Earlier survivors stay listed with their reasons.
* No input can produce 0xFFFF by rounding overflow, and the flags and sum in
  the drain cannot be told apart at the ports (review row DR-17).
* Further power recovery priced in run breakdown-1 was not made (sorter,
  variance and window flops outside the gated groups).
* The fill-timing check grounds the fill, and the kit's stricter antenna
  deck was not run on the release 2.0 GDS (`runs/antenna.rst`).

## Building and testing

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under
`$PDK_ROOT` and the tools named in `tools/README.rst`, which also says which
tool runs each step. `build/` holds every result and can be a link to a
cache folder.

* Test command (CI): `.ci/run`. It runs `make ci`: the lock, design, bench,
  coverage and mutant checks at both levels, the flow of both levels
  through routing and GDS, the early sign-off on each placed level, the
  equivalence check of both final netlists, the floorplan check with its
  moved-register runs, and the slack and router checks.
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
  layouts, under `build/handoff-2.0/LEVEL/` (`runs/handoff.rst`). For each level it writes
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
  power-breakdown-bad fill-timing-spoiled scan-shift-enable-broken`.
  `fill-timing-spoiled` fails by design, since one of its spoiled inputs is
  not caught. `clock-tree-spoiled` includes a copy with one bank's
  `A_BIST_CLK` moved off its `A_CLK` net (review row DR-24), and
  `scan-shift-enable-broken` opens the `test_mode` gate of one macro
  (DR-25).
* `make check-floorplan`: the floorplan and placement rules of both
  placed levels, the interface registers' reach among them, and `make
  check-floorplan-moved`, which must fail each register rule on a copy
  with its worst register moved 300 um (implementation notes, section 16).
* `make path-classes LEVEL=... STAGE=... [SPEF_STAGE=...]`: the failing
  setup paths of one stage at the slow corner, grouped by the register
  groups at their ends (`runs/grade_1.rst`).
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

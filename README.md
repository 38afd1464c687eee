# Pangani-FC

Pangani-FC is the exact-match flow cache of a 400G SmartNIC fast path. It
holds 4,096 IPv4 5-tuple flows in four hardened partitions of 256 four-way
sets over SRAM, plus a 64-entry stash, and answers one lookup per 941 ps
core cycle on ASAP7. The top level hashes each key with a seeded CRC-32,
dispatches lookups and inserts to the partitions, merges the responses,
evicts cold flows through a 64-record queue, and carries a register ring
node and a March C- memory BIST controller for all 24 memories.

<img src="doc/pfc_top_routed.png" alt="Routed top level: the L-shaped die with the notch at the northeast, u_part0 in the west leg, u_part1 to u_part3 in the lower leg and the spine between them" width="300">

## Status

Release 1.0 is commit `5376f82`, and every figure below comes from its
release run (runs/release_1.0.rst): a fresh clone with an empty build folder
ran `make signoff SIGNOFF_FLAGS=--release` in 38 min 54 s and then
`make handoff` in 54 s, both with exit 0. The sign-off command gave
`SIGNOFF PASS pfc_part` (29 passed) and `SIGNOFF PASS pfc_top` (30 passed)
with the release bars, in every mode (`func`, `mbist`, `shift`) at the slow,
typical and fast corners. The project's own checks all passed: the layout
checks on the placed partition and on the routed databases of both levels,
scan shift through all 26 chains, flat timing in every mode, the port
budgets, the memory read paths, the MBIST mode's exceptions, the clock tree
over both levels and the four-state reset check. Two builds from empty and
the incremental build gave the same final DEFs byte for byte.
`signoff/pending` is empty. Later commits add records, documents,
pictures, one bench case and three clean-ups of scripts; both levels rebuilt
after the clean-ups gave the release DEFs byte for byte.

Closed in this release: the outline goals, proof of the stash signatures by
the RTL check (one RTL change after the freeze, commit `19c79b5`), the
top's drop margin (from 2.45% to 1.73%, runs/pfc_top_closure.rst), the
layout and cross-level checks, and the hand-off views with the integration
notes (doc/integration.rst).

Open, and not judged by any check:

- The memories' views are typical only (derated by 10%), so every timing,
  power and drop figure that involves them is an estimate.
- The DRC deck samples windows of each die, and the memories have no layout.
- The owner's size estimates (24,000 and 16,000 cells) are far from the
  design; the specification corrects them (section "Size").
- The bench times the sweep's clears against an insert's victim choice in
  `u_part0` only, and that case was added to `test=races` after release 1.0
  (runs/bench_sweep_race.rst), so the release run's sign-off did not run it.
- Hold margins are thin: +9.6 ps at the top and +9.5 ps flat in `shift` at
  FF.

## Targets and results

All at commit `5376f82`, release run, unless the row says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, partition | 941 ps | +83.1 ps setup (SS), +12.7 ps hold (FF) | partition sign-off |
| Core clock, top | 941 ps | +17.9 ps setup (SS), +9.6 ps hold (FF) | top sign-off |
| Flat timing across both levels | no negative slack | func and mbist +24.6 ps setup (SS), +10.8 ps hold (FF); shift +9.5 ps hold (FF) | `make flat` |
| Partition port budgets in every instance | as the partition SDC assumes | all hold at SS and FF | `make budgets` |
| Outline | 13,241 um2 partition, 112,404 um2 top | 13,241.0 and 112,403.6 um2 | sign-off goals |
| Mixed throughput (`mixed_lookups_per_kcycle`) | at least 800 | 944 | bench `test=workload` |
| Distinct-partition throughput | 1000 | 1000 | bench `test=distinct` |
| Lookup latency | at most 12 cycles | 10 | bench `test=distinct` |
| March over all 24 macros | at most 20,000 cycles | 5,125 (`MBIST_CYCLES`), 5,297 by the bench with ring polling | bench `test=mbist` |
| Every macro clean in MBIST simulation | 24 pass bits | 24 clean; each macro kind's injected fault shows in its own bits | bench `test=mbist`, `test=mbist_fault` |
| MBIST mode at the core clock | no timing exception | none on `clk` to `clk` or through the BIST logic; the top's six are its crossing bounds | `make mbist-exceptions` |
| Static drop | 0.5% partition, 2.5% top | 0.41%, 1.73% | sign-off `ir` at each level |
| Partition utilization | 54% | 55.1% routed, 54.4% placed (cells, taps and memories over the core) | `make check-final-pfc_part check-pfc_part` |
| Channels between partitions | at most 12 um | 11.07 um | `make check-final-pfc_top` |
| Notch, pin edges, orientations, layers | as planned | nothing over the notch, every pin group on its stretch, `u_part0` MX and the rest R0, M8 and M9 supply only | `make check-final-pfc_top` |
| SLVT share | at most 25% per level | 0 of 5,985 and 0 of 31,596 cells | `make check-final-pfc_part check-final-pfc_top` |
| Scan chains | at most 600 flops, one level and one clock | partition 346 to 347; top 526 to 533 (`clk`), 65 (`ring_clk`) | `make scan-pfc_part scan-pfc_top`, `check-final-*` |
| Clock `clk` over both levels | reported | insertion 363.6 to 420.6 ps (SS), 197.5 to 235.3 ps (FF); skew 57.0 and 37.7 ps | `make clock-tree` |
| Memory read data | a functional flop, nothing in front | 558 partition and 256 top read pins each on one flop D pin | `make readpath` |
| Mutants | 26 of 30, 14 of 20 in control | partition 27 and 19, top 29 and 18 | sign-off at each level |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.5% | sign-off at each level |

The die is an L of 273.888 x 410.400 um with the northeast quarter held by
the crypto engine: 84,302.7 um2 for the L, 112,403.6 um2 for its bounding box
(sign-off's `die_area_um2`). The partition is 76.626 x 172.8 um.

## Test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels,
the partition's flow through detailed placement with its floorplan and scan
check, the equivalence proof of that netlist against the RTL, the early
constraint checks at both levels and the four-state reset check.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off at the
partition and then the top, and runs the project's own checks;
`make signoff SIGNOFF_FLAGS=--release` applies the release bars. The
sign-off command (`signoff`, installed on the machine) is required. The
tools behind each step, and their versions, are listed in `tools/README.rst`.

`make handoff`, after `make signoff`, gathers what chip integration takes into `build/handoff/`:
each level's routed database, DEF, GDS, netlist and parasitics, its abstract
and Liberty views at SS, TT and FF, one SDC per mode written by the timer,
and the partition's port budgets in the routed top. It reads every view back,
times the top's view in a wrapper against the top's own timing, and lists
every file with its commit and checksum in a manifest. The run records
"Hand-off views of both levels" and "Release 1.0" give its runs.

## Documents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface note, floorplan, constraints, design review and [integration notes](doc/integration.rst) |
| `rtl/` | SystemVerilog of both levels, memory wrappers and common cells |
| `models/` | behavioural models of the four memory macros |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | the scan and four-state benches, and the bad inputs that the checks must reject |
| `constraints/` | SDC files by level and mode |
| `flow/` | the layout scripts, one per stage, and per-level settings |
| `signoff/` | sign-off configurations, the locked limits, open items and the cross-level checks |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

# Pangani-FC

Pangani-FC is the exact-match flow cache of a 400G SmartNIC fast path. It
holds 4,096 IPv4 5-tuple flows in four hardened partitions of 256 four-way
sets over SRAM, plus a 64-entry stash, and answers one lookup per 941 ps
core cycle on ASAP7. The top level hashes each key with a seeded CRC-32,
dispatches lookups and inserts to the partitions, merges the responses,
evicts cold flows through a 64-record queue, and carries a register ring
node and a March C- memory BIST controller for all 24 memories.

<img src="doc/pfc_top_eco_routed.png" alt="Routed top level of release 1.1: the L-shaped die with the notch at the northeast, u_part0 in the west leg, u_part1 to u_part3 in the lower leg and the spine between them" width="300">

## Status

Release 1.1 is commit `9da7a46`. It adds two read-only registers,
`STASH_LEVEL` (0x0D) and `EVICT_LEVEL` (0x0E), as a functional ECO on
release 1.0's routed top (doc/eco.rst, runs/eco_release_1.1.rst). Release
1.0's RTL, scripts and constraints stay as they were, so make still rebuilds
its databases byte for byte; the RTL change is a patch in `eco/` applied to a
copy, and the ECO stage moves 29 changed registers' cones into a copy of the
routed top. The partitions are not touched. Against release 1.0's top the
ECO added 192 cells and removed 59, resized and moved none, rerouted 510
nets, spliced its 21 new flops into scan chain 18 (554 flops) and clocked
them from existing leaves.

The release run (runs/release_1.1.rst) ran `make signoff
SIGNOFF_FLAGS=--release` and then `make handoff` from a fresh clone with an
empty build folder, 55 min 47 s and 71 s, both with exit 0. The sign-off command gave `SIGNOFF PASS
pfc_part` and `SIGNOFF PASS pfc_top_eco` with the release bars, the latter
with its `[frozen]` table and goals, its equivalence with the patched
synthesis and its RTL check against the patched sources. The project's own
checks all passed on the partition and on the patched layout, and release
1.0's final DEFs came out byte for byte. `signoff/pending` is empty. A later
commit adds one bench check for a mutant of a second draw
(runs/bench_release_1.1.rst), which the release run did not run.

Release 1.0 is commit `5376f82` (runs/release_1.0.rst), and `make
signoff-1.0` and `make handoff-1.0` still build and check its top. Figures
below that the ECO did not move come from its release run.

Open, and not judged by any check:

- The memories' views are typical only (derated by 10%), so every timing,
  power and drop figure that involves them is an estimate.
- The DRC deck samples windows of each die, and the memories have no layout.
- The owner's size estimates (24,000 and 16,000 cells) are far from the
  design; the specification corrects them (section "Size").
- The bench times the sweep's clears against an insert's victim choice in
  `u_part0` only (runs/bench_sweep_race.rst).
- Hold margins are thin: +9.6 ps at the top and +9.5 ps flat in `shift` at
  FF.
- No mutant of either draw landed in the new level logic; the bench's own
  broken copies of it (tests/cases, runs/flow_check_cases.rst) stand in.
  A second draw (`--seed 2`) left four survivors in release 1.0's BIST
  logic (runs/bench_release_1.1.rst).
- The workload run barely moves the two levels; their limits, the dip during
  a replacement and the clears are checked by `test=levels` alone.

## Targets and results

All from the release 1.1 run at commit `9da7a46` for the partition and the
patched top, unless the row says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, partition | 941 ps | +83.1 ps setup (SS), +12.7 ps hold (FF) | partition sign-off |
| Core clock, top | 941 ps | +17.7 ps setup (SS), +9.6 ps hold (FF); release 1.0 +17.9 and +9.6 | sign-off of the patched top |
| ECO against release 1.0's top | goals of the ECO's sign-off | 192 cells added (at most 240), 59 removed (118), 0 resized, 0 moved, 510 nets rerouted (716); `[frozen]` ports, pins, pin order, outline, placement and clock tree kept | sign-off of the patched top |
| `STASH_LEVEL`, `EVICT_LEVEL` | as the interface note specifies | every read in `test=workload` and `test=levels` within the model's range | ECO bench |
| Flat timing across both levels | no negative slack | func and mbist +23.7 ps setup (SS), +10.8 ps hold (FF); shift +9.5 ps hold (FF) | `make flat` |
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
| SLVT share | at most 25% per level | 0 of 5,985 and 0 of 31,729 cells | `make check-final-pfc_part check-final-pfc_top` |
| Scan chains | at most 600 flops, one level and one clock | partition 346 to 347; top 526 to 554 (`clk`, chain 18 with the 21 new flops), 65 (`ring_clk`) | `make scan-pfc_part scan-pfc_top`, `check-final-*` |
| Clock `clk` over both levels | reported | insertion 363.9 to 420.7 ps (SS), 197.6 to 235.3 ps (FF); skew 56.8 and 37.6 ps | `make clock-tree` |
| Memory read data | a functional flop, nothing in front | 558 partition and 256 top read pins each on one flop D pin | `make readpath` |
| Mutants | 26 of 30, 14 of 20 in control | partition 27 and 19, top 29 and 18 | sign-off at each level |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.5% | sign-off at each level |

The die is an L of 273.888 x 410.400 um with the northeast quarter held by
the crypto engine: 84,302.7 um2 for the L, 112,403.6 um2 for its bounding box
(sign-off's `die_area_um2`). The partition is 76.626 x 172.8 um.

## Test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels and
on the patched top of release 1.1, the partition's flow through detailed
placement with its floorplan and scan check, the equivalence proof of that
netlist against the RTL, the early constraint checks at both levels and the
four-state reset check. For the 1.125 GHz grade it runs the lock and design
checks of both levels, the partition's flow through detailed placement with
its floorplan and scan check, and the early constraint checks at both levels.

`make signoff` rebuilds release 1.0's levels to GDS, runs the ECO on its
routed top (`make eco`), runs the whole sign-off at the partition and then at
the patched top, and runs the project's own checks of both (`make
eco-checks` for the patched top); `make signoff SIGNOFF_FLAGS=--release`
applies the release bars. `make signoff-1.0` signs off release 1.0's top
instead. The sign-off command (`signoff`, installed on the machine) and the
Z3 solver, which the ECO's cone comparison calls, are required. The tools
behind each step, and their versions, are listed in `tools/README.rst`.

`make handoff`, after `make signoff`, gathers what chip integration takes into `build/handoff/`,
with the patched top for release 1.1 (`make handoff-1.0` takes release 1.0's):
each level's routed database, DEF, GDS, netlist and parasitics, its abstract
and Liberty views at SS, TT and FF, one SDC per mode written by the timer,
and the partition's port budgets in the routed top. It reads every view back,
times the top's view in a wrapper against the top's own timing, and lists
every file with its commit and checksum in a manifest. The run records
"Hand-off views of both levels", "Release 1.0" and "Release 1.1" give its runs.
It then hands off the 1.125 GHz grade into `build/fast/handoff/` and fails
unless the grade's top abstract has release 1.1's pins (`make abstract-pins`).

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
| `eco/` | the patches of release 1.1 to the RTL, the reference model and the testbench |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

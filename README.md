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

One run of `make signoff` (commit `05b6800`, runs/make_signoff.rst) gave
`SIGNOFF PASS` at both levels and passed the project's own checks. Both
levels pass the sign-off command in every mode (`func`, `mbist`,
`shift`) at the slow and fast corners: `SIGNOFF PASS pfc_part` at commit
`360e1c9` and `SIGNOFF PASS pfc_top` at commit `751d821`, on the same
partition GDS. The project's own checks (flat timing in every mode, port
budgets, memory read paths, scan shift through all 26 chains, the four-state
reset check and the partition's floorplan and scan check) pass on that
layout. `signoff/pending` is empty. The RTL is frozen from commit `21cc100`.

Open, and not judged by any check:

- The memories' views are typical only (derated by 10%), so every timing,
  power and drop figure that involves them is an estimate.
- The DRC deck samples windows of each die, and the memories have no layout.
- The owner's size estimates (24,000 and 16,000 cells) are far from the
  design; the specification corrects them (section "Size").
- The top's static drop of 2.45% leaves little margin under its 2.5% share.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, partition | 941 ps | +82.4 ps setup (SS), +13.7 ps hold (FF) | partition sign-off, `360e1c9` |
| Core clock, top | 941 ps | +28.1 ps setup (SS), +14.3 ps hold (FF) | top sign-off, `751d821` |
| Flat timing across both levels | no negative slack | func and mbist +21.1 ps setup (SS), +13.9 ps hold (FF); shift +13.9 ps hold (FF) | `make flat`, `751d821` |
| Partition port budgets in every instance | as the partition SDC assumes | all hold at SS and FF | `make budgets`, `751d821` |
| Mixed throughput (`mixed_lookups_per_kcycle`) | at least 800 | 944 | bench `test=workload`, `751d821` |
| Distinct-partition throughput | 1000 | 1000 | bench `test=distinct`, `751d821` |
| Lookup latency | at most 12 cycles | 10 | bench `test=distinct`, `751d821` |
| March over all 24 macros | at most 20,000 cycles | 5,125 (`MBIST_CYCLES`), 5,297 by the bench with ring polling | bench `test=mbist`, `751d821` |
| Every macro clean in MBIST simulation | 24 pass bits | 24 clean; each macro kind's injected fault shows in its own bits | bench `test=mbist`, `test=mbist_fault` |
| Static drop | 0.5% partition, 2.5% top | 0.41%, 2.45% | sign-off `ir` at each level |
| Partition utilization | 54% | 54.5% (cells, taps and memories over the partition's outline) | `make check-pfc_part` |
| Channels between partitions | at most 12 um | 11.07 um | top floorplan note |
| SLVT share | at most 25% per level | 0% at both levels | final netlists, `751d821` |
| Scan chains | at most 600 flops, one level and one clock | partition 346 to 347; top 526 to 533 (`clk`), 65 (`ring_clk`) | `make scan-pfc_part scan-pfc_top` |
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

`make handoff` gathers what chip integration takes into `build/handoff/`:
each level's routed database, DEF, GDS, netlist and parasitics, its abstract
and Liberty views at SS, TT and FF, one SDC per mode written by the timer,
and the partition's port budgets in the routed top. It reads every view back,
times the top's view in a wrapper against the top's own timing, and lists
every file with its commit and checksum in a manifest. The run record "Hand-off
views of both levels" gives its last run.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off at the
partition and then the top, and runs the project's own checks. The sign-off
command (`signoff`, installed on the machine) is required. The tools behind
each step, and their versions, are listed in `tools/README.rst`.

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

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

Release 1.4 is commit `a3424c0`. It adds two products to the rectangular
derivative: `pfc_top_base`, release 1.3's routed derivative top with 875
spare cells in 35 clusters as its new base, every cell of release 1.3 in
place (doc/floorplan.rst, section "Spare cells of the derivative"), and
`pfc_top_meco`, a metal-only change on the base that makes the four
statistics counters clear-on-read and saturating (doc/eco.rst, section
"Release 1.4 counter change"; interface note, section "Statistics
counters"). Its release run (runs/release_1.4.rst) ran `make signoff
SIGNOFF_FLAGS=--release` and then `make handoff` from a fresh clone of that
commit, with the locked limits beside it, an empty build folder and an
empty `HOME`: 2 h 29 min 17 s and 6 min 0 s, both with exit 0. The
sign-off command gave `SIGNOFF PASS` with the release bars for `pfc_part`,
`pfc_top_eco`, `pfc_part_fast`, `pfc_top_fast`, `pfc_top_base` and
`pfc_top_meco`, every own check passed on every product, and every top view
agreed with its sign-off within 5 ps in every pin group at SS, TT and FF.
The six released DEFs came out byte for byte (`3410553371ba8deb`,
`dd9ccb1766eddf2d`, `edf64b7ce922199d`, `dda98228454ce287`,
`cf173cbdee8e6c3b`, `1d0fe1d9f0b6701a`), with the base's `dcacd2af125791d7`
and the change's `d88be99922738981`, and every GDS came out byte for byte
in three release runs from empty. The base's `frozen` check kept every cell,
the clock tree, pins and outline of release 1.3's derivative (910 cells
added, 35 nets rerouted); the change's kept the base's base layers and M8,
M9, V7 and V8 (no cell added, removed, resized or moved; 170 nets
rerouted). Memory in use peaked at 45.3 GiB of 47.2 GiB (open, below).
`signoff/pending` is empty. An earlier release run at `fc15bf3` gave the
same verdicts, layouts and figures; since then only the counter change's
testbench (its tests now run in processes of their own, so that it compiles
in minutes and runs in CI) and CI's order of steps have changed. After the
release run at `a3424c0` the testbench's start-up calls the shared reset
task in place of a copy of it, with the same bench output (record "Release
1.4 bench: clear-on-read counters", section "Test processes"). The
interface note has since been corrected where it disagreed with the RTL or
left a behaviour at the ports open; the design did not change.
The products were first built and signed off one at a time
(runs/release_1.4_products.rst).

Release 1.3 signs off three products of one function: release 1.1, the
standard grade at 941 ps (1.0625 GHz) on the L; the 1.125 GHz grade at 888
ps on the same L with release 1.1's pins (`pfc_part_fast`, `pfc_top_fast`);
and the rectangular derivative, `pfc_top_rect`, a new top at 941 ps for the
second SmartNIC's slot of 362.880 x 228.960 um around release 1.1's
partition as built (doc/spec.rst, section "The rectangular derivative").

Release 1.3 is commit `70ab18b`. Its release run (runs/release_1.3.rst)
ran `make signoff SIGNOFF_FLAGS=--release` and then `make handoff` from a
fresh clone of that commit, with the locked limits beside it, an empty
build folder and an empty `HOME`: 2 h 36 min 45 s and 5 min 39 s, both with
exit 0. The sign-off command gave `SIGNOFF PASS` for `pfc_part`,
`pfc_top_eco`, `pfc_part_fast`, `pfc_top_fast` and `pfc_top_rect` with the
release bars, every own check passed on every product, and every top view
agreed with its sign-off within 1.3 ps per corner, path kind and check in
the hand-off's wrapper. The five released DEFs came out byte for byte
(`3410553371ba8deb`, `dd9ccb1766eddf2d`, `edf64b7ce922199d`,
`dda98228454ce287`, `cf173cbdee8e6c3b`), and the derivative's top
(`1d0fe1d9f0b6701a`) equals its closure build's. Memory in use peaked at
28.0 GB. `signoff/pending` is empty.

The derivative's plan was reviewed on a first routed trial (doc/design_review.rst,
section "Release 1.3 review") and closed in seven builds (runs/rect_closure.rst).
Its partition is release 1.1's own in all four instances (DEF
`3410553371ba8deb`). The pins follow the slot's neighbours: requests and the
ring on the west edge, responses on the east, inserts, evictions, the core
clock and each partition's scan ports on the north, and none on the south.
The eviction queue and its output stage stand under their pins, so the
derivative needs no SLVT cell and no read data repeater, where the grade
needs 2,819 and 113. Its ring tree is delayed to the core tree's insertion,
so the ring crossings carry no hold delay (207.7 ps of the 941 ps bound
ring to core, against 853.4 ps with 680.9 ps of delay cells in the grade),
and its ready inputs carry none either (`make composition`).

Release 1.3 also mends what release 1.2's review found in the hand-off and
the flow. The top views' gap against sign-off was the comparison's: it
shifted output slacks by the wrong arrival of the reference register
(runs/handoff.rst, section "Top timing views against sign-off"). In the
release run the views of all three products agree with sign-off within
1.3 ps in the hand-off's wrapper at SS, TT and FF. The port view's untraced
gaps came from gates with two input pins on one net, which the layout tool
timed as switching together; the derivative's flow and every flat check
now time them as sign-off does (runs/port_view.rst).

Release 1.2 is commit `367db47` (runs/release_1.2.rst), which added the
1.125 GHz grade. Its release run started from a fresh clone of `8db9416`,
and after two of the grade's own checks were mended, the grade was built
and signed off again from empty at `43a5545`. Release 1.1 is commit
`9da7a46` (runs/release_1.1.rst): two read-only registers, `STASH_LEVEL`
(0x0D) and `EVICT_LEVEL` (0x0E), as a functional ECO on release 1.0's
routed top (doc/eco.rst). Release 1.0 is commit `5376f82`
(runs/release_1.0.rst). `make signoff-1.0`, `make signoff-1.1`, `make
signoff-fast` and `make signoff-rect` sign off one product each, and `make
handoff-1.0` still hands off release 1.0's top.

Open, and not judged by any check:

- The counter change's stage times its changes on the flow's extraction,
  which reads up to 24.2 ps less setup slack at SS into the counters than
  sign-off's extraction of the same layout (`make meco-paths`); it was not
  correlated by layer. Two of its ten worst port paths at SS are 5.3 and
  5.6 ps pessimistic in the flow for the same cause, as in the derivative.
- The spares reach every top register within 20.0 um in a straight line,
  27.2 um rectilinear, against the plan's 25 um.
- Memory: `make signoff` peaked at 45.3 GiB of the machine's 47.2 GiB in the
  release run, with a partition's sign-off beside three top runs. The slot
  gate counts top runs only and judges memory only when a run starts.
- A second mutant draw of the counter change (`--seed 2`) leaves survivor
  100, `~clearing` held at 1 in `u_part2`'s clock-hand write, outside the
  change. By our reading of the RTL no test at the ports can see it, since a
  flush starts only with nothing in flight; no proof was run
  (record "Release 1.4 bench: clear-on-read counters").
- The interface note's bounds for a lookup and an insert of one set or
  stash entry (a lookup accepted 20 cycles or more before the insert comes first, and the
  insert is seen after 64 cycles plus 80 for each other insert in flight)
  are worked out from the RTL's dispatch holds, stash waits and insert
  engine. No test checks them beyond the case with no other insert in
  flight, where the bench takes a lookup 64 cycles after an insert and
  lookups one to four cycles before one.

- The grade's margins are thin: flat setup +2.5 ps at SS (a partition's
  scan output into `scan_out[13]`), partition setup +8.5 ps, and its ready
  inputs' setup rests on 52.6 ps of hold delay (design review G2, open for
  the grade; the derivative's carry none).
- The ring-to-core crossing in the grade is mostly hold delay, 680.9 of
  853.4 ps under the 888 ps bound (design review G4, a watched risk for the
  grade; the derivative's carries none).
- The derivative's hold margin is +10.0 ps at FF (sign-off, in `shift`),
  and its bumps are taken as the L's 50 um grid from the die's corner. The
  slot's bump map has not been confirmed with the chip's owner, and the top
  row at y = 225 um falls off the die, so the band is fed from the row below
  through two added M8 straps (VDD drop 1.83%).
- Port paths, flow against sign-off within 5 ps: the derivative's top has
  38 of 40 within, and two `lkp_rsp_ready` setup paths at SS read 5.7 and
  6.1 ps pessimistic in the flow, because the layout tool's extractor reads
  7.7% more wire capacitance than sign-off's extraction of the same layout
  with the same rules (runs/port_view.rst, section on the derivative). On
  sign-off's parasitics the flow's timing agrees within 0.1 ps. The grade's released
  layouts keep the gaps recorded in runs/port_view.rst, whose causes are now
  known: the partitions' `scan_out` paths timed from the partition budget
  by design, the flow's single extraction (FF input hold up to 6.6 ps), and
  gates with two input pins on one net (SS input hold, the partition's
  `mbist_mode` hold), which the grade's flow does not yet time apart.
- The top views agree with sign-off within 1.7 ps in every pin group at SS,
  TT and FF, now that the hand-off writes them at the port loads, times
  joined inputs apart and judges each group (runs/handoff.rst, section "Top
  views pin group by pin group"). The derivative was judged against its own
  timing there, as no sign-off run had read its current layout. Single ports
  can differ more: release 1.1's `ins_key` ports with the heaviest input
  nets read up to 7.0 ps pessimistic on setup and 6.4 ps optimistic on hold,
  because the view gives each such net as one pin capacitance.
- The grade's partition flow times `mbist_mode` into the memory collars,
  which no sign-off mode times at the core clock, and reads about -53 ps
  there.
- The memories' views are typical only (derated by 10%), so every timing,
  power and drop figure that involves them is an estimate.
- The DRC deck samples windows of each die, and the memories have no layout.
- The owner's size estimates (24,000 and 16,000 cells) are far from the
  design; the specification corrects them (section "Size").
- The bench times the sweep's clears against an insert's victim choice in
  `u_part0` only (runs/bench_sweep_race.rst).
- Release 1.1's hold margins are thin: +9.6 ps at the top and +9.5 ps flat
  in `shift` at FF.
- No mutant of either draw landed in the level registers' logic; the
  bench's own broken copies of it (tests/cases, runs/flow_check_cases.rst)
  stand in. A second draw (`--seed 2`) left four survivors in release 1.0's
  BIST logic (runs/bench_release_1.1.rst).
- The workload run barely moves the two levels; their limits, the dip during
  a replacement and the clears are checked by `test=levels` alone.

## Targets and results

All from the release 1.4 run at commit `a3424c0` (runs/release_1.4.rst),
from the sign-off at each level unless the run column says otherwise,
except the derivative's column, which is the release 1.3 run at `70ab18b`
(runs/release_1.3.rst); release 1.4 rebuilds the derivative's layout byte
for byte but signs off the base in its place. Release 1.1's and the grade's
layouts came out byte for byte, so their figures are release 1.2's; the
base's and the counter change's equal their first sign-off runs
(runs/release_1.4_products.rst).

| Target | Limit | Release 1.1, 941 ps | Grade, 888 ps | Derivative, 941 ps | Base, 941 ps | Counter change, 941 ps | Run |
|---|---|---|---|---|---|---|---|
| Core clock, partition | 941 or 888 ps | +83.1 ps setup (SS), +12.7 ps hold (FF) | +8.5 ps, +12.8 ps | release 1.1's partition | release 1.1's partition | release 1.1's partition | partition sign-off |
| Core clock, top | 941 or 888 ps | +17.7 ps setup (SS), +9.6 ps hold (FF) | +11.9 ps, +12.0 ps | +33.1 ps setup (SS), +10.0 ps hold (FF) | +33.0 ps setup (SS), +10.0 ps hold (FF) | +32.7 ps, +10.1 ps | top sign-off |
| Flat timing across both levels | no negative slack | func and mbist +24.1 ps setup (SS), +10.8 ps hold (FF); shift +9.5 ps hold (FF) | +2.5 ps setup (SS), +12.3 ps hold (FF) in every mode | +29.9 ps setup (SS), +10.1 ps hold (FF) in every mode | +29.7 ps setup (SS), +10.1 ps hold (FF) in every mode | +29.2 ps, +10.1 ps in every mode | `make flat`, `make GRADE=fast flat`, `make GRADE=rect flat` |
| Top port budgets | 380, 420, 515 ps; grade 359, 397, 486 ps | met | met | met | met | met | top sign-off |
| Partition port budgets in every instance | as the partition SDC assumes | all hold at SS and FF | all hold at SS and FF | all hold at SS and FF, thinnest +94.5 ps setup and +4.1 ps hold | all hold at SS and FF | all hold at SS and FF | `make budgets` |
| Pins of the top | release 1.1's | release 1.1's | 517 of 517 equal | 515 signal pins on the slot's edges as planned, none south | the derivative's | the derivative's | `make abstract-pins` in `make handoff` |
| ECO against release 1.0's top | goals of the ECO's sign-off | 192 cells added (at most 240), 59 removed (118), 0 resized, 0 moved, 510 nets rerouted (716) | not an ECO | not an ECO | 910 cells added (875 spares, 35 ties), 0 removed, resized or moved, 35 nets rerouted (35), against release 1.3's derivative | 0 cells added, removed, resized or moved, 170 nets rerouted (170), against the base | sign-off of the patched top |
| `STASH_LEVEL`, `EVICT_LEVEL` | as the interface note specifies | every read in `test=workload` and `test=levels` within the model's range | the same bench | the same bench | the same bench | the same bench | bench |
| Statistics counters (0x08 to 0x0B) | as the interface note specifies | modulo 2<sup>16</sup> | the same | the same | the same | clear-on-read and saturating at 0xFFFF, every read judged in `test=ring +counters` on RTL and on the final netlist | bench and `gatesim` |
| Outline | 13,241 um2 partition, 112,404 um2 top, 83,086 um2 derivative | 13,241.0 and 112,403.6 um2 | the same | 83,085.0 um2 (goal 83,086) | 83,085.0 um2 | 83,085.0 um2 | sign-off goals |
| Mixed throughput (`mixed_lookups_per_kcycle`) | at least 800 | 944 | 946 | 944 | 944 | 944 | bench `test=workload` |
| Distinct-partition throughput | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | bench `test=distinct` |
| Lookup latency | at most 12 cycles | 10 | 10 | 10 | 10 | 10 | bench `test=distinct` |
| March over all 24 macros | at most 20,000 cycles | 5,125 (`MBIST_CYCLES`), 5,254 by the bench with ring polling | 5,125, 5,226 | 5,125, 5,254 | 5,125, 5,254 | 5,125, 5,254 | bench `test=mbist` |
| MBIST mode at the core clock | no timing exception | none on `clk` to `clk` or through the BIST logic; the top's six are its crossing bounds | the same | the same | the same | the same | `make mbist-exceptions` |
| Power | reported | 37.27 mW partition, 184.47 mW top | 38.56 mW, 191.50 mW | 184.83 mW top | 184.83 mW top | 184.82 mW top | sign-off `power` at each level |
| Static drop | 0.5% partition, 2.5% top | 0.41%, 1.73% | 0.32%, 1.28% | 1.83% top (VDD) | 1.83% top (VDD) | 1.83% top (VDD) | sign-off `ir` at each level |
| Partition utilization | 54% | 55.1% routed | 55.2% routed | release 1.1's | release 1.1's | release 1.1's | `make check-final-pfc_part` |
| Channels between partitions | at most 12 um | 11.07 um | 11.07 um | 11.07 um | 11.07 um | 11.07 um | `make check-final-pfc_top` |
| Notch, pin edges, orientations, layers | as planned | all as planned | all as planned | no notch; the rest as planned | no notch; the rest as planned | no notch; the rest as planned | `make check-final-pfc_top` |
| SLVT share | at most 25% per level | 0 of 5,985 and 0 of 31,729 cells | 0 of 6,067 and 2,819 of 31,613 (8.9%) | 0 of 26,312 top cells | 0 of 27,351 top cells | 0 of 27,351 top cells | `make check-final-pfc_part check-final-pfc_top` |
| Scan chains | at most 600 flops, one level and one clock | partition 346 to 347; top 526 to 554, 65 on `ring_clk` | 346 to 347; 531 to 535, 65 | 346 to 347; 531 to 535, 65 | the derivative's; no spare in a chain | the derivative's; no spare in a chain | `make scan-pfc_part scan-pfc_top`, `check-final-*` |
| Clock `clk` over both levels | reported | 363.9 to 420.7 ps (SS), 197.6 to 235.3 ps (FF) | 383.2 to 434.5 ps, 206.8 to 232.8 ps | 368.0 to 402.4 ps, 192.6 to 208.6 ps | 368.0 to 402.4 ps, 192.6 to 208.6 ps, 35 spare flops left out | the same | `make clock-tree` |
| Memory read data | a functional flop, no BIST mux or other logic in front | 558 partition and 256 top read pins each on one flop D pin | the same, the eviction queue's 128 through 113 buffers and inverters in pairs | the same, no repeater | the same, no repeater | the same, no repeater | `make readpath` |
| Four-state reset | no unknown after reset | 0 unknowns | 0 unknowns | 0 unknowns | 0 unknowns | 0 unknowns | `make xcheck` |
| Mutants | 26 of 30, 14 of 20 in control | partition 27 and 19, top 29 and 18 | the same | top 29 and 18 | top 29 and 18 | top 29 and 18, both mutants in the change caught | sign-off at each level |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.5% | the same | top 100% and 99.5% | top 100% and 99.5% | top 100% and 99.5% | sign-off at each level |

The die is an L of 273.888 x 410.400 um with the northeast quarter held by
the crypto engine: 84,302.7 um2 for the L, 112,403.6 um2 for its bounding box
(sign-off's `die_area_um2`). The partition is 76.626 x 172.8 um.

<img src="doc/pfc_top_fast_routed.png" alt="Routed top level of the 1.125 GHz grade: the same L-shaped die and partition places as release 1.1" width="300">

The derivative's die is a rectangle of 362.880 x 228.960 um with the four
partitions side by side along the south and one band of top logic above
them (doc/floorplan.rst, section "The rectangular derivative").

<img src="doc/pfc_top_rect_routed.png" alt="Routed top level of the rectangular derivative: four partitions side by side along the south edge and the band of top logic along the north edge" width="400">

Release 1.4's counter change, the newest routed top (`make
picture-routed-meco`), is the derivative's outline and placement with the
spares of the base and the change's rewired nets:

<img src="doc/pfc_top_meco_routed.png" alt="Routed top level of release 1.4's counter change: the derivative's four partitions along the south edge and the band of top logic, with spares and the change's wiring, along the north edge" width="400">

## Test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels and
on the patched top of release 1.1, the partition's flow through detailed
placement with its floorplan and scan check, the equivalence proof of that
netlist against the RTL, the early constraint checks at both levels and the
four-state reset check. For the 1.125 GHz grade it runs the lock and design
checks of both levels, the partition's flow through detailed placement with
its floorplan and scan check, and the early constraint checks at both levels.
For the rectangular derivative and release 1.4's base it runs the lock and
design checks, and for release 1.4's counter change the lock, design, bench,
mutant and coverage checks on its patched sources (`make bench-pfc_top_meco`).
CI first writes the patched sources alone and then runs the other steps
longest first, four at a time.

CI from a clean clone of `a3424c0` under `/tmp`, with no lock beside it, an
empty `HOME` and only `PATH` in the environment, with nothing else running:
19 passed and 0 failed in 873 s (14 min 33 s), the counter change's bench
step 312 s and the patched top's 851 s; the lock check reads "not
applicable" there. At `96e31d3`, with the start-up's reset call of the status above, the same
gave 19 passed in 996 s (16 min 36 s; the patched top's bench 975 s, the
counter change's 365 s), and at `6c5b0ce`, before CI ran its long steps
first, 19 passed in 1,090 s. At `1fd0fd5`, which changed documents only,
the same gave 19 passed in 506 s (8 min 26 s; the patched top's bench 495
s, the counter change's 216 s) on the machine of that session.

`make signoff` signs off the six configurations of release 1.4 in three
lines side by side, each logging to a file of its own in
`build/signoff_logs`: release 1.1, the grade, and release 1.4's base and
counter change (`make signoff-meco`, which rebuilds release 1.3's derivative
byte for byte as the base's start). The release 1.4 line starts once release
1.1's line has built the partition, and signs off its two tops side by side
once that line has signed off the partition. Each top's sign-off run takes
one of three slots and starts only with 14 GB of memory free
(`flow/signoff_slot.sh`), so that no more than three run at once. For release 1.1 it
rebuilds release 1.0's levels to GDS, runs the ECO on the routed top (`make
eco`), runs the whole sign-off at the partition and then at the patched top,
and runs the project's own checks of both (`make eco-checks` for the patched
top). For the 1.125 GHz grade it builds both levels from the patched sources
to GDS (`make GRADE=fast ...`, with the grade's own constraints in
`constraints/*_fast`, settings and floorplan in `flow/fast`), signs off
`pfc_part_fast` and then `pfc_top_fast`, and runs every own check on the
grade's layouts, whose results go to `build/fast`. For the derivative it
builds only the top, from the patched sources, around release 1.1's
partition as built (`make GRADE=rect ...`, with its flow SDC in
`constraints/pfc_top_rect`, settings and plan in `flow/rect`), signs off
`pfc_top_rect`, and runs every own check on it into `build/rect`. `make
signoff SIGNOFF_FLAGS=--release` applies the release bars. `make
signoff-1.1`, `make signoff-fast`, `make signoff-rect` and `make
signoff-1.0` sign off one product each. The sign-off
command (`signoff`, installed on the machine) and the Z3 solver, which the
ECO's cone comparison calls, are required. The tools behind each step, and
their versions, are listed in `tools/README.rst`.

`make handoff`, after `make signoff`, gathers what chip integration takes into `build/handoff/`,
with the patched top for release 1.1 (`make handoff-1.0` takes release 1.0's):
each level's routed database, DEF, GDS, netlist and parasitics, its abstract
and Liberty views at SS, TT and FF, one SDC per mode written by the timer,
and the partition's port budgets in the routed top. It reads every view back,
times the top's view in a wrapper against the top's own timing, and lists
every file with its commit and checksum in a manifest. The run records
"Hand-off views of both levels", "Release 1.0" and "Release 1.1" give its runs.
It then hands off the 1.125 GHz grade into `build/fast/handoff/` and fails
unless the grade's top abstract has release 1.1's pins (`make abstract-pins`),
and release 1.4's counter change into `build/meco/handoff/` (`make
handoff-meco`), whose manifest lists release 1.1's partition files with their
checksums, the base's DEF and GDS, the changed masks, the spare list and a
`set_dont_touch` file for the spares (`make handoff-rect` still hands off
release 1.3's derivative). It fails where a pin group of a top's view differs
from sign-off by more than 5 ps in the wrapper.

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

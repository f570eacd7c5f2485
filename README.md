# bodrog-rake

bodrog-rake is the space-time RAKE combiner of one sector of a TD-SCDMA Node B
receiver, in IHP SG13G2 at 115.2 MHz (90 times the chip rate). It despreads
eight antennas for 48 users on three carriers, runs an order-recursive
least-squares lattice in Gram-Schmidt form across the antennas for each user
and finger, and combines three fingers per user by maximal ratio. The top
level, `rake_top`, packs the antenna samples, forwards finger updates, merges
the symbol streams and holds the register port, an IEEE 1149.1 TAP and a
March C- BIST controller. One hardened partition, `rake_partition`, is placed
four times and serves 12 user slots with five SRAM macros, 20 in all.

![Partition, second build, routed after its ECO round](runs/partition_routed_2.png)

The picture is the partition of its second build, routed after its ECO
round (`runs/partition_build_2.rst`): the sample rings in the southern
corners, the coefficient stores in the northern corners, the branch ring in
the middle.

**The design is not signed off.** The RTL is frozen at `26efa48`, apart
from a fix to the finger table (`0a90574`) that the bench's reseed sweep
found (`runs/tests_review_cases.rst`). Both levels are routed at full size
from `26efa48`, so neither layout holds that fix yet, and both must be
rebuilt. The final databases are these: the
partition's final GDS is written, and the top's GDS of its first ECO round
holds it four times (the final top round's GDS is not yet written). The partition's figures come
from its second build with three ECO rounds on sign-off's extraction
(`runs/partition_build_2_eco.rst`, flow of `15c7903`); the top's from its
sixth route with split TopMetal2 trunks (`runs/top_route_6.rst`); the
earlier top figures from `runs/top_route_5.rst`.

- The partition's final database (third ECO round) passes slack (setup and
  hold in all four modes at all three corners), electrical, parasitics,
  clocks and antenna at sign-off (`--only` run, flow of `15c7903`): setup
  +0.495 ns, hold +0.020 ns, no slew, capacitance or fanout pin over. The
  first round's database passed 27 checks in a full run, all but
  electrical (`runs/partition_build_2_eco.rst`); the full run of the final
  database had passed 12 checks, none failed, when it was cut off
  unfinished (LVS, DRC, gatesim, mutants, rtl, power, IR and timing
  without a result).
- The top, routed with its TopMetal2 trunks split into straps of 28 um or
  less, is judged on its third ECO round, repaired against the partition's
  final views (`--only` run, flow of `b656b67`): setup +0.165 ns,
  electrical, antenna and parasitics pass; hold misses by 0.062 ns at the
  fast corner from `scan_in[11]` into `u_partition_1` (4 endpoints). The
  project's wide-metal check finds no TopMetal2 shape wider than 30 um in
  the first round's GDS; the whole-chip DRC, which needs the machine alone,
  has not been run on the split trunks, and the third round's GDS has not
  been written in this build.

## Targets and results

Each row names the run or command and the commit its figure comes from. The
runs are described in `runs/`.

| target | specification | measured | from | status |
|---|---|---|---|---|
| symbol throughput | at most 1,440 cycles a period | 1,393 cycles (`FIGURE symbol_cycles`) | `signoff --only bench`, commit `82ee872` | met on RTL |
| testbench | every run passes, twelve runs at most, under 40 s together | partition: 10 runs pass, 47.5 s together; top: 10 runs pass, 56.3 s together; the faulty-macro bench passes at both levels. The machine was loaded: the same top bench took 50.5 s at `323c0dc` and 24.9 s at `29612e2`, and its simulated time grew by 10% | `signoff --only lock,design,bench,coverage,mutants`, top at `ee1850f`, partition at `59927f5` | runs met; time open on this machine |
| coverage | 90% of lines and branches | partition 99.74% lines, 98.77% branches; top 99.76% lines, 98.47% branches | same runs | met |
| mutants | 85% of 30, 70% of 20 in control | partition 93.3% (28 of 30) and 70% (14 of 20); top 90% (27 of 30) and 90% (18 of 20), with the mutant set of signoff 1.6d | same runs | met |
| partition size | 18,000 cells planned, at most 54,000 synthesized (1.5 times 36,000) | 53,659 logic cells | `signoff run signoff/rake_partition.toml`, configuration of `7ac7860`, RTL of `26efa48` | met, 341 cells of margin |
| top size | 13,000 cells planned, at most 39,000 synthesized | 8,885 logic cells | `runs/top_route_4.rst`, commit `26efa48` | met |
| partition placed timing, `func`, slow corner, OCV | WNS no worse than -0.43 ns | +0.64 ns with ideal clocks on the estimates raised to sign-off's wire load; -0.088 ns (TNS -0.1) after the tree stage's repair | `runs/partition_build_2.rst`, commit `bbb5182` | met |
| top placed timing, `func` | WNS no worse than -0.43 ns | +0.098 ns after the tree stage's repair of the final build (placement of the second trial) | `runs/top_route_5.rst`, commit `3297eb1` | met |
| clock, 115.2 MHz in all four modes, routed | WNS at or above 0 | partition at sign-off: +0.495 ns (third ECO round); top at sign-off: +0.165 ns (third ECO round, on the partition's final views) | `runs/partition_build_2_eco.rst`, `runs/top_route_6.rst` (flow of `15c7903`) | met at both levels |
| hold at slow and fast | at or above 0 | partition +0.020 ns at sign-off; top -0.062 ns at the fast corner (`scan_in[11]` into `u_partition_1`, 4 endpoints, every mode) | same runs | partition met; top open |
| scan | 30 placement-ordered chains, lengths within 2% per level, lockup latches at tree changes | partition: 6 chains of 1,272 and 1,273, which shift through the final netlist; top: 6 chains of 569 and 570 with one lockup latch | `make -f flow/own_checks.mk dft-scan-partition`, `runs/top_route_4.rst`, commit `7ac7860` | met |
| partition utilization | 53% | 52% placed; 56.5% final (cells 1.27 mm2, with the tree, the repairs, the ECO and diodes) | `runs/own_checks_2.rst` (`make -f flow/own_checks.mk check-physical`) | open: 0.5 points past the band |
| channels between partitions | at most 40 um | 39.8 um | `runs/top_placement.rst` | met |
| outlines | partition 1.5:1, top 1.3:1 | 2,250.72 x 1,500.66 um core; 4,622.08 x 3,560.76 um die | same runs | met, larger than planned |
| top clock latency | `clk_core` mean at most 2.0 ns, slow corner | 1.714 ns in the project's physical check on sign-off's extraction of the final top (1.645 ns in the flow's final report); symbol output at 2.204 ns against 2.777 ns | `runs/own_checks_2.rst`, commit `00679ca` | met |
| static IR drop, BIST on all macros | 0.8% (9.6 mV) per level | partition at most 7.08 mV (0.59%), top 8.63 mV (0.72%), final databases of the second build | `runs/own_checks_2.rst`, `make -f flow/own_checks.mk check-ir` | met |
| early sign-off | lock, sdc, constrained, exceptions | pass at both levels | `ci-flow` | met |
| routing, antennas, DRC, LVS, GDS | clean | partition: routing, antenna, DRC and LVS passed at sign-off on the first ECO round, and antenna on the third; top: routing and antenna clean after its third ECO round; whole-chip DRC not run on the split trunks (the last run, on unsplit trunks, failed only Slt.c.TM2); the project's wide-metal check passes on the top's GDS | `runs/partition_build_2_eco.rst`, `runs/top_route_6.rst`, `runs/top_route_5.rst` | partition met; top open (DRC) |
| full sign-off run, all four modes | SIGNOFF PASS at each level | partition: first ECO round 27 checks pass, electrical failed; third round `--only` run of slack, electrical, parasitics, clocks and antenna passes, full run cut off unfinished after 12 checks passed; top: `--only` run of slack, electrical, antenna and parasitics on the third ECO round, slack fails (hold); DRC separate | `signoff run ...`, flow of `b71bc73` and `15c7903` | open |

## Building and testing

Tools that the project needs, all installed on the build machine:
the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with its built-in `read_slang`), Verilator 5, Icarus
Verilog, KLayout and the IHP SG13G2 PDK under `/opt/pdk`.

| command | what it does |
|---|---|
| `make test` | the test that CI runs: model self-checks, `signoff --only lock,design,bench,coverage,mutants`, the partition through placement with early sign-off of both levels, and the floorplan and scan check with its bad case |
| `make place-partition`, `make place-top` | each level through detailed placement, builds under `build/` |
| `make abstract-partition` | the partition's LEF and one Liberty view per corner, from placement |
| `make backend-partition` | the partition from placement through the clock tree, routing, fill, GDS and its routed LEF and Liberty views (`flow/backend.mk`) |
| `make backend-top` | the top from placement through its clock trees, routing and GDS with the partitions merged (`flow/backend_top.mk`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and every own check, at a pinned thread count (`SIGNOFF_CORES`, 8) |
| `make -f flow/own_checks.mk own-checks` | the project's own checks: four-state simulation, scan shift through every chain entered through the TAP, BIST through the TAP with a passing and a faulty macro |
| `make -f flow/own_checks.mk own-checks-layout` | flat timing across both levels in all four modes, static IR with BIST on all 20 macros, and the physical targets (utilization, channels, aspect ratios, tree latency and skew, the symbol budget); `own-checks-layout-bad` shows each failing on its bad input |
| `python3 tools/gen_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `rake_sram_*`, `rake_clock_gate`, `rake_sync` and `rake_reset_sync` |
| `tb/` | the self-checking top-level testbench, unit benches and the own DFT benches |
| `model/` | the Python reference model, bit for bit with the specification |
| `tests/cases/` | generated bench stimulus and expected symbols, and bad inputs of the own checks |
| `doc/` | the specification, the interface description, the constraints and the design review |
| `flow/` | constraints by level and mode, flow settings and the project's hooks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the run table and a record of each run that decided something |

## What is closed and what is open

Closed at this commit:

- The specification, the interface description, the constraints document and
  the design review, with the second review's cases S1 to S6 settled in the
  design.
- The reference model (32 self-checks) and nine generated bench cases.
- The full RTL of both levels, at full size, with all 20 macros. The RTL is
  frozen at `26efa48`: the seed registers of the scalar unit hold 15 bits,
  and synthesis keeps the state machines as written (`-nofsm`), so that
  sign-off's `rtl` check pairs every register and passes.
- The self-checking top-level bench: every run passes on RTL at `59927f5`,
  with coverage above 90% and the mutant bars met at both levels. It passed
  on the synthesized and final netlists of `26efa48` from random starts
  (gatesim) before the reseed sweep, the full-scale case and the resets
  between carrier words were added; gatesim has not been run since.
- Per-mode constraints of both levels, which pass sign-off's `sdc`,
  `constrained` and `exceptions` checks on the routed partition.
- Synthesis, floorplans, power grids, scan stitching, clock trees, global
  and detailed routing, antenna repair, fill and GDS of both levels, from a
  clean build directory, with the top's GDS holding the partition's.
- The partition's layout checks at sign-off: placement, grid, routing,
  antenna, DRC, LVS, corners, parasitics, macros, clocks, power
  (102.07 mW) and IR on the first ECO round of its second build, and slack,
  electrical, parasitics, clocks and antenna on its third, final round
  (`runs/partition_build_2_eco.rst`).
- Setup and hold in the partition (+0.495 and +0.020 ns at sign-off), and
  setup at the top (+0.166 ns).
- The partition's keep-in box: its wiring stays within 2.88 um of its core
  on three sides, both of its abstracts obstruct exactly that box, and the
  routed abstract's own check fails when a wire leaves it. The top's LVS
  and LEF checks pass with it (`runs/top_route_5.rst`).
- The top's shift-mode hold from the register port into the register block
  (lifted exceptions during hold repair) and the chain outputs' setup.
- The partition's scan chains shift through its final netlist.
- The project's own four-state, scan shift, BIST-through-TAP, flat timing,
  BIST IR and physical-target checks, each seen to fail on its bad input;
  the four-state and BIST runs pass on RTL at this commit.

Open, with their figures:

- The finger table's fix (`0a90574`, `rtl/rake_finger_table.sv`) is in
  neither level's netlist or layout. Synthesis, equivalence, gatesim and the
  flow have not been run on it, so both levels must be rebuilt from it.
- The partition's full sign-off run on its final database: cut off
  unfinished after 12 of its checks had passed.
  The partition's clock tree has about 3.3 ns of insertion at the slow
  corner (buffers every 100 um and a delay chain at its root), which the top
  pays again at every boundary path.
- The top's hold from `scan_in[11]` into `u_partition_1` (-0.062 ns at the
  fast corner, 4 endpoints) after its third ECO round
  (`runs/top_route_6.rst`). The second top round ended with two TopMetal1
  shorts and is not used.
- Flat timing across the levels fails (`runs/own_checks_2.rst`): setup
  -1.090 ns (the partitions' `row_q` paths), hold -1.965 ns in shift at the
  top, and -0.978 ns across the boundary from the BIST controller into a
  partition's collar. The partition's Liberty views are written with the
  functional constraints, which hold `bist_mode` at 0, and leave its
  `bist_valid` and `bist_mode` pins without any arc, so the top's sign-off
  cannot see that path. The views are now written with `bist_mode` free
  and carry those arcs, but flat timing has not been run again. The
  partition's utilization is 56.5%, half a point past its
  band. IR with BIST on all macros (at most 8.63 mV), the top's clock
  latency (1.714 ns) and symbol budget, and the chains, four-state and BIST
  runs (clean and faulty macro) on the final netlists pass.
- The top's whole-chip DRC has not been run on the split TopMetal2 trunks:
  it needs about 40 GB and 1.5 hours alone on the machine (a run beside
  other jobs was killed for memory at 38 GB). The last whole-chip run, on
  the unsplit 90 and 130 um trunks, failed only Slt.c.TM2
  (`runs/top_route_5.rst`). The project's wide-metal check
  (`make -f flow/own_checks.mk check-wide-metal`, which rejects its bad case
  of a 40 um strap) finds no TopMetal2 shape wider than 30 um in the top's
  GDS; it measures that one rule and nothing else.
- The stock final report's IR analysis stops at the top on the split trunks
  (PSM-0069: the spine's west end and parts of the channel read as
  unconnected, although the grid below TopMetal2 is unchanged and each
  trunk's middle strap carries the TopVia2 arrays). It is left out of the
  top's final report; the cause is not found.
- The flat-timing, IR and physical own checks and the chain, four-state and
  BIST runs on the final netlists have not been run on this build's final
  databases; their last results are those of `runs/own_checks_2.rst`.
- `make signoff` was not run end to end in this build: the stages were run
  one by one from a clean build folder, with the commands in the records.
- CI (`make test`, the function checks and the partition flow side by
  side) passed through `.ci/run` with an empty HOME in a fresh clone of
  `cc80930` in 43.4 minutes, pinned to 6 of the machine's 15 cores beside
  the partition's routing, against the 20-minute aim (27.0 minutes at
  `00679ca` on a shared machine); the mutant run and the partition's
  placement are the long parts.

Mutants of the partition that survive in the mutant set of signoff 1.6d
(28 of 30 caught, 14 of 20 in control, `runs/tests_review_cases.rst`), and
why:

- 4 and 13, an SRAM wrapper's enable gating with `test_mode` stuck at 0:
  they act only while `test_mode` is 1, where the specification defines no
  functional output, and a core reset with its initialization pass comes
  before any later use. The scan flops that would show the macro output
  exist only in the netlist.
- 93 and 106, the coefficient store's `init_lattice` reset value and reset:
  after a core reset every finger is disabled, so each lattice's first
  visit is a reseed visit that rewrites its state before anything reads it.
- 94, the BIST collar's command apply with `command_valid` stuck at 1: the
  extra accesses write 0 to address 0, which is what the March leaves
  there.
- 95, an SRAM wrapper's read data with `bist_write` stuck at 0: the written
  word shows at the macro output, which no reader samples before its own
  read.
- 96, the scalar unit's `seed_6` load condition inverted: the seed that is
  used is the same, because jobs are never one cycle apart.
- 108, the finger table's state without reset: a reset in its write state
  writes four staging words and a pending flag for lattice 0 with whatever
  the pending entry held, and every case updates each finger that it uses
  before its first strobe, which replaces them.

Survivor 6 of the earlier bench, the BIST collar's data pattern stuck at 1,
is caught by the faulty-macro bench (`tb/rake_faulty_tb.sv`), now an extra
bench of the partition's sign-off. Survivor 21, one carry of the scalar
unit's energy adder at bit 25, is caught by the full-scale case in
`+test=energies`, now a run of the partition's bench, whose error energies
reach 2^26 to 2^28. Survivor 99 of an earlier bench, the finger table's
staging guard for lattice 26 stuck at 0, is caught by `+test=staging`.

Known weaknesses, found by reasoning or by the benches and not yet tested:

- The staging sweep places lattice 26 of each partition on the update pairs
  that end 1 to 4 cycles before their strobe, the window in which survivor 99
  shows with the current RTL's internal timing. If that timing moves, the
  test still passes on correct RTL but may no longer reach the window for
  that lattice; the run prints its map of offsets, which shows it. The
  reseed sweep in the same run covers 36 offsets on every partition and
  prints its own map.
- The finger table's early take relies on the engine's first access of a
  period coming after the remaining staging writes. In the bench it comes
  30 cycles after the strobe and the writes need at most four, but this is
  seen in simulation, not proved.
- The joint-process weight saturates for a pivot amplitude below about 64
  (the specification, section Lattice).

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

**The design is not signed off.** The partition's second build, with its
third ECO round, is signed off on its own: a full `signoff run` gives
SIGNOFF PASS (29 checks, setup +0.495 ns, hold +0.020 ns, flow of `15c7903`,
RTL of `26efa48`, `runs/partition_build_2_eco.rst`). The top built on it
misses hold by 0.062 ns and has no whole-chip DRC (`runs/top_route_6.rst`),
and flat timing across the two levels fails, mostly because the
partition's clock tree was 3.1 ns deep (`runs/own_checks_3.rst`).

The flow and RTL at this commit have moved on from those databases, and no
level has been signed off from them yet:

- The partition's clock tree is the project's own (gate copies by region,
  buffers 500 um apart on Metal4 and Metal5, a root buffer at the pin,
  per-branch balancing in place of the builder's delay chains). At the tree
  stage it brings the mean insertion from 3.14 to about 1.48 ns and the
  skew from 0.87 to about 0.35 ns, on placement estimates
  (`runs/partition_clock_tree.rst`).
- The RTL has the lattice schedule's byte copies of its widest control
  fields (`runs/row_q_replicas.rst`) and the finger table's fix for the
  staging and reseed window, with new bench runs for that window, for core
  resets between carrier words and for full-scale energies
  (`runs/tests_review_cases.rst`).
- The top's TopMetal2 trunks are redrawn so that every strap sits on a
  partition strap of its net (`runs/top_power_grid.rst`); no top has been
  routed with it.

## Targets and results

Each row names the run or command and the commit its figure comes from. The
runs are described in `runs/`.

| target | specification | measured | from | status |
|---|---|---|---|---|
| symbol throughput | at most 1,440 cycles a period | 1,393 cycles (`FIGURE symbol_cycles`) | `signoff --only bench`, commit `82ee872` | met on RTL |
| testbench | every run passes, twelve runs at most, under 40 s together | partition: 9 runs pass, 22.6 s together; top: 10 runs and the faulty-macro bench pass, 24.9 s for the 10 runs (machine shared with other runs) | `signoff --only lock,design,bench` at commit `29612e2` | met |
| coverage | 90% of lines and branches | partition 99.74% lines, 98.5% branches; top 99.76% lines, 98.3% branches | `signoff --only coverage` at commit `29612e2` | met |
| mutants | 85% of 30, 70% of 20 in control | partition 86.7% (26 of 30) and 70% (14 of 20); top 90% (27 of 30) and 90% (18 of 20), with the mutant set of signoff 1.6d | `signoff --only lock,design,bench,coverage,mutants` at commit `29612e2` | met |
| partition size | 18,000 cells planned, at most 54,000 synthesized (1.5 times 36,000) | 53,659 logic cells | `signoff run signoff/rake_partition.toml`, configuration of `7ac7860`, RTL of `26efa48` | met, 341 cells of margin |
| top size | 13,000 cells planned, at most 39,000 synthesized | 8,885 logic cells | `runs/top_route_4.rst`, commit `26efa48` | met |
| partition placed timing, `func`, slow corner, OCV | WNS no worse than -0.43 ns | +0.64 ns with ideal clocks on the estimates raised to sign-off's wire load; -0.088 ns (TNS -0.1) after the tree stage's repair | `runs/partition_build_2.rst`, commit `bbb5182` | met |
| top placed timing, `func` | WNS no worse than -0.43 ns | +0.098 ns after the tree stage's repair of the final build (placement of the second trial) | `runs/top_route_5.rst`, commit `3297eb1` | met |
| clock, 115.2 MHz in all four modes, routed | WNS at or above 0 | partition at sign-off: +0.495 ns (third ECO round); top at sign-off: +0.165 ns (third ECO round, on the partition's final views) | `runs/partition_build_2_eco.rst`, `runs/top_route_6.rst` (flow of `15c7903`) | met at both levels |
| hold at slow and fast | at or above 0 | partition +0.020 ns at sign-off; top -0.062 ns at the fast corner (`scan_in[11]` into `u_partition_1`, 4 endpoints, every mode) | same runs | partition met; top open |
| scan | 30 placement-ordered chains, lengths within 2% per level, lockup latches at tree changes | partition: 6 chains of 1,272 and 1,273, which shift through the final netlist; top: 6 chains of 569 and 570 with one lockup latch | `make -f flow/own_checks.mk dft-scan-partition`, `runs/top_route_4.rst`, commit `7ac7860` | met |
| partition utilization | 53% | 52% placed; 56.6% final (cells 1.275 mm2, with the tree, the repairs, the ECO and diodes); third build 55% after global route | `runs/own_checks_3.rst`, `runs/partition_build_3.rst` | open: 0.6 points past the band |
| channels between partitions | at most 40 um | 39.8 um | `runs/top_placement.rst` | met |
| outlines | partition 1.5:1, top 1.3:1 | 2,250.72 x 1,500.66 um core; 4,622.08 x 3,560.76 um die | same runs | met, larger than planned |
| top clock latency | `clk_core` mean at most 2.0 ns, slow corner | 1.714 ns in the project's physical check on sign-off's extraction of the final top (1.645 ns in the flow's final report); symbol output at 2.204 ns against 2.777 ns | `runs/own_checks_2.rst`, commit `00679ca` | met |
| partition clock tree | mean insertion at most 1.8 ns, skew at most 0.4 ns, slow corner, on sign-off's extraction | signed-off database (stock tree): 3.128 ns, 0.758 ns; the new tree, third build routed before any ECO round: 1.502 ns, 0.701 ns; fourth build's tree at the tree stage on estimates: 1.475 ns, 0.351 ns | `runs/own_checks_3.rst`, `runs/partition_build_3.rst` | mean met on the third build; skew open |
| static IR drop, BIST on all macros | 0.8% (9.6 mV) per level | partition at most 7.04 mV (0.59%) on its signed-off database; top not connected on its split trunks (20,000 opens), 7.85 and 8.37 mV with the redrawn grid on a copy of the same top | `runs/own_checks_3.rst`, `runs/top_power_grid.rst` | partition met; top open |
| early sign-off | lock, sdc, constrained, exceptions | pass at both levels | `ci-flow` | met |
| routing, antennas, DRC, LVS, GDS | clean | partition: routing, antenna, DRC and LVS passed at sign-off on the first ECO round, and antenna on the third; top: routing and antenna clean after its third ECO round; whole-chip DRC not run on the split trunks (the last run, on unsplit trunks, failed only Slt.c.TM2); the project's wide-metal check passes on the top's GDS | `runs/partition_build_2_eco.rst`, `runs/top_route_6.rst`, `runs/top_route_5.rst` | partition met; top open (DRC) |
| full sign-off run, all four modes | SIGNOFF PASS at each level | partition: SIGNOFF PASS on its second build's third ECO round (29 checks); top: `--only` run of slack, electrical, antenna and parasitics on its third ECO round, slack fails (hold); DRC not run | `runs/partition_build_2_eco.rst` (flow of `15c7903`, lock of `323c0dc`), `runs/top_route_6.rst` | partition met; top open |

## Building and testing

Tools that the project needs, all installed on the build machine:
the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with its built-in `read_slang`), Verilator 5, Icarus
Verilog, KLayout and the IHP SG13G2 PDK under `/opt/pdk`.

| command | what it does |
|---|---|
| `make test` | the test that CI runs, all side by side on `NUM_CORES` (6 in CI): model self-checks, `signoff --only lock,design,bench,coverage` and `--only mutants` of the top and `--only lock,design,bench` of the partition, the partition through global placement with early sign-off of both levels from it, and the floorplan and scan check with its bad case on the partition's detailed placement |
| `make place-partition`, `make place-top` | each level through detailed placement, builds under `build/` |
| `make abstract-partition` | the partition's LEF and one Liberty view per corner, from placement |
| `make backend-partition` | the partition from placement through the clock tree, routing, fill, GDS and its routed LEF and Liberty views (`flow/backend.mk`) |
| `make backend-top` | the top from placement through its clock trees, routing and GDS with the partitions merged (`flow/backend_top.mk`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and every own check, at a pinned thread count (`SIGNOFF_CORES`, 8) |
| `make -j3 handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC, scan chain order) into `build/handoff/` with a manifest, from the final databases and the extraction of the sign-off runs in `PARTITION_SIGNOFF` and `TOP_SIGNOFF` (`flow/handoff.mk`) |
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
| `doc/` | the specification, the interface description, the constraints, the design review, the test engineer's notes (`test.rst`) and the chip team's integration notes (`integration.rst`) |
| `flow/` | constraints by level and mode, flow settings and the project's hooks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the run table and a record of each run that decided something |

## What is closed and what is open

Closed at this commit:

- The specification, the interface description, the constraints document and
  the design review, with the second review's cases S1 to S6 settled in the
  design.
- The reference model (32 self-checks) and seven generated bench cases.
- The full RTL of both levels, at full size, with all 20 macros. The RTL was
  frozen at `26efa48`: the seed registers of the scalar unit hold 15 bits,
  and synthesis keeps the state machines as written (`-nofsm`), so that
  sign-off's `rtl` check pairs every register and passes. Two changes
  followed, each with its reason in the design review: the lattice
  schedule's byte copies (the second build's worst sign-off path) and the
  finger table's staging and reseed fix (a bench run that failed on
  `26efa48`).
- The self-checking top-level bench: every run passes, on RTL and on the
  synthesized and final netlists from random starts (gatesim), with coverage
  above 90% and the mutant bars met at both levels.
- Per-mode constraints of both levels, which pass sign-off's `sdc`,
  `constrained` and `exceptions` checks on the routed partition.
- Synthesis, floorplans, power grids, scan stitching, clock trees, global
  and detailed routing, antenna repair, fill and GDS of both levels, from a
  clean build directory, with the top's GDS holding the partition's.
- The partition's second build with its third ECO round: SIGNOFF PASS in
  a full run, all four modes at all three corners, LVS, DRC, gatesim,
  mutants and IR included (`runs/partition_build_2_eco.rst`).
- Setup at the top (+0.165 ns at sign-off on the partition's views).
- The partition's own checks on that database: IR with BIST on all macros
  (at most 7.04 mV), the chains, BIST through the TAP with a clean and a
  faulty macro and the four-state run on its final netlist
  (`runs/own_checks_3.rst`).
- The partition's keep-in box: its wiring stays within 2.88 um of its core
  on three sides, both of its abstracts obstruct exactly that box, and the
  routed abstract's own check fails when a wire leaves it. The top's LVS
  and LEF checks pass with it (`runs/top_route_5.rst`).
- The top's shift-mode hold from the register port into the register block
  (lifted exceptions during hold repair) and the chain outputs' setup.
- The partition's scan chains shift through its final netlist.
- The project's own four-state, scan shift, BIST-through-TAP, flat timing,
  BIST IR and physical-target checks, each seen to fail on its bad input
  (the partition tree's new limits in the physical check: see
  `runs/partition_clock_tree.rst`); the four-state and BIST runs pass on RTL
  at this commit.

Open, with their figures:

- The finger table's fix (`0a90574`) is in no netlist yet: the third build
  was synthesized before it, and the fourth build, which has it, is not
  routed. Equivalence and gatesim have not been run on it.
- The partition with the new tree and RTL: the third build (byte copies,
  the tree before its late-branch balancing) routed clean (0 DRC, 0
  antenna) after the layer adjustments were lowered, and sign-off reads it,
  before any ECO round, at setup -0.074 ns (one BIST collar endpoint), hold
  -0.178 ns (into the branch ring's `A_DIN`) and 3 capacitance pins over;
  its tree has 1.502 ns of mean insertion (the specification's 1.8 ns met)
  and 0.701 ns of skew (0.4 ns missed) on sign-off's extraction
  (`runs/partition_build_3.rst`). The fourth build (all RTL changes, the
  final tree) has been run through the tree stage at 4 threads only; its
  global route converged, but the repair after it stopped on congestion in
  its incremental route (GRT-0232).
- The partition's utilization: 56.6% on the signed-off database, past its
  53% band by 0.6 points; the new tree's `sg13g2_buf_8` leaves save 0.8
  points at the tree stage, and the rest of the recovery (hold buffers, the
  ECO rounds' margins, diodes) is not done.
- The top: hold from `scan_in[11]` into `u_partition_1` (-0.062 ns at the
  fast corner) on the old partition views; the top's tree has not been
  rebalanced against a new partition tree, and its grid redraw, scan-input
  hold on the scan path and whole-chip DRC wait for that rebuild. The
  whole-chip DRC needs about 40 GB and 1.5 hours alone on the machine.
- Flat timing on the signed-off databases (`runs/own_checks_3.rst`): setup
  -0.747 ns and hold -1.978 ns, mostly because the top's port budgets count
  from a mean clock arrival that, flat, includes the partitions' registers
  on the old 3.1 ns tree; also a hold miss of -0.728 ns on the reset into
  each partition's reset synchronizer, which the partition's views carry no
  arc for, and -0.125 ns at fast on `out_data[32]`, where the views read
  0.157 ns more slack than flat timing.
- The top's own IR run on the signed-off top fails (its split trunks'
  outer straps are not connected, 20,000 opens); the redrawn grid reads
  7.85 and 8.37 mV on a copy of that top (`runs/top_power_grid.rst`).
- `make signoff` has not been run end to end from a clean checkout, and the
  release has not been made.
- CI (`make test`) passed through `.ci/run` with an empty HOME in a fresh
  clone of `f48fe23` in 44.9 minutes, pinned to 6 of the machine's 15
  cores while other routing, DRC and simulation jobs ran on them too,
  against the 20-minute aim. The CI before it took 59.4 minutes under the
  same load (43.4 minutes at `cc80930` under less). Its processor time is
  about 30 minutes of six cores, and the long part is the flow's path of
  mostly one thread through synthesis, global placement and the detailed
  placement that the floorplan check still needs (run record *CI time on
  six cores*).
- CI passed again in a fresh clone of `55c8bd2` (the RTL changes, the new
  bench runs and the tree), in 42.0 minutes on 6 pinned cores beside a
  detailed route. Its benches pass (top 15 items, partition 12, 1,393
  cycles a period) and the mutant bars hold, but the bench runs took 65 s
  (top) and 53 s (partition) together on that loaded machine, over the
  40 s that the requirements allow; they have not been timed on a quiet
  machine since the new runs were added.

Mutants of the partition that survive in the mutant set of signoff 1.6d, with
the staging and reseed sweeps, the full-scale energies case and the
faulty-macro bench in the partition's sign-off (28 of 30 caught, 14 of 20 in
control, at `59927f5`, run record "Bench cases for the review's open items";
26 of 30 before), and why:

- 4 and 13, an SRAM wrapper's enable gating with `test_mode` stuck at 0:
  they act only while `test_mode` is 1, where the specification defines no
  functional output, and a core reset with its initialization pass comes
  before any later use. The scan flops that would show the macro output
  exist only in the netlist.
- 6 (the BIST collar's data pattern stuck at 1) and 21 (the energy adder's
  high bit) are caught now, by the faulty-macro bench and by the
  full-scale energies case.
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

Survivor 99 of the earlier bench, the finger table's staging guard for
lattice 26 stuck at 0, is caught by `+test=staging`: a strobe during the
second update's staging writes takes the first update, and the lattice's
next symbol comes from a mix of both updates' gains.

Known weaknesses, found by reasoning or by the benches:

- The staging sweep places lattice 26 of each partition on the update pairs
  that end 1 to 4 cycles before their strobe, the window in which survivor 99
  shows with the current RTL's internal timing. If that timing moves, the
  test still passes on correct RTL but may no longer reach the window for
  that lattice; the run prints its map of offsets, which shows it.
- The reseed sweep and the resets between carrier words, which found and
  now guard the finger table's fix and design review case S3, run on RTL
  only: no netlist has the fix yet, so gatesim has not run them.
- The joint-process weight saturates for a pivot amplitude below about 64
  (the specification, section Lattice).

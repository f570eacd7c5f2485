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

![The top with its four partitions, routed (seventh build)](runs/top_routed_7.png)

The picture is the top of its seventh build with the four partitions'
fourth build merged in (`runs/top_route_7.rst`): the partitions in the
corners, each with its sample rings and coefficient stores at the corners
and its branch ring in the middle, and the spine between the two rows.

**The design is not signed off.** No database of either level has a full
SIGNOFF PASS at this commit's flow and RTL. The last full pass is the
partition's second build with its third ECO round (29 checks, flow of
`15c7903`, RTL of `26efa48`, `runs/partition_build_2_eco.rst`); its RTL
lacks the lattice schedule's byte copies and the finger table's fix.

This session's databases, built from the RTL with every change and the flow
of `9313dcf` and after (figures at the commit that records them):

- Partition, fourth build, routed (0 DRC, 0 antenna, `runs/partition_build_4.rst`):
  sign-off's `--only` run reads setup +0.215 ns, hold -0.088 ns (3
  endpoints into the branch ring's `A_DIN`/`A_ADDR`), 2 capacitance pins
  over, and DRC, LVS, equivalence, IR, grid, routing, antenna, clocks and
  parasitics passing;
  utilization 54.9% (band 53% within 3 points, met); clock tree 1.510 ns mean
  (met) and 0.544 ns skew (0.4 ns missed).
- Top, seventh build, on the partition's tree-stage views (`runs/top_route_7.rst`):
  routed clean; hold met at both corners in all four modes, the scan inputs
  included; setup -0.367 ns on `sym_ready` into the output slice (7
  endpoints); 22 capacitance pins over on hold cells; sign-off's `grid`
  passes; the flow's IR analysis is back in its final report; the project's
  IR check with BIST passes at both levels (top 7.14 mV, partition 3.00 mV,
  limit 9.6 mV).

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
| clock, 115.2 MHz in all four modes, routed | WNS at or above 0 | partition, fourth build routed, before any ECO round: setup +0.215 ns; top, seventh build on the partition's tree-stage views: -0.367 ns on `sym_ready` into the output slice (7 endpoints) | `runs/partition_build_4.rst`, `runs/top_route_7.rst` (flow of `9313dcf`) | partition met; top open |
| hold at slow and fast | at or above 0 | partition, fourth build routed: -0.088 ns (3 endpoints into the branch ring's `A_DIN`); top, seventh build: met at both corners in every mode (+0.059 ns), the chain inputs included | same runs | top met on tree-stage views; partition open before its ECO round |
| scan | 30 placement-ordered chains, lengths within 2% per level, lockup latches at tree changes | partition: 6 chains of 1,272 and 1,273, which shift through the final netlist; top: 6 chains of 569 and 570 with one lockup latch | `make -f flow/own_checks.mk dft-scan-partition`, `runs/top_route_4.rst`, commit `7ac7860` | met |
| partition utilization | 53% | 52% placed, 54.6% after the tree, 54.9% after global route and routed (fourth build, before any ECO round) | `runs/partition_build_4.rst` | met |
| channels between partitions | at most 40 um | 39.8 um | `runs/top_placement.rst` | met |
| outlines | partition 1.5:1, top 1.3:1 | 2,250.72 x 1,500.66 um core; 4,622.08 x 3,560.76 um die | same runs | met, larger than planned |
| top clock latency | `clk_core` mean at most 2.0 ns, slow corner | 1.911 ns on sign-off's extraction of the seventh top (roots delayed towards the partitions); symbol output at 2.602 ns against 2.777 ns | `runs/top_route_7.rst` | met |
| partition clock tree | mean insertion at most 1.8 ns, skew at most 0.4 ns, slow corner, on sign-off's extraction | three designs: stock builder 3.128 / 0.758 ns; own tree, third build 1.502 / 0.701 ns; own tree with late-branch balancing and SRAMs 0.3 ns early, fourth build 1.510 / 0.544 ns (tail: the gain gate's copies, 1.75 to 1.93 ns) | `runs/own_checks_3.rst`, `runs/partition_build_3.rst`, `runs/partition_build_4.rst` | mean met; skew open, listed after three designs |
| static IR drop, BIST on all macros | 0.8% (9.6 mV) per level | partition at most 3.00 mV, top 7.14 mV, on the routed fourth partition build and seventh top; sign-off's `ir` passes at both (top 2.865 mV) | `runs/top_route_7.rst` | met |
| early sign-off | lock, sdc, constrained, exceptions | pass at both levels | `ci-flow` | met |
| routing, antennas, DRC, LVS, GDS | clean | partition, fourth build: 0 route and antenna violations, DRC and LVS pass at sign-off; top, seventh build: 0 route and antenna violations, GDS with the partitions merged written; whole-chip DRC not run | `runs/partition_build_4.rst`, `runs/top_route_7.rst` | partition met; top open (DRC) |
| full sign-off run, all four modes | SIGNOFF PASS at each level | partition: SIGNOFF PASS only on its second build's third ECO round (29 checks, older RTL); fourth build read with one `--only` run (slack and electrical fail on hold and 2 capacitance pins); top: `--only` runs on its seventh build (slack and electrical fail) | `runs/partition_build_2_eco.rst`, `runs/partition_build_4.rst`, `runs/top_route_7.rst` | open at both levels |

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
- The partition's fourth build (all RTL changes, the project's tree with
  the SRAMs clocked early) routed clean, with setup met (+0.215 ns) and DRC,
  equivalence, LVS, IR, grid, routing, antenna and clocks passing at sign-off, and
  utilization 54.9% within its band (`runs/partition_build_4.rst`).
- The top's power grid: every TopMetal2 strap over a partition strap of its
  net and clear of the pin fields; sign-off's `grid` and `ir` pass at the
  top, the flow's IR analysis is back in its final report, and the project's
  BIST IR check passes at both levels (`runs/top_power_grid.rst`,
  `runs/top_route_7.rst`).
- Hold at the top in every mode at both corners, the scan inputs included,
  on the partition's tree-stage views (`runs/top_route_7.rst`).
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

- No full `signoff run` of this commit's databases: the partition's fourth
  build was read with one `--only` run (DRC, LVS, equivalence, IR, grid,
  routing, antenna, clocks, parasitics, slack and electrical), and its
  bench, coverage, mutants, gatesim and power were not run on it; gatesim
  has therefore not run the reseed and carrier-word cases on a netlist with
  the finger table's fix, though equivalence passes on it.
- The partition's hold into the branch ring (-0.088 ns) and two capacitance
  pins over: its ECO round routed clean and then stopped in its antenna
  round (DRT-0352, congested guides after the antenna repair's global
  reroute with congestion allowed), so the fourth build has no ECO'd
  database (`runs/partition_build_4.rst`). The flow's ECO rounds can stop
  the same way on any database with antenna violations after their route.
- The partition's tree skew: 0.544 ns against 0.4 ns on sign-off's
  extraction after three tree designs; the tail is the finger table's gain
  gate copies under one long upper net, which the tree stage's estimate
  reads 0.2 ns short (listed in `signoff/pending`).
- The partitions' registers land about 0.8 ns after the top's mean, not
  within 0.5 ns: the partition pin is reached after 1.2 ns of trunk and
  spine wire, and the top's own mean is bounded at 2.0 ns by the symbol
  budget. Delaying the top's roots took its tree-stage hold cells from
  1,513 to 1,300 (`runs/top_route_7.rst`).
- The top is timed on the partition's tree-stage views, not on views of a
  final partition database; its ECO round (setup -0.367 ns on `sym_ready`,
  22 capacitance and 4 slew pins on hold cells) has not been run.
- The whole-chip DRC of the seventh top's GDS has not been run (about
  40 GB and 1.5 hours alone on the machine).
- Flat timing across both levels: see `runs/top_route_7.rst`.
- The hand-off views, doc/integration.rst's latency table and doc/test.rst's
  simulated-netlist section still describe the second build's third ECO
  round and the sixth top.
- `make signoff` has not been run end to end from a clean checkout, and the
  release has not been made.
- CI (`make test`) passed in a fresh clone of `55c8bd2` in 42.0 minutes on
  6 pinned cores beside a detailed route, against the 20-minute aim (run
  record *CI time on six cores*); its bench runs took 65 s (top) and 53 s
  (partition) on that loaded machine, over the 40 s that the requirements
  allow, and have not been timed on a quiet machine.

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
  only: the fourth partition build has the fix and passes equivalence, but
  gatesim has not run on it.
- The joint-process weight saturates for a pivot amplitude below about 64
  (the specification, section Lattice).

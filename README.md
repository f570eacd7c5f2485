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

![The top with its four partitions, routed (seventh build, second ECO round)](runs/top_routed_7_eco2.png)

The picture is the final top (seventh build, second ECO round) with the
four partitions' final layout merged in (`runs/top_route_7_eco.rst`): the
partitions in the corners, each with its sample rings and coefficient
stores at the corners and its branch ring in the middle, and the spine
between the two rows.

**The partition is signed off; the top is not.** The final databases are the partition's
fourth build after two ECO rounds and the top's seventh build after two
ECO rounds, built from the RTL with every change and the flow of
`3698fce` (figures at the commit that records them):

- Partition (`runs/partition_build_4_eco.rst`): SIGNOFF PASS in a full
  `signoff run --record` of the final database, 29 checks (DRC, LVS,
  equivalence, gatesim, mutants, power, IR, and all four modes at all three
  corners: setup +0.200 ns, hold +0.039 ns). The run before it had failed
  only `record`, on the second build's recorded figures.
- Top (`runs/top_route_7_eco.rst`): a full `signoff run` passes 28
  checks, the whole-chip DRC (partitions as black boxes), LVS, gatesim,
  mutants and all four modes at all three corners among them (setup
  +0.059 ns, hold +0.058 ns), and fails `rtl`, because synthesis merged the
  sample packer's equal west and east bus registers, and `levels`, because
  the partition report that it read was the partition's first run (failed
  on `record` alone); `levels` passes on the partition's passing report.
- Flat timing of both levels passes in all four modes (setup +0.026 ns,
  hold +0.004 ns), and the worst boundary paths of the top's sign-off and of
  flat timing are listed side by side in the top's record.
- Open against the targets: the partition tree's skew (0.541 ns against
  0.4 ns), the partitions' register offset from the top's mean (about
  0.65 ns against 0.5 ns), and the four-state run on the final netlists.

## Targets and results

Each row names the run or command and the commit its figure comes from. The
runs are described in `runs/`.

| target | specification | measured | from | status |
|---|---|---|---|---|
| symbol throughput | at most 1,440 cycles a period | 1,393 cycles (`FIGURE symbol_cycles`) | `signoff --only bench`, commit `82ee872` | met on RTL |
| testbench | every run passes, twelve runs at most, under 40 s together | partition: 9 runs pass, 22.6 s together; top: 10 runs and the faulty-macro bench pass, 24.9 s for the 10 runs (machine shared with other runs) | `signoff --only lock,design,bench` at commit `29612e2` | met |
| coverage | 90% of lines and branches | partition 99.74% lines, 98.5% branches; top 99.76% lines, 98.3% branches | `signoff --only coverage` at commit `29612e2` | met |
| mutants | 85% of 30, 70% of 20 in control | partition 93.3% (28 of 30) and 70% (14 of 20) in its full run on the final database; top 90% (27 of 30) and 90% (18 of 20), with the mutant set of signoff 1.6d | `runs/partition_build_4_eco.rst`; top: `signoff --only lock,design,bench,coverage,mutants` at commit `29612e2` | met |
| partition size | 18,000 cells planned, at most 54,000 synthesized (1.5 times 36,000) | 53,659 logic cells | `signoff run signoff/rake_partition.toml`, configuration of `7ac7860`, RTL of `26efa48` | met, 341 cells of margin |
| top size | 13,000 cells planned, at most 39,000 synthesized | 8,885 logic cells | `runs/top_route_4.rst`, commit `26efa48` | met |
| partition placed timing, `func`, slow corner, OCV | WNS no worse than -0.43 ns | +0.64 ns with ideal clocks on the estimates raised to sign-off's wire load; -0.088 ns (TNS -0.1) after the tree stage's repair | `runs/partition_build_2.rst`, commit `bbb5182` | met |
| top placed timing, `func` | WNS no worse than -0.43 ns | +0.098 ns after the tree stage's repair of the final build (placement of the second trial) | `runs/top_route_5.rst`, commit `3297eb1` | met |
| clock, 115.2 MHz in all four modes, routed | WNS at or above 0 | partition, final (fourth build, second ECO round): +0.200 ns in its full sign-off run; top, final (seventh build, second round, on the partition's final views): +0.059 ns at sign-off; flat across both levels: +0.026 ns | `runs/partition_build_4_eco.rst`, `runs/top_route_7_eco.rst` (flow of `3698fce`) | met |
| hold at slow and fast | at or above 0 | partition, final: +0.039 ns; top, final: +0.058 ns, the chain inputs included; flat: +0.004 ns (inside a partition at the fast corner) | same runs | met |
| scan | 30 placement-ordered chains, lengths within 2% per level, lockup latches at tree changes | partition: 6 chains of 1,272 and 1,273, which shift through the final netlist; top: 6 chains of 569 and 570 with one lockup latch | `make -f flow/own_checks.mk dft-scan-partition`, `runs/top_route_4.rst`, commit `7ac7860` | met |
| partition utilization | 53% | 52% placed, 54.6% after the tree, 54.9% routed, 55.0% after two ECO rounds (fourth build) | `runs/partition_build_4.rst`, `runs/partition_build_4_eco.rst` | met |
| channels between partitions | at most 40 um | 39.8 um | `runs/top_placement.rst` | met |
| outlines | partition 1.5:1, top 1.3:1 | 2,250.72 x 1,500.66 um core; 4,622.08 x 3,560.76 um die | same runs | met, larger than planned |
| top clock latency | `clk_core` mean at most 2.0 ns, slow corner | 1.913 ns on sign-off's extraction of the final top; symbol output at 2.605 ns against 2.777 ns | `runs/top_route_7_eco.rst` | met |
| partition clock tree | mean insertion at most 1.8 ns, skew at most 0.4 ns, slow corner, on sign-off's extraction | three designs: stock builder 3.128 / 0.758 ns; own tree, third build 1.502 / 0.701 ns; own tree with late-branch balancing and SRAMs 0.3 ns early, fourth build 1.510 / 0.544 ns routed and 1.509 / 0.541 ns final (tail: the gain gate's copies, up to 1.92 ns) | `runs/own_checks_3.rst`, `runs/partition_build_3.rst`, `runs/partition_build_4.rst`, `runs/partition_build_4_eco.rst` | mean met; skew open, listed after three designs |
| static IR drop, BIST on all macros | 0.8% (9.6 mV) per level | partition at most 3.00 mV, top 7.14 mV, on the final databases; sign-off's `ir` passes at both (partition 1.637 mV, top 2.865 mV) | `runs/top_route_7_eco.rst`, `runs/partition_build_4_eco.rst` | met |
| early sign-off | lock, sdc, constrained, exceptions | pass at both levels | `ci-flow` | met |
| routing, antennas, DRC, LVS, GDS | clean | partition, final: 0 route and antenna violations, DRC and LVS pass in its full sign-off run; top, final: 0 route and antenna violations, whole-chip DRC (partitions as black boxes) and LVS pass in its full sign-off run | `runs/partition_build_4_eco.rst`, `runs/top_route_7_eco.rst` | met |
| full sign-off run, all four modes | SIGNOFF PASS at each level | partition, final: SIGNOFF PASS, 29 checks (`signoff run --record`); top, final: 28 checks pass, `rtl` (merged bus registers) and `levels` (the partition's earlier report) fail | `runs/partition_build_4_eco.rst`, `runs/top_route_7_eco.rst` | partition met; top open |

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
  the SRAMs clocked early) after two ECO rounds: every check of its full
  `signoff run` but `record` passes, with DRC, LVS, equivalence, gatesim
  (the reseed sweep and the resets between carrier words on the netlist with
  the finger table's fix), mutants, power and IR, and all four modes at all
  three corners; utilization 55.0% within its band
  (`runs/partition_build_4_eco.rst`).
- The flow's ECO rounds: their antenna round no longer stops on the antenna
  repair's congested guides (DRT-0352), and at the top a new cell that the
  repair puts over a partition moves off it, towards the pins of its nets,
  before legalization (DPL-0036) (`runs/partition_build_4_eco.rst`,
  `runs/top_route_7_eco.rst`).
- The top timed on the views of the partition's final database: setup,
  hold, capacitance, slew, clocks, antenna, routing, grid and IR pass at
  sign-off in every mode at every corner, the chain inputs and `sym_ready`
  included (`runs/top_route_7_eco.rst`).
- Flat timing of both final databases in all four modes at both corners,
  with the top's port budgets measured over the top's own registers as in
  its sign-off, and the worst boundary path of each mode from the top's
  sign-off view and from flat timing side by side (`runs/top_route_7_eco.rst`).
- The top's power grid: every TopMetal2 strap over a partition strap of its
  net and clear of the pin fields; sign-off's `grid` and `ir` pass at the
  top, the flow's IR analysis is back in its final report, and the project's
  BIST IR check passes at both levels on the final databases
  (`runs/top_power_grid.rst`, `runs/top_route_7_eco.rst`).
- The hand-off: `make handoff` writes all 46 views of both final databases
  and its manifest (at `ea6c036`, from the partition's passing sign-off run
  and the top's full run), and `doc/test.rst` and `doc/integration.rst`
  describe those databases.
- The project's own checks on the final databases: scan shift through all 30
  chains entered through the TAP, BIST through the TAP with a clean and a
  faulty macro, IR with BIST on all macros, the top's physical targets and
  the wide-metal check (`runs/top_route_7_eco.rst`).
- The partition's keep-in box: its wiring stays within 2.88 um of its core
  on three sides, both of its abstracts obstruct exactly that box, and the
  routed abstract's own check fails when a wire leaves it. The top's LVS
  and LEF checks pass with it (`runs/top_route_5.rst`).
- The top's shift-mode hold from the register port into the register block
  (lifted exceptions during hold repair) and the chain outputs' setup.
- The project's own four-state, scan shift, BIST-through-TAP, flat timing,
  BIST IR and physical-target checks, each seen to fail on its bad input
  (the partition tree's new limits in the physical check: see
  `runs/partition_clock_tree.rst`); the four-state and BIST runs pass on RTL
  at this commit.

Open, with their figures:

- The top has no SIGNOFF PASS. Its full run fails `rtl` and `levels`
  (`runs/top_route_7_eco.rst`): synthesis merged the sample packer's
  `west_bus` into `east_bus` (82 bits), so the west partitions are fed from
  the east copy; the cure is a keep attribute on both buses and a rebuild of
  the top (listed in `signoff/pending`). `levels` failed on the partition's
  earlier report and passes on its passing one, but the top's full run has
  not been repeated since.
- The four-state run on the final netlists fails: the two symbols that leave
  the block within six periods of reset carry an unknown `sym_data`. The
  unknown starts where a multiplier reads a gain shift slot that no update
  has written yet (`gain_shift` has no reset); RTL runs with that register
  loaded with different values give the same symbols, so it is the gate
  models' pessimism, and a reset on `gain_shift` in the next build would let
  the check pass (listed in `signoff/pending`).
- The partition's tree skew: 0.541 ns against 0.4 ns on sign-off's
  extraction after three tree designs; the tail is the finger table's gain
  gate copies under one long upper net, which the tree stage's estimate
  reads 0.2 ns short (listed in `signoff/pending`).
- The partitions' registers land about 0.65 ns after the top's mean, not
  within 0.5 ns: the partition pins are reached at 1.05 to 1.08 ns over the
  trunk and spine, the partition's own mean is 1.51 ns, and the top's own
  mean is bounded at 2.0 ns by the symbol budget (listed in
  `signoff/pending`).
- At the partitions' edges the top's sign-off through the views reads 0.08
  to 0.23 ns better than flat timing; both pass, and the difference has not
  been traced path by path (`runs/top_route_7_eco.rst`).
- The final databases were built at 4 threads up to the partition's tree and
  at 8 from its global route, while `make signoff` runs every stage at
  `SIGNOFF_CORES` (8), so a clean rebuild would not repeat them exactly.
  `make signoff` has not been run end to end from a clean checkout, and the
  release has not been made.
- CI time: `make test` passed in a fresh clone of `e16ed30` in 36.3 minutes
  on 6 pinned cores (`env HOME= taskset -c 9-14 .ci/run`), beside the two
  full sign-off runs of this session, against the 20-minute aim; the top's
  mutant run (2,170 s) is the longest step. Its bench runs were not timed on
  a quiet machine (65 s and 53 s in the run record *CI time on six cores*,
  over the 40 s that the requirements allow).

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
  in the bench and, through gatesim, on the fourth build's final netlist
  (`runs/partition_build_4_eco.rst`); the four-state run on that netlist
  fails (above).
- The joint-process weight saturates for a pivot amplitude below about 64
  (the specification, section Lattice).

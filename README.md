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

![Partition routed after its second ECO round](runs/partition_routed_eco2.png)

The picture is the routed partition after its second ECO round: the sample
rings in the southern corners, the coefficient stores in the northern
corners, the branch ring in the middle, with Metal5 in red.

**The design is not signed off.** Both levels are at full size. The
partition is routed, with a final database, a GDS and routed views, and its
first full sign-off run passes 23 checks, DRC and LVS among them; it fails
on setup slack and slew in the lattice engine, on the `rtl` check, on one
bench check in gatesim and on the mutant bars of the current sign-off
version (`runs/partition_eco_1.rst`, `signoff/pending`). The top's global
route now crosses the partitions on TopMetal1 and its detailed route reaches
no violation, but its antenna rounds have not finished, so the top has no
routed database, no GDS and no full sign-off run yet.

## Targets and results

Each row names the run or command and the commit its figure comes from. The
runs are described in `runs/`.

| target | specification | measured | from | status |
|---|---|---|---|---|
| symbol throughput | at most 1,440 cycles a period | 1,393 cycles (`FIGURE symbol_cycles`) | `signoff --only bench`, commit `82ee872` | met on RTL |
| testbench | every run passes, twelve runs at most, under 40 s together | partition: 9 runs pass, 22.6 s together; top: 10 runs and the faulty-macro bench pass, 24.9 s for the 10 runs (machine shared with other runs) | `signoff --only lock,design,bench` on `26efa48` with the staging sweep | met |
| coverage | 90% of lines and branches | partition 99.74% lines, 98.5% branches; top 99.76% lines, 98.3% branches | `signoff --only coverage` on `26efa48` with the staging sweep | met |
| mutants | 85% of 30, 70% of 20 in control | partition 86.7% (26 of 30) and 70% (14 of 20); top 90% (27 of 30) and 90% (18 of 20), with the mutant set of signoff 1.6d | `signoff --only lock,design,bench,coverage,mutants` on `26efa48` with the staging sweep | met |
| partition size | 18,000 cells planned, at most 54,000 synthesized (1.5 times 36,000) | 53,547 logic cells | `runs/partition_placement_5.rst`, commit `82ee872` | met, 453 cells of margin |
| top size | 13,000 cells planned, at most 39,000 synthesized | 8,710 logic cells | `runs/top_placement_4.rst`, commit `82ee872` | met |
| partition placed timing, `func`, slow corner, OCV | WNS no worse than -0.43 ns | +0.67 ns, TNS 0 | `runs/partition_placement_5.rst`, commit `82ee872` | met |
| top placed timing, `func` | WNS no worse than -0.43 ns | -0.27 ns, TNS -0.3, with the partition's tree-stage views | `runs/top_placement_4.rst`, commit `82ee872` | met |
| clock, 115.2 MHz in all four modes, routed | WNS at or above 0 | partition, sign-off after ECO round 1: setup -1.299 ns (84 endpoints, TNS -32.6) in `func`, `capture` and `bist`, hold -0.024 ns (1 endpoint); after round 2 sign-off reads -1.609 ns (75 endpoints, TNS -31.2) and hold is met; top -1.264 ns at global route | `runs/partition_eco_1.rst` (commits `feef600`, `552a5be`), `runs/top_route_3.rst` | open |
| hold at slow and fast | at or above 0 | partition met at sign-off after ECO round 2 (-0.024 ns after round 1); top -0.033 ns at global route | same runs | partition met; top open |
| scan | 30 placement-ordered chains, lengths within 2% per level, lockup latches at tree changes | partition: 6 chains of 1,274 (`82ee872`, floorplan check); top: 6 chains of 546 and 547 with one lockup latch (earlier RTL) | `runs/partition_placement_5.rst`, `runs/top_placement.rst` | met at placement |
| partition utilization | 53% | 50.9% | `runs/partition_placement_5.rst` | within 3 points |
| channels between partitions | at most 40 um | 39.8 um | `runs/top_placement.rst` | met |
| outlines | partition 1.5:1, top 1.3:1 | 2,250.72 x 1,500.66 um core; 4,622.08 x 3,560.76 um die | same runs | met, larger than planned |
| top clock latency | `clk_core` mean at most 2.0 ns, slow corner | 1.59 ns (1.36 to 1.73) with global-route parasitics; output slice 0.21 to 0.23 ns ahead of the mean | `runs/top_backend_1.rst`, commit `8ea15e1` | met at global route, open until routed |
| static IR drop, BIST on all macros | 0.8% (9.6 mV) per level | partition 7.5 mV, top 5.4 mV (placed databases) | `make -f flow/own_checks.mk check-ir-dev`, commit `f53fe3f` | met on placed databases |
| early sign-off | lock, sdc, constrained, exceptions | pass at both levels | `ci-flow` | met |
| routing, antennas, DRC, LVS, GDS | clean | partition: routing, antenna, DRC and LVS pass at sign-off on ECO round 1's GDS; top: global route without overflow, detailed route at 0 violations after pass 7, stopped in its first antenna round (53) | `runs/partition_eco_1.rst` (commit `feef600`), `runs/top_route_3.rst` (commit `ef7a6ae`) | partition met; top open |
| full sign-off run, all four modes | SIGNOFF PASS at each level | partition: 23 checks pass; slack, electrical, rtl, gatesim, mutants fail (pending rows) and record had no row; top: not run | `signoff run signoff/rake_partition.toml`, commit `feef600` | open |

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
- The reference model (32 self-checks) and seven generated bench cases.
- The full RTL of both levels, at full size, with all 20 macros.
- The self-checking top-level bench: every run passes, with coverage above
  90% and the mutant bars met.
- Per-mode constraints of both levels, which pass early sign-off, and the
  flow's own constraints, which leave the scan enable and `test_mode` free
  so that placement buffers the enable and hold repair sees the shift paths.
- Synthesis for area (`flow/scripts/synth_netlist.tcl`), floorplans, power
  grids, scan stitching and placement of both levels, with a floorplan and
  scan check that fails on its bad case.
- The top's placed timing in `func`: -0.27 ns, within the -0.43 ns target.
- The partition's placed timing: +0.67 ns and no failing endpoint in
  `func` at the slow corner; after its clock tree and repair +0.12 ns with
  TNS 0 and hold +0.05 ns at both corners (placement parasitics).
- The project's own four-state, scan shift, BIST-through-TAP, flat timing,
  BIST IR and physical-target checks, each seen to fail on its bad input.
  The four-state run passes on the synthesized partition netlist too.
- The top's clock root: a `sg13g2_buf_16` beside each clock port drives the
  trunk, and `clk_core`'s mean latency is 1.59 ns with global-route
  parasitics (target 2.0 ns), with the output slice 0.21 to 0.23 ns ahead of
  the mean. Hold at the top is +0.09 ns at global route.
- The partition's timing views come in three corners, each written in a
  session of its own; with the placed abstract's views the top's early
  sign-off passes with paths into and out of the partitions timed.

Open, with their figures:

- The partition's timing after routing (`runs/partition_eco_1.rst`). Two
  ECO rounds on the routed database (flow of `5a76526` and `552a5be`) took
  setup from -2.646 ns (the flow's extraction) to -1.299 ns at sign-off after round 1 and to
  -1.609 ns at sign-off after round 2 (75 endpoints, TNS -31.2; slew
  misses 405 to 63 pins, capacitance 156 to 32, hold met). The worst
  nets are routed detours: `u_lattice_engine.a_source[143]` has its driver
  344 um away, but its wire runs through the crowded north half for well
  over a millimetre, at 7.7 ns of slew at sign-off. The next round must reroute or
  buffer such nets by their routed length; spreading the lattice engine's
  source muxes under their registers at placement would remove the cause.
- Sign-off of the partition (`signoff/pending`): slack and electrical
  (above); `rtl`, which finds no partner for the despreader's recoded state
  register and 326 renamed registers and reports 8 registers and 41 macro
  inputs as differing (the netlist behaves as the RTL: synthesis recodes the despreader's and the scheduler's state machines to one-hot, which the check cannot pair, and drops the constant bit 15 of the scalar unit's seed registers; a trial synthesis with `-nofsm` and those registers narrowed to 15 bits passes the check, and both changes wait for the partition's next synthesis, since the routed partition was built from the current netlist); gatesim, where every run from
  random starts fails the bench's check of `tap_tdo` during `trst_n`
  (the bench judged the TAP before its reset had acted on an edge; fixed in the bench at `cfa362b`, and the full gatesim check has not been rerun since).
- The top (`runs/top_route_2.rst`): the global router had dropped TopMetal1
  over the partitions, which cover Metal5, while TopMetal1 was the top of
  its range; the range now ends on TopMetal2 with no capacity there, and
  134.7 mm of TopMetal1 is laid (20.3 before). Setup is -1.18 ns at global
  route (output slice), hold -0.04 ns, and 30 pins break the slew limit.
  The detailed route had stalled near 1,040 violations in front of the
  partitions' pin fields, where hold buffers and diodes crowded the pins;
  with blockages there it reaches 0 violations after pass 7
  (`runs/top_route_3.rst`, commit `ef7a6ae`), but its first antenna round
  (53 violations) was stopped, so the top has no routed database, no GDS
  and no full sign-off run, and its ECO stage has not run. Setup at global
  route is -1.264 ns and hold -0.033 ns.
- The own layout checks on final databases: the partition's scan chains
  shift through its routed netlist of ECO round 1 (6 chains of 1,274); the
  other own checks need the routed top.
- RTL freeze is not declared. The first full pass found one RTL change, in
  the scalar unit (the seed registers lose their constant bit 15, which
  changes no function), and one synthesis change (`-nofsm`), both for the
  `rtl` check; the RTL freezes once they are in and the partition is
  rebuilt from them.
- The TopMetal2 trunks are 90 and 130 um wide, above the 30 um beyond which
  the kit's extra rules ask for slits; the DRC deck does not check this.
- CI (`make test`, the function checks and the partition flow side by
  side) passed in a fresh clone of `acdf703` in 42.6 minutes (on a machine shared with two flow runs), against the
  20-minute aim; the mutant run and the partition's placement are the long
  parts.

Mutants of the partition that survive in the mutant set of signoff 1.6d, with
the staging sweep (`+test=staging`) in the bench (26 of 30 caught, 14 of 20 in
control), and why:

- 4 and 13, an SRAM wrapper's enable gating with `test_mode` stuck at 0:
  they act only while `test_mode` is 1, where the specification defines no
  functional output, and a core reset with its initialization pass comes
  before any later use. The scan flops that would show the macro output
  exist only in the netlist.
- 6, the BIST collar's data pattern stuck at 1: fault-free macros still
  pass a March of ones. The faulty-macro bench (`tb/rake_faulty_tb.sv`)
  would catch it, but it is not a run of the partition's sign-off bench.
- 21, one generate bit of the scalar unit's energy adder: it needs both
  operands at 2^25 or above, and the bench cases stay near 2^20. A trial
  full-scale case reached 2^26 only briefly and did not catch it.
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
  leaves a pending entry with enable 0, which any later update overwrites.

Survivor 99 of the earlier bench, the finger table's staging guard for
lattice 26 stuck at 0, is caught by `+test=staging`: a strobe during the
second update's staging writes takes the first update, and the lattice's
next symbol comes from a mix of both updates' gains.

Known weaknesses, found by reasoning or by the benches and not yet tested:

- The staging sweep places lattice 26 of each partition on the update pairs
  that end 1 to 4 cycles before their strobe, the window in which survivor 99
  shows with the current RTL's internal timing. If that timing moves, the
  test still passes on correct RTL but may no longer reach the window for
  that lattice; the run prints its map of offsets, which shows it.
- A finger update whose staging writes start just before a strobe, for a
  lattice that still carries an earlier update's reseed, can leave that
  lattice's reseed visit with two pair words of each update
  (the specification, section Staging, pending and reseed).
- A core reset released between the carrier words of a chip is not tested
  (design review case S3).
- The joint-process weight saturates for a pivot amplitude below about 64
  (the specification, section Lattice).

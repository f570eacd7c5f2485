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

![Partition placed at full size](runs/partition_placed_5.png)

The picture is the partition after detailed placement: the sample rings in
the southern corners, the coefficient stores in the northern corners, the
branch ring in the middle and the TopMetal1 straps in red.

**The design is not signed off.** Both levels are at full size. The
partition meets timing at placement and after its clock tree, and its
detailed route reached two violations; the top's clock root meets its
latency target at global route. Neither level has a final routed database
or a GDS yet, and the full sign-off runs have not been made.

## Targets and results

Each row names the run or command and the commit its figure comes from. The
runs are described in `runs/`.

| target | specification | measured | from | status |
|---|---|---|---|---|
| symbol throughput | at most 1,440 cycles a period | 1,393 cycles (`FIGURE symbol_cycles`) | `signoff --only bench`, commit `82ee872` | met on RTL |
| testbench | every run passes, twelve runs at most, under 40 s together | 9 of 9 runs pass, 41 s together on a loaded machine | `signoff --only lock,design,bench`, commit `82ee872` | runs met; time over by 1 s, not measured on an idle machine |
| coverage | 90% of lines and branches | 99.8% lines, 98.3% branches | `signoff --only coverage`, commit `82ee872` | met |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30) and 85% (17 of 20) | `signoff --only mutants`, commit `82ee872` | met |
| partition size | 18,000 cells planned, at most 54,000 synthesized (1.5 times 36,000) | 53,547 logic cells | `runs/partition_placement_5.rst`, commit `82ee872` | met, 453 cells of margin |
| top size | 13,000 cells planned, at most 39,000 synthesized | 8,710 logic cells | `runs/top_placement_4.rst`, commit `82ee872` | met |
| partition placed timing, `func`, slow corner, OCV | WNS no worse than -0.43 ns | +0.67 ns, TNS 0 | `runs/partition_placement_5.rst`, commit `82ee872` | met |
| top placed timing, `func` | WNS no worse than -0.43 ns | -0.27 ns, TNS -0.3, with the partition's tree-stage views | `runs/top_placement_4.rst`, commit `82ee872` | met |
| clock, 115.2 MHz in all four modes, routed | WNS at or above 0 | partition +0.121 ns, TNS 0 after its tree (placement parasitics); routed and extracted before the ECO -2.646 ns, TNS -30.5, hold -0.663 ns (one long net on an a21oi_1); top -1.63 ns at global route | `runs/partition_backend_3.rst`, `runs/top_backend_1.rst` | open |
| hold at slow and fast | at or above 0 | partition +0.050 ns at both corners after its tree | same run | met after the tree |
| scan | 30 placement-ordered chains, lengths within 2% per level, lockup latches at tree changes | partition: 6 chains of 1,274 (`82ee872`, floorplan check); top: 6 chains of 546 and 547 with one lockup latch (earlier RTL) | `runs/partition_placement_5.rst`, `runs/top_placement.rst` | met at placement |
| partition utilization | 53% | 50.9% | `runs/partition_placement_5.rst` | within 3 points |
| channels between partitions | at most 40 um | 39.8 um | `runs/top_placement.rst` | met |
| outlines | partition 1.5:1, top 1.3:1 | 2,250.72 x 1,500.66 um core; 4,622.08 x 3,560.76 um die | same runs | met, larger than planned |
| top clock latency | `clk_core` mean at most 2.0 ns, slow corner | 1.59 ns (1.36 to 1.73) with global-route parasitics; output slice 0.21 to 0.23 ns ahead of the mean | `runs/top_backend_1.rst`, commit `8ea15e1` | met at global route, open until routed |
| static IR drop, BIST on all macros | 0.8% (9.6 mV) per level | partition 7.5 mV, top 5.4 mV (placed databases) | `make -f flow/own_checks.mk check-ir-dev`, commit `f53fe3f` | met on placed databases |
| early sign-off | lock, sdc, constrained, exceptions | pass at both levels | `ci-flow` | met |
| routing, antennas, DRC, LVS, GDS | clean | partition: global route without overflow, detailed route and fill with 2 violations (clock port spacing) and no antenna violation; top: global route without overflow, detailed route stopped at 1,060 | `runs/partition_backend_3.rst` (commit `372899c`), `runs/top_route_1.rst` (commit `8ea15e1`) | open |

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
- The reference model (32 self-checks) and six generated bench cases.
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

- The partition's routing (`runs/partition_backend_3.rst`, flow of
  `372899c`, RTL of `82ee872`). Global routing has no overflow; setup reads
  -0.653 ns and hold -0.353 ns with its parasitics, and no repair was made
  there. Detailed routing took 108 minutes on 8 threads and left two Metal2
  spacing violations between `clk_core`'s double-width wire and the pins
  beside it; the router's four antenna rounds then re-ran its last passes
  on those two for about 50 minutes a round, and the stage ended after 5
  hours 4 minutes with no antenna violation and the same two. The ECO stage (`flow/scripts/eco_repair.tcl`: setup and hold
  repair on extracted parasitics, the clock port nets rerouted without the
  wide rule) has been tried on a global-route database only, with the
  route left out. The partition's GDS and routed views are not written.
- The top (`runs/top_backend_1.rst`, `runs/top_route_1.rst`): setup is
  -1.63 ns (TNS -24.2) at global route, in 17 partition chain outputs that
  pass straight to `scan_out` (the partition views give 4.3 to 4.7 ns from
  its clock pin, beyond the 45% `func` budget) and about 33 inputs of the
  output slice, whose next-state logic stays at the merger 900 um away.
  Only 11 of 147 south nets take TopMetal1 over the partitions, for a cause
  not yet found, and the detailed route was stopped at 1,060 violations
  (mostly Metal2 and Metal3 shorts). 35 pins break the slew limit on nets
  from hold buffers to partition inputs.
- The full `signoff run` at each level in all four modes, and the own layout
  checks on final databases, have not been run.
- RTL freeze is not declared.
- The TopMetal2 trunks are 90 and 130 um wide, above the 30 um beyond which
  the kit's extra rules ask for slits; the DRC deck does not check this.
- CI (`make test`, the function checks and the partition flow side by
  side) passed in a fresh clone of `921cdb3` in 35.5 minutes, against the
  20-minute aim; the mutant run (19 minutes) and the partition's placement
  are the long parts.

Mutants that survive although the bars are met, and why no port test can
catch them (commit `82ee872`):

- 15, the BIST collar's macro enable raised in the drain state: the drain
  only finishes accesses whose data is rewritten before use, and the core
  stays halted until a core reset, whose initialization rewrites the store.
- 21, the sample ring's read grant in hold: the hold only rises at BIST
  entry, and the one stale beat it lets through lands in accumulators whose
  writes are blocked until the next core reset.
- 23, the coefficient store's read enable stuck at 1: the only effect is
  that a write shows the written word at the macro output, which no reader
  samples.
- 97, the finger unit's skid register without reset: the head register is
  held empty during reset, so the first clock edge after it clears the skid
  register anyway.
- 109, the combiner's step counter altered while halted: it only acts while
  the halt holds the combiner idle, and a core reset comes before any
  further use.

Known weaknesses, found by reasoning or by the benches and not yet tested:

- A finger update whose staging writes start just before a strobe, for a
  lattice that still carries an earlier update's reseed, can leave that
  lattice's reseed visit with two pair words of each update
  (the specification, section Staging, pending and reseed).
- A core reset released between the carrier words of a chip is not tested
  (design review case S3).
- The joint-process weight saturates for a pivot amplitude below about 64
  (the specification, section Lattice).

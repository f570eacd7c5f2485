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

![Partition placed at full size](runs/partition_placed.png)

The picture is the partition after detailed placement: the sample rings in
the southern corners, the coefficient stores in the northern corners, the
branch ring on the west edge and the TopMetal1 straps in red.

**The design is not signed off.** It is at full size through placement at
both levels. Clock trees, routing, GDS and the sign-off runs of the layout
are not done yet, and the partition is far larger than planned.

## Targets and results

Each row names the run or command and the commit its figure comes from. The
runs are described in `runs/`.

| target | specification | measured | from | status |
|---|---|---|---|---|
| symbol throughput | at most 1,440 cycles a period | 1,358 cycles (`FIGURE symbol_cycles`) | bench run `+test=workload`, `signoff --only bench`, commit `7d31ef1` and later | met on RTL |
| testbench | every run passes | 9 of 9 runs pass, 22 s of CPU | `signoff --only lock,design,bench`, commit `4388527` | met |
| coverage | 90% of lines and branches | 99.7% lines, 98.1% branches | `signoff --only coverage`, commit `4388527` | met |
| mutants | 85% of 30, 70% of 20 in control | 80% (24 of 30) and 90% (18 of 20) | `signoff --only mutants`, commit `4388527` | open over all modules |
| partition size | 18,000 cells planned, 36,000 limit | 75,742 logic cells (155,008 with ABC buffers) | `runs/partition_placement_2.rst` | open |
| top size | 13,000 cells planned, 26,000 limit | 12,086 logic cells | `make synth-top`, commit `59a3c91` | met at synthesis |
| clock, 115.2 MHz at the slow corner with OCV | WNS at or above 0 in all four modes | placed partition WNS -10.63 ns in `func`, ideal clocks | `runs/partition_placement_2.rst` | open |
| hold at slow and fast | at or above 0 | -0.69 ns before repair | same run | open |
| scan | 30 placement-ordered chains, lengths within 2% per level, lockup latches at tree changes | partition: 6 chains of 1,114 and 1,115; top: 6 chains of 546 and 547 with one lockup latch | `runs/partition_placement.rst`, `runs/top_placement.rst` | met at placement |
| partition utilization | 53% | 53.8% | `runs/partition_placement.rst` | met |
| channels between partitions | at most 40 um | 39.8 um | `runs/top_placement.rst` | met |
| outlines | partition 1.5:1, top 1.3:1 | 2,250.72 x 1,500.66 um core; 4,622.08 x 3,560.76 um die | same runs | met, larger than planned |
| early sign-off | lock, sdc, constrained, exceptions | pass at both levels | `ci-flow` | met |
| static IR drop | 0.8% per level at 1.25 times the heavier load | not analysed | | open |
| routing, antennas, DRC, LVS, GDS | clean | not run | | open |
| port budgets and clock skew at port registers | per the limits | not measured, no clock tree yet | | open |

## Building and testing

Tools that the project needs, all installed on the build machine:
the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with its built-in `read_slang`), Verilator 5, Icarus
Verilog, KLayout and the IHP SG13G2 PDK under `/opt/pdk`.

| command | what it does |
|---|---|
| `make test` | the test that CI runs: model self-checks, `signoff --only lock,design,bench,coverage,mutants`, the partition through placement with early sign-off of both levels, and the floorplan and scan check with its bad case |
| `make place-partition`, `make place-top` | each level through detailed placement, builds under `build/` |
| `make abstract-partition` | the partition's LEF and one Liberty view per corner |
| `make -f flow/own_checks.mk own-checks` | the project's own checks: four-state simulation, scan shift through every chain entered through the TAP, BIST through the TAP with a passing and a faulty macro |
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
- The reference model (32 self-checks) and five generated bench cases.
- The full RTL of both levels, at full size, with all 20 macros.
- The self-checking top-level bench: every run passes, with coverage above
  90%.
- Per-mode constraints of both levels, which pass early sign-off.
- Synthesis, floorplans, power grids, scan stitching and placement of both
  levels, with a floorplan and scan check that fails on its bad case.
- The project's own four-state, scan shift and BIST-through-TAP checks,
  each seen to fail on its bad input.

Open, with their figures:

- The lattice engine is 41,100 cells of a 75,742-cell partition, and its
  placed timing misses by 10.63 ns. `runs/lattice_engine_area.rst` keeps the
  three organizations tried. A two-context engine of 29,300 cells is
  bit-exact but needs 1,442 cycles a period, two over the budget.
  `NUM_CMUL` is 2, which comes nearest the 18,000-cell estimate; 3 gives
  an engine of 53,000 cells at 1,117 cycles a period.
- Mutants: 24 of 30 caught over all modules (85% needed), listed in
  `signoff/pending` with each survivor.
- The top was placed with an earlier RTL and a development abstract of the
  partition (-14.89 ns); clock trees, routing, GDS, the full sign-off runs,
  flat timing, the IR analyses and the netlist runs of the own checks are not
  done.
- The four-state run passes on the RTL but reads `sym_data` unknown on the
  synthesized partition netlist.
- CI takes about an hour, against an aim of 20 minutes, because the
  partition's synthesis and placement take 25 minutes at this size.

Known weaknesses, found by reasoning or by the benches and not yet tested:

- A finger update whose staging writes start just before a strobe, for a
  lattice that still carries an earlier update's reseed, can leave that
  lattice's reseed visit with two pair words of each update
  (the specification, section Staging, pending and reseed).
- A core reset released between the carrier words of a chip is not tested
  (design review case S3).
- The joint-process weight saturates for a pivot amplitude below about 64
  (the specification, section Lattice).

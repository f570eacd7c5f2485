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

![The ninth top with its four partitions, routed, after its second ECO round](runs/top_routed_9_eco2.png)

The ninth top after its second ECO round, with the partitions' final
database (fifth build and its functional ECO) merged in: the partitions in the corners, each with its sample rings and
coefficient stores at the corners and its branch ring in the middle, and
the spine between the two rows (`runs/top_route_9.rst`).

## Status

The figures of this section and the table come from commit `4711dee` and
its runs (`runs/antenna_strict.rst`) unless a row names another run.

The partition's final database is its fifth build with two ECOs: the
functional ECO (`eco_init`), which ends the coefficient store's
initialization pass with a read of word 0, and the antenna ECO in two
stages, which puts a diode beside each of the 1,432 SRAM inputs on a signal
net and gives two ports' input buffers the size `buf_8` (`eco_diode`), then
resizes the nine drivers that the diodes slowed (`eco_ant`). The top's
final database is the ninth top after its second ECO round, with the
partition's final layout merged into its GDS.

Sign-off of the final databases:

- Partition (`eco_ant`): the full `signoff run --record` ends in SIGNOFF
  PASS, 30 checks, setup +0.178 ns and hold +0.015 ns, with `frozen`
  holding the pins, placement and clock tree to the timing-closed database
  (four resized cells moved by legalization listed under `except`).
- Top (ninth top on the partition's `eco_ant` views and GDS): the full run
  ends in SIGNOFF FAIL. 28 checks pass, setup +0.112 ns and hold
  +0.070 ns; `lvs` and `drc` stopped on errors of the run itself: `lvs`
  read the partition's sign-off while that run was still writing it, and
  the DRC's extra deck was killed for memory beside the other runs. `lvs`
  then passed in a run of its own (`--only lvs`); `drc` needs the top's run
  again, alone. The last top run that passed
  (SIGNOFF PASS, 30 checks, `--release` too) was that on the functional
  ECO's partition, at `29dfdc3` (`runs/partition_eco_init.rst`).

The strict antenna check, an own check that runs the kit's antenna deck on
each level's GDS with a driver or diode counted only from the metal that
joins it, passes on both levels' final GDS: the partition's worst net is
200.4 and the top's 215.9, under the 220 that may stand.

The project's other own checks ran on the functional ECO's database and the
ninth top at `71bd249` and `f1d0fb7` (`runs/partition_eco_init.rst`) and
have not run on `eco_ant`. Two targets that sign-off does not measure are
missed and listed in `signoff/pending`: the partition tree's skew and the
partitions' registers against the top's mean.

**The design is not released.** `make signoff` has not run end to end from
a clean checkout, the top has not passed sign-off on the final partition,
and the items in `signoff/pending` are open.

The eighth top's third and fourth ECO rounds (`eco3`, `eco4` in
`flow/backend_top.mk`) are kept outside the build and CI; they ran at
`83b0935`, and no later top has needed them.

## Targets and results

Each row names the run that measured it. The runs are described in `runs/`,
with the table of all runs in `runs/README.rst`.

| target | specification | measured | from | status |
|---|---|---|---|---|
| symbol throughput | at most 1,440 cycles a period | 1,393 cycles (`FIGURE symbol_cycles`) | sign-off `bench` of both final runs | met |
| testbench | every run passes, twelve runs at most, under 40 s together | partition 9 runs, top 10 runs and the faulty-macro bench pass; the top's 10 runs took 44 s together in the top's final full run and 50 s on a lightly loaded machine (`--only bench`, load average under 3; `resets` 10.4 s, `staging` 7.0 s), which sign-off notes without failing | both final sign-off runs; `runs/top_route_9.rst` | runs pass; time open |
| coverage | 90% of lines and branches | partition 99.74% lines, 98.8% branches; top 99.8% lines, 98.5% branches | both final sign-off runs | met |
| mutants | 85% of 30, 70% of 20 in control | partition 93% and 70% (90% and 70% by the design's own bench); top 90% and 90% (90% and 85% by its own bench); survivors in `runs/open_items.rst` | both final sign-off runs | met |
| partition size | at most 108,000 cells (locked ceiling) | 54,257 logic cells in the synthesis of the RTL (54,615 cells); the layout's synthesis 54,231 | partition's final sign-off run | met |
| top size | 13,000 cells planned, at most 39,000 synthesized | 8,729 logic cells (8,807 cells) | top's final sign-off run | met |
| clock, 115.2 MHz in all four modes, routed | WNS at or above 0 at every corner | partition +0.178 ns; top +0.112 ns; flat across both levels +0.112 ns (on the functional ECO's partition) | final sign-off runs; flat timing (`runs/partition_eco_init.rst`) | met |
| hold at slow and fast | at or above 0 | partition +0.015 ns; top +0.070 ns; flat +0.052 ns (on the functional ECO's partition) | same runs | met |
| scan | 30 placement-ordered chains, lengths within 2% per level, lockup latches at tree changes | partition 6 chains of 1,346 and 1,347; top 6 chains of 583 with one lockup latch; all 30 shift through the final netlists, entered through the TAP | own scan check (`runs/top_route_9.rst`) | met |
| partition utilization | 53% | 55.0% final (52% placed) | own physical check (`runs/top_route_9.rst`) | met, within its band |
| channels between partitions | at most 40 um | 39.8 um | `runs/top_placement.rst` | met |
| outlines | partition at most 3,470,000 um², top at most 16,500,000 um² | 3,459,322 um² (2,270.88 x 1,523.34 um); 16,458,020 um² (4,622.08 x 3,560.76 um) | final sign-off runs | met |
| top clock latency | `clk_core` mean at most 2.0 ns, slow corner | 1.775 ns (2.005 ns on the eighth top); symbol output at 2.509 ns against 2.777 ns | own physical check (`runs/top_route_9.rst`) | met |
| partition clock tree | mean insertion at most 1.8 ns, skew at most 0.4 ns, slow corner | 1.517 ns mean, 0.487 ns skew (0.541 ns in the fourth build), best of three tree designs; the functional ECO left the tree as it was | own physical check (`runs/partition_eco_init.rst`) | mean met; skew listed miss |
| partitions' registers against the top's mean | within 0.5 ns in flat timing | 0.708 ns (2.483 against 1.775 ns) | flat timing's `register_offset` (`runs/partition_eco_init.rst`) | listed miss |
| static IR drop | 0.8% (9.6 mV) per level, full load and BIST | sign-off `ir`: partition 0.771 mV, top 6.22 mV; own BIST run: partition at most 2.75 mV, top 7.23 mV | final sign-off runs, own IR check (`runs/partition_eco_init.rst`) | met |
| routing, check_antennas, DRC, LVS | clean | 0 route violations and 0 `check_antennas` violations at both levels (which reads a macro or partition only through its LEF's antenna areas); partition DRC and LVS pass; top LVS passes on the final partition in a run of its own, top DRC not judged on it (run error), both passed on the functional ECO's (with the partitions as black boxes) | full sign-off runs; `runs/partition_eco_init.rst` | partition met; top open |
| antenna ratio in the GDS, macros and partitions included | the technology LEF's 200, up to 220 standing as the kit's note allows | partition: worst 200.4 (220.4 before the antenna ECO); top: worst 215.9, 7 nets between 200 and 220 (387.4 and 372.0 before the port buffers) | strict antenna check | met |
| four-state run | no output unknown after reset | passes on RTL and on the final netlists | own checks (`runs/four_state_netlist.rst`, `runs/partition_eco_init.rst`) | met |
| full sign-off run | SIGNOFF PASS at each level | partition `eco_ant`: SIGNOFF PASS (30 checks); top on it: SIGNOFF FAIL, 28 checks passed, `lvs` and `drc` ended on run errors, `lvs` then passed alone; the top on the functional ECO's partition passed (30 checks, `--release` too) | `runs/antenna_strict.rst`, `runs/partition_eco_init.rst` | partition met; top open |
| CI time | 20 minutes | 39.4 minutes on six pinned cores in a fresh clone of `76c00f4` beside other runs; 2,364 s in the CI run of `53de784` | `runs/ci_time.rst`; CI | open |

## Building and testing

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with its built-in `read_slang`), Verilator 5, Icarus
Verilog, KLayout and the IHP SG13G2 PDK under `/opt/pdk`.

| command | what it does |
|---|---|
| `make test` | the test that CI runs, side by side on `NUM_CORES` (6 in CI): model self-checks, `signoff --only lock,design,bench,coverage` and `--only mutants` of the top and `--only lock,design,bench` of the partition, the partition through global placement with early sign-off of both levels from it, and the floorplan and scan check with its bad case |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and every own check, at `SIGNOFF_CORES` (8) threads; it can be stopped and started again, and goes on from the first stage whose inputs changed |
| `make place-partition`, `make place-top` | each level through detailed placement, under `build/` |
| `make backend-partition`, `make backend-top` | each level from placement to its final database, GDS and views (`flow/backend.mk`, `flow/backend_top.mk`) |
| `make -j3 handoff` | the hand-off views of both levels into `build/handoff/` with a manifest (`flow/handoff.mk`) |
| `make -f flow/own_checks.mk own-checks` | four-state run, scan shift through every chain entered through the TAP, BIST through the TAP with a clean and a faulty macro |
| `make -f flow/own_checks.mk own-checks-layout` | flat timing across both levels in all four modes, static IR with BIST on all 20 macros, the physical targets, and the strict antenna check of both levels' GDS; `own-checks-layout-bad` shows each failing on its bad input |
| `python3 tools/gen_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.

## Hand-off views

`make handoff` writes, for each level, the GDS with fill (the top's with the
four partitions merged), the LEF abstract, Liberty views at the slow, typical
and fast corners (each written in a session of its own), the final netlist
with and without supply pins and the scan-inserted netlist, SPEF at each
extraction corner from sign-off's extraction, the four mode SDCs and the SDC
the views were written with, and the order of every scan chain, 46 views in
all, with a manifest that names the run and commit of each file. None of
them is committed. `doc/integration.rst` is for the chip team that places
the block and `doc/test.rst` for the test engineer.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `rake_sram_*`, `rake_clock_gate`, `rake_sync` and `rake_reset_sync` |
| `tb/` | the self-checking top-level testbench, unit benches and the own DFT benches |
| `model/` | the Python reference model, bit for bit with the specification |
| `tests/cases/` | generated bench stimulus and expected symbols, and bad inputs of the own checks |
| `doc/` | the specification, the interface description, the constraints, the design review, the test engineer's notes and the chip team's integration notes |
| `flow/` | constraints by level and mode, flow settings and the project's hooks |
| `signoff/` | sign-off configurations, the locked limits and the listed open items (`pending`) |
| `runs/` | the run table and a record of each run that decided something |

## Closed and open

Closed:

- The specification, the interface description, the constraints document
  and the design review, whose cases R1 to R12 and S1 to S6 are settled in
  the design. T1 and T2 were found by sign-off and changed the RTL after its
  freeze at `26efa48`: the lattice schedule's byte copies and the sample
  packer's kept bus copies. The finger table's staging fix (S2) came from a
  bench run.
- The reference model (32 self-checks), seven generated bench cases and the
  self-checking top-level bench, which passes on RTL and on the synthesized
  and final netlists from random starts, with coverage above 90% and the
  mutant bars met at both levels.
- Both levels from synthesis to GDS with the project's floorplans, power
  grids, scan stitching, clock trees and ECO rounds; the partition's final
  database signed off (above).
- The four-state run on the final netlists. The coefficient store's
  initialization pass ends with a read of word 0, so that each macro's
  output register is known before the engine's first access; the change
  reached the routed partition as a functional ECO of 31 cells, which
  sign-off proves equal to the RTL and holds to the timing-closed
  database's pins, placement and clock tree (`runs/partition_eco_init.rst`).
- The register port's resets (a reset of either side applies no access
  but the abandoned write, and the core reset reaches the `clk_reg`
  handshake through a synchronizer), with the bench's new reset sweep, and
  the rise of `bist_mode` timed in the bist mode, with the flat timing
  check reporting it and refusing a bist mode that leaves it untimed.
- The project's own checks on the ninth top and the partition's final
  database: the four-state run, flat timing in all four modes at both corners (setup +0.112 ns,
  hold +0.052 ns), static IR with BIST on all 20 macros (partition at most
  2.75 mV, top 7.23 mV, against 9.6 mV), the wide-metal check, scan shift
  through all 30 chains entered through the TAP, and BIST through the TAP
  with a clean and a faulty macro. Each was seen to fail on its bad input.
- The antenna ECO on the partition: a diode beside each SRAM input, 1,432
  in all, and `buf_8` input buffers on `cfg_slot_code[15]` and
  `bist_addr[2]` (`eco_diode`), then nine slowed drivers resized on
  sign-off's extraction (`eco_ant`), each stage placing and routing only
  what it changed (0 violations, check_antennas clean). The strict antenna
  check passes on both levels' GDS (`runs/antenna_strict.rst`).
- The strict antenna check itself, seen to fail on its bad cases and on the
  functional ECO's GDS.
- `make handoff` on the ninth top and the functional ECO's database, all
  46 views with a manifest, with `doc/test.rst` and `doc/integration.rst`
  describing them.
- CI: `make test` passed in a fresh clone of `76c00f4` in 39.4 minutes on
  six pinned cores, while two full sign-off runs shared the machine.

Open:

- The top's sign-off on the final partition: its full run at `4711dee`
  passed 28 checks and ended on run errors in `lvs` (it read the
  partition's sign-off while that was still being written) and `drc` (the
  extra deck killed for memory); `lvs` passed alone. The full run needs to
  go again with the machine to itself.
- The project's own layout checks other than the strict antenna check, and
  `make handoff`, on the final partition; they last ran on the functional
  ECO's.
- The release. `make signoff` from a clean checkout has not run end to end.
  On a fresh build machine, the stages run one by one from the committed
  files at 8 threads took about 3 h 10 min for the partition to its
  `eco2` views, and an hour for the top from placement to its final
  database; each stage with a figure in an earlier record came out the
  same. The antenna ECO's two stages took 11 and 8 minutes, each followed
  by a 4-minute extraction (`runs/antenna_strict.rst`). The partition's
  sign-off run took 96 minutes, the top's 3.6 hours to its DRC error, both
  at 5 threads side by side, and the own checks take about an hour.
- The items in `signoff/pending`, each with its best figure and cause:
  the partition tree's skew (0.487 ns in the fifth build against 0.4 ns,
  after three tree designs) and the partitions' registers against the top's
  mean (0.708 ns against 0.5 ns, on the ninth top).
- CI time, 39.4 minutes against the aim of 20 (`runs/ci_time.rst`).
- Surviving mutants and known weaknesses are listed in `runs/open_items.rst`.

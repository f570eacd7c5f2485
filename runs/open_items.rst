Surviving mutants and known weaknesses
======================================

The mutant sets and benches are those of the latest sign-off runs (partition,
fifth build; top, the RTL of the ninth build).

Mutants of the partition that survive in the mutant set of signoff 1.6d, with
the staging and reseed sweeps, the full-scale energies case and the
faulty-macro bench in the partition's sign-off (28 of 30 caught, 14 of 20 in
control, at ``59927f5``, run record "Bench cases for the review's open items";
26 of 30 before; on the fifth build's netlist the same survivors, with
mutant 10 judged equivalent, so 27 of 30, run record "Partition, fifth
build"), and why:

- 4 and 13, an SRAM wrapper's enable gating with ``test_mode`` stuck at 0:
  they act only while ``test_mode`` is 1, where the specification defines no
  functional output, and a core reset with its initialization pass comes
  before any later use. The scan flops that would show the macro output
  exist only in the netlist.
- 6 (the BIST collar's data pattern stuck at 1) and 21 (the energy adder's
  high bit) are caught now, by the faulty-macro bench and by the
  full-scale energies case.
- 93 and 106, the coefficient store's ``init_lattice`` reset value and reset:
  after a core reset every finger is disabled, so each lattice's first
  visit is a reseed visit that rewrites its state before anything reads it.
- 94, the BIST collar's command apply with ``command_valid`` stuck at 1: the
  extra accesses write 0 to address 0, which is what the March leaves
  there.
- 95, an SRAM wrapper's read data with ``bist_write`` stuck at 0: the written
  word shows at the macro output, which no reader samples before its own
  read.
- 96, the scalar unit's ``seed_6`` load condition inverted: the seed that is
  used is the same, because jobs are never one cycle apart.
- 108, the finger table's state without reset: a reset in its write state
  writes four staging words and a pending flag for lattice 0 with whatever
  the pending entry held, and every case updates each finger that it uses
  before its first strobe, which replaces them.

Survivor 99 of the earlier bench, the finger table's staging guard for
lattice 26 stuck at 0, is caught by ``+test=staging``: a strobe during the
second update's staging writes takes the first update, and the lattice's
next symbol comes from a mix of both updates' gains.

Mutants of the top that survive in the mutant set of signoff 1.6d on the RTL
of ``f369a6a`` (27 of 30 caught, 17 of 20 in control by the top's own bench,
run record "Top, ninth build"), and why. None of them changes what the
specification lets us see at the ports. Control mutant 93, the BIST
controller's DRAIN case match, is caught by the faulty-macro bench alone.
The rule that survivor 15 breaks is listed below as a weakness.

- 15, partition 2's collar raising ``macro_bist_en`` in DRAIN instead of
  ENTRY_SWITCH: the macros take their BIST ports while the engine may still
  finish a visit, which breaks the macros' rule of no access in the cycle
  either side of a change of ``A_BIST_EN``. Nothing changes at the ports,
  because the March's first element and the initialization pass rewrite
  every word and the halted block discards what the lost reads fed, and the
  behavioural SRAM models do not check the rule. A monitor in the bench on
  the macro pins of all four partitions catches it (the mutation made in the
  collar's source failed ``+test=bist`` with 12 errors, partition 2's
  coefficient macros among them, while the RTL passed every run), but
  sign-off's design check refuses a bench that reaches inside the design
  (``bench/inside``), so it is not in the bench. The rule can only be
  checked by an assertion in the SRAM wrappers, which are the partition's
  RTL.
- 21, partition 0's ring read grant without ``macro_hold``: the grant
  differs only while the partition is held for BIST, in at most the first
  cycle of the hold, before the halt returns the despreader to IDLE. The
  rings' enables are off then, and the stale chip that enters the
  correlators is never written to the branch ring and is cleared at the
  next lattice's first chip. The block stays held until a core reset.
- 23, partition 3's coefficient macro 0 with ``A_REN`` tied high: a write
  then also puts the written word on the macro output, where the correct RTL
  keeps the last read. The engine takes each read in the third cycle after
  its request, from the output register loaded in the cycle after the read,
  so no later write reaches it. A bubble context loads that register too, but
  its work and result are dropped, and BIST reads use the BIST port, where
  ``A_REN`` is not selected.
- 97, the finger link's ``skid_valid`` without reset: a core reset clears
  ``head_valid`` at assertion, so ``skid_valid`` clears at the first
  ``clk_core`` edge of the reset, and the specification's minimum length of
  eight cycles always gives that edge. Only the value at power-up before the
  first reset differs. A two-state RTL bench starts the flop at 0, its reset
  value, so it cannot even present that case, and a start at 1 is cleared
  in the same way before ``fng_ready`` can rise.
- 108, partition 2's combiner toggling ``step[1]`` while halted: ``step`` is
  read only while ``combine_active`` is set, which the halt clears in the
  same cycle, and the halted block waits for a core reset, which clears
  ``step``. The mutant is equivalent.

Known weaknesses, found by reasoning or by the benches:

- The staging sweep places lattice 26 of each partition on the update pairs
  that end 1 to 4 cycles before their strobe, the window in which survivor 99
  shows with the current RTL's internal timing. If that timing moves, the
  test still passes on correct RTL but may no longer reach the window for
  that lattice; the run prints its map of offsets, which shows it.
- The reseed sweep and the resets between carrier words, which found and
  now guard the finger table's fix and design review case S3, run on RTL
  in the bench and, through gatesim, on the fourth build's final netlist
  (``runs/partition_build_4_eco.rst``). The four-state run on that netlist
  failed on gate-model pessimism (``runs/four_state_netlist.rst``); on the
  final netlists, with the initialization pass ending in a read, it passes.
- The partition's layout is built from a copy of the coefficient store as it
  was before that change (``flow/rake_partition/layout_base/``), and a
  functional ECO brings it to the RTL, which sign-off's equivalence proves.
  So the repository holds two versions of that module: a later change to
  ``rtl/rake_coef_store.sv`` needs either a new ECO or a rebuild from the
  RTL, with the copy removed. The ECO's script names the registers it
  patches and stops when any of them is missing.
- The partition's input ports keep the diodes that were placed before its
  global route, up to 60 um from their pins, and the top's own diodes at
  the crowded pin fields stand beyond the 60 um band that keeps cells out of
  each field, so on the pin's own metals a long wire of the top counts
  against the port's input buffer alone. Two such ports have a ``buf_8``
  for its gate area; the others depend on the top's route as it is: a new
  top route can put another port over the limit (run record "Strict
  antenna check and the partition's antenna ECO").
- The strict antenna check lets a metal ratio of up to 220 stand, as the
  kit's note on it does, against the technology LEF's 200. Four nets inside
  the partition stand between 200.2 and 200.4, and three more at the top,
  up to 215.9.
- The rule of no macro access in the cycle either side of a change of
  ``A_BIST_EN`` is not checked in the bench, because the behavioural SRAM
  models ignore it and the bench sees only the ports (top survivor 15).
  An assertion in the SRAM wrappers would check it, at the cost of a
  change to the partition's RTL and a partition build.
- The joint-process weight saturates for a pivot amplitude below about 64
  (the specification, section Lattice).
- Sign-off and the flow time the design with the flow platform's copy of
  the standard-cell Liberty (revision 0.1.3), and the kit's own
  ``libs.ref`` views are a later revision (0.1.4). With the later views,
  flat timing of the final databases reads -0.010 ns of setup over four
  endpoints in partitions 0 and 2 (the coefficient store's ``read_q[1]``
  into the lattice engine's ``acc_source[590]``), against +0.112 ns with
  the platform's views (run record "Top, ninth build"). The design's setup
  margin against the later revision is therefore about zero.

Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Each worked concrete cases
through the plan and reported the faults that they could show. A second review
of the plan later added cases S1 to S6. Cases T1 and T2 were not found by a
review but by sign-off, and they are kept here because their fixes changed
the RTL after it was frozen. The table keeps every finding with its failing
case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Uplink slots back to back. The second slot's ``smp_first`` arrives while
       symbols 19 to 21 of the first slot's second field still wait. If ring
       addressing restarts there, those chips are overwritten and the restarted
       schedule has no window for them. If samples stop after a slot, the
       windows never come.
     - high
     - A free-running chip timer, started once, addresses the rings and strobes
       every 16 chips. ``smp_first`` only starts a carrier's field schedule,
       and a new field cuts the old one short only from its own first period.
     - ``+test=slots`` at finger delays 0 and 47, every symbol checked.
   * - R2
     - Slot 5 enabled with all joint-process weights at zero gives every finger
       output 0, so a decision-directed loop never starts, or locks to one of
       four QPSK rotations.
     - high
     - Each finger update carries eight complex channel gains, which seed the
       joint-process weights, so the first symbols are conventionally combined
       with the right phase.
     - ``+test=fingers``, gains in all four quadrants.
   * - R3
     - With two lattices in flight and the combined decision as reference,
       lattice 0 waits for lattice 2, which cannot start before lattice 0
       leaves.
     - medium
     - Each finger takes its own estimate's hard decision as reference, and
       its weight updates run at the lattice's tail.
     - ``+test=workload`` prints ``symbol_cycles``; the engine schedule
       generator's counts for ``NUM_CMUL`` 2 and 3.
   * - R4
     - ``SCAN_MODE`` loaded and a flush shifted: scanned synchronizer flops
       that carry ``test_mode`` take a 0 within two edges and release the reset
       bypass and the macro enables in mid-shift.
     - high
     - ``test_mode`` comes straight from the TAP's mode register, which is
       never scanned. Only ``bist_mode`` is synchronized, and ``test_mode``
       forces it low.
     - The own scan shift check, entered through the TAP. It passes on the
       placed partition; the final netlists do not exist yet.
   * - R5
     - ``MBIST_RUN`` in mid-traffic: a macro enable is high next to the
       ``BIST_EN`` edge, the functional logic reads March data and sends it
       out, and on exit the coefficient macros hold March backgrounds.
     - high
     - The collar holds every enable low a cycle before and after ``BIST_EN``
       changes, the controller starts after all four partitions acknowledge,
       the schedule and both handshakes stop in ``bist_mode``, and leaving
       BIST needs ``rst_core_n``, whose initialization pass rewrites every
       coefficient word.
     - ``+test=bist``: BIST in mid-traffic, no symbol during it, a passing
       report, then reset and correct symbols.
   * - R6
     - With ``A_BIST_CLK`` on its own gated net, ``bist`` mode times March
       reads from the wrong clock pin, because the Liberty has ``A_DOUT``
       arcs from ``A_CLK`` only.
     - medium
     - Each macro's functional and BIST clock pins share one net in the
       wrapper.
     - The CI floorplan check compares the nets; ``bist`` timing passes at
       all three corners in the partition's full sign-off run on its final
       database (runs/partition_build_4_eco.rst) and at the top's third ECO
       round of its eighth build (runs/top_route_8.rst).
   * - R7
     - A top chain enters the ``clk_reg`` flops and leaves again. The step
       back to ``clk_core`` had no lockup latch and misses hold by several
       hundred picoseconds.
     - medium
     - A lockup latch at every step from one clock tree to another, in either
       direction, clocked by the launching tree.
     - The stitch report and the CI floorplan check count lockup latches
       against tree changes; ``shift`` hold in sign-off: met at both corners
       on the eighth top's third ECO round, timed on the views of the
       partition's final database (+0.052 ns at the fast corner), and in
       flat timing of both levels (+0.017 ns in ``shift`` at the fast corner, third ECO round) (runs/top_route_8.rst).
   * - R8
     - A stock tree from the south edge gives the spine about 3.1 ns of
       latency, so ``sym_data`` arrives at 3.37 ns against 2.78 ns.
     - high
     - The symbol budget is taken from the clock pin, and the top's tree is
       built to a mean ``clk_core`` latency of 2.0 ns or less at the slow
       corner from a TopMetal1 trunk.
     - Sign-off timing in ``func`` and ``capture`` on the eighth top's third
       ECO round (setup +0.114 ns) and flat timing (+0.019 ns);
       ``sym_data`` at 2.652 ns against 2.777 ns. The ``clk_core`` mean is
       2.004 ns there, 4 ps over the bound and listed as open, where the
       seventh top read 1.913 ns (runs/top_route_8.rst). The top's first tree gave 1.72 ns after
       the tree and 2.40 ns with global-route parasitics, 0.95 ns of it the
       port model driving the trunk.
   * - R9
     - BIST draws 2.5 times the workload current at the branch ring, and the
       partition's own analysis fed every TopMetal1 strap while the top feeds
       only those under its trunks.
     - medium
     - Both cases are analysed at 0.8% per level, and the partition is fed
       only at the trunk positions. The partition's grid has Metal5 straps
       across the rows, and the spine Metal4 and Metal5 straps.
     - The project's BIST IR run on the placed databases: partition 7.5 mV,
       top 5.4 mV against 9.6 mV; on the routed fourth partition build and
       seventh top, partition 3.00 mV and top 7.14 mV, the same on the final
       databases. On the eighth top's third ECO round the top reads
       7.19 mV. Sign-off ``ir`` passes at both levels (partition 1.637 mV)
       (runs/partition_build_4_eco.rst, runs/top_route_8.rst).
   * - R10
     - The stock partition abstract blocks TopMetal1 over all four partitions,
       so 147 south nets must share the channel's 178 vertical tracks.
     - medium
     - The abstract blocks TopMetal1 only over the straps, and the floorplan
       document states the strap pitch and free tracks.
     - The CI floorplan check (816 of 996 TopMetal1 tracks free over a
       partition); the top's first global route, with the south pins on free
       TopMetal1 columns, had no overflow.
   * - R11
     - The ``cells`` limits are twice the estimates, so synthesis could pass
       at up to 1.5 times that.
     - medium
     - Not changed. The limit is a ceiling because synthesis settings alone
       move the count by half. The first synthesis is reported against
       18,000 and 13,000 cells, ``NUM_CMUL`` is set from it, and the outline
       joins the limits at RTL freeze.
     - First-synthesis counts in runs/.
   * - R12
     - ``rst_core_n`` alone while a register access is in its acknowledge
       phase can complete a read with data from a domain in reset.
     - medium
     - The specification gives the outcome of a reset of either side in each
       handshake phase. The core side never acknowledges in reset, and a
       request that waits through a core reset is served after it.
     - ``+test=resets``: each reset across every phase of a read and a
       write, and an access in the first cycle after each reset, on the
       sample port as well (runs/tests_review_cases.rst).
   * - S1
     - Equal gains on eight antennas and a converged lattice: pivot 1 carries
       the signal and pivots 2 to 8 almost only noise. A finger update that
       reseeds only the joint-process weights sums the pivots, so the signal
       is s instead of 8s and SNR drops by about 16 dB.
     - high
     - A finger update reseeds the whole lattice: filter coefficients to zero,
       energies to their start-up values and the weights from the gains, at
       the lattice's first visit after the update takes effect.
     - ``+test=fingers``: an update to an adapted lattice, symbols compared
       with the model.
   * - S2
     - Finger updates that wait for the engine's visit hold ``fng_ready`` low
       for about 1,400 cycles each, so 36 updates in descending order take 34
       symbol periods, and an update for a disabled slot blocks the link.
     - high
     - Each update is written into its lattice's own staging words in the
       coefficient store in free macro cycles, whether or not the lattice is
       in flight or enabled, and takes effect at the next symbol strobe. The
       bench's reseed sweep later showed that a strobe during the staging
       writes for a lattice that still carried an earlier update's reseed flag
       let the reseed visit read pair words of two updates. Such a strobe now
       takes the update under way, and its remaining writes go out before the
       engine's first access of the period.
     - ``+test=fingers`` and ``+test=traffic``: updates in descending order
       and to disabled slots. ``+test=staging``: two updates to one lattice
       with a strobe at every offset around the second one's staging writes,
       then the same on lattices that still carry a reseed flag
       (runs/tests_review_cases.rst).
   * - S3
     - Reset ends in the first chip of a field after carrier 0's word, so
       carrier 1's ``smp_first`` starts the timer and carrier 0 is stored one
       chip early until the next reset.
     - medium
     - The carrier order and arrival window within a chip are specified, and
       the timer starts only on carrier 0's ``smp_first``.
     - ``+test=headers`` drops the words before carrier 0's first
       ``smp_first``. ``+test=resets``: core resets in random traffic released
       between the carrier words of a field's first chip, with carrier 0's
       word in the reset or in the first cycles after it and carrier 1 or 2
       in the first cycle that is taken, then the traffic case replayed
       (runs/tests_review_cases.rst); it passes on the partition's final
       netlist in gatesim (runs/partition_build_4_eco.rst).
   * - S4
     - The decoder holds ``sym_ready`` low for several symbol periods and the
       output FIFOs fill. Stalling breaks the 1,440-cycle schedule, and a
       silent drop shifts every later symbol of that user.
     - medium
     - The schedule never stalls. The specification states how long
       ``sym_ready`` may stay low without loss, and beyond that new symbols
       are dropped and a sticky overflow flag is set for the user slot.
     - ``+test=backpressure``.
   * - S5
     - ``rst_core_n`` in the middle of a finger update: the unit then takes a
       gain word as a header and loses the framing for good.
     - medium
     - The specification states that the channel estimator is reset by the
       same ``rst_core_n``, so its first word after reset is a header.
     - ``+test=resets``: the estimator model restarts with the reset.
   * - S6
     - Test-Logic-Reset does not clear the mode register, so the block stays
       in BIST or scan mode, against IEEE 1149.1.
     - medium
     - Test-Logic-Reset clears ``test_mode`` and ``bist_mode``, and the
       specification asks for ``rst_core_n`` after leaving a test mode.
     - ``+test=bist``: five TMS ones after ``MBIST_RUN``.
   * - T1
     - The lattice schedule registers each operand select and register-file
       write enable in one flip-flop a bit, which gates a whole 32-bit word.
       ``row_q[64]`` (``sc_again_sel``) thus drives 32 loads spread over 1,290
       by 847 um along the multipliers, and the selected word goes back across
       the engine to the scalar unit. The partition's second build missed
       setup on this path by 0.996 ns at sign-off, and by 1.407 ns after a
       second ECO round that only rebuffered and rerouted it.
     - high
     - The five fields on the worst paths (``sc_pivot_sel``,
       ``sc_again_sel``, ``mul_error_sel``, ``mul_acc_sel`` and
       ``mul_evec_write``) are registered once for every byte of their word,
       so each copy drives eight loads and can be placed beside them. The
       copies are loaded from the same table column, and no cycle changes.
     - The lattice unit bench at both multiplier counts, the RTL benches of
       both levels, and the fanout in the synthesized netlist (run record
       "Lattice schedule: byte copies of the widest fields"). The fourth
       partition build carries the copies and passes setup at sign-off
       (+0.200 ns, runs/partition_build_4_eco.rst).
   * - T2
     - The top's ``rtl`` check: synthesis merged the sample packer's
       ``west_bus`` and ``east_bus`` registers, which hold the same word, so
       the west partitions were fed from the east copy at 1.8 mm.
     - medium
     - Each copy is written in its own ``always_ff`` block with a keep
       attribute, which synthesis honours, and the top is rebuilt.
     - The synthesized netlist's 81 bits of each copy, and the top's ``rtl``
       check, which now pairs both copies and leaves one register unpaired:
       synthesis also merged the BIST controller's ``command[13]`` with
       ``mode_seen``, which both take ``bist_mode``. That register is listed
       as open (runs/top_route_8.rst).

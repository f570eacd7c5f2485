Partition rebuilt from the frozen RTL
=====================================

The build cache was empty at the start of this run, so the partition was
rebuilt from synthesis, with the two changes that the ``rtl`` check asked
for (``26efa48``): the scalar unit's seed registers hold 15 bits, since bit
15 of every seed is 1, and synthesis runs with ``-nofsm``, so that the
despreader's and the scheduler's state registers keep their RTL encoding.
The back end is that of ``4d2a809``, which changes the global route (below).
Synthesis and placement ran on 8 threads, and every later stage of the
partition on 8 threads as well.

Synthesis and placement
-----------------------

Synthesis gave 54,017 cells, 53,659 of them logic (7,635 flops, 93 clock
gates), within the size bar of 54,000. Sign-off's ``rtl`` check now passes
on the placed netlist, as do ``equiv`` and ``structure``::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          (not a full proof: 35 of 24557 compare points rest on 20000 random cycles)

Placement took 11.4 minutes. Placed timing at the slow corner is worse
than that of the earlier netlist (-0.89 ns, TNS -27.1, against +0.67 ns).
The worst path runs from a coefficient store's read register through the
16-bit negation of ``ReadGains`` into ``u_lattice_engine.energy[97]``, which
ABC mapped as a ten-gate ripple this time. The tree stage's repair met it:
+0.057 ns of setup and +0.050 ns of hold at both corners, with 1,037 hold
buffers, in 2.7 minutes.

Global route
------------

In the third back-end run the global route skipped the stock repair, and the
first run of this build did the same before its own repair hook stopped on
EST-0104. Its report shows why that repair is needed. Setup read -3.264 ns
on global-route parasitics, on a path through a ``sg13g2_nor2_1`` that
drives 0.49 pF with 6.3 ns of slew, and 210 nets ran over twice their pins'
half-perimeter and 300 um (the worst, ``stat_overflow[8]``, 1,850 um routed
for 161 um).

The stage now runs the stock repair on the guides' parasitics: slew and
capacitance first, then setup on the worst fifth of the failing endpoints,
then hold. ``repair_design`` resized 13 cells and added 87 buffers, setup
repair met its 2 endpoints, and 81 hold buffers went in. The clock port net
now loses the tree's wide rule before the global route, so the detailed
router no longer meets the two spacing faults that cost the third run about
three hours.

.. list-table::
   :header-rows: 1

   * - global route
     - third back-end run
     - this run
   * - setup WNS / TNS (ns)
     - -0.653 / -7.1
     - -0.218 / -0.2
   * - hold WNS (ns)
     - -0.353
     - +0.009
   * - nets over twice their half-perimeter and 300 um
     - not counted
     - 159 after the repair
   * - overflow
     - 0
     - 0
   * - wall time
     - 18.2 min
     - 18.5 min

Detailed route
--------------

The router's passes fell from 45,647 violations to 21,828, 19,895, 894, 56,
4, 2 and 0. Two antenna rounds followed (95 violations and 165 diodes, then
3 and 6), each rerouted to 0. Route, antenna rounds and fill took 46 minutes
(5.6 GB), against 5 hours 4 minutes in the third run.

With the flow's extraction the slow corner reads -1.009 ns of setup (TNS
-61.1 ns) and +0.005 ns of hold. The worst endpoints are the lattice
engine's ``acc_source`` and ``a_source`` registers, and the worst slews
(3.4 ns, against 6.5 to 7.7 ns before) are on nets of the same kind.

ECO rounds
----------

Round 1 repaired on the flow's extraction. It changed 2,560 nets and
rewired 2,428, and its antenna rounds (28 nets, then 1) left none. Its
final report reads -0.715 ns of setup (TNS -7.4 ns) and +0.016 ns of hold.
The round's own log was overwritten when a later command restarted the
stage by mistake, so its time is not known; the figures above were read
from the log before that.

Round 2 repaired on sign-off's own extraction of round 1 (3 minutes), which
reads -1.367 ns of setup (TNS -43.5 ns) and +0.006 ns of hold. It changed
3,700 nets and rewired 3,494, and its incremental global route then stopped
on congestion (GRT-0232), so round 1 is the partition's final database
(``ECO_VARIANT``). Both rounds moved cells that their repair had not
touched: the legalizer ran with every cell free. The ECO script now locks
unchanged cells around the legalization (``7ac7860``); round 1 was made
before that change, with the script of ``4d2a809``, and that version has
not yet run on the partition.

Sign-off run
------------

The full run (``signoff run signoff/rake_partition.toml --record``, 8 jobs,
50 minutes, configuration of ``7ac7860``) read round 1's database and GDS::

    PASS  lock, design, size, structure, placement, grid, antenna, lvs, crossings, equiv,
          parasitics, corners, routing, coverage, constrained, exceptions, sdc, macros,
          bench, power (100.48 mW), ir, mutants, drc
    FAIL  gatesim, rtl   nothing fails under the pending rows: remove them
    FAIL  clocks        slew/func/typ_1p20V_25C: 449.64 ps (at most 150), u_finger_table.gains[237]$_DFF_P_/CLK; 1 of 7635 pins over
    OPEN  slack         setup/func/slow_1p08V_125C: -1.3672 ns, u_lattice_engine.u_schedule.g_two.row_q[439]$_DFF_P_/Q
                        to u_lattice_engine.a_source[411]$_DFFE_PP_/D; 111 of 16109 endpoints miss, by 43.51 ns in all
    OPEN  electrical    slew/func/slow_1p08V_125C: 234 pins over; worst u_lattice_engine.g_mul[1].u_cmul.c_im[15]$_DFF_P_/D 3.874 ns
                        capacitance/func/slow_1p08V_125C: 146 pins over; worst fanout39927/X 525.6 fF (at most 300)

So ``rtl`` and ``gatesim`` now pass, and their pending rows are gone, as is
the mutant row (the staging sweep). Hold is met at +0.007 ns. The one clock
pin over its slew limit hangs on a leaf net of the finger table's gated gain
clock whose buffer stands at (874, 1,111) um and whose register stands at
(701, 166) um, 945 um apart; the tree builder left that net unbuffered.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``partition_eco_1.rst``, round 2
     - this run, round 1
   * - setup WNS (ns)
     - -1.609
     - -1.367
   * - failing endpoints / TNS (ns)
     - 75 / -31.2
     - 111 / -43.5
   * - hold WNS (ns)
     - met
     - +0.007
   * - slew / capacitance pins over, slow corner
     - 63 / 32
     - 234 / 146
   * - checks passed
     - 22 of the run's first 28 (DRC not in)
     - 23, DRC and LVS among them

The worst setup paths still end in the lattice engine's ``a_source``
registers, on nets that run from the schedule's row registers round the
branch ring. Placement puts the two ends on opposite sides of the macro,
which blocks Metal1 to Metal4 while Metal5 runs east-west, and only the
global route sees the detour. The global-route repair halved the worst slew
(3.9 ns against 7.7 ns), but the nets are still over a millimetre long. The
cause has to go at placement, by keeping each of these source registers on
the side of its drivers.

.. list-table::
   :header-rows: 1

   * - stage (8 threads)
     - wall time
     - peak memory
   * - synthesis
     - 4.8 min
     - 0.4 GB
   * - floorplan and placement
     - 11.4 min
     - 1.1 GB
   * - clock tree and repair
     - 2.7 min
     - 1.0 GB
   * - global route with repair
     - 18.5 min
     - 2.4 GB
   * - detailed route, antenna rounds, fill
     - 46 min
     - 5.6 GB

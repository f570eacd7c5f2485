Partition timing ECO on the routed database, and its first sign-off run
========================================================================

The routed and extracted partition of ``partition_backend_3.rst`` (RTL of
``82ee872``, setup -2.646 ns with the flow's extraction) went through the ECO
stage of ``flow/scripts/eco_repair.tcl`` in two rounds, each a flow variant
of its own (``eco`` and ``eco2``) on 8 threads. A round repairs slew,
capacitance, setup and hold on extracted parasitics, legalizes, removes the
wires of every net whose pins changed or moved, and routes them again
incrementally, with antenna rounds until ``check_antennas`` is clean. The
clock port net ``clk_core`` loses its double-width rule in the first round,
which clears the two Metal2 spacing violations that the route stage had left
beside the port.

Round 1, on the flow's extraction
---------------------------------

The first round (flow of ``5a76526``) read the flow's single SPEF for both
corners. ``repair_design`` found 67 slew, 79 fanout and 98 capacitance
violations, above all the long net behind ``a21oi_1`` that held the worst
path, and inserted 126 buffers. Setup repair then ended at -0.064 ns by its
own estimate, and hold repair inserted 225 buffers. 3,758 nets lost their
wires. The incremental route reached no violation, and two antenna rounds
(37 nets, then 2) left none. The round took 55 minutes (its time file was
overwritten by a restarted make and is lost; the figure is from the log's
time stamps).

.. list-table::
   :header-rows: 1

   * - slow corner, setup / hold (ns)
     - before
     - flow's report after round 1
     - sign-off after round 1
   * - worst setup slack
     - -2.646
     - -0.741
     - -1.299
   * - setup TNS
     - -30.5
     - -5.82
     - -32.6 (84 endpoints)
   * - worst hold slack (fast)
     - -0.659
     - -0.009
     - -0.024 (1 endpoint)

The flow's report after the round was 0.68 ns worse than the repair's own
estimate. The nets that the round changed are timed on the wire load model
until they are extracted, so buffers were sized for no wire at all. One
``sg13g2_buf_1`` (``wire39537``) drives four sinks 450 to 700 um away
(716 fF against a limit of 300 fF), and ``a22oi_1`` and ``a221oi_1``
gates drive sinks 250 to 350 um away at 3.2 ns of slew, from a placement
that spread the lattice engine's source muxes away from their registers.

Sign-off reads 0.56 ns more than the flow on the same database, because its
slow corner takes maximum RC (capacitance times 1.12) and its vias carry
their own resistance, and it counts 405 slew and 156 capacitance misses at
the slow corner where the flow counted 41 and 103.

Round 2, on sign-off's extraction
---------------------------------

The second round (flow of ``552a5be``) reads sign-off's own per-corner
SPEF of round 1 (``signoff run --only parasitics``, 5.5 minutes), so that it
repairs what sign-off measures. It repairs slew and capacitance with 20%
margin, and setup and hold with 0.05 and 0.06 ns. Estimates for the nets it
changes could not be loaded beside the SPEF (EST-0104), so those nets are
still timed without wires until extraction.

On sign-off's parasitics the round started from -1.299 ns (TNS -33.7)
and hold -0.024 ns, the figures of the sign-off run below, so the two now
agree. ``repair_design`` found 200 slew, 21 fanout and 205 capacitance
violations, resized 138 cells and inserted 79 buffers. Setup repair stopped
at -0.479 ns on ``u_lattice_engine.a_source[143]`` (32 endpoints left),
and hold repair inserted 61 buffers to +0.060 ns. 3,221 nets lost their
wires; the incremental route reached no violation, and two antenna rounds
(11 nets, then 1) left none. The round took 55 minutes and 7.5 GB, the
final report 7 minutes.

.. list-table::
   :header-rows: 1

   * - flow's final report (nominal RC)
     - round 1
     - round 2
   * - worst setup slack (ns)
     - -0.741
     - -0.81
   * - setup TNS (ns)
     - -5.82
     - -5.22
   * - worst hold slack (ns)
     - -0.009
     - +0.032

The round gained little, and the report shows why. The worst pin is still
``u_lattice_engine.a_source[143]/D`` at 6.87 ns of slew. Its driver
(``_85375_``, ``sg13g2_a221oi_1`` at 1,120 x 556 um) lies 344 um below the
register, but the routed net runs east to x = 1,588 um and north to
y = 1,085 um before it comes back, so it is well over a millimetre long.
The router detoured it through the crowded north half of the core, where
the congestion picture below is darkest, and ``repair_design``, which
buffers by the Steiner tree of the pins, does not see the detour. The
other worst pins (``a_source[73]``, ``[79]``, ``[393]``) are of the same
kind.

.. image:: partition_routed_eco2.png

.. image:: partition_congestion_eco2.png

Both pictures are the flow's own final-report images of round 2, scaled
down (routing, with Metal5 in red; routing congestion).

The next step follows from this. A round should first find the nets whose
routed length is several times their pins' half-perimeter, take their wires
off and route them again before it repairs, and buffers should be inserted
on such nets by their routed length. Spreading the lattice engine's source
muxes under their registers at placement would remove the cause.

First full sign-off run
-----------------------

The first full run of ``signoff run signoff/rake_partition.toml`` (all
checks, all four modes, 6 jobs, 92 minutes) read round 1's database and
GDS, with the flow of ``5a76526`` and ``feef600``. It ended in SIGNOFF FAIL
with 23 checks passed.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, structure, equiv, grid, antenna, crossings,
       placement, lvs, macros, bench, coverage, power (100.9 mW), parasitics,
       corners, ir, clocks, exceptions, constrained, sdc, routing, drc
   * - fail
     - slack, electrical, rtl, gatesim, mutants, record
   * - not applicable
     - frozen, rebuilt, levels, goals, faults

The failures, from the run's own lines::

    FAIL  slack   setup/func/slow_1p08V_125C: -1.299 ns ... u_lattice_engine.mul_error[57]
                  84 of 16128 endpoints miss, by 32.62 ns in all (capture and bist alike)
                  hold/func/fast_1p32V_m40C: -0.023839 ns ... to u_sample_rings.g_ring[0].u_ring.u_macro/A_DIN[6]
    FAIL  electrical  slew/func/slow: 405 pins over; worst u_lattice_engine.a_source[143]/D 7.505 ns (at most 2.507)
                  capacitance/func/slow: 156 pins over; worst wire39537/X 716.1 fF (at most 300)
    FAIL  rtl     334 of 7607 registers' next states differ from the RTL; 45 of 1444 macro inputs differ
                  7 registers of the final netlist have no partner: u_despreader.state[1] ...
    FAIL  gatesim every run, synthesized and final netlist, fails from seed2, seed3 and ones:
                  ERROR at 61.570 ns: tap_tdo is not 0 in trst_n
    FAIL  mutants all 83.333 % (at least 85), 25 of 30; control 65 % (at least 70), 13 of 20
    ERROR record  runs/signoff.csv has no row for rake_partition

Slack and electrical are the layout misses described above. The bench, the
coverage and the equivalence of the final netlist with the synthesized one
pass, and every gatesim run fails on one error only, in the TAP's check at
the top, whose register keeps its random start value because ``trst_n``
is low from time zero with no edge; the symbols are right. The mutant set
of this version of the command differs from the one that passed earlier
(90% and 85%), and 12 of its mutants survive. The ``rtl`` check matches no
partner for the despreader's recoded state register and for 326 registers
that synthesis renamed (240 of them named after the wire ``c_source``), and
reports 8 registers and 41 macro inputs as differing; whether any of these
is a real difference is not yet known. These rows stand in
``signoff/pending``.

A second full run, on round 2's database and GDS with the bench of
``feef600`` (before the bench fix of ``cfa362b``), was made with
``--record`` (8 jobs). Its results so far::

    FAIL  slack       setup/func/slow_1p08V_125C: -1.6088 ns ... u_lattice_engine.a_source[143]/D
                      75 of 16128 endpoints miss, by 31.23 ns in all (capture and bist alike); hold met
    FAIL  electrical  slew/func/slow: 63 pins over; worst u_lattice_engine.a_source[143]/D 7.684 ns
                      capacitance/func/slow: 32 pins over; worst wire39888/X 437.7 fF (at most 300)
                      slew/func/fast: 8 pins over; worst u_branch_ring.u_macro/B_DIN[29] 1.009 ns (at most 0.38)
    FAIL  gatesim, mutants, rtl   as in the first run (same bench, same netlist structure)
    PASS  lock, design, size, structure, equiv, placement, antenna, grid, bench, crossings,
          coverage, parasitics, corners, routing, lvs, exceptions, constrained, clocks, sdc,
          macros, power, ir

Round 2 cut the slew misses from 405 to 63 pins and the capacitance misses
from 156 to 32, met hold, and left setup worse at its worst point (-1.609
against -1.299 ns) because the detoured net behind ``a_source[143]`` got
longer. The DRC result of this run and its row in ``runs/signoff.csv`` were
not in when this record was written.

Lattice schedule: byte copies of the widest fields
==================================================

Cause
-----

The partition's worst setup path has started at the lattice schedule's table
register ``row_q`` in every build. In the second build it ran from
``row_q[64]`` into the scalar unit's ``gain_in[14]`` after the first ECO round,
and the second round, which rebuffered and rerouted the same nets, made it
worse (run record "Partition, second build: keep-in box, estimates at
sign-off's wire load")::

    OPEN  slack  setup/func/slow_1p08V_125C: -0.99588 ns, u_lattice_engine.u_schedule.g_two.row_q[64]$_DFF_P_/Q
                 to u_lattice_engine.u_scalar.gain_in[14]$_DFFE_PP_/D; 15 of 16109 endpoints miss, by 8.903 ns in all
    FAIL  slack  setup/func/slow_1p08V_125C: -1.4069 ns, u_lattice_engine.u_schedule.g_two.row_q[64]$_DFF_P_/Q
                 to u_lattice_engine.u_scalar.gain_im[7]$_DFFE_PP_/D; 7 of 16109 endpoints miss, by 3.886 ns in all

``row_q[64]`` is bit 15 of ``sc_again_sel``, which puts the working-vector
word ``evec[15]`` onto the scalar unit's second pivot input. Like every select
and write enable of the table, the bit gates a whole 32-bit word, so its
register drove 32 loads. The words of the register files lie along the two
multipliers over most of the partition's width, while the schedule's register
and the scalar unit sit at its west end. In the routed second build (before
its ECO rounds) the 32 loads of ``row_q[64]`` spread over 1,290 by 847 um, so
the select crossed the engine to the multiplexer and the selected word
crossed back to ``gain_in``. Repair can only buffer such a net, and every
ECO round moved the miss from one bundle of the broadcast to another.

Which fields
------------

Most bits of the table (397 of 519) have 30 to 78 loads at synthesis, so fanout
alone does not pick the fields. What matters is how far the loads lie apart
and what follows them. The worst setup path started by each field in the
rebuilt second build (``func``, slow corner) shows five fields clearly below
the rest. Four of them select the word that a multiplexer tree passes on to
an operand register of a multiplier or of the scalar unit, and the fifth
writes the multipliers' results into the working vector, whose words lie
along the whole engine.

The second and third rounds are sign-off's readings in the run record
"Partition, second build: ECO rounds on estimates under sign-off's
extraction". The first column comes from the timing files that sign-off wrote
for the routed database before those rounds, in a run whose report kept only
its parasitics check.

.. list-table::
   :header-rows: 1

   * - field
     - bits used
     - routed, before ECO (ns)
     - second round (ns)
     - third round (ns)
   * - ``sc_again_sel``
     - 16
     - +0.595
     - +0.129
     - +0.590
   * - ``mul_error_sel``
     - 16
     - +0.795
     - +0.446
     - +0.495
   * - ``mul_evec_write``
     - 28
     - +0.527
     - +1.121
     - +1.108
   * - ``sc_pivot_sel``
     - 14
     - +0.939
     - +0.934
     - +1.234
   * - ``mul_acc_sel``
     - 73
     - +1.480
     - +1.074
     - +1.038
   * - ``mem_en`` (not copied)
     - 2
     - +1.286
     - +1.787
     - +1.843
   * - ``mul_c_sel`` (not copied)
     - 71
     - +1.643
     - +1.647
     - +1.656
   * - ``mem_data_sel`` (not copied)
     - 34
     - +2.448
     - +1.582
     - +1.738

``mem_en`` drives two loads and its path runs through the coefficient
store's own logic, so a copy would not shorten it. The fields from
``mul_c_sel`` on keep 1.5 ns or more in every reading. The worst path that
does not start at ``row_q`` is a macro read, ``B_DOUT[28]`` of the branch
ring into ``branch_q[28]`` (+0.557 ns before ECO, +0.573 ns after the third
round), and it would set the partition's figure once the copied fields have
moved clear.

Fix
---

``tools/gen_lattice_schedule.py`` now registers the five fields four times,
once for each byte of the word that a bit gates. The first copy is the table
register ``row_q`` itself, and the other three are registers of their own
(``sc_again_sel_copy_q`` and so on), in the same kept process and loaded from
the same table column. The engine takes byte ``b`` of each word with copy
``b`` (``byte_mask``), and it writes the working vector byte by byte. The
copies are equal in every cycle, so no cycle of behaviour changes. Synthesis
keeps them apart because the process carries ``keep``, as the table register
already did.

Netlist
-------

``make synth-partition NUM_CORES=3`` kept every copy. The four registers of
``sc_again_sel`` bit 15 share one table column and drive four nets::

    sg13g2_dfrbpq_1 \u_lattice_engine.u_schedule.g_two.row_q[64]$_DFF_P_  ( .D(\u_lattice_engine.u_schedule.g_two.row[120] ), .Q(\u_lattice_engine.ctl[1673] ) ...
    sg13g2_dfrbpq_1 \u_lattice_engine.u_schedule.sc_again_sel[61]$_DFF_P_  ( .D(\u_lattice_engine.u_schedule.g_two.row[120] ), .Q(\u_lattice_engine.ctl[1674] ) ...
    sg13g2_dfrbpq_1 \u_lattice_engine.u_schedule.sc_again_sel[62]$_DFF_P_  ( .D(\u_lattice_engine.u_schedule.g_two.row[120] ), .Q(\u_lattice_engine.ctl[1675] ) ...
    sg13g2_dfrbpq_1 \u_lattice_engine.u_schedule.sc_again_sel[63]$_DFF_P_  ( .D(\u_lattice_engine.u_schedule.g_two.row[120] ), .Q(\u_lattice_engine.ctl[1676] ) ...

The copies take the names of the schedule's output ports, index ``4 x bit +
copy``. Per field, in the synthesized netlists before and after:

.. list-table::
   :header-rows: 1

   * - field
     - registers
     - fanout per register, mean
     - fanout per register, most
   * - ``sc_pivot_sel``
     - 14 to 56
     - 32.0 to 8.0
     - 32 to 8
   * - ``sc_again_sel``
     - 16 to 64
     - 31.6 to 8.0
     - 32 to 8
   * - ``mul_error_sel``
     - 16 to 64
     - 32.0 to 8.0
     - 32 to 8
   * - ``mul_acc_sel``
     - 73 to 292
     - 32.0 to 8.0
     - 32 to 8
   * - ``mul_evec_write``
     - 28 to 112
     - 37.1 to 7.0
     - 65 to 10

``tools/cell_count.py`` before (RTL of ``26efa48``) and after::

    cells 54017         cells 53967
    logic_cells 53659   logic_cells 53609
    flops 7635          flops 8076
    clock_gates 93      clock_gates 93
    macros 5            macros 5

The copies add 441 flip-flops, and ABC mapped the rest of the logic 491
cells smaller, so the logic count fell by 50 (the lock's ceiling is 108,000).
Standard-cell area at synthesis went from 0.840 to 0.859 mm2. After the scan
swap each copy is an ``sg13g2_sdfrbpq_1`` with its tie cell (70.8 um2), so the
placed partition gains about 0.031 mm2. The repair of the rebuilt second build
had put 0.008 mm2 of buffers on these five fields' trees, which the copies
should mostly make unnecessary, so utilization should rise by about 0.7 of a
point on the 3.38 mm2 core. That matters, because the partition's final
utilization (56.5%) was already half a point past its band. The scan chains
are stitched after placement, so the copies join them there (about 74 more
flops a chain).

Expected effect
---------------

No placement was run for this change. The estimate below takes the routed
second build before its ECO rounds, with sign-off's extraction of it (slow
corner), and splits each register's loads into the bytes that the copies now
drive. A copy is assumed to sit at the middle of its own loads, and its reach
is the longest Manhattan distance from there to one of them.

.. list-table::
   :header-rows: 1

   * - field
     - reach of the one register, mean / most (um)
     - its clock pin to its last load, mean / most (ns)
     - reach of the worst copy, mean / most (um)
   * - ``sc_pivot_sel``
     - 1,532 / 1,729
     - 3.24 / 4.33
     - 689 / 728
   * - ``sc_again_sel``
     - 1,332 / 1,513
     - 3.13 / 4.67
     - 746 / 950
   * - ``mul_error_sel``
     - 1,467 / 1,618
     - 2.54 / 3.12
     - 627 / 706
   * - ``mul_acc_sel``
     - 1,475 / 1,771
     - 2.86 / 3.72
     - 531 / 657
   * - ``mul_evec_write``
     - 1,511 / 1,668
     - 3.72 / 4.73
     - 1,108 / 1,478

The worst copy of a field is nearly always the one for bits 8 to 15, whose
words lay spread across the engine. The bytes on the failing paths are
compact, and in the same build a scan flip-flop that drives six to ten loads
without a buffer reaches its last load 0.57 ns after its clock within 200 um
(median of 76 such nets), 0.93 ns within 400 um (142 nets) and at most 1.37 ns.

.. list-table::
   :header-rows: 1

   * - path
     - loads of its byte
     - reach of the copy (um)
     - clock pin to the byte's last load, one register (ns)
     - a copy of that reach (ns)
   * - ``row_q[64]`` to ``gain_in[14]`` (bit 30)
     - 8 within 206 by 34 um
     - 157
     - 4.67
     - about 0.6
   * - ``row_q[272]`` to ``mul_error[49]`` (bit 17)
     - 8 within 486 by 60 um
     - 293
     - 2.75
     - about 0.9
   * - ``row_q[25]`` to ``square_in[3]`` (bit 19)
     - 8 within 326 by 15 um
     - 225
     - 4.09
     - about 0.9
   * - ``row_q[361]`` to ``acc_im[0]`` (bit 0)
     - 8 within 521 by 94 um
     - 429
     - 2.62
     - about 1.2
   * - ``row_q[437]`` to ``evec[10]`` (bit 11)
     - 10 within 834 by 83 um
     - 475
     - 2.68
     - about 1.2

Everything after the first gate of these paths is unchanged, so they should
gain 1.4 to 4 ns and leave the macro read at +0.56 ns as the partition's worst
path. That would meet the 0.2 ns margin without ECO moves on these paths,
but it is an estimate on the old placement and not a measurement.

The copies' inputs come from the table decoder beside ``table_time``, and
those paths kept 1.96 ns or more in the third round's reading, which leaves
room for the longer wire to a copy placed by its loads. Whether the placer
does put each copy there is the open question of this change.

Bench
-----

The lattice unit bench (``tb/unit/run_lattice.sh``) passes at both
multiplier counts and three seeds. Its logs match those of the RTL before
the change line for line, with every period's last result in the same cycle
(1,362 cycles after the strobe in the full period at ``NUM_CMUL`` = 2, 1,154
at 3). With copy 3 of ``sc_again_sel`` loaded from a rotated column, so
that byte 3 of the second pivot comes from the wrong word, the same bench
fails (``NUM_CMUL`` = 2, seed 1, 7,280 errors), so the copies are live.

The RTL benches of both levels (``signoff run signoff/rake_top.toml --only
lock,design,bench -j 3`` and the same for ``rake_partition``)::

    PASS  bench        15 of 15 items passed, 765 s
    figures: bench_symbol_cycles=1393
    PASS  bench        12 of 12 items passed, 698 s
    figures: bench_symbol_cycles=1393

The period still takes 1,393 cycles, as before the change. The copies have
no reset, like the table register, and the project's four-state run on the
RTL (``make -f flow/own_checks.mk dft-four-state``) still passes::

    FOUR-STATE PASS: outputs known from reset on for 6 periods

Not checked
-----------

Placement, routing and sign-off timing with the copies were not run, nor
were equivalence, coverage, mutants, the gate-level runs and the scan shift
check. The estimate above rests on the old placement and is not a
measurement, and the added 0.7 of a point of utilization is an estimate too.

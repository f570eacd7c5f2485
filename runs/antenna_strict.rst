Strict antenna check and the partition's antenna ECO
=====================================================

Sign-off's ``antenna`` check runs ``check_antennas`` on the database, which
sees a macro or a hardened partition only through the antenna areas that its
LEF gives. The SRAMs' LEFs give part of the metal behind each pin, and the
partition's abstract gives none. The kit's own ``antenna.drc`` deck reads the
GDS with everything inside, but marks a net as protected whenever any
diffusion joins it through the whole stack, so a driver that only a higher
metal reaches still counts against the lower metals. Both passed on the
signed-off databases.

``tools/check_antenna_strict.py`` runs the kit's deck from a copy written at
run time, in which each layer's area counts unless a driver or diode of more
than 0.16 um² joins the gate through the layers up to that one. Every gate
over the technology LEF's ratio of 200 is listed with its cell, pin and net,
and the check fails on a metal ratio over 220, the most that the kit's note
on this check lets stand, or a via ratio over 20. It is an own layout check
(``make -f flow/own_checks.mk check-antenna-strict``). Its bad case
(``check-antenna-strict-bad``) rejects an inverter with 300 um of Metal1 on
its input (248.8 on Metal1), passes the same wire with a diode on it, and
rejects the wire whose driver only Metal2 joins, which the kit's deck as it
stands passes.

The rebuild
-----------

The build machine had been replaced, so both levels were built again from
the committed files at 8 threads (``make timing-views-partition``, then the
top's back end and the partition's two ECOs). Every stage that the earlier
records give figures for came out the same: the partition's tree stage at
-0.463 / +0.050 ns, its global route at -0.135 / -0.098 ns, its detailed
route's first pass at 48,423 violations, the functional ECO's route at
739 255 240 14 0 with 0.137 / 0.052 ns before and after, the top's tree
with ``clk_core`` at a mean of 1.869 ns (1.738 to 1.992 ns), and the top's
two ECO rounds at -0.515 / -0.077 ns and +0.111 / -0.050 ns before them,
with the final report at +0.139 / +0.106 ns.

The partition took 3 h 11 min from synthesis to its ``eco2`` views, its two
ECOs and GDS 29 minutes, and the top 10 minutes to place and 49 minutes from
its tree to its final database. The partition's chain stopped once, at
sign-off's extraction of ``base``, because the sign-off file had already
been pointed at ``eco_ant`` while the running make still took ``eco_init``
as the final variant, so its name substitution missed; it went on from that
stage once both agreed.

What the check finds
--------------------

On the partition's functional ECO (``eco_init``), the final database of the
last sign-off::

    over 220.4 on Metal2 against 200 (worst 220.4, 2 gate shapes, at 927.99 664.13) u_branch_ring.u_macro/A_DIN[7] (net net32226)
    stands 209.1 on Metal3 against 200 (worst 209.1, 2 gate shapes, at 384.47 1364.28) u_coef_store.g_macro\[0\].u_sram.u_macro/A_ADDR[6] (net net40025)
    stands 200.4 on Metal4 against 200 (worst 200.4, 2 gate shapes, at 1379.76 966.46) u_lattice_engine.u_schedule.g_two.row_q\[114\]$_DFF_P_/SCD (net u_lattice_engine.acc_source\[1044\])
    ...
    FAIL antenna_strict: 1 nets over the limit (6 over 200 on a metal or 20 on a via, metal up to 220 standing)

The data input's driver is a ``buf_4`` 370 um below the macro. Counted up to
Metal2, the SRAM's gate sees its own wire and the route's Metal2 on the pin,
and no diffusion, since the driver joins the net only higher up.

The same net is over on the routed database before the timing rounds
(``base``, 220.4 on Metal2).

On the ninth top, rebuilt and merged with the antenna ECO's partition, two
partition inputs are over::

    over 387.4 on Metal3 against 200 (worst 387.4, 2 gate shapes, at 896.77 1531.92) u_partition_2/cfg_slot_code[15] (inside: input8458/A, net cfg_slot_code[15])
    over 372.0 on Metal2 against 200 (worst 372.0, 2 gate shapes, at 3215.64 2027.12) u_partition_1/bist_addr[2] (inside: input8393/A, net bist_addr[2])
    stands 215.9 on Metal2 against 200 (worst 215.9, 2 gate shapes, at 860.85 2061.11) u_partition_0/cfg_slot_forget[5] (inside: hold42112/A, net cfg_slot_forget[5])
    stands 205.3 on Metal2 against 200 (worst 205.3, 2 gate shapes, at 3137.97 1509.24) u_partition_3/cfg_slot_forget[11] (inside: hold42096/A, net cfg_slot_forget[11])
    stands 202.8 on TopMetal1 against 200 (worst 202.8, 6 gate shapes, at 1803.90 1592.54) wire7507/A (net reg_addr[3])
    ...
    FAIL antenna_strict: 2 nets over the limit (9 over 200 on a metal or 20 on a via, metal up to 220 standing)

Both are Metal2 pins in the crowded pin field at the west end of each
partition's pin row, and the marked gate is the input buffer behind the
pin. Each input port's diode was placed before the global route and
legalized up to 60 um from its pin: 102 of the 241 Metal2 inputs have it
10 um or more from the pin's column (9.8 um for ``cfg_slot_code[15]``). The
top's own diodes on these nets stand beyond the 60 um band that keeps cells
out of the field, 86 and 63 um from the pins, and ``cfg_slot_code[111]``
comes from its register 460 um away. Counted up to Metal3 and Metal2, the
buffer's gate sees the top's wire on the pin and no diffusion, so neither
diode joins it on those metals; how the routes join them has not been read
yet (see the third dry run below).

A probe top, built on the real top's placement with the partition's
tree-stage views and merged with the partition's ``base`` GDS (not a
deliverable), showed the SRAM net again (220.4) and a partition input at
214.8 on Metal2 (``u_partition_3/cfg_slot_forget[5]``), but neither of the
two top nets over 220, so only the final top shows them.

The ECO
-------

``flow/scripts/eco_antenna_diodes.tcl`` is the final variant ``eco_ant``
(``flow/backend.mk``), on the functional ECO's database. Every SRAM input on
a signal net gets a diode in its pin's column beyond the macro's keep-out,
where the pin's short Metal2 run reaches it. The diodes take the free sites
nearest to the column, a step sideways costing forty times a step along it.
Only they are placed, and only the nets that gain one are routed again. The
12 clock pins are left out, since their nets are leaves of the clock tree
that ``[frozen]`` holds.

The round (``make build/rake_partition/results/ihp-sg13g2/rake_partition/eco_ant/6_final.gds
NUM_CORES=8 BACKEND_CORES=8``, the flow of ``d05ab7a``)::

    [INFO FLW-0070] Before the ECO
    worst slack max 0.137
    worst slack min 0.052
    [INFO FLW-0141] 1432 SRAM inputs get a diode; 12 clock pins left alone
    [INFO FLW-0143] 1432 diodes placed, 1320 of them under their pin's column, the others at most 1.235 um beside it, at most 11 rows beyond the first
    max displacement            0.0 u
    [INFO FLW-0071] 1150 nets gain a diode, 1150 of them lose their wires
    DRT violations: 1963 278 270 0
    [INFO ANT-0002] Found 0 net violations.

It took 9 min 11 s at 8 threads (6.4 GB peak). Fewer nets than pins gain a
diode because tie nets serve several pins each. The strict check on its
GDS::

    stands 200.4 on Metal4 against 200 (worst 200.4, 2 gate shapes, at 1379.76 966.46) u_lattice_engine.u_schedule.g_two.row_q\[114\]$_DFF_P_/SCD (net u_lattice_engine.acc_source\[1044\])
    stands 200.3 on Metal3 against 200 (worst 200.3, 2 gate shapes, at 419.17 1059.42) place32459/A (net u_lattice_engine.u_schedule.g_two.row\[10\])
    stands 200.3 on Metal4 against 200 (worst 200.3, 2 gate shapes, at 1734.55 1289.94) _72114_/A (net _29954_)
    stands 200.2 on Metal2 against 200 (worst 200.2, 2 gate shapes, at 1520.09 1303.14) u_lattice_engine.c_source\[1527\]$_DFFE_PP_/SCD (net u_lattice_engine.c_source\[1239\])
    PASS antenna_strict: no net over 220 on a metal or 20 on a via (4 between 200 and 220)

.. list-table::
   :header-rows: 1

   * - figure
     - functional ECO (``eco_init``)
     - antenna ECO (``eco_ant``)
   * - strict check, worst net
     - 220.4 on Metal2 (SRAM data input)
     - 200.4 on Metal4 (a register's scan input)
   * - strict check, nets over 200 (over 220)
     - 6 (1)
     - 4 (0)
   * - flow's final report, setup / hold
     - +0.643 / +0.033 ns
     - +0.658 / +0.032 ns
   * - check_antennas after the route
     - 0
     - 0

.. image:: partition_eco_ant_diodes.png

Below the branch ring's pin edge (the macro in black at the top), the
diodes of its data inputs (green) stand in three rows just beyond the
12 um keep-out, each under its pin's Metal2 run (``tools/eco_image.tcl``
on the final database).

Input ports left for later
--------------------------

Two ways of protecting all the partition's input ports were tried on the
``base`` database as dry runs, together with the SRAM diodes, and both were
stopped because the detailed route did not converge:

- each port's diode moved into its pin's column (135 under the column, 106
  more within 1 um, the rest within 3.1 um, up to 30 rows in): 5,740
  violations at the first pass, still 199 after 53 passes;
- each port's diode moved beside its input buffer (236 of 302 within 5 um of
  the gate): 5,058 at the first pass, 362 after 25 passes and 632 at the
  26th.

A third dry run, on the antenna ECO's database, moved only the diodes of the
two failing ports into their pins' columns (31 and 50 um from the partition's
edge, under the pin). It routed clean (136 133 133 0), but on the top merged
with it the two nets read 396.0 on Metal3 and 371.1 on Metal2, no better. The routed wires of ``cfg_slot_code[15]`` in the two databases show why:

.. code-block:: text

    eco_ant:    pin Metal2 (866.88, 0.42) to (866.88, 13.86), Metal3 to the buffer's pin at
                (876.48, 13.44); diode reached from (869.28, 13.86) over Metal4, Metal5
                and Metal4 to (857.76, 21.00), then down to Metal1
    dry run 3:  pin and buffer as before; diode reached from the buffer's pin over
                Metal2, Metal3, Metal4 (882.24, 15.54 to 19.32), Metal2 and Metal3
                to (867.36, 31.50)

In both, the diode joins the net only through Metal4, so up to Metal3 the
buffer's gate sees the pin's Metal2 and Metal3 and the top's wire with no
diffusion. The router takes the diode's branch from wherever it is cheapest,
not along the pin's column, and the sites around the buffer are full (the
nearest free one is 5.5 um aside and five rows up). A diode joined on
Metal2 needs its branch drawn on the low metals, or room beside the buffer.

Moving the 302 port diodes reroutes every net of the pin fields at once, and
the fields' pins stand on every Metal2 track. The final ECO, with the SRAM
diodes alone, routed to 0 in four passes, and it leaves the port nets as
they were.

The ECO in two stages, on the rebuilt functional ECO
----------------------------------------------------

The ECO now runs as two flow variants (``flow/backend.mk``, at ``4711dee``):

- ``eco_diode`` (``flow/scripts/eco_antenna_diodes.tcl``): the SRAM diodes as
  above, and the input buffers of ``cfg_slot_code[15]`` and ``bist_addr[2]``
  from ``buf_1`` (0.18 um² of gate) to ``buf_8`` (0.73 um²), since the top's
  wire on those pins joins the buffer with no diode below Metal4. It reads
  sign-off's extraction of the functional ECO for its reports.
- ``eco_ant``, final (``flow/scripts/eco_antenna_slew.tcl``): on sign-off's
  extraction of ``eco_diode``, each net with a diode whose slew at an SRAM
  input exceeds 0.5357 ns (90% of the 0.5952 ns limit) gets the smallest
  larger driver that brings it under 0.4762 ns (80%), or a ``buf_4`` after a
  driver with no larger size.

Both from ``make build/rake_partition/results/ihp-sg13g2/rake_partition/eco_ant/6_final.gds
BACKEND_CORES=8``::

    eco_diode  [INFO FLW-0146] Port cfg_slot_code[15]: input buffer input8458 from sg13g2_buf_1 to sg13g2_buf_8
               [INFO FLW-0146] Port bist_addr[2]: input buffer input8393 from sg13g2_buf_1 to sg13g2_buf_8
               [INFO FLW-0147] input8458 placed at (865.44, 34.02) um, moved 33.24 um
               [INFO FLW-0147] input8393 placed at (902.88, 26.46) um, moved 33.84 um
               [INFO FLW-0071] 1154 nets gain a diode or a resized buffer, 1154 of them lose their wires
               DRT violations: 1991 286 294 1 1 0; check_antennas 0; 10 min 53 s, 6.4 GB
    eco_ant    [INFO FLW-0150] 9 nets with a diode have an SRAM input slew over 0.5357 ns
               [INFO FLW-0152] net40099: place40106 from sg13g2_buf_1 to sg13g2_buf_2, load slew 0.6006 to 0.3119 ns on the extraction
               [INFO FLW-0153] net42012: sg13g2_dlygate4sd3_1 has no larger size; eco_slew_buf_0 (sg13g2_buf_4) drives its loads on net eco_slew_net_0
               (seven more buf_1 to buf_2, 0.5376 to 0.5703 ns before)
               [INFO FLW-0071] 18 nets of changed cells, 17 of them lose their wires
               DRT violations: 259 169 157 0; check_antennas 0; 7 min 49 s, 6.4 GB
               flow's final report: setup +0.643 ns, hold +0.032 ns

A first version of the second stage judged every load of a net with any
diode, the flow's own antenna diodes included, and flagged 184 nets whose
cell inputs stand at up to 1.6 ns against their 2.5 ns limit; that run was
stopped and not used. Legalization moved four resized cells (the two port
buffers, and ``place40073`` and ``place40070`` by 0.48 and 5.7 um), which
``[frozen]`` lists under ``except`` with the reason.

.. image:: partition_eco_ant_final.png

The final partition as the flow's final report draws it.

The partition's full run (``signoff run signoff/rake_partition.toml --record
-j 5`` at ``4711dee``, 96 minutes beside the top's run)::

    PASS  frozen       7 of 7 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 957 s
    PASS  electrical   37 of 37 items passed, 4596 s
    PASS  slack        78 of 78 items passed, 4599 s
    PASS  drc          3 of 3 items passed, 5128 s
    figures: ... setup_slack_ns=0.17783 hold_slack_ns=0.015455 ...
    SIGNOFF PASS rake_partition: 30 passed; not applicable: rebuilt, levels, faults, record

The strict check (``make -f flow/own_checks.mk check-antenna-strict``):

- partition: PASS, worst 200.4, the same four nets between 200.2 and 200.4
  as before;
- top (``eco2`` with this partition merged): PASS, 7 nets between 200 and
  220, the worst ``u_partition_0/cfg_slot_forget[5]`` at 215.9 and
  ``u_partition_3/cfg_slot_forget[11]`` at 205.3 on Metal2 (a hold cell's
  input behind the pin), ``reg_addr[3]`` at 202.8 on TopMetal1, and the
  partition's four. ``cfg_slot_code[15]`` and ``bist_addr[2]`` are no longer
  over 200.

The top's full run on it (``signoff run signoff/rake_top.toml --record -j 5``
at ``4711dee``, started an hour after the partition's) ended in SIGNOFF
FAIL with 28 checks passing, setup +0.112 ns and hold +0.070 ns, and two
that did not run to a verdict::

    ERROR lvs          10 of 11 items passed, 1956 s
            error inside/rake_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    ERROR drc          2 of 3 items passed, 12985 s
            error run: klayout exited with -9: no output; see .../build/signoff/rake_top/drc/extra0.log

``lvs`` read the partition's sign-off while the partition's own run was
still writing it; ``drc``'s extra rules deck was killed for memory (19 GB,
with the partition's run and the strict checks on the machine). Run again
alone after the partition's (``signoff run signoff/rake_top.toml --only lvs
-j 6 --out build/signoff/top_lvs``), ``lvs`` passed::

    PASS  lvs          10 of 10 items passed, 492 s

``drc`` still needs the top's run again, with the machine to itself.

Open
----

- The top's sign-off with the final partition: 28 checks passed in the full
  run and ``lvs`` in a run of its own; ``drc`` ended on a run error (killed
  for memory) and has to run again.
- The hand-off views have not been written from the antenna ECO's database.

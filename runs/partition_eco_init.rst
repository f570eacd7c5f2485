Partition, functional ECO: the initialization pass ends with a read of word 0
=============================================================================

The four-state run on the final partition netlist failed on the first two
symbols (run record *Four-state run on the partition netlist: cause of the
unknown symbols*): each coefficient macro's output register holds a word
that no read has set since reset, and the mapped select that answers a
reseed read with zeros meets that register on two reconvergent paths. The
fix changes the coefficient store's RTL so that the initialization pass
ends with a read of word 0 in place of the write of unused word 511:

.. code-block:: systemverilog

   end else if (!init_done) begin
     mem_enable <= 1'b1;
     mem_write <= init_addr != 9'd511;
   ...
   if (!init_done) begin
     mem_addr <= (init_addr == 9'd511) ? 9'd0 : init_addr;

A new partition build would take about five hours to a routed database and
two ECO rounds, and would lose the fifth build's closure. The change is
instead made in the routed database, as a functional ECO on the fifth
build's second timing round (``eco2``), and sign-off proves the result
equal to the RTL.

Flow
----

- The layout is still built from the coefficient store as it was
  (``flow/rake_partition/layout_base/rake_coef_store.sv``), which takes
  the original's place in the partition's file list. Synthesized from it,
  the partition's database ``1_synth.odb`` is byte for byte the fifth
  build's, and its netlist differs only in the ``src`` attributes' file
  names, so a clean build still reaches the fifth build's placement, tree
  and routes.
- ``flow/scripts/eco_init_read.tcl`` is the final variant ``eco_init``
  (``flow/backend.mk``). It decodes the pass's last cycle once,
  ``keep_n = !(!init_done & init_addr == 511)`` (two ``and4``, an ``and3``
  and a ``nand2b`` beside the ``init_addr`` registers), and puts an
  ``and2`` in front of the D pin of ``mem_write`` and ``mem_addr[8:0]`` of
  both macros, 20 in all, so that their present next state is cleared in
  that cycle. ``keep_n`` reaches them through a ``buf_8`` beside the
  decoder and a ``buf_4`` for each group of at most 8 registers within
  300 um, since macro 1's request registers stand up to 1.2 mm apart and
  the kit's fanout limit is 8. Only the 31 new cells are legalized, every
  other cell locked; the 20 former D nets, the ``init_addr`` and
  ``init_done`` nets that gain a load, and the new nets are routed.
- Sign-off compares the final netlist with a synthesis of ``rtl/`` itself
  (variant ``rtl``: 54,257 logic cells, 54,615 in all, with the same 8,077
  registers as the layout's synthesis), and ``[frozen]`` holds the ports,
  pins, outline, placement and clock tree to the ``eco2`` database.
- The top's back end stays timed on the ``eco2`` views
  (``timing-views-partition``, byte for byte the views that the ninth top
  was built on), so a clean build gives the same top; sign-off times the
  top on the final views.

A first version hung the 20 ``and2`` cells on two ``buf_2`` with ten loads
each and drove both from the ``nand2b`` across the partition. Sign-off's
extraction of it read 2.0 ns of slew on ``keep_n`` and a fanout of 10
against the limit of 8 (a probe of ``report_check_types`` on that
extraction), so its sign-off run was stopped after three minutes and the
buffer tree above replaced it.

The round
---------

``make backend-partition NUM_CORES=8 BACKEND_CORES=8`` from the ``eco2``
database (at ``71bd249``)::

    [INFO FLW-0070] Before the ECO
    worst slack max 0.137
    worst slack min 0.052
    [INFO FLW-0099] Group 0: 5 request registers
    [INFO FLW-0099] Group 1: 5 request registers
    [INFO FLW-0099] Group 2: 2 request registers
    [INFO FLW-0099] Group 3: 1 request registers
    [INFO FLW-0099] Group 4: 2 request registers
    [INFO FLW-0099] Group 5: 5 request registers
    [INFO FLW-0096] 31 cells and 31 nets added
    [INFO FLW-0074] 76859 unchanged cells locked for legalization
    max displacement           14.7 u
    [INFO FLW-0071] 61 nets changed, 30 of them lose their wires
    [INFO FLW-0098] After the change
    worst slack max 0.137
    worst slack min 0.052
    DRT violations: 739 255 240 14 0
    [INFO ANT-0002] Found 0 net violations.

It took 10 min 48 s at 8 threads (6.3 GB peak), and the final report 7 min.
The decoded path has 5.56 ns of setup slack at the slow corner on
sign-off's extraction, and the new nets' slews are at most 0.18 ns. The
partition's LEF is unchanged. The final Liberty views differ from the
``eco2`` ones by at most 19 ps (slow), 11 ps (typical) and 8 ps (fast), since
the detailed router moved some neighbouring wires as well.

.. image:: partition_eco_init_cells.png

The new cells (green) beside the decoder and the first group of request
registers, between the locked cells, drawn by ``tools/eco_image.tcl`` with
the wires left out. At the partition's scale the final database looks as
the fifth build's (``partition_routed_build5_eco2.png``; the same PNG).

Sign-off
--------

The full ``signoff run --record`` of the final database (``-j 6``, at
``71bd249``, beside the top's sign-off, 1 h 46 min; report in
``build/signoff/rake_partition``) passed::

    PASS  frozen       6 of 6 items passed, 383 s
    PASS  equiv        6 of 6 items passed, 1054 s
    PASS  rtl          7 of 7 items passed, 5725 s
    PASS  slack        78 of 78 items passed, 5618 s
    PASS  electrical   37 of 37 items passed, 5610 s
    PASS  drc          3 of 3 items passed, 6252 s
    PASS  lvs          12 of 12 items passed, 5363 s
    PASS  gatesim      20 of 20 items passed, 5742 s
    PASS  mutants      2 of 2 items passed, 6335 s
    figures: bench_symbol_cycles=1393 synth_cells=54615 die_area_um2=3.4593e+06 core_area_um2=3.3776e+06 cell_area_um2=1.2219e+06 wire_length_um=6.2394e+06 power_mw=84.726 period_ns=8.68 setup_slack_ns=0.17133 hold_slack_ns=0.015286 timed_endpoints=76742 exceptions=17 excepted_endpoints=1520 max_delays_ns=8.68
    SIGNOFF PASS rake_partition: 30 passed; not applicable: rebuilt, levels, faults, record

with every other check passing as well (lock, design, size, placement,
structure, crossings, antenna, power, grid, bench, routing, coverage, ir,
parasitics, corners, macros, exceptions, clocks, constrained, sdc, goals).
``equiv`` proves the final netlist equal, register by register, to the
synthesis of the RTL, and ``rtl`` to the RTL itself, so the ECO is the RTL
change and nothing else. ``frozen`` counts 31 cells added and none moved,
removed or resized, with 155 nets rerouted. The run wrote its figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth build, ``eco2``
     - ``eco_init``
   * - setup slack, all modes and corners
     - +0.137 ns
     - +0.171 ns
   * - hold slack, all modes and corners
     - +0.015 ns
     - +0.015 ns
   * - cell area
     - 1.22154 mm²
     - 1.22188 mm²
   * - wire length
     - 6.237 m
     - 6.239 m
   * - power
     - 84.72 mW
     - 84.73 mW
   * - synthesized cells (``files.synth``)
     - 54,589 (layout's synthesis)
     - 54,615 (synthesis of the RTL)

The worst setup path still starts at ``read_q[1]`` of coefficient store 1
and now ends at the lattice engine's ``acc_source[705]`` (``[1031]`` before),
34 ps better. The ECO's own paths have over 3 ns of slack, and the detailed
router rerouted 155 nets, the ECO's and some neighbours; which of those moved
the worst path was not traced.
The mutant draw on the new RTL catches 28 of 30 (93%, with one proved
equivalent) and 14 of 20 in control (70%, one proved equivalent), against
85% and 70%.

A run with the release bars on the same database, ``signoff run
signoff/rake_partition.toml --release -j 5 --out build/s15/partition_release``
(started at ``f1d0fb7`` after the full run had passed, 1 h 39 min beside the
top's sign-off), also passes, its figures equal to the recorded ones::

    PASS  frozen       6 of 6 items passed
    PASS  mutants      2 of 2 items passed, 5939 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rake_partition: 31 passed; not applicable: rebuilt, levels, faults

The top with this partition
---------------------------

The ninth top's database is unchanged; its GDS is merged again with the
partition's new one (``make finish-top``), and sign-off times it on the
partition's final views.

A first ``signoff run signoff/rake_top.toml --record -j 8``, started at
``f1d0fb7`` beside the partition's run instead of after it, failed three
checks that are not the design's: ``levels`` and the partition inside
``lvs`` found no passing run of the partition on its GDS, because that run
had not finished when the top's started; and ``drc`` lost its deck
``extra4`` when the kernel stopped KLayout for want of memory (several DRC
decks of 10 to 16 GB each, with the partition's own sign-off beside them)::

    ERROR lvs          10 of 11 items passed, 2313 s
            error inside/rake_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    ERROR drc          2 of 3 items passed, 9059 s
            error run: klayout exited with -9: no output; see .../drc/extra4.log
    FAIL  levels       0 of 1 items passed, 0 s
            fail rake_partition: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL rake_top (not signed off): 27 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

Its other 27 checks passed, slack among them (setup +0.1115 ns, hold
+0.070 ns on the final views, as on the fifth build's), and so did the
mutants (27 of 30, 18 of 20 in control). Without the partition's run it
counted the top's own power alone (35.0 mW) and its IR from that. ``make
signoff`` runs the partition's sign-off before the top's, so this failure
belongs to the order in which the runs were started here. The top's run
was started again once the partition's had passed:

``signoff run signoff/rake_top.toml --record -j 8`` (started at
``29dfdc3``, 1 h 12 min, report in ``build/signoff/rake_top``)::

    PASS  lvs          10 of 10 items passed, 1353 s
    PASS  slack        78 of 78 items passed, 2114 s
    PASS  ir           2 of 2 items passed, 3683 s
    PASS  drc          3 of 3 items passed, 4188 s
    PASS  mutants      2 of 2 items passed, 4299 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_symbol_cycles=1393 synth_cells=8807 die_area_um2=1.6458e+07 core_area_um2=1.6106e+07 cell_area_um2=3.8847e+05 wire_length_um=3.1054e+06 power_mw=373.86 period_ns=8.68 setup_slack_ns=0.1115 hold_slack_ns=0.070461 timed_endpoints=44341 exceptions=38 excepted_endpoints=8470 max_delays_ns=8.68
    SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check passed, with ``levels`` reading the partition's passing run on
its GDS and RTL. Setup (+0.1115 ns) and hold (+0.070 ns) are those of the
ninth top on the fifth build's views to the picosecond; the power with four
partitions is 373.86 mW (373.83 mW before) and the top's IR 6.22 mV, as
before. The top's mutants catch 27 of 30 and 18 of 20 in control on the new
RTL (90% and 90%). The run wrote its figures to ``runs/signoff.csv``.

A run with the release bars, ``signoff run signoff/rake_top.toml --release
-j 8 --out build/s15/top_release`` (started at ``7a494ab``, 59 min), also
passes, its figures equal to the recorded ones::

    PASS  drc          3 of 3 items passed, 2221 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
----------

The project's own checks ran on the final databases, the ninth top with
this partition: ``make -j2 -f flow/own_checks.mk own-checks
DFT_WORK=build/dft15`` at ``71bd249``, then ``check-ir``,
``check-wide-metal``, ``check-flat-timing`` and ``check-physical`` with
``CHECKS_WORK=build/checks15`` at ``f1d0fb7``, the last two on sign-off's
extraction of both levels (the partition's full run and the top's first
run, whose extraction passed).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run, RTL
     - ``FOUR-STATE PASS: outputs known from reset on for 6 periods``
   * - four-state run, final netlists
     - ``FOUR-STATE PASS`` (it failed on every earlier final netlist)
   * - scan shift, partition alone
     - ``SCAN PASS: 6 chains, longest 1347``
   * - scan shift, top with four partitions, through the TAP
     - ``SCAN PASS: 30 chains, longest 1347``
   * - BIST through the TAP, RTL and netlists
     - clean ``done 1 pass 1 fail map 00000``; faulty ``done 1 pass 0 fail
       map 04000``
   * - flat timing, four modes
     - setup +0.112 ns, hold +0.052 ns; ``bist_mode`` rise +3.189 ns setup,
       +0.594 ns hold
   * - ``register_offset``
     - FAIL, +0.708 ns (2.483 against 1.775 ns), listed
   * - IR with BIST on all 20 macros
     - partition at most 2.75 mV, top 7.23 mV, against 9.6 mV
   * - wide metal, TopMetal1 and TopMetal2
     - 0 places wider than 30 um
   * - physical, partition
     - aspect and utilization (55.0%) pass; clock tree FAIL, mean 1.517 ns,
       skew 0.487 ns, listed
   * - physical, top
     - pass; ``clk_core`` mean 1.775 ns, ``sym_data[23]`` at 2.509 ns
       against 2.777 ns

Every figure but the four-state run's equals the ninth top's with the fifth
build (run record *Top, ninth build: register-port resets, BIST entry
timed, BIST register kept*). The four-state item is no longer listed in
``signoff/pending``; the tree skew and the register offset stay listed.

Hand-off
--------

``make -j3 handoff`` then wrote all 46 views from the final databases and
both passing runs' extraction, at ``9c5881b`` with local changes to
documents only (``build/handoff/MANIFEST.txt``)::

    build/signoff/rake_partition: rake_partition, signoff 1.6d, verdict PASS, setup +0.171 ns, hold +0.015 ns
    build/signoff/rake_top: rake_top, signoff 1.6d, verdict PASS, setup +0.112 ns, hold +0.070 ns
    handoff: 46 files listed in /work/main/build/handoff/MANIFEST.txt

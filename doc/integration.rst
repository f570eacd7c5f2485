Integration
===========

``rake_top`` is placed in the chip as one hard macro of 4,622.08 µm by
3,560.76 µm. It holds the four partitions two by two, ``u_partition_0`` and
``u_partition_1`` in the north row as drawn and ``u_partition_2`` and
``u_partition_3`` in the south row mirrored about the x axis, with a
39.84 µm channel between the two of each row and the top's own logic in a
spine of 468.72 µm between the rows. The top routes on Metal2 to TopMetal1,
and TopMetal2 carries only the supply trunks. The chip sees only the top:
its LEF, Liberty views, netlists, parasitics and constraints.

``make -j3 handoff`` writes every view into ``build/handoff`` from the final
databases and sign-off's extraction of them, 46 files in all. The final
databases are the partition's fifth build after its functional and antenna
ECOs (``eco_ant``, ``PARTITION_WORK=build/rake_partition``, with its routed
views in ``build/rake_partition/abstract_routed``) and the ninth top after
its second ECO round (``eco2``, ``TOP_WORK=build/rake_top``), both the
defaults. The functional ECO ends the coefficient store's initialization
pass with a read of word 0; it added 31 cells to the partition's routed
database and left its pins, placement and clock tree as they were. The
antenna ECO put a diode beside each of the 1,432 SRAM inputs on a signal
net, gave the input buffers of ``cfg_slot_code[15]`` and ``bist_addr[2]``
the size ``buf_8``, and resized the nine drivers that the diodes slowed; it
rerouted only the nets that it changed. The kit's antenna ratio in the GDS,
counted with a driver or diode only from the metal that joins it, is at
most 200.4 in the partition and 215.9 at the top, under the 220 that the
kit's note lets stand (run record "Strict antenna check and the partition's
antenna ECO"). The top was built on the views of the partition's second
timing round. The extraction is that of the full sign-off run of each
level (``PARTITION_SIGNOFF=build/signoff/rake_partition``,
``TOP_SIGNOFF=build/signoff/rake_top``). The hand-off's ``MANIFEST.txt``
lists each file with its size, checksum and source, the commit, and the
figures that change with every rebuild, such as the clock latencies. The
figures below name the database or run they come from. Those taken from an
earlier database say so.

Sign-off of the final databases, at commit ``4711dee``: the partition's
full ``signoff run --record`` ends in SIGNOFF PASS with 30 checks, setup
+0.178 ns and hold +0.015 ns. The top's, on that partition's views and GDS,
ends in SIGNOFF FAIL: 28 checks pass, setup +0.112 ns and hold +0.070 ns,
and ``lvs`` and ``drc`` stopped on errors of the run itself; ``lvs`` then
passed in a run of its own, and ``drc`` has not been judged, so the top is
not signed off on the final partition. On the functional ECO's partition
both levels passed, with the release bars too (run record *Partition, functional ECO: the initialization pass ends with
a read of word 0*). The top's DRC and LVS take the partitions as black boxes,
which pass at their own level. The hand-off views were last written from
the functional ECO's database. The block is not released, and what is
still open is listed at the end.

Outline and pins
----------------

Every signal pin sits on the die edge. The table is taken from the DEF of
the top's final database, and the hand-off gives every pin with its
position in ``lef/rake_top.pins``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 12 20 14

   * - Interface
     - Pins
     - Side
     - Layer
     - Span along the edge (µm)
     - Pin (µm)
   * - Samples
     - ``smp_valid``, ``smp_first``, ``smp_carrier[1:0]``,
       ``smp_data[127:0]``
     - west
     - Metal3
     - y 1,583.40 to 1,963.50
     - 0.20 by 0.72
   * - Finger link
     - ``fng_valid``, ``fng_ready``, ``fng_data[31:0]``
     - west
     - Metal3
     - y 1,831.62 to 1,951.32
     - 0.20 by 0.72
   * - Symbols
     - ``sym_valid``, ``sym_ready``, ``sym_user[5:0]``, ``sym_data[31:0]``
     - east
     - Metal3
     - y 1,640.10 to 1,837.50
     - 0.20 by 0.72
   * - Register port
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[9:0]``,
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - south
     - TopMetal1
     - x 1,723.04 to 2,354.60
     - 1.64 by 3.28
   * - Scan
     - ``scan_en``, ``scan_in[29:0]``, ``scan_out[29:0]``
     - south
     - TopMetal1
     - x 1,691.12 to 2,926.88
     - 1.64 by 3.28
   * - Resets
     - ``rst_reg_n``, ``rst_core_n``
     - south
     - TopMetal1
     - x 2,142.56 and 2,147.12
     - 1.64 by 3.28
   * - Clocks
     - ``clk_core``, ``clk_reg``, ``tck``
     - south
     - Metal4
     - x 2,300.16, 2,310.24 and 2,319.84
     - 0.20 by 1.00
   * - TAP
     - ``tap_tms``, ``trst_n``, ``tap_tdi``, ``tap_tdo``
     - south
     - TopMetal1
     - x 2,644.16 to 2,680.64
     - 1.64 by 3.28
   * - Supply
     - ``VDD``, ``VSS``
     - north and south
     - TopMetal2
     - see the next section
     - 4 µm deep

The south pins lie around the southern channel (x 2,291.04 to 2,330.88),
with the three clock pins at its foot, where a ``sg13g2_buf_16`` beside each
pin drives the clock trunk up the channel. The north edge carries supply
taps only.

The LEF (``lef/rake_top.lef``) obstructs Metal1 to TopMetal2 over the whole
die, so nothing of the chip may route over the block, and the chip reaches
it only at its pins. The partitions' TopMetal1 is taken by the top's south
nets and the supply straps, and TopMetal2 by the trunks. The GDS holds the
standard-cell fillers but no metal density fill, so density is left to the
chip's fill.

Supply
------

The top has one supply, ``VDD`` and ``VSS`` at 1.2 V. Each rail enters on
five TopMetal2 trunks that run north to south over the partitions, and each
trunk has a tap on the north and the south edge. A trunk is a group of
straps 114 µm apart, each over a partition TopMetal1 strap of its own net,
and every strap is a pin 4 µm deep at both edges. A tap is therefore a group
of three or four pins, and the chip grid must reach every pin of it. The
west column of partitions carries three ``VDD`` trunks of three straps
26.66 µm wide and two ``VSS`` trunks of four straps 27.50 µm wide, and the
east column the opposite. No strap is wider than 28 µm, because the kit asks
for slits in TopMetal2 wider than 30 µm. The positions below are the supply
pins of the final top. Two trunks stand one strap
pair off the even spacing, the west ``VSS`` trunk at 412.24 µm and the east
``VDD`` trunk at 2,734.96 µm, because no strap may lie within 20 µm of a
partition's pin field (run record *Top power grid: bridges across the split
supply trunks*, section Trunks clear of the pin fields).

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Rail
     - Straps
     - Strap centres (x, µm)
   * - ``VDD``
     - 3 of 26.66 µm
     - 82.24, 196.24, 310.24
   * - ``VDD``
     - 3 of 26.66 µm
     - 994.24, 1,108.24, 1,222.24
   * - ``VDD``
     - 3 of 26.66 µm
     - 2,020.24, 2,134.24, 2,248.24
   * - ``VDD``
     - 4 of 27.50 µm
     - 2,734.96, 2,848.96, 2,962.96, 3,076.96
   * - ``VDD``
     - 4 of 27.50 µm
     - 3,760.96, 3,874.96, 3,988.96, 4,102.96
   * - ``VSS``
     - 4 of 27.50 µm
     - 412.24, 526.24, 640.24, 754.24
   * - ``VSS``
     - 4 of 27.50 µm
     - 1,438.24, 1,552.24, 1,666.24, 1,780.24
   * - ``VSS``
     - 3 of 26.66 µm
     - 2,380.96, 2,494.96, 2,608.96
   * - ``VSS``
     - 3 of 26.66 µm
     - 3,406.96, 3,520.96, 3,634.96
   * - ``VSS``
     - 3 of 26.66 µm
     - 4,318.96, 4,432.96, 4,546.96

The current figures below are estimates, because both rest on the SRAMs'
typical power views at the typical corner, and the top counts each partition
as one instance at its own power. Both were measured on the final
databases.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Case
     - Power
     - Current per rail
     - From
   * - Full load, sign-off's workload of 48 users
     - 373.8 mW
     - 312 mA
     - sign-off's power check of the ninth top (run record *Top, ninth
       build: register-port resets, BIST entry timed, BIST register kept*)
   * - BIST on all 20 macros
     - 525.3 mW
     - 438 mA
     - ``make -f flow/own_checks.mk check-ir`` on the final databases of
       both levels (same run record, section Own checks)
   * - 1.25 times the heavier (BIST)
     - 657 mW
     - 547 mA
     - the design case of the IR limit

At 547 mA each of the ten taps of a rail carries about 55 mA when the chip
feeds them evenly, or 14 to 18 mA a pin.

The block's static drop is limited to 2% per rail at 1.25 times the heavier
case's power. The specification gives each level 0.8% (9.6 mV) at the
case's own power, which is 1.0% at 1.25 times, so the two levels take the
whole 2% between them and leave none of it to the chip's grid. The project's
own IR check with BIST on all 20 macros gave the drops below. They are
estimates, and the worst rail of each level is given.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Trunks and databases
     - Partition
     - Top
     - Run record
   * - solid, 90 µm and 130 µm (second build of both levels)
     - 7.08 mV (0.59%)
     - 8.63 mV (0.72%)
     - *Own checks on the second build of both levels*
   * - split, middle straps alone (third ECO rounds)
     - 7.04 mV (0.59%)
     - 31.13 mV (2.59%)
     - *Top power grid: bridges across the split supply trunks*
   * - every strap over a partition strap, routed (final databases)
     - 2.75 mV (0.23%)
     - 7.23 mV (0.60%)
     - *Top, ninth build: register-port resets, BIST entry timed, BIST
       register kept*

On the final databases the two levels add up to 9.98 mV (0.83%), or
12.48 mV (1.04%) at 1.25 times the power, which leaves 11.5 mV (0.96%) of
the 2% to the chip's grid. Sign-off's own IR check, at the full-load power,
reads 0.771 mV on the partition and 6.22 mV on the top.

Clocks
------

The block has no clock multiplexer or divider. The chip selects what drives
each clock pin in each mode.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Pin
     - ``func``
     - ``shift``
     - ``capture``
     - ``bist``
   * - ``clk_core``
     - core clock, 115.2 MHz
     - the chip's 25 MHz test clock
     - two pulses at 115.2 MHz from the chip's clock controller
     - core clock
   * - ``clk_reg``
     - register clock, 50 MHz
     - the same test clock as ``clk_core``
     - held
     - register clock
   * - ``tck``
     - TCK, 20 MHz at most
     - TCK
     - TCK
     - TCK

The three clocks are mutually asynchronous except in shift, where
``clk_core`` and ``clk_reg`` must come from one source with one waveform,
because the chains step between their trees (lockup latch in chain 29). In
capture the test clock may also give one slow pulse on both clocks, as
described in Test, section Scan protocol.

The latency from each clock pin is given below for the final databases, as
the hand-off's ``MANIFEST.txt`` lists it. It is measured on sign-off's
extraction in the sessions that write the top's Liberty views, so the clock
pins have no driving cell. The top's registers are counted as sign-off
counts them for the port budgets, midway between early and late arrival,
and the partitions' pins are given from early to late arrival. Sign-off,
which drives every input with an ``sg13g2_buf_4``, reads each mean 0.02 to
0.06 ns later, ``clk_core`` at 1.775 ns at the slow corner. A partition
register's latency is the arrival at its partition's ``clk_core`` pin plus
the partition's own tree, which the column inside a partition gives from
the clock tree arcs of the partition's views. The partition's SRAMs are
clocked about 0.3 ns ahead of its registers, so the low end of that column
is a macro clock pin.

.. list-table:: Clock latency (ns)
   :header-rows: 1
   :widths: 10 24 18 18 15 15

   * - Corner
     - ``clk_core``, top registers (mean)
     - ``clk_core`` at the partitions' pins
     - inside a partition
     - ``clk_reg`` (mean)
     - ``tck`` (mean)
   * - slow
     - 1.415 to 1.860 (1.715)
     - 0.876 to 1.011
     - 1.054 to 1.833
     - 1.685
     - 0.985
   * - fast
     - 0.717 to 0.934 (0.831)
     - 0.459 to 0.535
     - 0.560 to 0.934
     - 0.768
     - 0.536

The top delays the roots of its ``clk_core`` and ``clk_reg`` trees with
buffers, so that fewer hold cells are needed between the top and the
partitions, which is why ``clk_reg`` arrives about as late as ``clk_core``.
At the ninth top's tree stage two buffers ahead of the ``clk_core`` root
took the register mean from 1.686 to 1.867 ns, and nine ahead of
``clk_reg`` took it from 1.039 to 1.885 ns (the stage's estimate at the
slow corner). The output slice in front of the symbol pins is clocked
earliest, at 1.475 to 1.504 ns at the slow corner, about 0.3 ns before
sign-off's mean, so the worst symbol output (``sym_data[23]``) leaves
2.509 ns after the ``clk_core`` edge at its pin, against the 2.78 ns given
under Port budgets (the project's physical check of the final top). At the
fast corner the flow's final report clocks the slice at 0.762 to 0.781 ns,
on its own extraction.

Every signal port meets a register of the top and none of a partition, so
the chip's timing against the block depends on the top's registers only. The symbol outputs
are budgeted from the ``clk_core`` pin, the rest from the mean arrival, as
given below.

Resets
------

All three resets are asserted asynchronously and are active low.
``rst_core_n`` and ``rst_reg_n`` are released through synchronizers in their
own domains, and ``trst_n`` acts on the TAP directly and must be released
with ``tap_tms`` high. Each reset may be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - all ``clk_core`` state, the first stage of the register port's
       acknowledge synchronizer, and a BIST run or the halt after it
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - the ``clk_reg`` side of the register port
   * - ``trst_n``
     - 2 ``tck`` cycles
     - the TAP, which returns to IDCODE with both test modes off (the
       IDCODE manufacturer field is 0 until the chip assigns one)

The minimum lengths assume the functional clocks are running. After a BIST
run the TAP must first leave MBIST_RUN (Test-Logic-Reset or ``trst_n``),
and only then may ``rst_core_n`` be pulsed, because a core that leaves reset
with MBIST_RUN still loaded starts a new run. After scan, the TAP leaves
SCAN_MODE the same way and both ``rst_reg_n`` and ``rst_core_n`` are
pulsed. In shift and capture ``test_mode`` routes both resets straight to
the flip-flops, so they must stay high. After ``rst_core_n`` each partition
runs its initialization pass of about 500 cycles, and ``fng_ready`` stays
low until all four have finished it.

Port budgets
------------

Each budget is the share of the clock period that lies outside the block,
and the block uses the rest. Minimum delays are 0. Inputs are timed with an
``sg13g2_buf_4`` driving them and outputs with 20 fF of load. The figures
are the specification's, as they stand in ``flow/sdc`` and in the
``[[timing.port]]`` tables of the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 22 18 14

   * - Interface
     - Ports
     - Clock
     - ``func``, ``capture``, ``bist``
     - ``shift`` (40 ns)
     - Counted from
   * - Samples
     - ``smp_*`` (inputs)
     - ``clk_core``
     - 50%, 4.340 ns
     - 50%, 20 ns
     - mean arrival
   * - Finger link
     - ``fng_*``
     - ``clk_core``
     - 45%, 3.906 ns
     - 45%, 18 ns
     - mean arrival
   * - Symbols
     - ``sym_*``
     - ``clk_core``
     - 65%, 5.642 ns
     - 65%, 26 ns
     - the ``clk_core`` pin, and the mean arrival in shift
   * - Register port
     - ``reg_*``
     - ``clk_reg``
     - 45%, 9.0 ns
     - 45%, 18 ns
     - mean arrival
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tck``
     - 45%, 22.5 ns
     - 45%, 22.5 ns
     - mean arrival
   * - Scan
     - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 45%, 3.906 ns
     - 45%, 18 ns
     - mean arrival
   * - Scan enable
     - ``scan_en``
     - ``clk_core``
     - held at 0
     - 45%, 18 ns
     - mean arrival

Of the symbol period the block keeps 3.04 ns from the ``clk_core`` edge at
its pin to the symbol pins, or 2.78 ns after the setup uncertainty, because
the decoder across the die reads the symbols against that pin. ``tap_tdo`` changes on the falling edge
of ``tck``. The resets carry no input delay. Each is bounded to 8.68 ns from
its pin to the flip-flops and has no hold check.

The mode SDCs (``sdc/rake_top.MODE.sdc`` with ``rake_top.ports.tcl``) find
their reference registers through the sign-off kit's ``sdc.tcl``. The
hand-off also gives each mode with the register named
(``rake_top.MODE.resolved.sdc``), resolved on the final database at the slow
corner, for tools without that kit.

Views and corners
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - File in ``build/handoff/rake_top``
     - Contents
   * - GDS
     - ``gds/rake_top.gds``
     - the top with the four partitions' final GDS merged in
   * - LEF
     - ``lef/rake_top.lef``
     - abstract with its pins, Metal1 to TopMetal2 obstructed
   * - Liberty
     - ``lib/rake_top_slow.lib``, ``_typ``, ``_fast``
     - one view for every mode, written from sign-off's extraction
   * - Netlist
     - ``netlist/rake_top.v``, ``rake_top.pg.v``, ``rake_top.scan.v``
     - final, final with supply pins and every physical cell, and the
       netlist as the chains were stitched
   * - SPEF
     - ``spef/rake_top_CORNER.spef``
     - sign-off's extraction of the top's own nets
   * - SDC
     - ``sdc/``
     - the four modes, their resolved copies and the views' constraints
   * - Scan
     - ``scan/rake_top.chains``, ``rake_top.chains.tsv``
     - the order of the 30 chains at the top's ports, 24 of 1,346 or
       1,347 registers through the partitions and 6 of 583 through the
       top's own registers, with one lockup latch in chain 29

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Inside the partitions the macros' fast corner is the
kit's SRAM view at -55 °C, the only fast one it has. The Liberty views are
written one corner to a session from the functional constraints with
``scan_en``, ``test_mode`` and the BIST request released, so that each arc
is the worst over the four modes, and without driving cells, since the
chip drives the pins itself. ``sdc/rake_top_CORNER.views.sdc`` records those
constraints. The top's views time the partitions through the partition's own
Liberty views, which the hand-off also carries in ``build/handoff/rake_partition``
with its netlists and SPEF, for timing across both levels.
The partition's views are written the same way, one corner to a session,
on sign-off's extraction of that corner of the final partition, whose
parasitics are those of the handed-off SPEF.

Flat timing across both levels on the final databases, with sign-off's
extraction of both, reads setup +0.112 ns and hold +0.052 ns in the four
modes, with the top's port budgets measured over the top's own registers as
in its sign-off. It includes the rise of ``bist_mode`` in the bist mode,
with +3.189 ns of setup at the slow corner and +0.594 ns of hold at the
fast one (run record *Top, ninth build: register-port resets, BIST entry
timed, BIST register kept*). On the seventh top the top's sign-off through
the views read 0.08 to 0.23 ns better than flat timing at the partitions'
edges (run record *Top, seventh build: ECO rounds against the partition's
final views*, section Flat timing and the boundary paths).

Open items
----------

* The top's sign-off on the final partition, whose run ended on errors of
  the run in ``lvs`` and ``drc`` with 28 checks passed, and the hand-off
  views and own layout checks on the final partition.
* The release. ``make signoff`` from a clean checkout has not yet run end
  to end. The partition's sign-off run took 96 minutes and the top's 3.6
  hours to its DRC error, side by side at 5 threads. The figures above come
  from the stage-by-stage builds named in their run records.
* The partition's tree skew is 0.487 ns against 0.4 ns on sign-off's
  extraction of its fifth build, after three tree designs, with its mean of
  1.517 ns inside the 1.8 ns bound. This is inside the partition and does
  not change the latencies above.
* The partitions' registers land 0.708 ns after the top's mean clock
  arrival on the ninth top, against 0.5 ns (2.483 against 1.775 ns in flat
  timing, ``func`` at the slow corner). The trunk and spine reach the
  partitions' pins late, the partition's tree adds its mean of 1.517 ns,
  and the symbol budget bounds the top's mean at 2.0 ns (run record *Top,
  ninth build: register-port resets, BIST entry timed, BIST register
  kept*).
* CI time, 39.4 minutes against the aim of 20 (run record *CI time on six
  cores*).
* Surviving mutants and known weaknesses are listed in the run record
  *Surviving mutants and known weaknesses*.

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
databases (the ``eco3`` variants of both levels at this commit) and sign-off's
extraction of them. Its ``MANIFEST.txt`` lists each file with its size,
checksum and source, the commit, and the figures that change with every
rebuild, such as the clock latencies. The figures below name the database
or run they come from, and they hold for the databases of this commit until
the levels are rebuilt.

The block is not signed off. What is still open is listed at the end.

Outline and pins
----------------

Every signal pin sits on the die edge. The table is taken from the top's
final database (``lef/rake_top.pins`` in the hand-off, which gives every pin
with its position).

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
     - y 1,584.66 to 1,924.44
     - 0.20 by 0.72
   * - Finger link
     - ``fng_valid``, ``fng_ready``, ``fng_data[31:0]``
     - west
     - Metal3
     - y 1,842.12 to 1,970.64
     - 0.20 by 0.72
   * - Symbols
     - ``sym_valid``, ``sym_ready``, ``sym_user[5:0]``, ``sym_data[31:0]``
     - east
     - Metal3
     - y 1,680.84 to 1,853.88
     - 0.20 by 0.72
   * - Register port
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[9:0]``,
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - south
     - TopMetal1
     - x 1,750.40 to 2,288.48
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
     - x 2,183.60 and 2,188.16
     - 1.64 by 3.28
   * - Clocks
     - ``clk_core``, ``clk_reg``, ``tck``
     - south
     - Metal4
     - x 2,300.16, 2,310.24 and 2,319.84
     - 0.20 by 1.00
   * - TAP
     - ``tap_tms``, ``tap_tdo``, ``trst_n``, ``tap_tdi``
     - south
     - TopMetal1
     - x 2,359.16 to 2,372.84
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
for slits in TopMetal2 wider than 30 µm. The positions below are from the
floorplan-stage build of the top in the run record Top power grid, section
Trunks over the partition straps.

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
     - 2,848.96, 2,962.96, 3,076.96, 3,190.96
   * - ``VDD``
     - 4 of 27.50 µm
     - 3,760.96, 3,874.96, 3,988.96, 4,102.96
   * - ``VSS``
     - 4 of 27.50 µm
     - 526.24, 640.24, 754.24, 868.24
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

The handed-off GDS and LEF come from the top's third ECO round and still
have the earlier trunks, three or five straps 5 µm apart of which only the
middle one is joined to the grid. The flow now draws the trunks of the table,
but the top has not been placed and routed with them, so the handed-off
views will change. The pins move with the straps, so the chip grid must
follow the table and not the handed-off LEF.

The current figures are estimates, because both rest on the SRAMs' typical
power views at the typical corner, and the top counts each partition as one
instance at its own power.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Case
     - Power
     - Current per rail
     - From
   * - Full load, sign-off's workload of 48 users
     - 443.2 mW
     - 369 mA
     - sign-off's power check of the top, ``runs/top_route_5.rst``
   * - BIST on all 20 macros
     - 589.4 mW
     - 491 mA
     - ``make -f flow/own_checks.mk check-ir``, ``runs/own_checks_2.rst``
   * - 1.25 times the heavier (BIST)
     - 737 mW
     - 614 mA
     - the design case of the IR limit

At 614 mA each of the ten taps of a rail carries about 61 mA when the chip
feeds them evenly, or 15 to 20 mA a pin.

The block's static drop is limited to 2% per rail at 1.25 times the heavier
case's power. The specification gives each level 0.8% (9.6 mV) at the
case's own power, which is 1.0% at 1.25 times, so the two levels take the
whole 2% between them and leave none of it to the chip's grid. The project's
own IR check with BIST on all 20 macros gave the drops below. They are
estimates, and the worst rail of each level is given.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Trunks
     - Partition
     - Top
     - Run record
   * - solid, 90 µm and 130 µm (second build)
     - 7.08 mV (0.59%)
     - 8.63 mV (0.72%)
     - Own checks on the second build of both levels
   * - split, middle straps alone (the handed-off database)
     - 7.04 mV (0.59%)
     - 31.13 mV (2.59%)
     - Top power grid
   * - split, bridged every 100 µm (a copy of that database)
     - 7.04 mV (0.59%)
     - 14.34 mV (1.20%)
     - Top power grid
   * - every strap over a partition strap (a copy of that database with
       the grid drawn again by the flow)
     - 2.58 mV (0.21%)
     - 8.37 mV (0.70%)
     - Top power grid

With the trunks that the flow now draws, the two levels add up to 0.91%, or
1.14% at 1.25 times the power, which would leave 0.86% (10.3 mV) of the 2%
to the chip's grid. The top's worst drop is in the spine, at its west end
on ``VSS``, and not on the trunks. These figures come from a copy of the
final database, so the chip should count on that share only after the
rebuilt top has been analysed again.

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

The latency from each clock pin is given below for the final databases, on
sign-off's extraction (``make handoff``, manifest of the ``eco3``
databases). The top's registers are counted as sign-off counts them for the
port budgets, midway between early and late arrival. A partition register's
latency is the arrival at its partition's ``clk_core`` pin plus the
partition's own tree.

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
     - 1.187 to 1.744 (1.648)
     - 1.024 to 1.200
     - 2.374 to 3.268
     - 0.793
     - 0.708
   * - typical
     - 0.838 to 1.187 (1.113)
     - 0.725 to 0.855
     - 1.562 to 2.122
     - 0.530
     - 0.494
   * - fast
     - 0.627 to 0.860 (0.801)
     - 0.545 to 0.646
     - 1.106 to 1.499
     - 0.381
     - 0.370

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
     - all ``clk_core`` state, the register port's acknowledge path, and
       a BIST run or the halt after it
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - the ``clk_reg`` side of the register port
   * - ``trst_n``
     - 2 ``tck`` cycles
     - the TAP, which returns to IDCODE with both test modes off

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

Open items
----------

* The top misses hold by 0.062 ns at the fast corner on ``scan_in[11]``
  into ``u_partition_1`` (4 endpoints, every mode) after its third ECO round
  (``runs/top_route_6.rst``). The scan protocol's input window covers it.
* The flow has not written the GDS of the top's final round, so the hand-off
  streams it from the final DEF with the partitions' GDS, as the flow would.
  Sign-off's DRC and LVS have not read this file. The whole-chip DRC has not
  run on the split trunks. The last one, on 90 µm and 130 µm trunks, failed
  only ``Slt.c.TM2`` (``runs/top_route_5.rst``).
* The partition's full sign-off run on its final database was cut off after
  12 checks had passed (``runs/partition_build_2_eco.rst``).
* Flat timing across both levels failed on the second build (setup
  -1.090 ns, hold -1.965 ns in shift, ``runs/own_checks_2.rst``) and has not
  been run on the final databases.
* The handed-off top has split trunks whose outer straps are not joined to
  the grid, and its IR drop is over its share on them. The flow now draws
  trunks whose straps all lie over partition straps of their net, which
  meet the share on a copy of the final database, but no routed database has
  them yet (run record Top power grid).
* The partition's utilization is 56.5%, half a point past its band.
* The IDCODE manufacturer field is 0 until the chip assigns one.

Test
====

The combiner has full scan, a March C- BIST over its 20 SRAM macros and an
IEEE 1149.1 TAP that selects the test modes. Every flip-flop outside the TAP
is a scan flip-flop (``sg13g2_sdfrbpq``). Placement orders them into 30
chains, six in each of the four partitions and six at the top, and chain
``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The TAP's 49 flip-flops
on ``tck`` stay out of the chains, because its mode register has to hold
``test_mode`` through the shift, and they are tested through the TAP's own
protocol. The macros are tested by BIST only.

This note is for the test engineer. It gives the chains, the scan and BIST
protocols through the TAP, and what has been simulated on the netlists.
``make -j3 handoff`` writes the views that go with it into ``build/handoff``
from the final databases: the full chain order
(``rake_top/scan/rake_top.chains``), the final and scan-inserted netlists
(``rake_top/netlist``, ``rake_partition/netlist``) and the constraints of the
four modes (``rake_top/sdc``). Its ``MANIFEST.txt`` names the databases and
the commit that every file came from. The final databases are the
partition's fifth build after its functional and antenna ECOs (``eco_ant``)
and the ninth top after its second ECO round (``eco2``). The antenna ECO adds
diodes, resizes ten buffers and adds one buffer, none of them on a scan
chain, so the chains of this note are those of the functional ECO.

Scan chains
-----------

The rows are taken from the scan view that ``make handoff`` traced in the
final databases, and they agree with the scan stitch reports of both levels
(``scan_chains.rpt``). The four partitions are copies of one layout, so
their chains hold the same cells in the same order. Cell names
are as in the netlists, where each one is a single escaped identifier, and a
partition's cells are named from their instance (for example
``u_partition_2/u_output_fifo.g_entry[9].stored[11]$_DFF_P_``). The length
is the number of shift cycles. No chain inverts its data.

The partition's chains hold 8,077 registers, 1,346 or 1,347 to a chain
(0.07% apart), and the top's hold 3,498, 583 to every chain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 8 14 6 16 28 28

   * - Bit
     - Level and instance
     - Length
     - Clock trees and lockup latches
     - First cell (at ``scan_in``)
     - Last cell (at ``scan_out``)
   * - 0
     - ``rake_partition`` in ``u_partition_0``, chain 0
     - 1347
     - ``clk_core``
     - ``u_output_fifo.g_entry[9].stored[11]$_DFF_P_``
     - ``u_despreader.antenna[2]$_DFFE_PN0P_``
   * - 1
     - ``rake_partition`` in ``u_partition_0``, chain 1
     - 1346
     - ``clk_core``
     - ``u_despreader.antenna[1]$_DFFE_PN0P_``
     - ``u_lattice_engine.g_mul[0].u_cmul.prod_ri[31]$_DFF_P_``
   * - 2
     - ``rake_partition`` in ``u_partition_0``, chain 2
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.g_mul[0].u_cmul.prod_ri[30]$_DFF_P_``
     - ``u_lattice_engine.a_source[978]$_DFFE_PP_``
   * - 3
     - ``rake_partition`` in ``u_partition_0``, chain 3
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.a_source[946]$_DFFE_PP_``
     - ``u_lattice_engine.a_source[337]$_DFFE_PP_``
   * - 4
     - ``rake_partition`` in ``u_partition_0``, chain 4
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.a_source[371]$_DFFE_PP_``
     - ``u_lattice_engine.c_source[1437]$_DFFE_PP_``
   * - 5
     - ``rake_partition`` in ``u_partition_0``, chain 5
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.acc_source[1215]$_DFFE_PP_``
     - ``u_finger_table.gains[249]$_DFF_P_``
   * - 6
     - ``rake_partition`` in ``u_partition_1``, chain 0
     - 1347
     - ``clk_core``
     - ``u_output_fifo.g_entry[9].stored[11]$_DFF_P_``
     - ``u_despreader.antenna[2]$_DFFE_PN0P_``
   * - 7
     - ``rake_partition`` in ``u_partition_1``, chain 1
     - 1346
     - ``clk_core``
     - ``u_despreader.antenna[1]$_DFFE_PN0P_``
     - ``u_lattice_engine.g_mul[0].u_cmul.prod_ri[31]$_DFF_P_``
   * - 8
     - ``rake_partition`` in ``u_partition_1``, chain 2
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.g_mul[0].u_cmul.prod_ri[30]$_DFF_P_``
     - ``u_lattice_engine.a_source[978]$_DFFE_PP_``
   * - 9
     - ``rake_partition`` in ``u_partition_1``, chain 3
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.a_source[946]$_DFFE_PP_``
     - ``u_lattice_engine.a_source[337]$_DFFE_PP_``
   * - 10
     - ``rake_partition`` in ``u_partition_1``, chain 4
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.a_source[371]$_DFFE_PP_``
     - ``u_lattice_engine.c_source[1437]$_DFFE_PP_``
   * - 11
     - ``rake_partition`` in ``u_partition_1``, chain 5
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.acc_source[1215]$_DFFE_PP_``
     - ``u_finger_table.gains[249]$_DFF_P_``
   * - 12
     - ``rake_partition`` in ``u_partition_2``, chain 0
     - 1347
     - ``clk_core``
     - ``u_output_fifo.g_entry[9].stored[11]$_DFF_P_``
     - ``u_despreader.antenna[2]$_DFFE_PN0P_``
   * - 13
     - ``rake_partition`` in ``u_partition_2``, chain 1
     - 1346
     - ``clk_core``
     - ``u_despreader.antenna[1]$_DFFE_PN0P_``
     - ``u_lattice_engine.g_mul[0].u_cmul.prod_ri[31]$_DFF_P_``
   * - 14
     - ``rake_partition`` in ``u_partition_2``, chain 2
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.g_mul[0].u_cmul.prod_ri[30]$_DFF_P_``
     - ``u_lattice_engine.a_source[978]$_DFFE_PP_``
   * - 15
     - ``rake_partition`` in ``u_partition_2``, chain 3
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.a_source[946]$_DFFE_PP_``
     - ``u_lattice_engine.a_source[337]$_DFFE_PP_``
   * - 16
     - ``rake_partition`` in ``u_partition_2``, chain 4
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.a_source[371]$_DFFE_PP_``
     - ``u_lattice_engine.c_source[1437]$_DFFE_PP_``
   * - 17
     - ``rake_partition`` in ``u_partition_2``, chain 5
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.acc_source[1215]$_DFFE_PP_``
     - ``u_finger_table.gains[249]$_DFF_P_``
   * - 18
     - ``rake_partition`` in ``u_partition_3``, chain 0
     - 1347
     - ``clk_core``
     - ``u_output_fifo.g_entry[9].stored[11]$_DFF_P_``
     - ``u_despreader.antenna[2]$_DFFE_PN0P_``
   * - 19
     - ``rake_partition`` in ``u_partition_3``, chain 1
     - 1346
     - ``clk_core``
     - ``u_despreader.antenna[1]$_DFFE_PN0P_``
     - ``u_lattice_engine.g_mul[0].u_cmul.prod_ri[31]$_DFF_P_``
   * - 20
     - ``rake_partition`` in ``u_partition_3``, chain 2
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.g_mul[0].u_cmul.prod_ri[30]$_DFF_P_``
     - ``u_lattice_engine.a_source[978]$_DFFE_PP_``
   * - 21
     - ``rake_partition`` in ``u_partition_3``, chain 3
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.a_source[946]$_DFFE_PP_``
     - ``u_lattice_engine.a_source[337]$_DFFE_PP_``
   * - 22
     - ``rake_partition`` in ``u_partition_3``, chain 4
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.a_source[371]$_DFFE_PP_``
     - ``u_lattice_engine.c_source[1437]$_DFFE_PP_``
   * - 23
     - ``rake_partition`` in ``u_partition_3``, chain 5
     - 1346
     - ``clk_core``
     - ``u_lattice_engine.acc_source[1215]$_DFFE_PP_``
     - ``u_finger_table.gains[249]$_DFF_P_``
   * - 24
     - ``rake_top``
     - 583
     - ``clk_core``
     - ``u_sample_packer.west_bus[35]$_DFF_PN0_``
     - ``u_register_block.slot_code[185]$_DFFE_PN0P_``
   * - 25
     - ``rake_top``
     - 583
     - ``clk_core``
     - ``u_register_block.slot_forget[173]$_DFFE_PN1P_``
     - ``u_symbol_merger.g_port[2].u_port_stage.out_data[15]$_DFFE_PP_``
   * - 26
     - ``rake_top``
     - 583
     - ``clk_core``
     - ``u_symbol_merger.g_west_lane[2].u_middle_stage.skid_data[10]$_DFF_P_``
     - ``u_register_block.access_addr[0]$_DFFE_PP_``
   * - 27
     - ``rake_top``
     - 583
     - ``clk_core``
     - ``u_register_block.part_overflow[7]$_DFF_PN0_``
     - ``u_sample_packer.input_data[12]$_DFF_P_``
   * - 28
     - ``rake_top``
     - 583
     - ``clk_core``
     - ``u_sample_packer.queue_data[3][36]$_DFFE_PP_``
     - ``u_sample_packer.east_bus[61]$_DFF_PN0_``
   * - 29
     - ``rake_top``
     - 583
     - ``clk_core`` to position 500, lockup latch ``scan_lockup_29_0`` at 501, ``clk_reg`` from 502
     - ``u_register_block.cfg_slot_enable[20]$_DFFE_PN0P_``
     - ``u_register_port.request_wdata[19]$_DFFE_PN_``

The partitions' chains lie on the partition's ``clk_core`` tree alone, which
the top feeds from its own ``clk_core`` tree, so they need no lockup latch.
The top's chains 24 to 28 lie on ``clk_core``. Chain 29 changes tree once,
from ``clk_core`` after position 500
(``u_register_block.cfg_slot_forget[18]$_DFFE_PN1P_``) to ``clk_reg`` at
position 502 (``u_register_port.reg_rdata[22]$_DFFE_PN0P_``). The lockup
latch ``scan_lockup_29_0`` (``sg13g2_dllrq_1``) stands between them.
It is clocked by ``clk_core`` and is transparent while that clock is low, so
it adds no shift cycle. The scan view lists it as a cell of its own.

Each line of ``rake_top.chains`` gives the position, the instance, its cell,
its clock tree and active edge, and the cell's centre in the top's
coordinates. ``rake_top.chains.tsv`` holds the table above. The view is
traced by ``flow/scripts/scan_order.tcl`` from ``scan_in`` through every
``SCD``-to-``Q`` step and lockup latch to ``scan_out``, through the
partitions, and it passes the buffers and delay cells that hold repair put
on the chains.

Scan protocol
-------------

**Entry.** The chip drives its 25 MHz test clock into both ``clk_core`` and
``clk_reg``, so the two have one waveform, and runs ``tck`` at 20 MHz or
less. The TAP is reset (``trst_n`` low for at least two ``tck`` cycles and
released with ``tap_tms`` high, or five ``tck`` cycles with ``tap_tms``
high) and then loaded with SCAN_MODE, the same way as MBIST_RUN in the BIST
sequence below but with ``tap_tdi`` 0 0 1 0. ``test_mode`` rises
on the ``tck`` edge that leaves Update-IR. It holds every macro's functional
and BIST enables low and routes ``rst_core_n`` and ``rst_reg_n`` straight to
the flip-flops, past their synchronizers. Both resets must be high from
then on, and the TAP must stay out of Test-Logic-Reset (park it in
Run-Test/Idle with ``tap_tms`` low, or stop ``tck``).

**Shift.** ``scan_en`` is high and every chain moves one bit on each rising
edge of the test clock. The clock gates (``sg13g2_slgcp_1``) take
``scan_en`` as their test enable, so every gated clock runs. The scan ports
keep 45% of the 40 ns period outside the block, counted from the mean clock
arrival at the top's registers. On the final top that arrival is 1.71 ns
after the edge at the ``clk_core`` pin at the slow corner and 0.87 ns at
the fast one (the flow's final report of the top's ``eco2``, on the flow's
own extraction). At the pins this means:

* ``scan_in`` and ``scan_en`` change between 2 ns and 18 ns after a rising
  edge of the test clock;
* ``scan_out`` is strobed from 24 ns after a rising edge up to the next
  rising edge.

The window holds for arrivals of up to 2 ns at the slow corner, so the
strobe at 24 ns has 0.29 ns to spare on the final top. Sign-off's setup
and hold on the final top at every corner in every mode, the chain ports
included, read +0.112 ns and +0.070 ns (full run, run record *Top, ninth
build: register-port resets, BIST entry timed, BIST register kept*).

**Capture.** ``scan_en`` falls after the last shift edge, within the same
18 ns, and the first capture edge comes at least 40 ns after that shift
edge, because ``scan_en`` is static in the capture mode's timing and is
timed only at the shift period. There are two kinds of capture:

* at speed, the chip's clock controller gives exactly two pulses on
  ``clk_core`` at 115.2 MHz (8.68 ns apart), which launch and capture, and
  ``clk_reg`` does not pulse. The capture mode times ``clk_core`` at
  8.68 ns and keeps ``clk_reg`` at its own 20 ns, and paths between the two
  clocks carry only a maximum delay and no hold check, so a pattern must not
  rely on a transition launched by one clock and captured by the other at
  speed;
* at the test clock rate, one pulse on both clocks together, as in shift.
  The shift mode's timing covers it, because it leaves ``scan_en`` free and
  so times the functional paths at 40 ns as well.

``scan_en`` rises again after the last capture pulse, and the next shift
edge comes at least 40 ns after that pulse. The macros are not accessed in
scan, so their outputs are unknown to ATPG, and the registers that capture
macro read data (one per output bit, at each macro's pins) must be masked
after a capture.

**Exit.** Test-Logic-Reset (five ``tck`` cycles with ``tap_tms`` high, or
``trst_n``) clears ``test_mode``. The functional clocks are then restored
and both resets are pulsed, ``rst_reg_n`` for at least 4 ``clk_reg`` cycles
and ``rst_core_n`` for at least 8 ``clk_core`` cycles. The specification
asks only for ``rst_core_n`` here, but the shift also loads the register
port's own ``clk_reg`` flip-flops (chain 29), and a request level left at 1
there would make the core perform a register access with shifted-in address
and data once ``rst_core_n`` is released. After ``rst_core_n`` each
partition runs its initialization pass, about 500 cycles.

Test access port
----------------

The TAP samples ``tap_tms`` and ``tap_tdi`` on the rising edge of ``tck``
and changes ``tap_tdo`` on the falling edge. ``tap_tdo`` is 0 outside
Shift-IR and Shift-DR. Registers shift least significant bit first. The
instruction register has 4 bits and captures 0001. A two-bit mode register
beside it (``test_mode`` and the BIST request, never scanned) is loaded at
Update-IR from every instruction except MBIST_STATUS, which leaves it as it
is. Test-Logic-Reset and ``trst_n`` select IDCODE and clear both bits.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 18 10 22 50

   * - Instruction
     - Code
     - Data register
     - Mode register after Update-IR
   * - IDCODE
     - 0001
     - IDCODE, 32 bits
     - ``test_mode`` 0, BIST request 0
   * - SCAN_MODE
     - 0100
     - bypass, 1 bit
     - ``test_mode`` 1, BIST request 0
   * - MBIST_RUN
     - 0101
     - bypass, 1 bit
     - ``test_mode`` 0, BIST request 1
   * - MBIST_STATUS
     - 0110
     - MBIST_STATUS, 22 bits
     - unchanged
   * - BYPASS
     - 1111 and every other code
     - bypass, 1 bit
     - ``test_mode`` 0, BIST request 0

.. list-table:: Data registers
   :header-rows: 1
   :widths: 18 10 24 48

   * - Register
     - Length
     - Captured value
     - Fields
   * - IDCODE
     - 32
     - 0x1A52E001
     - [31:28] version 1, [27:12] part number 0xA52E, [11:1] manufacturer 0
       (integration assigns one), [0] 1
   * - MBIST_STATUS
     - 22
     - the BIST result
     - [0] done, [1] pass, [21:2] fail map. Pass and the map read 0 while
       done is 0.
   * - bypass
     - 1
     - 0
     -

Each partition's collar keeps a sticky fail bit for each of its five
macros, so macro ``k`` of partition ``p`` has map bit ``5p + k``, which is
bit ``5p + k + 2`` of MBIST_STATUS.

.. list-table:: Fail map
   :header-rows: 1
   :widths: 10 12 78

   * - Map bit
     - Status bit
     - Macro instance
   * - 0
     - 2
     - ``u_partition_0/u_sample_rings.g_ring[0].u_ring.u_macro`` (sample ring 0)
   * - 1
     - 3
     - ``u_partition_0/u_sample_rings.g_ring[1].u_ring.u_macro`` (sample ring 1)
   * - 2
     - 4
     - ``u_partition_0/u_branch_ring.u_macro`` (branch ring)
   * - 3
     - 5
     - ``u_partition_0/u_coef_store.g_macro[0].u_sram.u_macro`` (coefficient store 0)
   * - 4
     - 6
     - ``u_partition_0/u_coef_store.g_macro[1].u_sram.u_macro`` (coefficient store 1)
   * - 5
     - 7
     - ``u_partition_1/u_sample_rings.g_ring[0].u_ring.u_macro`` (sample ring 0)
   * - 6
     - 8
     - ``u_partition_1/u_sample_rings.g_ring[1].u_ring.u_macro`` (sample ring 1)
   * - 7
     - 9
     - ``u_partition_1/u_branch_ring.u_macro`` (branch ring)
   * - 8
     - 10
     - ``u_partition_1/u_coef_store.g_macro[0].u_sram.u_macro`` (coefficient store 0)
   * - 9
     - 11
     - ``u_partition_1/u_coef_store.g_macro[1].u_sram.u_macro`` (coefficient store 1)
   * - 10
     - 12
     - ``u_partition_2/u_sample_rings.g_ring[0].u_ring.u_macro`` (sample ring 0)
   * - 11
     - 13
     - ``u_partition_2/u_sample_rings.g_ring[1].u_ring.u_macro`` (sample ring 1)
   * - 12
     - 14
     - ``u_partition_2/u_branch_ring.u_macro`` (branch ring)
   * - 13
     - 15
     - ``u_partition_2/u_coef_store.g_macro[0].u_sram.u_macro`` (coefficient store 0)
   * - 14
     - 16
     - ``u_partition_2/u_coef_store.g_macro[1].u_sram.u_macro`` (coefficient store 1)
   * - 15
     - 17
     - ``u_partition_3/u_sample_rings.g_ring[0].u_ring.u_macro`` (sample ring 0)
   * - 16
     - 18
     - ``u_partition_3/u_sample_rings.g_ring[1].u_ring.u_macro`` (sample ring 1)
   * - 17
     - 19
     - ``u_partition_3/u_branch_ring.u_macro`` (branch ring)
   * - 18
     - 20
     - ``u_partition_3/u_coef_store.g_macro[0].u_sram.u_macro`` (coefficient store 0)
   * - 19
     - 21
     - ``u_partition_3/u_coef_store.g_macro[1].u_sram.u_macro`` (coefficient store 1)

**Run time.** March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) is 10 operations on each of 512 addresses, one per ``clk_core``
cycle, run on port A of all 20 macros at once and then on port B of the
four branch rings, so it takes 10,240 cycles. The BIST request reaches
``clk_core`` through a two-flop synchronizer, each collar switches its macros
to BIST 7 cycles after its ``bist_mode`` with the lattice engine idle (up to
82 in traffic, while the engine leaves the coefficient macros), and the
controller sets done 16 cycles after the last operation, about 30 cycles in
all with the engine idle. The run therefore ends about 10,270
``clk_core`` cycles after Update-IR, 89.2 µs at 115.2 MHz or 1,784 ``tck``
cycles at 20 MHz. Done passes a two-flop synchronizer into ``tck`` and shows
in a Capture-DR three ``tck`` cycles later. If
MBIST_RUN comes within about 500 cycles of a core reset, the collars first
wait for the initialization pass to leave the coefficient stores.

Worked sequences
~~~~~~~~~~~~~~~~

In both sequences the tester changes ``tap_tms`` and ``tap_tdi`` on the
falling edge of ``tck`` and reads ``tap_tdo`` at the next rising edge. Each
row is one or more rising edges, and the state is the one that the last of
them enters. Bits are listed in shift order, least significant first.
``tap_tdi`` is 0 wherever the table leaves it out.

.. list-table:: Reading IDCODE after a TAP reset
   :header-rows: 1
   :widths: 10 22 20 20 28

   * - Edges
     - ``tap_tms``
     - ``tap_tdi``
     - State entered
     - ``tap_tdo`` read
   * - 5
     - 1 1 1 1 1
     -
     - Test-Logic-Reset
     -
   * - 1
     - 0
     -
     - Run-Test/Idle
     -
   * - 3
     - 1 0 0
     -
     - Shift-DR (IDCODE captured on the third edge)
     -
   * - 32
     - 0 (31 times), then 1
     -
     - Exit1-DR
     - 1000 0000 0000 0111 0100 1010 0101 1000 (0x1A52E001)
   * - 2
     - 1 0
     -
     - Run-Test/Idle
     -

.. list-table:: BIST run with its result, from Run-Test/Idle
   :header-rows: 1
   :widths: 10 22 20 20 28

   * - Edges
     - ``tap_tms``
     - ``tap_tdi``
     - State entered
     - ``tap_tdo`` read
   * - 4
     - 1 1 0 0
     -
     - Shift-IR (0001 captured on the fourth edge)
     -
   * - 4
     - 0 0 0 1
     - 1 0 1 0 (MBIST_RUN)
     - Exit1-IR
     - 1 0 0 0
   * - 2
     - 1 0
     -
     - Run-Test/Idle (BIST request set on the second edge)
     -
   * - 1,800
     - 0
     -
     - Run-Test/Idle, while March C- runs
     -
   * - 4
     - 1 1 0 0
     -
     - Shift-IR
     -
   * - 4
     - 0 0 0 1
     - 0 1 1 0 (MBIST_STATUS)
     - Exit1-IR
     - 1 0 0 0
   * - 2
     - 1 0
     -
     - Run-Test/Idle
     -
   * - 3
     - 1 0 0
     -
     - Shift-DR (status captured on the third edge)
     -
   * - 22
     - 0 (21 times), then 1
     -
     - Exit1-DR
     - 1 1 and 20 zeros (0x000003, done and pass)
   * - 2
     - 1 0
     -
     - Run-Test/Idle
     -
   * - 5
     - 1 1 1 1 1
     -
     - Test-Logic-Reset (BIST request cleared)
     -

A failing coefficient store 1 of ``u_partition_2`` (map bit 14) reads
``1 0``, then fourteen zeros, a 1 and five zeros (0x010001): done, no pass,
status bit 16. A status read before the run ends gives 0x000000. After the
run the core stays halted until ``rst_core_n`` is pulsed (at least 8
``clk_core`` cycles), which must come after Test-Logic-Reset, because with
MBIST_RUN still loaded a new run would start as the core leaves reset. The
core reset also clears the result, so MBIST_STATUS must be read before it.

Simulation on the netlists
--------------------------

The project's own benches run these protocols on netlists that
``tools/odb_to_verilog.tcl`` writes from the final databases, with the kit's
cell models and delayed register outputs (``flow/own_checks.mk``, whose
default databases are the final ones). They ran as
``make -j2 -f flow/own_checks.mk own-checks`` with ``DFT_WORK=build/dft15``
(run record *Partition, functional ECO: the initialization pass ends with a
read of word 0*, section Own checks). The first row reads the partition's
netlist alone, and the others read the top's netlist with the partition's
in its four instances.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result on the final netlists
   * - Shift through the partition's six chains alone: zeros, a single one
       that measures each length, a flush pattern and a random pattern
     - pass, lengths 1,347 (one) and 1,346 (five), 8,077 scan registers
   * - Shift through all 30 chains of the top with its four partitions,
       SCAN_MODE entered through the TAP, the same patterns
     - pass, every length as in the chain table, one lockup latch, 3,498
       scan registers in the top and the TAP's 49 outside the chains
   * - BIST through the TAP, clean macros
     - pass, MBIST_STATUS 0x000003 (map 00000)
   * - BIST through the TAP with bit 17 of coefficient store 1 of
       ``u_partition_2`` stuck at 0
     - pass, MBIST_STATUS 0x010001 (map 04000)
   * - Four-state run: no control output unknown after reset
     - pass, 2 symbols, no unknown value

The four-state run on the final netlists passes: both symbols that leave
within its six periods are known, and ``FOUR-STATE PASS`` closes the run.
Earlier final netlists failed it on those two symbols with ``sym_data[7:0]``
unknown, through pessimism of the gate models: a reseed read answers zeros
without reading the macro, and the mapped select met the coefficient
store's read register, which no read had set since reset, on two
reconvergent paths. The initialization pass now ends with a read of word 0
in place of the write of unused word 511, brought into the routed partition
by a functional ECO (run records *Four-state run on the partition netlist:
cause of the unknown symbols* and *Partition, functional ECO: the
initialization pass ends with a read of word 0*).

The shift bench checks each chain's length and contents end to end at the
scan ports. It does not check the order of the cells inside a chain, which
the scan view takes from the database, and it runs without timing, so the
shift window above rests on sign-off's timing of the shift mode, not on
these runs. The capture cycles were not simulated.

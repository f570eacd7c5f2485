Timing constraints
==================

The combiner has three clocks that are mutually asynchronous: ``clk_core`` for the
datapath, ``clk_reg`` for the register port and ``tck`` for the TAP. Each level
(``rake_top`` and ``rake_partition``) has one SDC for each of its four modes in
``flow/sdc``, named ``LEVEL.MODE.sdc``. The mode files hold the clocks, the case
analysis and every exception. The port environment and the budgets that all modes share
are in ``rake_top.ports.tcl`` and ``rake_partition.ports.tcl``, which the mode files
source.

Signoff reads the constraints on the flat layout, so they name ports and leaf pins only.
Every port budget counts from the mean clock arrival at the registers
(``at_mean_arrival`` from the sign-off kit), except the symbol port at the top, which
counts from the ``clk_core`` pin.

Clocks
------

Setup uncertainty is 3% of the period and hold uncertainty 50 ps. Derates are 5% early
and late on cells and nets.

======== ========== =================== ============ =================
clock    port       period (ns)         setup (ns)   hold (ns)
======== ========== =================== ============ =================
clk_core clk_core   8.68, 40 in shift   0.261, 1.2   0.05
clk_reg  clk_reg    20, 40 in shift     0.6, 1.2     0.05
tck      tck        50                  1.5          0.05
======== ========== =================== ============ =================

In shift the chip drives its 25 MHz test clock into both ``clk_core`` and ``clk_reg``.
We keep two clocks there, with one waveform and no exception between them, so that the
chain steps between the two trees (and their lockup latches) are timed for setup and
hold like any path inside one clock.

Modes
-----

Mode signals are held by case analysis. At the top, ``test_mode`` is the output of the
TAP mode register and ``bist_mode`` is derived from the BIST request synchronizer, so
the case analysis sits on those flip-flops' ``Q`` pins (``u_tap.test_mode$*/Q`` and
``u_tap.u_bist_sync.sync_out$*/Q``, names as synthesis gives them). The mode register
is never scanned. The synchronizer is, so it is held only in func, and in shift and
capture ``test_mode`` forces ``bist_mode`` low instead. In bist the synchronizer's
output is free, because ``MBIST_RUN`` may be loaded in mid traffic and ``bist_mode``
then rises at a ``clk_core`` edge. That mode times the rise into every load (the BIST
controller's state and command pipeline, the sample packer, the link and output flush
at the top) as a path from a register.

========= ============ ================== ==================== =====================
mode      clk_core     scan_en            test_mode            bist_mode
========= ============ ================== ==================== =====================
func      8.68 ns      0                  0                    0 (synchronizer)
shift     40 ns        free, timed        1                    0 through test_mode
capture   8.68 ns      0                  1                    0 through test_mode
bist      8.68 ns      0                  0                    free, timed
========= ============ ================== ==================== =====================

In the partition, ``test_mode``, ``bist_mode`` and ``scan_en`` are ports. ``bist_mode``
is held in func (0) and bist (1) only. In shift and capture it is timed as an ordinary
input, because the top drives it from the BIST controller's command register, which is
a scan flip-flop and toggles during shift.

The implementation flow reads its own constraints (``rake_partition.flow.sdc`` and
``rake_top.flow.sdc``): the functional mode with ``scan_en`` and ``test_mode`` released,
and at the top the BIST synchronizer's output as well.
Held at 0, the scan enable was never buffered (it reached global routing with 7,306
terminals in one partition), and only a separate hold repair saw the shift paths. The
released enable gets an input delay so that its tree is timed. In the partition that is
the ordinary 35% input share, and at the top it counts from the clock edge, because the
enable only switches between shift cycles at 40 ns, and at the chain ports' 45% its
tree across the die failed by up to 2.86 ns.

Top-level port budgets
----------------------

Every input and output is driven or loaded as the board is: an ``sg13g2_buf_4`` on each
input, clocks and resets included, and 20 fF on each output. Minimum delays are 0 ns.

============== ========================================= ========= ======= ======== =========
interface      ports                                     clock     share   max (ns) reference
============== ========================================= ========= ======= ======== =========
samples        ``smp_*`` (inputs)                        clk_core  50%     4.340    mean
finger link    ``fng_*``                                 clk_core  45%     3.906    mean
symbols        ``sym_*``                                 clk_core  65%     5.642    pin
register port  ``reg_*``                                 clk_reg   45%     9.000    mean
TAP            ``tap_tms``, ``tap_tdi``, ``tap_tdo``     tck       45%     22.500   mean
scan           ``scan_in``, ``scan_out``                 clk_core  45%     3.906    mean
scan (shift)   ``scan_en``, ``scan_in``, ``scan_out``    clk_core  45%     18.000   mean
============== ========================================= ========= ======= ======== =========

In shift the functional ports keep the same share of the 40 ns period, and the symbol
port counts from the mean arrival there, since no decoder reads it. The scan ports keep
their share at every clock rate instead of carrying a false path in the at-speed modes,
so no exception depends on chains that the flow stitches later. An at-speed budget on a
chain end costs little, because the end flip-flop can be placed near its pin.

Symbol output
~~~~~~~~~~~~~

The decoder across the die reads ``sym_data``, ``sym_user`` and ``sym_valid`` against
the ``clk_core`` pin, and drives ``sym_ready`` from its FIFO. With 65% outside, the
block keeps 8.68 - 5.642 = 3.038 ns, or 2.777 ns after the setup uncertainty, for clock
insertion, clock-to-output and wire. A scan flip-flop's clock-to-output (0.40 ns) and
the port buffer (0.21 ns) leave about 2.17 ns of insertion, and with the 5% derate on
both about 2.0 ns. This is why the top's clock tree is built to a mean ``clk_core``
latency of 2.0 ns or less at the slow corner. ``sym_ready`` has the same 2.777 ns after
its 5.642 ns, less the insertion of the output slice, for its own path into the
slice's load enables.

TAP output
~~~~~~~~~~

``tap_tdo`` changes on the falling edge of ``tck`` and the tester reads it on the next
rising edge. Of the half period of 25 ns, 22.5 ns are outside and 1.5 ns are
uncertainty, so 1.0 ns remains for clock-to-output, the port buffer and the wire. The
``tap_tdo`` flip-flop must therefore sit at its pin. On the synthesized netlist it shows
0.33 ns of clock-to-output, with 0.67 ns of slack on ideal clocks.

Partition port budgets
----------------------

Every partition port is registered inside the partition or at the top within one spine
stage. The top drives each partition input from a spine register with no logic after
it, and captures each partition output in a register with little logic ahead of it
(the merger's port slices, the register block's sticky bits, the BIST controller's
status registers). We split the period so that the top's share covers its register,
its wire and the clock offset between the top register and the partition's own mean
arrival. That offset is at most 500 ps, because signoff holds port registers within
500 ps of the mean clock arrival in a level with macros.

The wire figure is an estimate from the platform's wire RC (2.07 ohm and 0.173 fF per
um): about 0.6 ns for 1 mm of spine wire with a repeater, plus 0.2 ns for the buffer that
drives the branch to the partition pins. One spine stage spans at most 1 mm.

======================================= =============== ===============
item (ns)                               partition input partition output
======================================= =============== ===============
clock offset, top register to partition 0.50            0.50
clock-to-output of the spine register   0.42
spine wire (1 mm) and branch buffer     0.80            0.80
top logic ahead of its register                         2.00
setup of the top register                               0.25
top's share, sum                        1.72            3.55
budget (share of 8.68 ns)               3.038 (35%)     3.906 (45%)
margin at the top                       1.32            0.36
left to the partition after 0.261       5.381           4.513
======================================= =============== ===============

The larger margin on inputs absorbs a difference between the partition's clock
insertion and the top's beyond the 500 ps, which the plan carries in these budgets
instead of balancing the partitions to a late top. The partition's share is measured
from its own mean arrival, so it holds its input buffers, input logic and setup (5.381
ns), and its clock-to-output, output logic and port buffer (4.513 ns).

Every partition output comes straight from a flip-flop, so its 4.513 ns hold only
clock-to-output, the wire to the pin and the port buffer. ``out_valid``, ``out_user``
and ``out_data`` are the output FIFO's head register, and ``upd_ready`` is a register
that follows the finger table's next state. On the input side ``out_ready`` and
``upd_valid`` reach a few load enables and the finger table's state, well inside the
5.381 ns.

Minimum delays are 0 ns on both sides. The partition's hold is then checked against its
own mean arrival, and any hold that the clock offset adds is repaired at the top, on the
top's side of the port.

The scan ports of the partition connect to top pins with no register between.

========= ========== ========== ============== ========== ========== ==========
mode      top pin    top wire   clock offset   top share  budget     partition
========= ========== ========== ============== ========== ========== ==========
shift     18.000     3.50       0.50           22.00      55%        16.800
at speed  3.906      0.84       0.50           5.25       65%        2.777
========= ========== ========== ============== ========== ========== ==========

All figures are in ns. In shift the wire figure includes the top's ``scan_en`` buffer
tree, and at speed it is 1.4 mm from the south edge to a northern partition's pins.

In shift ``scan_en`` has the same 55%, and the remaining 16.8 ns cover its buffer tree
to every scan flip-flop and clock gate in the partition.

Asynchronous resets
-------------------

``rst_core_n``, ``rst_reg_n`` and ``trst_n`` at the top, and ``rst_n`` in the partition,
have no input delay. Each gets ``set_max_delay 8.68 -ignore_clock_latency`` from its
port and ``set_false_path -hold``. In func and bist, ``rst_core_n``, ``rst_reg_n`` and
the partition's ``rst_n`` are released through reset synchronizers. ``trst_n`` clears
the TAP directly, and it is released with ``tap_tms`` high, which keeps the TAP in
Test-Logic-Reset, so no TAP flip-flop changes at the release. In shift and capture
``test_mode`` routes the core and register resets straight to every flip-flop, and the
tester holds them steady. The bound of one core period keeps each reset tree short
enough to settle within a cycle.

Crossings
---------

Every path between two of the three clocks gets ``set_max_delay 8.68
-ignore_clock_latency`` (one ``clk_core`` period, measured from the launching clock pin
to the capturing data pin) and ``set_false_path -hold``. There are no clock groups and
no false path for setup, so every crossing stays bounded. In shift the bound applies
only between ``tck`` and the test clock.

=============================== ============= ============= =========================================
crossing                        from          to            scheme
=============================== ============= ============= =========================================
BIST request                    tck           clk_core      two-flop synchronizer (``u_bist_sync``)
register request                clk_reg       clk_core      two-flop synchronizer (``u_request_sync``)
register access (write, address clk_reg       clk_core      held from request to acknowledge fall
and write data)
register acknowledge            clk_core      clk_reg       two-flop synchronizer (``u_ack_sync``)
read data                       clk_core      clk_reg       held while the acknowledge is high
BIST done                       clk_core      tck           two-flop synchronizer (``u_done_sync``)
BIST pass and fail map          clk_core      tck           held from done until the next core reset
=============================== ============= ============= =========================================

``test_mode`` also leaves ``tck`` for ``clk_core`` logic, with no synchronizer. It is
static in every mode and held by case analysis, so it forms no timed crossing.

Exceptions
----------

Each exception carries its reason as a comment in the SDC. None of them lies inside one
clock, so none needs a proof or a testbench assertion.

=========================================== ======================= =====================================================
exception                                   modes                   reason
=========================================== ======================= =====================================================
case analysis ``scan_en`` = 0               func, capture, bist     scan is off and the enable is a static port
case analysis ``test_mode`` = 0 / 1         every mode              set by the TAP mode register, which is never scanned
case analysis BIST synchronizer = 0         func (top)              ``MBIST_RUN`` is not loaded in functional use
case analysis ``bist_mode`` = 0 / 1         func, bist (partition)  driven by the top's command register, timed in capture
max delay and no hold from each reset       every mode              asynchronous assertion, released by a synchronizer
max delay and no hold between clocks        every mode              synchronized or handshake-held, see Crossings
=========================================== ======================= =====================================================

Checks
------

The constraints are read by ``signoff run --early`` on each level's synthesized
netlist, which holds them to the specification's periods, uncertainties, derates,
drivers, loads and port budgets, and checks that every exception has a reason and
matches a path. OpenSTA's ``check_setup -verbose`` reports only the asynchronous reset
inputs as having no input delay, which is intended.

Interface of rake_top
=====================

``rake_top`` is the space-time RAKE combiner of one sector of a TD-SCDMA
Node B: three carriers, eight antennas and 48 user slots at spreading factor 16.
It takes antenna samples on a 128-bit bus, finger updates from the channel
estimator on a 32-bit valid/ready link, and gives combined symbols on a
valid/ready output. A four-phase register port on its own clock holds the user
configuration and status, and an IEEE 1149.1 TAP selects the test modes and runs
the memory BIST. This document gives everything that can be seen at these ports,
which is what a testbench needs. The arithmetic of the partitions is in the
specification.

Clocks, resets and ports
------------------------

The three clocks are mutually asynchronous. In scan shift the chip drives its
25 MHz test clock into both ``clk_core`` and ``clk_reg``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk_core``
     - 8.68 ns (90 cycles per chip at 1.28 Mchip/s), 40 ns in shift
     - everything except the two below
   * - ``clk_reg``
     - 20 ns, 40 ns in shift
     - register-port side of the handshake
   * - ``tck``
     - 50 ns
     - TAP

Every reset is asserted asynchronously and is active low. ``rst_core_n`` and
``rst_reg_n`` are released synchronously inside the block, and ``trst_n`` acts
directly on the TAP.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Clears all ``clk_core`` state. The chip timer stops, samples are
       dropped, ``fng_ready`` and ``sym_valid`` are 0, every register of the
       map returns to its reset value and a BIST run is aborted (done reads 0).
       After release each partition writes every coefficient-store word, which
       takes about 500 cycles, and ``fng_ready`` stays 0 until all four have
       finished. The channel estimator shares this reset, so its first word
       after it is a header.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - Clears the ``clk_reg`` side of the register port: ``reg_ack`` and
       ``reg_rdata`` are 0 and an access in flight is abandoned.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - TAP to Test-Logic-Reset, instruction IDCODE, ``test_mode`` and
       ``bist_mode`` 0.

Budgets are the external delay as a share of the clock period. The symbol
budget counts from the ``clk_core`` pin, so clock insertion, clock-to-output and
wire share 2.78 ns after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``smp_valid``, ``smp_first``
     - in
     - 1
     - ``clk_core``
     - input 50%
   * - ``smp_carrier``
     - in
     - 2
     - ``clk_core``
     - input 50%
   * - ``smp_data``
     - in
     - 128
     - ``clk_core``
     - input 50%
   * - ``fng_valid``
     - in
     - 1
     - ``clk_core``
     - input 45%
   * - ``fng_ready``
     - out
     - 1
     - ``clk_core``
     - output 45%
   * - ``fng_data``
     - in
     - 32
     - ``clk_core``
     - input 45%
   * - ``sym_valid``
     - out
     - 1
     - ``clk_core``
     - output 65%
   * - ``sym_ready``
     - in
     - 1
     - ``clk_core``
     - input 65%
   * - ``sym_user``
     - out
     - 6
     - ``clk_core``
     - output 65%
   * - ``sym_data``
     - out
     - 32
     - ``clk_core``
     - output 65%
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - input 45%
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - output 45%
   * - ``reg_addr``
     - in
     - 10
     - ``clk_reg``
     - input 45%
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - input 45%
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - output 45%
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - ``tck``
     - input 45%
   * - ``tap_tdo``
     - out
     - 1
     - ``tck`` (falling edge)
     - output 45%
   * - ``scan_en``
     - in
     - 1
     - ``clk_core`` in shift
     - input 45%
   * - ``scan_in``
     - in
     - 30
     - ``clk_core`` in shift
     - input 45%
   * - ``scan_out``
     - out
     - 30
     - ``clk_core`` in shift
     - output 45%
   * - ``clk_core``, ``clk_reg``, ``tck``
     - in
     - 1
     - 
     - clocks
   * - ``rst_core_n``, ``rst_reg_n``, ``trst_n``
     - in
     - 1
     - 
     - asynchronous

Every output leaves a flip-flop. ``sym_ready`` reaches only flip-flops of the
output slice, so no output depends combinationally on any input. In the RTL
``scan_out`` is 0 and ``scan_in`` is unread; the chains are stitched after
placement.

Samples and the symbol period
-----------------------------

A sample word carries one chip of one carrier for all eight antennas. Antenna
``a`` (0 to 7) occupies ``smp_data[16a+15:16a]``, with I in the low byte and Q
in the high byte, both two's complement. The word is taken in every cycle in
which ``smp_valid`` is 1, and there is no ready.

Every chip brings three words, for carriers 0, 1 and 2 in that order, all
within the 90 cycles of the chip. The chip boundary lies in the gap before the
carrier-0 word. A word with ``smp_carrier`` = 3 is dropped.

The chip timer starts at the first word with ``smp_first`` = 1 and
``smp_carrier`` = 0. The cycle in which that word is on the pins is cycle 0 of
chip 0, and chip ``k`` then spans cycles ``90k`` to ``90k+89`` from it. Later
``smp_first`` pulses never restart the timer, and only ``rst_core_n`` stops it.
Words before the start, including a word with ``smp_first`` on carrier 1 or 2,
are dropped. A word of carrier ``c`` taken in chip ``k`` is written to address
``80c + (k mod 80)`` of both sample rings.

A symbol period lasts 16 chips (1,440 cycles), and period ``Q`` starts at cycle
0 of chip ``16Q``. The strobe that starts the period's schedule reaches all four
partitions in the same cycle, four cycles after cycle ``1440Q``.

A word with ``smp_first`` = 1 of carrier ``c`` taken in period ``P`` starts a
field of that carrier. Symbol ``n`` (0 to 21) of the field is processed in
period ``P+4+n`` from the chips ``16(P+n)`` to ``16(P+n)+15`` plus the finger
delay. If a new field of the same carrier starts in period ``P2``, only the new
field's symbols are processed from period ``P2+4`` on, and the old field's
symbols in periods before ``P2+4`` are still processed, so uplink slots may
follow back to back. A second ``smp_first`` of a carrier whose previous start
period ``P+4`` has not yet been reached replaces the previous one. For example,
with starts of carrier 0 in chips 0, 70 and 90, the first field runs from
period 4 to period 8, the start in chip 70 (period 4, first period 8) is
replaced by the one in chip 90 (period 5), and that field runs from period 9 to
period 30. The FIELDS registers count the words with ``smp_first`` that are
taken, per carrier.

Samples are dropped while ``rst_core_n`` is asserted, in BIST, and after BIST
until the next core reset. The release of ``rst_core_n`` passes a two-flop
synchronizer, so the words of the first two cycles after it are dropped as well,
and the word in the third cycle is the first that can be taken. If the
carrier-0 word of a field's first chip falls in the reset or in those cycles,
the chip timer waits for the next carrier-0 word with ``smp_first``, and the
words of carriers 1 and 2 are dropped until then (design review S3).

Finger updates
--------------

An update is one header word followed by exactly eight gain words on
``fng_data``. A word moves in every cycle in which ``fng_valid`` and
``fng_ready`` are both 1.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header
     - [5:0]
     - user slot (0 to 47)
   * - 
     - [7:6]
     - finger (0 to 2)
   * - 
     - [13:8]
     - delay in chips (0 to 47)
   * - 
     - [14]
     - finger enable
   * - 
     - [31:15]
     - 0 (ignored)
   * - gain ``m`` (antenna 0 to 7)
     - [31:16]
     - I, two's complement Q2.13 (value/8192)
   * - 
     - [15:0]
     - Q, two's complement Q2.13

A header with a slot above 47, finger 3 or a delay above 47 is invalid. Its
update (the header and the next eight words) is taken and dropped, and
FNG_ERRORS counts one. A valid update goes to the partition that owns the slot
(slot/12). Slot ``s`` carries user ``s mod 16`` of carrier ``s/16``.

``fng_ready`` is 0 while ``rst_core_n`` is asserted, until all four partitions
have finished their initialization pass after it, in BIST and after BIST until
the next core reset, and while the path to the owning partition is blocked. A
partition holds one update in its staging buffer and blocks the next one until
the staged gains are written into its coefficient store.

An update takes effect at a period start. On the finger link, period ``Q``
starts after cycle ``1440Q + 1`` of the chip timer for slots 0 to 11 and 24 to
35, and after cycle ``1440Q`` for slots 12 to 23 and 36 to 47, because the
strobe reaches the partitions four cycles after cycle ``1440Q`` and a word
reaches partitions 0 and 2 two cycles after it is taken and partitions 1 and 3
three cycles after. An update whose last word is taken at least 300 cycles
before that start, with ``fng_ready`` 1 from its header to its last word, takes
effect in period ``Q``, unless a later update to the same lattice (slot and
finger) is taken less than 300 cycles before that start. Period ``Q`` then takes
the later one or keeps the lattice's previous finger. An update taken later
takes effect in period ``Q`` or ``Q+1``. From the update's period on, the
finger's lattice restarts from the new gains. After a core reset every finger is
disabled until an update enables it.

Symbols
-------

A symbol moves in every cycle in which ``sym_valid`` and ``sym_ready`` are both
1. ``sym_user`` is the global slot (0 to 47), and ``sym_data`` holds I in
[31:16] and Q in [15:0], two's complement. Each slot gives at most one symbol
per period, in the period in which its carrier is active and at least one of its
fingers is enabled. The symbols of one slot leave in period order. The order
across slots is free, because the four partitions are merged round robin.

Each partition has a 16-entry output queue, and the top adds three (eastern
partitions) or four (western partitions) two-entry register slices between it
and the pins. ``sym_ready`` may be low
for up to 1,300 cycles in any window of 1,440 cycles without loss: a partition
makes at most 13 symbols in such a stretch, which fit in its queue, and the 140
remaining cycles drain all four partitions. Beyond that, a partition whose queue
is full drops the symbol and sets the slot's bit in OVERFLOW_LO or OVERFLOW_HI,
and the schedule never waits for the output.

No symbol leaves while ``rst_core_n`` is asserted, in BIST, or after BIST until
the next core reset. When ``bist_mode`` rises, symbols waiting in the top are
discarded and ``sym_valid`` falls even if ``sym_ready`` is 0.

Registers
---------

Registers are 32 bits wide, at word addresses ``reg_addr[9:0]``. An unmapped
address reads 0, ignores writes and is still acknowledged. No read has a side
effect, and every field not listed reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] 0x5241_4B01
     - 0x5241_4B01
   * - 0x001
     - STATUS
     - RO
     - [0] all partitions initialized, [1] ``bist_mode``, [2] chip timer running
     - 0
   * - 0x002
     - SYMBOL_CYCLES
     - RO, write clears
     - [10:0] largest schedule length of any partition since the last clear
     - 0
   * - 0x003
     - FNG_ERRORS
     - RO, write clears
     - [15:0] dropped finger updates, modulo 2\ :sup:`16`
     - 0
   * - 0x004
     - OVERFLOW_LO
     - W1C
     - [31:0] dropped-symbol flags of slots 0 to 31
     - 0
   * - 0x005
     - OVERFLOW_HI
     - W1C
     - [15:0] dropped-symbol flags of slots 32 to 47
     - 0
   * - 0x006
     - OVERRUN
     - W1C
     - [3:0] schedule overrun flag of each partition
     - 0
   * - 0x008 to 0x00A
     - SCRAMBLE0 to SCRAMBLE2
     - RW
     - [15:0] scrambling code of carrier 0 to 2
     - 0
   * - 0x00C to 0x00E
     - FIELDS0 to FIELDS2
     - RO, write clears
     - [15:0] fields started on carrier 0 to 2, modulo 2\ :sup:`16`
     - 0
   * - 0x040 to 0x06F
     - SLOT0 to SLOT47
     - RW
     - [0] slot enable, [7:4] OVSF code number, [11:8] forgetting exponent F
     - 0x0000_0600

SYMBOL_CYCLES, OVERFLOW and OVERRUN hold what the partitions report in sticky
copies at the top. Any write to one of them also clears the partitions' own
flags and lengths, and the bits that the write does not clear keep their values
in the top's copies.

Configuration (SCRAMBLE and SLOT) is copied to the partitions at every period
start, so a write takes effect at the next period start and the running period
keeps the values it started with. A write acknowledged before cycle ``1440Q`` of
the chip timer is in effect from period ``Q``.

Register handshake
------------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` rises. ``reg_rdata``
holds the read data while ``reg_ack`` is 1 and keeps it until the next read is
acknowledged. The master then drops ``reg_req``, and the block drops ``reg_ack``
one ``clk_reg`` cycle later. The master may raise ``reg_req`` again in the next
cycle; the block starts the access when the core side has dropped its own
acknowledge, about three ``clk_reg`` cycles later. An access takes about six
``clk_reg`` cycles from ``reg_req`` to ``reg_ack``.

Inside, the request crosses to ``clk_core`` as a level through a two-flop
synchronizer, the core takes the access and performs it once, and raises its
own acknowledge level, which comes back through a two-flop synchronizer. The
internal request follows ``reg_req`` until the master drops it. The core
performs an access only if the request is still high two core cycles after it
took the access, so an access is never performed with values that the master
drove after dropping ``reg_req``. Either reset clears the first stage of the
synchronizer on the way back at once. An acknowledge that had already passed
that stage reaches ``reg_ack`` at the first ``clk_reg`` edge of a core reset,
so ``reg_ack`` can rise at that edge, for an access that the core completed
before the reset, and never later in the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Phase
     - Outcome
   * - ``rst_core_n``
     - request (``reg_req`` 1, ``reg_ack`` 0)
     - No acknowledge after the first ``clk_reg`` edge of the reset. At that
       edge an access that the core completed before the reset can still be
       acknowledged, and it then ends as in the acknowledge phase. Otherwise the
       still-high request is performed after the reset, so a read returns
       post-reset data and a write is applied after the reset. A write that had
       already been applied before the reset is applied again with the same
       data.
   * - ``rst_core_n``
     - acknowledge (``reg_ack`` 1)
     - ``reg_ack`` and ``reg_rdata`` stay until the master drops ``reg_req``,
       and the access has completed. If the core leaves reset while ``reg_req``
       is still 1, the access is performed again, which changes nothing, since
       writes are idempotent and reads have no side effect.
   * - ``rst_core_n``
     - idle
     - The next access waits for the end of the reset and is then performed.
   * - ``rst_reg_n``
     - any
     - ``reg_ack`` and ``reg_rdata`` are 0 at once, the internal request drops
       and the core drops its acknowledge. A write whose request had reached the
       core may have been applied, and the master repeats it after the reset.
       No other access is applied, whatever the master drives during the reset.
   * - both
     - any
     - As ``rst_reg_n``, and the core side is reset as well.

An access may start in the first ``clk_reg`` cycle after either reset ends. The
minimum reset lengths cover the two synchronizers in both directions.

Test access port
----------------

The TAP follows IEEE 1149.1, with a 4-bit instruction register whose capture
value is 0001. Inputs are sampled on the rising edge of ``tck``, and
``tap_tdo`` changes on the falling edge. ``tap_tdo`` is 0 outside Shift-IR and
Shift-DR. A new instruction and its modes take effect on the rising edge that
leaves Update-IR. Test-Logic-Reset selects IDCODE and clears both modes.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Modes set at Update-IR
   * - IDCODE
     - 0001
     - 32 bits, 0x1A52_E001
     - ``test_mode`` 0, ``bist_mode`` 0
   * - SCAN_MODE
     - 0100
     - bypass (1 bit, captures 0)
     - ``test_mode`` 1, ``bist_mode`` 0
   * - MBIST_RUN
     - 0101
     - bypass
     - ``test_mode`` 0, ``bist_mode`` 1
   * - MBIST_STATUS
     - 0110
     - 22 bits, see below
     - unchanged
   * - BYPASS
     - 1111 and every other code
     - bypass
     - ``test_mode`` 0, ``bist_mode`` 0

The IDCODE value is version 1, part number 0xA52E and manufacturer field 0,
which integration replaces. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bits
     - Field
   * - [0]
     - done
   * - [1]
     - pass (no fail bit set)
   * - [21:2]
     - fail map, bit ``2 + 5p + k`` for macro ``k`` of partition ``p``: ``k`` = 0
       and 1 sample rings 0 and 1, 2 branch ring, 3 and 4 coefficient stores 0
       and 1

Pass and the fail map read 0 until done is 1. Done reaches ``tck`` through a
synchronizer, so it shows in the Capture-DR that follows it by at least three
``tck`` cycles.

``test_mode`` goes from the mode register to the reset bypasses and the macro
enables without a synchronizer, because the mode register stays out of the scan
chains. ``bist_mode`` is its other bit synchronized into ``clk_core``, and
``test_mode`` forces it to 0. After leaving a test mode (SCAN_MODE or
MBIST_RUN), ``rst_core_n`` must be pulsed before functional use.

Memory BIST
-----------

MBIST_RUN raises ``bist_mode``, which takes two or three ``clk_core`` cycles.
The top stops all traffic at once: samples are dropped, ``fng_ready`` falls,
symbols waiting in the top are discarded and no period starts. Each partition
switches its five macros to BIST with every enable low for a cycle either side
of the switch, and the controller starts when all four have done so. It runs
March C- (up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0) over
addresses 0 to 511 on every macro at once, the 256-word sample rings ignoring
addresses from 256 on, and then again on port B of the branch ring. The run
takes 10,240 cycles plus about 30 cycles of entry and drain with the lattice
engine idle, and up to about 105 in traffic, where each partition first lets the
engine leave its coefficient macros. Done is thus set about 89 µs after
Update-IR (about 1,800 ``tck`` cycles).

The block stays halted after BIST, whether the run finished or was cut short,
until ``rst_core_n``, whose initialization pass rewrites every coefficient and
energy word that the March overwrote. A core reset during BIST aborts the run
(done reads 0). If MBIST_RUN is still loaded when the core leaves reset, a new
run starts. A run cut short by Test-Logic-Reset, ``trst_n`` or an instruction
that clears ``bist_mode`` leaves MBIST_STATUS at 0. MBIST_RUN loaded again,
even before the core reset and whether the last run finished or was cut short,
starts a new run, and MBIST_STATUS reads 0 until it ends.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Finger update while the engine is visiting that lattice
     - The gains go to a staging area apart from the lattice state, so the visit
       in progress is unaffected. The update takes effect at a period start as
       given under finger updates.
   * - Two updates to one lattice before one period start, as the finger link
       sees it
     - The later one wins. When the later one is taken less than 300 cycles
       before the start, that period may keep the lattice's previous finger,
       and the later one takes effect at the next start. When the lattice
       still waits for the reseed of an earlier update, for example in a slot
       that is enabled at that period start, the period always takes the later
       one (the specification, section Staging, pending and reseed).
   * - Two updates to one lattice with one period start between their last
       words, as the finger link sees it
     - The first takes effect at that period start or never, and the second
       at a later start as given under finger updates. The finger never uses
       the gains of both, nor the gains of one with the delay of another.
   * - Register write to a slot in use
     - The running period keeps the values it started with, and the write takes
       effect at the next period start.
   * - Write that clears a counter in the cycle of a count
     - The counter reads 1 after the write.
   * - Dropped symbol or overrun within 10 ``clk_core`` cycles of a write that
       clears SYMBOL_CYCLES, OVERFLOW or OVERRUN
     - The order is free: the event may or may not be flagged. Events outside
       that window are always flagged.
   * - New field on a carrier whose previous field is still running
     - The old field's symbols stop at the new field's first period, as given
       under samples.
   * - BIST entry in mid-traffic
     - Traffic stops as given under memory BIST. A finger update cut short is
       lost, and the block needs ``rst_core_n`` before functional use.
   * - Reset in any phase of a register access
     - As given under the register handshake.
   * - ``sym_ready`` held low
     - Symbols wait, then drop and flag, as given under symbols.

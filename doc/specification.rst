Specification
=============

bodrog-rake is the space-time RAKE combiner of one sector of a TD-SCDMA Node B
receiver, built in IHP SG13G2 for a core clock of 115.2 MHz. A sector has three
carriers, eight antennas and 16 users per carrier at spreading factor 16, so the
block serves 48 user slots. For every user and each of three fingers it despreads
the eight antenna signals, runs an order-recursive least-squares lattice across
the antennas, and combines the three fingers by maximal ratio into one complex
symbol per symbol period.

The core clock is 90 times the chip rate of 1.28 Mchip/s. A symbol of 16 chips
therefore lasts 1,440 core cycles, and every partition must finish the symbols of
all its users within that period. The design has one top level, ``rake_top``, and
one hardened partition, ``rake_partition``, which is placed four times. Slot ``s``
belongs to carrier ``s / 16`` (user ``s % 16`` of that carrier) and to partition
``s / 12``, where it is local slot ``s % 12``.

Port-level timing and the exact cycle behaviour of every interface are given in
the interface description. This document gives the architecture, the arithmetic
that the reference model follows bit for bit, and the rules that verification
relies on.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Levels
     - ``rake_top`` (rtl/rake_top.sv), ``rake_partition`` (rtl/rake_partition.sv)
   * - Partition instances
     - ``u_partition_0`` (north-west), ``u_partition_1`` (north-east),
       ``u_partition_2`` (south-west), ``u_partition_3`` (south-east), with
       ``partition_id`` tied to 0 to 3
   * - Modes
     - ``func``, ``shift``, ``capture``, ``bist``
   * - Sizing parameter
     - ``NUM_CMUL`` of the lattice engine, 2 or 3, default 2. The partition passes
       its own default through, and the top never overrides it.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Period
     - In ``shift``
     - Contents
   * - ``clk_core``
     - 8.68 ns
     - 40 ns
     - everything not listed below
   * - ``clk_reg``
     - 20 ns
     - 40 ns
     - register-port side of the register block
   * - ``tck``
     - 50 ns
     - 50 ns
     - TAP, instruction and data registers, mode register

Inside the partition, ``clk_core`` reaches the registers through a tree with a
mean insertion of 1.8 ns or less and a skew of 0.4 ns or less at the slow corner,
over every register and on sign-off's extraction. The tree starts with a
buffer at the partition's pin and runs a trunk on Metal4 and Metal5 under a
non-default rule to the middle of the core, where it branches by region down to
leaf clusters of eight registers, the library's fanout limit. Clock gates whose
registers spread over more than 300 µm are copied, one copy for each group of
registers, so that no gated branch is longer than the rest of the tree. Each
SRAM's clock pins hang on a buffer of their own, aimed 0.3 ns before the
registers' mean: the macros' data inputs need 0.36 ns of hold at the fast
corner and 1.05 ns at the slow one, and their reads take 6.4 ns of the period
at the slow corner.

The top reaches a partition's clock pin about 1.2 ns after its own ``clk_core``
pin at the slow corner, over 2.9 mm of trunk and spine, so the partition's
registers land about 2.7 ns after it. The top's own ``clk_core`` registers (the
output slice excepted) and its ``clk_reg`` registers, which shift with
``clk_core`` as one clock, are delayed at their roots to a mean of about 1.87 ns,
close to the 2.0 ns bound below, which leaves the partitions' registers about
0.8 ns after the top's. The constraints document (section Partition port
budgets) counts 0.5 ns for that offset; the difference is listed as open in the
README. The output slice stays about 0.3 ns ahead of the top's mean.

The three clocks are mutually asynchronous. In ``shift`` the chip drives its
25 MHz test clock into both ``clk_core`` and ``clk_reg``, so they are one clock
there. The chip's clock controller gives the two at-speed capture pulses on
``clk_core``, so the block has no clock multiplexer of its own.

``test_mode`` comes straight from the TAP's mode register and is static in every
timed mode. It bypasses the reset synchronizers (the reset pin then drives the
flip-flops directly) and holds the functional and BIST enables of every macro low.
It is not synchronized, because a scanned synchronizer would lose the mode in the
first shift cycle. ``bist_mode`` crosses into ``clk_core`` through a two-flop
synchronizer that ``test_mode`` forces low.

The three resets ``rst_core_n``, ``rst_reg_n`` and ``trst_n`` are active low and
assert asynchronously. Their effects and minimum lengths are given in section
Resets.

Top level
---------

The top holds five units on a horizontal spine between the partitions. Everything
is in ``clk_core`` unless noted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Sample packer
     - Registers the sample bus at the west edge, runs the chip timer and the
       per-carrier field schedule, splits each word into two ring words and
       broadcasts them with their ring address, followed by the symbol strobe, to
       all four partitions.
   * - Finger unit
     - Takes finger updates from the channel estimator, checks each header and
       forwards the update to the partition that owns the slot.
   * - Symbol merger
     - Takes the four partitions' symbol streams round robin into a two-entry
       output slice at the east edge.
   * - Register block
     - Holds the slot configuration, scrambling codes and status in ``clk_core``
       registers, with the register port logic in ``clk_reg``.
   * - Test controller
     - IEEE 1149.1 TAP in ``tck`` and the March C- BIST controller in
       ``clk_core``.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 16 44 12 10 18

   * - Interface
     - Ports
     - Clock
     - Edge
     - Budget
   * - Samples
     - ``smp_valid``, ``smp_first``, ``smp_carrier[1:0]``, ``smp_data[127:0]``
     - ``clk_core``
     - west
     - input 50%
   * - Finger link
     - ``fng_valid``, ``fng_ready``, ``fng_data[31:0]``
     - ``clk_core``
     - west
     - 45% both ways
   * - Symbols
     - ``sym_valid``, ``sym_ready``, ``sym_user[5:0]``, ``sym_data[31:0]``
     - ``clk_core``
     - east
     - 65% both ways
   * - Register port
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[9:0]``,
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - ``clk_reg``
     - south
     - 45% both ways
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tck``
     - south
     - 45% both ways
   * - Scan
     - ``scan_en``, ``scan_in[29:0]``, ``scan_out[29:0]``
     - ``clk_core`` in ``shift``
     - south
     - 45% both ways
   * - Clocks and resets
     - ``clk_core``, ``rst_core_n``, ``clk_reg``, ``rst_reg_n``, ``tck``,
       ``trst_n``
     -
     - south
     - asynchronous resets

The symbol budget counts from the ``clk_core`` pin, so clock insertion,
clock-to-output and wire share 3.04 ns, or 2.78 ns after the setup uncertainty.
For that reason the top's clock tree is built to a mean ``clk_core`` latency of
2.0 ns or less at the slow corner.

The broadcast to the partitions is pipelined with a register stage at most every
1 mm along the spine, and equalizing stages make every partition receive each
bus beat and each strobe in the same cycle. The merger is pipelined the same way,
with valid and ready registered at every stage that crosses the spine.
``sym_ready`` goes only into flip-flops of the output slice, and ``sym_valid``,
``sym_user`` and ``sym_data`` come straight from flip-flops, because both
directions of the symbol port have little more than a third of the period.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Sample rings
     - Two single-port 256x64 macros, ring 0 for antennas 0 to 3 and ring 1 for
       antennas 4 to 7. Each holds 80 chips of each of the three carriers.
   * - Despreader
     - Eight correlators, one per antenna. It reads one chip of all eight antennas
       per cycle and accumulates it against the user's code.
   * - Branch ring
     - Two-port 512x32 macro. One word is a despread branch of one lattice and
       antenna. The despreader writes it on port A and the engine reads port B.
   * - Finger table
     - Active and pending finger entries, reseed flags and the one-update staging
       buffer.
   * - Lattice engine
     - ``NUM_CMUL`` pipelined complex multipliers, a scalar unit for energies and
       reciprocals, and the order recursion.
   * - Coefficient store
     - Two single-port 512x64 macros, lattices with an even index in store 0 and
       odd ones in store 1.
   * - Combiner
     - Maximal-ratio combining of each slot's fingers, then a 16-entry output
       FIFO.
   * - BIST collar
     - Drives the five macros' BIST ports from the top's March commands and
       compares read data locally.

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     - core clock, the top's synchronized core reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static test mode, scan enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - chains, stitched by the flow
   * - ``partition_id``
     - in
     - 2
     - tied to 0 to 3 at the top
   * - ``smp_wr_valid``, ``smp_wr_ring``
     - in
     - 1
     - ring write beat, ring 0 or 1
   * - ``smp_wr_addr``, ``smp_wr_data``
     - in
     - 8, 64
     - ring address (carrier x 80 + chip mod 80) and word
   * - ``sym_start``, ``sym_carrier_active``, ``sym_chip_base``
     - in
     - 1, 3, 7
     - symbol strobe (section Samples and symbol timing)
   * - ``cfg_slot_enable``, ``cfg_slot_code``, ``cfg_slot_forget``
     - in
     - 12, 48, 48
     - local slot configuration, 4 bits per slot for code and ``F``
   * - ``cfg_scramble``
     - in
     - 48
     - scrambling code of carrier ``c`` at [16c+15:16c]
   * - ``upd_valid``, ``upd_ready``, ``upd_first``, ``upd_data``
     - in, out, in, in
     - 1, 1, 1, 32
     - finger update words as taken on the link, so the header holds the
       global slot, ``upd_first`` on the header
   * - ``out_valid``, ``out_ready``, ``out_user``, ``out_data``
     - out, in, out, out
     - 1, 1, 6, 32
     - symbols with the global slot number
   * - ``stat_overflow``, ``stat_overrun``, ``stat_cycles``
     - out
     - 12, 1, 11
     - sticky drop flags per local slot, sticky overrun, largest schedule length
   * - ``stat_clear``
     - in
     - 1
     - pulse that clears the three status outputs
   * - ``init_done``
     - out
     - 1
     - initialization pass finished
   * - ``bist_mode``, ``bist_valid``, ``bist_write``, ``bist_addr``,
       ``bist_data``, ``bist_port_b``
     - in
     - 1, 1, 1, 9, 1, 1
     - March command: level mode, one operation per valid cycle, background
       bit (expected value for reads), port B of the two-port macro only
   * - ``bist_ack``, ``bist_fail``
     - out
     - 1, 5
     - all five macros in BIST, sticky fail per macro

The configuration inputs must be static between strobes. The partition registers
the slot enables and ``F`` at ``sym_start``, and the despreader reads the OVSF
and scrambling codes from the inputs during the period.

Every partition output is driven straight from a flip-flop, so the top's share of
a boundary path starts at a clock-to-output. ``upd_ready`` is registered from the
finger table's next state, and the output FIFO keeps its oldest symbol, with the
global user number already formed, in a head register that drives ``out_valid``,
``out_user`` and ``out_data``.

The partition runs one schedule per symbol period. Its 12 slots times three
fingers give 36 lattices, numbered ``L = 3 * local slot + finger``. A lattice is
processed in a period when its slot is enabled, its finger is enabled in the
active finger table and its slot's carrier has a symbol in that period. Lattices
are processed in increasing ``L``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - Memory
     - Macro
     - Per partition
     - Words used
   * - Sample rings 0 and 1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 240 of 256 (3 carriers x 80 chips)
   * - Branch ring
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1
     - 288 of 512 (36 lattices x 8 antennas)
   * - Coefficient stores 0 and 1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 486 of 512 (18 lattices x 23 words, and 72 staging words)

The chip has 20 macros. Each sits behind a project wrapper that ties ``A_DLY``
and ``B_DLY`` to 1, sets every bit-mask bit, and drives a port's functional and
BIST clock pins from one clock input, because the Liberty times the read data only
from the functional clock pin. Every macro output is registered close to its pins
with no logic in between. Neither reset nor BIST leaves a macro in a known state,
so after each core reset the partition runs an initialization pass over the
coefficient store (section Coefficient store).

**Ring depth.** Symbol period ``Q`` processes the symbol whose chips start at chip
``16 (Q - 4)``. With delays up to 47 chips it reads chips ``16 (Q - 4)`` to
``16 (Q - 4) + 62``, while the chips arriving in the same period are ``16 Q`` to
``16 Q + 15``. The newest chip written in period ``Q`` lands on the ring address
of chip ``16 Q + 15 - R`` for a ring of ``R`` chips, which must be older than the
oldest chip still read, ``16 (Q - 4)``. This gives ``R >= 80``. With exactly 80
chips the writes of period ``Q`` replace chips ``16 Q - 80`` to ``16 Q - 65``,
whose last reader was period ``Q - 1``. On the other side, the newest chip read
in period ``Q`` is ``16 Q - 2``, so a ring write may lag its chip by up to one
chip time (90 cycles) before it meets a read.

Floorplan
---------

The partition's outline comes from its frozen synthesis: 53,659 logic cells with
0.98 mm² of cell area (ABC's buffers left out), about 0.10 mm² more for the scan
flip-flops and 0.07 mm² for repair, and 0.64 mm² for its five macros. At 53%
utilization that needs (0.98 + 0.10 + 0.07 + 0.64) / 0.53 = 3.38 mm² of core,
or about 2,251 µm by 1,501 µm at 1.5 to 1. On the row grid the core is
2,250.72 µm by 1,500.66 µm (397 rows), and with 10 µm margins the die is
2,270.88 µm by 1,523.34 µm. The placed partition fills 52% of that core. The
plan's estimate of 18,000 cells was about a third of the frozen count, mostly
because the lattice engine holds more than half of the registers (the
coefficients, pending updates, gains and error vectors of the lattices in
flight) and the multiplexers around them.

The top places the partitions two by two around a spine, with a 40 µm channel
between the two partitions of each row and 20 µm margins. Two partitions and the
channel across come to 4,622.08 µm, and the die is 3,560.76 µm high on the row
grid for the 1.3 to 1 outline. Two partitions with the margins take 3,086.68 µm
of that height, which leaves a spine of about 470 µm (468.7 µm between the rows
on the row grid). The
northern partitions are placed as drawn and the southern ones mirrored about the
x axis, so every partition has its ports on the spine side. The spine is the
top's logic area, not a channel.

::

   north edge: VDD and VSS taps on TopMetal2
   +-----------------------+--+-----------------------+
   |  u_partition_0        |ch|  u_partition_1        |
   |  coefficient macros   |  |  coefficient macros   |
   |  (far edge)           |  |                       |
   |  ring   ports   ring  |  |  ring   ports   ring  |
   +-----------------------+--+-----------------------+
   west: samples, fingers  spine (top logic)    east: symbols
   +-----------------------+--+-----------------------+
   |  ring   ports   ring  |  |  ring   ports   ring  |
   |  u_partition_2 (MX)   |ch|  u_partition_3 (MX)   |
   +-----------------------+--+-----------------------+
   south edge: control and test ports, taps on TopMetal2

The sample packer and finger unit sit at the west end of the spine, the merger
and output slice at the east end, and the register block, TAP and BIST controller
in the middle above the southern channel. About 150 control and test nets enter on
the south edge. The channel's 40 µm hold only about 180 vertical tracks, so most
of these nets run over the southern partitions on TopMetal1 between the
partitions' straps, and the partition abstract blocks TopMetal1 only over its
straps. Each south signal port sits on a free TopMetal1 track within 600 µm of
the southern channel, in the order of its net's pins. Both channels are blocked
for cells, except the lowest four rows of the southern one, which hold the
clock port buffers. The three clock ports enter there on Metal4, and a
``sg13g2_buf_16`` beside each port drives the trunk up the channel to the clock
roots in the spine.

Inside a partition the two sample rings sit in the corners on the spine side with
their pins facing inward, and the partition pins lie between them. The coefficient
macros sit in the far corners with their pins facing the spine side and the
lattice engine in front of them. The branch ring sits in the middle of the core,
between the despreader below and the engine above, with its pins facing the
spine. Against a side edge it would cut that side's logic in two, and every net
between the halves would have to pass its far end. Macro pins are all on one long edge on
Metal2, so no macro is rotated. Macros block Metal1 to Metal4 and the partition
routes only up to Metal5, so no row of macros may separate two units that talk
to each other.

Power grid
~~~~~~~~~~

Each partition carries its supplies up to TopMetal1. Metal1 rails feed
Metal5 straps 4 µm wide that run across the rows, one per net every
75.6 µm and cut around the macros, and these join vertical TopMetal1 straps
6 µm wide at a 114 µm pitch through TopVia1 arrays. The macros' Metal4
supply pins are crossed by a Metal5 macro grid. TopMetal1 carries nothing
else over a partition, so 816 of its 996 vertical tracks stay free for the
top's south nets.

The top feeds the partitions from TopMetal2 trunks that run north to south
with taps on both die edges, five per rail on each edge. A column of two
partitions carries five trunks that alternate between the nets, VDD, VSS,
VDD, VSS, VDD over the west column and the reverse over the east one. Each
column draws about half of each rail's current, and both nets get about the
same TopMetal2 over it: three trunks of 80 µm or two of 110 µm. TopMetal2
wider than 30 µm needs slits, so a trunk is a group of straps at most 28 µm
wide: three of 26.66 µm or four of 27.5 µm. Each strap is centred over a
partition TopMetal1 strap of its own net and joined to it by a TopVia2 array
along the partition strap's whole length, so the straps of a trunk lie
114 µm apart. A tap on the die edge is therefore a group of three or four
pins.

The partition's VDD and VSS straps come in pairs 12 µm apart, and only one
TopMetal2 strap fits over a pair, so the 17 straps of a column take 17 of
its 20 pairs. The column is shared out between its trunks by strap count.
Counted from the west, VDD takes pairs 1 to 3, 9 to 11 and 18 to 20 over the
west column, and VSS pairs 5 to 8 and 13 to 16. Straps of different nets are
at least 98.9 µm apart. In the spine, Metal4 pairs every 50.4 µm across and
Metal5 pairs every 75.6 µm along it carry the top's own current to a
TopMetal1 strap under every TopMetal2 strap, which is joined to the Metal5
straps by TopVia1 and to the strap above by TopVia2. No spine cell is more
than 503 µm east or west of a TopMetal1 strap of each net.

Static drop is held to 0.8% of the supply (9.6 mV) on each net at each
level, both for sign-off's workload and for BIST on all 20 macros, which
draws the most at the macros.

Samples and symbol timing
-------------------------

Sample word
~~~~~~~~~~~

A sample word carries one chip of one carrier for eight antennas. Antenna ``a``
occupies ``smp_data[16a+15:16a]``, with I in the low byte and Q in the high byte,
both two's complement. ``smp_data[63:0]`` becomes the ring 0 word and
``smp_data[127:64]`` the ring 1 word, each keeping this layout. A word with
``smp_carrier`` = 3 is dropped.

Every chip brings three words, carriers 0, 1 and 2 in that order, all within the
90 cycles of that chip as counted by the chip timer. The chip boundary lies in the
gap before the carrier-0 word. ``smp_first`` marks the first chip of a data field.

Chip timer
~~~~~~~~~~

The chip timer is a 90-cycle counter with a chip counter. It starts on the first
accepted word that has ``smp_first`` = 1 and ``smp_carrier`` = 0, and that cycle
is cycle 0 of chip 0. Words before the timer runs are dropped, including words of
other carriers with ``smp_first`` set. Later ``smp_first`` pulses never restart
the timer, and only ``rst_core_n`` stops it. Because ring addressing never jumps,
the symbols of one slot can still be read while the next slot arrives or after
the samples stop.

A word accepted while the timer is in chip ``k`` is written to ring address
``carrier * 80 + (k mod 80)`` in both rings, as two bus beats (ring 0, then
ring 1). Ring writes take priority over despreader reads.

Symbol periods and field schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol period is 16 chips (1,440 cycles). Period ``Q`` starts at cycle 0 of chip
``16 Q``, and the packer's strobe reaches all four partitions in the same cycle,
four cycles after cycle ``1440 Q``. The strobe carries:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``sym_start``
     - one-cycle pulse at the start of every period
   * - ``sym_carrier_active[2:0]``
     - carrier ``c`` has a field symbol to process in this period
   * - ``sym_chip_base[6:0]``
     - ``(16 (Q - 4)) mod 80``, the ring chip index of chip 0 of the symbols
       processed in this period

A word with ``smp_first`` = 1 of carrier ``c`` accepted in period ``P`` (``P`` =
chip / 16) starts a field of carrier ``c``. Symbol ``n`` (0 to 21) of that field
is processed in period ``P + 4 + n``. The four periods of latency cover the
finger delay of up to 47 chips plus the 16 chips of the symbol itself.

Each carrier keeps one active field and one waiting field. A field that starts in
period ``P`` waits until the strobe of period ``P + 4`` and then becomes the
active field, so symbols of the old field scheduled before ``P + 4`` are still
processed, and from ``P + 4`` on only the new field's symbols are (back-to-back
slots, design review R1). A second ``smp_first`` of the same carrier that arrives
while a field is still waiting replaces the waiting field. The 16-bit counters
FIELDS0 to FIELDS2 count the words that start a field.

In the TD-SCDMA slot (data field 352 chips, midamble 144, data field 352, guard
16, so 864 chips or exactly 54 periods) every field starts on a period boundary.
The last symbol of a field is processed 25 periods after its start. For uplink
slots back to back the next field starts 23 or 31 periods after the previous one,
so a field's last symbols are processed during the guard, the midamble or the
next field's first chips, whatever those carry. When the samples stop after a
slot, the timer keeps running and the remaining symbols are still processed.

**Example.** The timer starts at bench cycle 6,000 on a carrier-0 word with
``smp_first``. Carriers 1 and 2 bring their ``smp_first`` in chip 0 too. All three
carriers have a field starting in period 0, so symbol 0 is processed in period 4
(strobe at cycle 6,000 + 4 x 1,440 = 11,760) from chips 0 + d to 15 + d, and
symbol 21 in period 25.

Despreader
----------

For lattice ``L`` with delay ``d`` in a period with chip base ``B``, the despreader
reads chips ``i`` = 0 to 15 at ring address ``carrier * 80 + ((B + d + i) mod 80)``
from both rings, which gives the sample (I, Q) of every antenna. It multiplies by
``(-j)^i`` and by the chip's code sign and sums exactly:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Rule
   * - Rotation
     - ``i mod 4`` = 0: (I, Q); 1: (Q, -I); 2: (-I, -Q); 3: (-Q, I)
   * - Code sign
     - ``c_i = ovsf(k, i) * scr(carrier, i)`` with ``k`` the slot's OVSF code
       number
   * - OVSF
     - ``ovsf(k, i) = (-1)^parity(bitrev4(k) & i)``, where ``bitrev4`` reverses
       the four bits of ``k``
   * - Scrambling
     - ``scr(c, i) = -1`` when bit ``i`` of carrier ``c``'s scrambling code
       (SCRAMBLE0 to SCRAMBLE2) is 1, else +1
   * - Branch
     - ``x_a = sum over i of c_i * rotated sample``, exact. Sixteen products of
       at most 128 give at most 2,048, so the branch fits 16 bits.

The transmitter multiplies each chip by ``j^i``, so the rotation here undoes it
and the code signs are real. The despreader needs no multiplier, only sign
changes and swaps. Branch ``x_a`` is written to the branch ring at address
``8 L + a`` as ``{x.re[15:0], x.im[15:0]}``. The ring has one region, because the
engine consumes a period's branches within that period.

Per period the rings see 36 x 16 = 576 despreader reads and 3 x 16 x 2 = 96 write
beats, 672 of the 1,440 cycles.

Lattice
-------

Algorithm
~~~~~~~~~

For every finger the engine runs a recursive modified Gram-Schmidt least-squares
lattice across the eight antennas. Stage ``m`` takes the pivot ``b_m``, filters
every later input with the a priori coefficient (``e_j = e_j - K_mj b_m``) and
then updates the coefficient with the normalized pivot ``conj(b_m) / E_m``. A
joint-process stage estimates the symbol from the eight pivots with the weights
``W``. The weights are seeded from the finger's channel gains when the finger
starts and at every finger update, which makes the first estimate the
conventional combiner with the right phase. After that the reference is the hard
decision of the finger's own estimate. A lattice therefore never waits for
another lattice, and its eight weight updates come at its tail (design review
R2 and R3).

Formats and functions
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Format
   * - ``K[0..27]``, ``W[0..7]``, gains ``G[0..7]``
     - complex int16, Q2.13 (value / 8192)
   * - ``x``, ``e``, ``b``, ``y``, ``d``
     - complex int16
   * - ``E[0..7]``, ``J``
     - uint32, between ``E_MIN`` = 2^13 and 2^32 - 1
   * - ``g``
     - complex int16 mantissa of ``conj(b) / E``
   * - ``F``
     - forgetting exponent of the slot, 4 bits
   * - Constants
     - ``E_INIT`` = ``J_INIT`` = 2^20, decision level ``A`` = 256

``rnd(v, s) = (v + 2^(s-1)) >> s`` with an arithmetic shift for ``s >= 1``, and
``rnd(v, 0) = v``. ``sat16`` clamps to [-32768, 32767]. ``clampE(v) = min(max(v,
E_MIN), 2^32 - 1)``. A complex product ``(a_r c_r - a_i c_i, a_r c_i + a_i c_r)``
is exact, and rounding and saturation apply to each component.

Cells are numbered ``k = kidx(m, j)`` in the order of the recursion: stage 0 has
``j`` = 1 to 7 as ``k`` = 0 to 6, stage 1 has ``j`` = 2 to 7 as 7 to 12, then
13 to 17, 18 to 21, 22 to 24, 25 to 26 and 27.

Recursion of one visit
~~~~~~~~~~~~~~~~~~~~~~

1. If the lattice's reseed flag is set: ``K = 0``, ``E = E_INIT``, ``J = J_INIT``,
   ``W[m] = conj(G[m])`` from the staging area, with an imaginary part of
   -32,768 turned into 32,767, and the flag clears.
2. ``e[j] = x[j]`` for ``j`` = 0 to 7.
3. For ``m`` = 0 to 7:

   * ``b_m = e[m]``
   * ``E[m] = clampE(E[m] - (E[m] >> F) + b_m.re^2 + b_m.im^2)``
   * ``(r_m, p_m) = recip(E[m])``
   * ``g_m = (sat16(rnd(b_m.re * r_m, 16)), sat16(rnd(-b_m.im * r_m, 16)))``
   * ``sh_m = p_m - 13``, never negative because ``E >= 2^13``
   * for ``j`` = ``m + 1`` to 7, with ``k = kidx(m, j)``:

     * ``e[j] = sat16(e[j] - rnd(K[k] * b_m, 13))``
     * ``K[k] = sat16(K[k] + rnd(g_m * e[j], sh_m))``, with the new ``e[j]``

4. Joint process, with ``ypart[-1] = 0``:

   * ``ypart[m] = sat16(ypart[m-1] + rnd(W[m] * b_m, 13))`` for ``m`` = 0 to 7,
     and ``y = ypart[7]``
   * ``d = (y.re >= 0 ? A : -A, y.im >= 0 ? A : -A)``
   * ``W[m] = sat16(W[m] + rnd(g_m * sat16(d - ypart[m]), sh_m))`` for ``m`` = 0
     to 7
   * ``err = sat16(d - y)``, ``J = clampE(J - (J >> F) + err.re^2 + err.im^2)``,
     ``(rJ, pJ) = recip(J)``

The visit puts out ``y``, ``rJ`` and ``pJ`` and writes the whole state back.

The weight update uses ``d - ypart[m]``. Once the pivots are decorrelated, the
part of ``d`` that earlier pivots have not explained is what ``W[m]`` must fit, so
each weight converges to ``<d, b_m> / <b_m, b_m>``.

Note that ``W`` saturates when one pivot carries most of the signal and its
amplitude is small. With eight nearly equal branches the lattice moves almost the
whole estimate onto ``W[0]``, which needs about ``8192 A / |b_0|``. That fits
Q2.13 only for ``|b_0|`` above about 64, which is why ``A`` is 256 and not larger (a level of 1,024 would saturate ``W[0]`` for every user below about 256, the usual case). For a weaker user ``W[0]`` stops at full
scale and ``y`` settles below ``A`` while its signs stay right. The saturation is
part of the arithmetic above, and the model follows it.

Reciprocal
~~~~~~~~~~

``recip(E)`` for ``2^13 <= E < 2^32`` returns ``(r, p)`` with
``1 / E ~ r * 2^-(16 + p)``:

1. ``p`` is the position of the leading one (13 to 31).
2. ``M = E >> (p - 15)`` for ``p >= 15``, else ``E << (15 - p)``. ``M`` has 16 bits
   with bit 15 set.
3. ``r0 = T[M[14:9]]`` with ``T[i] = round(65536 / (1 + (i + 0.5) / 64))``, which
   is ``round(2^23 / (129 + 2 i))``, so ``T[0]`` = 65,028 and ``T[63]`` = 32,897.
4. ``t = (M * r0) >> 15``, ``u = 131072 - t``, ``r = min((r0 * u) >> 16, 65535)``.

Step 4 is one Newton step. Over every mantissa, and so over the whole range of
``E``, the relative error of ``r * 2^-(16 + p)`` against ``1 / E`` stays below
7.3e-5 (largest at ``M`` = 33,279).

Lattice schedule
----------------

Each lattice needs 28 cells times two complex multiplications (filter and
coefficient update) plus eight joint-process stages times two (estimate and
weight update), 72 in all. The scalar unit computes ``|b_m|^2``, the energy, its
reciprocal and ``g_m`` once per stage, off the multipliers. Per period the 36
lattices need 2,592 multiplications.

The pivot of stage ``m + 1`` depends on the pivot of stage ``m`` through one
filter multiplication. Coefficient address, macro read, two multiplier stages,
subtraction and rounding make a recursion of six cycles, so one lattice alone
would stall. The engine keeps two lattices in flight, one from each coefficient
store, four stages apart. Stages 1 to 4 of one lattice pair with stages 5 to 8
and the tail of the other, which gives 22, 18, 14 and 18 operations per pair
step, each at least six cycles. Each lattice reads and writes 23 words, so a
coefficient store sees 46 accesses per lattice pair, in 74 cycles with two
multipliers and in 62 with three.

A complex multiplier takes its data and coefficient operands in the issue cycle
``t``, forms the four products in ``t + 1``, and in ``t + 2`` forms the rounded
sums and takes the accumulator operand. In ``t + 3`` it adds, rounds and
saturates into its result register. The engine writes the result into a
register file at the end of ``t + 4``, and later operations read it there from
``t + 5`` on. An operation that needs the result in ``t + 4`` takes it straight
from the result register, so a chain of filter multiplications still advances
every four cycles.

The hard decision ``d`` and the error ``d - y`` are registered together with the
last joint-process result, and the scalar job for ``J`` takes that error five
cycles after the last joint-process stage. Each multiplier has an error register
of its own, which it loads with ``d - ypart[m]`` from the files in the cycle
before a weight update issues. No subtraction therefore sits between the operand
multiplexer and the multiplier, and the weight updates come at least six cycles
after the last joint-process stage.

The products use radix-4 Booth recoding and carry-save trees, and the wide adders
of the multipliers and the scalar unit are Sklansky prefix adders whose carry
nodes are kept through synthesis. The area mapping would otherwise fold every
adder into a ripple chain, and a 32-bit ripple subtraction alone takes about 6 ns
at the slow corner.

The schedule table holds one bit for every register write enable and every operand
source, and the engine reads it one cycle ahead into registers, so no enable or
select is decoded in the cycle that uses it, and each bit enables or selects one
32-bit word. The table's register holds only the bits that some row sets, and
synthesis keeps it as written. Two equal columns of the table thus stay two
flip-flops, each placed near its own loads, instead of one flip-flop that drives
both fields across the engine.

Five fields are registered four times, once for each byte of the word that a bit
gates: the scalar unit's pivot selects (``sc_pivot_sel``, ``sc_again_sel``), the
multipliers' error and accumulator selects (``mul_error_sel``, ``mul_acc_sel``) and
the multipliers' writes into the working vector (``mul_evec_write``). Their words
lie along the whole engine and the selected word then travels on to a unit at
the far side, so one flip-flop a bit had to drive 32 loads over more than a
millimetre, and these fields set the partition's worst paths. Each copy drives
the eight loads of its byte, which is the kit's fanout limit, and all copies of
a bit are loaded from the same table column, so they are equal in every cycle.

Writes into the register files are not dropped for a context that holds no
lattice, because the register allocation gives each context its own registers at
every point of the lattice pair. Only its macro accesses, branch reads and result
are dropped. A lattice is taken one cycle before its slot begins, so the table
address never depends on the handshake.

.. list-table:: Schedule per period, 36 lattices
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``NUM_CMUL`` = 2
     - ``NUM_CMUL`` = 3
   * - Complex multiplications per lattice (model count)
     - 72
     - 72
   * - Complex multiplications per period (model count, workload case)
     - 2,592
     - 2,592
   * - Lower bound, multiplications / ``NUM_CMUL``
     - 1,296 cycles (90%)
     - 864 cycles (60%)
   * - **Measured:** engine schedule, lattice interval and period length
       (schedule generator, head start 17 cycles)
     - 37 cycles, 1,386 cycles
     - 31 cycles, 1,161 cycles
   * - Budget
     - 1,440 cycles
     - 1,440 cycles

The measured row comes from tools/gen_lattice_schedule.py, which generates the
engine's static schedule, and is ``head start + 35 x interval + visit length``.
With two multipliers the interval is 37 cycles, one above the bound of 72 / 2 = 36,
and the period takes 1,386 cycles, 54 cycles inside the budget. Schedules of 36
cycles exist, but the generator found them only with 17 coefficient pairs, and a
pair costs more cells than those 35 cycles are worth. With three multipliers the
interval is 31 cycles against a bound of 24, and the period takes 1,161 cycles.
The workload run's ``symbol_cycles`` figure is the measurement that counts.

The engine's slots come every lattice interval (37 cycles with two multipliers,
31 with three) and alternate between the two coefficient stores. A lattice starts
in the next slot of its own store once the despreader has written its branches,
or at once when the engine is idle. The engine adds one cycle at the first
lattice of a period, when it starts from idle. A slot's symbol enters the output
FIFO 68 cycles (two multipliers) or 70 cycles (three) after the engine takes the
slot's last lattice. This gives the moment of every symbol, and so of every drop,
for any lattice list.

Ring writes take priority over despreader reads, so the period's first lattices
wait for the write beats. Six write beats in the first 100 cycles of a period
hold the engine back by up to 6 cycles with two multipliers, for a period of 1,393
to 1,399 cycles, and by 29 to 31 cycles with three, for a period of 1,185 to
1,216 cycles.

Combiner and output
-------------------

Combiner
~~~~~~~~

For each slot with at least one processed finger in the period, after its last
finger:

* ``pmin`` is the smallest ``pJ`` over the processed fingers
* ``q_f = rJ_f >> (pJ_f - pmin)`` for each processed finger
* ``z = sat16(sum over fingers of rnd(y_f * q_f, 16))`` per component, with the
  sum exact and the fingers in finger order

The weight ``q_f`` is proportional to the inverse error energy of finger ``f``.
The symbol word is ``sym_user = 12 * partition_id + local slot`` and ``sym_data =
{z.re[15:0], z.im[15:0]}``. A partition puts out its symbols in lattice order, one
per processed slot and period.

Output FIFO and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has a 16-entry output FIFO. The schedule never stalls for the
output. If the FIFO is full when a symbol is ready, the symbol is dropped and the
slot's sticky overflow flag is set (OVERFLOW_LO and OVERFLOW_HI). The merger
takes the four FIFOs round robin and delivers one symbol per cycle while
``sym_ready`` is high. Symbols of different users interleave freely, and each
user's symbols leave in order.

With the same lattice list in consecutive periods, a slot's symbol can still
move by up to one lattice interval from one strobe to the next, because the ring
writes shift the schedule (section Lattice schedule). A window of 1,440 cycles
can therefore hold 13 symbols of one partition, and the FIFO holds those 13 with
three entries to spare. To drain the four partitions' 52 symbols the merger needs
52 cycles of ``sym_ready`` high, plus fewer than 20 cycles for its pipeline. We
therefore allow ``sym_ready`` to stay low for up to 1,300 cycles in any window of
1,440 cycles without loss, which leaves 140 cycles high, about twice what is
needed.

When the lattice list shrinks from one period to the next (a finger or slot is
switched off, or a carrier's field ends), later slots' symbols move earlier and a
window can hold more than 13 symbols of one partition. A partition's symbols are
always at least one lattice interval apart (30 cycles or more), so 16 symbols
span at least 450 cycles, and ``sym_ready`` low for up to 450 cycles at a time
with the FIFOs empty at its start never loses a symbol. Beyond these limits
symbols are dropped and flagged as above.

Finger updates
--------------

Update format
~~~~~~~~~~~~~

An update is one header word and exactly eight gain words on ``fng_data``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - [5:0]
     - user slot, 0 to 47
   * - [7:6]
     - finger, 0 to 2
   * - [13:8]
     - delay in chips, 0 to 47
   * - [14]
     - enable
   * - [31:15]
     - reserved, sent as 0 and ignored

Gain word ``m`` (antenna ``m`` = 0 to 7) holds ``G[m]`` with I in [31:16] and Q
in [15:0], each int16 in Q2.13. The channel estimator scales the gains so that
the seeded combiner ``sum conj(G[m]) x_m / 8192`` gives about ``A`` for a unit
QPSK symbol.

A header with slot above 47, finger 3 or delay above 47 is invalid. Its nine words
are accepted and discarded, and FNG_ERRORS counts it. Gain words are never taken
as a header, whatever they hold, so the link keeps its framing. The channel
estimator is reset by the same ``rst_core_n`` as the block, so the first word
after a core reset is always a header (design review S5).

Staging, pending and reseed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The finger unit forwards each valid update to partition ``slot / 12``. The
partition has a one-update staging buffer. It writes the eight gains as four pair
words into the lattice's staging area of the coefficient store in free macro
cycles, at any time, even for a disabled slot or for a lattice in flight, because
the staging area is separate from the lattice's working words. After the last
staging write the new delay and enable go into the pending finger table and the
lattice's pending flag is set. ``upd_ready`` is low while the staging buffer is
full, and ``fng_ready`` is low while the forward is blocked, in reset, in
``bist_mode`` and until every partition has finished its initialization pass.

There is one exception to "at any time". If the lattice has its reseed flag set
and is processed in the running period, its reseed visit still has to read the
staging words, so the staging writes wait until that visit has produced its
result. ``upd_ready`` stays low meanwhile, at most for the rest of that period's
schedule, and the update takes effect at the first strobe after its last staging
write. The model rejects an update that arrives in the period of its lattice's
reseed visit, because its outcome would depend on timing inside the period.

A strobe can also arrive while an update is in its staging writes for a lattice
that is not processed in the running period but still carries the reseed flag of
an earlier update, for example a slot that is enabled at that strobe. If the
writes waited for the reseed visit as above, the visit would read pair words of
two updates and the delay of the earlier one. The strobe therefore takes the
update that is under way. Its delay and enable go into the active finger table,
a pending entry of the lattice is dropped, and the remaining staging writes go
out in the cycles right after the strobe without waiting for the visit. They
need at most four cycles, while the engine's first coefficient access of a
period waits for the despreader to read the 16 chips of the period's first
lattice, so the visit reads the new update whole.

At each strobe that the partition takes (section Registers), every lattice with
a pending flag, and no staging write for it in progress, moves its pending delay
and enable into the active finger table and gets its reseed flag set. The
pending flag clears. The next processed visit of a lattice with reseed set
reseeds the whole lattice (section Lattice, step 1) and writes the whole state
back. A lattice that is not processed keeps its reseed flag, for example while
its slot is disabled or its carrier has no field symbol.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Last word accepted by the partition at least 300 cycles before a strobe
     - takes effect at that strobe
   * - Accepted later
     - takes effect at that strobe or at the next one
   * - Two updates to one lattice before a strobe
     - the later one wins. If its staging writes are still under way at the
       strobe, the lattice keeps its previous finger for one more period,
       unless it carries a reseed flag (next row)
   * - Staging writes under way at a strobe, for a lattice that still carries a
       reseed flag
     - takes effect at that strobe
   * - Update with enable = 0
     - the finger stops being processed from that strobe on, and its state is
       kept until the next update reseeds it
   * - After a core reset
     - every finger disabled, no pending or reseed flag set

**Why the whole lattice is reseeded.** Take eight antennas with equal gains and no
noise, so every branch is ``x = 300 s``. After 200 symbols the lattice has adapted:
``K[kidx(0, j)]`` is about 8,180 (1.0), so ``b_0 = x_0`` and pivots 1 to 7 are
zero, and the estimate rests on ``W[0]`` = 6,990 alone (``y`` = 6,990 x 300 /
8,192 = 256). An update with the same gains ``G`` = 873 that reseeded only
``W`` would set ``W[0]`` to 873, and ``y`` falls to 32, one eighth of the
conventional combiner's output. With noise, pivots 1 to 7 carry noise only and the
seven other weights add it, so the signal-to-noise ratio drops below that of a
single antenna. Reseeding ``K``, ``E`` and ``J`` as well returns the lattice to
the conventional combiner, which gives 256 again (design review S1). The model's
self-checks repeat this example.

Coefficient store
-----------------

Lattice ``L`` lives in coefficient store ``L mod 2`` at base ``23 * (L / 2)``. A
complex 32-bit value is ``{re[15:0], im[15:0]}``, and a pair word is
``{upper[31:0], lower[31:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word
     - Contents
   * - base + 0 to 13
     - ``{K[2w+1], K[2w]}`` for ``w`` = 0 to 13
   * - base + 14 to 17
     - ``{W[2i+1], W[2i]}``
   * - base + 18 to 21
     - ``{E[2i+1], E[2i]}``
   * - base + 22
     - ``{32'b0, J}``
   * - 416 + 4 (L / 2) + i
     - staging ``{G[2i+1], G[2i]}``, ``i`` = 0 to 3
   * - 414, 415, 488 to 511
     - unused

Eighteen lattices of 23 words take words 0 to 413, and 18 staging areas of four
words take 416 to 487. After every core reset the initialization pass writes all
lattice words (``K`` = 0, ``W`` = 0, ``E`` = ``E_INIT``, ``J`` = ``J_INIT``) and
all staging words (0), about 500 cycles. Its last request reads word 0 in place of
a write of unused word 511, so that each coefficient macro's output register
holds a known word before the engine's first access. ``init_done`` rises when it
has finished.

Registers
---------

Register map
~~~~~~~~~~~~

Word addresses on ``reg_addr[9:0]``, 32-bit data. An unmapped address reads 0 and
ignores writes, and is still acknowledged. No register has a read side effect.

.. list-table::
   :header-rows: 1
   :widths: 13 17 22 48

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5241_4B01
   * - 0x001
     - STATUS
     - RO
     - [0] init_done of all partitions, [1] bist_mode, [2] timer running
   * - 0x002
     - SYMBOL_CYCLES
     - RO, write clears
     - [10:0] largest schedule length since the last write
   * - 0x003
     - FNG_ERRORS
     - RO, write clears
     - [15:0] discarded finger updates
   * - 0x004
     - OVERFLOW_LO
     - W1C
     - [31:0] dropped-symbol flags of slots 0 to 31
   * - 0x005
     - OVERFLOW_HI
     - W1C
     - [15:0] dropped-symbol flags of slots 32 to 47
   * - 0x006
     - OVERRUN
     - W1C
     - [3:0] schedule overrun, one bit per partition
   * - 0x008 to 0x00A
     - SCRAMBLE0 to 2
     - RW
     - [15:0] scrambling code of carrier 0 to 2, reset 0
   * - 0x00C to 0x00E
     - FIELDS0 to 2
     - RO, write clears
     - [15:0] fields started on carrier 0 to 2
   * - 0x040 to 0x06F
     - SLOT0 to 47
     - RW
     - [0] enable (reset 0), [7:4] OVSF code number (reset 0), [11:8]
       forgetting exponent ``F`` (reset 6)

The configuration registers (SCRAMBLE and SLOT) are copied into the partitions at
each strobe, so a write takes effect at the next strobe and a period always uses
one consistent configuration. Writes before the timer starts take effect at the
first strobe.

The partitions keep their own sticky flags and their largest schedule length
``stat_cycles``. The top ORs the partitions' flags into its own sticky copies,
which the registers show. A write of ones to OVERFLOW_LO, OVERFLOW_HI or OVERRUN
clears those bits of the top's copies, and any such write, or any write to
SYMBOL_CYCLES, also pulses ``stat_clear`` to every partition. For the few cycles
until the partitions' cleared flags are back at the top, the bits just cleared
ignore them, so a cleared flag sets again only on a new event.

``stat_cycles`` is, per period, the number of cycles from ``sym_start`` to the
cycle in which the period's last symbol enters the output FIFO (0 for a period
without symbols). SYMBOL_CYCLES shows the largest over the four partitions since
its last write.

A strobe that arrives while the previous period's work is still running is not
taken: the partition's overrun flag is set, the new period is skipped whole (no
lattice of it is processed and none of its symbols is put out), and the running
period finishes normally, so ``stat_cycles`` shows its full length. Pending
finger entries move at the next strobe that is taken.

Register handshake
~~~~~~~~~~~~~~~~~~

The register port is a four-phase handshake on ``clk_reg``: the master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack`` (with ``reg_rdata`` valid for a read), the master drops
``reg_req``, and the block drops ``reg_ack``. The clk_reg side holds the access in
registers and passes a request level to ``clk_core`` through a two-flop
synchronizer. The core side performs the access once per request, holds its read
data in a register and raises an acknowledge level, which returns through a
two-flop synchronizer. A new access waits until the core has dropped its
acknowledge.

Resets
------

Each reset
~~~~~~~~~~

``rst_core_n`` and ``rst_reg_n`` each pass a reset synchronizer (asynchronous
assertion, release after two flip-flops) in their own domain at the top. The
partition gets the top's synchronized core reset on ``rst_n`` and synchronizes it
again locally. ``trst_n`` resets the TAP directly. In ``test_mode`` the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect of this reset alone
   * - ``rst_core_n``
     - Clears all ``clk_core`` state at the top and in the partitions, and the
       first stage of the acknowledge synchronizer on the ``clk_reg`` side. The
       chip timer stops and restarts on the next carrier-0 ``smp_first``.
       Configuration and status registers return to their reset values. Every
       finger is disabled. A BIST run is aborted (status done = 0) and a halted
       core after BIST is released.
       After the release each partition runs its initialization pass, and
       ``fng_ready`` stays 0 until all four have finished it.
   * - ``rst_reg_n``
     - Clears the ``clk_reg`` side only: ``reg_ack`` = 0, ``reg_rdata`` = 0 and
       the request level drops. An access in flight is abandoned. A write whose
       request had reached the core side may or may not have been applied, and
       the master repeats it after the reset (every write is idempotent).
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IR = IDCODE and clears
       ``test_mode`` and ``bist_mode``.

.. list-table:: Ports while a reset is asserted
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - ``rst_core_n`` low
     - ``rst_reg_n`` low
     - ``trst_n`` low
   * - ``smp_*``
     - every word dropped
     - unaffected
     - unaffected
   * - ``fng_valid``, ``fng_ready``
     - ``fng_ready`` = 0
     - unaffected
     - unaffected
   * - ``sym_valid``
     - 0
     - unaffected
     - unaffected
   * - ``reg_req``, ``reg_ack``
     - no new acknowledge (see below)
     - ``reg_ack`` = 0, ``reg_rdata`` = 0
     - unaffected
   * - ``tap_tdo``
     - unaffected
     - unaffected
     - 0

No port accepts a transfer while the logic behind it is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

Every flip-flop under a reset clears when the reset asserts, so a minimum length
only matters for the logic that must see clock edges during the reset, chiefly
the synchronizers on the far side of a clock crossing.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles (69 ns)
     - The core reset also clears the first stage of the acknowledge
       synchronizer on the ``clk_reg`` side through a reset synchronizer in that
       domain. The pulse spans two ``clk_reg`` edges (40 ns) at any phase (20 ns
       more), so 60 ns, which is seven core cycles, and we round up to eight.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (80 ns)
     - The dropped request level must reach the core (two synchronizer flops and
       one edge of phase, 26 ns), the core must drop its acknowledge (one cycle,
       9 ns) and that must be seen through the acknowledge synchronizer on the
       ``clk_reg`` side (two edges, 40 ns) before a new access starts, 75 ns in
       all.
   * - ``trst_n``
     - 2 ``tck`` cycles (100 ns)
     - The mode register and the TAP clear at assertion. ``bist_mode`` falls in
       ``clk_core`` at most three core cycles (26 ns) later, and the BIST exit
       needs the pipeline drained, well inside two ``tck`` cycles.

Register handshake and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Phase when the reset asserts
     - ``rst_core_n``
     - ``rst_reg_n``
   * - Request (``reg_req`` high, no ``reg_ack`` yet)
     - The core side does not acknowledge in reset, and ``reg_ack`` rises at
       most at the first ``clk_reg`` edge of the reset, for an access that the
       core completed before it. Otherwise, after the reset the request, still
       high, is performed, so a read returns post-reset data and a write is
       applied after the reset. A write that had already been applied is applied
       again with the same data.
     - ``reg_ack`` stays 0 and the request level drops. The access is abandoned
       and may have been applied, and no other access is. The master repeats
       it.
   * - Acknowledge (``reg_ack`` high)
     - ``reg_ack`` and ``reg_rdata`` stay as they are until the master drops
       ``reg_req``, and the access has completed. If the core leaves reset while
       ``reg_req`` is still high, the core performs the access again, which is
       harmless because writes are idempotent and reads have no side effect.
     - ``reg_ack`` = 0 and ``reg_rdata`` = 0 at once. The access has completed.
   * - Release (``reg_req`` low, ``reg_ack`` still high)
     - ``reg_ack`` falls as usual.
     - ``reg_ack`` = 0 at once.
   * - Idle
     - An access in the first cycle after the release waits for the core side
       and is performed after it leaves reset.
     - An access in the first cycle after the release is performed normally.

Test
----

Scan
~~~~

Every flip-flop outside the TAP is a scan flip-flop. The TAP holds the test mode
during scan, so it is left out of the chains and tested through its own protocol.
Clock gates are ``sg13g2_slgcp_1`` behind ``rake_clock_gate``, with the test
enable on ``scan_en``. Each partition has six chains and the top six more, 30
top-level chain ports, with lengths within 2% at each level. Chains are stitched
by placement, and every step of a chain from one clock tree to another, in either
direction, gets a lockup latch clocked by the launching tree. A synchronizer's
first stage never ends a chain. ``scan_out`` is tied 0 in the RTL and stitched by
the flow.

TAP
~~~

The TAP follows IEEE 1149.1 on ``tck`` and ``trst_n``, with a 4-bit IR whose
capture value is 0001. ``tap_tdo`` changes on the falling edge of ``tck`` and is 0
outside the shift states.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Instruction
     - Code
     - Data register and effect
   * - IDCODE
     - 0001
     - 32 bits, 0x1A52_E001 (version 1, part 0xA52E, manufacturer field 0 until
       integration assigns one, bit 0 = 1)
   * - SCAN_MODE
     - 0100
     - bypass. ``test_mode`` = 1, ``bist_mode`` request = 0
   * - MBIST_RUN
     - 0101
     - bypass. ``bist_mode`` request = 1, ``test_mode`` = 0
   * - MBIST_STATUS
     - 0110
     - 22 bits: [0] done, [1] pass, [21:2] fail map with macro ``5 p + k``
       (``k``: 0 and 1 sample rings, 2 branch ring, 3 and 4 coefficient stores).
       Modes unchanged.
   * - BYPASS
     - 1111 and every other code
     - 1 bit. Both mode bits 0

The mode register (two bits, ``tck`` domain, never scanned) is loaded at
Update-IR and cleared by ``trst_n`` and in Test-Logic-Reset, so five ``tap_tms``
ones leave any test mode (design review S6). After leaving a test mode the
system must pulse ``rst_core_n``, because scan leaves every core flip-flop and
BIST every macro in an arbitrary state. After scan it must pulse ``rst_reg_n``
as well, because the register port's ``clk_reg`` flip-flops are in a top chain
and a request bit shifted in as 1 would start an access. The ``done`` bit crosses into ``tck``
through a synchronizer, and pass and the map are stable once done is seen.

Memory BIST
~~~~~~~~~~~

When ``bist_mode`` rises, every collar switches its macros into BIST and the
controller then runs March C- on all 20 macros at once:

``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``

over addresses 0 to 511 on port A of every macro, the 256-word macros ignoring
addresses 256 and above, and then once more on port B of the two-port macro.
Each run is 10 x 512 = 5,120 operations, so BIST takes about 10,300 cycles
(89 µs). The commands (valid, write, address, data background, port B) reach the
four partitions through pipeline registers in the same cycle. Each collar compares
every read in the cycle after the macro output register and keeps a sticky fail
bit per macro. No read data crosses the die. At the end the controller sets done,
and pass when no fail bit is set.

.. list-table:: Collar switching
   :header-rows: 1
   :widths: 15 85

   * - Step
     - Action
   * - Entry
     - On ``bist_mode`` rising, the functional side stops and the collar waits
       until the lattice engine has finished its lattices in flight and the
       initialization pass has ended, so that the coefficient macros are idle.
       It then holds every ``MEN`` and ``BIST_MEN`` low for a cycle, raises
       ``BIST_EN``, and raises ``bist_ack`` two cycles later. ``bist_ack``
       rises 7 cycles after ``bist_mode`` with the engine idle, at most 82
       cycles after it in traffic with two multipliers and at most 67 with
       three, and after the initialization pass when that runs. The controller
       starts when all four partitions have acknowledged.
   * - Exit
     - On ``bist_mode`` falling, after the command pipeline has drained, the
       enables go low, one cycle later ``BIST_EN`` = 0, two cycles after that
       ``bist_ack`` = 0.

The sequence keeps every access at least one cycle away from each change of
``BIST_EN``, as the macros require (design review R5). While ``bist_mode`` is set
the schedule stops, ``fng_ready`` and ``sym_valid`` are 0 and samples are dropped.
At the partition, ``out_valid`` may stay 1 for the first two cycles of
``bist_mode``. The output FIFO is then emptied, and ``out_valid`` stays 0 until
``rst_n``.
After BIST the core stays halted until ``rst_core_n``, whose initialization pass
rewrites the coefficient store. A core reset during BIST aborts it with done = 0.

Reference model
---------------

The Python model in model/ follows this specification bit for bit at the level of
symbol periods. rake_model.py holds the chip timer, field schedule, finger unit
with its header checks, register block, despreader, finger table with staging,
pending and reseed, and the combiner. lattice.py holds the arithmetic, the
reciprocal and one lattice visit. traffic.py generates the sector's signal. The
model processes a whole period at its strobe, which is exact because the chips a
period reads are written before its strobe and no later write touches them. The
merger is modelled as one symbol stream per user, since the order across users is
free. Timing inside a period is not modelled, so ``stat_cycles`` and the FIFO
drop rule are left to the bench (the model's FIFO class states the drop rule
alone). The model rejects stimulus that would make the result depend on timing
inside a period, namely a finger update arriving in the period in which its
lattice's reseed visit reads the staging area.

Its self-checks run with ``python3 -m pytest model``.

Test vectors
------------

tools/gen_cases.py writes the bench's stimulus and expected symbols into
tests/cases/NAME/, deterministically from fixed seeds, by running the model on
traffic from the signal generator. Users send QPSK symbols spread by their OVSF
code, the carrier scrambling code and ``j^i``, through three paths each at delays
0 to 47 chips with gains from a half-wavelength array of eight antennas, plus
noise, quantized to int8. Midamble chips are random QPSK and the guard is silent.
Every finger update carries the path's delay and gains scaled as in section
Finger updates, except in the fullscale case, whose updates carry 40 times those
gains, saturated.

Cycles count rising ``clk_core`` edges from the release of ``rst_core_n``.
Updates and register writes in traffic are offered between 60 and 700 cycles after
a strobe and before the timer starts at least 2,500 cycles ahead of it, so they
take effect at the next strobe even with the link held off for several hundred
cycles. The staging case is the exception. Its sweep offers two updates to one
lattice back to back, each pair closer to its strobe than the one before, and
each pair may end in one of three outcomes. The strobe can find the first update
pending and the second not yet in its staging writes, and the first takes effect
there. It can find both staged, and the second does. Or it can meet the second
update's staging writes, and then neither moves and the second takes effect at
the next strobe. symbols.hex gives the last outcome for every pair, and two more
files give the others. The reseed case runs the same sweep on lattices that still
carry the reseed flag of their start-up update, because each slot is enabled only
at its pair's strobe. There the second update takes effect at the strobe if its
staging writes have begun, which symbols.hex gives, and otherwise the first
takes effect there and the second at the next strobe, which symbols_first.hex
gives.

.. list-table:: Files of a case
   :header-rows: 1
   :widths: 16 84

   * - File
     - Line after the two comment lines
   * - samples.hex
     - ``cycle {first,carrier} smp_data``: drive the word with ``smp_valid`` in
       exactly that cycle
   * - fingers.hex
     - ``cycle fng_data``: offer each word from that cycle on, in file order,
       nine words per update
   * - registers.hex
     - ``cycle op address data``: start each access from that cycle on, in file
       order. Op 1 writes, op 0 reads and compares with data
   * - symbols.hex
     - ``period sym_user sym_data``: each user's symbols must arrive in file
       order, users interleave freely
   * - symbols_first.hex, symbols_second.hex
     - staging and reseed cases only (reseed has no symbols_second.hex), as
       symbols.hex, with the first or the second update of every pair taking
       effect at the pair's strobe. Each user's symbols must match one of the
       case's files
   * - run.hex
     - timer start cycle, end cycle, and the number of symbols, sample words,
       finger words and register accesses, one per line

All values are hexadecimal. Each file's first line says that it is generated and
how, and its second line gives the format. The bench runs a case until the end
cycle and then checks that every expected symbol has arrived and no other.

.. list-table:: Cases
   :header-rows: 1
   :widths: 12 46 12 10 10 10

   * - Case
     - Contents
     - Cycles
     - Symbols
     - Updates
     - Size
   * - workload
     - all 48 slots on three carriers, three fingers each, one data field
       (22 periods at full load)
     - 47,540
     - 1,056
     - 144
     - 112 kB
   * - slots
     - second data field of one slot, the guard, the first field of the next
       slot, then silence from chip 768 on, with fingers at delays 0 and 47 in
       every partition
     - 75,660
     - 352
     - 24
     - 124 kB
   * - fingers
     - start-up with path phases in all four quadrants, updates to adapted
       lattices that turn the path by 90, 180 and 270 degrees, a moved delay, a
       finger switched off and on, a user starting in mid-field, updates to a
       disabled slot
     - 42,640
     - 192
     - 37
     - 80 kB
   * - traffic
     - register writes in traffic (forgetting exponent, a slot paused and
       resumed, status clears), a burst of 24 updates in descending order, an
       update to a paused slot, two updates to one lattice before a strobe,
       sample words at varying offsets within the chip
     - 42,740
     - 261
     - 63
     - 88 kB
   * - headers
     - invalid headers (slot 48 and 63, finger 3, delay 48 and 63) whose gain
       words look like headers, among valid updates, sample words before the
       timer and on carrier 3, slots disabled after period 10
     - 20,840
     - 42
     - 22
     - 48 kB
   * - energies
     - eight slots with forgetting exponents 1 to 3, so that branch and error
       energies fall to a few times 2^13 and the reciprocal sees exponents
       13 to 19
     - 23,820
     - 72
     - 24
     - 52 kB
   * - fullscale
     - eight users at three times the usual amplitude, with forgetting
       exponents 3, 6 and 9, reseeded at every other strobe by updates whose
       gains are 40 times the estimate, so that the error energy ``J`` is
       updated with errors of 3,000 to 11,000 and reaches 2^26 to 2^28, with
       carries out of bit 25 of the energy adder
     - 19,500
     - 48
     - 96
     - 56 kB
   * - staging
     - 36 slots, nine in each partition, and one pair of updates to one of
       their lattices at each of nine strobes, one pair for each partition,
       with the pairs' last words at 36 consecutive offsets from 23 cycles
       before the strobe to 12 after it. The first update of a pair moves the
       delay by five chips and turns the gains by 90 degrees, and the second
       restores them
     - 33,920
     - 504
     - 180
     - 116 kB
   * - reseed
     - the staging sweep, with the last words from 20 cycles before the strobe
       to 15 after it, on 36 slots that are enabled four at a time at strobes 4
       to 12, so that every swept lattice still carries the reseed flag of its
       start-up update, which has a third delay and gains
     - 28,100
     - 252
     - 180
     - 96 kB

Regenerate the cases with ``python3 tools/gen_cases.py`` after any change of the
model.

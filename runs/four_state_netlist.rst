Four-state run on the partition netlist: cause of the unknown symbols
=====================================================================

The project's four-state run (``tools/four_state_sim.sh``) starts every
register without a reset at X and fails when an output, or ``sym_data``
while ``sym_valid`` is high, is unknown after reset. It passes on RTL. On
the fourth partition build's netlist, synthesized or final, under the top's
RTL, it fails on the first two symbols::

    FAIL 58790.0 ns: symbol with sym_valid is 000000000000000000000000xxxxxxxx
    FAIL 71289.0 ns: symbol with sym_valid is 000000000000000000000000xxxxxxxx
    FOUR-STATE FAIL: 2 unknown values

A first guess was wrong
-----------------------

The unknown value had been traced back as far as a multiplier's shift select,
which reads a ``gain_shift`` slot that no finger update has written yet. We
gave ``gain_shift`` an asynchronous reset, resynthesized the partition
(54,287 logic cells) and ran the check on that netlist: it failed on the same
two symbols. The RTL change was dropped and is not in the repository.

Where the netlist leaves the RTL
--------------------------------

Both simulations dumped every register of ``u_partition_0`` for the whole
run, and the two were compared at each falling clock edge. Until
58,203.74 ns no register is unknown in the netlist and known in the RTL.
At that edge the lattice engine's first coefficient word takes 0 in the RTL
and X in the netlist (bit 15, ``u_lattice_engine.acc_source[527]``, which is
``coef[0]`` inside the concatenated operand source)::

    time (ns)   RTL coef[0][15]   netlist acc_source[527]   read_q[15]   kind
    58190.72    x                 x                         x            ReadZero next
    58199.40    x                 x                         x
    58208.08    0                 x                         x
    58216.76    0                 x                         x

From there the unknown spreads to the energies, the first multiplier, the
scalar unit, the lattice results and the finger results, and reaches
``sym_data[7:0]`` through the combiner's product and sum.

The first visit of a lattice is a reseed, and the coefficient store answers
its reads with zeros (``ReadZero``) without reading the macro. The store's
read register ``read_q`` therefore still holds the macro output, which no
read has set since reset, because the initialization pass only writes. The
RTL's ``case`` on the read kind selects 0 and drops ``read_q``. In the mapped
logic that selection is merged with the 0x8000 test of the negation, and bit
15 of ``read_q`` meets itself again::

    _35473_ = a21oi(_34590_ = 0, _35472_, read_q[15])   = !read_q[15]
    _35474_ = a21oi(read_q[15], 1, _35473_)             = !(q | !q) = 0

The result is 0 for either value of ``read_q[15]``, but a four-state
simulator gives X for an unknown one. The chip loads 0, so this is
pessimism of the gate simulation, and signoff's gate runs from random starts
pass on the same netlist. With only the two coefficient macros' output
registers set to 0 at 100 ns in every partition, the unchanged netlist
passes the check and no register diverges from the RTL up to 83 us.

The fix
-------

No reset helps, because ``read_q`` reloads the macro's output on every
cycle. The initialization pass instead ends with a read of word 0 in place
of the write of word 511, which the specification leaves unused, so the
macro output is known before the engine's first access and the pass keeps
its length::

    -        mem_write <= 1'b1;
    +        mem_write <= init_addr != 9'd511;
    ...
    -        mem_addr <= init_addr;
    +        mem_addr <= (init_addr == 9'd511) ? 9'd0 : init_addr;

On a partition synthesized from the patched RTL (54,615 cells, 8,077 flops)
the four-state run passed on both symbols, and the RTL four-state run and
the partition unit bench passed.

The change is in the RTL since ``411fde2``. It reached the routed partition
as a functional ECO on the fifth build's second timing round, which sign-off
proves equal to the RTL (run record *Partition, functional ECO: the
initialization pass ends with a read of word 0*). On the final netlists
(the ninth top's and the ``eco_init`` partition's, written by
``tools/odb_to_verilog.tcl``) the run now passes, with the same bench and
no change to the check::

    fng_ready after 515 cycles
    symbols seen 2
    FOUR-STATE PASS: outputs known from reset on for 6 periods

(``make -j2 -f flow/own_checks.mk own-checks DFT_WORK=build/dft15`` at
``71bd249``), and the item is no longer listed in ``signoff/pending``.

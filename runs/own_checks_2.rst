Own checks on the second build of both levels
=============================================

The project's own checks ran on the final databases of
``partition_build_2.rst`` (the partition's first ECO round) and
``top_route_5.rst`` (the top's final build), with sign-off's netlists and
extraction of those runs, at the commit of ``00679ca``.

Layout checks (``make -f flow/own_checks.mk own-checks-layout -k``)
-------------------------------------------------------------------

Flat timing of the top with its four partitions fails::

                       setup at slow (ns)                      hold at slow (ns)                     hold at fast (ns)
    mode            WNS          TNS  fails  boundary       WNS        TNS  fails  boundary       WNS        TNS  fails  boundary
    func         -1.090      -63.938    141    -0.700    -1.190    -23.432     52    -0.978    -0.671    -23.780     67    -0.671
    shift         0.266        0.000      0     1.715    -1.965    -94.334     84    -0.978    -0.935    -56.231     99    -0.671
    capture      -1.090      -63.938    141    -0.700    -1.190    -20.558     44    -0.978    -0.671    -20.386     59    -0.671
    bist         -1.090      -63.938    141    -0.700    -1.190    -23.432     52    -0.978    -0.671    -23.780     67    -0.671
    FAIL flat_timing: setup WNS -1.090 ns, hold WNS -1.965 ns over 4 modes

It no longer counts drivers without parasitics: the tree builder's dummy
loads are passed over as outputs that drive no load (``8d7d0e3``), and the
check still fails on its bad input, half of the partition's SPEF dropped
(``make -f flow/own_checks.mk check-flat-timing-bad-final``: 121,842
drivers without parasitics).

The worst setup path is the partition's own (``row_q[64]`` into the scalar
unit, -1.09 ns flat against -0.996 ns in the partition's sign-off). The
worst boundary hold path runs from the BIST controller's ``command_out[13]``
into ``u_partition_0``'s collar (``command_valid``), -0.978 ns at the slow
corner and -0.671 ns at the fast one, which the top's sign-off, timed with
the partition's Liberty views, does not see. Those views are written with
the functional constraints, which hold ``bist_mode`` at 0, and in them the
``bist_valid`` and ``bist_mode`` pins carry no timing arc at all, so the
top cannot check them. The views need constraints that leave the test and
BIST inputs free; this is open. The worst shift hold path (-1.965 ns at the
slow corner) is at the top, from the register block's configuration into a
chain output.

Static IR with BIST on all 20 macros passes (589.4 mW with four
partitions)::

    rake_partition fed as u_partition_0 VDD     2.67 mV   0.22%  (limit 9.6 mV)
    rake_partition fed as u_partition_0 VSS     7.08 mV   0.59%  (limit 9.6 mV)
    rake_partition fed as u_partition_1 VDD     6.71 mV   0.56%  (limit 9.6 mV)
    rake_top                     VDD     7.55 mV   0.63%  (limit 9.6 mV)
    rake_top                     VSS     8.63 mV   0.72%  (limit 9.6 mV)
    PASS ir_bist: every rail of both levels within 9.6 mV

The physical check now reads sign-off's slow-corner extraction of each
level. It passes the top and fails the partition on utilization::

    PASS  aspect                 1.491:1 (die 2270.88 by 1523.34 um, target 1.5:1 within 2%)
    FAIL  utilization            56.5% (cells 1271582 um2, macros 637216 um2, core 3377565 um2; 53% within 3 points)
    PASS  clock_tree             clk_core mean 3.118 ns, 2.706 to 3.469 ns over 7635 registers, skew 0.763 ns
    PASS  aspect                 1.298:1 (die 4622.08 by 3560.76 um, target 1.3:1 within 2%)
    PASS  channels               4 partitions, u_partition_0-u_partition_1 39.84, u_partition_2-u_partition_3 39.84 um (at most 40 um)
    PASS  clock_tree             clk_core mean 1.714 ns, 1.249 to 1.800 ns over 3334 registers, skew 0.551 ns (mean at most 2.0 ns)
    PASS  symbol_budget          worst sym_data[2] at 2.204 ns from the clk_core pin (budget 2.777 ns); output slice clocked at 1.250 to 1.277 ns

The partition's cells grew from 1.23 to 1.27 mm2 with the heavier
estimates, the 20% slew and capacitance margins and the ECO's buffers, and
its final utilization (56.5%) is half a point past the band of 53% within
3 points; it was 52% placed.

Netlist checks (``make -f flow/own_checks.mk own-checks``)
----------------------------------------------------------

On RTL and on the final netlists: the four-state run keeps every control
output known from reset on, BIST through the TAP passes on clean macros
(fail map ``00000``) and reports the faulty one (``04000``), and the
partition's six chains shift (1,272 and 1,273 registers), the top's 30
chains shift through both final netlists, entered through the TAP, and on
those netlists the four-state run passes and clean BIST through the TAP
passes (fail map ``00000``), and the run with a faulty macro reports it
(fail map ``04000``). The whole target passed (exit 0).

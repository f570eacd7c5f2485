Top on the keep-in abstract: four trials and the final build
=============================================================

The top was built again against the partition's keep-in abstract
(``partition_build_2.rst``), on 4 threads. Four trials ran from synthesis
or from the tree stage while the partition was still being routed, timed
with the freeze run's routed partition views and merged with its GDS, so
their layouts are not sign-off material; they found the causes below. The
final build then ran from the tree stage on the second partition's routed
views and GDS.

Every trial's global route had no overflow with the keep-in abstract, whose
box leaves 54 um of the 40 um channels and the partitions' margins free
(the full-outline abstract of ``top_route_4.rst`` had failed on congestion).
Each trial took about 35 minutes from the tree stage to GDS, 25 of them in
the detailed route.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - after the tree stage: setup / hold (ns)
     - routed, flow's extraction: setup WNS, TNS / hold (ns)
     - worst path and cause found
   * - 1 (``bbb5182``)
     - keep-in abstract, estimates at sign-off's wire load, shift hold
       exceptions lifted for repair
     - -0.516 / +0.009
     - -1.35, -32.5 / -0.29
     - ``sym_ready`` to ``sym_valid``: the slice's enable cone 800 um west
       of the ports and back; hold from ``scan_in[23]`` into
       ``u_partition_3`` on TopMetal1, faster than its estimate
   * - 2 (``8d7d0e3``)
     - placement sees ``sym_ready`` 1.4 ns later; ``scan_in`` hold
       repaired 0.3 ns early
     - -0.505 / +0.150
     - -1.17, -36.2 / +0.01
     - ``sym_ready`` to ``sym_data[3]``: each slice flip-flop's data mux
       left near the merger, 1 mm west, by the tree stage's move of the
       flip-flops to the ports (a mux2_2 driving 0.28 pF)
   * - 3 (``c7f3301``)
     - data muxes moved with their flip-flops, the buffers on their inputs
       taken out for the tree stage's repair
     - -0.518 / +0.150
     - -1.08, -20.2 / +0.01
     - ``sym_ready`` to ``sym_data[0]``: a hold delay cell at the root of
       the rebuilt enable tree, driving 0.19 pF, after the only setup pass
   * - 4 (``3297eb1`` less its ``sym_ready`` margin)
     - a second setup pass after hold repair, hold buffers kept, then hold
       again
     - -0.505 / +0.150
     - -0.73, -8.7 / +0.03
     - ``sym_ready`` to ``sym_data[0]``: three delay cells (2.1 ns at the
       slow corner) and three levels of ``buf_1`` in the enable tree

In every trial the tree stage's setup repair stopped on ``scan_out[10]``
at -1.21 ns: the freeze partition's ``scan_out[1]`` arrived 4.97 ns after
its clock pin. That cause is the partition's, and its ECO now repairs the
chain outputs for the top's budget.

The final build adds a hold margin of 0.05 ns in place of 0.15 ns on
``sym_ready`` (``3297eb1``), whose cells stand beside its port.

Final build
-----------

With the second partition's routed views (its ECO round) the top ran again
from the tree stage on the placement of the second trial (4 threads, 35
minutes to GDS). The tree stage moved 210 slice cells to the ports and 36
data cells to their flip-flops, took out 24 enable buffers, and put in 855
hold buffers; its repair ended at +0.098 ns of setup and +0.112 ns of hold,
the first top whose tree stage met both on its estimates. The global route
had no overflow (TopMetal1 4.8% used), and the detailed route went from
9,649 violations to none, with antenna rounds of 130 and 98 diodes.

The flow's final report reads -0.33 ns of setup (TNS -6.8 ns, ``sym_ready``
to ``sym_user[5]``) and -0.05 ns of hold (``scan_in[11]`` into
``u_partition_1``). The mean ``clk_core`` arrival is 1.645 ns at the slow
corner, and the output slice is clocked 0.43 to 0.45 ns ahead of it.

.. image:: top_routed_5.png

The routed top (the flow's final-report image, scaled down): four
partitions, the spine between them with the top's logic, the slice at the
east end of the spine.

Sign-off run
------------

The RTL and the synthesized netlist are those of ``top_route_4.rst``
(``1_2_yosys.v`` has the same SHA-256), so the run left out the checks that
read only them (bench, coverage, mutants, gatesim, rtl), which passed there.
DRC runs on its own (below). ``signoff run signoff/rake_top.toml --record
--only lock,design,size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals``
(6 jobs, 9 minutes, configuration of ``3297eb1``)::

    PASS  lock, size, design, structure, equiv, antenna, placement, grid, crossings, parasitics,
          corners, clocks, constrained, exceptions, sdc, routing, power (443.2 mW), ir
    FAIL  macros, lvs  pending/*: nothing fails under the pending rows rake_top:macros and rake_top:lvs
    OPEN  slack        setup/func/slow_1p08V_125C: -0.43688 ns, sym_ready to u_output_slice.sym_user[5]$_DFFE_PP_/D;
                       28 of 8051 endpoints miss, by 9.639 ns in all
                       hold/func/fast_1p32V_m40C: -0.049436 ns, scan_in[11] to u_partition_1/scan_in[5]; 3 endpoints
                       output_hold/shift/fast_1p32V_m40C: -0.000926 ns, u_output_slice.sym_data[11]$_DFFE_PP_/Q to sym_data[11]
    OPEN  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst partition_diode_1428/A 3.497 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 23 pins over; worst hold10564/X 538.1 fF (at most 300)
    OPEN  levels       rake_partition: build/signoff/rake_partition/report.json says FAIL
    ERROR goals        bench_symbol_cycles: this run measured no figure bench_symbol_cycles (the bench was left out)
    SIGNOFF FAIL rake_top (not signed off): 18 passed

The macros and LVS checks themselves pass: the keep-in box cured the 22
faults at the partitions' edges and the LEF difference, and LVS now finds
the partition clean from its own run. Their pending rows were removed after
the run. The shift-mode hold misses of ``top_route_4.rst`` (-0.244 ns over
48 endpoints) are gone but for 1 ps on ``sym_data[11]``, and so are the
output setup misses on the chain outputs (-0.690 ns).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``top_route_4.rst``
     - this run
   * - setup WNS (ns), endpoints
     - -0.705, 11 (and -0.690 output setup, 8)
     - -0.437, 28
   * - hold WNS (ns), fast corner
     - -0.048
     - -0.049
   * - hold WNS (ns), shift
     - -0.244 (48 endpoints)
     - -0.001 (output hold, 1 endpoint)
   * - slew / capacitance pins over, slow corner
     - 22 / 41
     - 4 / 23
   * - LVS faults at the partitions' edges
     - 22
     - 0
   * - power (mW)
     - 436.65
     - 443.22

What remains at the top is the ``sym_ready`` window: the input has 65% of
the period outside and a minimum of 0, and the slice is clocked 0.45 ns
ahead of the mean to keep the outputs in their window, so hold repair pads
the input through delay cells that cost about twice their fast-corner delay
at the slow corner. The enable tree is still built of ``buf_1`` fanout
buffers behind those cells.

Whole-chip DRC
--------------

``signoff run signoff/rake_top.toml --only drc -j 4 --out build/signoff_top_drc``
started on the final GDS at the same time as the run above and ended after
6,098 s::

    OPEN  drc          2 of 3 items passed, 6098 s
            error run: klayout exited with -9: no output; see .../drc/extra4.log
            note: density was not checked

The kernel log shows the cause, for this run and for the earlier top's
alike: the out-of-memory killer stopped five klayout processes of the extra
rules, each holding 13 to 24 GB (the last 24.2 GB), while the machine's
47 GB were shared with the flat timing check, the netlist simulations and
CI. It was no time-out, so patience does not help. The top's DRC has to run
alone, one deck at a time (``-j 1``), early in a session; it is still open.

A second DRC run alone on the machine (``--only drc -j 1 --out
build/signoff_top_drc1``, configuration of ``35df034``), started after all
other runs had ended, finished in 5,518 s at about 5 GB::

    OPEN  drc          3 of 4 items passed, 5518 s
            fail rule/Slt.c.TM2: 10 of 'Max. TopMetal2 width without requiring a slit = 30.00' at
                 (424.24, 1780.38) in rake_top, (640.24, 1780.38) in rake_top, (1108.24, 1780.38) in rake_top and 7 more
            note: black boxes, not checked inside: rake_partition (passed in build/signoff/rake_partition/report.json)
            note: density was not checked

So the whole chip's DRC is judged for the first time. Its only misses are
the top's TopMetal2 supply trunks, 90 and 130 um wide, against the 30 um
beyond which the kit asks for slits. The trunks have to be slit or split
into straps of 30 um or less, which changes the top's power grid and is
open.

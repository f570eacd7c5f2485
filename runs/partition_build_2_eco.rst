Partition, second build: ECO rounds on estimates under sign-off's extraction
============================================================================

The ECO round of the second build (``partition_build_2.rst``) was run again
from the same routed database and the same sign-off extraction, 8 threads,
with the ECO script of ``b71bc73``. Nothing before the round changed.

Cause
-----

The second build's worst sign-off path, ``row_q[64]`` into the scalar
unit's ``gain_in[14]`` (-0.996 ns), spent 6 ns of its 9 ns in wire:

::

     6  233.6901    1.4711    1.3182    4.5945 ^ u_lattice_engine.u_schedule.g_two.row_q[64]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2  208.5382    0.1995    0.6599    5.2544 ^ wire42938/X (sg13g2_buf_8)
     3  244.6698    0.7794    0.7837    6.0381 ^ place35723/X (sg13g2_buf_2)
     9  506.1288    3.1856    2.3264    8.3646 ^ fanout45524/X (sg13g2_buf_1)

``fanout45524`` is a buffer that the first ECO round added. Its nine loads
spread over 550 by 850 um, and it drove 0.5 pF once routed. The round had
read sign-off's SPEF and nothing else, so every net that it added or
changed had no parasitics at all and was timed as if it had no wire. That is
also why the 46 slew and 28 capacitance misses sat mostly on the round's own
buffers, and why a second round only moved the miss to another bundle of the
same broadcast.

Two smaller causes came out of the electrical report:

- 115 tie cells of macro inputs stood more than 50 um from their only pin,
  up to 680 um. The branch ring's ``B_BM[0]`` hung on a tie cell 600 um
  away, which gave it 0.526 ns of slew at the typical corner (at most 0.476)
  and 0.464 ns at the fast one (at most 0.38).
- The top's views were written under the functional mode, with
  ``bist_mode`` held at 0, so the BIST command inputs had no arcs.

Fix
---

- The round now estimates every net from placement first and reads the
  SPEF over it (``eco_repair.tcl``). The SPEF replaces the estimate of every
  net that it names, and the nets that the repair adds or changes keep a
  placement estimate with sign-off's wire load (``layer_rc.tcl``). The
  estimator stops with EST-0104 if cells are removed after it has run, so
  the fillers are removed and the ties moved before the parasitics are
  loaded.
- Each tie cell with a single load more than 50 um away moves onto that pin
  and is legalized with the repair's new cells.
- The views are written from ``rake_partition.views.sdc`` (the flow's
  constraints with ``bist_mode`` free as well), each from sign-off's
  extraction of its own corner.

A trial on the first round's database showed the effect before the round
ran: with the estimates under the SPEF, ``repair_design`` alone took setup
from -1.00 to +0.19 ns.

Round
-----

The round took 25 minutes at 7.2 GB, and the final report 5 minutes.

- ``repair_design`` fixed 16 slew, 64 fanout and 62 capacitance violations
  with 126 buffers and 12 resized cells;
- setup repair, with 0.05 ns of margin, met every endpoint but the chain
  output ``scan_out[3]`` against the ECO's budget (-0.005 ns);
- 4 hold buffers met hold (+0.054 ns at the end of the repair);
- 115 tie cells moved, 78,275 unchanged cells were locked for
  legalization, and 2,302 of the 2,477 changed nets were routed again. The
  router ended with no violation after two antenna rounds (25 nets, then 5).

.. list-table::
   :header-rows: 1

   * - figure
     - first round of the second build
     - this round
   * - flow's final report: setup WNS (ns)
     - -0.304
     - +0.611
   * - flow's final report: hold WNS (ns)
     - +0.048
     - -0.005
   * - views' own timing on sign-off's extraction, slow: setup (ns)
     - not measured
     - +0.340
   * - views' own timing, fast: hold (ns)
     - not measured
     - +0.027

The routed LEF is again byte for byte the placed abstract's. The
``bist_valid`` pin of the slow view now has setup and hold arcs.

.. image:: partition_routed_build2_eco.png

.. image:: partition_congestion_build2_eco.png

Sign-off run
------------

The full run (``signoff run signoff/rake_partition.toml -j 8 --record``, 59
minutes, configuration of ``b71bc73`` with the partition's pending rows
removed) read this round's database and GDS::

    PASS  lock, design, size, structure, placement, equiv, grid, crossings, lvs, power, parasitics,
          corners, slack, bench, ir, antenna, exceptions, sdc, macros, gatesim, coverage, routing,
          rtl, mutants, drc
    FAIL  electrical   slew/func/slow_1p08V_125C: 13 pins over; worst ANTENNA_226/A 2.596 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 8 pins over; worst fanout45548/X 398.9 fF (at most 300)
                       capacitance/func/typ_1p20V_25C: 3 pins over; worst fanout45548/X 357.4 fF (at most 300)
                       capacitance/func/fast_1p32V_m40C: 2 pins over; worst fanout45534/X 316 fF (at most 300)
    SIGNOFF FAIL rake_partition (not signed off): 27 passed; failed: electrical

Setup and hold now pass in all four modes at all three corners, and the
branch ring's slew is gone with its tie cell. What remains are 13 slew and
8 capacitance pins, on nets that this round added or changed and that came
out longer once routed than their placement estimate.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - first round of the second build (``partition_build_2.rst``)
     - this round
   * - setup WNS (ns), failing endpoints
     - -0.996, 15
     - met
   * - hold
     - met (+0.036 ns)
     - met
   * - slew / capacitance pins over, slow corner
     - 46 / 28
     - 13 / 8
   * - macro pin slew over, typical and fast corners
     - 1 (``B_BM[0]``)
     - 0
   * - checks passed
     - 25
     - 27

Rebuild, second and third rounds
--------------------------------

On a new machine the partition was built again from synthesis with the
back end of ``a677946`` (8 threads). Every stage repeated the figures above
to the digit: placement, the tree stage (-0.088 / +0.048 ns), the routers'
violation counts and diodes, and the first round (115 ties moved, 126
buffers, 4 hold buffers). Wall times were longer beside the top's runs and
a CI run: global route 46 minutes, detailed route with antenna rounds and
fill 90 minutes, the first round 59 minutes.

Two more rounds ran, each from the previous one's database and sign-off's
extraction of it:

.. list-table::
   :header-rows: 1

   * - round
     - before, on sign-off's extraction: setup / hold (ns)
     - repair
     - nets routed again
     - wall time
   * - ``eco2`` (slew and capacitance margin 20%)
     - +0.269 / +0.020
     - 20 buffers and 6 resized cells for 9 slew, 13 fanout and 51
       capacitance violations; one cell sized up for ``gain_in[14]``
       (-0.153 ns after the slew repair's buffers); no hold buffer
     - 326 of 346 changed; two antenna rounds (7 and 1 diodes)
     - 48 min
   * - ``eco3`` (margin 30%), final
     - +0.129 / +0.020
     - 98 buffers and 17 resized cells for 41 slew, 2 fanout and 140
       capacitance violations
     - 1,863 of 1,961 changed; one antenna round (17 diodes)
     - 44 min

The second round's final report read +0.610 ns of setup and -0.004 ns of
hold on the flow's own extraction. Sign-off's reading of the second round,
in the earlier session's build of the same database (``--only
parasitics,slack,electrical,clocks,antenna``), passed slack (setup +0.129,
hold +0.020 ns) and left 1 slew pin (``u_branch_ring.u_macro/B_BIST_DIN[1]``,
0.602 ns against 0.595) and 4 capacitance pins (worst ``place32183/X``,
632 fF against 600) over. A full run of it in this session was stopped
after 80 minutes, with 11 checks passed, when the third round's reading
came in.

Sign-off's reading of the third round (``signoff run ... --only
parasitics,slack,electrical,clocks,antenna -j 4``, 9 minutes)::

    PASS  antenna      1 of 1 items passed, 115 s
    PASS  parasitics   3 of 3 items passed, 524 s
    PASS  electrical   37 of 37 items passed, 525 s
    PASS  slack        78 of 78 items passed, 526 s

so the third round is the partition's final database. Its final report read
+0.609 ns of setup and -0.005 ns of hold on the flow's own extraction.

.. image:: partition_routed_build2_eco3.png

.. image:: partition_congestion_build2_eco3.png

.. image:: partition_routed_build2_eco2.png

.. image:: partition_congestion_build2_eco2.png

The full run on the third round (``signoff run signoff/rake_partition.toml
-j 8 --record``, flow of ``15c7903``, beside the top's third ECO round) had
passed 12 checks after 53 minutes, with none failed, and had not finished
when the session ended::

    PASS  lock, design, size, structure, placement, antenna, grid, crossings,
          bench, equiv, coverage, routing

That run's LVS, DRC, gatesim, mutants, rtl, power, IR and timing checks had
no result. The next session ran it again from the same database and the same
flow, with the lock of ``323c0dc`` (``signoff run signoff/rake_partition.toml
-j 8 --record``, 131 minutes beside other runs), and it passed whole::

    PASS  lvs          12 of 12 items passed, 3622 s
    PASS  slack        78 of 78 items passed, 4168 s
    PASS  ir           2 of 2 items passed, 5331 s
    PASS  gatesim      18 of 18 items passed, 5510 s
    PASS  rtl          7 of 7 items passed, 5552 s
    PASS  mutants      2 of 2 items passed, 6236 s
    PASS  drc          3 of 3 items passed, 7835 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS rake_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures (setup +0.495 ns, hold +0.020 ns, 102.1 mW, 1.275 mm² of
cells) are in ``runs/signoff.csv``. The bench took 43 s in all, over its
40 s, with the machine loaded by five other jobs.

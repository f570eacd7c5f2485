CI time on six cores
====================

CI runs ``.ci/run``, which installs its packages and calls
``make test NUM_CORES=6``: the model's self-checks, the function checks of
both levels through ``signoff``, and the partition flow with the early
sign-off of both levels and the floorplan and scan check. We timed it twice,
each time in a fresh clone with an empty HOME and pinned to cores 9 to 14
(``env HOME= taskset -c 9-14 /usr/bin/time -v .ci/run``): before, at
``323c0dc``, whose CI is that of ``cc80930``, and after, at ``f48fe23``.
Stage times come from the flow's logs and check times from signoff. The
overlap of the runs comes from a sample of the process tree every 5 seconds.

Other routing, DRC and simulation jobs ran on the machine all the while
(load average 12 to 25 on 15 cores), on cores 9 to 14 as well. The CI run
got 3.2 of its six cores on average before and 4.1 after, so every figure
here is slower than on a quiet machine. The 43.4 minutes measured at
``cc80930`` were taken under less load.

Where the time went
-------------------

Before, three things waited that need not.

The mutant check stood still for 12 minutes at its start. Signoff hands its
``-j`` slots to tool runs and counts a Verilator build as four of them. With
``-j 8`` the bench build and the coverage build took all eight, so the Yosys
run that writes the mutated netlist, queued at 2.8 minutes, started only
when the bench build ended. A build keeps about one core busy, since one
generated C++ file of the bench takes most of its time::

    mutants/mutated.log.cmd   queued at    165 s
    bench/obj/bench           built at     877 s
    mutants/mutated.v         written at   888 s
    mutants/bench0/obj/bench  built at    1748 s
    mutants/mutants.csv       written at  2825 s

The partition's bench run started only when the top's run had ended, at 47
minutes, and built the same testbench again for 11.5 minutes on one core.
It was the last thing to finish.

The flow placed the partition in detail before either early sign-off, and
the abstract for the top's early run came from the detailed placement. So
resizing and detailed placement (11.3 minutes) were followed by the two
early runs, the abstract and the floorplan check with its bad case, one
after the other (8.1 minutes).

What changed
------------

The partition flow stops at global placement for everything but the
floorplan check. The flow's own checks at that stage still stop it on an
unconstrained endpoint, an illegal macro or an unconnected supply, and the
log scan for constraints that match nothing runs after it::

    [INFO FLW-0031] Placement checks passed: endpoints constrained, 5 macros legal, supplies connected

The partition's early sign-off reads ``3_3_place_gp.odb``, and the abstract
for the top's early sign-off is written from it. Both early runs pass with
the same figures as on the detailed placement: 72,469 timed endpoints and
17 exceptions in the partition, 26,118 and 39 at the top.

The floorplan and scan check can't read the globally placed database. It
counts cells inside the macro keep-outs and traces every cell to its rail
with ``check_power_grid``, and both rules hold only on legal rows. On the
globally placed partition 69 cells overlap a keep-out (34 with their centre
inside one) and 72,319 of 72,336 cells sit off their rows::

    FAIL  keepouts                     5 blockages; macros without: 0 ; cells inside: 69 place32845
    [ERROR PSM-0069] Check connectivity failed on VDD.
    FAIL  supply_VDD                   PSM-0069
    check_floorplan: 3 failed

So CI still resizes and places in detail, for this check alone and beside
the two early runs, and then runs the check and its bad case together. To
move the check to global placement, its keep-out rule would have to look
only at the blockages and its supply rule would have to leave out unplaced
cells, as the flow's own check does with ``check_power_grid -floorplanning``.
Cells inside the keep-outs would then go unchecked in CI.

The top's function checks run as two signoff runs side by side,
``--only lock,design,bench,coverage`` with ``-j 5`` and ``--only mutants``
with ``-j 3``. Five slots are the fewest at which the bench and coverage
builds start together. With slots of its own, the mutant run wrote its
netlist at 2.5 minutes instead of 14.8. The partition's
``--only lock,design,bench`` runs beside them from the start with ``-j 1``.

The six cores are shared out by phase:

.. list-table::
   :header-rows: 1

   * - phase
     - flow
     - function checks
   * - first 14 minutes
     - synthesis on one core
     - bench, coverage, mutant and partition builds, about one core each
   * - global placement
     - three threads (1.3 cores used on average)
     - mutant runs in three slots
   * - resizing and detailed placement
     - one core
     - mutant runs; partition early sign-off in two slots, abstract and top
       early sign-off in one

The verdicts are unchanged. The same 43 mutants were caught, 2 hung and 5
survived (90% of all and of control), coverage stayed at 99.76% of lines
and 98.31% of branches, and the check rejected its bad case.

Before and after
----------------

Durations in minutes. Steps marked as beside run at the same time as the
ones above them.

.. list-table::
   :header-rows: 1

   * - step
     - before (``323c0dc``)
     - after (``f48fe23``)
   * - partition synthesis
     - 11.5
     - 14.0
   * - floorplan, macros, taps and grid, with the scan swap (5 and 9 s)
     - 1.1
     - 1.3
   * - global placement without pins, then pin placement
     - 1.9
     - 1.4
   * - global placement
     - 21.7
     - 16.4
   * - resizing
     - 7.4
     - 5.0
   * - detailed placement
     - 3.9
     - 4.4
   * - partition early sign-off
     - 3.1, after detailed placement
     - 5.9, beside resizing
   * - abstract from the partition
     - 1.0
     - 1.9, beside resizing
   * - top synthesis
     - 0.3
     - 0.4
   * - top early sign-off
     - 0.7
     - 1.4
   * - floorplan check, then its bad case
     - 1.5 and 1.5
     - 1.6 together
   * - flow done at
     - 56.6
     - 44.9
   * - top bench (build and 15 items)
     - 16.1
     - 17.1
   * - top coverage
     - 17.9
     - 18.3
   * - top mutants
     - 46.9 (netlist at 14.8, bench built at 29.1)
     - 40.9 (netlist at 2.5, bench built at 19.1)
   * - partition bench
     - 12.3, from 47.1
     - 18.9, from the start
   * - model self-checks
     - under 0.1
     - under 0.1
   * - whole CI
     - 59.4
     - 44.9
   * - processor time, user and system
     - 189.7
     - 182.1

What is still long
------------------

CI misses the 20-minute aim. Its processor time was 182 minutes, or 30
minutes of six fully used cores, so on six cores the same work reaches 20
minutes only if it runs far faster per core than on this loaded machine.
The flow's path is one thread for most of its length.
With the stage times of the less loaded run at ``cc80930`` (synthesis 8.4,
floorplan 0.8, placement without pins 0.9, global placement 12.3, resizing
4.3, detailed placement 4.0 and the check 1.5 minutes) it adds up to about
32 minutes, which is an estimate of CI on a quiet machine. Detailed
placement for the check takes 8 to 10 of those minutes. The mutant run, at
41 minutes here, is the next longest, and the mutant bench's build alone
takes 12 to 14 minutes on one core.

Not checked: a run on a quiet machine, and any split of the cores other
than the one above. The flow's three threads during global placement were
not compared with six on equal load.

CI of the eighth top's flow
---------------------------

``make test`` passed again in a fresh clone of ``76c00f4`` with an empty
HOME, pinned to cores 9 to 14 (``env HOME= taskset -c 9-14 /usr/bin/time -v
.ci/run``), in 39.4 minutes, with 448% of a core on average. Two full
sign-off runs and an ECO round shared the machine (load average 13 to 15
on 15 cores). The top's mutant check took 2,354 s of it. The figure is
again over the 20-minute aim and again not measured on a quiet machine.

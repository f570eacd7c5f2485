Bench cases for the review's open items
=======================================

We added the tests that the design review and the list of surviving mutants
still asked for: a reseed sweep in ``+test=staging``, core resets released
between the carrier words of a chip in ``+test=resets``, a full-scale case in
``+test=energies``, and the faulty-macro BIST bench in the partition's sign-off.
No run was added to the top, which keeps its 10 runs. The partition's bench
gains the energies run, which it did not have, so it has 10 runs too, and both
levels now run the faulty-macro bench beside them. Two of the tests found
faults, one in the RTL and one in the model, and both are fixed. The work
started from ``323c0dc`` with the RTL of ``26efa48``.

Reseed sweep
------------

The staging sweep is repeated on lattices that still carry the reseed flag of
their start-up update. The reseed case enables its 36 slots four at a time, one
per partition at each of strobes 4 to 12, so each swept lattice meets its pair
of updates with the flag set and its slot's first visit due. The start-up update
has a third delay and gains, and the pair's last words cover 36 consecutive
offsets from 20 cycles before the strobe to 15 after it. The only outcomes
allowed are the second update whole at the strobe, or the first update whole
there and the second at the next strobe, both from model runs.

On the finger table of ``26efa48`` the run failed::

    ERROR at 372286.570 ns: user 24 symbol of period 4: got 00f70132, expected 015801be (cycle 8941)
    ERROR at 385740.570 ns: user 13 symbol of period 5: got feb00084, expected febf0119 (cycle 10491)
    ERROR at 399229.290 ns: user 2 symbol of period 6: got 031f02d2, expected 033b0318 (cycle 12045)
    ERROR at 479979.330 ns: user 20 symbol of period 12: got 019b0168, expected 045f0377 (cycle 21348)
    BENCH FAIL 4 errors in test staging

A scratch build with a monitor on the finger table and the engine (times in ps)
showed the cause, here for user 24 (partition 2, lattice 0). The second update's
first two pair words were written before the strobe and the third in its cycle.
The strobe set ``reseed_wait``, so the fourth word waited for the visit, which
read the first update's word 3 with the start-up update's delay::

    DBG 370736000 p2 write lat=0 word=0
    DBG 370745000 p2 write lat=0 word=1
    DBG 370754000 p2 strobe state=1 lat=0 word=2 reseed=1 mask=0 pend=1
    DBG 370754000 p2 write lat=0 word=2
    DBG 371014000 start lat=0 reseed=1
    DBG 371101000 gainread lat=0 word=14
    DBG 371665000 p2 write lat=0 word=3

The other three failures are the same with one or three words of the second
update. This is the weakness that the specification had listed as untested.

The fix is in ``rtl/rake_finger_table.sv`` only. A strobe that finds the finger
table in its staging writes for a lattice whose reseed flag is set now takes
that update at once (``early_take``, lines 184 to 204). A one-bit register
``taken`` lets the remaining writes past ``reseed_wait`` and the two cycles
after the strobe, and keeps the update from becoming pending again when its
writes end. So that the take can load the active entry from the pending register
as a normal take does, the pending entry is now written as the update enters its
staging writes (``entry``, lines 218 to 267), which is safe because a pending
entry of the staging lattice is never taken. The remaining writes need at most
four cycles. The engine took its first lattice 30 cycles after the strobe in
every period of the run, because the despreader must first read the 16 chips of
the period's first lattice. The model needed no change for this, since it always
takes an update whole at the first strobe after its last word.

After the fix the run passes. The second update takes effect at the strobe up to
an offset of 0, and the first one from 1 on::

    reseed sweep, ...: -20 second ... -1 second 0 second 1 first 2 first ... 15 first

The staging sweep's own map is unchanged (``none`` from -4 to 1), and the
specification's section Staging, pending and reseed and the interface
description's table of requests that meet now give the rule.

Full-scale energies
-------------------

Partition mutant 21 holds bit 25 of the second operand at 0 in the first level
of the energy adder's carries. It shows only when the carry-save sum and carry
of ``E - (E >> F) + b.re^2 + b.im^2`` both have bit 25 set, which needs an
operand component of 4,096 or more. Branches stay below 2,048, so only the error
energy ``J`` can reach it. The fullscale case, played after the energies case in
the same run, has eight users at three times the usual amplitude whose updates
carry 40 times the estimated gains, saturated, at every other strobe. The seeded
estimates are then far off, and ``J`` is updated with errors of 3,000 to 11,000.
In the model 15 of these updates carry out of bit 25, and the mutant changes 17
of the 48 symbols.

Its first run on the RTL failed on nine symbols, each one LSB off::

    ERROR at 284670.650 ns: user 2 symbol of period 4: got 363d34f9, expected 363d34f8 (cycle 8947)
    ERROR at 297169.850 ns: user 26 symbol of period 5: got 2a6628f8, expected 2a6728f7 (cycle 10387)

A monitor of the lattice results showed 23 of 144 visits with ``y`` or ``rJ``
different. The gains of this case reach -32,768 in the imaginary part. The
coefficient store saturates the conjugate to 32,767 (``negate`` in
``rake_coef_store.sv``), as the int16 format of ``W`` needs, but the model's
``conj`` in ``model/lattice.py`` returned 32,768. With the model's ``conj``
saturating, all 144 visits agree and the run passes. A self-check of the model
now reseeds a gain of (-32768, -32768), it fails on the old ``conj``, and step 1
of the recursion in the specification says so. No other case changes.

A scratch copy of the RTL with the mutant's change as a plusarg-selected fault
(``add_y[1][25]`` forced to 0 in ``generates[0][25]``) failed the run with 17
symbols, the number the model predicted::

    ERROR at 298098.610 ns: user 44 symbol of period 5: got 099bf01f, expected 083ff1c3 (cycle 10494)
    BENCH FAIL 17 errors in test energies

Core reset between carrier words
--------------------------------

Design review case S3 is a core reset that ends after carrier 0's word of a
field's first chip, so that carrier 1's ``smp_first`` could start the chip
timer. The resets run now releases ``rst_core_n`` in random traffic before such
a chip, with the carrier words in cycles 2, 3 and 4 (carrier 0's word is the
first one taken and starts the timer), 0, 1 and 2, and 0, 30 and 60 after the
release, and checks the timer bit of STATUS and the three FIELDS counters. The
existing core reset in the middle of a finger update is now followed by the
carrier words in cycles 1, 2 and 3, so that carrier 1's word is the first one
taken, and the traffic case that is replayed after it checks every symbol. The
interface description now says that the reset synchronizer drops the words of
the first two cycles after the release.

A scratch copy of the chip timer that starts on the ``smp_first`` of any carrier
failed the run at every step::

    ERROR at 154423.130 ns: register 001 reads 00000004, expected 00000000 (mask 00000004)
    ERROR at 154963.130 ns: register 00e reads 00000001, expected 00000000 (mask ffffffff)
    ...
    ERROR at 282292.330 ns: user 12 symbol of period 4: got 0067ff27, expected 018c010e (cycle 8863)
    BENCH FAIL 41 errors in test resets

Faulty macro at the partition
-----------------------------

Partition mutant 6 holds the collar's March data at 1, so fault-free macros pass
and only a cell stuck at 1 is missed. The faulty-macro bench
(``tb/rake_faulty_tb.sv``), which the top's sign-off already ran, is now an
extra bench of ``signoff/rake_partition.toml`` too, with the top's RTL in its
file list, so the partition's coverage and mutant checks run it.

Results
-------

Both levels were run with ``--only lock,design,bench,coverage,mutants -j 3``,
the top at ``ee1850f`` (``build/so_top_func``) and the partition at ``59927f5``
(``build/so_part_func2``). A first partition run at ``ee1850f`` caught survivor
6 with the faulty-macro bench but not survivor 21, because the energies run was
not in the partition's bench. Its mutated build failed that run with 17 symbols
under mutant 21 and passed it without, and the second run, with the energies run
added, caught it. The finger table's header comment was extended after the runs.
The machine was shared with other place-and-route runs, and the same bench took
24.9 s at ``29612e2`` and 50.5 s in a run of ``323c0dc`` at the start of this
work, so the simulated time is the better measure of what was added: the ten top
runs simulate 4,766 us against 4,333 us before, 10% more.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``323c0dc``)
     - after
   * - top runs, all passing
     - 10
     - 10
   * - top bench time (simulated)
     - 50.5 s (4,333 us)
     - 56.3 s (4,766 us)
   * - top coverage, lines and branches
     - 99.76%, 98.3% (``29612e2``)
     - 99.76%, 98.47%
   * - top mutants, all and control
     - 27 of 30, 18 of 20 (``29612e2``)
     - 27 of 30, 18 of 20
   * - partition runs, all passing
     - 9
     - 10
   * - partition bench time
     - 42 s
     - 47.5 s
   * - partition coverage, lines and branches
     - 99.74%, 98.5%
     - 99.74%, 98.77%
   * - partition mutants, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 14 of 20
   * - partition survivors
     - 4, 6, 13, 21, 93, 94, 95, 96, 106, 108
     - 4, 13, 93, 94, 95, 96, 106, 108

Both benches are over 40 s on this machine, and were before. The signoff verdict
of each run was ``SIGNOFF PARTIAL`` with every selected check passing::

    PASS  mutants      2 of 2 items passed, 4420 s
    SIGNOFF PARTIAL rake_top (not signed off): 5 passed; not run: gatesim, ...
    PASS  mutants      2 of 2 items passed, 3877 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL rake_partition (not signed off): 5 passed; not run: gatesim, ...

The partition's control bar is met with no margin (14 of 20), as before. Its
control survivors were not part of this work.

What was not checked
--------------------

The layouts of both levels are built from ``26efa48``, so the finger table's
change is in none of the netlists, and gatesim, equivalence and the flow's
checks were not run on it. Synthesis of the changed partition was not run, so
its cell count is not known. The engine's 30-cycle margin after a strobe was
seen in simulation, not proved.

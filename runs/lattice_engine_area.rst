Lattice engine area
===================

The first synthesis put 42,750 cells into the lattice engine at
``NUM_CMUL`` = 2 (yosys ``synth -booth``, IHP slow library, hierarchy kept),
against 18,000 planned for the whole partition and a ceiling of 36,000. The
multipliers are not the problem: a 16x16 Booth multiply maps to about 1,020
cells, so the two complex multipliers take 11,000 and the scalar unit 5,700.
The remaining 25,000 are the engine's own registers and their multiplexers.
The generated static schedule interleaves two lattices over both
multipliers, so it holds a 1,024-bit pool of coefficient words with six read
ports, the held filter outputs and energy and gain files, at about 9 cells a
bit. Three attempts were made.

.. list-table::
   :header-rows: 1

   * - attempt
     - engine cells
     - cycles, strobe to last result
     - outcome
   * - global schedule, as first written
     - 42,754
     - 1,328
     - bit-exact; partition 1,292 cycles in its bench
   * - the same, trimmed: a squarer for ``|b|^2``, files cut to the schedules' use
     - 41,143
     - 1,328
     - committed (``6a27162`` and later)
   * - two contexts, each with its own multiplier and coefficient macro, one shared scalar unit, K and W read again from the macro
     - 29,284
     - 1,408
     - bit-exact in the engine bench; the full partition takes 1,442 cycles and overruns the 1,440-cycle period, so it was not taken

Tried inside the second attempt and dropped: a three-multiplication complex
product (about 200 cells saved a multiplier, 3.4 ns added in front of the
operand register), reading K again for the update in the global schedule
(64 of 72 macro cycles, so only one random order in 200 met the visit
length), and binding filters and updates to fixed multipliers (no schedule
shorter than 94 cycles a visit).

The two-context engine needs 75 steps a visit, with the coefficient macro
busy in 66 and the multiplier in 72. A 74-step schedule would bring the
partition to about 1,425 cycles. Its list scheduler found none, so the next
step is a schedule searched exactly for 74 steps, or three fewer cycles of
despreader head start and combiner tail in the partition.

Until then the committed engine is the first organization, with its area
and its placed timing (``partition_placement_2.rst``) as open items.

Partition first synthesis
=========================

The first full synthesis of ``rake_partition`` (``NUM_CMUL`` = 2, flat,
``ABC_AREA`` = 1, slow-corner Liberty) decided the partition outline.
``make synth-partition`` prints the count with ``tools/cell_count.py``::

    cells 151338
    logic_cells 73483
    flops 6685
    clock_gates 94
    macros 5

Of the 151,338 kit cells, 76,547 are ABC's ``sg13g2_buf_1``, which the
floorplan step removes (``REMOVE_ABC_BUFFERS``). The logic is 73,483 cells,
four times the estimate of 18,000, and its area is 0.98 mm² against the
0.42 mm² that the plan allowed with scan and the clock tree.

The registers show where the size comes from. The lattice engine holds
3,965 of the 6,685 flip-flops: the coefficients of the lattices in flight
(``coef``, 1,024), the pending updates (``update``, 576), the gains
(``gain``, 512), the error vector (``evec``, 512), the two complex
multipliers (546) and the energies (192). The finger table has 760 and the
output FIFO 576. Flat synthesis keeps no module names on the gates, so the
logic is not split by unit here. The read and write multiplexers around the
engine's register arrays are the likely bulk and are for the RTL owners to
confirm with a hierarchical synthesis.

Floorplan from this count
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - first synthesis
   * - cells (logic)
     - 18,000
     - 73,483
   * - cell area at synthesis
     - 0.42 mm² with scan and tree
     - 0.98 mm²
   * - scan (15 um² a flop)
     -
     - 0.10 mm²
   * - repair at placement
     -
     - 0.07 mm²
   * - macros
     - 0.64 mm²
     - 0.64 mm²
   * - core at 53%
     - 1,735 x 1,157 um
     - 2,250.72 x 1,500.66 um

The core is 397 rows high and 4,689 sites wide, 1.5:1, inside a die of
2,270.88 um by 1,523.34 um. At the top this gives a die of 4,621.76 um by
3,555.36 um at 1.3:1 and a spine of 468.5 um between the partition rows.

The RTL at this run still needed slang's ``--allow-use-before-declare``
(``engine_busy`` in ``rake_partition.sv``), given on the command line and
not in the flow settings.

First synthesis and the lane count
==================================

The full RTL was first synthesized with four lanes at the slow corner, each
level on its own (``dmc_top`` with ``dmc_sw`` as a black box), and then with
every lane count that the requirements accept. The counts leave out buffers
and tie cells, as the size limit of the sign-off configuration does.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``dmc_sw``
     - ``dmc_top``
     - Both levels
   * - 2
     - 33,408
     - 9,418
     - 42,826
   * - 3
     - 49,675
     - 10,405
     - 60,080
   * - 4
     - 62,284
     - 11,403
     - 73,687
   * - 5
     - 79,215
     - 12,471
     - 91,686

Each lane adds about 16,000 cells to ``dmc_sw`` and 1,000 to the top (the
wider bypass and output registers). Five lanes come nearest the 100,000 cells
of the requirements (93,947 with buffers and ties), so ``LANES`` is 5 in both
levels' defaults from this run on. A line then takes 576 cycles.

At four lanes the synthesis estimate of the worst setup slack was +0.02 ns in
``dmc_sw`` and +0.78 ns at the top, with estimated wires and before scan
flip-flops, which cost about 0.18 ns a path. ``dmc_sw`` had 5,113 flip-flops
and 511 inferred clock gates, the top 3,776 flip-flops and 180 inferred gates
plus the root gate.

Run 9: clean rebuild to placement
=================================

A fresh clone of commit b1d7cf9 was built with an empty build folder by ``make place``, at the
flow's pinned 8 threads and seed 42, and its placed database was compared with that of run 6, which
had been built from the same RTL (3bf85ac) and placement scripts in the working checkout. Synthesis
took 4 minutes, global placement 14 and the placement stage 7.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 9
   * - instances
     - 137,600
     - 137,600
   * - cells
     - 130,761
     - 130,761
   * - cell area (um2)
     - 21,522.7
     - 21,522.7
   * - setup WNS, SS (ps)
     - -15.7
     - -15.7
   * - setup TNS, SS (ns)
     - -0.188
     - -0.188
   * - hold WNS, FF (ps)
     - -39.3
     - -39.3
   * - Vt shares L, R, SL (%)
     - 90.9, 8.4, 0.7
     - 90.9, 8.4, 0.7

The scan chain files are identical byte for byte. The synthesized netlists are not: 348 lines differ
in the names of the nets around some buffers of the row units, with the same cells, and the placed
databases differ accordingly in those names. Instance counts and slack, which the specification asks
to repeat, are equal. The check was made on placement only, and on the RTL before the last changes;
the frozen design must repeat it through to the routed database.

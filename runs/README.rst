Implementation runs
===================

Each row is one run of the flow on the full design, named by the commit of the flow scripts and of
the RTL it ran on. Setup slack is at SS and hold slack at FF, both in ps. TNS is in ns. Before the
clock tree the clocks are ideal and hold is shown before any hold repair. Overflow is the global
placement overflow at the placement stage and the global route overflow after it. Area is the
standard-cell area without the SRAMs, taps and fill. A record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - flow, RTL
     - stage
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `1 <01-first-placement.rst>`_
     - 4e74bf9, 96b4b15
     - placed
     - -332.3
     - -2,153
     - -37.0
     - 0.099
     - not run
     - 110,166
     - 17,961

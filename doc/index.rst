HCB documents
=============

The HCB is the NR downlink rate-recovery and HARQ combining buffer of one LDPC decode pipe, hardened on ASAP7 at 1.1 GHz.
Its documents are listed below.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - HCB specification
     - the plan: operation, hazards, latency, throughput, clocks, resets, test, floorplan, power and budgets
   * - HCB interface
     - ports, descriptor, registers and reset outcomes, everything that is seen at the ports
   * - HCB units
     - the units and the signals between them
   * - HCB model checks
     - the protocol models run by ``make model`` and their findings
   * - HCB design review
     - the faults found in the plan, their fixes and the runs that cover them
   * - HCB integration notes
     - clocks, resets, store rules, scan, pins, IR share and hand-off views for chip integration
   * - HCB gate-level checks
     - scan shift and reset from an unknown state, simulated on the netlist, with their results and limits

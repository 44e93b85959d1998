Run 6: placement from the committed scripts
===========================================

Run 5 had used flow scripts taken from the working tree while they were being committed. This run placed the
same RTL (commit 3bf85ac) again, in ``build/flow_lead``, with the committed scripts of commit c771239. That
commit also fixed the scan stitch, which stopped with "Invalid method" on a tie cell: its supply pins are
connected since the floorplan, and the stitch asked the pins for a method that they do not have.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - setup WNS, SS (ps)
     - -19.3
     - -15.7
   * - setup TNS, SS (ns)
     - -12.9
     - -0.19
   * - hold WNS, FF, ideal clocks, before hold repair (ps)
     - -39.1
     - -39.3
   * - global placement overflow
     - 0.099
     - 0.099
   * - placed instances
     - 137,663
     - 137,600
   * - cells (no taps, fill)
     - 130,824
     - 130,761
   * - cell area (um2)
     - 21,536
     - 21,523
   * - Vt shares, LVT / RVT / SLVT
     - 90.8 / 8.4 / 0.8%
     - 90.9 / 8.4 / 0.7%

The worst paths are now inside the bank's combine cycle, from the registered forward select to the result
register::

  -15.7 g_bank[0].u_bank.forward_buffer[0]_reg -> g_bank[0].u_bank.result_data[98]_reg
  -15.6 g_bank[0].u_bank.forward_buffer[0]_reg -> g_bank[0].u_bank.result_data[96]_reg

The ``scan_en`` paths of run 5 are no longer among the worst, and why was not analysed. The placed
floorplan and scan check (scripts/check_floorplan.tcl) passes all its items on run 5. It was not rerun on
this database. Not checked: the clock tree, routing and every check on a routed database.

.. image:: 06-head-placement.png

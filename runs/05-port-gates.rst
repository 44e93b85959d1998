Run 5: RTL timing fixes, reset copies and local port gates
==========================================================

This run placed the RTL of commit 3bf85ac with the flow scripts as of commit 5a39540, in
``build/flow_lead``. Between run 3 and this run the RTL changed in three ways.

- The units were restructured for the clock. Signals that cross regions now leave and enter flops,
  wide selects are registered one-hot copies, and the port readies land in flops or gates.
- Each unit, row and bank takes the core reset through a registered copy of its own
  (``hcb_reset_copy``), so that no reset tree spans the outline.
- The north and west port groups take their port gate from synchronisers of their own
  (``u_north_reset``, ``u_west_reset``). In run 3 the one gate flop in the east drove ``hs_wr_valid``
  across the outline and missed by 236 ps.

A row fault was found on the way. ``4'(j - s)`` of a signed int stays signed, so rows narrower than
16 lanes took lanes from out-of-range indices in the RTL as Yosys read it, while Verilator read zero.
The mutant check's clean run showed it, and commit a0ad0a7 fixed it before this run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 5
   * - setup WNS, SS (ps)
     - -236.0
     - -19.3
   * - setup TNS, SS (ns)
     - -29
     - -12.9
   * - hold WNS, FF, ideal clocks, before hold repair (ps)
     - -39.9
     - -39.1
   * - global placement overflow
     - 0.100
     - 0.099
   * - placed instances
     - not recorded
     - 137,663
   * - cells (no taps, fill)
     - 134,301
     - 130,824
   * - cell area (um2)
     - 21,507
     - 21,536
   * - Vt shares, LVT / RVT / SLVT
     - 90.4 / 8.3 / 1.3%
     - 90.8 / 8.4 / 0.8%

The die is 585.95 x 117.18 um (5.0:1), the core 581.58 x 112.86 um at 47.0% starting utilization.
Every bank keeps 90.6 to 100% of its cells in the region facing its SRAM pins.

The worst setup endpoints are now all on ``scan_en``::

  -19.3 scan_en -> u_seg_port.fw_addr[6]_reg
  -19.2 scan_en -> g_bank[0].u_bank.combine_llrs[67]_reg
  -18.9 scan_en -> g_bank[0].u_bank.fill_data[78]_reg

The flow SDC leaves ``scan_en`` free with a whole ``core_clk`` cycle, so that shift paths get hold
repair. Sign-off's functional mode holds it at 0, so these paths do not exist there. The functional
paths are within the -45 ps placement target. Hold is shown before hold repair, which comes after
the clock tree.

Not checked in this run: the clock tree, routing, parasitics from extraction and every sign-off
check that needs a routed database.

.. image:: 05-port-gates.png

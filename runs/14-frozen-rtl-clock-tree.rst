Run 14: the planned clock tree on the RTL with the late selects
===============================================================

The clock stage of commit 5ba9713 (setup repair without gate cloning) ran on the placement of
run 13 (RTL 2ea4851), started directly with ``openroad`` on that folder, because ``make`` would have
rebuilt every stage after the routing settings in ``flow/config.tcl`` changed.

.. image:: 14-frozen-rtl-clock-tree.png

From ``latency.rpt`` after repair::

  core_clk taps at slow within 9.9 ps
  core_clk taps at fast within 19.2 ps
  slow   C       13306    646.8    611.2    684.9     73.7
  core_clk slow: 1661 port registers, mean 658.9, from their mean -12.5 to +11.9
  core_clk fast: 1661 port registers, mean 403.6, from their mean -17.9 to +9.9

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (RTL 3bf85ac)
     - run 14 (RTL 2ea4851)
   * - setup WNS, SS (ps)
     - -213.6
     - -29.6
   * - setup TNS, SS (ns)
     - -15.6
     - -0.33
   * - hold WNS, FF (ps)
     - -21.4
     - -23.6
   * - hold TNS, FF (ns)
     - -2.2
     - -0.22
   * - mean insertion, SS (ps)
     - 672
     - 651
   * - cells
     - 158,944
     - 157,594
   * - cell area (um2)
     - 25,117
     - 22,627
   * - SLVT share
     - 1.5%
     - 2.4%

With the reset bound counted from the port and the late readies selecting last, the worst setup
paths are now ``axi_wvalid`` into ``u_csr.request_wdata`` (-29.6 ps, cfg_clk, 900 ps budget) and one
segment-port buffer to ``hs_wr_data`` (-8.5 ps). The instance names in the database hold 4,845 clock
buffers, 2,207 clock-tree dummy loads and 19,427 cells named as hold buffers, while the stage's last
hold repair reports 40. Where those hold cells come from was not traced. The dummy loads serve the
tree builder's balancing and are a candidate for removal.

Run 11: the planned clock tree
==============================

The clock stage of commit 251fd80 builds the tree of the specification by query: a BUFx12f at the
east port and three unloaded trunk buffers to a root in region C, a west and an east branch to one
tap per region, and below each tap a split for free registers and one for clock gates. Clock gates
whose registers lie in two regions get a copy in each. ``clock_tree_synthesis -clk_nets`` then
builds the register trees below the splits and the gated nets, the SRAM clock pins are joined to the
nearest leaf of their region, and BUFx2 stages pad the earlier taps, branches and ``cfg_clk``. It
ran on the placement of run 6 with the configuration of commit 5928f44, which opens the HB delay
cells to hold repair, so the hold buffer counts below are not like for like.

.. image:: 11-planned-clock-tree.png

From ``latency.rpt`` before repair::

  core_clk taps at slow within 13.0 ps
  core_clk taps at fast within 23.2 ps
  slow   C       13172    674.8    639.3    712.4     73.1
  core_clk slow: 1661 port registers, mean 676.0, from their mean -13.4 to +14.3

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 (stock tree)
     - run 11
   * - mean insertion, SS / FF (ps)
     - 596 / not measured
     - 672 / 412
   * - spread of the registers per region, SS (ps)
     - 66 to 131
     - 29 to 73
   * - clock gate ahead of its registers, SS (ps)
     - about 200
     - 109 to 123 on average
   * - port registers from their mean, SS (ps)
     - not measured
     - -13.4 to +14.3
   * - hold buffers
     - 26,947
     - 20,564
   * - setup WNS, SS (ps)
     - -166.5
     - -213.6
   * - setup TNS, SS (ns)
     - -6.5
     - -15.6
   * - hold WNS, FF (ps)
     - -98.7
     - -21.4
   * - cells
     - 164,916
     - 158,944

The port registers now lie well inside the 45 ps that sign-off allows (DR-8), and hold is nearly met.
Setup is worse for two reasons. The ``core_rst_n`` bound was referenced to the mean register
arrival while it ignores the capture latency, so every picosecond of insertion counted against the
reset wire (-213.6 ps). The constraint now counts from the port's clock edge (commit 540e61c). The
rest is the input-port paths into clock-gate enables of the segment port, which the RTL change of
commit 4ad8907 removes, and the 5% derates on the longer unshared clock paths.

Not done: the trunk has no non-default rule, the padding step overshot by about 28 ps in region C,
and clock slew at the typical corner was not measured here.

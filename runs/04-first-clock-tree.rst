Run 4: first clock tree
=======================

The clock stage of commit 4e95e90 built the tree on the placement of run 3 with the stock tree
builder: LVT BUFx4, BUFx8 and BUFx12f, sink clustering, clock wires estimated on M5. The eight SRAM
clock pins were taken off before the tree and joined afterwards to the nearest leaf of their own net,
4.7 to 9.9 um from its buffer. The builder reported::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 187 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 6226 sinks.
  [INFO CTS-0010]  Clock net "u_xbar.g_input\[7\].g_entry\[1\].entry_clk" has 124 sinks.

Latency of the ``core_clk`` registers at SS, from the clock stage's region report:

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - mean (ps)
     - min (ps)
     - max (ps)
   * - W
     - 7,169
     - 578.0
     - 538.6
     - 626.7
   * - R1
     - 3,209
     - 590.2
     - 566.4
     - 631.5
   * - C
     - 12,654
     - 576.2
     - 515.5
     - 665.1
   * - R2
     - 3,205
     - 602.8
     - 547.1
     - 655.4
   * - E
     - 1,783
     - 571.6
     - 526.3
     - 629.1

.. list-table::
   :header-rows: 1

   * - figure, propagated clocks, before repair
     - value
   * - setup WNS, SS
     - -456.5 ps
   * - setup TNS, SS
     - -609 ns
   * - hold WNS, FF
     - -282.4 ps
   * - hold TNS, FF
     - -275 ns
   * - cells
     - 141,296
   * - area
     - 22,953 um2

Diagnosis
---------

The region means lie within 31 ps of each other, so the trunk itself is balanced across the 580 um
of the block. Inside each region, however, arrivals spread by 90 to 150 ps. The builder puts the
clock pins of all clock gates on a tree of their own (the 187 "macro" sinks), about 300 ps ahead of
the register tree, and builds each gated net as a separate tree below its gate without balancing it
against the free registers. ``report_clock_skew`` gave 317 ps between ``u_core_reset.sync_q_reg``
(657.9 ps) and a bank write-buffer gate (348.3 ps). That spread gives the hold misses, and it costs
setup on every path from a free register to a gated one. The mean insertion of 581 ps is also about
twice the plan's 300 ps.

The setup repair after the tree had not finished its first pass after 20 minutes on 11,900 endpoints
and was stopped, so no repaired figure exists. The worst endpoint was the scan enable of
``u_csr.u_request_gate.u_icg`` (-456 ps), a path that the flow SDC times with the static
``scan_en`` free.

Next
----

The tree has to follow the plan: an unloaded trunk to a root in region C with matched branches to one
tap per region, and the gated nets listed to the builder below each tap, so that gates and free
registers of a region hang on one balanced subtree. Routing was not started, since the tree misses
hold by 282 ps and setup by 456 ps before repair.

Run 7: clock tree and repair on the run 6 placement
===================================================

``make cts`` with the clock stage of commit 5a39540 (its latency report mended as in 0359a28) built the
tree on the placement of run 6 and ran
the whole repair: two setup rounds, then hold at FF with a 10 ps margin.

.. list-table::
   :header-rows: 1

   * - figure
     - tree built, before repair
     - after repair
   * - setup WNS, SS (ps)
     - -360.2
     - -166.5
   * - setup TNS, SS (ns)
     - -246
     - -7.0
   * - hold WNS, FF (ps)
     - -315.7
     - -295.1
   * - hold TNS, FF (ns)
     - -231
     - -65.5
   * - cells
     - not measured
     - 164,975
   * - area (um2)
     - not measured
     - 24,990
   * - Vt shares, LVT / RVT / SLVT
     - not measured
     - 76.1 / 22.8 / 1.1%

The ``core_clk`` registers arrive at a mean of 596 ps at SS. The region means lie within 31 ps (W 599,
R1 613, C 589, R2 609, E 582) but each region spreads by 66 to 131 ps, as in run 4. The hold repair
ended with::

  [INFO RSZ-0032] Inserted 27030 hold buffers.
  final |  0 | 27030 |  0 | +5.7% | -415.340 | -66499.562 | u_csr.scratch[29]_reg/D

Diagnosis
---------

- The hold misses sit on the crossings between ``cfg_clk`` and ``core_clk`` in the control block.
  The tree builder builds the 295-sink ``cfg_clk`` tree on its own, to about 90 to 240 ps, while the
  ``core_clk`` registers arrive near 600 ps. A path launched on ``cfg_clk`` therefore reaches a
  ``core_clk`` register some 400 ps before its clock, and 27,030 hold buffers did not close it. The
  plan asks for the ``cfg_clk`` tree to be balanced to the ``core_clk`` insertion, which the stock
  builder does not do.
- The worst setup path is ``core_rst_n`` to ``u_west_reset`` (-129 ps). The reset port is on the east
  edge, and its ``set_max_delay`` of one cycle has to cross the whole 586 um die to the new west
  synchroniser.
- Inside each region the gated and free registers still differ by up to 131 ps (run 4).

Fix
---

The clock stage now measures both clocks' mean register latency after the tree and adds a chain of
BUFx2 beside the ``cfg_clk`` port until ``cfg_clk`` is within 15 ps of ``core_clk`` (run 8). The
reset bound across the die and the spread inside the regions are open.

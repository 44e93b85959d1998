Run 5: port gates beside their edges
====================================

After run 3 the RTL gave the north and west port groups port-gate synchronisers of their own
(``u_north_reset``, ``u_west_reset``) and each unit a registered copy of the synchronous reset
(RTL 3bf85ac). The flow of commit 5a39540 fences ``u_west_reset`` into region W with the segment
port, so that it sits beside the ``hs_`` and ``dec_`` ports. Synthesis, floorplan, global placement
and placement ran from scratch with ``make place``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 5
   * - cells after synthesis
     - 135,443
     - 132,484
   * - flops
     - 28,495
     - 28,815
   * - die (um)
     - 585.95 x 117.18
     - 585.95 x 117.18
   * - starting utilization
     - 46.9%
     - 47.0%
   * - global placement overflow
     - 0.100
     - 0.099
   * - setup WNS, SS (ps)
     - -236.0
     - -15.7
   * - setup TNS, SS (ns)
     - -29
     - -0.19
   * - hold WNS, FF, before hold repair (ps)
     - -39.9
     - -39.3
   * - cells placed
     - 134,301
     - 130,761
   * - area (um2)
     - 21,507
     - 21,523
   * - Vt shares, LVT / RVT / SLVT
     - 90.4 / 8.3 / 1.3%
     - 90.9 / 8.4 / 0.7%

The timing repair ended with::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  final |  9 | 296 | 56 | 1 | 31 | +0.0% | -11.111 | -13531.1 | -42.9 | 7 | u_seg_port.used\[1\]_reg/D

The worst path left is the combine stage of bank 0 (``forward_buffer[0]_reg`` to
``result_data[96]_reg``, -15.7 ps), and the port gate paths of runs 1 to 3 are gone. The placed WNS
target of -45 ps is met. Banks 3 and 4 keep 91.6% of their cells in region C, the others all of them.
The 16 chains hold 1,914 or 1,915 ``core_clk`` flops each and 86 ``cfg_clk`` flops on chain 15.

Not checked in this run: the hold figure is before any hold repair, which follows the clock tree, and
a second clean rebuild to compare instance counts and WNS was not made.

.. image:: 05-port-gate-copies.png

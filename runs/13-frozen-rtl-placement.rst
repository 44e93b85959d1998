Run 13: placement of the RTL with the late selects and the shared fill bus
==========================================================================

``make place`` at commit 995f924 (RTL 2ea4851) placed the netlist with the xp cells open to
synthesis, the late readies selecting last and one shared fill bus. The synthesized netlist has
123,382 cells and 28,027 flops, against 132,484 and 28,815 before. The outline follows the area:

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 13
   * - die (um)
     - 585.95 x 117.18
     - 561.60 x 112.32
   * - core (um)
     - 581.58 x 112.86
     - 557.28 x 108.00
   * - starting utilization
     - 47.0%
     - 47.0%
   * - instances
     - 137,600
     - 137,177
   * - cells
     - 130,761
     - 130,615
   * - cell area (um2)
     - 21,523
     - 19,185
   * - setup WNS, SS (ps)
     - -15.7
     - -17.4
   * - setup TNS, SS (ns)
     - -0.19
     - -0.34
   * - hold WNS, FF, ideal clocks (ps)
     - -39.3
     - -36.8
   * - SLVT share
     - 0.7%
     - 1.6%

The netlist holds 51,081 xp33 gates and one SLVT flop, which the kit update bans. Every bank's cells
lie in its region (bank 3 at 96%). The floorplan check passes 19 of 19 items, the placed-design check
8 of 8, and ``signoff run --early`` passes its 5 checks on this database.

The first attempt at this placement, with the xp cells open to electrical repair as well, sat in
``repair_design`` for 50 minutes without finishing its first iteration, and was stopped. The xp
cells are now kept out of electrical repair only.

The clock stage on this placement stopped in setup repair with ``ODB-0370 Attempt to disconnect term
SE of dont_touch instance``, because the clock gates were held with dont_touch. Setup repair now
runs without gate cloning instead, and the stage was started again.

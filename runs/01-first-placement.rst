Run 1: first placement of the full design
=========================================

The first synthesis of the complete RTL went through floorplan, fenced global placement, repair and
detailed placement with the scripts of commit 4e74bf9. Synthesis still mapped to LVT and RVT with
Yosys's default ABC script, and the flow SDC of that time left ``test_mode`` free.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells, flat
     - 111,436
   * - area, SRAMs included
     - 26,428 um2
   * - flops
     - 23,733 (23,725 DFFHQN, 8 DFFASRHQN in the synchronisers)
   * - clock gates
     - 142
   * - ABC buffers, removed at the floorplan
     - 11,845

The largest units were the segment port (21,374 cells), each bank (5,385), the crossbar (9,561), the
setup unit (4,547), the segment manager (4,581) and the rows (2,697 to 3,929). The flop count is 1.7
times the plan's 14,000, so the cell count is more than twice the planned 50,000.

Placement
---------

The floorplan came out at 554.85 x 110.97 um with the core at 46.9%. Every bank kept 94 to 100% of its
cells in the region facing its SRAM. After repair and detailed placement the tool reported::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  final |  14 | 2534 | 24 | 1 | 7 | +0.0% | -323.150 | -116241.1 | -2159064.0 | 16156 | g_row\[0\].u_row.open_data\[14\]_reg/D

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS
     - -332.3 ps
   * - setup TNS, SS
     - -2,153 ns
   * - hold WNS, FF, before hold repair
     - -37.0 ps
   * - cells
     - 110,166 (116,500 instances with taps)
   * - Vt shares
     - LVT 25.5%, RVT 72.6%, SLVT 1.9%

Diagnosis
---------

Three groups of paths failed.

- Row logic. ``g_row[0].u_row.to_jump[5]_reg`` to ``open_data[17]_reg`` has 17 levels, mostly RVT,
  and arrives at 1,190 ps. Synthesised alone, the row misses by 39 ps before any wire, so the mapping
  itself was too slow. ABC runs per module and took the RVT cells because they cost no more area.
- Reset bypass. With ``test_mode`` free, ``core_rst_n`` reaches every synchronous reset and the west
  edge's ready outputs through the bypass multiplexer, across the whole die from the east edge
  (``core_rst_n`` to ``hs_wr_valid`` at -265 ps). The path does not exist in functional mode.
- Store handshake. ``hs_wr_ready`` to ``u_seg_port.store_next[9]_reg`` misses by 316 ps, with 382 ps
  left after the 500 ps port budget.

Fix
---

- Synthesis maps to LVT alone with a delay-driven ABC script (three rounds of ``&syn2``, ``&if`` and
  ``&synch2``, then buffering and sizing). On the row alone the worst slack went from -39 ps to
  +284 ps, for 14% more cells.
- The flow SDC now holds ``test_mode`` at 0, as sign-off's functional mode does.
- The store handshake path is listed for the RTL owners if it still fails after the remap.

The picture shows the banks (one colour each) against their SRAMs, the segment port in dark red in
region W, and the rows (brown) and crossbar (teal) in region C.

.. image:: 01-first-placement.png

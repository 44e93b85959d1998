Run 38: chains that begin and end beside their ports
====================================================

Run 38 is ``make signoff`` from a clean checkout with an empty build folder (``build`` linked to a folder under
``/var/cache``), at ``nice``, on a new machine, on RTL 0aa41d7. It started at 06:34 on 31 December at 05fa1e6 and was
started again at 07:12 at 773291c, which changes the scan stitch and the closure rounds' marker parting:

- Each scan chain begins and ends at the flop of its domain nearest its ``scan_in`` and ``scan_out`` ports, at
  placement and again when the clock stage lays the chains along the tree. In run 37 the first flops of chains 3 and
  4 lay 440 to 495 um west of their ports on the east edge, and the port paths missed setup at SS by 65.2 and
  49.5 ps in the final stage. The long hop to the rest of a western chain is now a register-to-register path with
  the whole cycle. Tried outside the repository on this run's global placement: heads 13.5 to 34.3 um and tails
  9.4 to 23.1 um from their ports; the tree-order restitch, run there on a stand-in branch list of one branch per
  region, kept them and laid 29,302 ``core_clk`` and 84 ``cfg_clk`` flops between.
- Where a router marker lies between two abutting cells and neither has two free sites on its far side, the cells on
  one side are pushed along the row to the nearest gap, on the side with fewer cells to move, at most 40. In run 37
  the M1 spacing between ``g_row[4].u_row.g2877`` and ``g1671`` stayed through five closure rounds for want of
  free sites. Tried outside the repository on this run's placement with a router report written for the test,
  naming two abutting cells with four abutting cells on either side: ``wire65009 moves 2 sites left, pushing 4 cells
  along the row``, and ``check_placement`` passed. Not yet run on a routed database.

Synthesis kept run 37's netlist (133,170 cells), and the floorplan, written again because ``flow/scan.tcl`` is one of
its inputs, came out byte-identical, so global placement was kept by its content stamp.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - end
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - cells
   * - synthesis
     - 06:34
     - 06:38
     -
     -
     -
     - 133,170
   * - floorplan and global placement
     - 06:38
     - 07:05
     -
     -
     -
     -
   * - placement
     - 07:12
     - 07:29
     - -20.6
     - -1.87
     - -41.2 (before hold repair)
     - 141,310
   * - clock tree
     - 07:29
     - 08:03
     - -64.6
     - -5.10
     - -16.3
     - 152,117
   * - global route
     - 08:03
     - 09:52
     - -56.1
     - -2.58
     - -31.2
     - 154,263
   * - route
     - 09:52
     - 11:39
     - -89.2 (closure round 1's first report, extracted)
     - not read
     - -26.0 (same report)
     - 154,263; 1 router marker
   * - closure round 1, extraction and repair
     - 11:39
     - 12:48
     - +0.1 (after the hold pads, on the repair's estimates)
     - not read
     - -23.8 on 59 endpoints (same report)
     - 162,820 instances

Placement reads -20.6 ps and -1.87 ns of setup on ideal clocks, against run 37's -36.4 ps and -2.40 ns on the same
netlist and global placement (141,310 cells and 20,426.3 um2 against 141,214 and 20,424.7 um2).

The clock stage laid the chains along the tree with their port flops kept (``scan: chains laid along the tree,
29302 core_clk and 84 cfg_clk flops``). Its setup repair ended at -64.6 ps and -5.10 ns (``RSZ-0062``), against run
37's -65.9 ps and -2.41 ns, on 152,117 cells and 22,240.0 um2. None of its ten worst listed paths starts at a scan
port: they run from ``u_seg_mgr`` and ``g_bank[7].u_bank.fw_credit`` into ``u_seg_port`` (-64.6 to -47.2 ps) and
``u_seg_mgr.push_bank_q`` into ``bank_clear`` (-62.9 ps); the worst hold paths are descriptor port paths into
``u_desc_in`` (-16.3 ps). The port registers of ``core_clk`` lie from 38.7 ps before to 27.0 ps after the clock's mean
at SS and from 14.4 ps before to 16.9 ps after it at FF, with the west registers' mean 24.8 ps and 6.0 ps ahead
of the clock's mean (``cts/latency.rpt``).

CI (``bash .ci/run``) passed at 773291c beside the clock stage, 11 steps, among them the stitch on the global
placement (34 s), the placed-design check and its fault run, the early sign-off and the floorplan check.

The global-route stage's first route read -143.1 ps and -97.08 ns on its parasitics (run 37: -108.4 ps and -84.5 ns).
After its repairs (-39.5 ps and -4.23 ns at the end of the setup repair), the incremental route and the last region
balance it read -56.1 ps and -2.58 ns (run 37: -78.4 ps and -6.15 ns), with no overflow (0 / 0 / 0, 29.3 % of the
resources used) on 154,263 cells and 22,537.5 um2. The worst setup paths are in the register block on ``cfg_clk``,
``u_csr.request_index`` into ``acknowledge_rdata`` (-56.1 ps), and ``u_seg_mgr.push_bank_q`` into ``bank_clear``
(-34.6 ps). Hold reads -31.2 ps at FF, against -12.9 ps in run 37: the store read data ports into
``u_seg_port.skid_data`` (``hs_rd_data[59]`` and ``hs_rd_data[98]``), where the stage's hold repair added one cell
(``RSZ-0064``). On that path the capture clock reaches ``skid_data[59]`` at 460.7 ps at FF through the west trunk,
the gated tree of its skid entry and its ICG, and the port budget's reference register at 381.7 ps, and the data
arrives over one RVT HB4xp67 (41.7 ps) and the port buffer. The route stage's slack bar (-100 ps) was met.

Hold cells on the port paths
----------------------------

The west port registers see the corner spread of their clock: their trunk is mostly wire, whose delay falls less
from SS to FF than that of the other regions' pads (LR-16), and the port budget's reference register counts with the
early derate where the capture clock counts with the late one. A delay cell on a port path buys hold at FF at a cost
in setup at SS, which the kit's tables give for HB4xp67 as 1.98 ps per ps in RVT, 1.78 in LVT and 1.65 in SLVT;
the flow's hold repairs had used RVT cells. A probe outside the repository on the global-route database, on placement
estimates (not the stage's global-route parasitics, on which these paths read about 30 ps less hold), read eight
``hs_rd_data`` paths into both skid entries:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - hold at FF (ps)
   * - as routed globally
     - +88.3 to +94.7 (bit 128: -21.0, -24.6)
     - +1.9 to +5.6 (bit 128: +42.2, +44.1)
   * - 895 delay cells on input port paths made SLVT in their footprint
     - +133.2 to +139.2 (bit 128: +72.6, +69.1)
     - -10.0 to -6.4 (bit 128: +22.0, +24.0)
   * - ``repair_timing -hold`` with SLVT delay cells alone (189 HB4xp67, ``RSZ-0064`` on 335 endpoints)
     - +67.4 to +73.2
     - +21.0 to +24.5

The cross-clock paths from ``u_csr.request_index`` (``cfg_clk``) into ``acknowledge_rdata`` carry four RVT HB4xp67 of
100 to 138 ps each at SS. With the delay cells on any path with under 50 ps of setup made SLVT as well (89 more, 984
in all, among the design's 5,573 delay cells), ``acknowledge_rdata[22]`` went from +3.1 to +129.9 ps of setup with
+147.2 ps of hold, and that view's worst setup from -32.6 to -12.7 ps with hold met after the SLVT repair (192
HB4xp67).

From 4fb67d4 the closure rounds make the port paths' delay cells SLVT and pad hold with SLVT cells, and from the
dbc6625 they also make SLVT the delay cells of paths with under 50 ps of setup. The clock-tree and global-route
stages still pad with the resizer's choice, so that run 38's databases stand.

Route and closure round 1
-------------------------

The route stage ran all 29 router steps from 09:52 to 11:39 and left one marker, the same M1 metal spacing as in
run 37 between ``_062767_`` and ``_063639_`` at (267.931, 62.242) um: the placement of that stretch of row is the
same. Closure round 1's repair parted the pair with the new fallback (``g_row[4].u_row.g2877 moves 2 sites left,
pushing 1 cells along the row``). On the extracted route it read -89.2 ps of setup on 486 endpoints and -26.0 ps of
hold on 325 (``closure/counts.rpt``). It made 916 delay cells SLVT (831 on input port paths, 85 more with under 50
ps of setup) and padded hold with SLVT cells: 708 from ``repair_timing -hold``, then 431 data pins and 53 branch
pins with HB1xp67 and up; 125 data pins had no branch pin with setup room. At the end of the repair its own view
reads +0.1 ps of setup and -23.8 ps of hold on 59 endpoints, against run 37's round 1 at -72.4 ps and -27.2 ps. Its
kept-wire route started at 12:48 and was stopped by the session's end at about 60 % of the router's first step;
the next start takes the round up again from its repaired database by the content stamps.

Run 16: detailed routing of run 15 and the router's memory
==========================================================

Detailed routing of the repaired global route of run 15 (RTL 2ea4851) was started four times. The
first two were stopped by the kernel in the router's first iteration, at about 70% of its workers::

  Completing 70% with 38350 violations.
  elapsed time = 00:25:28, memory = 46192.75 (MB).
  Out of memory: Killed process 15294 (openroad.bin) total-vm:50115472kB, anon-rss:49009288kB

The first ran with about 196,000 fillers placed ahead of the router, as the flow did then. The
second ran without fillers and with four malloc arenas. It took 1.5 GB less ahead of the router
(4.3 against 5.9 GB) but still reached 48.9 GB at 72%, and the arena limit made pin access three times
slower.

Cause
-----

The router builds every worker of a batch, up to 1,024 of them, and holds each one's data until the
batch ends. With the stock clip of 7 gcells (0.57 um each), one checkerboard class of this die has
about 1,020 workers, so a batch is a quarter of the block. The memory log shows that shape: a steep
climb to about 37 GB over the first quarter, a plateau, and a further climb in the third and fourth
batches as freed memory stays with the allocator.

A third start with clips of 5 gcells plateaued at 33.5 GB after its first batch, because a batch was
still 1,024 workers and each one held about 30 MB whatever its size. Clips of 9 gcells give about
600 workers a batch. That start ran the first iteration in 29 minutes on 14 threads, with a peak of
41.0 GB, and ended it with 66,716 violations::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  EOL                  0      0   4943      0    717      0    672      0     34      0      9      0      0
  Metal Spacing      591      0   1619      0   2588      0   1416      0    267      0    425      0      1
  Short                0      1   5577    198   1401     63   1441     52    221      1    115      8     10
  eolKeepOut           0      0  24780      0   2389      0   3140      0    177      0     44      0     33

Its second iteration reached 44.0 GB at 20% of its workers and would have ended after the landing
window, so it was stopped. The fourth start (``ROUTE_STEPS=1``) repeats the first iteration alone and
writes it out, fill follows, and that database is the one streamed and judged.

Changes
-------

- Fill goes in after detailed routing, with plain fillers only, since decaps carry first-metal shapes
  that can break spacing to wires already routed.
- ``flow/route.tcl`` runs the router step by step with a shortened stock schedule on clips of 9
  gcells, on 14 threads. ``ROUTE_STEPS`` or ``ROUTE_DEADLINE`` end the schedule early for a pass that
  is routed to read the layout.

Final database
--------------

The final stage of commit 55bd671 extracted the routed database and timed it in one session with
both corners (these are the flow's figures, not sign-off's). That stage never read the extracted
parasitics back, so these figures are of the routed design without its wires; run 17 records the
correction, and the same report with them gives -124.0 ps, sign-off's figure::

  stage final
  setup_wns_ps -42.7
  setup_tns_ps -7652.6
  hold_wns_ps -89.9
  hold_tns_ps -18480.7
  cells 158554

.. list-table::
   :header-rows: 1

   * - figure
     - global route, run 15
     - extracted, run 16
   * - setup WNS, SS (ps)
     - -4.7
     - -42.7
   * - setup TNS, SS (ns)
     - -0.16
     - -7.65
   * - hold WNS, FF (ps)
     - -47.7
     - -89.9
   * - hold TNS, FF (ns)
     - -17.9
     - -18.5

The worst setup paths are the CSR read-data select on ``cfg_clk`` (``u_csr.request_index`` into
``u_csr.acknowledge_rdata``, -42.7 ps) and ``hs_rd_data`` into the read skid registers (-15.4 ps).
The worst hold paths are inside ``u_csr`` (``acknowledge`` into ``axi_bresp`` and ``bvalid_q``,
-89.9 ps) and ``scan_en`` into the CSR request registers (-86.9 ps), which the flow's SDC leaves free.

The GDS streamed with no missing cell (``wrote build/flow_b2/final/hcb.gds, 0 errors``). The own
checks ran on the final netlist and database:

- ``make check-scan``: 16 of 16 chains shift as the chain file.
- ``make check-reset-x``: 26 of 26 control outputs and register reads as required.
- ``make check-targets``: SLVT 2.8% of 158,554 cells is met, and the cell count is missed
  (listed as ``size_instances``).

Sign-off run
------------

``signoff run signoff/hcb.toml -D flow=build/flow_b2 -j 14`` (commit 55bd671) ran on this database in
both modes for 69 minutes and was stopped at the end of the landing window, before macros, routing,
ir, clocks, sdc, constrained, exceptions and record had reported. What it reported (a FAIL that
only asks for a pending row to be removed is a pass)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 47 s
  PASS  bench        14 of 14 items passed, 67 s
  OPEN  structure    4 of 6 items passed, 80 s
  PASS  design       14 of 14 items passed, 85 s
  FAIL  antenna      0 of 1 items passed, 85 s
  PASS  coverage     3 of 3 items passed, 192 s
  FAIL  placement    4 of 5 items passed, 216 s
  FAIL  equiv        6 of 7 items passed, 236 s
  PASS  mutants      2 of 2 items passed, 442 s
  FAIL  gatesim      20 of 21 items passed, 446 s
  FAIL  rtl          6 of 7 items passed, 624 s
  FAIL  crossings    4 of 5 items passed, 653 s
  OPEN  drc          3 of 27 items passed, 883 s
  FAIL  power        4 of 5 items passed, 1477 s
  OPEN  electrical   7 of 13 items passed, 3256 s
  FAIL  parasitics   3 of 4 items passed, 3259 s
  OPEN  slack        38 of 45 items passed, 3265 s
  FAIL  corners      11 of 12 items passed, 3265 s
  FAIL  grid         7 of 8 items passed, 3328 s
  OPEN  lvs          6 of 7 items passed, 3469 s

The failing figures::

  slew/func/SS: 2462 pins over; worst u_west_reset.g5/A1 1.752 ns (at most 0.32)
  setup/func/SS: -0.124 ns, u_xbar.head_target[35]_reg/QN to u_xbar.cb_data[383]_reg/D; 620 of 57327 endpoints miss
  hold/func/FF: -0.035058 ns, hs_wr_ready to u_seg_port.buffer[22]_reg/D; 730 of 57321 endpoints miss
  hold/func/SS: -0.043919 ns, hs_wr_ready to u_seg_port.buffer[22]_reg/D; 22 of 57321 endpoints miss
  shorts: 3424 shorts: VDD to VSS to _000145_ to _001091_, ...

The structure check first failed on 31 unread inputs and 2 constant outputs, which the specification
makes so (address bits 1:0, descriptor bits 127:101, bit 0 of a response). They are now listed under
``[[allow]]``, and ``--only structure`` then passes.

Open
----

- The slew misses come from one unbuffered reset net into the west port gates, and the hold misses
  from ``hs_wr_ready`` into the return buffer, as at global route.
- The full schedule has not run. Its later iterations may still pass the machine's memory, because
  the allocator kept growing from batch to batch in every start.
- Wire use by layer after the first iteration (um): M2 277,128, M3 396,230, M4 392,973, M5 111,262,
  M6 345,934, M7 5,820. M7 is almost unused.

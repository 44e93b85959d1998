Run 37: make signoff with the flow's misses listed
==================================================

``make signoff`` from a clean checkout of 217f628 exited with 2 on two machines: its final step failed, and every
later step was skipped, so neither configuration had a verdict. The final step runs every stage up to the final
database, and three places in that chain stopped it on a bar of the flow's own rather than on a fault: the route
stage's slack bar ahead of detailed routing (-100 ps after the global-route stage), any router marker left by a
closure round's route, and a closure round's route session that stopped on pins without an access point (DRT-1231)
in five attempts or was ended by a signal. Which of these stopped those runs is not known. From aefefd6 each of them
lists the miss with its figure in ``misses.txt`` in the stage's folder and the chain goes on (a closure round whose
route session fails passes its start database on); ``make signoff`` prints the lists, reads MISS for the final and eco
steps that have any, and fails on them. The changed make recipes were tried with a stand-in ``openroad`` (the closure
round's route: five DRT-1231 stops, SIGSEGV, a Tcl error, a clean route) and a stand-in ``make`` and ``signoff``
(misses listed, final step failed, eco step failed); the flow scripts' new branches have not yet run on a real
database.

Run 37 runs ``make signoff`` on a new machine, from a clean checkout with an empty build folder
(``build`` linked to a folder under ``/var/cache``), at ``nice``. It started at 04:40 on 30 December at 217f628 and
was stopped after synthesis at 04:45, and started again at aefefd6, with synthesis kept by its content stamp; the
changed files are inputs of the route stage and later ones only. Its working tree was brought to 44aa301, which
changes comments alone in the scripts of the route stage and later ones, during global placement.

Stages
------

The stages run in the order of ``mk/flow.mk`` and ``mk/closure.mk``; their figures are added here as they end.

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
     - 04:40
     - 04:45
     -
     -
     -
     - 133,170
   * - floorplan and global placement
     - 04:45
     - 05:10
     -
     -
     -
     -
   * - placement
     - 05:10
     - 05:25
     - -36.4
     - -2.40
     - -36.9 (before hold repair)
     - 141,214
   * - clock tree
     - 05:25
     - 06:15
     - -65.9
     - -2.41
     - -25.8
     - 151,966
   * - global route
     - 06:15
     - 07:48
     - -78.4
     - -6.15
     - -12.9
     - 154,007
   * - route
     - 07:48
     - 10:06
     - -73.2 (closure round 1's first report, extracted)
     - not read
     - -42.7 (same report)
     - 154,007; 1 router marker
   * - closure round 1, extraction and repair
     - 10:06
     - 10:39
     - -72.4 (after the hold pads)
     - not read
     - -27.2 (same report)
     - 162,345 instances
   * - closure round 1, route (third attempt)
     - 16:32
     - 17:48
     - -126.9
     - -2.17
     - -20.2
     - 155,679; 1 router marker
   * - closure round 2
     - 17:48
     - 19:07
     - -74.2
     - -0.94
     - -21.4
     - 155,872; 1 router marker
   * - closure round 3
     - 19:07
     - 20:23
     - -65.1
     - -0.21
     - -20.2
     - 155,912; 1 router marker
   * - closure round 4
     - 20:23 (restarted 21:14)
     - 22:31
     - -65.2
     - -0.16
     - -20.2
     - 155,917; 1 router marker
   * - closure round 5 (clock leaves)
     - 22:31
     - 23:20
     - -65.2
     - -0.16
     - -20.2
     - 155,917; 1 router marker
   * - final (Vt swaps, GDS)
     - 23:20
     - 23:47
     - -65.2
     - -0.15
     - -11.8
     - 155,917

Placement on this machine gave run 36's third start to the figure (-36.4 ps, -2.40 ns, -36.9 ps of hold before its
repair, 141,214 cells, 20,424.7 um2): same RTL and flow inputs, another machine, the same result.

The clock tree (22,228.1 um2), the global route (first try -108.4 ps and -84.5 ns, after the region balance -78.4 ps
and -6.15 ns, 22,493.9 um2) and the route (-73.2 ps extracted, one router marker, a metal spacing on M1) also equal
run 36's figures. The route stage's slack bar was met (-78.4 ps against -100 ps), so ``route/misses.txt`` was not
written.

Closure round 1 extracted the routed design and repaired it (setup -72.4 ps and hold -27.2 ps after its hold pads, 279
data pins padded). Its route session, which routes the changed nets along the repair session's guides and keeps the
other nets' wires, stopped after 74 minutes, at 70 % of the router's first step, on a pin without an access point:
``u_xbar.cb_data[369]_reg/SE`` (DRT-1231). The second attempt, with that pin's net unrouted, started at 11:53 and
stopped at about 11:57 when the machine's session ended, with every process. Run 37 started again at 14:59 from a
fresh clone at da516fc (the same flow code as 44aa301) on the same build folder; the content stamps kept every stage
through round 1's repair, and the make recipe counted the first attempt and began the second.

The second attempt, run again from 14:59, stopped at 16:32 in the router's third step on a second such pin,
``g_row[4].u_row.g_stage[1].entry[85]_reg/SE``. The third attempt, with both pins' nets unrouted (153,545 nets kept
their wires, 3,589 were routed), ran all 29 steps in 5,020 s and left one router marker, the route stage's M1 metal
spacing between ``_062767_`` and ``_063639_``, now at (267.931, 62.306). The round lists it in ``closure/misses.txt``
and passes its database on. Both stops were on scan-enable pins of cells that the repair did not move, on nets that
kept their wires. In the router's source, a pin that an existing wire meets inside a worker's route box must have
an access point inside that box, or the router stops with DRT-1231; the database's Tcl and Python interfaces give
each pin's preferred access point but not the full set, so the pins at risk could not be listed ahead of a route
(a probe outside the repository found 70 % of the kept wires' via landings off the preferred point, so that point
is no predictor). Each stop costs one attempt, 74 to 93 minutes here.

After round 1 the worst setup path is the crossbar's, ``u_xbar.head_target[58]_reg`` to ``u_xbar.cb_data[236]_reg``
at -126.9 ps (next -90.1, -76.8 and -67.3 ps on the same kind of path, then -64.9 ps from ``scan_in[1]``); TNS
improved from -6.15 to -2.17 ns. The worst hold paths are the store read data ports into ``u_seg_port.skid_data``
(-20.2 ps). These are the round's own reports (``closure/summary.rpt``, ``closure/timing.rpt``), on the extracted
route. Round 2 started at 17:48.

Round 2 repaired the crossbar paths (-79.8 ps on its estimates after the hold pads) and routed 507 nets on its
first attempt, with the two scan-enable nets of round 1's stops unrouted ahead of it, in 2,952 s; the route stage's
M1 metal spacing between ``_062767_`` and ``_063639_`` is again its one marker, now at (267.931, 62.242), listed in
``closure2/misses.txt``. That marker has come back after the route stage and both rounds because its cells were
never parted: each round's repair log reads ``router marker at (267.931, ...) um on M1 between
g_row\[4\].u_row.g2877 and g_row\[4\].u_row.g1671: no free sites beside them, left to the route``. The MAJIxp5
``g2877`` and the NAND5xp2 ``g1671`` abut in a full stretch of row, with ``g1691`` and ``g1712`` against their far
sides, and the parting step moves only a cell that has two free sites beside it. After round 2 the worst setup paths run from the port ``hs_wr_ready`` into ``u_seg_port`` (-74.2 ps on
``buffer[9]``, then -74.1, -72.9, -72.1 and -67.6 ps on ``hs_wr_data``), TNS -0.94 ns; the worst hold paths are still
the store read data ports into ``u_seg_port.skid_data`` (-21.4 ps). Round 3 started at 19:07.

Round 3 routed 164 nets on its first attempt in 2,641 s, with the same one M1 marker, now at (267.931, 62.163),
listed in ``closure3/misses.txt``. After it the worst setup paths are scan inputs: ``scan_in[1]`` into
``u_seg_port.last_keep[16]`` (-65.1 ps), ``scan_in[4]`` (-48.9 ps) and ``scan_in[3]`` (-33.4 ps); the crossbar's paths
are at -8.5 ps and -7.5 ps; TNS -0.21 ns; hold -20.2 ps on the store read data ports into ``u_seg_port.skid_data``.
Round 4 started at 20:23.

Round 4's extraction had ended (20:27) when the session's landing stopped the run during its repair. Run 37 was
started again at 21:14 in the same checkout, and the content stamps kept the extraction. The repair read -65.1 ps
on 19 endpoints, and its setup repair (3 buffers, 6 resized cells, 8 pin swaps) ended at -80.0 ps on its own
estimates for the changed nets (RSZ-0062). Its hold repair changed nothing (RSZ-0064): 478 data pins, the store read
data ports into ``u_seg_port.skid_data``, still miss hold, and none has a branch pin with setup room for a pad. The
marker's cells again had no free sites beside them. The route (one attempt, 2,826 s) left the same M1 marker, listed
in ``closure4/misses.txt``. After the round the worst setup paths are ``scan_in[4]`` into
``g_bank[1].u_bank.g_buffer[1].stored_data[71]`` (-65.2 ps), ``scan_in[3]`` (-49.5 ps), the crossbar (-33.4 ps,
``head_target[29]`` to ``cb_data[530]``), ``u_seg_mgr.bank_clear[4]`` (-4.5 ps) and the cfg reset's synchroniser into
``u_csr.u_core_seen.q`` (-3.9 ps); TNS -0.16 ns; hold -20.2 ps, as before. Round 5, which repairs clock leaves
alone, started at 22:31.

Round 5 changed no cell (``clock_leaves: 0 cells new, resized or moved``) and routed on its first attempt in 1,576 s
with the same marker, listed in ``closure5/misses.txt``; its figures equal round 4's.

The final stage (23:20 to 23:47) extracted round 5's database and swapped Vt flavours. Setup stayed at -65.2 ps on 3
endpoints (TNS -0.15 ns): ``scan_in[4]`` into ``g_bank[1].u_bank.g_buffer[1].stored_data[71]`` (-65.2 ps),
``scan_in[3]`` into ``g_bank[0].u_bank.combine_llrs[65]`` (-49.5 ps) and ``hs_rd_data[128]`` into
``u_seg_port.skid_data[384]`` (-33.4 ps). The hold swaps took hold from -20.2 ps on 475 endpoints to -11.8 ps on 304
(TNS -1.04 ns), all of them store read data ports into ``u_seg_port.skid_data``; the capture-clock swaps on the skid
entries' gated trees were taken back wherever they cost the captures' setup. The stage's own report
(``final/summary.rpt``)::

    setup_wns_ps -65.2
    setup_tns_ps -148.1
    hold_wns_ps -11.8
    hold_tns_ps -1044.0
    cells 155917
    cell_area_um2 22710.7
    vt_SL_pct 3.0

The final step of ``make signoff`` read MISS after 152 minutes of this start (``misses listed by its stages: 5``, one
M1 marker for each closure round), and the eco step started at 23:47. The layout picture is
``37-routed-layout.png`` (wire by layer pair above, the one router marker below).

The scan input paths come from ports on the east edge to first chain flops in the west half (``g_bank[0]``,
``g_bank[1]``), 440 to 495 um away in x (ports at x 572.2 um, flops at x 133.7 and 77.9 um), over chains of BUFx16f wire buffers with up to 255 ps of slew between them at SS;
the rounds' setup repair did not shorten those gaps. Where a chain starts is set by the scan stage, ahead of
placement, so it was not changed in this run.

A partial sign-off, ``signoff run signoff/hcb.toml --only timing,routing,placement,equiv,structure -j 4`` with its
own output folder, ran on the final database from 23:52 beside the ECO's repair. It passed ``structure``, ``equiv``
and ``placement`` (``37-partial-signoff.txt``) and was stopped at 00:41 during ``routing``, before ``timing``, when the
ECO's router began its first iteration (42 GB at its peak). The one tile that ``routing`` had finished logged
``MARKERS 51`` for the strip from x 78.6 to 214.9 um (Lef58EolKeepOut 34, Metal Spacing 10, Lef58SpacingEndOfLine 3,
Corner Spacing 2, Min Width 2); how the check judges them was not reached. A scratch ``drt::check_drc`` over a box
from (78, 10) to (92, 60) um, outside the repository, found 26 markers in the route stage's database, whose router
reported one, and 32 in round 5's: the 6 added are five end-of-line and spacing markers of ``dr_rdata[182]`` on M6
and one corner spacing between two SRAM read data pins of ``g_bank[0]`` on M4. These are open until the sign-off's
``routing`` and ``drc`` checks read them.

The kit-update ECO started at 23:47 on the final database: extraction with the updated rules, its repair (847 s,
494 of 724 data pins without setup room still missing hold on its estimates), and a full route from 00:33.
The ECO swapped 49,738 cells and rebuilt 3,970 gates from two cells each (``eco/swaps.rpt``). The route took 7,124 s
(first iteration 39 minutes at a 42.8 GB peak, second 50 minutes) and left one router marker, the frozen design's M1
metal spacing between ``_062767_`` and ``_063639_`` at (267.931, 62.242), listed in ``eco/misses.txt``. On the updated
kit's extraction the ECO stage reads (``eco/summary.rpt``)::

    setup_wns_ps -91.0
    setup_tns_ps -7260.1
    hold_wns_ps -22.4
    hold_tns_ps -6217.2
    cells 160730
    cell_area_um2 23949.4
    vt_SL_pct 3.2

The worst setup paths are bank 2's forwarding select into its result register (``forward_result`` to
``result_data[99]``, -91.0 ps, then -85.6, -80.3 and -77.4 ps on its neighbours) and the cfg reset's synchroniser into
``u_csr.u_core_seen.meta`` (-74.2 ps); the worst hold paths are again the store read data ports into
``u_seg_port.skid_data`` (-22.4 ps). The ECO's closure round 1 started at 02:34, and the session's landing stops it;
the next start takes it up from the ECO stage's database.

Run 17: the full routing schedule on jemalloc, routed with no marker
====================================================================

The detailed-routing stage of ``flow/route.tcl`` (schedule of 55bd671, comments of 3dbf7fe) ran on the
repaired global route of run 15 (RTL 2ea4851), with the router on jemalloc as ``make route`` now runs it
(``LD_PRELOAD`` and ``MALLOC_CONF`` of ``mk/flow.mk``) and ``ROUTE_DEADLINE`` set, which it did not
reach. The final stage of 4595312 (extracted timing), the stream and the picture followed. The stages
were started by a script in the build folder with the same commands as the make recipes, because
``make`` would have rebuilt the earlier stages after the placement and global-route edits of a194a1a.

.. image:: 17-routed-layout.png

Upper panel: wire coverage, red M6 and M7, green M4 and M5, blue M2 and M3, full at 60% of a pixel;
lower panel: the router's markers (none left); SRAM outlines in grey.

Memory
------

With glibc's allocator (run 16) the router held 37 GB after its first iteration and passed 44 GB in
its second. On jemalloc it fell back to 4.5 to 5.2 GB after every iteration, and its peak inside a
batch stayed at 38.5 GB (first iteration) and 38.8 GB (second). The machine has 47 GB.

Schedule
--------

All 29 steps ran, 2 h 17 min from the start of the stage on 14 threads, pin access included::

  step  clip  ripup  markers after  time
     1     9  all         66,716   29 min 36 s
     2     9  drc         21,115   51 min 18 s
     3     9  drc          1,347   23 min 19 s
     4     9  drc            138    6 min 49 s
     5     9  drc             32    3 min 44 s
     6     9  drc             24    4 min 09 s
     7     9  drc              7    1 min 00 s
     8     9  drc              6    5 min 56 s
     9     9  drc              6       53 s
    10     9  drc              0    5 min 32 s
  11-29       the rest            0    under a second each

The first iteration ended with 66,716 markers, the same count as run 16 from the same database at the
same thread count.

Wire by layer (um), signal and clock nets::

  M2 248,241   M3 385,534   M4 411,022   M5 121,744   M6 357,400   M7 7,450
  total 1,531,394 um, 1,856,778 vias

M7 still carries almost nothing: the schedule's repairs did not move wire up.

Extracted timing of the flow
----------------------------

Until 4595312 the final report timed the routed design without extracted parasitics: it extracted,
but never read the result back, so run 16 read -42.7 ps. On run 16's database the same report with
sign-off's SPEF gave -124.0 ps on sign-off's worst path, and with its own extraction (kit via
resistances on the cut layers, one SPEF read for each corner) -124.0 ps as well. On run 17's database
(``final/summary.rpt``, flow SDC)::

  setup_wns_ps -129.8    setup_tns_ps -13790.4    (u_xbar.head_target[35] into u_xbar.cb_data[383])
  hold_wns_ps   -62.9    hold_tns_ps  -28760.2    (hs_wr_ready into u_seg_port.buffer[22], FF)
  cells 158,554          cell_area_um2 22,728.6   SLVT 2.8%

The worst setup path ends in ``u_xbar.g9490`` (OR4x1) driving 31.6 fF at 0.41 ns of slew into the
capture register, which global-route parasitics had not shown (-4.7 ps in run 15). Its capture clock
comes through the bank-3 transport clock gate, 123 ps ahead of the launch register's arrival. The
hold misses are input paths from ``hs_wr_ready`` and ``hs_rd_req_ready`` into the west port's
registers, whose clock arrives about 90 ps after the register that the port budget refers to; the
global-route hold repair (run 15) inserted one buffer for 1,882 endpoints.

Sign-off
--------

``signoff run signoff/hcb.toml -D flow=build/flow_b3 -j 14 --record`` ran every check in both modes,
from 21:44 to 23:58 (routing runs its tile checks one at a time and took the last hour). It wrote its
figures to ``runs/signoff.csv``. Checks that found nothing failed only on their pending rows, which
are now removed. From its log::

  PASS  size, design, structure, bench, coverage, equiv, mutants, gatesim, rtl, placement,
        crossings, parasitics, corners, power, grid
  FAIL  drc          3 of 4 items passed    fail pending/*: nothing fails under the pending row hcb:drc
  FAIL  lvs          7 of 8 items passed    fail pending/*: nothing fails under the pending row hcb:lvs
  FAIL  macros, sdc, constrained, exceptions, routing, ir, record: likewise, only their pending rows
  OPEN  electrical   slew/func/SS: 2461 pins over; worst u_west_reset.g5/A1 1.79 ns (at most 0.32)
  OPEN  slack        setup/func/SS: -0.12975 ns, u_xbar.head_target[35]_reg/QN to u_xbar.cb_data[383]_reg/D;
                     643 of 57327 endpoints miss, by 14.53 ns in all
                     hold/func/FF: -0.038166 ns, hs_wr_ready to u_seg_port.buffer[22]_reg/D;
                     786 of 57321 endpoints miss, by 7.162 ns in all
  OPEN  clocks       port_skew/func/SS/core_clk: 0.051183 ns (at most 0.04545); 132 of 1689 port registers over
                     slew/func/TT: 72.824 ps (at most 60), g_bank[3].u_bank.dr_rdata[50]_reg/CLK; 26 of 28027 pins over

  SIGNOFF FAIL hcb (not signed off): 17 passed; failed: macros, routing, ir, drc, lvs, sdc, constrained,
  exceptions, record; open: slack, clocks, electrical
  figures: ... die_area_um2=63079 core_area_um2=60186 cell_area_um2=22729 wire_length_um=1.5314e+06
  power_mw=87.225 period_ns=0.909 setup_slack_ns=-0.12975 hold_slack_ns=-0.0472 ...

IR drop is static with ideal supplies over the 52 VSS and 51 VDD pin shapes on M9: 2.15% and 2.16%
(limit 5%). drc ran its deck on 137 of the die's 684 windows (its sample) and notes 67,457 markers in 17 rules that
stock blocks break too, which it does not judge. lvs traced metal and vias to the cells' pins (the kit
has no LVS deck) and found no short or open. The own checks on the same database and netlist:
``make check-scan`` 16 of 16 chains, ``make check-reset-x`` 26 of 26, ``make check-targets`` SLVT 2.8%
(met) and 158,554 cells (missed).

What the layout picture shows
-----------------------------

Wire is densest in the crossbar between the two middle SRAM pairs, where all three layer pairs are
near full; M6 runs across every SRAM pair, least over the east pair; the south and north edges and the
far west are thin. The markers of run 16 (``16-routed-layout.png``) covered the whole logic area, none
over the SRAMs, and lined up in columns.

A lesson of the stage
---------------------

``openroad`` reads its script as it runs. A comment added to ``flow/route.tcl`` while the stage ran
shifted the file, and after ``save_stage`` the reader took the rest of the new file from the old offset
and stopped on a fragment of that comment. The database had been written by then; the final stage
was started by hand.

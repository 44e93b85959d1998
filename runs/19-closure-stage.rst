Run 19: closure stage on run 18's routed design
==============================================

Run 19 takes run 18's routed database (``build/flow/route``, RTL 2ea4851) through the closure stage of 4a34fc5 and the
final stage, and then sign-off. Synthesis to detailed route are run 18's and were not run again. The closure stage was
started by hand (``run19.sh`` in the build folder, which calls the same three sessions as ``mk/closure.mk``) in a
worktree of 4a34fc5, with run 18's extraction copied in as ``closure/routed.spef``. That extraction came from the
same database and the same rules as the stage's own first session.

What changed against the ECO attempt of run 18
----------------------------------------------

- **Full route of the repaired design.** The incremental route of run 18 stopped in its third step with DRT-1231 on
  scan-enable pins of flops that the repair had not touched. The route session now takes every signal wire off the
  repaired design, routes it globally and runs the route stage's schedule (``flow/detail_route.tcl``, shared with the
  route stage). It took 3,802 s, peaked at 39.7 GB on jemalloc and ended with no router marker::

    eco: 142029 nets lose their wires
    eco: route took 3802 s, 0 markers

- **Clock leaf of bank 3's drain gate in R1.** The driver moved to the middle of its 15 sinks before it was sized up,
  because the far sinks saw 86.5 ps at SS behind 27.6 ps of wire (``g_bank[3].u_bank.dr_rdata[6]_reg/CLK``) while
  the driver's own output slew was 36 ps::

    eco: clock driver clkbuf_1_0__f_g_bank\[3\].u_bank.drain_clk_R1 moves from 133650 36180 to the middle of its 15 sinks at 119977 10400

- **Hold pads.** Data pins that still miss hold after ``repair_timing -hold`` get a delay cell (``HB4xp67``) where
  the flow sees at least 150 ps of setup slack at SS. None qualified (below).

Flow figures
------------

The repair session's counts (``closure/counts.rpt``) are on run 18's extraction, with estimates on the nets that
the repairs changed. The last line is on the stage's own extraction after the full route.

.. list-table::
   :header-rows: 1

   * - step
     - cells and fill
     - slew pins
     - setup WNS (ps)
     - hold WNS (ps)
   * - routed (run 18)
     - 148,637
     - 665
     - -108.4
     - -44.5
   * - electrical repair
     - 149,137
     - 43
     - -92.7
     - -43.2
   * - setup repair
     - 149,151
     - 7
     - +0.7
     - -43.2
   * - hold repair and pads
     - 149,815
     - 7
     - +0.7
     - -41.5
   * - after the full route (run 19)
     - 143,253 cells
     - 109
     - -88.1 (TNS -25.2 ns)
     - -34.9

The setup repair's +0.7 ps did not survive the full route. Every net took a new path, so the repair's view of the
wires no longer held. The worst flow paths after the route start at ``scan_en`` (into clock-gate SE pins and scan
flops), which the flow times at speed with the enable free and which sign-off times only in shift mode at 10 ns.

Hold at the west port
---------------------

Of the 734 data pins that missed hold at FF in run 18's sign-off, 726 are ``u_seg_port`` skid and buffer registers
behind the ``hs_`` inputs. Their setup slack at SS in the same sign-off is mostly 25 to 150 ps, and only 12 have 150 ps
or more. A delay cell that adds the missing 35 to 45 ps at FF adds about 2.2 times as much at SS, so these pins have no
window for a pad, which is why ``repair_timing`` reports RSZ-0064 and the pad step found nothing. The window is used up
by the clock:

- The port budgets count from the mean register arrival. The west region's mean lies 26 ps after the block's mean at FF
  (``closure/latency.rpt``: W 445.8 ps, core 420.0 ps). The clock enters at the east edge and the west trunk is the
  longest, and the region balance pads the other regions up to the latest region, not the west region down.
- The skid entry registers sit behind their entry's clock gate with three more tree levels, about 60 ps after the
  west region's gate buffer at FF.
- The 5% derates act on about 420 ps of insertion, of which only the first 120 ps are shared with the reference
  register.

The fix belongs in the clock tree: a west trunk that arrives early, or a shorter tree so that the derates cost less.
Neither fits the routed database, so hold at the west port stays open with this cause.

Sign-off
--------

``signoff run signoff/hcb.toml -D flow=build/flow19 -j 6 --record`` (out ``build/signoff/run19``), 1 h 35 min::

  SIGNOFF OPEN hcb (not signed off): 25 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - class
     - run 18
     - run 19
   * - setup, func SS
     - -108.4 ps, 376 endpoints, 11.4 ns
     - -69.3 ps, 280 endpoints, 4.29 ns (``u_xbar.head_target[3]`` into ``u_xbar.cb_data[383]``)
   * - output setup, func SS
     - -12.9 ps, 3 endpoints
     - -10.1 ps, 1 endpoint (``scan_out[9]``)
   * - hold, FF / TT / SS
     - -43.4 / -39.7 / -43.1 ps, 734 endpoints at FF
     - -35.3 / -21.7 / -8.2 ps, 402 / 318 / 11 endpoints (``hs_rd_data[46]`` into ``u_seg_port.skid_data[302]``)
   * - slew over 0.32 ns, SS / TT / FF
     - 665 / 50 / 42 pins
     - 109 / 42 / 42 pins (worst ``g_bank[6]`` entry data pins at 0.408 ns at SS, ``u_xbar.g6417/B1`` at TT)
   * - clock-pin slew over 60 ps at TT
     - 31 pins, 82.2 ps (27 behind bank 3's drain gate in R1)
     - 11 pins, 67.1 ps (``u_xbar.head_mask[16]``), none in bank 3
   * - port registers within 45.45 ps of their mean
     - every corner
     - every corner
   * - cells
     - 142,075
     - 143,253 (5,607 named as hold cells), ``make check-targets`` passes
   * - IR drop, power
     - 2.16%, 85.6 mW
     - 2.16% (VSS), 85.6 mW
   * - routing, drc, lvs
     - pass
     - pass (0 opens, 0 shorts, 0 violations)

``make check-scan`` (16 of 16 chains) and ``make check-reset-x`` (26 of 26 outputs) pass on run 19's final netlist.

The slew misses at SS match the flow's own count after the route (109 pins). They are new: the repair session had
brought the count to 7 on run 18's wires, and the full route changed them. The same holds for setup, where the repair
reached +0.7 ps on run 18's wires. A closure stage that routes incrementally would keep most wires and what the
repair saw, but the incremental route stopped with DRT-1231 in run 18. The next step is an incremental route that
destroys the wires of each net named by DRT-1231 and starts again, as the tool notes describe.

What was not run
----------------

- The closure stage was not run through ``make`` from an empty folder, and the stages before it are run 18's.
- The hand-off views of run 19 were built (``make handoff-frozen`` with run 19's database and GDS), and their pin
  order check passes. They were not compared with run 18's.

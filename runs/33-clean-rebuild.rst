Run 33: make signoff from a clean checkout
=========================================

``make signoff`` started at 19:32 from a clean checkout of 5f3bc2f (``git clean -xdf``), with ``build/`` linked to
an empty folder, after the fixes of run 32 (LR-26, LR-27). Its stages take about 11 hours, longer than the
machine runs at a stretch (8 hours), so the run continues from its content stamps: a later ``make signoff`` in a fresh checkout of a commit
that changes no frozen stage's inputs, with the same build folder, redoes nothing that has finished. This record
gives the stages that had finished when it was written; the run has not ended.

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
     - 19:32
     - 19:35
     -
     -
     -
     - 123,382
   * - floorplan
     - 19:35
     - 19:35
     -
     -
     -
     -
   * - global placement
     - 19:35
     - 19:46
     -
     -
     -
     -
   * - placement
     - 19:46
     - 19:53
     - -8.5
     - -0.32
     - -36.6 (before hold repair)
     - 130,631
   * - clock tree
     - 19:53
     - 20:13
     - -33.9
     - -3.81
     - -12.0
     - 140,580
   * - global route
     - 20:13
     - 20:57
     - -49.5
     - -6.37
     - -49.4
     - 142,259

The global-route stage's incremental route after the repair ended congested again, now a warning::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

and the full route that follows (LR-27) ended without overflow. The figures are that route's. The route stage
started at 20:57 and was held (SIGSTOP) from its first seconds until 22:05, while run 32's trial ECO route, that
route's first repair session and a CI run used the memory; it then ran on and ended at 23:02 (29 of 29 router
steps, the router's peak 39.5 GB) with one router marker::

    violation type: Metal Spacing
    	srcs: net:_049846_ net:_050579_
    	bbox = (315.1270, 86.1930) - (315.1440, 86.1940) on Layer M1

The route stage does not stop on markers; closure round 1 routes the whole repaired design again. That round's
extraction read the routed design before any repair (its ``routed`` line)::

    routed                 instances  148821  slew_pins   727  setup_endpoints  2833  hold_endpoints   530  setup_wns_ps  -120.2  hold_wns_ps  -30.2

Round 1's repair was stopped by the end of the machine's session at 23:13, and ``make signoff`` was started
again at 23:36 in the same checkout, moved to d643109 (records only); it took up the stages from their
content stamps and ran round 1's repair again from its extraction. Before the repair the
stage read -83.2 ps of setup and -2.9 ps of hold on its first route; the repair (353 buffers inserted, 212 removed)
read -12.0 ps of hold on the incremental route, and the full route -49.4 ps. The route stage, which routes globally
in full again, gates detailed routing at -100 ps.

Closure round 1 and the router marker
-------------------------------------

Round 1's repair read -32.8 ps of setup and -5.1 ps of hold after its hold pads (150,456 instances, 3 slew
pins), and its full route ended at 00:49 after 3,634 s with the route stage's marker again, at the same place::

    violation type: Metal Spacing
    	srcs: net:_049846_ net:_050579_
    	bbox = (315.1270, 86.2360) - (315.1440, 86.2580) on Layer M1
    eco: route took 3634 s, 1 markers
    Error: closure.tcl, 74 1 router markers left after the route, listed in build/flow/closure/drc.rpt

The two nets are the outputs of two abutting cells of one row, ``g_row[1].u_row.g3072`` (MAJIxp5, its output
pin ending 17 nm from the cell's right edge) and ``g_row[1].u_row.g2076`` (NAND5xp2), and the marker lies on their
shared edge, so no step of the router could clear it. ``make signoff`` then went on to its eco step, which began
routing round 1 again; that was stopped at 01:01. Two changes followed:

- 587f446 (LR-31): the repair session of a closure round parts two abutting cells that a marker of its start's
  route names by two sites. On the route stage's database it moves ``g3072`` two sites left into the filler gap.
- f1aa7ee: ``make signoff`` skips every step after a failed final step, and the hand-off after a failed eco step.

2fd17c7 had changed the GDS writer (no time stamps, LR-30) and added the rebuild comparison; neither is an input
of a stage that had run. ``make signoff`` started again at 01:03 at 587f446 (the checkout then moved to
f1aa7ee, whose change the running make had already read past), and redid round 1 from its extraction, since its
script changed; the repair reported::

    eco: router marker at (315.127, 86.193) um on M1 between g_row\[1\].u_row.g3072 and g_row\[1\].u_row.g2076: g_row\[1\].u_row.g3072 moves 2 sites left
    eco: 1 router markers in build/flow/route/drc.rpt, 1 pairs of abutting cells parted

Round 1 routed again in 3,358 s with no marker (the router logged at most 35.3 GB), and its extraction read::

    closure                instances 1046860  slew_pins   107  setup_endpoints  3377  hold_endpoints   793  setup_wns_ps  -214.8  hold_wns_ps  -93.0

against -32.8 ps and -5.1 ps in the repair's view, and against -88.1 ps and -34.9 ps after the same round of
the hand-built chain (runs 19 and 21). The worst setup path, ``u_xbar.head_target[7]`` to
``u_xbar.cb_data[765]``, runs through a select buffer that the round's electrical repair added:
``fanout58902`` (BUFx2, SLVT) drives 15 pins over 60 by 32 um, 67.3 fF once routed, with 378 ps of slew at its
output, 225 ps of wire delay and 708 ps of slew at the next buffer ``fanout58901``. The repair had estimated
that net on Steiner trees at 1.6 times the layer resistance (LR-19) and found no slew pin over the limit. The worst
hold path, ``g_input[1].second_mask[5]`` to ``head_mask[21]``, is a clock path: the capture register's leaf
``clkbuf_4_9_0_u_xbar.g_input[1].head_clk``, which the round's leaf repair had moved 27 um to the centre of
its 7 sinks and sized to BUFx24, reaches ``head_mask[21]/CLK`` with 97.6 ps of slew and 32.0 ps of wire, and
the capture clock arrives 164 ps after the launch clock of the same gated branch pair.

Round 2 (kept wires) read the same figures before its repair and -39.7 ps of setup and -1.4 ps of hold after
it, with no slew pin, having added 1,572 cells (1,440 of them in ``repair_timing -hold``).

Round 2's route (kept wires, 3,360 nets to route) stopped 26 minutes in, in its third optimisation step, on two
pins without an access point::

    [ERROR DRT-1231] Pin u_xbar.g_input\[7\].second_data\[89\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin g_row\[4\].u_row.g_stage\[1\].entry\[92\]_reg/D does not have access point

The recipe took the first pin alone into its second attempt, which would have stopped on the second. It was
stopped at 03:12, the recipe now takes every pin named and takes up those of earlier attempts on the same repair
(2d7cb73, which changes no stage's input), and ``make signoff`` started again; the route began again with both
pins' nets unrouted.

The third attempt stopped again, on two other pins (``g_bank[4].u_bank.g_buffer[0].stored_data[112]/SE`` and
``u_seg_mgr.ev_framing_tag[8]/SE``), in the same step, and the fourth, with all four pins' nets unrouted, routed
3,362 nets in 1,921 s with no marker (the router logged at most 35.9 GB). Each stopped attempt cost about 18
minutes. All four pins belong to nets whose wires the round kept, beside cells that the round added or moved;
the router finds them without an access point only when a later step rips such a net up. Round 2's extraction
read::

    closure2               instances 1042781  slew_pins    70  setup_endpoints  2513  hold_endpoints     3  setup_wns_ps  -179.7  hold_wns_ps   -1.1

Hold is nearly met (-1.1 ps on 3 endpoints at FF), but setup is 140 ps worse than the repair's view of -39.7 ps,
where the hand-built chain's kept-wire rounds lost about 49 ps (runs 28 to 30). The worst path,
``u_xbar.head_target[13]`` to ``u_xbar.cb_data[533]`` (TNS -42.96 ns), shows both causes seen in round 1 and a
third:

- the crossbar select tree: ``wire277`` (BUFx12f) drives 56.8 fF, and 120.6 ps of wire to ``fanout58888``
  (BUFx2, 24 loads, 199 ps of slew at its output);
- a hold buffer of this round, ``hold2290`` (HB4xp67, 104.5 ps), and a hold pad of round 1 at the data pin
  (HB1xp67, 109.6 ps) on a path whose setup the routed wires then took away: ``repair_timing -hold`` added 1,440
  buffers in this round to mend round 1's hold misses, which came from the clock leaves (-93.0 ps);
- ``u_xbar.g3059`` (OAI221xp5) drives 15.6 fF to the pad with 570 ps of slew.

Round 3's repair read -38.9 ps of setup on 92 endpoints and -0.1 ps of hold (152,144 instances, 1 slew pin). Its
kept-wire route stopped on its first attempt on ``g_row[4].u_row.g_stage[1].entry[92]_reg/D``, one of round 2's
four pins, and its second attempt, with that pin's net unrouted, was routing when this record was written.

The second attempt was stopped at 05:18 for the end of the machine's session. Run 33 ends there: its closure
rounds did not converge (setup -214.8 and -179.7 ps routed after rounds 1 and 2, against -32.8 and -39.7 ps in the
repairs' views). Run 34 (``runs/34-closure-kept-wires.rst``) starts the closure rounds again on this build folder,
from its route stage, after the changes that these rounds' paths called for (LR-29, LR-32, LR-33).

Second clean rebuild
--------------------

A second clean checkout, of 42e6e4d (which differs from 5f3bc2f only in ECO scripts and records, so that every
frozen stage's stamp is equal), ran ``make cts`` into another empty folder from 20:01 to 20:41. Its files are
byte-identical to run 33's (``cmp``): ``synth/hcb.v``, ``floorplan/hcb.odb``, ``place/global.odb``,
``place/hcb.odb``, ``place/scan_chains.txt``, ``cts/hcb.odb`` and each stage's ``summary.rpt``. The rest of it,
through routing to GDS, has not run: a detailed router takes 39 GB of the machine's 48, so it cannot run beside
run 33's.

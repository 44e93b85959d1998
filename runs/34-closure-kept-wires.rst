Run 34: closure rounds with kept wires from round 1
===================================================

Run 34 continues ``make signoff`` on run 33's build folder (a clean checkout of 5f3bc2f with an empty build
folder, ``runs/33-clean-rebuild.rst``). Its checkout moved to f02040a, which changes the closure scripts, so
the content stamps keep every stage through the route stage and start the closure rounds again from round 1.
It started at 05:53.

Why the rounds changed
----------------------

Run 33's rounds lost 140 to 180 ps of setup between the repair's view and the routed design (LR-33). Three
readings of its databases gave the changes:

- **Round 1's full route.** Round 1 routed the whole repaired design again and read -214.8 ps once extracted,
  against -32.8 ps in its repair and -120.2 ps on the route stage's wires before the repair. The kept-wire
  rounds of runs 28 to 30 lost about 49 ps. From run 34 every round keeps the wires of the nets that its
  repair leaves alone (``mk/closure.mk``), and round 1's electrical repair then estimates with the kept-wire
  rounds' resistance scale (1.6, LR-19).
- **Hold cells on setup-critical paths.** Round 2's worst routed path (``u_xbar.head_target[13]`` to
  ``u_xbar.cb_data[533]``, -179.7 ps) carried ``hold2290`` (HB4xp67, 104.5 ps) from round 2's
  ``repair_timing -hold`` and a round-1 pad at the data pin (HB1xp67, 109.6 ps). Both went in while the repair
  read room on the path. Hold cells now go only where setup keeps 50 ps in the repair's view: the hold repair
  gets ``-setup_margin 50`` (0 before) and the graded pads a setup reserve of 50 ps (20 before)
  (``flow/eco_procs.tcl``).
- **Clock-leaf moves.** Round 1's leaf repair moved 7 drivers 18 to 40 um (Manhattan) to the centres of their
  sinks before it sized any. The repair's timer keeps a moved cell's extracted wires (LR-29), and hold read
  -30.2 ps before and after the leaf step. The routed round read -93.0 ps behind one of the moved drivers,
  ``clkbuf_4_9_0_u_xbar.g_input[1].head_clk`` (33 um). A driver now moves up one size per step, and is moved,
  split or relieved of a far sink only at its family's largest size.
- **DRT-1231 stops (LR-32).** Round 2's kept-wire route stopped three times, about 18 minutes in each time, on
  four flop pins (D or SE). Each pin sat beside a cell that the round had added or moved, and each pin's net
  routed once it had lost its wire ahead of the route. A kept-wire round now also takes the wires off the
  signal nets of every cell that abuts a changed cell in its row, clock pins apart. A trial on the route
  stage's database: a cell marked as changed lost the wires of its 4 nets, and with the rule, 5 more of the
  one cell abutting it.

Estimates against the route
---------------------------

``scripts/probe_estimate.tcl`` on run 33's round-1 routed database and its SPEF (100 worst endpoints, every
net estimated on placement Steiner trees with the layer file's values) read::

    worst path data nets   nets    753  extracted    2491.5 fF  estimated    1876.2 fF  sum ratio 1.328  median ratio 1.174 (nets over 0.05 fF: 744)
    every 40th net         nets   3601  extracted    7386.5 fF  estimated    6221.0 fF  sum ratio 1.187  median ratio 1.075 (nets over 0.05 fF: 3471)

The crossbar's multi-pin select nets route far heavier than their Steiner trees. This includes the trees that
round 1's electrical repair built:

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - extracted (fF)
     - estimated (fF)
     - ratio
   * - net310
     - 17
     - 49.68
     - 11.74
     - 4.23
   * - net59760
     - 6
     - 48.62
     - 12.98
     - 3.75
   * - net58750
     - 15
     - 61.76
     - 22.31
     - 2.77
   * - net58869
     - 15
     - 61.38
     - 22.86
     - 2.68

With every net estimated, the 100 worst endpoints read 119 ps better on average than extracted, and the
``cb_data`` endpoints 277 to 384 ps better (``u_xbar.cb_data[765]_reg/D``: +96.6 ps estimated, -214.8 ps
extracted). The repairs scale the estimated capacitance of the nets they change by 1.24. That is near the sum
ratio over all nets, but far under these select nets. No change for this is in run 34. The candidate changes
are a bound on the spread of the electrical repair's trees, and an estimate of changed crossbar nets nearer
their routed ratio.

Rounds
------

Round 1's repair session (05:56 to 06:12) read, in its ``counts.rpt``::

    routed                 instances  148821  slew_pins   727  setup_endpoints  2833  hold_endpoints   530  setup_wns_ps  -120.2  hold_wns_ps  -30.2
    clock_leaves           instances  148822  slew_pins   727  setup_endpoints  2836  hold_endpoints   521  setup_wns_ps  -120.2  hold_wns_ps  -30.2
    gate_skew              instances  148832  slew_pins   727  setup_endpoints  2750  hold_endpoints   522  setup_wns_ps   -89.7  hold_wns_ps  -32.4
    repair_design          instances  149521  slew_pins     0  setup_endpoints  3164  hold_endpoints   522  setup_wns_ps  -326.2  hold_wns_ps  -32.4
    repair_setup           instances  149534  slew_pins     0  setup_endpoints   181  hold_endpoints   522  setup_wns_ps   -32.8  hold_wns_ps  -32.4
    repair_hold            instances  149941  slew_pins     0  setup_endpoints   205  hold_endpoints   486  setup_wns_ps   -32.8  hold_wns_ps  -30.2
    hold_pads              instances  150380  slew_pins     0  setup_endpoints   201  hold_endpoints   475  setup_wns_ps   -32.8  hold_wns_ps  -19.5

Against run 33's round 1, setup stops at the same -32.8 ps with 201 endpoints in place of 408. Hold stops
at -19.5 ps on 475 endpoints, where run 33 reached -5.1 ps on 266: with the 50 ps reserve, 392 of the 399
data-pin pads could not grow past HB2xp67, and 157 data pins found no branch pin with room.

Sizing first did not spare the moves. The leaf repair sized 10 drivers in its first step and 5 in its
second. In its third step it moved the four that had reached BUFx24 and still gave more than 60 ps, to the
same places as in run 33, ``clkbuf_4_9_0_u_xbar.g_input[1].head_clk`` among them. The four are leaves of bank 3's
``drain_clk_R1`` and ``drain_clk_W``, of the crossbar's bank-7 transport clock and of input 1's head clock.

Its legalization touched 1,874 cells. The rule of LR-32 took the wires off the nets of 1,268 cells beside
them, 3,129 nets more, so that 6,108 nets were routed around 139,165 kept ones. The route started at 06:12.

A probe timed the round's repaired database on its repair session's guides
(``scripts/probe_round_guides.tcl``, every net estimated from its guide). It read -174.9 ps on 234
endpoints, against -146.6 ps for run 33's round 2, whose route read -179.7 ps. The two figures agree only by
chance. In both views the worst endpoints are CSR registers (``u_csr.error_q[0]``) that the routed design
times with room. No ``cb_data`` endpoint is among the 100 worst, and the estimator found no route to
more than 1,000 pins (EST-0026), most of them on port nets. This view does not predict the crossbar's loss,
so the rounds are judged after their routes.

Round 1's route took three attempts. The first two stopped on DRT-1231 only after about 46 to 48 minutes,
in the router's third step (its "2nd optimization iteration"):

- The first attempt stopped on ``g_row[4].u_row.g_stage[1].entry[92]_reg/D``. Run 33's rounds 2 and 3 had
  named the same pin on the same placement.
- The second stopped on ``g_bank[6].u_bank.dr_rslot[1]_reg/SE`` and
  ``u_seg_port.g_return[0].low_word[3]_reg/SE``.
- The third routed in 2,676 s with no marker.

The router's first step left 22,759 violations, where run 33's round 2 (3,364 nets) left 9,802. The round
read, once extracted::

    closure                instances 1047076  slew_pins    50  setup_endpoints  5191  hold_endpoints   625  setup_wns_ps  -170.4  hold_wns_ps  -68.5

with a setup TNS of -208.7 ns. Failing endpoints by start and end, from a probe on the routed database and
its SPEF (each endpoint's worst path; "register" paths start at a clock port):

.. list-table::
   :header-rows: 1

   * - check
     - from, to
     - endpoints
     - worst (ps)
   * - setup, SS
     - ``scan_en`` to scan-enable pins of ``u_seg_port``
     - 3,611
     - -145.7
   * - setup, SS
     - ``scan_en`` to scan-enable pins of the banks (``g_bank``), clock gates among them
     - 1,316
     - -170.4
   * - setup, SS
     - register to ``u_xbar`` data pins (``cb_data``)
     - 196
     - -153.7
   * - setup, SS
     - the rest (33 register and port paths; 35 more from ``scan_en`` into other units)
     - 68
     - -38.0 to -0.2
   * - hold, FF
     - register to ``u_xbar`` data pins
     - 135
     - -68.5
   * - hold, FF
     - register to ``g_row`` data pins
     - 211
     - -30.8
   * - hold, FF
     - register to ``u_seg_port`` data pins
     - 279
     - -19.3

Against run 33's round 1, the crossbar's worst setup path is 61 ps better (-153.7 against -214.8 ps), and
its hold 24.5 ps better (-68.5 against -93.0 ps). But the scan-enable tree fails at 4,962 endpoints. The
same probe on run 33's round 2 found 2,329 failing scan-enable endpoints (worst -87.9 ps into
``u_seg_port``) beside 142 crossbar endpoints (worst -179.7 ps) and 3 hold endpoints. The scan-enable
failures are therefore not new, but they doubled here. The worst scan-enable path runs through 15 buffers. The last four are new in this round (``rebuffer692``, ``fanout654``,
``load_slew656`` and ``wire655``; none is in the route stage's DEF), and the nets of the last two carry 76.6
and 72.2 ps of wire. The rule of LR-32 had taken
the wires off every scan-enable net of a flop beside a changed cell.

The same probe on the route stage's database (extracted in round 1 before its repair) found 2,554 of its 2,833
failing setup endpoints on ``scan_en`` (worst -84.2 ps into ``u_seg_port``) and 244 in the crossbar (worst
-120.2 ps), and 495 of its 530 hold misses in ``u_seg_port``. Sign-off never times the scan-enable paths: its
functional mode holds ``scan_en`` at 0 and its shift mode at 1. Only the flow leaves ``scan_en`` free, with the
whole ``core_clk`` cycle (the specification's scan port budgets), so that it builds and hold-repairs the tree.
Those endpoints inflate the flow's own counts and TNS, and the repairs rebuild the scan-enable tree in every
round. The crossbar endpoints are the rounds' sign-off-relevant setup misses.

Round 2 started at 08:38, after ``make signoff`` was stopped in round 2's extraction and started again at
5f75450 (the route recipe's cross-round pins, which change no stage input). Its repair read -54.7 ps of
setup on 801 endpoints and -19.3 ps of hold on 277. Its route took up round 1's three pins. It was stopped
at 09:15 for the change below.

Closure rounds again from round 1 (f5b30c7)
-------------------------------------------

f5b30c7 drops the rule of LR-32: 3,129 more nets routed, route attempts of 48 minutes, two stops all the
same, and the scan-enable failures. The route recipe keeps the cross-round pins. A probe ran the router's
pin access alone on round 1's repaired DEF (``pin_access``, 585 s on 6 threads). It found one stored access
point on every standard-cell pin of a kept net (513,748 pins, the three that stopped round 1 among them)
and none on 2,100 SRAM pins. The stops therefore cannot be foreseen from the stored access points. ``make
signoff`` started again at 09:15 at f5b30c7; the rounds start again from round 1's extraction.

Round 1 at f5b30c7 routed 3,199 nets around 142,074 kept ones. Its first attempt stopped at 10:10, 38 minutes
in, on ``u_xbar.g_input[7].second_data[89]_reg/SE``, which run 33's round 2 had also named. Only the pins
of earlier rounds of the same chain are unrouted ahead of a route, so none of run 33's pins was. The second
attempt stopped at 10:55 on four more scan-enable pins:

- ``g_bank[4].u_bank.g_buffer[0].stored_data[112]_reg/SE``, which run 33's round 2 had named;
- ``g_bank[6].u_bank.dr_rslot[1]_reg/SE`` and ``u_seg_port.g_return[0].low_word[3]_reg/SE``, which the first
  try's round 1 had named;
- ``u_xbar.g_input[0].second_data[31]_reg/SE``.

The third attempt started at 10:55. Of the eight pins that the clean chain's kept-wire routes have stopped on,
seven are scan-enable pins, and the scan-enable nets are the ones that the repairs rebuild in every round.
Keeping the repairs off the scan-enable tree after the route (sign-off does not time it) is the next change to
try. It changes the closure scripts, and so restarts the rounds again.

The third attempt routed in 2,581 s with no marker, and the round read, once extracted::

    closure                instances 1047076  slew_pins    50  setup_endpoints  4687  hold_endpoints   596  setup_wns_ps  -167.0  hold_wns_ps  -69.5

with a setup TNS of -162.7 ns. Its worst path is the crossbar's (``u_xbar.head_target[23]`` to
``u_xbar.cb_data[700]``). Without the neighbour rule the round reads within 4 ps of the first try's (-170.4 ps) and has 504 fewer
failing endpoints, so that rule was not the main cause of the round's misses. The failing endpoints have not
been sorted by class for this round. ``make signoff`` was stopped at 11:47
in round 2's extraction for the end of the machine's session. A ``make signoff`` in a checkout of f5b30c7
or a later commit that changes no closure input, with ``build`` linked to this build folder, goes on with
round 2.

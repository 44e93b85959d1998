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
them, 3,129 nets more. The route started at 06:12.

A probe timed the round's repaired database on its repair session's guides
(``scripts/probe_round_guides.tcl``, every net estimated from its guide). It read -174.9 ps on 234
endpoints, against -146.6 ps for run 33's round 2, whose route read -179.7 ps. The two figures agree only by
chance. In both views the worst endpoints are CSR registers (``u_csr.error_q[0]``) that the routed design
times with room. No ``cb_data`` endpoint is among the 100 worst, and the estimator found no route to
more than 1,000 pins (EST-0026), most of them on port nets. This view does not predict the crossbar's loss,
so the rounds are judged after their routes.

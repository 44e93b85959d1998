Runs 26 and 27: scaled estimates, clock-leaf splits and branch hold pads
========================================================================

Run 26 takes both routed databases of run 21 through one more closure round:

- the frozen design: run 21's round-2 database (``flow21/closure2``), round ``closure3`` of 7aa46cb (run folder
  ``flow26``), then the final stage with its Vt swaps;
- the kit-update ECO: run 21's ECO closure database (``eco21/closure``), a second closure round ``closure2`` of b661673
  with the updated kit (run folder ``eco26``), then the final stage with the updated kit.

Run 27 takes run 26's frozen database through a fourth round, ``closure4`` of fffe25b (run folder ``flow27``), and
the final stage.

The sessions were started by hand in worktrees of those commits (``run26a.sh``, ``run26b.sh``, ``run26d.sh`` and
``run27.sh`` in the build folder) with the commands of ``mk/closure.mk`` and ``mk/flow.mk``. Each round's
``routed.spef`` is a copy of the extraction that the final stage had made of its start database with the same rules.
The frozen repair of run 26 ran on 7aa46cb, which has the scaled estimates but not the clock-leaf split; the split
found nothing to do on the frozen design's leaves in run 27 either (see below).

What changed against run 21
---------------------------

- **Scaled estimates for changed nets (7aa46cb).** A probe (``scripts/probe_estimate.tcl``) compared the placement
  estimate with the extraction on run 21's routed round-2 database, net by net, at SS::

    worst path data nets   nets    466  extracted    1858.6 fF  estimated    1498.3 fF  sum ratio 1.240  median ratio 1.135
    every 40th net         nets   3603  extracted    7566.4 fF  estimated    6358.2 fF  sum ratio 1.190  median ratio 1.066

  The crossbar's longest nets carry up to 2.7 times their estimate (``u_xbar.g_bank[3].selected_data[53]``: 16.7 fF
  against 6.3 fF). With every net estimated, the worst setup endpoint ``u_xbar.cb_data[338]`` read +73.5 ps where the
  extraction read -99.9 ps; that gap counts the clock nets' estimates too. The repairs of a closure round now estimate
  the nets that they make or change with the signal capacitance scaled by 1.24. Resistance is left as it was, since
  the probe did not measure it.

- **Clock-leaf split (b661673).** A leaf buffer of the largest size that still gives its registers more than 60 ps
  at SS is split along its sinks' larger spread, and each half gets its own buffer at its middle.

- **Branch hold pads (fffe25b).** A data pin that misses hold but has no setup room for a pad is padded on its branch:
  the worst hold path is walked back from the data pin, and the first input pin whose own setup slack at SS has room
  takes the pad. The fourth closure round, and the final stage's default start, came with it.

Why the west port misses hold
-----------------------------

Sign-off of run 21 at SS and FF (the functional mode's reports, and one query of the same database and SPEF) gives
the cause of the 78 hold misses at FF on ``hs_rd_req_ready`` into ``u_seg_port.requests``:

.. list-table::
   :header-rows: 1

   * - clock arrival
     - SS (ps)
     - FF (ps)
     - SS / FF
   * - port budget reference (the registers' mean)
     - 755.7 (``g_row[5].u_row.skid_llr[2]``)
     - 405.5 (``g_bank[5].u_bank.result_seg``)
     - 1.86
   * - ``u_seg_port.requests[43]`` and ``[48]``
     - 656.5
     - 480.2
     - 1.37

The west registers hang on the longest trunk (``clock_west_1``, ``clock_west_2``, ``clock_west_far_1`` and
``clock_west_far_2``), whose delay is mostly wire and changes little between corners. Most of the other registers
reach the mean through region pads and clock gates, which are cells and take about twice as long at SS as at FF. So
the west port registers are clocked 99 ps before the reference at SS and 75 ps after it at FF. The input budget of
``hs_*`` (500 ps outside the block, minimum delay 0) leaves their paths 28 ps of setup at SS
(``requests[43]``) and -18.7 ps of hold at FF (``requests[48]``). A pad at the data pin delays both mux arcs. The
branch pads delay only the short arc (through the NAND of each bit's late-select mux), where the select's own setup
slack has room.

Flow figures, frozen design
---------------------------

Counts from ``closure3/counts.rpt``, ``closure4/counts.rpt`` and ``final/counts.rpt`` of each run. The repair lines are on
the start database's extraction, with estimates on the nets that the repairs changed, and the flow's SDC (scan hops at
speed). The route lines are on the round's own extraction. The final lines time the functional mode.

.. list-table::
   :header-rows: 1

   * - step
     - cells and fill
     - slew pins
     - setup WNS (ps), endpoints
     - hold WNS (ps), endpoints
   * - run 26, start (run 21's round 2, on its extraction)
     - 150,520
     - 45
     - -99.9, 582
     - -18.5, 72
   * - clock gate skew (9 pads on 5 gates)
     - 150,529
     - 45
     - -79.4, 550
     - -18.5, 72
   * - electrical repair
     - 150,568
     - 0
     - -79.4, 519
     - -18.5, 72
   * - setup repair (scaled estimates)
     - 150,585
     - 0
     - +0.2, 0
     - -34.9, 80
   * - hold repair and graded pads
     - 150,657
     - 0
     - +0.2, 0
     - -17.5, 72
   * - routed on kept guides (2,958 s, 0 markers)
     - 1,046,417
     - 44
     - -97.0, 258
     - -21.2, 182
   * - final, functional mode, before the swaps
     - 144,095 cells
     - 44
     - -97.0, 34
     - -21.2, 182
   * - final, after 146 Vt swaps (a new session on the saved database)
     - 144,095 cells
     - 44
     - -39.6, 3 (TNS -0.06 ns)
     - -21.2, 182
   * - run 27, start (run 26's round 3, on its extraction)
     - 150,657
     - 44
     - -97.0, 258
     - -21.2, 182
   * - clock regions, leaves and gate skew (3 pads)
     - 150,660
     - 44
     - -97.0, 333
     - -21.0, 171
   * - electrical repair
     - 150,674
     - 0
     - -32.3, 310
     - -21.0, 171
   * - setup repair (scaled estimates)
     - 150,682
     - 0
     - -28.6, 126 (``g_bank[3].u_bank.u_drain_gate.u_icg_W/SE``, a scan hop)
     - -21.0, 171
   * - hold repair
     - 150,771
     - 0
     - -28.6, 126
     - -20.2, 171
   * - graded pads, 12 at data pins and 76 on branches
     - 150,859
     - 0
     - -28.6, 126
     - -14.2, 135
   * - routed on kept guides (3,182 s, 0 markers)
     - 1,045,948
     - 63
     - -173.3, 3,457
     - -7.5, 41
   * - final, functional mode, before the swaps
     - 144,297 cells
     - 63
     - -173.3, 96
     - -7.5, 41
   * - final, after 314 Vt swaps
     - 144,297 cells
     - 63
     - -114.6, 39
     - -7.5, 41

The scaled estimates did not keep the repair's view through the route: the repair saw +0.2 ps, and the route read
-97.0 ps, as the route of round 2 had read -99.9 ps against -10.2 ps. A uniform scale moves the estimate of every
changed net alike, while the nets that lose most are the crossbar's long nets with 2 to 2.7 times their estimate.
The swaps then took setup to -39.6 ps with 3 endpoints.

Round 4's branch pads took hold on the repair's view from -20.2 to -14.2 ps, and the route read -7.5 ps at FF with 41
endpoints, against -21.2 ps and 182 endpoints after round 3. Setup went the other way: the route read -173.3 ps, and
the swaps left -114.6 ps with 39 endpoints. The worst path, ``u_xbar.head_target[24]`` into ``u_xbar.cb_data[46]``,
runs through ``wire525``, a BUFx24 that drives 53 loads and 95.1 fF. Its far load ``fanout57564/A`` sees 541.9 ps of
slew and 179.7 ps of wire delay. On the repair's view no pin was over the slew limit. The routed net's resistance,
not only its capacitance, is far above the estimate, and the probe measured capacitance only. Each route of the whole
design moves these select nets by tens of picoseconds either way (rounds 2, 3 and 4 read -99.9, -97.0 and -173.3 ps
against repair views of -10.2, +0.2 and -28.6 ps), so another round of the same kind is no fix. The select nets cross
the crowded middle of the block, where the layout picture shows the densest wiring.

Inside the final stage's own session, the worst setup slack after the swaps read -971.6 ps, while the total negative
slack (-61.2 ps), the count of failing endpoints (3) and a new session on the saved database (-39.58 ps) agree with
each other. That figure is a fault of the session's incremental timing after the swaps, whose cause has not been
found. It stands in ``final/summary.rpt`` of run 26 and is not used here.

Flow figures, ECO (run 26)
--------------------------

.. list-table::
   :header-rows: 1

   * - step
     - cells and fill
     - slew pins
     - setup WNS (ps), endpoints
     - hold WNS (ps), endpoints
   * - start (run 21's ECO round, on its extraction with the updated rules)
     - 155,691
     - 82
     - -201.6, 661
     - -7.4, 11
   * - clock leaves (three BUFx24 leaves split)
     - 155,694
     - 82
     - -201.6, 661
     - -7.4, 11
   * - clock gate skew (7 pads on 6 gates)
     - 155,701
     - 82
     - -201.6, 624
     - -7.4, 11
   * - electrical repair
     - 155,743
     - 16
     - -196.5, 597
     - -7.4, 11
   * - setup repair (scaled estimates)
     - 155,781
     - 2
     - -99.7, 24 (``scan_out[0]``)
     - -20.0, 32
   * - hold repair and graded pads
     - 155,846
     - 2
     - -99.7, 57
     - +2.8, 0
   * - routed on kept guides (2,901 s, 0 markers)
     - 1,010,548
     - 53
     - -138.7, 186
     - 0.0, 1
   * - final, functional mode, before the swaps
     - 149,284 cells
     - 53
     - -138.7, 183
     - 0.0, 1
   * - final, after 784 Vt swaps
     - 149,284 cells
     - 53
     - -93.2, 25 (TNS -0.56 ns)
     - 0.0, 1

Sign-off
--------

Both were run from the checkout, so the lock check compared the locked limits. Run 27's frozen design,
``signoff run signoff/hcb.toml -D flow=build/wt21build/flow27 --out build/signoff/run27 --record`` (1 h 36 min)::

  SIGNOFF OPEN hcb (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 26's ECO, ``signoff run signoff/hcb_eco.toml -D flow=build/flow19 -D eco=build/wt21build/eco26 --out
build/signoff/eco26 --record`` (1 h 35 min)::

  SIGNOFF OPEN hcb_eco (not signed off): 25 passed; open: frozen, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - frozen, run 21
     - frozen, run 27
     - ECO, run 21
     - ECO, run 26
   * - setup, func SS
     - -43.4 ps, 20 endpoints
     - -114.6 ps, 31 endpoints, 0.89 ns (``head_target[24]`` into ``cb_data[46]``)
     - -142.0 ps, 40 endpoints
     - -93.2 ps, 24 endpoints, 0.51 ns (``head_target[24]`` into ``cb_data[46]``)
   * - output setup, func SS
     - met
     - met
     - -38.1 ps (``scan_out[0]``)
     - -37.4 ps (``scan_out[0]``)
   * - hold, FF (TT, SS)
     - -18.7 ps, 78 endpoints (-10.0, -1.8)
     - -7.2 ps, 33 endpoints, 0.04 ns (met, met); ``hs_rd_valid`` into ``u_seg_port.skid_write``
     - -7.9 ps, 11 endpoints
     - met at every corner
   * - slew over 0.32 ns, SS / TT / FF
     - 45 / 39 / 39
     - 62 / 61 / 62 (``u_xbar.g6417/B1`` at 0.603 ns at SS)
     - 77 / 56 / 60
     - 53 / 53 / 53 (``u_xbar.g6306/B1`` at 0.501 ns at SS)
   * - clock-pin slew over 60 ps at TT
     - none
     - none
     - 5 pins, 103.1 ps
     - 4 pins, 116.3 ps (``u_xbar.head_mask[23]``)
   * - IR drop, power at SS
     - 2.16%, 85.8 mW
     - 2.16%, 85.8 mW
     - 2.16%, 88.3 mW
     - 2.16%, 88.3 mW
   * - routing, drc, lvs, equiv
     - pass
     - pass
     - pass
     - pass

The split did not cure ``head_mask[23]``: its leaf was split into two BUFx24 of three sinks each, which still read over
60 ps at SS on the repair's view, and the routed pin reads 116.3 ps at TT. Why a BUFx24 with three sinks gives that
slew has not been read from the layout yet.

What was not run, and what is open
----------------------------------

- The rounds were not run through ``make`` from an empty folder. ``mk/closure.mk`` now has four frozen rounds and
  ``mk/eco.mk`` two ECO rounds, as these runs did, but run 27's frozen database comes from rounds of three different
  commits.
- The ECO still starts from run 19's frozen database. No frozen database is better than run 21's in every class: run
  21 has the better setup, run 27 the better hold.
- A full route of the whole design after each repair moves the crossbar select nets by tens of picoseconds either way,
  so the closure rounds do not converge on setup. The repair's view of a changed net misses its routed resistance as
  well as its capacitance. Ways left: route the select nets on the upper layers with a wider rule, or time the
  repair on global-route parasitics of the changed nets; or, with the estimate table above as its reason, duplicate
  the crossbar's select registers per bank so that the select nets no longer cross the middle of the block.

Own checks on run 27
--------------------

``make check-scan`` (16 of 16 chains shift) and ``make check-reset-x`` (26 of 26 outputs and register reads) pass on
``flow27/final/hcb.v``. ``make check-targets`` passes on ``flow27/final/hcb.odb`` (144,297 cells, SLVT 2.9%).
``make check-banned`` passes on ``eco26/final/hcb.odb`` (no banned cell among 1,010,548 instances).

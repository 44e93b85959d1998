Run 31: a clock-leaf round and swaps that keep every footprint
==============================================================

Run 30 left three classes open at sign-off: setup -26.8 ps at SS on three crossbar ``cb_data`` endpoints, hold
-7.9 ps at FF on 53 port paths into the west port registers, and one clock pin at 70.4 ps of slew at TT. Its final
stage had already turned every data gate on the setup paths to SLVT, and each kept-wire round still lost about 49 ps
between the repair's view and the routed wires (``runs/28-kept-wire-rounds.rst``). Run 31 therefore adds no new
wires for timing. It makes one last round that mends clock pins alone, and then fixes timing in the final stage with
swaps between Vt flavours of one footprint, so that the extraction stays valid and the final stage's view is the one
that sign-off reads (run 30: setup -26.8 ps in both, hold -7.4 ps here and -7.9 ps at sign-off).

The sessions were started by hand in worktrees of each commit (``flow31/run.sh`` and ``flow31/final.sh`` in the build
folder) with the commands of ``mk/closure.mk`` and ``mk/flow.mk``. The round is ``flow31/closure5`` on run 30's last
round (``flow30/closure7``, linked as ``flow31/closure4``), and the final stage's database is ``flow31/final``. The
figures in the tables are the flow's own (``counts.rpt``) unless they are marked as sign-off's.

Clock-leaf round (7980302)
--------------------------

The pin at 70.4 ps, ``g_bank[3].u_bank.dr_rdata[55]_reg/CLK``, sat in the half of a bank-3 drain leaf that round 5
had split along its sinks' larger spread. It stood 79 um from its buffer, and the other four sinks within 19 um; its
slew hardly changed with the corner (69.4 ps at FF, 70.4 at TT, 73.3 at SS at sign-off), so the wire set it. The leaf
repair had no move (the buffer stood within 10 um of the sinks' median), no larger size and no second split. A leaf
that was split before now hands such a sink to the nearest other leaf on the same input net, when that one stands at
most half as far (``move_far_sinks`` in ``flow/eco_procs.tcl``), and ``CLOSURE_REPAIRS=clock_leaves`` runs that repair
alone, with kept wires, so that no data net moves::

    eco: clock sink g_bank\[3\].u_bank.dr_rdata\[55\]_reg/CLK moves from clkbuf_1_1__f_g_bank\[3\].u_bank.drain_clk_R1 (78603 dbu away) to clkbuf_1_0__f_g_bank\[3\].u_bank.drain_clk_R1 (33393 dbu away)
    eco: clock leaves round 1: 0 drivers over 60.0 ps at SS, 0 moved or resized
    eco: clock_leaves: 0 cells new, resized or moved; 2 more nets lose their wires
    [INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00, memory = 5187.66 (MB), peak = 39120.35 (MB)
    eco: route took 725 s, 0 markers

Two nets were routed again, in 12 minutes; the router's peak was still 39.1 GB, so its memory does not follow the
number of nets. The data timing after the round equals run 30's before its swaps (setup -48.7 ps, hold -7.4 ps).
``mk/closure.mk`` now ends the frozen chain with this round (``closure5``), and ``mk/eco.mk`` the ECO's (``closure3``).

Final stage: swaps in one footprint (7980302 to a3974bd)
--------------------------------------------------------

After the data gates' Vt swaps of earlier runs (``repair_vt``), three new steps in ``flow/final_procs.tcl`` run:

- **Clock buffers for setup.** For each endpoint under 3 ps at SS (the 50 worst), the buffers of the capture
  register's subtree, from the leaf up, become RVT one at a time, and then the launch register's leaf becomes SLVT.
  A swap stays if the endpoint gains, the registers below keep 30 ps on the paths they launch and the hold target
  on those they capture, and their clock pins keep 55 ps of slew at SS. Trunk buffers, clock gates and any subtree
  with a port register keep their cells.
- **Gates for hold.** Gates on the worst hold path to each register's data pin under 5 ps at FF become their slower
  twin where their input keeps 3 ps of setup at SS, first all together in rounds, then one at a time for the 60 worst
  pins; a pin that still misses hold may take the setup room down to 0.2 ps.
- **Capture clock for hold.** For a data pin still under 5 ps, the buffers above its register, the leaf first,
  become SLVT where the registers below keep the setup target (or what they had, or at least 0.2 ps) on their
  captures and the hold target on their launches. Port registers take part here.

The setup side on the three ``cb_data`` endpoints::

    final: skew capture clkbuf_4_0__f_u_xbar.g_bank\[0\].transport_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R (4 registers): endpoint -26.8 -> -18.9 ps, launch 409.4, hold 23.7, setup -18.9, clock slew 19.8 ps: kept
    final: skew capture clkbuf_2_0_0_u_xbar.g_bank\[0\].transport_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R (20 registers): endpoint -18.9 -> -9.3 ps, launch 344.0, hold 17.7, setup -9.3, clock slew 32.0 ps: kept
    final: skew capture clkbuf_0_u_xbar.g_bank\[0\].transport_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R (121 registers): endpoint -9.3 -> -0.6 ps, launch 301.4, hold 8.8, setup -0.6, clock slew 35.9 ps: kept
    final: skew launch clkbuf_leaf_65_clock_registers_C_out BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL (9 registers): endpoint -0.6 -> 2.0 ps, launch 5.1, hold 17.3, setup 191.9, clock slew 17.3 ps: kept

and the last hold misses, the west port registers behind ``hs_rd_valid`` and ``hs_rd_data``::

    final: hold vt round 0: 274 data pins under 5.0 ps (0 paths not read), 154 gates slower, 42 back for setup; setup WNS 0.9 ps, hold WNS -2.8 ps
    final: hold vt, one gate at a time: 6 gates slower; setup WNS 0.1 ps, hold WNS -1.3 ps
    final: hold clock clkbuf_leaf_0_clock_registers_W_out BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL (9 registers): u_seg_port.skid_write_reg -1.3 -> 0.7 ps, captures' setup 0.4, launches' hold 11.9, clock slew 16.7 ps: kept
    final: hold clock: 18 clock buffers faster; setup WNS 0.1 ps, hold WNS 0.6 ps

.. list-table::
   :header-rows: 1

   * - run 31, final stage (a3974bd)
     - setup WNS at SS
     - setup endpoints
     - hold WNS at FF
     - hold endpoints
   * - routed (closure5, extracted)
     - -48.7 ps
     - 49
     - -7.4 ps
     - 40
   * - data gates' Vt (132 gates faster)
     - -26.8 ps
     - 3
     - -7.4 ps
     - 40
   * - clock buffers for setup (8 kept)
     - +0.9 ps
     - 0
     - -7.2 ps
     - 37
   * - gates for hold (163 slower)
     - +0.1 ps
     - 0
     - -1.3 ps
     - 2
   * - capture clock for hold (18 faster)
     - +0.1 ps
     - 0
     - +0.6 ps
     - 0

Cells, area and flavours stay as in run 30 apart from the flavours: 144,261 cells, 21,335.0 um2, 83.9% LVT, 13.0%
RVT and 3.1% SLVT.

What the margins are. Setup holds by 0.1 ps and hold by 0.6 ps in this view. The port paths into the west port
registers keep 0 to 5 ps on both sides: the input budgets' window is used up by the trunk's spread between corners
(LR-16), and several swaps traded setup down to 0.4 ps for hold. Sign-off read run 30's worst setup path within
0.05 ps of this view and its worst hold path 0.5 ps below it.

Failed attempts on the way
--------------------------

Five final stages ran before this one, each on the same round (``flow31/final_a`` to ``final_e`` and the test in
``flow31a``); each stop was fixed in the next commit:

- 7980302: SIGSEGV on the second setup endpoint. The path ends of one search lose their objects once a cell is
  swapped; the endpoints and registers are now named first (cd5475d).
- cd5475d: a Tcl error naming NULL in the hold step, from a path end without a path; b35db91 and 40d88a6 guarded it,
  and the next path end then stopped the session with SIGABRT inside the timer. One search for thousands of hold
  paths at the fast scene, after the clock swaps and a new read of the SDC, is not usable: the hold step now reads the
  data pins one by one and searches each worst path on its own (2521adc, LR-24).
- 884364c: hold stayed at -2.8 ps: swapped together, the gates of one path took each other's setup room and all went
  back. ec1b383 adds the one-at-a-time pass (-1.3 ps) and the capture-clock step, 910fd82 its setup floor (-0.9 ps),
  and a3974bd the floor for the one-at-a-time pass (+0.6 ps).
- 0d0c576: an endpoint at an output port has no capture register; the ECO's final stage stopped on it.

Sign-off
--------

``signoff run signoff/hcb.toml -D flow=build/flow31 --record`` from a checkout of 5cc544c (build folder
``/var/cache/hcb-build/wt21build``), whose pending list no longer holds the rows ``hcb:slack`` and ``hcb:clocks``. A
first run of the same database from a checkout of a3974bd, with those rows still listed, was stopped after its timing
reports: ``slack`` failed there only on its stale row, with the same worst paths as below::

    PASS  electrical   13 of 13 items passed, 3059 s
    PASS  slack        45 of 45 items passed, 3066 s
    PASS  clocks       16 of 16 items passed, 5435 s
    PASS  routing      6 of 6 items passed, 5923 s
    figures: bench_llr_per_cycle=15.89 bench_latency_cycles=18 synth_cells=1.2337e+05 die_area_um2=63079 core_area_um2=60186 cell_area_um2=21335 wire_length_um=1.5874e+06 power_mw=85.819 period_ns=0.909 setup_slack_ns=8.1e-05 hold_slack_ns=0.00087 timed_endpoints=1.1594e+05 exceptions=13 excepted_endpoints=648 max_delays_ns=12.727
    SIGNOFF PASS hcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths in the timing reports (``timing/MODE/CORNER``), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +0.1
     - +84.7
     - +129.6
     - +18.8
     - +14.1
     - +0.9
   * - shift
     - +4,348.0
     - +4,727.7
     - +4,950.2
     - +18.8
     - +14.1
     - +0.9

The worst setup paths at SS (+0.1 ps) are ``hs_rd_data[77]`` into ``u_seg_port.skid_data[333]``, ``hs_rd_valid`` into
``u_seg_port.skid_valid[0]`` and ``u_seg_mgr.rdreq_valid`` into ``u_seg_port.requests[54]``; the worst hold path at
FF (+0.9 ps) is ``hs_rd_data[205]`` into ``u_seg_port.skid_data[461]``. Sign-off read setup within 0.1 ps of the final stage's view and hold 0.3 ps above it.
The worst clock pin reads 54.7 ps of slew at TT (``u_xbar.cb_mask[100]_reg/CLK``; the
moved ``dr_rdata[55]`` is no longer over). IR drop is 2.16% on the worse rail and power 85.8 mW at SS.

.. list-table::
   :header-rows: 1

   * - sign-off, frozen
     - run 30
     - run 31
   * - verdict
     - FAIL (clocks; electrical on a stale row), OPEN (slack)
     - PASS
   * - setup, SS
     - -26.8 ps, 3 endpoints
     - +0.1 ps
   * - hold, FF
     - -7.9 ps, 53 endpoints
     - +0.9 ps
   * - clock-pin slew at TT, worst
     - 70.4 ps (1 pin over 60)
     - 54.7 ps
   * - slew pins, SS / TT / FF
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - IR drop, power
     - 2.16%, 85.8 mW
     - 2.16%, 85.8 mW
   * - cells, SLVT share
     - 144,261, 3.1%
     - 144,261, 3.1%

This database was built by stages run one at a time, by hand, with the commands of the make files; ``make signoff``
has not run in one piece from a clean checkout, and two clean rebuilds have not been compared.

The kit-update ECO of run 31
----------------------------

The ECO starts from run 30's frozen database as before (``eco30``: ECO stage and first closure round at 94508a0). Its
second closure round ran with ``make build/eco30/closure2/hcb.odb`` at edf9cdd (repair on the extracted wires, kept
wires, 1,492 s of route, 0 markers), the clock-leaf round ``eco31/closure3`` at 34f82d3, and the final stage at
0d0c576, which has the clock-buffer step and the gates for hold but not yet the capture-clock step or the setup
floors of the frozen run::

    eco: clock sink g_bank\[3\].u_bank.dr_rdata\[55\]_reg/CLK moves from clkbuf_1_1__f_g_bank\[3\].u_bank.drain_clk_R1 (78603 dbu away) to clkbuf_1_0__f_g_bank\[3\].u_bank.drain_clk_R1 (33393 dbu away)
    eco: clock sink u_xbar.head_mask\[23\]_reg/CLK stays on clkbuf_4_15_0_u_xbar.g_input\[1\].head_clk: no sibling leaf stands at most half as far
    eco: route took 750 s, 0 markers

``head_mask[23]`` stands 65 um from its leaf buffer at (374, 42) um, whose two other sinks lie beside it, and the nearest
leaf of the same gate's tree, on another branch, is 33 um away; the rule does not reach it.

.. list-table::
   :header-rows: 1

   * - run 31 ECO
     - setup WNS at SS
     - setup endpoints
     - hold WNS at FF
     - hold endpoints
     - slew pins
   * - second closure round, routed
     - -27.9 ps
     - 20
     - -3.8 ps
     - 5
     - 0
   * - final stage: data gates' Vt (84 faster)
     - -27.9 ps
     - 6
     - -3.8 ps
     - 5
     - 0
   * - clock buffers for setup (12 kept)
     - -27.9 ps
     - 6
     - -3.8 ps
     - 5
     - 0
   * - gates for hold (120 slower)
     - -27.9 ps
     - 7
     - 0.0 ps
     - 0
     - 0

The worst setup path is ``scan_in[0]`` into ``u_seg_port.dec_data[65]_reg/SI`` in the functional mode: the port
reaches its first flop over four BUFx16f wire buffers, the last input at 251 ps of slew, and the clock swaps do not
apply because the capture is a port register (LR-25).

Its sign-off, ``signoff run signoff/hcb_eco.toml -D flow=build/flow30 -D eco=build/eco31 --record`` from a checkout
of 0d0c576 (build folder ``/var/cache/hcb-build/wt21build``)::

    FAIL  electrical   13 of 14 items passed, 2643 s
            fail pending/*: nothing fails under the pending row hcb_eco:electrical: remove the row
    OPEN  slack        42 of 45 items passed, 2656 s
            fail setup/func/SS: -0.025815 ns (at least 0), scan_in[0] to u_seg_port.dec_data[65]_reg/SI; 3 of 57327 endpoints miss, by 0.04603 ns in all
            fail hold/func/FF: -0.001409 ns (at least 0), hs_rd_data[175] to u_seg_port.skid_data[175]_reg/D; 3 of 57321 endpoints miss, by 0.002212 ns in all
    OPEN  clocks       14 of 16 items passed, 5614 s
            fail slew/func/TT: 115.22 ps (at most 60), u_xbar.head_mask[23]_reg/CLK; 5 of 28027 pins over
    SIGNOFF FAIL hcb_eco (not signed off): 25 passed; failed: electrical; open: frozen, slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

``electrical`` fails only on its pending row: no slew, capacitance or fanout item misses at any corner (run 30: 10
slew pins at SS), and the row is gone. The same command from a checkout of 5cc544c, without that row, gives the same
figures and ``SIGNOFF OPEN hcb_eco (not signed off): 26 passed; open: frozen, slack, clocks; not applicable: antenna,
rebuilt, levels, faults, record``; ``runs/signoff.csv`` holds its figures. Hold at FF reads 1.4 ps below the final stage's 0.0 ps. Four of the five clock
pins are bank-3 drain registers on the sibling leaf that took ``dr_rdata[55]`` (64.9 to 77.2 ps at TT): that leaf's
net lost its wire to the sink move and was routed again around kept wires, on the updated kit's capacitance; the
frozen run's same move left every clock pin under 55 ps. IR drop is 2.16% and power 88.3 mW at TT, with 150,008 cells.

.. list-table::
   :header-rows: 1

   * - sign-off, ECO
     - run 30
     - run 31
   * - setup, SS
     - -28.1 ps, 42 endpoints
     - -25.8 ps, 3 endpoints
   * - hold, FF
     - -10.3 ps, 67 endpoints
     - -1.4 ps, 3 endpoints
   * - slew pins, SS / TT / FF
     - 10 / 5 / 3
     - 0 / 0 / 0
   * - clock pins over 60 ps at TT
     - 2, worst 127.3 ps
     - 5, worst 115.2 ps
   * - IR drop, power
     - 2.16%, 88.3 mW
     - 2.16%, 88.3 mW

Own checks
----------

Run from the main checkout on the build folder's databases and netlists:

- frozen (``flow31/final``): ``make check-targets`` (144,261 cells against at most 156,200; SLVT 3.1% against at most
  28%), ``make check-scan`` (16 of 16 chains shift) and ``make check-reset-x`` (26 of 26 outputs and register reads
  known) pass, and ``make handoff-frozen`` built the views with the pin order check passing;
- ECO (``eco31/final``): ``make check-banned`` (no banned cell among 1,008,908 instances), ``make check-scan`` (16 of
  16) and ``make check-reset-x`` (26 of 26) pass, and ``make handoff-eco`` built the views with the pin order check
  passing.

``check-floorplan``, ``check-mutant-proof`` and ``check-decompositions`` were not run for this run; their inputs (the
placed design, the RTL and the replacement table) did not change.

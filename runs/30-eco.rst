Run 30 ECO: the kit update on run 30's frozen database
=====================================================

The kit-update ECO ran on run 30's final database (``flow30/final``), the best routed database of the frozen design
(``runs/28-kept-wire-rounds.rst``); every earlier ECO started from run 19's. Closure did not end in a sign-off pass,
so this is the best routed database and not a signed-off one. Command, in a worktree of 94508a0::

    make eco ECO_START=build/flow30/final/hcb.odb ECO_DIR=build/eco30 FLOW_DIR=build/flow19 ECO_FINAL_FROM=closure

``FLOW_DIR`` names a folder with no stage rule for the start database, so that make takes run 30's database as it is
and does not rebuild the frozen design. The ECO stage ran its three sessions (extraction with the updated rules, swaps
and repair, full route), then one closure round with kept wires (``CLOSURE_KEEP_WIRES=1``), and the final stage with
the updated kit. ``ECO_FINAL_FROM=closure`` stops after the first of the two closure rounds that ``mk/eco.mk`` holds,
so that the sign-off could run in this session; the second round did not run.

Swaps
-----

::

    eco: 46647 cells swapped, 4190 gates rebuilt from two cells; cell area 32762.0 -> 33844.8 um2, 54.4% -> 56.2% of the core

The largest families are NOR2xp33 to NOR2xp67 (9,231), INVxp33 to INVxp67 (8,560) and NAND2xp33 to NAND2xp5 (8,205);
the 4,190 rebuilt gates are the six families with no allowed cell of their function. ``make check-banned`` on the
final database::

    PASS  banned     no banned cell among 1009567 instances of build/wt21build/eco30/final/hcb.odb

Flow figures by step
--------------------

The flow's own counts (``counts.rpt`` of each step) at SS for setup and slew and at FF for hold, with the updated wire
capacitance; the final stage times the functional mode.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup endpoints
     - hold WNS
     - slew pins
     - instances
   * - frozen database on the updated rules
     - -58.6 ps
     - 2,776
     - -9.9 ps
     - 1
     - 150,823
   * - after the swaps and rebuilt gates
     - -91.6 ps
     - 3,103
     - -8.6 ps
     - 1,012
     - 155,013
   * - repair's view (electrical with the fanout bound, setup, hold)
     - -103.4 ps
     - 1,365
     - -8.6 ps
     - 13
     - 155,833
   * - ECO stage routed in full (150,726 nets, 3,680 s, 0 markers)
     - -64.1 ps
     - 713
     - -10.9 ps
     - 112
     - 1,010,995
   * - closure round, repair's view
     - -41.5 ps
     - 43
     - -8.4 ps
     - 0
     - 156,318
   * - closure round routed (1,586 nets, one restart on DRT-1231, 1,671 s, 0 markers)
     - -64.2 ps
     - 121
     - -10.3 ps
     - 10
     - 1,009,567
   * - final stage, after the Vt swaps
     - -26.6 ps
     - 25
     - -10.3 ps
     - 10
     - 1,009,567

The final database holds 149,756 cells (22,592.8 um2 of cell area; L 83.5%, R 12.9%, SL 3.6%). The closure round's
route stopped once in its third step on ``g_bank[2].u_bank.combine_llrs[57]_reg/SE`` (DRT-1231), a scan-enable pin
that the repair had not touched; the recipe unrouted that net and the second attempt routed clean. As in the frozen
rounds, the routed design reads about 23 ps below the repair's view.

Sign-off
--------

``signoff run signoff/hcb_eco.toml -D flow=build/wt21build/flow30 -D eco=build/wt21build/eco30 --record``::

    SIGNOFF OPEN hcb_eco (not signed off): 25 passed; open: frozen, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

``slack``: setup -28.1 ps at SS (``scan_in[0]`` into ``u_seg_port.dec_data[65]_reg/SI``, 42 endpoints, 0.19 ns in all),
hold -10.3 ps at FF in both modes (``u_xbar.g_input[1].second_data[21]`` into ``u_xbar.head_data[117]``, 67 endpoints).
``electrical``: 10 slew pins at SS, 5 at TT and 3 at FF, worst ``fanout57933/A`` at 0.399 ns. ``clocks``: 2 clock pins
over 60 ps at TT, worst ``u_xbar.head_mask[23]_reg/CLK`` at 127.3 ps. ``frozen``: logic of 10,842 registers, as before.
IR drop 2.16%, power 88.3 mW. ``make check-scan`` (16 of 16) and ``make check-reset-x`` (26 of 26) pass on the ECO's final
netlist, and ``make handoff-eco`` built its views (pin order check: 0 items failed).

What was not run
----------------

- The second ECO closure round (``closure2``) did not run.
- The ECO was not rebuilt through ``make signoff`` from a clean checkout; the frozen database it starts from was made
  by hand (runs 28 to 30).

Run 20: kit-update ECO on run 19
================================

Run 20 is the first full run of the kit-update ECO (``flow/eco.tcl`` of 46b39f5) on run 19's final database. The
banned list and the scaled layer values and rules came from ``make kit-update``. The three sessions and the final
stage were started by hand (``run_eco2.sh`` in the build folder, the same commands as ``mk/eco.mk``) in a worktree of
46b39f5. The extraction of the frozen design on the new rules was taken from an earlier attempt on the same database
with the same script (``eco1``), whose repair had used AND2 or OR2 ahead of an inverting gate for every rebuilt
family.

Survey on run 18
----------------

Before the first full run, ``ECO_PASS=survey`` swapped and rebuilt the banned cells of run 18's final database,
legalised them and routed globally on the new capacitance, with no repair::

  eco: 46667 cells swapped, 4190 gates rebuilt from two cells; cell area 32512.5 -> 33545.8 um2, 54.0% -> 55.7% of the core
  survey                 instances  152827  slew_pins   384  setup_endpoints   197  hold_endpoints   149  setup_wns_ps  -337.0  hold_wns_ps  -50.4

The legaliser moved 22,375 cells, at most 5.8 um, and global route had no overflow. The -337 ps are scan hops
(``SI`` pins), which the flow times at speed with ``scan_en`` free. The worst functional path was -85 ps, at the fill
gate's enable of bank 6, and the west port's skid registers were at -57 ps through their hold cells.

Rebuilt gates and the frozen logic
----------------------------------

Eleven gate families have no allowed cell of their function. A probe of signoff's ``frozen`` check on the repaired
database of the first attempt, where all of them were an AND2 or OR2 ahead of an inverting gate, failed::

  FAIL  frozen       4 of 5 items passed, 183 s
        fail logic: 12143 changes: g_bank[0].u_bank.access_buffer[0]_reg (its logic differs from g_bank[0].u_bank.g2896.Y, kit_eco_138_0.Y on), ...

A second probe rebuilt only the 1,727 OAI222 gates of run 19 as OA222x2 and an inverter, and passed
(``PASS  frozen       5 of 5 items passed``), because the check takes the twin and the inverter as an inverter pair.
The table now rebuilds OAI222, AOI222, AOI32, AOI33 and OAI33 that way (1,817 gates). A2O1A1I, AOI311, AOI321, OAI311,
OAI321 and OAI32 have no non-inverting twin in the kit, so their 2,373 gates still take two gates, and the registers
that they feed change their logic in the frozen comparison. Their function is proved by ``make check-decompositions``
and by signoff's ``equiv`` against the frozen synthesis netlist.

Full run
--------

The repair session worked on the frozen design's wires extracted with the new rules, with estimates on the nets that
it changed (``eco/counts.rpt``). The route session took every wire off, routed globally and ran the route stage's
schedule: 3,252 s, 0 router markers, 40.5 GB at its peak. The last line is on the ECO's own extraction with the new
rules. Setup and hold in the flow's view include the scan hops and ``scan_en`` paths, which the flow times at speed.

.. list-table::
   :header-rows: 1

   * - step
     - cells and fill
     - slew pins
     - setup WNS (ps)
     - hold WNS (ps)
   * - frozen (run 19), new rules
     - 149,815
     - 214
     - -121.0
     - -40.0
   * - swaps and rebuilt gates
     - 154,005
     - 1,225
     - -121.0
     - -40.0
   * - electrical repair (587 buffers, 52 resized)
     - 154,592
     - 40
     - -114.6
     - -40.0
   * - setup repair
     - 154,674
     - 5
     - -33.3
     - -40.0
   * - hold repair and pads
     - 154,920
     - 5
     - -33.3
     - -40.0
   * - after the route (run 20)
     - 148,358 cells
     - 126
     - -173.8 (TNS -60.2 ns)
     - -33.6

The setup figure after the route comes from one net. The select ``u_xbar.head_target[24]`` reaches 53 crossbar
multiplexers through a BUFx24 that the electrical repair added on estimated wires, and after the route its far load
(``u_xbar.g6417/B1``) sees 585 ps of slew behind 195 ps of wire. The same pin is the worst slew pin of run 19 at TT
and FF. As in run 19, the repair had seen other wires than the route gave.

.. list-table:: Before and after, on the flow's own extraction
   :header-rows: 1

   * - figure
     - run 19 (frozen, stock rules)
     - run 20 (ECO, new rules)
   * - banned cells
     - 50,857
     - 0 (``make check-banned``: ``PASS  banned     no banned cell among 1013380 instances``)
   * - cells swapped, rebuilt, added
     - 
     - 46,658 swapped, 4,190 rebuilt, 5,105 more cells
   * - standard-cell area
     - 21,230 um2
     - 22,436 um2
   * - SLVT share
     - 2.6%
     - 2.8%
   * - setup WNS at SS
     - -88.1 ps (sign-off -69.3 ps)
     - -173.8 ps
   * - hold WNS at FF
     - -34.9 ps (sign-off -35.3 ps)
     - -33.6 ps
   * - slew pins at SS
     - 109
     - 126
   * - router markers
     - 0
     - 0

``signoff run signoff/hcb_eco.toml -D flow=build/flow19 -D eco=build/eco2 --only frozen,equiv``::

  PASS  equiv        6 of 6 items passed, 129 s
  FAIL  frozen       4 of 5 items passed, 264 s
        fail logic: 10842 changes: g_bank[0].u_bank.access_buffer[0]_reg (its logic differs from kit_eco_138_0.Y on), ...

Ports, pins, pin order and outline are kept. The ECO's netlist is equivalent to the frozen synthesis netlist, and the
logic comparison fails on the 10,842 registers behind the six two-gate families, against 12,143 in the probe where all
eleven families took two gates.

What was not run
----------------

- ``signoff run signoff/hcb_eco.toml`` has not run in full on this database, so the table has no sign-off verdict, no
  TT figures and no IR drop for the ECO configuration. A run of ``--only slack,electrical`` was stopped before its
  verdict. Its functional SS reports, the only ones it had written, give -173.8 ps of setup, as the flow does, and
  0.590 ns of slew at ``u_xbar.g6417/B1``.
- The ECO was started by hand from run 19's database and not through ``make eco`` from an empty folder.

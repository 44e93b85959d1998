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

Placement on this machine gave run 36's third start to the figure (-36.4 ps, -2.40 ns, -36.9 ps of hold before its
repair, 141,214 cells, 20,424.7 um2): same RTL and flow inputs, another machine, the same result.

Run 35: the flow on the mended RTL
==================================

Four faults at the ports were mended in the RTL after run 31 (design review rows RF-1 to RF-4): the drain now starts
at ``fe_done`` and waits per bank pair, a block without ``llr_last`` ends at beat ceil(E/16), descriptors without beats
retire in runs and take a one-cycle lane in the setup, and the LLR port takes no second beat ahead of its descriptor.
Every frozen stage's inputs changed, so run 35 runs the whole flow from a clean checkout of b509133 with an empty
build folder (``make groute``, then the later stages). Its closure rounds are run 34's, and their timing repairs now
leave paths from ``scan_en`` out (LR-33). It started at 19:41.

Two earlier starts, at c8579f2 and at e5d7fa7, were stopped in global placement when later RTL mends landed. A
routability-driven global placement was tried beside the second (``-routability_driven`` on a branch, not merged),
against the crossbar's congested centre of runs 33 and 34. Its estimate saw little to relieve: the weighted routing
congestion went from 1.0325 to 1.0278 over six iterations, it inflated 20.5 um2 (0.17%) of cell area, and it ended
with "could not reach target". It was stopped with the second start and not judged at global route.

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
     - 19:41
     - 19:46
     -
     -
     -
     - 128,133
   * - floorplan and global placement
     - 19:46
     - 20:08
     -
     -
     -
     -
   * - placement
     - 20:08
     - 20:20
     - -26.7
     - -0.69
     - -37.0 (before hold repair)
     - 136,514

Run 16: detailed routing of run 15 and the router's memory
==========================================================

Detailed routing of the repaired global route of run 15 (RTL 2ea4851) was started four times. The
first two were stopped by the kernel in the router's first iteration, at about 70% of its workers::

  Completing 70% with 38350 violations.
  elapsed time = 00:25:28, memory = 46192.75 (MB).
  Out of memory: Killed process 15294 (openroad.bin) total-vm:50115472kB, anon-rss:49009288kB

The first ran with about 196,000 fillers placed ahead of the router, as the flow did then. The
second ran without fillers and with four malloc arenas. It took 1.5 GB less ahead of the router
(4.3 against 5.9 GB) but still reached 48.9 GB at 72%, and the arena limit made pin access three times
slower.

Cause
-----

The router builds every worker of a batch, up to 1,024 of them, and holds each one's data until the
batch ends. With the stock clip of 7 gcells (0.57 um each), one checkerboard class of this die has
about 1,020 workers, so a batch is a quarter of the block. The memory log shows that shape: a steep
climb to about 37 GB over the first quarter, a plateau, and a further climb in the third and fourth
batches as freed memory stays with the allocator.

A third start with clips of 5 gcells plateaued at 33.5 GB after its first batch, because a batch was
still 1,024 workers and each one held about 30 MB whatever its size. Clips of 9 gcells give about
600 workers a batch. That start ran the first iteration in 29 minutes on 14 threads, with a peak of
41.0 GB, and ended it with 66,716 violations::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  EOL                  0      0   4943      0    717      0    672      0     34      0      9      0      0
  Metal Spacing      591      0   1619      0   2588      0   1416      0    267      0    425      0      1
  Short                0      1   5577    198   1401     63   1441     52    221      1    115      8     10
  eolKeepOut           0      0  24780      0   2389      0   3140      0    177      0     44      0     33

Its second iteration reached 44.0 GB at 20% of its workers and would have ended after the landing
window, so it was stopped. The fourth start (``ROUTE_STEPS=1``) repeats the first iteration alone and
writes it out, fill follows, and that database is the one streamed and judged.

Changes
-------

- Fill goes in after detailed routing, with plain fillers only, since decaps carry first-metal shapes
  that can break spacing to wires already routed.
- ``flow/route.tcl`` runs the router step by step with a shortened stock schedule on clips of 9
  gcells, on 14 threads. ``ROUTE_STEPS`` or ``ROUTE_DEADLINE`` end the schedule early for a pass that
  is routed to read the layout.

Open
----

- The full schedule has not run. Its later iterations may still pass the machine's memory, because
  the allocator kept growing from batch to batch in every start.
- Wire use by layer after the first iteration (um): M2 277,128, M3 396,230, M4 392,973, M5 111,262,
  M6 345,934, M7 5,820. M7 is almost unused.

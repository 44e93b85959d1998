Run 12: global route without overflow
=====================================

The global-route stage of commit be2efb2 ran on the clock tree of run 11 with the per-layer
adjustments (M2 0.25, M3 0.20, M4 and M5 0.10, M6 and M7 0.05). The first pass and its congestion
rounds ended with no overflow in 7.6 minutes::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1420685        641344           45.14%             0 /  0 /  0
  M4             1705014        786730           46.14%             0 /  0 /  0
  M6             1660621        700421           42.18%             0 /  0 /  0
  Total         10230129       3152675           30.82%             0 /  0 /  0

The incremental route after repair wrote no congestion report, so it had no overflow either.

M6 over the walls (DR-15)
-------------------------

``walls.rpt`` counts the M6 guides that run across a whole wall pair. It is an estimate from the
guides, and a wire whose guide is split along the way is not counted::

  wall pair x (um)       M6 wires   tracks    use %
       96.1 to     129.6      422     1312     32.2
      178.8 to     212.2      648     1312     49.4
      439.0 to     472.4      844     1312     64.3
      521.6 to     555.0      384     1312     29.3

The busiest pair is the one between C and R2, with three crossbar buses and the drain and fill
buses of banks 5 to 7, at about two thirds of M6. The picture shows M6 demand by bin from the same
guides, white below a quarter of the tracks and red at full use, with the walls in blue. It is
relative, since guides are wider than their wires, but it shows where M6 is busiest: in the
channels at the ends of the W and R1 walls and in the crossbar rows of region C.

.. image:: 12-global-route-m6.png

Timing and repair
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - after the first pass
     - after repair
   * - setup WNS, SS (ps)
     - -170.4
     - -93.7
   * - setup TNS, SS (ns)
     - -90.7
     - -5.5
   * - hold WNS, FF (ps)
     - -59.5
     - -33.2
   * - hold TNS, FF (ns)
     - -18.9
     - -10.5
   * - cells
     - 158,944
     - 160,144

Every setup miss left is an input port that reaches clock-gate enables or deep logic in the segment
port (``hs_wr_ready`` into the store-data gate enables at -93.7 ps, ``hs_rd_req_ready`` into
``pending_tag`` at -92.9 ps). This netlist predates the RTL change of commit 4ad8907, which makes
each late ready select last. The hold misses are ``hs_rd_data`` into the store-read skid registers
(-33 ps): hold repair stopped after 27 buffers with RSZ-0064, because those paths also carry the
input's 500 ps setup budget.

The fill stage that followed in the first attempt stopped with ``DPL-0050 No fillers found for
SLVTN``, so fill now has every Vt flavour and moved into the routing stage. Detailed routing started
from this database, past the flow's -100 ps gate.

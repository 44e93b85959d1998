Run 15: global route of the RTL with the late selects
=====================================================

The global-route stage of commit 1b3fe48 ran on the clock tree of run 14 (RTL 2ea4851), started
directly with ``openroad``. The first pass ended with no overflow::

  Total          9304754       2629290           28.26%             0 /  0 /  0

M6 over the wall pairs, counted from the guides as in run 12::

  wall pair x (um)       M6 wires   tracks    use %
       92.6 to     126.0      684     1312     52.1
      172.8 to     206.3      652     1312     49.7
      418.3 to     451.7      773     1312     58.9
      498.5 to     531.9      416     1312     31.7

.. image:: 15-frozen-rtl-global-route-m6.png

.. list-table::
   :header-rows: 1

   * - figure
     - after the first pass
     - after repair
   * - setup WNS, SS (ps)
     - -102.7
     - -4.7
   * - setup TNS, SS (ns)
     - -58.0
     - -0.16
   * - hold WNS, FF (ps)
     - -63.9
     - -47.7
   * - hold TNS, FF (ns)
     - -20.3
     - -17.9
   * - cells
     - 157,594
     - 158,554

Setup is nearly met. Hold repair stopped after 611 buffers with misses from ``hs_wr_ready`` into the
return buffer and the ``hs_wr_data`` registers (-47.7 ps). Those paths now run through the late
select alone, so they are short, and the input's minimum delay of 0 against the mean register
arrival leaves them the capture register's lead over the mean as a hold requirement. The W/R1 pair
carries more M6 than in run 12 (684 wires against 422), which is where the shared fill bus and the
drain buses now cross.

Detailed routing of this database was not started in this session.

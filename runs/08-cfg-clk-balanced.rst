Run 8: cfg_clk balanced to core_clk
===================================

The clock stage of commit 0359a28 adds buffers beside the ``cfg_clk`` port after the tree until the
mean latency of the ``cfg_clk`` registers is within 15 ps of that of ``core_clk``. ``make cts`` ran it
on the placement of run 6. The stage printed::

  cts: cfg_clk mean latency 399.7 ps below core_clk
  cts: cfg_clk mean latency 80.1 ps below core_clk
  cts: cfg_clk mean latency 24.1 ps below core_clk

so 22 BUFx2 went in over three rounds, at about 18 ps each.

.. list-table::
   :header-rows: 1

   * - figure, after repair
     - run 7
     - run 8
   * - setup WNS, SS (ps)
     - -166.5
     - -166.5
   * - setup TNS, SS (ns)
     - -7.0
     - -6.5
   * - hold WNS, FF (ps)
     - -295.1
     - -98.7
   * - hold TNS, FF (ns)
     - -65.5
     - -58.3
   * - hold buffers
     - 27,030
     - 26,947
   * - cells
     - 164,975
     - 164,916
   * - area (um2)
     - 24,990
     - 24,985

The crossings in the control block no longer fail hold. What is left, by group (worst hold slack in
ps, endpoints)::

  -98.7   182 g_bank[*].u_bank.fill_data[*]_reg/QN -> g_bank[*].u_bank.u_sram.u_ram/wd_in[*]
  -86.1   453 g_bank[*].u_bank.g_buffer[*].stored_data[*]_reg/QN -> g_bank[*].u_bank.u_sram.u_ram/wd_in[*]
  -86.3    14 u_seg_port.g_return[*].high_word[*]_reg/QN -> g_bank[*].u_bank.dr_rdata[*]_reg/SI
  -77.2     4 u_setup.g_record[*].stored[*]_reg/QN -> g_row[*].u_row.g_stage[*].entry[*]_reg/SI
  -76.2    12 u_csr.request_wstrb[*]_reg/QN -> u_csr.scratch[*]_reg/D

Diagnosis
---------

The hold repair stopped at its bound of 20% new buffers (26,947), which the spread inside the regions
used up. The SRAM write data comes from flops behind the bank's clock gates, which arrive up to
130 ps later than the free leaf that clocks the SRAM, on top of the SRAM's own hold time. The scan
hops between gated and free flops fail the same way. The setup misses are the ``core_rst_n`` bound
across the die and the store-write clock gate enables of the segment port (-168 ps).

Routing was not started: the flow stops before detailed routing below -100 ps of setup slack, and
hold is 99 ps short.

Open
----

- A tree per the plan (trunk to region C, matched branches to one tap per region, the gated nets
  below each tap listed to the builder), so that gates and free flops of a region share one balanced
  subtree. This is the next step for hold and for the SRAM inputs.
- The ``core_rst_n`` bound of one cycle from the east edge to the west synchroniser.
- Banks 3 and 4 share region C without a fence. The picture shows part of bank 4 (cyan) drawn towards
  the crossbar on the west side of C, away from its SRAM's pins on the east wall, although the region
  report counts it as at home. A fence for each bank's half of C is the next placement change.

.. image:: 08-cfg-clk-balanced.png

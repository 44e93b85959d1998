Run 3: second timing repair round at placement
==============================================

The placement stage of commit 2c51401 ran again from the global placement of run 2, now with the
second repair round (Vt swap first, up to 20 passes, last gasp allowed).

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - setup WNS, SS (ps)
     - -239.0
     - -236.0
   * - setup TNS, SS (ns)
     - -762
     - -29
   * - cells
     - 134,234
     - 134,301
   * - area (um2)
     - 21,491
     - 21,507
   * - Vt shares, LVT / RVT / SLVT
     - 90.8 / 8.5 / 0.7%
     - 90.4 / 8.3 / 1.3%

What still fails, by group (worst slack in ps, endpoints)::

  -236.0     1 u_core_reset.gate_q_reg/QN -> hs_wr_valid
  -227.4     1 u_core_reset.gate_q_reg/QN -> hs_rd_req_valid
  -222.5     1 u_core_reset.gate_q_reg/QN -> hs_rd_ready
  -150.3     1 u_core_reset.gate_q_reg/QN -> dec_valid
   -65.5     4 g_row[*].u_row.split_reg/QN -> g_row[*].u_row.to_jump[*]_reg/D
   -62.8    29 g_bank[*].u_bank.forward_result_reg/QN -> g_bank[*].u_bank.result_data[*]_reg/D
   -59.6   100 scan_en -> g_bank[*].u_bank.g_entry[*].stored_data[*]_reg/SE
   -52.9    35 u_xbar.g_input[*].read_pointer_reg/QN -> u_xbar.cb_data[*]_reg/D
   -49.5    15 hs_wr_ready -> u_seg_port.hs_wr_tag[*]_reg/D

Apart from the four ports gated by ``u_core_reset.gate_q_reg``, every path is within 66 ps. That one
flop gates the handshakes of all four edges, so wherever it sits two edges are about 290 um away, and
``hs_wr_valid`` has only 382 ps after its 500 ps output budget. This needs a registered copy of the
port gate beside each edge in the RTL. The flow cannot add it. The ``scan_en`` endpoints fail only
because the flow SDC gives the static scan enable a single ``core_clk`` cycle; sign-off's functional
mode holds it at 0.

The placed WNS target of -45 ps is missed by the port gate paths (-236 ps) and by about 20 ps on the
row and bank paths.

.. image:: 03-second-repair.png

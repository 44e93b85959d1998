Run 2: LVT mapping with the delay script
========================================

Synthesis mapped to LVT alone with the delay-driven ABC script of commit d40932f. The RTL had grown
in the meantime (crossbar input queues, row skid entries), so the netlist is not the one of run 1.

.. list-table::
   :header-rows: 1

   * - item
     - run 1
     - run 2
   * - cells after synthesis
     - 111,436
     - 135,443
   * - flops
     - 23,733
     - 28,495
   * - clock gates
     - 142
     - 189
   * - area, SRAMs included (um2)
     - 26,428
     - 29,426
   * - die (um)
     - 554.85 x 110.97
     - 585.95 x 117.18
   * - placed WNS (ps)
     - -332.3
     - -239.0
   * - placed TNS (ns)
     - -2,153
     - -762
   * - SLVT share
     - 1.9%
     - 0.7%

Cells by unit after synthesis, before the synthesis buffers are removed:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - segment port
     - 22,276
     - 3,004
   * - crossbar
     - 12,451
     - 1,900
   * - bank, each of eight, SRAM left out
     - 6,987 to 7,139
     - 983 to 991
   * - row, each of eight
     - 3,269 to 5,358
     - 420 to 667
   * - setup
     - 5,327
     - 690
   * - segment manager
     - 4,163
     - 545
   * - de-interleaver
     - 1,908
     - 196
   * - control block
     - 1,295
     - 170
   * - LLR and descriptor ports
     - 1,231 and 677
     - 150 and 99

Diagnosis
---------

The failing endpoints fall into these groups (worst slack, endpoints)::

  -239.0    16 u_seg_port.dec_next[*]_reg/QN -> u_seg_port.dec_tag[*]_reg/D
  -237.2     1 u_core_reset.gate_q_reg/QN -> hs_wr_valid
  -233.2   328 g_row[*].u_row.position[*]_reg/QN -> g_row[*].u_row.g_stage[*].entry[*]_reg/D
  -221.3    65 g_bank[*].u_bank.access_buffer[*]_reg/QN -> g_bank[*].u_bank.u_sram.u_ram/wd_in[*]
  -206.6  1043 u_core_reset.sync_q_reg/QN -> g_bank[*].u_bank.word_valid[*]_reg/D
  -169.2   207 scan_en -> g_bank[*].u_bank.g_entry[*].stored_data[*]_reg/SE

Most of them pass through the fanout trees that repair builds under the flow's fanout bound of 24.
The ``dec_next`` selects of the 256-bit output multiplexers go through three levels of BUFx2 and BUFx3
before any logic, and ``scan_en`` through five levels of BUFx2 at about 165 ps each. Two other ways of
buffering were tried on the same global placement, each followed by a plain ``repair_design``:

.. list-table::
   :header-rows: 1

   * - buffering
     - WNS after repair_design
     - cells
   * - no fanout bound
     - -4,230 ps (slew chains on ``scan_en`` and the output selects)
     - 142,572
   * - ``repair_design -buffer_gain 4.0``
     - -1,111 ps, 47,822 buffers inserted
     - 177,800
   * - fanout bound 24 (kept)
     - -1,268 ps before timing repair, -239 ps after
     - 134,234

The fanout bound stays. The timing repair, however, stopped early: a second round on the placed
database, with Vt swap first, no ``-skip_last_gasp`` and up to 20 passes, took the same placement from
-762 ns to -22 ns of TNS and from 9,580 to 1,065 failing endpoints. WNS moved only from -239 to -233 ps,
because the worst paths are structural:

- ``u_core_reset.gate_q_reg`` drives the ready and valid gating of all four edges. From region C
  it reaches ``hs_wr_valid`` on the west edge with 382 ps left after the 500 ps output budget.
- ``u_core_reset.sync_q_reg`` is the synchronous reset of 28,000 flops. Its tree alone takes
  about 650 ps before the reset logic in front of each flop.
- The row position to staging entry and the output select to ``dec_tag`` paths have 17 to 19
  levels of logic.

Fix
---

The placement stage now runs the second repair round. The reset distribution and the two logic paths
need RTL changes (a registered copy of the port gate and of the synchronous reset for each region, and
a pipeline stage in the row position and output select logic), which are listed for the RTL owners.

.. image:: 02-lvt-remap.png

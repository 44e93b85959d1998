HCB integration notes
=====================

The modem holds two HCB instances, one per LDPC decode pipe, each between its demapper and its LDPC decoder, with the
modem HARQ store on its west side. These notes list what the chip must provide around the block and what the block hands
over. The ports and their behaviour are specified in the HCB interface note, and the plan behind them in the HCB
specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``core_clk``
     - 0.909 ns
     - chip clock, east edge
   * - ``cfg_clk``
     - 1.818 ns
     - ``core_clk`` divided by two outside the block, east edge

The divider must place the rising edge of ``cfg_clk`` at the block's port 0 to 50 ps after the ``core_clk`` edge that it
coincides with, at every corner. The block's SDC gives ``cfg_clk`` that window as source latency, and paths between the
clocks are closed inside the block for the whole window. A divider outside the window can break hold on the paths from
``core_clk`` to ``cfg_clk``.

The two clocks are related and are timed together. The top level must not put them in clock groups. The ``axi_`` ports
are on ``cfg_clk`` and must be timed against ``cfg_clk`` at the top, and every other data port against ``core_clk``.
Both trees inside the block are balanced to one insertion delay. The HCB specification planned about 300 ps at SS
(Clocks), and the built trees are more than twice as long.

In scan shift both clocks run at 10 ns.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The Liberty views give each clock pin a min and a max clock tree path, which are the earliest and the latest arrival at
the block's registers from its own clock pin. The mean register arrival is the point that the port
budgets count from. The figures below come from the views of run 31 (frozen configuration, ``make handoff-frozen`` on
run 31's final database) and are for the rising edge. The mean is the hand-off session's own figure, less the middle
of the divider window (25 ps) for ``cfg_clk``. The final figures come from the views of the signed-off run.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` min, max (ps)
     - ``core_clk`` mean (ps)
     - ``cfg_clk`` min, max (ps)
     - ``cfg_clk`` mean (ps)
   * - SS
     - 619, 742
     - 691
     - 651, 683
     - 668
   * - TT
     - 466, 570
     - 524
     - 471, 492
     - 482
   * - FF
     - 377, 471
     - 429
     - 366, 381
     - 373

The final stage of run 31 swapped 26 clock buffers between Vt flavours in their footprint (8 for setup in the crossbar
and the central region, 18 for hold above the west port registers), which moved the latest ``core_clk`` arrival by 6 to
8 ps from run 30 and the mean by 0.1 ps.

The ``cfg_clk`` means leave out the divider window of 0 to 50 ps, which the SDC adds as source latency. In run 30 the
``cfg_clk`` registers sit 23 ps (SS) to 56 ps (FF) ahead of the ``core_clk`` mean, as in run 21 (run 19: 44 to 67 ps; the closure
round padded the ``cfg_clk`` tree by one buffer towards the regions' mean), and the paths between the clocks are
closed with that difference inside the block. The views are written without a driving cell on the clock pins, so
the top's own clock driver comes on top of these figures. Run 21's sign-off, with a ``BUFx2`` on each clock port, read
a ``core_clk`` mean of 704 ps at SS, where its views gave 690 ps.

The clock-to-output, setup and hold arcs of the views count from the block's clock pin and already hold the insertion
delay. In run 19 at SS, for example, ``hs_wr_valid`` has a clock-to-output of about 1,070 ps at 4 fF, of which about
690 ps is the tree. The top's clock tree must therefore reach the block's clock pins about one insertion delay ahead of the
registers that face the block.

Port budgets
------------

The block is closed against the budgets below, each counted from the mean clock arrival at the block's registers (the
reference register that the SDC picks). A budget is the time that the top may take outside the block, for an input
before the port and for an output after it. The minimum delay is 0 on every port. An input must therefore not change
before the mean register arrival of its clock, and an output is held only until that point, so hold on the top's side
of an output must be met by the top's own wires and clocking. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each
output carries 4 fF in the block's own timing.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode, max each way
     - scan shift, max each way
   * - ``llr_``, ``desc_``, ``dec_``
     - ``core_clk``
     - 360 ps
     - 4,000 ps
   * - ``hs_``
     - ``core_clk``
     - 500 ps
     - 4,000 ps
   * - ``axi_``
     - ``cfg_clk``
     - 900 ps
     - 4,000 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 360 ps
     - 4,000 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 360 ps
     - 4,000 ps
   * - ``core_rst_n``
     - ``core_clk``
     - at most 909 ps from the port to every load, no hold check
     - at most 10 ns, no hold check
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - at most 1,818 ps from the port to every load, no hold check
     - at most 10 ns, no hold check
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

The reset bounds ignore clock latency. The Liberty views are written in functional mode, so ``scan_en`` and
``test_mode`` have no arcs there, and shift is timed at the top on the netlist with the shift-mode SDC. The views also
give no arcs to 31 input bits that have no load in the block (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``,
``desc_data[127:101]``) and to the two outputs held at 0 (``axi_bresp[0]``, ``axi_rresp[0]``).

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. They may be asserted without a clock edge and are released
synchronously inside the block. Each must be held low for at least 16 ``core_clk`` cycles (8 ``cfg_clk`` cycles) with
both clocks running, and both may be asserted at once.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what the chip must do
   * - ``core_rst_n`` alone
     - the datapath, both segments, every held code block and error bit, and the control registers, with an AXI access
       in progress ending with SLVERR
     - reset the demapper, decoder and store ends of the ``llr_``, ``desc_``, ``dec_`` and ``hs_`` channels with it, and
       write ``CTRL`` again afterwards
   * - ``cfg_rst_n`` alone
     - the AXI slave, which gives no response to an access that it had taken
     - reset the AXI master or interconnect port that faces the block with it
   * - both
     - as ``core_rst_n`` alone, with the AXI slave idle
     - as for each alone

The block cannot match a half-sent code block to the next descriptor, so the neighbours' channel ends must never run on
across a ``core_rst_n`` of the block. While either reset is seen, the AXI readies are low, and they stay low until the
reset has ended on both clocks.

HARQ store
----------

The store sits on the west edge and has a read request channel, a read data channel and a write channel, all of them
valid/ready on ``core_clk``. It must keep to three rules, or the block can hang or combine stale data.

- Read data returns in request order, and the beats of one request are contiguous. ``hs_rd_tag`` is only a check.
- The read and write channels progress independently. The store must accept write beats while its read data waits,
  because the fill of one code block is written behind the drain of the one before and ``hs_rd_ready`` can stay low for
  long periods.
- A read returns the data of every write beat that the store accepted before the read request was issued.

The block issues read requests in code-block order, up to two code blocks ahead. It holds back a ``keep`` block's
request until the last write beat of every earlier code block with the same tag has been accepted, so a read never
overtakes a write of its tag that the store has not yet taken. A read beat with no request outstanding, or with a tag
other than that of the oldest outstanding request, is dropped and sets ``ERROR.STORE``.

Decoder
-------

The decoder port and the store write channel carry the same beats and are independent. Either can run up to eight beats
ahead of the other, and the slower one holds the drain back. A decoder that stalls therefore also stalls the write-back
to the store.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 14 are on ``core_clk`` and chain
15 is on ``cfg_clk``. In shift ``test_mode`` and ``scan_en`` are both 1. ``test_mode`` makes the reset ports drive the
internal resets directly, and ``scan_en`` opens every clock gate. In functional mode both must be 0. The reset
synchroniser flops are not on a chain.

The chains are stitched after synthesis, so ``scan_out`` is 0 in the RTL. The chain lengths come with the netlist. The
shift-mode port budgets are set in the shift-mode SDC.

Pins and placement
------------------

The outline is 5:1 with the long edges north and south, and it is fixed at RTL freeze. The block expects neighbours on
both long edges. Pins follow a pin order that is committed with the block.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - place
     - layers
   * - north
     - ``llr_``, ``desc_``
     - 230
     - middle of the edge
     - M5, M7
   * - south
     - ``dec_``
     - 276
     - west end of the edge
     - M5, M7
   * - west
     - ``hs_``
     - 579
     - whole edge
     - M4, M6
   * - east
     - ``axi_``, ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 144
     - whole edge
     - M4, M6

Signals inside the block use M2 to M7. M8 and M9 hold the block's power mesh, and the chip grid connects to it from
above.

Each configuration comes with a pin order file written from its routed database. It holds one line per signal pin with
the port, its edge, its place along the edge (counted from 1, west to east on the north and south edges and south to
north on the west and east edges), its layer and the centre of its shape in um. The supply pins are M9 shapes and are
given only in the LEF abstract. ``make check-pin-order`` compares the pin order file and the LEF abstract with the
committed pin order and the layers of each edge, and fails on any difference. ``make handoff`` runs the same check on
each configuration and stops on a mismatch. On runs 18 and 19 all 1,229 signal pins matched in both views.

Power and IR drop
-----------------

The block has one supply, VDD and VSS, with no power domains. It is signed off with a static drop of at most 3% per rail
at SS, counted from its own supply pins, using 3 mW per SRAM and the logic power of the sustained workload.

Drops add between levels. In the modem, the drop of the chip grid down to the block's pins comes on top of the block's
own drop, so the chip's limit has to be shared out between the two. The block's share is the figure of its sign-off run
(at most 3%). The chip grid must then keep its own drop to the block's pins within the chip's limit less that share.

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - block's static drop at SS, run 31 sign-off
     - 2.15% (13.5 mV)
     - 2.16% (13.6 mV)
   * - left for the chip grid down to the block's M9 pins, 3% less the block's share
     - 0.85% (5.4 mV)
     - 0.84% (5.3 mV)

The block's drop was measured with its M9 pin shapes as ideal supplies (51 on VDD, 52 on VSS), so the chip grid must
feed every one of them. The worst points lie at the SRAMs of bank 0 (VDD) and bank 5 (VSS).

The block's power at SS, the sign-off corner, is 85.8 mW in run 31 (sign-off record, functional mode, sustained workload
at 1.1 GHz; 85.6 mW in run 19). The SRAMs' share of it (49.2 mW) is an estimate, because the SRAM has no characterised view, and the
activity comes from a simulation without cell delays, so glitch power is left out. The drop above rests on the same
estimate.

Timing at the top
-----------------

Flat timing at a top level, with the block's netlist and SPEF read for each instance, reads hold inside a hardened block
4 to 6 ps worse than the block timed alone. The closure rounds therefore repair hold to a margin of 10 ps beyond the
8 ps hold uncertainty, and the final stage takes every data pin it can to 5 ps at FF. Run 31 does not keep 6 ps
everywhere. At its sign-off the worst hold slack is 0.9 ps at FF (18.8 ps at SS, 14.1 ps at TT), on the port paths
from ``hs_rd_data`` and ``hs_rd_valid`` into the west port registers, whose input budgets keep 0 to 5 ps on both sides
(setup there is 0.1 ps at SS). Those paths start at the block's ports, so at the top they are timed against the top's
own launch and its wires, not against the budget. The sign-off report lists only the worst paths of each clock, so
the block's worst register-to-register hold slack at FF was not read there; in the final stage's view 137 data pins
stayed under 5 ps at FF.

The top must do the following.

- Time hold flat at SS, TT and FF, with the block's netlist and the SPEF of the same corner for each instance, and with
  the block's 8 ps hold uncertainty.
- Fix hold misses on paths across the block's ports on the top's side, since the block is closed only against the
  minimum delay of 0 in its port budgets.
- Report a hold miss between two registers of the block back to the block, since it means the block's margin was not
  enough.
- Use the Liberty views for budgeting and early timing only. They hold no path that starts and ends inside the block.

Hand-off views
--------------

The block is handed over in two configurations. The frozen configuration is the routed database on the stock kit. The
ECO configuration is the frozen routed database after the kit update, with no xp33 gate and no SLVT flop or latch, and
timed with the raised wire capacitance (12% on M1 to M3, 8% on M4 to M7). Chip integration uses the ECO views once the
ECO configuration passes sign-off. Until then the frozen views serve floorplanning, clock tree planning and early timing
at the top. The frozen configuration of run 31 passes sign-off on the stock kit (built by stages run one at a time; one
``make signoff`` from a clean checkout has not yet run); the ECO configuration of run 31 does not yet pass (setup,
hold at FF, clock-pin slew and its frozen logic are open), so the frozen views are the ones to use for now, on the
understanding that the kit update will change the block's timing.

Each configuration is built by its own target into its own folder. ``make handoff`` builds both.

.. list-table::
   :header-rows: 1

   * - target
     - folder
     - database
     - layer values and extraction rules
   * - ``make handoff-frozen``
     - ``build/handoff/frozen/``
     - the final database of ``build/flow``
     - the kit's
   * - ``make handoff-eco``
     - ``build/handoff/eco/``
     - the final database of ``build/eco``
     - the updated ones that ``make kit-update`` writes to ``build/kit/``

Both folders hold the same files.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``hcb.gds``, ``hcb.odb``
     - layout and routed database
   * - ``hcb.lef``
     - abstract, with the occupied layers blocked
   * - ``hcb.v``
     - netlist without taps, filler and decaps
   * - ``hcb_lvs.v``
     - netlist with every physical cell and the supply pins, for LVS
   * - ``hcb_slow.lib``, ``hcb_typical.lib``, ``hcb_fast.lib``
     - timing model at SS, TT and FF, functional mode
   * - ``hcb_slow.spef``, ``hcb_typical.spef``, ``hcb_fast.spef``
     - parasitics of the routed block, extracted with the configuration's rules
   * - ``sdc/``
     - ``hcb_func.sdc`` and ``hcb_shift.sdc``, with ``hcb_flow.sdc`` and ``hcb_common.sdc`` that they source
   * - ``hcb_pin_order.txt``, ``pin_order.rpt``
     - pin order from the database and its comparison with the committed pin order
   * - ``hcb.pins``
     - committed pin order
   * - ``slow.log``, ``typical.log``, ``fast.log``, ``unannotated_*.rpt``
     - session logs with slack, annotation and mean register arrival, and the drivers without parasitics

The views are build outputs and are not committed. Their SRAM timing rests on the typical-only ``fakeram_256x128`` view
and is an estimate.

Each timing model is written in an OpenROAD session that has only its own corner loaded, because with several loaded
the fast model gets the slow clock-to-output and hides hold at the top. In run 18 the fast view gives ``dec_valid`` a
clock-to-output of 663 ps at 4 fF against 1,121 ps in the slow view. The models are written from the functional SDC
without its port driving cell, since the timing model would otherwise count that cell into every arc, and the top level
times its own drivers. The kit has one set of extraction rules for each configuration, so the three SPEF files of a
configuration carry the same RC. In run 18 the 161 drivers without parasitics are the 31 unloaded input bits and 130
cell outputs with no load. A database without routed nets stops the target, because SPEF and timing models from
placement estimates are not views to hand over (``HANDOFF_ESTIMATE=1`` allows them for trials, with the layer values of
the configuration). The mode SDCs take their port budgets from the mean clock arrival through the sign-off tool's
``sdc.tcl``, which a top-level session must be able to source.

Every session runs on 2 threads, and a view is written again only when the content of its inputs changes (database,
RC files, scripts and SDC). The targets first bring the configuration's database up to date, as ``make final`` and
``make eco`` do.

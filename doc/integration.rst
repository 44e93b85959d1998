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
Both trees inside the block are balanced to one insertion delay, about 300 ps at SS. The Liberty view of the block gives
the figure.

In scan shift both clocks run at 10 ns.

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
     - place
     - layers
   * - north
     - ``llr_``, ``desc_``
     - middle of the edge
     - M5, M7
   * - south
     - ``dec_``
     - west end of the edge
     - M5, M7
   * - west
     - ``hs_``
     - whole edge
     - M4, M6
   * - east
     - ``axi_``, ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - whole edge
     - M4, M6

Signals inside the block use M2 to M7. M8 and M9 hold the block's power mesh, and the chip grid connects to it from
above.

Power and IR drop
-----------------

The block has one supply, VDD and VSS, with no power domains. It is signed off with a static drop of at most 3% per rail
at SS, counted from its own supply pins, using 3 mW per SRAM and the logic power of the sustained workload.

Drops add between levels. In the modem, the drop of the chip grid down to the block's pins comes on top of the block's
own drop, so the chip's limit has to be shared out between the two. The block's share is the figure of its sign-off run
(at most 3%). The chip grid must then keep its own drop to the block's pins within the chip's limit less that share.

Hand-off views
--------------

The block is handed over in two configurations. The frozen configuration is signed off on the stock kit. The ECO
configuration is the frozen routed database after the kit update, with no xp33 gate and no SLVT flop or latch, timed
with the raised wire capacitance. Chip integration uses the ECO views once the kit update applies.

For each configuration the Makefile builds these views from a clean checkout:

- GDS,
- LEF abstract,
- Liberty timing model,
- gate-level netlist,
- SPEF of the routed block,
- SDC for the functional and the scan shift mode,
- the routed database.

The views are build outputs and are not committed. Their SRAM timing rests on the typical-only ``fakeram_256x128`` view
and is an estimate.

``make handoff`` writes the views of the frozen configuration from the final database into ``build/handoff/``. The ECO
configuration has no target yet.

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
     - netlist with every physical cell and the supply pins
   * - ``hcb_slow.spef``, ``hcb_fast.spef``
     - parasitics extracted with the kit's rules
   * - ``hcb_slow.lib``, ``hcb_fast.lib``
     - timing model at SS and FF, functional mode
   * - ``sdc/``
     - ``hcb_func.sdc`` and ``hcb_shift.sdc``, with ``hcb_flow.sdc`` and ``hcb_common.sdc`` that they source
   * - ``hcb.pins``
     - pin order

Each timing model is written in a session that has only its own corner loaded, because with both loaded the fast model
gets the slow clock-to-output and hides hold at the top. The models are written from the functional SDC without its port
driving cell, since the timing model would otherwise count that cell into every arc, and the top level times its own
drivers. ASAP7 has one set of extraction rules, so the two SPEF files carry the same RC. A database without routed nets
stops the target, because SPEF and timing models from placement estimates are not views to hand over. The mode SDCs take
their port budgets from the mean clock arrival through the sign-off tool's ``sdc.tcl``, which a top-level session must
be able to source.

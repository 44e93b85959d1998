HCB gate-level checks
=====================

Two properties of the HCB exist only in the netlist, so the RTL testbench cannot see them. The scan chains are
stitched after placement, and the reset terms of the clock gates are cells in front of each ICG. We check both by
simulating the netlist with cell models. Each check is a make target that prints one line per item and a last line
that starts with PASS or FAIL, and it exits non-zero on a failure. A missing tool, netlist, chain file or model, a chain
file line out of format, a crash or a time-out fails the check.

.. list-table::
   :header-rows: 1

   * - target
     - simulator
     - what passes
   * - ``make check-scan``
     - Verilator, two-state
     - every chain shifts exactly as the chain file lists it
   * - ``make check-reset-x``
     - Icarus Verilog, four-state
     - after a reset from an unknown state the control outputs are known and the registers read their reset values
   * - ``make check-scan-fault``
     - Verilator
     - ``check-scan`` passes on the netlist and fails on a copy with two flops of chain 5 swapped
   * - ``make check-reset-x-fault``
     - Icarus Verilog
     - ``check-reset-x`` passes on the netlist and fails on a copy whose ``BLOCK_COUNT`` clock gate has lost its reset
       term

Both targets take their inputs from make variables.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``GATE_NETLIST``
     - ``build/flow/final/hcb.v``
     - netlist under check, as written by the final stage
   * - ``SCAN_CHAINS``
     - ``build/flow/place/scan_chains.txt``
     - chain file written by the scan stitch
   * - ``GATE_LIB_DIR``
     - ``build/flow/lib``
     - unzipped Liberty views of the kit
   * - ``GATESIM_JOBS``
     - 2
     - compile jobs of the Verilator build

Until the final stage has run, ``make gate-netlist-cts`` writes the netlist of the clock tree database to
``build/check_scan/hcb_cts.v``, which is then given as ``GATE_NETLIST``.

Cell models
-----------

The kit has no complete set of Verilog models for its cells. We generate them with Yosys ``read_liberty`` from the
functions in the TT Liberty views of the L, R and SL flavours, so every flop, latch and gate is modelled from its
``function`` and ``ff`` groups. The kit describes its ICG cells with a statetable, which Yosys skips, so the script adds
their model: a latch that is transparent while CLK is low holds ENA | SE, and GCLK is CLK AND the latch. Tap and fill
cells become empty modules. The SRAM is a behavioural model of our own that reads and writes one word per enabled edge
and starts with every word unknown. The models are written into each check's build folder and are not committed.

Scan shift
----------

The netlist is simulated as the HCB interface note defines shift: ``test_mode`` and ``scan_en`` at 1, both resets
held inactive, functional inputs at 0, and ``core_clk`` and ``cfg_clk`` running together at the 10 ns shift clock. All
16 chains are shifted at once in three phases.

- 0 for the longest chain length plus 8 cycles.
- 1 for the same number of cycles.
- Random data for the longest chain length plus 64 cycles.

The testbench holds an ideal model of each chain, built from the chain file. Stage k takes the inverse of stage k - 1,
because SDFH has only QN, so a chain of odd length inverts at ``scan_out``. In every cycle the testbench compares
``scan_out`` and the QN pin of every flop of the chain with the model, from the cycle in which the model's value at that
position is known. After the random phase it measures the delay and polarity from ``scan_in`` to ``scan_out`` over the
last 64 cycles. A chain passes when no compare failed and the measured delay equals the length in the chain file with
the polarity of that length. This makes a broken, short or long chain fail at the port. Two flops in another order
than the file keep the chain's length and fail on the flop compare only.

Before the build, the chain file is read line by line and every flop that it names must be an SDFH instance of the
netlist. The Verilator build is kept and reused as long as the netlist, chain file, models and testbench are unchanged.

Reset from an unknown state
---------------------------

Icarus starts every flop, latch and SRAM word at X. With ``test_mode`` and ``scan_en`` at 0, valids and data inputs at
0 and the port readies at 1, the testbench runs ``core_clk`` at 1 ns and ``cfg_clk`` at half rate with rising edges
together. It asserts both resets at once for 16 ``core_clk`` cycles, the minimum of the HCB interface note, and
releases them between clock edges. It then idles for 40 cycles, reads the seven control registers over AXI and idles
for another 40 cycles. These items are checked.

- ``llr_ready``, ``desc_ready``, ``hs_rd_req_valid``, ``hs_rd_ready``, ``hs_wr_valid``, ``dec_valid``,
  ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low in every sample during the reset. The first sample is
  taken right after assertion, ahead of any clock edge, since the interface requires them to fall with the port.
- Those nine outputs and ``dec_first``, ``dec_last``, ``hs_wr_first``, ``hs_wr_last``, ``axi_bvalid``,
  ``axi_rvalid``, ``axi_bresp`` and ``axi_rresp`` are 0 or 1 in the middle of every ``core_clk`` cycle after release.
- Each register reads its reset value from the interface note, with an OKAY response.

The register reads are part of the check because an idle run alone cannot see a lost reset term of a clock gate. Every
gated group of the HCB is written before it is used, so its flops reach no control output while the block is idle. The
``BLOCK_COUNT``, ``ERROR_TAG`` and ``SCRATCH`` gates are the exception, since their flops are read by software before
anything loads them.

Results
-------

We wrote the netlist of the clock tree database (``build/flow/cts/hcb.odb``, 171,755 instances with tap cells) and
ran both checks on it with the chain file of the placement stage. The final netlist does not exist yet.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
     - ``scan_out``
     - result
   * - 0 to 3, 5 to 8, 10 to 13
     - ``core_clk``
     - 1,914
     - not inverted
     - pass
   * - 4, 9, 14
     - ``core_clk``
     - 1,915
     - inverted
     - pass
   * - 15
     - ``cfg_clk``
     - 86
     - not inverted
     - pass

Every flop matched the model in every cycle once its value was known, and every measured delay equalled its length.
The Verilator build took 625 s on 2 cores and the shift simulation 2 s. The reset check passed all 26 items on the same
netlist and on the synthesized netlist, each in about 35 s (20 s of it for the Icarus build).

.. list-table::
   :header-rows: 1

   * - fault case
     - change
     - outcome
   * - ``tests/cases/scan_swapped.py``
     - flops 100 and 101 of chain 5 swapped by moving three SI connections
     - chain 5 fails with 9,614 wrong flop states from flop 100, its port delay is still 1,914, the other 15 chains
       pass
   * - ``tests/cases/reset_x_gate.py``
     - reset input of the enable NAND2 of ``u_csr.u_count_gate`` tied high
     - ``BLOCK_COUNT`` reads as all X with an OKAY response, the other 25 items pass

Both fault targets first run the check on the netlist itself, which passed. The swapped netlist needed a Verilator
build of its own (626 s), and the reset fault target took 84 s in all.

We also ran the scan check once on a copy that is not kept as a case, in which flop 500 of chain 9 took the SI net of
flop 499, so that flop 499 left the chain. Chain 9 failed at the port (delay 1,914 against 1,915, 3,874 wrong
``scan_out`` cycles) and on its flop states from flop 500, and the other 15 chains passed.

To see how much of the clock gating the reset check covers, we cut the reset term of one gate of each of the 32 gated
groups of the clock-tree netlist in turn, with the gate named as the third argument of the reset fault case. Only the
``BLOCK_COUNT``, ``ERROR_TAG`` and ``SCRATCH`` gates made the check fail, each through its register read. The other 29
groups (bank, row, crossbar, segment port and manager, setup, descriptor input and the AXI request and read data
registers) passed with the reset term gone.

Not covered
-----------

- Timing. Both simulations are zero-delay, so shift hold between chains and the reset release against the clocks are
  left to the sign-off timing.
- Scan capture, ``scan_en`` switching and the ``test_mode`` path of the reset ports. Only shift is simulated.
- X on a chain. Verilator is two-state, so an undriven SI reads as 0 and fails as a wrong value, not as X.
- A lost reset term in a gated group that is loaded before it is read, as measured above. Such a group can only be
  checked inside the block, for example by asserting that its flops are known after reset, which this check does not do.
- Reset of one domain alone, a reset during traffic and a reset longer than the minimum. Both resets are asserted
  together once, from X.
- X-optimism of the models. A flop takes D on a clock edge from X, and the ICG latch holds while CLK is X, so a clock
  that is X for part of the reset can hide a fault.

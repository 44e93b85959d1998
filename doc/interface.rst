HCB interface
=============

The HCB takes demapped LLRs of one LDPC decode pipe, undoes bit interleaving and bit selection, combines the new soft values
with the code block's earlier transmissions and streams each combined circular buffer to the LDPC decoder and back to the
modem HARQ store. This note gives everything that is seen at the ports and registers. Numbers that verification needs are
stated here once.

All channels except the control port are on ``core_clk``. A transfer on a valid/ready channel happens at a rising edge of
its clock where both valid and ready are high. A source holds its data stable while valid is high and ready is low, and
never drops valid before the transfer. The HCB follows the same rule on its outputs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - east
     - datapath clock, 0.909 ns
   * - ``cfg_clk``
     - in
     - 1
     - east
     - control clock, ``core_clk`` divided by two outside the block, 1.818 ns
   * - ``core_rst_n``
     - in
     - 1
     - east
     - datapath reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - east
     - control port reset, active low
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - east
     - 1 during scan test, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - east
     - scan chain outputs (0 in the RTL, the chains are stitched after synthesis)
   * - ``llr_valid``, ``llr_ready``
     - in, out
     - 1, 1
     - north
     - LLR beat handshake
   * - ``llr_data``
     - in
     - 96
     - north
     - 16 LLRs, lane i in bits 6i+5:6i, two's complement
   * - ``llr_first``, ``llr_last``
     - in
     - 1, 1
     - north
     - first and last beat of a code block
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - north
     - descriptor handshake
   * - ``desc_data``
     - in
     - 128
     - north
     - code block descriptor
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1, 1
     - south
     - decoder beat handshake
   * - ``dec_data``
     - out
     - 256
     - south
     - 32 signed soft values, value i in bits 8i+7:8i
   * - ``dec_first``, ``dec_last``
     - out
     - 1, 1
     - south
     - first and last beat of a code block
   * - ``dec_tag``
     - out
     - 16
     - south
     - code block tag, on every beat
   * - ``hs_rd_req_valid``, ``hs_rd_req_ready``
     - out, in
     - 1, 1
     - west
     - store read request handshake
   * - ``hs_rd_req_tag``, ``hs_rd_req_beats``
     - out
     - 16, 10
     - west
     - tag and number of 256-bit beats requested
   * - ``hs_rd_valid``, ``hs_rd_ready``
     - in, out
     - 1, 1
     - west
     - store read data handshake
   * - ``hs_rd_data``
     - in
     - 256
     - west
     - 32 soft values, same layout as ``dec_data``
   * - ``hs_rd_tag``, ``hs_rd_last``
     - in
     - 16, 1
     - west
     - tag of the request answered, last beat of the answer
   * - ``hs_wr_valid``, ``hs_wr_ready``
     - out, in
     - 1, 1
     - west
     - store write handshake
   * - ``hs_wr_data``
     - out
     - 256
     - west
     - 32 soft values, same layout as ``dec_data``
   * - ``hs_wr_first``, ``hs_wr_last``, ``hs_wr_tag``
     - out
     - 1, 1, 16
     - west
     - framing and tag, as on the decoder port
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - east
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - east
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - east
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - east
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - east
     - AXI4-Lite read data

The ``axi_`` ports are on ``cfg_clk``. Every other port except the clocks, resets and scan ports is on ``core_clk``.

Descriptor
----------

One descriptor is given for each code block, in code-block order. Fields are packed from bit 0 upward. Bits 127:101 are
reserved and ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``bg``
     - base graph, 0 for BG1, 1 for BG2
   * - 9:1
     - ``zc``
     - lifting size Zc
   * - 29:10
     - ``e``
     - rate-matched length E in LLRs
   * - 33:30
     - ``qm``
     - modulation order Qm
   * - 35:34
     - ``rv``
     - redundancy version
   * - 59:36
     - ``tbs_lbrm``
     - TBS_LBRM of limited-buffer rate matching
   * - 67:60
     - ``c``
     - code blocks in the transport block, C
   * - 81:68
     - ``f``
     - filler bits F
   * - 82
     - ``flush``
     - start from zero soft values
   * - 83
     - ``keep``
     - start from the soft values held in the HARQ store
   * - 84
     - ``skip``
     - the code block is not part of this transmission
   * - 100:85
     - ``tag``
     - code block tag, used on the decoder and store ports

The HCB derives the rate-matching parameters of TS 38.212 section 5.4.2.1:

- N = 66 Zc and K = 22 Zc for BG1, N = 50 Zc and K = 10 Zc for BG2, K' = K - F.
- Nref = floor(3 TBS_LBRM / (2 C)), Ncb = min(N, Nref).
- k0 = 0 for RV 0. For RV 1, 2 and 3 it is floor(a Ncb / N) Zc with a = 17, 33 and 56 for BG1 and a = 13, 25 and 43 for
  BG2.
- Filler positions of the circular buffer are K' - 2Zc to K - 2Zc - 1. They carry no LLR.
- L = E / Qm is the length of one interleaver row.

A descriptor is rejected when any of these holds:

- the action bits are not exactly one of ``flush``, ``keep`` and ``skip``,
- Qm is not 1, 2, 4, 6 or 8,
- E is zero or not a multiple of Qm,
- Zc is not a lifting size (2 to 384, with an odd part of 15 or less),
- C is zero,
- F is greater than K - 2Zc,
- Ncb is less than K - 2Zc, so that filler positions would lie outside the circular buffer,
- Ncb - F is less than 32.

A rejected code block sets ``ERROR.DESC_REJECT``, writes ``ERROR_TAG``, and retires in order with no output on any port.

Rate recovery and combining
---------------------------

The LLR stream of a code block is the bit-interleaved sequence of TS 38.212 section 5.4.2.2. LLR n of the block (counted
from 0 in lane order over its beats) belongs to interleaver row i = n mod Qm and column j = n div Qm, and is the
rate-matched bit e(iL + j). Bit e(m) of the rate-matched sequence is taken from circular-buffer position p(m), the m-th
position counted from k0 that is not a filler position, wrapping from Ncb - 1 to 0. When E is larger than Ncb - F the
positions repeat.

Each circular-buffer position holds one 8-bit signed soft value. For ``flush`` the code block starts from 0 at every
position. For ``keep`` it starts from the values that the store returns for the block's read request. Every LLR of the
block is sign-extended to 8 bits and added to the value at its position, and each addition saturates to -128 and 127.

When no partial sum can saturate, the result at each position is the exact sum of its start value and its LLRs. The
additions of one interleaver row to one position are made in the row's order. Additions from different rows to one
position (repetition across row boundaries) are made in no stated order. Where a partial sum can saturate, the result then
lies between the result of adding all negative contributions first and the result of adding all positive contributions
first, each in row order within its sign.

Positions at or above Ncb are output as zero. Positions of filler bits are output as their start value, which is zero for
``flush``.

Code block sequence
-------------------

Code blocks are processed and retired in descriptor order. A code block carries LLR beats exactly when ``skip`` is clear and
E is not zero, whatever its other bits are. This holds for rejected blocks too, whose beats are taken and dropped.

.. list-table::
   :header-rows: 1

   * - code block
     - LLR beats
     - store read
     - decoder and store write
   * - ``flush``, accepted
     - ceil(E/16)
     - none
     - ceil(Ncb/32) beats
   * - ``keep``, accepted
     - ceil(E/16)
     - one request of ceil(Ncb/32) beats
     - ceil(Ncb/32) beats
   * - ``skip``, accepted
     - none
     - none
     - none
   * - rejected, ``skip`` clear, E not zero
     - taken and dropped
     - none
     - none
   * - rejected otherwise
     - none
     - none
     - none

The output of a code block starts after its last LLR beat has been taken, and never before the output of every earlier
code block has ended on both the decoder and the store write channel. For a block without ``llr_last`` on beat
ceil(E/16), that beat is its last, and the beats dropped after it do not count.

LLR port
--------

A code block's beats are framed by ``llr_first`` on the first and ``llr_last`` on the last beat. Lane i of beat b is LLR
16b + i. The last beat carries E mod 16 LLRs in its low lanes when E is not a multiple of 16, and the other lanes are
ignored. A block has ceil(E/16) beats. ``llr_ready`` is low until the descriptor of the code block that the next beat
belongs to has been taken and processed, so beats are not taken ahead of their descriptor. The one exception is a beat
with ``llr_first`` inside an open block, or while the beats after a block without ``llr_last`` are dropped, which the
port register can take before the next block has opened. It then waits there and is used as that block's first beat.

A framing fault sets the sticky ``ERROR.FRAMING`` and writes ``ERROR_TAG`` with the tag of the code block that was open
when the fault was seen. For ``llr_first`` inside a block, that is the block that the beat ends. The block is still
combined, drained and retired in order.

.. list-table::
   :header-rows: 1

   * - fault
     - outcome
   * - ``llr_last`` before beat ceil(E/16)
     - the block ends at that beat, LLRs that did not arrive add nothing
   * - no ``llr_last`` on beat ceil(E/16)
     - the block ends at that beat. Later beats are taken and dropped up to and including the next beat with
       ``llr_last``, while the block is output and retired and the next block opens
   * - ``llr_first`` on a beat after the first of a block
     - the open block ends before that beat, which becomes the first beat of the next code block with beats
   * - ``llr_first`` missing on a block's first beat
     - the beat is taken as the first beat
   * - ``llr_first`` on a beat that is dropped after a long block
     - the dropping ends before that beat, which becomes the first beat of the next code block with beats

LLR lanes beyond E are dropped, in the last beat and in any dropped beat.

Decoder port and store write port
---------------------------------

The combined circular buffer is sent as beats j = 0 to ceil(Ncb/32) - 1. Beat j carries positions 32j to 32j + 31, position
32j + i in byte i. The same beats go to both ports with the same ``first``, ``last`` and tag. The two ports are independent.
Either can run up to eight beats ahead of the other, and the slower one holds the drain back.

Store read port
---------------

A ``keep`` block issues one read request with its tag and ``hs_rd_req_beats`` = ceil(Ncb/32). The store must meet these
rules.

- Read data returns in request order, and the beats of one request are contiguous. The tag is only a check.
- The store accepts write beats while its read data waits, so the two channels progress independently.
- A read returns the data of every write beat that the store accepted before the read request was issued.

The HCB does not issue a ``keep`` block's read request until the last store write beat of every earlier code block with the
same tag has been accepted. Read requests are issued in code-block order, and may be issued up to two code blocks ahead of
the block that is being combined.

Fill data is written behind the drain of the segment that the block will use, so ``hs_rd_ready`` can be held low for long
periods. A request is outstanding from its handshake until the fill has written its last beat. Read beats reach the fill
in order through a skid of two beats, and each is checked against the oldest outstanding request when it reaches the
head of the skid. A read beat is dropped there with ``hs_rd_ready`` high, and sets ``ERROR.STORE``, when no request is
outstanding or its tag differs from that of the oldest outstanding request. A beat with no request outstanding is
therefore dropped only after the beats ahead of it have been written or dropped. A beat whose ``hs_rd_last`` differs
from the beat count (set before the last beat, or clear on it) sets ``ERROR.STORE`` as the fill writes it and is still
used. Both checks come behind the read data ahead of the beat, which can be hundreds of cycles after its handshake.

Latency and throughput
----------------------

These are the performance figures of the specification and how they are measured.

- Throughput: for each code block with beats, the number of its LLRs divided by the cycles from the edge that takes its
  first beat to the edge that takes the first beat of the next code block. It is at least 15 LLRs per cycle for back-to-back
  code blocks with Qm of at least 2, Ncb of at most 16,384, Ncb - F of at least 1,200 and E of at least 9,216, with the
  decoder always ready and a store that answers reads after 32 cycles while it takes writes. Descriptors without beats (``skip``, or
  rejected with no beats) may lie between the blocks, up to about 480 between two blocks of E 9,216, beyond which the
  descriptor port, which takes one descriptor a cycle, sets the pace. The first code block after idle is not counted, because a
  ``keep`` block behind it can issue its store read only after the setups of both. A ``keep`` block whose tag equals
  that of one of the two blocks before it is excluded, because its store read waits for their output to end (5.6 LLRs
  per cycle was measured for a ``keep`` block right behind a block with the same tag).
- Latency: from the edge that takes the last LLR beat to the first cycle in which ``dec_valid`` is high, at most 20
  cycles, when the previous code block's output has ended and there is no bank contention in the block's last three
  LLR beats (all its beats when it has fewer). A row writes a word once for each run of its LLRs in that word, and the
  runs that take an LLR of those beats count. Bank contention means that two of these writes fall in one bank, with
  word w = position / 16 in bank w mod 8. A word written by two rows, or twice by one row after a wrap, therefore
  counts twice.

Control registers
-----------------

The AXI4-Lite slave has a 12-bit byte address. Bits 1:0 of an address are ignored. AW and W may arrive in either order;
the slave takes them together once both are valid. It handles one access at a time. When a write (both AW and W) and a
read are both waiting, the write is taken first. Write strobes select the bytes written. A response is OKAY (0) or SLVERR
(2). An access to an address outside the map ends with SLVERR, a read then returns 0 and a write changes nothing. A write
to a read-only register ends with OKAY and changes nothing. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x48434201
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``HOLD``: while set, no descriptor is taken
   * - 0x008
     - ``STATUS``
     - RO
     - 1
     - bit 0 ``IDLE``: no descriptor is held and no code block is in progress
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 ``DESC_REJECT``, bit 1 ``FRAMING``, bit 2 ``STORE``, sticky
   * - 0x010
     - ``BLOCK_COUNT``
     - RO
     - 0
     - code blocks retired, wrapping at 2\ :sup:`32`
   * - 0x014
     - ``ERROR_TAG``
     - RO
     - 0
     - bits 15:0, tag of the code block of the latest error event
   * - 0x018
     - ``SCRATCH``
     - RW
     - 0
     - free for software

A code block retires once its last output beat has been taken on both the decoder and the store write port and every
earlier block has retired. A ``skip`` or
rejected block retires once every earlier block has retired, and a rejected block with beats also waits until its beats
have been dropped. Blocks without beats retire one a cycle behind the block before them. Behind one code block that has
not retired, up to 3,078 descriptors without beats are taken, and further descriptors wait at ``desc_ready``. A beat with
``llr_first`` that the LLR port register holds ahead of its descriptor does not clear ``STATUS.IDLE``, and
``STATUS.IDLE`` can read 1 while the beats after a block without ``llr_last`` are still being dropped.

Each error event sets its ``ERROR`` bit and writes ``ERROR_TAG`` at one point, so the latest event is the one whose
point came last:

- ``DESC_REJECT`` as the rejected block retires. When several rejected blocks without beats follow one code block
  that has not yet retired, only the last of them raises the event, so ``ERROR_TAG`` does not show the tags of the
  others. ``ERROR`` and the final ``ERROR_TAG`` are the same as if each had raised its own,
- ``FRAMING`` as the faulty block ends,
- ``STORE`` as the faulty read beat is dropped or written by the fill (see Store read port), with ``hs_rd_tag`` of the
  beat.

When several error events happen in one cycle the tag is taken from the descriptor rejection, then the framing fault,
then the store error. A read shows a retirement, a change of ``STATUS.IDLE`` or an error event when its address
handshake comes 32 ``core_clk`` cycles or more after it.

Requests that meet on one register have these outcomes.

- A write of 1 to an ``ERROR`` bit in the cycle in which the same error happens again leaves the bit set.
- A read of ``BLOCK_COUNT`` or ``STATUS`` while it changes returns the old or the new value, in no stated order.
- A write to ``CTRL.HOLD`` takes effect before ``axi_bvalid`` rises. A descriptor taken in the cycle in which it takes
  effect stays taken.

Clocks
------

``cfg_clk`` is ``core_clk`` divided by two outside the block. Its rising edge reaches its port 0 to 50 ps after the rising
edge of ``core_clk`` that it coincides with. Data crossing between the two clocks is timed as single-cycle paths inside a
request and acknowledge handshake.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously inside the block. Each must be held low for
at least 16 ``core_clk`` cycles (8 ``cfg_clk`` cycles) with both clocks running. Both may be asserted at once.

While ``core_rst_n`` is low and for up to 4 ``core_clk`` cycles after it rises, ``llr_ready``, ``desc_ready``,
``hs_rd_req_valid``, ``hs_rd_ready``, ``hs_wr_valid`` and ``dec_valid`` are low. They fall as soon as the reset is asserted,
without waiting for a clock edge. While ``core_rst_n`` or ``cfg_rst_n`` is seen by the control port, ``axi_awready``,
``axi_wready`` and ``axi_arready`` are low. The control port sees a cfg reset for five ``cfg_clk`` edges after
``cfg_rst_n`` rises (two in its synchroniser, two for its view of the core ``rst_n``, which the cfg reset clears, and one
in the ready registers), so the AXI readies are low at each of those edges. After a reset has ended, no transfer is taken that was started before it, and
the first transfer can be taken in the first cycle in which the ready concerned is high.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``core_rst_n`` alone
     - Every code block, descriptor, beat, request and error bit held by the datapath is discarded, and both segments are
       emptied. The control registers return to their reset values. An AXI access that is in progress when the reset is
       seen ends with SLVERR, and a response that is already valid then is kept, as AXI requires. The AXI readies stay
       low until the reset has ended on both clocks.
   * - ``cfg_rst_n`` alone
     - The AXI slave returns to idle and gives no response to an access that it had taken. An access that had not reached
       the registers is dropped. The datapath and the control registers keep running.
   * - both
     - As for ``core_rst_n`` alone, and the AXI slave is idle.

The demapper, the decoder and the store must be reset with ``core_rst_n``, because a code block that was half sent
cannot be matched to the next descriptor after a datapath reset.

Scan
----

In scan shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns. There are 16 chains, 15 on
``core_clk`` and chain 15 on ``cfg_clk``. ``test_mode`` makes the reset ports drive the internal resets directly, and
``scan_en`` opens every clock gate. The reset synchroniser flops are not on a chain.

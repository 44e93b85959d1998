HCB units
=========

This note fixes the units of the HCB and the signals between them. The behaviour at the ports is in the interface note.
Widths are in bits. Names in ``hcb_pkg`` are given in capitals.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``ROWS``
     - 8
     - row streams, one per bit of the largest Qm
   * - ``BANKS``
     - 8
     - SRAM banks, 256 words of 128 bits
   * - ``LANES``
     - 16
     - soft values in one word
   * - ``STAGE_DEPTH``
     - 2 (1 to 4)
     - entries of each row staging queue, top-level parameter
   * - ``BANK_CREDITS``
     - 4
     - entries of each bank request FIFO, and crossbar credits per bank
   * - ``RETURN_DEPTH``
     - 8
     - beats of the drain return buffer
   * - ``POS_W``
     - 15
     - circular-buffer position, below 25,344
   * - ``WORD_W``
     - 11
     - word index, position div 16, below 1,584

A word w of a code block lies in bank w mod 8. Its address is 128 s + (w div 8) for a block in segment s. A block with Ncb
above 16,384 is large. It uses both segments as one buffer, at address w div 8, and is counted as segment 0.

The lane count of row r is ``ROW_LANES(r)``: 16 for row 0, 8 for row 1, 4 for rows 2 and 3, 3 for rows 4 and 5 and 2 for
rows 6 and 7. It is the largest number of LLRs that row r receives from one beat.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``hcb``
     - top level, reset and clock-gate wrappers, port gating
   * - ``hcb_llr_in``
     - LLR port register (skid of two)
   * - ``hcb_desc_in``
     - descriptor port register and FIFO of two
   * - ``hcb_setup``
     - descriptor check, shared sequential divider, a one-cycle lane for descriptors without beats, block records two
       ahead
   * - ``hcb_deint``
     - framing, lane to row mapping, chunks to the rows, end of block
   * - ``hcb_row``
     - chunk skid entry, position generator, word assembly, staging queue
   * - ``hcb_xbar``
     - round-robin arbiter and credits per bank, pipelined buses to the banks
   * - ``hcb_bank``
     - request FIFO, port scheduler, valid bits, read-modify-write with forwarding, combine, SRAM wrapper
   * - ``hcb_seg_mgr``
     - code block order, segment states, flush, combine counters, store read ordering
   * - ``hcb_seg_port``
     - store read requests and tag check, fill, drain with the return buffer, decoder and store write ports
   * - ``hcb_csr``
     - AXI4-Lite slave on ``cfg_clk``, registers on ``core_clk``, request and acknowledge between them
   * - ``hcb_sram``
     - wrapper of one ``fakeram_256x128``
   * - ``hcb_clock_gate``
     - wrapper of one ICG cell, the domain's reset ORed into the enable
   * - ``hcb_late_select``
     - two-way select on a late input, a module of its own so that synthesis keeps it as the last gate
   * - ``hcb_reset_sync``
     - reset synchroniser of one domain
   * - ``hcb_sync``
     - two-flop synchroniser of a level

Block record
------------

``hcb_setup`` turns each descriptor into a record ``block_t`` and holds up to two records ahead of the segment manager. A
record leaves it on a valid/ready pair (``blk_valid``, ``blk_ready``, ``blk``).

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``tag``
     - 16
     - descriptor tag
   * - ``flush``, ``keep``, ``skip``
     - 1 each
     - action bits as given
   * - ``reject``
     - 1
     - the descriptor is rejected
   * - ``has_beats``
     - 1
     - ``skip`` is clear and E is not zero
   * - ``large_ncb``
     - 1
     - Ncb is above 16,384
   * - ``qm``
     - 4
     - Qm
   * - ``beats``
     - 17
     - ceil(E/16)
   * - ``last_lanes``
     - 4
     - E mod 16, 0 when the last beat is full
   * - ``ncb``
     - 15
     - Ncb
   * - ``fstart``, ``fend``
     - 15 each
     - K' - 2Zc and K - 2Zc, equal when F is 0
   * - ``row_start``
     - 8 x 15
     - circular-buffer position of the first LLR of each row, rows at or above Qm unused
   * - ``drain_beats``
     - 10
     - ceil(Ncb/32)

In a rejected record ``tag``, the action bits, ``reject`` and ``has_beats`` are set, and ``beats`` and ``last_lanes``
too when ``has_beats`` is set, because the dropped beats are still framed. The other fields are undefined. A descriptor
without beats (``skip`` set or E zero) leaves the descriptor FIFO in one cycle and gets its checks in the next, outside
the divider's sequence. Its record carries ``tag``, the action bits, ``reject`` and ``qm``, and zero elsewhere. The
Ncb bounds are checked there without the division, as 3 TBS_LBRM < 2C (K - 2Zc) and 3 TBS_LBRM < 2C (F + 32), which
hold exactly when Ncb falls short of K - 2Zc or of F + 32, since N exceeds both. Its record goes ahead of the
sequence's, which starts only after the lane has taken every older descriptor. The row start
of row i is the position of rate-matched bit iL. With M = Ncb - F, c0 the count of non-filler positions below k0, and
c(i) = (c0 + i (L mod M)) mod M, the start is c(i) when c(i) is below K' - 2Zc, else c(i) + F.

Front end
---------

The segment manager starts each code block with beats on the front end, in order, by ``fe_start`` with ``fe_ready``.
The command carries the record fields that the front end needs, the segment ``seg`` and ``drop`` (set for a rejected
block, whose beats are taken and dropped).

``hcb_deint`` takes the beats of the frame from ``hcb_llr_in`` and hands each row a chunk per beat. One chunk goes to all
rows at once and is taken when every row is ready.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ch_valid``
     - 1
     - a chunk for every row
   * - ``ch_ready[r]``
     - 1 per row
     - row r takes its part of the chunk, driven by a register of the row
   * - ``ch_count[r]``
     - 5 per row
     - LLRs for row r, 0 to ``ROW_LANES(r)``
   * - ``ch_llr[r]``
     - 6 x ``ROW_LANES(r)``
     - row r's LLRs, in stream order from bit 0
   * - ``ch_end``
     - 1
     - the block ends with this chunk, each row then closes its open word

At the start of a block the rows load ``row_start``, ``ncb``, ``fstart``, ``fend``, ``seg`` and ``large_ncb`` (``row_load``).
A row that has closed its last word and holds no LLR raises ``row_idle``. The front end sends ``fe_done`` (with
``fe_framing`` for a framing fault and the block's tag) once the chunk with ``ch_end`` has been taken and every row is
idle. A dropped block sends no chunk to the rows. When beat ceil(E/16) is taken without ``llr_last``, the block ends
there with ``ch_end`` as at an early ``llr_last``, and ``hcb_deint`` drops the later beats on its own (``overrun``), up to
and including the next beat with ``llr_last``, or until a beat with ``llr_first``, whichever block is open by then.

A chunk that arrives while the row still places the one before waits in the row's skid entry, and ``ch_ready`` falls
in the next cycle. It rises again as the skid entry moves on, so a row can take one chunk per cycle. ``hcb_llr_in``
raises ``llr_ready`` only while every row has ``ch_ready`` high and no parked word (``row_parked``), so that a row that
falls behind stalls the port at once and the port holds no second beat behind it.

The position generator of a row steps by one and jumps from ``fstart`` to ``fend`` and from ``ncb`` to 0, with no
division. The LLRs of one chunk that lie before the next jump are placed into the open word in that cycle. The rest are held
in the row and placed in the following cycles, while the row is not ready. Each row pushes at most one word per cycle into
its staging queue. A word is closed when its lane 15 is filled, at a jump and at the block's end. A filler jump whose
``fend`` lies in the word where the placement ends leaves that word open. A closed word carries the lanes that were
filled (``mask``).

A placement that fills lane 15 and then closes the next word at a jump or at the block's end closes two words. The
first is pushed and the second is parked in a register of its own (data, mask and word), and the row goes on placing.
A parked word is pushed in the next cycle in which the staging queue has room. When a placement closes a word while
one is parked, the word with the lower index is pushed and the other stays parked, since the drain reads words in
order and a block that wraps in its last beats closes its lowest words last. A row meets one word again only after
Ncb - F positions, so the two are never the same word. A placement that closes two words while one is parked waits a
cycle.

Row to crossbar and crossbar to bank
------------------------------------

The head of each staging queue is offered to the crossbar.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rq_valid[r]``, ``rq_ready[r]``
     - 1, 1
     - staging queue head of row r, taken by the crossbar, ``rq_ready`` from a flop
   * - ``rq_bank[r]``
     - 3
     - w mod 8
   * - ``rq_addr[r]``
     - 8
     - bank address of the word
   * - ``rq_seg[r]``
     - 1
     - segment, for the combine count
   * - ``rq_data[r]``
     - 96
     - 16 LLRs of 6 bits, lane i in bits 6i+5:6i, masked lanes undefined
   * - ``rq_mask[r]``
     - 16
     - lanes to add
   * - ``cb_valid[b]``
     - 1
     - a combine request for bank b, with ``cb_addr``, ``cb_seg``, ``cb_data``, ``cb_mask``
   * - ``cb_credit[b]``
     - 1
     - bank b has taken one entry out of its request FIFO

Each row head enters an input queue of two words in the crossbar. ``rq_ready`` is registered and promises room for one
word in that cycle, so a row can send a word every cycle. The crossbar grants each bank to at most one row per cycle by
round robin over the queue heads, and only while it holds a credit for the bank. Credits start at ``BANK_CREDITS``. The
grant loads the transport register that drives the bus to the bank.

Bank
----

Each bank has one SRAM port. The scheduler takes one access per cycle, in this order:

1. a write-back when both write-buffer entries are full,
2. a drain read,
3. a fill write,
4. a combine read,
5. any other write-back.

A combine request and a drain read are written into their queues as they arrive and are seen by the scheduler a cycle
later. The LLRs and mask of a combine request are copied out of the request FIFO in the read cycle. A combine read is
issued only when its result is sure of a place in the write buffer. In the cycle after the read the combine stage gates
the SRAM data with the word's valid bit, then selects the newest value of the word (SRAM, result register or the newer
write-buffer entry), then adds the sign-extended LLRs of the masked lanes with 8-bit saturation into the result
register. A forwarded value counts as valid. The result moves into the write buffer (two entries). A write-back or a
fill write sets the word's valid bit. ``fl_valid`` clears the valid bits of segment ``fl_seg`` (of both segments with
``fl_all``) in one cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``dr_valid[b]``, ``dr_addr[b]``, ``dr_slot[b]``
     - 1, 8, 3
     - drain read of one word, with its return-buffer slot
   * - ``dr_rvalid[b]``, ``dr_rdata[b]``, ``dr_rslot[b]``
     - 1, 128, 3
     - the word read, zero when its valid bit is clear, with its slot
   * - ``fw_valid[b]``
     - 1
     - fill word for bank b on the fill bus, for one cycle
   * - ``fw_addr``
     - 8
     - fill bus address, the same in both banks of the pair
   * - ``fw_data``
     - 2 x 128
     - fill bus words 2j and 2j + 1, the first to the even banks and the second to the odd banks
   * - ``fw_credit[b]``
     - 1
     - bank b has picked its fill word for the SRAM
   * - ``fl_valid``, ``fl_seg``, ``fl_all``
     - 1, 1, 1
     - flush of the valid bits, to every bank
   * - ``wr_done[b]``, ``wr_done_seg[b]``
     - 1, 1
     - a combine write-back was written to the SRAM, and its segment

A drain read is never refused. The segment port issues at most one drain read to a bank in four cycles, and the bank
holds up to two. ``fw_credit``, ``cb_credit``, ``wr_done`` and the drain return leave flops.

Fill bus
~~~~~~~~

The fill writes reach the banks on one shared, registered bus. Fill beat j carries words 2j and 2j + 1, which lie at
the same address in the two banks of pair j mod 4. The segment port loads both words, the address and the valid bits
of the two banks into its bus register for one cycle. Every bank sees the same wires and takes its word into its fill
register when its own ``fw_valid`` is set. The bus has 272 wires (256 data, 8 address, 8 valid) in place of the 1,096
of eight buses of one word each.

The bus has no ready, so a beat never waits on the shared wires. We keep one credit per bank in the segment port, which
stands for the bank's fill register, and a beat is sent only when both banks of its pair hold their credit. A bank
returns its credit on ``fw_credit`` when it picks the fill write for the SRAM, and the segment port registers it before
use. The loop from one fill write to the next on a bank is then four cycles, which matches the one beat in four that a
pair receives at full rate. A drain read or a forced write-back that delays a fill write holds the next beat by a cycle.

Segment manager and segment port
--------------------------------

The segment manager counts, for each segment and bank, words pushed by the rows minus combine writes done. The rows
give the bank of each pushed word with the push. A block has combined when ``fe_done`` has come. The segment manager
then starts the drain on the segment port (``drain_start``, ``drain_ready``, with ``seg``, ``large_ncb``, ``ncb``,
``drain_beats`` and ``tag``), and sends a registered clear flag per segment and bank (``bank_clear``, the count is
zero). The segment port issues drain beat j only when both banks of pair j mod 4 are clear for the drain's segment
(both segments for a large block). A bank once clear stays open for the rest of the drain, since every write of the
drained block is counted before the drain begins. A ``keep`` block two blocks on can then combine into the segment
behind the drain without holding it back, because it only writes words whose beats the drain has already read.
The segment port answers ``drain_done`` when the last beat has been taken on both the decoder and the store write port.

Every code block takes an entry of a queue of four from acceptance to retirement, except a block without beats that
arrives while the queue holds an entry. That block is counted in the trailing run of the newest entry (10 bits, more than the descriptor port can deliver
during one long block), which
also keeps the position and tag of the run's last rejected block. Once an entry has retired, its run retires one block a
cycle with ``ev_retire``, ``ev_reject`` comes with the last rejected block, and the entry is freed after the run. A
block without beats takes an entry of its own when the queue is empty, when the newest run is full, or when the
newest entry is the head and has already retired.

A ``flush`` block's segment gets ``fl_valid`` once the segment's previous drain has ended. A ``keep`` block's read
request goes to the segment port (``rdreq_valid``, ``rdreq_ready``, ``tag``, ``beats``) as early as the store read ordering
rule allows, and its fill (``fill_start``, ``fill_ready``, ``seg``, ``large_ncb``) in block order. Fill beat j is written only
after the drain of that segment has issued its read of beat j, or the drain has ended, or the segment had no drain. The
segment port answers ``fill_done`` when every fill write of the block has been taken by its bank. A block starts on the
front end when its segment is ready and every earlier block with beats has sent ``fe_done``. A large block also waits
until both segments have ended their drains, and the next block waits until the large block's drain has ended.

The segment port registers every bank return (``dr_rvalid``, ``dr_rdata``, ``dr_rslot``) before the slot decode. The return
register adds one cycle to the drain.

``dec_ready``, ``hs_wr_ready`` and ``hs_rd_req_ready`` arrive late in the cycle. The segment port computes every register
that they reach for each value of the readies and selects with them last, in ``hcb_late_select``. The output data gates
open whenever the output register is empty or can be emptied, and the ready then chooses the next or the held beat. The
free entry of the store read skid loads the port whenever ``hs_rd_ready`` is high, so that ``hs_rd_valid`` reaches no
gate enable.

Control and events
------------------

The datapath reports events to ``hcb_csr`` as one-cycle pulses on ``core_clk``: ``ev_reject``, ``ev_framing`` and
``ev_store`` with ``ev_*_tag``, and ``ev_retire`` once per retired code block (retired as the interface note defines it). ``idle`` is a level. ``hcb_csr`` gives
``ctrl_hold``.

Resets
------

``hcb_reset_sync`` gives each domain two resets. ``rst_gate_n`` is asserted asynchronously by the port and released
after two clock edges. It gates the port handshakes. ``rst_n`` is asserted and released on clock edges, two edges after
the port, and resets the functional flops synchronously. With ``test_mode`` both follow the port. Each domain also sees the
other domain's ``rst_n`` through ``hcb_sync``. The control registers are reset by the control block's copy of ``core`` ``rst_n`` delayed by 8 cycles,
so that the control port has closed its readies first. ``hcb_clock_gate`` ORs the domain's synchronous reset into the
enable.

Protocol decisions
------------------

The segment and bank protocol models (HCB model checks) were run with these rules, which the units follow.

- A ``keep`` block's store read goes out when the block is at most one past the oldest block that has not started on
  the front end, so at most two reads are outstanding.
- The same-tag rule is applied at ``drain_done`` of the earlier block, after its last store write beat was accepted.
- ``fill_start`` for a segment follows the ``drain_start`` of that segment's previous block, or the end of that drain,
  or a segment unused since reset.
- Drain reads and fill writes reach a bank through the same number of register stages, so the bank always sees a drain
  read before a fill write to the same word that was issued after it.
- Segments alternate between blocks with output. A large block counts as segment 0 and the next block takes segment 1,
  once the large block's drain has ended.
- A combine read is issued only when the write buffer, the result register and the read stage hold at most one result.
  The write buffer drains oldest first and two entries for one word are not merged.
- The valid bit is sampled with the SRAM read.

Latency budget
--------------

From the edge that takes the last LLR beat to the first cycle with ``dec_valid`` high, in cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - input register, de-interleave, word close into staging
     - 2
   * - crossbar input queue and grant, transport to the bank FIFO
     - 3
   * - read, combine, write-back
     - 4
   * - write done back to the bank's count and clear flag
     - 2
   * - drain read issue to bank pair {0, 1}
     - 1
   * - drain queue, read, return register, output register
     - 5
   * - total
     - 17

The word close counts one word per beat. A chunk that crosses a jump costs the row one more cycle, and a placement
that closes two words delays the words behind it by one cycle until the row places a chunk that closes none. The
port stalls while a row is behind, so only the jumps and extra words of the last beats count. A last beat can
close five words of one row at two jumps (BG1, Zc 11, E 90, RV 1, Ncb 225, F 153), and pushing the lower word first
keeps its word 0 within the 3 cycles of margin to 20.

The path is that of the last word written to bank 0 or 1, which the drain's first beat reads. The drain has begun by
then. It begins five cycles after the row's last push (``fe_done``, the combined phase, ``drain_start`` and the port's
command register), while the clear flag of that bank comes nine cycles after the push.

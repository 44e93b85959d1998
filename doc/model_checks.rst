Protocol models
===============

The HCB depends on two protocols that are easy to get wrong and hard to debug in RTL simulation: the exchange of
messages that moves a code block through its segment (flush or fill, combine, drain) and the bank's read-modify-write
pipeline with its forwarding. We model-checked both in Murphi before the segment and bank RTL was written. The models
were written from the HCB interface and HCB units notes and from the sections Memory, Operation and Hazards of the
specification, not from RTL.

``make model`` translates each model with rumur, compiles the verifier with ``cc -O2 -mcx16`` and runs it on two
threads. The target fails when a verifier reports an error, when it runs past ``MODEL_TIMEOUT`` (600 s) or when its log
holds no result. It installs nothing and stops with a message when rumur is missing (Debian package ``rumur``). It is not
part of CI. Logs are left in ``build/model``.

Results
-------

Both models pass on the rules as written in the notes, with the decisions listed below.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time, 2 threads
     - result
   * - ``model/segment.m``
     - 4 code blocks, 3 tags, 2 segments of 2 words
     - 6,451,404
     - 21,190,270
     - 268 s
     - pass
   * - ``model/bank.m``
     - 2 rows of 2 requests, 1 bank, 2 words
     - 6,243,598
     - 25,139,672
     - 242 s
     - pass

Rumur checks liveness after the safety search. It takes about half of the segment run and two thirds of the bank run.
The times are wall-clock times of one ``make model`` run and vary with the load of the machine.

Segment model
-------------

The segment model is a set of processes that exchange messages: the segment manager, the front end, the segment port with
its fill and drain engines, the banks (as the place where combine writes, drain reads and fill writes land), the HARQ
store, the decoder and the store write channel. Every sequence of four descriptors is a start state. Each block is
``flush``, ``keep``, ``skip`` or rejected with beats, and has one of three tags. Tag 0 has one beat, tag 1 two beats, and
tag 2 is a large block of three beats over both segments. The tag of a block without output plays no part and is set to
0. A segment is two words and a beat is one word. Word w of either segment stands for bank w.

One rule is one step of one process, so every interleaving is explored. A valid/ready transfer is one step taken by
both ends, and its guard on the receiving side is only the room it has. A one-cycle pulse (``fe_done``, ``fill_done``,
``drain_done``) is a message that waits until its receiver acts on it. The decoder, the store write channel and the store
read channel each take or give a beat at any step, so every finite stall and every back-pressure pattern is covered. The
store's read and write channels move independently, read data returns in request order, and the store reads its array
when it sends a beat.

A message that its receiver does not expect in its present state is an error, not a stall:

- ``fe_done``, ``fill_done`` or ``drain_done`` for a block that is not in the matching phase,
- a combine write for a word that does not hold its block's start value, or with no word counted as pushed,
- a store read beat with no request outstanding, with another tag than the oldest request, out of order, with a wrong
  ``hs_rd_last``, or for a block whose fill has not started,
- a decoder or store write beat other than the next one in code-block order.

The model checks these properties.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - per segment at most one block prepares it and at most one combines in it, and a block prepares a segment only
       after every earlier user has started its drain (invariant). No combine write lands on a word that is not ready
       for its block, and no flush or fill write overwrites a word that its drain has not read (rule checks).
   * - data
     - a fill write carries the store data of the latest earlier block with the same tag, or the initial content if none.
       A drain read finds its block's start value and no combine write still pending on the word.
   * - order
     - blocks retire in order, start on the front end in order, and a drain starts only after the output of every
       earlier block has ended on both the decoder and the store write port (invariant and port observers).
   * - progress
     - from every reachable state all four blocks can still retire (liveness).

The segment model leaves out the following.

- Resets, ``CTRL.HOLD``, framing faults and store errors. The store in the model is correct, so the error paths for
  stale read data are never taken.
- Rows, crossbar and bank timing. The front end pushes the words of its block and may hit word 0 a second time, as
  repetition does. Each combine write lands at any later step, in any order across words.
- The push count. The segment manager counts a pushed word for its bank in the same step as the push, so ``fe_done``
  never overtakes a push (decision 8). The delay from a push or a write-back to the bank's clear flag is left out.
- Bank pairs and the latch of decision 14. A drain beat reads one bank instead of a pair, and a block reads each bank
  at most once in each segment, so a later block's pushes into a pair that the drain reads again (beats j and j + 4)
  do not occur, and the model needs no latch. The latch was checked in the bench (``test=workload``, a ``keep`` block
  combining behind a long drain) and by reading the RTL, not in a model.
- Queue entries and trailing runs. Blocks without beats retire in order in the model. The segment manager's four
  entries and the runs that hold such blocks behind an entry are not modelled.
- Sizes. The return buffer holds two beats instead of eight. A large block has three beats instead of 792.

Bank model
----------

The bank model is one bank, cycle by cycle. One Murphi rule is one clock cycle, and its parameters are the inputs of that
cycle: the row granted by the crossbar with its request, a drain read arriving, and a fill write presented. Every stage is
computed from the state at the start of the cycle and then the state is replaced, as flops would be.

The model has all the tables of the unit note:

- crossbar credits (``BANK_CREDITS`` = 4), the grant register and the transport register,
- the request FIFO of four entries, and the credit returned in the cycle after an entry leaves it,
- the port scheduler with its five priorities,
- the read stage, which captures the SRAM word and its valid bit (SRAM latency of one cycle),
- the combine stage, which gates the SRAM data with the valid bit, then takes the newest of SRAM, result register, newer
  and older write-buffer entry, and adds with saturation,
- the result register and the write buffer of two entries, written back oldest first,
- the drain read queue of two entries, fed at most once in four cycles, and the fill write handshake.

Two rows send two requests each to two words of the combining segment. A request adds +1 or -1 to a soft value of 3 bits
(-4 to 3). The block is either ``flush`` (words invalid over data of an earlier block) or ``keep`` (start values of -4, 0
and 3 in each word). Drain reads and fill writes of the other segment can take the port in any cycle. After the last
write-back the drain reads both words. A ghost set of request numbers travels with every value. It lets the model check
that:

- no contribution is added twice, and no combine reads a value older than the latest result of its word (stale data),
- no write-back overwrites a newer value (lost write), and each request is written back exactly once,
- each drained word holds exactly its requests, and its value lies between the results of the two extreme orders
  (negative contributions first, positive first), which is the exact sum when no partial sum saturates,
- the write buffer, the request FIFO and the drain read queue never overflow,
- the block drains from every reachable state (liveness).

The bank model leaves out the following.

- Lanes. One lane is tracked, so lane masks and disjoint masks at row boundaries are not checked.
- The flush and the fill of the block's own words. They come before its first request, as the segment manager
  guarantees, so they are the start state.
- The crossbar's round robin. Any grant order is allowed, which includes it.
- The path from a write-back through the segment manager's bank count to the drain read. The drain may read a word in
  the cycle after its last write-back, earlier than the hardware can.
- Throughput and latency. Nothing in the model measures either.

Decisions
---------

The notes leave these points open. Each was decided as follows, and the models pass with them. They belong in the
unit note.

1. A ``keep`` block's store read is issued only when the block is at most one past the oldest block that has not
   started on the front end. While block n combines, the read of block n+2 can go out, so at most two read requests are
   outstanding and the segment port's tag list has two entries.
2. The same-tag rule is applied at ``drain_done`` of the earlier block, which comes after its last store write beat has
   been accepted. This is stricter than the interface requires and needs no extra signal.
3. The segment manager sends ``fill_start`` for a segment only after the segment port has taken the ``drain_start`` of
   that segment's previous block, or after that drain has ended, or when the segment has had no block since reset. The
   segment port can only hold a fill behind a drain that it knows of.
4. "The drain has issued its read of beat j" means that the read has reached its bank. Drain reads and fill writes to
   a bank pass the same number of register stages, so a fill write never reaches a bank ahead of a drain read issued
   before it, and the bank then takes the drain read first by its priority.
5. Segments alternate between blocks with output. ``skip`` and rejected blocks take none. A large block counts as
   segment 0, and the block after it takes segment 1.
6. After a large block, the next block's flush or fill waits until the large block's drain has ended.
7. The segment manager starts the next drain when the segment port's drain engine is idle. It need not wait for the
   earlier block's ``drain_done``, because the port ends that block's output on both ports before it becomes idle.
8. The segment manager counts every pushed word no later than the ``fe_done`` of its block. A block whose last push
   were counted after ``fe_done`` could have a drain read pass that word's combine write.
9. A combine read is "sure of a place" when the write buffer, the result register and the read stage together hold at
   most one result before the read. The write buffer then never overflows, even without the first priority. By a hand count a
   steady stream of requests still gets one combine every two cycles, as reads and write-backs alternate. The first priority only keeps drain and fill traffic from holding results
   in the buffer for good.
10. The valid bit is sampled in the cycle of the SRAM read, together with the data.
11. The write buffer is written back oldest first. Two entries may hold the same word and are not merged.
12. A drain read that arrives at a bank is served from the next cycle.
13. The store may return data of write beats that it accepted after the read request. The same-tag rule makes this
    harmless.
14. A block's drain starts once the front end is done with it and the drain engine is idle. The segment manager counts
    pushed words minus combine write-backs per segment and bank, and the segment port issues drain beat j only when
    both banks of pair j mod 4 have a count of zero in the block's segment, or in both segments for a large block. The
    count does not tell blocks apart, so the port latches each bank's first zero after the drain begins and keeps the
    bank open for the rest of the drain. In the model a beat is one word and waits for that word's count.

Findings
--------

- The unit note uses "retire" for the end of the combine phase ("a block retires when ``fe_done`` has come and its
  segment's count is zero"). The interface note uses it for the end of the block's output (``BLOCK_COUNT``). The models call
  the first "combined" and the second "retired". The unit note should use "combined" to avoid confusion.
- The unit note's fill rule ("or the segment had no drain") was read first as allowing a fill as soon as the segment's
  previous block had combined. The segment model then fails: the previous block has combined, its drain is still
  waiting for the segment port, the fill of the next block sees no drain on the segment and overwrites the first word.
  Decision 3 closes this, and ``tests/cases/model_fill_start_order.txt`` covers it.
- A drain read queue of one entry is enough. With the model's rules a drain read waits at most one cycle (for a
  write-back of a full buffer), so one arrival in four cycles never finds the queue occupied. A run with one entry passed
  the safety search (6,243,598 states). The two entries of the unit note are margin.
- Ranking combine reads above drain reads causes no functional fault at this size. Its cost is the throughput loss of
  the in-step case, which only the bench's workload run (``bench_llr_per_cycle``) shows.
- An early version of the segment model required the earlier block's ``drain_done`` to have reached the segment manager
  before the next drain could start. That is stricter than the protocol needs (decision 7).

Fault runs
----------

To show that the models find faults, we ran each of them with one rule broken. The broken models were not committed.
Each counterexample became a bench case.

.. list-table::
   :header-rows: 1

   * - change
     - result
     - bench case
   * - segment port writes a fill beat without waiting for the drain read pointer
     - "fill overwrites a word that its drain has not read", 13 steps
     - ``model_fill_behind_drain.txt``
   * - bank takes a fill write while a drain read of the same word waits in its queue
     - "fill overwrites a word that its drain has not read", 14 steps
     - ``model_fill_meets_drain_read.txt``
   * - ``fill_start`` once the previous block of the segment has combined (the first reading of the fill rule), with
       the ownership invariant of decision 3 taken out
     - "fill overwrites a word that its drain has not read", 12 steps
     - ``model_fill_start_order.txt``
   * - same-tag rule removed from the store read request
     - "fill carries data other than the latest write of its tag", 6 steps
     - ``model_same_tag_read.txt``
   * - store takes no write beat while its read data waits
     - liveness fails, 26 steps to a state from which no block can retire
     - ``model_store_read_held.txt``
   * - drain read issued without waiting for the count of its bank
     - "drain reads a word before its last combine write", 8 steps
     - ``model_drain_before_write.txt``
   * - valid gate applied after the forwarding mux
     - "combine reads a stale value", 6 cycles
     - ``model_valid_gate_forward.txt``
   * - result register left out of the forwarding mux
     - "combine reads a stale value", 6 cycles
     - ``model_result_forward.txt``
   * - write buffer written back newest first
     - "write-back loses a contribution", 9 cycles
     - ``model_write_buffer_order.txt``
   * - combine reads ranked above drain reads
     - no error in the safety search (7.6 million states), liveness run stopped
     - none, see Findings

The counterexamples run as follows.

- Fill guard removed. Blocks 0 and 1 flush and block 2 keeps (tag 1, two beats) in segment 0 after block 0 (one beat).
  Block 0 combines its word and its drain starts. Block 2's fill starts, its read data comes back at once, and it
  writes word 0 before the drain has issued the read of that word.
- Fill ahead of a queued drain read. The same blocks. The drain has issued the read of word 0, which still waits at the
  bank, when the bank takes block 2's fill write of word 0.
- Fill start after combine. The same blocks. Block 0 has combined but its drain has not yet been taken by the segment
  port. Block 2's fill starts, finds no drain on segment 0 and writes word 0.
- Same-tag rule removed. Block 0 flushes tag 0 and block 1 keeps tag 0. Block 1's read goes out before block 0 has
  even started on the front end, and the store returns its initial content.
- Coupled store. Blocks 0 to 2 flush and block 3 is a large ``keep``. Its read goes out while block 1 combines and the
  first read beat waits, since a large fill waits for both drains. The store then takes no write beat, so the drain of
  block 0 never ends.
- Drain read ahead of a combine write. Block 0 flushes with one beat. Its word is pushed, ``fe_done`` comes and the
  drain starts, and the drain reads the word before its combine write has landed.
- Valid gate after the mux. A ``flush`` block with two requests to word 0 in consecutive cycles. The second read finds
  the valid bit still clear, and the gate zeroes the first result that the result register forwards.
- No result register forwarding. The same requests. The second combine takes the SRAM value, which lacks the first
  result.
- Newest first. A ``flush`` block with two requests to word 0. A fill write of the other segment takes the port, so both
  results of word 0 sit in the write buffer. The full buffer writes back the newer result, and the older one then
  overwrites it.

Bench cases
-----------

Each case file in ``tests/cases`` whose name starts with ``model_`` lists what the testbench plays, one item a line.
Lines starting with ``#`` describe the case.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``desc TAG ACTION field=value ...``
     - one descriptor, in order, with the fields of the interface note (``bg``, ``zc``, ``e``, ``qm``, ``rv``,
       ``tbs_lbrm``, ``c``, ``f``) and one action bit set
   * - ``llr all random seed=N``
     - every block with beats gets its beats back to back, with random LLRs from the seed
   * - ``store init TAG random seed=N``
     - store content of the tag before the first write to it
   * - ``store read_delay N``
     - cycles from a read request to its first beat, while the store takes write beats in every cycle
   * - ``stall PORT after EVENT TAG N cycles M``
     - hold ``PORT`` low for M cycles, starting once N beats of the block with that tag have been taken on the port of
       ``EVENT`` (``dec_beat`` for the decoder, ``hs_wr_beat`` for the store write port)
   * - ``stall PORT after EVENT TAG N toggle 1 until EVENT TAG M``
     - drive ``PORT`` low every other cycle from N beats taken until M beats taken
   * - ``check TEXT``
     - what the bench compares at the ports
   * - ``check internal TEXT``
     - an order inside the block, which needs a probe on the segment port or the banks

Ports not named in a ``stall`` line are always ready. A tag that occurs twice names two code blocks of one HARQ process.

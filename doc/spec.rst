HCB specification
=================

The HCB is the rate-recovery and HARQ combining buffer of one LDPC decode pipe in the NR downlink. It takes demapped
LLRs in transmission order, undoes bit interleaving and bit selection, adds the new LLRs into the soft values of the
code block held in eight SRAM banks, and streams each combined circular buffer to the LDPC decoder and back to the modem
HARQ store in one pass. The modem holds two instances, one per decode pipe, each in a long channel between the demapper
and the decoder.

The block is hardened as one level on ASAP7 at 1.1 GHz with eight ``fakeram_256x128`` SRAMs, and its size is given
under Cells and threshold voltages. What is seen at the ports and registers is specified in the HCB interface note, and
the units with the signals between them in the HCB units note. This note gives the plan behind them and derives the main
sizes and margins. The faults found in the plan and their fixes are listed in the HCB design review.

Every SRAM timing figure below rests on the ``fakeram_256x128`` Liberty view, which has a typical corner only, and is an
estimate. Figures that a run will measure are marked as planned, and only their derivation is given here.

Data flow
---------

Each code block starts with a 128-bit descriptor. ``hcb_setup`` checks it and runs one shared sequential divider to find
Ncb, k0, L = E/Qm, L mod (Ncb - F) and the circular-buffer start of each of the eight interleaver rows. It works up to
two code blocks ahead, so that the store read of a ``keep`` block can be issued while the block before last still
combines. A descriptor without beats (``skip``, or E zero) needs only the checks and takes one cycle, so that runs of
``skip`` descriptors between the code blocks of a retransmission cost the input nothing up to the descriptor port's
own rate of one a cycle.

LLR beats of 16 six-bit values enter ``hcb_llr_in``. ``hcb_deint`` maps lane i of beat b to row (16b + i) mod Qm. Each
row then receives floor or ceil(16/Qm) consecutive LLRs of its own stream per beat. Each ``hcb_row`` walks its part of
the circular buffer from its start position, steps by one, jumps over the filler positions and wraps at Ncb, all without
division. It packs its LLRs into 16-lane words with a lane mask and pushes each closed word into its staging queue of
``STAGE_DEPTH`` entries.

``hcb_xbar`` gives each bank to at most one row per cycle by round robin, against a credit count per bank. Each
``hcb_bank`` reads the word, adds the LLRs with 8-bit saturation and writes the result back. ``hcb_seg_mgr`` counts the
words in flight per segment, retires code blocks in order and starts the drain. ``hcb_seg_port`` reads the combined
buffer out of the banks, sends it to the decoder and to the store, and fills segments from the store for ``keep``
blocks. ``hcb_csr`` holds the control registers behind the AXI4-Lite port on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - region
   * - ``hcb_llr_in``, ``hcb_desc_in``
     - port registers, descriptor FIFO of two
     - C
   * - ``hcb_setup``
     - descriptor check, divider, block records two ahead
     - C
   * - ``hcb_deint``
     - framing, lane to row mapping
     - C
   * - ``hcb_row`` x8
     - position generator, word assembly, staging queue
     - C
   * - ``hcb_xbar``
     - arbiters, credits, pipelined buses to the banks
     - C
   * - ``hcb_bank`` x8
     - request FIFO, port scheduler, valid bits, read-modify-write, SRAM
     - beside its SRAM
   * - ``hcb_seg_mgr``
     - code-block order, segment states, retire counts, store read ordering
     - C
   * - ``hcb_seg_port``
     - store read requests, fill, drain through the return buffer
     - W
   * - ``hcb_csr``
     - AXI4-Lite slave, control registers
     - E

The regions are described under Floorplan.

Memory
------

A segment holds one circular buffer of up to 16,384 soft values as 1,024 words of 16 eight-bit values. Position k lives
in word w = k div 16, lane k mod 16. Word w lies in bank w mod 8 at address 128 s + w div 8 for segment s. The two
segments together fill the 256 words of a bank. A decoder or store beat j carries words 2j and 2j + 1, which always lie
in one bank pair {0, 1}, {2, 3}, {4, 5} or {6, 7}.

Each word has one valid bit, held in flops beside its bank (256 per bank). A word whose valid bit is clear reads as
zero. A combine write-back or a fill write sets the bit, and a flush clears the 1,024 bits of a segment in one cycle. A
flush therefore costs no SRAM cycles.

.. list-table::
   :header-rows: 1

   * - size
     - value
     - derivation
   * - soft values in a segment
     - 16,384
     - 1,024 words of 16 values
   * - words in a bank
     - 256
     - two segments of 128 words
   * - largest Ncb
     - 25,344
     - N = 66 Zc at Zc = 384
   * - words of a large code block
     - up to 1,584
     - 25,344 / 16
   * - drain beats of a code block
     - up to 792
     - ceil(25,344 / 32), 10 bits
   * - LLR beats of a code block
     - up to 65,536
     - ceil(E / 16) with E below 2\ :sup:`20`, 17 bits

The product always configures limited-buffer rate matching, but NR still gives Ncb = N when a transport block has few
code blocks. An 8,000-bit transport block, for example, is one code block with Zc = 384 and N = 25,344, and with
TBS_LBRM = 1,277,992 the reference length Nref = floor(3 x 1,277,992 / 2) = 1,916,988 and Ncb = 25,344. At that TBS_LBRM
every BG1 code block with Zc = 384 has Ncb above 16,384 while C is 116 or less. Such a large code block takes both
segments as one buffer of 2,048 words at address w div 8, and runs without overlap with its neighbours. The throughput
figure is defined for Ncb of at most 16,384.

Operation
---------

A code block runs through four phases, and the two segments alternate between code blocks. While segment A combines code
block n, segment B drains code block n - 1 and is then made ready for code block n + 1.

- Ready. For ``flush`` the segment's valid bits are cleared as soon as its previous drain has ended. For ``keep`` the
  store data is written behind the drain pointer. Fill beat j is written only after the drain has issued its read of
  beat j, or the drain has ended, or the segment had no drain. Fill and drain therefore overlap and take about
  Ncb/32 cycles together. ``skip`` takes no segment, no LLR beats and no store or decoder traffic.
- Combine. Every staged word costs a read, one cycle of combine and a write-back. The combine stage gates the SRAM data
  with the valid bit, selects the newest copy of the word (SRAM, result register or the newer write-buffer entry), and
  adds the sign-extended LLRs of the masked lanes with 8-bit saturation. A forwarded value counts as valid.
- Combined. The segment manager counts, per segment and bank, the words pushed by the rows less the write-backs done.
  A code block has combined when the front end has reported its end, and its drain starts then.
- Drain. Beats j = 0 to ceil(Ncb/32) - 1 are read from bank pair j mod 4 and sent to both the decoder and the store
  write channel. Positions at or above Ncb are sent as zero. Beat j is read only once both banks of its pair have
  written every combine result of the block (their counts are zero), so a drain read never passes a combine write, and
  the first beat waits for banks 0 and 1 alone.

The drain goes through an 8-beat return buffer in the segment port. A read is issued only against a free entry, and the
entry's slot number travels with the read so that the two words of a beat are realigned on return. The buffer has one
write pointer and separate read pointers for ``dec_`` and ``hs_wr_``. Either port can therefore run up to eight beats
ahead of the other. Issue to output register takes about 5 cycles for pair {0, 1} and about 8 cycles for pair {6, 7}.
Eight entries cover the longer round trip at one beat per cycle, and they hold all beats already in flight when a port
stops taking beats.

Each bank port does one SRAM access per cycle. The scheduler takes, in this order:

1. a write-back when both write-buffer entries are full,
2. a drain read,
3. a fill write,
4. a combine read,
5. any other write-back.

Drain and fill ahead of combine keep the drain at one beat per cycle, and the staging queues absorb the delay to the
combine. A combine read is issued only when its result is sure of a place in the write buffer.

Code blocks are processed and retired in descriptor order. A code block starts on the front end once its segment is
ready and every earlier code block with beats has left the front end. A large code block also waits until both segments
have ended their drains, and the code block after it waits until the large block's drain has ended.

Hazards
-------

The cases below are where two requests can meet on one word, segment or channel. The rules that are visible at the
ports, with their outcomes, are in the HCB interface note under the sections named.

.. list-table::
   :header-rows: 1

   * - case
     - handling
     - port rule
   * - repetition (E > Ncb - F) or a row boundary brings two requests to one word
     - the bank serialises them and forwards the newer value, and each contribution is added once
     - Rate recovery and combining
   * - a forwarded partial sum meets a valid bit that is still clear
     - only the SRAM data is gated by the valid bit, before the forwarding mux
     - Rate recovery and combining
   * - words of two rows at a row boundary
     - disjoint lane masks, both are combined
     - Rate recovery and combining
   * - fill write ahead of the drain of the same segment
     - fill beat j waits for the drain's read of beat j, the end of the drain, or a segment with no drain
     - Store read port
   * - ``keep`` read while an earlier code block with the same tag is still being written back
     - the read request waits until the last store write beat of every earlier code block with that tag has been accepted
     - Store read port
   * - store read data out of request order
     - not allowed by the interface, the tag is only a check, and a mismatching beat is dropped and flagged
     - Store read port
   * - store that holds writes while its read data waits
     - not allowed by the interface, since the fill waits on the drain
     - Store read port
   * - framing fault or rejected descriptor
     - the code block ends at the framing point or carries no output, and retires in order
     - LLR port, Descriptor
   * - reset in mid-traffic
     - readies and valids fall with the reset, no port takes a transfer in reset
     - Resets
   * - register accesses that meet an event
     - fixed outcome for ``ERROR``, free order for counters
     - Control registers

Within one row the additions to a word are made in the rate-matched order. Between rows the order is free. The result is
the exact sum when no partial sum can saturate, and otherwise lies between the results of the two extreme orders. The
reference model and the testbench check that bound.

Latency
-------

From the edge that takes the last LLR beat to the first cycle with ``dec_valid`` high the budget is 20 cycles. It holds
when the previous code block's output has ended and no two word writes of the block's last three LLR beats fall in
one bank, which the interface note (Latency and throughput) defines exactly. The longest path runs through the last word written to bank 0 or 1, since the drain's
first beat reads that pair. It takes 17 cycles, step by step in the units note (Latency budget).

A row pushes one word a cycle into its staging queue, and a chunk that crosses a jump (the wrap at Ncb or the fillers)
is placed in two cycles. When one placement closes two words, the second is parked and the row goes on placing. A
parked word and a newly closed one leave in order of their word index, so the words that the drain reads first go
first. A filler jump that lands in the word being filled leaves that word open, so a row writes a word
once for each visit, as the condition counts it. The LLR port takes a beat only while no row holds a chunk in its skid
entry or a parked word, so a row that falls behind at an earlier jump holds the port back and not the block's end.
Only the jumps and extra words of the last beats then delay the last word, by up to three cycles, which the 3 cycles
of margin cover. A last word on banks 2 to 7 does not hold the first beat. The front end's end then
sets the pace, and a block of E 1,152 at Qm 1 whose last word is on bank 7 takes 13 cycles.

Outside that case the latency is longer, and the latency run reports it as information only. A short code block behind
a 512-beat drain waits about 430 cycles. Contention on bank 0 or 1 in the last beats adds about two cycles for each
write queued there ahead of the last one, since a bank takes one combine every two cycles.

Throughput
----------

The LLR port takes at most one beat of 16 LLRs per cycle. Each code block of the sustained workload must average at
least 15 LLRs per cycle, counted from the edge that takes its first beat to the edge that takes the first beat of the
next code block. That leaves E/15 - E/16 = E/240 cycles of overhead per code block.

.. list-table::
   :header-rows: 1

   * - E
     - beats
     - cycles at 15 per cycle
     - overhead allowed
   * - 9,216
     - 576
     - 614
     - 38
   * - 25,344
     - 1,584
     - 1,690
     - 105

At full rate the rows close one word per cycle in all, since Qm rows each close a word every Qm beats. Spread over eight
banks, the SRAM ports are loaded as follows.

.. list-table::
   :header-rows: 1

   * - access
     - SRAM slots per bank per cycle
     - derivation
   * - combine read and write-back
     - 0.25
     - 1 word per cycle over 8 banks, two accesses each
   * - drain read
     - 0.25
     - one beat (2 words) per cycle over 8 banks, one slot in four
   * - fill write
     - 0.25
     - as the drain
   * - total
     - 0.75
     -

The table assumes long rows, and shorter circular buffers run slower, since a row loses a cycle at each filler jump and
at each wrap where Ncb is not a multiple of 16, and a short buffer spreads its words over few banks.

The ready phase of the other segment must end within the combine of one code block. The drain of code block n - 1 starts
about 11 cycles after its last beat, which is about when code block n takes its first beat. With E = 9,216 code block n
may take 614 cycles. Segment B then has about 600 cycles for the 512 drain beats at Ncb = 16,384 and the fill that ends
a few cycles behind them. For this reason the throughput figure is stated for E of at least 9,216 and Ncb of at most
16,384.

The hard case is a code block whose rows move in step. When L/16 is a multiple of 8 (E = 9,216 at Qm = 8, or E = 8,448
at Qm = 2 or 6), the row starts lie a multiple of 8 words apart and all eight rows close a word on the same bank in the
same cycle, once every 8 cycles. That bank then owes 16 combine accesses on top of its drain and fill slots. With
combine reads ranked above drain reads the drain stalls under each burst, and the cycle models of the plan gave about
11.5 LLRs per cycle. With the order above they gave at least 15.4 LLRs per cycle at ``STAGE_DEPTH`` 2 to 4. At depth 1 a
row whose only entry waits for the busy bank cannot take the LLRs of its next word, and because a chunk goes to all rows
at once the whole input stalls. Depth 1 stays below 15 in the same models. These figures are estimates from cycle
models, and the workload run measures the chosen depth (planned).

The credit loop between crossbar and bank is about 5 cycles. With ``BANK_CREDITS`` = 4 a bank can take 0.8 requests per
cycle against the 0.5 combine requests per cycle that its port can serve, where two credits would cap it at 0.4.

Clocks
------

``core_clk`` has a period of 0.909 ns. ``cfg_clk`` has 1.818 ns and is ``core_clk`` divided by two outside the block.
The divider's clock-to-output puts the ``cfg_clk`` edge at its port 0 to 50 ps after the coinciding ``core_clk`` edge.
The SDC gives ``cfg_clk`` that window as source latency (early 0, late 50 ps), so that hold at the fast corner is met
for the whole window and not only in the block's own timing.

The two clocks are timed together, with no clock groups, and are listed as related clocks for the crossing check. Data
that crosses between them moves inside a request and acknowledge handshake as timed single-cycle paths and needs no
synchroniser. The only synchronisers on crossings are the reset views described under Resets.

``core_clk`` enters at the east edge and runs unloaded to a root in region C. From the root two branches go west (taps
in R1 and W) and east (taps in R2 and E), and C has its own tap at the root. The branches are matched so that all five
taps arrive within about 20 ps. The planned insertion delay is about 300 ps at SS, and will be taken from the built
tree. SRAM clock pins join their region's register tree. The ``cfg_clk`` tree in region E is balanced to the same
insertion as ``core_clk``, so that the paths between the clocks see the port window and little else.

Sign-off allows the registers on port paths 5% of the period (45 ps) from their mean arrival at every corner. About 840
port register bits sit in region W (``hs_`` and ``dec_``) and about 230 in C (``llr_`` and ``desc_``). The mean lies
near W, and C sees about 840/1,070 of the skew between the two taps.

.. list-table::
   :header-rows: 1

   * - tree
     - W to C tap skew
     - C registers from the mean
     - against 45 ps
   * - one trunk from the east, tapped in turn
     - about 90 ps
     - about 71 ps
     - fails by about 26 ps
   * - feed to a root in C, matched branches
     - about 20 ps
     - about 16 ps
     - 29 ps left for the tree within C

The AXI port registers all lie in region E on ``cfg_clk``, and their tree is local.

Resets
------

``core_rst_n`` resets the datapath and ``cfg_rst_n`` the control port. Both are active low. ``hcb_reset_sync`` gives
each domain two resets.

- ``rst_gate_n`` is asserted by the port without a clock edge and released after two edges. It gates the port handshakes
  only, and every ready and valid falls with the reset.
- ``rst_n`` is asserted and released on clock edges, two edges after the port, through a two-flop synchroniser. It
  resets the functional flops synchronously. No flop that feeds a running domain sees the port's asynchronous edge.

Each domain also sees the other domain's ``rst_n`` through ``hcb_sync``. Because the two clocks are related and timed
together, sign-off times these two views as ordinary paths and does not list them as crossings. Each unit, row and bank
takes ``rst_n`` through a registered copy of its own (``hcb_reset_copy``), so that no reset tree spans the outline. The
control block's copy is also the core reset that the cfg side sees. The AXI readies are low while either reset is seen.
The control registers take the core reset 8 ``core_clk`` cycles after their copy of ``rst_n`` asserts, by which time
the cfg side has closed its readies, and leave it together with that copy. The cfg side sees the release up to 4 edges
later, so its readies open only after the registers have left reset. ``hcb_clock_gate``
ORs its domain's ``rst_n`` into the enable, and a gated flop thus sees the reset edges. With ``test_mode`` both resets
follow the port.

The sequence of a core reset, counted in ``core_clk`` edges after the port falls (t = 0) and after it rises (T), is as
follows.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - port readies and valids low
     - 0 (without an edge)
   * - core ``rst_n`` asserted
     - 2
   * - reset copies of the units and the control block asserted
     - 3
   * - cfg side sees the core reset through two ``cfg_clk`` flops, AXI readies low
     - 7 at most
   * - control registers in reset
     - 11
   * - core ``rst_n`` released
     - T + 2
   * - reset copies and the control-register reset released
     - T + 3
   * - cfg side sees the release, AXI readies may rise from the next ``cfg_clk`` edge
     - T + 7 at most

The control registers are in reset only once ``rst_n`` has been low for more than 8 cycles. The minimum assertion is 16
``core_clk`` cycles (8 ``cfg_clk`` cycles) for either reset with both clocks running. At that length the registers are
held in reset for the last 8 cycles, which leaves the margin for the cfg side and for a handshake in flight between the
clocks. The outcome of each reset alone and of both is given in the HCB interface note under Resets. The demapper,
decoder and store ends of their channels must be reset with ``core_rst_n``, because the block cannot match a half-sent
code block to the next descriptor.

Test
----

The block has full scan with 16 chains, 15 on ``core_clk`` and chain 15 on ``cfg_clk``, stitched by location after
placement and laid again along the clock tree after it is built. Each chain begins and ends at the flop of its domain
nearest its ``scan_in`` and ``scan_out`` ports, so that the port paths stay short and the hop to the rest of a chain in
the west is a register-to-register path with the whole cycle. ASAP7 has no scan flop with an asynchronous reset. All functional flops therefore reset synchronously, and
flops are swapped to SDFH by script. Only the reset synchroniser flops stay off the chains, bypassed by ``test_mode``.
Clock gates are ICG cells whose test enable is ``scan_en``.

With 28,027 flops (run 31), a few hundred of them on ``cfg_clk``, a ``core_clk`` chain is about 1,850 flops long. At
the 10 ns shift period one load then takes about 19 us.

Scan port budgets
~~~~~~~~~~~~~~~~~

In shift mode both clocks run at 10 ns and ``scan_en`` and ``test_mode`` are held at 1. Each ``scan_in`` and ``scan_out``
bit has 4.0 ns of the 10 ns cycle each way, counted from the mean clock arrival at the registers, with bits 0 to 14 on
``core_clk`` and bit 15 on ``cfg_clk``. This is the 40% share that the LLR, descriptor and decoder ports have at speed
(0.36 of 0.909 ns). The tester and the top level keep 4 ns for pads and wiring on each side, and the block has 6 ns, less
setup and uncertainty, from the east edge to the first flop of a chain and from the last flop back to ``scan_out``. Even
a route across the whole outline meets that with a wide margin.

The functional ports get the same 4.0 ns in shift, so that no endpoint is left unconstrained, although the tester ignores
them while it shifts. At speed the scan ports take the datapath ports' 0.36 ns, and in the flow's SDC ``scan_en`` gets
the whole ``core_clk`` cycle, so that every endpoint is constrained. The flow's repairs leave paths from ``scan_en``
out, because both sign-off modes hold it constant, and its tree gets only the electrical repairs. While ``test_mode`` is 1 the reset ports drive the internal resets directly, and each is
bounded to one shift cycle with no hold check.

Floorplan
---------

Outline
~~~~~~~

The outline is 5:1, with the long edges north and south and a neighbour on each long edge. It is fixed at RTL freeze
from the trial netlist's cell area by the arithmetic below. The figures here use the planned 9,500 um\ :sup:`2` of
standard cells.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells
     - 9,500 um\ :sup:`2`
   * - SRAM, 8 x 16.72 x 84 um
     - 11,236 um\ :sup:`2`
   * - instance area
     - 20,736 um\ :sup:`2`
   * - core at 47% starting utilization
     - 44,119 um\ :sup:`2`
   * - die at 5:1, core 2.16 um inside it
     - 482.7 x 96.5 um
   * - core
     - 478.4 x 92.2 um

The SRAM keeps its native orientation. Each one stands across nearly the full core height as a wall 16.72 um wide and
84 um tall. It covers 312 rows of 0.27 um, and its halo of 1.08 um (4 rows) above and below brings that to 320 rows
(86.4 um). We hold the core to at least 88 um, which leaves about three rows above and below the halos for taps and for
wires past the ends of the walls. The core above has 4.2 um of margin over that. If the trial netlist gives a core under
88 um, the height is set by the SRAM and the utilization miss is listed.

SRAM placement and regions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs form four back-to-back pairs with their pins facing outward. The west SRAM of a pair is placed R0, with its
pins on its west edge, and the east one MY. Each bank's logic sits against its own SRAM's pin edge. The pairs split the
core into five open regions from west to east.

A pair with its 1.08 um halo on both sides is 35.6 um wide. The four pairs take 142.4 um and leave 336.0 um of the
478.4 um core to the regions. The regions are sized for equal cell density (about 31%) from the planned cell area of
their units. The split will be redone from the trial netlist's area per module.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - cells (um\ :sup:`2`)
     - width (um)
   * - W
     - segment port, return buffer, ``hs_`` and ``dec_`` port registers, bank 0
     - 2,350
     - 83
   * - R1
     - banks 1 and 2
     - 850
     - 30
   * - C
     - ``llr_`` and ``desc_`` ports, setup, de-interleaver, rows, crossbar, segment manager, banks 3 and 4
     - 4,700
     - 166
   * - R2
     - banks 5 and 6
     - 850
     - 30
   * - E
     - bank 7, control registers, AXI port, ``cfg_clk`` tree
     - 750
     - 27
   * - total
     -
     - 9,500
     - 336

.. list-table::
   :header-rows: 1

   * - SRAM pair
     - banks (pin side)
     - core x (um)
   * - 1
     - 0 (W), 1 (R1)
     - 83.1 to 118.7
   * - 2
     - 2 (R1), 3 (C)
     - 148.8 to 184.4
   * - 3
     - 4 (C), 5 (R2)
     - 350.6 to 386.2
   * - 4
     - 6 (R2), 7 (E)
     - 416.3 to 451.9

Because R1 and R2 are the same width, the crossbar at the middle of C lies about 183 um from both the bank 0 and the
bank 7 pin edges. Any wire over about 200 um has a register at each end, and the crossbar buses have a grant register
and one transport register. The drain from pair {6, 7} to the return buffer in W runs about 410 um and is pipelined on
the way.

Pins
~~~~

Pins are placed by query from a committed pin order. Horizontal edges use M5 and M7, vertical edges M4 and M6.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - place
   * - north
     - ``llr_``, ``desc_``
     - 230
     - over region C
   * - south
     - ``dec_``
     - 276
     - under region W
   * - west
     - ``hs_``
     - 579
     - whole edge
   * - east
     - ``axi_``, clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 144
     - whole edge

The west edge is the densest. Its 92.2 um give about 1,920 M4 and 1,440 M6 tracks, about six per pin.

Routing over the SRAM walls
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM blocks M1 to M4 over its whole area. Horizontal wires cross a wall on M6 alone, since M5 and M7 run vertically.
The ASAP7 M6 pitch is 0.064 um, which gives 1,312 tracks over the 84 um height of a wall. The worst crossing is the pair
beside region C, taken here on its west side. The crossbar bus to a bank has 123 wires (valid, address 8, segment, 96
bits of LLRs, mask 16 and the returned credit). The segment port drives one drain address and one fill address per
cycle, each fanned out to the banks beside a valid and a slot per bank, and the drain returns on one 256-bit bus.

.. list-table::
   :header-rows: 1

   * - wires across the wall west of C
     - tracks
   * - crossbar buses to banks 0, 1 and 2
     - 369
   * - drain data from banks 3 to 7
     - 256
   * - fill data to banks 3 to 7
     - 256
   * - drain and fill requests, return valid and slot
     - about 40
   * - segment manager to segment port (drain, fill and store read commands)
     - about 80
   * - retire counts, flush, error events to region E
     - about 30
   * - clock, resets, scan enables and chains
     - about 10
   * - signals
     - about 1,040 (79%)
   * - power via stacks, 16 rows of 2 tracks
     - 32 (2.4%)
   * - total
     - about 1,070 (82%)

The M5-to-M8 via stacks over a wall each put a landing pad on M6. The stacks of one M8 strap lie on one line across the
wall and take about two M6 tracks. We place stacks under at most 8 M8 straps per rail over a wall, which the SRAM drop
needs (see Power and IR drop), and no more. The other M8 straps pass over the wall without stacks. About 18% of the
tracks then stay free. The rows above and below the halos add about 120 M4 tracks past the wall ends, which we keep as
margin and do not count.

Power grid
~~~~~~~~~~

Standard cells take power from M1 and M2 followpins. Vertical M5 straps connect the followpins and also cover the SRAMs'
M4 power pins. An M8 and M9 mesh spans the block and carries the supply from the block's pins. There are no M6 straps,
to keep M6 for the wall crossings. Signals use M2 to M7, and M8 and M9 carry power only.

Power and IR drop
-----------------

The static drop must stay within 3% of the supply per rail at SS (0.63 V), which is 18.9 mV on VDD and on VSS. The
analysis uses 3 mW per SRAM, which is 4.8 mA per SRAM and 9.5 mA for a pair. The logic's power comes from the power
check on the workload run (planned), and no logic figure is given here.

The SRAM current leaves the mesh through the stacks over its wall. The M5 straps of a rail have a pitch of 4.32 um, with
VDD and VSS 2.16 um apart, so 4 per rail lie over each 16.72 um SRAM and 8 over a pair. The M8 straps of a rail have a
pitch of 10.8 um, so about 8 cross the 84 um wall (84 / 10.8 = 7.8), and a pair has 8 x 8 = 64 stacks per rail. A
single-cut V5, V6 and V7 stack is about 28 ohm with the kit's via resistances (11.8 + 8.2 + 8.2 ohm), and 64 stacks
are about 0.44 ohm and drop about 4.2 mV at 9.5 mA, 22% of the rail's budget. This is an estimate. The ``ir`` check
gives the figure on the routed grid.

The limit applies at this level, measured from the block's own supply pins. When the block sits in the modem top, the
drop of the top-level grid down to those pins adds to the block's own, so the limit is shared out between the levels.
The integration notes say how the split is made.

Timing
------

The tightest cycle is the combine. It starts at the SRAM clock pin and ends at the result register.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - SRAM clock to output, 218 ps typical, 10% derate for a typical-only view
     - 240
   * - valid gate, forwarding mux, 8-bit saturating add
     - 340
   * - 5% late derate on that logic
     - 17
   * - setup of the result register at SS
     - 35
   * - setup uncertainty
     - 27
   * - total
     - 659
   * - left of 909 ps for wire and clock skew
     - 250

The SRAM figure is an estimate. The port budgets are those of the specification, counted from the mean clock arrival at
the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay each way
   * - ``llr_``, ``desc_``, ``dec_``
     - ``core_clk``
     - 360 ps
   * - ``hs_``
     - ``core_clk``
     - 500 ps
   * - ``axi_``
     - ``cfg_clk``
     - 900 ps of 1,818 ps

Uncertainty is 27 ps for setup and 8 ps for hold. Setup is timed at SS and hold at SS and FF, with extracted parasitics
and 5% OCV.

Cells and threshold voltages
----------------------------

The planned size is about 142,000 standard cells with 28,027 flops besides the SRAMs, and run 31 has 144,261 cells and
28,027 flops. The requirements estimate about 50,000 placed instances. The first plan put about 14,000 flops behind
that estimate, a third of them in the banks and a quarter in the rows and crossbar, and counted hold buffers on the
SRAM inputs (about five per pin, 138 input pins per SRAM, about 5,500 in all) and on scan paths. Size derives the
planned figure from the register bits, and Against the estimate gives the causes of the difference. A change of one in
``STAGE_DEPTH`` moves about 1,000 flops (8 rows of 124 bits).

SLVT cells may be at most 28% of all cells. The frozen design may use every stock cell, the xp33 gates and SLVT flops
included, so that the kit update below is a real ECO.

Size
~~~~

The registers of each unit follow from the widths in this note and the HCB units note, and the frozen RTL (2ea4851)
holds exactly those. The synthesis of run 13 (``synth/stat_flat.txt``) has 28,027 flops among 123,374 cells besides
the eight SRAMs, twice the 14,000 flops planned above. The table sets each unit's register bits beside its part of the
synthesized netlist and the cells that the final database of run 18 (``final/hcb.odb``, routed, before the post-route ECO) adds for it. The counts come
from ``flow/cell_classes.tcl``. It takes a unit's synthesis figures from the instance paths of the flat netlist and its
area from the cells' LEF sizes, with the SRAMs left out and the 186 clock gates counted (``stat_flat.txt`` gives
15,520.6 um\ :sup:`2` for the same cells without the clock gates, for which synthesis has no area). An added cell is
given to the unit that most of its loads belong to, and the two tie cells whose loads reach no unit go with the top level.
Placement removes all 8,860 buffers and ties of synthesis, so a unit can end with fewer cells than it was synthesized
with.

.. list-table::
   :header-rows: 1

   * - unit
     - register bits from the architecture
     - flops
     - cells
     - area (um\ :sup:`2`)
     - tree
     - hold
     - repair
     - cells, run 18
   * - ``hcb_llr_in``, ``hcb_desc_in``
     - LLR skid of two beats (2 x 96), descriptor FIFO of two (2 x 101), control (17)
     - 411
     - 1,704
     - 230.5
     - 43
     - 379
     - 289
     - 2,294
   * - ``hcb_setup``
     - two block records (2 x 219), descriptor (101), row starts (8 x 15), divider and checks (267)
     - 926
     - 4,936
     - 574.4
     - 150
     - 47
     - 286
     - 5,094
   * - ``hcb_deint``
     - beat count (21), row parameters (47), tags (2 x 16), lane map and state (17)
     - 117
     - 1,376
     - 129.0
     - 17
     - 2
     - 149
     - 1,276
   * - ``hcb_row`` x8
     - 535 + 12 ``ROW_LANES(r)`` each: staging queue (2 x 124), open word (114), position generator and block
       parameters (109), chunk skid and held LLRs (2 x 6 ``ROW_LANES(r)`` and 18), control (46)
     - 4,784
     - 28,752
     - 3,275.6
     - 789
     - 532
     - 2,599
     - 29,887
   * - ``hcb_xbar``
     - input queues (8 x 2 x 129 and 16), transport registers (8 x 122), arbiters and credits (8 x 11)
     - 3,144
     - 13,040
     - 1,704.5
     - 581
     - 404
     - 2,060
     - 14,924
   * - ``hcb_bank`` x8
     - 1,602 each: valid bits (256), request FIFO (4 x 121), combine stage (106), result register (138), write
       buffer (2 x 137), fill register (137), drain queue (31), drain return register (132), SRAM port and control (44)
     - 12,816
     - 47,076
     - 6,553.9
     - 2,232
     - 2,149
     - 6,813
     - 55,812
   * - ``hcb_seg_mgr``
     - two block records (2 x 207), block table of four entries (162), counters and control (206)
     - 782
     - 3,592
     - 431.2
     - 129
     - 235
     - 222
     - 3,924
   * - ``hcb_seg_port``
     - return buffer (8 x 256), bank return registers (8 x 132), store read skid (2 x 256 and 39), decoder and store
       output registers (2 x 256 and 20), fill bus register (268), control (286)
     - 4,741
     - 21,667
     - 2,505.5
     - 859
     - 787
     - 4,628
     - 26,563
   * - ``hcb_csr``
     - AXI4-Lite channel registers, control and event registers, request and acknowledge between the clocks
     - 270
     - 1,133
     - 149.0
     - 44
     - 405
     - 305
     - 1,798
   * - resets, top level
     - four reset synchronisers (12), 24 reset copies
     - 36
     - 98
     - 15.5
     - 3
     - 3
     - 42
     - 125
   * - clock trunk, taps and balance pads
     -
     -
     -
     -
     -
     -
     -
     - 378
   * - total
     - 28,027
     - 28,027
     - 123,374
     - 15,569.4
     - 4,847
     - 4,943
     - 17,393
     - 142,075

Tree cells are the tree builder's buffers (4,845) and two copies of a clock gate. The tree is built without dummy
loads, where run 17 held 2,207. Repair cells are mostly the electrical repair's buffers on long nets (15,406), then the
port buffers (1,194), timing repair (720), tie cells (58) and the scan-out buffers (15). The die also holds 6,554 taps
and end caps, which are instances but not cells. In run 17 the same table ended at 158,554 cells, with 20,276 hold
cells, because its scan chains hopped between clock branches.

Hold cells
^^^^^^^^^^

Hold repair puts its delay cells along a path, between the gates of the logic. We class each hold cell by the
endpoints that it reaches through logic and by the start points of its logic. A cell that reaches an SRAM input or a
scan input (SI) takes that class. Otherwise a cell whose logic starts at an input port that is timed for hold is a
port-input cell, because such a path launches at the port's reference arrival with no clock-to-output delay. The
window is read from the worst FF hold path to each endpoint. It is the capture clock's lag behind the launch clock
after pessimism removal, plus the 8 ps hold uncertainty. Run 14 is timed on the flow's placement estimate, and runs 17
and 18 on the extracted SPEF of their final stage.

.. list-table::
   :header-rows: 1

   * - endpoints
     - cells, run 14
     - endpoints, run 14
     - window median, run 14 (ps)
     - cells, run 17
     - endpoints, run 17
     - window median, run 17 (ps)
     - cells, run 18
     - endpoints, run 18
     - window median, run 18 (ps)
   * - SRAM inputs
     - 1,884
     - 908
     - 43.4
     - 1,919
     - 912
     - 43.4
     - 1,715
     - 857
     - 42.5
   * - scan hops (SI)
     - 15,776
     - 15,774
     - 23.6
     - 15,937
     - 15,934
     - 24.0
     - 187
     - 186
     - 18.4
   * - from input ports
     - 1,149
     - 1,028
     - 87.7
     - 1,283
     - 1,345
     - 126.7
     - 993
     - 1,062
     - 87.9
   * - to output ports
     - 31
     - 31
     - 58.1
     - 31
     - 31
     - 58.3
     - 31
     - 31
     - 58.0
   * - register to register
     - 587
     - 775
     - 28.5
     - 1,106
     - 1,591
     - 31.0
     - 2,017
     - 2,865
     - 29.3

A flop's clock to output is about 31 ps at FF, and hold repair works to a 10 ps margin, so a register path needs a
hold cell once its window exceeds about 16 ps. One HB4 cell adds about 40 ps at FF. The classes have these causes
(figures of run 14):

- Scan hops. 15,774 of the 28,011 SI pins have one hold cell each. The chains are cut by location, with no regard to
  the tree, and 15,538 of these hops join registers on different branches of one region (median window 23.7 ps).
  Hops within one branch still have a median window of 17.9 ps, because the leaves of a branch spread at FF.
  Since the clock stage lays the chains along the tree (run 18), 187 hold cells remain on scan hops.
- SRAM inputs. The SRAM view asks for 50 ps of hold on every input. The SRAM clock pin hangs on the nearest leaf of
  its region's ungated tree, while its write data comes from registers behind clock gates, and the SRAM clock lags
  theirs (median window 43.4 ps). That takes about two cells a pin on 895 of the 1,024 write-data pins, 12 of the 16
  enables and one address pin, against the five cells on every input pin planned above.
- Input ports. The minimum input delay of 0 counts from the reference register's early arrival (354.8 ps for
  ``core_clk``, 330.5 ps for ``cfg_clk``), while the capturing registers of the segment port lag it by about 80 ps on
  average. ``hs_rd_data``, ``desc_data``, ``llr_data`` and the ``axi_`` write channel account for most of them. The
  remaining hold misses of run 17 are in this class (worst -62.9 ps, ``hs_wr_ready``). The same paths have little
  setup at SS, so the closure rounds make their delay cells, and those of any path with under 50 ps of setup, SLVT and pad them with SLVT cells, which cost 1.65 ps of
  setup at SS for each ps of hold at FF against 1.98 ps in RVT.
- Register to register. 528 of the 775 endpoints take data from another branch of their region (median window
  27.2 ps), 66 from another region (53.9 ps) and 91 from the other clock in ``hcb_csr`` (102.2 ps), whose trees
  start at separate ports and share no path, with 50 ps of late source latency on ``cfg_clk``.

The register-to-register windows agree with the tree's own figures. The latency report of run 14 (``cts/latency.rpt``,
after repair) gives register arrivals at FF from 365.1 to 420.3 ps and region means from 387.6 ps (C) to 408.0 ps
(W), while at SS the region means lie within 645.0 to 660.4 ps. The tree is balanced at SS and leaves that spread at
FF. Extracted wires (run 17) change the SRAM and scan windows by under 1 ps. The global-route repair of run 15 doubled
the register-to-register endpoints.

Against the estimate
^^^^^^^^^^^^^^^^^^^^

The estimate of about 50,000 instances rested on about 14,000 flops, 3.6 instances a flop. Both factors came out
higher, so run 18 has 142,075 cells, 5.1 a flop (run 17 had 158,554, 5.7 a flop).

- Register bits. The estimate left out state that the architecture keeps in flops: 2,048 valid bits, 3,872 bits of
  bank request FIFOs, 2,192 of write buffers, 1,096 of fill registers, 2,112 of drain return registers at both ends of
  the drain wires, the 2,048-bit return buffer, 2,080 bits of crossbar input queues and 1,984 of staging queues. These
  17,432 bits alone exceed the 14,000 planned, and the banks hold 46% of all bits where a third was planned.
- Cells per bit. Synthesis keeps 3.1 logic cells a flop once placement has removed its buffers (86,301 cells), and
  layout adds 1.0 a flop in run 18 (27,561 cells: 4,943 hold, 17,393 repair, 5,225 tree and trunk). Run 17 added 1.6 a
  flop, 0.57 of it on scan hops that crossed clock branches.

The table above, 28,027 register bits and about 142,000 cells, is therefore the planned size from here on.

Kit update ECO
--------------

After sign-off on the stock kit, the kit update bans the xp33 gates in all three Vt and every SLVT flop and latch. The
ICG cells hold a latch, so we treat their SLVT versions as banned as well. The update also raises wire capacitance by
12% on M1 to M3 and by 8% on M4 to M7, with resistance unchanged. Both changes are applied by script at build time.

The ECO works on the routed database of the frozen design and is never a resynthesis, because synthesis results move
with changes that should not matter, such as declaration order or seeds. The frozen RTL and scripts stay as they are. The
banned list is queried from the kit's Liberty at build time: 90 xp33 gates (30 in each Vt), 26 SLVT flops, 6 SLVT latches
and 10 SLVT clock gates. Each banned cell is replaced as follows.

- An SLVT flop, latch or clock gate becomes its LVT twin in the same footprint.
- An xp33 gate whose function the kit keeps at another drive becomes the smallest allowed size of its family and Vt,
  the weaker drive first where two sizes have the same area (NOR2, INV, NAND2, OAI22, O2A1O1I, OAI21, AOI21, AOI22 to
  xp5 or xp67, and NOR3, NAND3, OAI31, AOI31 to x1 or xp67).
- OAI222, AOI222, AOI32, AOI33 and OAI33 become their non-inverting AO or OA twin and an inverter. The frozen design's
  logic comparison takes that as an inverter pair, so these 1,817 gates change no logic.
- A2O1A1I, AOI311, AOI321, OAI311, OAI321 and OAI32 have no twin, and their 2,373 gates are rebuilt as an AND2 or OR2
  ahead of one inverting gate, so that most inputs still pass one stage. Where the inputs are interchangeable, the one
  with the most setup slack takes the AND2 or OR2. The registers that these gates feed change their logic structurally
  in the frozen comparison, and their function rests on the equivalence check.

The table is in the flow, and a check compares each replacement with the banned gate on every input combination in
every Vt.

On run 18's database the ECO swaps 46,667 cells and rebuilds 4,190 gates, and the cell area grows from 54.0% to 55.7%
of the core. The legalizer then moves 22,375 cells, at most 5.8 um. Every cell that keeps its place and is no wider
than before stays locked. Global route on the new capacitance, before any repair, gives -85 ps on functional paths at
SS (the fill-gate enable of bank 6), and the scan hops, which the flow times at speed with ``scan_en`` free, miss by up to
337 ps. The ECO then repairs slew, setup and hold on the extracted wires with the new rules and routes the design again.
A closure round follows, as for the frozen design: the routed ECO is extracted with the new rules, repaired once more on
those wires, and routed again on the repair's guides. The first repair sees the changed nets only on estimated wires,
and in run 20 one crossbar select net that it had buffered reached 585 ps of slew once routed.

The ECO is done when no banned cell remains and every target above holds with the new RC. It has its own sign-off
configuration with the same limits. Two clean rebuilds of the frozen block must give identical instance counts and WNS.

Verification
------------

The specification and an untimed SystemVerilog reference model come before the RTL. The self-checking testbench is
written from the specification by someone other than the RTL's author and uses the model as its scoreboard. It has at
most 12 runs and 40 s of simulation in all. The runs are selected by plusarg.

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``test=workload``
     - back-to-back code blocks (BG1, Zc 384, Ncb 16,384, E 9,216 to 25,344 with the in-step cases, all RVs, Qm 2 to 8,
       ``keep`` and ``flush``), decoder always ready, store answering reads after 32 cycles while it takes writes,
       ``FIGURE llr_per_cycle``
   * - ``test=latency``
     - code blocks without contention, ``FIGURE latency_cycles``, the in-step case as information
   * - ``test=params``
     - every Qm, RV and base graph with fillers, repetition and small Ncb
   * - ``test=large``
     - Ncb above 16,384 in both segments, mixed with smaller code blocks
   * - ``test=errors``
     - every action and descriptor error, framing faults, stale store read data
   * - ``test=dec_stall``
     - back-pressure on the decoder alone
   * - ``test=store_stall``
     - back-pressure on the store write channel alone, and read data held back while writes are taken
   * - ``test=store_order``
     - ``keep`` code blocks that reuse a tag in flight, in-order store with contiguous beats
   * - ``test=axi``
     - register accesses and their collisions
   * - ``test=resets``
     - each reset alone, together and in mid-traffic at the minimum length, in each cycle of a transfer between the
       clocks, and an access in the first cycle after each reset ends

Two Murphi models, run by ``make model``, cover the segment message protocol and the bank read-modify-write pipeline.
Their scope and findings are in the HCB model checks note. Short scripts of our own cover the scan shift through every
chain, a four-state Icarus check that no control output is unknown after reset, the placed-instance count, the Vt
shares, banned cells after the ECO and the two identical rebuilds. Sign-off covers the rest.

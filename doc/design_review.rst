HCB design review
=================

The plan was reviewed against the requirements before design work started. Every finding was shown with a worked case
that fails, and the plan was then fixed. Rows DR-1 to DR-17 are the findings on the plan. Rows SR-1 to SR-4 are cases
found while the interface and unit notes were written. Rows LR-1 and LR-2 are cases that the first layout runs showed,
and they changed the architecture. Rows LR-3 to LR-8 were found during layout closure and changed the flow and the
testbench, rows LR-9 to LR-25 were found in the post-route closure stage and the kit-update ECO, and rows LR-26 to
LR-33 in the first clean rebuilds and the ECO trials of run 32; they changed the flow or stay open with their cause.
Rows RF-1 to RF-5 are faults of the RTL that cases at the ports showed after the layout runs. They changed the RTL and
the documents. All of them were handled in the same way, and the RTL changes of rows RF-1 to RF-3 were reviewed again,
which found the run length of RF-3 and a count in the interface note.

Throughput figures in this table come from small cycle models of the plan's rules and are estimates. The last column
names what exercises each case: bench runs by their plusarg, sign-off checks by their name in ``signoff run``, own
checks by their make target, and flow runs by their number in the implementation run records (runs/). Run 18 is the
first run with the flow changes of rows LR-3 to LR-7, and run 21 the first with those of rows LR-9 to LR-12.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - BG1, Zc 384, Ncb 16,384, E 9,216 at Qm 8. L is 72 words, a multiple of 8, so all eight rows close a word on one
       bank in the same cycle. With combine reads ranked above drain reads the drain stalls under each burst, and the
       code block runs at about 11.5 LLRs per cycle. E 8,448 at Qm 2 or 6 fails the same way.
     - serious
     - Bank port order is a full write buffer's write-back, drain read, fill write, combine read, other write-back. The
       models then give at least 15.4 LLRs per cycle at depths 2 to 4. Depth 1 still fails.
     - ``test=workload`` with the in-step cases, ``goals`` (``bench_llr_per_cycle``)
   * - DR-2
     - ``dec_ready`` falls for 3 cycles while 5 to 8 drain beats are in flight. A two-entry output skid loses beats, and
       limiting issue to its room gives about 5.5 LLRs per cycle.
     - serious
     - An 8-beat return buffer in the segment port. Issue is counted against its free entries, the decoder and the store
       have their own read pointers, and the two words of a beat are realigned there.
     - ``test=dec_stall``, ``test=store_stall``
   * - DR-3
     - A register whose clock gate opens only on its own load starts at 1 in gate simulation from all ones and is still 1
       after reset. Valid bits left at 1 over SRAM words of 0xFF make every value of the first ``flush`` block one low.
     - serious
     - ``hcb_clock_gate`` ORs its domain's synchronous reset into the enable.
     - ``gatesim`` from all ones and random starts, ``make check-reset-x``, ``test=resets`` with an access in the first
       cycle after release
   * - DR-4
     - ``flush``, Qm 2, Ncb 16,384, F 0, E 32,768. L mod (Ncb - F) is 0, so both rows hit each word in consecutive
       cycles. The second read forwards the first result, the valid bit is still clear, and the gate zeroes it. Half the
       LLRs are lost.
     - serious
     - Only the SRAM data is gated, before the forwarding mux. A forwarded value counts as valid.
     - ``test=params`` with this case, ``make model`` (bank model)
   * - DR-5
     - A store with one array port finishes a read burst before it takes writes and holds ``hs_wr_ready`` low. The drain
       stops, the fill may not pass the drain, ``hs_rd_ready`` falls, and both sides wait for ever. The ``keep`` read
       was also issued too late to hide a store latency above about 35 cycles.
     - serious
     - The interface requires independent channels. Setup works two code blocks ahead and the store read is issued
       early. The bench's store answers reads after 32 cycles while it takes writes.
     - ``test=workload``, ``test=store_stall`` with read data held back, ``make model`` (segment model, progress)
   * - DR-6
     - A descriptor with ``flush`` and ``skip`` both set is rejected. The plan took beats for a rejected block that was
       not a valid skip, but the demapper sends none for this one, so the next code block's beats were eaten. E = 0 has
       no beat to frame. An early ``llr_last`` left the retire condition unmet, and the segment never drained.
     - serious
     - A code block carries beats exactly when ``skip`` is clear and E is not zero. Beats are framed by ``llr_first``
       and ``llr_last`` and counted against ceil(E/16). A mismatch sets a sticky error, ends the block at the framing
       point and retires it in order.
     - ``test=errors``, one case each
   * - DR-7
     - ``core_rst_n`` alone in mid-traffic. The readies come from synchronously reset flops, so a beat is taken at the
       first edge and lost. After release the demapper and store carry on with a half-sent code block, which lands on
       the next descriptor and is written back under the wrong tag.
     - serious
     - Port readies and valids are gated directly by the synchroniser output. The neighbours' channel ends are reset
       with ``core_rst_n``. ``hs_rd_tag`` is echoed, and beats with no matching request are dropped and flagged.
     - ``test=resets``, ``test=errors`` with stale store read data
   * - DR-8
     - One ``core_clk`` trunk from the east, tapped in turn. The W tap lands about 90 ps after the C tap at SS. With about
       840 port register bits in W and 230 in C, the C registers lie about 71 ps from the mean against 45 ps.
     - serious
     - An unloaded feed to a root in region C and matched branches to all five taps, within about 20 ps. The
       ``cfg_clk`` tree is balanced to the same insertion.
     - ``clocks``, the tap and ``cfg_clk`` latencies of the clock stage in runs 8, 11 and 14
   * - DR-9
     - An 8,000-bit transport block is one code block with Zc 384 and N 25,344. With TBS_LBRM 1,277,992, Nref is
       1,916,988 and Ncb is 25,344, which the plan rejected. At that TBS_LBRM every BG1 code block at Zc 384 with C up
       to 116 was rejected.
     - serious
     - A code block with Ncb above 16,384 takes both segments as one buffer of 2,048 words and runs without overlap.
     - ``test=large``
   * - DR-10
     - C = 0 and F > K - 2Zc passed the descriptor check, giving a division by zero and a negative filler start.
     - minor
     - Both are rejected.
     - ``test=errors``
   * - DR-11
     - The latency budget assumed an idle output and distinct banks. A short block behind a 512-beat drain waits about 430
       cycles, and E 9,216 at Qm 8 puts all last words on one bank (about 29 cycles).
     - minor
     - The figure is defined with the previous output ended and no bank contention in the block's last beats (RF-1
       states the condition exactly). The in-step case is reported as information.
     - ``test=latency``, ``goals`` (``bench_latency_cycles``)
   * - DR-12
     - Each domain sampled the other's reset without a synchroniser.
     - minor
     - A two-flop synchroniser (``hcb_sync``) in each direction.
     - ``test=resets`` in each cycle of a handshake, ``slack``. The two clocks are related and timed together, so
       ``crossings`` leaves these synchronisers to timing.
   * - DR-13
     - A fill waited for a drain that never happens, in the first ``keep`` block after reset or a ``keep`` block longer
       than the block drained before it.
     - minor
     - A fill write to word w waits until the drain has read w, the drain has ended, or the segment had no drain.
     - ``test=resets`` followed by a ``keep`` block, ``test=params`` and ``test=large`` with mixed Ncb, ``make model``
       (segment model, progress)
   * - DR-14
     - A 5-cycle credit loop with two credits per bank gives 0.4 requests per cycle against the bank's 0.5.
     - minor
     - Request FIFO and credits sized to the loop, 4 per bank.
     - ``test=workload``
   * - DR-15
     - The M6 budget over the SRAM walls left out the M5-to-M8 via stacks, each of which lands on M6.
     - minor
     - Stacks are counted, and limited to 8 rows per rail over a wall (32 tracks, 2.4%), which the SRAM drop needs.
     - overflow and M6 use over the walls at global route in runs 12 and 15, ``ir``
   * - DR-16
     - The named registers add up to about 13,500 flops, and hold buffers on the SRAM inputs add about 5,500 instances,
       so cells are about 9,500 um\ :sup:`2`. At the earlier 7,000 um\ :sup:`2` the core was 88.1 um tall against
       88.0 um needed.
     - minor
     - Figures corrected. The core is held to at least 88 um, and a utilization miss is listed if the trial netlist
       forces it.
     - synthesis figures of run 1, ``size``, ``make check-floorplan``
   * - DR-17
     - The outside divider adds its clock-to-output to ``cfg_clk``, so a core-to-cfg hop with 35 ps of hold slack in the
       block can fail at the top.
     - minor
     - The integration notes state the 0 to 50 ps window, and the SDC gives ``cfg_clk`` that source latency.
     - ``slack`` (hold at FF)
   * - SR-1
     - Code block n is ``flush`` with tag 7 and RV 0, code block n + 1 is ``keep`` with tag 7 and RV 2. The early store
       read for n + 1 returns soft values from before n, so n + 1 is filled with stale data and overwrites n's result.
     - serious
     - A ``keep`` block's read waits until the last store write beat of every earlier block with the same tag has been
       accepted. The store must return accepted writes to later reads.
     - ``test=store_order``, ``make model`` (segment model, fill data)
   * - SR-2
     - ``cfg_rst_n`` falls near the ``cfg_clk`` edge that launches a request. With an asynchronously asserted reset on
       synchronous-reset flops, the request flop and its address and data bits may capture different values, and the
       running core samples them.
     - serious
     - Functional resets are asserted and released on clock edges by a two-flop synchroniser. The asynchronous output
       gates only the port handshakes.
     - ``test=resets``, ``crossings``
   * - SR-3
     - Store read data had tags but no stated order. A ``keep`` block with Ncb 16,384 is followed by a ``keep`` block
       with large Ncb that needs both segments. A store that answers the later request first sends data that cannot be
       taken before the first fill ends, and the first fill waits behind it. The block hangs.
     - serious
     - The interface requires read data in request order with the beats of a request contiguous. The tag is only a
       check.
     - ``test=store_order`` with an in-order store, ``make model`` (segment model, read data in request order)
   * - SR-4
     - The AXI port could take a transfer while the control registers were in core reset, because the cfg side sees the
       core reset two ``cfg_clk`` cycles late.
     - serious
     - The control registers and their handshake take the core reset 8 ``core_clk`` cycles late, after the cfg side has
       closed its readies. The minimum assertion is 16 ``core_clk`` cycles.
     - ``test=resets``
   * - LR-1
     - Global route of the full design (runs 10 and 12). The RTL gave each bank its own 128-bit drain bus and fill bus,
       so about 1,800 wires cross the wall pair between regions W and R1, against the plan's 512 for both. With the
       stock adjustment the channels beside that pair overflowed by 3,463 tracks.
     - serious
     - One shared 256-bit fill bus with a credit per bank (278 wires across that pair in place of 942), and per-layer
       route adjustments. The drain keeps one bus per bank for now, because a shared return needs a slot scheme for
       the pairs' different latencies. This is open.
     - ``walls.rpt`` and the overflow of the global route in run 15, ``routing`` in run 17
   * - LR-2
     - After the clock tree (run 8), ``hs_wr_ready`` reached the enables of the return buffer's output clock gates
       through seven gates, and the gates' clock pins arrive about 110 ps ahead of their registers. Setup failed by
       166 ps.
     - serious
     - Every late ready now selects last between next states computed for both of its values, and no port input
       reaches a clock-gate enable.
     - ``slack`` (setup at SS), ``bench``. No check looks for a port input on a clock-gate enable as such.
   * - LR-3
     - The clock trunk was balanced on estimated wires. In run 17 the five region taps lay within 10 ps after the clock
       tree, 26 ps at global route and 56 ps after extraction, with W the latest. The trunk's W branch was routed for
       124 um from M4 to M6 with about 30 vias over 82 um of HPWL, and extraction gave it 2.5 kOhm and 23 fF against
       1.56 kOhm and 15 fF estimated.
     - serious
     - The clock stage routes the block globally and pads each region to the latest region mean on those parasitics
       (run 18).
     - ``clocks``, the latency reports of the clock stage and of global route in run 18
   * - LR-4
     - The scan chains were stitched by location, so a chain hopped between clock branches up to 100 ps apart. Of the 20,276
       hold cells of run 17, 15,937 sat on shift paths.
     - serious
     - The clock stage lays the chains again along the tree, by region, branch and leaf (run 18).
     - ``make check-scan`` (every chain shifts), the hold-cell count of run 18
   * - LR-5
     - ``test_mode`` was held at 0 by case analysis during electrical repair, so ``buffer_ports`` and ``repair_design``
       passed over its net. In run 16 the port drove eleven loads across the die with 1.75 ns of slew at SS.
     - serious
     - ``test_mode`` is left free during electrical repair at placement and at global route.
     - ``electrical`` in run 18
   * - LR-6
     - On the same RTL, setup read -4.7 ps at global route (run 15) and -129.8 ps after extraction (run 17). The mean
       gap on the 20 worst paths, all in the crossbar, is 102 ps. It is coupling on the data nets, which carry 30% more
       wire capacitance than estimated, and no layer RC setting matches it without making the rest of the block far
       more pessimistic.
     - serious
     - Setup is repaired with a margin of 30 ps at global route, and a post-route ECO stage repairs on extracted
       parasitics (run 18).
     - ``slack`` in run 18
   * - LR-7
     - The tree builder added 2,207 dummy loads (run 14), which serve no function.
     - minor
     - The tree is built without dummy loads, and the branches are balanced by pads (run 18).
     - the cell-class count of ``flow/cell_classes.tcl`` on run 18
   * - LR-8
     - With the first flop of the ``cfg_clk`` port-gate synchroniser stuck at 1, the AXI readies open one ``cfg_clk``
       edge early after a cfg reset alone, and no bench run saw it.
     - minor
     - The testbench requires the readies low at the first five ``cfg_clk`` edges after ``cfg_rst_n`` rises, as the
       Resets section of the HCB interface note states, and offers an access in the first cycle after a cfg reset.
     - ``test=resets``, ``mutants``
   * - LR-9
     - The closure stage repaired setup to +0.7 ps on run 18's extracted wires, and its route session then took every
       wire off and routed globally again. The new guides gave every net a new wire, and sign-off read -69.3 ps
       (run 19).
     - serious
     - The repair session writes its guides, in which the nets that it left alone keep the guides of the route they
       had, and the route session's detailed router follows them (run 21).
     - ``slack``, the counts of the closure round in run 21
   * - LR-10
     - 296 of the 402 hold misses at FF in run 19 were west port input registers short by 20 to 40 ps, with 100 to
       125 ps of setup slack at SS. The hold pad step used one cell, HB4xp67 (131 ps at SS on those nets), and asked
       for 150 ps of setup slack, so it padded none of them.
     - serious
     - Pads are graded: each short data pin gets HB1xp67, and a pad whose pin still misses hold moves up to HB2xp67,
       HB3xp67 and HB4xp67 while setup keeps 20 ps (run 21).
     - ``slack`` (hold), the pad counts of the closure round in run 21
   * - LR-11
     - The clock-leaf repair acted above 80 ps of slew at SS, on the assumption that SS is 1.5 times TT. On the 11
       clock pins over 60 ps at TT in run 19 the slew is set by the wire, and TT read at most 0.96 of SS, so the step
       found none of them.
     - minor
     - The step acts above 60 ps at SS (run 21).
     - ``clocks`` (clock-pin slew at TT)
   * - LR-12
     - The kit-update ECO repaired on estimated wires and routed once. A crossbar select net that it had buffered
       (``head_target[24]``, a BUFx24 to 53 loads) reached 585 ps of slew at its far load once routed, and setup read
       -173.8 ps on the new rules (run 20).
     - serious
     - The ECO is followed by a closure round on its wires extracted with the updated rules (run 21).
     - ``slack`` and ``electrical`` of ``signoff/hcb_eco.toml``
   * - LR-13
     - An incremental detailed route of a repaired design, with the untouched nets' wires kept, stopped in its third
       step with DRT-1231 (a pin without an access point) on scan-enable pins of flops that the repair had not touched
       (run 18's first closure attempt).
     - minor
     - The route session takes every signal wire off and routes the whole design on the kept guides (runs 19 and 21).
     - the closure rounds of runs 19 and 21 (0 router markers)
   * - LR-14
     - A closure round's repair sees the nets that it changes on placement estimates. On run 21's round-2 database the
       worst paths' data nets carried 1.24 times their estimated wire capacitance once routed, the crossbar's longest
       nets up to 2.7 times, and the repair's -10.2 ps became -99.9 ps after the route.
     - serious
     - The repairs estimate changed nets with the signal capacitance scaled by 1.24 (run 26). It did not close the
       gap: the repair saw +0.2 ps and the route read -97.0 ps. The gap stays open; the nets that lose most are the
       long crossbar nets, which a uniform scale does not reach.
     - ``slack``; ``scripts/probe_estimate.tcl`` and the counts of run 26
   * - LR-15
     - A clock leaf buffer of the largest size (BUFx24) on 31 crossbar head registers gave them 103.1 ps of slew at TT
       in run 21's ECO, and the leaf repair had no larger size to take.
     - minor
     - Such a leaf is split in two along its sinks' larger spread (run 26's ECO round split three).
     - ``clocks`` of ``signoff/hcb_eco.toml``
   * - LR-16
     - The west port registers hang on the longest clock trunk, whose delay is mostly wire, while most registers reach
       the mean through region pads and clock gates. The registers are clocked 99 ps before the port budget's reference
       at SS and 75 ps after it at FF (run 21), so ``hs_rd_req_ready`` into ``u_seg_port.requests`` keeps 28 ps of setup
       at SS and misses hold by 18.7 ps at FF, and a pad at the data pin has no room.
     - serious
     - Pads go on the short arc of each late-select mux where its setup slack has room (run 27). The corner spread of
       the trunk itself stays; a trunk with the same share of cells as the other regions would remove it. From run
       38 the closure rounds make the delay cells on input port paths and on paths with under 50 ps of setup SLVT in their footprint and pad hold with
       SLVT delay cells, which cost 1.65 ps of setup at SS for each ps of hold at FF against 1.98 ps for RVT (the
       kit's tables). On run 38's global-route database, timed on placement estimates outside the repository,
       ``hs_rd_data`` into ``u_seg_port.skid_data`` went from +88.3 to +94.7 ps of setup and +1.9 to +5.6 ps of hold
       (bit 128: -24.6 and +44.1 ps) to +67.4 to +73.2 ps and +21.0 to +24.5 ps on the bits probed, with 895 cells
       swapped and 189 SLVT pads; with 89 more on paths short of setup, the worst setup of that view went from -32.6
       to -12.7 ps with hold met. The clock-tree and global-route stages still pad with the resizer's choice.
     - ``slack`` (hold at FF)
   * - LR-17
     - Inside the final stage's session, the worst setup slack after the Vt swaps read -971.6 ps, while the failing
       endpoints (3), the total negative slack (-61.2 ps) and a new session on the saved database (-39.6 ps) agreed
       (run 26). Its cause has not been found.
     - minor
     - The flow's counts and stage summaries take the worst slack from the worst path (``worst_path_slack``), which
       does not keep the timer's cached figure.
     - the final stage of run 26 run again with it: -54.1, -39.6 and -39.6 ps after its three swap rounds
   * - LR-18
     - Each closure round routed the whole repaired design again, and each full route moved the crossbar select nets
       by tens of ps against what the repair had seen (rounds 2 to 4: -10.2, +0.2 and -28.6 ps repaired, -99.9, -97.0
       and -173.3 ps routed).
     - serious
     - Rounds 3 and 4 of the frozen design and both ECO rounds keep the wires of the nets that the repair left alone
       and route only the changed ones (runs 28 to 30: 101 to 381 nets, about 20 minutes a route). A stop on a pin
       without an access point (DRT-1231, once in run 30) unroutes that pin's net and starts again.
     - runs 28 to 30 (0 router markers); ``slack``
   * - LR-19
     - Nets that a kept-wire round routes lie around wires that stay and read 37 to 53 ohm per um (median by length),
       against 17 to 29 for the design's nets routed in full and 32.3 in the estimate; a BUFx24 that the repair gave 53
       crossbar loads on an estimated 172 ps of slew read 465 ps (run 28).
     - serious
     - The electrical repair of a kept-wire round estimates at 1.6 times the signal resistance; the timing repair
       stays at the layer file's value, since at 1.6 the scan-enable nets of resized flops read -143.2 ps (run 29).
       The routed design still reads 49 ps below the repair's view (run 30).
     - ``scripts/probe_routed_rc.py``; runs 28 to 30
   * - LR-20
     - The placement stage's fanout bound (24) lived only in its own session. The closure rounds' electrical repair
       gave 52 crossbar select loads to one BUFx24 (run 29: 298 ps of slew and 98 ps of wire delay at the far load),
       and 31 signal nets of round 6 carried more than 24 loads.
     - serious
     - The closure rounds and the ECO stage set the same bound before their electrical repair (run 30: 31 nets split
       with 63 buffers; after the Vt swaps no slew pin is over the limit in the flow's count).
     - run 30; ``electrical``
   * - LR-21
     - Round 5 split a bank-3 drain leaf along the larger spread of its sinks, and one sink of the near half stood
       79 um from its buffer while the other four stood within 19 um. Its routed wire gave it 73.3 ps of clock slew
       at SS and 70.4 ps at TT (run 30); the leaf repair had no move, size or second split left for it.
     - minor
     - A leaf that was split before hands such a sink to the nearest other leaf on the same input net when that one
       stands at most half as far (33 um here). A last kept-wire round runs the clock-leaf repair alone
       (``CLOSURE_REPAIRS=clock_leaves``), so that no data net moves (run 31: two clock nets routed again, every clock
       pin under 55 ps at TT at sign-off). In the ECO the same move left four drain pins of the rerouted sibling leaf
       at 64.9 to 77.2 ps, and the ``head_mask[23]`` sink has no such sibling; both stay open there.
     - ``clocks``; run 31
   * - LR-22
     - After the final stage's Vt swaps every data gate on the last setup paths was SLVT (run 30: three crossbar
       ``cb_data`` endpoints at -26.8 ps), while the registers of their capture subtree launch paths with 300 ps and
       more to spare.
     - serious
     - The final stage swaps clock buffers in their footprint, so that no wire changes: the capture subtree's buffers
       towards RVT, from the leaf up, and the launch leaf towards SLVT, each kept only if the endpoint gains and the
       registers below keep 30 ps on the paths they launch, the hold target on those they capture and 55 ps of
       clock slew at SS (run 31: -26.8 to +2.0 ps on the worst endpoint with four buffers).
     - ``slack`` (setup); run 31
   * - LR-23
     - The last hold misses at FF are port paths from ``hs_rd_valid`` and ``hs_rd_data`` into the west port
       registers (LR-16), whose gates keep only 0 to 5 ps of setup at SS: the input budgets' window is used up by the
       trunk's spread between corners.
     - serious
     - The final stage swaps gates on the hold paths towards RVT where their setup has room, first together and then
       one at a time, and then the capture leaves towards SLVT; for a pin that still misses hold both may take the
       setup down to 0.2 ps (run 31: from -7.4 ps to +0.6 ps in the final stage, +0.9 ps at sign-off). The cause, the
       trunk, stays.
     - ``slack`` (hold at FF); run 31
   * - LR-24
     - In the final stage, one ``find_timing_paths`` search for thousands of hold paths at the fast scene, after the
       clock-buffer swaps and a new read of the SDC, gave path ends without a path, and the next one stopped the
       session with SIGABRT (run 31, first attempts).
     - minor
     - The hold swaps read the registers' data pins one by one and search each worst path on its own; a path that
       cannot be read is counted in the log. The clock-buffer swaps name their endpoints before the first swap.
     - the final stage of run 31
   * - LR-25
     - With the kit update's wire capacitance, the scan input ``scan_in[0]`` reaches its first flop
       (``u_seg_port.dec_data[65]``) over four BUFx16f wire buffers and a 251 ps slew, and misses setup at SS by 27.9 ps
       in the functional mode, where the scan input keeps its port budget (run 31's ECO). The ECO's closure rounds did
       not mend it.
     - serious
     - The ECO stage builds such a chain again on a straight line (LR-28): +140.2 ps routed, ahead of the closure
       rounds (run 32). From run 38 each chain begins and ends at the flop of its domain nearest its ports, at
       placement and again when the chains are laid along the tree, so that the long hop to the rest of a western
       chain is a register-to-register path with the whole cycle; in run 37 the first flops of chains 3 and 4 lay
       440 to 495 um from their ports and missed setup by up to 65.2 ps in the frozen design. Not yet signed off.
     - ``slack`` of ``signoff/hcb_eco.toml``
   * - LR-26
     - Synthesis wrote a different netlist on each run of one checkout: ``insbuf`` adds its 1,281 alias buffers in an
       order that changes from run to run, and the cell names and cell order that follow it changed with it. The
       first clean rebuild (at 2f617c2) and two more runs of the synthesis script gave three different netlists of
       the same cells, so no two rebuilds could place alike.
     - serious
     - Each alias buffer takes the name of the wire it drives, and the cells are sorted by name before they are
       numbered (``flow/synth.tcl``). Four runs of the changed script wrote identical netlists.
     - ``make synth`` run four times; the clean rebuilds of run 33
   * - LR-27
     - On the first clean rebuild the global-route stage stopped with GRT-0116: the incremental route after the
       repair's 284 buffers ended congested, where the stage's first route had ended with no overflow. The route
       stage routes globally again in full anyway.
     - serious
     - The incremental route may end congested, and the stage then routes the repaired design globally in full, with
       the route stage's settings, and judges it on that route; a design that a full route leaves congested stops
       there as before.
     - the global-route stage of run 33
   * - LR-28
     - repair_design puts the wire buffers of a long net on its Steiner line of that moment, and the clock stage then
       stitches the scan chains again in tree order. ``scan_in[0]`` kept four buffers on the line to its first flop
       at placement, (34.3, 57.5) um, after its chain began at (29.3, 4.6) um: 612 um through them for 530 um between
       the ends, the cause of LR-25.
     - serious
     - The ECO stage builds a chain of single-load wire buffers from an input port or to an output port again on the
       straight line between its ends when it is over 100 um and longer than 1.1 times that line, with segments of
       at most 100 um. Trials on run 31's frozen database (run 32, on global-route parasitics) showed that moving
       every port chain, or building a straight one again with more buffers, made timing worse (27 chains: -103.0 ps
       on 2,717 endpoints against -77.8 ps on 1,154 without the step), so the rule is kept to detours. It took three
       chains there, and the ECO read -75.4 ps on 1,045 endpoints: ``scan_in[0]`` to ``dec_data[65]`` went from
       +32.4 to +111.8 ps and ``scan_in[6]`` to ``fe_blk[111]`` from +98.3 to +135.1 ps, while ``scan_in[4]`` to
       ``fill_data[47]`` fell from +129.7 to +39.1 ps. Routed and extracted with the updated rules (run 32, ECO stage
       only), ``scan_in[0]`` reads +140.2 ps (run 31's ECO: -25.8 ps at sign-off), ``scan_in[6]`` +95.2 ps and
       ``scan_in[4]`` -12.3 ps ahead of the closure rounds' repairs.
     - ``slack`` of ``signoff/hcb_eco.toml``
   * - LR-29
     - A clock-leaf driver moved to the median of its sinks can strand one of them: in run 31's ECO a split crossbar head
       leaf stood at the median of three sinks, two within 5 um and ``u_xbar.head_mask[23]_reg`` 65.6 um away, which
       read 115.2 ps at TT. Later rounds of the leaf repair also read the slews of the first, since a moved cell keeps
       its net's extracted wire in the timer (a probe read 118.2 ps before and after the move), so a driver that a
       move has mended can be split in the next round.
     - minor
     - The leaf repair moves a driver to the centre of its sinks' bounding box, which the farthest sink sets (the
       same leaf: about 33 um to each). Since the timer cannot judge a move, a driver now moves up a size first and
       is moved only at the largest size (run 34; LR-33). The later rounds' stale view stays open: the resizer's
       single-net estimate stopped the session with SIGSEGV when called from the script.
     - ``clocks``; the closure rounds of runs 33 and 34
   * - LR-30
     - Two GDS files written from one final DEF two seconds apart differed in 2,344 bytes: KLayout's writer puts the
       time of writing into the library and cell headers, so two rebuilds could never compare equal through GDS byte
       for byte. ``strmcmp`` found the two files' geometry identical.
     - minor
     - The stream script writes no time stamps (``gds2_write_timestamps`` off); two writes of run 31's final DEF then
       gave identical bytes. ``scripts/compare_builds.sh`` (``make compare-builds``) compares two rebuilds stage by
       stage, the GDS byte for byte and, should the bytes differ, by geometry, and the final figures; on runs 30 and
       31 (``make compare-builds-fault``) it fails on five files and two figures.
     - ``make compare-builds``; the clean rebuilds of run 33
   * - LR-31
     - Run 33's route stage ended with one router marker, an M1 spacing of 17 nm at (315.13, 86.19) um between nets
       ``_049846_`` and ``_050579_``, and closure round 1, which routes the whole repaired design again, ended after
       3,634 s with the same marker at the same place and stopped. The two nets are the outputs of
       ``g_row[1].u_row.g3072`` (MAJIxp5) and ``g_row[1].u_row.g2076`` (NAND5xp2), which abut in one row: the
       MAJIxp5's output pin ends 17 nm from its right edge, and the router's access to the NAND5xp2's output
       beside it comes within the spacing, in every step of both routes.
     - serious
     - The repair session of a closure round reads the router report of its start's route, and parts each pair of
       abutting cells whose two nets a marker names by two sites, moving the cell with free sites on its far side
       (``part_marked_cells``, ``flow/eco_procs.tcl``); other markers are reported and left to the route, and an
       unread or missing report stops the session. On the route stage's database it moved ``g3072`` two sites left
       into the filler gap; a report with a garbled marker and a missing report both stopped the procedure.
       Where neither cell has two free sites on its far side, the cells on one side are pushed along the row to the
       nearest gap, on the side with fewer cells to move and at most 40 (from run 38): in run 37 the pair
       ``g_row[4].u_row.g2877`` and ``g1671`` stood in a full stretch of row and kept its marker through five rounds.
     - closure round 1 of run 33
   * - LR-32
     - A kept-wire route stops on pins without an access point (DRT-1231) only when a later step rips up the pin's
       net: run 33's round 2 named two pins 26 minutes into its route, in its third step, and the recipe took only
       the first into its next attempt. All four pins that the round's attempts named belong to nets whose wires the
       round kept, beside cells that it added or moved.
     - minor
     - Each attempt takes every pin that the router names, and a route started again on the same repair takes up
       the pins of its earlier attempts (``mk/closure.mk``); round 2 routed on its fourth attempt. From run 34 a
       kept-wire round also takes the wires off the signal nets of every cell that abuts a changed cell in its row
       (clock pins apart), since each named pin's net routed once it had lost its wire ahead of the route. That did
       not prevent run 34's round 1 from stopping 46 minutes in on ``g_row[4].u_row.g_stage[1].entry[92]_reg/D``,
       a pin that run 33's rounds 2 and 3 had named on the same placement and whose cell no round had changed, so
       each round now also unroutes ahead of its route the pins that the earlier rounds of its chain named. The
       router's rule, a kept net's pin without an access point once a later step rips the net up, stays open.
       The router stores one access point on every standard-cell pin (a probe over 513,748 pins of kept nets),
       so the stops cannot be foreseen from them. Seven of the eight pins named on the clean chain are
       scan-enable pins, on the tree that the repairs rebuild in every round (LR-33).
     - closure round 2 of run 33; the closure rounds of run 34
   * - LR-33
     - On the clean chain of run 33 the closure rounds lose far more between the repair's view and the routed
       design than on the hand-built chain (about 49 ps in runs 28 to 30): round 1 -32.8 ps in the repair and
       -214.8 ps routed, round 2 -39.7 and -179.7 ps. The worst paths show crossbar select trees of the electrical
       repair whose routed nets are much heavier than estimated (``fanout58902``, BUFx2 to 15 pins over 60 by 32 um,
       67 fF and 225 ps of wire), and hold buffers that round 2 added, against round 1's hold misses behind a moved
       clock leaf, on paths whose setup the route then took (an HB4xp67 of 104.5 ps).
     - serious
     - Open. Three changes go into run 34, which starts the rounds again from the route stage: round 1 keeps the
       wires of the nets that its repair leaves alone, as rounds 2 to 5 do, in place of a full route; hold cells go
       only where setup keeps 50 ps in the repair's view (``-setup_margin`` of the hold repair and the pads'
       reserve, 0 and 20 ps before); and a clock leaf moves up a size before it is moved, since the timer keeps a
       moved cell's extracted wires and saw no change in round 1's hold (-30.2 ps) where the route read -93.0 ps.
       Not run: a bound on the spread of the electrical repair's buffer trees, and estimates of changed nets
       nearer the routed resistance. A probe that sorts the failing endpoints by start and end (run 34) shows that
       most of the rounds' failing setup endpoints, 2,554 of 2,833 on the route stage's wires, start at
       ``scan_en``, which sign-off never times (both modes hold it constant) and the flow leaves free with a whole
       cycle. The repairs nevertheless rebuild that tree in every round. The sign-off-relevant setup misses are
       the crossbar's ``cb_data`` endpoints (244 at -120.2 ps there). From run 35 every repair of the flow leaves paths
       from ``scan_en`` out (a false path that the flow scripts add where they read the SDC: it is a directive to the
       repairs, not a constraint, and in the SDC it would match no path of either sign-off mode). Run 35's first clock-tree repair
       had faced 12,113 failing endpoints with the port free, the worst on ICG SE pins. Routed in run 35, closure
       rounds 1 and 2 read -27.8 and -9.9 ps in the repair and -400.7 and -265.2 ps routed. The cause read there is
       the kept-wire route in the centre region (x = 300 to 400 um, the crossbar and the rows, where the global-route
       stage's guides use M2 to a mean of 0.90 and 0.78 of its tracks in the two 50 um columns, against 0.41 to 0.73
       outside x = 250 to 400 um, and M3 to 0.95 and 0.90, ``demand.txt`` of ``flow/congestion.tcl``): nets that the repair made or changed there
       are routed four to ten times the length of their pin box (115 nets over four times in round 1, 95 in round 2,
       ``scripts/probe_detour.py``), so a weak gate that the repair gave a buffer 7 um away drives 13.5 fF, and a
       split clock leaf's new net 45.8 fF. No estimate of the repair foresees that. The hold pads worsen hold in the
       repair's view because a branch pad on a shared port-tree net moves that net from its extracted wire to a faster
       estimate, which speeds every sibling branch without a pad (round 2: 75 ``u_seg_port`` endpoints from
       ``hs_wr_ready``, 25 to 27 ps each). Not run: a lower cell density or placement padding in the centre region, so
       that changed nets find room beside the kept wires, and pads only on nets that the repair already changed.
     - the closure rounds of runs 33 and 34
   * - RF-1
     - Latency above 20 cycles without bank contention. BG2, Zc 9, E 94, Qm 1, RV 3, TBS_LBRM 482, C 3, F 21 (Ncb 241,
       k0 207): the row wraps at Ncb and jumps the fillers in its last four beats and closes its last words up to three
       cycles late, because a chunk across a jump takes two cycles and a row pushes one word a cycle. The drain
       started only after the segment's last write-back, so ``dec_valid`` rose 23 cycles after the last beat (21
       for BG2, Zc 14, E 384, RV 2, Ncb 700, F 112). The bound's condition, "the rows' last words in different
       banks", was also not the requirements' "without bank contention".
     - serious
     - The drain starts at ``fe_done``. Pushes less write-backs are counted per segment and bank, and a drain beat
       waits until both banks of its pair are clear (latched for the rest of the drain). The first beat then waits
       for banks 0 and 1 alone, 17 cycles on the longest path. The condition is restated over the block's last
       three beats in the interface note. The two blocks give 18 and 20 cycles, the in-step case 13.
     - ``test=latency`` (cases A and B, a sweep of 20 short blocks, ``FIGURE latency_cycles``); ``make model``
       (decision 14, ``tests/cases/model_drain_before_write.txt``)
   * - RF-2
     - BG1, Zc 16, E 480, Qm 1, Ncb 1,056, 30 beats without ``llr_last`` and no later beat: the front end waited in
       its tail state for a beat with ``llr_first`` or ``llr_last`` before it ended the block, so no output, no
       ``ERROR.FRAMING`` and no retirement came for 2,000 cycles.
     - serious
     - The block ends at beat ceil(E/16). The drop of later beats runs on its own (``overrun`` in ``hcb_deint``)
       up to and including the next beat with ``llr_last``, or until a beat with ``llr_first``.
     - ``test=errors``
   * - RF-3
     - A flush block of E 9,216 (Qm 8, Ncb 16,384), three ``skip`` descriptors, then two more such blocks: 8.18 LLRs
       per cycle for the first block (6.48 with eight skips). Every block, skips included, held one of four queue
       entries until it retired in order, so the third skip waited for the draining block and the next block for
       the combining one. Once that was mended, the setup's 98 cycles for each skip limited runs to about six.
     - serious
     - A block without beats that arrives behind a queue entry is counted in that entry's trailing run and
       retires after it, one a cycle. Descriptors without beats take a one-cycle lane in the setup, with the Ncb
       bounds checked as products. 254 skips (C - 1) and 300 rejected descriptors without beats between two such
       blocks both give 15.89. The review of the change found that runs of 8 bits overflowed into queue entries,
       so that two gaps of 256 in a row gave the block between them 11.53. Runs now hold 1,023, and gaps of up to
       480 give 15.89, where the descriptor port's own rate takes over (15.41 at 500).
     - ``test=skips``
   * - RF-4
     - After a beat with ``llr_first`` inside an open block, which the LLR port register may take ahead of its
       descriptor, the port stayed ready and took the next block's second beat too, before its descriptor.
     - minor
     - The port takes no further beat until the early block has opened.
     - ``test=errors`` (40 dropped beats, then the next block's first beat ahead of its descriptor)
   * - RF-5
     - Latency above 20 cycles without bank contention when a row meets the wrap and the fillers in its last four
       beats. BG1, Zc 9, E 97, Qm 1, RV 2, TBS_LBRM 7,448, C 57, F 19 (Ncb 196, k0 90): 21 cycles. BG2, Zc 3, E 112,
       RV 0, TBS_LBRM 10,444, C 241, F 14 (Ncb 65): 22 cycles. A placement that closed two words at a jump held the
       second for a cycle with nothing placed, a filler jump inside one word wrote that word twice, and the port's
       second entry and the row's skid let the port take the last beat while a row was behind.
     - serious
     - The second word is parked in a register of its own while the row goes on placing, the lower of a parked and a
       newly closed word is pushed first, a filler jump inside one word leaves it open, and the port takes a beat
       only while no row holds a skid entry or a parked word. The cases give 19 and 18 cycles, and a block whose last
       beat closes five words at two jumps (BG1, Zc 11, E 90, RV 1, Ncb 225, F 153) gives 20 (run 36 record).
     - ``test=latency`` (cases C to F, ``FIGURE latency_cycles``)

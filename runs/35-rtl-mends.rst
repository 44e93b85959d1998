Run 35: the flow on the mended RTL
==================================

Four faults at the ports were mended in the RTL after run 31 (design review rows RF-1 to RF-4): the drain now starts
at ``fe_done`` and waits per bank pair, a block without ``llr_last`` ends at beat ceil(E/16), descriptors without beats
retire in runs and take a one-cycle lane in the setup, and the LLR port takes no second beat ahead of its descriptor.
Every frozen stage's inputs changed, so run 35 runs the whole flow from a clean checkout with an empty build folder
(``make groute``, then the later stages). Its closure rounds are run 34's. It started at 19:41 at b509133. The
clock-tree stage then showed what the paths from ``scan_en`` cost (below), and it was started again at 20:50 at
d254393, with those paths false in the flow's SDC, from the floorplan (synthesis kept by its content stamp). CI failed
on that SDC (below), and the run was started a third time at 21:24 at 3f1a59f, where the flow scripts add the false
path as they read the SDC; ``flow/setup.tcl`` is an input of synthesis, so it started from there.

Two earlier starts, at c8579f2 and at e5d7fa7, were stopped in global placement when later RTL mends landed. A
routability-driven global placement was tried beside the second (``-routability_driven`` on a branch, not merged),
against the crossbar's congested centre of runs 33 and 34. Its estimate saw little to relieve: the weighted routing
congestion went from 1.0325 to 1.0278 over six iterations, it inflated 20.5 um2 (0.17%) of cell area, and it ended
with "could not reach target". It was stopped with the second start and not judged at global route.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - end
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - cells
   * - synthesis
     - 19:41
     - 19:46
     -
     -
     -
     - 128,133
   * - floorplan and global placement
     - 19:46
     - 20:08
     -
     -
     -
     -
   * - placement (start at b509133)
     - 20:08
     - 20:20
     - -26.7
     - -0.69
     - -37.0 (before hold repair)
     - 136,514
   * - synthesis (start at 3f1a59f)
     - 21:24
     - 21:29
     -
     -
     -
     - 128,133
   * - floorplan, global placement, placement
     - 21:29
     - 22:13
     - -17.4
     - -0.97
     - -37.0 (before hold repair)
     - 136,441
   * - clock tree
     - 22:13
     - 22:54
     - -49.1
     - -3.07
     - -6.4
     - 147,059
   * - global route (started again at ecea72e)
     - 00:40 (28 Dec)
     - 02:13
     - -62.9
     - -0.46
     - -28.7
     - 149,297
   * - route
     - 02:13
     - 04:16
     -
     -
     -
     - 0 router markers

The placement row is that of the start at b509133. At d254393 and at 3f1a59f, with paths from ``scan_en`` false in
the SDC and in the flow scripts, placement read the same: -17.4 ps, -0.97 ns, -37.0 ps of hold before its repair and
136,441 cells. Synthesis at 3f1a59f wrote the same cell count as at b509133 (128,133). Its worst paths were the crossbar's, as in runs 33 and 34
(``u_xbar.head_target[11]`` to ``u_xbar.cb_data[352]``, -26.7 ps); no path of the mended logic was among the worst.

Paths from ``scan_en``
----------------------

The clock-tree stage of the start at b509133 began its timing repair on the built tree with::

    [INFO RSZ-0099] Repairing 12113 out of 12113 (100.00%) violating endpoints...
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -277.442 |   -66767.9 |  -451548.9 |  12113 | u_seg_port.g_return\[3\].u_high_gate.u_icg/SE

Its summary read -277.4 ps of setup and -86.6 ps of hold before that repair. The flow's SDC gave ``scan_en`` the
whole ``core_clk`` cycle from the port, and the scan-enable tree reaches every scan flop and every clock gate, so its
paths failed by the thousand once the clocks were propagated. Both sign-off modes hold ``scan_en`` constant, so
none of these paths is timed at sign-off, and in runs 33 and 34 the same paths held most of the failing endpoints
after the route and were rebuilt by every closure round (LR-33). The start at b509133 was stopped in that repair at
20:50.

At d254393 the flow's SDC made paths from the ``scan_en`` port false. CI failed on it in two checks::

    FAIL  constrained    Warning: There is 1 input port missing set_input_delay.;   scan_en; Warning: There are 28613 unconstrained endpoints.;   g_bank[0].u_bank.access_buffer[0]_reg/SE; ...
    FAIL  budgets        1 ports without a delay: scan_en
    FAIL  exceptions   2 of 3 items passed, 237 s
            fail paths: 1 of 14 exceptions match no path in any mode: set_false_path at constraints/hcb_flow.sdc:44

The checks are right about the SDC: as a constraint the exception matches no path of either sign-off mode. It is a
directive to the repairs, so from 3f1a59f the SDC keeps the port's budget and every flow script adds the false path
where it reads the SDC (``read_constraints`` in ``flow/setup.tcl``). The scan hops into SI pins stay timed and
hold-repaired, and the tree keeps the electrical repairs.

At 3f1a59f the clock-tree stage began its timing repair on 2,209 failing endpoints in place of 12,113, the worst
now a row's clock-gate enable::

    [INFO RSZ-0099] Repairing 2209 out of 2209 (100.00%) violating endpoints...
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -194.559 |   -73493.2 |   -70128.1 |   2209 | g_row\[3\].u_row.g_stage\[1\].u_entry_gate.u_icg/ENA
        final |      81 |    1301 |      282 |      0 |   107 |    +0.1% |  -52.290 |   -34597.9 |     -155.2 |      4 | g_bank\[0\].u_bank.g_entry\[0\].stored_data\[38\]_reg/SI

The stage ended at -49.1 ps of setup and -6.4 ps of hold (run 33 on RTL 2ea4851: -33.9 and -12.0 ps). Its worst
paths are port paths of the control port (``axi_wvalid`` into ``u_csr.request_wdata[9]``, -49.1 ps) and a scan
input (``scan_in[3]``, -41.5 ps).

The global-route stage started at 22:54. Its first global route ended without overflow (0 on every layer, 29.35% of
the resources used, M6 over the SRAM walls at 31.0 to 60.1% of its tracks) and read -79.8 ps of setup and -33.4 ps of
hold (run 33's first route: -83.2 and -2.9 ps). Its electrical repair inserted 1,119 buffers in 585 nets, and its
setup repair began at -80.3 ps over 3,599 endpoints, the worst the crossbar's ``u_xbar.cb_data[241]``::

           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -80.269 |   -49700.6 |   -35671.1 |   3599 | u_xbar.cb_data\[241\]_reg/D
        final |      42 |    2273 |      465 |      8 |   230 |    +0.1% |   -4.050 |   -35712.7 |       -4.0 |    445 | u_seg_port.dec_data\[80\]_reg/SI

It ended at -4.1 ps on 445 endpoints at 23:58, and the hold repair then began at -73.3 ps over 1,558 endpoints
(``u_seg_port.skid_data[224]``). The run was stopped in that repair for the end of the session. The global-route
stage, with its incremental and full routes after the repairs, has not ended, so its figures are not in the runs
table.

The stage started again on 28 December at 00:40, at ecea72e (which changes no flow input, so the content stamps
kept every earlier stage), and ended at 02:13. Its setup repair ended where the stopped one had, at -4.1 ps on 445
endpoints (``u_seg_port.dec_data[80]_reg/SI``), so the repair repeats at its fixed thread count. The hold repair
took the estimate from -73.3 ps over 1,558 endpoints to -41.3 ps; it could not repair every endpoint within its
margin (RSZ-0064), in part because hold cells go only where setup keeps its margin. After the full global route
that follows the repair, with no overflow on any layer, the stage read -62.9 ps of setup (TNS -0.46 ns) and
-28.7 ps of hold. The worst setup paths there are:

- ``scan_in[0]`` into ``u_seg_port.dec_data[80]_reg/SI`` (-62.9 ps), a scan port path that the shift mode times;
- ``u_seg_mgr.bank_clear[2]`` into ``u_seg_port.buffer[32..35]`` (-55.7 to -44.6 ps). This path is new with the
  drain gate: the flag crosses from the segment manager to the segment port through two wire buffers (about
  110 ps of wire and buffer delay at SS) and then 13 gates of the port's beat select.

No crossbar path is among the five worst. The worst hold paths are port paths into ``u_seg_port`` (``hs_wr_ready``
and ``hs_rd_req_ready``, -28.7 to -27.0 ps). The global-route gate of the route stage is -100 ps, so the route
stage started at 02:13.

The route stage routed the design from its DEF in 2 hours 3 minutes at 14 threads, the router's peak 40.6 GB.
Its first step left 68,245 violations, and then 20,117, 961, 157 and 53; the 8th step (stubborn tiles) reached 0,
and the route ended with no marker (an empty ``drc.rpt``). It laid 1,638,364 um of wire: 437 mm on M4, 431 mm on
M3, 367 mm on M6, 260 mm on M2, 137 mm on M5 and 8 mm on M7. The stage writes no timing: closure round 1 reads
the route stage's design once extracted, before its repair. ``make signoff`` went on from the route stage at
04:16, into closure round 1's extraction.

Closure round 1
---------------

Round 1 extracted the route stage's design (04:16 to 04:20) and read it before any repair (``counts.rpt``)::

    routed                 instances  155747  slew_pins   658  setup_endpoints   331  hold_endpoints   194  setup_wns_ps   -84.6  hold_wns_ps  -36.6

Run 33's route stage read -120.2 ps on 2,833 setup endpoints and -30.2 ps on 530 hold endpoints, 2,554 of the
setup endpoints on ``scan_en`` paths. A probe on the route stage's database and this SPEF
(a scratch script outside the tree: each failing endpoint's worst path, grouped by the endpoint's unit) sorted the
failing endpoints:

.. list-table::
   :header-rows: 1

   * - check
     - endpoints
     - count
     - worst (ps)
   * - setup, SS
     - ``u_xbar`` data pins (``cb_data``)
     - 304
     - -84.6
   * - setup, SS
     - ``u_seg_port`` data pins
     - 13
     - -29.9
   * - setup, SS
     - SRAM write-data pins (``g_bank[2]``)
     - 2
     - -24.3
   * - setup, SS
     - ``g_row`` data pins
     - 10
     - -14.1
   * - setup, SS
     - ``scan_out`` ports
     - 2
     - -39.3
   * - hold, FF
     - ``u_seg_port`` data pins, from ``hs_wr_ready``
     - 187
     - -36.6
   * - hold, FF
     - ``g_bank`` data pins
     - 8
     - -5.6

The crossbar is again the main setup class, and the store's port paths into ``u_seg_port`` the main hold class.
The ``scan_out`` ports are timed at speed only by the flow's SDC; sign-off times the chains in its shift mode at
100 MHz.

Round 1's repair (04:20 to 04:45) read::

    clock_regions          instances  155750  slew_pins   658  setup_endpoints   426  hold_endpoints   148  setup_wns_ps   -84.9  hold_wns_ps  -33.5
    clock_leaves           instances  155750  slew_pins   658  setup_endpoints   426  hold_endpoints   148  setup_wns_ps   -84.9  hold_wns_ps  -33.5
    gate_skew              instances  155758  slew_pins   658  setup_endpoints   293  hold_endpoints   149  setup_wns_ps   -84.9  hold_wns_ps  -33.5
    repair_design          instances  156283  slew_pins     0  setup_endpoints   410  hold_endpoints   149  setup_wns_ps   -94.4  hold_wns_ps  -33.5
    repair_setup           instances  156296  slew_pins     0  setup_endpoints     1  hold_endpoints   237  setup_wns_ps   -27.8  hold_wns_ps  -32.2
    repair_hold            instances  156718  slew_pins     0  setup_endpoints    25  hold_endpoints   232  setup_wns_ps   -27.8  hold_wns_ps  -32.2
    hold_pads              instances  156889  slew_pins     0  setup_endpoints     1  hold_endpoints   254  setup_wns_ps   -27.8  hold_wns_ps  -43.7

In the repair's view one setup endpoint fails, the ``scan_out[1]`` port at speed (-27.8 ps); no crossbar endpoint
does. The clock-leaf repair moved 21 leaf drivers, among them three of the crossbar's (a bank-7 and a bank-5
transport leaf, 50 and 16 um). Hold read worse after the graded pads than before them (-43.7 against -32.2 ps, 254
endpoints against 232): 106 data pins and 65 branch pins were padded, 395 data pins found no branch pin with setup
room, and 179 of 460 pins without setup room still miss hold. That the pads step worsens the worst hold slack is
not explained yet. The kept-wire route started at 04:46.


The build folder was lost with the machine before that route ended, so round 1's routed figures were never read.

Second start from an empty build folder
---------------------------------------

On 28 December the run started again at 06:15 from an empty build folder, at ecea72e (flow and RTL as above),
with ``make signoff``. Each stage so far wrote the figures of the first start to the last digit:

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - end
     - figures
   * - synthesis
     - 06:15
     - 06:21
     - 128,133 cells, 27,023.1 um2 (synthesis estimate)
   * - floorplan, global placement, placement
     - 06:21
     - 06:57
     - -17.4 ps, -0.97 ns, -37.0 ps of hold before its repair, 136,441 cells
   * - clock tree
     - 06:57
     - 07:40
     - -49.1 ps, -3.07 ns, -6.4 ps of hold, 147,059 cells
   * - global route
     - 07:41
     - 09:12
     - electrical repair 1,119 buffers in 585 nets; setup repair from -80.269 ps over 3,599 endpoints; after the
       full route -62.9 ps, -0.46 ns, -28.7 ps of hold, 149,297 cells, 21,875.6 um2

The route stage ran from 09:16 to 11:17: 68,245 violations after its first step, no marker at its end (an empty
``drc.rpt``), 1,638,364 um of wire and a peak of 40.6 GB, as in the first start. Closure round 1's extraction
(11:17 to 11:21) and repair (11:21 to 11:43) wrote the same ``counts.rpt`` line for line as the first start
(``routed`` -84.6 ps on 331 setup endpoints and -36.6 ps on 194 hold endpoints; ``hold_pads`` -27.8 and -43.7 ps).
The whole chain from an empty build folder on a new machine thus repeats at its fixed thread counts through round
1's repair. Round 1's kept-wire route started at 11:44 and was stopped for the end of the session; its routed
figures have still not been read.

``35-clock-tree-layout.png`` is the clock-tree stage's picture of the placed cells by unit, as ``flow/picture.py``
writes it in that stage (SRAMs in dark blue, the crossbar and the rows in the centre region).

Closure round 1, routed
-----------------------

The build folder of the second start survived into the next session, and round 1's kept-wire route had ended
there. It stopped twice on a pin without an access point (DRT-1231, LR-32), at 12:39 on
``u_seg_port.g_return[4].low_word[110]_reg/SE`` and at 13:30 on ``g_row[4].u_row.g_stage[0].entry[5]_reg/SE``;
each time the make recipe named the pin in ``unroute.txt`` and started the route again with that net unrouted.
The third attempt (13:30 to 14:22, 14 threads, peak 40.4 GB) routed 2,635 nets around 149,259 kept wires and
ended with no marker (an empty ``drc.rpt``), 1,668,741 um of wire in all (M5 151.8 mm and M7 21.6 mm, against
137 mm and 8 mm after the route stage). The closure stage then read, on the round's own extraction
(``summary.rpt`` and ``counts.rpt``)::

    closure                instances 1070292  slew_pins   317  setup_endpoints   577  hold_endpoints   136  setup_wns_ps  -400.7  hold_wns_ps  -43.1

Setup -400.7 ps and -43.65 ns in all, hold -43.1 ps and -0.60 ns at FF, 317 pins over their slew limit. The repair
had read -27.8 ps on its estimates, so the route took 373 ps from the worst path, where the route stage's wires
had read -84.6 ps before the repair.

The worst paths (``timing.rpt``) end at ``g_row[4].u_row.hold_llr`` and at crossbar ``cb_data`` pins, and each
runs through a net that the repair had made short: on the worst, ``g_row[4].u_row.g2459`` (O2A1O1Ixp33) drives a
wire buffer that the electrical repair placed 7.3 um from it, and that net reads 13.5 fF, 495.6 ps of slew and
267 ps of delay. Its routed wire (the round's database, read by a scratch script in OpenROAD's Python) is 7.8 um on M2 beside the
two pins and about 110 um more on M4 to M7, up to 26 um north of the pins and back; the nets of the next two
paths (``g2461`` to its buffer, 10.1 um apart, and the crossbar's ``g2277`` to its buffer, 9.2 um apart) are laid
alike. ``scripts/probe_detour.py`` (committed with this record) compares each routed net of the round's end with
the route stage's database:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - routed (um)
     - pin boxes (um)
     - ratio
     - over 2 / 4 / 8 times the box
   * - kept their wires
     - 142,114
     - 1,308,056
     - 1,182,228
     - 1.11
     - 855 / 0 / 0
   * - routed again (new, other pin count or other length)
     - 9,780
     - 363,025
     - 263,554
     - 1.38
     - 848 / 115 / 20

All 115 nets routed more than four times their box and 20 um or longer lie between x = 300 and 400 um, the
centre region of the crossbar and the rows; the worst, a 25-pin net
of a 58.6 um box, took 341.4 um. The class of 9,780 is wider than the 2,635 nets that lost their wires, since a
net whose name the repair gave again or whose wire the router patched also counts. The repairs estimate a changed
net on a Steiner tree of its pins (1.24 times the layer file's capacitance, LR-33), so no estimate of the repair
session foresees a detour of four to ten times the box. The worst paths of round 1 are thus detours of the
kept-wire route in the centre region, not misses of the repair's timing on the nets it estimated as laid out.
The congestion of that region after the repair was not read. Round 2 repairs those nets on their extracted wires.

Closure round 2
---------------

``make signoff`` went on in the next session at 15:38, from round 2's extraction of round 1's database (already
written, and kept, since its inputs had not changed). Its repair (15:38 to 16:00) read::

    routed                 instances  156889  slew_pins   317  setup_endpoints   577  hold_endpoints   136  setup_wns_ps  -400.7  hold_wns_ps  -43.1
    clock_regions          instances  156891  slew_pins   317  setup_endpoints   580  hold_endpoints   130  setup_wns_ps  -400.7  hold_wns_ps  -43.1
    clock_leaves           instances  156896  slew_pins   317  setup_endpoints   581  hold_endpoints   132  setup_wns_ps  -400.7  hold_wns_ps  -51.0
    gate_skew              instances  156899  slew_pins   317  setup_endpoints   565  hold_endpoints   132  setup_wns_ps  -384.9  hold_wns_ps  -51.0
    repair_design          instances  156956  slew_pins   112  setup_endpoints   465  hold_endpoints   132  setup_wns_ps  -384.9  hold_wns_ps  -51.0
    repair_setup           instances  156962  slew_pins    41  setup_endpoints     1  hold_endpoints   203  setup_wns_ps    -9.9  hold_wns_ps  -51.0
    repair_hold            instances  157127  slew_pins    41  setup_endpoints     1  hold_endpoints   158  setup_wns_ps    -9.9  hold_wns_ps  -16.6
    hold_pads              instances  157206  slew_pins    41  setup_endpoints     1  hold_endpoints   206  setup_wns_ps    -9.9  hold_wns_ps  -18.7

The electrical repair left 41 pins over their slew limit (against none in round 1's repair), and the hold pads
worsened hold again (-16.6 to -18.7 ps, 158 to 206 endpoints). 1,041 nets lost their wires (2,635 in round 1), and
the two nets of round 1's router stops (``unroute.txt``) were routed again with them. The kept-wire route (16:00 to
16:47, one attempt, peak 40.5 GB) ended with no marker and 1,667,918 um of wire. The closure stage read::

    closure2               instances 1069392  slew_pins    91  setup_endpoints   279  hold_endpoints   128  setup_wns_ps  -265.2  hold_wns_ps  -94.5

Setup -265.2 ps and -12.59 ns in all (round 1: -400.7 ps and -43.65 ns), hold -94.5 ps and -0.97 ns. The worst
hold path ends at ``u_xbar.cb_data[757]`` on the bank-7 transport clock: the clock-leaf repair had split a leaf
there (``clkbuf_4_3__f_u_xbar.g_bank[7].transport_clk_split``, a BUFx24 with three sinks), and the routed net into
that new driver reads 45.8 fF, 246.6 ps of slew and 81.9 ps of wire delay at FF, so its sink's clock arrives 94.5 ps
after its launch at this corner. ``scripts/probe_detour.py`` on round 1's and round 2's databases:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - routed (um)
     - pin boxes (um)
     - ratio
     - over 2 / 4 / 8 times the box
   * - kept their wires
     - 147,571
     - 1,499,858
     - 1,328,533
     - 1.13
     - 1,237 / 15 / 1
   * - routed again (new, other pin count or other length)
     - 4,640
     - 170,402
     - 118,166
     - 1.44
     - 449 / 95 / 17

All 95 nets of the second class routed more than four times their box and 20 um or longer lie again between x = 300
and 400 um. The class holds nets whose wire the router only patched (round 1's worst detours reappear in it with a
few um less), so it overstates the nets routed anew; the ratio of the nets routed anew alone was not read.

Closure round 3
---------------

Round 3 started at 16:55. Its clock-leaf repair moved ``cb_data[757]``'s clock pin back to the unsplit leaf driver
(hold -94.5 to -67.3 ps), and its repair read::



Why the hold pads worsen hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of round 2's repair (same database, SPEF and scripts at one thread, outside the build folder) wrote
the slack of every hold endpoint at FF within 30 ps before the pads step and of every failing one after it. It read
the same ``counts.rpt`` as the round. 75 endpoints read more than 3 ps worse after the pads, 71 of them passing
before, all in ``u_seg_port``: ``buffer[0]`` to ``buffer[35]``, ``store_port[4]`` and ``[5]``, on paths from
``hs_wr_ready``; ``buffer[4]`` went from +8.3 to -18.7 ps and most others by 25 to 27 ps. The port's reference pin
was the same register at the same clock arrival (387.8 ps) in both reports, so the data paths became faster. On the
worst the path runs from the port's input buffer over a wire buffer (``wire72963``) to ``u_buffer_select.g118`` and
a new pad. The wire buffer's output net, which feeds ``g118`` and four fanout buffers of the buffer-select logic,
got two of the step's branch pads as new loads (round 2's ``repaired.def``). A net whose pin list changes leaves its
extracted SPEF for a Steiner estimate in the repair session (flow/eco_procs.tcl, estimates of changed nets), and the
estimate of that port-tree net is faster than its extracted wire: each sibling branch that got no pad arrives
earlier. The pads step grades its own pads, but not the unpadded endpoints of the nets it re-estimates. Whether
the routed and extracted result keeps that loss is read at each round's extraction (round 1: -43.7 ps in the repair,
-43.1 ps routed). The flow was not changed within this run.
    routed                 instances  157206  slew_pins    91  setup_endpoints   279  hold_endpoints   128  setup_wns_ps  -265.2  hold_wns_ps  -94.5
    clock_regions          instances  157206  slew_pins    91  setup_endpoints   279  hold_endpoints   128  setup_wns_ps  -265.2  hold_wns_ps  -94.5
    clock_leaves           instances  157206  slew_pins    91  setup_endpoints   279  hold_endpoints   128  setup_wns_ps  -265.2  hold_wns_ps  -67.3
    gate_skew              instances  157206  slew_pins    91  setup_endpoints   279  hold_endpoints   128  setup_wns_ps  -265.2  hold_wns_ps  -67.3
    repair_design          instances  157213  slew_pins    88  setup_endpoints   277  hold_endpoints   128  setup_wns_ps  -265.2  hold_wns_ps  -66.9
    repair_setup           instances  157221  slew_pins    58  setup_endpoints     1  hold_endpoints   150  setup_wns_ps    -9.8  hold_wns_ps  -66.9
    repair_hold            instances  157288  slew_pins    58  setup_endpoints     1  hold_endpoints   141  setup_wns_ps    -9.8  hold_wns_ps  -47.4
    hold_pads              instances  157325  slew_pins    58  setup_endpoints     1  hold_endpoints   137  setup_wns_ps    -9.8  hold_wns_ps  -27.6

Here the graded pads mended hold (-47.4 to -27.6 ps). 548 nets lost their wires (1,041 in round 2); the kept-wire
route started at 17:14 and ended at 17:56 in one attempt with no marker (1,668,242 um of wire). The closure
stage read::

    closure3               instances 1069092  slew_pins   103  setup_endpoints   228  hold_endpoints   134  setup_wns_ps  -168.2  hold_wns_ps   -8.5

Setup -168.2 ps and -9.49 ns in all, hold -8.5 ps and -0.23 ns. The worst setup path runs from the crossbar's
``head_target[18]`` through a select tree of the electrical repair: ``wire62259`` (BUFx3) drives 36.6 fF into
``fanout81`` (BUFx3), which drives 53.4 fF to eight loads with 207.6 ps of slew, then ``wire83`` and
``load_slew82`` to a ``cb_data`` gate. The first of those nets is ``net154``, one of round 1's detoured nets (a
32.3 um box routed over 228 um), whose wire rounds 2 and 3 kept; the net into ``fanout81`` (a box of about 63 um)
reads 199.6 um routed.

Closure round 4
---------------

Round 4 started at 18:03 and its repair (18:07 to 18:23) read::



Probe: room on M2 and M3 in the centre region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route stage's first route (before its repair) leaves the vertical layers above M3 nearly empty: M5
carries 12.9% of its derated tracks and M7 0.9%, where M3 carries 38.9% in all and, in the centre region, a mean
of 0.92 to 0.95 of its tracks per 2.16 um bin in the 50 um columns from x = 250 to 400 um (``demand.txt``, flow/
congestion.tcl), and M2 0.78 to 0.90. In the column from x = 300 um the horizontal layers M2, M4 and M6 together carry about 78%
of their tracks and the vertical layers M3, M5 and M7 about 51%. Two probes routed the clock-tree stage's database
of this run again with an extra derating over x = 240 to 410 um (``scripts/probe_centre_adjustment.tcl``, run as a
scratch copy with the same commands; 4 threads, beside round 4's route), each against the stage's own first route:

.. list-table::
   :header-rows: 1

   * - derating over x = 240 to 410 um
     - wire (um)
     - M2 / M3 / M4 / M5 use, column x = 300
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
   * - none (the stage's first route)
     - 1,909,078
     - 0.90 / 0.95 / 0.70 / 0.21
     - -79.8
     - -38.52
     - -33.4
   * - M2 and M3 to 0.45
     - 1,952,520
     - 0.59 / 0.80 / 0.96 / 0.50
     - -138.9
     - -39.60
     - -35.5
   * - M3 to 0.5
     - 1,915,323
     - 0.89 / 0.80 / 0.74 / 0.38
     - -96.4
     - -44.32
     - -29.8

Neither overflowed. Derating M2 moves its wires to M4, which then fills (0.96) in the centre, and the worst path,
a crossbar ``cb_data`` path, gets a NOR3xp33 driving 14.5 fF. Derating M3 alone moves a sixth of its centre demand
to M5 and M7 at 0.3% more wire, with a worse setup figure before any repair (-96.4 against -79.8 ps, worst at
``g_row[4].u_row.hold_llr[8]``). These are figures of a first route before any repair; whether free M3 tracks in
the centre shorten the closure rounds' detours can only be read through a route and a closure round, which was not
run. The flow is unchanged.
    routed                 instances  157325  slew_pins   103  setup_endpoints   228  hold_endpoints   134  setup_wns_ps  -168.2  hold_wns_ps   -8.5
    clock_regions          instances  157326  slew_pins   103  setup_endpoints   292  hold_endpoints   175  setup_wns_ps  -168.2  hold_wns_ps  -10.0
    clock_leaves           instances  157326  slew_pins   103  setup_endpoints   292  hold_endpoints   175  setup_wns_ps  -168.2  hold_wns_ps  -10.0
    gate_skew              instances  157326  slew_pins   103  setup_endpoints   292  hold_endpoints   175  setup_wns_ps  -168.2  hold_wns_ps  -10.0
    repair_design          instances  157334  slew_pins    81  setup_endpoints   270  hold_endpoints   175  setup_wns_ps  -168.2  hold_wns_ps  -10.0
    repair_setup           instances  157357  slew_pins    60  setup_endpoints    14  hold_endpoints   235  setup_wns_ps   -55.8  hold_wns_ps  -18.5
    repair_hold            instances  157404  slew_pins    60  setup_endpoints    14  hold_endpoints   235  setup_wns_ps   -55.8  hold_wns_ps  -18.5
    hold_pads              instances  157462  slew_pins    60  setup_endpoints    14  hold_endpoints   233  setup_wns_ps   -55.8  hold_wns_ps  -18.7
    closure4               instances 1068820  slew_pins    74  setup_endpoints   155  hold_endpoints   135  setup_wns_ps  -126.8  hold_wns_ps  -10.0

The setup repair stopped at -55.8 ps on 14 endpoints in its own view, on paths through kept wires. 489 nets were
routed around the kept ones (18:23 to 19:03, one attempt, no marker, 1,667,964 um of wire), and the closure stage
read::

    closure4               instances 1068820  slew_pins    74  setup_endpoints   155  hold_endpoints   135  setup_wns_ps  -126.8  hold_wns_ps  -10.0

Setup -126.8 ps and -5.19 ns in all, hold -10.0 ps and -0.20 ns. The worst path is round 3's, from
``head_target[18]`` through ``net154`` (``fanout81``, 53.1 fF, 156.2 ps of slew) to ``cb_data[242]``. Over rounds 1
to 4 the routed worst setup slack went -400.7, -265.2, -168.2 and -126.8 ps and the nets routed again 2,635, 1,041,
548 and 489. Round 5, which repairs clock leaves alone, started at 19:09. No leaf driver was over its slew bound,
so it changed no cell; its route (19:14 to 19:46) routed only the two nets of round 1's router stops, and the closure
stage read round 4's figures to the digit (-126.8 ps and -5.19 ns of setup on 155 endpoints, -10.0 ps of hold). The
final stage started from round 5's database at 19:53.

Final stage
-----------

The final stage (19:53 to 20:16) extracted round 5's database and swapped cells in their footprints
(``counts.rpt``)::

    routed                 instances 1068820  slew_pins    74  setup_endpoints   155  hold_endpoints   135  setup_wns_ps  -126.8  hold_wns_ps  -10.0
    vt_swaps               instances 1068820  slew_pins    76  setup_endpoints    15  hold_endpoints   135  setup_wns_ps   -64.1  hold_wns_ps  -10.0
    clock_vt               instances 1068820  slew_pins    76  setup_endpoints     5  hold_endpoints   138  setup_wns_ps   -31.2  hold_wns_ps  -10.0
    hold_vt                instances 1068820  slew_pins    76  setup_endpoints     5  hold_endpoints     4  setup_wns_ps   -31.2  hold_wns_ps   -3.3
    hold_clock_vt          instances 1068820  slew_pins    76  setup_endpoints     5  hold_endpoints     4  setup_wns_ps   -31.2  hold_wns_ps   -3.4

``summary.rpt``: setup -31.2 ps and -40.5 ps in all on 5 endpoints at SS, hold -3.4 ps and -6.5 ps in all on 4
endpoints at FF, 76 pins over their slew limit, 151,012 cells and 22,075.1 um2 of cell area (83.6% L, 13.5% R and
2.9% SL cells). The Vt swaps took setup from -126.8 to -64.1 ps (519 gates, then 21) and the clock-buffer swaps to
-31.2 ps; the hold swaps took hold from -10.0 to -3.4 ps. The worst setup path is the crossbar path of rounds 3 and
4, now from ``head_target[10]`` to ``cb_data[242]``, through ``net154`` and the net into ``fanout81``, the two
detoured wires that the rounds kept; the next four read -5.2 to -0.2 ps. The stage wrote the DEF, netlist, SPEF and
GDS, and its layout picture (``35-routed-layout.png``: wires by layer pair above, SRAM outlines and router markers
below) shows no router marker and the densest wiring in the centre region. The design does not meet timing here,
so its sign-off would fail on setup; sign-off was not run on it.

``make signoff`` went on into the kit-update ECO at 20:17. Its extraction ended at 20:21, and its repair was stopped
at 20:24: the ECO starts from this final database, which misses timing and will change, and the machine was needed
for a partial sign-off run of the final database (below).

Partial sign-off run of the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hcb.toml --only equiv,structure,placement,routing,macros,grid -j 12`` on the final database
(20:24 to 21:07, its own output folder; ``35-partial-signoff.txt`` holds its summary lines). All six checks passed:
``structure`` (67 s), ``equiv`` (111 s; the final netlist against the synthesised one, with ``scan_en`` at 0),
``grid``, ``placement``, ``macros`` and ``routing`` (2,224 s: no open, no short, the technology LEF's rules hold).
It is a partial run and no sign-off: the timing checks (``slack``, ``clocks``, ``electrical`` and the rest), the
decks (``drc``, ``lvs``), ``power``, ``ir`` and the project checks were not run on this database, and ``slack`` would
fail on the final stage's -31.2 ps.

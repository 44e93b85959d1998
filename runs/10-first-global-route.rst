Run 10: first global route
==========================

The global-route stage of commit cb09a54 ran on the clock tree of run 8 with the platform's
adjustment of 0.25 on every layer. After the first pass the router went into its rounds of
congestion repair, and after 50 rounds (85 minutes) it disabled the clock nets' non-default rule
and started 50 more::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_g_bank\[3\].u_bank.drain_clk

The run was stopped there. A probe of the same database with 5 rounds and congestion allowed gave
the overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1420689        731508           51.49%             4 /  0 / 1118
  M4             1517281        821205           54.12%             4 /  0 / 1258
  M6             1261350        586530           46.50%             3 /  0 / 1150
  Total          8941221       3265714           36.52%            11 /  4 / 3533

Diagnosis
---------

Of the 2,301 overflowing gcells, 3,463 of the 3,533 overflow tracks lie between x = 80 and 140 um,
which is the wall pair between regions W and R1, and most of them in the channels above and below
the SRAMs. The nets there are the drain read data and fill write data of the segment port
(``dr_rdata``, ``fw_data``). The RTL gives each bank its own 128-bit bus in each direction, so about
1,800 wires cross that wall pair, against the plan's 512 for both buses. M6 over the walls carried
only 252 of its 1,312 tracks, because the router prefers M2 and M4 through the channels, and the
adjustment took a quarter of M4 and M6 away as well.

Fixes that followed:

- per-layer adjustments (M2 0.25, M3 0.20, M4 and M5 0.10, M6 and M7 0.05), so that the horizontal
  layers keep their tracks (run 12);
- one shared fill bus of 256 bits with a credit per bank (commit 2ea4851), which cuts the fill wires
  across the W and R1 pair from 942 to 278. The drain side still has one bus per bank, because its
  return latency differs by pair and a shared return needs a slot scheme.

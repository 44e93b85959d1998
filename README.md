# HCB: NR downlink rate recovery and HARQ combining buffer

The HCB sits between the demapper and the LDPC decoder of one decode pipe of a 5G modem. It takes demapped LLRs (16 per
cycle), undoes bit interleaving and bit selection of TS 38.212 section 5.4.2, adds the new LLRs with 8-bit saturation into
the code block's soft values held in eight 256x128 SRAMs, and streams each combined circular buffer to the decoder and
back to the HARQ store in one pass. It is one hardened block on ASAP7 at 1.1 GHz (`core_clk` 0.909 ns, `cfg_clk`
1.818 ns), with an AXI4-Lite control port and full scan.

**Status: not signed off.** The table below gives each target of the specification against what has been measured so far,
with the commit and run that gave each figure. Open items are listed in `signoff/pending` and `tb/pending`.

![placed layout, run 6, colored by unit](runs/layout.png)

## Targets against measured results

Figures of the testbench come from `signoff run signoff/hcb.toml --only lock,design,bench,coverage,mutants` on commit
be4ad5a (RTL 3bf85ac, bench c7762c3). Placement figures come from run 6 in `runs/` (RTL 3bf85ac, flow c771239), at SS
with scan flops, clock gates, 5% derates, 27 ps setup uncertainty and estimated parasitics, with ideal clocks. Outline,
utilization and scan chains come from the floorplan check on run 5, whose floorplan run 6 repeats.

| target | specification | measured | status |
|---|---|---|---|
| throughput, smallest per-code-block rate | at least 15 LLRs per cycle | 15.89 (`test=workload`) | met |
| latency, last LLR beat to first decoder beat | at most 20 cycles | 18 (`test=latency`) | met |
| placed setup WNS, `core_clk` 0.909 ns, SS | within 45 ps at placement | -15.7 ps, TNS -0.19 ns | met at placement |
| hold at FF | reported | -39.3 ps before hold repair, ideal clocks | hold repair comes with the clock tree |
| placed instances | about 50,000 | 137,600 (28,803 flops at synthesis) | missed, listed |
| outline | 5:1, core at least 88 um tall | die 585.95 x 117.18 um, core 581.58 x 112.86 um | met |
| starting utilization | 47% | 47.0% | met |
| SLVT share | at most 28% of cells | 0.7% at placement | met |
| global placement overflow | none worth the name | 0.099 | met |
| `STAGE_DEPTH` | 1 to 4 | 2 (depth 1 gave 7.95 LLRs per cycle in the front end alone) | chosen |
| coverage | 90% of lines and branches | 99.5% lines, 97.9% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20  | met, 2 survivors listed below |
| clock tree, routing, GDS, IR drop, DRC, LVS, signed-off timing | SIGNOFF PASS | not run yet | open |
| ECO for the kit update | all targets with the new RC | not started | open |

The block is larger than the size estimate because it holds about twice the planned flops (28,803 against 14,000):
every bank has 256 valid bits, a four-entry request FIFO, a result register, two write-buffer entries and registers at
both ends of its long wires, and the timing fixes added registered select copies. The remaining items stand in
`signoff/pending`.

Mutant survivors: two remain, and both change nothing at the ports by inspection, which no proof has confirmed. One is the
first flop of the `cfg_clk` port-gate synchroniser stuck at 1, which the registered AXI readies hide. The other is the
write enable of one SRAM stuck at 1, whose extra writes always land on words that are written again before they are
read. The workload run now also fails when a code block's rate falls below 15 LLRs per cycle.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model (`hcb_model.sv`) and the two Murphi protocol models |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | test inputs written for this project |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing and GDS scripts |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, units, design review, model checks, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and the ORFS ASAP7 platform at `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian
package `rumur`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench and mutants, the flow through placement, the early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make model` | the Murphi protocol models (outside CI, about 6 minutes) |
| `signoff run signoff/hcb.toml` | the full sign-off on the built layout |

`build/` is made by the flow and never committed. Each flow stage reruns when the content of its inputs changes.

#!/usr/bin/env python3
# deliberate test bug: the BLOCK_COUNT clock gate loses the reset term of its enable, so its flops miss the reset edges
import re
import sys

netlist, bad_netlist = sys.argv[1:3]
GATE = sys.argv[3] if len(sys.argv) > 3 else "u_csr.u_count_gate.u_icg"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

text = open(netlist).read()
instances = {}
drivers = {}
for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, body = found.groups()
    name = name.lstrip("\\")
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (cell, pins, found)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = name


def source(net):
    # back through buffers to the cell that makes the signal
    while net in drivers and instances[drivers[net]][0].startswith("BUF"):
        net = instances[drivers[net]][1]["A"]
    return drivers.get(net, net)


# The gate's enable is NAND2(~enable, rst_n), the inverter being the gate's own cell. Tying the other input
# high leaves the functional enable alone.
prefix = GATE.rsplit(".", 1)[0] + "."
nand = source(instances[GATE][1]["ENA"])
cell, pins, found = instances[nand]
if not cell.startswith("NAND2"):
    sys.exit(f"{GATE}: enable driven by {cell}, not NAND2")
reset_pins = [pin for pin in ("A", "B") if not source(pins[pin]).startswith(prefix)]
if len(reset_pins) != 1:
    sys.exit(f"{GATE}: no single reset input on {nand} ({[source(pins[pin]) for pin in ('A', 'B')]})")
pin = reset_pins[0]
block = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b1)", found.group(0))
open(bad_netlist, "w").write(text[:found.start()] + block + text[found.end():])
print(f"{GATE}: {nand}.{pin} from {source(pins[pin])} tied high")

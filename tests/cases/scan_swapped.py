#!/usr/bin/env python3
# deliberate test bug: flops 100 and 101 of chain 5 trade places on the chain, which keeps its length
import re
import sys

netlist, chain_file, bad_netlist = sys.argv[1:4]
CHAIN = 5
FIRST = 100

flops = []
in_chain = False
for line in open(chain_file):
    if line.startswith("chain "):
        in_chain = line.split()[1] == str(CHAIN)
    elif in_chain and line.strip():
        flops.append(re.sub(r"\\(.)", r"\1", line.strip()))
moved = flops[FIRST:FIRST + 3]

text = open(netlist).read()
blocks = {}
for name in moved:
    found = re.search(r"^\s*\w+\s+" + re.escape("\\" + name) + r"\s+\(.*?\);", text, re.S | re.M)
    if not found:
        sys.exit(f"{name} not found in {netlist}")
    blocks[name] = found

# SI nets a, b, c of flops k, k+1, k+2 become c, a, b
nets = [re.search(r"\.SI\(([^()]*)\)", blocks[name].group(0)).group(1) for name in moved]
rewired = dict(zip(moved, [nets[2], nets[0], nets[1]]))
for name in sorted(moved, key=lambda name: blocks[name].start(), reverse=True):
    block = blocks[name]
    new_block = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({rewired[name]})", block.group(0))
    text = text[:block.start()] + new_block + text[block.end():]

open(bad_netlist, "w").write(text)
print(f"chain {CHAIN}: {moved[0]} and {moved[1]} swapped, SI nets {nets} now {[rewired[name] for name in moved]}")

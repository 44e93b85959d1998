#!/usr/bin/env python3
"""Prove each replacement of flow/kit_decompositions.txt equal to its banned gate.

Usage: check_decompositions.py TABLE LIBERTY_DIR

Every line's cells are read from the kit's Liberty in each Vt, wired as the line says, and compared
with the banned gate's own function on every input combination. The inputs that an order field calls
interchangeable must leave the banned gate's function unchanged under every permutation.
"""
import glob
import gzip
import itertools
import re
import sys

VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_functions(liberty_dir, vt):
    functions = {}
    pattern = f"{liberty_dir}/asap7sc7p5t_*_{vt}_TT_nldm_2*.lib*"
    files = glob.glob(pattern)
    if not files:
        raise SystemExit(f"no Liberty matches {pattern}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression):
        if name not in values:
            raise ValueError(f"input {name} of '{expression}' is not driven")
    return bool(eval(python, {"__builtins__": {}}, dict(values)))


def parse_table(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            banned, rest = line.split(None, 1)
            cells = []
            order = []
            for part in rest.split("|"):
                words = part.split()
                if words[0] == "order":
                    order = [word.split("+") for word in words[1:]]
                    continue
                pins = dict(word.split("=", 1) for word in words[1:])
                cells.append((words[0], pins))
            rows.append((number, banned, cells, order))
    if not rows:
        raise SystemExit(f"{path} holds no replacement")
    return rows


def check_row(functions, suffix, banned, cells):
    gate = functions.get(f"{banned}_ASAP7_75t_{suffix}")
    if not gate or "Y" not in gate:
        return f"{banned}_ASAP7_75t_{suffix} has no function for Y"
    inputs = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", gate["Y"])))
    for values in itertools.product([False, True], repeat=len(inputs)):
        nets = dict(zip(inputs, values))
        for master, pins in cells:
            cell = functions.get(f"{master}_ASAP7_75t_{suffix}")
            if not cell:
                return f"{master}_ASAP7_75t_{suffix} is not in the Liberty"
            outputs = [pin for pin in pins if pin in cell]
            if len(outputs) != 1:
                return f"{master}: expected one output pin among {sorted(pins)}"
            output = outputs[0]
            local = {pin: nets[net] for pin, net in pins.items() if pin != output and net in nets}
            try:
                nets[pins[output]] = evaluate(cell[output], local)
            except ValueError as error:
                return f"{master}: {error}"
        if "Y" not in nets:
            return "no cell drives Y"
        if nets["Y"] != evaluate(gate["Y"], dict(zip(inputs, values))):
            return f"differs at {dict(zip(inputs, (int(v) for v in values)))}"
    return None


def check_order(functions, suffix, banned, order):
    gate = functions.get(f"{banned}_ASAP7_75t_{suffix}")
    if not order:
        return None
    if not gate or "Y" not in gate:
        return f"{banned}_ASAP7_75t_{suffix} has no function for Y"
    sizes = {len(member) for member in order}
    if len(sizes) != 1:
        return "the order field mixes single pins and pairs"
    inputs = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", gate["Y"])))
    for member in order:
        for pin in member:
            if pin not in inputs:
                return f"order names {pin}, which is no input of {banned}"
    for permutation in itertools.permutations(order):
        rename = {}
        for original, moved in zip(order, permutation):
            rename.update(zip(original, moved))
        for values in itertools.product([False, True], repeat=len(inputs)):
            plain = dict(zip(inputs, values))
            swapped = {pin: plain[rename.get(pin, pin)] for pin in inputs}
            if evaluate(gate["Y"], plain) != evaluate(gate["Y"], swapped):
                return f"the gate is not symmetric in {order}"
    return None


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    rows = parse_table(sys.argv[1])
    failures = 0
    for suffix, vt in VTS.items():
        functions = read_functions(sys.argv[2], vt)
        for number, banned, cells, order in rows:
            problem = check_row(functions, suffix, banned, cells) or check_order(functions, suffix, banned, order)
            if problem:
                failures += 1
                print(f"FAIL line {number} {banned} {vt}: {problem}")
    print(f"{len(rows)} replacements in {len(VTS)} Vts, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

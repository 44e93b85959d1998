#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ("north", "south", "west", "east")
BUS = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
ORDER_LINE = re.compile(r"^(\S+) (north|south|west|east) (\d+) (M\d+) (-?\d+\.\d+) (-?\d+\.\d+)$")
DIE_LINE = re.compile(r"^# die (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
LAYERS_LINE = re.compile(r"^\s*set\s+pin_layers\s+\{(.*)\}\s*$")

# A shape counts as on an edge when it reaches the outline within this distance (um)
EDGE_TOLERANCE = 0.001


class CheckError(Exception):
    pass


failures = 0


def report(passed, item, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item:<16} {text}")


def read_pin_file(path):
    """Ports by edge, in the order that the pin file places them."""
    edges = {edge: [] for edge in EDGES}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in EDGES:
            raise CheckError(f"{path}:{number}: expected 'edge span port', read '{line}'")
        edge, _, port = fields
        bus = BUS.match(port)
        if bus:
            name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            edges[edge] += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        else:
            edges[edge].append(port)
    return edges


def read_pin_layers(path):
    for line in path.read_text().splitlines():
        match = LAYERS_LINE.match(line)
        if match:
            layers = dict((edge, set(names.split())) for edge, names in re.findall(r"(\w+)\s+\{([^}]*)\}", match.group(1)))
            if set(layers) != set(EDGES):
                raise CheckError(f"{path}: pin_layers names the edges {sorted(layers)}")
            return layers
    raise CheckError(f"{path}: no 'set pin_layers' line")


def edge_of(box, die):
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    touched = [edge for edge, gap in (("north", dy1 - y1), ("south", y0 - dy0), ("west", x0 - dx0), ("east", dx1 - x1))
               if abs(gap) <= EDGE_TOLERANCE]
    return touched[0] if len(touched) == 1 else None


def nearest_edge(x, y, die):
    dx0, dy0, dx1, dy1 = die
    gaps = {"north": dy1 - y, "south": y - dy0, "west": x - dx0, "east": dx1 - x}
    return min(gaps, key=gaps.get)


def read_order_file(path):
    """Pins as {port: (edge, place, layer, x, y)} and the die box of the header."""
    die = None
    pins = {}
    duplicates = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            match = DIE_LINE.match(line)
            if match:
                die = tuple(float(value) for value in match.groups())
            continue
        match = ORDER_LINE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: expected 'port edge place layer x y', read '{line}'")
        port, edge, place, layer, x, y = match.groups()
        if port in pins:
            duplicates.append(port)
        pins[port] = (edge, int(place), layer, float(x), float(y))
    if die is None:
        raise CheckError(f"{path}: no '# die' line")
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins, die, duplicates


def read_lef(path, macro):
    """Signal pins of the macro as {port: (layer, box)}, boxes in um from the macro's origin, and its size."""
    text = path.read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise CheckError(f"{path}: no MACRO {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin = match.group(1).replace("\\", ""), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in pin.splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in fields[1:5])))
        if len(shapes) != 1:
            raise CheckError(f"{path}: pin {name} has {len(shapes)} shapes, one expected")
        pins[name] = shapes[0]
    if not pins:
        raise CheckError(f"{path}: MACRO {macro} has no signal pins")
    return pins, (0.0, 0.0, width, height)


def compare(source, expected, placed, layers):
    """placed is {port: (edge, coordinate along the edge, layer)}."""
    listed = [port for edge in EDGES for port in expected[edge]]
    missing = sorted(set(listed) - set(placed))
    extra = sorted(set(placed) - set(listed))
    report(not missing and not extra, f"{source}/ports",
           f"{len(placed)} pins, {len(listed)} in the pin file"
           + (f"; missing {' '.join(missing[:8])}" if missing else "")
           + (f"; not in the pin file {' '.join(extra[:8])}" if extra else ""))

    for edge in EDGES:
        wrong = [f"{port} on {placed[port][0]}" for port in expected[edge] if port in placed and placed[port][0] != edge]
        report(not wrong, f"{source}/edge/{edge}",
               f"{len(expected[edge])} pins listed" + (f"; {len(wrong)} elsewhere: {', '.join(wrong[:6])}" if wrong else ""))

        found = [port for port, _ in sorted(((port, value[1]) for port, value in placed.items() if value[0] == edge),
                                            key=lambda item: item[1])]
        wanted = expected[edge]
        first = next((index for index in range(max(len(found), len(wanted)))
                      if index >= len(found) or index >= len(wanted) or found[index] != wanted[index]), None)
        if first is None:
            text = f"{len(found)} pins in the pin file's order"
        else:
            text = (f"place {first + 1}: {found[first] if first < len(found) else 'no pin'} "
                    f"where the pin file has {wanted[first] if first < len(wanted) else 'no pin'}")
        report(first is None, f"{source}/order/{edge}", text)

        off = [f"{port} {placed[port][2]}" for port in found if placed[port][2] not in layers[edge]]
        report(not off, f"{source}/layer/{edge}",
               f"every pin on {' or '.join(sorted(layers[edge]))}" if not off else f"{len(off)} off: {', '.join(off[:6])}")


def main():
    parser = argparse.ArgumentParser(description="compare a block's pins with the committed pin order")
    parser.add_argument("order", type=Path, help="pin order file written from the database")
    parser.add_argument("--pins", type=Path, default=Path("flow/hcb.pins"))
    parser.add_argument("--config", type=Path, default=Path("flow/config.tcl"))
    parser.add_argument("--lef", type=Path, help="abstract whose pins are compared too")
    parser.add_argument("--macro", default="hcb")
    args = parser.parse_args()

    try:
        expected = read_pin_file(args.pins)
        layers = read_pin_layers(args.config)
        pins, die, duplicates = read_order_file(args.order)

        report(not duplicates, "file/unique", "every port once" if not duplicates else f"listed twice: {' '.join(duplicates[:8])}")

        # The edge and place columns must agree with the positions they were written from
        disagree = []
        for edge in EDGES:
            on_edge = sorted((value[4] if edge in ("west", "east") else value[3], port)
                             for port, value in pins.items() if value[0] == edge)
            for place, (_, port) in enumerate(on_edge, 1):
                if pins[port][1] != place:
                    disagree.append(f"{port} place {pins[port][1]}, by position {place}")
        for port, (edge, _, _, x, y) in pins.items():
            nearest = nearest_edge(x, y, die)
            if nearest != edge:
                disagree.append(f"{port} written {edge}, nearest to {nearest}")
        report(not disagree, "file/columns", "edge and place agree with the positions" if not disagree
               else f"{len(disagree)} disagree: {'; '.join(disagree[:4])}")

        placed = {port: (edge, y if edge in ("west", "east") else x, layer) for port, (edge, _, layer, x, y) in pins.items()}
        compare("file", expected, placed, layers)

        if args.lef:
            lef_pins, outline = read_lef(args.lef, args.macro)
            placed = {}
            unplaced = []
            for port, (layer, box) in lef_pins.items():
                edge = edge_of(box, outline)
                if edge is None:
                    unplaced.append(port)
                    continue
                along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
                placed[port] = (edge, along, layer)
            report(not unplaced, "lef/outline", f"{len(lef_pins)} signal pins, each on one edge" if not unplaced
                   else f"{len(unplaced)} on no single edge: {' '.join(unplaced[:8])}")
            compare("lef", expected, placed, layers)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  {'read':<16} {error}")
        return 1

    print(f"pin order: {'FAIL' if failures else 'PASS'}, {failures} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

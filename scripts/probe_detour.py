#!/usr/bin/env python3
"""Routed length against the pin box of the nets that a closure round routed again, and of those it kept.

Run inside OpenROAD's Python on two routed databases, the round's start and its end:

    openroad -python -no_init -exit scripts/probe_detour.py START.odb END.odb

A net of the end database counts as routed again when the start has no net of its name, or its pin count or
its routed length differs there; every other net kept its wire. For each class it prints the routed length and
the summed pin boxes (half perimeter of the box of the pin cells' centres), how many nets route more than 2, 4
and 8 times their box (at least 2 um), those detoured nets by 50 um column of the die, and the 15 nets with the
most length over one and a half times their box. The closure repairs estimate a changed net on a Steiner tree
of its pins, so a net routed far round its box is one the repair could not foresee.

It stops with an error when a database cannot be read or holds no routed signal net.
"""
import os
import sys

import odb


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"probe_detour: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"probe_detour: {path} holds no design")
    return chip.getBlock()


def routed_nets(block):
    """name -> (pins, box um, routed um or -1, x um, y um) for every signal net with two pins or more."""
    dbu = block.getDbUnitsPerMicron()
    out = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        xs, ys = [], []
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
            ys.append((box.yMin() + box.yMax()) / 2)
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
            ys.append((box.yMin() + box.yMax()) / 2)
        if len(xs) < 2:
            continue
        wire = net.getWire()
        length = wire.getLength() / dbu if wire is not None else -1.0
        box = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        out[net.getName()] = (len(xs), box, length, min(xs) / dbu, min(ys) / dbu)
    return out


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python -no_init -exit scripts/probe_detour.py START.odb END.odb")
    start = routed_nets(load(sys.argv[1]))
    end = routed_nets(load(sys.argv[2]))
    classes = {"kept": [], "routed again": []}
    for name, (pins, box, length, x, y) in end.items():
        if length < 0:
            continue
        old = start.get(name)
        kept = old is not None and old[0] == pins and abs(old[2] - length) < 1e-6
        classes["kept" if kept else "routed again"].append((name, pins, box, length, x, y))
    if not any(classes.values()):
        raise SystemExit("probe_detour: no routed signal net in the end database")
    for label, rows in classes.items():
        routed = sum(r[3] for r in rows)
        boxes = sum(r[2] for r in rows)
        print(f"{label}: {len(rows)} nets, routed {routed:.0f} um, pin boxes {boxes:.0f} um, "
              f"ratio {routed / max(boxes, 1e-9):.2f}")
        over = {2: 0, 4: 0, 8: 0}
        columns = {}
        for r in rows:
            ratio = r[3] / max(r[2], 2.0)
            for k in over:
                if ratio > k:
                    over[k] += 1
            if ratio > 4 and r[3] >= 20:
                column = int(r[4] // 50) * 50
                columns[column] = columns.get(column, 0) + 1
        print(f"   over 2 times the box: {over[2]}, over 4: {over[4]}, over 8: {over[8]}")
        print("   over 4 times and 20 um or longer, by column (x from, nets): "
              + ", ".join(f"{c}: {n}" for c, n in sorted(columns.items())))
        rows.sort(key=lambda r: r[3] - 1.5 * r[2], reverse=True)
        for r in rows[:15]:
            print("   %-40s pins %3d box %7.1f routed %7.1f at (%.0f, %.0f)" % r)


main()

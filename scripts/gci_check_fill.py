#!/usr/bin/env python3
# Row fill and spare distance check
#
# Usage: python3 scripts/gci_check_fill.py [DATABASE] [--build DIR]
# DATABASE defaults to DIR/6_final.odb, and DIR to build/gci_chip.
#
# Negative case: python3 scripts/gci_check_fill.py --break-fill
# removes the fill and decap of one row, the four spare groups of the southwest corner and the NAND gate of group
# spare_3_3 in memory before the check
# reads the database, so the run must end in FAIL with a non-zero exit status.

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile


def dump(database, break_fill):
    """Read the database inside OpenROAD and return its rows, fill and spare groups."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    micron = float(block.getDbUnitsPerMicron())
    rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))

    # Remove one row's fill and one spare group for the negative case
    if break_fill:
        row_box = rows[len(rows) // 2].getBBox()
        doomed = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"
                  and inst.getBBox().yMin() == row_box.yMin() and row_box.xMin() <= inst.getBBox().xMin() < row_box.xMax()]
        doomed += [inst for inst in block.getInsts() if re.match(r"spare_[01]_[01]_", inst.getName())]
        # and one cell of another group, which leaves that group short of one master
        doomed += [inst for inst in block.getInsts() if inst.getName() == "spare_3_3_sg13g2_nand2_2"]
        for inst in doomed:
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
        print(f"negative case: removed {len(doomed)} fill and spare instances")

    # Collect what covers each row
    by_row = {}
    for index, row in enumerate(rows):
        box = row.getBBox()
        by_row.setdefault(box.yMin(), []).append((index, box.xMin(), box.xMax()))
    covers = {index: [] for index in range(len(rows))}
    cells = []
    masters = {}
    groups = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        box = inst.getBBox()
        if not kind.startswith("CORE"):
            continue
        masters[master.getName()] = masters.get(master.getName(), 0) + 1
        for index, left, right in by_row.get(box.yMin(), []):
            if box.xMin() < right and box.xMax() > left:
                covers[index].append((box.xMin(), box.xMax()))
        centre = ((box.xMin() + box.xMax()) / 2.0 / micron, (box.yMin() + box.yMax()) / 2.0 / micron)
        match = re.match(r"(spare_\d+_\d+)_", inst.getName())
        if match:
            groups.setdefault(match[1], []).append({"master": master.getName(), "centre": centre})
        cells.append({"name": inst.getName(), "centre": centre, "spacer": kind == "CORE_SPACER"})

    # Find the uncovered stretches of every row
    gaps = []
    for index, row in enumerate(rows):
        box = row.getBBox()
        position = box.xMin()
        for left, right in sorted(covers[index]):
            if left > position:
                gaps.append([index, position / micron, left / micron])
            position = max(position, right)
        if position < box.xMax():
            gaps.append([index, position / micron, box.xMax() / micron])

    # Measure each cell's distance to the nearest spare group
    centres = {name: (sum(member["centre"][0] for member in members) / len(members),
                      sum(member["centre"][1] for member in members) / len(members)) for name, members in groups.items()}
    farthest = {"distance": 0.0, "name": None}
    for cell in cells:
        distance = min((math.dist(cell["centre"], centre) for centre in centres.values()), default=math.inf)
        if distance > farthest["distance"]:
            farthest = {"distance": distance, "name": cell["name"]}
    return {
        "rows": len(rows),
        "gaps": gaps,
        "masters": masters,
        "cells": len(cells),
        "groups": {name: sorted(member["master"] for member in members) for name, members in groups.items()},
        "farthest": farthest,
    }


def read_settings(path):
    """Read the flow settings that this check needs."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) \{?([^}]*)\}?\s*$", line)
            if match:
                settings[match[1]] = match[2].split()
    return settings


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what):
        print(f"{'ok  ' if condition else 'FAIL'} {what}")
        if not condition:
            self.failures += 1


def check(layout, settings, check):
    # Row gaps
    print("checking row fill")
    decap = sum(layout["masters"].get(name, 0) for name in settings["decap_cells"])
    fill = sum(layout["masters"].get(name, 0) for name in settings["fill_cells"])
    check.expect(layout["rows"] > 0, f"{layout['rows']} rows")
    check.expect(decap > 0, f"{decap} decap cells ({', '.join(settings['decap_cells'])})")
    print(f"note: {fill} plain fill cells ({', '.join(settings['fill_cells'])})")
    for index, left, right in layout["gaps"][:10]:
        print(f"     row {index} is empty from x {left:.2f} to {right:.2f} um")
    check.expect(not layout["gaps"], f"{len(layout['gaps'])} unfilled stretches in the rows")

    # Spare groups
    print("checking spare groups")
    wanted = sorted(settings["spare_masters"] + [settings["tie_low"][0], settings["tie_high"][0]])
    groups = layout["groups"]
    check.expect(len(groups) > 0, f"{len(groups)} spare groups")
    # The repair stage may add cells to a group: a tie cell for each pin of a split tie net, and a clock buffer for a
    # spare flip-flop on an upper tree net. A group passes when it holds each wanted master at least once.
    incomplete = [name for name, members in groups.items() if any(members.count(master) < wanted.count(master)
                                                                    for master in set(wanted))]
    check.expect(not incomplete, f"every group holds {', '.join(wanted)} {incomplete[:5] if incomplete else ''}".rstrip())
    extra = {}
    for name, members in sorted(groups.items()):
        added = list(members)
        for master in wanted:
            if master in added:
                added.remove(master)
        if added:
            extra[name] = added
    if extra:
        print(f"note: {len(extra)} groups hold cells beyond the set, "
              + "; ".join(f"{name}: {', '.join(sorted(set(added)))} ({len(added)})" for name, added in list(extra.items())[:5]))
    limit = float(settings["spare_distance"][0])
    farthest = layout["farthest"]
    check.expect(farthest["distance"] <= limit,
                 f"farthest of {layout['cells']} cells is {farthest['distance']:.1f} um from a spare group ({farthest['name']}), limit {limit:.0f} um")


def main():
    parser = argparse.ArgumentParser(description="Check the row fill and the spare-cell distance.")
    parser.add_argument("database", nargs="?")
    parser.add_argument("--build", default="build/gci_chip")
    parser.add_argument("--settings", default="flow/gci_settings.tcl")
    parser.add_argument("--break-fill", action="store_true")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    arguments = parser.parse_args(os.environ.get("GCI_CHECK_ARGS", "").split() or None)

    if arguments.dump:
        with open(arguments.dump, "w") as handle:
            json.dump(dump(arguments.database, arguments.break_fill), handle)
        return 0

    database = arguments.database or os.path.join(arguments.build, "6_final.odb")
    print(f"reading {database}")
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "layout.json")
        words = [database, "--dump", out] + (["--break-fill"] if arguments.break_fill else [])
        done = subprocess.run(["openroad", "-no_init", "-python", "-exit", os.path.abspath(__file__)],
                              env=dict(os.environ, GCI_CHECK_ARGS=" ".join(words)), capture_output=True, text=True, timeout=900)
        if done.returncode or not os.path.exists(out):
            print(done.stdout[-2000:] + done.stderr[-2000:])
            print("FAIL: the database could not be read")
            return 1
        for line in done.stdout.splitlines():
            if line.startswith("negative case"):
                print(line)
        with open(out) as handle:
            layout = json.load(handle)

    checker = Checker()
    check(layout, read_settings(arguments.settings), checker)
    if checker.failures:
        print(f"FAIL: {checker.failures} fill and spare checks failed")
        return 1
    print("PASS: rows filled and every cell within reach of a spare group")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Rerouted nets between two wire dumps"""

import argparse
import sys
from collections import defaultdict

FROZEN_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}
FROZEN_VIA_PREFIXES = ("Via4", "TopVia1", "TopVia2")


def read_dump(path):
    nets = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 5 and fields[1] == "VIA":
                nets[fields[0]].append(("VIA", fields[2], int(fields[3]), int(fields[4])))
            elif len(fields) == 6:
                nets[fields[0]].append((fields[1], *map(int, fields[2:])))
            else:
                sys.exit(f"rerouted nets: {path} line {number} not understood: {line.strip()}")
    if not nets:
        sys.exit(f"rerouted nets: {path} holds no wire")
    return nets


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return tuple(map(tuple, merged))


# Merge the segments of each track, so that the same wire split otherwise compares equal
def canonical(shapes):
    tracks = defaultdict(list)
    vias = set()
    for shape in shapes:
        if shape[0] == "VIA":
            vias.add(shape[1:])
            continue
        layer, x1, y1, x2, y2 = shape
        if x2 - x1 > y2 - y1:
            tracks[(layer, "H", y1, y2)].append((x1, x2))
        elif y2 - y1 > x2 - x1:
            tracks[(layer, "V", x1, x2)].append((y1, y2))
        else:
            tracks[(layer, "S", x1, y1, x2, y2)].append((0, 0))
    return frozenset((key, merge(spans)) for key, spans in tracks.items()), frozenset(vias)


def frozen(shapes):
    for shape in shapes:
        if shape[0] == "VIA" and shape[1].startswith(FROZEN_VIA_PREFIXES):
            return True
        if shape[0] in FROZEN_LAYERS:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"rerouted nets: reading {args.before} and {args.after}")
    before = read_dump(args.before)
    after = read_dump(args.after)
    rerouted = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, [])
        new = after.get(name, [])
        if canonical(old) != canonical(new):
            rerouted.append((name, frozen(old), frozen(new)))
    with open(args.out, "w") as handle:
        for name, _, _ in rerouted:
            handle.write(name + "\n")
    print(f"rerouted nets: {len(before)} nets before, {len(after)} after, {len(rerouted)} rerouted")
    failed = False
    for name, old, new in rerouted:
        print(f"rerouted nets: {name}" + (" has a wire on a frozen layer" if old or new else ""))
        failed = failed or old or new
    if failed:
        print("rerouted nets: FAIL, a rerouted net has a wire on a frozen layer")
        return 1
    print("rerouted nets: no rerouted net has a wire on a frozen layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())

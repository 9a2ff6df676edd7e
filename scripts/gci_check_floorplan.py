#!/usr/bin/env python3
# Floorplan and scan check
#
# Usage: python3 scripts/gci_check_floorplan.py [DATABASE] [--build DIR]
# DATABASE defaults to DIR/6_place.odb, and DIR to build/gci_chip.
#
# Negative case: python3 scripts/gci_check_floorplan.py --break-bank
# moves bank 0 down by 50 um and mirrors it in memory before the check reads the
# database, so the run must end in FAIL with a non-zero exit status.

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

UTILIZATION_TOLERANCE = 0.01
SQUARE_TOLERANCE_UM = 0.5
EDGE_TOLERANCE_UM = 0.5
MAX_SIGNAL_LAYER = "Metal5"
BANK_MASTER = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
RESULT_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Pad sides from the specification's pinout
SIGNAL_SIDES = {
    "north": ["link_data_0", "link_data_1", "link_data_2", "link_data_3", "link_data_4", "link_data_5",
              "link_data_6", "link_data_7", "link_valid", "link_frame", "link_strobe"],
    "east": ["out_data_0", "out_data_1", "out_data_2", "out_data_3", "out_data_4", "out_data_5",
             "out_data_6", "out_data_7", "out_valid", "out_last", "out_ready", "out_irq"],
    "south": [],
    "west": ["clk", "rst_n", "ring_clk", "ring_sdi", "ring_sdo", "ring_load", "tap_tck", "tap_tms", "tap_tdi",
             "tap_tdo", "tap_trst_n", "scan_en", "scan_mode", "scan_in_0", "scan_in_1", "scan_in_2", "scan_in_3",
             "scan_out_0", "scan_out_1", "scan_out_2", "scan_out_3"],
}
SUPPLY_COUNTS = {
    "north": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 2},
    "east": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 2},
    "south": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 3, "sg13g2_IOPadIOVss": 3},
    "west": {"sg13g2_IOPadVdd": 0, "sg13g2_IOPadVss": 0, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
}
SUPPLY_MASTERS = set(SUPPLY_COUNTS["north"])


def dump(database, break_bank):
    """Read the database inside OpenROAD and return its floorplan as a dictionary."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    micron = float(block.getDbUnitsPerMicron())

    def box(rect):
        return [rect.xMin() / micron, rect.yMin() / micron, rect.xMax() / micron, rect.yMax() / micron]

    # Move and mirror bank 0 for the negative case
    if break_bank:
        for inst in block.getInsts():
            if inst.getMaster().getName() == BANK_MASTER and re.search(r"\[0\\?\]", inst.getName()):
                x, y = inst.getLocation()
                inst.setPlacementStatus("PLACED")
                inst.setOrient("MX")
                inst.setLocation(x, y - int(50 * micron))
                print(f"negative case: moved and mirrored {inst.getName()}")

    def scan_source(net):
        # Trace a scan input back through buffers and lockup latches to a flip-flop or a scan_in pad
        for _ in range(20):
            if net is None:
                return None
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return None
            driver = drivers[0].getInst()
            name = driver.getMaster().getName()
            if driver.getName().startswith("u_pad_scan_in"):
                return "port:" + driver.getName()
            if name.startswith("sg13g2_sdf") or name.startswith("sg13g2_df"):
                return driver.getName()
            inputs = [iterm for iterm in driver.getITerms()
                      if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "D")]
            if not inputs:
                return None
            net = inputs[0].getNet()
        return None

    insts = []
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(), "type": master.getType(),
                 "orient": inst.getOrient(), "box": box(inst.getBBox()),
                 "placed": inst.getPlacementStatus() not in ("NONE", "UNPLACED")}
        if master.getType() == "BLOCK":
            entry["pins"] = [box(iterm.getBBox()) for iterm in inst.getITerms()
                             if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
        if master.getName().startswith("sg13g2_sdf"):
            scan_in = inst.findITerm("SCD")
            net = scan_in.getNet() if scan_in else None
            entry["scan_in_net"] = net.getName() if net else None
            out = inst.findITerm("Q")
            entry["q_net"] = out.getNet().getName() if out and out.getNet() else None
            entry["scan_source"] = scan_source(net)
        insts.append(entry)

    wire_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                wire_layers.add(layer.getName())

    nets = {}
    for name in ("core_scan_in[0]", "core_scan_in[1]", "core_scan_in[2]", "core_scan_in[3]"):
        net = block.findNet(name)
        nets[name] = net is not None
    return {
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "rows": [box(row.getBBox()) for row in block.getRows()],
        "blockages": [{"box": box(blockage.getBBox()), "soft": blockage.isSoft()} for blockage in block.getBlockages()],
        "insts": insts,
        "wire_layers": sorted(wire_layers),
        "routing_layers": [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"],
    }


def read_settings(path):
    """Read the flow's plain 'set NAME VALUE' settings."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (\S+)\s*$", line)
            if match:
                settings[match[1]] = match[2]
    return settings


def read_report(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            values[key] = float(value)
    return values


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what):
        print(f"{'ok  ' if condition else 'FAIL'} {what}")
        if not condition:
            self.failures += 1


def bank_index(name):
    match = re.search(r"\[(\d+)\\?\]", name)
    return int(match[1]) if match else -1


def side_of(box, die):
    centre_x = (box[0] + box[2]) / 2.0
    centre_y = (box[1] + box[3]) / 2.0
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check(layout, settings, floorplan, scan, check):
    core = layout["core"]
    die = layout["die"]
    macros = [inst for inst in layout["insts"] if inst["type"] == "BLOCK"]
    banks = sorted((inst for inst in macros if inst["master"] == BANK_MASTER), key=lambda inst: bank_index(inst["name"]))
    results = sorted((inst for inst in macros if inst["master"] == RESULT_MASTER), key=lambda inst: bank_index(inst["name"]))

    # Utilization and core shape
    print("checking utilization and core shape")
    target = float(settings["utilization"])
    start = floorplan["start_utilization"]
    check.expect(abs(start - target) <= UTILIZATION_TOLERANCE,
                 f"floorplan utilization {start:.4f} within {UTILIZATION_TOLERANCE} of {target}")
    width = core[2] - core[0]
    height = core[3] - core[1]
    check.expect(abs(width - height) <= SQUARE_TOLERANCE_UM, f"core {width:.2f} x {height:.2f} um is square")
    check.expect(all(inst["placed"] for inst in layout["insts"]), "every instance is placed")

    # Bank rows
    print("checking macro positions")
    check.expect(len(banks) == 8 and len(results) == 2, f"{len(banks)} banks and {len(results)} result memories")
    middle = (core[1] + core[3]) / 2.0
    for row, orient, indices in (("north", "R0", range(0, 4)), ("south", "MX", range(4, 8))):
        members = [inst for inst in banks if bank_index(inst["name"]) in indices]
        for inst in members:
            box = inst["box"]
            flush = abs(box[3] - core[3]) <= EDGE_TOLERANCE_UM if row == "north" else abs(box[1] - core[1]) <= EDGE_TOLERANCE_UM
            check.expect(inst["orient"] == orient, f"{inst['name']} is {inst['orient']}, wants {orient}")
            check.expect(flush, f"{inst['name']} is flush with the {row} core edge")
            pins_low = max(pin[3] for pin in inst["pins"]) <= (box[1] + box[3]) / 2.0
            check.expect(pins_low == (row == "north"), f"{inst['name']} pins face the middle band")
        ordered = sorted(members, key=lambda inst: inst["box"][0])
        check.expect([bank_index(inst["name"]) for inst in ordered] == list(indices), f"{row} row runs west to east in index order")
        for left, right in zip(ordered, ordered[1:]):
            gap = right["box"][0] - left["box"][2]
            check.expect(gap >= float(settings["bank_min_gap"]) - 0.01, f"gap {gap:.2f} um between {row} banks")

    # Result memories
    orients = sorted(inst["orient"] for inst in results)
    check.expect(orients == ["MX", "R0"], f"result memories are {orients}, want one R0 and one MX")
    south_top = max((inst["box"][3] for inst in banks if bank_index(inst["name"]) >= 4), default=core[1])
    north_bottom = min((inst["box"][1] for inst in banks if bank_index(inst["name"]) < 4), default=core[3])
    for inst in results:
        box = inst["box"]
        check.expect(abs(box[2] - core[2]) <= float(settings["site_width"]) + 0.01, f"{inst['name']} is at the east core edge")
        check.expect(box[1] >= south_top and box[3] <= north_bottom, f"{inst['name']} lies in the middle band")
        pins_low = max(pin[3] for pin in inst["pins"]) <= (box[1] + box[3]) / 2.0
        above = (box[1] + box[3]) / 2.0 > middle
        check.expect(pins_low == above, f"{inst['name']} pins face the middle of the band")

    # Keep-outs
    print("checking keep-outs")
    halo = float(settings["macro_halo"])
    for inst in macros:
        box = inst["box"]
        keep_out = [box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01]
        rows = sum(1 for row in layout["rows"] if overlaps(row, keep_out))
        cells = sum(1 for other in layout["insts"] if other["type"].startswith("CORE") and overlaps(other["box"], keep_out))
        check.expect(rows == 0 and cells == 0, f"{inst['name']} halo of {halo} um holds {rows} rows and {cells} cells")
    soft = [blockage["box"] for blockage in layout["blockages"] if blockage["soft"]]
    for row_banks in ([inst for inst in banks if bank_index(inst["name"]) < 4], [inst for inst in banks if bank_index(inst["name"]) >= 4]):
        ordered = sorted(row_banks, key=lambda inst: inst["box"][0])
        for left, right in zip(ordered, ordered[1:]):
            channel = [left["box"][2], left["box"][1], right["box"][0], left["box"][3]]
            covered = any(box[0] <= channel[0] + 0.01 and box[2] >= channel[2] - 0.01 and overlaps(box, channel) for box in soft)
            check.expect(covered, f"channel east of {left['name']} has a soft blockage")

    # Pad sides
    print("checking pad sides")
    pads = [inst for inst in layout["insts"] if inst["master"].startswith("sg13g2_IOPad")]
    check.expect(len(pads) == 72, f"{len(pads)} pads, want 72")
    for side, names in SIGNAL_SIDES.items():
        found = sorted(inst["name"][len("u_pad_"):] for inst in pads
                       if inst["master"] not in SUPPLY_MASTERS and side_of(inst["box"], die) == side)
        check.expect(found == sorted(names), f"{side} signal pads: {len(found)} of {len(names)} as planned")
        for master, count in SUPPLY_COUNTS[side].items():
            placed = sum(1 for inst in pads if inst["master"] == master and side_of(inst["box"], die) == side)
            check.expect(placed == count, f"{side} holds {placed} {master}, wants {count}")
    west = sorted((inst for inst in pads if side_of(inst["box"], die) == "west"), key=lambda inst: inst["box"][1])
    check.expect(bool(west) and west[0]["name"] == "u_pad_clk", "clk is the southernmost west pad")
    corners = [inst["box"] for inst in layout["insts"] if inst["master"] == "sg13g2_Corner"]
    if west and corners:
        gap = min(abs(west[0]["box"][1] - corner[3]) for corner in corners)
        check.expect(gap <= 80.0, f"clk pad lies {gap:.1f} um from the southwest corner cell")
    for inst in pads:
        if inst["master"] in SUPPLY_MASTERS:
            touching = [other["name"] for other in pads if other is not inst and overlaps(
                [inst["box"][0] - 0.001, inst["box"][1] - 0.001, inst["box"][2] + 0.001, inst["box"][3] + 0.001], other["box"])]
            check.expect(not touching, f"{inst['name']} abuts no pad {touching if touching else ''}".rstrip())

    # Routing layers
    print("checking routing layers")
    check.expect(settings["signal_layers"] == f"Metal2-{MAX_SIGNAL_LAYER}", f"flow routes signals on {settings['signal_layers']}")
    allowed = layout["routing_layers"][:layout["routing_layers"].index(MAX_SIGNAL_LAYER) + 1]
    above = [layer for layer in layout["wire_layers"] if layer not in allowed]
    check.expect(not above, f"signal wires on {layout['wire_layers'] or 'no layer yet'}, none above {MAX_SIGNAL_LAYER}")

    # Scan
    print("checking scan")
    flops = [inst for inst in layout["insts"] if inst["master"].startswith("sg13g2_sdf")]
    check.expect(scan["planned_chains"] == float(settings["scan_chains"]), f"{int(scan['planned_chains'])} chains planned")
    check.expect(len(flops) >= scan["scan_flops"], f"{len(flops)} scan flip-flops placed, {int(scan['scan_flops'])} replaced")
    stitched = [inst for inst in flops if inst.get("scan_in_net") and not inst["scan_in_net"].startswith("spare_")]
    if not stitched:
        print("note: chains are not stitched yet, so the chain count is not judged")
    else:
        heads = sorted({inst["scan_source"] for inst in stitched if (inst["scan_source"] or "").startswith("port:")})
        broken = [inst["name"] for inst in stitched if not inst["scan_source"]]
        check.expect(len(heads) == int(settings["scan_chains"]), f"{len(heads)} scan chains start at scan_in pads")
        check.expect(not broken, f"{len(broken)} scan flip-flops with a scan input traced to neither a flip-flop nor a scan_in pad")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("database", nargs="?")
    parser.add_argument("--build", default="build/gci_chip")
    parser.add_argument("--settings", default="flow/gci_settings.tcl")
    parser.add_argument("--break-bank", action="store_true")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    arguments = parser.parse_args(os.environ.get("GCI_CHECK_ARGS", "").split() or None)

    if arguments.dump:
        with open(arguments.dump, "w") as handle:
            json.dump(dump(arguments.database, arguments.break_bank), handle)
        return 0

    database = arguments.database or os.path.join(arguments.build, "6_place.odb")
    build = os.path.dirname(database) or "."
    print(f"reading {database}")
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "layout.json")
        words = [database, "--dump", out] + (["--break-bank"] if arguments.break_bank else [])
        done = subprocess.run(["openroad", "-no_init", "-python", "-exit", os.path.abspath(__file__)],
                              env=dict(os.environ, GCI_CHECK_ARGS=" ".join(words)), capture_output=True, text=True, timeout=600)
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
    check(layout, read_settings(arguments.settings), read_report(os.path.join(build, "reports", "2_floorplan.rpt")),
          read_report(os.path.join(build, "reports", "4_scan.rpt")), checker)
    if checker.failures:
        print(f"FAIL: {checker.failures} floorplan checks failed")
        return 1
    print("PASS: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())

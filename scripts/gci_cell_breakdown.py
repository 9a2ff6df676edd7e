#!/usr/bin/env python3
# Placed cells by cause
#
# Usage: python3 scripts/gci_cell_breakdown.py [DATABASE] [--out DIR] [--jobs N]
# DATABASE defaults to build/gci_chip/6_final.odb. The stage databases, 1_synth.v, logs/ and the final SPEF files are
# read from the same folder, which is never written. Dumps, session logs and the table go to DIR.
#
# Negative case: python3 scripts/gci_cell_breakdown.py build/gci_chip/missing.odb must end in FAIL with a non-zero
# exit status.

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

STAGES = [
    ("2_floorplan", "floorplan"),
    ("3_macros", "macro placement"),
    ("4_scan", "scan replacement"),
    ("5_pdn", "power grid"),
    ("6_place", "placement"),
    ("7_stitch", "scan stitching"),
    ("8_cts", "tree stage"),
    ("9_groute", "global route"),
    ("10_droute", "detailed route"),
    ("10_eco", "repair stage"),
    ("10_antenna", "antenna closing"),
    ("6_final", "final"),
]
STAGE_NAMES = dict(STAGES, synthesis="synthesis")
STANDARD_TYPES = {"CORE", "CORE_ANTENNACELL"}

# Units by instance path, in the order of the specification's table
UNITS = [
    (r"u_core\.u_link_rx\.", "gci_link_rx"),
    (r"u_core\.u_sample_buffer\.", "gci_sample_buffer"),
    (r"u_core\.u_sequencer\.", "gci_sequencer"),
    (r"u_core\.u_xbar\.", "gci_xbar"),
    (r"u_core\.g_lane\[\d+\]\.", "gci_lane, 8 copies"),
    (r"u_core\.u_sign_tree\.", "gci_sign_tree"),
    (r"u_core\.u_result_buffer\.", "gci_result_buffer"),
    (r"u_core\.u_out_port\.", "gci_out_port"),
    (r"u_core\.u_cfg_ring\.", "gci_cfg_ring"),
    (r"u_core\.u_tap\.", "gci_tap"),
    (r"u_core\.u_mbist\.", "gci_mbist"),
    (r"u_core\.", "gci_core glue"),
    (r"", "gci_chip glue"),
]
UNREACHED = "reaches no register or port"

# Buffer names of the resizer
DESIGN_REASONS = {
    "fanout": "fanout",
    "wire": "slew or capacitance along a wire",
    "load_slew": "slew at a branch",
    "max_cap": "capacitance at a branch",
    "max_length": "wire length",
}
DESIGN_BUFFER = r"(fanout|wire|load_slew|max_cap|max_length)\d+$"
SETUP_BUFFER = r"(rebuffer|split|clone_?|gain)\d+$"
HOLD_BUFFER = r"hold\d+$"
HOLD_MEND = r"hold_mend_\d+$"
ROUTER_DIODE = r"ANTENNA_\d+$"
MARGIN_DIODE = r"(closing_\d+_)?margin_antenna_\d+$"
ROUND_DIODE = r"(route|eco|closing_\d+|close)_antenna(_\d+)?_\d+$"

SECTIONS = [
    ("logic", "synthesis logic, by unit"),
    ("flops", "synthesis flip-flops, by unit"),
    ("scan", "scan"),
    ("clock", "clock tree"),
    ("reset", "reset tree"),
    ("design", "slew, capacitance and fanout repair buffers (repair_design)"),
    ("setup", "setup repair buffers (repair_timing -setup)"),
    ("hold", "hold buffers (repair_timing -hold)"),
    ("tie", "tie cells"),
    ("antenna", "antenna diodes"),
    ("spare", "spare cells"),
    ("other", "other"),
    ("ring", "pads, macros and I/O ring (counted apart)"),
    ("fill", "fill and decap (counted apart)"),
]
APART = {"ring", "fill"}

# Rules for cells added after synthesis: stage that added the cell, name, section and row
RULES = [
    ("2_floorplan", None, "ring", "I/O fillers and corners, floorplan"),
    ("6_place", r"spare_\d+_\d+_tie_(low|high)$", "tie", "spare groups, placement"),
    ("6_place", r"spare_\d+_\d+_", "spare", "spare groups, placement"),
    ("6_place", "tie", "tie", "one per tied pin, placement (repair_tie_fanout)"),
    ("6_place", DESIGN_BUFFER, "design", "placement"),
    ("6_place", SETUP_BUFFER, "setup", "placement"),
    ("7_stitch", r"scan_lockup_\d+_\d+$", "scan", "lockup latches, stitching"),
    ("7_stitch", r"scan_lockup_\d+_\d+_tie$", "scan", "lockup latch tie cells, stitching"),
    ("7_stitch", DESIGN_BUFFER, "design", "scan stitching"),
    ("8_cts", r"core_reset_tree_\d+_\d+$", "reset", "core reset tree, tree stage"),
    ("8_cts", r"tap_clock_tree_\d+_\d+_\d+$", "clock", "TAP clock trees, tree stage"),
    ("8_cts", r"clock_trunk_\d+$", "clock", "clock trunk, tree stage"),
    ("8_cts", r"clkbuf_", "clock", "tree builder (clock_tree_synthesis)"),
    ("8_cts", "clock " + DESIGN_BUFFER, "clock", "long clock wires of the tree builder (repair_clock_nets)"),
    ("8_cts", r".+_branch(_\d+)?$", "clock", "link clock gate branch, tree stage"),
    ("8_cts", r"clock_feed_\d+$", "clock", "feed buffers of re-tapped gates, tree stage"),
    ("8_cts", r"(link_)?clock_pad_\d+_\d+$", "clock", "delay chains of early loads, tree stage"),
    ("8_cts", r".+_clock_\d+$", "clock", "macro clock chains, tree stage"),
    ("8_cts", HOLD_BUFFER, "hold", "tree stage"),
    ("8_cts", SETUP_BUFFER, "setup", "tree stage"),
    ("8_cts", DESIGN_BUFFER, "design", "tree stage, after the reset tree"),
    ("9_groute", r"macro_diode_\d+$", "antenna", "macro and pad inputs, route stage"),
    ("9_groute", ROUTER_DIODE, "antenna", "global-route repair (repair_antennas)"),
    ("10_droute", ROUTER_DIODE, "antenna", "detailed-route rounds"),
    ("10_droute", ROUND_DIODE, "antenna", "detailed-route round, every gate of a near net"),
    ("10_eco", r".+_pin_tie_\d+$", "tie", "split tie nets, repair stage"),
    ("10_eco", r".+_split$", "clock", "split clock buffers, repair stage"),
    ("10_eco", r".+_clkbuf$", "clock", "buffers at flip-flops on upper tree nets, repair stage"),
    ("10_eco", r"macro_diode_repair_\d+$", "antenna", "macro inputs on new nets, repair stage"),
    ("10_eco", HOLD_MEND, "hold", "delay cells on the routed parasitics, repair stage"),
    ("10_eco", r"cap_mend_repair_\d+$", "design", "capacitance on the routed parasitics, repair stage"),
    ("10_eco", HOLD_BUFFER, "hold", "repair stage"),
    ("10_eco", SETUP_BUFFER, "setup", "repair stage"),
    ("10_eco", DESIGN_BUFFER, "design", "repair stage"),
    ("10_eco", ROUTER_DIODE, "antenna", "repair-stage rounds"),
    ("10_eco", MARGIN_DIODE, "antenna", "margin diodes, repair stage"),
    ("10_eco", ROUND_DIODE, "antenna", "repair-stage round, every gate of a near net"),
    ("10_antenna", MARGIN_DIODE, "antenna", "closing rounds, antenna closing stage"),
    ("10_antenna", ROUND_DIODE, "antenna", "closing rounds, antenna closing stage"),
    ("10_close", r".+_pin_tie_\d+$", "tie", "split tie nets, closing repair"),
    ("10_close", r".+_split$", "clock", "split clock buffers, closing repair"),
    ("10_close", r".+_clkbuf$", "clock", "buffers at flip-flops on upper tree nets, closing repair"),
    ("10_close", r"macro_diode_close_\d+$", "antenna", "macro inputs on new nets, closing repair"),
    ("10_close", HOLD_MEND, "hold", "delay cells on the routed parasitics, closing repair"),
    ("10_close", r"cap_mend_close_\d+$", "design", "capacitance on the routed parasitics, closing repair"),
    ("10_close", HOLD_BUFFER, "hold", "closing repair"),
    ("10_close", SETUP_BUFFER, "setup", "closing repair"),
    ("10_close", DESIGN_BUFFER, "design", "closing repair"),
    ("10_close", ROUND_DIODE, "antenna", "closing repair's rounds, every gate of a near net"),
]

# The closing repair after the antenna rounds came with release 2.0's flow; release 1.1's builds have no such stage.
CLOSING_REPAIR = ("10_close", "closing repair")


def add_closing_repair(folder):
    """Read the closing repair stage too where the build has one."""
    if os.path.isfile(os.path.join(folder, "10_close.odb")) and CLOSING_REPAIR not in STAGES:
        STAGES.insert([stage for stage, _ in STAGES].index("6_final"), CLOSING_REPAIR)
        STAGE_NAMES[CLOSING_REPAIR[0]] = CLOSING_REPAIR[1]

HOLD_SESSION = r"""
source flow/gci_settings.tcl
foreach lib $libs({corner}) {{
  read_liberty $lib
}}
read_db {database}
read_spef {spef}
set ::clock_tree_built 1
read_sdc constraints/gci_{mode}.sdc
set_propagated_clock [all_clocks]
set handle [open {names}]
set names [split [string trim [read $handle]] "\n"]
close $handle
set out [open {result} w]
foreach name $names {{
  set cell [get_cells $name]
  set pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set delay ""
  foreach edge [get_timing_edges -of_objects $cell] {{
    foreach property {{delay_min_rise delay_min_fall}} {{
      set value [get_property $edge $property]
      if {{[string is double -strict $value] && ($delay eq "" || $value < $delay)}} {{
        set delay $value
      }}
    }}
  }}
  puts $out "$name [get_property $pin slack_min] $delay"
}}
close $out
puts "SESSION: done"
"""

HOLD_CHECK_SESSION = r"""
source flow/gci_settings.tcl
foreach lib $libs({corner}) {{
  read_liberty $lib
}}
read_db {database}
read_spef {spef}
set ::clock_tree_built 1
read_sdc constraints/gci_{mode}.sdc
set_propagated_clock [all_clocks]
set before_hold [sta::format_time [sta::worst_slack_cmd min] 4]
set before_setup [sta::format_time [sta::worst_slack_cmd max] 4]

# Take the buffers out in memory and move their loads to their input nets
set block [ord::get_db_block]
set handle [open {names}]
foreach name [split [string trim [read $handle]] "\n"] {{
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {{[llength [$output getBTerms]]}} {{
    error "$name drives a port"
  }}
  foreach iterm [$output getITerms] {{
    if {{[$iterm getInst] ne $inst}} {{
      $iterm disconnect
      $iterm connect $input
    }}
  }}
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}}
close $handle
set after_hold [sta::format_time [sta::worst_slack_cmd min] 4]
set after_setup [sta::format_time [sta::worst_slack_cmd max] 4]
puts "CHECK $before_hold $after_hold $before_setup $after_setup"
puts "SESSION: done"
"""

ANTENNA_SESSION = r"""
source flow/gci_settings.tcl
read_db {database}
set block [ord::get_db_block]

# Take every diode out, in memory only
set nets [dict create]
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] getName] ne $antenna_cell}} {{
    continue
  }}
  foreach iterm [$inst getITerms] {{
    set net [$iterm getNet]
    if {{$net ne "NULL" && [$net getSigType] ni {{POWER GROUND}}}} {{
      dict lappend nets [$net getName] [$inst getName]
    }}
  }}
  odb::dbInst_destroy $inst
}}

# Check each net that had a diode on its own
set listing [open {folder}/nets.txt w]
set index 0
dict for {{name diodes}} $nets {{
  check_antennas -verbose -net $name -report_file {folder}/net_$index.rpt
  puts $listing "$index\t$name\t[join $diodes ,]"
  incr index
}}
close $listing
puts "SESSION: done"
"""


def fail(message):
    print(f"cell breakdown: FAIL, {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"cell breakdown: {message}", flush=True)


def dump(database, out, pins):
    """Read one database inside OpenROAD and write its instances, with their connections if asked."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"no block in {database}")
    block = chip.getBlock()
    micron = float(block.getDbUnitsPerMicron())
    insts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        area = master.getWidth() * master.getHeight() / micron ** 2
        x = round((box.xMin() + box.xMax()) / 2.0 / micron, 3)
        y = round((box.yMin() + box.yMax()) / 2.0 / micron, 3)
        record = [inst.getId(), master.getName(), master.getType(), area, x, y]
        if pins:
            connections = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                connections.append([iterm.getMTerm().getName(), net.getName(), 1 if iterm.isOutputSignal() else 0])
            record.append(connections)
        insts[inst.getName()] = record
    clock_nets = [net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"] if pins else []
    with open(out, "w") as handle:
        json.dump({"insts": insts, "clock_nets": clock_nets}, handle)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set (\w+) \{?([^}]*)\}?\s*$", line)
            if match:
                settings[match[1]] = match[2].split()
    for key in ("decap_cells", "antenna_cell", "eco_hold_margin"):
        if key not in settings:
            fail(f"no {key} in {path}")
    return settings


def odb_name(verilog_name):
    name = verilog_name[1:] if verilog_name.startswith("\\") else verilog_name
    return name.replace("[", "\\[").replace("]", "\\]")


def netlist_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($", line)
            if match and match[1] not in ("module", "input", "output", "wire"):
                names.add(odb_name(match[2]))
    return names


def run_session(command, log, environment, timeout):
    """Run one OpenROAD session with its output in a log, and return an error or None."""
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=REPO,
                                  timeout=timeout)
        except FileNotFoundError:
            return "openroad is not installed"
        except subprocess.TimeoutExpired:
            return f"session ran past {timeout} s, see {log}"
    if done.returncode != 0:
        return f"session stopped with status {done.returncode}, see {log}"
    return None


def run_tcl(script, name, out, environment, timeout=1800):
    path = os.path.join(out, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(out, f"{name}.log")
    error = run_session(["openroad", "-no_init", "-threads", "1", "-exit", path], log, environment, timeout)
    if error is None:
        with open(log) as handle:
            if "SESSION: done" not in handle.read():
                error = f"session ended early, see {log}"
    return error


def dump_stages(folder, out, jobs):
    """Dump every stage database, a few at a time, and return the instances of each."""
    tasks = []
    for stage, _ in STAGES:
        database = os.path.join(folder, f"{stage}.odb")
        if not os.path.isfile(database):
            fail(f"missing database {database}")
        target = os.path.join(out, f"{stage}.json")
        words = [database, "--dump", target] + (["--pins"] if stage in ("2_floorplan", "6_final") else [])
        tasks.append((stage, target, dict(os.environ, GCI_BREAKDOWN_ARGS=json.dumps(words))))

    def work(task):
        stage, target, environment = task
        if os.path.exists(target):
            os.unlink(target)
        error = run_session(["openroad", "-no_init", "-threads", "1", "-python", "-exit", os.path.abspath(__file__)],
                            os.path.join(out, f"dump_{stage}.log"), environment, 900)
        if error is None and not os.path.isfile(target):
            error = f"no dump written, see {out}/dump_{stage}.log"
        return stage, error

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for stage, error in pool.map(work, tasks):
            if error:
                pool.shutdown(wait=False, cancel_futures=True)
                fail(f"{stage}.odb could not be read: {error}")
    stages = {}
    for stage, target, _ in tasks:
        with open(target) as handle:
            stages[stage] = json.load(handle)
    return stages


def is_scan_twin(before, after):
    return "sdf" in after and "sdf" not in before and before.replace("sg13g2_df", "") == after.replace("sg13g2_sdf", "")


def track_origins(netlist, stages):
    """Find the stage that added each instance of each database, and list what each stage removed.

    An instance continues from the database before when its name and id both match, when its name matches and its
    master became the scan twin (scan replacement makes a new object of the same name), or when the antenna closing
    stage renamed it closing_N_<name> under the same id. Anything else is new in that stage, a reused name too.
    """
    origins = {}
    removed = []
    previous = None
    for stage, _ in STAGES:
        insts = stages[stage]["insts"]
        origin = {}
        if previous is None:
            missing = netlist - set(insts)
            if missing:
                fail(f"{len(missing)} netlist instances are missing from {stage}.odb, among them {sorted(missing)[:5]}")
            for name in insts:
                origin[name] = "synthesis" if name in netlist else stage
        else:
            before, before_origin = previous
            renamed = {}
            for name, record in insts.items():
                match = re.match(r"closing_\d+_(.+)$", name)
                if name not in before and match and match[1] in before and before[match[1]][0] == record[0]:
                    renamed[name] = match[1]
            consumed = set(renamed.values())
            continued = set()
            for name, record in insts.items():
                if name in renamed:
                    origin[name] = before_origin[renamed[name]]
                    continued.add(renamed[name])
                elif name in before and name not in consumed and (
                        before[name][0] == record[0] or is_scan_twin(before[name][1], record[1])):
                    origin[name] = before_origin[name]
                    continued.add(name)
                else:
                    origin[name] = stage
            for name, record in before.items():
                if name not in continued:
                    removed.append((name, record, before_origin[name], stage))
        origins[stage] = origin
        previous = (insts, origin)
    return origins, removed


def unit_of(name):
    plain = name.replace("\\", "")
    for pattern, label in UNITS:
        if re.match(pattern, plain):
            return label
    return UNITS[-1][1]


def connections(insts):
    drivers = {}
    loads = defaultdict(list)
    for name, record in insts.items():
        for pin, net, output in record[6]:
            if output:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return drivers, loads


def attribute_logic(floorplan, netlist):
    """Give each synthesized gate the unit of the registers that it feeds.

    The flat netlist keeps register names (u_core.<unit>...._reg), but ABC numbers every gate (_12345_). A gate takes
    the unit that most of its loads have: registers and macros by name, gates already attributed, and clock gates by the
    registers behind them. A gate that feeds no register takes the unit of most of its drivers. Returns the unit of
    each gate and the gates on clock nets (clock gates, the ring clock mux and clock inverters).
    """
    insts = floorplan["insts"]
    drivers, loads = connections(insts)

    def outputs(name):
        return [net for _, net, output in insts[name][6] if output]

    known = {}
    gates = set()
    for name, record in insts.items():
        if name not in netlist:
            continue
        master, kind = record[1], record[2]
        if kind.startswith("PAD"):
            known[name] = None
        elif kind == "BLOCK" or re.match(r"sg13g2_s?df|sg13g2_dl", master):
            known[name] = unit_of(name)
        else:
            gates.add(name)

    clock_gates = set()
    for name in gates:
        for net in outputs(name):
            clocked = [load for load, pin in loads[net]
                       if pin in ("CLK", "GATE_N") or insts[load][2] == "BLOCK" and "CLK" in pin]
            if clocked:
                clock_gates.add(name)
    for name in sorted(clock_gates):
        votes = Counter(known[load] for net in outputs(name) for load, _ in loads[net] if known.get(load))
        known[name] = votes.most_common(1)[0][0] if votes else None

    # Visit each gate after every gate it drives
    unit = {}
    opened = set()
    for start in sorted(gates - clock_gates):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in unit:
                stack.pop()
                continue
            if name not in opened:
                opened.add(name)
                for net in outputs(name):
                    for load, _ in loads[net]:
                        if load in gates and load not in known and load not in unit and load not in opened:
                            stack.append(load)
                continue
            stack.pop()
            votes = Counter()
            for net in outputs(name):
                for load, _ in loads[net]:
                    label = known[load] if load in known else unit.get(load)
                    if label:
                        votes[label] += 1
            unit[name] = votes.most_common(1)[0][0] if votes else None

    # Fall back on the drivers, repeated until nothing changes
    changed = True
    while changed:
        changed = False
        for name in sorted(name for name, label in unit.items() if label is None):
            votes = Counter()
            for _, net, output in insts[name][6]:
                driver = drivers.get(net)
                if output or driver is None:
                    continue
                label = known[driver] if driver in known else unit.get(driver)
                if label:
                    votes[label] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
    return unit, clock_gates


class Classifier:
    def __init__(self, settings, unit, clock_gates, clock_drivers):
        self.decap = set(settings["decap_cells"])
        self.antenna_cell = settings["antenna_cell"][0]
        self.unit = unit
        self.clock_gates = clock_gates
        self.clock_drivers = clock_drivers

    def row(self, name, record, origin):
        """Return the section and row of one instance, from the stage that added it, its name and its master."""
        master, kind = record[1], record[2]
        if kind == "CORE_SPACER":
            return "fill", f"decap ({master})" if master in self.decap else f"fill ({master})"
        if kind == "COVER":
            return "ring", "bond pads, floorplan"
        if origin == "synthesis":
            if kind == "BLOCK":
                return "ring", "macros, synthesis"
            if kind.startswith("PAD"):
                return "ring", "pads, synthesis"
            if name in self.clock_gates:
                return "clock", "clock gates, mux and inverter from synthesis"
            if master.startswith("sg13g2_buf_"):
                return "logic", "buffers from synthesis (insbuf)"
            if master.startswith("sg13g2_tie"):
                return "tie", "tie cells from synthesis (hilomap)"
            if re.match(r"sg13g2_s?df|sg13g2_dl", master):
                return "flops", unit_of(name)
            return "logic", self.unit.get(name) or UNREACHED
        for stage, pattern, section, label in RULES + self.fallback(origin):
            if stage != origin:
                continue
            if pattern is None:
                matched = True
            elif pattern == "tie":
                matched = master.startswith("sg13g2_tie")
            elif pattern.startswith("clock "):
                matched = re.match(pattern[6:], name) is not None and name in self.clock_drivers
            else:
                matched = re.match(pattern, name) is not None
            if not matched:
                continue
            if pattern == DESIGN_BUFFER:
                return section, f"{label}, {DESIGN_REASONS[re.match(pattern, name)[1]]}"
            return section, label
        if master == self.antenna_cell:
            return "antenna", f"{STAGE_NAMES.get(origin, origin)}, under other names"
        return "other", f"{STAGE_NAMES.get(origin, origin)}, {master}"

    @staticmethod
    def fallback(origin):
        """Resizer buffers of a stage that the rules do not name, sorted by their prefix all the same."""
        stage = STAGE_NAMES.get(origin, origin)
        return [(origin, DESIGN_BUFFER, "design", stage), (origin, SETUP_BUFFER, "setup", stage),
                (origin, HOLD_BUFFER, "hold", stage)]


def row_order(key):
    section, label = key
    section_index = [name for name, _ in SECTIONS].index(section)
    if section in ("logic", "flops"):
        labels = [label for _, label in UNITS] + [UNREACHED, "buffers from synthesis (insbuf)"]
        return section_index, labels.index(label) if label in labels else len(labels), 0, label
    if label.endswith(("from synthesis", "(hilomap)")):
        return section_index, -1, 0, label
    reasons = list(DESIGN_REASONS.values())
    for index, (_, _, rule_section, rule_label) in enumerate(RULES):
        if rule_section == section and label.startswith(rule_label):
            reason = label[len(rule_label) + 2:]
            return section_index, index, reasons.index(reason) if reason in reasons else 0, label
    return section_index, len(RULES), 0, label


def print_table(rows, lines):
    width = 72

    def line(text=""):
        lines.append(text)

    line(f"{'group and cause':<{width}} {'instances':>10} {'area um2':>14}")
    placed = [0, 0.0]
    apart = [0, 0.0]
    for section, title in SECTIONS:
        keys = sorted((key for key in rows if key[0] == section), key=row_order)
        if not keys and section != "other":
            continue
        line()
        line(title)
        count = sum(rows[key][0] for key in keys)
        area = sum(rows[key][1] for key in keys)
        for key in keys:
            line(f"  {key[1]:<{width - 2}} {rows[key][0]:>10,} {rows[key][1]:>14,.2f}")
        line(f"  {'total':<{width - 2}} {count:>10,} {area:>14,.2f}")
        total = apart if section in APART else placed
        total[0] += count
        total[1] += area
        if section == "other":
            line()
            line(f"{'placed standard cells (sign-off placed_cells)':<{width}} {placed[0]:>10,} {placed[1]:>14,.2f}")
    line()
    line(f"{'counted apart':<{width}} {apart[0]:>10,} {apart[1]:>14,.2f}")
    line(f"{'all instances':<{width}} {placed[0] + apart[0]:>10,} {placed[1] + apart[1]:>14,.2f}")
    return placed, apart


LOG_INSERTIONS = {
    "repair_design buffers": r"RSZ-0038\] Inserted (\d+) buffers",
    "clock net buffers": r"RSZ-0048\] Inserted (\d+) buffers",
    "setup buffers": r"RSZ-0040\] Inserted (\d+) buffers",
    "hold buffers": r"RSZ-0032\] Inserted (\d+) hold buffers",
    "tie cells": r"RSZ-0042\] Inserted (\d+) tie",
    "router diodes": r"GRT-0015\] Inserted (\d+) diodes",
    "macro and pad diodes": r"GCI: (\d+) diodes beside macro and pad inputs",
    "margin diodes": r"GCI: (\d+) margin diodes",
    "hold delay cells": r"GCI: (\d+) delay cells at endpoints under the hold margin",
}
LOG_FINDINGS = {
    "slew": r"RSZ-0034\] Found (\d+) slew",
    "capacitance": r"RSZ-0036\] Found (\d+) capacitance",
    "fanout": r"RSZ-0035\] Found (\d+) fanout",
    "long wires": r"RSZ-00(?:37|47)\] Found (\d+) long wires",
    "buffers removed": r"RSZ-00(?:26|59)\] Removed (\d+) buffers",
}


def read_logs(folder):
    """Read the counts that the stage logs print, with the route log split at the global-route database."""
    counts = Counter()
    pieces = [("6_place", "6_place.log", None), ("7_stitch", "7_stitch.log", None), ("8_cts", "8_cts.log", None),
              ("9_groute", "10_route.log", "before"), ("10_droute", "10_route.log", "after"),
              ("10_eco", "10_eco.log", None), ("10_antenna", "10_antenna.log", None)]
    if CLOSING_REPAIR in STAGES:
        pieces.append(("10_close", "10_close.log", None))
    texts = {}
    for stage, log, part in pieces:
        path = os.path.join(folder, "logs", log)
        if not os.path.isfile(path):
            fail(f"missing log {path}")
        if log not in texts:
            with open(path) as handle:
                texts[log] = handle.read()
        text = texts[log]
        if part:
            marker = re.search(r"^GCI: wrote \S*9_groute\.odb$", text, re.MULTILINE)
            if not marker:
                fail(f"no line for 9_groute.odb in {path}")
            text = text[:marker.start()] if part == "before" else text[marker.end():]
        for key, pattern in {**LOG_INSERTIONS, **LOG_FINDINGS}.items():
            for value in re.findall(pattern, text):
                counts[stage, key] += int(value)
    return counts


def added_counts(added_rows):
    """Count what each stage added, by the log figure that should match it."""
    counts = Counter()
    for (origin, section, label), count in added_rows.items():
        if section == "design":
            key = "repair_design buffers"
        elif section == "clock" and "repair_clock_nets" in label:
            key = "clock net buffers"
        elif section == "hold" and label.startswith("delay cells"):
            key = "hold delay cells"
        elif section in ("setup", "hold"):
            key = f"{section} buffers"
        elif section == "tie" and "repair_tie_fanout" in label:
            key = "tie cells"
        elif section == "antenna" and label.startswith("macro"):
            key = "macro and pad diodes"
        elif section == "antenna" and label.startswith(("margin", "closing")):
            key = "margin diodes"
        elif section == "antenna":
            key = "router diodes"
        else:
            continue
        counts[origin, key] += count
    return counts


def print_logs(logged, added, lines):
    stage_order = [stage for stage, _ in STAGES]
    lines.append("")
    lines.append("Violations and removals that repair_design, repair_timing and remove_buffers report in the logs")
    lines.append(f"  {'stage':<18}" + "".join(f" {key:>16}" for key in LOG_FINDINGS))
    for stage in stage_order:
        if any(logged[stage, key] for key in LOG_FINDINGS):
            lines.append(f"  {STAGE_NAMES[stage]:<18}" + "".join(f" {logged[stage, key]:>16,}" for key in LOG_FINDINGS))
    lines.append("")
    lines.append("Cells inserted by each stage: the log's count against the stage difference (cells that the stage")
    lines.append("added, whether or not a later stage removed them)")
    lines.append(f"  {'stage':<18} {'inserted':<24} {'log':>7} {'databases':>10}")
    keys = sorted({key for key in set(logged) | set(added) if key[1] in LOG_INSERTIONS},
                  key=lambda key: (stage_order.index(key[0]), list(LOG_INSERTIONS).index(key[1])))
    for stage, key in keys:
        mark = "" if logged[stage, key] == added[stage, key] else "  differs"
        lines.append(f"  {STAGE_NAMES[stage]:<18} {key:<24} {logged[stage, key]:>7,} {added[stage, key]:>10,}{mark}")


def parse_antenna_report(path):
    """Return the worst ratio over limit of a net's pins, with the pin and check, from a verbose antenna report.

    The fraction is None for a net without any gate pin that the check sees, such as a net into a pad input.
    """
    worst = (None, None, None)
    pin = None
    ratio = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*Pin:\s+(\S+)", line)
            if match:
                pin = match[1]
                continue
            match = re.match(r"^\s*(Partial|Cumulative) (area|side area) ratio:\s+(\S+)", line)
            if match:
                ratio = float(match[3])
                continue
            match = re.match(r"^\s*Required ratio:\s+(\S+) \(([^)]+)\)", line)
            if match and ratio is not None:
                limit = float(match[1])
                if limit > 0 and (worst[0] is None or ratio / limit > worst[0]):
                    worst = (ratio / limit, pin, match[2])
                ratio = None
    return worst


def hold_chains(hold_names, final_insts, drivers):
    """Group hold buffers into chains, each listed from the buffer nearest the source to the one nearest the load."""
    followers = defaultdict(list)
    heads = []
    for name in sorted(hold_names):
        inputs = [net for _, net, output in final_insts[name][6] if not output]
        driver = drivers.get(inputs[0]) if inputs else None
        if driver in hold_names:
            followers[driver].append(name)
        else:
            heads.append(name)
    chains = []
    for head in heads:
        chain = [head]
        for name in chain:
            chain.extend(followers[name])
        chains.append(chain)
    return chains


def ranked(counts):
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))


def first_load(name, insts, loads, skip):
    """Follow a buffer's output past the cells in skip to the first other load pin."""
    seen = set()
    while name not in seen:
        seen.add(name)
        outputs = [net for _, net, output in insts[name][6] if output]
        found = [(load, pin) for net in outputs for load, pin in loads[net] if insts[load][2] != "CORE_ANTENNACELL"]
        if not found:
            return None, None
        load, pin = found[0]
        if load not in skip:
            return load, pin
        name = load
    return None, None


def removable_hold(chains, hold_results, margin):
    """Pick the hold buffers that can go: from each chain, as many as its worst slack pays for in every scenario."""
    chosen = []
    for chain in chains:
        can_go = len(chain)
        for results in hold_results.values():
            slack = min(results[name][0] for name in chain)
            delay = max(results[name][1] for name in chain)
            if slack < math.inf and delay > 0:
                can_go = min(can_go, max(0, int(math.floor((slack - margin) / delay))))
        chosen += chain[:can_go]
    return chosen


def needless(final, rows_of, removed_rows, hold_results, check_results, antenna_results, settings, lines):
    """Count buffers and diodes of earlier stages that a later stage made needless."""
    insts = final["insts"]
    drivers, loads = connections(insts)

    def line(text=""):
        lines.append(text)

    line()
    line("Cells that a later stage made needless")

    # Cells already removed by a later stage
    line()
    line("removed by a later stage, so absent from the final database")
    for (section, label, stage), count in ranked(removed_rows):
        if section not in APART:
            line(f"  {count:>7,}  {dict(SECTIONS)[section]}: {label}, removed in {STAGE_NAMES[stage]}")

    # Repair buffers whose only load is another repair buffer
    buffers = {name for name, record in insts.items()
               if rows_of[name][0] in ("design", "setup") and record[1].startswith("sg13g2_buf_")}
    pairs = Counter()
    close_pairs = Counter()
    examples = []
    for name in sorted(buffers):
        outputs = [net for _, net, output in insts[name][6] if output]
        real = [load for net in outputs for load, _ in loads[net] if insts[load][2] != "CORE_ANTENNACELL"]
        if len(real) != 1 or real[0] not in buffers:
            continue
        key = (rows_of[name][1], rows_of[real[0]][1])
        pairs[key] += 1
        distance = abs(insts[name][4] - insts[real[0]][4]) + abs(insts[name][5] - insts[real[0]][5])
        if distance <= 20.0:
            close_pairs[key] += 1
            examples.append(f"{name} -> {real[0]} ({distance:.1f} um)")
    line()
    line("repair buffers whose only load is another repair buffer: all pairs, and pairs within 20 um, where one")
    line("buffer of the two does the work of both")
    line(f"  {'pairs':>7} {'close':>7}  first buffer  ->  second buffer")
    for key, count in ranked(pairs):
        line(f"  {count:>7,} {close_pairs[key]:>7,}  {key[0]}  ->  {key[1]}")
    line(f"  {sum(pairs.values()):>7,} {sum(close_pairs.values()):>7,}  total")
    if examples:
        line(f"  close pairs, first {min(5, len(examples))}: {'; '.join(examples[:5])}")

    # Later repair_design buffers right behind an earlier repair buffer
    early = {name for name in buffers if rows_of[name][0] == "design"
             and rows_of[name][1].startswith(("placement", "scan stitching"))}
    late = {name for name in buffers if rows_of[name][0] == "design" and name not in early}
    rebuffered = Counter()
    for name in late:
        inputs = [net for _, net, output in insts[name][6] if not output]
        driver = drivers.get(inputs[0]) if inputs else None
        if driver in early:
            rebuffered[rows_of[driver][1], rows_of[name][1]] += 1
    line()
    line("later repair_design buffers driven by a placement or stitching repair buffer, whose net was repaired again")
    for key, count in ranked(rebuffered):
        line(f"  {count:>7,}  {key[0]}  ->  {key[1]}")
    line(f"  {sum(rebuffered.values()):>7,}  total")

    # Hold buffers with slack to spare in every mode and corner
    margin = float(settings["eco_hold_margin"][0])
    hold_names = {name for name in insts if rows_of[name][0] == "hold"}
    chains = hold_chains(hold_names, insts, drivers)
    chosen = set(removable_hold(chains, hold_results, margin))
    worst = {name: min(results[name][0] for results in hold_results.values()) for name in hold_names}
    alone = {name for name in hold_names
             if all(results[name][0] - results[name][1] >= margin for results in hold_results.values())}
    bins = [(-math.inf, 0.1, "<0.1"), (0.1, 0.3, "0.1-0.3"), (0.3, 0.5, "0.3-0.5"), (0.5, 1.0, "0.5-1"),
            (1.0, math.inf, ">1")]
    line()
    line(f"hold buffers by their worst hold slack in ns over {len(hold_results)} modes and corners of the final SPEF;")
    line(f"one can go alone when its slack less its own delay stays at {margin:.2f} ns or more in every one, and a")
    line("chain of hold buffers gives up as many as its smallest slack pays for at its largest delay (removable)")
    line(f"  {'added by':<28} {'buffers':>8}" + "".join(f" {label:>8}" for _, _, label in bins)
         + f" {'alone':>7} {'removable':>10}")
    labels = sorted({rows_of[name][1] for name in hold_names}, key=lambda label: row_order(("hold", label)))
    for label in labels:
        names = [name for name in hold_names if rows_of[name][1] == label]
        spread = "".join(f" {sum(1 for name in names if low <= worst[name] < high):>8,}" for low, high, _ in bins)
        line(f"  {label:<28} {len(names):>8,}{spread} {sum(1 for name in names if name in alone):>7,} "
             f"{sum(1 for name in names if name in chosen):>10,}")
    in_chains = [chain for chain in chains if len(chain) > 1]
    line(f"  {len(in_chains):,} chains of two or more hold buffers hold {sum(len(chain) for chain in in_chains):,} "
         f"buffers, the longest {max((len(chain) for chain in chains), default=0)}")
    line(f"  with the {len(chosen):,} removable buffers taken out in memory, their loads moved to the buffer's input")
    line("  net without extracted wire (which only speeds the paths):")
    for scenario in sorted(check_results):
        before_hold, after_hold, before_setup, after_setup = check_results[scenario]
        line(f"    {scenario:<12} hold WNS {before_hold:.4f} -> {after_hold:.4f} ns, setup WNS {before_setup:.4f} -> "
             f"{after_setup:.4f} ns")
    pins = Counter()
    units = Counter()
    for name in chosen:
        load, pin = first_load(name, insts, loads, hold_names)
        if load is None:
            pins["no load"] += 1
        elif insts[load][2] == "BLOCK":
            pins["macro inputs"] += 1
        elif re.match(r"sg13g2_s?df", insts[load][1]) and pin in ("D", "SCD"):
            pins["scan data inputs (SCD)" if pin == "SCD" else "register data inputs (D)"] += 1
            units[unit_of(load)] += 1
        else:
            pins["gate inputs"] += 1
    line("  the removable ones delay " + ", ".join(f"{count:,} {key}" for key, count in ranked(pins)))
    line("  their registers lie in " + ", ".join(f"{label} {count:,}" for label, count in ranked(units)))

    # Diodes against their net's ratio with no diode on it
    bins = [(1.0, math.inf, "over 1"), (0.95, 1.0, "0.95-1"), (0.5, 0.95, "0.5-0.95"), (-math.inf, 0.5, "under 0.5"),
            (None, None, "no gate")]
    by_row = defaultdict(Counter)
    for diode, fraction in antenna_results.items():
        for low, high, label in bins:
            if fraction is None and low is None or fraction is not None and low is not None and low <= fraction < high:
                by_row[rows_of[diode][1]][label] += 1
    line()
    line("diodes by their net's worst antenna ratio, as a fraction of its limit, with every diode taken out")
    line(f"  {'added by':<60}" + "".join(f" {label:>9}" for _, _, label in bins))
    totals = Counter()
    for label in sorted(by_row, key=lambda item: row_order(("antenna", item))):
        line(f"  {label:<60}" + "".join(f" {by_row[label][bin_label]:>9,}" for _, _, bin_label in bins))
        totals.update(by_row[label])
    line(f"  {'total':<60}" + "".join(f" {totals[bin_label]:>9,}" for _, _, bin_label in bins))


def hold_sessions(template, prefix, folder, out, names):
    """Write the buffer names and return one timing session for each mode and corner of sign-off."""
    names_file = os.path.join(out, f"{prefix}_names.txt")
    with open(names_file, "w") as handle:
        handle.write("\n".join(sorted(names)) + "\n")
    tasks = []
    for corner in ("slow", "typ", "fast"):
        spef = os.path.join(folder, f"6_final.{corner}.spef")
        if not os.path.isfile(spef):
            fail(f"missing parasitics {spef}")
        for mode in ("func", "shift", "mbist"):
            result = os.path.join(out, f"{prefix}_{mode}_{corner}.txt")
            script = template.format(corner=corner, database=os.path.join(folder, "6_final.odb"), spef=spef,
                                     mode=mode, names=names_file, result=result)
            tasks.append((f"{prefix}_{mode}_{corner}", script, result))
    return tasks


def run_sessions(tasks, out, environment, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_tcl, script, name, out, environment): name for name, script, _ in tasks}
        for future in concurrent.futures.as_completed(futures):
            error = future.result()
            if error:
                pool.shutdown(wait=False, cancel_futures=True)
                fail(f"{futures[future]}: {error}")
            say(f"{futures[future]} done")


def read_hold_result(path, hold_names):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                fail(f"unparsed line in {path}: {line.strip()}")
            name, slack, delay = fields
            slack = math.inf if slack.upper() in ("INF", "1E+30") else float(slack)
            if slack > 1e20:
                slack = math.inf
            values[name] = (slack, float(delay))
    missing = hold_names - set(values)
    if missing:
        fail(f"{len(missing)} hold buffers missing from {path}")
    return values


def main():
    words = json.loads(os.environ["GCI_BREAKDOWN_ARGS"]) if "GCI_BREAKDOWN_ARGS" in os.environ else None
    parser = argparse.ArgumentParser(description="Break the placed cells of a build down by cause.")
    parser.add_argument("database", nargs="?", default="build/gci_chip/6_final.odb")
    parser.add_argument("--out", default="build/cell_breakdown", help="folder for dumps, session logs and the table")
    parser.add_argument("--jobs", type=int, default=4, help="OpenROAD sessions at a time, one thread each")
    parser.add_argument("--signoff", help="report.json of the sign-off run on the same build, to compare its figures")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    parser.add_argument("--pins", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args(words)

    if arguments.dump:
        dump(arguments.database, arguments.dump, arguments.pins)
        return 0

    start = time.time()
    database = os.path.abspath(arguments.database)
    folder = os.path.dirname(database)
    out = os.path.abspath(arguments.out)
    if not os.path.isfile(database):
        fail(f"missing database {arguments.database}")
    if os.path.basename(database) != "6_final.odb":
        fail(f"{arguments.database} is not a final database (6_final.odb)")
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if name not in os.environ:
            fail(f"environment variable {name} is not set")
    if arguments.signoff and not os.path.isfile(arguments.signoff):
        fail(f"missing sign-off report {arguments.signoff}")
    netlist_path = os.path.join(folder, "1_synth.v")
    if not os.path.isfile(netlist_path):
        fail(f"missing netlist {netlist_path}")
    os.makedirs(out, exist_ok=True)
    add_closing_repair(folder)
    settings = read_settings(os.path.join(REPO, "flow", "gci_settings.tcl"))
    environment = dict(os.environ, GCI_BUILD=folder, NUM_CORES="1")

    # Read the netlist and every stage database
    say(f"reading {netlist_path}")
    netlist = netlist_names(netlist_path)
    if not netlist:
        fail(f"no instances found in {netlist_path}")
    say(f"{len(netlist):,} netlist instances; dumping {len(STAGES)} databases, {arguments.jobs} at a time")
    stages = dump_stages(folder, out, arguments.jobs)
    say(f"databases read in {time.time() - start:.0f} s")

    # Trace each instance to the stage that added it
    origins, removed = track_origins(netlist, stages)
    final = stages["6_final"]
    final_insts = final["insts"]
    origin = origins["6_final"]
    cells_removed = sum(1 for _, record, _, _ in removed if record[2] in STANDARD_TYPES)
    say(f"{len(final_insts):,} instances in 6_final.odb; {cells_removed:,} standard cells and "
        f"{len(removed) - cells_removed:,} other instances (mostly fill) removed along the flow")

    # Attribute synthesized gates to units
    unit, clock_gates = attribute_logic(stages["2_floorplan"], netlist)
    clock_net_set = set(final["clock_nets"])
    clock_drivers = {name for name, record in final_insts.items()
                     if any(output and net in clock_net_set for _, net, output in record[6])}
    classifier = Classifier(settings, unit, clock_gates, clock_drivers)

    # Sort the final instances into rows
    rows = defaultdict(lambda: [0, 0.0])
    rows_of = {}
    added_rows = Counter()
    standard = [0, 0.0]
    apart_total = [0, 0.0]
    for name, record in final_insts.items():
        section, label = classifier.row(name, record, origin[name])
        if record[2] in STANDARD_TYPES and section in APART or record[2] not in STANDARD_TYPES and section not in APART:
            fail(f"{name} ({record[1]}, {record[2]}) falls in section {section}")
        rows_of[name] = (section, label)
        rows[section, label][0] += 1
        rows[section, label][1] += record[3]
        added_rows[origin[name], section, label] += 1
        total = standard if record[2] in STANDARD_TYPES else apart_total
        total[0] += 1
        total[1] += record[3]
    removed_rows = Counter()
    for name, record, added, stage in removed:
        section, label = classifier.row(name, record, added)
        removed_rows[section, label, stage] += 1
        added_rows[added, section, label] += 1

    # Print the table and check that the groups add up
    lines = ["Placed instances of 6_final.odb by cause, traced through the stage databases of the same build", ""]
    placed, apart = print_table(rows, lines)
    ok = True
    if placed[0] != standard[0] or abs(placed[1] - standard[1]) > 0.01:
        lines.append(f"FAIL: the groups hold {placed[0]:,} cells of {placed[1]:,.2f} um2, the database "
                     f"{standard[0]:,} standard cells of {standard[1]:,.2f} um2")
        ok = False
    if placed[0] + apart[0] != len(final_insts):
        lines.append(f"FAIL: the groups hold {placed[0] + apart[0]:,} instances, the database {len(final_insts):,}")
        ok = False
    if arguments.signoff:
        with open(arguments.signoff) as handle:
            figures = json.load(handle).get("figures", {})
        if "placed_cells" not in figures or "cell_area_um2" not in figures:
            fail(f"no placed_cells or cell_area_um2 in {arguments.signoff}")
        same = figures["placed_cells"] == placed[0] and abs(figures["cell_area_um2"] - placed[1]) < 0.01
        lines.append(f"sign-off report: placed_cells {figures['placed_cells']:,}, cell_area_um2 "
                     f"{figures['cell_area_um2']:,.2f}, {'equal to' if same else 'NOT equal to'} the placed standard "
                     f"cells above, which leave out fill, decap, pads, macros and the I/O ring")
        ok = ok and same
    others = [name for name, (section, _) in rows_of.items() if section == "other"]
    lines.append(f"other: {len(others)} instances{', among them ' + ', '.join(others[:10]) if others else ''}")
    if not ok:
        print("\n".join(lines), flush=True)
        fail("the groups do not add up to the database or to the sign-off figures")

    # Sizing and scan replacement, which add area but no instances
    lines.append("")
    lines.append("Area changed without new instances (cells given another master by a stage)")
    previous = stages["2_floorplan"]["insts"]
    previous_origin = origins["2_floorplan"]
    for stage, title in STAGES[1:]:
        insts = stages[stage]["insts"]
        changed = [(previous[name], record) for name, record in insts.items()
                   if name in previous and origins[stage][name] == previous_origin.get(name)
                   and previous[name][1] != record[1] and record[2] != "CORE_SPACER"]
        if changed:
            twins = sum(1 for before, after in changed if is_scan_twin(before[1], after[1]))
            delta = sum(after[3] - before[3] for before, after in changed)
            what = "scan twins" if twins == len(changed) else "resized"
            lines.append(f"  {title:<20} {len(changed):>6,} cells {what}, area {delta:+,.2f} um2")
        previous, previous_origin = insts, origins[stage]

    # Compare the stage differences with the counts in the logs
    print_logs(read_logs(folder), added_counts(added_rows), lines)

    # Time the hold buffers and check the diode nets without diodes
    hold_names = {name for name, (section, _) in rows_of.items() if section == "hold"}
    tasks = hold_sessions(HOLD_SESSION, "hold", folder, out, hold_names)
    antenna_folder = os.path.join(out, "antenna")
    os.makedirs(antenna_folder, exist_ok=True)
    listing = os.path.join(antenna_folder, "nets.txt")
    if os.path.exists(listing):
        os.unlink(listing)
    tasks.insert(0, ("antenna", ANTENNA_SESSION.format(database=database, folder=antenna_folder), None))
    say(f"running {len(tasks)} sessions for hold slack and antenna ratios, {arguments.jobs} at a time")
    run_sessions(tasks, out, environment, arguments.jobs)
    hold_results = {name[5:].replace("_", " "): read_hold_result(result, hold_names)
                    for name, _, result in tasks if result}

    # Time every mode and corner again without the hold buffers that can go
    drivers, _ = connections(final_insts)
    margin = float(settings["eco_hold_margin"][0])
    chosen = removable_hold(hold_chains(hold_names, final_insts, drivers), hold_results, margin)
    tasks = hold_sessions(HOLD_CHECK_SESSION, "hold_check", folder, out, chosen)
    say(f"timing {len(tasks)} sessions again without {len(chosen):,} hold buffers")
    run_sessions(tasks, out, environment, arguments.jobs)
    check_results = {}
    for name, _, _ in tasks:
        with open(os.path.join(out, f"{name}.log")) as handle:
            found = re.findall(r"^CHECK (\S+) (\S+) (\S+) (\S+)$", handle.read(), re.MULTILINE)
        if len(found) != 1:
            fail(f"no slack line in {out}/{name}.log")
        check_results[name[11:].replace("_", " ")] = tuple(float(value) for value in found[0])
    antenna_results = {}
    with open(listing) as handle:
        for line in handle:
            index, net, diodes = line.rstrip("\n").split("\t")
            report = os.path.join(antenna_folder, f"net_{index}.rpt")
            if not os.path.isfile(report):
                fail(f"no antenna report for {net}")
            fraction = parse_antenna_report(report)[0]
            for diode in diodes.split(","):
                antenna_results[diode] = fraction
    diodes = {name for name, record in final_insts.items() if record[1] == settings["antenna_cell"][0]}
    if set(antenna_results) != diodes:
        fail(f"{len(diodes - set(antenna_results))} diodes missing from the antenna session")

    needless(final, rows_of, removed_rows, hold_results, check_results, antenna_results, settings, lines)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(os.path.join(out, "cell_breakdown.txt"), "w") as handle:
        handle.write(text)
    say(f"table written to {os.path.join(out, 'cell_breakdown.txt')}, {time.time() - start:.0f} s")
    say("PASS: every instance falls in exactly one group and the groups add up")
    return 0


if __name__ == "__main__":
    sys.exit(main())

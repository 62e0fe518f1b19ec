#!/usr/bin/env python3
"""Holds the hand-off views to the netlist, the final database and each other; exits 1 on any miss."""
import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

CORNERS = (("ss", "slow"), ("tt", "typical"), ("ff", "fast"))
# func and shift of tge at 1.0 GHz, and 1g1_func, the func mode of the 1.1 GHz grade tge_1g1
MODES = ("func", "shift", "1g1_func")
LIBRARIES = [f"tge_{mode}_{tag}.lib" for mode in MODES for tag, _ in CORNERS]
SDCS = [f"tge_{mode}.sdc" for mode in MODES]
FILES = ["tge.gds", "tge.v", "tge.spef"] + SDCS + ["tge.pins", "tge.lef", "tge.scan"] + LIBRARIES
# the small views that are committed, each of which names its generator on its first line
COMMITTED = ["tge.lef", "tge.pins", "tge.scan"] + SDCS + LIBRARIES
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TIME_LIMIT = 600
# Largest gap between a port's slack under the hand-off SDC and under the sign-off SDC, both without
# derates. The hand-off SDC counts from the mean register arrival; sign-off counts from the late or
# early arrival of the register nearest that mean, which lay up to 6 ps either side of it.
BUDGET_TOLERANCE = 10.0

# Port groups of the functional mode, as tge_func.sdc groups them, with the arcs that every bit of
# the group must have in the timing model (clock, role).
CORE_INPUT = {("core_clk", "setup"), ("core_clk", "hold")}
CORE_OUTPUT = {("core_clk", "Reg Clk to Q")}
RING_INPUT = {("ring_clk", "setup"), ("ring_clk", "hold")}
RING_OUTPUT = {("ring_clk", "Reg Clk to Q")}
CLOCK = {("-", "min clock tree path"), ("-", "max clock tree path")}
# In shift the shader and fabric inputs are held still and have no hold relation, so setup alone.
HELD_INPUT = {("core_clk", "setup")}
GROUPS = [
    ("shader inputs", r"sh_rd_valid|sh_rd_row\[\d+\]|sh_rd_swizzle\[\d+\]|sh_release\[\d+\]", CORE_INPUT),
    ("shader outputs", r"sh_rd_ready|sh_rd_data_valid|sh_rd_data\[\d+\]|sh_done\[\d+\]", CORE_OUTPUT),
    ("fabric inputs", r"fab_req_ready|fab_ret_valid|fab_ret_tag\[\d+\]|fab_ret_data\[\d+\]", CORE_INPUT),
    ("fabric outputs", r"fab_req_valid|fab_req_addr\[\d+\]|fab_req_tag\[\d+\]|fab_ret_credit", CORE_OUTPUT),
    # The link's hold is set by its handshake and is a false path, so inputs have setup alone.
    ("ring inputs", r"ring_in_data\[\d+\]|ring_in_req|ring_out_ack", {("ring_clk", "setup")}),
    ("ring outputs", r"ring_in_ack|ring_out_data\[\d+\]|ring_out_req", RING_OUTPUT),
    # Resets have no hold relation to their source, so they have setup alone.
    ("core resets", r"core_rst_n|fab_rst_n", {("core_clk", "setup")}),
    ("ring reset", r"ring_rst_n", {("ring_clk", "setup")}),
    ("core scan inputs", r"scan_in\[[0-6]\]", CORE_INPUT),
    ("core scan outputs", r"scan_out\[[0-6]\]", CORE_OUTPUT),
    ("ring scan input", r"scan_in\[7\]", RING_INPUT),
    ("ring scan output", r"scan_out\[7\]", RING_OUTPUT),
    ("clocks", r"core_clk|ring_clk", CLOCK),
    # held by case analysis in both modes
    ("scan enable", r"scan_en", set()),
]


def groups(mode):
    """The port groups with the arcs that the model of a mode must have; both grades' func alike."""
    if mode in ("func", "1g1_func"):
        return GROUPS
    return [(name, pattern, HELD_INPUT if name in ("shader inputs", "fabric inputs") else required)
            for name, pattern, required in GROUPS]
# Outputs that are constant and so have no arc, with the reason
CONSTANT = {f"fab_req_addr[{bit}]": "tied low, since sector addresses are 32-byte aligned" for bit in range(5)}

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def listed(items, count=4):
    items = sorted(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(items[:count]) + more


def run(command, name, stdin=None):
    """Runs a tool; returns its output, or None after a FAIL for a missing tool, a crash or a time-out."""
    if shutil.which(command[0]) is None:
        result(name, False, f"{command[0]} is not on the path")
        return None
    try:
        done = subprocess.run(command, input=stdin, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        result(name, False, f"{command[0]} ran past {TIME_LIMIT} s")
        return None
    output = done.stdout + done.stderr
    if done.returncode != 0:
        last = [line for line in output.splitlines() if line.strip()][-3:]
        result(name, False, f"{command[0]} exited with {done.returncode}: {' | '.join(last)}")
        return None
    if "view:done" not in output.splitlines() and command[0] in ("openroad", "sta"):
        result(name, False, f"{command[0]} stopped before the end of its script")
        return None
    return output


def records(output, kind):
    return [line.split("\t")[1:] for line in output.splitlines() if line.startswith(f"view:{kind}\t")]


def complaints(output):
    return [line.strip() for line in output.splitlines() if re.search(r"\b(warning|error)\b", line, re.I)]


# netlist

def netlist_ports(path):
    """{bit: direction} and {bus: (direction, msb, lsb)} of module tge, or None after a FAIL."""
    text = open(path).read()
    header = re.search(r"^module\s+tge\s*\(([^;]*)\)\s*;", text, re.M)
    if header is None:
        result("netlist/ports", False, f"{path} has no module tge")
        return None
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        result("netlist/ports", False, f"module tge in {path} has no endmodule")
        return None
    names = [name.strip() for name in header.group(1).split(",")]
    buses = {}
    for line in text[header.end():body_end].splitlines():
        declaration = re.match(r"^\s*(input|output|inout)\b(.*);\s*$", line)
        if declaration is None:
            if re.match(r"^\s*(input|output|inout)\b", line):
                result("netlist/ports", False, f"unparsed declaration '{line.strip()}'")
                return None
            continue
        direction, rest = declaration.groups()
        width = re.match(r"^\s*\[(\d+):(\d+)\]\s*(.*)$", rest)
        msb, lsb, rest = (int(width.group(1)), int(width.group(2)), width.group(3)) if width else (None, None, rest)
        for name in rest.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) or name in buses:
                result("netlist/ports", False, f"unparsed or repeated port '{name}' in '{line.strip()}'")
                return None
            buses[name] = (direction, msb, lsb)
    if sorted(names) != sorted(buses):
        result("netlist/ports", False, f"header and declarations differ: {listed(set(names) ^ set(buses))}")
        return None
    bits = {}
    for name, (direction, msb, lsb) in buses.items():
        if msb is None:
            bits[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{bit}]"] = direction
    result("netlist/ports", True, f"module tge, {len(buses)} ports, {len(bits)} bits")
    return bits, buses


def compare_ports(name, theirs, ours, what):
    missing = set(ours) - set(theirs)
    extra = set(theirs) - set(ours)
    turned = {port for port in set(ours) & set(theirs) if theirs[port] != ours[port]}
    faults = []
    if missing:
        faults.append(f"missing {listed(missing)}")
    if extra:
        faults.append(f"not in the netlist {listed(extra)}")
    if turned:
        faults.append("direction differs on " + listed(f"{port} ({theirs[port]}, netlist {ours[port]})" for port in turned))
    result(name, not faults, "; ".join(faults) if faults else f"{len(ours)} {what}, names and directions as in the netlist")


# database

DATABASE_TCL = r"""
source [file join $root flow settings.tcl]
read_db $database
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
puts "view:units\t[$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts "view:die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
set core [$block getCoreArea]
puts "view:core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
puts "view:reserved_layer\t$reserved_layer\t[$layer getSpacing]"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    puts "view:stripe\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
foreach item [[ord::get_db_tech] getLayers] {
  if {[$item getType] eq "ROUTING" && [$item getRoutingLevel] < [$layer getRoutingLevel]} {
    puts "view:below\t[$item getName]"
  }
}
foreach term [$block getBTerms] {
  puts "view:term\t[$term getName]\t[$term getIoType]\t[$term getSigType]"
}
puts "view:done"
"""


def database_view(database, root):
    script = f"set root {{{root}}}\nset database {{{database}}}\n" + DATABASE_TCL
    output = run_tcl(["openroad", "-no_init", "-no_splash", "-exit"], script, "database/read")
    if output is None:
        return None
    scale = 1000.0 / int(records(output, "units")[0][0])
    nm = lambda values: [round(int(value) * scale) for value in values]
    view = {
        "die": nm(records(output, "die")[0]),
        "core": nm(records(output, "core")[0]),
        "layer": records(output, "reserved_layer")[0][0],
        "spacing": nm(records(output, "reserved_layer")[0][1:2])[0],
        "stripes": [nm(fields) for fields in records(output, "stripe")],
        "below": [fields[0] for fields in records(output, "below")],
        "terms": {fields[0]: (fields[1], fields[2]) for fields in records(output, "term")},
    }
    result("database/read", bool(view["stripes"]),
           f"die {view['die'][2] / 1000:.3f} x {view['die'][3] / 1000:.3f} um, {len(view['stripes'])} reserved {view['layer']} stripes")
    return view


def run_tcl(command, script, name):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        return run(command + [file.name], name)
    finally:
        os.unlink(file.name)


# LEF abstract

LEF_TCL = r"""
read_lef $technology
read_lef $abstract
set master [[ord::get_db] findMaster tge]
if {$master eq "NULL"} {
  puts "view:error\tno macro tge"
  exit 1
}
puts "view:units\t[[ord::get_db_tech] getDbUnitsPerMicron]"
puts "view:macro\t[$master getType]\t[$master getWidth]\t[$master getHeight]\t[join [$master getOrigin] \t]"
foreach term [$master getMTerms] {
  puts "view:pin\t[$term getName]\t[$term getIoType]\t[$term getSigType]"
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      puts "view:pin_shape\t[$term getName]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "view:obstruction\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
puts "view:done"
"""


def check_lef(path, technology, database, bits):
    script = f"set technology {{{technology}}}\nset abstract {{{path}}}\n" + LEF_TCL
    output = run_tcl(["openroad", "-no_init", "-no_splash", "-exit"], script, "lef/read")
    if output is None:
        return
    noise = complaints(output)
    macro = records(output, "macro")[0]
    result("lef/read", not noise and macro[0] == "BLOCK",
           f"OpenROAD read macro tge, class {macro[0]}" + (f"; {listed(noise, 2)}" if noise else ""))
    scale = 1000.0 / int(records(output, "units")[0][0])
    nm = lambda values: [round(int(value) * scale) for value in values]

    width, height, origin_x, origin_y = nm(macro[1:5])
    die = database["die"]
    result("lef/size", [0, 0, width, height] == die and origin_x == 0 and origin_y == 0,
           f"size {width / 1000:.3f} x {height / 1000:.3f} um, origin {origin_x / 1000:.3f} {origin_y / 1000:.3f}; "
           f"database die {die[0] / 1000:.3f} {die[1] / 1000:.3f} {die[2] / 1000:.3f} {die[3] / 1000:.3f}")

    pins = {name: (direction, use) for name, direction, use in records(output, "pin")}
    shapes = {}
    for name, layer, *box in records(output, "pin_shape"):
        shapes.setdefault(name, []).append((layer, nm(box)))
    signals = {name: direction.lower() for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
    compare_ports("lef/pins", signals, bits, "signal pins")
    bare = [name for name in pins if name not in shapes]
    supplies = {name: use for name, (direction, use) in pins.items() if use in ("POWER", "GROUND")}
    supply_layers = sorted({layer for name in supplies for layer, _ in shapes.get(name, [])})
    result("lef/supplies", supplies == SUPPLIES and supply_layers == ["M9"] and not bare,
           f"supply pins {listed(f'{name} {use}' for name, use in supplies.items())} on {', '.join(supply_layers) or 'no layer'}"
           + (f"; pins without shapes {listed(bare)}" if bare else ""))

    obstructions = {}
    for layer, *box in records(output, "obstruction"):
        obstructions.setdefault(layer, []).append(nm(box))
    core = database["core"]
    open_below = [layer for layer in database["below"] if not covers(obstructions.get(layer, []), core)]
    result("lef/obstructions", not open_below and database["below"],
           f"{', '.join(database['below'])} obstructed over the core" if not open_below
           else f"not obstructed over the core: {', '.join(open_below)}")
    check_reserved(obstructions.get(database["layer"], []), shapes, database)
    return shapes


def check_pin_order(path, shapes, die):
    """Every pin of the order file lies on its edge and layer, and each edge holds its pins in the file's order."""
    edges = {}
    faults = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("north", "south", "west", "east"):
            result("pins/order", False, f"unparsed line '{line.strip()}'")
            return
        edge, layer, place, name = fields
        side = {"west": 0, "south": 1, "east": 2, "north": 3}[edge]
        boxes = [box for shape_layer, box in shapes.get(name, []) if shape_layer == layer and box[side] == die[side]]
        if not boxes:
            faults.append(f"{name} not on the {edge} edge in {layer}")
            continue
        along = (boxes[0][0] + boxes[0][2]) / 2 if edge in ("north", "south") else (boxes[0][1] + boxes[0][3]) / 2
        edges.setdefault(edge, []).append((float(place), along, name))
    for edge, pins in edges.items():
        by_place = [name for _, _, name in sorted(pins)]
        by_position = [name for _, _, name in sorted(pins, key=lambda pin: (pin[1], pin[0]))]
        if by_place != by_position:
            first = next(index for index, (a, b) in enumerate(zip(by_place, by_position)) if a != b)
            faults.append(f"{edge} edge out of order from {by_place[first]} (the abstract has {by_position[first]} there)")
    count = sum(len(pins) for pins in edges.values())
    result("pins/order", not faults and count > 0, "; ".join(faults[:3]) if faults else
           f"{count} pins on their edges and layers in the order of tge.pins ("
           + ", ".join(f"{edge} {len(pins)}" for edge, pins in sorted(edges.items())) + ")")


def covers(boxes, area):
    """Whether the union of the boxes holds the whole area, slab by slab across x."""
    edges = sorted({area[0], area[2]} | {x for box in boxes for x in (box[0], box[2]) if area[0] < x < area[2]})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        reach = area[1]
        for bottom, top in spans:
            if bottom > reach:
                break
            reach = max(reach, top)
        if reach < area[3]:
            return False
    return True


def check_reserved(obstructions, shapes, database):
    """The reserved stripes with one spacing either side are free; every other track is obstructed."""
    layer = database["layer"]
    spacing = database["spacing"]
    _, bottom, right, top = database["die"]
    lanes = sorted((max(stripe[0] - spacing, 0), min(stripe[2] + spacing, right), stripe[0]) for stripe in database["stripes"])
    blocked = [box for box in obstructions]
    blocked += [box for name in shapes for shape_layer, box in shapes[name] if shape_layer == layer]
    intrusions = []
    for left, lane_right, stripe in lanes:
        for box in blocked:
            if box[0] < lane_right and box[2] > left and box[1] < top and box[3] > bottom:
                intrusions.append(f"{box[0] / 1000:.3f}-{box[2] / 1000:.3f} um over the stripe at {stripe / 1000:.3f} um")
    full = sorted((box[0], box[2]) for box in obstructions if box[1] <= bottom and box[3] >= top)
    gaps = []
    reach = 0
    for left, box_right in full:
        if left > reach:
            gaps.append((reach, left))
        reach = max(reach, box_right)
    if reach < right:
        gaps.append((reach, right))
    stray = [gap for gap in gaps if not any(left <= gap[0] and gap[1] <= lane_right for left, lane_right, _ in lanes)]
    detail = f"{len(lanes)} stripes open with {spacing / 1000:.3f} um either side, {len(gaps)} open columns"
    if intrusions:
        detail += f"; obstructed: {listed(intrusions, 3)}"
    if stray:
        detail += "; open but not reserved: " + listed(f"{left / 1000:.3f}-{gap_right / 1000:.3f} um" for left, gap_right in stray)
    result(f"lef/{layer}", not intrusions and not stray and len(gaps) == len(lanes), detail)


# Liberty

LIBERTY_TCL = r"""
if {[catch {read_liberty $liberty} message]} {
  puts "view:error\t$message"
  exit 1
}
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  puts "view:library\t[$library name]"
  set cell [$library find_liberty_cell tge]
}
$libraries finish
if {$cell eq "NULL"} {
  puts "view:error\tno cell tge"
  exit 1
}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      puts "view:port\t[$member name]\t[sta::liberty_port_direction $member]"
    }
    $members finish
  } else {
    puts "view:port\t[$port name]\t[sta::liberty_port_direction $port]"
  }
}
$ports finish
foreach arcs [$cell timing_arc_sets] {
  set from [$arcs from]
  puts "view:arc\t[expr {$from eq "NULL" ? "-" : [$from name]}]\t[[$arcs to] name]\t[$arcs role]"
}
puts "view:done"
"""


def check_liberty(path, library, mode, bits, buses):
    label = f"liberty/{os.path.basename(path)}"
    output = run_tcl(["sta", "-no_init", "-no_splash", "-exit"], f"set liberty {{{path}}}\n" + LIBERTY_TCL, f"{label}/opensta")
    if output is not None:
        noise = complaints(output)
        libraries = [fields[0] for fields in records(output, "library")]
        result(f"{label}/opensta", not noise and libraries == [library],
               f"OpenSTA read library {', '.join(libraries)} with cell tge" + (f"; {listed(noise, 2)}" if noise else ""))
        ports = dict(records(output, "port"))
        supplies = {name: direction for name, direction in ports.items() if direction in ("power", "ground")}
        signals = {name: direction for name, direction in ports.items() if name not in supplies}
        compare_ports(f"{label}/pins", signals, bits, "signal pins")
        expected = {name: use.lower() for name, use in SUPPLIES.items()}
        result(f"{label}/supplies", supplies == expected,
               f"pg_pins {listed(f'{name} {kind}' for name, kind in supplies.items())}, the LEF's supply pins")
        check_arcs(label, records(output, "arc"), bits, groups(mode))
    check_yosys(path, label, buses)


def check_arcs(label, arcs, bits, port_groups):
    found = {}
    for clock, port, role in arcs:
        found.setdefault(port, set()).add((clock, role))
    members = {name: [] for name, _, _ in port_groups}
    strays = []
    for port in bits:
        matches = [name for name, pattern, _ in port_groups if re.fullmatch(pattern, port)]
        if len(matches) == 1:
            members[matches[0]].append(port)
        else:
            strays.append(f"{port} in {len(matches)} groups")
    result(f"{label}/groups", not strays, listed(strays) if strays else f"every port in one of {len(port_groups)} groups")
    for name, _, required in port_groups:
        ports = members[name]
        constant = [port for port in ports if port in CONSTANT or not required]
        misses = [f"{port} has arcs but is listed without" for port in constant if found.get(port)]
        for port in ports:
            absent = required - found.get(port, set()) if port not in constant else set()
            if absent:
                misses.append(f"{port} lacks " + ", ".join(sorted(f"{role} ({clock})" for clock, role in absent)))
        kinds = ", ".join(sorted(f"{role} ({clock})" for clock, role in required)) or "no arc"
        timed = len(ports) - len(constant) if required else len(ports)
        detail = f"{name}: {timed} bit{'' if timed == 1 else 's'} with {kinds}"
        if required and constant:
            detail += f", {len(constant)} constant without ({listed(constant, 5)})"
        if misses:
            detail += f"; {listed(misses, 3)}"
        result(f"{label}/arcs", bool(ports) and not misses, detail)


def check_yosys(path, label, buses):
    with tempfile.TemporaryDirectory() as folder:
        written = os.path.join(folder, "liberty.json")
        output = run(["yosys", "-q", "-p", f"read_liberty -lib {path}; write_json {written}"], f"{label}/yosys")
        if output is None:
            return
        noise = complaints(output)
        try:
            modules = json.load(open(written))["modules"]
        except (OSError, ValueError, KeyError) as error:
            result(f"{label}/yosys", False, f"Yosys wrote no module list: {error}")
            return
    if "tge" not in modules:
        result(f"{label}/yosys", False, f"Yosys found no module tge, only {listed(modules)}")
        return
    ports = modules["tge"]["ports"]
    theirs = {name: (port["direction"], len(port["bits"]), port.get("offset", 0)) for name, port in ports.items()}
    ours = {name: (direction, 1 if msb is None else abs(msb - lsb) + 1, 0 if msb is None else min(msb, lsb))
            for name, (direction, msb, lsb) in buses.items()}
    differ = [f"{name} {theirs.get(name)} against {ours.get(name)}" for name in set(theirs) | set(ours) if theirs.get(name) != ours.get(name)]
    result(f"{label}/yosys", not noise and not differ,
           f"Yosys read module tge with {len(theirs)} ports, directions and widths as in the netlist"
           + (f"; {listed(noise, 2)}" if noise else "") + (f"; differ: {listed(differ, 3)}" if differ else ""))


def clock_latency(path, clock="core_clk", side="max"):
    """The late (or early) insertion delay of a clock that the model gives, in its time unit."""
    text = open(path).read()
    pin = re.search(r'pin\("' + clock + r'"\)\s*\{(.*?)\n    \}', text, re.S)
    if pin is None:
        return None
    late = re.search(r"timing_type\s*:\s*" + side + r"_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\)",
                     pin.group(1))
    return float(late.group(1)) if late else None


def check_gds(path):
    try:
        import klayout.db as kdb
    except ImportError:
        result("gds/top", False, "no klayout module in this Python")
        return
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    result("gds/top", tops == ["tge"], f"top cells {listed(tops)}")


# hand-off SDC

SDC_TCL = r"""
set ::env(TGE_FLOW_DIR) $flow_dir
source [file join $root flow scripts libraries.tcl]
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_verilog $netlist
link_design tge
read_spef $parasitics
set ::tge_corner $tag
set ::clock_tree_built 1

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA. The gates' SE pins are held at 0
# before the constraints are read, as in handoff_liberty.tcl, so that every register is clocked.
if {$mode eq "shift"} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}

puts "view:sdc_begin"
if {[catch {read_sdc $sdc} message]} {
  puts "view:sdc_error\t$message"
  exit 1
}
puts "view:sdc_end"
set_propagated_clock [all_clocks]

# Derates are set aside, so that both SDCs are compared on the same delays.
unset_timing_derate
puts "view:ports_begin"
check_setup -no_input_delay -no_output_delay
puts "view:ports_end"
foreach port [concat [all_inputs] [all_outputs]] {
  set pin [sta::get_port_pin $port]
  puts "view:slack\t[get_full_name $port]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
}
puts "view:done"
"""


def sdc_session(sdc, mode, tag, corner, views, flow_dir, root, threads, name):
    script = (f"set root {{{root}}}\nset flow_dir {{{flow_dir}}}\nset netlist {{{views}/tge.v}}\n"
              f"set parasitics {{{views}/tge.spef}}\nset sdc {{{sdc}}}\nset mode {mode}\nset tag {tag}\n"
              f"set corner {corner}\n" + SDC_TCL)
    return run_tcl(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit"], script, name)


def between(output, first, last):
    lines = output.splitlines()
    if first not in lines or last not in lines:
        return None
    return [line for line in lines[lines.index(first) + 1:lines.index(last)] if line.strip()]


def slacks(output):
    found = {}
    for port, late, early in records(output, "slack"):
        found[port] = tuple(None if value == "INF" else float(value) for value in (late, early))
    return found


def check_standalone(path, mode):
    """The hand-off SDC sources nothing and leans on no helper of the sign-off installation."""
    faults = []
    for number, line in enumerate(open(path), 1):
        code = line.split("#", 1)[0]
        if re.search(r"\bsource\b|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::|-reference_pin", code):
            faults.append(f"line {number}: {line.strip()}")
    result(f"sdc/{mode}/standalone", not faults,
           "; ".join(faults[:3]) if faults else "sources no file and names no sign-off helper")


def sdc_latencies(path):
    """{clock: {corner: ps}} from the latency table of a hand-off SDC."""
    found = {}
    for clock, table in re.findall(r"^set (\w+)_latency \[dict get \{([^}]*)\} \$::tge_corner\]", open(path).read(), re.M):
        fields = table.split()
        found[clock] = {fields[index]: float(fields[index + 1]) for index in range(0, len(fields) - 1, 2)}
    return found


def check_sdc_latency(path, mode, libraries):
    """Each corner's latency in the SDC lies inside the insertion delays of the model of that corner."""
    table = sdc_latencies(path)
    faults = []
    for clock in ("core_clk", "ring_clk"):
        for tag, _ in CORNERS:
            value = table.get(clock, {}).get(tag)
            model = libraries.get(f"tge_{mode}_{tag}.lib")
            if value is None or model is None:
                faults.append(f"no {clock} latency at {tag}" + ("" if model else " or no model"))
                continue
            early = clock_latency(model, clock, "min")
            late = clock_latency(model, clock, "max")
            if early is None or late is None or not early <= value <= late:
                faults.append(f"{clock} {value:.1f} ps at {tag} outside the model's {early} to {late}")
    detail = ", ".join(f"{clock} " + " ".join(f"{tag} {value:.1f}" for tag, value in sorted(table.get(clock, {}).items()))
                       for clock in sorted(table))
    result(f"sdc/{mode}/latency", not faults, "; ".join(faults[:3]) if faults
           else f"{detail} ps, each within its model's insertion delays")


def check_sdc(path, mode, tag, corner, views, flow_dir, root, threads):
    label = f"sdc/{mode}/{tag}"
    output = sdc_session(path, mode, tag, corner, views, flow_dir, root, threads, f"{label}/read")
    if output is None:
        return
    read = between(output, "view:sdc_begin", "view:sdc_end")
    noise = [line for line in read if re.search(r"\b(warning|error)\b", line, re.I)] if read is not None else ["no end of read_sdc"]
    result(f"{label}/read", not noise, listed(noise, 2) if noise else "OpenSTA read it on tge.v without a warning")
    unconstrained = between(output, "view:ports_begin", "view:ports_end")
    result(f"{label}/ports", unconstrained == [], listed(unconstrained or ["no check_setup report"], 3) if unconstrained != []
           else "every input has an input delay or a held value, every output an output delay")

    # The sign-off SDC as the models read it: without driving cells.
    with tempfile.TemporaryDirectory() as folder:
        reference = os.path.join(folder, f"tge_{mode}.sdc")
        with open(reference, "w") as file:
            for line in open(os.path.join(root, "flow", "constraints", f"tge_{mode}.sdc")):
                if not line.lstrip().startswith("set_driving_cell"):
                    file.write(line)
        signoff = sdc_session(reference, mode, tag, corner, views, flow_dir, root, threads, f"{label}/budgets")
    if signoff is None:
        return
    ours = slacks(output)
    theirs = slacks(signoff)
    worst = 0.0
    faults = []
    for port in sorted(set(ours) | set(theirs)):
        for side, index in (("setup", 0), ("hold", 1)):
            mine = ours.get(port, (None, None))[index]
            given = theirs.get(port, (None, None))[index]
            if (mine is None) != (given is None):
                faults.append(f"{port} {side} {'untimed' if mine is None else f'{mine:.1f}'} against sign-off's "
                              f"{'untimed' if given is None else f'{given:.1f}'}")
            elif mine is not None:
                gap = mine - given
                worst = max(worst, abs(gap))
                if abs(gap) > BUDGET_TOLERANCE:
                    faults.append(f"{port} {side} {mine:.1f} against sign-off's {given:.1f} ps")
    result(f"{label}/budgets", not faults and ours and len(ours) == len(theirs),
           f"{len(faults)} ports apart: {listed(faults, 3)}" if faults else
           f"{len(ours)} ports within {worst:.1f} ps of the sign-off SDC's slack (at most {BUDGET_TOLERANCE:.0f}), derates aside")


# scan description

def buffer_cells(flow_home):
    """{cell: (input, output, inverting)} for the platform's buffers and inverters, from their Liberty."""
    cells = {}
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    for vt in ("L", "R", "SL"):
        path = os.path.join(folder, f"asap7sc7p5t_INVBUF_{vt}VT_TT_nldm_220122.lib.gz")
        text = gzip.open(path, "rt").read()
        for block in re.split(r"\n  cell \(", text)[1:]:
            name = block.split(")", 1)[0]
            functions = re.findall(r'\n\s*function : "([^"]+)"', block)
            outputs = re.findall(r"pin \((\w+)\) \{\s*direction : output", block)
            if len(functions) == 1 and functions[0] in ("A", "!A") and len(outputs) == 1:
                cells[name] = ("A", outputs[0], functions[0] == "!A")
    return cells


class Netlist:
    """Instances and connections of the flat tge.v, with names as the description writes them."""

    INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")

    def __init__(self, path, bits):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        for cell, name, body in self.INSTANCE.findall(open(path).read()):
            if cell in ("module", "input", "output", "inout", "wire"):
                continue
            name = name.lstrip("\\")
            self.cells[name] = cell
            self.pins[name] = {pin: net for pin, net in self.PIN.findall(body)}
            for pin, net in self.pins[name].items():
                self.loads.setdefault(net, []).append((name, pin))
        self.inputs = {bit for bit, direction in bits.items() if direction == "input"}
        self.outputs = {bit for bit, direction in bits.items() if direction == "output"}

    def kind(self, name):
        pins = self.pins[name]
        if "GCLK" in pins and "SE" in pins:
            return "gate"
        if "SI" in pins and "SE" in pins:
            return "scan"
        return "other"


def check_scan(path, netlist, buffers):
    records_of = {}
    unparsed = []
    layout = {"design": 1, "scan_enable": 1, "hold": 3, "clock_gate": 7, "macro": None, "unchained": 2, "clock_tied": 3,
              "chain": 7, "cell": 5}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        word, *fields = line.split()
        if word not in layout or (layout[word] is not None and len(fields) != layout[word]) or (word == "macro" and len(fields) < 2):
            unparsed.append(line.strip())
            continue
        records_of.setdefault(word, []).append(fields)
    result("scan/read", not unparsed and records_of.get("design") == [["tge"]],
           f"unparsed: {listed(unparsed, 2)}" if unparsed else
           f"{len(records_of.get('chain', []))} chains, {len(records_of.get('cell', []))} cells, "
           f"{len(records_of.get('clock_gate', []))} clock gates, {len(records_of.get('macro', []))} macros")
    if unparsed:
        return

    drivers = {}
    for name, pins in netlist.pins.items():
        cell = netlist.cells[name]
        outputs = [buffers[cell][1]] if cell in buffers else ["GCLK"] if netlist.kind(name) == "gate" \
            else ["L"] if cell.startswith("TIELO") else ["QN", "Q"]
        for pin in outputs:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)

    def source(net, through_gates=False):
        """The port behind a net, back through buffers and inverters: (port or None, inversion, last driver)."""
        inversion = False
        for _ in range(1000):
            if net in netlist.inputs:
                return net, inversion, None
            if net not in drivers:
                return None, inversion, net
            name, pin = drivers[net]
            cell = netlist.cells[name]
            if cell in buffers:
                inversion ^= buffers[cell][2]
                net = netlist.pins[name][buffers[cell][0]]
            elif through_gates and netlist.kind(name) == "gate":
                net = netlist.pins[name]["CLK"]
            else:
                return None, inversion, name
        return None, inversion, net

    def reached(net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in netlist.outputs:
                found.append(("port", net, inversion))
            for name, pin in netlist.loads.get(net, []):
                cell = netlist.cells[name]
                if cell in buffers and pin == buffers[cell][0]:
                    pending.append((netlist.pins[name][buffers[cell][1]], inversion ^ buffers[cell][2]))
                elif pin == "SI" and netlist.kind(name) == "scan":
                    found.append(("flop", name, inversion))
        return found

    # chains against the netlist
    scan_flops = {name for name in netlist.cells if netlist.kind(name) == "scan"}
    cells_of = {}
    for chain, position, name, master, polarity in records_of.get("cell", []):
        cells_of.setdefault(chain, []).append((int(position), name, master, polarity))
    faults = []
    for index, scan_in, scan_out, clock, edge, length, inversion in records_of.get("chain", []):
        members = sorted(cells_of.get(index, []))
        if [position for position, *_ in members] != list(range(int(length))):
            faults.append(f"chain {index} lists {len(members)} cells for a length of {length}")
            continue
        loads = reached(scan_in) if scan_in in netlist.inputs else []
        polarity = False
        for position, name, master, stated in members:
            following = [load for load in loads if load[0] == "flop"]
            if len(following) != 1:
                faults.append(f"chain {index} position {position}: the netlist reaches {len(following)} scan inputs")
                break
            _, actual, step = following[0]
            polarity ^= step
            if actual != name:
                faults.append(f"chain {index} position {position}: {name} listed, the netlist shifts into {actual}")
                break
            if netlist.cells[name] != master or stated != str(int(polarity)):
                faults.append(f"chain {index} position {position}: {name} listed as {master} polarity {stated}, "
                              f"the netlist has {netlist.cells[name]} polarity {int(polarity)}")
                break
            pins = netlist.pins[name]
            output_pin = "QN" if "QN" in pins else "Q"
            polarity ^= output_pin == "QN"
            loads = reached(pins[output_pin])
            port, inverted, _ = source(pins["CLK"], through_gates=True)
            if port != clock or edge != ("fall" if inverted else "rise"):
                faults.append(f"chain {index} position {position}: {name} is clocked by {port} "
                              f"{'fall' if inverted else 'rise'}, the chain by {clock} {edge}")
                break
        else:
            ends = [load for load in loads if load[0] == "port" and load[1] == scan_out]
            if not ends:
                faults.append(f"chain {index} does not reach {scan_out}")
            elif str(int(polarity ^ ends[0][2])) != inversion:
                faults.append(f"chain {index} inverts {int(polarity ^ ends[0][2])} from {scan_in} to {scan_out}, listed {inversion}")
    result("scan/chains", not faults and records_of.get("chain"),
           "; ".join(faults[:3]) if faults else
           f"{len(records_of['chain'])} chains traced through tge.v in the listed order, polarity, clock and scan output")
    named = [fields[2] for fields in records_of.get("cell", [])]
    # A flop whose clock pin a TIELO holds low (an unused spare flop) is listed apart with its tie.
    tied = {}
    for name in scan_flops:
        driver = drivers.get(netlist.pins[name].get("CLK"))
        if driver and driver[1] == "L" and netlist.cells[driver[0]].startswith("TIELO"):
            tied[name] = driver[0]
    faults = []
    listed_tied = set()
    for name, master, tie in records_of.get("clock_tied", []):
        if tied.get(name) != tie or netlist.cells.get(name) != master:
            faults.append(f"{name} listed as {master} with its clock tied low by {tie}, "
                          f"the netlist has {netlist.cells.get(name)} clocked from {tied.get(name) or 'no tie cell'}")
        listed_tied.add(name)
    outside = (scan_flops - set(named) - listed_tied) | {fields[0] for fields in records_of.get("unchained", [])}
    counts = {}
    for name in named + list(listed_tied):
        counts[name] = counts.get(name, 0) + 1
    twice = {name for name, count in counts.items() if count > 1}
    if outside:
        faults.append(f"not in a chain: {listed(outside)}")
    if twice:
        faults.append(f"in two places: {listed(twice)}")
    result("scan/coverage", not faults, "; ".join(faults) if faults else
           f"every one of the {len(scan_flops - listed_tied)} scan flops of tge.v in one chain"
           + (f", and {len(listed_tied)} with their clock tied low listed apart" if listed_tied else ""))

    # scan enable, hold values and clock gates
    faults = []
    enables = [fields[0] for fields in records_of.get("scan_enable", [])]
    enable = enables[0] if len(enables) == 1 else None
    if enable is None or enable not in netlist.inputs:
        faults.append(f"scan enable {enables} is not one input port")
    holds = sorted(tuple(fields) for fields in records_of.get("hold", []))
    if holds != sorted([("capture", str(enable), "0"), ("shift", str(enable), "1")]):
        faults.append(f"hold settings {holds}, not the scan enable at 1 in shift and 0 in capture")
    stray = {f"{name} from {source(netlist.pins[name]['SE'])[0]}" for name in scan_flops
             if source(netlist.pins[name]["SE"])[:2] != (enable, False)}
    if stray:
        faults.append(f"scan flops whose SE is not {enable}: {listed(stray, 3)}")
    gates = {name for name in netlist.cells if netlist.kind(name) == "gate"}
    listed_gates = {fields[0]: fields for fields in records_of.get("clock_gate", [])}
    if gates - set(listed_gates):
        faults.append(f"clock gates of tge.v not listed: {listed(gates - set(listed_gates), 3)}")
    if set(listed_gates) - gates:
        faults.append(f"clock gates listed but not in tge.v: {listed(set(listed_gates) - gates, 3)}")
    for name in sorted(gates & set(listed_gates)):
        _, master, clock, _, test_enable, _, inverted = listed_gates[name]
        port, inversion, _ = source(netlist.pins[name]["SE"])
        clock_port = source(netlist.pins[name]["CLK"], through_gates=True)[0]
        if (port, inversion) != (enable, False) or test_enable != enable or inverted != "0" \
                or master != netlist.cells[name] or clock != clock_port:
            faults.append(f"clock gate {name}: test enable from {port} inverted {int(inversion)} on {clock_port}, "
                          f"listed {test_enable} inverted {inverted} on {clock}")
    result("scan/enable", not faults, "; ".join(faults[:3]) if faults else
           f"{enable} drives the SE pin of all {len(scan_flops)} scan flops and {len(gates)} clock gates, "
           f"1 in shift and 0 in capture")

    macros = {name for name, cell in netlist.cells.items() if "_ASAP7_" not in cell}
    listed_macros = {fields[0] for fields in records_of.get("macro", [])}
    result("scan/macros", macros == listed_macros,
           f"{len(macros)} macros in tge.v, {len(listed_macros)} listed; apart: {listed(macros ^ listed_macros)}"
           if macros != listed_macros else f"the {len(macros)} macros of tge.v listed as storage outside the chains")


def check_headers(present):
    faults = []
    for name in COMMITTED:
        if name in present:
            first = open(present[name]).readline()
            if not re.match(r"^(#|/\*) generated by \S", first):
                faults.append(f"{name} begins '{first.strip()[:40]}'")
    result("views/headers", not faults, "; ".join(faults) if faults else
           f"each of the {len(COMMITTED)} committed views names its generator on its first line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--database", required=True, help="database that the views were written from")
    parser.add_argument("--flow", help="flow folder with macros/; the database's folder by default")
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--only", help="comma-separated groups: views, lef, pins, gds, liberty, sdc, scan")
    parser.add_argument("--sdc-corners", default="ss,tt,ff", help="corners at which the SDCs are timed")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    views = os.path.abspath(options.views)
    flow_dir = os.path.abspath(options.flow or os.path.dirname(options.database))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    os.environ.setdefault("FLOW_HOME", flow_home)
    groups_asked = set(options.only.split(",")) if options.only else {"views", "lef", "pins", "gds", "liberty", "sdc", "scan"}
    unknown = groups_asked - {"views", "lef", "pins", "gds", "liberty", "sdc", "scan"}
    if unknown:
        parser.error(f"no check group {', '.join(sorted(unknown))}")
    if options.only:
        print(f"check_views: only {', '.join(sorted(groups_asked))}")

    present = {name: os.path.join(views, name) for name in FILES if os.path.isfile(os.path.join(views, name))
               and os.path.getsize(os.path.join(views, name)) > 0}
    absent = [name for name in FILES if name not in present]
    result("views/files", not absent, f"missing or empty: {', '.join(absent)}" if absent else f"{len(FILES)} views in {views}")
    check_headers(present)

    ports = netlist_ports(present["tge.v"]) if "tge.v" in present else None
    if ports is None:
        result("views/netlist", False, "no netlist ports to hold the other views to")
        return finish()
    bits, buses = ports
    database = None
    if groups_asked & {"views", "lef", "pins"}:
        database = database_view(os.path.abspath(options.database), root)
        if database is not None:
            signals = {name: io.lower() for name, (io, use) in database["terms"].items() if use not in ("POWER", "GROUND")}
            compare_ports("database/ports", signals, bits, "block terminals")
    if "gds" in groups_asked and "tge.gds" in present:
        check_gds(present["tge.gds"])
    if groups_asked & {"lef", "pins"} and "tge.lef" in present and database is not None:
        shapes = check_lef(present["tge.lef"], options.technology, database, bits)
        if shapes is not None and "tge.pins" in present:
            check_pin_order(present["tge.pins"], shapes, database["die"])

    libraries = {name: present[name] for name in LIBRARIES if name in present}
    if "liberty" in groups_asked:
        for mode in MODES:
            latencies = []
            for tag, _ in CORNERS:
                name = f"tge_{mode}_{tag}.lib"
                if name in present:
                    check_liberty(present[name], f"tge_{mode}_{tag}", mode, bits, buses)
                    latencies.append((tag, clock_latency(present[name])))
            if len(latencies) == len(CORNERS):
                values = [value for _, value in latencies]
                ordered = None not in values and values[0] > values[1] > values[2]
                result(f"liberty/{mode}/corners", ordered, "late core_clk insertion delay " +
                       ", ".join(f"{tag} {value if value is None else f'{value:.1f}'}" for tag, value in latencies)
                       + (", slowest first" if ordered else ", which must fall from ss to tt to ff"))

    if "sdc" in groups_asked:
        timed = [(tag, corner) for tag, corner in CORNERS if tag in options.sdc_corners.split(",")]
        for mode in MODES:
            name = f"tge_{mode}.sdc"
            if name not in present:
                continue
            check_standalone(present[name], mode)
            check_sdc_latency(present[name], mode, libraries)
            if "tge.spef" not in present:
                result(f"sdc/{mode}/timing", False, "no tge.spef to time the SDC on")
                continue
            for tag, corner in timed:
                check_sdc(present[name], mode, tag, corner, views, flow_dir, root, options.threads)

    if "scan" in groups_asked and "tge.scan" in present:
        check_scan(present["tge.scan"], Netlist(present["tge.v"], bits), buffer_cells(flow_home))
    return finish()


def finish():
    print(f"check_views: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

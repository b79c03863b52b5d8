"""Check the hand-off views of dtu_tx, or of a derivative named TOP, written by make views.

usage: check_views.py VIEWS_DIR [TOP]
"""
import fnmatch
import os
import re
import subprocess
import sys

import klayout.db as db

TOP = "dtu_tx"
CORNERS = ("slow", "typical", "fast")
MODES = {"func": "0", "shift": "1"}
BLOCKED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
GRID = "TopMetal1"
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
EDGE = 0.01

faults = []


def fault(message):
    faults.append(message)
    print("FAULT: " + message)


def settings():
    script = "source %s; puts [list $pin_sides $pin_layers_horizontal $pin_layers_vertical]" % SETTINGS
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    words = tcl_list(result.stdout)
    sides = tcl_list(words[0])
    patterns = {side: tcl_list(sides[index + 1]) for index, side in enumerate(sides) if index % 2 == 0}
    return patterns, {"horizontal": tcl_list(words[1]), "vertical": tcl_list(words[2])}


def tcl_list(text):
    items, depth, current = [], 0, ""
    for character in text.strip():
        if character == "{":
            depth += 1
            if depth == 1:
                continue
        elif character == "}":
            depth -= 1
            if depth == 0:
                items.append(current)
                current = ""
                continue
        if depth == 0 and character.isspace():
            if current:
                items.append(current)
            current = ""
        else:
            current += character
    if current:
        items.append(current)
    return items


# abstract
def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        fault("%s has no complete MACRO" % path)
        return None
    body = macro.group(2)
    lef = {"name": macro.group(1), "pins": {}, "obs": {}, "size": None, "class": None}
    match = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if match:
        lef["size"] = (float(match.group(1)), float(match.group(2)))
    match = re.search(r"^\s*CLASS (\w+) ;", body, re.M)
    if match:
        lef["class"] = match.group(1)
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"^\s*USE (\w+) ;", match.group(2), re.M)
        lef["pins"][match.group(1)] = {"use": use.group(1) if use else None, "shapes": shapes(match.group(2))}
    match = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if match:
        for layer, rect in shapes(match.group(1)):
            lef["obs"].setdefault(layer, []).append(rect)
    return lef


def shapes(text):
    result, layer = [], None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            result.append((layer, tuple(float(word) for word in words[1:5])))
    return result


def edge_of(rect, width, height):
    left, bottom, right, top = rect
    if abs(left) < EDGE:
        return "left"
    if abs(right - width) < EDGE:
        return "right"
    if abs(bottom) < EDGE:
        return "bottom"
    if abs(top - height) < EDGE:
        return "top"
    return None


def check_lef(lef):
    patterns, layers = settings()
    width, height = lef["size"] or (0.0, 0.0)
    if lef["name"] != TOP or lef["class"] != "BLOCK" or width <= 0 or height <= 0:
        fault("abstract is MACRO %s, CLASS %s, SIZE %s" % (lef["name"], lef["class"], lef["size"]))
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signals.items()):
        sides = [side for side, names in patterns.items() if any(fnmatch.fnmatchcase(name, p) for p in names)]
        if len(sides) != 1:
            fault("pin %s matches %d pin sides" % (name, len(sides)))
            continue
        allowed = layers["horizontal"] if sides[0] in ("left", "right") else layers["vertical"]
        if not pin["shapes"]:
            fault("pin %s has no shape" % name)
        for layer, rect in pin["shapes"]:
            edge = edge_of(rect, width, height)
            if edge != sides[0] or layer not in allowed:
                fault("pin %s is on %s at the %s edge, expected %s at the %s edge" % (
                    name, layer, edge, " or ".join(allowed), sides[0]))
    grid = set()
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not pin or pin["use"] != use or not pin["shapes"]:
            fault("supply pin %s missing, not USE %s, or without shapes" % (name, use))
            continue
        off_grid = [layer for layer, _ in pin["shapes"] if layer != GRID]
        if off_grid:
            fault("supply pin %s has shapes on %s" % (name, ", ".join(sorted(set(off_grid)))))
        grid |= {rect for layer, rect in pin["shapes"] if layer == GRID}
    whole = (0.0, 0.0, width, height)
    for layer in BLOCKED:
        if not any(all(abs(a - b) < EDGE for a, b in zip(rect, whole)) for rect in lef["obs"].get(layer, [])):
            fault("no obstruction over the whole block on %s" % layer)
    straps = lef["obs"].get(GRID, [])
    if not straps:
        fault("no obstruction on %s" % GRID)
    elif set(straps) != grid:
        fault("%s obstruction is not the supply grid (%d rectangles, %d strap pins)" % (GRID, len(straps), len(grid)))
    extra = sorted(set(lef["obs"]) - set(BLOCKED) - {GRID})
    if extra:
        fault("obstruction on %s, which the chip owns" % ", ".join(extra))
    print("views: abstract %s %.2f x %.2f um, %d signal pins, %d supply straps, obstructions on %s" % (
        lef["name"], width, height, len(signals), len(grid), ", ".join(sorted(lef["obs"]))))
    return set(signals)


# timing models
def read_liberty(path):
    library = {"name": None, "cells": [], "voltage": None, "pins": set(), "arcs": {}, "types": {}}
    stack = []
    pin = arc = table = None
    counts = {}
    for line in open(path):
        text = line.strip()
        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
        if group:
            kind, argument = group.groups()
            stack.append(kind)
            if kind == "library":
                library["name"] = argument
            elif kind == "cell":
                library["cells"].append(argument)
            elif kind == "pin" and stack[-2:-1] in (["cell"], ["bus"]):
                pin = argument
                library["pins"].add(pin)
            elif kind == "timing":
                arc = {"pin": pin, "values": []}
            elif kind in ("cell_rise", "cell_fall") and arc is not None:
                table = arc["values"]
            continue
        if text.startswith("}"):
            kind = stack.pop() if stack else None
            if kind == "timing" and arc is not None:
                key = (arc["pin"], arc.get("related_pin"), arc.get("timing_type"), "sdf_cond" in arc)
                counts[key] = counts.get(key, 0) + 1
                library["arcs"][key + (counts[key],)] = min(arc["values"]) if arc["values"] else None
                library["types"][arc.get("timing_type")] = library["types"].get(arc.get("timing_type"), 0) + 1
                arc = None
            elif kind in ("cell_rise", "cell_fall"):
                table = None
            elif kind == "pin" and stack[-1:] in (["cell"], ["bus"]):
                pin = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
        if attribute:
            name, value = attribute.groups()
            if name == "nom_voltage" and stack == ["library"]:
                library["voltage"] = float(value)
            elif arc is not None and name in ("related_pin", "timing_type", "sdf_cond"):
                arc[name] = value
        if table is not None:
            table.extend(float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text.split("values")[-1]))
    return library


def check_liberty(libraries, ports, clocks):
    for corner, library in libraries.items():
        if library["name"] != "%s_%s" % (TOP, corner) or library["cells"] != [TOP]:
            fault("%s Liberty is library %s with cells %s" % (corner, library["name"], library["cells"]))
        if library["pins"] != ports:
            fault("%s Liberty pins differ from the abstract's: %s" % (
                corner, ", ".join(sorted(library["pins"] ^ ports)[:5])))
        for kind in ("setup_rising", "hold_rising", "rising_edge"):
            if not library["types"].get(kind):
                fault("%s Liberty has no %s arc" % (corner, kind))
        related = {key[1] for key in library["arcs"] if key[2] in ("setup_rising", "hold_rising", "rising_edge")}
        if not related <= clocks:
            fault("%s Liberty arcs start at %s, which no mode clocks" % (corner, ", ".join(sorted(related - clocks))))
        empty = [key for key, value in library["arcs"].items()
                 if value is None and key[2] in ("rising_edge", "falling_edge")]
        if empty:
            fault("%s Liberty has %d clock-to-output arcs without a delay table" % (corner, len(empty)))
        print("views: %s Liberty %s at %s V, %d pins, %s" % (corner, library["name"], library["voltage"],
              len(library["pins"]), ", ".join("%d %s" % (count, kind) for kind, count in sorted(library["types"].items()))))
    slow, typical, fast = (libraries[corner] for corner in CORNERS)
    if not (slow["voltage"] or 0) < (typical["voltage"] or 0) < (fast["voltage"] or 0):
        fault("nominal voltages %s, %s, %s do not rise from slow to fast" % (
            slow["voltage"], typical["voltage"], fast["voltage"]))
    if not slow["arcs"].keys() == typical["arcs"].keys() == fast["arcs"].keys():
        fault("the corners' Liberty views have different arcs")
    outputs = [key for key in slow["arcs"] if key[2] in ("rising_edge", "falling_edge")
               and None not in (slow["arcs"][key], typical["arcs"].get(key), fast["arcs"].get(key))]
    if not outputs:
        fault("no clock-to-output arc in all three corners")
        return
    ordered = [key for key in outputs if fast["arcs"][key] < typical["arcs"][key] < slow["arcs"][key]]
    worst = max(outputs, key=lambda key: fast["arcs"][key] / slow["arcs"][key])
    if len(ordered) != len(outputs):
        fault("%d of %d clock-to-output arcs are not faster at the fast corner than at the slow one" % (
            len(outputs) - len(ordered), len(outputs)))
    print("views: clock-to-output fast < typical < slow on %d of %d arcs; closest %s from %s: %.3f, %.3f, %.3f ns" % (
        len(ordered), len(outputs), worst[0], worst[1], fast["arcs"][worst], typical["arcs"][worst],
        slow["arcs"][worst]))


# parasitics
def read_spef(path):
    design, nets, total = None, 0, 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith("*DESIGN "):
                design = line.split('"')[1]
    return design, nets, total


def check_spef(spefs):
    for corner, (design, nets, total) in spefs.items():
        if design != TOP or nets == 0:
            fault("%s SPEF is design %s with %d nets" % (corner, design, nets))
        print("views: %s SPEF %d nets, %.1f pF in all" % (corner, nets, total))
    counts = {nets for _, nets, _ in spefs.values()}
    if len(counts) != 1:
        fault("the corners' SPEF files hold different nets")
    slow, typical, fast = (spefs[corner][2] for corner in CORNERS)
    if not slow > typical > fast:
        fault("total capacitance does not fall from slow to typical to fast")


# constraints
def check_sdc(path, mode):
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("# %s mode" % mode):
        fault("%s does not start with the %s mode comment" % (path, mode))
    clocks = set()
    for line in lines:
        match = re.match(r"create_clock .*\[get_ports \{?([\w\[\]]+)\}?\]", line)
        if match:
            clocks.add(match.group(1))
    cases = re.findall(r"^set_case_analysis (\d) \[get_ports \{?(\w+)\}?\]", "\n".join(lines), re.M)
    held = {port: value for value, port in cases}
    for port in ("scan_en", "test_mode"):
        if held.get(port) != MODES[mode]:
            fault("%s holds %s at %s, expected %s" % (path, port, held.get(port), MODES[mode]))
    if not clocks:
        fault("%s creates no clock" % path)
    print("views: %s mode SDC, %d lines, clocks %s" % (mode, len(lines), ", ".join(sorted(clocks))))
    return clocks


# netlist and layout
def netlist_ports(path):
    text = open(path).read()
    module = re.search(r"^module %s\s*\((.*?)\);(.*?)^endmodule" % TOP, text, re.M | re.S)
    if not module:
        fault("%s has no module %s" % (path, TOP))
        return set(), 0
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(bit) for bit in width[1:-1].split(":"))
                ports |= {"%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)}
            else:
                ports.add(name)
    instances = len(re.findall(r"^\s*\w+\s+\S+\s*\(", module.group(2), re.M))
    return ports, instances


def check_gds(path, size):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fault("GDS top cells are %s" % ", ".join(tops))
        return
    top = layout.top_cell()
    box = top.dbbox()
    if size and (abs(box.left) > EDGE or abs(box.bottom) > EDGE or abs(box.right - size[0]) > EDGE
                 or abs(box.top - size[1]) > EDGE):
        fault("GDS extent %s is not the abstract's outline %.2f x %.2f" % (box, size[0], size[1]))
    empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()})
    if empty:
        fault("GDS cells without a layout: %s" % ", ".join(empty[:5]))
    print("views: GDS top %s, %.2f x %.2f um, %d child cells" % (TOP, box.width(), box.height(),
                                                                  len(list(top.each_child_cell()))))


def main():
    global TOP
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    views = sys.argv[1]
    TOP = sys.argv[2] if len(sys.argv) == 3 else TOP
    files = ["%s.gds" % TOP, "%s.lef" % TOP, "%s.v" % TOP]
    files += ["%s_%s.sdc" % (TOP, mode) for mode in MODES]
    files += ["%s_%s.%s" % (TOP, corner, kind) for corner in CORNERS for kind in ("lib", "spef")]
    missing = [name for name in files if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    for name in missing:
        fault("view %s missing or empty" % name)
    if missing:
        sys.exit("views check failed: %d view(s) missing" % len(missing))
    path = lambda name: os.path.join(views, name)

    lef = read_lef(path("%s.lef" % TOP))
    if lef is None:
        sys.exit("views check failed: no abstract")
    ports = check_lef(lef)

    clocks = set()
    for mode in MODES:
        clocks |= check_sdc(path("%s_%s.sdc" % (TOP, mode)), mode)
    check_liberty({corner: read_liberty(path("%s_%s.lib" % (TOP, corner))) for corner in CORNERS}, ports, clocks)
    check_spef({corner: read_spef(path("%s_%s.spef" % (TOP, corner))) for corner in CORNERS})

    netlist, instances = netlist_ports(path("%s.v" % TOP))
    if netlist != ports:
        fault("netlist ports differ from the abstract's pins: %s" % ", ".join(sorted(netlist ^ ports)[:5]))
    print("views: netlist %d ports, %d instances" % (len(netlist), instances))
    check_gds(path("%s.gds" % TOP), lef["size"])

    if faults:
        sys.exit("views check failed: %d fault(s)" % len(faults))
    print("views check passed")


if __name__ == "__main__":
    main()

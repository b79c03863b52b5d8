#!/usr/bin/env python3
"""Compare the LEF abstract of a macro with a reference abstract.

usage: compare_abstract.py REFERENCE.lef CANDIDATE.lef [MACRO]

Exits 1 on a difference and 2 when a file cannot be read or parsed. Antenna
figures are read and not compared.
"""

import re
import sys
from collections import Counter
from decimal import Decimal

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)")
ATTRIBUTES = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN")
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")


class ParseError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        self.position = 0
        self.microns = None
        with open(path) as lef:
            for line_number, line in enumerate(lef, 1):
                for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                    if word.startswith("#"):
                        break
                    self.tokens.append((word, line_number))

    def fail(self, message):
        line = self.tokens[self.position - 1][1] if self.position else 1
        raise ParseError(f"{self.path}:{line}: {message}")

    def more(self):
        return self.position < len(self.tokens)

    def word(self):
        if not self.more():
            self.fail("unexpected end of file")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def statement(self):
        words = []
        while (word := self.word()) != ";":
            words.append(word)
        return words

    def end(self, name):
        if (word := self.word()) != name:
            self.fail(f"END {word} where END {name} was expected")

    def number(self, word):
        if not NUMBER.fullmatch(word):
            self.fail(f"'{word}' is not a number")
        value = Decimal(word)
        if self.microns and (value * self.microns) % 1:
            self.fail(f"{word} is off the grid of {self.microns} database units per micron")
        return value

    def text(self, words):
        return " ".join(show(self.number(word)) if NUMBER.fullmatch(word) else word for word in words)


def show(value):
    return format(value.normalize(), "f") if value else "0"


def units(lef):
    while (word := lef.word()) != "END":
        words = lef.statement()
        if word == "DATABASE":
            if len(words) != 2 or words[0] != "MICRONS" or not words[1].isdigit():
                lef.fail("DATABASE MICRONS needs a whole number")
            lef.microns = int(words[1])
    lef.end("UNITS")


def shape(lef, kind, words):
    mask = ""
    if words[:1] == ["MASK"] and len(words) > 1:
        mask = f"MASK {words[1]} "
        words = words[2:]
    values = [lef.number(word) for word in words]
    if kind == "RECT":
        if len(values) != 4:
            lef.fail("RECT needs four coordinates")
        x1, y1, x2, y2 = values
        values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    elif len(values) < 6 or len(values) % 2:
        lef.fail("POLYGON needs three or more points")
    return kind + " " + mask + " ".join(show(value) for value in values)


def geometry(lef, layers):
    layer = None
    while (word := lef.word()) != "END":
        words = lef.statement()
        if word == "LAYER":
            layer = lef.text(words)
            layers.setdefault(layer, [])
        elif word in ("RECT", "POLYGON") and layer:
            layers[layer].append(shape(lef, word, words))
        else:
            lef.fail(f"cannot read '{word}' here")


def pin(lef, pins):
    name = lef.word()
    if name in pins:
        lef.fail(f"pin {name} appears twice")
    entry = {"DIRECTION": None, "USE": None, "ports": []}
    while (word := lef.word()) != "END":
        if word in ("DIRECTION", "USE"):
            entry[word] = " ".join(lef.statement())
        elif word == "PORT":
            port = {}
            geometry(lef, port)
            entry["ports"].append({layer: sorted(shapes) for layer, shapes in port.items()})
        elif word.startswith("ANTENNA"):
            lef.statement()
        else:
            lef.fail(f"unknown statement '{word}' in pin {name}")
    lef.end(name)
    if not entry["ports"]:
        lef.fail(f"pin {name} has no PORT")
    entry["ports"].sort(key=lambda port: sorted(port.items()))
    pins[name] = entry


def macro(lef, name):
    found = {"pins": {}, "obs": {}}
    while (word := lef.word()) != "END":
        if word in ATTRIBUTES:
            if word in found:
                lef.fail(f"{word} appears twice in macro {name}")
            words = lef.statement()
            found[word] = lef.text(sorted(words) if word == "SYMMETRY" else words)
        elif word == "PIN":
            pin(lef, found["pins"])
        elif word == "OBS":
            geometry(lef, found["obs"])
        else:
            lef.fail(f"unknown statement '{word}' in macro {name}")
    lef.end(name)
    if "SIZE" not in found:
        lef.fail(f"macro {name} has no SIZE")
    if not found["pins"]:
        lef.fail(f"macro {name} has no pins")
    return found


def read(path, name):
    lef = Reader(path)
    macros = {}
    while lef.more():
        word = lef.word()
        if word in HEADER:
            lef.statement()
        elif word == "UNITS":
            units(lef)
        elif word == "MACRO":
            macro_name = lef.word()
            if macro_name in macros:
                lef.fail(f"macro {macro_name} appears twice")
            macros[macro_name] = macro(lef, macro_name)
        elif word == "END" and lef.word() == "LIBRARY":
            break
        else:
            lef.fail(f"unknown statement '{word}'")
    if lef.more():
        lef.fail("text after END LIBRARY")
    if name not in macros:
        raise ParseError(f"{path}: no MACRO {name}")
    found = macros[name]
    found["microns"] = lef.microns
    return found


def compare_layers(where, reference, candidate, lines):
    for layer in sorted(set(reference) | set(candidate)):
        old = Counter(reference.get(layer, []))
        new = Counter(candidate.get(layer, []))
        removed = sorted((old - new).elements())
        added = sorted((new - old).elements())
        if len(removed) == 1 and len(added) == 1:
            lines.append(f"{where}: {layer} shape ({removed[0]}) moved to ({added[0]})")
            continue
        lines += [f"{where}: {layer} shape ({item}) removed" for item in removed]
        lines += [f"{where}: {layer} shape ({item}) added" for item in added]


def compare(reference, candidate, name):
    lines = []
    if reference["microns"] != candidate["microns"]:
        lines.append(f"units: DATABASE MICRONS {reference['microns']} changed to {candidate['microns']}")
    for key in ATTRIBUTES:
        if reference.get(key) != candidate.get(key):
            lines.append(f"macro {name}: {key} {reference.get(key)} changed to {candidate.get(key)}")

    old_pins, new_pins = reference["pins"], candidate["pins"]
    lines += [f"pin {pin_name}: removed" for pin_name in sorted(old_pins.keys() - new_pins.keys())]
    lines += [f"pin {pin_name}: added" for pin_name in sorted(new_pins.keys() - old_pins.keys())]
    for pin_name in sorted(old_pins.keys() & new_pins.keys()):
        old, new = old_pins[pin_name], new_pins[pin_name]
        where = f"pin {pin_name}"
        for key in ("DIRECTION", "USE"):
            if old[key] != new[key]:
                lines.append(f"{where}: {key} {old[key]} changed to {new[key]}")
        old_ports, new_ports = old["ports"], new["ports"]
        if len(old_ports) != len(new_ports):
            lines.append(f"{where}: {len(old_ports)} ports changed to {len(new_ports)}")
            old_ports, new_ports = [merge(old_ports)], [merge(new_ports)]
        for index, (old_port, new_port) in enumerate(zip(old_ports, new_ports), 1):
            port_where = where if len(old_ports) == 1 else f"{where} port {index}"
            compare_layers(port_where, old_port, new_port, lines)

    compare_layers("OBS", reference["obs"], candidate["obs"], lines)
    return lines


def merge(ports):
    layers = {}
    for port in ports:
        for layer, shapes in port.items():
            layers.setdefault(layer, []).extend(shapes)
    return layers


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.split("\n\n")[1])
        return 2
    reference_path, candidate_path = sys.argv[1:3]
    name = sys.argv[3] if len(sys.argv) == 4 else "dtu_tx"
    try:
        reference = read(reference_path, name)
        candidate = read(candidate_path, name)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"compare_abstract: FAIL, cannot parse: {error}")
        return 2

    lines = compare(reference, candidate, name)
    for line in lines:
        print(line)
    if lines:
        count = f"{len(lines)} difference" + ("s" if len(lines) > 1 else "")
        print(f"compare_abstract: FAIL, {count} in macro {name} "
              f"between {reference_path} and {candidate_path}")
        return 1
    pin_shapes = sum(len(shapes) for entry in reference["pins"].values()
                     for port in entry["ports"] for shapes in port.values())
    obs_shapes = sum(len(shapes) for shapes in reference["obs"].values())
    print(f"compare_abstract: PASS, macro {name} agrees: {len(reference['pins'])} pins with "
          f"{pin_shapes} shapes, {obs_shapes} obstruction shapes on {len(reference['obs'])} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())

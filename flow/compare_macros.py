#!/usr/bin/env python3
import re
import sys

MACRO_PREFIX = "RM_IHPSG13_"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*);\s*$")
PLACE = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macros(path):
    found = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- ") or MACRO_PREFIX not in line:
                continue
            component = COMPONENT.match(line)
            if not component or not component.group(2).startswith(MACRO_PREFIX):
                continue
            place = PLACE.search(component.group(3))
            if not place:
                raise ValueError(f"{path}: macro {component.group(1)} has no place: {line.strip()}")
            found[component.group(1)] = (component.group(2),) + place.groups()
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    if not found:
        raise ValueError(f"{path}: no macro of {MACRO_PREFIX}*")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_macros.py REFERENCE.def CANDIDATE.def")
    try:
        reference = macros(sys.argv[1])
        candidate = macros(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(2)

    differences = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            differences.append(f"macro {name}: missing")
        elif name not in reference:
            differences.append(f"macro {name}: added")
        elif reference[name] != candidate[name]:
            master, status, x, y, orient = reference[name]
            new = candidate[name]
            differences.append(f"macro {name}: {status} ({x} {y}) {orient} became {new[1]} ({new[2]} {new[3]}) {new[4]}")
    for line in differences:
        print(line)
    if differences:
        print(f"FAIL, {len(differences)} of {len(reference)} macros differ")
        sys.exit(1)
    print(f"PASS, {len(reference)} macros in the same places and orientations")


if __name__ == "__main__":
    main()

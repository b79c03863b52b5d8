#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    text = open(path).read()
    match = re.search(r"^\s*set\s+scan_chains\s+\{([^}]*)\}", text, re.M)
    if not match:
        fail(f"no scan_chains list in {path}")
    words = match.group(1).split()
    if not words or len(words) % 2:
        fail(f"scan_chains in {path} is not a list of clock and count pairs")
    clocks = []
    for clock, count in zip(words[0::2], words[1::2]):
        if not count.isdigit() or int(count) == 0:
            fail(f"{clock} has a chain count of {count}")
        clocks += [clock] * int(count)
    match = re.search(r"^\s*set\s+scan_chain_limit\s+(\d+)", text, re.M)
    if not match:
        fail(f"no scan_chain_limit in {path}")
    return clocks, int(match.group(1))


def read_stitched(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} lists no chains")
    for column in ("chain", "clock", "flops"):
        if column not in rows[0]:
            fail(f"{path} has no column {column}")
    chains = {}
    for number, row in enumerate(rows, start=2):
        try:
            chain = int(row["chain"])
            flops = int(row["flops"])
        except (TypeError, ValueError):
            fail(f"{path} line {number} does not parse")
        if chain in chains:
            fail(f"chain {chain} is listed twice in {path}")
        chains[chain] = (row["clock"], flops)
    return chains


def netlist_width(path):
    pattern = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                return int(match.group(1)) + 1
    fail(f"no scan_in bus in {path}")


parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("stitched")
parser.add_argument("netlist")
parser.add_argument("lengths")
arguments = parser.parse_args()
for path in (arguments.table, arguments.stitched, arguments.netlist):
    try:
        open(path).close()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

clocks, limit = read_table(arguments.table)
chains = read_stitched(arguments.stitched)
width = netlist_width(arguments.netlist)

if len(clocks) != width:
    fail(f"the chain table has {len(clocks)} chains and the netlist's scan_in has {width} bits")
if sorted(chains) != list(range(len(clocks))):
    fail(f"the stitched chains are not numbered 0 to {len(clocks) - 1}")
for chain, clock in enumerate(clocks):
    stitched_clock, flops = chains[chain]
    if stitched_clock != clock:
        fail(f"chain {chain} is stitched on {stitched_clock}, and the table gives {clock}")
    if not 0 < flops <= limit:
        fail(f"chain {chain} has {flops} flops, outside 1 to {limit}")

with open(arguments.lengths, "w") as out:
    for chain in range(len(clocks)):
        out.write(f"{chains[chain][1]:x}\n")
lengths = [chains[chain][1] for chain in range(len(clocks))]
print(f"scan chains: {len(clocks)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")

#!/usr/bin/env python3
# Writes a copy of the netlist in which the first flop of one chain is
# bypassed: the second flop's scan input takes the chain's scan input, so the
# chain is one flop shorter than the chain report says.
import csv
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: skip_scan_flop.py NETLIST CHAIN_REPORT CHAIN OUT")
netlist_path, report_path, chain, out_path = sys.argv[1:]

with open(report_path, newline="") as handle:
    rows = {row["chain"]: row for row in csv.DictReader(handle, delimiter="\t")}
if chain not in rows:
    sys.exit(f"chain {chain} is not in {report_path}")
first = rows[chain]["first"].replace("\\", "")

text = open(netlist_path).read()
instance = re.compile(r"^ (sg13g2_\w+|RM_\w+) (\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# loads of every net that a scan path can pass: scan inputs and buffer inputs
loads = {}
pins = {}
for match in instance.finditer(text):
    cell, name = match.group(1), match.group(2).strip().lstrip("\\")
    connections = {port: (net, match.start(3) + found.start(2), match.start(3) + found.end(2))
                   for found in [*pin.finditer(match.group(3))] for port, net in [found.groups()]}
    pins[name] = (cell, connections)
    if "SCD" in connections:
        loads.setdefault(connections["SCD"][0], []).append((name, "SCD"))
    elif re.match(r"sg13g2_(buf|dlygate)", cell) and "A" in connections:
        loads.setdefault(connections["A"][0], []).append((name, "A"))

if first not in pins:
    sys.exit(f"{first} is not in {netlist_path}")
chain_input = pins[first][1]["SCD"][0]

# follow the first flop's output through buffers to the next scan input
nets = [pins[first][1]["Q"][0]]
second = None
while nets and second is None:
    net = nets.pop()
    for name, port in loads.get(net, []):
        if port == "SCD":
            second = name
            break
        nets.append(pins[name][1]["X"][0])
if second is None:
    sys.exit(f"no scan flop follows {first}")

_, start, end = pins[second][1]["SCD"]
with open(out_path, "w") as out:
    out.write(text[:start] + chain_input + text[end:])
print(f"chain {chain}: {second} now shifts from {chain_input}, bypassing {first}")

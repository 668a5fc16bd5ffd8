#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_in to scan_out, for the shift simulation."""

import re
import sys
from collections import defaultdict

CHAINS = 16

netlist_file, include_file = sys.argv[1:3]
text = open(netlist_file).read()

# aliases from assign statements
alias = {}


def root(net):
    while net in alias:
        net = alias[net]
    return net


for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    left, right = root(left), root(right)
    if left != right:
        alias[left] = right

# instances and the loads of each net
masters = {}
pins = {}
loads = defaultdict(list)
instance = re.compile(r"^ (\w+) +(\\\S+|\w+) +\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
for master, name, connections in instance.findall(text):
    masters[name] = master
    pins[name] = {term: root(net.strip()) for term, net in pin.findall(connections)}
    for term, net in pins[name].items():
        if term not in ("Y", "QN", "Q", "GCLK"):
            loads[net].append((name, term))


# A buffer or an inverter has the pins A and Y alone.
def repeater(name):
    return set(pins[name]) == {"A", "Y"}


def inverts(name):
    return masters[name].startswith(("INV", "CKINV"))


# next element after a net: a scan flop's SI or the chain's scan output, and the inversions on the way
def next_element(net, index):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == root(f"scan_out[{index}]"):
            found.append(("port", None, inversions))
        for name, term in loads[net]:
            if term == "SI" and masters[name].startswith("SDF"):
                found.append(("flop", name, inversions))
            elif term == "A" and repeater(name):
                pending.append((pins[name]["Y"], inversions + inverts(name)))
    return found


lengths = []
inverted = []
faults = 0
for index in range(CHAINS):
    net = root(f"scan_in[{index}]")
    flops = []
    inversions = 0
    fault = None
    while True:
        found = next_element(net, index)
        if len(found) != 1:
            fault = f"breaks after {len(flops)} flops, {len(found)} next elements"
            break
        kind, name, count = found[0]
        inversions += count
        if kind == "port":
            break
        flops.append(name)
        inversions += 1
        if len(flops) > len(masters):
            fault = "loops"
            break
        net = pins[name].get("QN")
        if net is None:
            fault = f"stops at {name}, whose QN drives nothing"
            break
    if fault:
        print(f"netlist chain {index:2d}: {fault}")
        faults += 1
        lengths.append(-1)
        inverted.append(0)
    else:
        lengths.append(len(flops))
        inverted.append(inversions % 2)

scan_flops = sum(master.startswith("SDF") for master in masters.values())
on_chains = sum(length for length in lengths if length > 0)
print(f"netlist: {on_chains} of {scan_flops} scan flops on {CHAINS - faults} whole chains")

top = re.findall(r"^module\s+(\w+)", text, re.M)[-1]

with open(include_file, "w") as out:
    out.write(f"`define SCAN_TOP {top}\n")
    out.write(f"localparam int CHAINS = {CHAINS};\n")
    out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
    out.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
    out.write(f"localparam int LONGEST = {max(lengths)};\n")

sys.exit(1 if faults or on_chains != scan_flops else 0)

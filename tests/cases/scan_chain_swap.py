#!/usr/bin/env python3
# deliberate test bug: exchanges the scan inputs of two flops of one chain in a netlist,
# which leaves a shorter chain and a loop that no scan input reaches
import os
import re
import sys

if len(sys.argv) not in (3, 6):
    sys.exit(f"usage: {sys.argv[0]} NETLIST CHAIN_LIST [CHAIN FIRST SECOND]")
netlist_path, chain_path = sys.argv[1], sys.argv[2]
chain, first, second = (int(value) for value in sys.argv[3:6]) if len(sys.argv) == 6 else (0, 100, 300)

# The netlist is changed in place, so it must lie in the working copy, never behind a
# link into a shared build.
root = os.path.realpath(os.getcwd())
if not os.path.realpath(netlist_path).startswith(root + os.sep):
    sys.exit(f"{netlist_path} lies outside {root}; refusing to change it")

# CHAIN POSITIONS
instances = {}
with open(chain_path) as chains:
    next(chains)
    for line in chains:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 5 and int(fields[0]) == chain and int(fields[1]) in (first, second):
            instances[int(fields[1])] = fields[4].replace("\\", "")
if len(instances) != 2:
    sys.exit(f"chain {chain} has no flops at positions {first} and {second}")

# SCAN INPUTS
with open(netlist_path) as netlist:
    text = netlist.read()
scan_inputs = {}
for position, name in instances.items():
    match = re.search(r"\\" + re.escape(name) + r"\s+\([^;]*?\.SI\(([^)]*)\)", text)
    if not match:
        sys.exit(f"no scan input for {name}")
    scan_inputs[position] = match

first_match, second_match = sorted(scan_inputs.values(), key=lambda match: match.start(1))
text = (text[:first_match.start(1)] + second_match.group(1)
        + text[first_match.end(1):second_match.start(1)] + first_match.group(1)
        + text[second_match.end(1):])
with open(netlist_path, "w") as netlist:
    netlist.write(text)
print(f"chain {chain}: scan inputs of positions {first} ({scan_inputs[first].group(1)}) "
      f"and {second} ({scan_inputs[second].group(1)}) exchanged in {netlist_path}")

#!/usr/bin/env python3
# deliberate test bug: copies a netlist with the scan enable (SE) of one chain flop tied
# low, so that in shift the flop takes its D input, a functional one by default
import os
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit(f"usage: {sys.argv[0]} NETLIST OUTPUT [INSTANCE]")
netlist_path, output_path = sys.argv[1], sys.argv[2]
chosen = sys.argv[3].replace("\\", "") if len(sys.argv) == 4 else "u_bond_receiver.input_valid$_DFF_P_"
# The copy never goes beside the netlist, which is a build's own output.
if os.path.dirname(os.path.realpath(output_path)) == os.path.dirname(os.path.realpath(netlist_path)):
    sys.exit(f"{output_path} lies in the netlist's own folder; refusing to write it")

with open(netlist_path) as netlist:
    text = netlist.read()

statement = re.compile(r"^\s*(SDF\w+)\s+\\?" + re.escape(chosen) + r"\s+\(([^;]*)\)\s*;", re.M)
found = list(statement.finditer(text))
if len(found) != 1:
    sys.exit(f"{len(found)} scan flops named {chosen} in {netlist_path}")
match = found[0]
pin = re.search(r"\.SE\(([^()]*)\)", match.group(2))
if not pin:
    sys.exit(f"{chosen} has no SE pin")
net = pin.group(1).strip()
if net == "1'b0":
    sys.exit(f"{chosen} already has its SE pin tied low")
data = re.search(r"\.D\(([^()]*)\)", match.group(2))

start, end = match.start(2) + pin.start(1), match.start(2) + pin.end(1)
text = text[:start] + "1'b0" + text[end:]
with open(output_path, "w") as output:
    output.write(text)
print(f"{chosen}: SE moved from {net} to 1'b0, D on {data.group(1).strip() if data else 'no net'}, in {output_path}")

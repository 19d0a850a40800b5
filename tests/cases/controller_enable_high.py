#!/usr/bin/env python3
# deliberate test bug: copies a netlist with the enable (ENA) of one clock controller
# gate tied high, so that a scan gate passes scan_clk in capture or a fast gate passes
# its fast clock in shift
import os
import re
import sys

GATES = re.compile(r"u_clock_controller_(pix|bond)\.u_(fast|scan)_gate$")

if len(sys.argv) != 4:
    sys.exit(f"usage: {sys.argv[0]} NETLIST OUTPUT GATE, GATE such as u_clock_controller_pix.u_scan_gate")
netlist_path, output_path = sys.argv[1], sys.argv[2]
gate = sys.argv[3].replace("\\", "")
if not GATES.match(gate):
    sys.exit(f"{gate} is not a fast or scan gate of a clock controller")
# The copy never goes beside the netlist, which is a build's own output.
if os.path.dirname(os.path.realpath(output_path)) == os.path.dirname(os.path.realpath(netlist_path)):
    sys.exit(f"{output_path} lies in the netlist's own folder; refusing to write it")

with open(netlist_path) as netlist:
    text = netlist.read()

# GATE CELL
cells = list(re.finditer(r"^\s*ICG\w*\s+\\" + re.escape(gate + ".u_cell") + r"\s+\(([^;]*)\)\s*;", text, re.M))
if len(cells) != 1:
    sys.exit(f"{len(cells)} ICG cells named {gate}.u_cell in {netlist_path}")
cell = cells[0]
enable = re.search(r"\.ENA\(([^()]*)\)", cell.group(1))
if not enable:
    sys.exit(f"{gate}.u_cell has no ENA pin")
net = enable.group(1).strip()
if net == "1'b1":
    sys.exit(f"{gate}.u_cell already has its ENA pin tied high")

start = cell.start(1) + enable.start(1)
end = cell.start(1) + enable.end(1)
text = text[:start] + "1'b1" + text[end:]
with open(output_path, "w") as output:
    output.write(text)
print(f"{gate}.u_cell: ENA moved from {net} to 1'b1 in {output_path}")

#!/usr/bin/env python3
# test input: copies a netlist with spare scan flops and clock gates added, in no chain,
# clocked, their other inputs tied low and their outputs open, as release 1.4 places them
import os
import re
import sys

if len(sys.argv) not in (3, 4, 5):
    sys.exit(f"usage: {sys.argv[0]} NETLIST OUTPUT [FLOPS [PREFIX]]")
netlist_path, output_path = sys.argv[1], sys.argv[2]
flops = int(sys.argv[3]) if len(sys.argv) > 3 else 140
prefix = sys.argv[4] if len(sys.argv) > 4 else "spare_"
gates = 2
# The copy never goes beside the netlist, which is a build's own output.
if os.path.dirname(os.path.realpath(output_path)) == os.path.dirname(os.path.realpath(netlist_path)):
    sys.exit(f"{output_path} lies in the netlist's own folder; refusing to write it")

with open(netlist_path) as netlist:
    text = netlist.read()
if re.search(r"^\s*\w+\s+\\?" + re.escape(prefix), text, re.M):
    sys.exit(f"{netlist_path} already has instances named {prefix}*")

# SPARE CELLS
# Added before the end of the top module, which is the netlist's last, on the
# clock leaf of the netlist's first scan flop.
leaf = re.search(r"^\s*SDF\w+\s+\S+\s+\(\.CLK\(([^()]*)\)", text, re.M)
if not leaf:
    sys.exit(f"{netlist_path} has no scan flop with its clock pin first")
clock = leaf.group(1).strip()
cells = []
for index in range(flops):
    cells.append(f" SDFHx1_ASAP7_75t_R {prefix}flop_{index} (.CLK({clock}),\n"
                 f"    .QN(),\n    .D(1'b0),\n    .SE(1'b0),\n    .SI(1'b0));\n")
for index in range(gates):
    cells.append(f" ICGx1_ASAP7_75t_R {prefix}gate_{index} (.CLK({clock}),\n"
                 f"    .ENA(1'b0),\n    .GCLK(),\n    .SE(1'b0));\n")
end = text.rfind("endmodule")
if end < 0:
    sys.exit(f"{netlist_path} has no endmodule")
text = text[:end] + "".join(cells) + text[end:]
with open(output_path, "w") as output:
    output.write(text)
print(f"{flops} scan flops and {gates} clock gates named {prefix}* added on {clock} in {output_path}")

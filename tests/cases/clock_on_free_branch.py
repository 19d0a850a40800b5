#!/usr/bin/env python3
# deliberate test bug: copies a netlist with one flop's CLK pin moved from its gated
# clock to the free-running clk_pix net that feeds the pixel controller's fast gate
import os
import re
import sys

FAST_GATE = "u_clock_controller_pix.u_fast_gate.u_cell"
ECO_FLOP = re.compile(r"u_pixel_registers\.corrected_")
RELEASE_FLOP = re.compile(r"u_pixel_registers\.")

if len(sys.argv) not in (3, 4):
    sys.exit(f"usage: {sys.argv[0]} NETLIST OUTPUT [INSTANCE]")
netlist_path, output_path = sys.argv[1], sys.argv[2]
chosen = sys.argv[3] if len(sys.argv) == 4 else None
# The copy never goes beside the netlist, which is a build's own output.
if os.path.dirname(os.path.realpath(output_path)) == os.path.dirname(os.path.realpath(netlist_path)):
    sys.exit(f"{output_path} lies in the netlist's own folder; refusing to write it")

with open(netlist_path) as netlist:
    text = netlist.read()

# FREE-RUNNING NET
gate = re.search(r"\\" + re.escape(FAST_GATE) + r"\s+\([^;]*?\.CLK\(([^)]*)\)", text)
if not gate:
    sys.exit(f"no CLK pin on {FAST_GATE}")
free_net = gate.group(1).strip()

# FLOP
# The first ECO flop by default, or a pixel-register flop where the netlist has none.
flops = list(re.finditer(r"^\s*(?:SDF|DFF)\w*\s+\\(\S+)\s+\([^;]*?\.CLK\(([^)]*)\)", text, re.M))
if chosen:
    candidates = [flop for flop in flops if flop.group(1) == chosen.replace("\\", "")]
else:
    candidates = ([flop for flop in flops if ECO_FLOP.match(flop.group(1))]
                  or [flop for flop in flops if RELEASE_FLOP.match(flop.group(1))])
if not candidates:
    sys.exit("no flop to move")
flop = candidates[0]
if flop.group(2).strip() == free_net:
    sys.exit(f"{flop.group(1)} is already on {free_net}")

text = text[:flop.start(2)] + free_net + text[flop.end(2):]
with open(output_path, "w") as output:
    output.write(text)
print(f"{flop.group(1)}: CLK moved from {flop.group(2).strip()} to {free_net} in {output_path}")

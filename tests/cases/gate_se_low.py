#!/usr/bin/env python3
# deliberate test bug: copies a netlist with the test enable (SE) of one RTL clock gate
# tied low, so that shift with the gate's functional enable held low skips its flops
import os
import re
import sys

BUFFER = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_[A-Z]+$")

if len(sys.argv) not in (3, 4):
    sys.exit(f"usage: {sys.argv[0]} NETLIST OUTPUT [GATE]")
netlist_path, output_path = sys.argv[1], sys.argv[2]
chosen = sys.argv[3].replace("\\", "") if len(sys.argv) == 4 else None
# The copy never goes beside the netlist, which is a build's own output.
if os.path.dirname(os.path.realpath(output_path)) == os.path.dirname(os.path.realpath(netlist_path)):
    sys.exit(f"{output_path} lies in the netlist's own folder; refusing to write it")

with open(netlist_path) as netlist:
    text = netlist.read()

# INSTANCES
# Cell, name, pins and the span of each pin's net in the text
instances = []
for statement in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s+\(([^;]*)\)\s*;", text, re.M):
    pins = {}
    for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", statement.group(3)):
        pins[pin.group(1)] = (pin.group(2).strip(), statement.start(3) + pin.start(2),
                              statement.start(3) + pin.end(2))
    instances.append((statement.group(1), statement.group(2), pins))

# RTL GATES
# ICG cells outside the clock controllers, in netlist order
gates = [(name, pins) for cell, name, pins in instances
         if cell.startswith("ICG") and not name.startswith("u_clock_controller_")]
if not gates:
    sys.exit(f"{netlist_path} has no RTL clock gate")
gate_of_output = {pins["GCLK"][0]: name for name, pins in gates if "GCLK" in pins}

# FLOPS BEHIND EACH GATE
# A flop's clock is followed back through buffers and inverters to the first cell
# that is neither.
buffer_input = {pins["Y"][0]: pins["A"][0] for cell, name, pins in instances
                if BUFFER.match(cell) and "A" in pins and "Y" in pins}
flops_behind = {}
for cell, name, pins in instances:
    if not cell.startswith(("SDF", "DFF")) or "CLK" not in pins:
        continue
    net = pins["CLK"][0]
    seen = set()
    while net in buffer_input and net not in seen:
        seen.add(net)
        net = buffer_input[net]
    if net in gate_of_output:
        flops_behind[gate_of_output[net]] = flops_behind.get(gate_of_output[net], 0) + 1

# The first gate with flops behind it by default, since a gate that clocks only a
# macro leaves the chains whole.
if chosen:
    candidates = [gate for gate in gates if gate[0] == chosen]
else:
    candidates = [gate for gate in gates if flops_behind.get(gate[0], 0) > 0]
if not candidates:
    sys.exit(f"no RTL clock gate {chosen}" if chosen else "no RTL clock gate has flops behind it")
name, pins = candidates[0]
if "SE" not in pins:
    sys.exit(f"{name} has no SE pin")
net, start, end = pins["SE"]
if net == "1'b0":
    sys.exit(f"{name} already has its SE pin tied low")

text = text[:start] + "1'b0" + text[end:]
with open(output_path, "w") as output:
    output.write(text)
print(f"{name}: SE moved from {net} to 1'b0, {flops_behind.get(name, 0)} flops behind it, in {output_path}")

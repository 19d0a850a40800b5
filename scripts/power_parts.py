#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]

# The kit's views charge this on every rise and fall of a macro clock pin,
# whether the macro is enabled in that cycle or not.
CLOCK_PIN_ENERGY_J = 1.345e-12

# Clock pin and the enable that qualifies it, by macro family
MACRO_CLOCKS = {
    "fakeram7_": (("clk", "ce_in"),),
    "fakeregfile_": (("rclk", "ren_in"), ("wclk", "wen_in")),
}

STANDARD_CELL = re.compile(r".*_ASAP7_75t_[A-Z]+$")
# Spare clusters sit at the top level, so the RTL's u_raster_output.spare_data
# registers do not match.
SPARE = re.compile(r"spare_")
GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB\d)")
FLOP = re.compile(r"(DFF|SDF|DHL|DLL)")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ROUTING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)|^NEW ")


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number") from None


def existing(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    return path


# SIGN-OFF TABLES
def read_instances(path):
    rows = []
    with open(existing(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path} line {line_number}: {len(fields)} fields, not 6")
            where = f"{path} line {line_number}"
            rows.append((fields[0], fields[1], *(number(field, where) for field in fields[2:])))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    with open(existing(path)) as script:
        for line_number, line in enumerate(script, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.strip())
            if not match:
                raise Failure(f"{path} line {line_number}: cannot read {line.strip()!r}")
            where = f"{path} line {line_number}"
            pin = re.sub(r"\\(.)", r"\1", match[1])
            activity[pin] = (number(match[2], where), number(match[3], where))
    if not activity:
        raise Failure(f"{path}: no pin activity")
    return activity


def signoff_total(path):
    try:
        report = json.loads(existing(path).read_text())
        return report["name"], float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power total ({error!r})") from None


# Sign-off adds power.macro_mw of its configuration to each copy of the macro.
def declared_macro_power(config, seen=()):
    config = config if config.is_absolute() else REPOSITORY / config
    try:
        settings = tomllib.loads(existing(config).read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{config}: {error}") from None
    declared = dict(settings.get("power", {}).get("macro_mw", {}))
    included = settings.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        if Path(other) in seen:
            continue
        declared |= declared_macro_power(Path(other), (*seen, Path(other)))
    return declared


# LAYOUT
class Layout:
    def __init__(self, path):
        self.cells = {}
        self.connections = {}
        self.clock_nets = set()
        self.net_of = {}
        section = None
        name = None
        heading = False
        with open(existing(path)) as layout:
            for line in layout:
                line = line.strip()
                if section is None:
                    if line.startswith("COMPONENTS "):
                        section = "components"
                    elif line.startswith("NETS "):
                        section = "nets"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "components":
                    if line.startswith("- "):
                        fields = line.split()
                        self.cells[fields[1].replace("\\", "")] = fields[2]
                    continue
                if line.startswith("- "):
                    name = line.split()[1].replace("\\", "")
                    self.connections[name] = []
                    heading = True
                if name is None or not heading:
                    continue
                if ROUTING.search(line):
                    line = ROUTING.split(line)[0]
                    heading = False
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    self.connections[name].append((instance.replace("\\", ""), pin))
                if re.search(r"\+\s*USE\s+CLOCK\b", line):
                    self.clock_nets.add(name)
        if not self.cells or not self.connections:
            raise Failure(f"{path}: no COMPONENTS or NETS section")
        if not self.clock_nets:
            raise Failure(f"{path}: no net is marked USE CLOCK")
        self.clock_pins = defaultdict(list)
        for net in self.clock_nets:
            for instance, pin in self.connections[net]:
                self.net_of[instance, pin] = net
                self.clock_pins[instance].append(pin)
        self.clock_drivers = {self.driver(net)[0] for net in self.clock_nets if self.driver(net)}

    def driver(self, net):
        cells = [(instance, pin) for instance, pin in self.connections[net] if instance != "PIN" and pin in OUTPUT_PINS]
        ports = [(instance, pin) for instance, pin in self.connections[net] if instance == "PIN"]
        return (cells or ports or [None])[0]

    def drives_clock(self, instance):
        return instance in self.clock_drivers

    # Up the clock nets to the ports. A branch that leaves the nets marked
    # USE CLOCK (the scan gate's output into the join) is not followed.
    def clock_ports(self, instance, pin):
        ports, seen, pending = set(), set(), [(instance, pin)]
        while pending:
            net = self.net_of.get(pending.pop())
            if net is None or net in seen:
                continue
            seen.add(net)
            source = self.driver(net)
            if source is None:
                continue
            if source[0] == "PIN":
                ports.add(source[1])
                continue
            pending.extend((source[0], other) for other in self.clock_pins[source[0]] if other != source[1])
        return ports


def macro_pins(cell):
    for prefix, pins in MACRO_CLOCKS.items():
        if cell.startswith(prefix):
            return pins
    raise Failure(f"macro {cell} has no known clock and enable pins")


def pin_activity(activity, pin):
    if pin not in activity:
        raise Failure(f"no activity for {pin}")
    return activity[pin]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", type=Path)
    parser.add_argument("layout", type=Path)
    parser.add_argument("--cells-max", type=float, metavar="MW")
    parser.add_argument("--config", type=Path, help="sign-off configuration, by default the run's own under signoff/")
    arguments = parser.parse_args()

    # INPUTS
    run_name, total_mw = signoff_total(arguments.signoff_out / "report.json")
    rows = read_instances(arguments.signoff_out / "power" / "instances.tsv")
    activity = read_activity(arguments.signoff_out / "activity" / "activity.tcl")
    config = arguments.config.resolve() if arguments.config else Path("signoff") / f"{run_name}.toml"
    declared = declared_macro_power(config)
    layout = Layout(arguments.layout)

    for instance, cell, *_ in rows:
        if layout.cells.get(instance) != cell:
            raise Failure(f"{instance} ({cell}) is not in {arguments.layout} as the same cell, so the layout is not the one measured")
    measured = {instance for instance, *_ in rows}
    for instance in layout.cells:
        if SPARE.match(instance) and instance not in measured:
            raise Failure(f"spare cell {instance} of the layout has no power row")
    if os.environ.get("SPARE_CELLS") and not any(SPARE.match(instance) for instance in measured):
        raise Failure("SPARE_CELLS is set, but no spare cell (spare_*) was measured")
    macro_cells = {cell for _, cell, *_ in rows if not STANDARD_CELL.match(cell)}
    for cell in declared:
        if cell not in macro_cells:
            raise Failure(f"power.macro_mw names {cell}, which is not a macro of the layout")

    # MACROS
    macros = []
    for instance, cell, internal, switching, leakage, total in rows:
        if cell not in macro_cells:
            continue
        clock_w = idle_w = 0.0
        enables = []
        for clock_pin, enable_pin in macro_pins(cell):
            charged, _ = pin_activity(activity, f"{instance}.{clock_pin}")
            _, duty = pin_activity(activity, f"{instance}.{enable_pin}")
            ports = layout.clock_ports(instance, clock_pin)
            if len(ports) != 1:
                raise Failure(f"{instance}.{clock_pin} is fed by {sorted(ports) or 'no port'} along the clock nets, not one clock")
            port = ports.pop()
            port_transitions, _ = pin_activity(activity, port)
            # Two edges in each enabled cycle of the clock port
            useful = min(port_transitions * duty, charged)
            clock_w += charged * CLOCK_PIN_ENERGY_J
            idle_w += (charged - useful) * CLOCK_PIN_ENERGY_J
            enables.append(f"{enable_pin} {duty:.4f} of {port}")
        extra_mw = float(declared.get(cell, 0.0))
        macros.append((cell, instance, total * 1e3 + extra_mw, extra_mw, leakage * 1e3, clock_w * 1e3, idle_w * 1e3, ", ".join(enables)))

    # CELLS
    parts = {part: [0, 0.0] for part in ("gates", "clock buffers", "flops", "logic", "spare")}
    clock_logic = [0, 0.0]
    spare_flops = [0, 0.0]
    cells_leakage_mw = 0.0
    spare_leakage_mw = 0.0
    gates = []
    for instance, cell, internal, switching, leakage, total in rows:
        if cell in macro_cells:
            continue
        dynamic_mw = (internal + switching) * 1e3
        cells_leakage_mw += leakage * 1e3
        if SPARE.match(instance):
            part = "spare"
            spare_leakage_mw += leakage * 1e3
            if FLOP.match(cell):
                spare_flops[0] += 1
                spare_flops[1] += dynamic_mw
        elif GATE.match(cell):
            part = "gates"
            gates.append(instance)
        elif BUFFER.match(cell) and layout.drives_clock(instance):
            part = "clock buffers"
        elif FLOP.match(cell):
            part = "flops"
        else:
            part = "logic"
            if layout.drives_clock(instance):
                clock_logic[0] += 1
                clock_logic[1] += dynamic_mw
        parts[part][0] += 1
        parts[part][1] += dynamic_mw

    # TABLE
    row = "{:<44}{:>10}{:>10}{:>10}  {}"
    print(row.format("MACROS (mW)", "total", "clock pin", "idle edge", "enable duty"))
    for kind in sorted({macro[0] for macro in macros}):
        copies = [macro for macro in macros if macro[0] == kind]
        print(kind)
        for _, instance, instance_mw, _, _, clock_mw, idle_mw, enables in copies:
            print(row.format("  " + instance, f"{instance_mw:.3f}", f"{clock_mw:.3f}", f"{idle_mw:.3f}", enables))
        print(row.format(f"  {len(copies)} copies", *(f"{sum(macro[column] for macro in copies):.3f}" for column in (2, 5, 6)), ""))
    macros_mw = sum(macro[2] for macro in macros)
    idle_mw = sum(macro[6] for macro in macros)
    print(row.format("macros", f"{macros_mw:.3f}", f"{sum(macro[5] for macro in macros):.3f}", f"{idle_mw:.3f}", ""))
    print(row.format("  of which declared in power.macro_mw", f"{sum(macro[3] for macro in macros):.3f}", "", "", ""))
    print(row.format("  of which leakage", f"{sum(macro[4] for macro in macros):.3f}", "", "", ""))

    print()
    row = "{:<44}{:>10}{:>10}"
    print(row.format("CELLS (mW)", "count", "dynamic"))
    clock_count = parts["gates"][0] + parts["clock buffers"][0]
    clock_mw = parts["gates"][1] + parts["clock buffers"][1]
    print(row.format("clock network", clock_count, f"{clock_mw:.3f}"))
    print(row.format("  gates (ICG)", parts["gates"][0], f"{parts['gates'][1]:.3f}"))
    print(row.format("  buffers and inverters on clock nets", parts["clock buffers"][0], f"{parts['clock buffers'][1]:.3f}"))
    print(row.format("flops", parts["flops"][0], f"{parts['flops'][1]:.3f}"))
    print(row.format("logic", parts["logic"][0], f"{parts['logic'][1]:.3f}"))
    print(row.format("  of which other cells on clock nets", clock_logic[0], f"{clock_logic[1]:.3f}"))
    # With D, SE and SI tied, a spare flop's own power is that of its clock
    # pin. The switching power of the clock pins' load is charged to the
    # buffers that drive them, in the clock network above.
    if parts["spare"][0]:
        print(row.format("spare cells", parts["spare"][0], f"{parts['spare'][1]:.3f}"))
        print(row.format("  flops, at their clock pins", spare_flops[0], f"{spare_flops[1]:.3f}"))
        print(row.format("  gates, buffers and ties", parts["spare"][0] - spare_flops[0], f"{parts['spare'][1] - spare_flops[1]:.3f}"))
    cells_mw = sum(part[1] for part in parts.values())
    print(row.format("cells' dynamic power", sum(part[0] for part in parts.values()), f"{cells_mw:.3f}"))
    print(row.format("cells' leakage", "", f"{cells_leakage_mw:.3f}"))
    if parts["spare"][0]:
        print(row.format("  of which spare cells", "", f"{spare_leakage_mw:.3f}"))

    print()
    row = "{:<44}{:>10}{:>14}{:>14}{:>8}"
    print(row.format("CLOCK GATES", "ENA duty", "CLK per s", "GCLK per s", "ratio"))
    for instance in sorted(gates):
        _, enable = pin_activity(activity, f"{instance}.ENA")
        into, _ = pin_activity(activity, f"{instance}.CLK")
        out, _ = pin_activity(activity, f"{instance}.GCLK")
        print(row.format(instance, f"{enable:.4f}", f"{into:.4g}", f"{out:.4g}", f"{out / into:.3f}" if into else "-"))

    # TOTALS
    parts_mw = macros_mw + cells_mw + cells_leakage_mw
    gap_pct = 100 * (parts_mw - total_mw) / total_mw
    print()
    row = "{:<44}{:>10}"
    print("TOTAL (mW)")
    print(row.format(f"sign-off total, run {run_name}", f"{total_mw:.3f}"))
    print(row.format("parts added up", f"{parts_mw:.3f}") + f"  ({gap_pct:+.3f}%)")
    print(row.format("macros' idle clock edges", f"{-idle_mw:.3f}"))
    print(row.format("project figure", f"{total_mw - idle_mw:.3f}"))
    if abs(gap_pct) > 0.1:
        raise Failure(f"the parts add up to {parts_mw:.3f} mW, {gap_pct:+.3f}% off sign-off's {total_mw:.3f} mW (at most 0.1%)")

    if arguments.cells_max is not None:
        if cells_mw > arguments.cells_max:
            print(f"FAIL: cells' dynamic power {cells_mw:.3f} mW is above {arguments.cells_max:.3f} mW")
            return 1
        print(f"PASS: cells' dynamic power {cells_mw:.3f} mW is within {arguments.cells_max:.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

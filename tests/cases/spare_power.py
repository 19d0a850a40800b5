#!/usr/bin/env python3
# test input: copies a sign-off power run with a row for each cell that a layout
# with spare clusters adds, so that the power split can be run on that layout
import json
import re
import shutil
import statistics
import sys
from collections import defaultdict
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit(f"usage: {sys.argv[0]} SIGNOFF_RUN LAYOUT_DEF OUTPUT_RUN")
run, layout, output = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
if output.exists():
    shutil.rmtree(output)
(output / "power").mkdir(parents=True)
(output / "activity").mkdir()
shutil.copy(run / "activity" / "activity.tcl", output / "activity" / "activity.tcl")

# LAYOUT CELLS
cells = {}
in_components = False
for line in layout.read_text().splitlines():
    if line.startswith("COMPONENTS "):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components and line.strip().startswith("- "):
        instance, cell = line.split()[1:3]
        cells[instance.replace("\\", "")] = cell

# CLOCK RATES
# Transitions per second at each flop's clock pin, from the run's activity
clock_rate = {}
for line in (run / "activity" / "activity.tcl").read_text().splitlines():
    match = re.match(r'set "::so::activity\((.+)\.CLK\)" \{(\S+) \S+\}$', line)
    if match:
        clock_rate[re.sub(r"\\(.)", r"\1", match[1])] = float(match[2])

# MEASURED CELLS
# Rows of cells that the layout no longer holds (fill that a spare replaced)
# are dropped.
lines = (run / "power" / "instances.tsv").read_text().splitlines()
kept = [lines[0]]
dropped_mw = 0.0
by_cell = defaultdict(list)
for line in lines[1:]:
    instance, cell, internal, switching, leakage, total = line.split("\t")
    if cells.get(instance) != cell:
        dropped_mw += float(total) * 1e3
        continue
    kept.append(line)
    by_cell[cell].append((float(internal), float(leakage), clock_rate.get(instance, 0.0)))
measured = {line.split("\t")[0] for line in kept[1:]}

# ADDED CELLS
# A spare flop takes the least internal power of its cell's copies on the
# fastest clock, which is about that of the clock pin alone, and every added
# cell the median leakage of its cell, or of its other threshold flavours where
# the run has no copy of it. Nothing of theirs switches.
added = []
for instance, cell in cells.items():
    if instance in measured:
        continue
    copies = by_cell.get(cell) or [value for other, values in by_cell.items()
                                   if other.rsplit("_", 1)[0] == cell.rsplit("_", 1)[0] for value in values]
    if not copies:
        sys.exit(f"no measured copy of {cell} for {instance}")
    internal = 0.0
    if re.match(r"(SDF|DFF)", cell):
        fastest = max(value[2] for value in copies)
        internal = min(value[0] for value in copies if value[2] >= 0.99 * fastest)
    leakage = statistics.median(value[1] for value in copies)
    added.append((instance, cell, internal, 0.0, leakage, internal + leakage))
if not added:
    sys.exit(f"{layout} adds no cell to the run")

with open(output / "power" / "instances.tsv", "w") as table:
    table.write("\n".join(kept) + "\n")
    for row in added:
        table.write("\t".join(str(field) for field in row) + "\n")

# TOTAL
report = json.loads((run / "report.json").read_text())
added_mw = sum(row[5] for row in added) * 1e3
report["figures"] = {"power_mw": report["figures"]["power_mw"] + added_mw - dropped_mw}
(output / "report.json").write_text(json.dumps({"name": report["name"], "figures": report["figures"]}))
print(f"{len(added)} cells added to {output} ({added_mw:.4f} mW), {len(lines) - len(kept)} dropped ({dropped_mw:.4f} mW)")

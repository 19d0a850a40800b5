#!/usr/bin/env python3
# deliberate test bug: copies a constraint folder with the capture bound on the
# clock gates' test enables (the set_max_delay to gate_enable_pins) left out
import pathlib
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit(f"usage: {sys.argv[0]} SDC_FOLDER OUTPUT_FOLDER")
source, output = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
shutil.copytree(source, output)
capture = output / "capture.sdc"
lines = capture.read_text().splitlines(keepends=True)
kept = [line for line in lines if not (line.startswith("set_max_delay") and "$gate_enable_pins" in line)]
if len(kept) != len(lines) - 1:
    sys.exit(f"{capture}: expected one bound on $gate_enable_pins, found {len(lines) - len(kept)}")
capture.write_text("".join(kept))

#!/usr/bin/env python3
# deliberate test bug: copies a constraint folder with the resets' hold check
# cut in both test modes, as releases 1.0 to 1.3 have it
import pathlib
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit(f"usage: {sys.argv[0]} SDC_FOLDER OUTPUT_FOLDER")
source, output = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
shutil.copytree(source, output)
modes = output / "test_modes.tcl"
text = modes.read_text()
cut = "set_false_path -hold -from $reset_inputs -to [get_clocks {clk_pix clk_bond}]\n"
if text.count(cut) != 1:
    sys.exit(f"{modes}: expected one hold cut from $reset_inputs to the fast clocks")
modes.write_text(text.replace(cut, "set_false_path -hold -from $reset_inputs\n"))

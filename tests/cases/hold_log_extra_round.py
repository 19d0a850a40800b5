#!/usr/bin/env python3
# deliberate test bug: copies a route-stage log with a second hold-pass round of
# five buffers that no database holds, so the buffer report's count must differ
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit(f"usage: {sys.argv[0]} LOG OUTPUT")
log_path, output_path = sys.argv[1], sys.argv[2]
if os.path.realpath(log_path) == os.path.realpath(output_path):
    sys.exit(f"{output_path} is the log itself; refusing to write it")

with open(log_path) as log:
    lines = log.readlines()

rounds = [index for index, line in enumerate(lines) if re.search(r"FLW-0985\] Hold pass: \d+ buffers", line)]
if not rounds:
    sys.exit(f"no FLW-0985 line in {log_path}")
lines.insert(rounds[-1] + 1, "[INFO FLW-0985] Hold pass: 5 buffers, 10 nets routed again.\n")

with open(output_path, "w") as output:
    output.writelines(lines)
print(f"{output_path}: a round of 5 buffers after line {rounds[-1] + 1}")

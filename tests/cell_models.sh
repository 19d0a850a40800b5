#!/bin/sh
set -eu

# Writes OUT_DIR/cells.f, the file list of the kit's cell models and the macro
# models that the SOURCE files, a netlist or the RTL, need.
if [ $# -lt 2 ]; then
  echo "usage: $0 OUT_DIR SOURCE..." >&2
  exit 1
fi
out=$(realpath -m "$1")
shift
root=$(cd "$(dirname "$0")/.." && pwd)

for source in "$@"; do
  if [ ! -s "$source" ]; then
    echo "FAIL: no source at $source" >&2
    exit 1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
  echo "FAIL: FLOW_HOME does not hold the kit's cell models" >&2
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v)
mkdir -p "$out"

# CELL FLAVOURS
# The kit ships RVT models only. Each LVT or SLVT cell of the sources becomes a
# wrapper around its RVT twin, with the ports read from the RVT model.
cat "$@" | grep -oE '^[[:space:]]*[A-Za-z0-9_]+_ASAP7_75t_(L|SL)[[:space:]]' \
  | tr -d ' \t' | sort -u > "$out/flavoured_cells.txt" || true
awk -v wanted="$out/flavoured_cells.txt" '
  BEGIN {
    while ((getline name < wanted) > 0) {
      base = name
      sub(/_(L|SL)$/, "_R", base)
      flavours[base] = flavours[base] " " name
      needed[name] = 1
    }
    print "`timescale 1ns/1ps"
  }
  $1 == "module" {
    base = $2
    sub(/\(.*/, "", base)
    header = ""
    ports = ""
    if (base in flavours) {
      reading = 1
      line = $0
      sub(/^[^(]*\(/, "", line)
      sub(/\).*$/, "", line)
      gsub(/[ \t]/, "", line)
      ports = line
    }
    next
  }
  reading && ($1 == "input" || $1 == "output") {
    header = header "  " $0 "\n"
    next
  }
  reading {
    reading = 0
    count = split(ports, port, ",")
    connections = ""
    for (i = 1; i <= count; i++) {
      connections = connections (i > 1 ? ", " : "") "." port[i] "(" port[i] ")"
    }
    gsub(/\t/, "", header)
    gsub(/,/, ", ", ports)
    flavour_count = split(substr(flavours[base], 2), names, " ")
    for (n = 1; n <= flavour_count; n++) {
      printf "module %s (%s);\n%s  %s u_cell (%s);\nendmodule\n", names[n], ports, header, base, connections
      delete needed[names[n]]
    }
  }
  END {
    for (name in needed) {
      print "no RVT model for " name > "/dev/stderr"
      missing = 1
    }
    exit missing
  }
' $models > "$out/cell_flavours.v"

# FILE LIST
# The kit's empty modules stand for tap, fill and decap cells, which a routed
# netlist may list.
{
  for model in $models; do
    echo "$model"
  done
  echo "$cells/empty.v"
  echo "$out/cell_flavours.v"
  for macro in "$root"/macros/*.v; do
    echo "$macro"
  done
} > "$out/cells.f"

#!/bin/bash
# Proves one module of release 1.3's RTL (clock gates synthesized) equal to
# release 1.1's RTL of that module, with the new test_enable port held at 0.
# usage: module_equivalence.sh MODULE OLD_FILES_F NEW_FILES_F OUT_DIR [gatesyn flags]
set -euo pipefail

module=$1 old_list=$2 new_list=$3 out=$4
shift 4
root=$(pwd)
settings=${LIB_SETTINGS:?LIB_SETTINGS names the synthesis settings with SLOW_LIB_FILES}
libs=$(sed -n 's/^SLOW_LIB_FILES: //p' "$settings")
[ -n "$libs" ] || { echo "no SLOW_LIB_FILES in $settings"; exit 2; }
lib_flags=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
absolute() { sed -e 's://.*$::' -e '/^[[:space:]]*$/d' -e "s:^\([^/]\):$root/\1:" "$1" | tr '\n' ' '; }

# The job runs in the real folder, with its inputs one folder below.
rm -rf "$out" && mkdir -p "$out"
out=$(realpath "$out")
mkdir -p "$out/reference" "$out/netlist"

# REFERENCE AND NETLIST
gatesyn ref --top "$module" $lib_flags "$@" --findings "$out/reference/findings.txt" \
  -o "$out/reference/$module.v" $(absolute "$old_list") > "$out/reference.log" 2>&1 \
  || { tail -5 "$out/reference.log"; exit 2; }
gatesyn --top "$module" $lib_flags "$@" --threads 8 --same-polarity --stages "$out/stages" \
  -o "$out/synth.v" $(absolute "$new_list") > "$out/synth.log" 2>&1 \
  || { tail -5 "$out/synth.log"; exit 2; }
grep -q '^ *input test_enable;' "$out/synth.v" || { echo "$module has no test_enable input"; exit 2; }
perl -0777 -pe "s/(module $module\\([^;]*?)\\btest_enable, /\$1/; s/\\binput test_enable;/wire test_enable = 1'b0;/" \
  "$out/synth.v" > "$out/netlist/$module.v"

# JOB
{ echo "input_paths:"
  echo "  - ['reference/$module.v', 'reference/$module.v.boxes']"
  echo "  - ['netlist/$module.v', 'reference/$module.v.boxes']"
  echo "verilog_design1_top: '$module'"
  echo "verilog_design2_top: '$module'"
  echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk]"
  echo "hints: ['stages']"
  echo "threads: 8"
  echo "budget_wall_s: 900"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"; } > "$out/job.yaml"
cd "$out" && eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep -E 'Verdict|points that differ' run.log | sed 's/^.*\] //' | cut -c1-160
exit $status

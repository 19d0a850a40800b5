#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
# --rtl runs the bench on the RTL of rtl/files.f instead of a netlist.
design=${1:?usage: $0 NETLIST|--rtl}
out=$(realpath -m "${BUILD_DIR:-$root/build/simulation/reset_x}")
# SIMULATE is the simulator's command line, given by the make include in tools/. It takes
# "-f LIST --top TOP +ARGS", compiles, runs and exits nonzero on an error.
simulate=${SIMULATE:-}
time_limit=${TIME_LIMIT:-300}

fail() {
  echo "RESET X FAIL: $*"
  exit 1
}

# PIX_PERIOD_NS is the clk_pix period, 0.941176 ns for releases 1.0 and 1.1.
period=$(awk -v value="${PIX_PERIOD_NS:-0.941176}" \
  'BEGIN { if (value !~ /^[0-9]*\.?[0-9]+$/ || value + 0 <= 0) exit 1; printf "%.6f", value }') \
  || fail "PIX_PERIOD_NS=${PIX_PERIOD_NS:-} is not a period in ns"
echo "clk_pix period $period ns"

if [ -z "$simulate" ] || ! command -v ${simulate%% *} >/dev/null 2>&1; then
  fail "SIMULATE does not name a simulator command"
fi

# DESIGN FILES
if [ "$design" = "--rtl" ]; then
  [ -s "$root/rtl/files.f" ] || fail "no rtl/files.f"
  sources=$(sed -e 's://.*$::' -e 's:#.*$::' -e '/^[[:space:]]*$/d' "$root/rtl/files.f" | sed "s:^:$root/:")
  name="RTL"
else
  sources=$(realpath -m "$design")
  [ -s "$sources" ] || fail "no netlist at $sources"
  name=$sources
fi

rm -rf "$out"
mkdir -p "$out"
# The list is split on white space on purpose.
# shellcheck disable=SC2086
"$root/tests/cell_models.sh" "$out" $sources || fail "no cell models for $name"
{
  cat "$out/cells.f"
  for source in $sources; do
    echo "$source"
  done
  echo "$root/tests/reset_x_tb.sv"
} > "$out/files.f"

# SIMULATION
log=$out/reset_x.log
status=0
timeout "$time_limit" $simulate -f "$out/files.f" --top reset_x_tb "+pix_period_ns=$period" > "$log" 2>&1 \
  || status=$?
grep -E 'unknown before reset|released|samples' "$log" || true
if [ $status -eq 124 ]; then
  fail "simulation took over $time_limit s, see $log"
fi
if [ $status -ne 0 ] || ! grep -q '^RESET X PASS' "$log"; then
  grep -m 12 -iE 'error|fail' "$log" || tail -20 "$log"
  fail "see $log"
fi
grep -q "^clk_pix period $period ns\$" "$log" || fail "the bench did not run at a clk_pix period of $period ns, see $log"
echo "RESET X PASS: $name"

#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
# SOURCE is a patched copy with rtl/, model/ and tb/, such as build/lp/source.
source_dir=$(realpath -m "${1:?usage: $0 SOURCE_DIR}")
out=$(realpath -m "${BUILD_DIR:-$root/build/simulation/register_gates}")
# SIMULATE is the simulator's command line, given by the make include in tools/. It takes
# "-f LIST --top TOP +ARGS", compiles, runs and exits nonzero on an error.
simulate=${SIMULATE:-}
time_limit=${TIME_LIMIT:-300}
checker=$root/tests/register_gates_check.sv
tests="workload random_ready dense_defects rows resets test_modes"

fail() {
  echo "REGISTER GATES FAIL: $*"
  exit 1
}

period=$(awk -v value="${PIX_PERIOD_NS:-0.941176}" \
  'BEGIN { if (value !~ /^[0-9]*\.?[0-9]+$/ || value + 0 <= 0) exit 1; printf "%.6f", value }') \
  || fail "PIX_PERIOD_NS=${PIX_PERIOD_NS:-} is not a period in ns"
echo "clk_pix period $period ns"

if [ -z "$simulate" ] || ! command -v ${simulate%% *} >/dev/null 2>&1; then
  fail "SIMULATE does not name a simulator command"
fi
for file in rtl/files.f model/readout_model.sv tb/readout_slice_tb.sv; do
  [ -s "$source_dir/$file" ] || fail "no $file in $source_dir"
done
[ -s "$checker" ] || fail "no checker at $checker"

# FILE LIST
# files.f names its sources from the project's root.
sources=$(sed -e 's://.*$::' -e 's:#.*$::' -e '/^[[:space:]]*$/d' "$source_dir/rtl/files.f" \
  | sed -e 's:^[[:space:]]*::' -e 's:[[:space:]]*$::' -e "s:^\([^/]\):$root/\1:")
[ -n "$sources" ] || fail "$source_dir/rtl/files.f lists no source"
rm -rf "$out"
mkdir -p "$out"
# The list is split on white space on purpose.
# shellcheck disable=SC2086
"$root/tests/cell_models.sh" "$out" $sources || fail "no cell models for $source_dir"
{
  cat "$out/cells.f"
  for source in $sources; do
    echo "$source"
  done
  echo "$source_dir/model/readout_model.sv"
  echo "$source_dir/tb/readout_slice_tb.sv"
  echo "$checker"
} > "$out/files.f"

# RUNS
# A run passes when the simulator exits cleanly, the bench ends with BENCH PASS at
# the period asked for and no line reports an error, the checkers' included.
failed=""
printf '%-16s %s\n' run result
for name in $tests; do
  log=$out/$name.log
  code=0
  timeout "$time_limit" $simulate -f "$out/files.f" --top readout_slice_tb "+test=$name" "+period_ns=$period" \
    > "$log" 2>&1 || code=$?
  if [ $code -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -qE '^(%?ERROR|%Error|BENCH FAIL)' "$log" \
     && grep -q "^NOTE run $name, clk_pix period $period ns" "$log"; then
    result=PASS
  elif [ $code -eq 124 ]; then
    result="FAIL (over $time_limit s)"
  else
    result="FAIL (exit $code)"
  fi
  [ "$result" = PASS ] || failed="$failed $name"
  printf '%-16s %s\n' "$name" "$result"
done

# FIRST ERRORS of each failing run
for name in $failed; do
  log=$out/$name.log
  echo "$log:"
  grep -q "^NOTE run $name, clk_pix period $period ns" "$log" || echo "not run at a clk_pix period of $period ns"
  grep -m 3 -E '^(%?ERROR|%Error|BENCH FAIL)' "$log" || tail -5 "$log"
done

if [ -z "$failed" ]; then
  echo "REGISTER GATES PASS"
  exit 0
fi
echo "REGISTER GATES FAIL"
exit 1

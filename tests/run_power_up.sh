#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
# RTL_DIR holds the RTL and its files.f, such as build/spare/source/rtl. Each file
# that files.f names is taken from RTL_DIR by its name, so a copy of it works too.
rtl_dir=$(realpath -m "${1:?usage: $0 RTL_DIR}")
out=$(realpath -m "${BUILD_DIR:-$root/build/simulation/power_up}")
# SIMULATE is the simulator's command line, given by the make include in tools/. It takes
# "-f LIST --top TOP +ARGS", compiles, runs and exits nonzero on an error. RANDOM_START,
# from the same include, holds the options that start every flop of readout_slice from
# a random state, with SEED where the seed goes.
simulate=${SIMULATE:-}
random_start=${RANDOM_START:-}
time_limit=${TIME_LIMIT:-120}
bench=$root/tests/power_up_tb.sv
# Without a defined power-up state in the clock controllers, 22 of these starts
# fail, two of them (seeds 3 and 8) with raster_valid high in reset.
seeds="1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24"

fail() {
  echo "POWER UP FAIL: $*"
  exit 1
}

period=$(awk -v value="${PIX_PERIOD_NS:-0.941176}" \
  'BEGIN { if (value !~ /^[0-9]*\.?[0-9]+$/ || value + 0 <= 0) exit 1; printf "%.6f", value }') \
  || fail "PIX_PERIOD_NS=${PIX_PERIOD_NS:-} is not a period in ns"
echo "clk_pix period $period ns"

if [ -z "$simulate" ] || ! command -v ${simulate%% *} >/dev/null 2>&1; then
  fail "SIMULATE does not name a simulator command"
fi
case "$random_start" in
  *SEED*) ;;
  *) fail "RANDOM_START does not hold the random start's options with SEED in them" ;;
esac
[ -s "$rtl_dir/files.f" ] || fail "no files.f in $rtl_dir"
[ -s "$bench" ] || fail "no bench at $bench"

# FILE LIST
sources=""
for name in $(sed -e 's://.*$::' -e 's:#.*$::' -e '/^[[:space:]]*$/d' -e 's:.*/::' "$rtl_dir/files.f"); do
  [ -s "$rtl_dir/$name" ] || fail "$rtl_dir/files.f names $name, which is not in $rtl_dir"
  sources="$sources $rtl_dir/$name"
done
[ -n "$sources" ] || fail "$rtl_dir/files.f lists no source"
rm -rf "$out"
mkdir -p "$out"
# The list is split on white space on purpose.
# shellcheck disable=SC2086
"$root/tests/cell_models.sh" "$out" $sources || fail "no cell models for $rtl_dir"
{
  cat "$out/cells.f"
  for source in $sources; do
    echo "$source"
  done
  echo "$bench"
} > "$out/files.f"

# RUNS
# A seed passes when the simulator exits cleanly and the bench ends with POWER UP PASS
# at the period asked for.
failed=0
count=0
valid_starts=0
bond_starts=0
for seed in $seeds; do
  log=$out/seed_$seed.log
  options=$(echo "$random_start" | sed "s/SEED/$seed/g")
  code=0
  # shellcheck disable=SC2086
  timeout "$time_limit" $simulate $options -f "$out/files.f" --top power_up_tb "+pix_period_ns=$period" \
    "+seed=$seed" > "$log" 2>&1 || code=$?
  count=$((count + 1))
  start=$(grep -m 1 '^start: ' "$log" | sed 's/^start: //' || true)
  if grep -q '^start: raster_valid 1' "$log"; then
    valid_starts=$((valid_starts + 1))
  fi
  if grep -q '^start: .*away from its reset state' "$log"; then
    bond_starts=$((bond_starts + 1))
  fi
  if [ $code -eq 0 ] && [ "$(tail -n 1 "$log")" = "POWER UP PASS" ] \
     && grep -q "^clk_pix period $period ns, seed $seed\$" "$log"; then
    echo "seed $seed: PASS ($start)"
  else
    failed=$((failed + 1))
    if [ $code -eq 124 ]; then
      reason="over $time_limit s"
    else
      reason=$(grep -m 1 '^POWER UP FAIL: ' "$log" | sed 's/^POWER UP FAIL: //' || true)
    fi
    echo "seed $seed: FAIL (${start:-no start state}): ${reason:-see $log}"
  fi
done

# SUMMARY
# The starts must differ from the reset state, or the runs prove nothing.
echo "$count seeds: raster_valid high at the start in $valid_starts, bond receiver away from its reset state in $bond_starts"
if [ "$valid_starts" -eq 0 ] || [ "$bond_starts" -eq 0 ]; then
  fail "no seed started with raster_valid high or with the bond receiver away from its reset state"
fi
if [ $failed -ne 0 ]; then
  fail "$failed of $count seeds, logs in $out"
fi
echo "POWER UP PASS: $count seeds"

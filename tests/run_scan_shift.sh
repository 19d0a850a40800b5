#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "${1:?usage: $0 NETLIST [CHAIN_LIST]}")
# The chain list is looked for beside the netlist as given, before links are resolved.
chain_list=$(realpath -m "${2:-$(dirname "$1")/scan_chains.tsv}")
out=$(realpath -m "${BUILD_DIR:-$root/build/simulation/scan_shift}")
# SIMULATE is the simulator's command line, given by the make include in tools/. It takes
# "-f LIST --top TOP +ARGS", compiles, runs and exits nonzero on an error.
simulate=${SIMULATE:-}
time_limit=${TIME_LIMIT:-300}
chains_expected=16
# ASYNC_INPUTS=1 drives the functional inputs apart from scan_clk, as release 1.4's
# shift constraints take them. SPARE_PREFIX names the spare scan flops that lie in no
# chain; with it set, every other scan flop of the netlist must be in the chain list.
async_inputs=${ASYNC_INPUTS:-0}
spare_prefix=${SPARE_PREFIX:-}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# PIX_PERIOD_NS is the clk_pix period, 0.941176 ns for releases 1.0 and 1.1.
period=$(awk -v value="${PIX_PERIOD_NS:-0.941176}" \
  'BEGIN { if (value !~ /^[0-9]*\.?[0-9]+$/ || value + 0 <= 0) exit 1; printf "%.6f", value }') \
  || fail "PIX_PERIOD_NS=${PIX_PERIOD_NS:-} is not a period in ns"
echo "clk_pix period $period ns"

case $async_inputs in
  0) bench_options= ;;
  1) bench_options=+async_inputs ;;
  *) fail "ASYNC_INPUTS=$async_inputs is neither 0 nor 1" ;;
esac
case $spare_prefix in
  *[!A-Za-z0-9_]*) fail "SPARE_PREFIX=$spare_prefix is not the start of an instance name" ;;
esac

if [ -z "$simulate" ] || ! command -v ${simulate%% *} >/dev/null 2>&1; then
  fail "SIMULATE does not name a simulator command"
fi
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$chain_list" ] || fail "no chain list at $chain_list"

rm -rf "$out"
mkdir -p "$out"
"$root/tests/cell_models.sh" "$out" "$netlist" || fail "no cell models for $netlist"

# CHAIN LIST
# Positions must run from 0 in order within each chain, and the chains from 0.
awk -F '\t' -v out="$out" -v expected="$chains_expected" '
  function bad(text) {
    print "chain list line " NR ": " text > "/dev/stderr"
    failed = 1
    exit 1
  }
  NR == 1 {
    if ($0 != "chain\tposition\tclock\tinverted\tinstance") {
      bad("header is not chain, position, clock, inverted, instance")
    }
    next
  }
  NF == 0 { next }
  {
    if (NF != 5 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $4 !~ /^[01]$/ || $5 == "") {
      bad("not a chain entry: " $0)
    }
    chain = $1 + 0
    if (chain != chains - 1 && chain != chains) {
      bad("chain " chain " out of order")
    }
    if (chain == chains) {
      chains++
      length_of[chain] = 0
    }
    if ($2 + 0 != length_of[chain]) {
      bad("chain " chain " position " $2 " where " length_of[chain] " is due")
    }
    polarity[chain, length_of[chain]] = $4
    name = $5
    gsub(/\\/, "", name)
    probes = probes sprintf("  assign flop_state[%d][%d] = dut.\\%s .QN;\n", chain, length_of[chain], name)
    length_of[chain]++
  }
  END {
    if (failed) {
      exit 1
    }
    if (chains != expected) {
      print "chain list has " chains " chains, not " expected > "/dev/stderr"
      exit 1
    }
    longest = 0
    for (chain = 0; chain < chains; chain++) {
      if (length_of[chain] > longest) {
        longest = length_of[chain]
      }
    }
    file = out "/scan_chains.svh"
    printf "localparam int LONGEST_CHAIN = %d;\n", longest > file
    lengths = ""
    polarities = ""
    for (chain = 0; chain < chains; chain++) {
      lengths = lengths (chain ? ", " : "") length_of[chain]
      bits = ""
      for (position = longest - 1; position >= 0; position--) {
        bits = bits ((chain, position) in polarity ? polarity[chain, position] : "0")
      }
      polarities = polarities (chain ? ",\n    " : "    ") longest "'\''b" bits
    }
    printf "localparam int CHAIN_LENGTH [%d] = '\''{%s};\n", chains, lengths > file
    printf "localparam bit [LONGEST_CHAIN-1:0] FLOP_POLARITY [%d] = '\''{\n%s\n  };\n", chains, polarities > file
    printf "%s", probes > out "/scan_probes.svh"
    for (chain = 0; chain < chains; chain++) {
      printf "chain %d: %d flops\n", chain, length_of[chain]
    }
  }
' "$chain_list" > "$out/chains.txt" || fail "chain list $chain_list is not usable"

# SPARE FLOPS
# Scan flops named with the spare prefix are in no chain and get no probe. Any other
# scan flop outside the chain list would go unchecked, so it fails the run.
if [ -n "$spare_prefix" ]; then
  awk -v prefix="$spare_prefix" -v chain_list="$chain_list" '
    BEGIN {
      while ((getline line < chain_list) > 0) {
        split(line, field, "\t")
        name = field[5]
        gsub(/\\/, "", name)
        chained[name] = 1
      }
      RS = ";"
    }
    $1 ~ /^SDF[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+$/ {
      name = $2
      sub(/^\\/, "", name)
      if (index(name, prefix) == 1) {
        spares++
        if (name in chained) {
          print "spare flop " name " is in the chain list" > "/dev/stderr"
          failed = 1
        }
      } else if (name in chained) {
        flops++
      } else {
        print "scan flop " name " is in no chain" > "/dev/stderr"
        failed = 1
      }
    }
    END {
      printf "%d chain flops and %d spare flops (%s*) in the netlist\n", flops, spares, prefix
      exit failed
    }
  ' "$netlist" > "$out/spare_flops.txt" || fail "the scan flops of $netlist and the chain list $chain_list disagree"
  cat "$out/spare_flops.txt"
  chain_flops=$(awk 'NR > 1 && NF > 0' "$chain_list" | wc -l)
  grep -q "^$chain_flops chain flops " "$out/spare_flops.txt" \
    || fail "the chain list has $chain_flops flops, not all of them scan flops of $netlist"
fi

# RTL CLOCK GATES
# Every ICG cell outside the two clock controllers has its functional enable forced low
# for the whole run, so only its test enable can pass the shift clock to the flops
# behind it. The force goes on the enable inside the kit's model (delayed_ENA, in the
# RVT cell that cell_models.sh wraps for other flavours), because a force on the ENA
# pin acts on the whole net, and that net can also feed a scan input.
awk -v RS=';' -v file="$out/gate_enables.svh" -v prefix="$spare_prefix" '
  $1 ~ /^ICG/ {
    if ($1 !~ /^ICG[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+$/ || $2 == "" || $3 !~ /^\(/) {
      print "not a gate instance: " $1 " " $2 > "/dev/stderr"
      failed = 1
      exit 1
    }
    name = $2
    sub(/^\\/, "", name)
    if (prefix != "" && index(name, prefix) == 1) {
      spares++
      next
    }
    if (name !~ /^u_clock_controller_/) {
      enable[count++] = "dut.\\" name " ." ($1 ~ /_R$/ ? "" : "u_cell.") "delayed_ENA"
    }
  }
  END {
    if (failed) {
      exit 1
    }
    printf "localparam int GATES = %d;\n", count > file
    if (count > 0) {
      printf "initial begin\n" > file
      for (i = 0; i < count; i++) {
        printf "  force %s = 1'\''b0;\n", enable[i] > file
      }
      printf "end\n" > file
    }
    printf "function automatic int gate_enables_low();\n  int low = 0;\n" > file
    for (i = 0; i < count; i++) {
      printf "  low += %s === 1'\''b0;\n", enable[i] > file
    }
    printf "  return low;\nendfunction\n" > file
    if (count > 0) {
      printf "%d RTL clock gates\n", count
    }
    if (spares > 0) {
      printf "%d spare clock gates left free\n", spares
    }
  }
' "$netlist" || fail "the clock gates of $netlist could not be listed"

{
  echo "+incdir+$out"
  cat "$out/cells.f"
  echo "$netlist"
  echo "$root/tests/scan_shift_tb.sv"
} > "$out/files.f"

# SIMULATION
log=$out/scan_shift.log
status=0
timeout "$time_limit" $simulate -f "$out/files.f" --top scan_shift_tb +seed=1 "+pix_period_ns=$period" \
  $bench_options > "$log" 2>&1 || status=$?
grep -E '^chain +[0-9]+:|flop states checked|gate enables held|functional input changes' "$log" || true
if [ $status -eq 124 ]; then
  fail "simulation took over $time_limit s, see $log"
fi
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$log"; then
  grep -m 10 -iE 'error|fail' "$log" || tail -20 "$log"
  fail "see $log"
fi
grep -q "^clk_pix period $period ns\$" "$log" || fail "the bench did not run at a clk_pix period of $period ns, see $log"
if [ "$async_inputs" = 1 ]; then
  grep -q '^functional inputs asynchronous to scan_clk' "$log" \
    && grep -q '^[0-9]* functional input changes' "$log" \
    || fail "the bench did not drive the functional inputs apart from scan_clk, see $log"
fi
echo "SCAN SHIFT PASS: $(grep -c . "$out/chains.txt") chains of $netlist"

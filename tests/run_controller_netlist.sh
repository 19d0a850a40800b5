#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: $0 [--self-test] NETLIST [FLOP_LIST]"
# --self-test also runs a copy of the netlist with one flop moved onto the free-running
# clk_pix branch, and copies with a gate enable of one controller tied high, which must
# all fail.
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
netlist=$(realpath -m "${1:?$usage}")
# FLOP_LIST names flops that must be among those checked, one in the first column of
# each line, such as the ECO's list of added cells. Its cells that are not flops are
# passed over.
flop_list=${2:-}
out=$(realpath -m "${BUILD_DIR:-$root/build/simulation/controller_netlist}")
# SIMULATE is the simulator's command line, given by the make include in tools/. It takes
# "-f LIST --top TOP +ARGS", compiles, runs and exits nonzero on an error.
simulate=${SIMULATE:-}
time_limit=${TIME_LIMIT:-240}
cases="func shift capture_pix capture_bond capture_both capture_pclk scan_gate_low fast_gate_low"

fail() {
  echo "CONTROLLER NETLIST FAIL: $*"
  exit 1
}

describe() {
  case $1 in
    func) echo "every fast edge reaches its flops, in reset and out of it, before and after test mode; no scan_clk edge" ;;
    shift) echo "every scan_clk pulse reaches every flop of the three domains, no fast edge" ;;
    capture_pix) echo "test_occ_pix: two clk_pix pulses on consecutive edges within 16 ns, none at clk_bond flops" ;;
    capture_bond) echo "test_occ_bond: two clk_bond pulses on consecutive edges within 16 ns, none at clk_pix flops" ;;
    capture_both) echo "both selects: two pulses at the flops of each fast domain" ;;
    capture_pclk) echo "both selects low, 1 to 3 scan_clk pulses: no fast pulse, pclk flops take scan_clk" ;;
    scan_gate_low) echo "every capture, both controllers: join pin B low from the closing edge to the back-to-shift fall" ;;
    fast_gate_low) echo "every shift cycle, both controllers: join pin A low" ;;
  esac
}

# PIX_PERIOD_NS is the clk_pix period, 0.941176 ns for releases 1.0 and 1.1.
period=$(awk -v value="${PIX_PERIOD_NS:-0.941176}" \
  'BEGIN { if (value !~ /^[0-9]*\.?[0-9]+$/ || value + 0 <= 0) exit 1; printf "%.6f", value }') \
  || fail "PIX_PERIOD_NS=${PIX_PERIOD_NS:-} is not a period in ns"
echo "clk_pix period $period ns"

if [ -z "$simulate" ] || ! command -v ${simulate%% *} >/dev/null 2>&1; then
  fail "SIMULATE does not name a simulator command"
fi
[ -s "$netlist" ] || fail "no netlist at $netlist"
if [ -n "$flop_list" ]; then
  flop_list=$(realpath -m "$flop_list")
  [ -s "$flop_list" ] || fail "no flop list at $flop_list"
fi

# RTL CLOCK GATES
# Every ICG cell outside the two clock controllers, and every flop or gate whose clock
# pin is reached from a gate's GCLK through buffers and inverters alone, written to
# DIR/gates.tsv as "gate NAME" and "behind NAME GATE". Spare flops (spare_* at the top
# level), which no RTL instance names, take the domain of the root that their clock
# pin is reached from, through buffers, inverters and RTL gates, written to
# DIR/spare_domains.tsv as "NAME DOMAIN".
find_gates() {
  awk -v RS=';' -v table="$2/gates.tsv" -v spare_table="$2/spare_domains.tsv" '
    $1 ~ /^[A-Za-z][A-Za-z0-9_]*$/ && $2 != "" && $3 ~ /^\(/ {
      cell = $1
      name = $2
      sub(/^\\/, "", name)
      delete pin
      rest = $0
      while (match(rest, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
        connection = substr(rest, RSTART + 1, RLENGTH - 2)
        rest = substr(rest, RSTART + RLENGTH)
        split_at = index(connection, "(")
        net = substr(connection, split_at + 1)
        gsub(/[ \t\n]/, "", net)
        pin[substr(connection, 1, split_at - 1)] = net
      }
      if (cell ~ /^(BUF|HB|INV|CKINV)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+$/ && ("A" in pin) && ("Y" in pin)) {
        driver_input[pin["Y"]] = pin["A"]
      } else if (cell ~ /^ICG/ && name !~ /^u_clock_controller_/) {
        if (!("CLK" in pin) || !("GCLK" in pin)) {
          print "gate " name " has no CLK or GCLK pin" > "/dev/stderr"
          failed = 1
        }
        gate_output[pin["GCLK"]] = name
        gate[gates++] = name
        clock_of[name] = pin["CLK"]
      } else if (cell ~ /^(SDF|DFF|ASYNC_DFF)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+$/ && ("CLK" in pin)) {
        clock_of[name] = pin["CLK"]
        if (name ~ /^spare_/) {
          spare[name] = 1
        }
      }
      if (name ~ /^u_clock_controller_(pix|bond)\.u_join$|^u_test_clock_select\.u_select$/ && ("Y" in pin)) {
        root[pin["Y"]] = name ~ /pix/ ? 0 : (name ~ /bond/ ? 1 : 2)
      }
    }
    END {
      if (failed) {
        exit 1
      }
      printf "" > spare_table
      for (name in spare) {
        net = clock_of[name]
        for (steps = 0; steps < 1000 && !(net in root); steps++) {
          if (net in driver_input) {
            net = driver_input[net]
          } else if (net in gate_output) {
            net = clock_of[gate_output[net]]
          } else {
            break
          }
        }
        if (net in root) {
          print name "\t" root[net] > spare_table
        }
      }
      printf "" > table
      for (i = 0; i < gates; i++) {
        print "gate\t" gate[i] > table
      }
      if (gates == 0) {
        exit 0
      }
      for (name in clock_of) {
        net = clock_of[name]
        for (steps = 0; steps < 1000 && !(net in gate_output) && (net in driver_input); steps++) {
          net = driver_input[net]
        }
        if (net in gate_output) {
          print "behind\t" name "\t" gate_output[net] > table
        }
      }
    }
  ' "$1"
}

# CONTROLLER JOINS
# The bench watches pins A and B of both controllers' joins, so both must be in the
# netlist with those pins.
find_joins() {
  awk -v RS=';' '
    $2 ~ /^\\u_clock_controller_(pix|bond)\.u_join$/ && match($0, /\.A\([^()]*\)/) {
      net_a = substr($0, RSTART + 3, RLENGTH - 4)
      if (match($0, /\.B\([^()]*\)/)) {
        net_b = substr($0, RSTART + 3, RLENGTH - 4)
        gsub(/[ \t\n]/, "", net_a)
        gsub(/[ \t\n]/, "", net_b)
        found[substr($2, 2)] = $1 ", pin A on " net_a ", pin B on " net_b
      }
    }
    END {
      for (i = 1; i <= 2; i++) {
        name = "u_clock_controller_" (i == 1 ? "pix" : "bond") ".u_join"
        if (name in found) {
          print "join " name ": " found[name]
        } else {
          print "no " name " with pins A and B" > "/dev/stderr"
          failed = 1
        }
      }
      exit failed
    }
  ' "$1"
}

# PROBES
# Every flop but the controllers' own, which hang on the free-running branches, then
# the clock pin of every RTL clock gate. A domain follows from the RTL instance that
# the flop or gate came from, never from the clock net that the layout gave it. A
# flop or gate of no known instance stops the run, and so does a flop behind a gate
# of another domain.
write_probes() {
  awk -v probes="$2/controller_probes.svh" -v names="$2/probes.tsv" -v list="$flop_list" \
      -v gate_table="$2/gates.tsv" -v spare_table="$2/spare_domains.tsv" -v spare_required="${SPARE_CELLS:-}" '
    # The FIFO macros write on clk_bond, so a gate named for their write clock is a
    # clk_bond gate. Release 1.4 holds the write reset in a clk_bond flop too.
    function domain_of(name) {
      if (name ~ /^u_(bond_receiver|reset_bond|reset_fifo_write)\./ \
          || name ~ /^u_crossing_fifo\.(u_sync_read_pointer\.|write_pointer|write_gray|write_reset_held)/ \
          || name ~ /^u_crossing_fifo\.u_fifo_ram_[0-9]+\.[^.]*write/) {
        return 1
      } else if (name ~ /^u_(apb_registers|reset_apb)\./) {
        return 2
      } else if (name ~ /^u_(raster_output|transpose_correct|defect_walker|frame_banks|pixel_registers|reset_pix|reset_fifo_read|crossing_fifo)\./) {
        return 0
      }
      return -1
    }
    BEGIN {
      count = 0
      listed_flops = 0
      gates = 0
      gated_flops = 0
      if (list != "") {
        while ((getline line < list) > 0) {
          split(line, field, "\t")
          name = field[1]
          gsub(/[\\ ]/, "", name)
          if (name != "") {
            listed[name] = 1
          }
        }
      }
      while ((getline line < gate_table) > 0) {
        split(line, field, "\t")
        if (field[1] == "gate") {
          gate[gates++] = field[2]
        } else {
          ahead[field[2]] = field[3]
        }
      }
      spares = 0
      while ((getline line < spare_table) > 0) {
        split(line, field, "\t")
        spare_domain[field[1]] = field[2]
      }
    }
    $1 ~ /^[A-Za-z][A-Za-z0-9_]*$/ && $2 != "" && $3 ~ /^\(/ {
      name = $2
      sub(/^\\/, "", name)
      instance[name] = 1
    }
    $1 ~ /^(SDF|DFF|ASYNC_DFF)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+$/ && $3 ~ /^\(/ {
      name = $2
      sub(/^\\/, "", name)
      if (name ~ /^u_clock_controller_(pix|bond)\./) {
        next
      }
      domain = domain_of(name)
      if (name ~ /^spare_/) {
        spares++
        domain = name in spare_domain ? spare_domain[name] : -1
        if (domain < 0) {
          print "spare flop " name " is reached from no clock root" > "/dev/stderr"
          failed = 1
          next
        }
      }
      if (domain < 0) {
        print "no domain for flop " name > "/dev/stderr"
        failed = 1
        next
      }
      flop[count] = name
      flop_domain[count] = domain
      is_flop[name] = 1
      count++
    }
    END {
      for (name in listed) {
        if (!(name in instance)) {
          print "listed cell " name " is not in the netlist" > "/dev/stderr"
          failed = 1
        } else if (name in is_flop) {
          listed_flops++
        }
      }
      if (list != "" && listed_flops == 0) {
        print "the list names no flop of the netlist" > "/dev/stderr"
        failed = 1
      }
      if (spare_required != "" && spares == 0) {
        print "SPARE_CELLS is set, but the netlist has no spare flop" > "/dev/stderr"
        failed = 1
      }
      flops = count
      for (i = 0; i < gates; i++) {
        domain = domain_of(gate[i])
        if (domain < 0) {
          print "no domain for gate " gate[i] > "/dev/stderr"
          failed = 1
        }
        flop[count] = gate[i]
        flop_domain[count] = domain
        probe_of[gate[i]] = count
        count++
      }
      for (i = 0; i < count; i++) {
        gate_probe[i] = -1
        if (flop[i] in ahead) {
          gate_probe[i] = probe_of[ahead[flop[i]]]
          gated_flops += (i < flops)
          if (flop_domain[i] != flop_domain[gate_probe[i]]) {
            print flop[i] " is behind " ahead[flop[i]] ", a gate of another domain" > "/dev/stderr"
            failed = 1
          }
        }
      }
      if (failed || flops == 0) {
        exit 1
      }
      printf "localparam int PROBES = %d;\n", count > probes
      printf "localparam int GATES = %d;\n", gates > probes
      printf "localparam string PROBE_NAME [PROBES] = '\''{\n" > probes
      for (i = 0; i < count; i++) {
        printf "  \"%s\"%s\n", flop[i], i < count - 1 ? "," : "};" > probes
      }
      printf "localparam int PROBE_DOMAIN [PROBES] = '\''{\n" > probes
      for (i = 0; i < count; i++) {
        printf "%s%d%s", i % 40 ? "" : "  ", flop_domain[i], i < count - 1 ? (i % 40 == 39 ? ",\n" : ", ") : "};\n" > probes
      }
      printf "localparam bit PROBE_LISTED [PROBES] = '\''{\n" > probes
      for (i = 0; i < count; i++) {
        printf "%s%d%s", i % 40 ? "" : "  ", flop[i] in listed, i < count - 1 ? (i % 40 == 39 ? ",\n" : ", ") : "};\n" > probes
      }
      printf "localparam int PROBE_GATE [PROBES] = '\''{\n" > probes
      for (i = 0; i < count; i++) {
        printf "%s%d%s", i % 40 ? "" : "  ", gate_probe[i], i < count - 1 ? (i % 40 == 39 ? ",\n" : ", ") : "};\n" > probes
      }
      printf "wire [PROBES-1:0] probe_clock;\n" > probes
      for (i = 0; i < count; i++) {
        printf "assign probe_clock[%d] = dut.\\%s .CLK;\n", i, flop[i] > probes
        printf "%s\t%d\t%d%s\n", flop[i], flop_domain[i], flop[i] in listed,
               gate_probe[i] < 0 ? "" : "\t" ahead[flop[i]] > names
      }
      printf "%d flops probed, %d listed flops among them\n", flops, listed_flops
      if (spares > 0) {
        printf "%d spare flops among them, each in the domain of the root that clocks it\n", spares
      }
      if (gates > 0) {
        printf "%d RTL clock gates probed at their CLK pins, %d flops behind them\n", gates, gated_flops
      }
    }
  ' "$1"
}

# run_netlist NETLIST DIR: writes DIR/controller_netlist.log, 0 when the bench ran to its end
# at the period asked for
run_netlist() {
  rm -rf "$2"
  mkdir -p "$2"
  "$root/tests/cell_models.sh" "$2" "$1" || return 2
  find_gates "$1" "$2" > "$2/probes.log" 2>&1 || { cat "$2/probes.log"; return 2; }
  find_joins "$1" >> "$2/probes.log" 2>&1 || { cat "$2/probes.log"; return 2; }
  write_probes "$1" "$2" >> "$2/probes.log" 2>&1 || { cat "$2/probes.log"; return 2; }
  {
    echo "+incdir+$2"
    cat "$2/cells.f"
    echo "$1"
    echo "$root/tests/controller_netlist_tb.sv"
  } > "$2/files.f"
  sim_status=0
  timeout "$time_limit" $simulate -f "$2/files.f" --top controller_netlist_tb +seed=1 \
    "+pix_period_ns=$period" > "$2/controller_netlist.log" 2>&1 || sim_status=$?
  if [ $sim_status -eq 124 ]; then
    echo "simulation took over $time_limit s" >> "$2/controller_netlist.log"
  fi
  if ! grep -q "^clk_pix period $period ns\$" "$2/controller_netlist.log"; then
    echo "error: the bench did not run at a clk_pix period of $period ns" >> "$2/controller_netlist.log"
    return 2
  fi
  grep -qE '^CONTROLLER NETLIST (PASS|FAIL)' "$2/controller_netlist.log" || return 2
  return 0
}

# print_cases DIR: one line per case, 0 when every case passed
print_cases() {
  result=0
  printf '%-13s %-100s %s\n' case checks result
  for name in $cases; do
    line=$(grep -m 1 "^CASE $name " "$1/controller_netlist.log" || true)
    case $line in
      "CASE $name PASS"*) verdict="PASS (${line#*: })" ;;
      "CASE $name FAIL"*) verdict="FAIL (${line#*: })"; result=1 ;;
      *) verdict="FAIL (not run)"; result=1 ;;
    esac
    printf '%-13s %-100s %s\n' "$name" "$(describe "$name")" "$verdict"
  done
  return $result
}

# CLEAN NETLIST
status=0
echo "netlist: $netlist"
if run_netlist "$netlist" "$out/netlist"; then
  cat "$out/netlist/probes.log"
  grep -m 1 'flops probed:' "$out/netlist/controller_netlist.log" || true
  grep -m 1 'RTL clock gates probed:' "$out/netlist/controller_netlist.log" || true
  print_cases "$out/netlist" || status=1
  grep -m 1 'ns simulated' "$out/netlist/controller_netlist.log" || true
  grep -m 10 '^ERROR' "$out/netlist/controller_netlist.log" || true
  grep -q '^CONTROLLER NETLIST PASS' "$out/netlist/controller_netlist.log" || status=1
  [ "$sim_status" -eq 0 ] || status=1
else
  grep -m 10 -iE 'error|fail' "$out/netlist/controller_netlist.log" 2>/dev/null \
    || tail -20 "$out/netlist/controller_netlist.log" 2>/dev/null || true
  echo "the bench did not run to its end at a clk_pix period of $period ns on $netlist"
  status=1
fi

# FLOP ON THE FREE-RUNNING BRANCH
# Only the bench's own FAIL line counts, never a crash or a time-out.
if [ $self_test -eq 1 ]; then
  broken=$out/clock_on_free_branch
  mkdir -p "$broken"
  if python3 "$root/tests/cases/clock_on_free_branch.py" "$netlist" "$broken/readout_slice.v" \
       > "$broken/case.log" 2>&1; then
    cat "$broken/case.log"
    if run_netlist "$broken/readout_slice.v" "$broken/simulation" \
       && grep -q '^CONTROLLER NETLIST FAIL' "$broken/simulation/controller_netlist.log"; then
      print_cases "$broken/simulation" || true
      grep -m 1 '^ERROR' "$broken/simulation/controller_netlist.log" || true
      echo "self-test clock_on_free_branch: PASS (the moved flop fails the bench)"
    else
      echo "self-test clock_on_free_branch: FAIL (the bench did not fail on the moved flop)"
      status=1
    fi
  else
    cat "$broken/case.log"
    echo "self-test clock_on_free_branch: FAIL (no broken netlist)"
    status=1
  fi
fi

# GATE ENABLE TIED HIGH
# A scan gate enable tied high must fail scan_gate_low and a fast gate enable tied high
# fast_gate_low, each with an error that names the controller. Only the bench's own
# FAIL line counts.
enable_high() {
  controller=$1
  gate=$2
  check=$3
  label=${controller}_${gate}_gate_high
  broken=$out/$label
  mkdir -p "$broken"
  if python3 "$root/tests/cases/controller_enable_high.py" "$netlist" "$broken/readout_slice.v" \
       "u_clock_controller_$controller.u_${gate}_gate" > "$broken/case.log" 2>&1; then
    cat "$broken/case.log"
    if run_netlist "$broken/readout_slice.v" "$broken/simulation" \
       && grep -q "^CASE $check FAIL" "$broken/simulation/controller_netlist.log" \
       && grep -q "$check: .*u_clock_controller_$controller\.u_join" "$broken/simulation/controller_netlist.log"; then
      grep -m 1 "^CASE $check " "$broken/simulation/controller_netlist.log"
      grep -m 1 "^ERROR.*$check: " "$broken/simulation/controller_netlist.log" || true
      echo "self-test $label: PASS (the bench fails $check on u_clock_controller_$controller)"
    else
      grep -m 1 "^CASE $check " "$broken/simulation/controller_netlist.log" 2>/dev/null || true
      echo "self-test $label: FAIL (the bench did not fail $check on u_clock_controller_$controller)"
      status=1
    fi
  else
    cat "$broken/case.log"
    echo "self-test $label: FAIL (no broken netlist)"
    status=1
  fi
}

if [ $self_test -eq 1 ]; then
  enable_high pix scan scan_gate_low
  enable_high bond scan scan_gate_low
  enable_high pix fast fast_gate_low
  enable_high bond fast fast_gate_low
fi

if [ $status -eq 0 ]; then
  echo "CONTROLLER NETLIST TESTS PASS"
else
  echo "CONTROLLER NETLIST TESTS FAIL"
fi
exit $status

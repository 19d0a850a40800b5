#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BUILD_DIR:-$root/build/clock_controller}
# RTL_DIR is the RTL folder whose controller is simulated, rtl/ by default.
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
# SIMULATE is the simulator's command line, given by the make include in tools/. It takes
# "-f LIST --top TOP +ARGS", compiles, runs and exits nonzero on an error.
simulate=${SIMULATE:-}
seeds="1 2 3 4 5 6 7 8"
self_test_seeds="1 2 3 4"
time_limit=${TIME_LIMIT:-120}
# --self-test also runs the broken controllers of tests/cases, each of which must fail.
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
fi

# PIX_PERIOD_NS is the clk_pix period, 0.941176 ns for releases 1.0 and 1.1.
period=$(awk -v value="${PIX_PERIOD_NS:-0.941176}" \
  'BEGIN { if (value !~ /^[0-9]*\.?[0-9]+$/ || value + 0 <= 0) exit 1; printf "%.6f", value }') || {
  echo "FAIL: PIX_PERIOD_NS=${PIX_PERIOD_NS:-} is not a period in ns" >&2
  exit 1
}
echo "clk_pix period $period ns"
echo "RTL $rtl"

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
  echo "FAIL: FLOW_HOME does not hold the kit's cell models" >&2
  exit 1
fi
if [ -z "$simulate" ] || ! command -v ${simulate%% *} >/dev/null 2>&1; then
  echo "FAIL: SIMULATE does not name a simulator command" >&2
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# LVT and SLVT cells share the function of the RVT models that the kit ships.
write_flavours() {
  cat > "$1" <<'VERILOG'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
module OR2x2_ASAP7_75t_SL (Y, A, B);
  output Y;
  input A, B;
  OR2x2_ASAP7_75t_R u_cell (.Y(Y), .A(A), .B(B));
endmodule
VERILOG
}

# CASES
# Every case also checks that no clk_out phase is shorter than half of its source's
# period and that every rising edge comes from a source edge. test_se changes at the
# rising edge of scan_clk and 4.0 ns after it, and the seed and random idle gaps set the
# fast clocks' phases against scan_clk.
cases="func shift capture_pix capture_bond capture_both capture_pclk select_latest resets_low"

describe() {
  case $1 in
    func) echo "every fast edge reaches clk_out in func, in reset and out of it, before and after test mode" ;;
    shift) echo "2 to 40 shift cycles: every scan_clk pulse reaches both domains, no fast pulse" ;;
    capture_pix) echo "clk_pix selected: two full-period pulses on consecutive edges within 16 ns, none in clk_bond" ;;
    capture_bond) echo "clk_bond selected: two full-period pulses on consecutive edges within 16 ns, none in clk_pix" ;;
    capture_both) echo "both selected: two full-period pulses in each domain" ;;
    capture_pclk) echo "pclk capture, 1 to 3 scan_clk pulses with test_se low: no pulse in either fast domain" ;;
    select_latest) echo "selects changed at 4.0 ns one period before test_se falls: two pulses if set, none if cleared" ;;
    resets_low) echo "resets low in shift and capture, changing with test_se: same pulses, resets follow rst_n" ;;
  esac
}

# ran_at_period LOG: 0 when the bench ran at the period asked for
ran_at_period() {
  grep -q "^clk_pix period $period ns\$" "$1"
}

# run_case DESIGN RTL_DIR CASE SEED: 0 when the bench passes
run_case() {
  dir=$out/$1
  if [ ! -f "$dir/files.f" ]; then
    mkdir -p "$dir"
    write_flavours "$dir/cell_flavours.v"
    cat > "$dir/files.f" <<LIST
$root/tests/clock_controller_tb.sv
$dir/cell_flavours.v
$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$cells/asap7sc7p5t_AO_RVT_TT_201020.v
$2/sync_bits.sv
$2/clock_gate.sv
$2/clock_controller.sv
$2/reset_synchronizer.sv
LIST
    # The controller that opens its fast gate from power-up clears its synchronizer.
    if [ -f "$2/sync_bits_clear.sv" ]; then
      echo "$2/sync_bits_clear.sv" >> "$dir/files.f"
    fi
  fi
  log=$dir/$3_seed_$4.log
  if timeout "$time_limit" $simulate -f "$dir/files.f" --top clock_controller_tb "+case=$3" "+seed=$4" \
       "+pix_period_ns=$period" > "$log" 2>&1 \
     && ran_at_period "$log" && grep -q '^CLOCK CONTROLLER PASS' "$log" && ! grep -q 'CLOCK CONTROLLER FAIL' "$log"; then
    return 0
  fi
  return 1
}

status=0
rm -rf "$out"
printf '%-14s %-92s %s\n' case checks result
for name in $cases; do
  failed=""
  for seed in $seeds; do
    run_case design "$rtl" "$name" "$seed" || failed="$failed $seed"
  done
  if [ -z "$failed" ]; then
    result="PASS"
  else
    result="FAIL (seeds$failed)"
    status=1
  fi
  printf '%-14s %-92s %s\n' "$name" "$(describe "$name")" "$result"
done

# FIRST ERRORS of each failing case
for name in $cases; do
  for seed in $seeds; do
    log=$out/design/${name}_seed_$seed.log
    if ! grep -q '^CLOCK CONTROLLER PASS' "$log" || ! ran_at_period "$log"; then
      echo "$log:"
      ran_at_period "$log" || echo "not run at a clk_pix period of $period ns"
      grep -m 3 -iE 'error|fatal' "$log" || tail -5 "$log"
      break
    fi
  done
done

# BROKEN CONTROLLERS
# Each patch of tests/cases, applied to a copy of the RTL, must fail at least one case.
# Only a bench that ends with its FAIL line counts, never a crash or a time-out. A patch
# with a line "fails at clk_pix periods under N ns" must instead pass every case at a
# period of N ns or more, where its fault does not show.
# A patch named clock_controller_NAME.RELEASE.patch plants the same fault in a later
# release's controller. The first of a fault's patches that applies to the RTL is taken.
if [ $self_test -eq 1 ]; then
  found=0
  printf '%-36s %-6s %s\n' "broken controller" result "cases that fail it, seeds $self_test_seeds"
  for first_patch in "$root"/tests/cases/clock_controller_*.patch; do
    [ -f "$first_patch" ] || continue
    name=$(basename "$first_patch" .patch)
    case $name in
      *.*) continue ;;
    esac
    found=1
    copy=$out/$name/source
    mkdir -p "$copy/rtl"
    cp -r "$rtl"/. "$copy/rtl/"
    patch_file=""
    for candidate in "$first_patch" "$root/tests/cases/$name".*.patch; do
      if [ -f "$candidate" ] && patch -s -N -p1 --dry-run -r - -d "$copy" < "$candidate" > /dev/null 2>&1; then
        patch_file=$candidate
        break
      fi
    done
    if [ -z "$patch_file" ] || ! patch -s -N -p1 -r - -d "$copy" < "$patch_file" > "$out/$name/patch.log" 2>&1; then
      printf '%-36s %-6s %s\n' "$name" FAIL "no patch of this fault applies"
      status=1
      continue
    fi
    if [ "$patch_file" != "$first_patch" ]; then
      name=$(basename "$patch_file" .patch)
    fi
    limit=$(sed -n 's/^fails at clk_pix periods under \([0-9.]*\) ns$/\1/p' "$patch_file")
    if [ -n "$limit" ] && awk -v period="$period" -v limit="$limit" 'BEGIN { exit !(period >= limit) }'; then
      failing=""
      for case_name in $cases; do
        for seed in $self_test_seeds; do
          if ! run_case "$name" "$copy/rtl" "$case_name" "$seed"; then
            failing="$failing $case_name"
            break
          fi
        done
      done
      if [ -z "$failing" ]; then
        printf '%-36s %-6s %s\n' "$name" PASS "none, as due at this period (it must fail under $limit ns)"
      else
        printf '%-36s %-6s %s\n' "$name" FAIL "${failing# }, at a period of $limit ns or more"
        status=1
      fi
      continue
    fi
    caught=""
    for case_name in $cases; do
      for seed in $self_test_seeds; do
        log=$out/$name/${case_name}_seed_$seed.log
        if ! run_case "$name" "$copy/rtl" "$case_name" "$seed" \
           && ran_at_period "$log" && grep -q '^CLOCK CONTROLLER FAIL' "$log"; then
          caught="$caught $case_name"
          break
        fi
      done
    done
    if [ -n "$caught" ]; then
      printf '%-36s %-6s %s\n' "$name" PASS "${caught# }"
    else
      printf '%-36s %-6s %s\n' "$name" FAIL "no case"
      status=1
    fi
  done
  if [ $found -eq 0 ]; then
    echo "FAIL: no broken controller in tests/cases"
    status=1
  fi
fi

if [ $status -eq 0 ]; then
  echo "CLOCK CONTROLLER TESTS PASS"
else
  echo "CLOCK CONTROLLER TESTS FAIL"
fi
exit $status

#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BUILD_DIR:-$root/build/clock_controller}
# SIMULATE is the simulator's command line, given by the make include in tools/. It takes
# "-f LIST --top TOP +ARGS", compiles, runs and exits nonzero on an error.
simulate=${SIMULATE:-}
seeds="1 2 3 4"
# --self-test also runs the broken controllers of tests/cases, each of which must fail.
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
fi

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

# run_case NAME RTL_DIR SEED: 0 when the bench passes
run_case() {
  dir=$out/$1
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
  log=$dir/seed_$3.log
  if $simulate -f "$dir/files.f" --top clock_controller_tb "+seed=$3" > "$log" 2>&1 \
     && grep -q '^CLOCK CONTROLLER PASS' "$log" && ! grep -q 'CLOCK CONTROLLER FAIL' "$log"; then
    return 0
  fi
  return 1
}

status=0
rm -rf "$out"
for seed in $seeds; do
  if run_case design "$root/rtl" "$seed"; then
    echo "pass: seed $seed"
  else
    echo "FAIL: seed $seed, see $out/design/seed_$seed.log"
    grep -m 5 -i 'error' "$out/design/seed_$seed.log" || true
    status=1
  fi
done

if [ $self_test -eq 1 ]; then
  found=0
  for patch_file in "$root"/tests/cases/clock_controller_*.patch; do
    [ -f "$patch_file" ] || continue
    found=1
    name=$(basename "$patch_file" .patch)
    copy=$out/$name/source
    mkdir -p "$copy"
    cp -r "$root/rtl" "$copy/"
    if ! patch -s -p1 -d "$copy" < "$patch_file"; then
      echo "FAIL: $name does not apply"
      status=1
      continue
    fi
    if run_case "$name" "$copy/rtl" 1; then
      echo "FAIL: $name passed the bench"
      status=1
    else
      echo "pass: $name fails as it should"
      grep -m 3 -i 'error' "$out/$name/seed_1.log" || true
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

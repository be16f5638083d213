#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Build and run the hdr_luma unit testbench
# ----------------------------------------------------------------------

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/dp/luma}
mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_luma -Mdir "$build/obj" -o tb_luma \
  "$root/sim/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/hdr_cg.sv" \
  "$root/rtl/hdr_luma.sv" \
  "$here/tb_luma.sv" > "$build/build.log"

status=0
for seed in 1 2 3; do
  for rate in 100 60; do
    python3 "$here/gen.py" "$build" "$seed"
    (cd "$build" && "$build/obj/tb_luma" +rate=$rate +verilator+seed+$seed) | tee "$build/run_${seed}_${rate}.log" | grep -E "PASS|FAIL" || status=1
    grep -q PASS "$build/run_${seed}_${rate}.log" || status=1
  done
done
exit $status

#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Build and run the hdr_merge unit testbench
# ----------------------------------------------------------------------

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/dp/merge}
mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_merge -Mdir "$build/obj" -o tb_merge \
  "$root/sim/ICGx1_ASAP7_75t_R.sv" \
  "$root/sim/fakeram_256x64.sv" \
  "$root/rtl/hdr_cg.sv" \
  "$root/rtl/hdr_sram_256x64.sv" \
  "$root/rtl/hdr_merge_input.sv" \
  "$root/rtl/hdr_merge_blend.sv" \
  "$root/rtl/hdr_merge_output.sv" \
  "$root/rtl/hdr_merge.sv" \
  "$here/tb_merge.sv" > "$build/build.log"

status=0
# seed rate stall limit (cycles a tile, 0 for none)
while read -r seed rate stall limit; do
  name=${seed}_${rate}_${stall}
  python3 "$here/gen.py" "$build" "$seed"
  (cd "$build" && "$build/obj/tb_merge" +rate=$rate +stall=$stall +verilator+seed+$seed) > "$build/run_$name.log"
  result=$(grep -E "PASS|FAIL" "$build/run_$name.log" || echo "FAIL no result")
  echo "$name: $result $(grep FIGURE "$build/run_$name.log" || true)"
  echo "$result" | grep -q PASS || status=1
  if [ "$limit" != 0 ]; then
    grep FIGURE "$build/run_$name.log" | awk -v limit="$limit" '{ exit !($3 <= limit) }' || { echo "  above $limit cycles a tile"; status=1; }
  fi
done <<CASES
1 100 0 16
2 100 1 0
3 60 1 0
4 60 0 0
5 80 1 0
6 100 0 16
CASES
exit $status

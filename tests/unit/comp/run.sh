#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Build and run the hdr_comp unit testbench
# ----------------------------------------------------------------------

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/dp/comp}
mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_comp -Mdir "$build/obj" -o tb_comp \
  "$root/sim/ICGx1_ASAP7_75t_R.sv" \
  "$root/sim/fakeram_256x64.sv" \
  "$root/rtl/hdr_cg.sv" \
  "$root/rtl/hdr_sram_256x64.sv" \
  "$root/rtl/hdr_comp_request.sv" \
  "$root/rtl/hdr_comp_fill.sv" \
  "$root/rtl/hdr_comp_median.sv" \
  "$root/rtl/hdr_comp.sv" \
  "$here/tb_comp.sv" > "$build/build.log"

# seed motion width height rate latency limit (cycles a tile, 0 for none)
# The single-port cache takes 8 writes and 8 reads a tile. Beat rows that
# take a kept beat write in consecutive cycles, so at the full read rate
# the unit runs at up to 17 cycles a tile, against the block's 24.
status=0
while read -r seed motion width height rate latency limit; do
  name=${seed}_${motion}_${rate}
  python3 "$here/gen.py" "$build" "$seed" "$motion" "$width" "$height"
  (cd "$build" && "$build/obj/tb_comp" +rate=$rate +latency=$latency +verilator+seed+$seed) \
    > "$build/run_$name.log"
  result=$(grep -E "PASS|FAIL" "$build/run_$name.log" || echo "FAIL no result")
  figure=$(grep FIGURE "$build/run_$name.log" || true)
  echo "$name: $result $figure"
  echo "$result" | grep -q PASS || status=1
  if [ "$limit" != 0 ]; then
    echo "$figure" | awk -v limit="$limit" '{ exit !($3 <= limit) }' || { echo "  above $limit cycles a tile"; status=1; }
  fi
done <<CASES
1 mixed 24 4 60 20 0
2 mixed 24 4 100 8 17
3 random 24 3 70 30 0
4 coherent 24 4 100 8 17
5 random 24 4 100 8 17
6 mixed 24 2 40 50 0
7 random 40 7 80 12 0
8 mixed 500 2 100 8 17
9 random 24 3 100 1 17
10 coherent 40 4 100 200 17
11 random 40 4 100 200 0
CASES
exit $status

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
  "$root/rtl/hdr_walk.sv" \
  "$root/rtl/hdr_sram_256x64.sv" \
  "$root/rtl/hdr_comp_request.sv" \
  "$root/rtl/hdr_comp_fill.sv" \
  "$root/rtl/hdr_comp_median.sv" \
  "$root/rtl/hdr_comp.sv" \
  "$here/tb_comp.sv" > "$build/build.log"

# seed motion width height rate latency limit (cycles a tile, 0 for none)
# The single-port cache takes 8 writes and 8 reads a tile, so the unit
# needs 16 cycles a tile at the full read rate, and the limit is 17. A
# case whose motion has one figure (coherent, aligned, incoherent) is
# refused by gen.py when a tile in the row interior takes another beat
# count.
status=0
while read -r seed motion width height rate latency limit; do
  name=${seed}_${motion}_${width}x${height}_${rate}
  beats=$(python3 "$here/gen.py" "$build" "$seed" "$motion" "$width" "$height") || { echo "$name: FAIL gen.py"; status=1; continue; }
  (cd "$build" && "$build/obj/tb_comp" +rate=$rate +latency=$latency +verilator+seed+$seed) \
    > "$build/run_$name.log" 2>&1 || true
  result=$(grep -E "PASS|FAIL" "$build/run_$name.log" || echo "FAIL no result")
  cycles=$(awk '/FIGURE comp_tile_cycles/ { print $3 }' "$build/run_$name.log")
  interior=$(awk '/FIGURE comp_interior_beats/ { print $3 }' "$build/run_$name.log")
  echo "$name: $result"
  echo "  $beats"
  echo "  bench: interior ${interior:-none}, cycles a tile ${cycles:-none}"
  echo "$result" | grep -q PASS || status=1
  if [ "$limit" != 0 ]; then
    [ -n "$cycles" ] && awk -v c="$cycles" -v limit="$limit" 'BEGIN { exit !(c <= limit) }' \
      || { echo "  above $limit cycles a tile, or not measured"; status=1; }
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
12 coherent 24 1 100 8 0
13 coherent 24 2 100 8 17
14 coherent 24 3 90 16 0
15 coherent 24 6 100 8 17
16 aligned 24 1 100 8 0
17 aligned 24 2 100 8 17
18 aligned 24 3 75 24 0
19 aligned 24 6 100 8 17
20 incoherent 24 1 100 8 0
21 incoherent 24 2 100 8 17
22 incoherent 24 3 100 200 17
23 incoherent 24 6 100 8 17
CASES
exit $status

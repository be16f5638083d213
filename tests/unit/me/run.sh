#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Build and run the estimator unit bench
# ----------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-${BUILD:-$root/build/me}}
jobs=${JOBS:-3}

python3 "$root/tests/unit/me/me_stimulus.py" "$out"

verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_me -Mdir "$out/obj" \
  "$root"/sim/*.sv \
  "$root"/rtl/hdr_cg.sv "$root"/rtl/hdr_rf_128x64.sv "$root"/rtl/hdr_sram_256x128.sv \
  "$root"/rtl/hdr_walk.sv "$root"/rtl/hdr_me.sv "$root"/rtl/hdr_me_*.sv \
  "$root/tests/unit/me/tb_me.sv"

cd "$out"
./obj/Vtb_me | tee run.log
grep -q '^PASS' run.log || { echo "FAIL estimator bench stopped without a result"; exit 1; }

# Previous vectors sent without the estimator's lead must trip the
# overwrite check of the vector store.
if ./obj/Vtb_me +pvec_early > early.log 2>&1; then
  echo "FAIL early previous vectors ran through"
  exit 1
fi
grep 'Assertion failed' early.log | head -1
grep -q 'Assertion failed in tb_me.u_dut.u_vectors.overwrite_after_last_read' early.log
echo "PASS early previous vectors stopped by the overwrite check"

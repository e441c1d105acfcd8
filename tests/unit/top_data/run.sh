#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top_data/unit
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
mkdir -p "$build"
cd "$root"

sources="rtl/svc_pkg.sv $(ls rtl/*.sv | grep -v svc_pkg.sv) $(ls tb/macros/*.v)"
cells="-v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $kit/asap7sc7p5t_AO_RVT_TT_201020.v -v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

benches=${*:-"tb_channel tb_credit_merge tb_fill_engine tb_write_engine tb_slice_config tb_slice"}
passed=0
failed=0
for bench in $benches; do
  if ! verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    $sources $cells "tests/unit/top_data/$bench.sv" > "$build/$bench.compile.log" 2>&1; then
    echo "FAIL $bench: compile, see $build/$bench.compile.log"
    failed=$((failed + 1))
    continue
  fi
  "$build/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+7 > "$build/$bench.log" 2>&1 || true
  grep -v -e "^- " -e "^PASS" -e "^FAIL" "$build/$bench.log" | head -n 8
  if grep -q "^PASS $bench" "$build/$bench.log" && ! grep -q -i -e "^FAIL" -e "assert" -e "%Error" "$build/$bench.log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    grep -m 3 -i -e "^FAIL" -e "assert" -e "%Error" "$build/$bench.log" || echo "FAIL $bench: no PASS line"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

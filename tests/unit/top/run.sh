#!/usr/bin/env bash
# Unit tests of the top data path
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
# build folder, build/top_rtl/unit unless UNIT_BUILD names another
build=${UNIT_BUILD:-$root/build/top_rtl/unit}
mkdir -p "$build"
cd "$root"

# the kit cells behind the clock gate get a small model of their own for Verilator
models=$root/tests/unit/models/ICGx1_ASAP7_75t_R.sv

rtl="rtl/mmf_pkg.sv rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x256.sv $models rtl/mmf_clock_gate.sv
     rtl/mmf_sram_256x128.sv rtl/mmf_sram_64x256.sv rtl/mmf_src_adapter.sv rtl/mmf_allocator.sv
     rtl/mmf_crossbar.sv rtl/mmf_session.sv"

passed=0
failed=0

# build one bench
build_bench() {
  local top=$1
  shift
  echo "building $top"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      -Mdir "$build/$top" -o "$top" $rtl "$@" > "$build/$top.build.log" 2>&1; then
    echo "build of $top failed, see $build/$top.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# run one bench with its plusargs
run_bench() {
  local top=$1
  local args=$2
  local log
  log="$build/$top.$(echo "$args" | tr -c 'a-z0-9' '_').log"
  echo "running $top $args"
  timeout 600 "$build/$top/$top" $args > "$log" 2>&1
  grep "FIGURE\|ERROR" "$log" | head -20
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "  pass"
    passed=$((passed + 1))
  else
    echo "  FAIL, see $log"
    failed=$((failed + 1))
  fi
}

if build_bench tb_datapath tests/unit/top/tb_datapath.sv; then
  for test in latency throughput underrun drop stop full credit random reset; do
    run_bench tb_datapath "+test=$test"
  done
fi

if build_bench tb_allocator tests/unit/top/tb_allocator.sv; then
  for test in class round_robin own_line random; do
    run_bench tb_allocator "+test=$test"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

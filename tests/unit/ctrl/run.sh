#!/usr/bin/env bash
# Control unit lint, benches and mutant checks
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/ctrl"
build="$root/build/ctrl_rtl/tests"
# Verilator models of the kit cells that the units instantiate
stubs="$root/tests/unit/models"
threads=2
passed=0
failed=0

mkdir -p "$build"
# the benches include their shared code by its path from the root
cd "$root"

# record one result
result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

gate_source() {
  echo "$stubs/ICGx1_ASAP7_75t_R.sv $root/rtl/mmf_clock_gate.sv"
}

# build and run one bench, list its failing cases in DIR/NAME.fails, and return 1 if any case failed
run_bench() {
  local name=$1
  local dir=$2
  shift 2
  local log="$dir/$name.log"
  mkdir -p "$dir"
  rm -f "$dir/$name.fails"
  if ! verilator --binary --timing -j "$threads" -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$dir/obj_$name" --top-module "$name" -o "$name" "$@" > "$dir/$name.build.log" 2>&1; then
    echo "  build of $name failed, see $dir/$name.build.log"
    return 2
  fi
  if ! timeout 300 "$dir/obj_$name/$name" > "$log" 2>&1; then
    echo "  $name exited with an error, see $log"
    return 3
  fi
  if ! grep -q "^$name: .* passed, .* failed" "$log"; then
    echo "  $name printed no summary, see $log"
    return 4
  fi
  grep -E "^(PASS|FAIL|  error)" "$log" | head -60
  grep "^FAIL" "$log" | awk '{print $2}' | sort > "$dir/$name.fails"
  [ ! -s "$dir/$name.fails" ]
}

bench_sources() {
  case $1 in
    tb_ahb_regs) echo "$root/rtl/mmf_pkg.sv $2/mmf_ahb_regs.sv $here/tb_ahb_regs.sv" ;;
    tb_passthrough) echo "$(gate_source) $2/mmf_passthrough.sv $here/tb_passthrough.sv" ;;
    tb_clk_mux) echo "$stubs/AO22x2_ASAP7_75t_R.sv $2/mmf_clk_mux.sv $here/tb_clk_mux.sv" ;;
  esac
}


# lint every unit
echo "== lint"
verilator --lint-only -Wall "$here/lint.vlt" "$root/rtl/mmf_pkg.sv" "$root/rtl/mmf_ahb_regs.sv" \
  --top-module mmf_ahb_regs > "$build/lint_ahb_regs.log" 2>&1
result $? "lint mmf_ahb_regs"
# shellcheck disable=SC2046
verilator --lint-only -Wall $(gate_source) "$root/rtl/mmf_passthrough.sv" \
  --top-module mmf_passthrough > "$build/lint_passthrough.log" 2>&1
result $? "lint mmf_passthrough"
verilator --lint-only -Wall "$stubs/AO22x2_ASAP7_75t_R.sv" "$root/rtl/mmf_clk_mux.sv" \
  --top-module mmf_clk_mux > "$build/lint_clk_mux.log" 2>&1
result $? "lint mmf_clk_mux"

# count the cases of one bench log, or one failure when the bench did not finish
count_cases() {
  local log=$1
  local name=$2
  local status=$3
  if [ "$status" -ge 2 ]; then
    result 1 "$name did not finish"
    return
  fi
  passed=$((passed + $(grep -c "^PASS" "$log")))
  failed=$((failed + $(grep -c "^FAIL" "$log")))
}

# run the benches on the design
for bench in tb_ahb_regs tb_passthrough tb_clk_mux; do
  echo "== $bench"
  # shellcheck disable=SC2046
  run_bench "$bench" "$build/design" $(bench_sources "$bench" "$root/rtl")
  count_cases "$build/design/$bench.log" "$bench" $?
done

# run the clock mux and pass-through benches on the kit's own cell models
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
for bench in tb_clk_mux tb_passthrough; do
  echo "== $bench on the kit cell models"
  case $bench in
    tb_clk_mux) sources="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $root/rtl/mmf_clk_mux.sv" ;;
    tb_passthrough) sources="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $root/rtl/mmf_clock_gate.sv $root/rtl/mmf_passthrough.sv" ;;
  esac
  # shellcheck disable=SC2086
  if iverilog -g2012 -o "$build/${bench}_kit" -s "$bench" $sources "$here/$bench.sv" \
      > "$build/${bench}_kit.build.log" 2>&1; then
    timeout 300 vvp -n "$build/${bench}_kit" > "$build/${bench}_kit.log" 2>&1
    grep -E "^(PASS|FAIL)" "$build/${bench}_kit.log"
    if grep -q "^$bench: .* passed, .* failed" "$build/${bench}_kit.log"; then
      count_cases "$build/${bench}_kit.log" "$bench" 0
    else
      count_cases "$build/${bench}_kit.log" "$bench on the kit models" 4
    fi
  else
    echo "  build failed, see $build/${bench}_kit.build.log"
    result 1 "$bench on the kit models did not build"
  fi
done

# check that each bench catches a known fault: a mutant is caught when a case that passes on the
# design fails on the mutant
echo "== mutants"
while IFS=$'\t' read -r mutant file bench from to; do
  case "$mutant" in
    ''|'#'*) continue ;;
  esac
  dir="$build/mutant_$mutant"
  mkdir -p "$dir/rtl"
  cp "$root/rtl/$file" "$dir/rtl/$file"
  if ! python3 - "$dir/rtl/$file" "$from" "$to" <<'EDIT'
import sys
path, old, new = sys.argv[1:4]
old = old.replace("\\n", "\n")
new = new.replace("\\n", "\n")
text = open(path).read()
if old not in text:
    sys.exit(1)
open(path, "w").write(text.replace(old, new, 1))
EDIT
  then
    echo "  mutant $mutant does not apply"
    result 1 "mutant $mutant caught"
    continue
  fi
  # shellcheck disable=SC2046
  run_bench "$bench" "$dir" $(bench_sources "$bench" "$dir/rtl") > "$dir/result.log" 2>&1 < /dev/null
  status=$?
  if [ $status -eq 1 ] && [ -n "$(comm -13 "$build/design/$bench.fails" "$dir/$bench.fails")" ]; then
    echo "  newly failing: $(comm -13 "$build/design/$bench.fails" "$dir/$bench.fails" | tr '\n' ' ')"
    result 0 "mutant $mutant caught"
  else
    result 1 "mutant $mutant caught (bench status $status)"
  fi
done < "$here/mutants.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

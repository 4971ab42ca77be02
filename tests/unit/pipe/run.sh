#!/bin/bash
# Pipe partition unit tests
set -u
cd "$(dirname "$0")/../../.."

# Take the combinational cells from the kit and the sequential ones from tests/unit/models. Under Verilator a
# kit flop writes its output at once, so a value can pass two flops on one clock edge.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="tests/unit/models/DFFASRHQNx1_ASAP7_75t_R.sv tests/unit/models/ICGx1_ASAP7_75t_R.sv"
cells="$cells $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
cells="$cells $kit/asap7sc7p5t_AO_RVT_TT_201020.v"
rtl="rtl/mmf_pkg.sv rtl/mmf_sync.sv rtl/mmf_reset_sync.sv rtl/mmf_clock_gate.sv rtl/mmf_cdc_fifo.sv"
rtl="$rtl rtl/mmf_pipe_rx.sv rtl/mmf_pipe_order.sv rtl/mmf_pipe_aligner.sv rtl/mmf_pipe_out.sv"
rtl="$rtl rtl/mmf_pipe_clock.sv rtl/mmf_pipe_counters.sv rtl/mmf_pipe.sv"
out=${UNIT_OUT:-build/pipe_rtl/unit}
mkdir -p $out
passed=0
failed=0

# build NAME TOP FILE [verilator options]
build() {
  local name=$1 top=$2 file=$3
  shift 3
  echo "build $name"
  if ! verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       -Wno-TIMESCALEMOD --top-module $top --Mdir $out/$name -o sim "$@" $rtl $cells $file \
       > $out/$name.build.log 2>&1; then
    echo "  build failed, see $out/$name.build.log"
    return 1
  fi
}

# run NAME EXPECT PLUSARGS: EXPECT is pass, or fail for a run that must be caught
run() {
  local name=$1 expect=$2
  shift 2
  if [ ! -x $out/$name/sim ]; then
    failed=$((failed + 1))
    echo "  FAIL  $name $* (not built)"
    return
  fi
  local log=$out/$name.$(echo "$*" | tr -c 'a-zA-Z0-9=\n' '_').log
  timeout 600 $out/$name/sim "$@" > $log 2>&1
  local verdict=fail
  if grep -q "^TEST PASS" $log && ! grep -q "%Error\|Assertion failed\|ERROR" $log; then
    verdict=pass
  fi
  if [ $verdict = $expect ]; then
    passed=$((passed + 1))
    echo "  pass  $name $* ($(grep -h "pipe_word_pct\|ns$\|shortest\|delivered,\|through the FIFO\|Assertion" $log | head -2 | tr '\n' ' '))"
  else
    failed=$((failed + 1))
    echo "  FAIL  $name $* (expected $expect, see $log)"
  fi
}

# Clock-crossing FIFO at every allowed depth, and once with a pointer that jumps two codes
for depth in 8 9 10 11 12; do
  if build fifo$depth tb_mmf_cdc_fifo tests/unit/pipe/tb_mmf_cdc_fifo.sv -GDEPTH=$depth; then
    run fifo$depth pass +seed=$depth
    run fifo$depth pass +seed=$depth +slow_read
    run fifo$depth pass +seed=$depth +fast_read
  else
    failed=$((failed + 1))
  fi
done
run fifo8 fail +seed=1 +bad=1

# Partition at the default depth
default_runs=(
  "+test=throughput"
  "+test=latency"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=enable +seed=4"
  "+test=pipe_reset +seed=5"
  "+test=pipe_reset +seed=6"
  "+test=stopped_reset +seed=13"
  "+test=stopped_reset +seed=14"
  "+test=fab_reset +seed=7"
  "+test=fab_reset +seed=8"
  "+test=rate +seed=9"
  "+test=rate_reset +seed=10"
  "+test=throughput +credit_delay=3"
  "+test=random +seed=15 +beat_gap=30"
  "+test=double_drop"
  "+test=header_wait"
  "+test=held_reset +seed=21"
  "+test=held_reset +seed=22"
  "+test=drained_fab +seed=23"
  "+test=drained_fab +seed=24"
  "+test=drained_pipe +seed=25"
  "+test=drained_pipe +seed=26"
  "+test=drained_rate +seed=27"
  "+test=drained_rate +seed=28"
)
if build pipe tb_mmf_pipe tests/unit/pipe/tb_mmf_pipe.sv; then
  for args in "${default_runs[@]}"; do
    # shellcheck disable=SC2086
    run pipe pass $args
  done
else
  failed=$((failed + 1))
fi

# Partition at the largest depth
largest_runs=("+test=throughput" "+test=random +seed=11" "+test=pipe_reset +seed=12" "+test=held_reset +seed=29")
if build pipe12 tb_mmf_pipe tests/unit/pipe/tb_mmf_pipe.sv -GFIFO_DEPTH=12; then
  for args in "${largest_runs[@]}"; do
    # shellcheck disable=SC2086
    run pipe12 pass $args
  done
else
  failed=$((failed + 1))
fi

# Pipe clock mux with the second reset swept across the slow clock's period
if build clock tb_mmf_pipe_clock tests/unit/pipe/tb_mmf_pipe_clock.sv; then
  run clock pass +step=5
else
  failed=$((failed + 1))
fi

# Repeat the sweep in an event-driven simulator, which also shows pulses of zero width
echo "build clock_event"
mkdir -p $out/clock_event
# shellcheck disable=SC2086
if iverilog -g2012 -o $out/clock_event/sim -s tb_mmf_pipe_clock -I . rtl/mmf_sync.sv rtl/mmf_reset_sync.sv \
     rtl/mmf_pipe_clock.sv $cells tests/unit/pipe/tb_mmf_pipe_clock.sv > $out/clock_event.build.log 2>&1; then
  run clock_event pass +step=5
else
  failed=$((failed + 1))
  echo "  build failed, see $out/clock_event.build.log"
fi

# Each mutant in mutants.txt must fail its run: the edit is applied to a copy of the RTL
while IFS=$'\t' read -r mutant file args from to; do
  case "$mutant" in
    ''|'#'*) continue ;;
  esac
  echo "mutant $mutant"
  copy=$out/mutant_$mutant
  mkdir -p $copy/rtl
  cp rtl/*.sv $copy/rtl/
  if ! python3 - $copy/rtl/$file "$from" "$to" <<'EDIT'
import sys
path, old, new = sys.argv[1:4]
old = old.replace("\\n", "\n")
new = new.replace("\\n", "\n")
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
EDIT
  then
    failed=$((failed + 1))
    echo "  FAIL  mutant $mutant does not apply to rtl/$file"
    continue
  fi
  saved_rtl=$rtl
  rtl=$(echo $rtl | sed "s#rtl/#$copy/rtl/#g")
  # shellcheck disable=SC2086
  if build mutant_$mutant tb_mmf_pipe tests/unit/pipe/tb_mmf_pipe.sv; then
    run mutant_$mutant fail $args
  else
    failed=$((failed + 1))
  fi
  rtl=$saved_rtl
done < tests/unit/pipe/mutants.txt

echo "$passed passed, $failed failed"
[ $failed = 0 ]

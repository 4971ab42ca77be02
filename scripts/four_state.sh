#!/usr/bin/env bash
# Four-state reset check of mmf_top
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FOUR_STATE_BUILD:-$root/build/four_state}
rtl=${FOUR_STATE_RTL:-$root/rtl}
seconds=${FOUR_STATE_SECONDS:-900}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "four-state: FAIL: $*"
  exit 1
}

# check the tools and the kit files
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
libs="$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
      $kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
      $kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
      $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
cells="$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
       $kit/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
       $kit/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
       $kit/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
models="$rtl/models/fakeram_256x128.sv $rtl/models/fakeram7_64x256.sv"
for file in $libs $cells $models "$root/tb/four_state_tb.sv"; do
  [ -f "$file" ] || fail "$file missing"
done

mkdir -p "$build"
rm -f "$build"/elaborate.ys "$build"/yosys.log "$build"/mmf_top_elaborated.v "$build"/iverilog.log \
  "$build"/four_state.vvp "$build"/four_state.log
cd "$root"

# list the RTL of design.json in the folder under test
files=$(python3 - "$rtl" <<'PYTHON'
import json
import sys

for name in json.load(open("design.json"))["files"]:
    if not name.startswith("rtl/"):
        sys.exit(f"{name} is not under rtl/")
    print(sys.argv[1] + name[3:])
PYTHON
) || fail "cannot read the RTL list of design.json"
for file in $files; do
  [ -f "$file" ] || fail "$file missing"
done
echo "four-state: RTL from $rtl, build in $build"

# Icarus 13 rejects unpacked array parameters (mmf_cdc_fifo, mmf_pipe) and the property syntax of the
# concurrent assertions, so Yosys elaborates the RTL to a netlist of its own cells first. The SRAMs stay
# black boxes and run on their models, the kit cells on the kit's own models.
echo "four-state: elaborating mmf_top with yosys"
slang_files=$(echo $files)
{
  for lib in $libs; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang --top mmf_top --ignore-assertions --threads 1 --blackboxed-module fakeram_256x128" \
       "--blackboxed-module fakeram7_64x256 $models $slang_files"
  echo "hierarchy -check -top mmf_top"
  echo "proc"
  echo "bmuxmap"
  echo "demuxmap"
  echo "bwmuxmap"
  echo "opt_clean"
  echo "check -assert"
  echo "write_verilog -noattr $build/mmf_top_elaborated.v"
} > "$build/elaborate.ys"
timeout "$seconds" yosys -q -l "$build/yosys.log" -s "$build/elaborate.ys" > /dev/null 2>&1
status=$?
[ "$status" -eq 124 ] && fail "yosys timed out after $seconds s"
[ "$status" -ne 0 ] && fail "yosys exited with $status, see $build/yosys.log"
[ -s "$build/mmf_top_elaborated.v" ] || fail "yosys wrote no netlist"

# Compile the testbench. The kit models' specify blocks draw a known notice on ifnone paths, which
# carry only delays; any other notice or error stops the check.
echo "four-state: compiling with iverilog"
iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb "$root/tb/four_state_tb.sv" \
  "$build/mmf_top_elaborated.v" $models $cells > "$build/iverilog.log" 2>&1
status=$?
unexpected=$(grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$build/iverilog.log" \
             | grep -ci "error\|sorry")
if [ "$status" -ne 0 ] || [ "$unexpected" -ne 0 ]; then
  grep -v "ifnone with an edge-sensitive path" "$build/iverilog.log" | head -20
  fail "iverilog compile failed (exit $status), see $build/iverilog.log"
fi

# Run with a time-out and judge the closing line
echo "four-state: running, time-out $seconds s"
timeout "$seconds" vvp -n "$build/four_state.vvp" 2>&1 | tee "$build/four_state.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation timed out after $seconds s"
[ "$status" -ne 0 ] && fail "vvp exited with $status"
grep -q "FOUR-STATE FAIL" "$build/four_state.log" && fail "$(grep "FOUR-STATE FAIL" "$build/four_state.log")"
grep -q "^FOUR-STATE PASS" "$build/four_state.log" || fail "no verdict in $build/four_state.log"
echo "four-state: PASS"

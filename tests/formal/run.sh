#!/usr/bin/env bash
# Equivalence proofs of surviving mutants and of the allocator's retiming
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
out=${FORMAL_OUT:-$root/build/formal}
seconds=${FORMAL_SECONDS:-900}
group=${1:-crossbar}
only=${2:-}
passed=0
failed=0

for tool in sby yosys yosys-abc python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "formal: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"

# Copy one RTL file, apply its edit unless FROM is empty, and add the suffix to its module's name
make_mutant() {
  local dir=$1 file=$2 from=$3 to=$4
  mkdir -p "$dir"
  python3 - "$root/rtl/$file" "$dir/mutant_$file" "$from" "$to" "$suffix" <<'EDIT'
import re
import sys
source, target, old, new, suffix = sys.argv[1:6]
old = old.replace("\\n", "\n")
new = new.replace("\\n", "\n")
text = open(source).read()
if old:
    if text.count(old) != 1:
        sys.exit(f"the edit does not match exactly once in {source}")
    text = text.replace(old, new)
text, count = re.subn(r"^module (\w+)", r"module \1" + suffix, text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no module in {source}")
open(target, "w").write(text)
EDIT
}

# use_proof PROOF CLOCKS TOPS FILE...: settings of the proofs that follow. PROOF is the proof top file in
# this folder, whose module is named after it, CLOCKS is "multiclock" for designs on more than one clock,
# TOPS the modules of the files that the proof top instantiates, and FILE the RTL and side files, to which
# the mutated copy is added. Set defines, the macros for read_slang, and suffix, the one added to the copy's
# module name, after it.
use_proof() {
  proof=$1
  top=${1%.sv}_proof
  clocks=$2
  tops=$3
  shift 3
  rtl="$*"
  defines=""
  suffix=_mutant
}

# Headers that the harnesses and proof tops include
headers="tests/formal/ports.svh tests/formal/receive_copies.svh"

# prove NAME EXPECT FILE FROM TO, with the settings of use_proof. EXPECT is pass for a mutant that must be
# equivalent, or fail for a control that must not be. Empty FROM and TO prove the file as it is. The RTL and
# the sides go through read_slang without the RTL's own assertions, and the proof top through the Verilog reader.
prove() {
  local name=$1 expect=$2 file=$3 from=$4 to=$5
  local dir=$out/$name
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    return
  fi
  rm -rf "$dir"
  echo "formal: $name"
  if ! make_mutant "$dir/src" "$file" "$from" "$to"; then
    echo "  FAIL  $name: the mutant does not apply"
    failed=$((failed + 1))
    return
  fi

  # write the proof task
  {
    echo "[options]"
    echo "mode prove"
    [ "$clocks" = multiclock ] && echo "multiclock on"
    echo ""
    echo "[engines]"
    echo "abc pdr"
    echo ""
    echo "[script]"
    echo -n "read_slang --ignore-assertions"
    for define in $defines; do
      echo -n " -D $define"
    done
    for module in $tops; do
      echo -n " --top $module"
    done
    for source in $rtl; do
      echo -n " $(basename $source)"
    done
    echo " mutant_$file"
    echo "read -formal $proof"
    echo "prep -top $top"
    echo "memory_map"
    echo "zinit -all"
    echo ""
    echo "[files]"
    for source in $rtl $headers; do
      echo "$root/$source"
    done
    echo "$dir/src/mutant_$file"
    echo "$here/$proof"
  } > "$dir/$name.sby"

  # run it and judge the verdict line
  local start=$SECONDS
  timeout "$seconds" sby -f -d "$dir/work" "$dir/$name.sby" > "$dir/sby.log" 2>&1
  local status=$?
  local verdict=unknown
  grep -q "DONE (PASS" "$dir/sby.log" && verdict=pass
  grep -q "DONE (FAIL" "$dir/sby.log" && verdict=fail
  [ $status -eq 124 ] && verdict="timed out after $seconds s"
  if [ "$verdict" = "$expect" ]; then
    passed=$((passed + 1))
    echo "  pass  $name: the proof says $verdict, as expected, in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "  FAIL  $name: the proof says $verdict, expected $expect, see $dir/sby.log"
  fi
}

# Crossbar and receive side
if [ "$group" = crossbar ]; then
use_proof crossbar_meta.sv "" "mmf_pipe_rx mmf_crossbar mmf_crossbar_mutant" \
  rtl/mmf_pkg.sv rtl/mmf_pipe_rx.sv rtl/mmf_crossbar.sv

# Top mutant 8: meta bit 2 set on every beat that is not a first beat, in every source's slice at once
prove crossbar_meta_bit2 pass mmf_crossbar.sv \
  '        beat_meta[s][4] = in_mirror[s];\n      end\n' \
  '        beat_meta[s][4] = in_mirror[s];\n      end else begin\n        beat_meta[s][2] = 1'"'"'b1;\n      end\n'

# control: the error bit set the same way reaches the entries
prove crossbar_meta_bit15 fail mmf_crossbar.sv \
  '        beat_meta[s][4] = in_mirror[s];\n      end\n' \
  '        beat_meta[s][4] = in_mirror[s];\n      end else begin\n        beat_meta[s][15] = 1'"'"'b1;\n      end\n'

fi

# Receive side alone, under the header beat rule that mmf_top gives its lines (receive_header.sv)
if [ "$group" = crossbar ]; then
use_proof receive_header.sv "" "mmf_pipe_rx mmf_pipe_rx_mutant" rtl/mmf_pkg.sv rtl/mmf_pipe_rx.sv

# Top mutant 104: line 1's entry_header loaded in every cycle, in u_pipe3 at the top
prove rx_entry_header pass mmf_pipe_rx.sv \
  '        entry_header <= in_header[line];\n      end\n' \
  '      end\n      if ((take && low_half) || line == 1) begin\n        entry_header <= in_header[line];\n      end\n'

# control: line 1's entry_first loaded the same way, which a gap inside an entry shows
prove rx_entry_first fail mmf_pipe_rx.sv \
  '        entry_first <= in_first[line];\n        entry_header <= in_header[line];\n      end\n' \
  '        entry_header <= in_header[line];\n      end\n      if ((take && low_half) || line == 1) begin\n        entry_first <= in_first[line];\n      end\n'

fi

# Pipe side of the link: order unit, request synchronizer and FIFOs on both clocks, the write side free. The
# gold copy runs beside a shadow of the mutated part (link_shadow.sv).
if [ "$group" = link ]; then
use_proof link.sv multiclock link_shadow rtl/mmf_pkg.sv rtl/mmf_sync.sv rtl/mmf_cdc_fifo.sv rtl/mmf_pipe_order.sv \
  tests/formal/link_side.sv tests/formal/link_shadow.sv

# Partition mutant 101: the order unit's request_low without its state term
defines="SHADOW_ORDER"
prove order_request_low pass mmf_pipe_order.sv \
  'assign request_low = link_state != LINK_CLOSED && !link_request_view;' \
  'assign request_low = !link_request_view;'

# control: the request view ignored in the open state
prove order_request_open fail mmf_pipe_order.sv \
  'assign request_low = link_state != LINK_CLOSED && !link_request_view;' \
  'assign request_low = link_state == LINK_WAIT_LOW && !link_request_view;'

# Top mutant 103: line 0's write pointer synchronizer out of the pipe reset
defines="SHADOW_FIFO=0"
prove write_sync_reset pass mmf_cdc_fifo.sv '.rst (!read_rst_n),' '.rst (1'"'"'b0),'

# control: the read pointer out of the link clear
prove read_pointer_clear fail mmf_cdc_fifo.sv \
  '    if (read_clear) begin\n      read_wrap <= 1'"'"'b0;' '    if (1'"'"'b0) begin\n      read_wrap <= 1'"'"'b0;'

fi

# Fabric side of the link: receive side, handshake synchronizer and line FIFOs, the pipe side free. The
# gold copy runs beside a shadow of the mutated FIFO (fab_shadow.sv).
if [ "$group" = link ]; then
use_proof fab.sv multiclock fab_shadow rtl/mmf_pkg.sv rtl/mmf_sync.sv rtl/mmf_cdc_fifo.sv rtl/mmf_pipe_rx.sv \
  tests/formal/fab_shadow.sv

# Top mutant 111: line 1's read pointer synchronizer out of the fabric reset
defines="SHADOW_READ_SYNC=1"
prove read_sync_reset pass mmf_cdc_fifo.sv '.rst (!write_rst_n),' '.rst (1'"'"'b0),'

# control: the released pointer out of the link clear
prove released_clear fail mmf_cdc_fifo.sv \
  '      if (write_clear) begin\n        released <= GRAY_ZERO;' '      if (1'"'"'b0) begin\n        released <= GRAY_ZERO;'

fi

# Retimed allocator against its reference, which takes registered copies of the stop and commit flags. The
# copy of the current file keeps its module name.
if [ "$group" = allocator ]; then
use_proof allocator_retime.sv "" "mmf_allocator_before mmf_allocator" tests/formal/allocator_before.sv
suffix=""

# the allocator as it is
prove allocator_retime pass mmf_allocator.sv '' ''

# control: the stop flag left out of the stage 2 block
prove allocator_block_stop fail mmf_allocator.sv \
  'pg_blocked[p] <= grant_stop_next[p] | (s1_mirror[p] & mirror_block_next);' \
  'pg_blocked[p] <= s1_mirror[p] & mirror_block_next;'

# control: the commit flag's copy set by the reset
prove allocator_block_reset fail mmf_allocator.sv \
  "      mirror_block <= 1'b0;" "      mirror_block <= 1'b1;"

fi

if [ $((passed + failed)) -eq 0 ]; then
  echo "formal: no proof in group $group"
  exit 1
fi
echo "formal: $passed passed, $failed failed"
[ $failed -eq 0 ]

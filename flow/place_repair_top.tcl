# Top placement repair

# Skip the threshold-voltage swap moves in setup repair, because setting them up stops the resizer with a
# segmentation fault in setupMoveSequence on the top (run T32). The shared repair script is read unchanged.
rename repair_timing repair_timing_with_vt_swap
proc repair_timing {args} {
  repair_timing_with_vt_swap {*}$args -skip_vt_swap -skip_crit_vt_swap
}
source flow/place_repair.tcl

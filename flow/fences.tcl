# Fence membership of new cells

# Let each new cell join the fence that holds it, because legalisation would otherwise push a buffer that the
# tree builder or repair put in a fence far out of it. A box of a fence comes first, because the bounding box
# of the pass-through's two boxes spans the allocator's fence. A cell in no box joins a fence whose bounding
# box holds it, so that one over an SRAM in the notch of an adapter's fence moves into that fence.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach instance [$block getInsts] {
    if {[$instance getGroup] ne "NULL" || [$instance isFixed] || [[$instance getMaster] isBlock]} {
      continue
    }
    lassign [$instance getLocation] x y
    set home ""
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set home $region
          break
        }
      }
      if {$home ne ""} {
        break
      }
    }

    # Fall back to the bounding boxes
    if {$home eq ""} {
      foreach region [$block getRegions] {
        set boxes [$region getBoundaries]
        set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
          set home $region
          break
        }
      }
    }
    if {$home ne ""} {
      [lindex [$home getGroups] 0] addInst $instance
      incr joined
    }
  }
  puts "fences: $joined new cells joined a fence"
}

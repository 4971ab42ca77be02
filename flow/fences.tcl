# Fence membership of new cells

# Let each new cell join the fence whose bounding box holds it, because legalisation would otherwise push a
# buffer that the tree builder or repair put in a fence far out of it
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach instance [$block getInsts] {
    if {[$instance getGroup] ne "NULL" || [$instance isFixed] || [[$instance getMaster] isBlock]} {
      continue
    }
    lassign [$instance getLocation] x y
    foreach region [$block getRegions] {
      set boxes [$region getBoundaries]
      set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
      set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
      set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
      if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
        [lindex [$region getGroups] 0] addInst $instance
        incr joined
        break
      }
    }
  }
  puts "fences: $joined new cells joined a fence"
}

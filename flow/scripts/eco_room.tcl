# Room for the late change

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_size [expr {round(40.0 * $dbu)}]
set room_density 0.50
# Let bins up to 55% take moved cells, below the 60% limit. Where the array around the read registers is
# near 60%, a limit of 45% found no bin within six and left the room at 69%.
set receiving_density 0.55
set search_bins 6

# Find the register file and the a-priori read registers
set kept {}
foreach inst [$block getInsts] {
  foreach pattern $::env(ECO_ROOM_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      set kept_cell($inst) 1
      lappend kept $inst
      break
    }
  }
}
if {![llength $kept]} {
  error "ECO room: no cell matches $::env(ECO_ROOM_CELLS)"
}

# Sum cell area in 40 um bins, as the floorplan check does
proc bin_of {x y} {
  upvar 1 bin_size bin_size
  return [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
}
set area [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set key [bin_of [$box xMin] [$box yMin]]
  dict incr area $key [expr {[$box getDX] * [$box getDY]}]
  dict lappend members $key $inst
}
set full [expr {double($bin_size) * $bin_size}]

# Take the bins that hold those cells and their neighbours
# The neighbours are cleared too, since legalization would otherwise push their cells back in.
set room [dict create]
foreach inst $kept {
  set box [$inst getBBox]
  lassign [bin_of [$box xMin] [$box yMin]] column row
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      dict set room [list [expr {$column + $dx}] [expr {$row + $dy}]] 1
    }
  }
}

# Receive moved cells only in bins clear of macros and their halos, and other cells outside the kept bins
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round(10.0 * $dbu)}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc receiving_kept {key} {
  upvar 1 bin_size bin_size blocked blocked core core
  lassign $key column row
  set x1 [expr {$column * $bin_size}]
  set y1 [expr {$row * $bin_size}]
  set x2 [expr {$x1 + $bin_size}]
  set y2 [expr {$y1 + $bin_size}]
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
      return 0
    }
  }
  return 1
}

proc receiving {key} {
  upvar 1 room room
  if {[dict exists $room $key]} {
    return 0
  }
  return [uplevel 1 [list receiving_kept $key]]
}

# Move other cells out of each crowded bin to the nearest bin with room
# Larger cells go first, so that few cells move. The detailed placement that follows legalizes them.
set moved 0
dict for {key flag} $room {
  if {![dict exists $area $key]} continue
  set candidates {}
  foreach inst [dict get $members $key] {
    if {[info exists kept_cell($inst)] || [$inst isFixed]} continue
    set box [$inst getBBox]
    lappend candidates [list [expr {[$box getDX] * [$box getDY]}] $inst]
  }
  foreach entry [lsort -integer -decreasing -index 0 $candidates] {
    if {[dict get $area $key] <= $room_density * $full} break
    lassign $entry cell_area inst
    lassign $key column row
    set target ""
    for {set ring 1} {$ring <= $search_bins && $target eq ""} {incr ring} {
      for {set dx -$ring} {$dx <= $ring && $target eq ""} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} continue
          set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
          set other_area [expr {[dict exists $area $other] ? [dict get $area $other] : 0}]
          if {[receiving $other] && $other_area + $cell_area <= $receiving_density * $full} {
            set target $other
            break
          }
        }
      }
    }
    if {$target eq ""} continue
    lassign $target target_column target_row
    $inst setLocation [expr {$target_column * $bin_size + $bin_size / 4}] [expr {$target_row * $bin_size + $bin_size / 4}]
    dict incr area $key [expr {-$cell_area}]
    dict incr area $target $cell_area
    incr moved
  }
}

# Spread the kept cells themselves where they alone crowd a bin
# Each moves to a neighbouring bin of the same group of bins, so that it stays within 80 um of its place.
dict for {key flag} $room {
  if {![dict exists $area $key] || [dict get $area $key] <= $room_density * $full} continue
  lassign $key column row
  foreach inst [dict get $members $key] {
    if {[dict get $area $key] <= $room_density * $full} break
    if {![info exists kept_cell($inst)] || [$inst isFixed]} continue
    set box [$inst getBBox]
    if {[bin_of [$box xMin] [$box yMin]] ne $key} continue
    set cell_area [expr {[$box getDX] * [$box getDY]}]
    set target ""
    foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1 2 0 -2 0 0 2 0 -2} {
      set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
      set other_area [expr {[dict exists $area $other] ? [dict get $area $other] : 0}]
      if {[receiving_kept $other] && $other_area + $cell_area <= $receiving_density * $full} {
        set target $other
        break
      }
    }
    if {$target eq ""} continue
    lassign $target target_column target_row
    $inst setLocation [expr {$target_column * $bin_size + $bin_size / 4}] [expr {$target_row * $bin_size + $bin_size / 4}]
    dict incr area $key [expr {-$cell_area}]
    dict incr area $target $cell_area
    dict set room $target 1
    incr moved
  }
}

# Report the worst bin left around the kept cells
set worst 0.0
set worst_bin {}
dict for {key flag} $room {
  if {[dict exists $area $key] && [dict get $area $key] / $full > $worst} {
    set worst [expr {[dict get $area $key] / $full}]
    set worst_bin $key
  }
}
puts "ECO room: [llength $kept] cells kept, $moved cells moved, worst bin around them [format %.1f [expr {100 * $worst}]]% (bin $worst_bin) before legalization"

# Late change on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
interp recursionlimit {} 20000
set eco_start [clock seconds]

proc progress {message} {
  puts "ECO: $message ([expr {[clock seconds] - $::eco_start}] s)"
}

# Read the first revision's final layout
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read [$block getName] from $::env(ECO_START_ODB)"

# Read both synthesized netlists beside it
set old_db [odb::dbDatabase_create]
odb::read_db $old_db $::env(ECO_OLD_SYNTH)
set old_block [[$old_db getChip] getBlock]
set new_db [odb::dbDatabase_create]
odb::read_db $new_db $::env(ECO_NEW_SYNTH)
set new_block [[$new_db getChip] getBlock]
progress "read the synthesized netlists $::env(ECO_OLD_SYNTH) and $::env(ECO_NEW_SYNTH)"

# Take the logic function of each cell from Liberty
# Each function becomes a Tcl expression over the input values, which are words of random bits.
set words 32
set mask [expr {(1 << (64 * $words)) - 1}]
foreach lib_file $::env(LIB_FILES) {
  if {![string match *stdcell* [file tail $lib_file]]} continue
  set channel [open $lib_file]
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      if {[regexp {IQ|int_} $function]} continue
      set expression [string map {! ~ * & + |} $function]
      regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$value(\1)} expression
      if {$expression eq "1"} {
        set expression {$::mask}
      }
      set ::cell_function($cell,$pin) $expression
    }
  }
  close $channel
}
progress "[array size cell_function] cell functions from Liberty"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_storage {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# Registers and macros go by their instance name without the suffix that synthesis adds
proc storage_name {inst} {
  regsub {\$_[A-Z0-9_]+_$} [$inst getName] {} name
  if {[info exists ::alias($name)]} {
    return $::alias($name)
  }
  return $name
}

proc leaf_value {leaf} {
  if {![info exists ::leaf_values($leaf)]} {
    set value 0
    for {set word 0} {$word < $::words} {incr word} {
      for {set part 0} {$part < 4} {incr part} {
        set value [expr {($value << 16) | entier(rand() * 65536)}]
      }
    }
    set ::leaf_values($leaf) $value
  }
  return $::leaf_values($leaf)
}

# Simulate a net of a synthesized netlist on random values of the registers, macros and ports
# Buffers pass their input. A leaf that the first revision lacks marks every net that it reaches.
proc net_signature {net} {
  if {[info exists ::net_value($net)]} {
    return $::net_value($net)
  }
  set signature 0
  set fresh 0
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set leaf "port:[$bterm getName]"
        set signature [leaf_value $leaf]
        set fresh [expr {![info exists ::old_leaves($leaf)]}]
      }
    }
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[is_storage $inst]} {
      set leaf "[storage_name $inst]/$pin"
      set signature [leaf_value $leaf]
      set fresh [expr {![info exists ::old_leaves($leaf)]}]
    } elseif {[is_buffer $inst]} {
      set input [lindex [signal_iterms $inst input] 0]
      set signature [net_signature [$input getNet]]
      set fresh $::net_fresh([$input getNet])
    } elseif {[info exists ::cell_function($master,$pin)]} {
      foreach input [signal_iterms $inst input] {
        set input_net [$input getNet]
        set name [[$input getMTerm] getName]
        if {$input_net eq "NULL"} {
          set value($name) 0
        } else {
          set value($name) [net_signature $input_net]
          set fresh [expr {$fresh || $::net_fresh($input_net)}]
        }
      }
      set signature [expr "($::cell_function($master,$pin)) & \$::mask"]
    } else {
      error "ECO: no function for $master/$pin"
    }
  }
  set ::net_value($net) $signature
  set ::net_fresh($net) $fresh
  return $signature
}

# List the register, macro and port inputs of a netlist with the nets that drive them
proc endpoints {netlist} {
  set found {}
  foreach inst [$netlist getInsts] {
    if {![is_storage $inst]} continue
    foreach iterm [signal_iterms $inst input] {
      if {[$iterm getNet] ne "NULL"} {
        dict set found "[storage_name $inst]/[[$iterm getMTerm] getName]" [$iterm getNet]
      }
    }
  }
  foreach bterm [$netlist getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set found "port:[$bterm getName]" [$bterm getNet]
    }
  }
  return $found
}

# Index the first revision's leaves
foreach inst [$old_block getInsts] {
  if {[is_storage $inst]} {
    foreach iterm [signal_iterms $inst output] {
      set ::old_leaves([storage_name $inst]/[[$iterm getMTerm] getName]) 1
    }
  }
}
foreach bterm [$old_block getBTerms] {
  set ::old_leaves(port:[$bterm getName]) 1
}

# Match the registers that synthesis kept under another name among equal ones
# Where equal registers are merged, the one that stays can differ from run to run. A register that only one
# netlist has takes the name of a register of both netlists with the same inputs. Each match can reveal
# more, so the netlists are simulated again until no match is added.
proc input_key {inst} {
  set key [[$inst getMaster] getName]
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
                   [signal_iterms $inst input]] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend key [[$iterm getMTerm] getName] none
    } else {
      net_signature $net
      if {$::net_fresh($net)} {
        return ""
      }
      lappend key [[$iterm getMTerm] getName] $::net_value($net)
    }
  }
  return $key
}

foreach inst [$new_block getInsts] {
  if {[is_storage $inst]} {
    set new_storage([storage_name $inst]) $inst
  }
}
foreach inst [$old_block getInsts] {
  if {[is_storage $inst]} {
    set old_storage([storage_name $inst]) $inst
  }
}
set matching 1
while {$matching} {
  set matching 0
  array unset ::net_value
  array unset ::net_fresh
  array unset kept
  foreach name [array names old_storage] {
    if {[info exists new_storage($name)]} {
      set key [input_key $old_storage($name)]
      if {$key ne ""} {
        set kept($key) $name
      }
    }
  }
  foreach {name inst} [concat [array get old_storage] [array get new_storage]] {
    if {[info exists alias($name)] || ([info exists old_storage($name)] && [info exists new_storage($name)])} continue
    set key [input_key $inst]
    if {$key ne "" && [info exists kept($key)]} {
      set alias($name) $kept($key)
      set matching 1
      progress "register $name, which one netlist lacks, is equal to $kept($key)"
    }
  }
}

# Describe each net by the cells and leaves of its cone, with drive strengths left out
proc shape_id {text} {
  if {![info exists ::shape_ids($text)]} {
    set ::shape_ids($text) [array size ::shape_ids]
  }
  return $::shape_ids($text)
}

proc net_shape {net} {
  if {[info exists ::net_shapes($net)]} {
    return $::net_shapes($net)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set text undriven
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set text "port:[$bterm getName]"
      }
    }
  } else {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[is_storage $inst]} {
      set text "[storage_name $inst]/$pin"
    } elseif {[is_buffer $inst]} {
      set shape [net_shape [[lindex [signal_iterms $inst input] 0] getNet]]
      set ::net_shapes($net) $shape
      return $shape
    } else {
      regsub {_[0-9]+$} [[$inst getMaster] getName] {} family
      set text "$family/$pin"
      foreach input [signal_iterms $inst input] {
        set input_net [$input getNet]
        append text " [[$input getMTerm] getName]=[expr {$input_net eq "NULL" ? "open" : [net_shape $input_net]}]"
      }
    }
  }
  set shape [shape_id $text]
  set ::net_shapes($net) $shape
  return $shape
}

# Simulate every net of the first revision and index it by value, shape and name
foreach net [$old_block getNets] {
  set signature [net_signature $net]
  lappend old_shapes([net_shape $net]) [$net getName]
  set old_names([$net getName]) $signature
  if {!$::net_fresh($net)} {
    lappend old_values($signature) [$net getName]
  }
}
set old_endpoints [endpoints $old_block]
progress "simulated [array size net_value] nets on [expr {64 * $words}] random patterns"

# Compare each register, macro and port input of the new netlist with the first revision's
set changed {}
dict for {endpoint net} [endpoints $new_block] {
  set signature [net_signature $net]
  if {![dict exists $old_endpoints $endpoint] || $::net_fresh($net)
      || $signature != $::net_value([dict get $old_endpoints $endpoint])} {
    lappend changed $endpoint $net
  }
}
progress "[expr {[llength $changed] / 2}] inputs of registers, macros and ports changed"
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
foreach {endpoint net} $changed {
  puts $report "changed $endpoint"
}
close $report

# Find the new registers and any that were dropped
set new_registers {}
foreach inst [$new_block getInsts] {
  if {![is_storage $inst]} continue
  set output [[lindex [signal_iterms $inst output] 0] getMTerm]
  if {![info exists ::old_leaves([storage_name $inst]/[$output getName])]} {
    lappend new_registers $inst
  }
}
array unset new_storage
foreach inst [$new_block getInsts] {
  if {[is_storage $inst]} {
    set new_storage([storage_name $inst]) 1
  }
}
foreach inst [$old_block getInsts] {
  if {[is_storage $inst] && ![info exists new_storage([storage_name $inst])]} {
    error "ECO: register [$inst getName] of the first revision is gone, which this script does not handle"
  }
}
progress "[llength $new_registers] new registers: [join [lmap inst $new_registers {$inst getName}] {, }]"
foreach {endpoint net} $changed {
  if {[string match "port:*" $endpoint]} {
    error "ECO: output $endpoint changed, which this script does not handle"
  }
}

# Map the registers and macros of the layout by name
foreach inst [$block getInsts] {
  if {[is_storage $inst]} {
    set layout_storage([storage_name $inst]) $inst
  }
}

# Take the layout's master of each synthesized register type, such as its scan twin
foreach inst [$old_block getInsts] {
  if {![is_storage $inst] || ![info exists layout_storage([storage_name $inst])]} continue
  set pair "[[$inst getMaster] getName] [[$layout_storage([storage_name $inst]) getMaster] getName]"
  incr master_pairs($pair)
}
foreach pair [lsort [array names master_pairs]] {
  lassign $pair synthesized placed
  if {![info exists layout_master($synthesized)] || $master_pairs($pair) > $layout_count($synthesized)} {
    set layout_master($synthesized) $placed
    set layout_count($synthesized) $master_pairs($pair)
  }
}

# Track every net whose pins change, so that it is routed again
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    set ::touched($net) 1
  }
}

proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set cell_count 0
proc new_net {} {
  incr ::net_count
  set net [odb::dbNet_create $::block "eco_net_$::net_count"]
  touch $net
  return $net
}

proc new_cell {master_name} {
  incr ::cell_count
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name in the layout's libraries"
  }
  set inst [odb::dbInst_create $::block $master "eco_cell_$::cell_count"]
  lassign $::anchor x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# The net behind a port, past a port buffer where there is one
# An input that the first revision left unread gets a buffer beside its pin, since sign-off wants one at
# every switching port. Antenna diodes stay on the port's own net.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: no port $name in the layout"
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT"} {
    return $net
  }
  if {$net eq "NULL"} {
    set net [new_net]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[lindex [signal_iterms [[lindex $loads 0] getInst] output] 0] getNet]
  }
  if {[llength $loads]} {
    return $net
  }
  set buffer [new_cell $::env(ECO_PORT_BUFFER)]
  set inner [new_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  touch $net
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getBBox] getDX])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getBBox] getDY])}]
  $buffer setLocation $x $y
  progress "port $name given [$buffer getName]"
  return $inner
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net]
  }
  return [$iterm getNet]
}

# Take a net by its value only where it is 1 in between 5% and 95% of the patterns
# A net that is rarely 0 or 1, such as an address decode, can agree with another on every pattern.
proc is_active {value} {
  set bits [format %llb $value]
  set ones [expr {[string length $bits] - [string length [string map {1 {}} $bits]]}]
  set patterns [expr {64 * $::words}]
  return [expr {$ones > 0.05 * $patterns && $ones < 0.95 * $patterns}]
}

# Find or build the layout net for a net of the new netlist
# A net of the first revision with the same cone, or with the same name from the RTL and the same value, or
# else with the same value alone, is taken from the layout, the copy nearest the anchor. The rest of the cone
# is copied cell by cell from the new netlist. Matching by value finds the nets that synthesis built with
# other cells, such as the lane select ahead of the weight (307 copied cells instead of 431).
proc layout_net {net} {
  if {[info exists ::layout_nets($net)]} {
    return $::layout_nets($net)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set result "NULL"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set result [port_net [$bterm getName]]
      }
    }
    set ::layout_nets($net) $result
    return $result
  }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[is_storage $inst]} {
    set name [storage_name $inst]
    if {![info exists ::layout_storage($name)]} {
      error "ECO: register or macro $name is not in the layout"
    }
    set result [output_net $::layout_storage($name) $pin]
    set ::layout_nets($net) $result
    return $result
  }
  if {[is_buffer $inst]} {
    set result [layout_net [[lindex [signal_iterms $inst input] 0] getNet]]
    set ::layout_nets($net) $result
    return $result
  }
  set signature [net_signature $net]
  set candidates {}
  if {[info exists ::old_shapes([net_shape $net])]} {
    set candidates $::old_shapes([net_shape $net])
  } elseif {![string match {_*_} [$net getName]] && [info exists ::old_names([$net getName])]
            && $::old_names([$net getName]) == $signature && [is_active $signature]} {
    set candidates [list [$net getName]]
  } elseif {[info exists ::old_values($signature)] && [is_active $signature]} {
    set candidates $::old_values($signature)
  }
  if {!$::net_fresh($net) && [llength $candidates]} {
    set best "NULL"
    foreach name $candidates {
      set candidate [$::block findNet $name]
      if {$candidate eq "NULL"} continue
      set candidate_driver [net_driver $candidate]
      if {$candidate_driver eq "NULL"} continue
      set gap [distance [location [$candidate_driver getInst]] $::anchor]
      if {$best eq "NULL" || $gap < $best_gap} {
        set best $candidate
        set best_gap $gap
      }
    }
    if {$best ne "NULL"} {
      incr ::reused_nets
      set ::layout_nets($net) $best
      return $best
    }
  }

  # Copy the driving cell
  set copy [new_cell [[$inst getMaster] getName]]
  foreach output [signal_iterms $inst output] {
    set copy_net [new_net]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    if {[$output getNet] ne "NULL"} {
      set ::layout_nets([$output getNet]) $copy_net
    }
  }
  foreach input [signal_iterms $inst input] {
    if {[$input getNet] eq "NULL"} continue
    set source [layout_net [$input getNet]]
    if {$source ne "NULL"} {
      [$copy findITerm [[$input getMTerm] getName]] connect $source
      touch $source
    }
  }
  return $::layout_nets($net)
}

# Take out the fill, and start the incremental global routing ahead of the edits
remove_fillers
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental
progress "fill removed, incremental global routing started"

# Create the new registers, each at the middle of its module's registers
set added_cells {}
set added_registers {}
foreach inst $new_registers {
  set name [storage_name $inst]
  set scope [string range $name 0 [expr {[string last . $name] - 1}]]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {other placed} [array get layout_storage "$scope.*"] {
    lassign [location $placed] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} {
    error "ECO: no register of $scope in the layout to place $name beside"
  }
  set synthesized [[$inst getMaster] getName]
  if {![info exists layout_master($synthesized)]} {
    error "ECO: no layout master for $synthesized"
  }
  set master [$db findMaster $layout_master($synthesized)]
  set register [odb::dbInst_create $block $master [$inst getName]]
  set anchor_of($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  $register setLocation {*}$anchor_of($name)
  $register setPlacementStatus PLACED
  set layout_storage($name) $register
  lappend added_registers $register
  progress "register [$register getName] ($layout_master($synthesized)) placed beside $count registers of $scope"
}

# Drive each changed input from its new cone and keep the old nets for the sweep
set reused_nets 0
set net_count 0
set released {}
set clock_pins {}
foreach {endpoint net} $changed {
  regexp {^(.*)/([^/]+)$} $endpoint -> name pin
  set inst $layout_storage($name)
  if {[info exists anchor_of($name)]} {
    set anchor $anchor_of($name)
  } else {
    set anchor [location $inst]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set source [layout_net $net]
  if {[lsearch -exact $added_registers $inst] >= 0 && $pin eq "CLK"} {
    lappend clock_pins $iterm $source
    continue
  }
  if {$source eq [$iterm getNet]} continue
  if {[$iterm getNet] ne "NULL"} {
    lappend released [$iterm getNet]
  }
  if {$source eq "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  } else {
    attach $iterm $source
  }
}
progress "[llength $added_cells] cells copied from the new netlist, $reused_nets nets taken from the layout"

# Simulate the patched cones of the layout against the new netlist
# This is a quick screen ahead of routing, and no proof. A net that differs while its inputs agree shows
# where the patch went wrong.
set differing 0
foreach {new_net layout_net} [array get layout_nets] {
  if {$layout_net eq "NULL"} continue
  if {[net_signature $new_net] != [net_signature $layout_net]} {
    incr differing
    if {$differing <= 10} {
      puts "ECO: [$layout_net getName] in the layout differs from [$new_net getName] of the new netlist"
    }
  }
}
if {$differing} {
  error "ECO: $differing patched nets differ from the new netlist in simulation"
}
progress "[array size layout_nets] patched nets agree with the new netlist in simulation"

# Sweep the cells that drive nothing any more
# Antenna diodes are no loads, and go with their net.
proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Nets go by name, because a cone that fans out and meets again reaches a net that an earlier branch of the
# sweep has already destroyed.
proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} return
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![is_diode [$iterm getInst]]} {
      return
    }
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_storage $inst]} return
    foreach output [signal_iterms $inst output] {
      if {[$output getNet] ne "NULL" && [$output getNet] ne $net} return
    }
  }
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      lappend ::removed_cells "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    foreach input [signal_iterms $inst input] {
      if {[$input getNet] ne "NULL"} {
        lappend inputs [[$input getNet] getName]
        touch [$input getNet]
      }
    }
    lappend ::removed_cells "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  unset -nocomplain ::touched($net)
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

set removed_cells {}
foreach name [lsort -unique [lmap net $released {$net getName}]] {
  sweep $name
}
progress "[llength $removed_cells] cells swept from the old cones"

# Spread new cells over the free room nearest their places
# Each cell goes to the nearest 20 um bin whose cell area stays under ECO_BIN_DENSITY with it. Bins are
# searched outward around macros and their halos, never across them, because a cell placed on the far side
# of a memory from its registers gets wires round the macro that the placement estimate does not see.
# Without this the legalizer packed the copied cells at the read point to 98.5% of a 40 um bin, and
# detailed routing had not converged after 16 rounds.
proc spread_into_room {cells} {
  set bin [expr {round(20.0 * $::dbu)}]
  set core [$::block getCoreArea]
  set columns [expr {([$core xMax] - [$core xMin]) / $bin}]
  set rows [expr {([$core yMax] - [$core yMin]) / $bin}]
  set limit [expr {$::env(ECO_BIN_DENSITY) * $bin * $bin}]
  foreach inst $cells {
    set moving($inst) 1
  }

  # Sum the area of the cells that stay, and block the bins under macros and their halos
  array set area {}
  set halo [expr {round(10.0 * $::dbu)}]
  foreach inst [$::block getInsts] {
    if {[info exists moving($inst)] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set first_column [expr {max(0, ([$box xMin] - $halo - [$core xMin]) / $bin)}]
      set last_column [expr {min($columns - 1, ([$box xMax] + $halo - [$core xMin]) / $bin)}]
      set first_row [expr {max(0, ([$box yMin] - $halo - [$core yMin]) / $bin)}]
      set last_row [expr {min($rows - 1, ([$box yMax] + $halo - [$core yMin]) / $bin)}]
      for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
          set blocked($column,$row) 1
        }
      }
      continue
    }
    set key "[expr {([$box xMin] - [$core xMin]) / $bin}],[expr {([$box yMin] - [$core yMin]) / $bin}]"
    if {![info exists area($key)]} { set area($key) 0.0 }
    set area($key) [expr {$area($key) + double([$box getDX]) * [$box getDY]}]
  }

  # Search outward from each cell's bin, nearest bins first, with the order kept for each start bin
  set spread 0
  set worst 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set cell_area [expr {double([$box getDX]) * [$box getDY]}]
    set column [expr {min($columns - 1, max(0, ([$box xMin] - [$core xMin]) / $bin))}]
    set row [expr {min($rows - 1, max(0, ([$box yMin] - [$core yMin]) / $bin))}]
    set start "$column,$row"
    if {![info exists order($start)]} {
      # A cell that repair left over a macro leaves it by the shortest way
      set across [info exists blocked($start)]
      set order($start) {}
      set seen($start,$start) 1
      set queue [list $start]
      while {[llength $queue] && [llength $order($start)] < 4000} {
        set next {}
        foreach key $queue {
          if {![info exists blocked($key)]} { lappend order($start) $key }
          lassign [split $key ,] c r
          foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
            set c2 [expr {$c + $dc}]
            set r2 [expr {$r + $dr}]
            if {$c2 < 0 || $r2 < 0 || $c2 >= $columns || $r2 >= $rows} continue
            set other "$c2,$r2"
            if {[info exists seen($start,$other)] || ([info exists blocked($other)] && !$across)} continue
            set seen($start,$other) 1
            lappend next $other
          }
        }
        set queue $next
      }
    }
    set target ""
    foreach key $order($start) {
      set used [expr {[info exists area($key)] ? $area($key) : 0.0}]
      if {$used + $cell_area <= $limit} {
        set target $key
        break
      }
    }
    if {$target eq ""} {
      error "ECO: no bin within reach of [$inst getName] has room for it"
    }
    set used [expr {[info exists area($target)] ? $area($target) : 0.0}]
    set area($target) [expr {$used + $cell_area}]
    if {$target ne $start} { incr spread }
    set worst [expr {max($worst, $area($target) / ($bin * $bin))}]

    # Scatter the cells of one bin over it, so that the legalizer starts from a spread
    lassign [split $target ,] c r
    set count [incr placed_in($target)]
    set x [expr {[$core xMin] + $c * $bin + int(($count * 37 % 97) / 97.0 * ($bin - [$box getDX]))}]
    set y [expr {[$core yMin] + $r * $bin + int(($count * 13 % 47) / 47.0 * ($bin - [$box getDY]))}]
    $inst setLocation $x $y
  }
  progress "$spread of [llength $cells] cells spread to other 20 um bins, fullest bin they joined at [format %.1f [expr {100 * $worst}]]%"
}

# Place the new cells beside the cells that they serve, with every other cell locked
foreach inst [concat $added_cells $added_registers] {
  set is_added($inst) 1
}
spread_into_room $added_cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_added($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $locked {
  set before($inst) [location $inst]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  if {[location $inst] ne $before($inst)} {
    incr moved
  }
}
check_placement -verbose
progress "[expr {[llength $added_cells] + [llength $added_registers]}] cells placed, $moved other cells moved"

# Hang each new register on the nearest leaf of its own clock that has room under the fanout limit of 8
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} continue
      set inst [$iterm getInst]
      if {[is_storage $inst]} {
        incr sinks
      } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend pending [[lindex [signal_iterms $inst output] 0] getNet]
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_diode [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

foreach {iterm root} $clock_pins {
  set register [$iterm getInst]
  set best "NULL"
  foreach leaf [clock_leaves $root] {
    if {[fanout $leaf] >= 8 || [net_driver $leaf] eq "NULL"} continue
    set gap [distance [location [[net_driver $leaf] getInst]] [location $register]]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no leaf of [$root getName] has room for [$register getName]"
  }
  attach $iterm $best
  progress "[$register getName] clocked from [$best getName] ([fanout $best] sinks now, driver\
    [format %.1f [expr {double($best_gap) / $dbu}]] um away)"
}

# Stitch each new register into the nearest scan chain of its clock
# It goes right after the nearest flop whose chain successor does not take that flop's output as data,
# so that no synchronizer stage is split from the next.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc scan_successors {inst} {
  set found {}
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]]} {
      lappend found port
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[is_buffer $load]} {
        lappend pending [[lindex [signal_iterms $load output] 0] getNet]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![info exists is_added($inst)]} {
    lappend scan_flops $inst
  }
}
foreach register $added_registers {
  if {[$register findITerm SCD] eq "NULL"} continue
  set root [clock_root [$register findITerm CLK]]
  set located {}
  foreach flop $scan_flops {
    lappend located [list [distance [location $flop] [location $register]] $flop]
  }
  set stitched 0
  foreach entry [lsort -integer -index 0 $located] {
    set flop [lindex $entry 1]
    if {[clock_root [$flop findITerm CLK]] ne $root} continue
    set successors [scan_successors $flop]
    if {[llength $successors] != 1 || [lindex $successors 0] eq "port"} continue
    set sink [lindex $successors 0]
    if {[[[$sink getInst] findITerm D] getNet] eq [[$flop findITerm Q] getNet]} continue
    set chain_net [$sink getNet]
    attach $sink [output_net $register Q]
    attach [$register findITerm SCD] $chain_net
    attach [$register findITerm SCE] [[$flop findITerm SCE] getNet]
    progress "[$register getName] stitched on $root between [$flop getName] and [[$sink getInst] getName]"
    set stitched 1
    break
  }
  if {!$stitched} {
    error "ECO: no scan chain on $root takes [$register getName]"
  }
}

# Repair slew, capacitance, fanout and timing on the nets that the patch touched
# Every other net is held with dont_touch, so that the repair buffers the patch and the nets that it
# loads, and cells keep their footprints. A repair command that stops is reported and the stage goes on,
# since sign-off judges the result. Setup repair works through every failing endpoint, because the worst
# ones are the first revision's, where the held nets leave it nothing to do. For setup repair the cells of
# the first revision are held as well, except those that drive a net that is not held, or it resizes the
# first revision's paths all over the die (605 cells resized and 602 moved in a trial). Design repair
# runs before that, since it stops where a load is held (RSZ-3006).
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
  if {![info exists touched($net)] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set cells_before [llength [$block getInsts]]
foreach inst $locked {
  set master_before($inst) [$inst getMaster]
}
proc repair {command} {
  if {[catch {{*}$command} message]} {
    progress "[lindex $command 0] stopped: $message"
  }
}
repair "repair_design -match_cell_footprint"

set held_cells {}
foreach inst $locked {
  if {[$inst isDoNotTouch]} continue
  set drives_free 0
  foreach output [signal_iterms $inst output] {
    if {[$output getNet] ne "NULL" && ![[$output getNet] isDoNotTouch]} { set drives_free 1 }
  }
  if {!$drives_free} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
repair "repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal\
  -match_cell_footprint -max_passes $::env(SETUP_REPAIR_PASSES)"
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

repair "repair_timing -hold -match_cell_footprint -hold_margin $::env(HOLD_SLACK_MARGIN)"
foreach net $held {
  $net setDoNotTouch 0
}
progress "repair added [expr {[llength [$block getInsts]] - $cells_before}] cells on the patch"

# Place the repair's buffers and resized cells with every other cell of the first revision locked
set resized 0
foreach inst $locked {
  if {[$inst getMaster] eq $master_before($inst)} {
    $inst setPlacementStatus LOCKED
  } else {
    incr resized
  }
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![info exists before($inst)] && ![info exists is_added($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend repair_cells $inst
  }
}
spread_into_room $repair_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  if {[location $inst] ne $before($inst)} {
    incr moved
  }
}
progress "$resized cells of the first revision resized, $moved moved"
foreach inst [$block getInsts] {
  if {![info exists before($inst)] && ![info exists is_added($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
    set is_added($inst) 1
    lappend added_cells $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
check_placement -verbose

# Report the cell density of the 40 um bins that hold new cells
set window [expr {40 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [location $inst] x y
  set box [$inst getBBox]
  dict incr bins [list [expr {$x / $window}] [expr {$y / $window}]] [expr {[$box getDX] * [$box getDY]}]
}
set worst 0.0
foreach inst $added_cells {
  lassign [location $inst] x y
  set density [expr {double([dict get $bins [list [expr {$x / $window}] [expr {$y / $window}]]]) / ($window * $window)}]
  set worst [expr {max($worst, $density)}]
}
progress "[llength $added_cells] new cells placed, worst 40 um bin around them at [format %.1f [expr {100 * $worst}]]% cell area"

# Connect the supplies of the new cells
global_connect

# Write the list of changes
set report [open $::env(REPORTS_DIR)/eco_changes.txt a]
puts $report "# added cells"
foreach inst [concat $added_registers $added_cells] {
  puts $report "added [$inst getName] [[$inst getMaster] getName] [location $inst]"
}
puts $report "# removed cells"
foreach entry $removed_cells {
  puts $report "removed $entry"
}
close $report

if {[env_var_equals ECO_STOP_AFTER_PATCH 1]} {
  write_db $::env(RESULTS_DIR)/5_eco_patch.odb
  progress "patched layout written to $::env(RESULTS_DIR)/5_eco_patch.odb, routing skipped"
  exit
}

# Route the touched nets and the clock trunk again
# The detailed router breaks non-default-rule wires that it reads from the database once it rips them up,
# so the trunk is routed anew in this session, as in the flow. Its cells and pins stay as they are.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { set ::touched($net) 1 }
}
set rerouted 0
foreach net [array names touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
progress "$rerouted nets routed globally"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
progress "detailed routing done"

# Keep the routed layout
# Antenna repair and fill follow in the repair stage (make eco-repair), in a session of its own, since the
# global router of this one still holds the cells that the sweep removed (repair_antennas stopped here with
# a segmentation fault).
write_db $::env(RESULTS_DIR)/5_2_eco_route.odb
progress "routed layout written to $::env(RESULTS_DIR)/5_2_eco_route.odb"

# Closure ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
set stage_start [clock seconds]
proc progress {text} {
  puts "Closure ECO: $text ([expr {[clock seconds] - $::stage_start}] s)"
}

# Load the routed layout with both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOSURE_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the flow constraints with the tree built
# They leave scan_en free, so that hold is repaired on the functional and the shift paths of both sign-off
# modes at once.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read sign-off's extracted parasitics
read_spef -corner slow $::env(CLOSURE_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(CLOSURE_PARASITICS)/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)
progress "layout and parasitics read"

# Report slack and electrical misses
proc worst_slack {side corner} {
  set ends [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
  if {![llength $ends]} {
    error "Closure ECO: no $side paths at the $corner corner"
  }
  set worst 1e30
  foreach path_end $ends { set worst [expr {min($worst, [$path_end slack])}] }
  return [format %.3f [expr {$worst * 1e9}]]
}
proc failing_ends {side} {
  set pins {}
  foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0.0] {
    dict set pins [$path_end pin] 1
  }
  return [dict keys $pins]
}
proc drv_count {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -no_line_splits
  set text [sta::redirect_string_end]
  return [regexp -all {VIOLATED} $text]
}
proc report_state {label} {
  foreach corner {slow fast} {
    puts "Closure ECO: $label $corner: setup [worst_slack max $corner] ns, hold [worst_slack min $corner] ns"
  }
  puts "Closure ECO: $label: [llength [failing_ends min]] hold and [llength [failing_ends max]] setup endpoints miss;\
        [drv_count max_slew] slew, [drv_count max_capacitance] capacitance, [drv_count max_fanout] fanout misses"
}
report_state before

# Take the fill out
remove_fillers

# Hold the names of the layout's diodes
# repair_antennas names its diodes ANTENNA_0 and up in every session, and stops with a segmentation fault
# where a diode of the layout already holds such a name, as it did on the second revision, whose diodes come
# from two sessions. They are renamed ahead of any routing, since the detailed router loses a pin's access
# points when its cell is renamed between two of its runs (DRT-1231 on run 20).
set held_diodes {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
    lappend held_diodes $inst [$inst getName]
    $inst rename "held_[$inst getName]"
  }
}

# Note each cell's master and place, and each net's pins
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Start incremental global routing on the layers of the flow
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/scripts/global_route_setup.tcl
global_route -start_incremental
progress "incremental global routing started"

# Repair the antenna misses of the routed nets
# Their diodes are legalized and routed with the other new cells, which saves a round of routing.
repair_antennas -ratio_margin $::env(CLOSURE_ANTENNA_MARGIN)
progress "antennas of the routed nets repaired"

# Find the middle of a set of pins
proc middle {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]]
}

# Shorten late balance chains and split slow clock leaves
# The second revision keeps the first revision's tree, so it runs with CLOSURE_CLOCK_EDITS off.
if {$::env(CLOSURE_CLOCK_EDITS)} {
  source $::env(FLOW_DIR)/scripts/closure_clock.tcl
}

# Buffer every switching port that meets logic directly
# Setup repair takes out port buffers on short port nets, and sign-off wants a buffer at each port that
# switches. A hold delay cell serves as one, a port held constant by case analysis needs none, and antenna
# diodes stay on the port's own net. Buffers are named by the flow variant, since a second pass of the stage
# runs on the first one's result.
proc is_diode {iterm} {
  return [string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]
}
set port_master [[ord::get_db] findMaster $::env(CLOSURE_PORT_BUFFER)]
set core [$block getCoreArea]
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] in {0 1}} continue
  set cells {}
  foreach iterm [$net getITerms] {
    if {![is_diode $iterm]} { lappend cells $iterm }
  }
  if {![llength $cells]} continue
  set logic 0
  foreach iterm $cells {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} { set logic -1; break }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { set logic 1 }
  }
  if {$logic != 1} continue
  set name "$::env(FLOW_VARIANT)_port_buffer_$port_count"
  set buffer [odb::dbInst_create $block $port_master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $cells {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getBBox] getDX])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getBBox] getDY])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_count
  puts "Closure ECO: port [$bterm getName] given $name"
}
progress "$port_count ports buffered"

# Read the parasitics again over a placement estimate
# Without an estimate the repairs leave every net that they make with no parasitics (EST-0027), and judge
# it as a bare pin load. The estimate gives those nets a wire, and the SPEF replaces it on every routed net.
# Estimating ahead of global_route -start_incremental or repair_antennas stops the repairs with EST-0104.
estimate_parasitics -placement
read_spef -corner slow $::env(CLOSURE_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(CLOSURE_PARASITICS)/fast_1p32V_m40C.spef
progress "parasitics read over the estimate"
report_state "after clock and port edits"
set setup_edited [expr {min([worst_slack max slow], [worst_slack max fast])}]

# Repair slew and capacitance to the limits
repair_design -verbose
progress "design repaired to the limits, setup [worst_slack max slow] ns"

# Repair again below the limits, away from failing setup paths
# New nets are judged on the placement estimate, which gave 65 slew misses where the extraction gave 83,
# so the repair aims below the limits by a margin. Nets on paths that miss setup are held out of this
# pass, since the buffers that the margin adds there cost the loop up to 0.09 ns.
set held {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < 0.0} {
    lappend held {*}[get_nets -of_objects $pin]
  }
}
set_dont_touch $held
repair_design -slew_margin $::env(CLOSURE_SLEW_MARGIN) -cap_margin $::env(CLOSURE_CAP_MARGIN) -verbose
unset_dont_touch $held
progress "design repaired with margins, [llength $held] nets on failing paths held, setup [worst_slack max slow] ns"

# Buffer the drivers of nets that still miss the slew limit on the extracted wires
# This runs ahead of hold repair, since a buffer put in after it left 13 hold endpoints short at the fast
# corner in a trial.
# Design repair judges a net on its placement estimate, which is far shorter than the routed wire of a
# detoured net (an o21ai_1 gave 1.5 ns into 100 fF on run 23). Each such net that a logic cell drives gets
# a buffer beside that cell, which takes the whole wire.
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set slew_text [sta::redirect_string_end]
set slew_nets {}
foreach line [split $slew_text "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set slew_nets [get_full_name $net] $net }
  }
}

# Take the nets near the limit as well
# On the build of commit 395a9a1 one net that this stage had rerouted came out 11 ps over the limit at
# sign-off, so a net whose slowest load sees more than CLOSURE_SLEW_NEAR ns is buffered too.
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $::env(CLOSURE_SLEW_NEAR)} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set slew_nets [get_full_name $net] $net }
  }
}
set slew_buffers 0
set slew_resized 0
dict for {net_name net} $slew_nets {
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set driver_inst [sta::sta_to_db_inst [$driver instance]]
  set master [[$driver_inst getMaster] getName]
  if {[string match sg13g2_antenna* $master] || [[[$driver_inst findITerm [get_property $driver lib_pin_name]] getNet] getSigType] eq "CLOCK"} continue

  # Give a weaker buffer the slew buffer's strength in place of a second buffer behind it
  # Design repair leaves nets on failing setup paths at the limit itself, and on the build of commit
  # 87c5e8f a sg13g2_buf_1 that the first pass had added drove 157 fF to 1.002 ns at one load.
  if {[regexp {^sg13g2_buf_(\d+)$} $master -> strength]} {
    regexp {_(\d+)$} $::env(CLOSURE_SLEW_BUFFER) -> slew_strength
    if {$strength < $slew_strength} {
      replace_cell [$driver_inst getName] $::env(CLOSURE_SLEW_BUFFER)
      incr slew_resized
      puts "Closure ECO: net $net_name of $master [$driver_inst getName] resized to $::env(CLOSURE_SLEW_BUFFER)"
    }
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [middle [list $driver]] x y
  insert_buffer -buffer_cell $::env(CLOSURE_SLEW_BUFFER) -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name slew_eco -net_name slew_eco_net
  incr slew_buffers
  puts "Closure ECO: net $net_name of $master [$driver_inst getName] given a $::env(CLOSURE_SLEW_BUFFER) at its driver"
}
progress "[dict size $slew_nets] nets over the slew limit, $slew_buffers drivers buffered, $slew_resized buffers resized"

# Take out buffer chains on failing setup paths
# Setup repair leaves strings of single-load buffers that serve no load and no wire, such as nine sg13g2_buf_1
# within 20 um and 1.07 ns on the loop's worst path of the build of commit 87c5e8f. Where the chain's last
# buffer misses setup, a buffer that drives one no stronger than itself within CLOSURE_CHAIN_SPAN um is
# removed, if the chain's output keeps hold slack for CLOSURE_CHAIN_HOLD ns a removed buffer and 0.05 ns more.
# The last buffer still drives the chain's loads, and a chain that grows in strength towards a large load
# keeps its steps. Buffers at ports, on clock nets and under dont_touch stay.
proc chain_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} { return 0 }
  }
  return 1
}
proc remove_buffer_chains {} {
  set next {}
  set has_previous {}
  foreach inst [$::block getInsts] {
    if {![chain_buffer $inst]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    if {![chain_buffer $load]} continue
    dict set next [$inst getName] [$load getName]
    dict set has_previous [$load getName] 1
  }
  set removed {}
  set chains 0
  set held 0
  foreach first [dict keys $next] {
    if {[dict exists $has_previous $first]} continue
    set members [list $first]
    set last $first
    while {[dict exists $next $last]} {
      set last [dict get $next $last]
      lappend members $last
    }
    set output [get_pins $last/X]
    if {[get_property $output slack_max] >= 0.0} continue

    # Keep a buffer that drives a stronger one, or one far away
    set delays {}
    foreach this [lrange $members 0 end-1] that [lrange $members 1 end] {
      set this_inst [$::block findInst $this]
      set that_inst [$::block findInst $that]
      regexp {_(\d+)$} [[$this_inst getMaster] getName] -> this_strength
      regexp {_(\d+)$} [[$that_inst getMaster] getName] -> that_strength
      lassign [$this_inst getLocation] this_x this_y
      lassign [$that_inst getLocation] that_x that_y
      set span [expr {(abs($this_x - $that_x) + abs($this_y - $that_y)) / double($::dbu)}]
      if {$that_strength <= $this_strength && $span <= $::env(CLOSURE_CHAIN_SPAN)} {
        lappend delays $this
      }
    }
    if {![llength $delays]} continue
    incr chains
    if {[get_property $output slack_min] < $::env(CLOSURE_CHAIN_HOLD) * [llength $delays] + 0.05} {
      incr held
      continue
    }
    lappend removed {*}$delays
  }

  # Move each removed buffer's loads to its input net, then delete the buffer and its output net
  # remove_buffers merges the two nets, and the global router then joins their routes. On the release 1.6
  # layout that join dropped the route of one output net whose pin shape reaches into four routing cells,
  # and the incremental routing stopped with GRT-0267 on _111292_. Moved pins make the input net a touched
  # net, which the router routes again as a whole.
  set joined {}
  foreach name $removed {
    set inst [$::block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach load $loads {
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    dict unset joined [$output getName]
    odb::dbNet_destroy $output
    dict set joined [$input getName] 1
  }

  # Estimate the joined nets on the placement, as the repairs do for the nets that they change
  foreach name [dict keys $joined] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      error "Closure ECO: joined net $name not found"
    }
    est::estimate_parasitic_net $net
  }
  progress "[llength $removed] buffers of $chains chains on failing paths removed, $held chains held for hold,\
    setup [worst_slack max slow] ns"
}

# Buffer the weak drivers of slow nets on failing setup paths
# Setup repair leaves gates of one strength driving long wires on failing paths, such as a sg13g2_nor3_2 into
# 57 fF at a 0.58 ns slew on the correlator's worst path of the build of commit 1777998, 0.55 ns and another
# 0.49 ns of setup at the flop. Where a load on such a path sees more than CLOSURE_SETUP_SLEW ns, a logic
# cell's net gets a buffer beside the cell, which takes the wire, and a buffer weaker than that is resized.
# A load slower than twice the figure gets the next stronger buffer. It runs after setup repair, which would
# otherwise judge the driver's stub by the whole extracted wire.
proc buffer_slow_nets {path_ends} {
  set nets {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} continue
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $::env(CLOSURE_SETUP_SLEW)} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set name [get_full_name $net]
      if {![dict exists $nets $name] || [lindex [dict get $nets $name] 1] < $slew} {
        dict set nets $name [list $net $slew]
      }
    }
  }
  set buffered 0
  set resized 0
  dict for {name entry} $nets {
    lassign $entry net slew
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    set buffer $::env(CLOSURE_SLEW_BUFFER)
    if {$slew > 2.0 * $::env(CLOSURE_SETUP_SLEW)} { set buffer $::env(CLOSURE_SETUP_STRONG_BUFFER) }
    regexp {_(\d+)$} $buffer -> buffer_strength
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> strength]} {
      if {$strength < $buffer_strength} {
        replace_cell [$inst getName] $buffer
        incr resized
        puts "Closure ECO: slow net $name of $master [$inst getName] resized to $buffer"
      }
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [middle [list $driver]] x y
    insert_buffer -buffer_cell $buffer -load_pins $loads \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name setup_slew -net_name setup_slew_net
    incr buffered
    puts "Closure ECO: slow net $name of $master [$inst getName] at [format %.3f $slew] ns given a $buffer"
  }
  progress "[dict size $nets] slow nets on failing setup paths, $buffered drivers buffered, $resized buffers resized,\
    setup [worst_slack max slow] ns"
}

# Repair setup on the extracted parasitics
# The clock tree cells are held, and no buffer is taken out, so that the port and slew buffers above stay.
# Nets that the repair changes are judged on the placement estimate until sign-off extracts them. It runs on
# the first revision only. A second pass on sign-off's extraction of this stage's result turns it off.
if {$::env(CLOSURE_PATCH_CHANGES) eq "" && $::env(CLOSURE_SETUP_REPAIR)} {
  set clock_cells {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend clock_cells [sta::find_instance [$inst getName]]
        break
      }
    }
  }
  set_dont_touch $clock_cells
  remove_buffer_chains
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_passes $::env(CLOSURE_SETUP_PASSES) -skip_buffer_removal -verbose
  remove_buffer_chains
  buffer_slow_nets [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  unset_dont_touch $clock_cells
  progress "setup repaired with [llength $clock_cells] clock cells held, setup [worst_slack max slow] ns,\
    [llength [failing_ends max]] endpoints miss"
}

# Failing setup paths through any cell of the patch
proc failing_patch_paths {patch_cells} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      if {[regexp {^(.+)/[^/]+$} [get_full_name $pin] -> inst_name] && [dict exists $patch_cells $inst_name]} {
        lappend paths $path_end
        break
      }
    }
  }
  return $paths
}

# Repair setup on the late change's own cells
# Every net that no added cell touches is held, and so is every cell of the first revision that drives only
# held nets, so that the repair keeps to the patch and within the late change's limit on moved cells. Buffer
# removal stays off, as in the late change's own repair.
if {$::env(CLOSURE_PATCH_CHANGES) ne ""} {
  set patch_cells {}
  set channel [open $::env(CLOSURE_PATCH_CHANGES)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^added (\S+) } $line -> name]} { dict set patch_cells $name 1 }
  }
  close $channel

  # Buffer the slow nets of failing paths through the patch ahead of the repair
  # The repair judges the nets that it changes on the placement estimate, which showed no slow net after it
  # on the window paths of the build of commit c7fae91, while the routed nets were at up to 0.8 ns.
  buffer_slow_nets [failing_patch_paths $patch_cells]

  set free_nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $patch_cells [$inst getName]] && [dict exists $cells_before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set free_nets [$net getName] 1 }
    }
  }

  # Free the first revision's nets on failing paths through the patch too, but not those of registers
  # On the build of commit 87c5e8f the worst such path spent 1.7 ns in a sg13g2_buf_1 chain of the a-priori
  # lane select ahead of the patch, and missed setup by 0.74 ns with only the patch's nets free.
  set path_nets 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set path_insts {}
    set through_patch 0
    foreach pin [[$path_end path] pins] {
      if {![regexp {^(.+)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name]} continue
      lappend path_insts [list $inst_name $pin_name]
      if {[dict exists $patch_cells $inst_name]} { set through_patch 1 }
    }
    if {!$through_patch} continue
    foreach entry $path_insts {
      lassign $entry inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $free_nets [$net getName]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} continue
      dict set free_nets [$net getName] 1
      incr path_nets
    }
  }

  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $free_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set drives_free 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} { set drives_free 1 }
    }
    if {!$drives_free} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  progress "[dict size $patch_cells] cells of the patch, [dict size $free_nets] nets free for setup repair,\
    $path_nets of them on failing paths through the patch"
  repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -max_passes $::env(CLOSURE_PATCH_SETUP_PASSES) -verbose
  foreach inst $held_cells { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }

  # Buffer the slow nets that the repair left on failing paths through the patch
  buffer_slow_nets [failing_patch_paths $patch_cells]
  progress "setup of the patch repaired, setup [worst_slack max slow] ns"
}

# Repair hold at both corners without losing setup
set setup_before_hold [expr {min([worst_slack max slow], [worst_slack max fast])}]
repair_timing -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN) -setup_margin 0.0 -verbose
progress "hold repaired, setup [worst_slack max slow] ns"

# Put a delay cell at each endpoint that hold repair left
# repair_timing -hold can stop with a few endpoints still short (RSZ-0064). A delay cell right at the
# pin mends them where the endpoint has room for its delay at the slow corner.
set delay_cell $::env(SRAM_HOLD_CELL)
for {set round 1} {$round <= 3} {incr round} {
  set delayed 0
  foreach pin [failing_ends min] {
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin slack_max] < $::env(CLOSURE_DELAY_ROOM)} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
      -buffer_name hold_eco -net_name hold_eco_net
    incr delayed
  }
  progress "round $round: $delayed hold endpoints given a $delay_cell at the pin"
  if {$delayed == 0} break
}

report_state "after repair"

# Stop on a loss of setup in hold repair
# Repair to the slew limits can cost the worst path some delay (0.11 ns on the release build of commit
# f9464b7), which setup repair then works on, so the figure ahead of hold repair is the reference. A loss
# beyond CLOSURE_SETUP_LOSS from it stops the stage.
set setup_after [expr {min([worst_slack max slow], [worst_slack max fast])}]
if {$setup_after < $setup_before_hold - $::env(CLOSURE_SETUP_LOSS)} {
  error "Closure ECO: setup fell from $setup_before_hold to $setup_after ns in hold repair"
}
progress "setup $setup_edited ns before repair, $setup_before_hold ns before hold repair, $setup_after ns after it"

# Legalize only the new, resized and moved cells
# Every other cell is locked during legalization, so that its wiring stays valid.
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    incr changed
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
progress "$changed new, resized or moved cells legalized"

# Remove the wiring of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

# Route the clock trunk again with the touched nets
# The detailed router breaks non-default-rule wires that it reads from the database once it rips them up
# (six trunk nets were left open on run 20), so the trunk is routed anew in this session, as in the flow.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { dict set touched [$net getName] $net }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
progress "[dict size $touched] nets touched, $rerouted wires removed"

# Route the touched nets
global_route -end_incremental -allow_congestion -verbose
progress "incremental global routing ended"

# Route again every net that global routing left without guides
# On run 52 a net that setup repair had made and the chain removal then changed got no guides, so the
# detailed router skipped it and sign-off found it open. Reconnecting its pins did not bring it back to the
# global router, so its pins are moved to a new net of the same name for another incremental round.
proc unguided_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]]} continue
    lappend nets $net
  }
  return $nets
}
set unguided [unguided_nets]
if {[llength $unguided]} {
  global_route -start_incremental
  foreach net $unguided {
    set name [$net getName]
    $net rename "${name}_unguided"
    set fresh [odb::dbNet_create $block $name]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
  }
  global_route -end_incremental -allow_congestion -verbose
  set left [unguided_nets]
  if {[llength $left]} {
    error "Closure ECO: [llength $left] nets without guides, such as [[lindex $left 0] getName]"
  }
}
progress "[llength $unguided] nets without guides routed again"

set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/6_0_closure_drc.rpt]
proc routing_violations {} {
  set channel [open $::env(REPORTS_DIR)/6_0_closure_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
detailed_route {*}$route_args
progress "detailed routing done, [routing_violations] violations left"

# Repair antennas on the new wiring, then route again
for {set round 1} {$round <= $::env(CLOSURE_ANTENNA_ROUNDS)} {incr round} {
  if {[check_antennas] == 0} break
  if {![repair_antennas -ratio_margin $::env(CLOSURE_ANTENNA_MARGIN)]} break
  detailed_route {*}$route_args
  progress "antenna round $round routed, [routing_violations] violations left"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_closure_antennas.log

# Name the new diodes by the variant and give the held ones their names back
set diode_count 0
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
    incr diode_count
    $inst rename "$::env(FLOW_VARIANT)_diode_$diode_count"
  }
}
foreach {inst name} $held_diodes {
  $inst rename $name
}
progress "$diode_count diodes added"

# Fill and connect the supplies
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
progress "$added cells added, [dict size $touched] nets rerouted"

# Write the ECO result
write_db $::env(RESULTS_DIR)/6_1_fill.odb
progress "written to $::env(RESULTS_DIR)/6_1_fill.odb"

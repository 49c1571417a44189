# Late change: antennas and fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_start [clock seconds]

proc progress {message} {
  puts "ECO: $message ([expr {[clock seconds] - $::eco_start}] s)"
}

# Read the routed layout of the change
read_db $::env(RESULTS_DIR)/5_2_eco_route.odb
read_sdc $::env(ECO_START_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
set block [ord::get_db_block]
progress "read $::env(RESULTS_DIR)/5_2_eco_route.odb"

# Hold the names of the first revision's diodes
# repair_antennas names its diodes ANTENNA_0 and up in every session, and stops with a segmentation fault
# where the first revision's diodes already hold those names. Those are renamed for this session, ahead of
# any routing, since the detailed router loses a pin's access points when its cell is renamed between two
# of its runs (DRT-1231 on run 20). They get their names back once routing is done.
set held_diodes {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
    lappend held_diodes $inst [$inst getName]
    $inst rename "eco_held_[$inst getName]"
  }
}
progress "[expr {[llength $held_diodes] / 2}] diodes of the first revision renamed for the session"

# Take the clock trunk's wiring out
# The detailed router breaks non-default-rule wires that it reads from the database once it rips them up
# (DRT-0206 on four trunk nets on run 20), so the trunk is routed anew in this session, as in the flow.
global_route -start_incremental
set trunk 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunk
  }
}
global_route -end_incremental
progress "$trunk clock trunk nets routed globally"

# Repair antennas as the flow does after detailed routing
# The first round of routing also routes the trunk, and runs whether or not a diode was added.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  set violations [check_antennas]
  if {$round > 1 && !$violations} break
  if {$violations} {
    repair_antennas
  }
  detailed_route {*}$route_args
  progress "antenna repair round $round routed, with $violations nets over the ratio before it"
}

# Name the new diodes for the change and give the first revision's back their names
set diode_count 0
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
    incr diode_count
    $inst rename "eco_diode_$diode_count"
  }
}
foreach {inst name} $held_diodes {
  $inst rename $name
}
progress "$diode_count diodes added"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the rows again and check the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Count the cells of the first revision that moved
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_ODB)
set moved 0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set now [$block findInst [$inst getName]]
  if {$now ne "NULL" && [$now getLocation] ne [$inst getLocation]} {
    incr moved
    puts "ECO: moved [$inst getName]"
  }
}
progress "$moved cells of the first revision moved"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
progress "second revision written to $::env(RESULTS_DIR)/6_1_fill.odb"

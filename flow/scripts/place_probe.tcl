# Placed timing after unbounded setup repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set out $::env(REPORTS_DIR)

proc start_class {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}

# Count the gates and buffers of a reported path, the start flop's clock-to-output aside
proc path_parts {file} {
  set channel [open $file]
  set gates 0
  set buffers 0
  set gate_delay 0.0
  set buffer_delay 0.0
  set first 1
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+\d+\s+\S+\s+\S+\s+(\S+)\s+\S+\s+[\^v]\s+\S+\s+\((\S+)\)} $line -> delay cell]} {
      if {$first} { set first 0; continue }
      if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
        incr buffers
        set buffer_delay [expr {$buffer_delay + $delay}]
      } else {
        incr gates
        set gate_delay [expr {$gate_delay + $delay}]
      }
    }
  }
  close $channel
  return [format "gates %d %.2f ns buffers %d %.2f ns" $gates $gate_delay $buffers $buffer_delay]
}

# Report failing endpoints, the worst path and the worst slack of each start class
proc probe_report {label} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set count 0
  set total 0.0
  set worst_slack 1e30
  array set worst {}
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e9}]
    incr count
    set total [expr {$total + $slack}]
    set pins [[$path_end path] pins]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_end [lindex $pins 0]
    }
    # Path pins run from the endpoint back to the launching flop and its clock network
    set start [get_full_name [lindex $pins end]]
    foreach pin $pins {
      if {[regexp {/CLK$} [get_full_name $pin]]} {
        set start [get_full_name $pin]
        break
      }
    }
    set class [start_class [file dirname $start]]
    if {![info exists worst($class)] || $slack < $worst($class)} { set worst($class) $slack }
  }
  puts [format "PROBE %s wns %.3f tns %.1f failing %d" $label [expr {[sta::worst_slack_cmd max] * 1e9}] $total $count]
  set rows {}
  foreach class [array names worst] {
    lappend rows [list $worst($class) $class]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 14] {
    puts [format "PROBE %s start %.3f %s" $label {*}$row]
  }
  if {[info exists worst_end]} {
    set file $::out/place_probe_$label.txt
    report_checks -path_delay max -to [get_full_name $worst_end] -fields {fanout cap slew} -digits 3 > $file
    puts "PROBE $label worst path [path_parts $file]"
  }
}

probe_report placed
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
probe_report repaired

# Placement report

# Load the placed design in one mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
read_db $::env(ODB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(FLOW_DIR)/sdc/$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Give each forwarded clock the delay of its divider, buffers and pad
# Before the tree the master clock is ideal, and the timer then adds nothing for the
# cells between clk and the generated clock's port. Their arc delays are added here as
# source latency, wires left out.
proc arc_delays {from to} {
  with_output_to_variable text [list report_dcalc -from $from -to $to -max]
  set delays [lmap {match delay} [regexp -all -inline {Delay = ([-0-9.]+)} $text] {set delay}]
  if {![llength $delays]} {
    error "place_report: no delay from [get_full_name $from] to [get_full_name $to]"
  }
  return [list [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set port [get_full_name [get_property $clock sources]]
  set load [get_pins u_pad_$port/u_cell/c2p]
  lassign [arc_delays $load [get_pins u_pad_$port/u_cell/pad]] early late
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
    set cell [get_cells -of_objects $driver]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set load [get_pins -of_objects $cell -filter "direction==input"]
    } else {
      set load [get_pins -of_objects $cell -filter "name==CLK"]
    }
    lassign [arc_delays $load $driver] arc_early arc_late
    set early [expr {$early + $arc_early}]
    set late [expr {$late + $arc_late}]
    if {[get_full_name $load] eq "[get_full_name $cell]/CLK"} {
      break
    }
  }
  set_clock_latency -source -early $early $clock
  set_clock_latency -source -late $late $clock
  puts [format "report: forwarded clock %s, divider to port %.3f to %.3f ns" [get_name $clock] $early $late]
}
set failures 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report setup slack
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "report: mode %s, %s corner, WNS %.3f ns, TNS %.3f ns" $mode $corner $wns $tns]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Report the worst path between each pair of units
proc unit_of {name} {
  set path [split $name /]
  if {[lindex $path 0] ne "u_core"} {
    return [lindex $path 0]
  }
  return [lindex $path 1]
}
set worst [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 -endpoint_path_count 1]
set by_units {}
foreach path $worst {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $by_units $key]} {
    dict set by_units $key [list [get_property $path slack] $start $end]
  }
}
foreach key [lrange [dict keys $by_units] 0 19] {
  lassign [dict get $by_units $key] slack start end
  puts [format "report: path %8.3f ns  %-30s %s -> %s" $slack $key $start $end]
}

# Count unconstrained endpoints
# A port that is the source of a forwarded clock is no endpoint of its own.
set unconstrained 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [sta::is_clock_src $pin]} {
      continue
    }
    puts "report: unconstrained endpoint $name"
    incr unconstrained
  }
}
puts "report: unconstrained endpoints: $unconstrained"
if {$unconstrained} {
  incr failures
}

# Check the macros: placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set illegal 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set problem ""
  if {![$inst isPlaced] || ![$inst isFixed]} {
    set problem "not fixed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set problem "outside the core"
  } elseif {$x % $grid || $y % $grid} {
    set problem "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set problem "overlapping [$other getName]"
    }
  }
  if {$problem ne ""} {
    puts "report: illegal macro [$inst getName], $problem"
    incr illegal
  }
  lappend macros $inst
}
puts "report: illegal macros: $illegal of [llength $macros]"
if {$illegal} {
  incr failures
}

# Check that every supply pin is on a supply net, and every grid shape on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      puts "report: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    puts "report: unconnected supply shapes on $net"
    incr unconnected
  }
}
puts "report: unconnected supplies: $unconnected"
if {$unconnected} {
  incr failures
}

# Save a picture of the placement
# At the die's scale single cells are not drawn, so the picture shows their density.
if {$mode eq "func" && $corner eq "slow" && [info exists ::env(IMAGE)]} {
  save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
  puts "report: picture $::env(IMAGE)"
}

if {$failures} {
  puts "fail: $failures placement checks failed"
  exit 1
}

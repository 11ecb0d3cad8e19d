# ECO 1 on the release 1.0 database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed layout for both corners
# The extraction rules carry no via resistance, so the kit's values are set for the
# extraction and put back afterwards, as in the release flow's repair stage.
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
proc eco_extract {name} {
  set tech [ord::get_db_tech]
  set saved {}
  dict for {layer ohms} $::via_ohms {
    set layer [$tech findLayer $layer]
    lappend saved $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach {layer ohms} $saved {
    $layer setResistance $ohms
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(RESULTS_DIR)/$name.spef > $::env(RESULTS_DIR)/${name}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

# Report the paths into the changed and new registers
proc touched_slacks {} {
  set slacks {}
  foreach name $::eco_touched {
    set pin [get_pins -quiet "$name/D"]
    if {[llength $pin] == 0} {
      continue
    }
    foreach {corner delay} {slow max fast min} {
      set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
      if {[llength $path] > 0} {
        lappend slacks $name $corner $delay [get_property [lindex $path 0] slack]
      }
    }
  }
  return $slacks
}
proc report_touched {stage} {
  foreach {name corner delay slack} [touched_slacks] {
    puts [format "eco1: %-7s %-5s %-4s slack %8.3f ns  %s/D" $stage $corner $delay $slack $name]
  }
}
proc worst_touched {delay} {
  set worst 1e9
  foreach {name corner path_delay slack} [touched_slacks] {
    if {$path_delay eq $delay && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Read the cones
set eco_registers {}
set eco_cells {}
set eco_pins {}
set eco_reconnects {}
proc eco_register {name master peers} {
  lappend ::eco_registers $name
  lappend ::eco_cells $name [dict get $::scan_twin $master]
  dict set ::eco_peers $name $peers
}
proc eco_cell {name master} {
  lappend ::eco_cells $name $master
}
proc eco_drive {name pin net} {
  lappend ::eco_pins $name $pin $net
}
proc eco_connect {name pin net} {
  lappend ::eco_pins $name $pin $net
}
proc eco_reconnect {name pin net} {
  lappend ::eco_reconnects $name $pin $net
}
source $::env(ECO_CONES)
set eco_touched [concat [lmap {name pin net} $eco_reconnects {set name}] $eco_registers]
puts "eco1: cones $eco_summary"

# Time the start database in a session of its own
# extract_parasitics rewrites the wires in its own order and drops the router's
# patches, which then read as minimum-area misses to the router, so the start
# database is extracted by the step start alone and the ECO reads its parasitics.
if {$::env(ECO_STEP) eq "start"} {
  eco_extract start
  puts "eco1: start database"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_touched before
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/start_$corner.spef
}

# Record every cell and connection
proc eco_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }]]
    dict set nets [$net getName] $pins
  }
  return [list $cells $nets]
}

remove_fillers
lassign [eco_snapshot] cells_before nets_before
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Resolve a net reference of the cones
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst [file dirname $name]]
      if {$inst eq "NULL" || [$inst findITerm [file tail $name]] eq "NULL"} {
        error "eco1: $name is not in the database"
      }
      set iterm [$inst findITerm [file tail $name]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco1: $name drives no net"
      }
      dict set ::reused_nets [$net getName] 1
      return $net
    }
  }
  error "eco1: net reference $reference is not supported"
}

# Create the new cells and connect them
set reused_nets {}
foreach {name master} $eco_cells {
  if {[$block findInst $name] ne "NULL"} {
    error "eco1: $name is in the database already"
  }
  odb::dbInst_create $block [$db findMaster $master] $name
}
foreach {name pin reference} $eco_pins {
  [[$block findInst $name] findITerm $pin] connect [eco_net $reference]
}

# Move the changed registers onto their new cones
set old_nets {}
foreach {name pin reference} $eco_reconnects {
  set iterm [[$block findInst $name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco_net $reference]
}

# Sweep the gates that now drive nothing
# Only the fan-in of the disconnected nets is searched, and registers, macros, pads and
# clock cells stay, so nothing outside the replaced cones can go.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isSequential]} {
    return 0
  }
  return [expr {![string match sg13g2_*lgcp* [$master getName]]}]
}
set removed {}
while {[llength $old_nets] > 0} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver ne "" && [sweepable $driver]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    lappend removed [$driver getName] [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
  } elseif {$driver ne ""} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}
puts "eco1: [expr {[llength $removed] / 2}] gates of the replaced cones removed"
foreach {name master} $removed {
  puts "eco1: removed $name ($master)"
}

# Place each new cell at the centre of the cells it connects to
# Cells that meet only other new cells take their place from those in later rounds.
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] in {PLACED FIRM LOCKED}} {
        lassign [$peer getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set unplaced [lmap {name master} $eco_cells {$block findInst $name}]
for {set round 0} {$round < 10 && [llength $unplaced] > 0} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set centre [pin_centre $inst]
    if {$centre eq {}} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "eco1: [llength $unplaced] new cells connect to nothing placed"
}

# Hang each new register on the clock leaf, reset and scan enable nets of its nearest peers
# Peers share the register's clock and reset in the patched netlist. For each pin the
# nearest peer is taken whose net on that pin has a load to spare under the fanout
# limit, one of the same unit where there is one, so that no leaf buffer or control
# tree buffer goes over the limit.
set max_fanout 8
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc nearest_peer {inst peers {pin ""}} {
  lassign [$inst getLocation] x y
  set unit [file dirname [$inst getName]]
  set best ""
  set best_distance 0
  foreach same_unit {1 0} {
    foreach name $peers {
      if {$same_unit && [file dirname $name] ne $unit} {
        continue
      }
      set peer [[ord::get_db_block] findInst $name]
      if {$peer eq "NULL"} {
        continue
      }
      if {$pin ne ""} {
        set net [[$peer findITerm $pin] getNet]
        if {$net eq "NULL" || [net_loads $net] >= $::max_fanout} {
          continue
        }
      }
      lassign [$peer getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $peer
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "eco1: no peer of [$inst getName] is in the database with room on [expr {$pin eq "" ? "any pin" : $pin}]"
}
foreach name $eco_registers {
  set inst [$block findInst $name]
  foreach pin {CLK RESET_B} {
    set peer [nearest_peer $inst [dict get $eco_peers $name] $pin]
    set net [[$peer findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    puts "eco1: $name $pin on net [$net getName] of [$peer getName], now [net_loads $net] loads"
  }
}

# Stitch each new register into the chain after its nearest peer
# The new register takes the peer's place in front of its successor, so it inherits
# the successor's scan input net with any delay cells on it, and drives the successor.
proc scan_successor {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  set queue [list [[$inst findITerm Q] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        lappend queue [[$load findITerm X] getNet]
      }
    }
  }
  return ""
}
foreach name $eco_registers {
  set inst [$block findInst $name]
  set peer [nearest_peer $inst [lmap peer [dict get $eco_peers $name] {
    expr {[scan_successor [$block findInst $peer]] ne "" ? $peer : [continue]}
  }]]
  set successor [scan_successor $peer]
  set chain_net [$successor getNet]
  $successor disconnect
  [$inst findITerm SCD] connect $chain_net
  $successor connect [[$inst findITerm Q] getNet]
  puts "eco1: $name stitched between [$peer getName] and [[$successor getInst] getName]"
  set peer [nearest_peer $inst [dict get $eco_peers $name] SCE]
  set net [[$peer findITerm SCE] getNet]
  [$inst findITerm SCE] connect $net
  puts "eco1: $name SCE on net [$net getName] of [$peer getName], now [net_loads $net] loads"
}

# Buffer the reused nets that the new loads take over the fanout limit
# The buffer takes the new loads, and as many of the old ones as the net must give
# up, those nearest to the new loads first. Repair cannot do this, because it does not
# move a load of a held cell.
set buffered 0
foreach name [dict keys $reused_nets] {
  set net [$block findNet $name]
  set excess [expr {[net_loads $net] - $max_fanout}]
  if {$excess <= 0} {
    continue
  }
  set new_loads {}
  set old_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $cells_before [[$iterm getInst] getName]]} {
      lappend old_loads $iterm
    } else {
      lappend new_loads $iterm
    }
  }
  set centre_x 0
  set centre_y 0
  foreach iterm $new_loads {
    lassign [[$iterm getInst] getLocation] x y
    set centre_x [expr {$centre_x + $x / [llength $new_loads]}]
    set centre_y [expr {$centre_y + $y / [llength $new_loads]}]
  }
  set old_loads [lsort -integer -index 0 [lmap iterm $old_loads {
    lassign [[$iterm getInst] getLocation] x y
    list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $iterm
  }]]
  set moved $new_loads
  set keep [expr {$max_fanout - 1}]
  foreach pair [lrange $old_loads 0 [expr {[llength $old_loads] - $keep - 1}]] {
    lappend moved [lindex $pair 1]
  }
  if {[llength $moved] > $max_fanout} {
    error "eco1: $name needs more than one buffer for [llength $moved] loads"
  }
  incr buffered
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco1_fanout_$buffered"]
  set output [odb::dbNet_create $block "eco1_fanout_net_$buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  lappend eco_cells "eco1_fanout_$buffered" sg13g2_buf_2
  puts "eco1: $name buffered, [llength $moved] of its loads moved to [$buffer getName]"
}

# Legalize the new cells with every start cell locked
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach {name master} $eco_cells {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "eco1: placed %s (%s) at %.2f %.2f um" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Repair the new paths, with every start cell and net held
# New nets are estimated from placement and the others keep their extracted values.
set start_insts [lmap inst [$block getInsts] {
  expr {[dict exists $cells_before [$inst getName]] ? $inst : [continue]}
}]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/start_$corner.spef
}
foreach inst $start_insts {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[dict exists $nets_before [$net getName]]} {
    $net setDoNotTouch 1
  }
}
report_touched placed
repair_design -slew_margin 10 -cap_margin 10
if {[worst_touched max] < 0.2} {
  repair_timing -setup -setup_margin 0.2
}
if {[worst_touched min] < 0.05} {
  repair_timing -hold -hold_margin 0.05
}
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changes and destroy the wires of every net whose pins changed or moved
lassign [eco_snapshot] cells_after nets_after
set rerouted {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend rerouted $name
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set added 0
set resized 0
set moved 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $cell} {
    incr moved
  }
}
set gone [llength [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]]
puts "eco1: $added cells added, $gone removed, $resized resized, $moved moved, [llength $rerouted] nets to route"
global_route -end_incremental

# Route the changed nets
set route_args [list -output_drc $report_dir/eco1_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Repair antennas
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/eco1_antennas.log
if {![design_is_routed]} {
  error "eco1: the design has unrouted nets"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the database, then extract it again and report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
eco_extract routed
puts "eco1: ECO database"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_touched after
report_check_types -max_slew -max_capacitance -max_fanout -violators

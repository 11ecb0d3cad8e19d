# ECO 3 on the release 1.2 database

set step $::env(ECO_STEP)
set results $::env(RESULTS_DIR)
set report_dir $::env(REPORTS_DIR)

# Read the kit's views into a session that starts from a DEF
proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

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

# Report the paths into the registers that the ECO touches, as the apply step lists them
proc report_touched {stage} {
  set worst {max 1e9 min 1e9}
  set names [split [string trim [read [open $::env(RESULTS_DIR)/eco3_touched.txt]]] "\n"]
  foreach name $names {
    set pin [get_pins -quiet "$name/D"]
    if {[llength $pin] == 0 && $stage eq "before"} {
      continue
    }
    if {[llength $pin] == 0} {
      error "eco3: touched register $name is not in the database"
    }
    foreach {corner delay} {slow max fast min} {
      set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
      if {[llength $path] == 0} {
        continue
      }
      set slack [get_property [lindex $path 0] slack]
      if {$slack < [dict get $worst $delay]} {
        dict set worst $delay $slack
      }
      puts [format "eco3: %-6s %-5s %-4s slack %8.3f ns  %s/D" $stage $corner $delay $slack $name]
    }
  }
  puts [format "eco3: %-6s %d touched registers, worst setup %.3f ns (slow), worst hold %.3f ns (fast)" \
    $stage [llength $names] [dict get $worst max] [dict get $worst min]]
  return $worst
}

# Write the start database's netlist for the cone step
# Fill, bond pad and antenna cells carry no logic and have no Liberty view in the step.
if {$step eq "netlist"} {
  read_db $::env(ECO_START)
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* bondpad_70x70 sg13g2_antennanp} $::env(ECO_NETLIST)
  exit
}

# Time the start database in a session of its own
# extract_parasitics rewrites the stored wires in its own order, so only this session,
# which saves nothing, extracts the start database.
if {$step eq "start"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design eco_start.odb eco_start.sdc
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  eco_extract start
  puts "eco3: start database"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  exit
}

# Map the free row space and the Metal2 wiring above it
# Each row keeps its fill cells and the runs of abutting fill cells, both sorted by x.
# A new cell's pins are on Metal1 and reach the router through Via1 onto Metal2. A held
# Metal2 wire over a pin leaves it no access, so a new cell takes only sites with no
# Metal2 wire above them or within one track of them.
proc map_free_sites {} {
  global block core_y row_height site_width fillers free taken covered track
  set core_y [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $core_y) / $row_height}]
    dict lappend fillers $row [list [$box xMin] [$box xMax] $inst]
  }
  set free {}
  dict for {row list} $fillers {
    set list [lsort -integer -index 0 $list]
    dict set fillers $row $list
    set runs {}
    foreach item $list {
      lassign $item x0 x1
      if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
        lset runs end 1 $x1
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    dict set free $row $runs
  }
  set taken {}

  # Map the Metal2 wiring over the rows
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set track [$metal2 getPitch]
  set covered {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set item [$shape cget -shape]
        if {![$item isVia]} {
          if {[[$item getTechLayer] getName] eq "Metal2"} {
            cover [$item xMin] [$item yMin] [$item xMax] [$item yMax]
          }
          continue
        }
        lassign [$item getViaXY] x y
        set via [expr {[$item getTechVia] ne "NULL" ? [$item getTechVia] : [$item getVia]}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal2"} {
            cover [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }
        }
      }
    }
  }
  dict for {row list} $covered {
    set merged {}
    foreach item [lsort -integer -index 0 $list] {
      lassign $item x0 x1
      if {[llength $merged] > 0 && [lindex $merged end 1] >= $x0} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
      } else {
        lappend merged [list $x0 $x1]
      }
    }
    dict set covered $row $merged
  }
  puts "eco3: Metal2 wiring mapped over [dict size $covered] rows"
}

proc cover {x0 y0 x1 y1} {
  set first [expr {($y0 - $::core_y) / $::row_height}]
  set last [expr {($y1 - 1 - $::core_y) / $::row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend ::covered $row [list [expr {$x0 - $::track}] [expr {$x1 + $::track}]]
  }
}

# Split a free run by the Metal2 wiring of its row
proc clear_parts {row x0 x1} {
  if {![dict exists $::covered $row]} {
    return [list [list $x0 $x1]]
  }
  set parts {}
  set start $x0
  foreach item [dict get $::covered $row] {
    lassign $item c0 c1
    if {$c1 <= $start} {
      continue
    }
    if {$c0 >= $x1} {
      break
    }
    if {$c0 > $start} {
      lappend parts [list $start $c0]
    }
    set start [expr {max($start, $c1)}]
  }
  if {$start < $x1} {
    lappend parts [list $start $x1]
  }
  return $parts
}

# Place a new cell on the free sites nearest a point
# Rows are searched outwards from the point until the row distance alone exceeds the
# best cost found, and the cell takes the row's orientation from its fill cells.
proc place_in_gap {inst x y} {
  set width [[$inst getMaster] getWidth]
  set centre_row [expr {int(round(double($y - $::core_y) / $::row_height))}]
  set best {}
  set best_cost 1e18
  for {set offset 0} {$offset < 400} {incr offset} {
    if {$offset * $::row_height > $best_cost} {
      break
    }
    foreach row [lsort -unique [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]]] {
      if {![dict exists $::free $row]} {
        continue
      }
      set row_y [expr {$::core_y + $row * $::row_height}]
      set index 0
      foreach run [dict get $::free $row] {
        lassign $run x0 x1
        foreach part [clear_parts $row $x0 $x1] {
          lassign $part p0 p1
          set low [expr {$x0 + int(ceil(double($p0 - $x0) / $::site_width)) * $::site_width}]
          set high [expr {$x0 + int(floor(double($p1 - $width - $x0) / $::site_width)) * $::site_width}]
          if {$low > $high} {
            continue
          }
          set cx [expr {$x0 + round(double($x - $width / 2 - $x0) / $::site_width) * $::site_width}]
          set cx [expr {min(max($cx, $low), $high)}]
          set cost [expr {abs($cx + $width / 2 - $x) + abs($row_y - $y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $row $index $cx]
          }
        }
        incr index
      }
    }
  }
  if {$best eq {}} {
    error "eco3: no free sites for [$inst getName]"
  }
  lassign $best row index cx
  lassign [lindex [dict get $::free $row] $index] x0 x1
  set pieces {}
  if {$cx > $x0} {
    lappend pieces [list $x0 $cx]
  }
  if {$cx + $width < $x1} {
    lappend pieces [list [expr {$cx + $width}] $x1]
  }
  dict set ::free $row [lreplace [dict get $::free $row] $index $index {*}$pieces]
  set orient [[lindex [dict get $::fillers $row] 0 2] getOrient]
  $inst setOrient $orient
  $inst setLocation $cx [expr {$::core_y + $row * $::row_height}]
  $inst setPlacementStatus PLACED
  dict lappend ::taken $row [list $cx [expr {$cx + $width}]]
  dict set ::placed [$inst getName] [list $row $cx [expr {$cx + $width}]]
}

# Give a new cell's sites back to the free runs of its row
# The span came out of one run, so it joins the runs that end or start at its edges.
proc release_gap {name} {
  lassign [dict get $::placed $name] row x0 x1
  set spans [dict get $::taken $row]
  set index [lsearch -exact $spans [list $x0 $x1]]
  if {$index < 0} {
    error "eco3: the sites of $name are not recorded as taken"
  }
  dict set ::taken $row [lreplace $spans $index $index]
  set runs {}
  foreach run [lsort -integer -index 0 [concat [dict get $::free $row] [list [list $x0 $x1]]]] {
    lassign $run r0 r1
    if {[llength $runs] > 0 && [lindex $runs end 1] == $r0} {
      lset runs end 1 $r1
    } else {
      lappend runs [list $r0 $r1]
    }
  }
  dict set ::free $row $runs
  dict unset ::placed $name
}

# Replace the fill cells under the new cells
# Only a fill cell that a new cell overlaps is removed, and the rest of its sites is
# filled again with the widest fill cells that fit, so every other fill cell keeps its
# master and place.
proc replace_fills {prefix} {
  global block db fillers taken
  set fill_masters {}
  foreach master {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    lappend fill_masters [$db findMaster $master]
  }
  set fills_removed 0
  set fills_added 0
  dict for {row spans} $taken {
    set spans [lsort -integer -index 0 $spans]
    foreach item [dict get $fillers $row] {
      lassign $item x0 x1 inst
      set overlaps {}
      foreach span $spans {
        lassign $span s0 s1
        if {$s0 < $x1 && $s1 > $x0} {
          lappend overlaps $span
        }
      }
      if {[llength $overlaps] == 0} {
        continue
      }
      set orient [$inst getOrient]
      lassign [$inst getLocation] fx fy
      odb::dbInst_destroy $inst
      incr fills_removed

      # Fill what the new cells leave of the removed fill cell
      set cursor $x0
      foreach span [concat $overlaps [list [list $x1 $x1]]] {
        lassign $span s0 s1
        while {$cursor < min($s0, $x1)} {
          foreach master $fill_masters {
            if {$cursor + [$master getWidth] <= min($s0, $x1)} {
              break
            }
          }
          set fill [odb::dbInst_create $block $master $prefix[incr fills_added]]
          $fill setOrient $orient
          $fill setLocation $cursor $fy
          $fill setPlacementStatus PLACED
          set cursor [expr {$cursor + [$master getWidth]}]
        }
        set cursor [expr {max($cursor, $s1)}]
      }
    }
  }
  puts "eco3: $fills_removed fill cells removed under the new cells, $fills_added placed in the sites left over"
}

if {$step eq "apply"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design eco_start.odb eco_start.sdc
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Record every cell and connection
  proc eco_snapshot {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
      }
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
  lassign [eco_snapshot] cells_before nets_before

  # Read the cones
  # A new register takes the scan flip-flop of its synthesized type, as every register
  # of the database does.
  set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
  set eco_registers {}
  set eco_peers {}
  set eco_cells {}
  set eco_pins {}
  set eco_reconnects {}
  set eco_resets {}
  set eco_reties {}
  set eco_masters {}
  proc eco_register {name master peers} {
    if {![dict exists $::scan_twin $master]} {
      error "eco3: new register $name is a $master, which has no scan twin here"
    }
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
  proc eco_reset {name peers} {
    lappend ::eco_resets $name $peers
  }
  proc eco_retie {name pin level} {
    lappend ::eco_reties $name $pin $level
  }
  proc eco_master {name pin master} {
    lappend ::eco_masters $name $pin $master
  }
  source $::env(ECO_CONES)
  puts "eco3: cones $eco_summary"

  # Stop when a reused net's driver is another cell in the database than in the netlist
  foreach {name pin master} $eco_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "eco3: $name/$pin of the cone netlist is not in the database"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "eco3: $name is [[$inst getMaster] getName] in the database but $master in the netlist"
    }
  }
  puts "eco3: [expr {[llength $eco_masters] / 3}] driver pins of reused nets match their masters"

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
        set net [[$inst findITerm [file tail $name]] getNet]
        if {$net eq "NULL"} {
          error "eco3: $name drives no net"
        }
        dict set ::reused_nets [$net getName] 1
        return $net
      }
    }
    error "eco3: net reference $reference is not supported"
  }
  set reused_nets {}

  # Create the new registers and cone cells, and connect them
  foreach {name master} $eco_cells {
    if {[$block findInst $name] ne "NULL"} {
      error "eco3: $name is in the database already"
    }
    odb::dbInst_create $block [$db findMaster $master] $name
  }
  foreach {name pin reference} $eco_pins {
    [[$block findInst $name] findITerm $pin] connect [eco_net $reference]
  }

  # Move the changed registers onto their new cones
  set old_nets {}
  set touched $eco_registers
  foreach {name pin reference} $eco_reconnects {
    set iterm [[$block findInst $name] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [eco_net $reference]
    lappend touched $name
  }

  # Sweep the gates that now drive nothing
  # Only the fan-in of the disconnected nets is searched, and registers, macros, pads and
  # clock cells stay, so nothing outside the replaced cones can go.
  set removed {}
  set removed_sites {}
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
    if {$driver ne ""} {
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isPad] || [$master isSequential]
          || [string match sg13g2_*lgcp* [$master getName]]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend old_nets [[$iterm getNet] getName]
          $iterm disconnect
        }
      }
      lappend removed [$driver getName] [$master getName]
      lappend removed_sites [list {*}[$driver getLocation] [$master getWidth] [$driver getOrient]]
      odb::dbInst_destroy $driver
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
  puts "eco3: [expr {[llength $removed] / 2}] gates of the replaced cones removed"
  set out [open $results/eco3_removed.txt w]
  foreach {name master} $removed {
    puts $out "$name $master"
  }
  close $out

  # Fill the sites of the removed gates
  # They would otherwise stay empty, which leaves NWell and pSD gaps in the rows, and
  # as fill cells they are free sites for the new cells like any other.
  set fill_masters [lmap master {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {$db findMaster $master}]
  set count 0
  foreach site $removed_sites {
    lassign $site x y width orient
    set end [expr {$x + $width}]
    while {$x < $end} {
      foreach master $fill_masters {
        if {$x + [$master getWidth] <= $end} {
          break
        }
      }
      set fill [odb::dbInst_create $block $master eco3_fill_removed_[incr count]]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
    }
  }
  puts "eco3: the sites of [llength $removed_sites] removed gates filled with $count fill cells"

  # Move each revision cell input that the new code changes to the other tie net
  foreach {name pin level} $eco_reties {
    set tie [$block findInst u_core/u_regs/u_revision_u_ties_u_tie_$level]
    if {$tie eq "NULL"} {
      error "eco3: the revision row has no tie-$level cell"
    }
    set net [[$tie findITerm [expr {$level eq "high" ? "L_HI" : "L_LO"}]] getNet]
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    puts "eco3: $name $pin on the tie-$level net [$net getName]"
  }

  # Map the free sites
  map_free_sites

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

  # Place the new registers first, since they are the widest cells
  set unplaced [concat [lmap name $eco_registers {$block findInst $name}] \
    [lmap {name master} $eco_cells {expr {$name in $eco_registers ? [continue] : [$block findInst $name]}}]]
  for {set round 0} {$round < 10 && [llength $unplaced] > 0} {incr round} {
    set waiting {}
    foreach inst $unplaced {
      set centre [pin_centre $inst]
      if {$centre eq {}} {
        lappend waiting $inst
        continue
      }
      place_in_gap $inst {*}$centre
    }
    set unplaced $waiting
  }
  if {[llength $unplaced] > 0} {
    error "eco3: [llength $unplaced] new cells connect to nothing placed"
  }

  # Hang each new or moved register on the nets of its nearest peer
  # Peers share the register's clock and reset in the patched netlist. For each pin the
  # nearest peer is taken whose net on that pin has a load to spare under the fanout
  # limit, one of the same unit where there is one, so that no leaf buffer or reset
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
    error "eco3: no peer of [$inst getName] is in the database with room on [expr {$pin eq "" ? "any pin" : $pin}]"
  }
  set clock_nets {}
  foreach name $eco_registers {
    set inst [$block findInst $name]
    foreach pin {CLK RESET_B} {
      set peer [nearest_peer $inst [dict get $eco_peers $name] $pin]
      set net [[$peer findITerm $pin] getNet]
      [$inst findITerm $pin] connect $net
      if {$pin eq "CLK"} {
        dict set clock_nets [$net getName] 1
      }
      puts "eco3: $name $pin on net [$net getName] of [$peer getName], now [net_loads $net] loads"
    }
  }

  # Hang the registers whose reset moves on new reset buffers beside them
  # Hung straight on the nets of their nearest peers with a load to spare, the pixel
  # port registers reached peers across the die once the nearest nets were full, and
  # the core reset's first net, 2 mm longer, broke the slew limit. The registers of
  # each peer set get a buffer for each group of up to eight, grouped in order of y,
  # placed at the group's centre, and each buffer takes the reset net of the peer
  # nearest it that has a load to spare.
  set reset_groups {}
  foreach {name peers} $eco_resets {
    dict lappend reset_groups $peers $name
  }
  set reset_buffers 0
  dict for {peers names} $reset_groups {
    set insts [lsort -integer -index 0 [lmap name $names {
      set inst [$block findInst $name]
      list [lindex [$inst getLocation] 1] $inst
    }]]
    set count [expr {([llength $insts] + $max_fanout - 1) / $max_fanout}]
    set size [expr {([llength $insts] + $count - 1) / $count}]
    for {set first 0} {$first < [llength $insts]} {incr first $size} {
      set group [lmap pair [lrange $insts $first [expr {$first + $size - 1}]] {lindex $pair 1}]
      set x 0
      set y 0
      foreach inst $group {
        lassign [$inst getLocation] px py
        set x [expr {$x + $px / [llength $group]}]
        set y [expr {$y + $py / [llength $group]}]
      }
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco3_reset_[incr reset_buffers]]
      set output [odb::dbNet_create $block eco3_reset_net_$reset_buffers]
      place_in_gap $buffer $x $y
      set peer [nearest_peer $buffer $peers RESET_B]
      set net [[$peer findITerm RESET_B] getNet]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach inst $group {
        set iterm [$inst findITerm RESET_B]
        set old [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $output
        lappend touched [$inst getName]
        puts "eco3: [$inst getName] RESET_B from $old to [$output getName]"
      }
      puts "eco3: [$buffer getName] drives [llength $group] registers from net [$net getName] of [$peer getName], now [net_loads $net] loads"
    }
  }

  # Stitch each new register into the chain after its nearest peer
  # The new register takes the peer's place in front of its successor, so it inherits
  # the successor's scan input net with any delay cells on it, and drives the successor.
  proc scan_successor {inst} {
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
    puts "eco3: $name stitched between [$peer getName] and [[$successor getInst] getName]"
    set peer [nearest_peer $inst [dict get $eco_peers $name] SCE]
    set net [[$peer findITerm SCE] getNet]
    [$inst findITerm SCE] connect $net
    puts "eco3: $name SCE on net [$net getName] of [$peer getName], now [net_loads $net] loads"
  }

  # Buffer the reused nets that the new loads take over the fanout limit
  # The buffers take the new loads, and as many of the old ones as the net must give
  # up, those nearest to the new loads first. A net with more than eight loads to move
  # gets a buffer for each group of up to eight, grouped in order of x, and each buffer
  # is placed at the centre of its loads.
  set buffered 0
  foreach name [dict keys $reused_nets] {
    set net [$block findNet $name]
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
    if {[llength $new_loads] + [llength $old_loads] <= $max_fanout} {
      continue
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

    # Find the fewest buffers for which the net keeps at most eight loads
    set buffers [expr {([llength $new_loads] + $max_fanout - 1) / $max_fanout}]
    while {1} {
      set give [expr {max(0, [llength $old_loads] + $buffers - $max_fanout)}]
      if {[llength $new_loads] + $give <= $buffers * $max_fanout} {
        break
      }
      incr buffers
    }
    set moved $new_loads
    foreach pair [lrange $old_loads 0 [expr {$give - 1}]] {
      lappend moved [lindex $pair 1]
    }
    set moved [lsort -integer -index 0 [lmap iterm $moved {
      list [lindex [[$iterm getInst] getLocation] 0] $iterm
    }]]
    set size [expr {([llength $moved] + $buffers - 1) / $buffers}]
    for {set first 0} {$first < [llength $moved]} {incr first $size} {
      set group [lmap pair [lrange $moved $first [expr {$first + $size - 1}]] {lindex $pair 1}]
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] px py
        set x [expr {$x + $px / [llength $group]}]
        set y [expr {$y + $py / [llength $group]}]
      }
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco3_fanout_[incr buffered]]
      set output [odb::dbNet_create $block eco3_fanout_net_$buffered]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      place_in_gap $buffer $x $y
      puts "eco3: $name buffered, [llength $group] of its loads moved to [$buffer getName]"
    }
  }

  # List the registers whose paths the ECO touches
  # These are the changed and new registers and every register on a clock leaf that
  # took a new one.
  foreach name [dict keys $clock_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
        lappend touched [$inst getName]
      }
    }
  }
  set out [open $results/eco3_touched.txt w]
  puts $out [join [lsort -unique $touched] "\n"]
  close $out

  # Repair the new paths, with every start net and every start cell but the loads of new
  # nets held
  # All nets are estimated from placement: read with the start database's parasitics,
  # the new nets lose their estimates. The repair sizes and buffers new cells and nets.
  # The timer cannot buffer a net whose load is held, so the start cells on new nets
  # are left free, and the step stops if the repair resized any of them. Margins are
  # those of ECO 1's repair.
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  set free_loads {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets_before [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $cells_before [[$iterm getInst] getName]]} {
        dict set free_loads [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $::placed [$inst getName]] && ![dict exists $free_loads [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $nets_before [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  report_touched placed
  repair_design -slew_margin 10 -cap_margin 10
  if {[dict get [report_touched sized] max] < 0.2} {
    repair_timing -setup -setup_margin 0.2 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  }
  if {[dict get [report_touched setup] min] < 0.05} {
    repair_timing -hold -hold_margin 0.05
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  set restored 0
  foreach name [dict keys $free_loads] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco3: the repair removed $name, a start cell"
    }
    lassign [dict get $cells_before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      incr restored
      puts "eco3: $name resized by the repair, put back to $master"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      error "eco3: the repair moved $name, a start cell"
    }
  }
  puts "eco3: [dict size $free_loads] start cells on new nets left free in the repair, $restored put back"

  # Place again each new cell that the repair added or resized
  # A cell that the repair removed gives its sites back first. A resized cell and a
  # repair buffer take the free sites nearest the place that the repair left them at.
  foreach name [dict keys $::placed] {
    if {[$block findInst $name] eq "NULL"} {
      release_gap $name
      puts "eco3: $name removed by the repair"
    }
  }
  set replace {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $cells_before $name] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {[dict exists $::placed $name]} {
      lassign [dict get $::placed $name] row x0 x1
      if {$x1 - $x0 == [$master getWidth] && [lindex [$inst getLocation] 0] == $x0} {
        continue
      }
      release_gap $name
    }
    lappend replace $inst
  }
  foreach inst $replace {
    lassign [$inst getLocation] x y
    place_in_gap $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
    puts "eco3: [$inst getName] ([[$inst getMaster] getName]) placed again after the repair"
  }
  estimate_parasitics -placement
  report_touched repaired

  replace_fills eco3_fill_

  # Connect the supplies of the new cells and check the placement
  global_connect
  check_placement -verbose

  # Count the changes and destroy the wires of every net whose pins changed
  lassign [eco_snapshot] cells_after nets_after
  set changed {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend changed $name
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
  puts "eco3: $added cells added, $gone removed, $resized resized, $moved moved, [llength $changed] nets to route"
  set out [open $results/eco3_changed_nets.txt w]
  puts $out [join $changed "\n"]
  close $out

  # Save the edited design for the routing session
  write_db $results/eco3_placed.odb
  write_def $results/eco3_placed.def
  exit
}

# Route the changed nets with every other wire held
# The session starts from the DEF, because the router stops on special nets made in a
# database read from the .odb. Every routed net outside the list becomes special, with
# its wires and vias as special shapes, so that the router treats them as fixed.
if {$step eq "route"} {
  read_views
  read_def $results/eco3_placed.def
  set block [ord::get_db_block]
  set changed {}
  foreach name [split [string trim [read [open $results/eco3_changed_nets.txt]]] "\n"] {
    dict set changed $name 1
  }
  # Copy a held net's patches as special shapes too
  # The path iterator leaves out the router's patches, and the decoder's rectangle
  # cannot be read from Tcl, so the offsets are taken from the wire's own data in the
  # order in which the decoder meets them. Each is relative to the last point.
  proc hold_patches {net special} {
    set wire [$net getWire]
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) == 14} {
        lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
      }
    }
    if {[llength $offsets] == 0} {
      return
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set x 0
    set y 0
    set count 0
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        lassign [lindex $offsets $count] x1 y1 x2 y2
        odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}] NONE
        incr count
      }
    }
    if {$count != [llength $offsets]} {
      error "eco3: [$net getName] has [llength $offsets] patches but the decoder met $count"
    }
    incr ::patches $count
  }

  set held 0
  set patches 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[dict exists $changed [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item isVia]} {
          lassign [$item getViaXY] x y
          set via [expr {[$item getTechVia] ne "NULL" ? [$item getTechVia] : [$item getVia]}]
          foreach box [$via getBoxes] {
            odb::dbSBox_create $special [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
          }
        } else {
          odb::dbSBox_create $special [$item getTechLayer] [$item xMin] [$item yMin] [$item xMax] [$item yMax] NONE
        }
      }
    }
    hold_patches $net $special
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    incr held
  }
  puts "eco3: $held nets held as special wiring with $patches patches, [dict size $changed] nets to route"

  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $report_dir/eco3_congestion.rpt
  detailed_route -output_drc $report_dir/eco3_route_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 10 -verbose 1
  write_db $results/eco3_routed.odb
  exit
}

# Copy the routed wiring into the edited database, check it and save it
# The edited database keeps its own lineage, because the timer maps the parasitics to
# the names of a database read from a DEF differently. A violation between a changed
# net and a held one means that the held net stands in the only way, so the held net
# is listed to be routed again in the next round.
if {$step eq "final"} {
  read_db $results/eco3_placed.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $results/eco3_routed.odb
  set routed_block [[$routed getChip] getBlock]

  # Start a path of the copy, with the rule that follows it if there is one
  proc new_path {decoder encoder start type} {
    if {[$decoder peek] != $odb::dbWireDecoder_RULE} {
      $encoder newPath $start $type
      return
    }
    $decoder next
    set rule [$decoder getRule]
    set ndr [[ord::get_db_block] findNonDefaultRule [[$rule getNonDefaultRule] getName]]
    set layer [[ord::get_db_tech] findLayer [[$rule getLayer] getName]]
    $encoder newPath $start $type [$ndr getLayerRule $layer]
  }

  # Copy a net's wire from the routing session by name
  # The decoder's rectangle cannot be read from Tcl, so each patch's offsets come from
  # the wire's own data, in the order in which the decoder meets them.
  proc copy_wire {source net} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set offsets {}
    for {set index 0} {$index < [$source length]} {incr index} {
      if {([$source getOpcode $index] & 0x1f) == 14} {
        lappend offsets [lmap step {0 1 2 3} {$source getData [expr {$index + $step}]}]
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $source
    $encoder begin [odb::dbWire_create $net]
    set junctions {}
    set patch 0
    while {1} {
      set opcode [$decoder next]
      switch $opcode \
        $odb::dbWireDecoder_PATH {
          new_path $decoder $encoder [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
        } \
        $odb::dbWireDecoder_JUNCTION {
          new_path $decoder $encoder [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
        } \
        $odb::dbWireDecoder_POINT {
          dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
        } \
        $odb::dbWireDecoder_POINT_EXT {
          dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
        } \
        $odb::dbWireDecoder_TECH_VIA {
          set via [$tech findVia [[$decoder getTechVia] getName]]
          dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
        } \
        $odb::dbWireDecoder_RECT {
          $encoder addRect {*}[lindex $offsets $patch]
          incr patch
        } \
        $odb::dbWireDecoder_ITERM {
          set iterm [$decoder getITerm]
          $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
        } \
        $odb::dbWireDecoder_BTERM {
          $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
        } \
        $odb::dbWireDecoder_END_DECODE {
          break
        } \
        default {
          error "eco3: [$net getName] has a wire element ($opcode) that the copy does not handle"
        }
    }
    $encoder end
  }
  set changed {}
  foreach name [split [string trim [read [open $results/eco3_changed_nets.txt]]] "\n"] {
    dict set changed $name 1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set source [$routed_block findNet $name]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco3: changed net $name has no wire in the routing session"
      }
      continue
    }
    copy_wire [$source getWire] $net
  }
  puts "eco3: the wiring of [dict size $changed] changed nets copied from the routing session"

  drt::check_drc -output_file $report_dir/eco3_drc.rpt
  set report [read [open $report_dir/eco3_drc.rpt]]
  set markers [regexp -all -line {^violation type} $report]
  set release {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
    set names [lmap item [split [string trim $sources]] {
      expr {[string match net:* $item] ? [string range $item 4 end] : [continue]}
    }]
    foreach name $names {
      if {![dict exists $changed $name]} {
        dict set release $name 1
      }
    }
  }
  puts "eco3: $markers router violations on the edited layout, [dict size $release] held nets in them"
  set out [open $results/eco3_release.txt w]
  puts -nonewline $out [join [dict keys $release] "\n"]
  close $out
  set antennas [check_antennas -report_file $report_dir/eco3_antennas.log]
  puts "eco3: $antennas antenna violations"
  if {$markers == 0 && $antennas == 0} {
    write_db $results/6_1_fill.odb
    file copy -force $results/eco_start.sdc $results/6_1_fill.sdc
    exit
  }

  # Give each pin over an antenna ratio a diode of its own for the next round
  # The diode takes the free sites nearest the pin's cell as a new cell does, and the
  # edited design is saved again with it, its net being one of the changed nets.
  set violations {}
  set net ""
  set pin ""
  foreach line [split [read [open $report_dir/eco3_antennas.log]] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set violations $pin $net
    }
  }
  set out [open $results/eco3_antenna.txt w]
  if {[dict size $violations] > 0} {
    set db [ord::get_db]
    map_free_sites
    set round $::env(ECO_ROUND)
    set count 0
    dict for {pin name} $violations {
      set inst [$block findInst [file dirname $pin]]
      set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] eco3_antenna_${round}_[incr count]]
      set box [$inst getBBox]
      place_in_gap $diode [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      [$diode findITerm A] connect [$block findNet $name]
      puts $out "[$diode getName] $name $pin"
      puts "eco3: [$diode getName] on $name beside $pin"
    }
    replace_fills eco3_fill_${round}_
    global_connect
    write_db $results/eco3_placed.odb
    write_def $results/eco3_placed.def
  }
  close $out
  exit
}

# Time the touched paths on the start database and on the ECO database
# The start database is read with the parasitics of the start step, and the ECO
# database is extracted here, after it has been saved.
if {$step in {before after}} {
  source $::env(SCRIPTS_DIR)/load.tcl
  if {$step eq "before"} {
    load_design eco_start.odb eco_start.sdc
  } else {
    load_design 6_1_fill.odb 6_1_fill.sdc
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  if {$step eq "before"} {
    foreach corner {slow fast} {
      read_spef -corner $corner $results/start_$corner.spef
    }
  } else {
    eco_extract routed
  }
  puts "eco3: $step the ECO"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_touched $step
  if {$step eq "after"} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  exit
}

error "eco3: unknown step $step"

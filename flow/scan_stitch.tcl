# Scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set column_width [expr {50.0 * $dbu}]

# Find the net that a pad drives into the core, or the register that drives a pad
proc pad_core_net {pad} {
  set net [[[ord::get_db_block] findITerm $pad/u_cell/p2c] getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: $pad drives nothing"
  }
  return $net
}
proc pad_register {pad} {
  set net [[[ord::get_db_block] findITerm $pad/u_cell/c2p] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: nothing drives $pad"
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Tell whether a clock pin counts inverters back to the clock pad
# Yosys builds a falling-edge flip-flop from a rising-edge one and an inverter. With
# test_mode set every flip-flop runs on clk, so the clock mux's test input is followed.
proc clock_inverted {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isPad]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp* $master]} {
      set input [expr {[string match sg13g2_buf_* $master] ? "A" : "CLK"}]
      set net [[$driver findITerm $input] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$driver findITerm A1] getNet]
    } else {
      error "scan_stitch: [$driver getName] ($master) in the clock path of [[$iterm getInst] getName]"
    }
  }
  return $inverted
}

# Collect the scan flip-flops and the chain ends
# Chain k ends at the register that drives pix_data[k], so no multiplexer follows it.
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [pad_register u_pad_pix_data_$chain]
  if {![string match sg13g2_sdf* [[$end getMaster] getName]]} {
    error "scan_stitch: pix_data\[$chain\] is driven by [$end getName], not a scan flip-flop"
  }
  lappend ends $end
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $inst ni $ends} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [expr {[llength $flops] + $chain_count}]

# Split the die into horizontal bands of equal flip-flop count, south to north
set flops [lsort -integer -index 2 $flops]
set band_start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band_end [expr {($chain + 1) * $total / $chain_count - $chain - 1}]
  set band($chain) [lrange $flops $band_start $band_end]
  set band_start [expr {$band_end + 1}]
}

# Order each band in 50 um columns from west to east, up and down in turn
# Falling-edge flip-flops go first, so that no rising-edge flip-flop feeds one.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set keyed {}
  foreach entry $band($chain) {
    lassign $entry inst x y
    set column [expr {int($x / $column_width)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    set falling [clock_inverted [$inst findITerm CLK]]
    lappend keyed [list $inst [expr {1 - $falling}] $column $rank]
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order($chain) [concat [lmap entry $keyed {lindex $entry 0}] [lindex $ends $chain]]
}

# Stitch each chain from its ADC scan-in pad, and drive every scan enable from scan_en
set scan_enable [pad_core_net u_pad_scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [pad_core_net u_pad_adc_pd_$chain]
  foreach inst $order($chain) {
    # A forwarded clock net is held untouched, so it is released for the connection
    set held [$previous isDoNotTouch]
    $previous setDoNotTouch 0
    [$inst findITerm SCD] connect $previous
    $previous setDoNotTouch $held
    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }
  puts "scan_stitch: chain $chain has [llength $order($chain)] flip-flops, from adc_pd\[$chain\] to [[lindex $order($chain) end] getName]"
}

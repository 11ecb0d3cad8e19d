# Cells by unit

read_db $::env(ODB)
set block [ord::get_db_block]

# Count standard cells under each instance of lsr_core
# ABC's buffers are removed at the floorplan, so they are counted apart.
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  set path [split [$inst getName] /]
  if {[lindex $path 0] ne "u_core"} {
    set unit "(top)"
  } elseif {[llength $path] > 2} {
    set unit [lindex $path 1]
  } else {
    set unit "(lsr_core)"
  }
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match sg13g2_buf_* $name]} {
    dict incr buffers $unit
    continue
  }
  foreach key {cells flops area} {
    if {![dict exists $units $unit $key]} {
      dict set units $unit $key 0
    }
  }
  dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
  dict set units $unit area [expr {[dict get $units $unit area] + $area}]
  if {[$master isSequential]} {
    dict set units $unit flops [expr {[dict get $units $unit flops] + 1}]
  }
}

# Write the table, largest unit first
set rows {}
dict for {unit values} $units {
  lappend rows [list $unit [dict get $values cells] [dict get $values flops] [dict get $values area]]
}
set rows [lsort -integer -decreasing -index 1 $rows]
set out [open $::env(REPORT) w]
puts $out [format "%-16s %8s %8s %12s %8s" unit cells flops area_um2 buffers]
set total_cells 0
set total_flops 0
set total_area 0.0
set total_buffers 0
foreach row $rows {
  lassign $row unit cells flops area
  set count [expr {[dict exists $buffers $unit] ? [dict get $buffers $unit] : 0}]
  puts $out [format "%-16s %8d %8d %12.0f %8d" $unit $cells $flops $area $count]
  incr total_cells $cells
  incr total_flops $flops
  incr total_buffers $count
  set total_area [expr {$total_area + $area}]
}
puts $out [format "%-16s %8d %8d %12.0f %8d" total $total_cells $total_flops $total_area $total_buffers]
close $out
puts "unit_cells: $total_cells cells without buffers, $total_flops flip-flops"

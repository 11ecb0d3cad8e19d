# Pad ring

# Read the pad list
set sides {north {} east {} south {} west {}}
set pad_list [open $::env(FLOW_DIR)/pads.txt]
while {[gets $pad_list line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line side pad
  dict lappend sides $side $pad/u_cell
}
close $pad_list

# Connect the pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows outside the seal ring and bond pads
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place the pads in list order, spread evenly along each side
# West and east rows run south to north, north and south rows west to east.
foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  place_pads -row $row {*}[dict get $sides $side]
}

# Fill the corners and the gaps between pads
# Every gap gets a filler, so no two supply pads abut.
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Place a bond pad on each pad
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_*/u_cell -offset "5.0 -$::env(IO_BONDPAD_SIZE)"
remove_io_rows

# Floorplan check on a flipped macro

# Write a copy of the placed design with bank 1's buffer A mirrored, which the floorplan
# check must reject
read_db $::env(ODB)
set inst [[ord::get_db_block] findInst u_core/u_bank1/u_buffer_a/u_macro]
if {$inst eq "NULL"} {
  error "flip_macro: no u_core/u_bank1/u_buffer_a/u_macro in $::env(ODB)"
}
set box [$inst getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient MX
set moved [$inst getBBox]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $x0 - [$moved xMin]}] [expr {$y + $y0 - [$moved yMin]}]
$inst setPlacementStatus FIRM
write_db $::env(OUT)
puts "flip_macro: wrote $::env(OUT) with u_core/u_bank1/u_buffer_a/u_macro mirrored"

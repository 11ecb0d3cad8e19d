# Placement rows

# Cut the rows at the macros
cut_rows

# Cut the rows under the macro halos as well
# The halos are placement blockages, and the detailed placer keeps cells off rows that
# are not there.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] ||
        [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] x0 y0
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set left_sites [expr {([$box xMin] - $x0) / $site_width}]
    set right_x [expr {$x0 + (([$box xMax] - $x0 + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {([$row_box xMax] - $right_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x0 $y0 $orient HORIZONTAL $left_sites $spacing
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $y0 $orient HORIZONTAL $right_sites $spacing
    }
  }
}
puts "rows: [llength [$block getRows]] rows after cutting at macros and blockages"

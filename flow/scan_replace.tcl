# Scan flip-flops

# This runs on the synthesized database before any constraints are read. OpenROAD's
# timer keeps stale pins in a loaded SDC when instances are replaced, and the kit's
# scan twins have two more pins, so the master cannot simply be swapped in place.
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Map each flip-flop to its scan twin
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_masters [dict values $scan_twin]

# Replace every flip-flop, keeping its name and connections
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [$master isPad] || $name in $scan_masters} {
    continue
  }
  if {[string match sg13g2_*lgcp* $name]} {
    continue
  }
  if {![dict exists $scan_twin $name]} {
    error "scan_replace: [$inst getName] is a $name, which has no scan twin"
  }
  set inst_name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] "${inst_name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $inst_name
  incr replaced
}

write_db $::env(ODB)
puts "scan_replace: $replaced flip-flops replaced by scan flip-flops"

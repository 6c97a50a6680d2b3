# ===========================================================================
# spare_faults.tcl  Layout with one spare cluster taken out
# ===========================================================================
# Run in OpenROAD with DEF_IN, DEF_OUT and the LEF files. The cluster taken
# out is the only one of the region with the fewest clusters.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
source flow/spare_regions.tcl
spare_regions $block

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_flop_set$} [$inst getName] -> cluster]} {
    lassign [$inst getLocation] x y
    dict lappend clusters [spare_region $x $y] $cluster
  }
}
set fewest ""
dict for {place names} $clusters {
  if {$fewest eq "" || [llength $names] < [llength [dict get $clusters $fewest]]} {
    set fewest $place
  }
}
set cluster [lindex [dict get $clusters $fewest] 0]

set removed 0
foreach inst [$block getInsts] {
  if {[string match "${cluster}_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spare faults: $cluster of the $fewest taken out, $removed cells"
write_def $::env(DEF_OUT)

# ===========================================================================
# extract.tcl  Parasitics of the routed layout for the clock checks
# ===========================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  read_def $::env(LAYOUT)
}

# The platform's extraction rules, which the flow's RC figures come from
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)

# ===========================================================================
# place.tcl  Port buffers, design repair and legalization
# ===========================================================================

source flow/open.tcl

set block [ord::get_db_block]

# Repair keeps to scan flops and to the clock gates of the RTL
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The SRAMs' Liberty gives their data outputs a capacitance limit of
# 6.4e-14 in a library whose unit is the pF, so no load meets it. Their
# arrival registers stand at the pins, and these nets are left as they are
# rather than buffered on the longest read path.
set_dont_touch [get_nets -of_objects [get_pins {*.u_macro/A_DOUT*}]]

# Every port that switches gets a buffer of its own. scan_en and test_mode
# are held by case analysis in function mode, which would leave them and
# their nets without buffers, so it is lifted for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(REPORTS)/place_repair_design.rpt
report_tns -digits 3 >> $::env(REPORTS)/place_repair_design.rpt

# Setup only, since hold waits for the clock tree
repair_timing -setup

detailed_placement
check_placement -verbose

# Every net within the fanout limit of 8, the scan enable's tree included
set scan_en_loads [llength [[$block findNet scan_en] getITerms]]
if {$scan_en_loads > 8} {
  error "scan_en still drives $scan_en_loads pins"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Every endpoint constrained and every input and output given its delay
check_setup -verbose > $::env(REPORTS)/check_setup.rpt
set file [open $::env(REPORTS)/check_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  error "constraints leave gaps:\n$findings"
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
# Slow corner with on-chip variation and uncertainty as the SDC sets them,
# ideal clocks
estimate_parasitics -placement
set report $::env(REPORTS)/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -digits 3 >> $report

# Static drop at the default switching activity, as a first view of what
# sign-off measures with the workload
set report [open $::env(REPORTS)/ir_drop.rpt w]
foreach net {VDD VSS} {
  with_output_to_variable drop [list analyze_power_grid -net $net]
  puts $report $drop
}
close $report

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

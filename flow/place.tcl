# Placement: global placement, scan, repair and detailed placement
source [file dirname [info script]]/common.tcl
source $flow_dir/$level.tcl

load_design ss $build_dir/3_pdn.odb
read_constraints
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Ports get buffers of their own, so that the boundary is clean for the views
buffer_ports

global_placement {*}$place_modes -density $place_density
elapsed "global placement"
estimate_parasitics -placement
report_wns
report_tns

# Checks before scan; in the CI run, which stops here, every finding is fatal
set global_only [expr {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)}]
global_connect
check_macros
check_supplies
check_constrained $report_dir/global_checks.rpt $global_only
if {$global_only} {
  write_db $build_dir/3_global.odb
  exit
}

source $flow_dir/scan.tcl
source $flow_dir/fanout_tree.tcl
global_connect
elapsed scan

# Repair at the slow corner, clocks ideal
# Legalizing moves the buffers that repair puts over macros out to the
# nearest rows (up to 100 um at the top), so repair and legalizing run
# twice, and repair keeps a margin for what legalizing costs.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_design
  elapsed "repair_design $round"
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  elapsed "repair_timing $round"
  detailed_placement
  elapsed "detailed placement $round"
}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 0
estimate_parasitics -placement

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# Reports at the slow corner
tee -file $report_dir/place_timing.rpt {report_checks -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -group_path_count 5}
tee -file $report_dir/place_slack.rpt {report_wns}
tee -append -file $report_dir/place_slack.rpt {report_tns}
tee -append -file $report_dir/place_slack.rpt {report_worst_slack -max}
tee -file $report_dir/place_area.rpt {report_design_area}
tee -file $report_dir/place_checks.rpt {check_setup -verbose}
report_cells $report_dir/place_cells.rpt

# Global route, and timing on its parasitics
source [file dirname [info script]]/common.tcl
source $flow_dir/$level.tcl

load_design ss $build_dir/5_cts.odb
set ::clock_tree_built 1
set ::flow_repair 1
read_constraints
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Global route
# The lower layers carry the cells' pin access and the rails' vias, so they
# keep more of their tracks back. The slice's second pass left most of its
# router violations on M2 and M3 (end-of-line keep-outs and spacing), and
# these figures move a quarter of their guides to M4 to M6 at no overflow
# (runs/13).
set route_adjustments {M2 0.6 M3 0.5 M4 0.15 M5 0.15 M6 0.15}
if {$top eq "chondrite_osi"} {
  lappend route_adjustments M7 0.15
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt
elapsed "global route"

estimate_parasitics -global_routing
tee -file $report_dir/groute_slack.rpt {report_wns -digits 1}
tee -append -file $report_dir/groute_slack.rpt {report_tns -digits 1}
tee -append -file $report_dir/groute_slack.rpt {report_worst_slack -max -digits 1}

# Setup repair on the global route's parasitics, where a level asks for it
# (groute_setup_repair, in its settings). On the slice, setup repair with
# incremental rerouting ran over 25 minutes for a -29 ps miss (TNS -625 ps),
# so the slice has none: detailed routing usually gains on global routing's
# estimate there, and what is left is mended by ECO on the routed database.
# The top's long nets run round the slices, since a slice blocks M2 to M6
# and M7 runs only upright, which placement's estimate does not see: the
# read-back paths from the bridge's copied address through the controller's
# read multiplexer read +95.3 ps after the hold stage and -81.5 ps on the
# global route, and sizing three gates here took them to +18.5 ps in 7 s
# (runs/20).
if {[info exists groute_setup_repair] && $groute_setup_repair} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $groute_setup_margin_ps -repair_tns 100
  detailed_placement
  global_route -end_incremental -congestion_iterations 50
  elapsed "setup repair on the global route"
  estimate_parasitics -global_routing
  tee -append -file $report_dir/groute_slack.rpt {puts "after setup repair"}
  tee -append -file $report_dir/groute_slack.rpt {report_wns -digits 1}
  tee -append -file $report_dir/groute_slack.rpt {report_tns -digits 1}
  tee -append -file $report_dir/groute_slack.rpt {report_worst_slack -max -digits 1}
  tee -append -file $report_dir/groute_slack.rpt {report_worst_slack -min -digits 1}
}
check_placement -verbose
global_connect
write_db $build_dir/5_groute.odb


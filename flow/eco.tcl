# ECO on the routed database: timing on extracted parasitics, then hold
# and setup repair of what misses, rerouting only the nets that changed
source [file dirname [info script]]/common.tcl
source $flow_dir/$level.tcl

# A layout that keeps its router violations (DROUTE_END_ITER below 64) gets
# no ECO, because the ECO's detailed routing would take up all of them again
if {$::env(DROUTE_END_ITER) < 64} {
  puts "ECO: skipped on a layout routed with DROUTE_END_ITER $::env(DROUTE_END_ITER)"
  file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
  file mtime $build_dir/5_eco.odb [clock seconds]
  exit
}

load_design {ss ff} $build_dir/5_route.odb
set ::clock_tree_built 1
set ::flow_repair 1
read_constraints
set_dont_use_cells
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set_routing_layers -signal $signal_layers -clock $clock_layers

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
tee -file $report_dir/eco_slack.rpt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/eco_slack.rpt {report_worst_slack -min -digits 1}
tee -append -file $report_dir/eco_slack.rpt {report_tns -digits 1}

set setup_miss [expr {[worst_slack -max] < 0}]
set hold_miss [expr {[worst_slack -min] < 0}]
if {!$setup_miss && !$hold_miss} {
  puts "ECO: nothing misses, the routed database passes unchanged"
  write_db $build_dir/5_eco.odb
  exit
}

# Nets whose pins change lose their wires, so that the router takes them
# up again from fresh guides
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
if {$setup_miss} {
  repair_timing -setup -repair_tns 100 -max_passes 20
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 2 -max_buffer_percent 5
}

# Cells that repair left alone stay where they are, so that only new and
# resized cells move in legalizing and few nets lose their wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
write_db $build_dir/5_eco.odb

# Slack after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
tee -append -file $report_dir/eco_slack.rpt {puts "after the ECO"}
tee -append -file $report_dir/eco_slack.rpt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/eco_slack.rpt {report_worst_slack -min -digits 1}
tee -append -file $report_dir/eco_slack.rpt {report_tns -digits 1}

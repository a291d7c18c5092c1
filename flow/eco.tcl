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

# The extraction goes through a SPEF, as in signoff. Timed straight from
# the extractor, the slice read +45 ps where signoff read -104 ps on the
# same layout (runs/15): the nets' coupling capacitance, two thirds of the
# total, only counts once written and read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
tee -file $report_dir/eco_slack.rpt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/eco_slack.rpt {report_worst_slack -min -digits 1}
tee -append -file $report_dir/eco_slack.rpt {report_tns -digits 1}

# The ECO's new route moves hold by a few ps either way: with 5 ps the
# slice came out at -0.35 fs at FF on one input (runs/17)
set hold_margin 10.0
if {[worst_slack -min] >= $hold_margin} {
  puts "ECO: hold passes with its margin, the routed database passes unchanged"
  write_db $build_dir/5_eco.odb
  exit
}

# Cells as routed
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Setup is reported, not repaired. On the routed slice every form of
# repair_timing -setup crashed this build of OpenROAD or stopped: rebuffering
# outside an incremental global route (segmentation fault), inside one
# (RSZ-0074), and sizing alone in the router's callback on swapMaster
# (runs/15). Setup misses are mended before routing.

# Hold
# On the routed slice repair_timing judged hold on its own estimate of the
# wires and reported every miss mended, while the extracted layout kept
# them (-19.6 ps from scan_in[3], runs/15). Each endpoint that misses hold
# on the extraction gets a delay cell in front of it instead, as long as its
# setup slack allows, and a second one where the first is not enough.
set inserted 0
foreach round {1 2} {
  # The paths go stale once a cell is inserted, so names and slacks first
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  foreach {pin_name slack} $misses {
    set pin [get_pins $pin_name]
    set miss [expr {$hold_margin - $slack}]
    set cell [expr {$miss <= 12 ? "HB1xp67_ASAP7_75t_L" : ($miss <= 25 ? "HB2xp67_ASAP7_75t_L" : "HB4xp67_ASAP7_75t_L")}]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < 3 * $miss + 20} {
      puts "ECO: no delay cell for $pin_name, hold $slack ps, setup $setup ps"
      continue
    }
    set name eco_hold_[incr inserted]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
  }
}
puts "ECO: $inserted delay cells for hold"

# Cells that repair left alone stay where they are, so that only new and
# resized cells move in legalizing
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

# The router crashed on the routed slice when only the touched nets were
# taken up again, with guides that missed some of their pins. Every signal
# wire is taken up instead, and the whole design is routed again from fresh
# guides, which costs one global and one detailed route. The adjustments
# are those of the global route stage.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_adjustments {M2 0.6 M3 0.5 M4 0.15 M5 0.15 M6 0.15}
if {$top eq "chondrite_osi"} {
  lappend route_adjustments M7 0.15
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
write_db $build_dir/5_eco.odb

# Slack after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
read_spef $build_dir/5_eco.spef
tee -append -file $report_dir/eco_slack.rpt {puts "after the ECO"}
tee -append -file $report_dir/eco_slack.rpt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/eco_slack.rpt {report_worst_slack -min -digits 1}
tee -append -file $report_dir/eco_slack.rpt {report_tns -digits 1}

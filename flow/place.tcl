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

# Global placement spreads cells by density, so a few stay inside a hard
# placement blockage, too far from any row for the legalizer (the top's
# channels between slices: 226 cells, up to 60 um deep), and the scan enable
# tree and repair put buffers there too. Before each legalization, each is
# moved out through the nearer of the blockage's south and north edges, since
# beside a channel stand slices. The slice has no blockage.
proc move_out_of_blockages {} {
  set block [ord::get_db_block]
  set moved_out 0
  foreach keepout [$block getBlockages] {
    if {[$keepout isSoft]} {
      continue
    }
    set box [$keepout getBBox]
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      set height [[$inst getMaster] getHeight]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $height}]
      } else {
        set y [$box yMax]
      }
      $inst setLocation $x $y
      incr moved_out
    }
  }
  puts "Cells moved out of placement blockages: $moved_out"
}
move_out_of_blockages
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
# Synthesis gives each constant one tie cell for the whole level: in the
# slice a TIELOx1 drove 13 pins and 16 ports across the die, 502 ps of slew
# at every corner (runs/17). Each load now gets a tie cell of its own beside
# it, once scan stitching has taken the scan outputs off the tie net.
repair_tie_fanout -separation 0.5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 0.5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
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
  move_out_of_blockages
  # A wider search than the default 27 um serves the few cells that land
  # in a crowded channel foot at the top (3 of 34,264); the slice's
  # legalization has never needed it
  detailed_placement -max_displacement {200 120}
  elapsed "detailed placement $round"
}
# The keep-outs served placement only: the clock stage puts the top's
# spines in the channels' rows, and hold repair its buffers beside the
# slices' pins there
set keepouts {}
foreach keepout [[ord::get_db_block] getBlockages] {
  if {![$keepout isSoft]} {
    lappend keepouts $keepout
  }
}
foreach keepout $keepouts {
  odb::dbBlockage_destroy $keepout
}
puts "Placement keep-outs removed: [llength $keepouts]"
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

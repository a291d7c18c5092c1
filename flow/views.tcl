# Abstract LEF and Liberty timing model of a level
#
# One corner per session: with several corners loaded, a model takes the slow
# corner's clock-to-output at every corner.
source [file dirname [info script]]/common.tcl
source $flow_dir/$level.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# The hand-off views come from the final slice with its parasitics. The top
# is built on views of the slice after its clock tree, and CI's on the
# placed slice.
set checkpoint [dict get {place 4_place.odb cts 5_cts.odb final 6_final.odb} $stage]
load_design $corner $build_dir/$checkpoint

# The SDC's writing_views switch drops only the clock's driver, and a driver
# on a data input still adds about 5 ps to that input's setup and hold arcs,
# so the views are written from a copy without any set_driving_cell.
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set ::env(SDC_FILE) $view_dir/views_$corner.sdc
set file [open $::env(SDC_FILE) w]
puts -nonewline $file $text
close $file
set ::writing_views 1
set ::clock_tree_built [expr {$stage ne "place"}]
# The SDC after the parasitics, as signoff reads them (eco.tcl)
if {$stage eq "final"} {
  read_spef $build_dir/6_final.spef
  read_constraints
} else {
  read_constraints
  estimate_parasitics -placement
}

write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}

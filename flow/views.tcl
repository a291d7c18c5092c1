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

# Port limits of the view, which write_timing_model leaves out, so that the
# top's timing judges the slice's pins against what the slice's own signoff
# covered (doc/integration.rst, slice pins).
# - An input's max_transition: the largest transition at the pin at which
#   every load that the pin drives inside the slice stays within its
#   Liberty limit, which the slice's signoff judges at every pin (320 ps for
#   the cells at each corner, 227 ps for the memories). The wire from the
#   pin to a load adds to the transition; that addition is read here with
#   the plan's BUFx2_ASAP7_75t_R driver on the pin, the slice's own
#   parasitics and this corner, and taken off the load's limit. An RC wire
#   adds less to a slower transition, so the limit is on the safe side.
#   The slice's signoff timed its inputs at the BUFx2 transition alone; the
#   view's setup and hold arcs are scalars, written at an ideal transition,
#   so the timing of a slice input at the top's real transition is flat
#   timing's (scripts/flat_timing.tcl), not the view's.
# - An output's max_capacitance, and the cells' 320 ps as its
#   max_transition: below.
# The figures go into the view and into ports_CORNER.rpt beside it.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
proc load_slew_limit {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $master]} {
    return 227.0
  }
  return 320.0
}
# A port's net, found by the database's name of it
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "views: port $name has no net"
  }
  set net [get_nets -quiet [[$bterm getNet] getName]]
  if {$net eq "" || $name ni [get_full_name [get_ports -of_objects $net]]} {
    error "views: the net of port $name is not found by its name"
  }
  return $net
}
set port_limits {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set pin_slew [get_property $port slew_max]
  if {![string is double -strict $pin_slew] || $pin_slew <= 0} {
    error "views: no transition at input $name"
  }
  set net [port_net $name]
  set limit INF
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set added [expr {max(0.0, [get_property $load slew_max] - $pin_slew)}]
    set limit [expr {min($limit, [load_slew_limit $load] - $added)}]
  }
  # an input that the slice does not read (cfg_addr[1:0], test_mode) takes
  # the cells' limit
  if {$limit eq "INF"} {
    set limit 320.0
  }
  dict set port_limits $name [list max_transition [expr {floor($limit * 10) / 10.0}] $pin_slew]
}
# An output's max_capacitance: the load outside the slice at which the
# cell that drives the pin stays within its Liberty capacitance limit,
# which the slice's signoff judges. With a load far over any limit on every
# output, each driver is over its limit, and the report gives its limit and
# its whole load; the limit less what the slice itself puts on the net
# (wire and pins), shared among the outputs on that net, is the pin's.
# The slice's signoff loads each output with the plan's 4 fF; the view's
# clock-to-output and slew are tables over the load, so the top times a
# pin at its real load.
set far_load 1000.0
set_load $far_load [all_outputs]
set report $view_dir/ports_cap_$corner.rpt
report_check_types -max_capacitance -violators > $report
set stream [open $report]
set report_text [read $stream]
close $stream
file delete $report
set driver_limits {}
set tied_outputs {}
foreach line [split $report_text \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit load]} {
    dict set driver_limits $pin [list $limit $load]
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [port_net $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  # a constant output (iv_data[15:0]) from a tie cell, which has no limit
  # in Liberty and does not switch, gets none
  if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    lappend tied_outputs $name
    continue
  }
  if {[llength $driver] != 1 || ![dict exists $driver_limits [get_full_name $driver]]} {
    error "views: output $name has no single driver with a capacitance limit"
  }
  lassign [dict get $driver_limits [get_full_name $driver]] limit load
  set ports [llength [get_ports -of_objects $net]]
  set own [expr {$load - $ports * $far_load}]
  set share [expr {($limit - $own) / $ports}]
  if {$share < 4.0} {
    error "views: output $name has [format %.2f $share] fF left for the top, under the plan's 4 fF"
  }
  dict set port_limits $name [list max_capacitance [expr {floor($share * 100) / 100.0}] $own]
}
set lib_file $view_dir/${top}_$corner.lib
set stream [open $lib_file]
set lines [split [read $stream] \n]
close $stream
set out {}
set pending {}
set written 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pending [expr {[dict exists $port_limits $name] ? [dict get $port_limits $name] : {}}]
  } elseif {[llength $pending] > 0 && [regexp {^(\s*)direction\s*:} $line -> indent]} {
    lappend out "$indent[lindex $pending 0] : [format %.2f [lindex $pending 1]];"
    # an output's own transition is held to the cells' limit as well
    if {[lindex $pending 0] eq "max_capacitance"} {
      lappend out "${indent}max_transition : 320.00;"
    }
    set pending {}
    incr written
  }
}
if {$written != [dict size $port_limits]} {
  error "views: [dict size $port_limits] port limits, $written written into $lib_file"
}
set stream [open $lib_file w]
puts -nonewline $stream [join $out \n]
close $stream
set stream [open $view_dir/ports_$corner.rpt w]
puts $stream "# port limits of the $top view at [string toupper $corner], from flow/views.tcl: port, limit, value,"
puts $stream "# and for an input its transition with the plan's BUFx2 driver (ps), for an output the slice's own load on its net (fF)"
foreach name $tied_outputs {
  puts $stream "$name none tie-cell"
}
dict for {name limit} $port_limits {
  puts $stream "$name [lindex $limit 0] [lindex $limit 1] [format %.2f [lindex $limit 2]]"
}
close $stream
puts "views: [dict size $port_limits] port limits written into $lib_file, [llength $tied_outputs] constant outputs without one"

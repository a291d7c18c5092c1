# Reports and resolved constraints of one level at one corner and mode
#   openroad -no_init -exit scripts/handoff_session.tcl
# Environment: LEVEL, BUILD_DIR (work folder), ODB, SPEF (or PARASITICS=placement),
# CORNER (ss, tt or ff), MODE (func or shift), SDC, SLICE_VIEWS, THREADS, and
# REPORT_DIR for the timing and electrical reports, SDC_OUT for the constraints

source flow/common.tcl
source $flow_dir/$level.tcl
source scripts/flat_timing_procs.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set name ${mode}_$corner
set placement [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]

# A report file from a few header lines and the output of report commands
proc write_report {file_name header commands} {
  set file [open $file_name w]
  puts $file [join $header \n]
  close $file
  foreach command $commands {
    tee -append -quiet -file $file_name $command
  }
}

proc main {} {
  global corner mode name placement level sram_libs hard_blocks

  set inputs [list $::env(ODB) $::env(SDC)]
  if {!$placement} {
    lappend inputs $::env(SPEF)
  }
  foreach block $hard_blocks {
    lappend inputs $::env(SLICE_VIEWS)/${block}_$corner.lib
  }
  foreach path $inputs {
    if {![file isfile $path]} {
      error "no file $path"
    }
  }

  # One corner a session, since a second corner would mix its delays into the first's
  suppress_message STA 1212
  set_thread_count $::env(THREADS)
  foreach lib [concat [mended_libs [cell_libs $corner {LVT RVT SLVT}]] $sram_libs] {
    read_liberty $lib
  }
  foreach block $hard_blocks {
    read_liberty $::env(SLICE_VIEWS)/${block}_$corner.lib
  }
  read_db $::env(ODB)

  # The SDC measures port budgets from the clock arrivals, so the parasitics
  # go in ahead of it, and again after it so that its port loads reach the nets.
  if {$placement} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_parasitics $::env(SPEF)
  }
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built [expr {!$placement}]
  set ::env(SDC_FILE) $::env(SDC)
  read_constraints

  # A placed database has no clock tree yet, so its clocks stay ideal
  if {!$placement} {
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  if {$placement} {
    estimate_parasitics -placement
  } else {
    read_parasitics $::env(SPEF)
  }

  # Constraints as the session holds them, for tools without signoff's
  # helper or the mode variable. Library cells are named in every library
  # (*/CELL), since write_sdc names the session's corner library.
  if {[info exists ::env(SDC_OUT)]} {
    set sdc_out $::env(SDC_OUT)
    write_sdc -no_timestamp -digits 3 $sdc_out.body
    set body [open $sdc_out.body]
    set lines [split [read $body] \n]
    close $body
    file delete $sdc_out.body
    set file [open $sdc_out w]
    puts $file "# $level constraints (ps, fF) in mode $mode, resolved from $::env(SDC) on $::env(ODB) at [string toupper $corner]"
    puts $file "# by scripts/handoff_session.tcl. Port delays count from the register clock pin nearest the mean"
    puts $file "# clock arrival (-reference_pin). The reasons for the exceptions are in the source file."
    foreach line $lines {
      if {[string match *get_lib_cells* $line]} {
        regsub -all {([\{ ])[^\{\} /]+/} $line {\1*/} line
      }
      puts $file $line
    }
    close $file
  }
  if {![info exists ::env(REPORT_DIR)]} {
    return
  }
  set report_dir $::env(REPORT_DIR)

  # Summary line
  set endpoints [llength [sta::endpoints]]
  set values [list $level $mode $corner $endpoints]
  foreach side {max min} {
    lappend values [format %.1f [worst_slack -$side]] [format %.1f [total_negative_slack -$side]] \
      [sta::endpoint_violation_count $side]
  }
  lappend values [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  set file [open $report_dir/$name.summary w]
  puts $file [join $values]
  close $file

  # Setup and hold
  foreach {side check} {max setup min hold} {
    write_report $report_dir/${name}_$check.rpt [list "$check of $level in $mode at $corner ($::env(ODB))" \
      [format "WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" [worst_slack -$side] \
        [total_negative_slack -$side] [sta::endpoint_violation_count $side] $endpoints]] \
      [list "report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end"]
  }

  # Worst paths in full
  set fields {-format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}
  write_report $report_dir/${name}_paths.rpt [list "worst paths of $level in $mode at $corner ($::env(ODB))"] \
    [list "report_checks -path_delay max -group_path_count 5 $fields" \
      "report_checks -path_delay min -group_path_count 5 $fields"]

  # Slew and capacitance against Liberty's and the SDC's limits. The fanout
  # count is left out, because this OpenROAD crashes in its fanout check.
  write_report $report_dir/${name}_electrical.rpt [list "slew and capacitance of $level in $mode at $corner ($::env(ODB))" \
    [format "%d slew and %d capacitance violations" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]] \
    {"report_check_types -max_slew -max_capacitance" "report_check_types -max_slew -max_capacitance -violators"}

  # Pins of the hardened blocks: each input's transition and each output's
  # load against the limits that the block's view carries (flow/views.tcl,
  # which lists them in ports_CORNER.rpt beside the view), and against the
  # plan's port drive and load (the BUFx2 transition that the view's list
  # gives, and 4 fF)
  foreach block $hard_blocks {
    slice_pin_report $block $::env(SLICE_VIEWS)/ports_$corner.rpt $report_dir/${name}_${block}_pins.rpt
  }
}

proc slice_pin_report {block limits_file out_file} {
  global level mode corner
  if {![file isfile $limits_file]} {
    error "no file $limits_file"
  }
  set limits {}
  set stream [open $limits_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+) (max_transition|max_capacitance) ([0-9.]+) ([0-9.]+)$} $line -> port kind limit plan]} {
      dict set limits $port [list $kind $limit $plan]
    }
  }
  close $stream
  if {[dict size $limits] == 0} {
    error "no port limit in $limits_file"
  }
  set rows_in {}
  set rows_out {}
  set cells [get_cells -quiet -filter "ref_name==$block" *]
  if {[llength $cells] == 0} {
    error "no instance of $block"
  }
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin lib_pin_name]
      if {![dict exists $limits $port]} {
        continue
      }
      lassign [dict get $limits $port] kind limit plan
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      if {$kind eq "max_transition"} {
        set value [get_property $pin slew_max]
        lappend rows_in [list [get_full_name $pin] $value $limit $plan]
      } else {
        set value [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
        lappend rows_out [list [get_full_name $pin] $value $limit 4.0]
      }
    }
  }
  set file [open $out_file w]
  puts $file "pins of the $block instances in $level, mode $mode, corner [string toupper $corner] ($::env(ODB))"
  puts $file "limits from $limits_file; plan: the BUFx2 transition at that pin in the block, and a 4 fF load"
  foreach {what rows unit} [list "input transition" $rows_in ps "output load" $rows_out fF] {
    set over 0
    set over_plan 0
    foreach row $rows {
      lassign $row pin value limit plan
      if {$value > $limit} { incr over }
      if {$value > $plan} { incr over_plan }
    }
    set by_slack [lsort -real -index 0 [lmap row $rows {list [expr {[lindex $row 2] - [lindex $row 1]}] {*}$row}]]
    set by_value [lsort -real -decreasing -index 1 $rows]
    lassign [lindex $by_slack 0] slack pin value limit
    lassign [lindex $by_value 0] top_pin top_value top_limit
    puts $file [format "%s: %d pins, %d over their limit, %d over the plan's; least margin %.1f %s at %s (%.1f against %.1f); highest %.1f %s at %s (limit %.1f)" \
      $what [llength $rows] $over $over_plan $slack $unit $pin $value $limit $top_value $unit $top_pin $top_limit]
  }
  puts $file ""
  puts $file "the 20 highest of each: pin, value, limit, plan"
  foreach rows [list $rows_in $rows_out] {
    foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 19] {
      lassign $row pin value limit plan
      puts $file [format "%-50s %8.1f %8.1f %8.1f" $pin $value $limit $plan]
    }
  }
  close $file
}

if {[catch main message]} {
  puts "Error: $message"
  exit 1
}
exit 0

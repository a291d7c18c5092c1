# Flat timing of chondrite_osi with the eight slices as logic, one corner a session
#   sta -no_init -exit scripts/flat_timing.tcl
# Environment: LEVEL, BUILD_DIR (for flow/common.tcl), CORNER (ss, tt or ff),
# TOP_OUT and SLICE_OUT (signoff output folders, each with layout/final.v and
# parasitics/CORNER.spef), SDC, REPORT, PATHS

source flow/common.tcl
source /opt/signoff/sdc.tcl
source scripts/flat_timing_procs.tcl

set corner $::env(CORNER)
set failures 0
set start [clock milliseconds]

# Report lines go out at once, so that a session that runs out of memory
# leaves what it found
close [open $::env(REPORT) w]
proc line {text} {
  set file [open $::env(REPORT) a]
  puts $file $text
  close $file
  puts $text
}

proc judge {ok text} {
  if {$ok} {
    line "ok   $text"
  } else {
    incr ::failures
    line "FAIL $text"
  }
}

proc elapsed {label} {
  puts [format "elapsed %-12s %6.0f s" $label [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

proc measure_slack {} {
  set slack {}
  foreach side {max min} {
    dict set slack $side wns [worst_slack -$side]
    dict set slack $side tns [total_negative_slack -$side]
    dict set slack $side failing [sta::endpoint_violation_count $side]
  }
  return $slack
}

proc slack_text {side values} {
  return [format "%-5s WNS %.1f ps, TNS %.1f ps, %d endpoints failing" \
    [dict get {max setup min hold} $side] [dict get $values wns] [dict get $values tns] [dict get $values failing]]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc spef_file {out} {
  set path $out/parasitics/[string toupper $::corner].spef
  if {![file exists $path]} {
    error "no parasitics $path"
  }
  return $path
}

# Latest arrival of a clock's edge at a pin, in seconds from the clock edge,
# as {clock seconds} pairs
proc latest_arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    set clock [lindex $key 0]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  return $found
}

proc main {} {
  global corner sram_masters

  set top_out $::env(TOP_OUT)
  set slice_out $::env(SLICE_OUT)
  set top_netlist $top_out/layout/final.v
  set slice_netlist $slice_out/layout/final.v
  foreach path [list $top_netlist $slice_netlist $::env(SDC)] {
    if {![file exists $path]} {
      error "no file $path"
    }
  }
  set top_spef [spef_file $top_out]
  set slice_spef [spef_file $slice_out]
  line "Flat timing of chondrite_osi, corner $corner, mode func"
  line "top    $top_netlist, $top_spef"
  line "slice  $slice_netlist, $slice_spef"

  # Libraries and netlists
  foreach lib [concat [mended_libs [cell_libs $corner {LVT RVT SLVT}]] $::sram_libs] {
    read_liberty $lib
  }
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design chondrite_osi
  elapsed linked
  set slices [get_cells -filter "ref_name == osi_slice" *]
  judge [expr {[llength $slices] == 8}] "[llength $slices] slices linked as logic"

  # Parasitics, the slice's once for each copy
  read_parasitics $top_spef
  foreach slice $slices {
    read_parasitics $slice_spef -path [get_full_name $slice]
  }
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing 0
  set unloaded 0
  foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missing
      if {$missing <= 5} {
        line "     no parasitics for [get_full_name $pin]"
      }
    } else {
      incr unloaded
    }
  }
  elapsed parasitics
  judge [expr {$missing == 0}] "parasitics on every driven net ($missing loaded and $unloaded unloaded drivers without)"

  # Clock tree: a clock port that reaches its registers by one net means that
  # the input has no tree, and its arrivals say nothing
  set direct 0
  set clock_nets [get_nets -quiet core_clk]
  foreach slice $slices {
    lappend clock_nets {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $slice -filter "name == core_clk"]]
  }
  foreach net $clock_nets {
    set direct [expr {max($direct, [llength [get_pins -quiet -of_objects $net]])}]
  }
  set tree [expr {$direct <= 100}]
  if {!$tree} {
    line "note: no clock tree, a core_clk net has $direct pins"
  }

  # Slack is found first without clock reconvergence pessimism removal,
  # which took over 9 GB across the eight slices. Only a corner that fails
  # that way is timed again with it.
  sta::set_crpr_enabled 0

  # Constraints: the top's, in func, with clocks propagated
  set ::SIGNOFF_MODE func
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  source $::env(SDC)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The memories inside the slices have only a typical view. The slice's own
  # constraints derate them by 10%, and the top's do not reach them.
  set memories [get_lib_cells [lmap master $sram_masters {string cat */ $master}]]
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories

  # The SDC's at_mean_arrival has read arrivals with the SPEF; read it again
  # so that the port loads reach every net
  read_parasitics $top_spef
  foreach slice $slices {
    read_parasitics $slice_spef -path [get_full_name $slice]
  }

  elapsed constraints

  # Slack, judged where it is signed off: setup at SS, hold at SS and FF.
  # TT is reported only.
  set judged {}
  if {$corner eq "ss"} {
    lappend judged max
  }
  if {$corner in {ss ff}} {
    lappend judged min
  }
  set slack [measure_slack]
  elapsed slack
  set failing 0
  foreach side $judged {
    incr failing [expr {[dict get $slack $side wns] < 0}]
  }
  set crpr [expr {(![info exists ::env(FLAT_CRPR)] || $::env(FLAT_CRPR)) && $tree}]
  if {$failing == 0} {
    line "note: slack without clock reconvergence pessimism removal, which can only add to it"
  } elseif {$crpr} {
    foreach side {max min} {
      line "     [slack_text $side [dict get $slack $side]] without pessimism removal"
    }
    sta::set_crpr_enabled 1
    set slack [measure_slack]
    elapsed "slack again"
    line "note: timed again with clock reconvergence pessimism removal"
  } else {
    line "note: clock reconvergence pessimism removal off"
  }
  foreach side {max min} {
    if {$side in $judged} {
      judge [expr {[dict get $slack $side wns] >= 0}] [slack_text $side [dict get $slack $side]]
    } else {
      line "     [slack_text $side [dict get $slack $side]]"
    }
  }

  # Clock sinks: flop clock pins (clock gates aside) and memory clock pins
  set slice_names [lmap slice $slices {get_full_name $slice}]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge ne ""} {
      dict set sinks [get_full_name $pin] [list $pin $edge flop]
    }
  }
  foreach master $sram_masters {
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
      foreach pin [get_pins -quiet -of_objects $inst -filter is_clock] {
        dict set sinks [get_full_name $pin] [list $pin rise memory]
      }
    }
  }

  set arrivals {}
  set unclocked {}
  dict for {name entry} $sinks {
    lassign $entry pin edge kind
    set level top
    foreach slice_name $slice_names {
      if {[string first $slice_name/ $name] == 0} {
        set level slice
        break
      }
    }
    set clocks [latest_arrivals $pin $edge]
    if {[dict size $clocks] == 0} {
      lappend unclocked $name
    }
    dict for {clock time} $clocks {
      dict lappend arrivals $clock [list $time $name $level $kind]
    }
  }
  if {[llength $unclocked] == 0} {
    judge 1 "every one of [dict size $sinks] sinks clocked"
  } else {
    judge 0 "[llength $unclocked] of [dict size $sinks] sinks not clocked, first [lindex $unclocked 0]"
  }

  # Insertion delay and skew of each clock, against the specification's
  # 600 ps and 100 ps
  foreach clock {core_clk reg_clk} {
    if {![dict exists $arrivals $clock]} {
      judge 0 "$clock reaches no sink"
      continue
    }
    set rows [lsort -real -index 0 [dict get $arrivals $clock]]
    set counts {}
    foreach row $rows {
      dict incr counts "[lindex $row 2] [lindex $row 3]"
    }
    line "$clock sinks: [join [lmap {key count} $counts {string cat $count " " $key}] {, }]"
    foreach group [lsort [dict keys $counts]] {
      set group_rows [lsearch -all -inline -exact -index 2 $rows [lindex $group 0]]
      set group_rows [lsearch -all -inline -exact -index 3 $group_rows [lindex $group 1]]
      line [format "     %-14s latest arrival %7s to %7s ps" $group \
        [ps [lindex $group_rows 0 0]] [ps [lindex $group_rows end 0]]]
    }
    lassign [lindex $rows end] latest latest_pin
    lassign [lindex $rows 0] earliest earliest_pin
    judge [expr {$latest <= 600e-12}] "$clock insertion delay [ps $latest] ps at $latest_pin, limit 600 ps"
    judge [expr {$latest - $earliest <= 100e-12}] \
      "$clock skew [ps [expr {$latest - $earliest}]] ps across the hierarchy (earliest [ps $earliest] ps at $earliest_pin), limit 100 ps"
  }

  # The slice clock pins, against the plan's 15 ps between them (reported,
  # not judged: the skew above is the specification's limit)
  # A hierarchical pin has no timing vertex, so each slice's arrival is
  # taken at the input of the slice's clock root buffer (clkbuf_0_core_clk,
  # the tree builder's name), the first cell on its core_clk pin's net
  set pin_rows {}
  foreach cell [get_cells -quiet -hierarchical clkbuf_0_core_clk] {
    set cell_name [get_full_name $cell]
    foreach slice $slices {
      if {[string first [get_full_name $slice]/ $cell_name] != 0} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set clocks [latest_arrivals $pin rise]
        if {[dict exists $clocks core_clk]} {
          lappend pin_rows [list [dict get $clocks core_clk] [get_full_name $slice]]
        }
      }
    }
  }
  if {[llength $pin_rows] == [llength $slices]} {
    set pin_rows [lsort -real -index 0 $pin_rows]
    line [format "     slice clock inputs latest arrival %s to %s ps, spread %s ps (slice clock root buffers' inputs; plan: pins within 15 ps)" \
      [ps [lindex $pin_rows 0 0]] [ps [lindex $pin_rows end 0]] [ps [expr {[lindex $pin_rows end 0] - [lindex $pin_rows 0 0]}]]]
  } else {
    line "     slice clock inputs: [llength $pin_rows] of [llength $slices] slices with a core_clk arrival"
  }

  elapsed arrivals

  # Worst paths for the record
  set paths [open $::env(PATHS) w]
  sta::with_output_to_variable text {
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -fields {slew cap fanout} -digits 1
    report_clock_latency
  }
  puts $paths $text
  close $paths
}

if {[catch main message]} {
  incr failures
  line "FAIL the check could not run: $message"
}

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
line [format "run time %.0f s, peak memory %.2f GB" $seconds [peak_memory]]

line [expr {$failures == 0 ? "PASS" : "FAIL"}]
exit [expr {$failures == 0 ? 0 : 1}]

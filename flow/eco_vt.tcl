# Setup and hold ECO by threshold voltage on the routed database
#
# The ECO stage repairs hold and slew on the extraction but not setup: on
# the routed slice every form of repair_timing -setup crashed this build of
# OpenROAD or stopped (runs/15), and the top's detailed route and ECO took
# its global route's +7.7 ps to a few ps below zero (runs/19). What misses
# setup here is mended by swapping the logic cells on the failing paths to
# their SLVT twins. The flavours of a cell share one footprint and one set
# of pin shapes, so every wire stays as routed, and the swap runs in a
# session of its own, outside any incremental global route. Flip-flops,
# clock gates and the clock tree keep their cells. A swap that makes hold
# worse than the stage found it, or than the hold margin, is taken back.
source [file dirname [info script]]/common.tcl
source $flow_dir/$level.tcl

load_design {ss ff} $build_dir/5_eco.odb
set ::clock_tree_built 1
set ::flow_repair 1
# The ECO's extraction of the database it wrote, one RC set for every corner
read_spef $build_dir/5_eco.spef
# The SDC after the parasitics, as signoff reads them (eco.tcl)
read_constraints

set report $report_dir/eco_vt.rpt
set setup_margin 5.0
set hold_margin 10.0
set rounds 8
set block [ord::get_db_block]
set db [ord::get_db]

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
# Hold may not end below where the stage found it, nor below the margin
set hold_floor [expr {min($hold_before, $hold_margin)}]
set file [open $report w]
puts $file [format "before: setup %.1f ps, hold %.1f ps (SS and FF, scan enable free)" $setup_before $hold_before]

# The SLVT twin of a logic cell, or "" where there is none
proc slvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt]} {
    return ""
  }
  foreach pattern {ICG* DFF* SDF* DHL* DLL* ASYNC*} {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set twin [$::db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Cells on the data path of a timing path, clock network aside
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    # clock tree cells carry clock nets
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

set swapped {}
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set changes 0
  set round_swaps {}
  foreach path $paths {
    foreach inst [path_insts $path] {
      set twin [slvt_twin $inst]
      if {$twin eq ""} {
        continue
      }
      set old [[$inst getMaster] getName]
      $inst swapMaster $twin
      lappend round_swaps [list $inst $old]
      incr changes
    }
  }
  # Hold: swaps on the paths of new hold misses go back
  set reverted 0
  if {[worst_slack -min] < $hold_floor} {
    set back {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 10000 -endpoint_path_count 1] {
      foreach inst [path_insts $path] {
        if {$inst ni $back} {
          lappend back $inst
        }
      }
    }
    set kept {}
    foreach swap $round_swaps {
      lassign $swap inst old
      if {$inst in $back} {
        $inst swapMaster [$::db findMaster $old]
        incr reverted
      } else {
        lappend kept $swap
      }
    }
    set round_swaps $kept
  }
  lappend swapped {*}$round_swaps
  puts $file [format "round %d: %d failing paths, %d cells to SLVT, %d taken back for hold; setup %.1f ps, hold %.1f ps" \
    $round [llength $paths] $changes $reverted [worst_slack -max] [worst_slack -min]]
  if {$changes == $reverted} {
    break
  }
}

# Hold by threshold voltage: the ECO judges hold against the port budgets'
# reference register as it chose it before its clock balance and new route,
# and read on this database the reference moves (the top of runs/24 read
# hold +4.0 ps in the ECO and -4.7 ps here, at FF on tag_data inputs). The
# logic cells on paths under the hold margin go one flavour slower (SLVT to
# LVT, LVT to RVT), which keeps every wire, and a swap whose cells then
# carry a path under the setup margin goes back.
proc slower_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base vt]} {
    return ""
  }
  foreach pattern {ICG* DFF* SDF* DHL* DLL* ASYNC*} {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set twin [$::db findMaster ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

set slowed {}
set setup_floor [expr {min([worst_slack -max], $setup_margin)}]
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set round_swaps {}
  foreach path $paths {
    foreach inst [path_insts $path] {
      set twin [slower_twin $inst]
      if {$twin eq "" || [lsearch -index 0 $round_swaps $inst] >= 0} {
        continue
      }
      set old [[$inst getMaster] getName]
      $inst swapMaster $twin
      lappend round_swaps [list $inst $old]
    }
  }
  set changes [llength $round_swaps]

  # setup: swaps on the paths of new setup misses go back
  set reverted 0
  if {[worst_slack -max] < $setup_floor} {
    set back {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 10000 -endpoint_path_count 1] {
      foreach inst [path_insts $path] {
        if {$inst ni $back} {
          lappend back $inst
        }
      }
    }
    set kept {}
    foreach swap $round_swaps {
      lassign $swap inst old
      if {$inst in $back} {
        $inst swapMaster [$::db findMaster $old]
        incr reverted
      } else {
        lappend kept $swap
      }
    }
    set round_swaps $kept
  }
  lappend slowed {*}$round_swaps
  puts $file [format "hold round %d: %d paths under the margin, %d cells one flavour slower, %d taken back for setup; setup %.1f ps, hold %.1f ps" \
    $round [llength $paths] $changes $reverted [worst_slack -max] [worst_slack -min]]
  if {$changes == $reverted} {
    break
  }
}

# Slew by threshold voltage: the ECO judges slew on its extraction before
# its own route, and that route can make a net slower. On the top of
# runs/25 the readback select net11552 (a BUFx5 beside the config bridge,
# driving 38 AO22 inputs of the nonce readback) read 320.2 ps at its far
# loads at SS after the ECO's route, in signoff (322.1 ps at FF) and here
# alike, against the cells' 320 ps limit. A net with a load pin over the
# limit less slew_margin, at either corner, gets its driver's SLVT twin,
# which keeps every wire; a swap that puts a path under the hold floor goes
# back, and a pin still over the limit is named in the report.
set slew_limit 320.0
set slew_margin 10.0
proc slew_over {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      lappend pins [list $name $slew]
    }
  }
  return $pins
}
set slew_swaps {}
set slew_left {}
foreach entry [slew_over [expr {$slew_limit - $slew_margin}]] {
  lassign $entry name slew
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    lappend slew_left "$name $slew ps (a port)"
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    lappend slew_left "$name $slew ps (driven by a port or a slice)"
    continue
  }
  if {[lsearch -index 0 $slew_swaps $driver] >= 0} {
    continue
  }
  set twin [slvt_twin $driver]
  if {$twin eq ""} {
    lappend slew_left "$name $slew ps ([$driver getName] [[$driver getMaster] getName] has no faster twin)"
    continue
  }
  lappend slew_swaps [list $driver [[$driver getMaster] getName]]
  $driver swapMaster $twin
}
set_max_transition $slew_limit [current_design]
set slew_reverted 0
if {[llength $slew_swaps] > 0 && [worst_slack -min] < $hold_floor} {
  set back {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 10000 -endpoint_path_count 1] {
    foreach inst [path_insts $path] {
      if {$inst ni $back} {
        lappend back $inst
      }
    }
  }
  set kept {}
  foreach swap $slew_swaps {
    lassign $swap inst old
    if {$inst in $back} {
      $inst swapMaster [$::db findMaster $old]
      incr slew_reverted
    } else {
      lappend kept $swap
    }
  }
  set slew_swaps $kept
}
set slew_after [slew_over $slew_limit]
set_max_transition $slew_limit [current_design]
puts $file [format "slew: %d drivers to SLVT for load pins over %.0f ps, %d taken back for hold; %d pins over %.0f ps after; setup %.1f ps, hold %.1f ps" \
  [expr {[llength $slew_swaps] + $slew_reverted}] [expr {$slew_limit - $slew_margin}] $slew_reverted \
  [llength $slew_after] $slew_limit [worst_slack -max] [worst_slack -min]]
foreach entry $slew_after {
  puts $file "  over the limit: [lindex $entry 0] [lindex $entry 1] ps"
}
foreach item $slew_left {
  puts $file "  not swapped: $item"
}
lappend swapped {*}$slew_swaps

puts $file [format "after: setup %.1f ps, hold %.1f ps; %d cells swapped to SLVT, %d cells one flavour slower for hold" \
  [worst_slack -max] [worst_slack -min] [llength $swapped] [llength $slowed]]
foreach swap $swapped {
  lassign $swap inst old
  puts $file "  [$inst getName] $old -> [[$inst getMaster] getName]"
}
foreach swap $slowed {
  lassign $swap inst old
  puts $file "  [$inst getName] $old -> [[$inst getMaster] getName] (hold)"
}
close $file
puts "ECO: [llength $swapped] cells swapped to SLVT, [llength $slowed] slower for hold, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
write_db $build_dir/5_vt.odb

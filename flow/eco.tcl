# ECO on the routed database: timing on extracted parasitics, then hold
# and setup repair of what misses, rerouting only the nets that changed
source [file dirname [info script]]/common.tcl
source $flow_dir/$level.tcl
source $flow_dir/extraction.tcl
# Settings of a level's ECO alone, where the level has them (the top's
# clock balance and slew buffer places), so that they key the ECO stage
# and no stage before it
if {[file exists $flow_dir/eco_$level.tcl]} {
  source $flow_dir/eco_$level.tcl
}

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
set_dont_use_cells
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The extraction goes through a SPEF, as in signoff. Timed straight from
# the extractor, the slice read +45 ps where signoff read -104 ps on the
# same layout (runs/15): the nets' coupling capacitance, two thirds of the
# total, only counts once written and read back.
# A net named like a cell (the scan enable trees name each buffer's net
# after it) loses its parasitics in the SPEF reader (STA-1652), so such nets
# are renamed first, as the finishing stage does
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "ECO: $renamed nets renamed apart from their cells"
extract_to_spef $build_dir/5_route.spef
# The SDC after the parasitics: its port budgets count from the register
# whose clock arrives at the mean (at_mean_arrival), chosen when the SDC is
# read. Read before the parasitics, it chose a register of the top that
# arrives 17 ps later at FF than the one that signoff chooses, which reads
# the parasitics first: the top's ECO and finishing stage read hold +4.5 ps
# where signoff read -12.6 ps at FF, on 513 input paths (runs/18).
read_constraints
tee -file $report_dir/eco_slack.rpt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/eco_slack.rpt {report_worst_slack -min -digits 1}
tee -append -file $report_dir/eco_slack.rpt {report_tns -digits 1}

# The ECO's new route moves hold by a few ps either way: with 5 ps the
# slice came out at -0.35 fs at FF on one input (runs/17)
set hold_margin 10.0
# Slew on the extraction: a net over a pin's limit gets a BUFx4 beside its
# driver, which then drives the net's loads. Routed slews came out up to
# 20% above the estimate that repair before routing used (runs/17: hold
# delay cells before SRAM inputs, long scan and logic nets, 321 to 331 ps
# against 320).
proc slew_violator_nets {} {
  set file $::report_dir/eco_slew.rpt
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      # The report prints names as they are: a bus pin of a block, such as
      # a slice's g_slice[7].u_slice/cfg_wdata[24], is found only by that
      # name, and with its brackets escaped it matched nothing, so every
      # slice input pin over the limit was passed over without a word
      # (466 ps at SS on that pin in runs/21 and runs/22). An instance
      # whose name holds brackets is found either way.
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {$pin eq ""} {
        # A port: an output port's net for a level that sets
        # eco_slew_ports, else named in the log and left
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL"} {
          error "ECO: slew violator $name is neither a pin nor a port"
        }
        if {![info exists ::eco_slew_ports] || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
          puts "ECO: port $name over its slew limit, left as it is"
          continue
        }
        set net [[$bterm getNet] getName]
        if {$net ni $nets} {
          lappend nets $net
        }
        continue
      }
      set net [get_full_name [get_nets -of_objects $pin]]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}
# The ECO's extraction reads routed slews up to 27% below signoff's (a hold
# delay cell: 259.8 ps here, 330.6 ps in signoff after the ECO's route), so
# nets are judged against three quarters of the 320 ps limit
set eco_slew_limit_ps 240
set_max_transition $eco_slew_limit_ps [current_design]
set slew_nets [slew_violator_nets]
# Delay cells that drive an SRAM input read 30 to 45% slower in signoff
# than here (hold9286: 352 ps in signoff after the ECO's route, runs/17), so
# each of their nets gets the buffer whatever it reads here
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$net getName] ni $slew_nets} {
      lappend slew_nets [$net getName]
      break
    }
  }
}
puts "ECO: [llength $slew_nets] nets over their slew limit"
if {[worst_slack -min] >= $hold_margin && [llength $slew_nets] == 0 && ![info exists clock_balance_window]} {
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

# Guides: the global router follows the changes from here on, and gives new
# guides only to the nets that they touch; every other net keeps the guide
# that it was routed on. A fresh global route of the whole design moved
# untouched nets: the net of s1_beat[0] went from 15.3 to 22.3 fF of wire
# and from 225 to 331 ps of slew at SS, past the 320 ps limit (runs/18),
# and setup moved by -27 to +8 ps from one ECO to the next (runs/17).
# The adjustments are those of the global route stage.
set route_adjustments {M2 0.6 M3 0.5 M4 0.15 M5 0.15 M6 0.15}
if {$top eq "chondrite_osi"} {
  lappend route_adjustments M7 0.15
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The top's register groups balanced on the routed clock (clock_balance.tcl)
if {[info exists clock_balance_window]} {
  source $flow_dir/clock_balance.tcl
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
    # An endpoint is a cell's input pin or an output port of the level (the
    # top's tag_ready ports)
    set pin [get_pins -quiet $pin_name]
    set bterm NULL
    if {$pin eq ""} {
      set bterm [$block findBTerm $pin_name]
      if {$bterm eq "NULL"} {
        error "ECO: hold endpoint $pin_name is neither a pin nor a port"
      }
    }
    set miss [expr {$hold_margin - $slack}]
    # The cell adds about its SS delay to setup: a buffer for the smallest
    # misses, since an HB1xp67 (62 ps at SS) in front of the inputs' first
    # flops took setup to -42.1 ps (runs/17). Each needs that much setup
    # slack and half as much again, as the new route moves it.
    if {$miss <= 8} {
      lassign {BUFx2_ASAP7_75t_L 35} cell needed
    } elseif {$miss <= 15} {
      lassign {HB1xp67_ASAP7_75t_L 95} cell needed
    } elseif {$miss <= 28} {
      lassign {HB2xp67_ASAP7_75t_L 115} cell needed
    } else {
      lassign {HB4xp67_ASAP7_75t_L 135} cell needed
    }
    if {$bterm ne "NULL"} {
      set port [get_ports $pin_name]
      set setup INF
      foreach path [find_timing_paths -path_delay max -to $port] {
        set setup [get_property $path slack]
      }
    } else {
      set setup [get_property $pin slack_max]
    }
    if {$setup ne "INF" && $setup < $needed} {
      puts "ECO: no delay cell for $pin_name, hold $slack ps, setup $setup ps"
      continue
    }
    if {$bterm ne "NULL"} {
      # A port takes the cell on its whole net, which must have no other load
      set net [$bterm getNet]
      set others 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr others
        }
      }
      if {$others > 0} {
        puts "ECO: no delay cell for port $pin_name, hold $slack ps: its net has $others other loads"
        continue
      }
      set name eco_hold_[incr inserted]
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_net
      continue
    }
    set name eco_hold_[incr inserted]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
  }
}
puts "ECO: $inserted delay cells for hold"
set dbu [$block getDbUnitsPerMicron]
# A pin's place in database units: its shapes' centre, or its cell's origin
# (a slice's pins lie far from its origin)
proc eco_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
# A net's route as a path of points in um: the global router's guides that
# it was routed on, joined where two touch on one layer or on adjacent ones,
# searched by centre distance from the guide nearest the driver to the one
# nearest the load, through the middle of each overlap between guides
proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}
proc guide_path {net from to} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getRoutingLevel]]
  }
  set count [llength $boxes]
  if {$count == 0} {
    return {}
  }
  lassign $from fx fy
  lassign $to tx ty
  set first 0
  set last 0
  for {set k 0} {$k < $count} {incr k} {
    if {[box_distance [lindex $boxes $k] $fx $fy] < [box_distance [lindex $boxes $first] $fx $fy]} {
      set first $k
    }
    if {[box_distance [lindex $boxes $k] $tx $ty] < [box_distance [lindex $boxes $last] $tx $ty]} {
      set last $k
    }
  }
  set centres {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set distance [lrepeat $count 1e18]
  set previous [lrepeat $count -1]
  set done [lrepeat $count 0]
  lset distance $first 0.0
  for {set round 0} {$round < $count} {incr round} {
    set best -1
    for {set k 0} {$k < $count} {incr k} {
      if {![lindex $done $k] && ($best < 0 || [lindex $distance $k] < [lindex $distance $best])} {
        set best $k
      }
    }
    if {$best < 0 || [lindex $distance $best] >= 1e18 || $best == $last} {
      break
    }
    lset done $best 1
    lassign [lindex $boxes $best] ax0 ay0 ax1 ay1 alevel
    lassign [lindex $centres $best] acx acy
    for {set k 0} {$k < $count} {incr k} {
      if {[lindex $done $k]} {
        continue
      }
      lassign [lindex $boxes $k] bx0 by0 bx1 by1 blevel
      if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1 || abs($alevel - $blevel) > 1} {
        continue
      }
      lassign [lindex $centres $k] bcx bcy
      set through [expr {[lindex $distance $best] + abs($acx - $bcx) + abs($acy - $bcy)}]
      if {$through < [lindex $distance $k]} {
        lset distance $k $through
        lset previous $k $best
      }
    }
  }
  if {[lindex $distance $last] >= 1e18} {
    return {}
  }
  set chain [list $last]
  while {[lindex $chain 0] != $first} {
    set chain [linsert $chain 0 [lindex $previous [lindex $chain 0]]]
  }
  set dbu $::dbu
  set points [list [list [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}]]]
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    lassign [lindex $boxes $a] ax0 ay0 ax1 ay1
    lassign [lindex $boxes $b] bx0 by0 bx1 by1
    lappend points [list [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2.0 / $dbu}] \
      [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2.0 / $dbu}]]
  }
  lappend points [list [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]]
  return $points
}
proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {$length + hypot($bx - $ax, $by - $ay)}]
  }
  return $length
}
proc point_on_path {points at} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set step [expr {hypot($bx - $ax, $by - $ay)}]
    if {$at <= $step && $step > 0} {
      return [list [expr {$ax + ($bx - $ax) * $at / $step}] [expr {$ay + ($by - $ay) * $at / $step}]]
    }
    set at [expr {$at - $step}]
  }
  return [lindex $points end]
}
# Macro outlines, with the slices' halo, in um: no cell stands there
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
      return 1
    }
  }
  return 0
}
# Rows, for a level that sets eco_slew_row_reach: each row's span in um,
# indexed by the row's height band. The top's route up slice 0's east
# channel ran within 1 um of the slice's outline over its whole length, so
# the outline test pushed the buffer along the route to the channel's end,
# and the next buffer in the chain drove 183 um (358.9 ps of slew at SS in
# signoff, runs/20). Such a point now snaps across to the nearest row within
# eco_slew_row_reach.
set row_spans {}
set row_height_dbu [expr {round($row_height * $dbu)}]
if {[info exists eco_slew_row_reach]} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set key [expr {[$box yMin] / $row_height_dbu}]
    dict lappend row_spans $key [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
# The nearest point within reach of (x, y) that lies in a row, 1 um inside
# its ends, or an empty list
proc row_point_near {x y reach} {
  set best {}
  set best_distance 1e18
  set band_um [expr {$::row_height_dbu / double($::dbu)}]
  set low [expr {int(floor(($y - $reach) / $band_um))}]
  set high [expr {int(ceil(($y + $reach) / $band_um))}]
  for {set key $low} {$key <= $high} {incr key} {
    if {![dict exists $::row_spans $key]} {
      continue
    }
    foreach span [dict get $::row_spans $key] {
      lassign $span x0 x1 y0 y1
      if {$x1 - $x0 < 2.0} {
        continue
      }
      set px [expr {min(max($x, $x0 + 1.0), $x1 - 1.0)}]
      set py [expr {($y0 + $y1) / 2.0}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance && ![in_macro $px $py]} {
        set best [list $px $py]
        set best_distance $distance
      }
    }
  }
  if {$best_distance > $reach} {
    return {}
  }
  return $best
}
# The place nearest a point along the path where a cell can stand: with
# rows, the nearest row point within reach of the path; else the nearest
# path point outside the macros' outlines
proc placeable_on_path {points at} {
  set length [path_length $points]
  set rows [expr {[dict size $::row_spans] > 0}]
  for {set step 0.0} {$step <= $length} {set step [expr {$step + 1.0}]} {
    foreach along [list [expr {$at - $step}] [expr {$at + $step}]] {
      if {$along >= 0 && $along <= $length} {
        set point [point_on_path $points $along]
        if {$rows} {
          set near [row_point_near {*}$point $::eco_slew_row_reach]
          if {[llength $near] > 0} {
            return $near
          }
        } elseif {![in_macro {*}$point]} {
          return $point
        }
      }
    }
  }
  return [point_on_path $points $at]
}

# Buffers along each net's route. The ECO of runs/19 put one buffer at each
# net's straight-line middle; on slice 1's configuration nets, which run
# from the west column round slice 0 through the south band (about 280 um),
# that middle lay over slice 0, and legalization put the buffer in slice
# 1's channel at the wire's far end, which left 990.6 ps of slew at SS in
# signoff. A net with one load now gets a buffer every eco_slew_span of its
# route, at least one, each at the nearest place along the route where a
# cell can stand, and so does each load of a net with several that lies
# further than eco_slew_span along the route from the driver. A net with
# several loads, none of them that far, gets one buffer, halfway from its
# driver to its loads' centre, as before.
set eco_slew_span 110.0
set slew_buffers 0
set slew_nets_buffered 0
foreach net_name $slew_nets {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set db_net [sta::sta_to_db_net $net]
  if {[llength $driver] == 1 && [llength $loads] == 0 && [llength [$db_net getBTerms]] == 1} {
    # An output port's net: a chain of buffers along its route, placed from
    # the port back to the driver, each taking the whole net that the port
    # hangs on, so that the port keeps its net
    set bterm [lindex [$db_net getBTerms] 0]
    set box [$bterm getBBox]
    lassign [eco_pin_xy $driver] x y
    set path [guide_path $db_net [list $x $y] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[llength $path] == 0} {
      puts "ECO: port net $net_name has no route guide, left as it is"
      continue
    }
    incr slew_nets_buffered
    set length [path_length $path]
    set count [expr {max(1, int(ceil($length / $eco_slew_span - 1e-9)) - 1)}]
    set places {}
    for {set k 1} {$k <= $count} {incr k} {
      lappend places [placeable_on_path $path [expr {$length * $k / ($count + 1)}]]
    }
    set target $db_net
    foreach place [lreverse $places] {
      set name eco_slew_[incr slew_buffers]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$target getName]] -location $place \
        -buffer_name $name -net_name ${name}_net
      # the new buffer drives the port's net; its input net is the next target
      set target NULL
      foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set target [[[$iterm getInst] findITerm A] getNet]
        }
      }
      if {$target eq "NULL"} {
        error "ECO: no buffer found on port [$bterm getName] after inserting $name"
      }
      set db_net $target
    }
    puts [format "ECO: net %s to port %s, %.1f um along its route, %d buffers" $net_name \
      [$bterm getName] $length $count]
    continue
  }
  if {[llength $driver] != 1 || [llength $loads] == 0} {
    puts "ECO: net $net_name has no single driver pin, left as it is"
    continue
  }
  # Only nets of a few pins, whose drivers are weak: on a net of 74 pins a
  # BUFx4 was weaker than the driver it relieved (runs/17)
  if {[llength $loads] > 8} {
    puts "ECO: net $net_name has [llength $loads] loads, left to its driver"
    continue
  }
  incr slew_nets_buffered
  lassign [eco_pin_xy $driver] x y
  # Each load's route from the driver, read before any buffer goes in
  set routes {}
  set db_net [sta::sta_to_db_net $net]
  foreach load $loads {
    set path [guide_path $db_net [list $x $y] [eco_pin_xy $load]]
    if {[llength $path] > 0 && ([llength $loads] == 1 || [path_length $path] > $eco_slew_span)} {
      lappend routes $load $path
    }
  }
  if {[llength $routes] > 0} {
    # A chain of buffers for each load that lies further along the route
    # than eco_slew_span (or for the one load), the others left on the driver
    foreach {load path} $routes {
      set length [path_length $path]
      set count [expr {max(1, int(ceil($length / $eco_slew_span - 1e-9)) - 1)}]
      set places {}
      for {set k 1} {$k <= $count} {incr k} {
        lappend places [placeable_on_path $path [expr {$length * $k / ($count + 1)}]]
      }
      # from the load back to the driver, each buffer driving the next
      set targets [list $load]
      foreach place [lreverse $places] {
        set name eco_slew_[incr slew_buffers]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $targets -location $place \
          -buffer_name $name -net_name ${name}_net
        # the buffer's name takes a number on, so it is found by its load
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $targets 0]] -filter "direction==output"]]
        set targets [get_pins [get_full_name $buffer]/A]
      }
      puts [format "ECO: net %s to %s, %.1f um along its route, %d buffers" $net_name \
        [get_full_name $load] $length $count]
    }
    continue
  }
  # The buffer stands halfway from the driver to its loads' centre, so that
  # each half of a long wire carries a quarter of its RC. Beside the driver
  # it left the whole wire behind it: on the top a BUFx4 there drove 45 fF
  # and 7.3 kOhm to one load at 685 ps of slew, and another made a 51 fF net
  # into slice 1 that flat timing failed by 69.5 ps (runs/18).
  set load_x 0.0
  set load_y 0.0
  foreach load $loads {
    lassign [eco_pin_xy $load] lx ly
    set load_x [expr {$load_x + $lx}]
    set load_y [expr {$load_y + $ly}]
  }
  set load_x [expr {$load_x / [llength $loads]}]
  set load_y [expr {$load_y / [llength $loads]}]
  set name eco_slew_[incr slew_buffers]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
}
puts "ECO: $slew_buffers buffers for slew on $slew_nets_buffered nets"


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

global_route -end_incremental -congestion_iterations 50
elapsed "incremental global route"

# The router crashed on the routed slice when only the touched nets were
# taken up again, with guides that missed some of their pins. Every signal
# wire is taken up instead and routed again on its guide, which costs one
# detailed route.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
write_db $build_dir/5_eco.odb

# Slack after the ECO
extract_to_spef $build_dir/5_eco.spef
tee -append -file $report_dir/eco_slack.rpt {puts "after the ECO"}
tee -append -file $report_dir/eco_slack.rpt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/eco_slack.rpt {report_worst_slack -min -digits 1}
tee -append -file $report_dir/eco_slack.rpt {report_tns -digits 1}

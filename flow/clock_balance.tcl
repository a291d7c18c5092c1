# Clock balance on the routed top, sourced by the ECO (eco.tcl) inside its
# incremental global route, ahead of hold repair.
#
# The tree stage sets each register group's delay line on placement's
# parasitics. Once routed, the groups' mean arrivals at SS moved by -13 to
# +45 ps from what the tree stage read (runs/21): slice 7's ingress group
# came 4 ps earlier and slice 2's clock-gate groups g87 and g78 up to 45 ps
# later, and the top's registers spread from 372.4 to 474.9 ps, wider than
# the slices' own flops (399.6 to 471.8 ps), so that the skew across the
# hierarchy read 102.5 ps at SS against 100 ps (runs/20).
#
# The columns come first where clock_balance_columns is set (below): the
# slice pins themselves spread by 30 ps once routed.
#
# Then every group whose registers arrive outside a window after the slice
# pins' mean routed arrival (clock_balance_window, in ps at SS) gets fine
# delay cells added to its line, or taken from it, as far as setup slack
# allows: a group moved later needs the moved delay and clock_balance_guard
# of setup slack on every path that its registers launch, and a group moved
# earlier the same on every path that they capture. Hold is repaired after
# this by the ECO's delay cells.
#
# Level variables: clock_balance_window {low high}, clock_balance_guard,
# clock_balance_columns,
# clock_delay_cells and clock_delay_estimates (clock_trunk.tcl), clock_pin.

set balance_fine_cell [lindex $clock_delay_cells 1]
set balance_fine_estimate [lindex $clock_delay_estimates 1]
lassign $clock_balance_window balance_low balance_high
set balance_report $report_dir/clock_balance.rpt
set dbu [$block getDbUnitsPerMicron]

# Timing pins of the registers' clock, data and output pins, and of the
# slice clock pins, by database pin
set balance_pins {}
foreach pattern [list */CLK */D */SI */SE */Q */QN */$clock_pin] {
  foreach pin [get_pins -quiet -hierarchical $pattern] {
    dict set balance_pins [sta::sta_to_db_pin $pin] $pin
  }
}
proc balance_pin {iterm} {
  if {![dict exists $::balance_pins $iterm]} {
    error "clock balance: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [dict get $::balance_pins $iterm]
}
# A line cell's input pin for timing (line cells' names have no brackets)
proc balance_line_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Registers below a group's feed net, through buffers and clock gates
proc group_registers {feed} {
  set registers {}
  set pending [list $feed]
  set seen [dict create [$feed getName] 1]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        lappend registers $inst
        continue
      }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
  return $registers
}

# Latest (SS) clock arrivals of a group's registers: min, max and mean
proc group_arrivals {registers} {
  set values {}
  foreach inst $registers {
    lappend values [sta::pin_property [balance_pin [$inst findITerm CLK]] arrival_max_rise]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# Worst setup slack of the paths that a group's registers launch (outputs)
# or capture (data, scan and enable inputs)
proc group_setup_slack {registers side} {
  set worst 1e9
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$side eq "launch" ? $name ni {Q QN} : $name ni {D SI SE}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [balance_pin $iterm] slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The delay line's cells of a group
proc line_cells {key} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[regexp "^clk_dly_${key}_(\[0-9\]+)\$" [$inst getName]] || [string match clk_bal_${key}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Fine cells' delay at SS as routed, from the lines' own fine cells
set balance_delays {}
foreach inst [$block getInsts] {
  if {[string match clk_dly_* [$inst getName]] && [[$inst getMaster] getName] eq $balance_fine_cell} {
    set in [get_pins [$inst getName]/A]
    set out [get_pins [$inst getName]/Y]
    lappend balance_delays [expr {[sta::pin_property $out arrival_max_rise] - [sta::pin_property $in arrival_max_rise]}]
  }
}
if {[llength $balance_delays] > 0} {
  set balance_fine_ps [expr {[tcl::mathop::+ {*}$balance_delays] / [llength $balance_delays]}]
} else {
  set balance_fine_ps $balance_fine_estimate
}

set balance_added 0
set balance_removed 0
set balance_short 0

# Register groups by their feed nets
set balance_groups {}
foreach net [$block getNets] {
  if {[regexp {^clk_feed_(.+)$} [$net getName] -> key]} {
    set registers [group_registers $net]
    if {[llength $registers] > 0} {
      dict set balance_groups $key $registers
    }
  }
}

# Columns. Routed, the slice pins came 237.5 to 267.6 ps at SS (runs/20),
# where the tree stage read 234.9 to 236.3 ps on placement's parasitics:
# the H-tree's west half and the climbs up the channels route slower than
# estimated. With clock_balance_columns set, each column (its slice pin, its
# band and north spines and every group fed from them) takes fine cells at
# its foot, ahead of its band buffer and its climb, so that the eight pins
# span the least that whole cells allow. A column moved later needs the
# moved delay and clock_balance_guard of setup slack on every path that its
# registers and its slice launch.
set column_report {}
if {[info exists clock_balance_columns] && $clock_balance_columns} {
  set columns {}
  for {set k 0} {[$block findInst clk_s${k}_pin] ne "NULL"} {incr k} {
    set slice ""
    foreach iterm [[[[$block findInst clk_s${k}_pin] findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set slice [$iterm getInst]
      }
    }
    if {$slice eq ""} {
      error "clock balance: clk_s${k}_pin drives no slice"
    }
    set foot [[[$block findInst clk_s${k}_band] findITerm A] getNet]
    set climb [[$block findInst clk_s${k}_climb_0] findITerm A]
    if {[$climb getNet] ne $foot} {
      error "clock balance: column $k's band buffer and climb have different feeds"
    }
    set arrival [sta::pin_property [balance_pin [$slice findITerm $clock_pin]] arrival_max_rise]
    dict set columns $k [list $slice $arrival]
  }
  # the smallest span that whole fine cells allow, and the fewest cells
  set latest [tcl::mathfunc::max {*}[lmap {k v} $columns {lindex $v 1}]]
  set best {}
  set best_span 1e9
  set best_cells 0
  dict for {j v} $columns {
    for {set m 0} {$m <= 3} {incr m} {
      set low [expr {[lindex $v 1] + $m * $balance_fine_ps}]
      if {$low > $latest + 1e-6} {
        continue
      }
      set counts {}
      set top -1e9
      set cells 0
      dict for {k w} $columns {
        set n [expr {max(0, int(ceil(($low - [lindex $w 1]) / $balance_fine_ps - 1e-6)))}]
        dict set counts $k $n
        set top [expr {max($top, [lindex $w 1] + $n * $balance_fine_ps)}]
        incr cells $n
      }
      set span [expr {$top - $low}]
      if {$span < $best_span - 0.5 || (abs($span - $best_span) <= 0.5 && $cells < $best_cells)} {
        set best $counts
        set best_span $span
        set best_cells $cells
      }
    }
  }
  dict for {k n} $best {
    lassign [dict get $columns $k] slice arrival
    set line [format "column %d: slice pin %.1f ps" $k $arrival]
    if {$n == 0} {
      lappend column_report $line
      continue
    }
    # launch slack of the column's registers and its slice's outputs
    set registers {}
    dict for {key members} $balance_groups {
      if {[regexp {^[swn]([0-9]+)[rg]} $key -> column] && $column == $k} {
        lappend registers {*}$members
      }
    }
    set slack [group_setup_slack $registers launch]
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$slice getName]]] -filter "direction==output"] {
      set value [get_property $pin slack_max]
      if {$value ne "INF" && $value < $slack} {
        set slack $value
      }
    }
    set allowed [expr {int(floor(($slack - $clock_balance_guard) / $balance_fine_ps))}]
    set count [expr {max(0, min($n, $allowed))}]
    set loads [list [[$block findInst clk_s${k}_band] findITerm A] [[$block findInst clk_s${k}_climb_0] findITerm A]]
    lassign [[$block findInst clk_s${k}_band] getLocation] x y
    for {set c 0} {$c < $count} {incr c} {
      set name clk_bal_col${k}_[incr balance_added]
      insert_buffer -buffer_cell $balance_fine_cell -load_pins [lmap iterm $loads {balance_line_pin $iterm}] \
        -location [list [expr {$x / double($dbu) - 1.0 * ($c + 1)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      set new ""
      foreach iterm [[[lindex $loads 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set new [$iterm getInst]
        }
      }
      if {$new eq "" || ![string match clk_bal_* [$new getName]]} {
        error "clock balance: no new cell at column $k's foot"
      }
      set loads [list [$new findITerm A]]
    }
    if {$count < $n} {
      incr balance_short
    }
    lappend column_report [format "%s, wants %d fine cells, launch setup %.1f ps allows %d: added %d" \
      $line $n $slack $allowed $count]
  }
}

# Slice pins' mean arrival
set slice_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_arrivals [sta::pin_property [balance_pin [$inst findITerm $clock_pin]] arrival_max_rise]
  }
}
set slice_mean [expr {[tcl::mathop::+ {*}$slice_arrivals] / [llength $slice_arrivals]}]
set window_low [expr {$slice_mean + $balance_low}]
set window_high [expr {$slice_mean + $balance_high}]

set report [open $balance_report w]
puts $report [format "Clock balance at SS: slice pins %.1f to %.1f ps, mean %.1f ps" \
  [tcl::mathfunc::min {*}$slice_arrivals] [tcl::mathfunc::max {*}$slice_arrivals] $slice_mean]
puts $report [format "window %.1f to %.1f ps (%+.1f to %+.1f ps), fine cell %s %.1f ps from %d cells, guard %.1f ps" \
  $window_low $window_high $balance_low $balance_high $balance_fine_cell $balance_fine_ps \
  [llength $balance_delays] $clock_balance_guard]
foreach line $column_report {
  puts $report $line
}
puts $report ""
puts $report [format "%-8s %5s %8s %8s %8s  %s" group regs min max mean action]


foreach key [lsort [dict keys $balance_groups]] {
  set registers [dict get $balance_groups $key]
  lassign [group_arrivals $registers] low high mean
  set action "in the window"
  if {$low < $window_low} {
    set wanted [expr {int(ceil(($window_low - $low) / $balance_fine_ps))}]
    # not past the window's top
    set room [expr {int(floor(($window_high - $high) / $balance_fine_ps))}]
    set slack [group_setup_slack $registers launch]
    set allowed [expr {int(floor(($slack - $clock_balance_guard) / $balance_fine_ps))}]
    set count [expr {max(0, min($wanted, $room, $allowed))}]
    if {$count > 0} {
      # ahead of the line's last cell, which drives the feed net
      set last ""
      foreach iterm [[$block findNet clk_feed_$key] getITerms] {
        if {[$iterm isOutputSignal]} {
          set last [$iterm getInst]
        }
      }
      lassign [$last getLocation] x y
      # each new cell goes ahead of the one before it (the cell's name
      # takes a number on, so it is found as its load's driver)
      set load [$last findITerm A]
      for {set k 0} {$k < $count} {incr k} {
        set name clk_bal_${key}_[incr balance_added]
        insert_buffer -buffer_cell $balance_fine_cell -load_pins [balance_line_pin $load] \
          -location [list [expr {$x / double($dbu) - 1.0 * ($k + 1)}] [expr {$y / double($dbu)}]] \
          -buffer_name $name -net_name ${name}_net
        set new ""
        foreach iterm [[$load getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set new [$iterm getInst]
          }
        }
        if {$new eq "" || ![string match clk_bal_* [$new getName]]} {
          error "clock balance: no new cell ahead of [[$load getInst] getName]"
        }
        set load [$new findITerm A]
      }
    }
    set action [format "early: wants %d fine cells, window room %d, launch setup %.1f ps allows %d: added %d" \
      $wanted $room $slack $allowed $count]
    if {$count < $wanted} {
      incr balance_short
    }
  } elseif {$high > $window_high} {
    set wanted [expr {int(ceil(($high - $window_high) / $balance_fine_ps))}]
    set room [expr {int(floor(($low - $window_low) / $balance_fine_ps))}]
    set slack [group_setup_slack $registers capture]
    set allowed [expr {int(floor(($slack - $clock_balance_guard) / $balance_fine_ps))}]
    set fine {}
    foreach inst [line_cells $key] {
      if {[[$inst getMaster] getName] eq $balance_fine_cell} {
        lappend fine $inst
      }
    }
    set count [expr {max(0, min($wanted, $room, $allowed, [llength $fine]))}]
    foreach inst [lrange $fine 0 [expr {$count - 1}]] {
      # the cell's loads move to its input net
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
      set feed_net [expr {[string match clk_feed_* [$out getName]]}]
      odb::dbInst_destroy $inst
      if {$feed_net} {
        # the feed keeps its name: the line's input net goes instead
        foreach iterm [$in getITerms] {
          $iterm connect $out
        }
        odb::dbNet_destroy $in
      } else {
        foreach iterm $loads {
          $iterm connect $in
        }
        odb::dbNet_destroy $out
      }
      incr balance_removed
    }
    set action [format "late: wants %d fewer fine cells, window room %d, capture setup %.1f ps allows %d, line has %d: removed %d" \
      $wanted $room $slack $allowed [llength $fine] $count]
    if {$count < $wanted} {
      incr balance_short
    }
  }
  puts $report [format "%-8s %5d %8.1f %8.1f %8.1f  %s" $key [llength $registers] $low $high $mean $action]
}

# New nets are clock nets, routed on the clock layers
foreach net [$block getNets] {
  if {[string match clk_bal_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# Arrivals after the change (new nets without parasitics)
puts $report ""
puts $report "after the change, new nets without parasitics:"
set all_low 1e9
set all_high -1e9
foreach key [lsort [dict keys $balance_groups]] {
  lassign [group_arrivals [dict get $balance_groups $key]] low high mean
  set all_low [expr {min($all_low, $low)}]
  set all_high [expr {max($all_high, $high)}]
}
puts $report [format "top registers %.1f to %.1f ps; %d fine cells added, %d taken out, %d groups short of the window" \
  $all_low $all_high $balance_added $balance_removed $balance_short]
close $report
puts [exec cat $balance_report]

# The SDC again, so that the port budgets count from the register at the
# mean arrival of the balanced clock. Judged against the register chosen
# before the balance, the top's ECO read hold +4.0 ps where its routed
# result read -4.7 ps at FF on tag_data inputs (runs/24).
read_constraints

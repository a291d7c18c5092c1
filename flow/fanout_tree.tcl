# Buffer trees for the test controls, and buffers at the scan inputs

# Pin locations in database units, each as {x y iterm}
proc tree_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

proc tree_box {points} {
  lassign [lindex $points 0] x0 y0
  set x1 $x0
  set y1 $y0
  foreach point $points {
    lassign $point x y
    if {$x < $x0} {set x0 $x}
    if {$x > $x1} {set x1 $x}
    if {$y < $y0} {set y0 $y}
    if {$y > $y1} {set y1 $y}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc tree_span {points} {
  lassign [tree_box $points] x0 y0 x1 y1
  return [expr {max($x1 - $x0, $y1 - $y0)}]
}

# Recursive bisection along the longer side of the bounding box. A group over
# the fanout is cut at a multiple of the fanout, so that the groups come out
# full, and a group over the span is cut at the middle of its box.
proc tree_groups {points max_fanout max_span} {
  set groups {}
  set pending [list $points]
  while {[llength $pending] > 0} {
    set points [lindex $pending end]
    set pending [lreplace $pending end end]
    set count [llength $points]
    lassign [tree_box $points] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set span [expr {max($x1 - $x0, $y1 - $y0)}]
    if {$count <= $max_fanout && $span <= $max_span} {
      lappend groups $points
      continue
    }
    set sorted [lsort -integer -index $axis $points]
    if {$count > $max_fanout} {
      set parts [expr {($count + $max_fanout - 1) / $max_fanout}]
      set cut [expr {($parts + 1) / 2 * $max_fanout}]
    } else {
      set middle [expr {$axis == 0 ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
      set cut 0
      while {[lindex $sorted $cut $axis] <= $middle} {
        incr cut
      }
    }
    lappend pending [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
  }
  return $groups
}

# Nearest place in a row, a micron inside its ends. Rows are cut around the
# macros and left out of narrow channels, and a buffer put there would be
# legalized far from its place.
proc tree_clear {x y} {
  global tree_rows tree_row_base tree_row_height
  set margin [[ord::get_db_block] getDbUnitsPerMicron]
  set start [expr {($y - $tree_row_base) / $tree_row_height}]
  set best ""
  set reach [expr {max($start, [dict size $tree_rows] - $start) + 1}]
  for {set offset 0} {$offset <= $reach} {incr offset} {
    if {$best ne "" && ($offset - 1) * $tree_row_height > [lindex $best 0]} {
      break
    }
    foreach index [lsort -unique [list [expr {$start - $offset}] [expr {$start + $offset}]]] {
      if {![dict exists $tree_rows $index]} {
        continue
      }
      set row_y [expr {$tree_row_base + $index * $tree_row_height + $tree_row_height / 2}]
      foreach span [dict get $tree_rows $index] {
        lassign $span x0 x1
        set row_x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row_x $row_y]
        }
      }
    }
  }
  return [lrange $best 1 2]
}

proc tree_buffer {name master x y sinks} {
  set block [ord::get_db_block]
  lassign [tree_clear $x $y] x y
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "buffer tree: $name exists already"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setOrient R0
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

# Builds a buffer tree on a net by the location of its sinks. Every level
# groups the sinks into at most max_fanout pins within max_span um and puts a
# buffer at each group's centroid, and the buffers are the next level's
# sinks. The tree stops once the sinks fit one group together with the root
# driver. A port's net gets one buffer beside the pin, so the port drives only
# that buffer. masters gives the buffer of each level, the last one repeating.
# Returns a dict with levels, buffers, fanout and span.
proc buffer_tree {net max_fanout max_span masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($max_span * $dbu)}]
  if {![info exists ::tree_rows]} {
    set ::tree_rows {}
    set ::tree_row_base [[$block getCoreArea] yMin]
    set ::tree_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set index [expr {([$box yMin] - $::tree_row_base) / $::tree_row_height}]
      dict lappend ::tree_rows $index [list [$box xMin] [$box xMax]]
    }
  }
  set base [string trim [regsub -all {[^A-Za-z0-9_]+} [$net getName] _] _]

  # Sinks and root driver
  set sinks {}
  set root {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [tree_point $iterm] x y
      set root [list $x $y]
    } else {
      lappend sinks [tree_point $iterm]
    }
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port $bterm
    }
  }
  if {$port ne ""} {
    # The port buffer stands in the row nearest the pin
    lassign [$port getFirstPinLocation] found x y
    if {!$found} {
      error "buffer tree: port [$port getName] is not placed"
    }
    set root [tree_clear $x $y]
  }
  if {$root eq ""} {
    error "buffer tree: net [$net getName] has no driver"
  }
  set summary [dict create net [$net getName] sinks [llength $sinks] levels 0 buffers {} fanout 0 span 0.0]
  if {[llength $sinks] == 0 || ($port eq "" && [llength $sinks] <= $max_fanout
      && [tree_span [concat $sinks [list $root]]] <= $limit)} {
    return $summary
  }
  lassign $root root_x root_y

  # Levels, from the sinks up. A level in which no group takes more than one
  # pin moves every pin a span toward the root driver through a buffer, so
  # that far pins meet on the way in rather than on one long wire.
  set level 0
  while {[llength $sinks] > $max_fanout || [tree_span [concat $sinks [list $root]]] > $limit} {
    incr level
    if {$level > 100} {
      error "buffer tree: net [$net getName] does not close in 100 levels"
    }
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters]) - 1}]]]
    set groups [tree_groups $sinks $max_fanout $limit]
    set merged [expr {[llength $groups] < [llength $sinks]}]
    set next {}
    set index 0
    foreach group $groups {
      if {[llength $group] == 1 && $merged} {
        lappend next [lindex $group 0]
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {!$merged} {
        set distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
        set step [expr {min(1.0, double($limit) / max(1, $distance))}]
        lassign [tree_clear [expr {round($x + $step * ($root_x - $x))}] [expr {round($y + $step * ($root_y - $y))}]] near_x near_y
        # A pin off the rows (a slice pin in a channel) first gets a buffer
        # in the row nearest to it, where the step would cost a longer wire
        if {abs($near_x - $x) + abs($near_y - $y) > $limit} {
          lassign [tree_clear $x $y] row_x row_y
          if {abs($row_x - $x) + abs($row_y - $y) > $dbu} {
            set near_x $row_x
            set near_y $row_y
          }
        }
        set x $near_x
        set y $near_y
      }
      lappend next [tree_buffer ${base}_tree_${level}_$index $master $x $y $group]
      dict set summary fanout [expr {max([dict get $summary fanout], [llength $group])}]
      dict set summary span [expr {max([dict get $summary span], [tree_span $group] / double($dbu))}]
      incr index
    }
    dict lappend summary buffers $index
    set sinks $next
  }

  # Last level on the original net, behind the port buffer for a port
  if {$port ne ""} {
    incr level
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters]) - 1}]]]
    set buffer [tree_buffer ${base}_tree_${level}_0 $master $root_x $root_y $sinks]
    [lindex $buffer 2] connect $net
    dict lappend summary buffers 1
  } else {
    foreach sink $sinks {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
  }
  dict set summary fanout [expr {max([dict get $summary fanout], [llength $sinks])}]
  dict set summary span [expr {max([dict get $summary span], [tree_span [concat $sinks [list $root]]] / double($dbu))}]
  dict set summary levels $level
  return $summary
}

proc report_buffer_tree {summary} {
  set buffers [dict get $summary buffers]
  set total [expr [join [concat 0 $buffers] +]]
  puts [format "Buffer tree %-12s %6d sinks  %d levels  buffers %s (%d)  fanout %d  span %.1f um" \
    [dict get $summary net] [dict get $summary sinks] [dict get $summary levels] \
    [join $buffers /] $total [dict get $summary fanout] [dict get $summary span]]
}

# Test controls and scan inputs
# Leaf groups of 24 scan enables within 80 um load a BUFx4 with at most about
# 45 fF, and hops of 80 um between the upper levels keep every slew at SS
# under about 220 ps with estimated wires, against Liberty's 320 ps.
# A port that already drives a lone buffer gets its tree behind that buffer.
set tree_start [clock milliseconds]
set block [ord::get_db_block]
set tree_masters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_max_fanout 24
set tree_max_span 80
foreach port_name [ports_matching {scan_en test_mode scan_in*}] {
  set net [[$block findBTerm $port_name] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set iterms [$net getITerms]
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    set net [[$first findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
  }
  report_buffer_tree [buffer_tree $net $tree_max_fanout $tree_max_span $tree_masters]
}
puts [format "Buffer trees built in %.1f s" [expr {([clock milliseconds] - $tree_start) / 1000.0}]]

# Top clock: root buffer at the port, H-tree in the south band, spines up the
# channels, and taps with delay lines for the top's own registers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $clock_trunk_buffer]
set tap_master [$db findMaster $clock_root_buffer]
set travel_master [$db findMaster $clock_travel_buffer]
lassign $clock_delay_cells coarse_cell fine_cell
set coarse_master [$db findMaster $coarse_cell]
set fine_master [$db findMaster $fine_cell]
lassign $clock_delay_estimates coarse_ps fine_ps
set trunk_insts {}
set trunk_nets {}

proc dbu_of {um} {
  return [expr {round($um * $::dbu)}]
}

# One clock cell at (x, y) um driven from in_net; returns its output net.
# The net's name differs from the cell's: a parasitics reader takes a node
# name such as clk_hw_1:2 for a pin of a cell of that name, and drops the net.
proc clock_cell {name master x y in_net {out_net ""}} {
  set inst [odb::dbInst_create $::block $master $name]
  if {$out_net eq ""} {
    set out_net [odb::dbNet_create $::block ${name}_net]
    $out_net setSigType CLOCK
  }
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  $inst setLocation [dbu_of [expr {$x - [$master getWidth] / 2.0 / $::dbu}]] [dbu_of $y]
  $inst setPlacementStatus PLACED
  return $out_net
}

proc trunk_buffer {name x y in_net} {
  set net [clock_cell $name $::trunk_master $x $y $in_net]
  lappend ::trunk_insts [$::block findInst $name]
  lappend ::trunk_nets $net
  return $net
}

# Point at a distance along a polyline
proc point_along {points at} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$at <= $length || $i == [llength $points] - 1} {
      set f [expr {$length > 0 ? min(1.0, $at / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
    }
    set at [expr {$at - $length}]
  }
  return [lindex $points end]
}

proc path_length {points} {
  set total 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

# A trunk leg along a polyline, cut into equal stages no longer than
# clock_trunk_step, each driven by a buffer at its start; returns the net
# that reaches the leg's end
proc trunk_leg {name in_net points} {
  set total [path_length $points]
  set count [expr {max(1, int(ceil($total / $::clock_trunk_step - 1e-9)))}]
  set net $in_net
  for {set k 0} {$k < $count} {incr k} {
    lassign [point_along $points [expr {$total * $k / $count}]] x y
    set net [trunk_buffer ${name}_$k $x $y $net]
  }
  return $net
}

# H-tree over sorted leaf x positions (a power of two of them), from x0 on
# the trunk's line. Each branch point has a buffer for each side, and each
# last leg turns up its channel by clock_leaf_rise. Returns a dict of leaf x
# to the net that reaches the leaf.
proc clock_htree {name in_net x0 leaves} {
  set y $::trunk_y
  if {[llength $leaves] == 1} {
    set x [lindex $leaves 0]
    set points [list [list $x0 $y] [list $x $y] [list $x [expr {$y + $::clock_leaf_rise}]]]
    return [dict create $x [trunk_leg $name $in_net $points]]
  }
  set centre [expr {([lindex $leaves 0] + [lindex $leaves end]) / 2.0}]
  set net $in_net
  if {abs($centre - $x0) > 0.01} {
    set net [trunk_leg $name $in_net [list [list $x0 $y] [list $centre $y]]]
  }
  set half [expr {[llength $leaves] / 2}]
  return [dict merge \
    [clock_htree ${name}w $net $centre [lrange $leaves 0 [expr {$half - 1}]]] \
    [clock_htree ${name}e $net $centre [lrange $leaves $half end]]]
}

# Register clock pins below a net, through buffers and clock gates
proc register_clock_pins {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set out [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Take the slices and the top's sinks off the port's net
set port_net [$block findNet $clock_pin]
set port_term [$block findBTerm $clock_pin]
set slice_pins {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master in $hard_blocks} {
    lappend slice_pins $iterm
  } elseif {[regexp {^(DFF|SDF|ICG)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend top_sinks $iterm
  } else {
    error "unexpected pin [$inst getName]/[[$iterm getMTerm] getName] ($master) on $clock_pin"
  }
  $iterm disconnect
}
puts "Clock trunk: [llength $slice_pins] slice pins and [llength $top_sinks] top sinks taken off $clock_pin"

# Geometry: slices west to east, their clock pins, and a leaf at the foot of
# each slice's west channel (the first slice's at the same offset)
set slice_boxes {}
foreach iterm $slice_pins {
  lappend slice_boxes [list [[[$iterm getInst] getBBox] xMin] $iterm]
}
set slice_pins [lmap entry [lsort -integer -index 0 $slice_boxes] {lindex $entry 1}]
set first_box [[[lindex $slice_pins 0] getInst] getBBox]
set second_box [[[lindex $slice_pins 1] getInst] getBBox]
set channel [expr {([$second_box xMin] - [$first_box xMax]) / double($dbu)}]
set slice_bottom [expr {[$first_box yMin] / double($dbu)}]
set slice_top [expr {[$first_box yMax] / double($dbu)}]
set leaf_xs {}
set slice_edges {}
foreach iterm $slice_pins {
  set box [[$iterm getInst] getBBox]
  lappend slice_edges [expr {[$box xMin] / double($dbu)}]
  lappend leaf_xs [expr {[$box xMin] / double($dbu) - $channel / 2.0}]
  set pin_box [$iterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
}
set trunk_y [expr {$slice_bottom - $macro_halo - $clock_trunk_inset}]
set north_y [expr {$slice_top + $macro_halo + $clock_trunk_inset}]
set core [$block getCoreArea]
set port_box [$port_term getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$core yMin] / double($dbu)}]
set centre [expr {([lindex $leaf_xs 0] + [lindex $leaf_xs end]) / 2.0}]
puts [format "Clock trunk: port at x %.3f, tree centre %.3f, trunk at y %.2f, leaves %.2f up the channels, slice pins at y %.2f, north band at y %.2f" \
  $port_x $centre $trunk_y $clock_leaf_rise $pin_y $north_y]

# Root buffer at the port and the H-tree
set root_net [trunk_buffer clk_root $port_x $root_y $port_net]
lappend trunk_nets $port_net
set leaf_nets [clock_htree clk_h $root_net $centre $leaf_xs]

# Spines: from each leaf up its channel to the slice pin's height, where one
# buffer drives the slice pin and another takes the spine on to the north band.
# Every leaf also drives one band buffer for the registers of the south band
# and the west column, so that all leaves carry the same load.
set north_nets {}
set band_nets {}
set index 0
foreach iterm $slice_pins leaf_x $leaf_xs edge $slice_edges {
  set leaf_y [expr {$trunk_y + $clock_leaf_rise}]
  set leaf_net [dict get $leaf_nets $leaf_x]
  set climb [trunk_leg clk_s${index}_climb $leaf_net [list [list $leaf_x $leaf_y] [list $leaf_x $pin_y]]]
  set pin_net [trunk_buffer clk_s${index}_pin $leaf_x $pin_y $climb]
  $iterm connect $pin_net
  dict set north_nets $leaf_x [trunk_leg clk_s${index}_north $climb [list [list $leaf_x $pin_y] [list $leaf_x $north_y]]]
  dict set band_nets $leaf_x [trunk_buffer clk_s${index}_band $leaf_x $leaf_y $leaf_net]
  incr index
}

# Wide, double-spaced wires for every trunk and spine net
create_ndr -name clock_trunk {*}$clock_trunk_ndr
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock trunk: [llength $trunk_insts] buffers, [llength $trunk_nets] nets on the clock_trunk rule"

# A clock gate that the placer left near its enable's driver, far from its
# registers, gets a slow local tree, so each clock gate moves to the centre of
# its registers unless that centre lies over a slice.
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm GCLK] getNet]
  if {$out eq "NULL"} {
    continue
  }
  set sx 0.0
  set sy 0.0
  set n 0
  foreach sink [$out getITerms] {
    if {[$sink getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$sink getInst] getLocation] ix iy
    set sx [expr {$sx + $ix}]
    set sy [expr {$sy + $iy}]
    incr n
  }
  if {$n == 0} {
    continue
  }
  set cx [expr {round($sx / $n)}]
  set cy [expr {round($sy / $n)}]
  set over_slice 0
  foreach slice_pin $slice_pins {
    set box [[$slice_pin getInst] getBBox]
    if {$cx >= [$box xMin] - [dbu_of $macro_halo] && $cx <= [$box xMax] + [dbu_of $macro_halo] &&
        $cy >= [$box yMin] - [dbu_of $macro_halo] && $cy <= [$box yMax] + [dbu_of $macro_halo]} {
      set over_slice 1
    }
  }
  lassign [$inst getLocation] ix iy
  if {!$over_slice && abs($cx - $ix) + abs($cy - $iy) > [dbu_of $clock_gate_move]} {
    puts [format "Clock gate %s moved %.1f um to the centre of its %d registers" [$inst getName] \
      [expr {(abs($cx - $ix) + abs($cy - $iy)) / double($dbu)}] $n]
    $inst setLocation $cx $cy
  }
}

# Groups of the top's sinks: band (s, n, or w for the west column) and the
# slice column for registers, and each clock gate on its own, since their
# local trees differ in depth
set groups {}
set gate_count 0
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] ix iy
  set x [expr {$ix / double($dbu)}]
  set y [expr {$iy / double($dbu)}]
  if {$x < [lindex $slice_edges 0] - $macro_halo} {
    set band w
    set column 0
  } else {
    set band [expr {$y < ($slice_bottom + $slice_top) / 2.0 ? "s" : "n"}]
    set column 0
    for {set k 0} {$k < [llength $slice_edges]} {incr k} {
      if {$x >= [lindex $slice_edges $k] - $macro_halo} {
        set column $k
      }
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend groups $band${column}g[incr gate_count] $iterm
  } else {
    dict lappend groups $band${column}r $iterm
  }
}

# Each group: a tap buffer at its sinks' centre (a clock gate is its own
# tap), fed from its column's leaf, or from the spine's top in the north band
set group_source {}
set group_tap {}
set tap_nets {}
foreach key [lsort [dict keys $groups]] {
  set sinks [dict get $groups $key]
  set sx 0.0
  set sy 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] ix iy
    set sx [expr {$sx + $ix}]
    set sy [expr {$sy + $iy}]
  }
  set cx [expr {$sx / [llength $sinks] / $dbu}]
  set cy [expr {$sy / [llength $sinks] / $dbu}]
  regexp {^([swn])([0-9]+)([rg])} $key -> band column kind
  set leaf_x [lindex $leaf_xs $column]
  if {$band eq "n"} {
    set source [dict get $north_nets $leaf_x]
    set source_y $north_y
  } else {
    set source [dict get $band_nets $leaf_x]
    set source_y [expr {$trunk_y + $clock_leaf_rise}]
  }
  set feed [odb::dbNet_create $block clk_feed_$key]
  $feed setSigType CLOCK
  if {$kind eq "g"} {
    set tap_net $feed
  } else {
    set tap_net [clock_cell clk_tap_$key $tap_master $cx $cy $feed]
    lappend tap_nets [$tap_net getName]
  }
  foreach iterm $sinks {
    $iterm connect $tap_net
  }
  dict set group_source $key [list $source $leaf_x $source_y $feed $cx $cy]
  dict set group_tap $key $tap_net
  puts [format "Clock group %-5s %4d sinks, tap at (%.1f, %.1f)" $key [llength $sinks] $cx $cy]
}

# Rebuilds a group's delay line: buffers from the source to the tap, at most
# clock_line_step apart, with the delay cells packed ahead of the last one.
# A delay cell's weak output then drives neither a long wire nor the tap.
proc set_delay_line {key coarse fine} {
  lassign [dict get $::group_source $key] source leaf_x leaf_y feed cx cy
  set old {}
  foreach inst [$::block getInsts] {
    if {[string match clk_dly_${key}_* [$inst getName]]} {
      lappend old $inst
    }
  }
  foreach inst $old {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne $feed} {
      odb::dbNet_destroy $out
    }
  }
  set points [list [list $leaf_x $leaf_y] [list $cx $leaf_y] [list $cx $cy]]
  set distance [path_length $points]
  set travel [expr {max(1, int(ceil($distance / $::clock_line_step - 1e-9)))}]
  set cells {}
  for {set k 0} {$k < $travel} {incr k} {
    lappend cells [list $::travel_master {*}[point_along $points [expr {$distance * $k / $travel}]]]
  }
  lassign [lindex $cells end] master last_x last_y
  set step [expr {$::site_width * 8}]
  set offset 0
  set delay {}
  foreach master [concat [lrepeat $coarse $::coarse_master] [lrepeat $fine $::fine_master]] {
    lappend delay [list $master [expr {$last_x - $step * [incr offset]}] $last_y]
  }
  set cells [concat [lrange $cells 0 end-1] $delay [lrange $cells end end]]
  set net $source
  set k 0
  foreach cell $cells {
    lassign $cell master x y
    incr k
    set net [clock_cell clk_dly_${key}_$k $master $x $y $net [expr {$k == [llength $cells] ? $feed : ""}]]
  }
  return [llength $cells]
}

foreach key [dict keys $group_source] {
  set_delay_line $key 0 0
}

# Local trees below the taps, the clock gates and the other clock
set tree_nets $tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set out [[$inst findITerm GCLK] getNet]
    if {$out ne "NULL"} {
      lappend tree_nets [$out getName]
    }
  }
}
foreach other $other_clock_pins {
  lappend tree_nets [[$block findNet $other] getName]
}
global_connect
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
elapsed "local clock trees"

# Leaves held to a reach. The builder's tree below a tap can put every leaf
# buffer at the tap's centre when the tap's registers stand in two clumps:
# below slice 2's register tap a BUFx12 at x 290.7 um drove 12 registers
# from x 227.0 to 319.0 um, and the three furthest, 60 um off, saw 61.9 to
# 63.1 ps of clock slew at TT against 60 ps (runs/19). A leaf whose
# registers reach further than clock_leaf_reach from its buffer is split in
# two by location: the clump further from the buffer gets a buffer of the
# same kind of its own at its centre, fed from the same net, so that every
# register keeps the same number of stages.
proc leaf_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
proc centre_of {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
proc reach_of {x y points} {
  set far 0.0
  foreach point $points {
    lassign $point px py
    set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
  }
  return $far
}
set leaf_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clk_* [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set registers [leaf_registers $net]
  if {[llength $registers] < 2} {
    continue
  }
  set points [lmap iterm $registers {iterm_xy $iterm}]
  lassign [iterm_xy [$driver findITerm Y]] dx dy
  set reach [reach_of $dx $dy $points]
  if {$reach <= $clock_leaf_reach} {
    continue
  }
  # Two clumps: seeded by the register furthest from the buffer and the one
  # furthest from that, then assigned to the nearer centre a few times
  set far_index 0
  set far 0.0
  foreach point $points k [lsearch -all $points *] {
    lassign $point px py
    if {abs($px - $dx) + abs($py - $dy) > $far} {
      set far [expr {abs($px - $dx) + abs($py - $dy)}]
      set far_index $k
    }
  }
  set centre_a [lindex $points $far_index]
  set centre_b $centre_a
  set far 0.0
  foreach point $points {
    lassign $point px py
    lassign $centre_a ax ay
    if {abs($px - $ax) + abs($py - $ay) > $far} {
      set far [expr {abs($px - $ax) + abs($py - $ay)}]
      set centre_b $point
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set clump_a {}
    set clump_b {}
    foreach point $points iterm $registers {
      lassign $point px py
      lassign $centre_a ax ay
      lassign $centre_b bx by
      if {abs($px - $ax) + abs($py - $ay) <= abs($px - $bx) + abs($py - $by)} {
        lappend clump_a $iterm $point
      } else {
        lappend clump_b $iterm $point
      }
    }
    if {[llength $clump_a] == 0 || [llength $clump_b] == 0} {
      break
    }
    set centre_a [centre_of [dict values $clump_a]]
    set centre_b [centre_of [dict values $clump_b]]
  }
  if {[llength $clump_a] == 0 || [llength $clump_b] == 0} {
    continue
  }
  # The clump further from the buffer moves to a buffer of its own
  lassign $centre_a ax ay
  lassign $centre_b bx by
  if {abs($ax - $dx) + abs($ay - $dy) > abs($bx - $dx) + abs($by - $dy)} {
    lassign [list $clump_b $clump_a $centre_b $centre_a] clump_a clump_b centre_a centre_b
  }
  set name clk_leaf_split_[incr leaf_splits]
  set in_net [[$driver findITerm A] getNet]
  set out_net [clock_cell $name [$driver getMaster] {*}$centre_b $in_net]
  foreach iterm [dict keys $clump_b] {
    $iterm connect $out_net
  }
  lassign $centre_a ax ay
  set near_reach [reach_of $dx $dy [dict values $clump_a]]
  # A buffer left beyond reach of its own clump goes to the clump's centre
  if {$near_reach > $clock_leaf_reach} {
    $driver setLocation [dbu_of $ax] [dbu_of $ay]
    set near_reach [reach_of $ax $ay [dict values $clump_a]]
  }
  puts [format "Clock leaf %s: %d registers within %.1f um of %s, split off %d within %.1f um of %s" \
    [$net getName] [dict size $clump_a] $near_reach [$driver getName] [dict size $clump_b] \
    [reach_of {*}$centre_b [dict values $clump_b]] $name]
}
puts "Clock leaves split: $leaf_splits"
global_connect
detailed_placement

# Targets: each band's registers are balanced to the slice registers that
# they exchange data with. From the slice's view, the registers behind an
# input pin come at its hold arc after the slice pin, and those behind an
# output pin at its earliest clock-to-output less a flop's clock-to-Q.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc lib_pin_arcs {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  set arcs {}
  set starts [regexp -all -indices -inline {pin\("([^"]+)"\)} $text]
  for {set i 0} {$i < [llength $starts]} {incr i 2} {
    set from [lindex $starts $i 0]
    set to [expr {$i + 2 < [llength $starts] ? [lindex $starts [expr {$i + 2}] 0] : [string length $text]}]
    set name [string range $text {*}[lindex $starts [expr {$i + 1}]]]
    set body [string range $text $from $to]
    if {[regexp {timing_type : hold_rising;(.*)} $body -> arc]
        && [regexp {rise_constraint\([^)]*\) \{[^\}]*values\("(-?[0-9.]+)} $arc -> rise]
        && [regexp {fall_constraint\([^)]*\) \{[^\}]*values\("(-?[0-9.]+)} $arc -> fall]} {
      dict set arcs $name [list hold [expr {max($rise, $fall)}]]
    } elseif {[regexp {timing_type : rising_edge;(.*)} $body -> arc]
        && [regexp {cell_rise\([^)]*\) \{[^\}]*values\("(-?[0-9.]+)} $arc -> rise]
        && [regexp {cell_fall\([^)]*\) \{[^\}]*values\("(-?[0-9.]+)} $arc -> fall]} {
      dict set arcs $name [list output [expr {min($rise, $fall)}]]
    }
  }
  return $arcs
}

set slice_lib [dict get $block_views [lindex $hard_blocks 0]]/[lindex $hard_blocks 0]_ss.lib
set slice_arcs [lib_pin_arcs $slice_lib]
set file [open $slice_lib]
set text [read $file]
close $file
set slice_latency {}
set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
foreach type {min max} {
  if {![regexp $type$pattern $text -> value]} {
    error "no ${type}_clock_tree_path in $slice_lib"
  }
  dict set slice_latency $type $value
}
set band_pins {s {in_*} n {out_* iv_* tag_*} w {cfg_* mf_* ks_*}}

# Clock-to-Q of the top's own registers, for the output arcs
set sample {}
foreach pin [get_pins -hierarchical */QN] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    set out [expr {max([sta::pin_property $pin arrival_max_rise], [sta::pin_property $pin arrival_max_fall])}]
    set delay [expr {$out - [sta::pin_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]}]
    if {$delay > 0 && $delay < 1000} {
      lappend sample $delay
    }
    if {[llength $sample] >= 200} {
      break
    }
  }
}
set clock_to_q [expr {[tcl::mathop::+ {*}$sample] / [llength $sample]}]

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# An arc also counts the logic between the pin and its register, so the
# latency that it gives is held within the view's shortest and longest clock
# paths (an IV output's arc runs through a memory read).
proc pin_latency {name} {
  lassign [dict get $::slice_arcs $name] type value
  set latency [expr {$type eq "hold" ? $value : $value - $::clock_to_q}]
  return [expr {min(max($latency, [dict get $::slice_latency min]), [dict get $::slice_latency max])}]
}

set band_latency {}
foreach {band patterns} $band_pins {
  set values {}
  dict for {name arc} $slice_arcs {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend values [pin_latency $name]
        break
      }
    }
  }
  if {[llength $values] == 0} {
    error "the slice view has no clock arcs on pins $patterns"
  }
  dict set band_latency $band [median $values]
  puts [format "Slice registers behind the %s pins: median %.1f ps after the slice pin (%.1f to %.1f over %d pins)" \
    $patterns [dict get $band_latency $band] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
puts [format "Top register clock-to-Q %.1f ps (mean of %d), slice clock paths %.1f to %.1f ps" $clock_to_q \
  [llength $sample] [dict get $slice_latency min] [dict get $slice_latency max]]

# Timing pins of the register and slice clock pins, by their odb pins
set sta_pins {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */$clock_pin]] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}
proc sta_pin {iterm} {
  if {![dict exists $::sta_pins $iterm]} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [dict get $::sta_pins $iterm]
}

proc arrival {iterm} {
  return [sta::pin_property [sta_pin $iterm] arrival_max_rise]
}

set group_registers {}
foreach key [dict keys $group_tap] {
  dict set group_registers $key [register_clock_pins [dict get $group_tap $key]]
}

# Slice pins that a register's output reaches, or that drive its data input,
# through buffers and inverters
proc boundary_pins {register} {
  set found {}
  set pending {}
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D"} {
      lappend pending [list $net 0]
    }
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] in $::hard_blocks} {
        lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
      } elseif {$depth < 3 && $inst ne $register && [regexp {^(BUF|INV)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getNet] ne "NULL" && [$other getNet] ne $net
              && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pending [list [$other getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $found
}

# Each group's offset from its slice pin: the median of the latencies behind
# the slice pins that its registers exchange data with, or its band's when
# they reach none
set slice_names [lmap iterm $slice_pins {[$iterm getInst] getName}]
set group_offset {}
set group_column {}
foreach key [dict keys $group_registers] {
  regexp {^([swn])([0-9]+)} $key -> band column
  set values {}
  set columns {}
  foreach clock_pin_iterm [dict get $group_registers $key] {
    foreach found [boundary_pins [$clock_pin_iterm getInst]] {
      lassign $found slice name
      if {[dict exists $slice_arcs $name]} {
        lappend values [pin_latency $name]
        dict incr columns [lsearch -exact $slice_names $slice]
      }
    }
  }
  if {[llength $values] > 0} {
    dict set group_offset $key [median $values]
    dict set group_column $key [lindex [lsort -integer -decreasing -stride 2 -index 1 $columns] 0]
  } else {
    dict set group_offset $key [dict get $band_latency $band]
    dict set group_column $key $column
  }
  puts [format "Clock group %-6s offset %6.1f ps from slice %d's pin, from %d boundary pins" $key \
    [dict get $group_offset $key] [dict get $group_column $key] [llength $values]]
}

# Signoff holds the registers on port paths within 5% of the period
# (47.05 ps) of their mean arrival at every corner. Offsets taken from the
# slice registers alone spread wider: slice 7's ingress registers in the top
# came 48.9 ps before that mean at SS (runs/18). The groups that hold port
# registers therefore keep their offsets within a window around those
# registers' mean offset; hold across the boundary is left to the hold
# repair that follows. A window of 30 ps leaves 17 ps of signoff's 47.05 ps
# for the spread of the registers about their group's offset (a 20 ps
# window, judged together with other changes, read -57.7 ps at global
# route, runs/18).
proc on_port_path {register} {
  set pending {}
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D"} {
      lappend pending [list $net 0]
    }
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$depth < 3 && $inst ne $register && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getNet] ne "NULL" && [$other getNet] ne $net
              && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pending [list [$other getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return 0
}
set clock_port_window 30.0
set port_counts {}
set weighted 0.0
set counted 0
dict for {key offset} $group_offset {
  set count 0
  foreach clock_pin_iterm [dict get $group_registers $key] {
    incr count [on_port_path [$clock_pin_iterm getInst]]
  }
  dict set port_counts $key $count
  set weighted [expr {$weighted + $offset * $count}]
  incr counted $count
}
if {$counted > 0} {
  set centre [expr {$weighted / $counted}]
  puts [format "Port registers: %d in the groups, mean offset %.1f ps" $counted $centre]
  dict for {key offset} $group_offset {
    if {[dict get $port_counts $key] == 0} {
      continue
    }
    set held [expr {min(max($offset, $centre - $clock_port_window), $centre + $clock_port_window)}]
    if {$held != $offset} {
      puts [format "Clock group %-6s offset %6.1f ps held to %6.1f ps (%d port registers)" \
        $key $offset $held [dict get $port_counts $key]]
      dict set group_offset $key $held
    }
  }
}

# A floor under the offsets, for the skew across the hierarchy: with the
# slices' ingress registers in the top held at 144.4 ps after their slice
# pin, the earliest of them came 101.7 ps ahead of the latest flop inside a
# slice at SS on the routed layout, against 100 ps (runs/19). No group is
# clocked earlier after its slice pin than clock_offset_floor.
if {[info exists clock_offset_floor]} {
  dict for {key offset} $group_offset {
    if {$offset < $clock_offset_floor} {
      puts [format "Clock group %-6s offset %6.1f ps raised to the floor %6.1f ps" $key $offset $clock_offset_floor]
      dict set group_offset $key $clock_offset_floor
    }
  }
}

# Slice pin arrivals, and each group's mean register arrival and target
proc group_delays {} {
  estimate_parasitics -placement
  set ::pin_arrivals [lmap iterm $::slice_pins {arrival $iterm}]
  set result {}
  foreach key [lsort [dict keys $::group_registers]] {
    set registers [dict get $::group_registers $key]
    if {[llength $registers] == 0} {
      continue
    }
    set sum 0.0
    foreach iterm $registers {
      set sum [expr {$sum + [arrival $iterm]}]
    }
    set target [expr {[lindex $::pin_arrivals [dict get $::group_column $key]] + [dict get $::group_offset $key]}]
    dict set result $key [list [expr {$sum / [llength $registers]}] $target]
  }
  return $result
}

# A group that comes late with no delay cell (a clock gate whose registers
# spread far) is fed from the trunk buffer within reach whose output comes
# early enough, or else from the earliest one within reach
proc early_source {key lateness} {
  lassign [dict get $::group_source $key] source source_x source_y feed cx cy
  set driver ""
  foreach iterm [$source getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  set want [expr {[sta::pin_property [get_pins [$driver getName]/Y] arrival_max_rise] - $lateness}]
  set best ""
  set best_arrival -1e9
  set earliest ""
  set earliest_arrival [expr {$want + $lateness - $::clock_early_tolerance}]
  foreach inst $::trunk_insts {
    if {![string match clk_h* [$inst getName]] && [$inst getName] ne "clk_root"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x / $::dbu - $cx) + abs($y / $::dbu - $cy) > $::clock_early_reach} {
      continue
    }
    set arrival [sta::pin_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$arrival <= $want && $arrival > $best_arrival} {
      set best $inst
      set best_arrival $arrival
    }
    if {$arrival < $earliest_arrival} {
      set earliest $inst
      set earliest_arrival $arrival
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  if {$best eq ""} {
    puts [format "  group %s is %.1f ps late, and no trunk buffer within %.0f um comes earlier" \
      $key $lateness $::clock_early_reach]
    return 0
  }
  lassign [$best getLocation] x y
  dict set ::group_source $key [list [[$best findITerm Y] getNet] [expr {$x / $::dbu}] [expr {$y / $::dbu}] $feed $cx $cy]
  puts [format "  group %s is %.1f ps late, fed from %s" $key $lateness [$best getName]]
  return 1
}

set counts {}
foreach key [dict keys $group_registers] {
  dict set counts $key {0 0}
}
set fed_early {}
set tried {}
set settled {}
for {set round 1} {$round <= 10} {incr round} {
  set means [group_delays]
  puts [format "Clock delay round %d: slice pins at %.1f to %.1f ps" $round \
    [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals]]
  set changed 0
  foreach key [lsort [dict keys $means]] {
    lassign [dict get $means $key] mean target
    lassign [dict get $counts $key] coarse fine
    if {$coarse + $fine == 0 && $mean - $target > $clock_early_tolerance && ![dict exists $fed_early $key]} {
      dict set fed_early $key 1
      if {[early_source $key [expr {$mean - $target}]]} {
        dict unset tried $key
        set_delay_line $key 0 0
        set changed 1
        continue
      }
    }
    dict set tried $key [list $coarse $fine] [expr {abs($mean - $target)}]
    set wanted [expr {max(0.0, $coarse * $coarse_ps + $fine * $fine_ps + $target - $mean)}]
    # one coarse cell's worth is left to fine cells, whose steps are small
    set new_coarse [expr {max(0, int($wanted / $coarse_ps) - 1)}]
    set new_fine [expr {int(round(($wanted - $new_coarse * $coarse_ps) / $fine_ps))}]
    # A line that swings between lengths already tried settles on the best
    if {[dict exists $settled $key]} {
      lassign [list $coarse $fine] new_coarse new_fine
    } elseif {($new_coarse != $coarse || $new_fine != $fine) && [dict exists $tried $key [list $new_coarse $new_fine]]} {
      set best [lindex [lsort -real -stride 2 -index 1 [dict get $tried $key]] 0]
      lassign $best new_coarse new_fine
      dict set settled $key 1
    }
    puts [format "  group %-6s %4d registers, mean %6.1f ps, target %6.1f, delay cells %d+%d, wants %d+%d" \
      $key [llength [dict get $group_registers $key]] $mean $target $coarse $fine $new_coarse $new_fine]
    if {$new_coarse != $coarse || $new_fine != $fine} {
      set_delay_line $key $new_coarse $new_fine
      dict set counts $key [list $new_coarse $new_fine]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  global_connect
  detailed_placement
}

# The trunk stays where it was legalized
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# Report
set means [group_delays]
set file [open $report_dir/clock_trunk.rpt w]
puts $file [format "%-28s %8s" "slice pin" "arrival"]
foreach iterm $slice_pins arrival $pin_arrivals {
  puts $file [format "%-28s %8.1f ps" [[$iterm getInst] getName] $arrival]
}
puts $file [format "slice pins %.1f to %.1f ps, spread %.1f ps" [tcl::mathfunc::min {*}$pin_arrivals] \
  [tcl::mathfunc::max {*}$pin_arrivals] [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]]
puts $file ""
puts $file [format "%-8s %9s %9s %9s %9s" group registers mean target "delay cells"]
foreach key [lsort [dict keys $means]] {
  lassign [dict get $means $key] mean target
  puts $file [format "%-8s %9d %9.1f %9.1f %9s" $key [llength [dict get $group_registers $key]] $mean $target \
    [join [dict get $counts $key] +]]
}
close $file
puts [exec cat $report_dir/clock_trunk.rpt]

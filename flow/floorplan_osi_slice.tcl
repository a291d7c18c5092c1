# Slice outline, macros and pins

# Outline from the netlist: cells plus scan, tree and repair, plus the macros
set macro_area 0.0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq $flop_cell} {
    incr flops
  }
}
set flop_master [[ord::get_db] findMaster $flop_cell]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set scan_area [expr {$flops * ([$scan_master getWidth] - [$flop_master getWidth]) \
  * [$scan_master getHeight] / double($dbu * $dbu)}]
set planned_cells [expr {($cell_area + $scan_area) * (1 + $tree_repair_allowance)}]

# Taps: two end caps and one tap every tap distance in each row
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
set core_area [expr {($planned_cells + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect_ratio)}]
set tap_share [expr {$tap_width * (2 + $width / $tap_distance) / $width}]
set core_area [expr {($planned_cells + $macro_area) / ($utilization - $tap_share)}]

set width [expr {ceil((sqrt($core_area / $aspect_ratio) + 2 * $core_margin_x) / $grid_x) * $grid_x}]

# The top places slices at a multiple of its M7 strap pitch, so the width
# grows where needed to leave a channel within the allowed range
lassign $slice_channel channel_min channel_max
set slice_pitch [expr {ceil(($width + $channel_min) / $power_m7_pitch - 1e-9) * $power_m7_pitch}]
if {$slice_pitch - $width > $channel_max} {
  set width [expr {ceil(($slice_pitch - $channel_max) / $grid_x - 1e-9) * $grid_x}]
}
set height [expr {ceil(($core_area / ($width - 2 * $core_margin_x) + 2 * $core_margin_y) / $height_step) * $height_step}]
puts [format "Outline: cells %.0f um2 + scan %.0f, with %.0f%% allowance %.0f; macros %.0f; core %.0f um2; %.3f x %.3f um" \
  $cell_area $scan_area [expr {100 * $tree_repair_allowance}] $planned_cells $macro_area $core_area $width $height]

# Outline goal of the specification
# Where the cells need more than the goal's area at the target utilization,
# the slice takes the widest grid step within the goal and a higher
# utilization, which must stay within the floorplan check's band.
set limits_file [open signoff/osi_slice.limits.toml]
set limits_text [read $limits_file]
close $limits_file
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limits_text -> outline_area_max]} {
  error "no die_area_um2 goal in signoff/osi_slice.limits.toml"
}
while {$width * $height > $outline_area_max + 1e-6} {
  set width [expr {$width - $grid_x}]
  set height [expr {floor($outline_area_max / $width / $height_step + 1e-9) * $height_step}]
}
set planned_utilization [expr {($planned_cells + $macro_area) \
  / (($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y)) + $tap_share}]
puts [format "Outline within the %.0f um2 goal: %.3f x %.3f um, planned utilization %.1f%%" \
  $outline_area_max $width $height [expr {100 * $planned_utilization}]]
if {$planned_utilization > $utilization + 0.03} {
  error "the cells need more than the outline goal at [expr {100 * ($utilization + 0.03)}]% utilization"
}

set core_right [expr {$width - $core_margin_x}]
set core_top [expr {$height - $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# Macro origins go on a 2.16 um step so that rows and the macros' M4 pins
# both fall on their grids.
proc macro_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {floor($x / $::site_width + 1e-9) * $::site_width}]
  set y [expr {floor($y / 2.16 + 1e-9) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Tag buffers stacked down from the north edge on the east side, next to the
# tag pins, and the template right below them, all with their pins facing
# west to the crossbar. A halo's width is kept free above the top buffer so
# that north pins do not sit over it.
set y_top [expr {$core_top - $macro_halo}]
foreach pattern [lreverse $tag_patterns] {
  set inst [macro_matching $pattern]
  lassign [size_of $inst] macro_width macro_height
  set y [expr {$y_top - $macro_height}]
  put_macro $inst [expr {$core_right - $macro_width}] $y R0
  set y_top [expr {[[$inst getBBox] yMin] / double($dbu) - $macro_halo}]
}
set template [macro_matching $template_pattern]
lassign [size_of $template] macro_width macro_height
put_macro $template [expr {$core_right - $macro_width}] [expr {$y_top - $macro_height}] R0

# State above nonce on the west edge, centred on the lower quarter and
# mirrored so that their pins face east to the channel state unit
set nonce [macro_matching $nonce_pattern]
set state [macro_matching $state_pattern]
lassign [size_of $nonce] nonce_width nonce_height
lassign [size_of $state] state_width state_height
set stack_height [expr {$nonce_height + $macro_halo + $state_height}]
set y_low [expr {$height / 4 - $stack_height / 2}]
put_macro $nonce $core_margin_x $y_low MY
set y_state [expr {[[$nonce getBBox] yMax] / double($dbu) + $macro_halo}]
put_macro $state $core_margin_x [expr {ceil($y_state / 2.16 - 1e-9) * 2.16}] MY
set west_low [expr {[[$nonce getBBox] yMin] / double($dbu) - $macro_halo}]
set west_high [expr {[[$state getBBox] yMax] / double($dbu) + $macro_halo}]

# Pins
# The M5 power straps reach the north and south edges, so M5 pins keep off them.
set keepouts [dict create M5 [strap_keepouts $strap_m5 $core_margin_x $core_right 0.1]]
set edge_margin 1.0
place_edge_pins [ports_matching $south_pins] south $edge_margin [expr {$width - $edge_margin}] $vertical_pin_layers $keepouts

set west_names [ports_matching $north_west_pins]
set middle_names [ports_matching $north_middle_pins]
set east_names [ports_matching $north_east_pins]
set north_count [expr {[llength $west_names] + [llength $middle_names] + [llength $east_names]}]
set gap 1.0
set step [expr {($width - 2 * $edge_margin - 2 * $gap) / $north_count}]
set middle_from [expr {$width / 2 - [llength $middle_names] * $step / 2}]
set middle_to [expr {$width / 2 + [llength $middle_names] * $step / 2}]
place_edge_pins $west_names north $edge_margin [expr {$middle_from - $gap}] $vertical_pin_layers $keepouts
place_edge_pins $middle_names north $middle_from $middle_to $vertical_pin_layers $keepouts
place_edge_pins $east_names north [expr {$middle_to + $gap}] [expr {$width - $edge_margin}] $vertical_pin_layers $keepouts

# West edge: clock at mid-height, the rest below and above the state and
# nonce memories
set pitch 0.192
set low_names [ports_matching $west_low_pins]
set low_to [expr {$west_low - $edge_margin}]
place_edge_pins $low_names west [expr {$low_to - [llength $low_names] * $pitch}] $low_to $horizontal_pin_layers
place_edge_pins [list $clock_pin] west [expr {$height / 2 - $pitch / 2}] [expr {$height / 2 + $pitch / 2}] $horizontal_pin_layers
set high_names [ports_matching $west_high_pins]
set high_from [expr {$west_high + $edge_margin}]
place_edge_pins $high_names west $high_from [expr {$high_from + [llength $high_names] * $pitch}] $horizontal_pin_layers

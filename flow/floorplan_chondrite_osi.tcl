# Top outline, slices and pins

# Slices by master, west to east in index order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lmap item [lsort -dictionary -index 0 $slices] {lindex $item 1}]
if {[llength $slices] != $slice_count} {
  error "expected $slice_count slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Outline
# Slices stand at a multiple of the M7 strap pitch, so every slice sees the
# top's straps at the same place.
lassign $slice_channel channel_min channel_max
set slice_pitch [expr {ceil(($slice_width + $channel_min) / $power_m7_pitch - 1e-9) * $power_m7_pitch}]
set channel [expr {$slice_pitch - $slice_width}]
if {$channel > $channel_max + 1e-6} {
  error "a channel of $channel um is wider than $channel_max um"
}
set slice_x [expr {round($west_column / $power_m7_pitch) * $power_m7_pitch}]
set slice_y [expr {ceil($south_band / $grid_y - 1e-9) * $grid_y}]
set width [expr {$slice_x + $slice_count * $slice_pitch}]
set height [expr {ceil(($slice_y + $slice_height + $north_band) / $grid_y - 1e-9) * $grid_y}]
puts [format "Outline: slices %.3f x %.3f at a pitch of %.3f (channel %.3f), west column %.3f, south band %.3f, north band %.3f; die %.3f x %.3f um" \
  $slice_width $slice_height $slice_pitch $channel $slice_x $slice_y [expr {$height - $slice_y - $slice_height}] $width $height]

set core_right [expr {$width - $core_margin_x}]
set core_top [expr {$height - $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Slices
set index 0
foreach slice $slices {
  place_macro -macro_name [$slice getName] -orientation R0 -exact \
    -location [list [expr {$slice_x + $index * $slice_pitch}] $slice_y]
  $slice setPlacementStatus FIRM
  incr index
}

# Channel rows
# Rows in the slices' band are cut here, a halo short of each slice, so that
# every channel keeps a strip of rows for its clock spine and repeaters.
# tapcell cuts only rows that overlap a slice and its halo, and drops the
# short pieces, so rows cut in advance stay whole however narrow.
set site_dbu [expr {round($site_width * $dbu)}]
set core_x [expr {round($core_margin_x * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set band_low [expr {round($slice_y * $dbu) - $halo_dbu}]
set band_high [expr {round(($slice_y + $slice_height) * $dbu) + $halo_dbu}]
set blocked {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box xMax] + $halo_dbu}]]
}
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_low || [$box yMin] >= $band_high} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set pieces {}
  set start [$box xMin]
  foreach interval $blocked {
    lassign $interval low high
    lappend pieces [list $start $low]
    set start $high
  }
  lappend pieces [list $start [$box xMax]]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece low high
    set first [expr {$core_x + int(ceil(($low - $core_x) / double($site_dbu))) * $site_dbu}]
    set sites [expr {int(floor(($high - $first) / double($site_dbu)))}]
    if {$sites * $site_dbu < $halo_dbu} {
      continue
    }
    odb::dbRow_create $block ${name}_[incr index] $site $first $y $orient HORIZONTAL $sites $site_dbu
    incr channel_rows
  }
}
puts [format "Rows: %d pieces in the slices' band, channels of %.3f um between halos of %.1f um" \
  $channel_rows [expr {$channel - 2 * $macro_halo}] $macro_halo]

# Channel keep-outs for placement
# The channels' rows are for the clock spines and for repeaters and hold
# buffers on the nets that climb to a slice's west edge. Global placement
# does not know that a slice blocks M2 to M6, so with the channels open it
# put the register bridge and long repair chains at mid-height in a channel
# and tied them to the next channels straight across the slices: global
# routing then overflowed on 10,000 zero-capacity gcells over the slices
# (runs/17). Each channel is therefore a hard placement blockage over the
# slices' band until the placement stage has legalized its cells; that stage
# then removes them (place.tcl), so that the clock stage can put the spines
# there.
if {[llength [$block getBlockages]] != 0} {
  error "the floorplan already has placement blockages"
}
set channel_keepouts 0
foreach slice $slices {
  set box [$slice getBBox]
  set low [$box xMax]
  set high [expr {min([$box xMax] + round($channel * $dbu), round($core_right * $dbu))}]
  if {$high > $low} {
    odb::dbBlockage_create $block $low $band_low $high $band_high
    incr channel_keepouts
  }
}
puts "Placement keep-outs: $channel_keepouts channels, y [expr {$band_low / double($dbu)}] to [expr {$band_high / double($dbu)}] um"

# Pins
# Each slice's data pins are carried to the die edge right below or above
# them, on the same layer.
proc slice_pin {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    error "slice has no pin $name"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [[$box getTechLayer] getName]]
}

set keepouts [dict create M5 [strap_keepouts $strap_m5 $core_margin_x $core_right 0.1]]

# Core clock on the south edge at the balance point of the H-tree's leaves
# (the foot of each slice's west channel), under the middle of slice 3. Its
# root buffer stands right above it, so slice 3's in_* pins keep a few
# tracks clear of it on both vertical layers.
set clock_x [expr {$slice_x - $channel / 2 + ($slice_count - 1) / 2.0 * $slice_pitch}]
place_pins_at [list $clock_pin] [list $clock_x] south [list $clock_pin_layer] $keepouts
set clock_box [[$block findBTerm $clock_pin] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
puts [format "Clock port %s on %s at x %.3f um" $clock_pin $clock_pin_layer $clock_x]
foreach layer $vertical_pin_layers {
  dict lappend keepouts $layer [list [expr {$clock_x - $clock_pin_clearance}] [expr {$clock_x + $clock_pin_clearance}]]
}

foreach {edge buses} [list south $south_buses north $north_buses] {
  set names {}
  set targets {}
  set layer_list {}
  foreach bus $buses {
    set bits [ports_matching [list "$bus\\\[*"]]
    set bus_width [expr {[llength $bits] / $slice_count}]
    set index 0
    foreach slice $slices {
      set origin [expr {[lindex [$slice getOrigin] 0] / double($dbu)}]
      for {set bit 0} {$bit < $bus_width} {incr bit} {
        set slice_port [expr {$bus_width == 1 ? $bus : "$bus\[$bit\]"}]
        lassign [slice_pin $slice_master $slice_port] x layer
        lappend names "$bus\[[expr {$index * $bus_width + $bit}]\]"
        lappend targets [expr {$origin + $x}]
        lappend layer_list $layer
      }
      incr index
    }
  }
  place_pins_at $names $targets $edge $layer_list $keepouts
}

# West edge: the register port, its clock, resets and test pins at the
# slices' mid-height
set middle [expr {$slice_y + $slice_height / 2}]
set pitch 0.192
set names [ports_matching $west_pins]
set span [expr {[llength $names] * $pitch}]
place_edge_pins $names west [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] $horizontal_pin_layers

# Settings shared by both levels and by every stage

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

# ASAP7 platform, read where it is installed
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# Cell LEFs of the LVT, RVT and SLVT flavours
set cell_lefs {}
foreach suffix {L R SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

# Corners by their cell library tag (the libraries' nom_voltage and
# nom_temperature): SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at
# 0.77 V and 0 C

set corners {ss SS ff FF tt TT}

proc cell_libs {corner vts} {
  global lib_dir corners
  set tag [dict get $corners $corner]
  set files {}
  foreach vt $vts {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# The SRAM macros ship one typical view, used at every corner with a wider derate
set sram_masters {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
set sram_libs {}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_libs $lib_dir/$master.lib
  lappend sram_lefs $lef_dir/$master.lef
}

# Cells kept out of synthesis and repair: the platform's narrow cells, and
# sequential cells other than the two flops that have a scan twin or an
# asynchronous reset
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* DHL* DLL*}
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

set core_period_ps 941
set setup_margin_ps 20
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Placement and track grid: x steps that hold sites and the M3, M5 and M7
# tracks, y steps that hold rows and the M4 and M6 tracks
set grid_x 1.728
set grid_y 8.64

# Core inset from the die, so that the outer rails keep their vias
set core_margin_x 0.432
set core_margin_y 0.54

# Power straps of the top on M7, crossing every slice at the same local x
# because the slices stand at multiples of this pitch (three times grid_x).
# VDD and VSS straps alternate every half pitch.
set power_m7_pitch 5.184
set power_m7_offset 0.864
set power_m7_width 0.416
set power_m7_spacing [expr {$power_m7_pitch / 2 - $power_m7_width}]

# Channel between neighbouring slices at the top, smallest and largest
set slice_channel {6.0 12.0}

# Clock tree: SLVT buffers, which take the latest arrival in the slice from
# about 345 ps to the plan's 280 at SS for a few hundred cells, and leaf
# clusters small enough for the clock slew limit
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set sram_clock_buffer BUFx12_ASAP7_75t_SL
set clock_cluster_size 20
set clock_cluster_diameter 40
# Layer whose resistance and capacitance stand for clock wires in the
# estimates before routing
set clock_wire_layer M5

# Hold margin above the SDC's uncertainty, for the flat timing of the
# hierarchy
set hold_margin_ps 8

set macro_halo 2.0
set tap_distance 25

# OpenROAD sessions

proc load_design {corner_list checkpoint} {
  global tech_lef cell_lefs sram_lefs sram_libs hard_blocks block_views
  suppress_message STA 1212
  set_thread_count $::env(THREADS)

  if {[llength $corner_list] > 1} {
    define_corners {*}$corner_list
  }
  foreach corner $corner_list {
    set corner_arg [expr {[llength $corner_list] > 1 ? [list -corner $corner] : {}}]
    foreach lib [cell_libs $corner {LVT RVT SLVT}] {
      read_liberty {*}$corner_arg $lib
    }
    foreach lib $sram_libs {
      read_liberty {*}$corner_arg $lib
    }
    foreach block $hard_blocks {
      read_liberty {*}$corner_arg [dict get $block_views $block]/${block}_$corner.lib
    }
  }

  if {[file extension $checkpoint] eq ".odb"} {
    read_db $checkpoint
  } else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
      read_lef $lef
    }
    foreach block $hard_blocks {
      read_lef [dict get $block_views $block]/$block.lef
    }
    read_verilog $checkpoint
    link_design $::env(TOP)
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # Padding that the level asks for holds in every legalization
  if {[info exists ::placement_padding]} {
    set_placement_padding -global {*}$::placement_padding
  }
}

# Reads the SDC and stops on any object that it names but that does not exist
proc read_constraints {} {
  set sdc_log ""
  tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
  set misses [regexp -all -inline -line {^.*STA-\d+.* not found.*$} $sdc_log]
  if {[llength $misses] > 0} {
    error "SDC names objects that do not exist:\n[join $misses \n]"
  }
}

proc set_dont_use_cells {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

# Port names that match a list of patterns, each pattern's bits in index order
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set all {}
  foreach bterm [$block getBTerms] {
    lappend all [$bterm getName]
  }
  set names {}
  foreach pattern $patterns {
    set matches [lsort -dictionary [lsearch -all -inline -glob $all $pattern]]
    if {[llength $matches] == 0} {
      error "no port matches $pattern"
    }
    foreach name $matches {
      if {![info exists seen($name)]} {
        set seen($name) 1
        lappend names $name
      }
    }
  }
  return $names
}

# Spreads pins evenly over part of an edge, alternating the layers
proc place_edge_pins {names edge from to layers {keepouts {}}} {
  set count [llength $names]
  set step [expr {($to - $from) / double(max(1, $count))}]
  set targets {}
  for {set index 0} {$index < $count} {incr index} {
    lappend targets [expr {$from + ($index + 0.5) * $step}]
  }
  set layer_list {}
  for {set index 0} {$index < $count} {incr index} {
    lappend layer_list [lindex $layers [expr {$index % [llength $layers]}]]
  }
  place_pins_at $names $targets $edge $layer_list $keepouts
}

# Places each pin on the free track of its layer nearest its target position
# along the edge, clear of the keep-outs (a dict of layer to {low high}
# intervals along the edge)
proc place_pins_at {names targets edge layer_list {keepouts {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set horizontal [expr {$edge eq "west" || $edge eq "east"}]

  foreach name $names target $targets layer_name $layer_list {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$horizontal} {
      lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
    }
    set track [expr {round(($target * $dbu - $origin) / double($pitch))}]

    set placed 0
    for {set offset 0} {$offset < 64 && !$placed} {incr offset} {
      foreach candidate [list [expr {$track + $offset}] [expr {$track - $offset}]] {
        set position [expr {($origin + $candidate * $pitch) / double($dbu)}]
        set key $layer_name/$candidate
        if {[info exists ::pin_tracks($key)]} {
          continue
        }
        set blocked 0
        if {[dict exists $keepouts $layer_name]} {
          foreach interval [dict get $keepouts $layer_name] {
            lassign $interval low high
            if {$position > $low && $position < $high} {
              set blocked 1
            }
          }
        }
        if {!$blocked} {
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "no free track for pin $name on $layer_name"
    }
    set ::pin_tracks($key) $name

    set width [expr {[$layer getWidth] / double($dbu)}]
    set depth [expr {max([$layer getArea] / $width, 2 * $width)}]
    set depth [expr {ceil($depth * $dbu / 2.0) * 2.0 / $dbu}]
    switch $edge {
      south {set location [list $position [expr {[$die yMin] / double($dbu) + $depth / 2}]]}
      north {set location [list $position [expr {[$die yMax] / double($dbu) - $depth / 2}]]}
      west {set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $position]}
      east {set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $position]}
    }
    set size [expr {$horizontal ? [list $depth $width] : [list $width $depth]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
  }
}

# Intervals along an edge that a set of straps covers, widened by a clearance
proc strap_keepouts {strap start end clearance} {
  set width [dict get $strap -width]
  set spacing [dict get $strap -spacing]
  set pitch [dict get $strap -pitch]
  set offset [dict get $strap -offset]
  set intervals {}
  for {set x [expr {$start + $offset}]} {$x < $end} {set x [expr {$x + $pitch}]} {
    set low [expr {$x - $clearance}]
    set high [expr {$x + 2 * $width + $spacing + $clearance}]
    lappend intervals [list $low $high]
  }
  return $intervals
}

set ::stage_start [clock seconds]
proc elapsed {label} {
  puts [format "Elapsed %-24s %5d s" $label [expr {[clock seconds] - $::stage_start}]]
}

# Cell counts by kind and Vt shares, written to a report
proc report_cells {file_name} {
  global cell_ceiling cell_estimate
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set count {all 0 macro 0 tap 0 flop 0 gate 0 buffer 0 tie 0 logic 0 L 0 R 0 SL 0}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr count(macro)
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match TAPCELL* $name]} {
      incr count(tap)
      continue
    }
    incr count(all)
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      incr count($vt)
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      incr count(flop)
    } elseif {[string match ICG* $name]} {
      incr count(gate)
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      incr count(buffer)
    } elseif {[string match TIE* $name]} {
      incr count(tie)
    } else {
      incr count(logic)
    }
  }
  set file [open $file_name w]
  puts $file [format "%-28s %8d" "cells (taps and macros aside)" $count(all)]
  foreach {key label} {flop flops gate "clock gates" buffer "buffers and inverters" tie ties logic "other logic" tap "taps and end caps" macro macros} {
    puts $file [format "%-28s %8d" $label $count($key)]
  }
  puts $file [format "%-28s %8.1f um2" "standard cell area" $area]
  foreach {vt label} {L LVT R RVT SL SLVT} {
    puts $file [format "%-28s %7.1f %%" "$label share" [expr {100.0 * $count($vt) / max(1, $count(all))}]]
  }
  puts $file [format "%-28s %8d (estimate %d)" "ceiling" $cell_ceiling $cell_estimate]
  if {$count(all) > $cell_ceiling} {
    puts $file "over the ceiling"
  }
  if {$count(SL) > 0.25 * $count(all)} {
    puts $file "SLVT share over 25%"
  }
  close $file
  puts [exec cat $file_name]
}

# Macros placed and fixed, inside the core, on the placement grid, apart
proc check_macros {} {
  global site_width row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0
        || ([$box yMin] - [$core yMin]) % round($row_height * $dbu) != 0} {
      lappend problems "$name is off the placement grid"
    }
    foreach {other other_box} $boxes {
      lassign $other_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "Macro %-36s %-20s %-3s %9.3f %9.3f" $name [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  if {[llength $boxes] == 0} {
    lappend problems "no macro found"
  }
  if {[llength $problems] > 0} {
    error "macro check failed:\n[join $problems \n]"
  }
}

# Every supply pin on a supply net, and with grid set, each net's grid connected
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, first:\n[join [lrange $open 0 9] \n]"
  }
  if {$grid} {
    check_power_grid -net VDD -floorplanning
    check_power_grid -net VSS -floorplanning
  }
}

# Every endpoint constrained and every register clocked; the findings go to
# a report, and stop the run when fatal
proc check_constrained {report fatal} {
  set log ""
  tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  set file [open $report w]
  puts -nonewline $file $log
  close $file
  if {[regexp {Warning} $log]} {
    if {$fatal} {
      error "timing check failed:\n$log"
    }
    puts "Warning: timing check findings in $report"
  }
}

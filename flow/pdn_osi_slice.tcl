# Slice grid: M1 and M2 rails, M5 and M6 straps, M6 as the power pins
#
# At the power-virus estimate (30 mW at 0.7 V, about 2.6 uA/um2, taken as
# twice that in the crossbar) a 5.4 um pitch for both straps gives about
# 0.3 mV along the rails, 0.4 mV along M5 and 0.4 mV along M6 between the
# crossings of the top's M7, near a third of the 3.5 mV share. Twice the
# pitch would use all of it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict get $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[dict get $strap_m6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files
# Each draws about 5.9 mW through M4 pins 0.096 um wide, over ten times
# the power density of the logic, and the IR solver feeds each pin at its
# middle. So the M5 straps are 0.216 um wide (the kit's bar vias down to
# M4 and up to M6) with a pair every 1.728 um, and one pair stands right
# either side of the macro's middle.
set regfile_masters {fakeregfile_128x64 fakeregfile_64x64}
set widths [lsort -unique [lmap name $regfile_masters {[[ord::get_db] findMaster $name] getWidth}]]
if {[llength $widths] != 1} {
  error "register files of different widths: $widths"
}
set regfile_middle [expr {$widths / double([[ord::get_db_block] getDbUnitsPerMicron]) / 2}]
set regfile_width 0.216
set regfile_pitch 1.728
set regfile_pair 0.432
define_pdn_grid -name regfile -macro -cells $regfile_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid regfile -layer M5 -width $regfile_width -spacing [expr {$regfile_pair - $regfile_width}] \
  -pitch $regfile_pitch -offset [expr {fmod($regfile_middle - $regfile_pair / 2, $regfile_pitch)}]
add_pdn_connect -grid regfile -layers {M4 M5} -max_rows 1
add_pdn_connect -grid regfile -layers {M5 M6}

# Template SRAM: at 3.7 mW over 33 x 47 um it draws a ninth of a register
# file's power per area, so the core's M5 straps, which run over it and
# land on its M4 pins, are enough
define_pdn_grid -name template -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid template -layers {M4 M5} -max_rows 1

# The register files' and the template's M4 power pins are 0.096 um tall,
# and pdngen draws each V4 via's M4 landing as its whole overlap with the
# pin, 0.216 x 0.096 um: a height of four minimum widths, which the deck's
# M4.W.3 forbids (an M4 width may not be an even multiple of 0.024 um). The
# top's DRC found 2,803 such markers in the slices, and a probe of one
# register file window of the slice alone found 310 (runs/18). The vias
# have one row of cuts (-max_rows 1 above), and once the grid is built each
# of their M4 landings is cut to 0.072 um, three minimum widths, centred on
# the pin, which still holds the cut with 0.024 um to spare on each side.
proc pdn_finish {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set v4 [$tech findLayer V4]
  set unit [expr {round(0.024 * [$block getDbUnitsPerMicron])}]
  set replaced {}
  foreach via [$block getVias] {
    set boxes [$via getBoxes]
    set m4_box ""
    set cut_low ""
    set cut_high ""
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq $m4} {
        set m4_box $box
      } elseif {$layer eq $v4} {
        if {$cut_low eq "" || [$box yMin] < $cut_low} {
          set cut_low [$box yMin]
        }
        if {$cut_high eq "" || [$box yMax] > $cut_high} {
          set cut_high [$box yMax]
        }
      }
    }
    if {$m4_box eq "" || $cut_low eq ""} {
      continue
    }
    set height [expr {[$m4_box yMax] - [$m4_box yMin]}]
    if {$height % (2 * $unit) != 0} {
      continue
    }
    set new_height [expr {$height - $unit}]
    set middle [expr {([$m4_box yMax] + [$m4_box yMin]) / 2}]
    set low [expr {$middle - $new_height / 2}]
    set high [expr {$middle + $new_height / 2}]
    if {$cut_low < $low || $cut_high > $high} {
      error "pdn: via [$via getName] has cuts from $cut_low to $cut_high, outside an M4 landing of $low to $high"
    }
    set copy [odb::dbVia_create $block "[$via getName]_m4odd"]
    foreach box $boxes {
      if {$box eq $m4_box} {
        odb::dbBox_create $copy $m4 [$box xMin] $low [$box xMax] $high
      } else {
        odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set replaced [$via getName] $copy
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![dict exists $replaced [$via getName]]} {
          continue
        }
        lassign [$sbox getViaXY] x y
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire [dict get $replaced [$via getName]] $x $y $shape
        incr count
      }
    }
  }
  puts "pdn: [dict size $replaced] via definitions and $count vias with an M4 landing of an odd number of minimum widths"
}

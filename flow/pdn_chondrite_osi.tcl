# Top grid: rails and M5 and M6 straps for the top's own cells, M7 straps
# across the slices' M6 pins, and wide M8 and M9 straps for power only
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6

# M7 straps at the pitch that both levels share; the slices stand on it
add_pdn_stripe -grid core -layer M7 -width $power_m7_width -spacing $power_m7_spacing \
  -pitch $power_m7_pitch -offset [expr {$power_m7_offset - $core_margin_x}]

# M8 and M9 carry power alone. M8 straps are 2 um (the layer's widest) with
# the 1 um spacing that width needs, so the two rails cover two thirds of
# the layer and spread each bump's current sideways to the slices between
# its columns. M9 runs as eight fingers of 2 um, 1 um apart, centred on each
# bump column (pdngen's offset places a strap's centre line), VDD and VSS
# staggered by half the bump pitch: a 16 um bump pad lands on the middle
# six. A single 16 um strap broke the deck's M9.W.5 (2 um at most) 31 times
# in the top's DRC (runs/18).
set m8_width 2.0
set m8_pitch 6.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset 2.0
set m9_width 2.0
set m9_finger_pitch 3.0
set m9_fingers 8
for {set finger 0} {$finger < $m9_fingers} {incr finger} {
  set shift [expr {($finger - ($m9_fingers - 1) / 2.0) * $m9_finger_pitch}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
    -pitch $bump_pitch -offset [expr {fmod($bump_offset + $shift + $bump_pitch, $bump_pitch) - $core_margin_x}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at pdngen's own pitch break the kit's cut spacing, so
# their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: their M6 pins meet the M7 straps
define_pdn_grid -name slice -macro -cells $hard_blocks -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}

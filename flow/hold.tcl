# Hold repair at SS and FF with propagated clocks, with a margin for the
# flat timing of the hierarchy, which reads hold inside the slice a few ps
# worse than the slice alone
source [file dirname [info script]]/common.tcl
source $flow_dir/$level.tcl

load_design {ss ff} $build_dir/5_1_cts.odb
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {ss ff} {
  set_wire_rc -clock -layer $clock_wire_layer -corner $corner
}
set ::clock_tree_built 1
set ::flow_repair 1
read_constraints

# The platform's narrow cells stay out, but the HB delay cells among them
# give more delay per cell than buffers, so hold takes fewer cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
elapsed "hold repair"
# Slew and capacitance, once more: the gate split of the tree stage hangs
# every copy of a clock gate on its original's enable net (up to 8 ENA pins
# across the slice, 372 ps at SS), and a delay cell at an SRAM input gave
# 332 ps once routed, against 320 (runs/17). The margin covers routing:
# routed slews came out up to 20% above placement's estimate, so 15% left
# 11 pins over the limit (runs/17).
repair_design -slew_margin 30 -cap_margin 20
elapsed "repair_design after hold"
# Setup once more, to a wider margin than the tree stage's: routing and the
# ECO's new route took up to 70 ps from the input-port paths into the key
# switchover registers (ks_chan through 45-pin buffers), which read +52.9 ps
# here and -17.7 ps once finished (runs/17). Hold is then mended again.
repair_timing -setup -setup_margin [expr {$setup_margin_ps + 30}] -repair_tns 100
elapsed "setup repair after hold"
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
elapsed "hold repair, second round"
repair_design -slew_margin 30 -cap_margin 20
elapsed "repair_design, second round"
detailed_placement
check_placement -verbose
global_connect
check_supplies 0

write_db $build_dir/5_cts.odb

estimate_parasitics -placement
tee -file $report_dir/cts_slack.rpt {report_wns -digits 1}
tee -append -file $report_dir/cts_slack.rpt {report_tns -digits 1}
tee -append -file $report_dir/cts_slack.rpt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/cts_slack.rpt {report_worst_slack -min -digits 1}
tee -file $report_dir/cts_timing.rpt {report_checks -path_delay min_max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -group_path_count 3}
report_cells $report_dir/cts_cells.rpt

# chondrite_osi constraints (ps, fF) for modes func and shift

# mode
# signoff sets SIGNOFF_MODE for each of its modes. The flow leaves it unset and gets func.
set osi_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set osi_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set osi_mode $::env(SIGNOFF_MODE)
}
if {$osi_mode ni {func shift}} {
    error "SIGNOFF_MODE is $osi_mode, and the modes are func and shift"
}

# clocks
if {$osi_mode eq "func"} {
    set core_period 941
    set reg_period 8000
} else {
    set core_period 10000
    set reg_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Case analysis selects the mode. In func the scan muxes take functional data
# and the clock gates follow their enables. In shift every clock gate is open
# and the chains shift.
# The flow's timing repair after the clock tree sets flow_repair and leaves
# both free, so that hold is repaired on the shift paths as well as in func.
set flow_repair [expr {[info exists ::flow_repair] && $::flow_repair}]
if {$flow_repair} {
    puts "scan_en and test_mode left free for repair"
} elseif {$osi_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# The scan flop's Liberty has an SI check with no condition beside the two
# conditioned on SE, so scan_en at 0 leaves every scan hop timed in func.
# Its SI checks are switched off in func instead. The flow's repair keeps
# them to fix hold on the hops, and the slice's timing views keep them so
# that the top can time its chains into the slices in shift.
set writing_views [expr {[info exists ::writing_views] && $::writing_views}]
if {$osi_mode eq "func" && !$flow_repair && !$writing_views} {
    set_disable_timing -from CLK -to SI [get_lib_cells */SDFHx1_ASAP7_75t_L]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the registers' mean clock arrival. Before the tree
# at_mean_arrival gives only -clock, after it also a -reference_pin.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# In shift the tester drives and strobes every port 4 ns from its clock, as
# it does the scan ports.
if {$osi_mode eq "func"} {
    set ingress_budget 425
    set egress_budget 470
    set engine_budget 375
} else {
    set ingress_budget 4000
    set egress_budget 4000
    set engine_budget 4000
}

# framer core ingress
set ingress [get_ports {in_valid in_sof in_chan in_just in_data}]
set_input_delay {*}$core_outside -max $ingress_budget $ingress
set_input_delay {*}$core_outside -min 0 $ingress

# egress to the FEC
set egress [get_ports {out_valid out_sof out_chan out_data}]
set_output_delay {*}$core_outside -max $egress_budget $egress
set_output_delay {*}$core_outside -min 0 $egress

# IV to and tag from the GCM engines
set engine_inputs [get_ports {iv_ready tag_valid tag_chan tag_data}]
set engine_outputs [get_ports {iv_valid iv_chan iv_assoc iv_data tag_ready}]
set_input_delay {*}$core_outside -max $engine_budget $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max $engine_budget $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan chains
# Which of the top's chains runs on reg_clk is fixed only when they are
# stitched, so every scan port takes a delay on both clocks.
# In func the chains carry no data: the scan inputs are held low and the
# scan outputs are not sampled. The flow's repair sessions run in func with
# scan_en free, so that hold is repaired on the scan hops; held low there as
# well, the scan inputs had no path in the flow, and signoff's one shift
# hold miss came from scan_in[35] (runs/19). So in those sessions the scan
# ports are timed with 20 ps of hold margin, since signoff counts their
# budgets from the register at the mean arrival of a session with one
# corner, which a flow session with two corners placed 18.6 ps away at FF
# (runs/19); their setup is left to shift's period, as the ports' 4 ns
# would not fit func's: those sessions give the ports minimum delays only.
set scan_inputs [get_ports scan_in]
set scan_outputs [get_ports scan_out]
if {$osi_mode eq "func" && $flow_repair} {
    foreach outside [list $core_outside $reg_outside] add {{} -add_delay} {
        set_input_delay {*}$outside -min -20 {*}$add $scan_inputs
        set_output_delay {*}$outside -min -20 {*}$add $scan_outputs
    }
} else {
    set_input_delay {*}$core_outside -max 4000 $scan_inputs
    set_input_delay {*}$core_outside -min 0 $scan_inputs
    set_input_delay {*}$reg_outside -max 4000 -add_delay $scan_inputs
    set_input_delay {*}$reg_outside -min 0 -add_delay $scan_inputs
    set_output_delay {*}$core_outside -max 4000 $scan_outputs
    set_output_delay {*}$core_outside -min 0 $scan_outputs
    set_output_delay {*}$reg_outside -max 4000 -add_delay $scan_outputs
    set_output_delay {*}$reg_outside -min 0 -add_delay $scan_outputs
}
if {$osi_mode eq "func" && !$flow_repair} {
    set_case_analysis 0 $scan_inputs
    set_false_path -to $scan_outputs
}

# asynchronous resets
# core_rst_n and reg_rst_n have no clock and reach only the reset
# synchronizers, which clear at once and release on their own clock. A bound
# of one cycle of that clock brings the assertion to every clear pin well
# inside the minimum reset length (16 core cycles, 3 register port cycles).
# The input delays only give each path a start, since the bound replaces their
# setup check, and hold has no meaning for an input without a clock.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# register port crossing
# The bridge passes its request and acknowledge levels through two-flop
# synchronizers. The request fields and the read data are held while the
# handshake is open, and are sampled only after a level has passed a
# synchronizer, two cycles of the capturing clock or more after they were
# launched. Bounding every path between the clocks to one core cycle keeps
# them settled by then without relating the clocks. Hold between unrelated
# clocks is meaningless.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# configuration writes, bridge to spines
# The bridge's copied request fields (cfg_write, cfg_addr, cfg_wdata) load
# only on the edge that enters its decode state, and it raises cfg_req one
# edge later; each spine loads the fields through a clock gate that cfg_req
# opens, so on the edge after that. The fields therefore have two cycles to
# cross the die to the spines. The bench's run of the RTL checks it at every
# core edge: the fields never change on the edge that raises cfg_req (the
# check in the bridge, under VERILATOR). Hold stays at the launch edge.
if {$osi_mode eq "func"} {
    set config_fields [get_cells {cfg_write$_* cfg_addr*$_* cfg_wdata*$_*}]
    set spine_fields [get_pins {g_slice*.cfg_write_s*/D g_slice*.cfg_addr_s*/D g_slice*.cfg_wdata_s*/D}]
    set_multicycle_path -setup 2 -from $config_fields -to $spine_fields
    set_multicycle_path -hold 1 -from $config_fields -to $spine_fields
}

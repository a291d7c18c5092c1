# Top level settings

set top chondrite_osi
set hard_blocks {osi_slice}
set block_views [dict create osi_slice $::env(SLICE_VIEWS)]
set slice_count 8

# Outline: a west column for the bridge, controller, reset synchronizers and
# clock entry, a south band for the ingress spines and a north band for the
# egress spines and the IV and tag register slices
set west_column 44.0
set south_band 30.0
set north_band 40.0

# Slice ports and the top ports that carry them, slice k owning bits k*W to
# k*W+W-1; the top pins stand on the die edge right above or below their
# slice's pins
set south_buses {in_valid in_sof in_chan in_just in_data}
set north_buses {out_valid out_sof out_chan out_data iv_valid iv_chan iv_assoc iv_data iv_ready tag_valid tag_chan tag_data tag_ready}
set west_pins {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
set clock_pin core_clk
set vertical_pin_layers {M3 M5}
set horizontal_pin_layers {M4}

# Routing
# Clock wires go on M5 to M7, so that the trunks' long legs take the lower
# resistance of M6 and M7, which the estimates before routing assume.
set signal_layers M2-M7
set clock_layers M5-M7
set clock_wire_layer M6

# Clock: trunks in the bands, taps with delay lines (clock_trunk.tcl)
set clock_trunk 1

# At SS a trunk stage's time is mostly the buffer's, so fewer and stronger
# stages are faster: BUFx16f up to 200 um apart brought the slice pins from
# 512 to 457 ps at placement, against BUFx12 up to 120 um apart (runs/12)
set clock_trunk_step 200.0
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_inset 2.0
set clock_leaf_offset 5.184
set clock_delay_cell BUFx2_ASAP7_75t_SL
set clock_delay_estimate 14.0
set other_clock_pins {reg_clk}
set clock_gate_move 40.0

# Power grid below M7, as in the slice
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35}

# Bumps: each rail every 50 um, the two rails staggered by half a pitch
set bump_pitch 50.0
set bump_offset 25.0

# Scan: the top's own eight chains follow the slices' 32
set scan_chains 8
set scan_first_port 32
set scan_exclude_patterns {*sync*stage1*}
set scan_strip_height 10.8

# Placement
# The placer's congestion estimate counts the slices' obstructions as
# overflow over the whole row of slices, and its routability passes then
# swing without end, so the top is placed for timing alone.
set place_density 0.5
set place_modes {-timing_driven}

# Cell count of the top's own logic, slices and taps aside
set cell_estimate 15000
set cell_ceiling 30000

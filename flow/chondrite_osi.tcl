# Top level settings

set top chondrite_osi
set hard_blocks {osi_slice}
set block_views [dict create osi_slice $::env(SLICE_VIEWS)]
set slice_count 8

# Outline: a west column for the bridge, controller and reset synchronizers,
# a south band for the ingress spines and the clock's H-tree, and a north band
# for the egress spines and the IV and tag register slices
set west_column 44.0
set south_band 30.0
set north_band 40.0

# Slice ports and the top ports that carry them, slice k owning bits k*W to
# k*W+W-1; the top pins stand on the die edge right above or below their
# slice's pins
set south_buses {in_valid in_sof in_chan in_just in_data}
set north_buses {out_valid out_sof out_chan out_data iv_valid iv_chan iv_assoc iv_data iv_ready tag_valid tag_chan tag_data tag_ready}
set west_pins {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* core_rst_n scan_en test_mode scan_in* scan_out*}
set clock_pin core_clk
set clock_pin_layer M5
set clock_pin_clearance 0.25
set vertical_pin_layers {M3 M5}
set horizontal_pin_layers {M4}

# Routing
# Clock wires go on M5 to M7, so that the trunks' long legs take the lower
# resistance of M6 and M7, which the estimates before routing assume.
set signal_layers M2-M7
set clock_layers M5-M7
set clock_wire_layer M6

# Clock: root buffer at the port, H-tree in the south band, spines up the
# channels, taps with delay lines (clock_trunk.tcl)
set clock_trunk 1

# Trunk stages, from a chain of SLVT buffers on M6 at SS with placement
# parasitics: BUFx12f took 33.8 ps and left 41 ps of slew over a 93.3 um
# stage, less per um than BUFx10, BUFx16f or BUFx24. Over 186.6 um the slew
# reached 113 ps, past the 85 ps that tree pins may see at SS, so the first
# level's legs take two stages. Stages stay within one 93.3 um leg, which
# keeps half the slew bar in hand for the routed wires. Leaves stand a little
# up their channels, so that each climb to a slice pin is one stage.
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_step 95.0
set clock_trunk_inset 2.0
set clock_leaf_rise 15.0

# Trunk wires at the layers' own width and twice their spacing, as the tree
# builder's root nets. Wide trunk wires (0.12 um on M5, 0.16 um on M6 and M7,
# 0.144 um apart), and also the wide spacing alone, stop this OpenROAD's
# global router at once with GRT-0228, an edge usage of 65,278 against a
# limit of 3,300: a counter that ran below zero (runs/17).
set clock_trunk_ndr {-width {M5 0.024 M6:M7 0.032} -spacing {M5 0.048 M6:M7 0.064}}

# Delay lines: buffers at most clock_line_step apart carry the clock to a
# group's tap, where delay cells are packed (HB4xp67 about 71 ps and BUFx2
# about 17 ps each at SS). HB4xp67 gives 88 ps of slew into 20 um of wire,
# so it drives none.
set clock_travel_buffer BUFx4f_ASAP7_75t_SL
set clock_line_step 40.0
set clock_delay_cells {HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set clock_delay_estimates {71.0 17.0}
# A group later than its target by more than this with no delay cell is fed
# from a trunk buffer within reach
set clock_early_tolerance 25.0
set clock_early_reach 150.0
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set other_clock_pins {reg_clk}
# Leaves below the taps reach at most this far from their buffer (a wider
# one is split by location), and no group is clocked earlier after its
# slice pin than the floor, for the skew across the hierarchy (clock_trunk.tcl)
set clock_leaf_reach 45.0
set clock_offset_floor 152.0
set clock_gate_move 40.0

# The register bridge's copy and collect registers stand in the channels
# beside the slices' configuration pins, and one gate's tree across several
# channels has no row to buffer in over the slices (449 ps of clock slew at
# SS). Each gate is cloned for every group of its registers within one slice
# pitch, so that each copy joins its own column's group.
set clock_gate_split_span 90.0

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

# Repair before routing keeps 100 ps in hand: the top's long nets between
# the west column and the bands read about 105 ps slower on the global
# route than on placement's estimate (the multiframe controller's gate
# enables, +28.5 ps after hold repair and -76.9 ps on the global route of
# runs/17), and the ECO cannot repair setup on the routed database.
set setup_margin_ps 100
# and global route repairs setup once more, on its own parasitics, with
# the margin that detailed routing and the ECO took from it (11.4 ps,
# runs/19) and more (groute.tcl)
set groute_setup_repair 1
set groute_setup_margin_ps 25
